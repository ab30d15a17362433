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

  localparam logic [31:0] PART_REVISION = 32'h4d50_0001;
  localparam int          GROUPS_OF_4   = PART_LINKS / 4;

  // ====================================================================
  // Local reset
  // ====================================================================

  logic part_rst_n;

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // ====================================================================
  // Partition input (E5)
  // ====================================================================

  logic                  issue_valid;
  logic [1:0]            issue_class;
  logic [CODE_W-1:0]     issue_code;
  logic [PART_LINKS-1:0] issue_copy;
  logic [PART_LINKS-1:0] issue_drop;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      issue_valid <= 1'b0;
      issue_copy  <= '0;
      issue_drop  <= '0;
    end else begin
      issue_valid <= in_valid;
      issue_copy  <= in_copy;
      issue_drop  <= in_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      issue_class <= in_class;
      issue_code  <= in_code;
    end
  end

  // Enqueue and drop masks
  logic [PART_LINKS-1:0] enqueue_mask;
  logic [PART_LINKS-1:0] drop_mask;

  assign enqueue_mask = issue_copy & {PART_LINKS{issue_valid}};
  assign drop_mask    = issue_drop & {PART_LINKS{issue_valid}};

  // ====================================================================
  // Write data per group of four links (E6)
  // ====================================================================

  logic [CODE_W-1:0] group_code [GROUPS_OF_4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS_OF_4; g++) begin
      if (enqueue_mask[4*g +: 4] != '0)
        group_code[g] <= issue_code;
    end
  end

  // ====================================================================
  // Ring node and register access
  // ====================================================================

  logic                   reg_request;
  logic                   reg_write;
  logic [RING_ADDR_W-1:0] reg_addr;
  logic [RING_DATA_W-1:0] reg_wdata;
  logic                   reg_done;
  logic [RING_DATA_W-1:0] reg_rdata;

  mcr_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_write    (ring_in_write),
    .in_hop      (ring_in_hop),
    .in_addr     (ring_in_addr),
    .in_data     (ring_in_data),
    .in_done     (ring_in_done),
    .in_error    (ring_in_error),
    .out_valid   (ring_out_valid),
    .out_write   (ring_out_write),
    .out_hop     (ring_out_hop),
    .out_addr    (ring_out_addr),
    .out_data    (ring_out_data),
    .out_done    (ring_out_done),
    .out_error   (ring_out_error),
    .clk         (clk),
    .rst_n       (part_rst_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_error   (1'b0),
    .reg_rdata   (reg_rdata)
  );

  // Link select stage, registered so that the read mux over the
  // slices has a whole cycle
  logic                  access_valid;
  logic                  access_revision;
  logic [PART_LINKS-1:0] access_select;
  logic [3:0]            access_offset;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      access_valid    <= 1'b0;
      access_revision <= 1'b0;
      access_select   <= '0;
      access_offset   <= '0;
    end else begin
      access_valid    <= reg_request;
      access_revision <= reg_request && reg_addr == 16'h0100;
      for (int i = 0; i < PART_LINKS; i++)
        access_select[i] <= reg_request && reg_addr[15:8] == 8'h00 && reg_addr[7:4] == 4'(i);
      if (reg_request)
        access_offset <= reg_addr[3:0];
    end
  end

  // Read mux
  logic [RING_DATA_W-1:0] slice_rdata [PART_LINKS];
  logic [RING_DATA_W-1:0] read_word;

  always_comb begin
    read_word = access_revision ? PART_REVISION : '0;
    for (int i = 0; i < PART_LINKS; i++)
      read_word = read_word | (slice_rdata[i] & {RING_DATA_W{access_select[i]}});
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      reg_done  <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= access_valid;
      if (access_valid)
        reg_rdata <= read_word;
    end
  end

  // ====================================================================
  // Link slices
  // ====================================================================

  logic [PART_LINKS*CLASSES-1:0] slice_full;

  for (genvar i = 0; i < PART_LINKS; i++) begin : g_link
    mcr_link_slice u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .enqueue     (enqueue_mask[i]),
      .drop        (drop_mask[i]),
      .issue_class (issue_class),
      .write_data  (group_code[i/4]),
      .full        (slice_full[CLASSES*i +: CLASSES]),
      .copy_valid  (copy_valid[i]),
      .copy_ready  (copy_ready[i]),
      .copy_desc   (copy_desc[DESC_W*i +: DESC_W]),
      .reg_select  (access_select[i]),
      .reg_write   (reg_write),
      .reg_offset  (access_offset),
      .reg_wdata   (reg_wdata),
      .reg_rdata   (slice_rdata[i])
    );
  end

  // ====================================================================
  // Status
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!part_rst_n)
      status_full <= '0;
    else
      status_full <= slice_full;
  end

  // ====================================================================
  // Scan
  // ====================================================================

  // Chains are stitched in the layout
  assign scan_out = '0;

  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};

endmodule
