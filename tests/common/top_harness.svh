// ----------------------------------------------------------------------
// top_harness.svh    mcr_top instance, clocks and ring access
// ----------------------------------------------------------------------

  // ====================================================================
  // Ports
  // ====================================================================

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    ring_rst_n = 1'b1;

  logic                    ing0_valid = 1'b0;
  logic                    ing0_ready;
  logic [DESC_W-1:0]       ing0_desc = '0;
  logic                    ing1_valid = 1'b0;
  logic                    ing1_ready;
  logic [DESC_W-1:0]       ing1_desc = '0;

  logic [LINKS-1:0]        copy_valid;
  logic [LINKS-1:0]        copy_ready = '1;
  logic [LINKS*DESC_W-1:0] copy_desc;

  logic                    ring_in_valid = 1'b0;
  logic                    ring_in_write = 1'b0;
  logic [RING_HOP_W-1:0]   ring_in_hop = '0;
  logic [RING_ADDR_W-1:0]  ring_in_addr = '0;
  logic [RING_DATA_W-1:0]  ring_in_data = '0;
  logic                    ring_out_valid;
  logic                    ring_out_write;
  logic [RING_HOP_W-1:0]   ring_out_hop;
  logic [RING_ADDR_W-1:0]  ring_out_addr;
  logic [RING_DATA_W-1:0]  ring_out_data;
  logic                    ring_out_done;
  logic                    ring_out_error;

  logic [SCAN_CHAINS-1:0]  scan_out;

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
    .ring_in_done   (1'b0),
    .ring_in_error  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  localparam realtime CLK_PERIOD  = 0.943ns;
  localparam realtime RING_PERIOD = 10ns;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The ring clock starts at an odd phase to the core clock
  initial begin
    #0.31ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ====================================================================
  // Ring access
  // ====================================================================

  int ring_errors = 0;

  task automatic ring_access(input bit write, input logic [RING_HOP_W-1:0] hop,
                             input logic [RING_ADDR_W-1:0] addr, input logic [RING_DATA_W-1:0] data,
                             output logic [RING_DATA_W-1:0] read_data);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_hop   = hop;
    ring_in_addr  = addr;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 64) begin
      @(negedge ring_clk);
      waited++;
    end
    read_data = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_done !== 1'b1 || ring_out_error !== 1'b0) begin
      $display("ERROR: ring access hop %0d address 0x%04h not answered cleanly (valid %b done %b error %b)",
               hop, addr, ring_out_valid, ring_out_done, ring_out_error);
      ring_errors++;
    end
  endtask

  // Both halves of one group, half 1 last so that both are written together
  task automatic write_group(input logic [GROUP_W-1:0] group, input logic [LINKS-1:0] bitmap);
    logic [RING_DATA_W-1:0] unused;

    ring_access(1'b1, 3'd0, {3'b000, group, 1'b0}, bitmap[31:0], unused);
    ring_access(1'b1, 3'd0, {3'b000, group, 1'b1}, bitmap[63:32], unused);
  endtask

  function automatic logic [DESC_W-1:0] make_desc(input logic [GROUP_W-1:0] group, input logic [1:0] class_id,
                                                  input logic [DESC_W-15:0] payload);
    return {payload, class_id, group};
  endfunction
