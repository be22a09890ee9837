# Trunk wire widening

proc widen_box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(max($x0 - $x, $x - $x1), max($y0 - $y, $y - $y1), 0)}]
}

proc widen_pin_boxes {net} {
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

# Count a segment as pin access when both its ends lie within reach of one pin of its net
proc widen_pin_access {boxes x0 y0 x1 y1 reach} {
  foreach box $boxes {
    if {[widen_box_distance $box $x0 $y0] <= $reach && [widen_box_distance $box $x1 $y1] <= $reach} {
      return 1
    }
  }
  return 0
}

# Decode a net's wire into records {path opcode values...} and a dict of its paths. A path holds its rule (or {}),
# its segments {layer x0 y0 x1 y1}, its first layer, its via count and whether it has trunk-layer wire outside pin
# access. A net whose wire holds junctions, short or virtual paths or point extensions is not plain, and the step
# leaves it as it is.
proc widen_decode {net layers reach} {
  set pins [widen_pin_boxes $net]
  set records {}
  set paths {}
  set plain 1
  set path -1
  set layer NULL
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        set layer [$decoder getLayer]
        set record [list 0 $layer [$decoder getWireType]]
        incr path
        set previous {}
        dict set paths $path [dict create rule {} outside 0 segments {} layer $layer vias 0]
      }
      1 - 2 - 3 {
        set layer [$decoder getLayer]
        set record [list $opcode]
        set plain 0
        incr path
        set previous {}
        dict set paths $path [dict create rule {} outside 0 segments {} layer $layer vias 0]
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set record [list 4 $x $y]
        } else {
          lassign [$decoder getPoint_ext] x y extension
          set record [list 5]
          set plain 0
        }
        if {[llength $previous] == 2} {
          lassign $previous x0 y0
          if {$x != $x0 || $y != $y0} {
            set segments [dict get $paths $path segments]
            lappend segments [list $layer $x0 $y0 $x $y]
            dict set paths $path segments $segments
            if {[$layer getName] in $layers && ![widen_pin_access $pins $x0 $y0 $x $y $reach]} {
              dict set paths $path outside 1
            }
          }
        }
        set previous [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set record [list $opcode $via]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        dict set paths $path vias [expr {[dict get $paths $path vias] + 1}]
      }
      8 {
        set record [list 8 {*}[$decoder getRect]]
      }
      9 {
        set record [list 9 [$decoder getITerm]]
      }
      10 {
        set record [list 10 [$decoder getBTerm]]
      }
      11 {
        dict set paths $path rule [$decoder getRule]
        continue
      }
      default {
        puts "ERROR: trunk widen: unknown wire opcode $opcode in net [$net getName]"
        exit 1
      }
    }
    lappend records [concat [list $path] $record]
  }
  return [list $plain $records $paths]
}

# The pieces of a straight segment {layer x0 y0 x1 y1} from its start to its end, as {x0 y0 x1 y1 wide}, where
# the wide parts are the listed sub-segments of it
proc widen_pieces {segment wide} {
  lassign $segment layer x0 y0 x1 y1
  set axis [expr {$y0 == $y1 ? 0 : 1}]
  if {$axis} {
    set start $y0
    set end $y1
  } else {
    set start $x0
    set end $x1
  }
  set intervals {}
  foreach part $wide {
    lassign $part part_layer p0 q0 p1 q1
    if {$axis} {
      set interval [list [expr {min($q0, $q1)}] [expr {max($q0, $q1)}]]
    } else {
      set interval [list [expr {min($p0, $p1)}] [expr {max($p0, $p1)}]]
    }
    if {$end < $start} {
      set interval [lreverse $interval]
    }
    lappend intervals $interval
  }
  if {$end >= $start} {
    set intervals [lsort -integer -increasing -index 0 $intervals]
  } else {
    set intervals [lsort -integer -decreasing -index 0 $intervals]
  }
  set pieces {}
  set at $start
  foreach interval [concat $intervals [list [list $end $end]]] {
    lassign $interval from to
    foreach {a b wide} [list $at $from 0 $from $to 1] {
      if {$a == $b} {
        continue
      }
      if {$axis} {
        lappend pieces [list $x0 $a $x0 $b $wide]
      } else {
        lappend pieces [list $a $y0 $b $y0 $wide]
      }
    }
    set at $to
  }
  return $pieces
}

