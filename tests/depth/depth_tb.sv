// ----------------------------------------------------------------------
// depth_tb.sv    Link throughput and class order of one partition
// ----------------------------------------------------------------------

module depth_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcr_pkg::*;

  // The bound is derived here from the depth, so that a wrong value in
  // the package is caught too
  localparam int BOUND = (PREFETCH_DEPTH + 1 > 3) ? PREFETCH_DEPTH + 1 : 3;

  localparam int      WINDOW       = 1000;
  localparam int      WARMUP       = 50;
  localparam int      RANDOM_CYCLES = 3000;
  localparam int      HOLD_LIMIT   = 12;
  localparam realtime CLK_PERIOD   = 0.943ns;

  // ====================================================================
  // Partition
  // ====================================================================

  logic                          clk = 1'b0;
  logic                          ring_clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          ring_rst_n = 1'b0;
  logic                          in_valid = 1'b0;
  logic [1:0]                    in_class = '0;
  logic [CODE_W-1:0]             in_code;
  logic [PART_LINKS-1:0]         in_copy = '0;
  logic [PART_LINKS*CLASSES-1:0] status_full;
  logic [PART_LINKS-1:0]         copy_valid;
  logic [PART_LINKS-1:0]         copy_ready = '1;
  logic [PART_LINKS*DESC_W-1:0]  copy_desc;
  logic                          ring_out_valid;
  logic                          ring_out_write;
  logic [RING_HOP_W-1:0]         ring_out_hop;
  logic [RING_ADDR_W-1:0]        ring_out_addr;
  logic [RING_DATA_W-1:0]        ring_out_data;
  logic                          ring_out_done;
  logic                          ring_out_error;
  logic [PART_CHAINS-1:0]        scan_out;
  logic [DESC_W-1:0]             in_desc = '0;

  mcr_secded64_encode u_encode (
    .data (in_desc),
    .code (in_code)
  );

  mcr_part dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_class       (in_class),
    .in_code        (in_code),
    .in_copy        (in_copy),
    .in_drop        ('0),
    .status_full    (status_full),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_desc      (copy_desc),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_hop    ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_in_done   (1'b0),
    .ring_in_error  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #5ns ring_clk = ~ring_clk;

  // ====================================================================
  // Scoreboard
  // ====================================================================

  typedef struct {
    int      id;
    int      class_id;
    realtime written;
    int      overtaken;
  } copy_t;

  int      unwritten [PART_LINKS][CLASSES][$];
  copy_t   waiting [PART_LINKS][$];
  int      outstanding [PART_LINKS][CLASSES];
  longint  sent [PART_LINKS];
  int      order_errors = 0;
  int      most_overtaken = 0;
  int      overtaken_least [int];
  int      overtaken_most [int];
  bit      watching = 1'b0;

  task automatic error(input string text);
    if (order_errors < 10)
      $display("ERROR: %s at %0t", text, $realtime);
    order_errors++;
  endtask

  // Queue writes, watched at each link's macro
  task automatic note_write(input int link, input int class_id);
    copy_t entry;

    if (unwritten[link][class_id].size() == 0) begin
      error($sformatf("link %0d wrote a class %0d copy that was never issued", link, class_id));
      return;
    end
    entry.id        = unwritten[link][class_id].pop_front();
    entry.class_id  = class_id;
    entry.written   = $realtime;
    entry.overtaken = 0;
    waiting[link].push_back(entry);
  endtask

  for (genvar link = 0; link < PART_LINKS; link++) begin : g_link_probe
    always @(posedge dut.g_link[link].u_slice.u_queue.u_macro.wclk) begin
      if (dut.g_link[link].u_slice.u_queue.u_macro.wen_in === 1'b1)
        note_write(link, int'(dut.g_link[link].u_slice.u_queue.u_macro.waddr_in[5:4]));
    end
  end

  // The read register of each link loads only on a read that finds it
  // empty or leaving. In every slice clock cycle in which it holds a copy
  // that cannot leave, no read may arrive, and the queue's read port must
  // still give the word held: a load there would change nothing. This is
  // why the load condition stuck at 1 is seen at no port.
  int held_stalled = 0;
  int held_errors  = 0;

  for (genvar link = 0; link < PART_LINKS; link++) begin : g_held_probe
    always @(posedge dut.g_link[link].u_slice.gated_clk) begin
      if (watching && dut.g_link[link].u_slice.u_dequeue.held_valid === 1'b1 &&
          dut.g_link[link].u_slice.u_dequeue.held_leaves === 1'b0) begin
        held_stalled++;
        if (dut.g_link[link].u_slice.u_dequeue.read_valid !== 1'b0) begin
          if (held_errors < 10)
            $display("ERROR: link %0d: a read met a stalled held register at %0t", link, $realtime);
          held_errors++;
        end else if (dut.g_link[link].u_slice.u_dequeue.read_data !==
                     dut.g_link[link].u_slice.u_dequeue.held_code) begin
          if (held_errors < 10)
            $display("ERROR: link %0d: the read port left the held word while it was stalled at %0t",
                     link, $realtime);
          held_errors++;
        end
      end
    end
  end

  // Departures: first copy of its class, and no copy of a higher class
  // overtaken more than BOUND times once readable
  task automatic note_departure(input int link, input logic [DESC_W-1:0] desc);
    int class_id;
    int id;
    int found;

    class_id = int'(desc[CLASS_LSB +: 2]);
    id       = int'(desc[DESC_W-1:CLASS_LSB+2]);
    found    = -1;
    for (int k = 0; k < waiting[link].size(); k++) begin
      if (found < 0 && waiting[link][k].class_id == class_id)
        found = k;
    end
    if (found < 0) begin
      error($sformatf("link %0d sent class %0d copy %0d that was not in its queue", link, class_id, id));
      return;
    end
    if (waiting[link][found].id != id)
      error($sformatf("link %0d sent class %0d copy %0d ahead of copy %0d", link, class_id, id,
                      waiting[link][found].id));
    if (waiting[link][found].written >= $realtime)
      error($sformatf("link %0d sent copy %0d before it was written", link, id));
    if (!overtaken_least.exists(id) || waiting[link][found].overtaken < overtaken_least[id])
      overtaken_least[id] = waiting[link][found].overtaken;
    if (!overtaken_most.exists(id) || waiting[link][found].overtaken > overtaken_most[id])
      overtaken_most[id] = waiting[link][found].overtaken;
    waiting[link].delete(found);

    for (int k = 0; k < waiting[link].size(); k++) begin
      if (waiting[link][k].class_id < class_id && waiting[link][k].written < $realtime) begin
        waiting[link][k].overtaken++;
        if (waiting[link][k].overtaken > most_overtaken)
          most_overtaken = waiting[link][k].overtaken;
        if (waiting[link][k].overtaken > BOUND)
          error($sformatf("link %0d sent %0d lower-class copies ahead of class %0d copy %0d",
                          link, waiting[link][k].overtaken, waiting[link][k].class_id, waiting[link][k].id));
      end
    end
    outstanding[link][class_id]--;
    sent[link]++;
  endtask

  always @(posedge clk) begin
    for (int link = 0; link < PART_LINKS; link++) begin
      if (!watching)
        ;
      else if (copy_valid[link] === 1'b1 && copy_ready[link] === 1'b1)
        note_departure(link, copy_desc[DESC_W*link +: DESC_W]);
      else if ($isunknown(copy_valid[link]))
        error($sformatf("copy_valid[%0d] unknown", link));
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  int next_id = 1;

  // One issue in the next cycle, to the links of the mask that have room
  task automatic issue(input logic [1:0] class_id, input logic [PART_LINKS-1:0] mask);
    logic [PART_LINKS-1:0] granted;

    granted = '0;
    for (int link = 0; link < PART_LINKS; link++) begin
      if (mask[link] && outstanding[link][class_id] < HOLD_LIMIT) begin
        granted[link] = 1'b1;
        outstanding[link][class_id]++;
        unwritten[link][class_id].push_back(next_id);
      end
    end
    in_valid = granted != '0;
    in_class = class_id;
    in_copy  = granted;
    in_desc  = {(DESC_W-14)'(next_id), class_id, 12'd0};
    next_id++;
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_copy  = '0;
  endtask

  task automatic settle(input int cycles);
    @(negedge clk);
    idle();
    repeat (cycles) @(negedge clk);
  endtask

  longint window_start [PART_LINKS];
  longint link_min;
  localparam int         STALL_TRIALS = 6;
  localparam logic [1:0] STALL_LOWER [STALL_TRIALS]  = '{2'd3, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3};
  localparam logic [1:0] STALL_HIGHER [STALL_TRIALS] = '{2'd0, 2'd1, 2'd1, 2'd0, 2'd0, 2'd2};

  int     stall_least [STALL_TRIALS];
  int     stall_most [STALL_TRIALS];
  int     stall_expected [STALL_TRIALS];
  int     lost;

  initial begin
    // Resets
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;
    repeat (20) @(negedge clk);

    // One copy a cycle on every link, copy_ready high
    for (int cycle = 0; cycle < WARMUP + WINDOW + 20; cycle++) begin
      if (cycle == WARMUP)
        for (int link = 0; link < PART_LINKS; link++)
          window_start[link] = sent[link];
      if (cycle == WARMUP + WINDOW) begin
        link_min = WINDOW * 2;
        for (int link = 0; link < PART_LINKS; link++) begin
          if (sent[link] - window_start[link] < link_min)
            link_min = sent[link] - window_start[link];
        end
      end
      @(negedge clk);
      issue(2'($urandom_range(3)), '1);
    end
    settle(40);

    // Stall, k lower-class copies, then one higher-class copy
    for (int trial = 0; trial < STALL_TRIALS; trial++) begin
      int higher_id;

      @(negedge clk);
      copy_ready = '0;
      for (int k = 0; k <= trial; k++) begin
        @(negedge clk);
        issue(STALL_LOWER[trial], '1);
      end
      settle(8);
      higher_id = next_id;
      issue(STALL_HIGHER[trial], '1);
      settle(8);
      copy_ready = '1;
      settle(30);
      stall_least[trial]    = overtaken_least.exists(higher_id) ? overtaken_least[higher_id] : -1;
      stall_most[trial]     = overtaken_most.exists(higher_id) ? overtaken_most[higher_id] : -1;
      stall_expected[trial] = (trial + 1 < BOUND) ? trial + 1 : BOUND;
    end

    // Random issues and stalls
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk);
      if ($urandom_range(9) < 8)
        issue(2'($urandom_range(3)), PART_LINKS'($urandom));
      else
        idle();
      for (int link = 0; link < PART_LINKS; link++)
        copy_ready[link] = $urandom_range(link % 4 + 1) != 0;
    end
    copy_ready = '1;
    settle(100);

    lost = 0;
    for (int link = 0; link < PART_LINKS; link++) begin
      lost += waiting[link].size();
      for (int c = 0; c < CLASSES; c++)
        lost += unwritten[link][c].size();
    end

    report();
    $finish;
  end

  task automatic report();
    int     stall_wrong;
    longint total;

    stall_wrong = 0;
    $display("PREFETCH_DEPTH %0d, bound %0d (package COMMIT_LIMIT %0d)", PREFETCH_DEPTH, BOUND, COMMIT_LIMIT);
    $display("link_copies_per_kcycle: least over 16 links %0d (needed %0d)", link_min, WINDOW);
    for (int trial = 0; trial < STALL_TRIALS; trial++) begin
      $display("stall, %0d class %0d copies then class %0d: %0d to %0d left ahead on the 16 links (expected %0d)",
               trial + 1, STALL_LOWER[trial], STALL_HIGHER[trial], stall_least[trial], stall_most[trial],
               stall_expected[trial]);
      if (stall_least[trial] != stall_expected[trial] || stall_most[trial] != stall_expected[trial])
        stall_wrong++;
    end
    $display("most lower-class copies ahead of a readable higher-class copy: %0d (bound %0d)",
             most_overtaken, BOUND);
    total = 0;
    for (int link = 0; link < PART_LINKS; link++)
      total += sent[link];
    $display("order errors %0d, copies not delivered %0d, issues %0d, copies sent %0d",
             order_errors, lost, next_id - 1, total);
    $display("held register: %0d stalled cycles over 16 links, %0d with a read or another word at the port",
             held_stalled, held_errors);
    if (link_min != WINDOW || order_errors != 0 || lost != 0 || most_overtaken > BOUND)
      $display("DEPTH FAIL: depth %0d", PREFETCH_DEPTH);
    else if (held_errors != 0)
      $display("DEPTH FAIL: depth %0d, the held register was loadable while stalled", PREFETCH_DEPTH);
    else if (COMMIT_LIMIT > PREFETCH_DEPTH + 1 && held_stalled == 0)
      $display("DEPTH FAIL: depth %0d, the held register never stalled, so its check saw nothing", PREFETCH_DEPTH);
    else if (stall_wrong != 0)
      $display("DEPTH FAIL: depth %0d, %0d stall trials off the expected count", PREFETCH_DEPTH, stall_wrong);
    else
      $display("DEPTH PASS: depth %0d", PREFETCH_DEPTH);
  endtask

  initial begin
    #100us;
    $display("DEPTH FAIL: time-out");
    $finish;
  end

endmodule
