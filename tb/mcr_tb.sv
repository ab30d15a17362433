// ----------------------------------------------------------------------
// mcr_tb.sv    Self-checking top-level testbench of Sambar-MCR
// ----------------------------------------------------------------------

module mcr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcr_pkg::*;
  import mcr_model_pkg::*;

  // ----------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------

  logic                     clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     ring_rst_n = 1'b0;

  logic                     ing0_valid = 1'b0;
  logic                     ing0_ready;
  logic [DESC_W-1:0]        ing0_desc = '0;
  logic                     ing1_valid = 1'b0;
  logic                     ing1_ready;
  logic [DESC_W-1:0]        ing1_desc = '0;

  logic [LINKS-1:0]         copy_valid;
  logic [LINKS-1:0]         copy_ready = '0;
  logic [LINKS*DESC_W-1:0]  copy_desc;

  logic                     ring_in_valid = 1'b0;
  logic                     ring_in_write = 1'b0;
  logic [RING_HOP_W-1:0]    ring_in_hop = '0;
  logic [RING_ADDR_W-1:0]   ring_in_addr = '0;
  logic [RING_DATA_W-1:0]   ring_in_data = '0;
  logic                     ring_in_done = 1'b0;
  logic                     ring_in_error = 1'b0;
  logic                     ring_out_valid;
  logic                     ring_out_write;
  logic [RING_HOP_W-1:0]    ring_out_hop;
  logic [RING_ADDR_W-1:0]   ring_out_addr;
  logic [RING_DATA_W-1:0]   ring_out_data;
  logic                     ring_out_done;
  logic                     ring_out_error;

  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  mcr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ing0_valid     (ing0_valid),
    .ing0_ready     (ing0_ready),
    .ing0_desc      (ing0_desc),
    .ing1_valid     (ing1_valid),
    .ing1_ready     (ing1_ready),
    .ing1_desc      (ing1_desc),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_desc      (copy_desc),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Settings and random numbers
  // ----------------------------------------------------------------------

  localparam int RESET_LAG     = 4;      // clk cycles for a reset to reach the outputs
  localparam int RING_LAG      = 3;      // ring_clk cycles likewise
  localparam int RING_TIMEOUT  = 64;     // ring_clk cycles for a frame to come back
  localparam int READY_RISE    = 10;     // clk cycles from rst_n rising to ready
  localparam int BUBBLE_SLACK  = 4;      // clk cycles a written copy may take to the output
  localparam int STARVE_LIMIT  = 400;    // clk cycles a feed may wait with every link ready

  string       test_name = "random";
  real         clk_ns    = 0.943;
  real         ring_ns   = 10.0;
  longint      seed      = 1;
  longint      watchdog_cycles = 400000;

  mcr_model    model;

  longint unsigned rnd_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 7;
    rnd_state ^= rnd_state << 17;
    return rnd_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(rnd() % int'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  bit clocks_on = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("period_ns=%f", clk_ns));
    rnd_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rnd());
    clocks_on = 1;
  end

  initial begin
    wait (clocks_on);
    forever begin
      #($rtoi(clk_ns * 500.0) / 1000.0) clk = 1'b1;
      #(clk_ns - $rtoi(clk_ns * 500.0) / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase to the core clock
  initial begin
    wait (clocks_on);
    #(0.37);
    forever begin
      #(ring_ns / 2.0) ring_clk = 1'b1;
      #(ring_ns - ring_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  longint      cycle = 0;
  longint      ring_cycle = 0;
  bit          checking = 0;
  bit          ring_checking = 0;

  // Core reset tracking
  bit          core_in_reset = 1;
  longint      core_reset_fell = 0;
  longint      core_reset_rose = -1;
  realtime     core_rose_ns = 0.0;
  bit          ready_seen[2];

  // Ring reset tracking
  bit          ring_in_reset = 1;
  longint      ring_reset_fell = 0;
  longint      ring_reset_rose = -1;

  // Feeds
  bit          feed_on[2];
  int          feed_rate[2];
  int          feed_groups[2][$];
  int          feed_class_weight[2][CLASSES];
  int          feed_change[2];
  logic [13:0] feed_inject[2][$];
  bit          feed_pending[2];
  logic [56:0] feed_desc[2];
  int          feed_stuck[2];
  longint      feed_accepted[2];
  int          next_id = 1;

  // Copy outputs
  int          ready_mode[LINKS];          // 0 high, 1 low, 2 random, 3 bursts
  int          ready_percent[LINKS];
  bit          prev_valid[LINKS];
  bit          prev_xfer[LINKS];
  logic [56:0] prev_desc[LINKS];
  int          all_ready_run = 0;
  longint      link_sent[LINKS];
  longint      last_xfer_cycle = 0;

  // Throughput window
  bit          window_on = 0;
  longint      window_cells = 0;
  longint      window_link[LINKS];
  longint      window_feed[2];

  // Ring frames
  realtime     ring_entered_ns = 0.0;
  bit          ring_waiting = 0;
  bit          ring_got = 0;
  logic        rx_write;
  logic [2:0]  rx_hop;
  logic [15:0] rx_addr;
  logic [31:0] rx_data;
  logic        rx_done;
  logic        rx_error;

  // Latency figure
  longint      probe_id = -1;
  longint      probe_accept = 0;
  longint      probe_latency = -1;

  initial begin
    model = new();
    for (int f = 0; f < 2; f++) begin
      feed_on[f]       = 0;
      feed_rate[f]     = 100;
      feed_change[f]   = 0;
      feed_pending[f]  = 0;
      feed_desc[f]     = '0;
      feed_stuck[f]    = 0;
      feed_accepted[f] = 0;
      window_feed[f]   = 0;
      ready_seen[f]    = 0;
      for (int c = 0; c < CLASSES; c++)
        feed_class_weight[f][c] = 1;
    end
    for (int n = 0; n < LINKS; n++) begin
      ready_mode[n]    = 0;
      ready_percent[n] = 50;
      prev_valid[n]    = 0;
      prev_xfer[n]     = 0;
      prev_desc[n]     = '0;
      link_sent[n]     = 0;
      window_link[n]   = 0;
    end
  end

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // ----------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------

  function automatic logic [56:0] make_desc(int group, int cls);
    logic [56:0] desc;
    desc[11:0]  = 12'(group);
    desc[13:12] = 2'(cls);
    desc[37:14] = 24'(next_id);
    desc[56:38] = 19'(rnd());
    next_id++;
    return desc;
  endfunction

  function automatic int pick_class(int f);
    int total = 0;
    int pick;
    for (int c = 0; c < CLASSES; c++) total += feed_class_weight[f][c];
    if (total == 0) return 0;
    pick = below(total);
    for (int c = 0; c < CLASSES; c++) begin
      if (pick < feed_class_weight[f][c]) return c;
      pick -= feed_class_weight[f][c];
    end
    return 0;
  endfunction

  function automatic logic [56:0] next_desc(int f);
    if (feed_inject[f].size() > 0) begin
      logic [13:0] spec = feed_inject[f].pop_front();
      return make_desc(int'(spec[11:0]), int'(spec[13:12]));
    end
    return make_desc(feed_groups[f][below(feed_groups[f].size())], pick_class(f));
  endfunction

  function automatic bit feed_wants(int f);
    if (feed_inject[f].size() > 0) return 1;
    return feed_on[f] && feed_groups[f].size() > 0 && chance(feed_rate[f]);
  endfunction

  // ----------------------------------------------------------------------
  // Core-domain monitor and drivers
  // ----------------------------------------------------------------------

  // Every output is sampled at the falling edge, where it is stable, and
  // every input is set there for the next rising edge.
  always @(negedge clk) begin
    if (checking) core_step();
  end

  task automatic core_step();
    logic        ready[2];
    logic [LINKS-1:0] next_ready;
    logic [LINKS-1:0] xfer;
    bit          reset_settled;
    bit          all_ready;
    bit          judged;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    reset_settled = core_in_reset && (cycle - core_reset_fell > RESET_LAG);
    judged = !core_in_reset || reset_settled;

    // Ingress ready
    ready[0] = ing0_ready;
    ready[1] = ing1_ready;
    for (int f = 0; f < 2; f++) begin
      if (judged && ready[f] !== 1'b0 && ready[f] !== 1'b1)
        fail($sformatf("ing%0d_ready is unknown", f));
      if (reset_settled && ready[f] !== 1'b0)
        fail($sformatf("ing%0d_ready high during core reset", f));
      if (!core_in_reset && core_reset_rose >= 0 && !ready_seen[f]) begin
        if (ready[f] === 1'b1) ready_seen[f] = 1;
        else if (cycle - core_reset_rose > READY_RISE) begin
          fail($sformatf("ing%0d_ready still low %0d cycles after reset", f, cycle - core_reset_rose));
          ready_seen[f] = 1;
        end
      end
    end

    // Feeds
    for (int f = 0; f < 2; f++) begin
      bit valid;
      if (feed_pending[f]) begin
        valid = 1;
        if (feed_change[f] > 0 && chance(feed_change[f])) begin
          if (chance(50)) valid = 0;
          else feed_desc[f] = next_desc(f);
        end
      end
      else begin
        valid = feed_wants(f);
        if (valid) feed_desc[f] = next_desc(f);
      end
      if (f == 0) begin
        ing0_valid <= valid;
        ing0_desc  <= valid ? feed_desc[f] : 57'(rnd());
      end
      else begin
        ing1_valid <= valid;
        ing1_desc  <= valid ? feed_desc[f] : 57'(rnd());
      end
      if (valid && ready[f] === 1'b1) begin
        feed_pending[f] = 0;
        feed_stuck[f]   = 0;
        feed_accepted[f]++;
        if (window_on) begin
          window_cells++;
          window_feed[f]++;
        end
        if (core_in_reset) begin
          // Taken during the reset's lag: the cell is lost with the reset
        end
        else begin
          void'(model.accept(f, feed_desc[f], cycle));
          if (probe_id == 0) begin
            probe_id     = longint'(feed_desc[f][37:14]);
            probe_accept = cycle;
          end
        end
      end
      else begin
        feed_pending[f] = valid;
        if (valid) feed_stuck[f]++;
        else feed_stuck[f] = 0;
      end
    end

    // Copy ready for the next edge
    for (int n = 0; n < LINKS; n++) begin
      case (ready_mode[n])
        0:       next_ready[n] = 1'b1;
        1:       next_ready[n] = 1'b0;
        2:       next_ready[n] = chance(ready_percent[n]);
        default: next_ready[n] = chance(8) ? !copy_ready[n] : copy_ready[n];
      endcase
    end
    copy_ready <= next_ready;
    all_ready = &next_ready;
    all_ready_run = all_ready ? all_ready_run + 1 : 0;
    for (int f = 0; f < 2; f++)
      if (feed_stuck[f] > STARVE_LIMIT && all_ready_run > STARVE_LIMIT && !core_in_reset) begin
        fail($sformatf("feed %0d waited %0d cycles with every link ready", f, feed_stuck[f]));
        feed_stuck[f] = 0;
      end

    // Copy outputs
    for (int n = 0; n < LINKS; n++) begin
      logic v = copy_valid[n];
      logic [56:0] d = copy_desc[57*n +: 57];
      if (v !== 1'b0 && v !== 1'b1) begin
        if (judged) fail($sformatf("copy_valid[%0d] is unknown", n));
        v = 1'b0;
      end
      if (reset_settled && v)
        fail($sformatf("copy_valid[%0d] high during core reset", n));
      if (prev_valid[n] && !prev_xfer[n] && !core_in_reset) begin
        if (!v) fail($sformatf("copy_valid[%0d] fell without a transfer", n));
        else if (d !== prev_desc[n]) fail($sformatf("copy_desc of link %0d changed while waiting", n));
      end
      xfer[n]       = v && next_ready[n];
      prev_valid[n] = v;
      prev_xfer[n]  = xfer[n];
      prev_desc[n]  = d;
    end
    for (int n = 0; n < LINKS; n++)
      if (xfer[n]) model.note_seen(copy_desc[57*n +: 57], cycle);
    for (int n = 0; n < LINKS; n++) begin
      if (xfer[n]) begin
        logic [56:0] d = copy_desc[57*n +: 57];
        model.deliver(n, d, cycle);
        link_sent[n]++;
        last_xfer_cycle = cycle;
        if (window_on) window_link[n]++;
        if (probe_id > 0 && longint'(d[37:14]) == probe_id && probe_latency < 0)
          probe_latency = cycle - probe_accept;
      end
      else if (next_ready[n] && !core_in_reset &&
               model.link_has_old_copy(n, cycle - BUBBLE_SLACK)) begin
        fail($sformatf("link %0d idle with ready high and a copy queued", n));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring-domain monitor
  // ----------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (ring_checking) ring_step();
  end

  always @(posedge ring_clk) begin
    if (ring_in_valid === 1'b1) ring_entered_ns = $realtime;
  end

  task automatic ring_step();
    logic v = ring_out_valid;
    ring_cycle++;
    if (v !== 1'b0 && v !== 1'b1) begin
      if (!ring_in_reset || ring_cycle - ring_reset_fell > RING_LAG) fail("ring_out_valid is unknown");
      v = 1'b0;
    end
    if (ring_in_reset && ring_cycle - ring_reset_fell > RING_LAG && v)
      fail("ring_out_valid high during ring reset");
    if (v) begin
      if (ring_in_reset) begin
        // A frame leaving while the reset takes hold is lost with it
      end
      else if (!ring_waiting) begin
        fail($sformatf("unexpected ring frame hop %0d addr %04h", ring_out_hop, ring_out_addr));
      end
      else begin
        rx_write     = ring_out_write;
        rx_hop       = ring_out_hop;
        rx_addr      = ring_out_addr;
        rx_data      = ring_out_data;
        rx_done      = ring_out_done;
        rx_error     = ring_out_error;
        ring_got     = 1;
        ring_waiting = 0;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring access tasks
  // ----------------------------------------------------------------------

  // Drive one frame for one ring_clk cycle; the idle fields carry noise
  task automatic ring_send(bit write, int hop, logic [15:0] addr, logic [31:0] data);
    @(negedge ring_clk);
    ring_got      = 0;
    ring_waiting  = 1;
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_hop   <= 3'(hop);
    ring_in_addr  <= addr;
    ring_in_data  <= data;
    ring_in_done  <= 1'b0;
    ring_in_error <= 1'b0;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'(rnd());
    ring_in_hop   <= 3'(rnd());
    ring_in_addr  <= 16'(rnd());
    ring_in_data  <= 32'(rnd());
    ring_in_done  <= 1'(rnd());
    ring_in_error <= 1'(rnd());
  endtask

  // Returns 1 when the frame came back in time
  task automatic ring_wait(output bit came);
    int waited = 0;
    while (!ring_got && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    came = ring_got;
    ring_waiting = 0;
  endtask

  task automatic ring_access(bit write, int hop, logic [15:0] addr, logic [31:0] data,
                             output bit came, output logic [31:0] rdata,
                             output logic done, output logic error);
    ring_send(write, hop, addr, data);
    ring_wait(came);
    rdata = rx_data;
    done  = rx_done;
    error = rx_error;
    if (came) begin
      if (rx_write !== write || rx_addr !== addr)
        fail($sformatf("ring frame came back as write %0b addr %04h, sent %0b %04h",
                       rx_write, rx_addr, write, addr));
      if (rx_hop !== 3'(hop - 5))
        fail($sformatf("ring frame hop %0d came back as %0d", hop, rx_hop));
    end
  endtask

  // Normal access with a plain answer
  task automatic ring_checked(bit write, int hop, logic [15:0] addr, logic [31:0] data,
                              output logic [31:0] rdata);
    bit came;
    logic done;
    logic error;
    bit table_half1 = write && hop == 0 && addr < 16'h2000 && addr[0];
    if (table_half1) model.table_write_begin(int'(addr[12:1]), data);
    ring_access(write, hop, addr, data, came, rdata, done, error);
    if (!came) begin
      fail($sformatf("ring %s hop %0d addr %04h never came back", write ? "write" : "read", hop, addr));
      return;
    end
    if (done !== (hop <= PARTS) || error !== 1'b0)
      fail($sformatf("ring hop %0d addr %04h answered done %b error %b", hop, addr, done, error));
    if ((write || hop > PARTS) && rdata !== data)
      fail($sformatf("ring write hop %0d addr %04h echoed %08h, sent %08h", hop, addr, rdata, data));
    if (write) model.write_apply(hop, addr, data);
    if (table_half1) model.table_write_end(int'(addr[12:1]), data);
  endtask

  task automatic ring_write(int hop, logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    ring_checked(1, hop, addr, data, rdata);
  endtask

  task automatic ring_read(int hop, logic [15:0] addr, output logic [31:0] rdata);
    ring_checked(0, hop, addr, 32'(rnd()), rdata);
  endtask

  // Read and compare with the model where the value is determined
  task automatic ring_check(int hop, logic [15:0] addr);
    logic [31:0] rdata;
    logic [31:0] expect_data;
    bit exact;
    ring_read(hop, addr, rdata);
    exact = model.read_expect(hop, addr, expect_data);
    if (hop <= PARTS && exact && rdata !== expect_data)
      fail($sformatf("ring read hop %0d addr %04h gave %08h, expected %08h", hop, addr, rdata, expect_data));
  endtask

  task automatic link_write(int link, logic [3:0] offset, logic [31:0] data);
    ring_write(1 + link / PART_LINKS, link_addr(link, offset), data);
  endtask

  task automatic link_read(int link, logic [3:0] offset, output logic [31:0] rdata);
    ring_read(1 + link / PART_LINKS, link_addr(link, offset), rdata);
  endtask

  task automatic link_check(int link, logic [3:0] offset);
    ring_check(1 + link / PART_LINKS, link_addr(link, offset));
  endtask

  task automatic program_group(int group, logic [63:0] bitmap);
    ring_write(0, {3'b000, 12'(group), 1'b0}, bitmap[31:0]);
    ring_write(0, {3'b000, 12'(group), 1'b1}, bitmap[63:32]);
  endtask

  task automatic read_group(int group, output logic [63:0] bitmap);
    logic [31:0] low;
    logic [31:0] high;
    ring_read(0, {3'b000, 12'(group), 1'b0}, low);
    ring_read(0, {3'b000, 12'(group), 1'b1}, high);
    bitmap = {high, low};
  endtask

  task automatic check_group(int group);
    ring_check(0, {3'b000, 12'(group), 1'b0});
    ring_check(0, {3'b000, 12'(group), 1'b1});
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // Shortest lows of section 8, in whole cycles of the clock that drives them
  function automatic int core_reset_cycles();
    int by_ring = $rtoi((4.0 * ring_ns) / clk_ns) + 2;
    return by_ring > 16 ? by_ring : 16;
  endfunction

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_ns / 4.0);
    rst_n = 1'b0;
    core_in_reset   = 1;
    core_reset_fell = cycle + 1;
    model.core_reset();
    for (int f = 0; f < 2; f++) ready_seen[f] = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_ns / 4.0);
    rst_n = 1'b1;
    core_in_reset   = 0;
    core_reset_rose = cycle + 1;
    core_rose_ns    = $realtime;
    model.bury_zombies();
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_assert();
    repeat (length) @(posedge clk);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(ring_ns / 4.0);
    ring_rst_n = 1'b0;
    ring_in_reset   = 1;
    ring_reset_fell = ring_cycle + 1;
    ring_waiting    = 0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(ring_ns / 4.0);
    ring_rst_n = 1'b1;
    ring_in_reset   = 0;
    ring_reset_rose = ring_cycle + 1;
  endtask

  // Frames go out from the fifth ring_clk cycle after the release
  task automatic ring_settle();
    repeat (5) @(posedge ring_clk);
  endtask

  task automatic ring_reset_pulse(int length);
    ring_reset_assert();
    repeat (length) @(posedge ring_clk);
    ring_reset_release();
    ring_settle();
  endtask

  // Power-up: both resets low from time zero, nothing judged before them
  task automatic power_up();
    repeat (2) @(posedge ring_clk);
    checking      = 1;
    ring_checking = 1;
    core_reset_fell = cycle + 8;
    ring_reset_fell = ring_cycle + 2;
    repeat (core_reset_cycles()) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    ring_reset_release();
    core_reset_release();
    ring_settle();
    repeat (12) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Traffic helpers
  // ----------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic all_ready(int mode);
    for (int n = 0; n < LINKS; n++) ready_mode[n] = mode;
  endtask

  task automatic traffic_off();
    feed_on[0] = 0;
    feed_on[1] = 0;
    send_wait();
  endtask

  task automatic send(int feed, int group, int cls);
    feed_inject[feed].push_back({2'(cls), 12'(group)});
  endtask

  task automatic send_wait();
    while (feed_inject[0].size() != 0 || feed_inject[1].size() != 0 ||
           feed_pending[0] || feed_pending[1])
      @(posedge clk);
  endtask

  // Stop traffic, open every link and wait until nothing more leaves
  task automatic drain(int limit = 6000);
    int waited = 0;
    longint opened;
    all_ready(0);
    traffic_off();
    opened = cycle;
    while (waited < limit && !(model.lossless_left() == 0 && cycle - last_xfer_cycle > 40 &&
                               cycle - opened > 40)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("drain: %0d lossless copies still queued", model.lossless_left()));
    model.settle();
  endtask

  // Counters of one link after a drain
  task automatic check_link_counters(int link);
    logic [31:0] value;
    link_read(link, O_OCCUPANCY, value);
    if (value !== 32'h0)
      fail($sformatf("link %0d: OCCUPANCY %08h after the drain", link, value));
    link_read(link, O_DROP2, value);
    model.check_drops(link, 2, int'(value));
    link_read(link, O_DROP3, value);
    model.check_drops(link, 3, int'(value));
    link_check(link, O_ECC_SEC);
    link_check(link, O_ECC_DED);
  endtask

  task automatic check_top_counters();
    ring_check(0, A_CELLS);
    ring_check(0, A_TBL_SEC);
    ring_check(0, A_TBL_DED);
  endtask

  // Occupancy of a settled, stalled link: within the bounds of section
  // 5.2, no more than its queued copies, and at the threshold for each
  // class in full (a class whose cells are held or dropped there)
  task automatic check_occupancy_settled(int link, logic [3:0] full = 4'b0000);
    logic [31:0] value;
    link_read(link, O_OCCUPANCY, value);
    for (int c = 0; c < CLASSES; c++) begin
      int occ   = int'(value[8*c +: 5]);
      int left  = model.outstanding[link][c];
      int level = int'(model.thresh[link][8*c +: 5]);
      if (occ > level + 5 || occ > REGION_DEPTH - 1)
        fail($sformatf("link %0d class %0d: occupancy %0d above %0d", link, c, occ, level + 5));
      if (occ > left)
        fail($sformatf("link %0d class %0d: occupancy %0d with at most %0d copies queued", link, c, occ, left));
      if (full[c] && occ < level)
        fail($sformatf("link %0d class %0d: occupancy %0d below threshold %0d while full", link, c, occ, level));
    end
    if (value[7:5] != 0 || value[15:13] != 0 || value[23:21] != 0 || value[31:29] != 0)
      fail($sformatf("link %0d: OCCUPANCY %08h has unused bits set", link, value));
  endtask

  // Occupancy under traffic: only the bounds of section 5.2
  task automatic check_occupancy_bound(int link);
    logic [31:0] value;
    link_read(link, O_OCCUPANCY, value);
    for (int c = 0; c < CLASSES; c++) begin
      int occ   = int'(value[8*c +: 5]);
      int limit = int'(model.thresh[link][8*c +: 5]) + 5;
      if (occ > limit || occ > REGION_DEPTH - 1)
        fail($sformatf("link %0d class %0d: occupancy %0d above %0d", link, c, occ, limit));
    end
  endtask

  function automatic logic [63:0] links_of(int a, int b = -1, int c = -1, int d = -1);
    logic [63:0] bitmap = '0;
    bitmap[a] = 1'b1;
    if (b >= 0) bitmap[b] = 1'b1;
    if (c >= 0) bitmap[c] = 1'b1;
    if (d >= 0) bitmap[d] = 1'b1;
    return bitmap;
  endfunction

  function automatic logic [63:0] random_bitmap();
    logic [63:0] bitmap = {rnd(), rnd()};
    case (below(6))
      0: bitmap = bitmap & {rnd(), rnd()} & {rnd(), rnd()};
      1: bitmap = '1;
      2: bitmap = 64'(1) << below(64);
      3: bitmap = bitmap | {rnd(), rnd()};
      default: ;
    endcase
    return bitmap;
  endfunction

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  real    full_start_ns, full_end_ns, idle_start_ns, idle_end_ns;
  longint cells_per_kcycle = 0;
  longint link_copies_per_kcycle = 0;

  task automatic test_workload();
    longint fewest;
    program_group(1, '1);
    program_group(2, '1);
    program_group(3, '1);
    program_group(4, '1);
    check_group(3);

    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = '{1, 2, 3, 4};
      feed_rate[f]   = 100;
      feed_on[f]     = 1;
    end
    all_ready(0);
    wait_cycles(300);

    @(negedge clk);
    window_on     = 1;
    window_cells  = 0;
    full_start_ns = $realtime;
    repeat (1000) @(negedge clk);
    window_on   = 0;
    full_end_ns = $realtime;
    cells_per_kcycle = window_cells;
    fewest = window_link[0];
    for (int n = 1; n < LINKS; n++)
      if (window_link[n] < fewest) fewest = window_link[n];
    link_copies_per_kcycle = fewest;
    if (cells_per_kcycle != 1000)
      fail($sformatf("%0d cells accepted in 1000 cycles", cells_per_kcycle));
    if (link_copies_per_kcycle != 1000)
      fail($sformatf("fewest copies on a link in 1000 cycles: %0d", link_copies_per_kcycle));
    if (window_feed[0] - window_feed[1] > 4 || window_feed[1] - window_feed[0] > 4)
      fail($sformatf("round robin gave %0d and %0d cells", window_feed[0], window_feed[1]));

    wait_cycles(200);
    drain();

    // Quiet window: clock running, no traffic, ring idle
    wait_cycles(100);
    idle_start_ns = $realtime;
    wait_cycles(1000);
    idle_end_ns = $realtime;

    check_top_counters();
    check_link_counters(0);
    check_link_counters(31);
    check_link_counters(32);
    check_link_counters(63);
  endtask

  // ----------------------------------------------------------------------
  // Test: lossless hold
  // ----------------------------------------------------------------------

  task automatic test_hold();
    longint sent_before;
    logic [31:0] value;
    bit feed_blocked = 0;

    for (int n = 0; n < LINKS; n++)
      if (n % 7 == 0) link_write(n, O_THRESH, 32'h0a0a_0a0a);
    program_group(10, links_of(5, 40));
    program_group(11, '1);
    program_group(12, links_of(20));
    program_group(13, links_of(5, 20, 50));
    program_group(14, 64'h0);

    // Stall links 5 and 40 and fill their class-0 regions
    ready_mode[5]  = 1;
    ready_mode[40] = 1;
    for (int i = 0; i < 40; i++) send(0, 10, 0);
    for (int i = 0; i < 300 && !feed_blocked; i++) begin
      @(posedge clk);
      if (feed_pending[0] && ing0_ready === 1'b0) feed_blocked = 1;
    end
    if (!feed_blocked) fail("feed 0 never saw ready low behind a held cell");
    wait_cycles(150);
    check_occupancy_settled(5, 4'b0001);
    check_occupancy_settled(40, 4'b0001);

    // Class 1 to a stalled and two open links, then cells behind them
    ready_mode[5]  = 0;
    ready_mode[40] = 0;
    drain();
    ready_mode[5]  = 1;
    for (int i = 0; i < 30; i++) send(1, 13, 1);
    for (int i = 0; i < 4; i++) send(1, 12, 3);
    for (int i = 0; i < 2; i++) send(1, 14, 2);
    wait_cycles(300);
    check_occupancy_settled(5, 4'b0010);
    check_occupancy_settled(20);
    check_occupancy_settled(50);

    // Nothing passes a held cell, whatever its class
    sent_before = link_sent[20];
    wait_cycles(200);
    if (link_sent[20] != sent_before)
      fail("a cell passed a held lossless cell");

    // Release: everything queued must come out
    ready_mode[5]  = 0;
    ready_mode[40] = 0;
    drain();
    check_link_counters(5);
    check_link_counters(40);
    check_link_counters(20);

    // Full-rate lossless traffic against links that stall at random
    for (int n = 0; n < LINKS; n++) begin
      ready_mode[n] = (n % 5 == 0) ? 2 : (n % 5 == 1) ? 3 : 0;
      ready_percent[n] = 30;
    end
    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = '{11, 13, 10, 12};
      feed_class_weight[f] = '{1, 1, 0, 0};
      feed_rate[f]   = 100;
      feed_on[f]     = 1;
    end
    wait_cycles(1500);
    check_occupancy_bound(5);
    check_occupancy_bound(10);
    check_occupancy_bound(40);
    check_occupancy_bound(41);
    wait_cycles(1000);
    drain();
    check_top_counters();
    check_link_counters(5);
    check_link_counters(10);
    check_link_counters(41);
  endtask

  // ----------------------------------------------------------------------
  // Test: thresholds and lossy drops
  // ----------------------------------------------------------------------

  task automatic test_thresholds();
    logic [31:0] value;
    logic [31:0] patterns[6] = '{32'h0000_0000, 32'h1010_1010, 32'h1f1f_1f1f,
                                 32'hffff_ffff, 32'h0b0a_0102, 32'h0309_0504};

    // Clamp and read back on every link of one partition and a few others
    foreach (patterns[i]) begin
      link_write(3, O_THRESH, patterns[i]);
      link_check(3, O_THRESH);
    end
    for (int i = 0; i < PART_LINKS; i++)
      link_write(16 + i, O_THRESH, {8'(i % 10 + 1), 8'((i + 3) % 10 + 1), 8'((i + 5) % 12), 8'(i + 1)});
    link_write(0, O_THRESH, 32'h0102_0304);
    link_write(47, O_THRESH, 32'h0506_0708);
    link_write(63, O_THRESH, 32'h0907_0503);
    for (int i = 0; i < PART_LINKS; i++) link_check(16 + i, O_THRESH);
    link_check(0, O_THRESH);
    link_check(47, O_THRESH);
    link_check(63, O_THRESH);
    link_check(62, O_THRESH);

    // Every link's own THRESH
    for (int n = 0; n < LINKS; n++)
      link_write(n, O_THRESH, {8'(n % 10 + 1), 8'(n % 7 + 2), 8'((n + 4) % 9 + 1), 8'(n % 10 + 1)});
    for (int n = 0; n < LINKS; n++) link_check(n, O_THRESH);

    // Other registers of the map
    for (int p = 1; p <= PARTS; p++) begin
      ring_check(p, A_PART_REVISION);
      ring_write(p, A_PART_REVISION, 32'h1234_5678);
      ring_check(p, A_PART_REVISION);
      ring_check(p, 16'h0101);
      ring_check(p, 16'h8000 | 16'(p));
    end
    for (int o = 6; o < 16; o++) begin
      link_write(21, 4'(o), 32'hffff_ffff);
      link_check(21, 4'(o));
    end
    link_write(21, O_OCCUPANCY, 32'h0000_0505);
    link_check(21, O_THRESH);
    ring_check(0, A_REVISION);
    ring_write(0, A_REVISION, 32'h0);
    ring_check(0, A_REVISION);
    ring_check(0, 16'h2008);
    ring_check(0, 16'h4000);
    ring_check(0, 16'hffff);
    ring_write(0, 16'h2fff, 32'h1);
    ring_check(5, 16'h0000);
    ring_write(6, 16'h0010, 32'h5a5a_a5a5);
    ring_check(7, 16'h2000);

    // Lossless regions at thresholds 1 and 10
    link_write(7, O_THRESH, 32'h0a0a_0101);
    link_write(8, O_THRESH, 32'h0a0a_0a0a);
    program_group(20, links_of(7, 8));
    ready_mode[7] = 1;
    ready_mode[8] = 1;
    for (int i = 0; i < 24; i++) send(i % 2, 20, i % 2);
    wait_cycles(300);
    check_occupancy_settled(7);
    check_occupancy_settled(8);
    feed_inject[0].delete();
    feed_inject[1].delete();
    drain();
    check_link_counters(7);
    check_link_counters(8);

    // Lossy drops on stalled links, every copy accounted for
    link_write(9, O_THRESH, 32'h0205_0a0a);
    link_write(33, O_THRESH, 32'h0a01_0a0a);
    link_write(50, O_THRESH, 32'h010a_0a0a);
    model.rebase_thresholds();
    program_group(21, links_of(9, 10, 33, 50));
    program_group(22, links_of(9, 50, 51));
    ready_mode[9]  = 1;
    ready_mode[33] = 1;
    ready_mode[50] = 3;
    for (int i = 0; i < 40; i++) send(0, 21, 2 + i % 2);
    for (int i = 0; i < 40; i++) send(1, 22, 2 + (i / 3) % 2);
    wait_cycles(300);
    check_occupancy_settled(9, 4'b1100);
    check_occupancy_settled(33, 4'b1100);
    check_occupancy_bound(50);
    ready_mode[9]  = 0;
    ready_mode[33] = 0;
    drain();
    check_link_counters(9);
    check_link_counters(10);
    check_link_counters(33);
    check_link_counters(50);
    check_link_counters(51);

    // Drop counters clear on a write
    link_write(9, O_DROP2, 32'h0);
    link_write(9, O_DROP3, 32'h1);
    link_check(9, O_DROP2);
    link_check(9, O_DROP3);
    link_read(9, O_DROP2, value);
    model.check_drops(9, 2, int'(value));

    // Mixed classes with random stalls
    for (int n = 0; n < LINKS; n++) begin
      ready_mode[n] = (n % 3 == 0) ? 2 : 0;
      ready_percent[n] = 20;
    end
    program_group(23, '1);
    program_group(24, 64'hf0f0_0f0f_3333_cccc);
    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = '{21, 22, 23, 24};
      feed_class_weight[f] = '{0, 1, 3, 3};
      feed_rate[f] = 90;
      feed_on[f] = 1;
    end
    wait_cycles(1500);
    drain();
    check_top_counters();
    for (int n = 0; n < LINKS; n += 3) check_link_counters(n);

    // Lossy drops on every link, both classes
    for (int n = 0; n < LINKS; n++)
      link_write(n, O_THRESH, {8'(n % 4 + 2), 8'(n % 3 + 1), 8'h0a, 8'h0a});
    all_ready(1);
    for (int i = 0; i < 24; i++) send(i % 2, 23, 2 + (i / 2) % 2);
    send_wait();
    wait_cycles(100);
    drain();
    for (int n = 0; n < LINKS; n++) begin
      link_read(n, O_DROP2, value);
      model.check_drops(n, 2, int'(value));
      if (value == 0) fail($sformatf("link %0d: no class 2 drop counted", n));
      link_read(n, O_DROP3, value);
      model.check_drops(n, 3, int'(value));
      if (value == 0) fail($sformatf("link %0d: no class 3 drop counted", n));
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: table maintenance and error correction
  // ----------------------------------------------------------------------

  task automatic test_table();
    logic [63:0] bitmap;
    logic [63:0] old_map;
    logic [31:0] value;
    int groups[$];

    // Idle programming and read-back across every group address bit
    wait_cycles(500);
    program_group(100, 64'h0123_4567_89ab_cdef);
    check_group(100);
    groups = '{0, 4095, 2048, 2047};
    for (int b = 0; b < GROUP_W; b++) groups.push_back(1 << b);
    groups.push_back(12'hffe);
    groups.push_back(12'h555);
    groups.push_back(12'haaa);
    foreach (groups[i])
      if (groups[i] != 100) program_group(groups[i], random_bitmap() | (64'(1) << i));
    foreach (groups[i]) check_group(groups[i]);

    // Lookups match the table
    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = groups;
      feed_class_weight[f] = '{1, 1, 1, 1};
      feed_rate[f] = 60;
      feed_on[f] = 1;
    end
    wait_cycles(400);

    // Atomic rewrite under traffic: lookups see either bitmap, never a mix
    program_group(200, 64'h0000_0000_ffff_ffff);
    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = '{200, 200, 200, 1};
      feed_class_weight[f] = '{1, 1, 0, 0};
      feed_rate[f] = 100;
    end
    for (int i = 0; i < 12; i++) begin
      program_group(200, (i % 2) ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000);
      read_group(200, bitmap);
      if (bitmap != 64'h0000_0000_ffff_ffff && bitmap != 64'hffff_ffff_0000_0000)
        fail($sformatf("group 200 read %016h, a mix of two bitmaps", bitmap));
    end
    drain();
    check_top_counters();
    ring_write(0, A_CELLS, 32'h1234_5678);
    ring_check(0, A_CELLS);

    // Table single errors in every data bit of both halves
    program_group(300, 64'h5a5a_5a5a_a5a5_a5a5);
    for (int b = 0; b < 32; b++) begin
      ring_write(0, A_TBL_FLIP0, 32'(1) << b);
      ring_write(0, A_TBL_FLIP1, 32'(1) << ((b + 11) % 32));
      ring_check(0, A_TBL_FLIP0);
      ring_check(0, A_TBL_FLIP1);
      program_group(300, {rnd(), rnd()});
      ring_check(0, A_TBL_FLIP0);
      check_group(300);
    end
    check_top_counters();
    for (int i = 0; i < 6; i++) send(i % 2, 300, i % 4);
    send_wait();
    drain();
    check_top_counters();
    ring_write(0, A_TBL_SEC, 32'h0);
    ring_check(0, A_TBL_SEC);

    // Table double errors: the half reads as zero and sends no copy
    ring_write(0, A_TBL_FLIP1, 32'h0000_0003);
    program_group(301, '1);
    ring_write(0, A_TBL_FLIP0, 32'h8000_0001);
    ring_write(0, A_TBL_FLIP1, 32'h0001_0000);
    program_group(302, '1);
    ring_write(0, A_TBL_FLIP0, 32'h0000_0300);
    ring_write(0, A_TBL_FLIP1, 32'hc000_0000);
    program_group(303, 64'h1234_5678_9abc_def0);
    check_group(301);
    check_group(302);
    check_group(303);
    for (int i = 0; i < 8; i++) send(i % 2, 301 + i % 3, i % 4);
    send_wait();
    drain();
    check_top_counters();
    ring_write(0, A_TBL_DED, 32'h5);
    ring_write(0, A_TBL_SEC, 32'h5);
    check_top_counters();
    program_group(301, 64'h0f0f_0f0f_f0f0_f0f0);
    check_group(301);
    check_top_counters();

    // Queue single errors in every codeword bit, on every link, and a few
    // more so that each count passes 64
    program_group(310, '1);
    for (int k = 0; k < CODE_W + 4; k++) begin
      int b = k % CODE_W;
      ring_write(0, b < 32 ? A_CW_FLIP0 : A_CW_FLIP1, 32'(1) << (b % 32));
      ring_check(0, A_CW_FLIP0);
      ring_check(0, A_CW_FLIP1);
      send(b % 2, 310, b % 4);
      send_wait();
      wait_cycles(20);
      ring_check(0, b < 32 ? A_CW_FLIP0 : A_CW_FLIP1);
    end
    drain();
    check_link_counters(0);
    check_link_counters(17);
    check_link_counters(38);
    check_link_counters(63);
    for (int n = 0; n < LINKS; n++) link_check(n, O_ECC_SEC);

    // Queue double errors: not sent, counted on every link, past 64
    program_group(311, '1);
    for (int k = 0; k < 66; k++) begin
      int i = k % 8;
      case ((k + k / 8) % 3)
        0: ring_write(0, A_CW_FLIP0, (32'(1) << i) | (32'(1) << (i + 9)));
        1: ring_write(0, A_CW_FLIP1, (32'(1) << (i * 3)) | 32'h8000_0000);
        default: begin
          ring_write(0, A_CW_FLIP0, 32'(1) << (i * 4));
          ring_write(0, A_CW_FLIP1, 32'(1) << (i * 2));
        end
      endcase
      send(i % 2, 311, i % 4);
      send_wait();
      wait_cycles(30);
      send(i % 2, 311, (i + 1) % 4);
      send_wait();
      wait_cycles(10);
    end
    drain();
    check_link_counters(2);
    check_link_counters(30);
    check_link_counters(45);
    check_link_counters(60);
    for (int n = 0; n < LINKS; n++) link_check(n, O_ECC_DED);
    link_write(45, O_ECC_DED, 32'h0);
    link_write(38, O_ECC_SEC, 32'h0);
    link_check(45, O_ECC_DED);
    link_check(38, O_ECC_SEC);
    check_top_counters();
  endtask

  // ----------------------------------------------------------------------
  // Test: first accesses after idle and after each reset
  // ----------------------------------------------------------------------

  // Outcome 0 discarded, 1 taken, 2 either
  task automatic ring_probe_discard(int cycles_after, int hop, int outcome);
    bit came;
    logic [31:0] rdata;
    logic done;
    logic error;
    logic [15:0] addr = hop == 0 ? A_REVISION : A_PART_REVISION;
    logic [31:0] expect_data = hop == 0 ? REVISION : PART_REVISION;
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    ring_reset_release();
    // The release lands after a rising edge; the frame is seen at edge N
    repeat (cycles_after - 1) @(negedge ring_clk);
    ring_access(0, hop, addr, 32'h0, came, rdata, done, error);
    if (outcome == 1 && !came)
      fail($sformatf("frame to hop %0d in ring cycle %0d after reset got no answer", hop, cycles_after));
    if (outcome == 0 && came)
      fail($sformatf("frame to hop %0d in ring cycle %0d after reset was answered", hop, cycles_after));
    if (came && (rdata !== expect_data || done !== 1'b1 || error !== 1'b0))
      fail($sformatf("frame to hop %0d after ring reset answered %08h done %b error %b", hop, rdata, done, error));
    if (outcome == 2)
      $display("frame to hop %0d in ring cycle %0d after reset %0s", hop, cycles_after, came ? "taken" : "discarded");
    repeat (RING_TIMEOUT) @(posedge ring_clk);
  endtask

  task automatic test_first();
    program_group(40, links_of(4, 22, 44, 61));
    program_group(41, '1);

    // One descriptor after a long idle
    wait_cycles(2000);
    probe_id = 0;
    send(0, 40, 2);
    send_wait();
    wait_cycles(40);
    if (probe_latency < 0) fail("single descriptor after idle not delivered");
    drain();

    // Descriptors presented in the first cycle after a core reset
    for (int k = 0; k < 3; k++) begin
      core_reset_pulse(core_reset_cycles());
      send(0, 41, k);
      if (k != 1) send(1, 40, 3 - k);
      send_wait();
      drain();
    end
    check_top_counters();

    // Frames around the end of a ring reset
    ring_probe_discard(1, 0, 0);
    ring_probe_discard(2, 3, 0);
    ring_probe_discard(3, 0, 0);
    ring_probe_discard(3, 4, 0);
    ring_probe_discard(4, 0, 2);
    ring_probe_discard(4, 4, 2);
    ring_probe_discard(5, 0, 1);
    ring_probe_discard(5, 4, 1);
    ring_probe_discard(7, 2, 1);

    // A frame during a ring reset is discarded
    begin
      bit came;
      logic [31:0] rdata;
      logic done;
      logic error;
      ring_reset_assert();
      repeat (3) @(posedge ring_clk);
      ring_access(0, 1, A_PART_REVISION, 32'h0, came, rdata, done, error);
      if (came) fail("frame sent during ring reset was answered");
      ring_reset_release();
      ring_settle();
      ring_check(1, A_PART_REVISION);
    end

    // A ring write in the first cycle after both resets
    core_reset_assert();
    ring_reset_assert();
    repeat (core_reset_cycles()) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    core_reset_release();
    ring_reset_release();
    ring_settle();
    link_write(22, O_THRESH, 32'h0304_0506);
    link_check(22, O_THRESH);
    send(1, 40, 0);
    send_wait();
    drain();
    check_link_counters(22);

    // A spell of scan shift, then both resets and normal work again.
    // Outputs are not judged in test mode.
    checking      = 0;
    ring_checking = 0;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      scan_in = {rnd(), rnd()};
      if (i == 100) begin
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (i == 200) scan_en = 1'b0;
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset   = 1;
    ring_in_reset   = 1;
    model.core_reset();
    for (int n = 0; n < LINKS; n++) prev_valid[n] = 0;
    feed_pending[0] = 0;
    feed_pending[1] = 0;
    power_up();
    check_group(40);
    send(0, 40, 1);
    send(1, 41, 2);
    send_wait();
    drain();
    check_top_counters();
    check_link_counters(4);
  endtask

  // ----------------------------------------------------------------------
  // Test: each reset in mid-traffic
  // ----------------------------------------------------------------------

  task automatic mixed_traffic(int rate);
    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = '{50, 51, 52, 53};
      feed_class_weight[f] = '{2, 2, 1, 1};
      feed_rate[f] = rate;
      feed_change[f] = 5;
      feed_on[f] = 1;
    end
    for (int n = 0; n < LINKS; n++) begin
      ready_mode[n] = (n % 4 == 0) ? 2 : (n % 4 == 1) ? 3 : 0;
      ready_percent[n] = 40;
    end
  endtask

  task automatic test_resets();
    bit came;
    logic [31:0] rdata;
    logic done;
    logic error;

    program_group(50, '1);
    program_group(51, 64'h00ff_00ff_00ff_00ff);
    program_group(52, links_of(1, 18, 35, 52));
    program_group(53, 64'hffff_0000_0000_ffff);
    link_write(18, O_THRESH, 32'h0505_0505);

    // Core reset alone, at its shortest
    mixed_traffic(90);
    wait_cycles(400);
    core_reset_pulse(core_reset_cycles());
    wait_cycles(400);
    link_check(18, O_THRESH);
    check_group(52);
    drain();
    check_top_counters();
    check_link_counters(18);
    check_link_counters(0);

    // Ring frames while the core is in reset get the error flag
    mixed_traffic(90);
    wait_cycles(200);
    core_reset_assert();
    wait_cycles(20);
    ring_access(0, 0, A_REVISION, 32'h0, came, rdata, done, error);
    if (!came || done !== 1'b1 || error !== 1'b1 || rdata !== 32'h0)
      fail($sformatf("read in core reset: came %0b done %b error %b data %08h", came, done, error, rdata));
    ring_access(1, 2, link_addr(18, O_THRESH), 32'h0303_0303, came, rdata, done, error);
    if (!came || done !== 1'b1 || error !== 1'b1)
      fail($sformatf("write in core reset: came %0b done %b error %b", came, done, error));
    if (came && rdata !== 32'h0 && rdata !== 32'h0303_0303)
      fail($sformatf("write in core reset echoed %08h", rdata));
    ring_access(0, 0, {3'b000, 12'd52, 1'b1}, 32'h0, came, rdata, done, error);
    if (!came || error !== 1'b1 || rdata !== 32'h0)
      fail("table read in core reset not refused");
    ring_access(1, 0, {3'b000, 12'd52, 1'b1}, 32'hffff_ffff, came, rdata, done, error);
    if (!came || error !== 1'b1)
      fail("table write in core reset not refused");
    ring_access(0, 6, 16'h0001, 32'h1111_2222, came, rdata, done, error);
    if (!came || done !== 1'b0 || error !== 1'b0 || rdata !== 32'h1111_2222)
      fail("frame to no node did not pass the block during core reset");
    core_reset_release();
    wait_cycles(20);
    link_check(18, O_THRESH);
    check_group(52);
    wait_cycles(300);

    // Ring reset alone: traffic goes on, the ring restarts
    ring_reset_pulse(4);
    link_check(18, O_THRESH);
    wait_cycles(100);
    ring_send(0, 4, link_addr(60, O_THRESH), 32'h0);
    repeat (3) @(posedge ring_clk);
    ring_reset_pulse(4);
    repeat (RING_TIMEOUT) @(posedge ring_clk);
    link_check(60, O_THRESH);
    wait_cycles(200);

    // Both resets together, released in each order
    for (int order = 0; order < 3; order++) begin
      core_reset_assert();
      ring_reset_assert();
      repeat (core_reset_cycles()) @(posedge clk);
      repeat (4) @(posedge ring_clk);
      case (order)
        0: begin core_reset_release(); ring_reset_release(); end
        1: begin core_reset_release(); wait_cycles(30); ring_reset_release(); end
        default: begin ring_reset_release(); wait_cycles(30); core_reset_release(); end
      endcase
      ring_settle();
      wait_cycles(300);
      link_check(35, O_THRESH);
    end
    drain();
    check_top_counters();
    check_link_counters(1);
    check_link_counters(35);
    check_link_counters(52);
  endtask

  // ----------------------------------------------------------------------
  // Test: resets during ring-to-core transfers
  // ----------------------------------------------------------------------

  // Core reset starting a given number of clk cycles after the frame
  task automatic core_reset_during(bit write, int hop, logic [15:0] addr, logic [31:0] data,
                                   int offset, output bit came, output logic [31:0] rdata,
                                   output logic error);
    logic done;
    fork
      ring_access(write, hop, addr, data, came, rdata, done, error);
      begin
        @(posedge ring_in_valid);
        repeat (offset) @(posedge clk);
        core_reset_pulse(core_reset_cycles());
      end
    join
    while (core_in_reset) @(posedge clk);
    wait_cycles(12);
    if (!came) fail($sformatf("frame with core reset at offset %0d never came back", offset));
    else if (done !== 1'b1) fail($sformatf("frame with core reset at offset %0d not answered", offset));
  endtask

  task automatic test_crossing();
    bit came;
    logic [31:0] rdata;
    logic error;
    logic [63:0] bitmap;
    logic [63:0] old_map;
    logic [63:0] new_map;
    int step = 1;
    int span;
    real window_ns = 4.0 * ring_ns + 8.0 * clk_ns;
    real refused_latest;
    real taken_earliest;
    logic [31:0] old_thresh;
    logic [31:0] new_thresh;
    void'($value$plusargs("step=%d", step));
    span = $rtoi(16.0 * ring_ns / clk_ns) + 8;

    // Table write cut by a core reset: wholly old or wholly new
    for (int offset = 0; offset < span; offset += step) begin
      old_map = {rnd(), rnd()};
      new_map = {rnd(), rnd()};
      program_group(60, old_map);
      ring_write(0, {3'b000, 12'd60, 1'b0}, new_map[31:0]);
      core_reset_during(1, 0, {3'b000, 12'd60, 1'b1}, new_map[63:32], offset, came, rdata, error);
      read_group(60, bitmap);
      if (came && error === 1'b0 && bitmap !== new_map)
        fail($sformatf("offset %0d: table write answered without error but group holds %016h", offset, bitmap));
      if (bitmap !== new_map && bitmap !== old_map)
        fail($sformatf("offset %0d: group holds %016h, neither old %016h nor new %016h",
                       offset, bitmap, old_map, new_map));
      model.table_write_seen(60, bitmap);
    end

    // Partition write cut by a core reset: refused means never performed
    for (int offset = 0; offset < span; offset += step) begin
      new_thresh = 32'h0203_0405 + 32'(offset % 5);
      core_reset_during(1, 2, link_addr(18, O_THRESH), new_thresh, offset, came, rdata, error);
      if (came && error === 1'b1 && rdata !== 32'h0 && rdata !== new_thresh)
        fail($sformatf("offset %0d: refused THRESH write echoed %08h", offset, rdata));
      if (came && error === 1'b0 && rdata !== new_thresh)
        fail($sformatf("offset %0d: THRESH write echoed %08h", offset, rdata));
      // Refused means never performed, and a performed write is then
      // cleared by the reset, so the register holds its reset value
      link_read(18, O_THRESH, rdata);
      if (rdata !== 32'h0a0a_0a0a)
        fail($sformatf("offset %0d: THRESH reads %08h after the reset (error %b)", offset, rdata, error));
      model.thresh[18] = rdata;
    end

    // Reads cut by a core reset
    for (int offset = 0; offset < span; offset += 2 * step) begin
      core_reset_during(0, 0, A_REVISION, 32'h0, offset, came, rdata, error);
      if (came && error === 1'b0 && rdata !== REVISION)
        fail($sformatf("offset %0d: REVISION read %08h without the error flag", offset, rdata));
      if (came && error === 1'b1 && rdata !== 32'h0)
        fail($sformatf("offset %0d: refused read returned %08h", offset, rdata));
      core_reset_during(0, 3, link_addr(40, O_THRESH), 32'h0, offset, came, rdata, error);
      if (came && error === 1'b0 && rdata !== 32'h0a0a_0a0a)
        fail($sformatf("offset %0d: THRESH read %08h without the error flag", offset, rdata));
      if (came && error === 1'b1 && rdata !== 32'h0)
        fail($sformatf("offset %0d: refused THRESH read returned %08h", offset, rdata));
    end

    // Accesses just after a core reset ends: refused and not performed
    // inside the window of section 8.1, performed after it
    refused_latest = -1.0;
    taken_earliest = -1.0;
    for (int delay = 0; delay < span; delay += step) begin
      bit write;
      int hop;
      logic done;
      realtime arrival;
      write = (delay / step) % 2 == 0;
      hop = (delay / step) % 3 == 2 ? 0 : 2;
      new_thresh = 32'h0102_0304 + 32'(delay % 6);
      core_reset_pulse(core_reset_cycles());
      repeat (delay) @(posedge clk);
      if (hop == 0)
        ring_access(0, 0, A_REVISION, 32'h0, came, rdata, done, error);
      else
        ring_access(write, 2, link_addr(18, O_THRESH), new_thresh, came, rdata, done, error);
      arrival = ring_entered_ns + real'(hop) * ring_ns - core_rose_ns;
      if (!came || done !== 1'b1) begin
        fail($sformatf("access %0.1f ns after core reset: came %0b done %b", arrival, came, done));
        continue;
      end
      if (error === 1'b1 && arrival > refused_latest) refused_latest = arrival;
      if (error === 1'b0 && (taken_earliest < 0.0 || arrival < taken_earliest)) taken_earliest = arrival;
      if (error === 1'b1 && arrival >= window_ns)
        fail($sformatf("access %0.1f ns after core reset refused, window %0.1f ns", arrival, window_ns));
      if (error === 1'b1 && rdata !== 32'h0 && !(write && hop == 2 && rdata === new_thresh))
        fail($sformatf("access %0.1f ns after core reset refused with data %08h", arrival, rdata));
      if (error === 1'b0) begin
        if (hop == 0 && rdata !== REVISION)
          fail($sformatf("REVISION read %0.1f ns after core reset gave %08h", arrival, rdata));
        if (hop == 2 && !write && rdata !== 32'h0a0a_0a0a)
          fail($sformatf("THRESH read %0.1f ns after core reset gave %08h", arrival, rdata));
        if (hop == 2 && write && rdata !== new_thresh)
          fail($sformatf("THRESH write %0.1f ns after core reset echoed %08h", arrival, rdata));
      end
      if (hop == 2 && write) begin
        link_read(18, O_THRESH, rdata);
        if (error === 1'b0 && rdata !== new_thresh)
          fail($sformatf("THRESH write %0.1f ns after core reset answered but reads %08h", arrival, rdata));
        if (error === 1'b1 && rdata !== 32'h0a0a_0a0a)
          fail($sformatf("THRESH write %0.1f ns after core reset refused but reads %08h", arrival, rdata));
        model.thresh[18] = rdata;
      end
    end
    $display("after core reset: latest refused access %0.1f ns, earliest taken %0.1f ns, window %0.1f ns",
             refused_latest, taken_earliest, window_ns);

    // Ring reset during a transfer: lost, or performed wholly, and never
    // as another access. Group 0 holds a double error in both halves and
    // link 32 sits at address 0 of its node, so a stray access to address
    // 0 shows in TBL_DED or in link 32's THRESH.
    ring_write(0, A_TBL_FLIP0, 32'h0000_0011);
    ring_write(0, A_TBL_FLIP1, 32'h0300_0000);
    program_group(0, 64'h0f0f_0000_0000_f0f0);
    link_write(32, O_THRESH, 32'h0607_0809);
    check_top_counters();
    old_thresh = 32'h0a0a_0a0a;
    for (int offset = 0; offset < span; offset += step) begin
      new_thresh = 32'h0101_0101 * 32'(1 + offset % 9);
      fork
        ring_send(1, 3, link_addr(33, O_THRESH), new_thresh);
        begin
          @(posedge ring_in_valid);
          repeat (offset) @(posedge clk);
          ring_reset_pulse(4);
        end
      join
      repeat (RING_TIMEOUT) @(posedge ring_clk);
      ring_waiting = 0;
      link_read(33, O_THRESH, rdata);
      if (rdata !== old_thresh && rdata !== new_thresh)
        fail($sformatf("ring reset offset %0d: THRESH reads %08h, neither %08h nor %08h",
                       offset, rdata, old_thresh, new_thresh));
      old_thresh = rdata;
      model.thresh[33] = rdata;
    end

    for (int offset = 0; offset < span; offset += 2 * step) begin
      old_map = {rnd(), rnd()};
      new_map = {rnd(), rnd()};
      program_group(61, old_map);
      ring_write(0, {3'b000, 12'd61, 1'b0}, new_map[31:0]);
      fork
        ring_send(1, 0, {3'b000, 12'd61, 1'b1}, new_map[63:32]);
        begin
          @(posedge ring_in_valid);
          repeat (offset) @(posedge clk);
          ring_reset_pulse(4);
        end
      join
      repeat (RING_TIMEOUT) @(posedge ring_clk);
      ring_waiting = 0;
      read_group(61, bitmap);
      if (bitmap !== new_map && bitmap !== old_map)
        fail($sformatf("ring reset offset %0d: group holds %016h, neither old nor new", offset, bitmap));
      model.table_write_seen(61, bitmap);
    end

    // The block still moves cells after all of it
    program_group(62, '1);
    for (int i = 0; i < 16; i++) send(i % 2, 62, i % 4);
    send_wait();
    drain();
    check_top_counters();
    check_link_counters(33);
    link_check(32, O_THRESH);
  endtask

  // ----------------------------------------------------------------------
  // Test: class order on a stalled link
  // ----------------------------------------------------------------------

  task automatic order_case(int link, int witness, int group, int lower, int low_class, int high_class);
    int first_high;
    int position;
    longint start;
    program_group(group, links_of(link, witness));
    ready_mode[link] = 1;
    for (int i = 0; i < lower; i++) send(0, group, low_class);
    send_wait();
    wait_cycles(40);
    send(0, group, high_class);
    send_wait();
    wait_cycles(60);
    start = link_sent[link];
    ready_mode[link] = 0;
    drain();
    if (link_sent[link] - start != lower + 1)
      fail($sformatf("link %0d sent %0d copies, expected %0d", link, link_sent[link] - start, lower + 1));
  endtask

  task automatic test_order();
    // Lower classes committed ahead of a class-0 copy: at most COMMIT_LIMIT
    order_case(9, 12, 70, 8, 3, 0);
    order_case(9, 12, 70, 2, 2, 0);
    order_case(41, 3, 71, 9, 2, 1);
    order_case(60, 61, 72, 6, 1, 0);
    order_case(23, 55, 73, 1, 3, 0);

    // Several classes queued behind a stall, released at random
    program_group(74, links_of(9, 12, 41));
    program_group(75, links_of(9, 41));
    ready_mode[9]  = 1;
    ready_mode[41] = 1;
    for (int i = 0; i < 30; i++) send(i % 2, 74 + (i % 3 == 0), 3 - (i * 7) % 4);
    send_wait();
    wait_cycles(80);
    check_occupancy_settled(9);
    check_occupancy_settled(41);
    ready_mode[9]  = 2;
    ready_mode[41] = 3;
    ready_percent[9] = 30;
    for (int i = 0; i < 30; i++) send(i % 2, 74, i % 4);
    send_wait();
    wait_cycles(200);
    drain();
    check_link_counters(9);
    check_link_counters(41);

    // Both feeds, every class, on links that stall in bursts
    program_group(76, '1);
    program_group(77, 64'haaaa_5555_cccc_3333);
    for (int n = 0; n < LINKS; n++) ready_mode[n] = 3;
    for (int f = 0; f < 2; f++) begin
      feed_groups[f] = '{76, 77};
      feed_class_weight[f] = '{1, 1, 1, 1};
      feed_rate[f] = 70;
      feed_on[f] = 1;
    end
    wait_cycles(2000);
    drain();
    check_top_counters();
  endtask

  // ----------------------------------------------------------------------
  // Test: random traffic
  // ----------------------------------------------------------------------

  task automatic test_random();
    int groups[$];
    int length = 12000;
    void'($value$plusargs("cycles=%d", length));

    for (int i = 0; i < 14; i++) begin
      int group = below(GROUPS);
      while (group == 0 || group == 4095) group = below(GROUPS);
      groups.push_back(group);
      program_group(group, random_bitmap());
    end
    program_group(0, '0);
    program_group(4095, '1);
    groups.push_back(0);
    groups.push_back(4095);
    for (int i = 0; i < 10; i++) begin
      int link = below(LINKS);
      link_write(link, O_THRESH, {rnd()} & 32'h1f1f_1f1f);
    end
    model.rebase_thresholds();

    for (int phase = 0; phase < 4; phase++) begin
      for (int f = 0; f < 2; f++) begin
        feed_groups[f] = groups;
        for (int c = 0; c < CLASSES; c++) feed_class_weight[f][c] = below(4);
        feed_class_weight[f][below(4)] = 2;
        feed_rate[f]   = 30 + below(71);
        feed_change[f] = below(3) * 5;
        feed_on[f]     = 1;
      end
      for (int n = 0; n < LINKS; n++) begin
        ready_mode[n]    = below(3) == 0 ? 0 : 2 + below(2);
        ready_percent[n] = 20 + below(81);
      end
      for (int t = 0; t < length / 4; t += 500) begin
        int stalled = below(LINKS);
        int mode    = ready_mode[stalled];
        ready_mode[stalled] = 1;
        wait_cycles(200 + below(200));
        ready_mode[stalled] = mode;
        wait_cycles(100);
        case (below(4))
          0: begin
            int link = below(LINKS);
            link_write(link, O_THRESH, {rnd()} & 32'h1f1f_1f1f);
          end
          1: check_occupancy_bound(below(LINKS));
          2: begin
            int group = groups[below(groups.size())];
            if (group != 0 && group != 4095) program_group(group, random_bitmap());
          end
          default: begin
            int hop = below(PARTS + 1);
            ring_check(hop, hop == 0 ? A_REVISION : A_PART_REVISION);
          end
        endcase
      end
      if (phase == 1) begin
        drain();
        check_top_counters();
        for (int n = 0; n < LINKS; n += 2) check_link_counters(n);
      end
    end
    drain();
    check_top_counters();
    for (int n = 1; n < LINKS; n += 2) check_link_counters(n);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      $display("FIGURE cells_per_kcycle %0d", cells_per_kcycle);
      $display("FIGURE link_copies_per_kcycle %0d", link_copies_per_kcycle);
      $display("FIGURE full_start_ns %0.3f", full_start_ns);
      $display("FIGURE full_end_ns %0.3f", full_end_ns);
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    end
    if (probe_latency >= 0)
      $display("FIGURE first_copy_cycles %0d", probe_latency);
    $display("cells %0d, copies %0d, model errors %0d", model.accepted_total, model.delivered_total, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (clocks_on);
    power_up();
    case (test_name)
      "workload":   test_workload();
      "hold":       test_hold();
      "thresholds": test_thresholds();
      "table":      test_table();
      "first":      test_first();
      "resets":     test_resets();
      "crossing":   test_crossing();
      "order":      test_order();
      "random":     test_random();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
