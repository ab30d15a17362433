# ----------------------------------------------------------------------
# gate_shut.sed    Slice clock gate enable stuck at 0 (bad input)
# ----------------------------------------------------------------------
# The functional enable is tied low, so the slice is clocked only in
# shift mode. The proofs must find the copies differ; in the one-clock
# model this shows that the gate's enable reaches the registers.

s/^    \.ENA  (enable),$/    .ENA  (1'b0),/
