# ----------------------------------------------------------------------
# scan_crossings.tcl    Scan links between clock branches, with skew
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/read.tcl
read_spef $::env(CROSSING_SPEF)

set block [ord::get_db_block]

# The clock gate or port at the head of a flop's branch
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock of [$inst getName] runs through over 32 cells"
}

proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\((ring_)?clk \^\) r ([-0-9.]+):} $text -> ring early]} {
    error "no clock arrival at $pin"
  }
  return $early
}

# ----------------------------------------------------------------------
# Links of each chain
# ----------------------------------------------------------------------

set report [open $::env(CROSSING_REPORT) w]
puts $report [format "%-5s %-42s %-42s %8s %8s" chain from to skew hold]

set chain ""
set previous ""
set count 0
set worst_skew -1e9
set worst_hold 1e9
set channel [open $::env(CROSSING_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    set previous ""
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain $chain lists $name, which the layout does not hold"
  }
  if {$previous ne ""} {
    set from [clock_branch $previous]
    set to   [clock_branch $inst]
    if {$from ne $to} {
      set skew [expr {[early_arrival "$name/CLK"] - [early_arrival "[$previous getName]/CLK"]}]
      set path [find_timing_paths -to [get_pins "$name/SI"] -path_delay min -corner fast]
      set hold [get_property $path slack]
      puts $report [format "%-5s %-42s %-42s %8.1f %8.1f" $chain $from $to $skew $hold]
      set worst_skew [expr {max($worst_skew, $skew)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      incr count
    }
  }
  set previous $inst
}
close $channel

puts $report ""
if {$count > 0} {
  puts $report [format "%d crossings, later capture clock at most %.1f ps, hold slack at least %.1f ps (fast corner)" \
    $count $worst_skew $worst_hold]
} else {
  puts $report "0 crossings"
}
close $report