# Write a plain net's wire again, giving the listed paths the net's rule for their layer. A path listed as
# {full} takes the rule whole; one listed as {part SEGMENTS} is written as pieces, of which the listed
# sub-segments take the rule.
proc widen_encode {net records paths widened} {
  set ndr [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach record $records {
    set path [lindex $record 0]
    set part [expr {[dict exists $widened $path] && [lindex [dict get $widened $path] 0] eq "part"}]
    if {$part && [lindex $record 1] != 0} {
      continue
    }
    switch -- [lindex $record 1] {
      0 {
        lassign $record path opcode layer type
        if {$part} {
          set segment [lindex [dict get $paths $path segments] 0]
          foreach piece [widen_pieces $segment [lindex [dict get $widened $path] 1]] {
            lassign $piece x0 y0 x1 y1 wide
            if {$wide} {
              $encoder newPath $layer $type [$ndr getLayerRule $layer]
            } else {
              $encoder newPath $layer $type
            }
            $encoder addPoint $x0 $y0
            $encoder addPoint $x1 $y1
          }
          continue
        }
        if {[dict exists $widened $path]} {
          set rule [$ndr getLayerRule $layer]
        } else {
          set rule [dict get $paths $path rule]
        }
        $encoder newPath $layer $type {*}$rule
      }
      4 {
        lassign $record path opcode x y
        $encoder addPoint $x $y
      }
      6 {
        $encoder addVia [lindex $record 2]
      }
      7 {
        $encoder addTechVia [lindex $record 2]
      }
      8 {
        lassign $record path opcode a b c d
        $encoder addRect $a $b $c $d
      }
      9 {
        $encoder addITerm [lindex $record 2]
      }
      10 {
        $encoder addBTerm [lindex $record 2]
      }
    }
  }
  $encoder end
}

# The wide segments of a widened path: all its segments, or the listed parts
proc widen_wide_segments {paths path entry} {
  if {[lindex $entry 0] eq "part"} {
    return [lindex $entry 1]
  }
  return [dict get $paths $path segments]
}

# Boxes of a path's segments drawn at its rule's width, where that is wider than the layer's own:
# {layer x0 y0 x1 y1 rule_spacing}
proc widen_path_boxes {net segments} {
  set ndr [$net getNonDefaultRule]
  set boxes {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL" || [$rule getWidth] <= [$layer getWidth]} {
      continue
    }
    set half [expr {[$rule getWidth] / 2}]
    lappend boxes [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [$rule getSpacing]]
  }
  return $boxes
}

# Index every shape on the trunk layers in bins: wires, vias with their whole box on both layers, supply wires,
# block pins, and the pins and obstructions of the memories
proc widen_bin_add {layer x0 y0 x1 y1 owner {kind metal}} {
  set bin $::widen_bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend ::widen_shapes($layer,$i,$j) [list $x0 $y0 $x1 $y1 $owner $kind]
    }
  }
}

# Count a via with its whole box on both its layers, marked as a via, since its metal on a layer can be smaller.
# Routed and supply vias name their non-technology via with other getters (getVia, getBlockVia).
proc widen_add_shape {layers shape other_via owner} {
  set kind metal
  if {[$shape isVia]} {
    set kind via
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $other_via]
    }
    set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
  } else {
    set names [list [[$shape getTechLayer] getName]]
  }
  foreach name $names {
    if {$name in $layers} {
      widen_bin_add $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner $kind
    }
  }
}

