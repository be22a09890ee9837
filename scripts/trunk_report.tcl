# Clock trunk report

source [file join [file dirname [info script]] target_session.tcl]
setting TARGET_LAYOUT $RESULTS_DIR/final.def
setting TARGET_REPORTS $RESULTS_DIR/targets
setting TRUNK_LAYERS {met4 met5}
setting PIN_ACCESS_UM 5.0
puts "trunk report: layout $TARGET_LAYOUT"

# Find the clock network in the functional mode
set block [read_layout $TARGET_LAYOUT]
read_corner_libraries tt_025C_1v80
read_mode_constraints func typical
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  stop "no clock nets found"
}

# Pick the trunk: clock nets that feed a cell which itself drives a clock net
set drives_clock [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drives_clock [[$iterm getInst] getName] 1
    }
  }
}
set trunk {}
set mixed 0
foreach net $clock_nets {
  set tree_loads 0
  set leaf_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $drives_clock [[$iterm getInst] getName]]} {
      incr tree_loads
    } else {
      incr leaf_loads
    }
  }
  if {$tree_loads > 0} {
    lappend trunk $net
    if {$leaf_loads > 0} {
      incr mixed
    }
  }
}
if {[llength $trunk] == 0} {
  stop "no clock net drives a clock buffer, inverter or gate: no clock tree in $TARGET_LAYOUT"
}
puts "clock network: [llength $clock_nets] nets, [llength $trunk] trunk nets ($mixed of them also drive leaves)"

# Count each trunk net's level from the clock ports and name its driver, to classify the narrow wire
set level [dict create]
set frontier {}
foreach net $clock_nets {
  if {[llength [$net getBTerms]] > 0} {
    dict set level [$net getName] 0
    lappend frontier $net
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set driven [$output getNet]
        if {[$output isOutputSignal] && $driven ne "NULL" && ![dict exists $level [$driven getName]]} {
          dict set level [$driven getName] [expr {[dict get $level [$net getName]] + 1}]
          lappend next $driven
        }
      }
    }
  }
  set frontier $next
}
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return port
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Double width and spacing for each trunk layer
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach name $TRUNK_LAYERS {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "no layer $name in the technology"
  }
  set minimum [$layer getMinWidth]
  if {$minimum <= 0} {
    set minimum [$layer getWidth]
  }
  set double_width($name) [expr {2 * $minimum}]
  set double_spacing($name) [expr {2 * [$layer getSpacing]}]
  puts [format "layer %s: double width %.3f um, double spacing %.3f um" $name \
    [expr {double($double_width($name)) / $units}] [expr {double($double_spacing($name)) / $units}]]
}

# Width and spacing of a segment. A path that a rule follows is drawn to that rule, and past a via to the net's
# rule for the new layer. A path without a rule is a taper, drawn at the layer's own width and spacing even on a
# net with a wide rule.
proc segment_rule {net layer rule} {
  if {$rule eq "NULL"} {
    return NULL
  }
  if {[$rule getLayer] eq $layer} {
    return $rule
  }
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    return NULL
  }
  return [$ndr getLayerRule $layer]
}

proc segment_width {layer rule} {
  if {$rule ne "NULL"} {
    return [$rule getWidth]
  }
  return [$layer getWidth]
}

proc segment_spacing {layer rule} {
  if {$rule ne "NULL"} {
    return [$rule getSpacing]
  }
  return [$layer getSpacing]
}

# A segment is pin access when both its ends lie within reach of one pin of the net, where the router drops from
# the trunk layers to a cell pin on li1 at the cell's own width
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(max($x0 - $x, $x - $x1), max($y0 - $y, $y - $y1), 0)}]
}

proc pin_access {boxes x0 y0 x1 y1 reach} {
  foreach box $boxes {
    if {[box_distance $box $x0 $y0] <= $reach && [box_distance $box $x1 $y1] <= $reach} {
      return 1
    }
  }
  return 0
}

