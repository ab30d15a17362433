// ----------------------------------------------------------------------
// mcr_secded64_syndrome.sv    (64,57) SEC-DED syndrome
// ----------------------------------------------------------------------

module mcr_secded64_syndrome (
  input  logic [63:0] code,
  output logic [6:0]  syndrome
);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic parity;
      parity = 1'b0;
      for (int p = 1; p < 64; p++) begin
        if (((p >> k) & 1) == 1)
          parity = parity ^ code[p];
      end
      syndrome[k] = parity;
    end
    syndrome[6] = ^code;
  end

endmodule
