// ----------------------------------------------------------------------
// mcr_top.sv    Sambar-MCR top level
// ----------------------------------------------------------------------

module mcr_top
  import mcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  input  logic                        ing0_valid,
  output logic                        ing0_ready,
  input  logic [DESC_W-1:0]           ing0_desc,
  input  logic                        ing1_valid,
  output logic                        ing1_ready,
  input  logic [DESC_W-1:0]           ing1_desc,

  output logic [LINKS-1:0]            copy_valid,
  input  logic [LINKS-1:0]            copy_ready,
  output logic [LINKS*DESC_W-1:0]     copy_desc,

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
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic             core_sync_n;
  logic             ring_sync_n;
  logic             core_rst_n;
  logic [PARTS-1:0] part_rst_n;
  logic             ring_out_rst_n;
  logic [PARTS-1:0] part_ring_rst_n;
  logic             node_ring_rst_n;

  mcr_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_n)
  );

  mcr_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
    part_rst_n <= {PARTS{core_sync_n}};
  end

  // The top node takes its ring reset through the same single stage as the
  // partitions, so it never passes a frame to a node still in reset
  always_ff @(posedge ring_clk) begin
    ring_out_rst_n  <= ring_sync_n;
    part_ring_rst_n <= {PARTS{ring_sync_n}};
    node_ring_rst_n <= ring_sync_n;
  end

  // ----------------------------------------------------------------------
  // Spine clock gate
  // ----------------------------------------------------------------------

  logic spine_clk;
  logic spine_enable;
  logic feed0_valid;
  logic feed1_valid;
  logic stage_valid;
  logic table_busy;
  logic merge_busy;
  logic ring_pending;

  assign spine_enable = !core_rst_n || feed0_valid || feed1_valid || stage_valid || table_busy || merge_busy || ring_pending;

  mcr_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_enable),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  // ----------------------------------------------------------------------
  // Ingress and arbiter
  // ----------------------------------------------------------------------

  logic [DESC_W-1:0]  feed0_desc;
  logic [DESC_W-1:0]  feed1_desc;
  logic               feed0_pop;
  logic               feed1_pop;
  logic               table_prepare;
  logic               table_take;
  logic               credit_return;
  logic [CODE_W-1:0]  code_flip;
  logic               code_flip_used;
  logic               lookup_valid;
  logic [GROUP_W-1:0] lookup_group;
  logic [1:0]         stage_class;
  logic [CODE_W-1:0]  stage_code;

  mcr_ingress u_ingress0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (ing0_valid),
    .in_ready   (ing0_ready),
    .in_desc    (ing0_desc),
    .head_valid (feed0_valid),
    .head_desc  (feed0_desc),
    .head_pop   (feed0_pop)
  );

  mcr_ingress u_ingress1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (ing1_valid),
    .in_ready   (ing1_ready),
    .in_desc    (ing1_desc),
    .head_valid (feed1_valid),
    .head_desc  (feed1_desc),
    .head_pop   (feed1_pop)
  );

  mcr_arbiter u_arbiter (
    .clk            (spine_clk),
    .rst_n          (core_rst_n),
    .feed0_valid    (feed0_valid),
    .feed0_desc     (feed0_desc),
    .feed0_pop      (feed0_pop),
    .feed1_valid    (feed1_valid),
    .feed1_desc     (feed1_desc),
    .feed1_pop      (feed1_pop),
    .table_take     (table_take),
    .credit_return  (credit_return),
    .code_flip      (code_flip),
    .code_flip_used (code_flip_used),
    .lookup_valid   (lookup_valid),
    .lookup_group   (lookup_group),
    .stage_valid    (stage_valid),
    .stage_class    (stage_class),
    .stage_code     (stage_code)
  );

  // ----------------------------------------------------------------------
  // Group table
  // ----------------------------------------------------------------------

  logic [LINKS-1:0]        lookup_bitmap;
  logic                    table_write;
  logic [GROUP_W-1:0]      table_group;
  logic                    table_half;
  logic [TABLE_DATA_W-1:0] table_low;
  logic [TABLE_DATA_W-1:0] table_high;
  logic [TABLE_DATA_W-1:0] table_flip_low;
  logic [TABLE_DATA_W-1:0] table_flip_high;
  logic                    table_read_valid;
  logic [TABLE_DATA_W-1:0] table_read_data;
  logic [1:0]              table_single_errors;
  logic [1:0]              table_double_errors;

  mcr_table u_table (
    .clk             (spine_clk),
    .rst_n           (core_rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_group    (lookup_group),
    .lookup_bitmap   (lookup_bitmap),
    .ring_prepare    (table_prepare),
    .ring_take       (table_take),
    .ring_write      (table_write),
    .ring_group      (table_group),
    .ring_half       (table_half),
    .ring_low        (table_low),
    .ring_high       (table_high),
    .flip_low        (table_flip_low),
    .flip_high       (table_flip_high),
    .ring_read_valid (table_read_valid),
    .ring_read_data  (table_read_data),
    .busy            (table_busy),
    .single_errors   (table_single_errors),
    .double_errors   (table_double_errors)
  );

  // ----------------------------------------------------------------------
  // Merge and issue
  // ----------------------------------------------------------------------

  logic [LINKS*CLASSES-1:0] status_full;
  logic [PARTS-1:0]         issue_valid;
  logic [1:0]               issue_class [PARTS];
  logic [CODE_W-1:0]        issue_code [PARTS];
  logic [PART_LINKS-1:0]    issue_copy [PARTS];
  logic [PART_LINKS-1:0]    issue_drop [PARTS];

  mcr_merge u_merge (
    .clk           (spine_clk),
    .rst_n         (core_rst_n),
    .stage_valid   (stage_valid),
    .stage_class   (stage_class),
    .stage_code    (stage_code),
    .bitmap        (lookup_bitmap),
    .status_full   (status_full),
    .credit_return (credit_return),
    .busy          (merge_busy),
    .issue_valid   (issue_valid),
    .issue_class   (issue_class),
    .issue_code    (issue_code),
    .issue_copy    (issue_copy),
    .issue_drop    (issue_drop)
  );

  // ----------------------------------------------------------------------
  // Ring node and registers
  // ----------------------------------------------------------------------

  logic                   node_valid;
  logic                   node_write;
  logic [RING_HOP_W-1:0]  node_hop;
  logic [RING_ADDR_W-1:0] node_addr;
  logic [RING_DATA_W-1:0] node_data;
  logic                   node_done;
  logic                   node_error;
  logic                   reg_request;
  logic                   reg_write;
  logic [RING_ADDR_W-1:0] reg_addr;
  logic [RING_DATA_W-1:0] reg_wdata;
  logic                   reg_done;
  logic [RING_DATA_W-1:0] reg_rdata;

  mcr_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (node_ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_write    (ring_in_write),
    .in_hop      (ring_in_hop),
    .in_addr     (ring_in_addr),
    .in_data     (ring_in_data),
    .in_done     (ring_in_done),
    .in_error    (ring_in_error),
    .out_valid   (node_valid),
    .out_write   (node_write),
    .out_hop     (node_hop),
    .out_addr    (node_addr),
    .out_data    (node_data),
    .out_done    (node_done),
    .out_error   (node_error),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_error   (1'b0),
    .reg_rdata   (reg_rdata)
  );

  mcr_top_regs u_regs (
    .clk                 (clk),
    .spine_clk           (spine_clk),
    .rst_n               (core_rst_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .pending             (ring_pending),
    .table_prepare       (table_prepare),
    .table_take          (table_take),
    .table_write         (table_write),
    .table_group         (table_group),
    .table_half          (table_half),
    .table_low           (table_low),
    .table_high          (table_high),
    .table_flip_low      (table_flip_low),
    .table_flip_high     (table_flip_high),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .table_single_errors (table_single_errors),
    .table_double_errors (table_double_errors),
    .code_flip           (code_flip),
    .code_flip_used      (code_flip_used),
    .cell_granted        (lookup_valid)
  );

  // ----------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------

  logic                   ring_valid [PARTS+1];
  logic                   ring_write [PARTS+1];
  logic [RING_HOP_W-1:0]  ring_hop   [PARTS+1];
  logic [RING_ADDR_W-1:0] ring_addr  [PARTS+1];
  logic [RING_DATA_W-1:0] ring_data  [PARTS+1];
  logic                   ring_done  [PARTS+1];
  logic                   ring_error [PARTS+1];

  assign ring_valid[0] = node_valid;
  assign ring_write[0] = node_write;
  assign ring_hop[0]   = node_hop;
  assign ring_addr[0]  = node_addr;
  assign ring_data[0]  = node_data;
  assign ring_done[0]  = node_done;
  assign ring_error[0] = node_error;

  mcr_part u_part0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (part_rst_n[0]),
    .ring_rst_n     (part_ring_rst_n[0]),
    .in_valid       (issue_valid[0]),
    .in_class       (issue_class[0]),
    .in_code        (issue_code[0]),
    .in_copy        (issue_copy[0]),
    .in_drop        (issue_drop[0]),
    .status_full    (status_full[63:0]),
    .copy_valid     (copy_valid[15:0]),
    .copy_ready     (copy_ready[15:0]),
    .copy_desc      (copy_desc[911:0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_write  (ring_write[0]),
    .ring_in_hop    (ring_hop[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_done   (ring_done[0]),
    .ring_in_error  (ring_error[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_write (ring_write[1]),
    .ring_out_hop   (ring_hop[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1]),
    .ring_out_done  (ring_done[1]),
    .ring_out_error (ring_error[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:5]),
    .scan_out       (scan_out[13:5])
  );

  mcr_part u_part1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (part_rst_n[1]),
    .ring_rst_n     (part_ring_rst_n[1]),
    .in_valid       (issue_valid[1]),
    .in_class       (issue_class[1]),
    .in_code        (issue_code[1]),
    .in_copy        (issue_copy[1]),
    .in_drop        (issue_drop[1]),
    .status_full    (status_full[127:64]),
    .copy_valid     (copy_valid[31:16]),
    .copy_ready     (copy_ready[31:16]),
    .copy_desc      (copy_desc[1823:912]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_write  (ring_write[1]),
    .ring_in_hop    (ring_hop[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_done   (ring_done[1]),
    .ring_in_error  (ring_error[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_write (ring_write[2]),
    .ring_out_hop   (ring_hop[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2]),
    .ring_out_done  (ring_done[2]),
    .ring_out_error (ring_error[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[22:14]),
    .scan_out       (scan_out[22:14])
  );

  mcr_part u_part2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (part_rst_n[2]),
    .ring_rst_n     (part_ring_rst_n[2]),
    .in_valid       (issue_valid[2]),
    .in_class       (issue_class[2]),
    .in_code        (issue_code[2]),
    .in_copy        (issue_copy[2]),
    .in_drop        (issue_drop[2]),
    .status_full    (status_full[191:128]),
    .copy_valid     (copy_valid[47:32]),
    .copy_ready     (copy_ready[47:32]),
    .copy_desc      (copy_desc[2735:1824]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_write  (ring_write[2]),
    .ring_in_hop    (ring_hop[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_done   (ring_done[2]),
    .ring_in_error  (ring_error[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_write (ring_write[3]),
    .ring_out_hop   (ring_hop[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3]),
    .ring_out_done  (ring_done[3]),
    .ring_out_error (ring_error[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:23]),
    .scan_out       (scan_out[31:23])
  );

  mcr_part u_part3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (part_rst_n[3]),
    .ring_rst_n     (part_ring_rst_n[3]),
    .in_valid       (issue_valid[3]),
    .in_class       (issue_class[3]),
    .in_code        (issue_code[3]),
    .in_copy        (issue_copy[3]),
    .in_drop        (issue_drop[3]),
    .status_full    (status_full[255:192]),
    .copy_valid     (copy_valid[63:48]),
    .copy_ready     (copy_ready[63:48]),
    .copy_desc      (copy_desc[3647:2736]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_write  (ring_write[3]),
    .ring_in_hop    (ring_hop[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_done   (ring_done[3]),
    .ring_in_error  (ring_error[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_write (ring_write[4]),
    .ring_out_hop   (ring_hop[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4]),
    .ring_out_done  (ring_done[4]),
    .ring_out_error (ring_error[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[40:32]),
    .scan_out       (scan_out[40:32])
  );

  // Return stage
  always_ff @(posedge ring_clk) begin
    if (!ring_out_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
      ring_out_done  <= 1'b0;
      ring_out_error <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[PARTS];
      ring_out_write <= ring_write[PARTS];
      ring_out_hop   <= ring_hop[PARTS];
      ring_out_addr  <= ring_addr[PARTS];
      ring_out_data  <= ring_data[PARTS];
      ring_out_done  <= ring_done[PARTS];
      ring_out_error <= ring_error[PARTS];
    end
  end

  // ----------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------

  // The top's own chains are stitched after placement
  assign scan_out[TOP_CORE_CHAINS:0] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[TOP_CORE_CHAINS:0];

endmodule
