// ----------------------------------------------------------------------
// reset_access_tb.sv    No access left behind by a core reset
// ----------------------------------------------------------------------
// A ring access to the top's registers is cut by a core reset of the
// specification's minimum length (section 6.2), started in each clk cycle
// of the transfer in turn, from the frame's entry until well after its
// answer would have left. The core side's access fields reset to a read of
// address 0, the low half of group 0. Group 0 is written with a double error
// in both halves first, so that a request kept through the reset, which
// reads that half after the release, adds to TBL_DED. TBL_DED is read after
// every reset: a core reset clears it, and nothing else reads group 0.
//
// The planted error is first seen to count: a read of group 0's low half
// must raise TBL_DED, or the check could see nothing.

module reset_access_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcr_pkg::*;

  `include "top_harness.svh"

  // Section 6.2: four ring_clk cycles, as whole clk cycles, plus two; at
  // the functional clocks this is longer than the 16 clk cycles
  localparam int CORE_RESET_CYCLES = 44;
  localparam int RING_RESET_CYCLES = 4;

  // Offsets from the frame's entry: sixteen ring_clk periods and eight clk
  // cycles cover the frame's hop to the node, both crossings of the access
  // and the answer
  localparam int SPAN = 178;

  localparam logic [15:0] ADDR_REVISION  = 16'h2000;
  localparam logic [15:0] ADDR_TBL_DED   = 16'h2003;
  localparam logic [15:0] ADDR_TBL_FLIP0 = 16'h2004;
  localparam logic [15:0] ADDR_TBL_FLIP1 = 16'h2005;

  int errors = 0;

  task automatic error(string text);
    if (errors < 10)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  // ====================================================================
  // A ring access that a core reset may answer with the error flag
  // ====================================================================

  task automatic ring_access_cut(input logic [15:0] addr, output bit came, output bit flagged);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_hop   = 3'd0;
    ring_in_addr  = addr;
    ring_in_data  = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 64) begin
      @(negedge ring_clk);
      waited++;
    end
    came    = ring_out_valid === 1'b1;
    flagged = came && ring_out_error === 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
  endtask

  // ====================================================================
  // Test
  // ====================================================================

  initial begin
    logic [RING_DATA_W-1:0] read_data;
    bit came;
    bit flagged;
    int cut_answers;
    int stray_offsets;

    cut_answers = 0;
    stray_offsets = 0;

    // Both resets at their minimum lengths
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    join
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

    // Group 0 with a double error in both halves, the flips then cleared
    ring_access(1'b1, 3'd0, ADDR_TBL_FLIP0, 32'h0000_0011, read_data);
    ring_access(1'b1, 3'd0, ADDR_TBL_FLIP1, 32'h0300_0000, read_data);
    write_group(12'd0, 64'h0f0f_0000_0000_f0f0);
    ring_access(1'b1, 3'd0, ADDR_TBL_FLIP0, 32'h0, read_data);
    ring_access(1'b1, 3'd0, ADDR_TBL_FLIP1, 32'h0, read_data);

    // The planted error counts when group 0's low half is read
    ring_access(1'b0, 3'd0, ADDR_TBL_DED, '0, read_data);
    if (read_data !== 32'h0)
      error($sformatf("TBL_DED reads %08h before any read of group 0", read_data));
    ring_access(1'b0, 3'd0, {3'b000, 12'd0, 1'b0}, '0, read_data);
    ring_access(1'b0, 3'd0, ADDR_TBL_DED, '0, read_data);
    if (read_data === 32'h0 || $isunknown(read_data))
      error($sformatf("a read of group 0's low half leaves TBL_DED at %08h: the planted error does not count", read_data));
    $display("reset_access: a read of group 0's low half raises TBL_DED to %0d", read_data);

    // A core reset in each clk cycle of a register read
    for (int offset = 0; offset < SPAN; offset++) begin
      fork
        ring_access_cut(ADDR_REVISION, came, flagged);
        begin
          @(posedge ring_in_valid);
          repeat (offset) @(posedge clk);
          core_reset_pulse();
        end
      join
      repeat (12) @(posedge clk);
      if (!came)
        error($sformatf("offset %0d: the access cut by the core reset never came back", offset));
      else if (flagged)
        cut_answers++;
      ring_access(1'b0, 3'd0, ADDR_TBL_DED, '0, read_data);
      if (read_data !== 32'h0) begin
        error($sformatf("offset %0d: TBL_DED reads %08h after the core reset; an access outlived it", offset, read_data));
        stray_offsets++;
      end
    end

    $display("reset_access: %0d offsets, %0d accesses answered with the error flag, %0d with TBL_DED raised after the reset",
             SPAN, cut_answers, stray_offsets);
    if (errors != 0 || ring_errors != 0 || cut_answers == 0)
      $display("RESET_ACCESS FAIL: %0d errors, %0d ring errors, %0d accesses cut", errors, ring_errors, cut_answers);
    else
      $display("RESET_ACCESS PASS: no access outlived a core reset");
    $finish;
  end

  initial begin
    #2ms;
    $display("RESET_ACCESS FAIL: time-out");
    $finish;
  end

endmodule
