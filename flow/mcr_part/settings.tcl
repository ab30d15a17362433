# ----------------------------------------------------------------------
# settings.tcl    Layout settings of the partition mcr_part
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The partition holds 16 queue macros (16 x 234.1 um2) and about 25,000
# cells of 0.15 um2, which fill 15,000 um2 to 50%. With the spine of
# 180 um and 10 um channels, the die of 2:1 gives W = 2H + 181, so
# W x H = 15,000 gives 286 x 52.6 um. The sizes below are that outline on
# the placement grid of 0.054 x 0.27 um (5,300 sites by 195 rows).
set die_width      286.200
set die_height      52.650
set core_margin_x    0.432
set core_margin_y    0.540

set site           asap7sc7p5t
set utilisation_max  0.55

# ----------------------------------------------------------------------
# Link slices and queue macros
# ----------------------------------------------------------------------

set slices          16
set queue_master    fakeregfile_64x64
set queue_pattern   {*u_queue*u_macro}

# Each pair of slices places its two macros back to back at the pair's
# centre, pins facing out into each slice's own logic, and flipped in y
# so that the read data pins lie towards the outer edge
set queue_orient_even MX
set queue_orient_odd  R180
set queue_y          12.420
set macro_halo        1.080

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer        M5
set pin_width        0.024
set pin_depth        0.240
set pin_pitch        0.288

# ----------------------------------------------------------------------
# Taps and rows
# ----------------------------------------------------------------------

set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers   M2-M6
set clock_layers    M4-M6
set top_layer       M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density   0.62
set port_buffer     BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port  scan_en
set core_chains       8
set core_clock_port   clk
set ring_chain        8
set ring_clock_port   ring_clk
set sync_first_stage  {*stage1*}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew    30
set insertion_max   250
