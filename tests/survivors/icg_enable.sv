// ----------------------------------------------------------------------
// icg_enable.sv    Clock gate cell for the one-clock survivor proofs
// ----------------------------------------------------------------------
// The gated clock is the clock ANDed with the enable, with no latch.
// scripts/gate_to_enable.py finds each register clocked by this AND and
// makes it a register on the clock that loads while the enable is high,
// which is what the latched cell gives when the enable settles before
// the clock rises.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
