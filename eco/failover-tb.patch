diff -ruN a/model/mcr_model.sv b/model/mcr_model.sv
--- a/model/mcr_model.sv	2026-12-24 15:29:03.103871716 +0000
+++ b/model/mcr_model.sv	2026-12-24 15:29:03.106647571 +0000
@@ -30,7 +30,7 @@
   localparam logic [3:0] O_REDIRECTS = 4'h9;
 
   localparam logic [15:0] A_PART_REVISION = 16'h0100;
-  localparam logic [31:0] PART_REVISION   = 32'h4d50_0001;
+  localparam logic [31:0] PART_REVISION   = 32'h4d50_0002;
 
   // ----------------------------------------------------------------------
   // Helpers
@@ -63,6 +63,14 @@
   endfunction
 
   // ----------------------------------------------------------------------
+  // Failover route: the queue that each link's copies go to
+  // ----------------------------------------------------------------------
+
+  class mcr_route;
+    int target[LINKS];
+  endclass
+
+  // ----------------------------------------------------------------------
   // One accepted record
   // ----------------------------------------------------------------------
 
@@ -72,6 +80,8 @@
     logic [56:0]     desc;
     int              cls;
     logic [63:0]     candidates[$];
+    logic [63:0]     bitmaps[$];
+    mcr_route        routes[$];
     logic [63:0]     delivered;
     int              code_errors;
     longint          accept_cycle;
@@ -80,12 +90,15 @@
     bit              zombie;
   endclass
 
-  // One expected copy on one link
+  // One expected copy on one link, with the links of the cell that it
+  // stands for: certainly (low) and possibly (high)
   class mcr_copy;
-    mcr_cell record;
-    int      link;
-    int      bypassed;
-    bit      maybe;
+    mcr_cell     record;
+    int          link;
+    int          bypassed;
+    bit          maybe;
+    logic [63:0] named_low;
+    logic [63:0] named_high;
   endclass
 
   // ----------------------------------------------------------------------
@@ -125,6 +138,16 @@
     int              outstanding[LINKS][CLASSES];
     int              outstanding_maybe[LINKS][CLASSES];
 
+    // Failover registers and routes, with a second route while a
+    // FAILOVER write is in flight
+    logic [31:0]     failover[LINKS];
+    mcr_route        route;
+    mcr_route        route_next;
+    bit              route_pending;
+    int              redirects[LINKS];
+    int              redirects_maybe[LINKS];
+    logic [63:0]     named_scratch[LINKS];
+
     // Expected copies, by link, class and feed
     mcr_copy         pending[LINKS*CLASSES*2][$];
     mcr_cell         cell_by_id[int];
@@ -184,6 +207,16 @@
       tbl_flip[1]  = '0;
       cw_flip[0]   = '0;
       cw_flip[1]   = '0;
+      route         = new();
+      route_next    = new();
+      route_pending = 0;
+      for (int n = 0; n < LINKS; n++) begin
+        failover[n]          = '0;
+        route.target[n]      = n;
+        route_next.target[n] = n;
+        redirects[n]         = 0;
+        redirects_maybe[n]   = 0;
+      end
       for (int n = 0; n < LINKS; n++) begin
         thresh[n]  = 32'h0a0a_0a0a;
         ecc_sec[n] = 0;