# Place of a narrow segment: over a memory, in the 60 um round a memory, or in the open logic
proc segment_place {x y} {
  set margin [expr {round(60.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set place open
  foreach box $::macro_boxes {
    set distance [box_distance $box $x $y]
    if {$distance == 0} {
      return memory
    }
    if {$distance <= $margin} {
      set place channel
    }
  }
  return $place
}

proc distance_bin {um} {
  foreach limit {10 20 50} {
    if {$um <= $limit} {
      return "up to $limit um"
    }
  }
  return "over 50 um"
}

proc add_narrow {key label length} {
  if {![info exists ::narrow($key,$label)]} {
    set ::narrow($key,$label) 0
  }
  incr ::narrow($key,$label) $length
}
array set narrow {}

# Walk each trunk net's wire and add up its segments by layer and by rule
array set layer_length {}
array set wide_length {}
array set spaced_length {}
set total 0
set wide_total 0
set spaced_total 0
set access_total 0
set outside_wide 0
set outside_spaced 0
set reach [expr {round($PIN_ACCESS_UM * $units)}]
set net_lines {}
foreach net $trunk {
  set boxes [pin_boxes $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    stop "trunk net [$net getName] has no wires: $TARGET_LAYOUT is not routed"
  }
  set net_total 0
  set net_wide 0
  set layer NULL
  set rule NULL
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set rule NULL
        set previous {}
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if {[llength $previous] == 2} {
          lassign $previous x0 y0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          set name [$layer getName]
          set segment [segment_rule $net $layer $rule]
          set width [segment_width $layer $segment]
          if {![info exists layer_length($name)]} {
            set layer_length($name) 0
            set wide_length($name) 0
            set spaced_length($name) 0
          }
          incr layer_length($name) $length
          incr net_total $length
          set access [pin_access $boxes $x0 $y0 $x $y $reach]
          if {$access} {
            incr access_total $length
          }
          set spaced 0
          if {$name in $::TRUNK_LAYERS && $width >= $double_width($name)} {
            incr wide_length($name) $length
            incr net_wide $length
            if {!$access} {
              incr outside_wide $length
            }
            if {[segment_spacing $layer $segment] >= $double_spacing($name)} {
              set spaced 1
              incr spaced_length($name) $length
              incr spaced_total $length
              if {!$access} {
                incr outside_spaced $length
              }
            }
          }

          # Classify narrow wire outside pin access by layer, level, driver, distance to a pin and place
          if {!$access && !$spaced} {
            set near [tcl::mathfunc::min {*}[lmap box $boxes {expr {min([box_distance $box $x0 $y0], [box_distance $box $x $y])}}]]
            add_narrow layer $name $length
            add_narrow level [dict get $level [$net getName]] $length
            add_narrow driver [driver_master $net] $length
            add_narrow distance [distance_bin [expr {double($near) / $units}]] $length
            add_narrow place [segment_place [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]] $length
            add_narrow net [$net getName] $length
          }
        }
        set previous [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set top [$via getTopLayer]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      8 - 9 - 10 - 11 {
        if {$opcode == 11} {
          set rule [$decoder getRule]
        }
      }
      default {
        stop "unknown wire opcode $opcode in net [$net getName]"
      }
    }
  }
  incr total $net_total
  incr wide_total $net_wide
  set ndr [$net getNonDefaultRule]
  lappend net_lines [format "  %-48s %10.1f %10.1f  %s" [$net getName] [expr {double($net_total) / $units}] \
    [expr {double($net_wide) / $units}] [expr {$ndr eq "NULL" ? "no rule" : [$ndr getName]}]]
}
if {$total == 0} {
  stop "the trunk has no wire length in $TARGET_LAYOUT"
}

# Write the report
file mkdir $TARGET_REPORTS
set report_path $TARGET_REPORTS/trunk.txt
set report [open $report_path w]
set share [expr {100.0 * $wide_total / $total}]
set spaced_share [expr {100.0 * $spaced_total / $total}]
set outside [expr {$total - $access_total}]
if {$outside <= 0} {
  stop "all trunk wire lies within [format %.1f $PIN_ACCESS_UM] um of a pin: no trunk to judge"
}
set outside_share [expr {100.0 * $outside_wide / $outside}]
set outside_spaced_share [expr {100.0 * $outside_spaced / $outside}]
set lines [list "Clock trunk of $TARGET_LAYOUT" "" [format "  %-48s %10s %10s  %s" Net "Wire (um)" "Double (um)" Rule]]
lappend lines {*}$net_lines "" [format "  %-8s %12s %14s %16s" Layer "Wire (um)" "Double width" "Double spacing"]
foreach name [lsort [array names layer_length]] {
  lappend lines [format "  %-8s %12.1f %14.1f %16.1f" $name [expr {double($layer_length($name)) / $units}] \
    [expr {double($wide_length($name)) / $units}] [expr {double($spaced_length($name)) / $units}]]
}
lappend lines [format "  %-8s %12.1f %14.1f %16.1f" total [expr {double($total) / $units}] \
  [expr {double($wide_total) / $units}] [expr {double($spaced_total) / $units}]]
lappend lines "" [format "Share of all trunk wire on %s at double width: %.2f%%, also at double spacing: %.2f%%" \
  [join $TRUNK_LAYERS /] $share $spaced_share]
lappend lines [format "Pin access, within %.1f um of a pin of its net: %.1f um" $PIN_ACCESS_UM \
  [expr {double($access_total) / $units}]]
lappend lines [format "Share of the trunk wire outside pin access on %s at double width: %.2f%%, also at double spacing: %.2f%%" \
  [join $TRUNK_LAYERS /] $outside_share $outside_spaced_share]
lappend lines "" "Narrow wire outside pin access, by class (um)"
foreach key {layer level driver distance place net} {
  set rows {}
  foreach name [array names narrow $key,*] {
    lappend rows [list [string range $name [string length $key,] end] $narrow($name)]
  }
  set rows [lsort -integer -decreasing -index 1 $rows]
  if {$key eq "net"} {
    set rows [lrange $rows 0 9]
  }
  foreach row $rows {
    lappend lines [format "  %-9s %-48s %10.1f" $key [lindex $row 0] [expr {double([lindex $row 1]) / $units}]]
  }
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
puts "report: $report_path"

figure trunk_nets [llength $trunk]
figure trunk_wire_um [format %.1f [expr {double($total) / $units}]]
figure trunk_double_width_pct [format %.2f $share]
figure trunk_double_spacing_pct [format %.2f $spaced_share]
figure trunk_pin_access_um [format %.1f [expr {double($access_total) / $units}]]
figure trunk_outside_access_double_pct [format %.2f $outside_spaced_share]
verdict [expr {$outside_wide == $outside}] [format "trunk wire outside pin access on %s at double width %.2f%% (100%%)" \
  [join $TRUNK_LAYERS /] $outside_share]
verdict [expr {$outside_spaced == $outside}] \
  [format "trunk wire outside pin access on %s at double width and spacing %.2f%% (100%%)" \
  [join $TRUNK_LAYERS /] $outside_spaced_share]
if {$target_failures > 0} {
  puts "trunk report: FAILED ($target_failures)"
  exit 1
}
puts "trunk report: passed"
exit 0
