// ----------------------------------------------------------------------
// proof_top.sv    Link slice against a mutated copy, same inputs
// ----------------------------------------------------------------------

module proof_top
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enqueue,
  input  logic                   drop,
  input  logic                   redirect,
  input  logic [1:0]             issue_class,
  input  logic [CODE_W-1:0]      write_data,
  input  logic                   copy_ready,
  input  logic                   reg_select,
  input  logic                   reg_write,
  input  logic [3:0]             reg_offset,
  input  logic [RING_DATA_W-1:0] reg_wdata,
  input  logic [63:0]            macro_word
);

  // ====================================================================
  // Both slices
  // ====================================================================

  logic [CLASSES-1:0]     full        [2];
  logic                   copy_valid  [2];
  logic [DESC_W-1:0]      copy_desc   [2];
  logic [RING_DATA_W-1:0] reg_rdata   [2];
  logic [77:0]            macro_pins  [2];
  logic                   gate_enable [2];

  mcr_link_slice u_gold (
    .clk               (clk),
    .macro_word        (macro_word),
    .macro_pins        (macro_pins[0]),
    .slice_gate_enable (gate_enable[0]),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enqueue           (enqueue),
    .drop              (drop),
`ifdef FAILOVER
    .redirect          (redirect),
`endif
    .issue_class       (issue_class),
    .write_data        (write_data),
    .full              (full[0]),
    .copy_valid        (copy_valid[0]),
    .copy_ready        (copy_ready),
    .copy_desc         (copy_desc[0]),
    .reg_select        (reg_select),
    .reg_write         (reg_write),
    .reg_offset        (reg_offset),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata[0])
  );

  mut_mcr_link_slice u_mutant (
    .clk               (clk),
    .macro_word        (macro_word),
    .macro_pins        (macro_pins[1]),
    .slice_gate_enable (gate_enable[1]),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enqueue           (enqueue),
    .drop              (drop),
`ifdef FAILOVER
    .redirect          (redirect),
`endif
    .issue_class       (issue_class),
    .write_data        (write_data),
    .full              (full[1]),
    .copy_valid        (copy_valid[1]),
    .copy_ready        (copy_ready),
    .copy_desc         (copy_desc[1]),
    .reg_select        (reg_select),
    .reg_write         (reg_write),
    .reg_offset        (reg_offset),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata[1])
  );

  // ====================================================================
  // Reset, then equal ports and macro pins
  // ====================================================================

  // Two clock edges under reset clear the slice's own reset register and
  // everything behind it. Registers without a reset start free in each
  // copy.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges != 2'd3)
      assume (!rst_n);
  end

  always_comb begin
    if (edges == 2'd3) begin
      assert (full[0] == full[1]);
      assert (copy_valid[0] == copy_valid[1]);
      assert (!copy_valid[0] || copy_desc[0] == copy_desc[1]);
      assert (reg_rdata[0] == reg_rdata[1]);
      assert (macro_pins[0] == macro_pins[1]);
    end
  end

`ifdef LEMMAS
`include "lemmas.svh"
`endif

endmodule
