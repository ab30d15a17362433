// ----------------------------------------------------------------------
// latency_tb.sv    Accept to last queue write, one and two feeds
// ----------------------------------------------------------------------

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcr_pkg::*;

  `include "top_harness.svh"

  localparam logic [GROUP_W-1:0] ALL_LINKS_GROUP = 12'd5;
  localparam int                 SINGLE_CELLS    = 24;
  localparam int                 BURST_CYCLES    = 200;

  int limit = 9;

  // ====================================================================
  // Accept and grant order
  // ====================================================================

  realtime accept_time [2][$];
  realtime grant_accept [$];
  int      feed_of_cell [$];

  always @(posedge clk) begin
    if (ing0_valid && ing0_ready)
      accept_time[0].push_back($realtime);
    if (ing1_valid && ing1_ready)
      accept_time[1].push_back($realtime);
    if (dut.u_arbiter.feed0_pop) begin
      grant_accept.push_back(accept_time[0].pop_front());
      feed_of_cell.push_back(0);
    end
    if (dut.u_arbiter.feed1_pop) begin
      grant_accept.push_back(accept_time[1].pop_front());
      feed_of_cell.push_back(1);
    end
  end

  // ====================================================================
  // Queue writes
  // ====================================================================

  // Every cell targets all 64 links, so the n-th write of a link
  // belongs to the n-th granted cell
  int      link_writes [LINKS];
  int      cell_writes [int];
  int      cell_latency [int];

  task automatic note_write(input int link);
    int      number;
    realtime elapsed;

    number = link_writes[link];
    link_writes[link]++;
    if (!cell_writes.exists(number))
      cell_writes[number] = 0;
    cell_writes[number]++;
    if (cell_writes[number] == LINKS) begin
      elapsed = $realtime - grant_accept[number];
      cell_latency[number] = int'(elapsed / CLK_PERIOD);
    end
  endtask

  // One probe block a partition; the instances have their own names
`define WRITE_PROBE(part) \
  for (genvar link = 0; link < PART_LINKS; link++) begin : g_link_probe``part \
    always @(posedge dut.u_part``part.g_link[link].u_slice.u_queue.u_macro.wclk) begin \
      if (dut.u_part``part.g_link[link].u_slice.u_queue.u_macro.wen_in === 1'b1) \
        note_write(PART_LINKS * part + link); \
    end \
  end

  `WRITE_PROBE(0)
  `WRITE_PROBE(1)
  `WRITE_PROBE(2)
  `WRITE_PROBE(3)

  // ====================================================================
  // Stimulus
  // ====================================================================

  task automatic send_alone(input int feed, input logic [1:0] class_id, input int tag);
    @(negedge clk);
    if (feed == 0) begin
      ing0_valid = 1'b1;
      ing0_desc  = make_desc(ALL_LINKS_GROUP, class_id, tag);
    end else begin
      ing1_valid = 1'b1;
      ing1_desc  = make_desc(ALL_LINKS_GROUP, class_id, tag);
    end
    do @(posedge clk); while (!(feed == 0 ? ing0_ready : ing1_ready));
    @(negedge clk);
    ing0_valid = 1'b0;
    ing1_valid = 1'b0;
    repeat (30) @(negedge clk);
  endtask

  int single_max;
  int single_min;
  int burst_max;
  int failures;
  int cells;

  initial begin
    logic [RING_DATA_W-1:0] unused;

    void'($value$plusargs("limit=%d", limit));
    failures = 0;

    // Resets, then the group table over the ring
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    write_group(ALL_LINKS_GROUP, '1);
    repeat (20) @(negedge clk);

    // Single descriptors, one feed at a time, no contention
    for (int number = 0; number < SINGLE_CELLS; number++)
      send_alone(number % 2, 2'(number % CLASSES), number);

    single_max = 0;
    single_min = 1000;
    for (int number = 0; number < SINGLE_CELLS; number++) begin
      if (!cell_latency.exists(number)) begin
        $display("ERROR: single cell %0d did not reach all %0d links", number, LINKS);
        failures++;
      end else begin
        if (cell_latency[number] > single_max)
          single_max = cell_latency[number];
        if (cell_latency[number] < single_min)
          single_min = cell_latency[number];
      end
    end

    // Both feeds valid every cycle
    @(negedge clk);
    for (int cycle = 0; cycle < BURST_CYCLES; cycle++) begin
      ing0_valid = 1'b1;
      ing1_valid = 1'b1;
      ing0_desc  = make_desc(ALL_LINKS_GROUP, 2'($urandom_range(3)), 1000 + cycle);
      ing1_desc  = make_desc(ALL_LINKS_GROUP, 2'($urandom_range(3)), 2000 + cycle);
      @(negedge clk);
    end
    ing0_valid = 1'b0;
    ing1_valid = 1'b0;
    repeat (100) @(negedge clk);

    cells = grant_accept.size();
    burst_max = 0;
    for (int number = SINGLE_CELLS; number < cells; number++) begin
      if (!cell_latency.exists(number)) begin
        $display("ERROR: burst cell %0d did not reach all %0d links", number, LINKS);
        failures++;
      end else if (cell_latency[number] > burst_max) begin
        burst_max = cell_latency[number];
      end
    end

    $display("single feed: %0d cells, accept to last write %0d to %0d cycles (limit %0d)",
             SINGLE_CELLS, single_min, single_max, limit);
    $display("both feeds: %0d cells, worst accept to last write %0d cycles (informational)",
             cells - SINGLE_CELLS, burst_max);

    failures += ring_errors;
    if (failures != 0)
      $display("LATENCY FAIL: %0d cells or accesses not measured", failures);
    else if (single_max > limit)
      $display("LATENCY FAIL: %0d cycles above the limit of %0d", single_max, limit);
    else
      $display("LATENCY PASS: %0d cycles", single_max);
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
