// ----------------------------------------------------------------------
// mcr_table.sv    Group table with SEC-DED per half
// ----------------------------------------------------------------------

module mcr_table
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    lookup_valid,
  input  logic [GROUP_W-1:0]      lookup_group,
  output logic [LINKS-1:0]        lookup_bitmap,

  input  logic                    ring_prepare,
  input  logic                    ring_take,
  input  logic                    ring_write,
  input  logic [GROUP_W-1:0]      ring_group,
  input  logic                    ring_half,
  input  logic [TABLE_DATA_W-1:0] ring_low,
  input  logic [TABLE_DATA_W-1:0] ring_high,
  input  logic [TABLE_DATA_W-1:0] flip_low,
  input  logic [TABLE_DATA_W-1:0] flip_high,
  output logic                    ring_read_valid,
  output logic [TABLE_DATA_W-1:0] ring_read_data,

  output logic                    busy,
  output logic [1:0]              single_errors,
  output logic [1:0]              double_errors
);

  logic [GROUP_W-1:0]      address;
  logic                    read_request;
  logic [3:0]              macro_enable;
  logic [TABLE_WORD_W-1:0] write_code [2];
  logic [TABLE_WORD_W-1:0] flip_code [2];
  logic [TABLE_WORD_W-1:0] staged_code [2];
  logic [TABLE_WORD_W-1:0] macro_data [4];

  logic                    read_valid;
  logic                    read_ring;
  logic                    read_half;
  logic                    read_bank;
  logic                    raw_valid;
  logic                    raw_ring;
  logic                    raw_half;
  logic [TABLE_WORD_W-1:0] raw_word [2];

  logic [TABLE_DATA_W-1:0] half_data [2];
  logic [1:0]              half_single;
  logic [1:0]              half_double;
  logic [TABLE_DATA_W-1:0] half_bitmap [2];
  logic                    result_valid;

  // Port select, ring first
  assign address      = ring_take ? ring_group : lookup_group;
  assign read_request = ring_take ? !ring_write : lookup_valid;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_enable[macro] = (ring_take || lookup_valid) && (address[GROUP_W-1] == macro[1]);
    end
  end

  // Write words with the test flips on the data positions
  mcr_secded39_encode u_encode_low (
    .data (ring_low),
    .code (write_code[0])
  );

  mcr_secded39_encode u_encode_high (
    .data (ring_high),
    .code (write_code[1])
  );

  always_comb begin
    flip_code[0] = '0;
    flip_code[1] = '0;
    for (int pos = 3; pos < TABLE_WORD_W; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        flip_code[0][pos] = flip_low[pos - 1 - $clog2(pos + 1)];
        flip_code[1][pos] = flip_high[pos - 1 - $clog2(pos + 1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_prepare) begin
      staged_code[0] <= write_code[0] ^ flip_code[0];
      staged_code[1] <= write_code[1] ^ flip_code[1];
    end
  end

  // Macros, bank = group[11], one a half
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    mcr_table_ram u_ram (
      .clk        (clk),
      .enable     (macro_enable[macro]),
      .write      (ring_take && ring_write),
      .addr       (address[GROUP_W-2:0]),
      .write_data (staged_code[macro % 2]),
      .read_data  (macro_data[macro])
    );
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ring  <= 1'b0;
      raw_valid  <= 1'b0;
      raw_ring   <= 1'b0;
    end else begin
      read_valid <= read_request;
      read_ring  <= ring_take && !ring_write;
      raw_valid  <= read_valid;
      raw_ring   <= read_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank <= address[GROUP_W-1];
      read_half <= ring_half;
    end
  end

  // Raw word, registered before the decode
  always_ff @(posedge clk) begin
    if (read_valid) begin
      raw_word[0] <= read_bank ? macro_data[2] : macro_data[0];
      raw_word[1] <= read_bank ? macro_data[3] : macro_data[1];
      raw_half    <= read_half;
    end
  end

  // Decode, a double error reads as no copy
  for (genvar half = 0; half < 2; half++) begin : g_decode
    mcr_secded39_decode u_decode (
      .code         (raw_word[half]),
      .data         (half_data[half]),
      .single_error (half_single[half]),
      .double_error (half_double[half])
    );

    assign half_bitmap[half] = half_double[half] ? '0 : half_data[half];
  end

  assign lookup_bitmap = {half_bitmap[1], half_bitmap[0]};

  // Ring result and error flags a cycle after the decode, off the merge path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      ring_read_valid <= 1'b0;
      single_errors   <= 2'b00;
      double_errors   <= 2'b00;
    end else begin
      result_valid    <= raw_valid;
      ring_read_valid <= raw_ring;
      single_errors   <= raw_valid ? half_single : 2'b00;
      double_errors   <= raw_valid ? half_double : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_ring) begin
      ring_read_data <= raw_half ? half_bitmap[1] : half_bitmap[0];
    end
  end

  assign busy = read_valid || raw_valid || result_valid;

endmodule
