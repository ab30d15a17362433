# ----------------------------------------------------------------------
# macro_lead.tcl    Queue macro clock lead over its slice registers
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/read.tcl

if {[info exists ::env(LEAD_SPEF)] && $::env(LEAD_SPEF) ne ""} {
  read_spef $::env(LEAD_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Mean of early and late arrival of the rising clock at a pin
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin in the $corner corner"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc worst_slack {pins kind corner} {
  set path [find_timing_paths -through $pins -path_delay $kind -corner $corner]
  if {[llength $path] == 0} {
    return "none"
  }
  format %.1f [get_property [lindex $path 0] slack]
}

proc macro_inputs {macros} {
  set pins {}
  foreach pin [get_pins -of_objects $macros -filter "direction==input"] {
    if {[get_name $pin] ni {wclk rclk}} {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------
# Lead of each macro
# ----------------------------------------------------------------------

set report [open $::env(LEAD_REPORT) w]
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s" slice \
  "reg ss" "macro ss" "lead ss" "reg ff" "macro ff" "lead ff" "hold ff" "setup ss"]

# Register clock pins of each slice, and of the partition's registers
# outside the slices (input, table and status registers), which drive
# the macros' write data
set slice_registers [dict create]
set outside_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *u_macro* $name]} continue
  if {[regexp {^g_link\[(\d+)\]\.u_slice\.} $name -> slice]} {
    dict lappend slice_registers $slice $name
  } elseif {![string match g_link* $name]} {
    lappend outside_registers $name
  }
}

set outside_time [dict create]
foreach corner {slow fast} {
  dict set outside_time $corner [mean [lmap pin $outside_registers {arrival $pin $corner}]]
}

set leads {slow {} fast {}}
set outside_leads {slow {} fast {}}
set macro_by_name [dict create]
foreach macro [get_cells -hierarchical *u_queue.u_macro] {
  dict set macro_by_name [get_full_name $macro] $macro
}
foreach name [lsort -dictionary [dict keys $macro_by_name]] {
  set macro [dict get $macro_by_name $name]
  if {![regexp {g_link\[(\d+)\]} $name -> slice]} {
    error "queue macro $name outside a link slice"
  }
  set registers [dict get $slice_registers $slice]
  set inputs [macro_inputs $macro]
  set line [format "%-6s" $slice]
  foreach corner {slow fast} {
    set register_time [mean [lmap pin $registers {arrival $pin $corner}]]
    set macro_time [mean [lmap pin {wclk rclk} {arrival "$name/$pin" $corner}]]
    set lead [expr {$register_time - $macro_time}]
    dict lappend leads $corner $lead
    dict lappend outside_leads $corner [expr {[dict get $outside_time $corner] - $macro_time}]
    append line [format " %9.1f %9.1f %9.1f" $register_time $macro_time $lead]
  }
  append line [format " %9s %9s" [worst_slack $inputs min fast] [worst_slack $inputs max slow]]
  puts $report $line
}

puts $report ""
foreach corner {slow fast} {
  set values [dict get $leads $corner]
  puts $report [format "lead %-4s min %.1f mean %.1f max %.1f ps" $corner \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
puts $report ""
puts $report "lead over the [llength $outside_registers] registers outside the slices"
foreach corner {slow fast} {
  set values [dict get $outside_leads $corner]
  puts $report [format "lead %-4s min %.1f mean %.1f max %.1f ps (registers' mean arrival %.1f ps)" $corner \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [dict get $outside_time $corner]]
}
puts $report ""

# ----------------------------------------------------------------------
# Paths into and out of the macros
# ----------------------------------------------------------------------

set macros [get_cells -hierarchical *u_queue.u_macro]
set macro_inputs  [macro_inputs $macros]
set macro_outputs [get_pins -of_objects $macros -filter "direction==output"]
puts $report [format "setup into the macros (ss)      %s ps" [worst_slack $macro_inputs max slow]]
puts $report [format "setup out of the read port (ss) %s ps" [worst_slack $macro_outputs max slow]]
puts $report [format "hold into the macros (ff)       %s ps" [worst_slack $macro_inputs min fast]]
puts $report [format "hold out of the read port (ff)  %s ps" [worst_slack $macro_outputs min fast]]
close $report
