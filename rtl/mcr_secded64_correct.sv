// ----------------------------------------------------------------------
// mcr_secded64_correct.sv    (64,57) SEC-DED correction
// ----------------------------------------------------------------------

module mcr_secded64_correct (
  input  logic [63:0] code,
  input  logic [6:0]  syndrome,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  assign single_error = syndrome[6];
  assign double_error = !syndrome[6] && (syndrome[5:0] != 6'd0);

  // Flip the named position, then gather the data bits
  always_comb begin
    int d;
    d = 0;
    data = '0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[d] = code[p] ^ (syndrome[6] && (syndrome[5:0] == 6'(p)));
        d++;
      end
    end
  end

endmodule
