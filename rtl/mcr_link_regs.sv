// ----------------------------------------------------------------------
// mcr_link_regs.sv    Thresholds, counters and registers of a link
// ----------------------------------------------------------------------

module mcr_link_regs
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [4:0]             occupancy [CLASSES],
  output logic [CLASSES-1:0]     full,

  input  logic                   drop,
  input  logic [1:0]             drop_class,
  input  logic                   single_event,
  input  logic                   double_event,

  input  logic                   reg_select,
  input  logic                   reg_write,
  input  logic [3:0]             reg_offset,
  input  logic [RING_DATA_W-1:0] reg_wdata,
  output logic [RING_DATA_W-1:0] reg_rdata
);

  // ====================================================================
  // Register offsets
  // ====================================================================

  localparam logic [3:0] OFFSET_THRESH    = 4'h0;
  localparam logic [3:0] OFFSET_OCCUPANCY = 4'h1;
  localparam logic [3:0] OFFSET_DROP2     = 4'h2;
  localparam logic [3:0] OFFSET_DROP3     = 4'h3;
  localparam logic [3:0] OFFSET_ECC_SEC   = 4'h4;
  localparam logic [3:0] OFFSET_ECC_DED   = 4'h5;

  function automatic logic [3:0] clamp(input logic [4:0] value);
    if (value < 5'(THRESH_MIN))
      return 4'(THRESH_MIN);
    else if (value > 5'(THRESH_MAX))
      return 4'(THRESH_MAX);
    else
      return value[3:0];
  endfunction

  function automatic logic [15:0] count(input logic [15:0] value, input logic step, input logic clear);
    if (clear)
      return '0;
    else if (step && value != 16'hffff)
      return value + 16'd1;
    else
      return value;
  endfunction

  logic write_strobe;

  assign write_strobe = reg_select && reg_write;

  // ====================================================================
  // Thresholds and full bits
  // ====================================================================

  logic [3:0] threshold [CLASSES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (!rst_n)
        threshold[c] <= 4'(THRESH_RESET);
      else if (write_strobe && reg_offset == OFFSET_THRESH)
        threshold[c] <= clamp(reg_wdata[8*c +: 5]);
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      full[c] = occupancy[c] >= {1'b0, threshold[c]};
  end

  // ====================================================================
  // Saturating counters
  // ====================================================================

  logic [15:0] drop2_count;
  logic [15:0] drop3_count;
  logic [15:0] sec_count;
  logic [15:0] ded_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop2_count <= '0;
      drop3_count <= '0;
      sec_count   <= '0;
      ded_count   <= '0;
    end else begin
      drop2_count <= count(drop2_count, drop && drop_class == 2'd2, write_strobe && reg_offset == OFFSET_DROP2);
      drop3_count <= count(drop3_count, drop && drop_class == 2'd3, write_strobe && reg_offset == OFFSET_DROP3);
      sec_count   <= count(sec_count, single_event, write_strobe && reg_offset == OFFSET_ECC_SEC);
      ded_count   <= count(ded_count, double_event, write_strobe && reg_offset == OFFSET_ECC_DED);
    end
  end

  // ====================================================================
  // Read word
  // ====================================================================

  always_comb begin
    reg_rdata = '0;
    case (reg_offset)
      OFFSET_THRESH: begin
        for (int c = 0; c < CLASSES; c++)
          reg_rdata[8*c +: 5] = {1'b0, threshold[c]};
      end
      OFFSET_OCCUPANCY: begin
        for (int c = 0; c < CLASSES; c++)
          reg_rdata[8*c +: 5] = occupancy[c];
      end
      OFFSET_DROP2:   reg_rdata[15:0] = drop2_count;
      OFFSET_DROP3:   reg_rdata[15:0] = drop3_count;
      OFFSET_ECC_SEC: reg_rdata[15:0] = sec_count;
      OFFSET_ECC_DED: reg_rdata[15:0] = ded_count;
      default: ;
    endcase
  end

endmodule
