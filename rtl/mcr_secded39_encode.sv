// ----------------------------------------------------------------------
// mcr_secded39_encode.sv    (39,32) SEC-DED encoder
// ----------------------------------------------------------------------

module mcr_secded39_encode (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Positions 1 to 38 with data placed and checks still zero
  logic [38:0] placed;

  always_comb begin
    placed = '0;
    for (int pos = 3; pos < 39; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        placed[pos] = data[pos - 1 - $clog2(pos + 1)];
      end
    end
  end

  // Check bits and overall parity
  always_comb begin
    code = placed;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int pos = 3; pos < 39; pos++) begin
        if (((pos >> bit_index) & 1) == 1) begin
          code[1 << bit_index] = code[1 << bit_index] ^ placed[pos];
        end
      end
    end
    code[0] = ^code[38:1];
  end

endmodule
