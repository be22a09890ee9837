# Clock trunk report

source [file join [file dirname [info script]] target_session.tcl]
setting TARGET_LAYOUT $RESULTS_DIR/final.def
setting TARGET_REPORTS $RESULTS_DIR/targets
setting TRUNK_LAYERS {met4 met5}
setting PIN_ACCESS_UM 5.0
puts "trunk report: layout $TARGET_LAYOUT"
set start [clock seconds]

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

# Double width and spacing for each trunk layer, from the technology LEF
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
array set layer_name {}
foreach name $TRUNK_LAYERS {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "no layer $name in the technology"
  }
  set minimum [$layer getMinWidth]
  if {$minimum <= 0} {
    set minimum [$layer getWidth]
  }
  if {$minimum <= 0 || [$layer getSpacing] <= 0} {
    stop "layer $name has no width or spacing in the technology"
  }
  set layer_name($layer) $name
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

# Index of every shape on the trunk layers, in buckets of 20 um. A shape is {layer x0 y0 x1 y1 owner kind}, where
# the owner is the name of its net, or empty for an obstruction, a fill or an unconnected pin.
set bucket_size [expr {round(20.0 * $units)}]
set shape_count 0
array set shape {}
array set bucket {}
array set kind_count {}

proc index_shape {name x0 y0 x1 y1 owner kind} {
  global shape_count shape bucket bucket_size kind_count
  if {$x0 > $x1} {
    lassign [list $x1 $x0] x0 x1
  }
  if {$y0 > $y1} {
    lassign [list $y1 $y0] y0 y1
  }
  set id [incr shape_count]
  set shape($id) [list $name $x0 $y0 $x1 $y1 $owner $kind]
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
      lappend bucket($name,$bx,$by) $id
    }
  }
  if {![info exists kind_count($name,$kind)]} {
    set kind_count($name,$kind) 0
  }
  incr kind_count($name,$kind)
}

