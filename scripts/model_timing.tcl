# Port timing for the model check

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] view_session.tcl]

proc fail {text} {
  puts "ERROR: model timing: $text"
  exit 1
}

setting VIEW_ROLE fast
lassign [view_corner $VIEW_ROLE] corner_name libraries_setting
set views_dir $RESULTS_DIR/views
set spef $views_dir/eru_$corner_name.spef
set output $views_dir/timer_$corner_name.txt
file delete $output

# Read the final layout, the corner's graded libraries and its parasitics
read_final_corner [set ::$libraries_setting] $spef

# Read the functional constraints as the model's session does, with the whole grade
set ::grade_role $VIEW_ROLE
set ::clock_tree_built 1
set ::eru_timing_view 1
read_sdc $FUNC_SDC
set_propagated_clock [all_clocks]

# Find the clocks that launch each input port's paths
set launches {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set clocks {}
  foreach side {max min} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      set clock [$end source_clk]
      if {$clock ne "NULL" && [get_name $clock] ni $clocks} {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {[llength $clocks]} {
    dict set launches [get_full_name $port] $clocks
  }
}

# The model's arcs count from an ideal edge at the clock port, without uncertainty
set_clock_uncertainty 0 [all_clocks]

# Name a path's register pin, and mark it where a memory's typical-only view times it
proc register_pin {pin} {
  set text [get_full_name $pin]
  if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append text " memory"
  }
  return $text
}

proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set lines {}
dict for {port clocks} $launches {
  foreach clock $clocks {
    set_input_delay 0 -clock $clock [get_ports $port]
    set period [sta::time_sta_ui [[get_clocks $clock] period]]
    foreach side {max min} check {setup hold} {
      set bound_ends {}
      set clock_ends {}
      foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          lappend bound_ends $end
        } elseif {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq $clock} {
          lappend clock_ends $end
        }
      }
      set end [worst_end $clock_ends]
      if {$end ne ""} {
        set slack [sta::time_sta_ui [$end slack]]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        lappend lines [format "%s %s %s %.4f %s" $port $clock $check $value [register_pin [$end pin]]]
      }
      set end [worst_end $bound_ends]
      if {$end ne ""} {
        lappend lines [format "%s %s bound_%s %.4f %s" $port $clock $check [sta::time_sta_ui [$end data_arrival_time]] [register_pin [$end pin]]]
      }
    }
  }
}

# Clock-to-output at the constraints' load
foreach port [all_outputs] {
  foreach side {max min} arc {late early} {
    set end [worst_end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]]
    if {$end eq "" || [$end source_clk] eq "NULL"} continue
    lappend lines [format "%s %s %s %.4f %s" [get_full_name $port] [get_name [$end source_clk]] $arc \
      [sta::time_sta_ui [$end data_arrival_time]] [register_pin [$end startpoint]]]
  }
}

set channel [open $output w]
puts $channel "# Port timing of the final layout at $corner_name, from $spef, in ns"
puts $channel [join $lines \n]
close $channel
puts "model timing: wrote $output ([llength $lines] figures from [dict size $launches] input and [llength [all_outputs]] output ports)"
