// ----------------------------------------------------------------------
// proof_queue.sv    Queue macro with a free read word
// ----------------------------------------------------------------------

// Each read returns the word given on its own input, so the proof covers
// every content of the macro. The read port keeps its word between reads,
// as the macro does, and the pins come out for comparison.
module proof_queue (
  input  logic        clk,
  input  logic [63:0] word,
  output logic [77:0] pins,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  always_ff @(posedge clk) begin
    if (read)
      read_data <= word;
  end

  assign pins = {write, write ? write_addr : 6'd0, write ? write_data : 64'd0,
                 read, read ? read_addr : 6'd0};

endmodule
