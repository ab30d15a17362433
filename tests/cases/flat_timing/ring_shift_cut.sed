# ----------------------------------------------------------------------
# ring_shift_cut.sed    Shift mode with a short and late ring clock
# ----------------------------------------------------------------------

s/^create_clock -name ring_clk -period \$shift_period \[get_ports ring_clk\]$/create_clock -name ring_clk -period 2000 [get_ports ring_clk]\
set_clock_latency -source 600 [get_clocks ring_clk]/
