# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow geometry.tcl]
setting CHECK_DEF $RESULTS_DIR/place.def
setting CHECK_CHAINS $RESULTS_DIR/scan_chains.txt

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc stop {text} {
  puts "FAIL  $text"
  puts "floorplan check: FAILED"
  exit 1
}

# Read the placed design
foreach path [concat [list $TECH_LEF $CELL_LEF $CHECK_DEF $CHECK_CHAINS] $MACRO_LEFS] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}
foreach lef [concat [list $TECH_LEF $CELL_LEF] $MACRO_LEFS] {
  read_lef $lef
}
read_def $CHECK_DEF
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $CHECK_DEF"
}
puts "checking $CHECK_DEF and $CHECK_CHAINS"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height / 1e6}]
set aspect [expr {$die_width / $die_height}]
verdict [expr {$die_area <= $MAX_DIE_AREA_MM2}] [format "outline %.1f x %.1f um, %.3f mm2 (at most %.1f)" \
  $die_width $die_height $die_area $MAX_DIE_AREA_MM2]
verdict [expr {abs($aspect - $ASPECT) <= $ASPECT_TOLERANCE}] [format "aspect %.3f (%.2f +/- %.2f)" \
  $aspect $ASPECT $ASPECT_TOLERANCE]

# Macros, orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 14}] "[llength $macros] macros (14)"
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $turned] == 0}] "macros unrotated (R0, MX, MY or R180): [llength $turned] turned [join $turned {, }]"
set keepouts {}
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[microns [$box xMin]] - $CONTROL_CHANNEL}] [expr {[microns [$box yMin]] - $DATA_CHANNEL}] \
    [expr {[microns [$box xMax]] + $CONTROL_CHANNEL}] [expr {[microns [$box yMax]] + $DATA_CHANNEL}]]
  lassign $keepout x1 y1 x2 y2
  if {$x1 < [microns [$core xMin]] - 0.01 || $y1 < [microns [$core yMin]] - 0.01 ||
      $x2 > [microns [$core xMax]] + 0.01 || $y2 > [microns [$core yMax]] + 0.01} {
    lappend crowded "[$inst getName] core edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([microns [$other_box xMin]] - [microns [$box xMax]], [microns [$box xMin]] - [microns [$other_box xMax]])}]
    set gap_y [expr {max([microns [$other_box yMin]] - [microns [$box yMax]], [microns [$box yMin]] - [microns [$other_box yMax]])}]
    if {$gap_x < $CONTROL_CHANNEL - 0.01 && $gap_y < $DATA_CHANNEL - 0.01} {
      lappend crowded "[$inst getName] [$other getName]"
    }
  }
  lappend keepouts $keepout
}
verdict [expr {[llength $crowded] == 0}] \
  "channels of $DATA_CHANNEL um (data) and $CONTROL_CHANNEL um (control): [llength $crowded] short [join $crowded {, }]"

# Cells in channels must belong to the macro interface
set channel_cells 0
set strangers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    continue
  }
  if {![$inst isPlaced]} {
    stop "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![inside_any $x $y $keepouts]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  incr channel_cells
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {__(tap|fill|decap|buf|clkbuf|inv|clkinv)} $name] || [on_macro_net $inst]} {
    continue
  }
  lappend strangers [$inst getName]
}
verdict [expr {[llength $strangers] == 0}] \
  "$channel_cells cells in channels, [llength $strangers] outside the macro interface [join [lrange $strangers 0 4] {, }]"

# Utilisation of the open logic region
set open_area [open_area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] \
  [microns [$core yMax]]] $keepouts]
set utilisation [expr {100.0 * $cell_area / $open_area}]
verdict [expr {abs($utilisation - 100 * $TARGET_UTILISATION) <= 100 * $UTILISATION_TOLERANCE}] \
  [format "open logic region utilisation %.1f%% (%.0f um2 of cells over %.0f um2; %.0f +/- %.0f%%)" \
  $utilisation $cell_area $open_area [expr {100 * $TARGET_UTILISATION}] [expr {100 * $UTILISATION_TOLERANCE}]]

