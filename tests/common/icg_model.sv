// ----------------------------------------------------------------------
// icg_model.sv    Behavioural clock gate for the own checks
// ----------------------------------------------------------------------

// Stands in for the kit cell, whose model is given only in RVT. The
// latch is open while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