# Boxes of a via on the trunk layers, relative to its origin
array set via_cache {}
proc via_boxes {via} {
  global via_cache layer_name
  if {![info exists via_cache($via)]} {
    set boxes {}
    set all [$via getBoxes]
    if {[llength $all] == 0} {
      stop "via [$via getName] has no shapes"
    }
    foreach box $all {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [info exists layer_name($layer)]} {
        lappend boxes [list $layer_name($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

# Index a via's boxes, and keep those of a trunk net as its pads {layer x y box}
proc index_via {via x y owner kind keep} {
  foreach box [via_boxes $via] {
    lassign $box name x0 y0 x1 y1
    set placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    index_shape $name {*}$placed $owner $kind
    if {$keep} {
      lappend ::trunk_pads($owner) [list $name $x $y $placed]
    }
  }
}

# Offsets of the patch with this count in a wire. The decoder hands a patch's offsets back only by reference, which
# the Tcl interface cannot take, so they are read from the wire's raw entries: a patch is code 14 followed by three
# operands, code 11, in the database's own encoding. Any other layout of the entries stops the report.
proc wire_patch {wire count} {
  set seen 0
  set entries [$wire length]
  for {set index 0} {$index < $entries} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    if {$seen == $count} {
      if {$index + 3 >= $entries} {
        stop "patch $count of net [[$wire getNet] getName] is cut short"
      }
      set offsets {}
      foreach step {0 1 2 3} {
        if {$step > 0 && ([$wire getOpcode [expr {$index + $step}]] & 31) != 11} {
          stop "patch $count of net [[$wire getNet] getName] cannot be read"
        }
        lappend offsets [$wire getData [expr {$index + $step}]]
      }
      return $offsets
    }
    incr seen
  }
  stop "patch $count of net [[$wire getNet] getName] is missing from its wire"
}

# Box of a straight segment from its centreline, width and end extensions
proc segment_box {x0 y0 x1 y1 width extension0 extension1} {
  set half [expr {$width / 2}]
  if {$y0 == $y1} {
    if {$x0 <= $x1} {
      return [list [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y0 - $half + $width}]]
    }
    return [list [expr {$x1 - $extension1}] [expr {$y0 - $half}] [expr {$x0 + $extension0}] [expr {$y0 - $half + $width}]]
  }
  if {$y0 <= $y1} {
    return [list [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x0 - $half + $width}] [expr {$y1 + $extension1}]]
  }
  return [list [expr {$x0 - $half}] [expr {$y1 - $extension1}] [expr {$x0 - $half + $width}] [expr {$y0 + $extension0}]]
}

# Read a net's routed wire: index its shapes on the trunk layers and, for a trunk net, return its segments as
# {layer x0 y0 x1 y1 width rule_spacing box}. An end extension is half the width unless the point gives its own.
set decoder [odb::dbWireDecoder]
proc read_wire {net wire owner kind keep} {
  global layer_name decoder
  set segments {}
  set layer NULL
  set rule NULL
  set previous {}
  set patches 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} {
          stop "a path of net $owner has no layer"
        }
        set rule NULL
        set previous {}
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set extension {}
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous] == 3} {
          lassign $previous x0 y0 extension0
          if {$x0 != $x && $y0 != $y} {
            stop "net $owner has a diagonal segment from ($x0 $y0) to ($x $y)"
          }
          set trunk_layer [info exists layer_name($layer)]
          if {$keep || $trunk_layer} {
            set segment [segment_rule $net $layer $rule]
            set width [segment_width $layer $segment]
            set extension1 $extension
            if {$extension0 eq ""} {
              set extension0 [expr {$width / 2}]
            }
            if {$extension1 eq ""} {
              set extension1 [expr {$width / 2}]
            }
            set box [segment_box $x0 $y0 $x $y $width $extension0 $extension1]
            if {$trunk_layer} {
              index_shape $layer_name($layer) {*}$box $owner $kind
            }
            if {$keep} {
              lappend segments [list $layer $x0 $y0 $x $y $width [segment_spacing $layer $segment] $box]
            }
          }
        }
        set previous [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $previous] != 3} {
          stop "a via of net $owner has no point"
        }
        index_via $via [lindex $previous 0] [lindex $previous 1] $owner $kind $keep
        set top [$via getTopLayer]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      8 {
        if {[info exists layer_name($layer)]} {
          if {[llength $previous] != 3} {
            stop "a patch of net $owner has no point"
          }
          lassign [wire_patch $wire $patches] dx0 dy0 dx1 dy1
          lassign $previous x y
          index_shape $layer_name($layer) [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] \
            $owner $kind
        }
        incr patches
      }
      9 - 10 {
      }
      11 {
        set rule [$decoder getRule]
      }
      3 {
        stop "net $owner has a virtual wire, which has no shape to judge"
      }
      default {
        stop "unknown wire opcode $opcode in net $owner"
      }
    }
  }
  return $segments
}

# The technology or block via of a via box
proc box_via {box what} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    stop "a $what has no via"
  }
  return $via
}

# Read a net's special wiring the same way. A box of special wire is a segment along its longer side, with flush
# ends, and carries no rule.
proc read_special {net owner kind keep} {
  global layer_name
  set segments {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [box_via $sbox "special via of net $owner"]
        lassign [$sbox getViaXY] x y
        index_via $via $x $y $owner $kind $keep
        continue
      }
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        stop "a special wire box of net $owner has no layer"
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[info exists layer_name($layer)]} {
        index_shape $layer_name($layer) {*}$box $owner $kind
      }
      if {$keep} {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          set middle [expr {($y0 + $y1) / 2}]
          lappend segments [list $layer $x0 $middle $x1 $middle [expr {$y1 - $y0}] [$layer getSpacing] $box]
        } else {
          set middle [expr {($x0 + $x1) / 2}]
          lappend segments [list $layer $middle $y0 $middle $y1 [expr {$x1 - $x0}] [$layer getSpacing] $box]
        }
      }
    }
  }
  return $segments
}

