# ----------------------------------------------------------------------
# idle_power.tcl    Block power of one activity window
# ----------------------------------------------------------------------

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

foreach name {POWER_LIBS POWER_DESIGN POWER_NETLISTS POWER_SPEF POWER_PARTITIONS POWER_PART_SPEF
              POWER_SDC POWER_VCD POWER_SCOPE POWER_REPORT POWER_INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(POWER_DESIGN)]} {
  stop "link_design $::env(POWER_DESIGN) failed"
}

# ----------------------------------------------------------------------
# Parasitics, each partition's under its instance
# ----------------------------------------------------------------------

read_spef $::env(POWER_SPEF)
foreach instance $::env(POWER_PARTITIONS) {
  if {[llength [get_cells -quiet $instance]] != 1} {
    stop "no partition instance $instance"
  }
  read_spef -path $instance $::env(POWER_PART_SPEF)
}
figure partitions [llength $::env(POWER_PARTITIONS)]

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]} {
  stop "unparsed activity annotation: $annotation"
}
figure annotated_pins $annotated
if {[regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  figure unannotated_pins $unannotated
}

# ----------------------------------------------------------------------
# Power by library group
# ----------------------------------------------------------------------

with_output_to_variable power {report_power -digits 6}
set channel [open $::env(POWER_REPORT) w]
puts $channel $annotation
puts $channel $power
close $channel

foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
    stop "no $group row in the power report"
  }
  figure [string tolower $group] $total
}

# ----------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------

# The clock pin's toggle density is written beside each register, so that
# registers on an ungated branch can be told from the idle window alone
set scene [sta::cmd_scene]
set channel [open $::env(POWER_INSTANCES) w]
puts $channel "instance\tcell\tinternal\tswitching\tleakage\ttotal\tclock_density"
set count 0
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {[get_property $instance is_hierarchical] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
  set density ""
  set clock_pins [get_pins -quiet -of_objects $instance -filter "is_clock == 1"]
  if {[llength $clock_pins] == 1} {
    set density [lindex [get_property $clock_pins activity] 0]
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $channel "[get_full_name $instance]\t$cell\t$internal\t$switching\t$leakage\t$total\t$density"
  incr count
}
close $channel
figure instances $count

puts "POWER DONE"
exit 0
