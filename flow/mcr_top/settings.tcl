# ----------------------------------------------------------------------
# settings.tcl    Settings of the top-level layout
# ----------------------------------------------------------------------

set repo     [file normalize [file join [file dirname [info script]] .. ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$repo/build/mcr_top"}]
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
set sdc_func  $repo/constraints/mcr_top_func.sdc
set sdc_shift $repo/constraints/mcr_top_shift.sdc

# Partition abstract, one Liberty view a corner
set part_lef  $::env(PART_LEF)
set part_libs [dict create \
  slow $::env(PART_LIB_SLOW) \
  fast $::env(PART_LIB_FAST)]

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set table_lef $platform/lef/fakeram7_2048x39.lef
set table_lib $platform/lib/NLDM/fakeram7_2048x39.lib

set corner_tags {slow SS fast FF}
set mcr_part_links 16
set flavours    {LVT SLVT RVT}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Sizes in um. The die follows from the partition's outline, so that a
# new abstract moves everything with it.
set channel      10.0
set edge_strip    4.0
set side_margin   2.16
set spine_height 180.0
set row_height    0.27
# Rows and the grid stay this far from the edges that carry copy ports.
# The M5 pad of a via stack on the second rail came 0.043 um from the
# pins' ends, where the kit asks 0.072 um (271 router violations).
set port_keepout  0.54
set site_width    0.054

# Partitions go on a 0.432 um grid (8 sites, 9 M5 tracks), which keeps
# their pins on the top's M5 tracks
set part_grid     0.432

# Table macros at the spine centre: each half's two banks face one
# decode channel, and the merge sits between the two halves. The merge
# region is kept short, because the hold decision gathers the status of
# both rows and sends its result back to all of them in one cycle.
set decode_channel 14.0
set merge_width    44.0
set merge_height   72.0
# Rows stop this far from every macro and partition
set macro_halo      1.0

# ----------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M2-M7
set trunk_layers  M6-M7
set pin_layer_ns  M5
set pin_layer_we  M4

set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
# Fill cells of every flavour, since each needs its own implant
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port scan_en
set core_clock_port  clk
set ring_clock_port  ring_clk
set core_chains      4
set ring_chain       4
set sync_first_stage {*stage1*}
set scan_port_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Clock trunk and tree
# ----------------------------------------------------------------------

set trunk_buffer     BUFx12f_ASAP7_75t_L
set delay_buffer     BUFx4_ASAP7_75t_L
set delay_step        15
set cts_buffers      {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set max_skew          30

# Internal insertion of a partition, from its clk pin to the mean of its
# registers at the slow corner, as its routed layout reports it. The
# top's registers are clocked this much after the partitions' clk pins,
# plus a lead that the copy ports can be given. The lead trades slack
# between copy_ready and the copy outputs.
set part_insertion   218
set copy_lead          0
set table_lead        40

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------

set place_density   0.55
set hold_margin     10
# On routed wires only true hold misses are mended, since a margin there
# pads thousands of scan paths that pass by a few ps
set route_hold_margin 0
set setup_margin     0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves free
set route_adjustment {M2 0.50 M3 0.40 M4 0.30 M5 0.30 M6 0.20 M7 0.20}
