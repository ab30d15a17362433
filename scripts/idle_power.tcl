# ----------------------------------------------------------------------
# idle_power.tcl    Partition power of one activity window
# ----------------------------------------------------------------------

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

foreach name {POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_REPORT} {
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
read_verilog $::env(POWER_NETLIST)
if {![link_design mcr_part]} {
  stop "link_design mcr_part failed"
}
read_spef $::env(POWER_SPEF)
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
# Power by group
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

puts "POWER DONE"
exit 0
