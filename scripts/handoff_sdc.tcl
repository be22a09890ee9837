# Hand-off constraints

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] grade_commands.tcl]
source [file join [file dirname [info script]] view_session.tcl]

proc fail {text} {
  puts "ERROR: hand-off constraints: $text"
  exit 1
}

setting VIEW_ROLE slow
setting VIEW_MODE func
setting SHIFT_SDC constraints/eru_shift.sdc
set modes [dict create func $FUNC_SDC shift $SHIFT_SDC]
if {![dict exists $modes $VIEW_MODE]} {
  fail "unknown mode '$VIEW_MODE'"
}
lassign [view_corner $VIEW_ROLE] corner_name libraries_setting
set mode_sdc [dict get $modes $VIEW_MODE]
set views_dir $RESULTS_DIR/views
set spef $views_dir/eru_$corner_name.spef
set output $views_dir/eru_${VIEW_MODE}_$corner_name.sdc
file delete $output

# Read the final layout with the corner's graded libraries and parasitics
read_final_corner [set ::$libraries_setting] $spef

# Read the mode's constraints as sign-off does, port drivers included
require_file $mode_sdc
set ::grade_role $VIEW_ROLE
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Measure each clock's mean arrival at its registers, early and late.
# A port delay counts from the late mean in a max check and from the early mean in a min check, as the timer
# takes a reference pin's arrival. Memories and clock gates are no registers of the tree and are left out.
set arrivals {}
set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late_total 0.0
  set early_total 0.0
  set count 0
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set gate 1
      }
    }
    if {$gate} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no arrival of $name at [get_full_name $pin]"
    }
    set late_total [expr {$late_total + $late}]
    set early_total [expr {$early_total + $early}]
    incr count
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$count == 0} {
    fail "$name reaches no register"
  }
  dict set arrivals $name late [format %.3f [expr {$late_total / $count}]]
  dict set arrivals $name early [format %.3f [expr {$early_total / $count}]]
  lappend figures [format "%-8s %7d %8.3f %8.3f %8.3f %8.3f" $name $count [dict get $arrivals $name early] \
    [dict get $arrivals $name late] $earliest $latest]
  puts "hand-off constraints: $name mean arrival [dict get $arrivals $name early] ns early and\
    [dict get $arrivals $name late] ns late over $count registers"
}
set channel [open $views_dir/arrival_${VIEW_MODE}_$corner_name.txt w]
puts $channel "# Clock arrival at the registers, $VIEW_MODE mode at $corner_name, in ns from the clock edge at the port"
puts $channel "# clock registers early_mean late_mean earliest latest"
puts $channel [join $figures \n]
close $channel

# Expand the mode's file: inline its sources, the grade of this corner and the arrivals as figures
proc expand {path depth} {
  global arrivals corner_name VIEW_ROLE GRADE_DIR
  set lines {}
  set unwrap 0
  set number 0
  foreach line [split [string trimright [read_text $path] \n] \n] {
    incr number
    set where "$path line $number"
    if {$depth > 0 && $number == 1 && [string match "# *" $line]} {
      continue
    }
    if {$unwrap} {
      if {$line eq "\}"} {
        set unwrap 0
      } else {
        lappend lines [regsub {^  } $line ""]
      }
      continue
    }
    if {[regexp {^if \{!\[info exists ::eru_timing_view\]\} \{$} $line]} {
      set unwrap 1
    } elseif {[regexp {^source (constraints/\S+\.sdc)$} $line -> file]} {
      require_file $file
      lappend lines {*}[expand $file [expr {$depth + 1}]]
    } elseif {[regexp {^source \S*grade\.sdc$} $line]} {
      lappend lines "# The grade at the $VIEW_ROLE corner role ($corner_name)"
      lappend lines {*}[grade_commands $GRADE_DIR/grade.sdc $VIEW_ROLE]
    } elseif {[regexp {^source \S*/signoff/\S+$} $line]} {
      lappend lines "# Mean clock arrivals at the registers at $corner_name, measured on the final layout."
      lappend lines "# Max delays count from the late mean and min delays from the early mean."
      dict for {clock sides} $arrivals {
        lappend lines "set ${clock}_late [dict get $sides late]"
        lappend lines "set ${clock}_early [dict get $sides early]"
      }
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      if {![dict exists $arrivals $clock]} {
        fail "$where: no arrival for $clock"
      }
      dict set ::sides $variable $clock
    } elseif {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) (-min|-max) ([-0-9.]+) (.*)$} $line -> command kind variable side value rest]} {
      if {![dict exists $::sides $variable]} {
        fail "$where: \$$variable is not a clock side"
      }
      set clock [dict get $::sides $variable]
      set sign [expr {$kind eq "input" ? "+" : "-"}]
      set arrival ${clock}_[expr {$side eq "-max" ? "late" : "early"}]
      lappend lines "$command -clock $clock $side \[expr {$value $sign \$$arrival}\] $rest"
    } elseif {[regexp {at_mean_arrival|\{\*\}\$\w+_side|^\s*source } $line]} {
      fail "$where: cannot write '$line' without the sign-off command's procedures"
    } else {
      lappend lines $line
    }
  }
  if {$unwrap} {
    fail "$path: unclosed block"
  }
  return $lines
}

set ::sides {}
set body {}
foreach line [expand $mode_sdc 0] {
  if {$line ne "" || [lindex $body end] ne ""} {
    lappend body $line
  }
}

# Propagate the built tree right after the clocks
set last_clock [lindex [lsearch -all -regexp $body {^create_clock }] end]
if {$last_clock eq ""} {
  fail "$mode_sdc creates no clock"
}
set body [linsert $body [expr {$last_clock + 1}] "set_propagated_clock \[all_clocks\]"]

set title [lindex $body 0]
set body [lrange $body 1 end]
set channel [open $output w]
puts $channel "$title, $corner_name"
puts $channel "# Written by scripts/handoff_sdc.tcl from $mode_sdc and the final layout in $RESULTS_DIR, not edited by hand"
puts $channel [join $body \n]
close $channel
puts "hand-off constraints: wrote $output"
