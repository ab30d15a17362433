# ----------------------------------------------------------------------
# open_slice.sed    Macro pins and gate enable out of the slice
# ----------------------------------------------------------------------

/^  input  logic                   clk,$/a\
  input  logic [63:0]            macro_word,\
  output logic [77:0]            macro_pins,\
  output logic                   slice_gate_enable,
s/^  mcr_queue_ram u_queue (/  proof_queue u_queue (\
    .word       (macro_word),\
    .pins       (macro_pins),/
/^  assign gate_enable = /i\
  assign slice_gate_enable = gate_enable;
