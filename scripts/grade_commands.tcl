# Grade commands of one corner role

# Evaluate the grade fragment for a role and return its commands with every argument resolved.
# The object queries stay as text, so the result can be written into an SDC or read for its factors.
proc grade_commands {path role} {
  set child [interp create -safe]
  $child eval {
    set grade_commands {}
    proc record {name args} {
      lappend ::grade_commands [join [linsert $args 0 $name]]
    }
    proc query {name args} {
      return "\[[join [linsert $args 0 $name]]\]"
    }
    foreach command {set_timing_derate set_max_transition} {
      interp alias {} $command {} record $command
    }
    foreach command {get_lib_cells current_design all_clocks} {
      interp alias {} $command {} query $command
    }
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  $child eval [list set grade_role $role]
  $child eval $text
  set commands [$child eval {set grade_commands}]
  interp delete $child
  if {![llength $commands]} {
    error "grade: $path sets nothing for the $role role"
  }
  return $commands
}

# Cell delay factors of a role: {cells {late early} LIB_CELL {late early} ...}
proc grade_cell_factors {path role} {
  set factors {}
  foreach command [grade_commands $path $role] {
    if {![regexp {^set_timing_derate -cell_delay -(late|early) ([0-9.]+)(.*)$} $command -> side value objects]} continue
    set target cells
    if {[regexp {^\s*\[get_lib_cells \*/(\S+)\]$} $objects -> lib_cell]} {
      set target $lib_cell
    } elseif {[string trim $objects] ne ""} {
      error "grade: cannot read the objects of '$command'"
    }
    dict set factors $target $side $value
  }
  dict for {target sides} $factors {
    if {![dict exists $sides late] || ![dict exists $sides early]} {
      error "grade: $path gives $target no late and early cell derate for the $role role"
    }
  }
  return $factors
}
