// ----------------------------------------------------------------------
// mcr_top_regs.sv    Top-level ring registers and table access
// ----------------------------------------------------------------------

module mcr_top_regs
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    spine_clk,
  input  logic                    rst_n,

  input  logic                    reg_request,
  input  logic                    reg_write,
  input  logic [RING_ADDR_W-1:0]  reg_addr,
  input  logic [RING_DATA_W-1:0]  reg_wdata,
  output logic                    reg_done,
  output logic [RING_DATA_W-1:0]  reg_rdata,
  output logic                    pending,

  output logic                    table_prepare,
  output logic                    table_take,
  output logic                    table_write,
  output logic [GROUP_W-1:0]      table_group,
  output logic                    table_half,
  output logic [TABLE_DATA_W-1:0] table_low,
  output logic [TABLE_DATA_W-1:0] table_high,
  output logic [TABLE_DATA_W-1:0] table_flip_low,
  output logic [TABLE_DATA_W-1:0] table_flip_high,
  input  logic                    table_read_valid,
  input  logic [TABLE_DATA_W-1:0] table_read_data,
  input  logic [1:0]              table_single_errors,
  input  logic [1:0]              table_double_errors,

  output logic [CODE_W-1:0]       code_flip,
  input  logic                    code_flip_used,
  input  logic                    cell_granted
);

  localparam logic [RING_ADDR_W-1:0] ADDR_REVISION  = 16'h2000;
  localparam logic [RING_ADDR_W-1:0] ADDR_CELLS     = 16'h2001;
  localparam logic [RING_ADDR_W-1:0] ADDR_TBL_SEC   = 16'h2002;
  localparam logic [RING_ADDR_W-1:0] ADDR_TBL_DED   = 16'h2003;
  localparam logic [RING_ADDR_W-1:0] ADDR_TBL_FLIP0 = 16'h2004;
  localparam logic [RING_ADDR_W-1:0] ADDR_TBL_FLIP1 = 16'h2005;
  localparam logic [RING_ADDR_W-1:0] ADDR_CW_FLIP0  = 16'h2006;
  localparam logic [RING_ADDR_W-1:0] ADDR_CW_FLIP1  = 16'h2007;

  logic                    table_access;
  logic                    needs_port;
  logic                    armed;
  logic                    finish;
  logic                    register_write;
  logic [RING_DATA_W-1:0]  register_data;

  logic [31:0]             cells;
  logic [15:0]             single_count;
  logic [15:0]             double_count;
  logic [TABLE_DATA_W-1:0] staged_low;
  logic [TABLE_DATA_W-1:0] flip_low;
  logic [TABLE_DATA_W-1:0] flip_high;
  logic [CODE_W-1:0]       flip_code;
  logic [16:0]             single_sum;
  logic [16:0]             double_sum;

  // Access decode
  assign table_access  = reg_addr[15:13] == 3'b000;
  assign needs_port    = table_access && (!reg_write || reg_addr[0]);
  assign table_prepare = pending && !armed;
  assign finish        = (table_prepare && !needs_port) || (table_take && reg_write) || (pending && !reg_write && table_read_valid);

  assign table_write     = reg_write;
  assign table_group     = reg_addr[12:1];
  assign table_half      = reg_addr[0];
  assign table_low       = staged_low;
  assign table_high      = reg_wdata;
  assign table_flip_low  = flip_low;
  assign table_flip_high = flip_high;

  // Handshake with the ring node, on the free-running clock. The table
  // port is taken in the second cycle of an access, from a register, so
  // the write words are encoded and the address decoded a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      armed      <= 1'b0;
      table_take <= 1'b0;
      reg_done   <= 1'b0;
    end else begin
      reg_done   <= finish;
      table_take <= table_prepare && needs_port;
      if (reg_request) begin
        pending <= 1'b1;
      end else if (finish) begin
        pending <= 1'b0;
      end
      if (finish) begin
        armed <= 1'b0;
      end else if (table_prepare) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      reg_rdata <= reg_write ? '0 : (table_access ? table_read_data : register_data);
    end
  end

  // Register read
  always_comb begin
    case (reg_addr)
      ADDR_REVISION:  register_data = REVISION;
      ADDR_CELLS:     register_data = cells;
      ADDR_TBL_SEC:   register_data = {16'h0000, single_count};
      ADDR_TBL_DED:   register_data = {16'h0000, double_count};
      ADDR_TBL_FLIP0: register_data = flip_low;
      ADDR_TBL_FLIP1: register_data = flip_high;
      ADDR_CW_FLIP0:  register_data = flip_code[31:0];
      ADDR_CW_FLIP1:  register_data = flip_code[63:32];
      default:        register_data = '0;
    endcase
  end

  // Registers and counters, on the spine clock
  assign register_write = table_prepare && reg_write && !needs_port;
  assign single_sum     = {1'b0, single_count} + 17'(table_single_errors[0]) + 17'(table_single_errors[1]);
  assign double_sum     = {1'b0, double_count} + 17'(table_double_errors[0]) + 17'(table_double_errors[1]);

  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      cells        <= '0;
      single_count <= '0;
      double_count <= '0;
      staged_low   <= '0;
      flip_low     <= '0;
      flip_high    <= '0;
      flip_code    <= '0;
    end else begin
      if (register_write && (reg_addr == ADDR_CELLS)) begin
        cells <= '0;
      end else if (cell_granted) begin
        cells <= cells + 32'd1;
      end

      if (register_write && (reg_addr == ADDR_TBL_SEC)) begin
        single_count <= '0;
      end else if (single_sum[16]) begin
        single_count <= 16'hffff;
      end else begin
        single_count <= single_sum[15:0];
      end

      if (register_write && (reg_addr == ADDR_TBL_DED)) begin
        double_count <= '0;
      end else if (double_sum[16]) begin
        double_count <= 16'hffff;
      end else begin
        double_count <= double_sum[15:0];
      end

      if (register_write && table_access) begin
        staged_low <= reg_wdata;
      end

      if (register_write && (reg_addr == ADDR_TBL_FLIP0)) begin
        flip_low <= reg_wdata;
      end else if (table_take && reg_write) begin
        flip_low <= '0;
      end

      if (register_write && (reg_addr == ADDR_TBL_FLIP1)) begin
        flip_high <= reg_wdata;
      end else if (table_take && reg_write) begin
        flip_high <= '0;
      end

      if (register_write && (reg_addr == ADDR_CW_FLIP0)) begin
        flip_code[31:0] <= reg_wdata;
      end else if (code_flip_used) begin
        flip_code[31:0] <= '0;
      end

      if (register_write && (reg_addr == ADDR_CW_FLIP1)) begin
        flip_code[63:32] <= reg_wdata;
      end else if (code_flip_used) begin
        flip_code[63:32] <= '0;
      end
    end
  end

  assign code_flip = flip_code;

endmodule
