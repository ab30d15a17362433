// ----------------------------------------------------------------------
// mcr_ingress.sv    Ingress skid buffer with registered ready
// ----------------------------------------------------------------------

module mcr_ingress
  import mcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [DESC_W-1:0] in_desc,

  output logic              head_valid,
  output logic [DESC_W-1:0] head_desc,
  input  logic              head_pop
);

  logic              second_valid;
  logic [DESC_W-1:0] second_desc;
  logic              push;
  logic              shifted_valid;
  logic              head_valid_next;
  logic              second_valid_next;

  assign push = in_valid && in_ready;

  // Occupancy after the pop, then the push
  assign shifted_valid     = head_pop ? second_valid : head_valid;
  assign head_valid_next   = shifted_valid || push;
  assign second_valid_next = (head_pop ? 1'b0 : second_valid) || (push && shifted_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready     <= !second_valid_next;
    end
  end

  // Entries. A free slot takes the input every cycle, so the late valid
  // stays off the 57-bit select and only the valid bits depend on it.
  always_ff @(posedge clk) begin
    if (head_pop && second_valid) begin
      head_desc <= second_desc;
    end else if (!shifted_valid) begin
      head_desc <= in_desc;
    end
    if (head_pop || !second_valid) begin
      second_desc <= in_desc;
    end
  end

endmodule
