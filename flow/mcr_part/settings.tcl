# ----------------------------------------------------------------------
# settings.tcl    Layout settings of the partition mcr_part
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline is sized from the synthesized netlist for 50% utilisation
# of the core, counting standard cells and macros. With PREFETCH_DEPTH 1
# the netlist holds 4,040 um2 of cells and 16 queue macros of 234.1 um2,
# 7,785 um2 in all, so the core must be 15,570 um2. The spine of 180 um
# and the 10 um channels tie the die to W = 2H + 181, and the core lies
# 0.432 um inside the die in x and 0.54 um in y. That gives 290.6 x
# 54.8 um, here on the placement grid (5,382 sites by 203 rows).
set die_width      290.628
set die_height      54.810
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
set queue_y          13.410

# The two macros of a pair stand 0.108 um apart, since their M1 to M3
# obstructions may not abut closer than the metal spacing
set pair_gap          0.108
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
set tie_high        TIEHIx1_ASAP7_75t_L/H
set tie_low         TIELOx1_ASAP7_75t_L/L
set tap_distance    25

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6
set top_layer        M6
set route_adjustment 0.25
set fill_cells       {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density   0.62
set port_buffer     BUFx2_ASAP7_75t_L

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
set macro_clock_pins {wclk rclk}
set macro_gate_master ICGx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set hold_margin     5
