# ----------------------------------------------------------------------
# check_gates.tcl    Landing gates on a placed database
# ----------------------------------------------------------------------

source flow/common/read.tcl

set block [ord::get_db_block]
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every endpoint timed, every input and output with a delay, every
# register clocked and no combinational loop
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_report "\n"] {^\s*$}]
verdict constrained [expr {[llength $setup_lines] == 0}] \
  "[llength $setup_lines] lines from check_setup [lrange $setup_lines 0 9]"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "[$inst getName] turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin of every instance on VDD or VSS
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $vdd : $vss}]
    if {$net eq "NULL" || $net ne $wanted} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins off VDD and VSS [lrange $open_supplies 0 4]"

# Every supply pin joined to the grid by its shapes
foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net} message]}]
  verdict "grid $net" $joined [expr {$joined ? "all instances reach the grid" : $message}]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "gates: $failures failed"
  exit 1
}
puts "gates: all passed"