proc widen_index {block layers} {
  array unset ::widen_shapes
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set owner [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        widen_add_shape $layers $shape getVia $owner
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        widen_add_shape $layers $sbox getBlockVia "supply $owner"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name in $layers} {
            widen_bin_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
      set name [[$obstruction getTechLayer] getName]
      if {$name in $layers} {
        set box [odb::Rect]
        $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        $transform apply $box
        widen_bin_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] "obstruction [$inst getName]"
      }
    }
    foreach iterm [$inst getITerms] {
      set owner [expr {[$iterm getNet] eq "NULL" ? "pin [$inst getName]" : [[$iterm getNet] getName]}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layers} {
            set box [odb::Rect]
            $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $box
            widen_bin_add [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
          }
        }
      }
    }
  }
}

# The indexed shapes on a layer in the bins that a box {x0 y0 x1 y1} reaches, as {x0 y0 x1 y1 owner kind}. A shape
# that spans several bins is listed once for each.
proc widen_near {name x0 y0 x1 y1} {
  set bin $::widen_bin
  set shapes {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {[info exists ::widen_shapes($name,$i,$j)]} {
        lappend shapes {*}$::widen_shapes($name,$i,$j)
      }
    }
  }
  return $shapes
}

# Whether one wire or pin shape of the owner covers the whole box {x0 y0 x1 y1} on a layer. Vias take no part,
# since a via's box is larger than its metal. A box that the widening added, of kind {wide PATH}, covers too, and its
# path is listed in ::widen_cover_paths, so that the caller can take the path that relies on it back with it.
proc widen_covered {name owner x0 y0 x1 y1} {
  foreach other [widen_near $name $x0 $y0 $x1 $y1] {
    lassign $other a0 b0 a1 b1 who kind
    if {$who eq $owner && $kind ne "via" && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      if {[lindex $kind 0] eq "wide"} {
        lappend ::widen_cover_paths [lindex $kind 1]
      }
      return 1
    }
  }
  return 0
}

# Note that a widened path relies on the widened paths of its net listed in ::widen_cover_paths
proc widen_rely {name path} {
  foreach covering [lsort -unique $::widen_cover_paths] {
    if {$covering != $path} {
      dict lappend ::widen_needed_by $name,$covering $path
    }
  }
}

# The paths of a net to take back with the given ones: those that rely on them, and so on
proc widen_with_reliant {name paths} {
  set all {}
  set queue $paths
  while {[llength $queue] > 0} {
    set path [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$path in $all} {
      continue
    }
    lappend all $path
    if {[dict exists $::widen_needed_by $name,$path]} {
      lappend queue {*}[dict get $::widen_needed_by $name,$path]
    }
  }
  return $all
}

