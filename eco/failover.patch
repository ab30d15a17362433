diff -ruN a/rtl/mcr_link_regs.sv b/rtl/mcr_link_regs.sv
--- a/rtl/mcr_link_regs.sv
+++ b/rtl/mcr_link_regs.sv
@@ -13,6 +13,7 @@
 
   input  logic                   drop,
   input  logic [1:0]             drop_class,
+  input  logic                   redirect,
   input  logic                   single_event,
   input  logic                   double_event,
 
@@ -33,6 +34,7 @@
   localparam logic [3:0] OFFSET_DROP3     = 4'h3;
   localparam logic [3:0] OFFSET_ECC_SEC   = 4'h4;
   localparam logic [3:0] OFFSET_ECC_DED   = 4'h5;
+  localparam logic [3:0] OFFSET_REDIRECTS = 4'h9;
 
   function automatic logic [3:0] clamp(input logic [4:0] value);
     if (value < 5'(THRESH_MIN))
@@ -84,18 +86,21 @@
   logic [15:0] drop3_count;
   logic [15:0] sec_count;
   logic [15:0] ded_count;
+  logic [15:0] redirect_count;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      drop2_count <= '0;
-      drop3_count <= '0;
-      sec_count   <= '0;
-      ded_count   <= '0;
+      drop2_count    <= '0;
+      drop3_count    <= '0;
+      sec_count      <= '0;
+      ded_count      <= '0;
+      redirect_count <= '0;
     end else begin
-      drop2_count <= count(drop2_count, drop && drop_class == 2'd2, write_strobe && reg_offset == OFFSET_DROP2);
-      drop3_count <= count(drop3_count, drop && drop_class == 2'd3, write_strobe && reg_offset == OFFSET_DROP3);
-      sec_count   <= count(sec_count, single_event, write_strobe && reg_offset == OFFSET_ECC_SEC);
-      ded_count   <= count(ded_count, double_event, write_strobe && reg_offset == OFFSET_ECC_DED);
+      drop2_count    <= count(drop2_count, drop && drop_class == 2'd2, write_strobe && reg_offset == OFFSET_DROP2);
+      drop3_count    <= count(drop3_count, drop && drop_class == 2'd3, write_strobe && reg_offset == OFFSET_DROP3);
+      sec_count      <= count(sec_count, single_event, write_strobe && reg_offset == OFFSET_ECC_SEC);
+      ded_count      <= count(ded_count, double_event, write_strobe && reg_offset == OFFSET_ECC_DED);
+      redirect_count <= count(redirect_count, redirect, write_strobe && reg_offset == OFFSET_REDIRECTS);
     end
   end
 
@@ -114,10 +119,11 @@
         for (int c = 0; c < CLASSES; c++)
           reg_rdata[8*c +: 5] = occupancy[c];
       end
-      OFFSET_DROP2:   reg_rdata[15:0] = drop2_count;
-      OFFSET_DROP3:   reg_rdata[15:0] = drop3_count;
-      OFFSET_ECC_SEC: reg_rdata[15:0] = sec_count;
-      OFFSET_ECC_DED: reg_rdata[15:0] = ded_count;
+      OFFSET_DROP2:     reg_rdata[15:0] = drop2_count;
+      OFFSET_DROP3:     reg_rdata[15:0] = drop3_count;
+      OFFSET_ECC_SEC:   reg_rdata[15:0] = sec_count;
+      OFFSET_ECC_DED:   reg_rdata[15:0] = ded_count;
+      OFFSET_REDIRECTS: reg_rdata[15:0] = redirect_count;
       default: ;
     endcase
   end
diff -ruN a/rtl/mcr_link_slice.sv b/rtl/mcr_link_slice.sv
--- a/rtl/mcr_link_slice.sv
+++ b/rtl/mcr_link_slice.sv
@@ -11,6 +11,7 @@
 
   input  logic                   enqueue,
   input  logic                   drop,
+  input  logic                   redirect,
   input  logic [1:0]             issue_class,
   input  logic [CODE_W-1:0]      write_data,
   output logic [CLASSES-1:0]     full,
@@ -47,8 +48,8 @@
   logic       double_event;
 
   // The reset opens the gate, so every register of the slice sees it
-  assign gate_enable = !slice_rst_n || enqueue || drop || write_pending || queued || committed_any
-                    || single_event || double_event || reg_select;
+  assign gate_enable = !slice_rst_n || enqueue || drop || redirect || write_pending || queued
+                    || committed_any || single_event || double_event || reg_select;
 
   mcr_clock_gate u_clock_gate (
     .clk         (clk),
@@ -207,6 +208,7 @@
     .full         (full),
     .drop         (drop),
     .drop_class   (issue_class),
+    .redirect     (redirect),
     .single_event (single_event),
     .double_event (double_event),
     .reg_select   (reg_select),
diff -ruN a/rtl/mcr_part.sv b/rtl/mcr_part.sv
--- a/rtl/mcr_part.sv
+++ b/rtl/mcr_part.sv
@@ -42,8 +42,14 @@
   output logic [PART_CHAINS-1:0]      scan_out
 );
 
-  localparam logic [31:0] PART_REVISION = 32'h4d50_0001;
-  localparam int          GROUPS_OF_4   = PART_LINKS / 4;
+  localparam logic [31:0] PART_REVISION   = 32'h4d50_0002;
+  localparam int          GROUPS_OF_4     = PART_LINKS / 4;
+  localparam logic [3:0]  OFFSET_FAILOVER = 4'h8;
+
+  // A flag reaches the remap this many cycles after the status mux used
+  // it: the partition's status register, the top's status and head status
+  // registers, the issue register and the partition input register
+  localparam int          REMAP_DELAY     = 5;
 
   // ====================================================================
   // Local reset
@@ -84,12 +90,32 @@
     end
   end
 
-  // Enqueue and drop masks
-  logic [PART_LINKS-1:0] enqueue_mask;
+  // Issued copy and drop masks
+  logic [PART_LINKS-1:0] issue_mask;
   logic [PART_LINKS-1:0] drop_mask;
 
-  assign enqueue_mask = issue_copy & {PART_LINKS{issue_valid}};
-  assign drop_mask    = issue_drop & {PART_LINKS{issue_valid}};
+  assign issue_mask = issue_copy & {PART_LINKS{issue_valid}};
+  assign drop_mask  = issue_drop & {PART_LINKS{issue_valid}};
+
+  // ====================================================================
+  // Failover remap (E6)
+  // ====================================================================
+
+  logic [PART_LINKS-1:0] remap_down;
+  logic [3:0]            remap_backup [PART_LINKS];
+  logic [PART_LINKS-1:0] redirect_mask;
+  logic [PART_LINKS-1:0] enqueue_mask;
+
+  // A copy for both a down link and its backup becomes one write
+  assign redirect_mask = issue_mask & remap_down;
+
+  always_comb begin
+    enqueue_mask = issue_mask & ~remap_down;
+    for (int j = 0; j < PART_LINKS; j++) begin
+      if (redirect_mask[j])
+        enqueue_mask[remap_backup[j]] = 1'b1;
+    end
+  end
 
   // ====================================================================
   // Write data per group of four links (E6)
@@ -113,9 +139,12 @@
   logic [RING_ADDR_W-1:0] reg_addr;
   logic [RING_DATA_W-1:0] reg_wdata;
   logic                   reg_done;
+  logic                   reg_error;
   logic [RING_DATA_W-1:0] reg_rdata;
 
-  mcr_ring_node u_ring_node (
+  mcr_ring_node #(
+    .REFUSALS (1'b1)
+  ) u_ring_node (
     .ring_clk    (ring_clk),
     .ring_rst_n  (ring_rst_n),
     .in_valid    (ring_in_valid),
@@ -139,7 +168,7 @@
     .reg_addr    (reg_addr),
     .reg_wdata   (reg_wdata),
     .reg_done    (reg_done),
-    .reg_error   (1'b0),
+    .reg_error   (reg_error),
     .reg_rdata   (reg_rdata)
   );
 
@@ -166,22 +195,125 @@
     end
   end
 
-  // Read mux
+  // ====================================================================
+  // Failover registers
+  // ====================================================================
+
+  logic [PART_LINKS-1:0] link_down;
+  logic [3:0]            link_backup [PART_LINKS];
+  logic [PART_LINKS-1:0] backup_in_use;
+  logic [PART_LINKS-1:0] failover_write;
+  logic                  write_down;
+  logic [3:0]            write_backup;
+  logic                  refused;
+
+  always_comb begin
+    backup_in_use = '0;
+    for (int j = 0; j < PART_LINKS; j++) begin
+      if (link_down[j])
+        backup_in_use[link_backup[j]] = 1'b1;
+    end
+  end
+
+  assign write_down   = reg_wdata[0];
+  assign write_backup = reg_wdata[7:4];
+
+  // A write that sets the down flag is refused where the backup is the
+  // link itself or down, or where the link already backs a down link,
+  // so that backups never chain
+  always_comb begin
+    refused = 1'b0;
+    for (int i = 0; i < PART_LINKS; i++) begin
+      failover_write[i] = access_select[i] && reg_write && access_offset == OFFSET_FAILOVER;
+      if (failover_write[i] && write_down
+          && (write_backup == 4'(i) || link_down[write_backup] || backup_in_use[i]))
+        refused = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < PART_LINKS; i++) begin
+      if (!part_rst_n) begin
+        link_down[i]   <= 1'b0;
+        link_backup[i] <= '0;
+      end else if (failover_write[i] && !refused) begin
+        link_down[i]   <= write_down;
+        link_backup[i] <= write_backup;
+      end
+    end
+  end
+
+  // Flag delay to the remap. These registers are kept off the slice
+  // gates, since a slice gate that stopped them would let a copy be
+  // remapped by another flag than the one its status was judged on.
+  logic [PART_LINKS-1:0] down_delay   [REMAP_DELAY];
+  logic [3:0]            backup_delay [REMAP_DELAY][PART_LINKS];
+
+  // The delay line has its own gate, open for REMAP_DELAY cycles after
+  // an accepted FAILOVER write and through the reset. Only those change
+  // its input, and a shift of a settled line changes no register.
+  logic [2:0] settle_count;
+  logic       delay_clk;
+
+  always_ff @(posedge clk) begin
+    if (!part_rst_n || (|failover_write && !refused))
+      settle_count <= 3'(REMAP_DELAY);
+    else if (settle_count != 3'd0)
+      settle_count <= settle_count - 3'd1;
+  end
+
+  mcr_clock_gate u_delay_gate (
+    .clk         (clk),
+    .enable      (!part_rst_n || settle_count != 3'd0),
+    .test_enable (scan_en),
+    .gated_clk   (delay_clk)
+  );
+
+  always_ff @(posedge delay_clk) begin
+    if (!part_rst_n) begin
+      for (int k = 0; k < REMAP_DELAY; k++) begin
+        down_delay[k] <= '0;
+        for (int i = 0; i < PART_LINKS; i++)
+          backup_delay[k][i] <= '0;
+      end
+    end else begin
+      down_delay[0]   <= link_down;
+      backup_delay[0] <= link_backup;
+      for (int k = 1; k < REMAP_DELAY; k++) begin
+        down_delay[k]   <= down_delay[k-1];
+        backup_delay[k] <= backup_delay[k-1];
+      end
+    end
+  end
+
+  assign remap_down   = down_delay[REMAP_DELAY-1];
+  assign remap_backup = backup_delay[REMAP_DELAY-1];
+
+  // ====================================================================
+  // Read mux and answer
+  // ====================================================================
+
   logic [RING_DATA_W-1:0] slice_rdata [PART_LINKS];
   logic [RING_DATA_W-1:0] read_word;
+  logic [RING_DATA_W-1:0] failover_word [PART_LINKS];
 
   always_comb begin
     read_word = access_revision ? PART_REVISION : '0;
-    for (int i = 0; i < PART_LINKS; i++)
-      read_word = read_word | (slice_rdata[i] & {RING_DATA_W{access_select[i]}});
+    for (int i = 0; i < PART_LINKS; i++) begin
+      failover_word[i] = (access_offset == OFFSET_FAILOVER) ? {24'h0, link_backup[i], 3'h0, link_down[i]} : '0;
+      read_word = read_word | ((slice_rdata[i] | failover_word[i]) & {RING_DATA_W{access_select[i]}});
+    end
   end
 
+  // The refusal goes out with reg_done, as the ring node samples it there
   always_ff @(posedge clk) begin
     if (!part_rst_n) begin
       reg_done  <= 1'b0;
+      reg_error <= 1'b0;
       reg_rdata <= '0;
     end else begin
-      reg_done <= access_valid;
+      reg_done  <= access_valid;
+      reg_error <= access_valid && refused;
       if (access_valid)
         reg_rdata <= read_word;
     end
@@ -200,6 +332,7 @@
       .scan_en     (scan_en),
       .enqueue     (enqueue_mask[i]),
       .drop        (drop_mask[i]),
+      .redirect    (redirect_mask[i]),
       .issue_class (issue_class),
       .write_data  (group_code[i/4]),
       .full        (slice_full[CLASSES*i +: CLASSES]),
@@ -218,11 +351,23 @@
   // Status
   // ====================================================================
 
+  // A down link reports its backup's full bits
+  logic [PART_LINKS*CLASSES-1:0] reported_full;
+
+  always_comb begin
+    for (int i = 0; i < PART_LINKS; i++) begin
+      if (link_down[i])
+        reported_full[CLASSES*i +: CLASSES] = slice_full[CLASSES*int'(link_backup[i]) +: CLASSES];
+      else
+        reported_full[CLASSES*i +: CLASSES] = slice_full[CLASSES*i +: CLASSES];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!part_rst_n)
       status_full <= '0;
     else
-      status_full <= slice_full;
+      status_full <= reported_full;
   end
 
   // ====================================================================
diff -ruN a/rtl/mcr_ring_node.sv b/rtl/mcr_ring_node.sv
--- a/rtl/mcr_ring_node.sv
+++ b/rtl/mcr_ring_node.sv
@@ -228,12 +228,13 @@
       core_rdata <= reg_rdata;
   end
 
-  // Refused accesses, for register blocks that can turn a write down
+  // Refused accesses, for register blocks that can turn a write down.
+  // No reset, as for the read data: a refusal whose acknowledge has
+  // already crossed when the core reset strikes is still answered with
+  // the error flag.
   if (REFUSALS) begin : g_refusals
     always_ff @(posedge clk) begin
-      if (!rst_n)
-        core_refused <= 1'b0;
-      else if (core_busy && reg_done)
+      if (core_busy && reg_done)
         core_refused <= reg_error;
     end
   end else begin : g_no_refusals
