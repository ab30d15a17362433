// ----------------------------------------------------------------------
// scan_tb.sv    Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// scan_chains.svh comes from the chain order file: CHAINS, LENGTHS and,
// at the top level, SCAN_TOP
`include "scan_chains.svh"

module scan_tb;

  localparam int CHECKED = 200;

  int longest;
  initial begin
    longest = 0;
    foreach (LENGTHS[c])
      if (LENGTHS[c] > longest) longest = LENGTHS[c];
  end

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
  // Pattern of each chain
  // ====================================================================

  // A separate xorshift sequence on every chain, so that a chain joined
  // to its neighbour or shifted by one flop cannot match
  bit [31:0] state [CHAINS];
  bit        sent  [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  int  compared  [CHAINS];
  int  mismatches[CHAINS];
  int  unknown   [CHAINS];
  int  polarity  [CHAINS];

  initial begin
    int edges;
    foreach (state[c]) begin
      state[c]      = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0100_0193);
      compared[c]   = 0;
      mismatches[c] = 0;
      unknown[c]    = 0;
      polarity[c]   = -1;
    end

    edges = 0;
    @(negedge clk);
    forever begin
      // Input for the next rising edge
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = next_bit(c);
        sent[c].push_back(value);
        scan_in[c] = value;
      end

      @(posedge clk);
      edges++;
      @(negedge clk);

      // After edge k the output holds the bit sent before edge k - L + 1
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = edges - LENGTHS[c];
        if (index < 0 || compared[c] >= CHECKED) continue;
        compared[c]++;
        if ($isunknown(scan_out[c])) begin
          unknown[c]++;
          continue;
        end
        if (polarity[c] < 0) polarity[c] = int'(scan_out[c] ^ sent[c][index]);
        if ((scan_out[c] ^ sent[c][index]) != polarity[c][0]) mismatches[c]++;
      end

      if (edges >= longest + CHECKED) break;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d inverted %0d",
               c, LENGTHS[c], compared[c], mismatches[c], unknown[c], polarity[c]);
    $display("SCAN DONE %0d shifts", edges);
    $finish;
  end

endmodule
