# ----------------------------------------------------------------------
# gate_blocks_reset.sed    Slice root gate closed in reset
# ----------------------------------------------------------------------

s/assign gate_enable = !slice_rst_n || enqueue/assign gate_enable = enqueue/
