// ----------------------------------------------------------------------
// mcr_secded39_decode.sv    (39,32) SEC-DED check and correction
// ----------------------------------------------------------------------

module mcr_secded39_decode (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        single_error,
  output logic        double_error
);

  logic [5:0]  syndrome;
  logic        parity_error;
  logic [38:0] corrected;

  // Syndrome
  always_comb begin
    syndrome = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int pos = 1; pos < 39; pos++) begin
        if (((pos >> bit_index) & 1) == 1) begin
          syndrome[bit_index] = syndrome[bit_index] ^ code[pos];
        end
      end
    end
  end

  assign parity_error = ^code;

  // A syndrome above 38 names no bit, so it is reported as uncorrectable
  assign single_error = parity_error && (syndrome < 6'd39);
  assign double_error = (!parity_error && (syndrome != 6'd0)) || (parity_error && (syndrome > 6'd38));

  // Correction
  always_comb begin
    for (int pos = 0; pos < 39; pos++) begin
      corrected[pos] = code[pos] ^ (single_error && (syndrome == 6'(pos)));
    end
  end

  always_comb begin
    data = '0;
    for (int pos = 3; pos < 39; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        data[pos - 1 - $clog2(pos + 1)] = corrected[pos];
      end
    end
  end

endmodule