# Place a master's box in the block by the instance's orientation and origin
proc place_box {orient origin x0 y0 x1 y1} {
  lassign $origin ox oy
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch -- $orient {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      default { stop "unknown orientation $orient" }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] \
    [expr {max($ay, $by) + $oy}]]
}

# Boxes of a master's pin or obstruction on the trunk layers, vias included
proc master_boxes {boxes what} {
  global layer_name
  set found {}
  foreach box $boxes {
    if {[$box isVia]} {
      set via [box_via $box "via of $what"]
      lassign [$box getViaXY] x y
      foreach piece [via_boxes $via] {
        lassign $piece name x0 y0 x1 y1
        lappend found [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      continue
    }
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      stop "a box of $what has no layer"
    }
    if {[info exists layer_name($layer)]} {
      lappend found [list $layer_name($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# Index the shapes of other nets on the trunk layers: routed and special wiring of every net, the pins and
# obstructions of every instance and of the block, and fills
puts "trunk report: reading every shape on [join $TRUNK_LAYERS /]"
array set is_trunk {}
foreach net $trunk {
  set is_trunk([$net getName]) 1
}
array set trunk_segments {}
array set trunk_pads {}
foreach net [$block getNets] {
  set name [$net getName]
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "wire"}]
  set keep [info exists is_trunk($name)]
  set segments {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set segments [read_wire $net $wire $name $kind $keep]
  }
  lappend segments {*}[read_special $net $name $kind $keep]
  if {$keep} {
    set trunk_segments($name) $segments
  }
}

array set master_shapes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [master_boxes [$mpin getGeometry] "pin [$mterm getName] of [$master getName]"] {
          lappend shapes [list pin [$mterm getName] {*}$box]
        }
      }
    }
    foreach box [master_boxes [$master getObstructions] "an obstruction of [$master getName]"] {
      lappend shapes [list obstruction {} {*}$box]
    }
    if {[llength $shapes] > 0} {
      set master_shapes($master) $shapes
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists master_shapes($master)]} {
    continue
  }
  set orient [$inst getOrient]
  set origin [$inst getOrigin]
  set placed [place_box $orient $origin 0 0 [$master getWidth] [$master getHeight]]
  set bbox [$inst getBBox]
  if {$placed ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    stop "cannot place the shapes of [$inst getName] ($orient): its box is not where its master's box lands"
  }
  foreach item $master_shapes($master) {
    lassign $item kind mterm name x0 y0 x1 y1
    set owner {}
    if {$kind eq "pin"} {
      set iterm [$inst findITerm $mterm]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set owner [[$iterm getNet] getName]
      }
    }
    index_shape $name {*}[place_box $orient $origin $x0 $y0 $x1 $y1] $owner $kind
  }
}
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [master_boxes [$bpin getBoxes] "pin [$bterm getName]"] {
      index_shape {*}$box $owner pin
    }
  }
}
foreach obstruction [$block getObstructions] {
  foreach box [master_boxes [list [$obstruction getBBox]] "a routing obstruction"] {
    index_shape {*}$box {} obstruction
  }
}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {[info exists layer_name($layer)]} {
    set rect [$fill getRect]
    index_shape $layer_name($layer) [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] {} fill
  }
}
puts "trunk report: $shape_count shapes on [join $TRUNK_LAYERS /] ([expr {[clock seconds] - $start}] s)"

