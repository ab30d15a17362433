# ----------------------------------------------------------------------
# scan_swap.tcl    Replace plain flops by scan flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The kit's plain flops DFFHQNxN and DFFLQNxN have scan twins SDFHxN and
# SDFLxN of the same drive. Flops with an asynchronous set or reset
# (the reset synchronisers) have none and stay out of the chains.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    return "SDF${edge}x${drive}_${flavour}"
  }
  return ""
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} continue
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    lappend kept "[$inst getName] $master_name"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] kept"
foreach line $kept {
  puts "  kept $line"
}

write_db $build_dir/2_scan.odb
