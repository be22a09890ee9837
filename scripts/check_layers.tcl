# Routed signal layer check

source [file join [file dirname [info script]] .. flow settings.tcl]
setting LAYER_DEF $RESULTS_DIR/final.def

proc stop {text} {
  puts "ERROR: $text"
  puts "layer check: could not run"
  exit 2
}

# Read the routed design
foreach path [concat [list $TECH_LEF $CELL_LEF $LAYER_DEF] $MACRO_LEFS] {
  if {![file exists $path]} {
    stop "missing input $path"
  }
}
foreach lef [concat [list $TECH_LEF $CELL_LEF] $MACRO_LEFS] {
  read_lef $lef
}
read_def $LAYER_DEF
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $LAYER_DEF"
}
set tech [[ord::get_db] getTech]
puts "checking $LAYER_DEF"

# Find the top signal layer's routing level
lassign [split $SIGNAL_LAYERS -] bottom_name top_name
set top_layer [$tech findLayer $top_name]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} {
  stop "no routing layer $top_name in the technology"
}
set top_level [$top_layer getRoutingLevel]
proc above {layer} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level}]
}

# Pick the trunk: clock nets that feed a cell which itself drives a clock net
set clock_nets {}
set drives_clock [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drives_clock [[$iterm getInst] getName] 1
      }
    }
  }
}
set trunk [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $drives_clock [[$iterm getInst] getName]]} {
      dict set trunk [$net getName] 1
      break
    }
  }
}

# Measure each net's wire and vias above the top signal layer
set decoder [odb::dbWireDecoder]
proc high_wire {net} {
  global decoder
  set length 0
  set shapes 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layer NULL
    set previous {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      switch -- $opcode {
        0 - 1 - 2 {
          set layer [$decoder getLayer]
          set previous {}
        }
        4 - 5 {
          set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
          if {[llength $previous] == 2 && [above $layer]} {
            incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            incr shapes
          }
          set previous $point
        }
        6 - 7 {
          set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set top [$via getTopLayer]
          set bottom [$via getBottomLayer]
          if {[above $top]} {
            incr shapes
          }
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
        8 {
          if {[above $layer]} {
            incr shapes
          }
        }
        3 - 9 - 10 - 11 {
        }
        default {
          stop "unknown wire opcode $opcode in net [$net getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via ne "NULL" && [above [$via getTopLayer]]} {
          incr shapes
        }
      } elseif {[above [$box getTechLayer]]} {
        incr length [expr {max([$box getDX], [$box getDY])}]
        incr shapes
      }
    }
  }
  return [list $shapes $length]
}

# Count signal nets with any shape above the top signal layer; the supply and the clock trunk may use it
set routed 0
set trunk_high 0
set offenders {}
set high_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    incr routed
  }
  lassign [high_wire $net] shapes length
  if {$shapes == 0} {
    continue
  }
  if {[dict exists $trunk [$net getName]]} {
    incr trunk_high
  } else {
    lappend offenders [list [$net getName] $length $shapes]
    incr high_length $length
  }
}
if {$routed == 0} {
  stop "no routed wire in $LAYER_DEF"
}
puts [format "routed nets: %d, clock trunk nets: %d, trunk nets with wire above %s: %d" \
  $routed [dict size $trunk] $top_name $trunk_high]
foreach offender [lrange [lsort -integer -decreasing -index 1 $offenders] 0 9] {
  lassign $offender name length shapes
  puts [format "  %-60s %8.2f um, %d shapes" $name [expr {$length / 1000.0}] $shapes]
}
set text [format "signal nets with wire above %s: %d, %.2f um of wire" $top_name [llength $offenders] \
  [expr {$high_length / 1000.0}]]
puts "FIGURE signal_nets_above [llength $offenders]"
if {[llength $offenders] == 0} {
  puts "PASS  $text"
  puts "layer check: passed"
} else {
  puts "FAIL  $text"
  puts "layer check: FAILED"
  exit 1
}
