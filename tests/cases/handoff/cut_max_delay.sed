# ----------------------------------------------------------------------
# cut_max_delay.sed    Latency-free bound from clk to ring_clk at 400 ps
# ----------------------------------------------------------------------

s/^set_max_delay \$core_period -ignore_clock_latency -from \[get_clocks clk\]/set_max_delay 400 -ignore_clock_latency -from [get_clocks clk]/
