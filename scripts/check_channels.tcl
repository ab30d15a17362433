# ----------------------------------------------------------------------
# check_channels.tcl    Channels and orientation of the placed partitions
# ----------------------------------------------------------------------

# Inputs from the environment
set def_file    $::env(CHECK_DEF)
set channel_max $::env(CHANNEL_MAX_UM)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def_file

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

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_part"} {
    lappend parts $inst
  }
}
verdict "partition count" [expr {[llength $parts] == 4}] "[llength $parts] of 4"

# North row unmirrored, south row mirrored about the x axis
set die_mid [expr {[um [[$block getDieArea] yMin]] + [um [[$block getDieArea] dy]] / 2.0}]
foreach inst $parts {
  set box [$inst getBBox]
  set north [expr {[um [$box yMin]] > $die_mid}]
  set orient [$inst getOrient]
  set wanted [expr {$north ? "R0" : "MX"}]
  verdict "orientation [$inst getName]" [expr {$orient eq $wanted}] "$orient, wanted $wanted"
}

# Channel between the two partitions of each row
foreach row {north south} {
  set members {}
  foreach inst $parts {
    set north [expr {[um [[$inst getBBox] yMin]] > $die_mid}]
    if {($row eq "north") == $north} {
      lappend members $inst
    }
  }
  if {[llength $members] != 2} {
    verdict "channel $row" 0 "[llength $members] partitions in the row"
    continue
  }
  set left  [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] 0]
  set right [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] 1]
  set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
  verdict "channel $row" [expr {$gap > 0 && $gap <= $channel_max}] \
    [format "%.3f um between %s and %s, limit %.1f um" $gap [$left getName] [$right getName] $channel_max]
}

puts "channel check: $failures failed"
if {$failures > 0} {
  exit 1
}
