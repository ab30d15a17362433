// ----------------------------------------------------------------------
// mcr_link_slice.sv    Queue manager and dequeue of one link
// ----------------------------------------------------------------------

module mcr_link_slice
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   enqueue,
  input  logic                   drop,
  input  logic [1:0]             issue_class,
  input  logic [CODE_W-1:0]      write_data,
  output logic [CLASSES-1:0]     full,

  output logic                   copy_valid,
  input  logic                   copy_ready,
  output logic [DESC_W-1:0]      copy_desc,

  input  logic                   reg_select,
  input  logic                   reg_write,
  input  logic [3:0]             reg_offset,
  input  logic [RING_DATA_W-1:0] reg_wdata,
  output logic [RING_DATA_W-1:0] reg_rdata
);

  // ====================================================================
  // Local reset and root clock gate
  // ====================================================================

  // The reset is registered again here, on the ungated clock, to keep
  // its fanout inside the slice
  logic       slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  logic       gated_clk;
  logic       gate_enable;
  logic       write_pending;
  logic       queued;
  logic       committed_any;
  logic       single_event;
  logic       double_event;

  // The reset opens the gate, so every register of the slice sees it
  assign gate_enable = !slice_rst_n || enqueue || drop || write_pending || queued || committed_any
                    || single_event || double_event || reg_select;

  mcr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Enqueue
  // ====================================================================

  logic [3:0]         write_pointer [CLASSES];
  logic [5:0]         write_addr;
  logic [CLASSES-1:0] enqueue_class;
  logic [CLASSES-1:0] arrive_class;

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) begin
      write_pending <= 1'b0;
      write_addr    <= '0;
    end else begin
      write_pending <= enqueue;
      if (enqueue)
        write_addr <= {issue_class, write_pointer[issue_class]};
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      enqueue_class[c] = enqueue && issue_class == 2'(c);
      arrive_class[c]  = write_pending && write_addr[5:4] == 2'(c);
    end
  end

  // ====================================================================
  // Queue macro
  // ====================================================================

  logic              read_enable;
  logic [5:0]        read_addr;
  logic [CODE_W-1:0] read_data;

  mcr_queue_ram u_queue (
    .clk        (gated_clk),
    .write      (write_pending),
    .write_addr (write_addr),
    .write_data (write_data),
    .read       (read_enable),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // ====================================================================
  // Class regions
  // ====================================================================

  // A read updates the pointers and counts one cycle late, from the
  // registered read enable, to keep copy_ready out of their cone
  logic [3:0]         read_pointer [CLASSES];
  logic [4:0]         readable [CLASSES];
  logic [4:0]         occupancy [CLASSES];
  logic               read_valid;
  logic [1:0]         read_class;
  logic [CLASSES-1:0] retire_class;
  logic [CLASSES-1:0] readable_now;
  logic [3:0]         read_pointer_now [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      retire_class[c]     = read_valid && read_class == 2'(c);
      readable_now[c]     = retire_class[c] ? readable[c] > 5'd1 : readable[c] != 5'd0;
      read_pointer_now[c] = read_pointer[c] + 4'(retire_class[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (!slice_rst_n) begin
        write_pointer[c] <= '0;
        read_pointer[c]  <= '0;
        readable[c]      <= '0;
        occupancy[c]     <= '0;
      end else begin
        write_pointer[c] <= write_pointer[c] + 4'(enqueue_class[c]);
        read_pointer[c]  <= read_pointer_now[c];
        readable[c]      <= readable[c] + 5'(arrive_class[c]) - 5'(retire_class[c]);
        occupancy[c]     <= occupancy[c] + 5'(enqueue_class[c]) - 5'(retire_class[c]);
      end
    end
  end

  always_comb begin
    queued = 1'b0;
    for (int c = 0; c < CLASSES; c++)
      queued = queued || occupancy[c] != 5'd0;
  end

  // ====================================================================
  // Strict-priority read
  // ====================================================================

  logic [1:0] pick;
  logic       committed_room;
  logic       pop;

  always_comb begin
    pick = 2'd3;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (readable_now[c])
        pick = 2'(c);
    end
  end

  assign read_enable = (readable_now != '0) && (committed_room || pop);
  assign read_addr   = {pick, read_pointer_now[pick]};

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;
  end

  always_ff @(posedge gated_clk) begin
    read_class <= pick;
  end

  // ====================================================================
  // Dequeue
  // ====================================================================

  mcr_link_dequeue u_dequeue (
    .clk            (gated_clk),
    .rst_n          (slice_rst_n),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .committed_room (committed_room),
    .committed_any  (committed_any),
    .pop            (pop),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_desc      (copy_desc),
    .single_event   (single_event),
    .double_event   (double_event)
  );

  // ====================================================================
  // Registers
  // ====================================================================

  mcr_link_regs u_regs (
    .clk          (gated_clk),
    .rst_n        (slice_rst_n),
    .occupancy    (occupancy),
    .full         (full),
    .drop         (drop),
    .drop_class   (issue_class),
    .single_event (single_event),
    .double_event (double_event),
    .reg_select   (reg_select),
    .reg_write    (reg_write),
    .reg_offset   (reg_offset),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

endmodule