# Pin sides and layers
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[string match in_* $name]} {
        set ok [expr {$x < [microns [$core xMin]] && abs($y - $die_height / 2) < $die_height / 4 && $layer eq "met3"}]
      } elseif {[string match out_* $name]} {
        set ok [expr {$x > [microns [$core xMax]] && abs($y - $die_height / 2) < $die_height / 4 && $layer eq "met3"}]
      } else {
        set ok [expr {$y < [microns [$core yMin]] && $layer in {met1 met2 met3 met4}}]
      }
      if {!$ok} {
        lappend misplaced "$name $layer [format %.1f,%.1f $x $y]"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] \
  "pins: in_* mid-west and out_* mid-east on met3, others south: [llength $misplaced] misplaced [join [lrange $misplaced 0 4] {, }]"

# Signal layers in the settings; make routed-layers checks the routed wire
set layer_range [split $SIGNAL_LAYERS -]
verdict [expr {$layer_range eq {met1 met4}}] "signal layers in the settings: $SIGNAL_LAYERS (met1-met4)"

# Scan chains against the netlist
set chain_file [open $CHECK_CHAINS]
set chains {}
set current -1
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out clock length]} {
    set current $index
    lappend chains $index
    set chain_clock($index) $clock
    set chain_length($index) $length
    set chain_members($index) {}
  } elseif {$current >= 0 && $line ne ""} {
    lappend chain_members($current) $line
  } else {
    close $chain_file
    stop "unparsed line in $CHECK_CHAINS: $line"
  }
}
close $chain_file
verdict [expr {[llength $chains] == $SCAN_CHAINS}] "[llength $chains] scan chains ($SCAN_CHAINS)"
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    incr scan_flops
  } elseif {[is_flop $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "flops without scan: $plain_flops"

# Follow repair buffers and inverter pairs back to the net that feeds them
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|clkbuf|dlygate)} $master_name]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  # An odd number of inverters breaks the chain's polarity
  if {$inverted} {
    return "inverted $net"
  }
  return $net
}

# An asynchronous reset or set pin driven by logic, not by a tie cell
proc has_reset {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [lindex [source_net [$iterm getNet]] end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
set listed 0
set broken {}
set reset_tails 0
set unreset {}
set longest 0
foreach index $chains {
  set members $chain_members($index)
  incr listed [llength $members]
  set longest [expr {max($longest, [llength $members])}]
  if {[llength $members] != $chain_length($index) || [llength $members] > $SCAN_MAX_LENGTH} {
    lappend broken "chain $index length [llength $members]"
  }
  if {($index == $FE_CHAIN) != ($chain_clock($index) eq $FE_CLOCK)} {
    lappend broken "chain $index on $chain_clock($index)"
  }
  set previous [source_net [[$block findBTerm "scan_in\[$index\]"] getNet]]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend broken "chain $index: no instance $name"
      break
    }
    if {[source_net [[$inst findITerm SCD] getNet]] ne $previous} {
      lappend broken "chain $index breaks at $name"
      break
    }
    set previous [[$inst findITerm Q] getNet]
  }
  set out_net [source_net [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$out_net ne $previous} {
    lappend broken "chain $index does not reach scan_out\[$index\]"
  }
  if {[llength $members] > 0 && [regexp {sync.*stage.*\\?\[0\\?\]} [lindex $members end]]} {
    lappend broken "chain $index ends on synchroniser stage [lindex $members end]"
  }
  set last [$block findInst [lindex $members end]]
  if {$last ne "NULL" && [has_reset $last]} {
    incr reset_tails
  } else {
    lappend unreset "chain $index ends on [lindex $members end]"
  }
}
verdict [expr {[llength $unreset] == 0}] \
  "chains ending on a flop with an asynchronous reset or set: $reset_tails of [llength $chains] [join [lrange $unreset 0 4] {, }]"
verdict [expr {$listed == $scan_flops}] "$listed flops in chains, $scan_flops scan flops in the design"
verdict [expr {[llength $broken] == 0}] \
  "chains stitched from scan_in to scan_out, longest $longest (at most $SCAN_MAX_LENGTH): [llength $broken] faults [join [lrange $broken 0 4] {, }]"

if {$failures > 0} {
  puts "floorplan check: FAILED ($failures)"
  exit 1
}
puts "floorplan check: passed"
exit 0
