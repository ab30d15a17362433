# ----------------------------------------------------------------------
# load.tcl    Libraries, corners and the previous checkpoint
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

proc cell_libs {tag} {
  set libs {}
  foreach flavour $::flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]] 0]
    }
    lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  return $libs
}

define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach lib [cell_libs $tag] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $table_lib
  read_liberty -corner $corner [dict get $part_libs $corner]
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::table_lef
  read_lef $::part_lef
}

# ----------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------

# Plain OpenROAD has no control for these. A hook of the layout tool may
# give them one.
proc hold_to_layers {nets layers} {}
proc tree_skew_options {skew} {
  return {}
}
proc shift_hold_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

# A stage after the tree sets clock_tree_built first, so that the
# constraints are read once, with the port budgets on the built tree
proc load_checkpoint {name {sdc ""}} {
  read_physical
  read_db $::build/$name.odb
  set ::flow_test_free 1
  read_sdc [expr {$sdc eq "" ? $::sdc_func : $sdc}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

proc save_checkpoint {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

# Partitions and table macros, found by their masters
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
