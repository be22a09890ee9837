# Clock skew between taps

# Registers under two taps of one unit share their clock path only down to the gate, so the grade's late and early
# derates cost such a pair about 15% of the path below it. A tap moves by one delay buffer where such a path misses.

source [file join [file dirname [info script]] clock_cells.tcl]

# Find the tap above a register clock pin
proc tap_above {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return $driver
    }
    set input [input_iterm $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the first cell of a tap's chain of delay buffers
proc chain_top {tap} {
  set inst $tap
  while 1 {
    set driver [driver_of [[input_iterm $inst] getNet]]
    if {$driver eq "NULL" || ![string match clock_pad_* [$driver getName]]} {
      return $inst
    }
    set inst $driver
  }
}

# List the sink clock pins below a tap
proc tap_sinks {tap} {
  set pins {}
  set nets [list [[output_iterm $tap] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_iterm $inst]
      if {[clock_tree_master [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    foreach property {arrival_max_rise} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && [string is double -strict $arrival] && $arrival > $latest && $arrival < 1e6} {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc earliest_arrival {pins} {
  set earliest 1e6
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double -strict $arrival] && $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Add a delay buffer ahead of a tap's chain
proc add_pad {tap label} {
  set top [chain_top $tap]
  unset_dont_touch $top
  set pad [clock_cell clock_pad_${label} $::PAD_CELL [location $top] [list [input_iterm $top]]]
  set_dont_touch [list $top $pad]
  return $pad
}

# Take a delay buffer out of a chain, joining its loads to its input net, which is returned
proc take_off_pad {pad} {
  set in_net [[input_iterm $pad] getNet]
  set out_net [[output_iterm $pad] getNet]
  unset_dont_touch $pad
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set load_insts [lmap iterm $loads {$iterm getInst}]
  unset_dont_touch $load_insts
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
  set_dont_touch $load_insts
  return $in_net
}

# Take the first delay buffer off a tap's chain
proc remove_pad {tap} {
  set pad [chain_top $tap]
  if {$pad eq $tap} {
    return 0
  }
  take_off_pad $pad
  return 1
}

proc skew_state {} {
  return [list [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::worst_slack -max]]
}

# Undo a move
proc undo_move {kind tap label} {
  if {$kind eq "add"} {
    remove_pad $tap
  } else {
    add_pad $tap ${label}_back
  }
}

proc clock_skew_step {} {
  set block [ord::get_db_block]
  lassign [skew_state] tns hold wns
  puts [format "clock skew step: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $wns $tns $hold]
  set moves 0
  for {set round 1} {$round <= $::SKEW_ROUNDS} {incr round} {
    # Find the tap pairs of the missing setup paths
    set pairs [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $::SKEW_PATHS -endpoint_path_count 1 -slack_max 0.0] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $end]]]} {
        continue
      }
      set launch [tap_above [sta::sta_to_db_inst [get_cells -of_objects $start]]]
      set capture [tap_above [sta::sta_to_db_inst [get_cells -of_objects $end]]]
      if {$launch eq "" || $capture eq "" || $launch eq $capture} {
        continue
      }
      set key [list [$launch getName] [$capture getName]]
      if {![dict exists $pairs $key]} {
        dict set pairs $key [get_property $path slack]
      }
    }
    set moved {}
    set round_moves 0
    dict for {key slack} $pairs {
      lassign $key launch_name capture_name
      if {[lsearch -exact $moved $launch_name] >= 0 || [lsearch -exact $moved $capture_name] >= 0} {
        continue
      }
      set launch [$block findInst $launch_name]
      set capture [$block findInst $capture_name]
      foreach {kind tap} [list add $capture remove $launch] {
        set label skew_[$tap getName]_${round}
        if {$kind eq "add"} {
          add_pad $tap $label
        } elseif {![remove_pad $tap]} {
          continue
        }
        lassign [skew_state] new_tns new_hold new_wns
        set sinks [tap_sinks $tap]
        set latest [expr {$kind eq "add" ? [latest_arrival $sinks] : 0.0}]
        set earliest [expr {$kind eq "remove" ? [earliest_arrival $sinks] : $::SKEW_EARLIEST_AIM}]
        set hold_ok [expr {$new_hold >= min($hold, $::SKEW_HOLD_FLOOR) - 0.005}]
        puts [format "  try %s %s: TNS %.3f to %.3f ns, hold WNS %.3f to %.3f ns, latest sink %.3f ns, earliest %.3f ns" \
          $kind [$tap getName] $tns $new_tns $hold $new_hold $latest $earliest]
        if {$new_tns > $tns + 0.005 && $hold_ok && $latest <= $::SKEW_INSERTION_AIM && $earliest >= $::SKEW_EARLIEST_AIM} {
          puts [format "  %s a delay buffer %s %s (path %.3f ns): TNS %.3f to %.3f ns, hold WNS %.3f ns, latest sink %.3f ns" \
            [expr {$kind eq "add" ? "added" : "removed"}] [expr {$kind eq "add" ? "ahead of" : "from"}] [$tap getName] \
            $slack $tns $new_tns $new_hold $latest]
          set tns $new_tns
          set hold $new_hold
          lappend moved $launch_name $capture_name
          incr round_moves
          break
        }
        undo_move $kind $tap $label
      }
    }
    incr moves $round_moves
    puts "clock skew step round $round: [dict size $pairs] tap pairs on missing paths, $round_moves moves"
    if {$round_moves == 0} {
      break
    }
  }
  lassign [skew_state] tns hold wns
  puts [format "clock skew step: %d moves, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $moves $wns $tns $hold]
}