# Measure a wide box against every shape of another net on its layer. The box fails along the stretch where such a
# shape lies closer than the spacing to its cross-section, end extensions included. Returns the failing length and
# the nearest shape as {distance owner kind}.
proc judge_box {owner name box horizontal spacing} {
  global bucket bucket_size shape
  lassign $box x0 y0 x1 y1
  set low [expr {$horizontal ? $x0 : $y0}]
  set high [expr {$horizontal ? $x1 : $y1}]
  set seen [dict create]
  set intervals {}
  set nearest {}
  set limit [expr {double($spacing) * $spacing}]
  for {set bx [expr {($x0 - $spacing) / $bucket_size}]} {$bx <= ($x1 + $spacing) / $bucket_size} {incr bx} {
    for {set by [expr {($y0 - $spacing) / $bucket_size}]} {$by <= ($y1 + $spacing) / $bucket_size} {incr by} {
      if {![info exists bucket($name,$bx,$by)]} {
        continue
      }
      foreach id $bucket($name,$bx,$by) {
        if {[dict exists $seen $id]} {
          continue
        }
        dict set seen $id 1
        lassign $shape($id) layer sx0 sy0 sx1 sy1 other kind
        if {$other eq $owner} {
          continue
        }
        if {$horizontal} {
          set across [expr {max(0, $sy0 - $y1, $y0 - $sy1)}]
          set along [expr {max(0, $sx0 - $x1, $x0 - $sx1)}]
          set start $sx0
          set end $sx1
        } else {
          set across [expr {max(0, $sx0 - $x1, $x0 - $sx1)}]
          set along [expr {max(0, $sy0 - $y1, $y0 - $sy1)}]
          set start $sy0
          set end $sy1
        }
        set square [expr {double($across) * $across + double($along) * $along}]
        if {$square >= $limit} {
          continue
        }
        set reach [expr {sqrt($limit - double($across) * $across)}]
        lappend intervals [list [expr {max($start - $reach, $low)}] [expr {min($end + $reach, $high)}]]
        set distance [expr {sqrt($square)}]
        if {[llength $nearest] == 0 || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $other $kind]
        }
      }
    }
  }
  set failing 0.0
  set reached $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval from to
    set from [expr {max($from, $reached)}]
    if {$to > $from} {
      set failing [expr {$failing + $to - $from}]
      set reached $to
    }
  }
  return [list $failing $nearest]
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

proc add_class {table key label length} {
  upvar #0 $table classes
  if {![info exists classes($key,$label)]} {
    set classes($key,$label) 0
  }
  set classes($key,$label) [expr {$classes($key,$label) + $length}]
}
array set narrow {}
array set crowded {}
set kind_label {trunk "other trunk net's wire" wire "other net's wire" supply supply pin pin obstruction obstruction \
  fill fill}