@@ -242,7 +275,7 @@
       foreach (cell_by_id[id]) begin
         mcr_cell record = cell_by_id[id];
         if (!record.zombie && record.known_cycle < 0 && int'(record.desc[11:0]) == group)
-          add_candidate(record, bitmap);
+          add_bitmap(record, bitmap);
       end
     endfunction
 
@@ -310,6 +343,8 @@
           O_DROP3:     return 0;
           O_ECC_SEC:   data = 32'(ecc_sec[link]);
           O_ECC_DED:   data = 32'(ecc_ded[link]);
+          O_FAILOVER:  data = failover[link];
+          O_REDIRECTS: return 0;
           default:     data = '0;
         endcase
         return 1;
@@ -317,6 +352,49 @@
       return 1;
     endfunction
 
+    // ----------------------------------------------------------------------
+    // Failover writes
+    // ----------------------------------------------------------------------
+
+    function int backup_of(int link, logic [31:0] value);
+      return (link / PART_LINKS) * PART_LINKS + int'(value[7:4]);
+    endfunction
+
+    // A write that sets the down flag must name another link that is up,
+    // and must not be for a link that a down link uses as its backup
+    function bit failover_refused(int link, logic [31:0] data);
+      int backup = backup_of(link, data);
+      int first = (link / PART_LINKS) * PART_LINKS;
+      if (!data[0]) return 0;
+      if (backup == link || failover[backup][0]) return 1;
+      for (int j = first; j < first + PART_LINKS; j++)
+        if (failover[j][0] && backup_of(j, failover[j]) == link) return 1;
+      return 0;
+    endfunction
+
+    function bit is_failover(int hop, logic [15:0] addr);
+      return hop >= 1 && hop <= PARTS && addr[15:8] == 0 && addr[3:0] == O_FAILOVER;
+    endfunction
+
+    function bit write_refused(int hop, logic [15:0] addr, logic [31:0] data);
+      if (!is_failover(hop, addr)) return 0;
+      return failover_refused((hop - 1) * PART_LINKS + int'(addr[7:4]), data);
+    endfunction
+
+    // The new route may serve every record still in flight
+    function void failover_write_begin(int hop, logic [15:0] addr, logic [31:0] data);
+      int link = (hop - 1) * PART_LINKS + int'(addr[7:4]);
+      route_next = new();
+      route_next.target = route.target;
+      route_next.target[link] = data[0] ? backup_of(link, data) : link;
+      route_pending = 1;
+      foreach (cell_by_id[id]) begin
+        mcr_cell record = cell_by_id[id];
+        if (!record.zombie && record.known_cycle < 0)
+          add_route(record, route_next);
+      end
+    endfunction
+
     function void write_apply(int hop, logic [15:0] addr, logic [31:0] data);
       if (hop == TOP_HOP) begin
         if (addr < 16'h2000) begin
@@ -352,6 +430,18 @@
           O_DROP3:   begin missing[link][3] = 0; missing_maybe[link][3] = 0; could_fill[link][3] = 0; end
           O_ECC_SEC: ecc_sec[link] = 0;
           O_ECC_DED: ecc_ded[link] = 0;
+          O_FAILOVER: begin
+            failover[link] = {24'h0, data[7:4], 3'b000, data[0]};
+            route_next = new();
+            route_next.target = route.target;
+            route_next.target[link] = data[0] ? backup_of(link, data) : link;
+            route = route_next;
+            route_pending = 0;
+          end
+          O_REDIRECTS: begin
+            redirects[link]       = 0;
+            redirects_maybe[link] = 0;
+          end
           default: ;
         endcase
       end
@@ -368,6 +458,45 @@
     // Accepted record
     // ----------------------------------------------------------------------
 
+    // Links that the cell named map to the queues of a route
+    function void add_routed(mcr_cell record, logic [63:0] named, mcr_route path);
+      logic [63:0] bitmap = '0;
+      for (int n = 0; n < LINKS; n++) named_scratch[n] = '0;
+      for (int n = 0; n < LINKS; n++)
+        if (named[n]) begin
+          bitmap[path.target[n]] = 1'b1;
+          named_scratch[path.target[n]][n] = 1'b1;
+        end
+      add_candidate(record, bitmap);
+    endfunction
+
+    function void add_bitmap(mcr_cell record, logic [63:0] named);
+      foreach (record.bitmaps[i])
+        if (record.bitmaps[i] == named) return;
+      record.bitmaps.push_back(named);
+      foreach (record.routes[i]) add_routed(record, named, record.routes[i]);
+    endfunction
+
+    function void add_route(mcr_cell record, mcr_route path);
+      foreach (record.routes[i]) begin
+        bit same = 1;
+        for (int n = 0; n < LINKS; n++)
+          if (record.routes[i].target[n] != path.target[n]) same = 0;
+        if (same) return;
+      end
+      record.routes.push_back(path);
+      foreach (record.bitmaps[i]) add_routed(record, record.bitmaps[i], path);
+    endfunction
+
+    function void widen_named(mcr_cell record, int link);
+      int s = slot(link, record.cls, record.feed);
+      for (int i = 0; i < pending[s].size(); i++)
+        if (pending[s][i].record == record) begin
+          pending[s][i].named_low  &= named_scratch[link];
+          pending[s][i].named_high |= named_scratch[link];
+        end
+    endfunction
+
     function void add_candidate(mcr_cell record, logic [63:0] bitmap);
       logic [63:0] all_union = '0;
       logic [63:0] all_common = '1;
@@ -380,6 +509,8 @@
             entry.link     = n;
             entry.bypassed = 0;
             entry.maybe    = 0;
+            entry.named_low  = named_scratch[n];
+            entry.named_high = named_scratch[n];
             pending[slot(n, record.cls, record.feed)].push_back(entry);
             record.copies_left++;
             outstanding[n][record.cls]++;
@@ -387,18 +518,25 @@
         return;
       end
       foreach (record.candidates[i]) begin
-        if (record.candidates[i] == bitmap) return;
+        if (record.candidates[i] == bitmap) begin
+          for (int n = 0; n < LINKS; n++)
+            if (bitmap[n]) widen_named(record, n);
+          return;
+        end
         all_union  |= record.candidates[i];
         all_common &= record.candidates[i];
       end
       record.candidates.push_back(bitmap);
       for (int n = 0; n < LINKS; n++) begin
+        if (bitmap[n] && all_union[n]) widen_named(record, n);
         if (bitmap[n] && !all_union[n]) begin
           mcr_copy entry = new();
           entry.record     = record;
           entry.link     = n;
           entry.bypassed = 0;
           entry.maybe    = 1;
+          entry.named_low  = named_scratch[n];
+          entry.named_high = named_scratch[n];
           insert_in_order(entry);
           record.copies_left++;
           outstanding[n][record.cls]++;
@@ -450,14 +588,26 @@
       cells++;
 
       bitmap = lookup(group, 1);
-      add_candidate(record, bitmap);
+      record.bitmaps.push_back(bitmap);
       if (table_is_pending[group])
-        add_candidate(record, table_pending[group]);
+        record.bitmaps.push_back(table_pending[group]);
+      record.routes.push_back(route);
+      if (route_pending)
+        record.routes.push_back(route_next);
+      foreach (record.bitmaps[i])
+        foreach (record.routes[j])
+          add_routed(record, record.bitmaps[i], record.routes[j]);
 
+      // A down link reports the full bits of its backup
       for (int n = 0; n < LINKS; n++)
-        for (int c = 0; c < CLASSES; c++)
-          if (outstanding[n][c] >= thresh_floor[n][c])
+        for (int c = 0; c < CLASSES; c++) begin
+          int status_link = route.target[n];
+          if (outstanding[status_link][c] >= thresh_floor[status_link][c])
             could_fill[n][c] = 1;
+          status_link = route_next.target[n];
+          if (route_pending && outstanding[status_link][c] >= thresh_floor[status_link][c])
+            could_fill[n][c] = 1;
+        end
       if (record.copies_left == 0)
         cell_by_id.delete(record.id);
       return record;
@@ -475,6 +625,25 @@
         cell_by_id[id].known_cycle = cycle;
     endfunction
 
+    // A lost lossy copy counts a drop at every link that it stood for
+    function void count_missing(mcr_copy entry, bit all_maybe);
+      int c = entry.record.cls;
+      for (int m = 0; m < LINKS; m++)
+        if (entry.named_high[m]) begin
+          if (!all_maybe && entry.named_low[m]) missing[m][c]++;
+          else missing_maybe[m][c]++;
+        end
+    endfunction
+
+    // A written copy counts a redirect at every other link that it stood for
+    function void count_redirects(mcr_copy entry, bit all_maybe);
+      for (int m = 0; m < LINKS; m++)
+        if (m != entry.link && entry.named_high[m]) begin
+          if (!all_maybe && entry.named_low[m]) redirects[m]++;
+          else redirects_maybe[m]++;
+        end
+    endfunction
+
     function void drop_entry(mcr_copy entry, bit lost_ok, string why);
       mcr_cell record = entry.record;
       int n = entry.link;
@@ -485,13 +654,14 @@
       if (record.code_errors >= 2) begin
         ecc_ded[n]++;
         if (ecc_ded[n] > 16'hffff) ecc_ded[n] = 16'hffff;
+        count_redirects(entry, entry.maybe);
       end
       else if (entry.maybe) begin
-        if (c >= 2) missing_maybe[n][c]++;
+        if (c >= 2) count_missing(entry, 1);
         else prune(record, n, 0);
       end
       else if (c >= 2) begin
-        missing[n][c]++;
+        count_missing(entry, 0);
       end
       else if (!lost_ok) begin
         fail($sformatf("link %0d: class %0d copy of record %0d (feed %0d) lost %s",
@@ -570,6 +740,7 @@
           fail($sformatf("link %0d: %0d lower-class copies left ahead of readable class %0d record %0d",
                          link, entry.bypassed, c, id));
         outstanding[link][c]--;
+        count_redirects(entry, 0);
         if (entry.maybe) begin
           outstanding_maybe[link][c]--;
           prune(record, link, 1);
@@ -644,6 +815,16 @@
       end
     endfunction
 
+    // Redirect counter against the copies written for a down link
+    function void check_redirects(int link, int counted);
+      int low  = redirects[link];
+      int high = redirects[link] + redirects_maybe[link];
+      if (low > 16'hffff) low = 16'hffff;
+      if (high > 16'hffff) high = 16'hffff;
+      if (counted < low || counted > high)
+        fail($sformatf("link %0d: REDIRECTS reads %0d, expected %0d to %0d", link, counted, low, high));
+    endfunction
+
     // Drop counter against the lossy copies that went missing
     function void check_drops(int link, int cls, int counted);
       int low  = missing[link][cls];
diff -ruN a/tb/mcr_tb.sv b/tb/mcr_tb.sv
--- a/tb/mcr_tb.sv	2026-12-24 15:29:03.109995969 +0000
+++ b/tb/mcr_tb.sv	2026-12-24 15:29:03.113400523 +0000
@@ -120,6 +120,12 @@
     return below(100) < percent;
   endfunction
 
+  // Every test of a run starts from its seed's sequence
+  function automatic void seed_random();
+    rnd_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
+    void'(rnd());
+  endfunction
+
   // ----------------------------------------------------------------------
   // Clocks
   // ----------------------------------------------------------------------
@@ -132,8 +138,7 @@
     void'($value$plusargs("ring_ns=%f", ring_ns));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     void'($value$plusargs("period_ns=%f", clk_ns));
-    rnd_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
-    void'(rnd());
+    seed_random();
     clocks_on = 1;
   end
 
@@ -161,6 +166,9 @@
 
   longint      cycle = 0;
   longint      ring_cycle = 0;
+  string       current_test = "";
+  longint      test_start = 0;
+  string       tests_left[$];
   bit          checking = 0;
   bit          ring_checking = 0;
 
@@ -310,8 +318,10 @@
     bit          judged;
 
     cycle++;
-    if (cycle > watchdog_cycles) begin
-      fail("watchdog: the run did not finish");
+    if (cycle - test_start > watchdog_cycles) begin
+      fail($sformatf("watchdog: test %s did not finish", current_test));
+      foreach (tests_left[i])
+        $display("test %s: not run, the watchdog ended the run", tests_left[i]);
       finish_run();
     end
     reset_settled = core_in_reset && (cycle - core_reset_fell > RESET_LAG);
@@ -540,17 +550,19 @@
     logic done;
     logic error;
     bit table_half1 = write && hop == 0 && addr < 16'h2000 && addr[0];
+    bit refused = write && model.write_refused(hop, addr, data);
     if (table_half1) model.table_write_begin(int'(addr[12:1]), data);
+    if (write && !refused && model.is_failover(hop, addr)) model.failover_write_begin(hop, addr, data);
     ring_access(write, hop, addr, data, came, rdata, done, error);
     if (!came) begin
       fail($sformatf("ring %s hop %0d addr %04h never came back", write ? "write" : "read", hop, addr));
       return;
     end
-    if (done !== (hop <= PARTS) || error !== 1'b0)
-      fail($sformatf("ring hop %0d addr %04h answered done %b error %b", hop, addr, done, error));
-    if ((write || hop > PARTS) && rdata !== data)
+    if (done !== (hop <= PARTS) || error !== refused)
+      fail($sformatf("ring hop %0d addr %04h data %08h answered done %b error %b", hop, addr, data, done, error));
+    if ((write || hop > PARTS) && !refused && rdata !== data)
       fail($sformatf("ring write hop %0d addr %04h echoed %08h, sent %08h", hop, addr, rdata, data));
-    if (write) model.write_apply(hop, addr, data);
+    if (write && !refused) model.write_apply(hop, addr, data);
     if (table_half1) model.table_write_end(int'(addr[12:1]), data);
   endtask
 
@@ -1724,6 +1736,554 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Test: link failover
+  // ----------------------------------------------------------------------
+
+  function automatic logic [31:0] down_to(int backup);
+    return {24'h0, 4'(backup % PART_LINKS), 4'h1};
+  endfunction
+
+  task automatic failover_refusal(int link, logic [31:0] data);
+    bit came;
+    logic [31:0] rdata;
+    logic [31:0] previous;
+    logic done;
+    logic error;
+    if (!model.write_refused(1 + link / PART_LINKS, link_addr(link, O_FAILOVER), data))
+      fail($sformatf("bench: FAILOVER %08h for link %0d is not a refused write", data, link));
+    previous = model.failover[link];
+    ring_access(1, 1 + link / PART_LINKS, link_addr(link, O_FAILOVER), data, came, rdata, done, error);
+    if (!came || done !== 1'b1 || error !== 1'b1)
+      fail($sformatf("FAILOVER %08h for link %0d: came %0b done %b error %b", data, link, came, done, error));
+    link_read(link, O_FAILOVER, rdata);
+    if (rdata !== previous)
+      fail($sformatf("refused FAILOVER %08h for link %0d applied: reads %08h, was %08h", data, link, rdata, previous));
+  endtask
+
+  task automatic check_redirects(int link);
+    logic [31:0] value;
+    link_read(link, O_REDIRECTS, value);
+    model.check_redirects(link, int'(value));
+  endtask
+
+  // Occupancy of a stalled backup after each flag or backup change
+  task automatic failover_toggles(int link, int first, int second, int rounds, int backup_check);
+    for (int i = 0; i < rounds; i++) begin
+      link_write(link, O_FAILOVER, (i % 2 == 0) ? first : second);
+      wait_cycles(below(40));
+      check_occupancy_bound(backup_check);
+      check_occupancy_bound(link);
+    end
+  endtask
+
+  // Stall a link and leave its class-0 region one below the threshold
+  task automatic fill_below_threshold(int link, int group, int level);
+    logic [31:0] value;
+    ready_mode[link] = 1;
+    for (int i = 0; i < level - 1 + COMMIT_LIMIT; i++) send(0, group, 0);
+    send_wait();
+    wait_cycles(60);
+    check_occupancy_settled(link);
+    link_read(link, O_OCCUPANCY, value);
+    if (value[4:0] != 5'(level - 1))
+      fail($sformatf("link %0d: class-0 occupancy %0d, meant to be %0d", link, value[4:0], level - 1));
+  endtask
+
+  task automatic test_failover();
+    logic [31:0] value;
+    longint sent_before;
+    longint sent_backup;
+
+    // Partition revision
+    for (int p = 1; p <= PARTS; p++) begin
+      ring_read(p, A_PART_REVISION, value);
+      if (value !== 32'h4d50_0002) fail($sformatf("hop %0d: REVISION reads %08h", p, value));
+    end
+
+    program_group(80, links_of(3));
+    program_group(81, links_of(3, 5));
+    program_group(82, links_of(5));
+    program_group(83, links_of(3, 20, 40));
+    program_group(84, links_of(20));
+    program_group(85, links_of(3, 4, 5));
+    program_group(86, links_of(40, 47));
+    program_group(87, links_of(6));
+    program_group(88, links_of(3, 6));
+    program_group(89, links_of(10, 11));
+    program_group(90, '1);
+
+    // Redirect: a down link's copies reach its backup, once where both are named
+    link_write(3, O_FAILOVER, down_to(5));
+    link_write(40, O_FAILOVER, down_to(47));
+    link_check(3, O_FAILOVER);
+    link_check(40, O_FAILOVER);
+    sent_before = link_sent[3];
+    for (int i = 0; i < 48; i++) send(i % 2, 80 + i % 4, i % 4);
+    for (int i = 0; i < 8; i++) send(i % 2, 86, i % 2);
+    for (int i = 0; i < 4; i++) send(i % 2, 90, i % 4);
+    send_wait();
+    drain();
+    if (link_sent[3] != sent_before) fail("a down link sent copies");
+    check_redirects(3);
+    check_redirects(5);
+    check_redirects(40);
+    check_redirects(47);
+    link_read(3, O_REDIRECTS, value);
+    if (value != 40) fail($sformatf("link 3: REDIRECTS %0d after 40 redirected copies", value));
+    link_read(40, O_REDIRECTS, value);
+    if (value != 24) fail($sformatf("link 40: REDIRECTS %0d after 24 redirected copies", value));
+    for (int n = 0; n < LINKS; n += 5) check_redirects(n);
+    check_link_counters(5);
+    check_link_counters(47);
+    link_write(3, O_REDIRECTS, 32'h0);
+    link_check(3, O_FAILOVER);
+    check_redirects(3);
+
+    // Two down links share one backup
+    link_write(4, O_FAILOVER, down_to(5));
+    for (int i = 0; i < 12; i++) send(i % 2, 85, i % 4);
+    send_wait();
+    drain();
+    check_redirects(3);
+    check_redirects(4);
+    check_link_counters(5);
+    link_write(4, O_FAILOVER, 32'h0);
+
+    // Status follows the backup: lossy drops counted at the named link
+    link_write(5, O_THRESH, 32'h0a01_0a04);
+    ready_mode[5] = 1;
+    for (int i = 0; i < 12; i++) send(0, 82, 2);
+    send_wait();
+    wait_cycles(60);
+    for (int i = 0; i < 6; i++) send(1, 80, 2);
+    send_wait();
+    wait_cycles(60);
+    link_read(3, O_DROP2, value);
+    if (value != 6) fail($sformatf("link 3: DROP2 %0d after 6 copies to its full backup", value));
+
+    // Status follows the backup: a lossless cell for the down link is held
+    for (int i = 0; i < 4; i++) send(0, 82, 0);
+    send_wait();
+    wait_cycles(60);
+    check_occupancy_settled(5, 4'b0101);
+    send(0, 80, 0);
+    send(0, 84, 1);
+    send_wait();
+    sent_before = link_sent[20];
+    wait_cycles(200);
+    if (link_sent[20] != sent_before) fail("a cell passed a lossless cell held by a down link's backup");
+    ready_mode[5] = 0;
+    drain();
+    check_link_counters(3);
+    check_link_counters(5);
+    check_link_counters(20);
+
+    // A down link's own full region is no longer reported
+    link_write(3, O_FAILOVER, 32'h0);
+    link_write(3, O_THRESH, 32'h0a0a_0a03);
+    ready_mode[3] = 1;
+    for (int i = 0; i < 3 + COMMIT_LIMIT; i++) send(0, 80, 0);
+    send_wait();
+    wait_cycles(60);
+    check_occupancy_settled(3, 4'b0001);
+    link_write(3, O_FAILOVER, down_to(5));
+    sent_backup = link_sent[5];
+    send(0, 80, 0);
+    send(1, 84, 0);
+    send_wait();
+    wait_cycles(60);
+    if (link_sent[5] != sent_backup + 1) fail("a down link's own full region held its redirected copy");
+    ready_mode[3] = 0;
+    drain();
+    check_link_counters(3);
+    check_link_counters(5);
+
+    // Refused writes: never applied
+    link_write(7, O_FAILOVER, down_to(8));
+    failover_refusal(3, down_to(3));
+    failover_refusal(9, down_to(7));
+    failover_refusal(8, down_to(9));
+    failover_refusal(5, down_to(6));
+    failover_refusal(5, down_to(3));
+    failover_refusal(47, down_to(40));
+    link_write(8, O_FAILOVER, 32'h0000_0090);
+    link_check(8, O_FAILOVER);
+    link_write(7, O_FAILOVER, 32'h0);
+    link_write(8, O_FAILOVER, down_to(9));
+    link_write(8, O_FAILOVER, 32'h0);
+    for (int i = 0; i < 8; i++) send(i % 2, 80 + i % 2, i % 4);
+    send_wait();
+    drain();
+    check_redirects(3);
+    check_link_counters(5);
+
+    // Flag change while the slices are gated, then traffic at once
+    wait_cycles(400);
+    link_write(10, O_FAILOVER, down_to(11));
+    send(0, 89, 0);
+    send(1, 80, 1);
+    send_wait();
+    wait_cycles(400);
+    link_write(10, O_FAILOVER, 32'h0);
+    send(1, 89, 2);
+    send_wait();
+    wait_cycles(400);
+    link_write(3, O_FAILOVER, 32'h0);
+    send(0, 81, 3);
+    send_wait();
+    drain();
+    check_redirects(10);
+    check_redirects(3);
+    check_link_counters(11);
+
+    // Down flags toggled under full-rate class-0 traffic to the down link
+    // alone, its backup stalled one below its threshold: no copy judged on
+    // the link's own status may reach the backup
+    link_write(3, O_THRESH, 32'h0a0a_0a0a);
+    link_write(5, O_THRESH, 32'h0a0a_0a04);
+    fill_below_threshold(5, 82, 4);
+    for (int f = 0; f < 2; f++) begin
+      feed_groups[f] = '{80, 83, 84};
+      feed_class_weight[f] = '{1, 0, 0, 0};
+      feed_rate[f] = 100;
+      feed_change[f] = 0;
+      feed_on[f] = 1;
+    end
+    failover_toggles(3, down_to(5), 32'h0000_0050, 16, 5);
+    check_occupancy_settled(5);
+
+    // The same with the backup draining slowly and named too
+    for (int f = 0; f < 2; f++) feed_groups[f] = '{80, 81, 82, 83};
+    ready_mode[5] = 2;
+    ready_percent[5] = 15;
+    failover_toggles(3, down_to(5), 32'h0000_0050, 16, 5);
+    drain();
+    check_link_counters(3);
+    check_link_counters(5);
+    check_redirects(3);
+
+    // A down link's backup changed under full-rate class-0 traffic, the
+    // new backup stalled one below its threshold
+    link_write(6, O_THRESH, 32'h0a0a_0a04);
+    link_write(3, O_FAILOVER, down_to(4));
+    fill_below_threshold(6, 87, 4);
+    for (int f = 0; f < 2; f++) begin
+      feed_groups[f] = '{80, 83, 84};
+      feed_on[f] = 1;
+    end
+    failover_toggles(3, down_to(6), down_to(4), 16, 6);
+    check_occupancy_settled(6);
+    for (int f = 0; f < 2; f++) feed_groups[f] = '{80, 87, 88, 83};
+    ready_mode[6] = 2;
+    ready_percent[6] = 15;
+    failover_toggles(3, down_to(6), down_to(4), 16, 6);
+    drain();
+    check_link_counters(3);
+    check_link_counters(4);
+    check_link_counters(6);
+    check_redirects(3);
+
+    // Mixed classes while flags change at random, then a core reset
+    for (int f = 0; f < 2; f++) begin
+      feed_groups[f] = '{80, 81, 83, 85, 86, 88, 89, 90};
+      feed_class_weight[f] = '{2, 2, 1, 1};
+      feed_rate[f] = 80;
+      feed_on[f] = 1;
+    end
+    for (int n = 0; n < LINKS; n++) begin
+      ready_mode[n] = (n % 3 == 0) ? 2 : 0;
+      ready_percent[n] = 40;
+    end
+    for (int i = 0; i < 30; i++) begin
+      int link = (i % 3 == 0) ? 40 : (i % 3 == 1) ? 3 : 10;
+      int backup = (link == 40) ? 47 - below(3) : (link == 3) ? 4 + below(3) : 11;
+      link_write(link, O_FAILOVER, chance(60) ? down_to(backup) : 32'h0);
+      wait_cycles(below(100));
+    end
+    drain();
+    for (int n = 0; n < 16; n++) check_link_counters(n);
+    check_link_counters(40);
+    check_link_counters(45);
+    check_link_counters(46);
+    check_link_counters(47);
+    for (int n = 0; n < 16; n++) check_redirects(n);
+    check_redirects(40);
+    link_write(3, O_FAILOVER, down_to(5));
+    core_reset_pulse(core_reset_cycles());
+    wait_cycles(20);
+    link_check(3, O_FAILOVER);
+    check_redirects(3);
+    sent_before = link_sent[3];
+    send(0, 80, 0);
+    send_wait();
+    drain();
+    if (link_sent[3] != sent_before + 1) fail("link 3 still down after a core reset");
+    check_top_counters();
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Test: every backup number and every refusal condition
+  // ----------------------------------------------------------------------
+
+  // Link n of every partition, one cell at a time
+  task automatic backup_round(int n, int backup, int cls);
+    for (int p = 0; p < PARTS; p++)
+      link_write(p * PART_LINKS + n, O_FAILOVER, down_to(backup));
+    link_check(n, O_FAILOVER);
+    send(cls % 2, 100 + n, cls);
+    send_wait();
+    drain();
+  endtask
+
+  // Two class-2 copies and one class-3 copy for each link but link 0
+  task automatic lossy_to_backup_zero();
+    for (int n = 1; n < PART_LINKS; n++) begin
+      send(0, 120 + n, 2);
+      send(1, 120 + n, 2);
+      send(n % 2, 120 + n, 3);
+    end
+    send_wait();
+  endtask
+
+  task automatic test_backups();
+    logic [31:0] value;
+    logic [31:0] count2;
+    logic [31:0] count3;
+    longint sent_before[PARTS];
+    int mask_pair[2] = '{1, 14};
+    int backed_pair[2] = '{4, 11};
+
+    for (int n = 0; n < PART_LINKS; n++)
+      program_group(100 + n, links_of(n, n + 16, n + 32, n + 48));
+
+    // Each bit of the backup number seen at both values: the two backups
+    // of a round differ in bit b alone, and neither is the link
+    for (int n = 0; n < PART_LINKS; n++) begin
+      for (int b = 0; b < 4; b++) begin
+        int other = n ^ (1 << ((b + 1) % 4));
+        backup_round(n, other, b);
+        backup_round(n, other ^ (1 << b), (b + 1) % 4);
+      end
+      for (int p = 0; p < PARTS; p++)
+        link_write(p * PART_LINKS + n, O_FAILOVER, 32'h0);
+      send(0, 100 + n, 0);
+      send_wait();
+      drain();
+    end
+    for (int n = 0; n < LINKS; n++) begin
+      check_redirects(n);
+      link_read(n, O_REDIRECTS, value);
+      if (value != 8) fail($sformatf("link %0d: REDIRECTS %0d after 8 redirected copies", n, value));
+    end
+    for (int n = 0; n < LINKS; n++) check_link_counters(n);
+
+    // The backup is the link itself
+    for (int n = 0; n < LINKS; n++)
+      failover_refusal(n, down_to(n));
+
+    // The backup is down, with no other link down. The two down links of
+    // each write differ from each other in every bit of the backup number.
+    for (int n = 0; n < LINKS; n++) begin
+      int first = n - n % PART_LINKS;
+      foreach (mask_pair[m]) begin
+        int down_link = first + (n % PART_LINKS ^ mask_pair[m]);
+        link_write(down_link, O_FAILOVER, down_to(down_link ^ 2));
+        failover_refusal(n, down_to(down_link));
+        link_write(down_link, O_FAILOVER, 32'h0);
+      end
+    end
+
+    // The link backs a down link, and its own backup is up. Each down
+    // link names two backups that differ from each other in every bit.
+    for (int n = 0; n < LINKS; n++) begin
+      int first = n - n % PART_LINKS;
+      foreach (backed_pair[m]) begin
+        int down_link = first + (n % PART_LINKS ^ backed_pair[m]);
+        link_write(down_link, O_FAILOVER, down_to(n));
+        failover_refusal(n, down_to(n ^ 8));
+        link_write(down_link, O_FAILOVER, 32'h0);
+      end
+      link_write(n, O_FAILOVER, down_to(n ^ 8));
+      link_write(n, O_FAILOVER, 32'h0);
+    end
+
+    // Two conditions in one write
+    for (int n = 0; n < LINKS; n += 5) begin
+      int first = n - n % PART_LINKS;
+      int down_link = first + (n % PART_LINKS ^ 3);
+      link_write(down_link, O_FAILOVER, down_to(n));
+      failover_refusal(n, down_to(down_link));
+      failover_refusal(n, down_to(n));
+      link_write(down_link, O_FAILOVER, {24'h0, 4'(down_link), 4'h0});
+      link_check(down_link, O_FAILOVER);
+    end
+
+    for (int n = 0; n < LINKS; n++) link_check(n, O_FAILOVER);
+    for (int n = 0; n < PART_LINKS; n++) send(n % 2, 100 + n, n % 4);
+    send_wait();
+    drain();
+    for (int n = 0; n < LINKS; n += 3) check_link_counters(n);
+
+    // Link 0 backs every other link of its partition, so its own class-2
+    // and class-3 full bits decide the fate of each redirected copy
+    for (int n = 1; n < PART_LINKS; n++)
+      program_group(120 + n, links_of(n, n + 16, n + 32, n + 48));
+    program_group(120, links_of(0, 16, 32, 48));
+    for (int n = 0; n < LINKS; n++)
+      if (n % PART_LINKS != 0) link_write(n, O_FAILOVER, down_to(0));
+    for (int n = 1; n < PART_LINKS; n++) link_check(n, O_FAILOVER);
+
+    // Backup free: every lossy copy leaves it
+    for (int p = 0; p < PARTS; p++) sent_before[p] = link_sent[p * PART_LINKS];
+    lossy_to_backup_zero();
+    drain();
+    for (int p = 0; p < PARTS; p++)
+      if (link_sent[p * PART_LINKS] != sent_before[p] + 3 * (PART_LINKS - 1))
+        fail($sformatf("link %0d: %0d of %0d redirected lossy copies sent", p * PART_LINKS,
+                       link_sent[p * PART_LINKS] - sent_before[p], 3 * (PART_LINKS - 1)));
+    for (int n = 0; n < LINKS; n++) check_redirects(n);
+
+    // Backup stalled with both lossy regions full: every redirected copy
+    // is dropped and counted at the down link
+    for (int p = 0; p < PARTS; p++) begin
+      link_write(p * PART_LINKS, O_THRESH, 32'h0101_0a0a);
+      ready_mode[p * PART_LINKS] = 1;
+    end
+    for (int i = 0; i < 24; i++) send(i % 2, 120, 2 + i % 2);
+    send_wait();
+    wait_cycles(60);
+    for (int n = 0; n < LINKS; n++)
+      if (n % PART_LINKS != 0) begin
+        link_write(n, O_DROP2, 32'h0);
+        link_write(n, O_DROP3, 32'h0);
+      end
+    lossy_to_backup_zero();
+    wait_cycles(60);
+    for (int p = 0; p < PARTS; p++) check_occupancy_settled(p * PART_LINKS, 4'b1100);
+    for (int n = 0; n < LINKS; n++)
+      if (n % PART_LINKS != 0) begin
+        link_read(n, O_DROP2, value);
+        if (value != 2) fail($sformatf("link %0d: DROP2 %0d after 2 copies to its full backup", n, value));
+        link_read(n, O_DROP3, value);
+        if (value != 1) fail($sformatf("link %0d: DROP3 %0d after 1 copy to its full backup", n, value));
+      end
+    for (int p = 0; p < PARTS; p++) begin
+      ready_mode[p * PART_LINKS] = 0;
+      link_write(p * PART_LINKS, O_THRESH, 32'h0a0a_0a0a);
+    end
+    drain();
+
+    // Every offset of every link, with both drop counters nonzero
+    for (int n = 0; n < LINKS; n++) begin
+      check_link_counters(n);
+      check_redirects(n);
+      for (int o = 0; o < 16; o++) link_check(n, 4'(o));
+    end
+
+    // A write to any other offset leaves both drop counters, and a write
+    // to a counter clears that counter alone. The model holds no exact
+    // drop count, so the known counts (2 and 1) are read back directly.
+    // Every offset that differs from DROP2 or DROP3 in one bit is written,
+    // all but the FAILOVER and REDIRECTS offsets.
+    for (int n = 0; n < LINKS; n++)
+      if (n % PART_LINKS != 0) begin
+        for (int o = 0; o < 16; o++)
+          if (!(4'(o) inside {O_DROP2, O_DROP3, O_FAILOVER, O_REDIRECTS}))
+            link_write(n, 4'(o), 4'(o) == O_THRESH ? 32'h0a0a_0a0a : 32'h0);
+        link_read(n, O_DROP2, value);
+        if (value != 2) fail($sformatf("link %0d: DROP2 %0d after writes to the other offsets, 2 before", n, value));
+        link_read(n, O_DROP3, value);
+        if (value != 1) fail($sformatf("link %0d: DROP3 %0d after writes to the other offsets, 1 before", n, value));
+        link_write(n, O_DROP2, 32'h0);
+        link_read(n, O_DROP2, value);
+        if (value != 0) fail($sformatf("link %0d: DROP2 %0d after its clear", n, value));
+        link_read(n, O_DROP3, value);
+        if (value != 1) fail($sformatf("link %0d: DROP3 %0d after DROP2's clear, 1 before", n, value));
+        link_write(n, O_DROP3, 32'h0);
+        link_read(n, O_DROP3, value);
+        if (value != 0) fail($sformatf("link %0d: DROP3 %0d after its clear", n, value));
+      end
+
+    // Both drop counters of every link to 255, then every offset read:
+    // the read word is multiplexed in slices of a few bits, so a select
+    // that moves to another offset shows only in the bits that are set.
+    // Each of the low eight bits of both counters is seen at 1 here and
+    // at 0 after the clears above; the high eight are seen at 0 only.
+    // The links take equal traffic, so link 1's counts after a first
+    // burst give the number of cells still to send.
+    program_group(200, '1);
+    for (int n = 0; n < LINKS; n++) begin
+      link_write(n, O_FAILOVER, 32'h0);
+      link_write(n, O_THRESH, 32'h0101_0a0a);
+      link_write(n, O_DROP2, 32'h0);
+      link_write(n, O_DROP3, 32'h0);
+      ready_mode[n] = 1;
+    end
+    for (int i = 0; i < 400; i++) send(i % 2, 200, 2 + (i / 2) % 2);
+    send_wait();
+    wait_cycles(60);
+    link_read(1, O_DROP2, count2);
+    link_read(1, O_DROP3, count3);
+    if (count2 > 255 || count3 > 255)
+      fail($sformatf("link 1: DROP2 %0d and DROP3 %0d after 200 cells of each class", count2, count3));
+    for (int i = 0; i < 255 - int'(count2); i++) send(i % 2, 200, 2);
+    for (int i = 0; i < 255 - int'(count3); i++) send(i % 2, 200, 3);
+    send_wait();
+    wait_cycles(60);
+    for (int n = 0; n < LINKS; n++) begin
+      link_read(n, O_DROP2, value);
+      if (value != 255) fail($sformatf("link %0d: DROP2 %0d, link 1 read 255", n, value));
+      link_read(n, O_DROP3, value);
+      if (value != 255) fail($sformatf("link %0d: DROP3 %0d, link 1 read 255", n, value));
+      for (int o = 0; o < 16; o++) link_check(n, 4'(o));
+    end
+    for (int n = 0; n < LINKS; n++) link_write(n, O_THRESH, 32'h0a0a_0a0a);
+    drain();
+    for (int n = 0; n < LINKS; n++) check_link_counters(n);
+    check_top_counters();
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Test: refused FAILOVER writes cut by a core reset
+  // ----------------------------------------------------------------------
+
+  // A write that names the link itself as its backup is refused in any
+  // state, so it stays refused on whichever side of the reset it lands
+  task automatic test_refusal_reset();
+    bit came;
+    logic [31:0] rdata;
+    logic error;
+    int step = 1;
+    int span;
+    int answered = 0;
+    void'($value$plusargs("step=%d", step));
+    span = $rtoi(16.0 * ring_ns / clk_ns) + 8;
+
+    for (int offset = 0; offset < span; offset += step) begin
+      int link = (7 * offset + 2) % LINKS;
+      core_reset_during(1, 1 + link / PART_LINKS, link_addr(link, O_FAILOVER), down_to(link),
+                        offset, came, rdata, error);
+      if (came && error !== 1'b1)
+        fail($sformatf("offset %0d: refused FAILOVER write for link %0d cut by a core reset answered without the error flag",
+                       offset, link));
+      if (came && rdata !== 32'h0)
+        fail($sformatf("offset %0d: refused FAILOVER write for link %0d answered with data %08h", offset, link, rdata));
+      if (came && error === 1'b1) answered++;
+      link_check(link, O_FAILOVER);
+    end
+    $display("refused FAILOVER writes cut by a core reset: %0d answered with the error flag", answered);
+
+    // The partition still redirects after all of them
+    program_group(100, links_of(2, 9));
+    link_write(2, O_FAILOVER, down_to(9));
+    for (int i = 0; i < 8; i++) send(i % 2, 100, i % 4);
+    send_wait();
+    drain();
+    check_redirects(2);
+    check_link_counters(9);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Test: random traffic
   // ----------------------------------------------------------------------
 
@@ -1817,10 +2377,8 @@
     $finish;
   endtask
 
-  initial begin
-    wait (clocks_on);
-    power_up();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":   test_workload();
       "hold":       test_hold();
       "thresholds": test_thresholds();
@@ -1830,8 +2388,65 @@
       "crossing":   test_crossing();
       "order":      test_order();
       "random":     test_random();
-      default:      fail($sformatf("no test named %s", test_name));
+      "failover":   test_failover();
+      "backups":    test_backups();
+      "refusal_reset": test_refusal_reset();
+      default:      fail($sformatf("no test named %s", name));
     endcase
+  endtask
+
+  // Between two tests of one run: the stimulus settings of time zero,
+  // both resets as at power-up, and the seed's sequence again. The group
+  // table keeps its contents, as the model does.
+  task automatic restart();
+    all_ready(0);
+    traffic_off();
+    for (int f = 0; f < 2; f++) begin
+      feed_groups[f].delete();
+      feed_rate[f]   = 100;
+      feed_change[f] = 0;
+      for (int c = 0; c < CLASSES; c++)
+        feed_class_weight[f][c] = 1;
+    end
+    for (int n = 0; n < LINKS; n++)
+      ready_percent[n] = 50;
+    core_reset_assert();
+    ring_reset_assert();
+    seed_random();
+    repeat (core_reset_cycles()) @(posedge clk);
+    repeat (4) @(posedge ring_clk);
+    ring_reset_release();
+    core_reset_release();
+    ring_settle();
+    repeat (12) @(posedge clk);
+  endtask
+
+  // +test takes one test or a comma list, run in that order
+  initial begin
+    string tests[$];
+    int from = 0;
+    wait (clocks_on);
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    tests_left = tests;
+    power_up();
+    foreach (tests[i]) begin
+      int errors_before;
+
+      if (i > 0) restart();
+      current_test = tests_left.pop_front();
+      test_start   = cycle;
+      $display("test %s from cycle %0d", current_test, cycle);
+
+      // Each test prints its own first errors
+      errors_before = model.errors;
+      model.error_print_limit = errors_before + 30;
+      run_test(current_test);
+      $display("test %s: %0d errors", current_test, model.errors - errors_before);
+    end
     finish_run();
   end
 
diff -ruN a/tb/tests b/tb/tests
--- a/tb/tests	2026-12-24 15:29:03.116283940 +0000
+++ b/tb/tests	2026-12-24 15:29:03.119674288 +0000
@@ -1,12 +1,9 @@
 +test=workload +ring_ns=10
-+test=hold +ring_ns=2
-+test=thresholds +ring_ns=2
-+test=table +ring_ns=2
-+test=first +ring_ns=2
-+test=resets +ring_ns=2
-+test=crossing +ring_ns=2
-+test=crossing +ring_ns=10 +step=6
-+test=order +ring_ns=2
++test=hold,thresholds,table,first,resets,crossing,order +ring_ns=2
 +test=random +seed=1 +ring_ns=2 +cycles=30000
 +test=random +seed=2 +ring_ns=2 +cycles=30000
++test=failover,backups,refusal_reset +ring_ns=2
++test=crossing +ring_ns=10 +step=6
 +test=random +seed=3 +ring_ns=10
++test=failover +ring_ns=10 +seed=2
++test=refusal_reset +ring_ns=10 +step=2
