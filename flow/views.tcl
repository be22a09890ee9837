# Hand-off views

source [file join [file dirname [info script]] load.tcl]

proc fail {text} {
  puts "ERROR: views: $text"
  exit 1
}

source [file join [file dirname [info script]] .. scripts text_files.tcl]

# Temperature and supply named in a Liberty header
proc liberty_corner {path} {
  set channel [open $path r]
  set header [read $channel 100000]
  close $channel
  if {![regexp {nom_temperature\s*:\s*([-+0-9.eE]+)} $header -> temperature] ||
      ![regexp {nom_voltage\s*:\s*([-+0-9.eE]+)} $header -> voltage]} {
    fail "$path names no nom_temperature or nom_voltage"
  }
  return [list $temperature $voltage]
}

proc require_corner {path temperature voltage} {
  lassign [liberty_corner $path] found_temperature found_voltage
  if {abs($found_temperature - $temperature) > 0.01 || abs($found_voltage - $voltage) > 0.001} {
    fail "$path is for $found_temperature C and $found_voltage V, not the $::corner_name corner ($temperature C, $voltage V)"
  }
}

# Check that a view was written in this session, with the lines its head and tail must hold
proc require_view {path head_patterns {tail_patterns {}}} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path was not written or is empty"
  }
  set channel [open $path r]
  set head [read $channel 200000]
  seek $channel [expr {max(0, [file size $path] - 4000)}] start
  set tail [read $channel]
  close $channel
  foreach {text patterns} [list $head $head_patterns $tail $tail_patterns] {
    foreach pattern $patterns {
      if {![regexp -line -- $pattern $text]} {
        fail "$path has no line matching '$pattern'"
      }
    }
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Pick the view
# Each corner's parasitics and timing model are written in a session of their own, because with several corners
# loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the chip level.
setting VIEW_ROLE slow
set corners {
  slow {ss_100C_1v60 SLOW_LIBS max 100 1.60}
  typical {tt_025C_1v80 TYPICAL_LIBS nom 25 1.80}
  fast {ff_n40C_1v95 FAST_LIBS min -40 1.95}
}
if {$VIEW_ROLE ne "abstract" && ![dict exists $corners $VIEW_ROLE]} {
  fail "unknown view role '$VIEW_ROLE' (abstract, slow, typical or fast)"
}
set views_dir $RESULTS_DIR/views
file mkdir $views_dir

# Read the final layout
foreach lef [concat [list $TECH_LEF $CELL_LEF] $MACRO_LEFS] {
  require_file $lef
  read_lef $lef
}
require_file $RESULTS_DIR/final.odb

# Write the abstract and the netlist, which no corner changes
if {$VIEW_ROLE eq "abstract"} {
  read_db $RESULTS_DIR/final.odb
  set block [ord::get_db_block]
  set ports [llength [$block getBTerms]]
  puts "views: abstract and netlist of [$block getName], $ports ports, [llength [$block getInsts]] instances"
  file delete $views_dir/eru.lef $views_dir/eru.v
  write_abstract_lef -bloat_occupied_layers $views_dir/eru.lef
  require_view $views_dir/eru.lef {{^MACRO eru$}} {{^END eru$}}
  set lef_pins [regexp -all -line {^\s*PIN } [read_text $views_dir/eru.lef]]
  if {$lef_pins != $ports} {
    fail "$views_dir/eru.lef has $lef_pins pins, the layout $ports ports"
  }
  write_verilog $views_dir/eru.v
  require_view $views_dir/eru.v {{^module eru}} {{^endmodule}}
  exit 0
}

# Read the corner's libraries, one corner only
lassign [dict get $corners $VIEW_ROLE] corner_name libraries_setting rc_model temperature voltage
set corner_libs [set ::$libraries_setting]
puts "views: corner $corner_name from $libraries_setting: [join $corner_libs {, }]"
foreach lib $corner_libs {
  require_file $lib
}
require_corner [lindex $corner_libs 0] $temperature $voltage

# Give the model the grade's cell derates through derated library copies, late for max and early for min.
# The model's clock-to-output arcs leave out set_timing_derate, while its setup and hold arcs take it in.
source [file join [file dirname [info script]] .. scripts grade_commands.tcl]
require_file $GRADE_DIR/grade.sdc
set factors [grade_cell_factors $GRADE_DIR/grade.sdc $VIEW_ROLE]
set graded_dir $views_dir/graded_$corner_name
file mkdir $graded_dir
foreach lib $corner_libs {
  set target cells
  foreach name [dict keys $factors] {
    if {[string match $name* [file tail $lib]]} {
      set target $name
    }
  }
  foreach side {late early} {
    set factor [dict get $factors $target $side]
    set copy $graded_dir/[file rootname [file tail $lib]]_$side.lib
    puts [exec python3 [file join [file dirname [info script]] .. scripts graded_liberty.py] $lib $copy \
      --factor $factor --library-name [file rootname [file tail $lib]]_$side]
    read_liberty [expr {$side eq "late" ? "-max" : "-min"}] $copy
  }
}
read_db $RESULTS_DIR/final.odb
set spef $views_dir/eru_$corner_name.spef
set model $views_dir/eru_$corner_name.lib
file delete $spef $model

# Extract with the kit's rules for the corner
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_model.calibre
require_file $rc_rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
require_view $spef {{^\*DESIGN "eru"$} {^\*C_UNIT }}
set spef_nets [exec grep -c {^\*D_NET } $spef]
set wired_nets [routed_nets]
if {$spef_nets != $wired_nets} {
  fail "$spef holds $spef_nets nets, the layout $wired_nets routed nets"
}
read_spef $spef

# Read the functional constraints without the port drivers
# A driving cell on the clock ports would be counted into every arc of the timing model.
require_file $FUNC_SDC
set ::grade_role $VIEW_ROLE
set ::clock_tree_built 1
set ::eru_timing_view 1
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

# Set the cell derates back to 1, since the library copies carry them. The net derates stay.
foreach side {late early} {
  set_timing_derate -cell_delay -$side 1.0
  foreach target [dict keys $factors] {
    if {$target ne "cells"} {
      set_timing_derate -cell_delay -$side 1.0 [get_lib_cells */$target]
    }
  }
}

# Stop on a second corner or a port driver
if {[llength [sta::corners]] != 1} {
  fail "[llength [sta::corners]] timing corners are loaded, not one"
}
foreach port [all_inputs] {
  if {[get_property $port slew_max] != 0} {
    fail "input [get_full_name $port] has a driver ([get_property $port slew_max] ns) in the constraints"
  }
}

# Write the timing model
write_timing_model -library_name eru_$corner_name -cell_name eru $model
require_view $model {{^\s*cell\s*\(\s*"?eru"?\s*\)} {timing_type\s*:\s*"?rising_edge}}
require_corner $model $temperature $voltage
