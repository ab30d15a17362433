// ----------------------------------------------------------------------
// scan_tb.sv    Scan shift, chain order and capture of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// scan_chains.svh comes from the chain order file: CHAINS, LENGTHS,
// LONGEST and, at the top level, SCAN_TOP
`include "scan_chains.svh"

module scan_tb;

  localparam int CHECKED   = 200;
  localparam int SHOWN     = 3;
  localparam int CODE_BITS = (LONGEST > 1) ? $clog2(LONGEST) : 1;

  // ====================================================================
  // Clocks and test pins
  // ====================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // ====================================================================
  // Design, functional inputs idle
  // ====================================================================

`ifdef SCAN_TOP
  mcr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .ing0_valid     (1'b0),
    .ing0_ready     (),
    .ing0_desc      ('0),
    .ing1_valid     (1'b0),
    .ing1_ready     (),
    .ing1_desc      ('0),
    .copy_valid     (),
    .copy_ready     ('0),
    .copy_desc      (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_hop    ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_in_done   (1'b0),
    .ring_in_error  (1'b0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .ring_out_done  (),
    .ring_out_error (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  mcr_part dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_class       ('0),
    .in_code        ('0),
    .in_copy        ('0),
    .in_drop        ('0),
    .status_full    (),
    .copy_valid     (),
    .copy_ready     ('0),
    .copy_desc      (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_hop    ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_in_done   (1'b0),
    .ring_in_error  (1'b0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .ring_out_done  (),
    .ring_out_error (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ====================================================================
  // Flop pins by hierarchical reference
  // ====================================================================

  // Position 0 is the flop next to scan_in. read_state() fills flop_qn,
  // read_inputs() fills flop_d and flop_clk, both from scan_flops.svh.
  logic flop_qn  [CHAINS][LONGEST];
  logic flop_d   [CHAINS][LONGEST];
  logic flop_clk [CHAINS][LONGEST];

`include "scan_flops.svh"

  // ====================================================================
  // Expected state
  // ====================================================================

  // expect_q holds the value that each flop took from SI or D, which is
  // the complement of its QN. Every SDFH link runs from QN to SI, so a
  // bit entering at scan_in is inverted at every position after the first.
  logic expect_q [CHAINS][LONGEST];

  initial
    foreach (expect_q[c, i]) expect_q[c][i] = 1'bx;

  // ====================================================================
  // Patterns
  // ====================================================================

  // A separate xorshift sequence on every chain, so that a chain joined
  // to its neighbour or shifted by one flop cannot match
  bit [31:0] state [CHAINS];

  initial
    foreach (state[c]) state[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0100_0193);

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // A code load leaves bit CODE of its position number in every flop, and
  // the last code load the complement of bit 0. Across all code loads no
  // two positions of a chain hold the same values, and every flop holds
  // both 0 and 1.
  function automatic bit code_value(int position, int code);
    if (code == CODE_BITS) return !position[0];
    return position[code];
  endfunction

  // ====================================================================
  // Counters
  // ====================================================================

  int stream_compared  [CHAINS];
  int stream_mismatches[CHAINS];
  int stream_unknown   [CHAINS];
  int polarity         [CHAINS];

  int order_loads      [CHAINS];
  int order_checked    [CHAINS];
  int order_mismatches [CHAINS];
  int order_unknown    [CHAINS];
  int out_compared     [CHAINS];
  int out_mismatches   [CHAINS];
  int out_unknown      [CHAINS];

  int capture_cycles   [CHAINS];
  int capture_clocked  [CHAINS];
  int capture_held     [CHAINS];
  int capture_checked  [CHAINS];
  int capture_no_value [CHAINS];
  int capture_distinct [CHAINS];
  int capture_mismatches[CHAINS];
  int unload_compared  [CHAINS];
  int unload_mismatches[CHAINS];
  int unload_unknown   [CHAINS];

  int shown [CHAINS][string];

  function automatic void miss(string kind, int chain, int position, int load,
                               logic expected, logic seen);
    if (!shown[chain].exists(kind)) shown[chain][kind] = 0;
    if (shown[chain][kind] >= SHOWN) return;
    shown[chain][kind]++;
    $display("MISS %s chain %0d position %0d load %0d expected %b read %b",
             kind, chain, position, load, expected, seen);
  endfunction

  // ====================================================================
  // Load
  // ====================================================================

  // Shifts EDGES bits into every chain and, before each edge, compares
  // scan_out with the bit that the expected state predicts at that point.
  // The first load has no expected state and checks the pattern's own
  // stream instead, as the plain shift check does. After the load,
  // expect_q holds the new pattern.
  int load_number = 0;
  bit unloading_capture = 0;

  task automatic load(int edges, int code);
    bit bits [CHAINS][];

    foreach (bits[c]) begin
      bits[c] = new[edges + 1];
      for (int k = 1; k <= edges; k++) begin
        int position;
        position = edges - k;
        if (code < 0)
          bits[c][k] = next_bit(c);
        else if (position < LENGTHS[c])
          bits[c][k] = code_value(position, code) ^ position[0];
        else
          bits[c][k] = 1'b0;
      end
    end

    for (int j = 0; j < edges; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int length;
        length = LENGTHS[c];
        if (j < length) begin
          logic predicted;
          predicted = ~(expect_q[c][length - 1 - j] ^ j[0]);
          if (!$isunknown(predicted)) begin
            if (unloading_capture) begin
              unload_compared[c]++;
              if ($isunknown(scan_out[c])) unload_unknown[c]++;
              else if (scan_out[c] !== predicted) unload_mismatches[c]++;
              if (scan_out[c] !== predicted) miss("unload", c, length - 1 - j, load_number, predicted, scan_out[c]);
            end else begin
              out_compared[c]++;
              if ($isunknown(scan_out[c])) out_unknown[c]++;
              else if (scan_out[c] !== predicted) out_mismatches[c]++;
              if (scan_out[c] !== predicted) miss("shift_out", c, length - 1 - j, load_number, predicted, scan_out[c]);
            end
          end
        end else if (load_number == 0 && stream_compared[c] < CHECKED) begin
          bit sent;
          sent = bits[c][j - length + 1];
          stream_compared[c]++;
          if ($isunknown(scan_out[c])) stream_unknown[c]++;
          else begin
            if (polarity[c] < 0) polarity[c] = int'(scan_out[c] ^ sent);
            if ((scan_out[c] ^ sent) != polarity[c][0]) stream_mismatches[c]++;
          end
        end
        scan_in[c] = bits[c][j + 1];
      end
      @(posedge clk);
      @(negedge clk);
    end

    foreach (expect_q[c, i])
      expect_q[c][i] = (i < LENGTHS[c]) ? (bits[c][edges - i] ^ i[0]) : 1'bx;
    unloading_capture = 0;
  endtask

  // ====================================================================
  // Order by hierarchical reference
  // ====================================================================

  task automatic check_order();
    read_state();
    for (int c = 0; c < CHAINS; c++) begin
      order_loads[c]++;
      for (int i = 0; i < LENGTHS[c]; i++) begin
        order_checked[c]++;
        if ($isunknown(flop_qn[c][i])) order_unknown[c]++;
        else if (flop_qn[c][i] !== ~expect_q[c][i]) order_mismatches[c]++;
        if (flop_qn[c][i] !== ~expect_q[c][i]) miss("order", c, i, load_number, ~expect_q[c][i], flop_qn[c][i]);
      end
    end
    load_number++;
  endtask

  // ====================================================================
  // Capture
  // ====================================================================

  // One rising edge of both clocks with scan_en low and test_mode held
  // at 1. D is read one nanosecond before the edge and each clock pin in
  // the high phase after it. A flop whose gated clock stayed low must
  // keep its loaded value. A flop whose D or clock pin is unknown has no
  // prediction and is counted apart. A capture counts as distinct where D
  // differs from the bit that a shift would have brought in.
  task automatic capture();
    logic d_before  [CHAINS][LONGEST];
    logic qn_before [CHAINS][LONGEST];

    scan_en = 1'b0;
    #4;
    read_state();
    read_inputs();
    d_before  = flop_d;
    qn_before = flop_qn;

    @(posedge clk);
    #1;
    read_inputs();
    read_state();

    for (int c = 0; c < CHAINS; c++) begin
      capture_cycles[c]++;
      for (int i = 0; i < LENGTHS[c]; i++) begin
        logic predicted;
        if (flop_clk[c][i] === 1'b1) begin
          logic shifted;
          shifted = (i == 0) ? scan_in[c] : ~qn_before[c][i - 1];
          capture_clocked[c]++;
          predicted = d_before[c][i];
          if (!$isunknown({predicted, shifted}) && predicted != shifted) capture_distinct[c]++;
        end else if (flop_clk[c][i] === 1'b0) begin
          capture_held[c]++;
          predicted = ~qn_before[c][i];
        end else
          predicted = 1'bx;
        if ($isunknown(predicted)) capture_no_value[c]++;
        else begin
          capture_checked[c]++;
          if (flop_qn[c][i] !== ~predicted) begin
            capture_mismatches[c]++;
            miss("capture", c, i, load_number - 1, ~predicted, flop_qn[c][i]);
          end
        end
        expect_q[c][i] = predicted;
      end
    end

    @(negedge clk);
    scan_en = 1'b1;
    unloading_capture = 1;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    foreach (polarity[c]) polarity[c] = -1;
    @(negedge clk);

    // Random load with the plain shift check, then capture
    load(LONGEST + CHECKED, -1);
    check_order();
    capture();

    // Code loads, the first of which unloads the capture
    for (int code = 0; code <= CODE_BITS; code++) begin
      load(LONGEST, code);
      check_order();
    end

    // Second random load and capture, then unload
    load(LONGEST, -1);
    check_order();
    capture();
    load(LONGEST, 0);
    check_order();

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d inverted %0d",
               c, LENGTHS[c], stream_compared[c], stream_mismatches[c], stream_unknown[c], polarity[c]);
      $display("ORDER %0d loads %0d checked %0d mismatches %0d unknown %0d out %0d out_mismatches %0d out_unknown %0d",
               c, order_loads[c], order_checked[c], order_mismatches[c], order_unknown[c],
               out_compared[c], out_mismatches[c], out_unknown[c]);
      $display("CAPTURE %0d cycles %0d clocked %0d held %0d checked %0d no_value %0d distinct %0d mismatches %0d unload %0d unload_mismatches %0d unload_unknown %0d",
               c, capture_cycles[c], capture_clocked[c], capture_held[c], capture_checked[c],
               capture_no_value[c], capture_distinct[c], capture_mismatches[c], unload_compared[c], unload_mismatches[c],
               unload_unknown[c]);
    end
    $display("SCAN DONE %0d loads", load_number);
    $finish;
  end

endmodule
