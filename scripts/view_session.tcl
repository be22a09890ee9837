# View session procedures

source [file join [file dirname [info script]] text_files.tcl]

# Corner name and library setting of a view role
proc view_corner {role} {
  set corners {
    slow {ss_100C_1v60 SLOW_LIBS}
    typical {tt_025C_1v80 TYPICAL_LIBS}
    fast {ff_n40C_1v95 FAST_LIBS}
  }
  if {![dict exists $corners $role]} {
    fail "unknown corner role '$role' (slow, typical or fast)"
  }
  return [dict get $corners $role]
}

# Read the final layout with one corner's graded libraries and its parasitics
proc read_final_corner {libraries spef} {
  foreach lef [concat [list $::TECH_LEF $::CELL_LEF] $::MACRO_LEFS] {
    require_file $lef
    read_lef $lef
  }
  foreach lib $libraries {
    require_file $lib
    read_liberty $lib
  }
  require_file $::RESULTS_DIR/final.odb
  read_db $::RESULTS_DIR/final.odb
  require_file $spef
  read_spef $spef
}
