// ----------------------------------------------------------------------
// mcr_secded64_encode.sv    (64,57) SEC-DED encoder
// ----------------------------------------------------------------------

module mcr_secded64_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  logic [63:0] placed;

  // Data bits into the non-power-of-two positions
  always_comb begin
    int d;
    d = 0;
    placed = '0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        placed[p] = data[d];
        d++;
      end
    end
  end

  // Check bits, then overall parity
  always_comb begin
    code = placed;
    for (int k = 0; k < 6; k++) begin
      logic parity;
      parity = 1'b0;
      for (int p = 1; p < 64; p++) begin
        if (((p >> k) & 1) == 1)
          parity = parity ^ placed[p];
      end
      code[1 << k] = parity;
    end
    code[0] = ^code[63:1];
  end

endmodule