# Whether a wide box keeps the rule's spacing to every shape of another owner and, with same set, the layer's own
# spacing to every shape of its own net that it does not touch, read from the layer's spacing table for the wider
# of the two shapes and their common run. A gap to a wire of its own net that faces it along a common stretch
# passes where another wire of the net fills the whole gap, as where the router turned the net from one track to
# the next; where that wire is a box that the widening added, widen_covered notes its path. Vias take no part in
# this, because their box is larger than their metal.
proc widen_clear {box owner {same 1}} {
  lassign $box name x0 y0 x1 y1 spacing
  set layer [[ord::get_db_tech] findLayer $name]
  set reach [expr {max($spacing, $::widen_spacing_most($name))}]
  foreach other [widen_near $name [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
    lassign $other a0 b0 a1 b1 who kind
    set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
    set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
    set distance [expr {$dx * $dx + $dy * $dy}]
    if {$who ne $owner} {
      if {$distance < $spacing * $spacing} {
        return 0
      }
      continue
    }
    if {!$same || $distance == 0} {
      continue
    }
    set width [expr {max(min($x1 - $x0, $y1 - $y0), min($a1 - $a0, $b1 - $b0))}]
    set run [expr {max(0, $dx > 0 ? min($y1, $b1) - max($y0, $b0) : min($x1, $a1) - max($x0, $a0))}]
    set own [expr {max($::widen_spacing($name), [$layer getSpacing $width $run])}]
    if {$distance < $own * $own} {
      if {$kind eq "via"} {
        return 0
      } elseif {$dx > 0 && $dy == 0 && min($y1, $b1) > max($y0, $b0)} {
        set gap [list [expr {min($x1, $a1)}] [expr {max($y0, $b0)}] [expr {max($x0, $a0)}] [expr {min($y1, $b1)}]]
      } elseif {$dy > 0 && $dx == 0 && min($x1, $a1) > max($x0, $a0)} {
        set gap [list [expr {max($x0, $a0)}] [expr {min($y1, $b1)}] [expr {min($x1, $a1)}] [expr {max($y0, $b0)}]]
      } else {
        return 0
      }
      if {![widen_covered $name $owner {*}$gap]} {
        return 0
      }
    }
  }
  return 1
}

# Sub-segments of a straight segment {layer x0 y0 x1 y1}, each at least the rule's width long, whose box at the
# rule's width keeps the rule's spacing to every indexed shape of another owner, measured as a rectangle around the
# box (wider than the round corner that the rule allows). The caller checks each with widen_clear for the own net.
proc widen_free {net segment} {
  lassign $segment layer x0 y0 x1 y1
  set rule [[$net getNonDefaultRule] getLayerRule $layer]
  set half [expr {[$rule getWidth] / 2}]
  set spacing [$rule getSpacing]
  set name [$layer getName]
  set axis [expr {$y0 == $y1 ? 0 : 1}]
  if {$axis} {
    set a [expr {min($y0, $y1)}]
    set b [expr {max($y0, $y1)}]
    set across $x0
  } else {
    set a [expr {min($x0, $x1)}]
    set b [expr {max($x0, $x1)}]
    set across $y0
  }
  # Shapes that reach the band of the segment's box, as blocked intervals along it
  set band_low [expr {$across - $half - $spacing}]
  set band_high [expr {$across + $half + $spacing}]
  set low [expr {$a - $half - $spacing}]
  set high [expr {$b + $half + $spacing}]
  if {$axis} {
    lassign [list $band_low $low $band_high $high] box_x0 box_y0 box_x1 box_y1
  } else {
    lassign [list $low $band_low $high $band_high] box_x0 box_y0 box_x1 box_y1
  }
  set blocked {}
  foreach other [widen_near $name $box_x0 $box_y0 $box_x1 $box_y1] {
    lassign $other p0 q0 p1 q1 who
    if {$who eq [$net getName] || $p1 <= $box_x0 || $p0 >= $box_x1 || $q1 <= $box_y0 || $q0 >= $box_y1} {
      continue
    }
    if {$axis} {
      lappend blocked [list [expr {$q0 - $spacing - $half}] [expr {$q1 + $spacing + $half}]]
    } else {
      lappend blocked [list [expr {$p0 - $spacing - $half}] [expr {$p1 + $spacing + $half}]]
    }
  }
  # The open stretches between them
  set parts {}
  set at $a
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $b $b]]] {
    lassign $interval from to
    set from [expr {min($from, $b)}]
    if {$from - $at >= 2 * $half} {
      if {$axis} {
        lappend parts [list $layer $x0 $at $x0 $from]
      } else {
        lappend parts [list $layer $at $y0 $from $y0]
      }
    }
    set at [expr {max($at, $to)}]
    if {$at >= $b} {
      break
    }
  }
  return $parts
}

# Count the boxes of paths with the rule that do not keep its spacing to other nets. The router's own jogs leave
# shapes of one net closer than the layer's spacing, which its rule check accepts, so those are not counted.
proc widen_audit {block layers reach} {
  widen_index $block $layers
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [widen_decode $net $layers $reach] plain records paths
    dict for {path info} $paths {
      if {[dict get $info rule] eq {}} {
        continue
      }
      foreach box [widen_path_boxes $net [dict get $info segments]] {
        if {![widen_clear $box [$net getName] 0]} {
          incr count
        }
      }
    }
  }
  array unset ::widen_shapes
  return $count
}