# Judge each trunk net's segments by layer, width and the measured spacing
array set layer_length {}
array set wide_length {}
array set rule_length {}
array set measured_length {}
foreach name $TRUNK_LAYERS {
  set layer_length($name) 0
  set wide_length($name) 0
  set rule_length($name) 0
  set measured_length($name) 0.0
}
set total 0
set wide_total 0
set rule_total 0
set measured_total 0.0
set access_total 0
set outside_wide 0
set outside_rule 0
set outside_measured 0.0
set narrow_total 0
set crowded_length 0.0
set crowded_boxes 0
set crowded_list {}
set crowded_wire 0
set pads 0
set crowded_pads 0
set judged 0
set reach [expr {round($PIN_ACCESS_UM * $units)}]
set net_lines {}
foreach net $trunk {
  set owner [$net getName]
  set segments $trunk_segments($owner)
  if {[llength $segments] == 0} {
    stop "trunk net $owner has no wires: $TARGET_LAYOUT is not routed"
  }
  set boxes [pin_boxes $net]
  set net_total 0
  set net_wide 0
  set net_measured 0.0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1 width spacing box
    set name [$layer getName]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} {
      continue
    }
    if {![info exists layer_length($name)]} {
      set layer_length($name) 0
      set wide_length($name) 0
      set rule_length($name) 0
      set measured_length($name) 0.0
    }
    incr layer_length($name) $length
    incr net_total $length
    set access [pin_access $boxes $x0 $y0 $x1 $y1 $reach]
    if {$access} {
      incr access_total $length
    }
    set wide [expr {$name in $TRUNK_LAYERS && $width >= $double_width($name)}]
    if {$wide} {
      incr wide_length($name) $length
      incr net_wide $length
      if {!$access} {
        incr outside_wide $length
      }

      # Old reading: the spacing of the rule recorded on the path
      if {$spacing >= $double_spacing($name)} {
        incr rule_length($name) $length
        incr rule_total $length
        if {!$access} {
          incr outside_rule $length
        }
      }

      # Measured reading: the drawn box against every other net's shape. A failing stretch in an end extension
      # counts against the segment's own length, which leaves the extensions out.
      lassign [judge_box $owner $name $box [expr {$y0 == $y1}] $double_spacing($name)] failing nearest
      set failing [expr {min($failing, double($length))}]
      set kept [expr {$length - $failing}]
      set measured_length($name) [expr {$measured_length($name) + $kept}]
      set measured_total [expr {$measured_total + $kept}]
      set net_measured [expr {$net_measured + $kept}]
      if {!$access} {
        incr judged
        set outside_measured [expr {$outside_measured + $kept}]
        if {[llength $nearest] > 0} {
          lassign $nearest distance other kind
          if {$kind eq "wire" && [info exists is_trunk($other)]} {
            set kind trunk
          }
          set label "$name [dict get $kind_label $kind]"
          add_class crowded layer $label $failing
          add_class crowded boxes $label 1
          set crowded_length [expr {$crowded_length + $failing}]
          incr crowded_boxes
          incr crowded_wire $length
          lappend crowded_list [list $owner $name $box $failing $distance $other $kind]
        }
      }
      continue
    }

    # Classify narrow wire outside pin access by layer, level, driver, distance to a pin and place
    if {!$access} {
      incr narrow_total $length
      set near [tcl::mathfunc::min {*}[lmap pin $boxes {expr {min([box_distance $pin $x0 $y0], [box_distance $pin $x1 $y1])}}]]
      add_class narrow layer $name $length
      add_class narrow level [dict get $level $owner] $length
      add_class narrow driver [driver_master $net] $length
      add_class narrow distance [distance_bin [expr {double($near) / $units}]] $length
      add_class narrow place [segment_place [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $length
      add_class narrow net $owner $length
    }
  }

  # Count the net's via pads outside pin access that lie within the rule's spacing of another net. A pad has no
  # wire length, so it is counted here and not judged.
  if {[info exists trunk_pads($owner)]} {
    foreach pad $trunk_pads($owner) {
      lassign $pad name x y box
      if {[pin_access $boxes $x $y $x $y $reach]} {
        continue
      }
      incr pads
      lassign $box x0 y0 x1 y1
      lassign [judge_box $owner $name $box [expr {$x1 - $x0 >= $y1 - $y0}] $double_spacing($name)] failing nearest
      if {[llength $nearest] > 0} {
        incr crowded_pads
      }
    }
  }
  incr total $net_total
  incr wide_total $net_wide
  set ndr [$net getNonDefaultRule]
  lappend net_lines [format "  %-48s %10.1f %10.1f %10.1f  %s" $owner [expr {double($net_total) / $units}] \
    [expr {double($net_wide) / $units}] [expr {$net_measured / $units}] [expr {$ndr eq "NULL" ? "no rule" : [$ndr getName]}]]
}
if {$total == 0} {
  stop "the trunk has no wire length in $TARGET_LAYOUT"
}
set outside [expr {$total - $access_total}]
if {$outside <= 0} {
  stop "all trunk wire lies within [format %.1f $PIN_ACCESS_UM] um of a pin: no trunk to judge"
}
if {$outside_wide > 0 && $judged == 0} {
  stop "wide trunk wire outside pin access was not measured"
}
puts "trunk report: judged $judged wide boxes outside pin access ([expr {[clock seconds] - $start}] s)"

