// ----------------------------------------------------------------------
// xprop_tb.sv    No unknown control output after reset
// ----------------------------------------------------------------------

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcr_pkg::*;

  `include "top_harness.svh"

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES       = 400;
  localparam int TRAFFIC_CYCLES    = 600;
  localparam int DRAIN_CYCLES      = 300;

  // ====================================================================
  // Watch of the control outputs
  // ====================================================================

  bit      core_watch = 1'b0;
  bit      ring_watch = 1'b0;
  bit      core_in_reset = 1'b0;
  bit      ring_in_reset = 1'b0;
  int      unknown_count = 0;
  int      reset_violations = 0;
  longint  core_cycles = 0;
  longint  ring_cycles = 0;

  task automatic report_unknown(input string name, input string value);
    if (unknown_count < 10)
      $display("ERROR: %s is %s at %0t", name, value, $realtime);
    unknown_count++;
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      core_cycles++;
      if ($isunknown(ing0_ready))
        report_unknown("ing0_ready", $sformatf("%b", ing0_ready));
      if ($isunknown(ing1_ready))
        report_unknown("ing1_ready", $sformatf("%b", ing1_ready));
      if ($isunknown(copy_valid))
        report_unknown("copy_valid", $sformatf("%h", copy_valid));
      if (core_in_reset && (ing0_ready !== 1'b0 || ing1_ready !== 1'b0 || copy_valid !== '0)) begin
        if (reset_violations < 10)
          $display("ERROR: ready or valid not low in core reset at %0t", $realtime);
        reset_violations++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_done))
        report_unknown("ring_out_done", $sformatf("%b", ring_out_done));
      if (ring_in_reset && ring_out_valid !== 1'b0) begin
        if (reset_violations < 10)
          $display("ERROR: ring_out_valid not low in ring reset at %0t", $realtime);
        reset_violations++;
      end
    end
  end

  // ====================================================================
  // Slice state after reset
  // ====================================================================

  // Each slice's pointers and counts must be known once the reset has
  // passed its root gate
  event check_slices;
  int   slice_unknowns = 0;

  // A four-state run resets registers even on an unknown gated clock
  // edge, so a gate that blocks the reset is caught by its enable
  // instead: every root gate must be open in some cycle of its reset.
  bit   reset_through [LINKS];
  bit   spine_reset_through = 1'b0;
  int   gates_closed = 0;

  always @(posedge clk) begin
    if (dut.core_rst_n === 1'b0 && dut.u_spine_gate.u_icg.enable_latched === 1'b1)
      spine_reset_through = 1'b1;
  end

  // One probe block a partition; the instances have their own names
`define SLICE_PROBE(part) \
  for (genvar link = 0; link < PART_LINKS; link++) begin : g_link_probe``part \
    always @(posedge clk) begin \
      if (dut.u_part``part.g_link[link].u_slice.slice_rst_n === 1'b0 \
          && dut.u_part``part.g_link[link].u_slice.u_clock_gate.u_icg.enable_latched === 1'b1) \
        reset_through[PART_LINKS * part + link] = 1'b1; \
    end \
 \
    always @(check_slices) begin \
      for (int c = 0; c < CLASSES; c++) begin \
        if ($isunknown(dut.u_part``part.g_link[link].u_slice.occupancy[c]) \
            || $isunknown(dut.u_part``part.g_link[link].u_slice.readable[c]) \
            || $isunknown(dut.u_part``part.g_link[link].u_slice.write_pointer[c]) \
            || $isunknown(dut.u_part``part.g_link[link].u_slice.read_pointer[c])) begin \
          if (slice_unknowns < 10) \
            $display("ERROR: link %0d class %0d pointers or counts unknown after reset", \
                     PART_LINKS * part + link, c); \
          slice_unknowns++; \
        end \
      end \
    end \
  end

  `SLICE_PROBE(0)
  `SLICE_PROBE(1)
  `SLICE_PROBE(2)
  `SLICE_PROBE(3)

  task automatic check_gates();
    if (!spine_reset_through) begin
      $display("ERROR: spine root gate closed through the whole reset");
      gates_closed++;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!reset_through[link]) begin
        if (gates_closed < 10)
          $display("ERROR: root gate of link %0d closed through the whole reset", link);
        gates_closed++;
      end
    end
  endtask

  // ====================================================================
  // Traffic
  // ====================================================================

  localparam logic [GROUP_W-1:0] GROUP_ALL  = 12'd7;
  localparam logic [GROUP_W-1:0] GROUP_SOME = 12'd2049;

  int accepted = 0;
  int copies = 0;

  always @(posedge clk) begin
    if (core_watch && !core_in_reset) begin
      if (ing0_valid === 1'b1 && ing0_ready === 1'b1)
        accepted++;
      if (ing1_valid === 1'b1 && ing1_ready === 1'b1)
        accepted++;
      for (int link = 0; link < LINKS; link++) begin
        if (copy_valid[link] === 1'b1 && copy_ready[link] === 1'b1)
          copies++;
      end
    end
  end

  function automatic logic [DESC_W-1:0] random_desc();
    return make_desc($urandom_range(1) ? GROUP_ALL : GROUP_SOME, 2'($urandom_range(3)), DESC_W'($urandom));
  endfunction

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [RING_DATA_W-1:0] read_data;
    int ring_reads_wrong;
    bit start_unknown;
    bit random_start;

    ring_reads_wrong = 0;
    random_start = $test$plusargs("random_start");

    // Power-up with the resets high, then both at their minimum lengths.
    // A four-state run must see the outputs unknown here, or it proves
    // nothing.
    repeat (10) @(negedge ring_clk);
    start_unknown = $isunknown({ing0_ready, ing1_ready, copy_valid, ring_out_valid, ring_out_done});
    $display("start state: control outputs %s before reset", start_unknown ? "unknown" : "known");
    fork
      begin
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        core_watch = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_watch = 1'b1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_in_reset = 1'b0;
        ring_in_reset = 1'b0;
      end
    join

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);
    -> check_slices;
    check_gates();

    // Table and register accesses over the ring
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    write_group(GROUP_ALL, '1);
    write_group(GROUP_SOME, 64'h8421_0f0f_00ff_5555);
    ring_access(1'b0, 3'd0, {3'b000, GROUP_SOME, 1'b1}, '0, read_data);
    if (read_data !== 32'h8421_0f0f)
      ring_reads_wrong++;
    ring_access(1'b0, 3'd3, 16'h0100, '0, read_data);
    if (read_data !== 32'h4d50_0001)
      ring_reads_wrong++;
    ring_access(1'b1, 3'd2, 16'h0030, 32'h0505_0505, read_data);

    // Random traffic on both feeds with random copy_ready
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      ing0_valid = $urandom_range(3) != 0;
      ing1_valid = $urandom_range(1) != 0;
      ing0_desc  = random_desc();
      ing1_desc  = random_desc();
      copy_ready = {$urandom, $urandom} | {$urandom, $urandom};
    end
    @(negedge clk);
    ing0_valid = 1'b0;
    ing1_valid = 1'b0;
    copy_ready = '1;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("watched %0d clk and %0d ring_clk cycles after reset, %0d cells accepted, %0d copies sent",
             core_cycles, ring_cycles, accepted, copies);
    if (unknown_count != 0 || reset_violations != 0 || slice_unknowns != 0 || gates_closed != 0 || ring_errors != 0
        || ring_reads_wrong != 0 || accepted == 0 || copies == 0 || (!random_start && !start_unknown))
      $display("XPROP FAIL: %0d unknown outputs, %0d reset violations, %0d unknown slice states, %0d gates closed in reset, %0d ring errors, %0d wrong reads",
               unknown_count, reset_violations, slice_unknowns, gates_closed, ring_errors, ring_reads_wrong);
    else
      $display("XPROP PASS: no unknown control output after reset");
    $finish;
  end

  initial begin
    #200us;
    $display("XPROP FAIL: time-out");
    $finish;
  end

endmodule