# Run the design rule check and return its violations as {layer xMin yMin xMax yMax}, read from its report
proc widen_drc {label} {
  set report $::RESULTS_DIR/reports/trunk_widen_drc_$label.rpt
  file delete $report
  drt::check_drc -output_file $report
  if {![file isfile $report]} {
    puts "ERROR: trunk widen: the design rule check wrote no report $report"
    exit 1
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  set types 0
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      incr types
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      lappend violations [list $layer [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    }
  }
  if {$types != [llength $violations]} {
    puts "ERROR: trunk widen: $report lists $types violations, of which [llength $violations] have a box that could be read"
    exit 1
  }
  puts "trunk widen: design rule check $label: [llength $violations] violations"
  return $violations
}

proc trunk_widen {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::TRUNK_WIDEN_REACH * $units)}]
  set ::widen_bin [expr {round($::TRUNK_WIDEN_BIN * $units)}]
  lassign [split $::CLOCK_LAYERS -] first last
  set tech [ord::get_db_tech]
  set layers {}
  for {set level [[$tech findLayer $first] getRoutingLevel]} {$level <= [[$tech findLayer $last] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend layers [$layer getName]
    set ::widen_spacing([$layer getName]) [$layer getSpacing]
    # The largest spacing in the layer's table, for the widest shapes with the longest common run
    set ::widen_spacing_most([$layer getName]) [$layer getSpacing [expr {1 << 30}] [expr {1 << 30}]]
  }

  set ::widen_needed_by [dict create]
  set ::widen_cover_paths {}

  # Start from a clean routed design
  if {[llength [widen_drc before]] > 0} {
    puts "ERROR: trunk widen: the routed design has design rule violations before widening"
    exit 1
  }
  set audit_before [widen_audit $block $layers $reach]
  puts "trunk widen: $audit_before boxes of wide trunk wire lie inside their rule's spacing to other nets before widening"

  # Find tapered paths with trunk-layer wire outside pin access
  set candidates {}
  set decoded [dict create]
  set skipped 0
  set spanning 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [widen_decode $net $layers $reach] plain records paths
    set found {}
    dict for {path info} $paths {
      if {[dict get $info rule] ne {} || ![dict get $info outside]} {
        continue
      }
      if {!$plain} {
        incr skipped
      } elseif {[dict get $info vias] > 0 || [[$net getNonDefaultRule] getLayerRule [dict get $info layer]] eq "NULL"} {
        incr spanning
      } else {
        lappend found $path
      }
    }
    if {[llength $found] == 0} {
      continue
    }
    dict set decoded [$net getName] [list $records $paths]
    foreach path $found {
      set length 0
      foreach segment [dict get $paths $path segments] {
        lassign $segment layer x0 y0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      lappend candidates [list [$net getName] $path $length]
    }
  }
  puts "trunk widen: [llength $candidates] tapered paths on [dict size $decoded] trunk nets reach outside pin access;\
    $spanning more span layers and $skipped more lie on nets with junctions or extensions, which are left as they are"
  if {[llength $candidates] == 0} {
    return
  }

  # Widen the longest paths first where they keep their spacing
  widen_index $block $layers
  set widened [dict create]
  set refused {}
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lassign $candidate name path length
    set net [$block findNet $name]
    set paths [lindex [dict get $decoded $name] 1]
    set boxes [widen_path_boxes $net [dict get $paths $path segments]]
    set clear 1
    set ::widen_cover_paths {}
    foreach box $boxes {
      if {![widen_clear $box $name]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      lappend refused $candidate
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      widen_bin_add $layer $x0 $y0 $x1 $y1 $name [list wide $path]
    }
    widen_rely $name $path
    dict set widened $name $path {full}
  }
  set count_whole [llength $candidates]
  incr count_whole -[llength $refused]

  # Of a refused straight path, widen the stretches that keep their spacing, the longest paths first. The rest of
  # the path stays at the layer's width beside the shapes that refused it.
  set parted 0
  foreach candidate $refused {
    lassign $candidate name path length
    set net [$block findNet $name]
    lassign [dict get $decoded $name] records paths
    set segments [dict get $paths $path segments]
    set opcodes {}
    foreach record $records {
      if {[lindex $record 0] == $path} {
        lappend opcodes [lindex $record 1]
      }
    }
    if {[llength $segments] != 1 || $opcodes ne {0 4 4}} {
      continue
    }
    set parts {}
    set ::widen_cover_paths {}
    foreach part [widen_free $net [lindex $segments 0]] {
      set boxes [widen_path_boxes $net [list $part]]
      set covering $::widen_cover_paths
      if {[llength $boxes] == 1 && [widen_clear [lindex $boxes 0] $name]} {
        lappend parts $part
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        widen_bin_add $layer $x0 $y0 $x1 $y1 $name [list wide $path]
      } else {
        set ::widen_cover_paths $covering
      }
    }
    widen_rely $name $path
    lassign [lindex $parts 0] layer x0 y0 x1 y1
    if {[llength $parts] == 1 && abs($x1 - $x0) + abs($y1 - $y0) == $length} {
      dict set widened $name $path {full}
      incr count_whole
    } elseif {[llength $parts] > 0} {
      dict set widened $name $path [list part $parts]
      incr parted
    }
  }
  array unset ::widen_shapes
  dict for {name entries} $widened {
    lassign [dict get $decoded $name] records info
    widen_encode [$block findNet $name] $records $info $entries
  }
  puts "trunk widen: $count_whole paths widened whole and $parted in part, on [dict size $widened] nets;\
    [expr {[llength $candidates] - $count_whole - $parted}] refused for want of spacing"

  # Take back the widened paths that a violation touches
  for {set round 1} {1} {incr round} {
    set violations [widen_drc $round]
    if {[llength $violations] == 0} {
      break
    }
    if {$round > $::TRUNK_WIDEN_ROUNDS} {
      puts "ERROR: trunk widen: [llength $violations] design rule violations are left after $::TRUNK_WIDEN_ROUNDS rounds"
      exit 1
    }
    set back [dict create]
    foreach violation $violations {
      lassign $violation marker_layer m0 n0 m1 n1
      dict for {name entries} $widened {
        set info [lindex [dict get $decoded $name] 1]
        dict for {path entry} $entries {
          foreach box [widen_path_boxes [$block findNet $name] [widen_wide_segments $info $path $entry]] {
            lassign $box layer x0 y0 x1 y1 spacing
            if {($layer eq $marker_layer || $marker_layer ni $layers) && $x0 - $spacing <= $m1 && $x1 + $spacing >= $m0 &&
                $y0 - $spacing <= $n1 && $y1 + $spacing >= $n0} {
              dict set back $name $path 1
            }
          }
        }
      }
    }
    if {[dict size $back] == 0} {
      puts "ERROR: trunk widen: [llength $violations] design rule violations touch no widened path"
      exit 1
    }
    set count 0
    dict for {name taken} $back {
      set kept [dict remove [dict get $widened $name] {*}[widen_with_reliant $name [dict keys $taken]]]
      set taken [dict remove [dict get $widened $name] {*}[dict keys $kept]]
      incr count [dict size $taken]
      lassign [dict get $decoded $name] records info
      widen_encode [$block findNet $name] $records $info $kept
      dict set widened $name $kept
    }
    puts "trunk widen: took back $count widened paths on [dict size $back] nets"
  }

  # Check that the kept paths add no wide wire inside its rule's spacing
  set audit_after [widen_audit $block $layers $reach]
  puts "trunk widen: $audit_after boxes of wide trunk wire lie inside their rule's spacing to other nets after widening"
  if {$audit_after > $audit_before} {
    puts "ERROR: trunk widen: widening put [expr {$audit_after - $audit_before}] wide boxes inside their rule's spacing"
    exit 1
  }
  set count 0
  set length 0
  dict for {name entries} $widened {
    set info [lindex [dict get $decoded $name] 1]
    dict for {path entry} $entries {
      incr count
      foreach segment [widen_wide_segments $info $path $entry] {
        lassign $segment layer x0 y0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
  }
  puts [format "trunk widen: %d paths keep the wide rule on %.1f um" $count [expr {double($length) / $units}]]
}