# Check that every class table adds up to the wire it sorts
proc class_sum {table key} {
  upvar #0 $table classes
  set sum 0.0
  foreach name [array names classes $key,*] {
    set sum [expr {$sum + $classes($name)}]
  }
  return $sum
}
foreach key {layer level driver distance place net} {
  if {[class_sum narrow $key] != $narrow_total} {
    stop "the narrow wire's classes by $key do not add up to its $narrow_total units"
  }
}
if {abs([class_sum crowded layer] - $crowded_length) > 1e-3 || [class_sum crowded boxes] != $crowded_boxes} {
  stop "the classes of wide wire inside the rule's spacing do not add up"
}
if {abs(($outside_wide - $outside_measured) - $crowded_length) > 1e-3 * ($crowded_boxes + 1)} {
  stop "the measured spacing does not add up: [expr {$outside_wide - $outside_measured}] against $crowded_length units"
}

# Write the report
file mkdir $TARGET_REPORTS
set report_path $TARGET_REPORTS/trunk.txt
set report [open $report_path w]
set share [expr {100.0 * $wide_total / $total}]
set rule_share [expr {100.0 * $rule_total / $total}]
set measured_share [expr {100.0 * $measured_total / $total}]
set outside_share [expr {100.0 * $outside_wide / $outside}]
set outside_rule_share [expr {100.0 * $outside_rule / $outside}]
set outside_measured_share [expr {100.0 * $outside_measured / $outside}]
set trunk_label [join $TRUNK_LAYERS /]

proc spacing_text {measured rule} {
  set text [format "%.2f%% measured" $measured]
  if {[format %.2f $measured] ne [format %.2f $rule]} {
    append text [format " (%.2f%% by the rule recorded on the wire paths)" $rule]
  }
  return $text
}

set lines [list "Clock trunk of $TARGET_LAYOUT" "" \
  [format "  %-48s %10s %10s %10s  %s" Net "Wire (um)" "Double (um)" "Spaced (um)" Rule]]
lappend lines {*}$net_lines "" \
  [format "  %-8s %12s %14s %14s %16s" Layer "Wire (um)" "Double width" "Rule spacing" "Measured spacing"]
foreach name [lsort [array names layer_length]] {
  lappend lines [format "  %-8s %12.1f %14.1f %14.1f %16.1f" $name [expr {double($layer_length($name)) / $units}] \
    [expr {double($wide_length($name)) / $units}] [expr {double($rule_length($name)) / $units}] \
    [expr {$measured_length($name) / $units}]]
}
lappend lines [format "  %-8s %12.1f %14.1f %14.1f %16.1f" total [expr {double($total) / $units}] \
  [expr {double($wide_total) / $units}] [expr {double($rule_total) / $units}] [expr {$measured_total / $units}]]
lappend lines "" [format "Double spacing is measured from the drawn boxes: %s" \
  [join [lmap name $TRUNK_LAYERS {format "%.2f um on %s" [expr {double($double_spacing($name)) / $units}] $name}] ", "]]
set read {}
foreach name $TRUNK_LAYERS {
  set counts {}
  foreach kind {wire supply pin obstruction fill} {
    if {[info exists kind_count($name,$kind)]} {
      lappend counts "$kind_count($name,$kind) $kind"
    }
  }
  lappend read "$name: [expr {[llength $counts] > 0 ? [join $counts {, }] : {none}}]"
}
lappend lines "Shapes read on the trunk layers, trunk wire included, by kind: [join $read {; }]"
lappend lines "" [format "Share of all trunk wire on %s at double width: %.2f%%, also at double spacing: %s" \
  $trunk_label $share [spacing_text $measured_share $rule_share]]
lappend lines [format "Pin access, within %.1f um of a pin of its net: %.1f um" $PIN_ACCESS_UM \
  [expr {double($access_total) / $units}]]
