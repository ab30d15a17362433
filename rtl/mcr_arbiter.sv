// ----------------------------------------------------------------------
// mcr_arbiter.sv    Round-robin grant and descriptor encoding
// ----------------------------------------------------------------------

module mcr_arbiter
  import mcr_pkg::*;
#(
  parameter int CREDITS = 5
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                feed0_valid,
  input  logic [DESC_W-1:0]   feed0_desc,
  output logic                feed0_pop,
  input  logic                feed1_valid,
  input  logic [DESC_W-1:0]   feed1_desc,
  output logic                feed1_pop,

  input  logic                table_take,
  input  logic                credit_return,
  input  logic [CODE_W-1:0]   code_flip,
  output logic                code_flip_used,

  output logic                lookup_valid,
  output logic [GROUP_W-1:0]  lookup_group,

  output logic                stage_valid,
  output logic [1:0]          stage_class,
  output logic [CODE_W-1:0]   stage_code
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic                last_feed;
  logic                grant;
  logic                pick_feed1;
  logic [DESC_W-1:0]   granted_desc;
  logic [1:0]          stage_class_next;
  logic                unused_payload;
  logic [CODE_W-1:0]   feed0_code;
  logic [CODE_W-1:0]   feed1_code;
  logic [CODE_W-1:0]   granted_code;

  // Grant
  assign pick_feed1   = feed1_valid && (!feed0_valid || !last_feed);
  assign grant        = !table_take && (credits != '0) && (feed0_valid || feed1_valid);
  assign feed0_pop    = grant && !pick_feed1;
  assign feed1_pop    = grant && pick_feed1;
  assign granted_desc = pick_feed1 ? feed1_desc : feed0_desc;

  assign lookup_valid   = grant;
  assign lookup_group   = granted_desc[GROUP_LSB +: GROUP_W];
  assign stage_class_next = granted_desc[CLASS_LSB +: 2];
  assign code_flip_used = grant;
  assign unused_payload = ^granted_desc[DESC_W-1:CLASS_LSB+2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_W'(CREDITS);
      last_feed <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(grant) + CREDIT_W'(credit_return);
      if (grant) begin
        last_feed <= pick_feed1;
      end
    end
  end

  // Each feed's head is encoded ahead of the grant, so the grant select
  // and the parity trees run side by side
  mcr_secded64_encode u_encode0 (
    .data (feed0_desc),
    .code (feed0_code)
  );

  mcr_secded64_encode u_encode1 (
    .data (feed1_desc),
    .code (feed1_code)
  );

  assign granted_code = pick_feed1 ? feed1_code : feed0_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      stage_class <= stage_class_next;
      stage_code  <= granted_code ^ code_flip;
    end
  end

endmodule
