// ----------------------------------------------------------------------
// mcr_part.sv    Partition of 16 links
// ----------------------------------------------------------------------

module mcr_part
  import mcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  input  logic                        in_valid,
  input  logic [1:0]                  in_class,
  input  logic [CODE_W-1:0]           in_code,
  input  logic [PART_LINKS-1:0]       in_copy,
  input  logic [PART_LINKS-1:0]       in_drop,
  output logic [PART_LINKS*CLASSES-1:0] status_full,

  output logic [PART_LINKS-1:0]       copy_valid,
  input  logic [PART_LINKS-1:0]       copy_ready,
  output logic [PART_LINKS*DESC_W-1:0] copy_desc,

  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic [RING_HOP_W-1:0]       ring_in_hop,
  input  logic [RING_ADDR_W-1:0]      ring_in_addr,
  input  logic [RING_DATA_W-1:0]      ring_in_data,
  input  logic                        ring_in_done,
  input  logic                        ring_in_error,
  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic [RING_HOP_W-1:0]       ring_out_hop,
  output logic [RING_ADDR_W-1:0]      ring_out_addr,
  output logic [RING_DATA_W-1:0]      ring_out_data,
  output logic                        ring_out_done,
  output logic                        ring_out_error,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_CHAINS-1:0]      scan_in,
  output logic [PART_CHAINS-1:0]      scan_out
);

endmodule