lappend lines [format "Share of the trunk wire outside pin access on %s at double width: %.2f%%, also at double spacing: %s" \
  $trunk_label $outside_share [spacing_text $outside_measured_share $outside_rule_share]]
lappend lines [format "Wide wire outside pin access within the rule's spacing of another net's shape: %d boxes of %.1f um, %.1f um of it within the spacing" \
  $crowded_boxes [expr {double($crowded_wire) / $units}] [expr {$crowded_length / $units}]]
lappend lines [format "Via pads of the trunk on %s outside pin access within the rule's spacing: %d of %d, not judged since a via has no wire length" \
  $trunk_label $crowded_pads $pads]

lappend lines "" "Narrow wire outside pin access, by class (um)"
if {$narrow_total == 0} {
  lappend lines "  none"
}
foreach key {layer level driver distance place net} {
  set rows {}
  foreach name [array names narrow $key,*] {
    lappend rows [list [string range $name [string length $key,] end] $narrow($name)]
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  if {$key eq "net"} {
    set rows [lrange $rows 0 9]
  }
  foreach row $rows {
    lappend lines [format "  %-9s %-48s %10.1f" $key [lindex $row 0] [expr {double([lindex $row 1]) / $units}]]
  }
}

lappend lines "" "Wide wire outside pin access within the rule's spacing, by layer and nearest shape" \
  [format "  %-9s %-38s %10s %7s" Class "Layer and nearest shape" "Wire (um)" Boxes]
set rows {}
foreach name [array names crowded layer,*] {
  set label [string range $name [string length layer,] end]
  lappend rows [list $label $crowded($name) $crowded(boxes,$label)]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row label length boxes
  lappend lines [format "  %-9s %-38s %10.1f %7d" spacing $label [expr {$length / $units}] $boxes]
}
if {[llength $rows] == 0} {
  lappend lines "  none"
}

set shown [expr {min([llength $crowded_list], 100)}]
lappend lines "" "Wide boxes outside pin access within the rule's spacing, closest first, $shown of [llength $crowded_list] (um)" \
  [format "  %-40s %-5s %-36s %8s %8s  %s" Net Layer Box Failing Distance "Nearest shape"]
foreach item [lrange [lsort -real -index 4 $crowded_list] 0 [expr {$shown - 1}]] {
  lassign $item owner name box failing distance other kind
  set corners [join [lmap value $box {format %.2f [expr {double($value) / $units}]}] " "]
  lappend lines [format "  %-40s %-5s %-36s %8.2f %8.3f  %s" $owner $name "($corners)" [expr {$failing / $units}] \
    [expr {$distance / $units}] [string trim "[dict get $kind_label $kind] $other"]]
}
if {[llength $crowded_list] == 0} {
  lappend lines "  none"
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
figure trunk_double_spacing_pct [format %.2f $rule_share]
figure trunk_measured_spacing_pct [format %.2f $measured_share]
figure trunk_pin_access_um [format %.1f [expr {double($access_total) / $units}]]
figure trunk_outside_access_double_pct [format %.2f $outside_rule_share]
figure trunk_outside_access_measured_pct [format %.2f $outside_measured_share]
figure trunk_spacing_boxes $crowded_boxes
figure trunk_spacing_um [format %.1f [expr {$crowded_length / $units}]]
verdict [expr {$outside_wide == $outside}] [format "trunk wire outside pin access on %s at double width %.2f%% (100%%)" \
  $trunk_label $outside_share]
verdict [expr {$outside_wide == $outside && $crowded_boxes == 0}] \
  [format "trunk wire outside pin access on %s at double width and measured double spacing %.2f%%, %d boxes within the rule's spacing (100%%)" \
  $trunk_label $outside_measured_share $crowded_boxes]
puts "trunk report: done in [expr {[clock seconds] - $start}] s"
if {$target_failures > 0} {
  puts "trunk report: FAILED ($target_failures)"
  exit 1
}
puts "trunk report: passed"
exit 0
