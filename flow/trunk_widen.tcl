# Trunk wire widening
#
# The router draws parts of a trunk net at the layer's own width (a taper) where it could not keep the net's wide
# rule, also far from any pin. This step gives such a tapered path the net's rule back where the wide shapes keep
# the rule's spacing to every other shape on met4 and met5, then runs the design rule check and takes back each
# widened path that a violation touches, until none is left.

# Distance from a point to a box, in database units
proc widen_box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(max($x0 - $x, $x - $x1), max($y0 - $y, $y - $y1), 0)}]
}

# Pin boxes of a net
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

# A segment is pin access, as the trunk report counts it, when both ends lie within reach of one pin of its net
proc widen_pin_access {boxes x0 y0 x1 y1 reach} {
  foreach box $boxes {
    if {[widen_box_distance $box $x0 $y0] <= $reach && [widen_box_distance $box $x1 $y1] <= $reach} {
      return 1
    }
  }
  return 0
}

# Decode a net's wire into records {path opcode values...} and describe its paths: for each path, its rule (or
# {}), whether it holds a segment on a trunk layer outside pin access, and its segments {layer x0 y0 x1 y1}
proc widen_decode {net layers reach} {
  set pins [widen_pin_boxes $net]
  set records {}
  set paths {}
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
      }
      1 {
        set layer [$decoder getLayer]
        set record [list 1 [$decoder getJunctionValue] [$decoder getWireType] $layer]
      }
      2 - 3 {
        set layer [$decoder getLayer]
        set record [list $opcode [$decoder getJunctionValue] $layer [$decoder getWireType]]
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set record [list 4 $x $y [$decoder getJunctionId]]
        } else {
          lassign [$decoder getPoint_ext] x y extension
          set record [list 5 $x $y $extension [$decoder getJunctionId]]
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
        set record [list $opcode $via [$decoder getJunctionId]]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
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
        error "unknown wire opcode $opcode in net [$net getName]"
      }
    }
    if {$opcode <= 3} {
      incr path
      set previous {}
      dict set paths $path [dict create rule {} outside 0 segments {} layer $layer]
    }
    lappend records [concat [list $path] $record]
  }
  return [list $records $paths]
}

# Write a net's wire again from its records, giving the listed paths the net's rule for their first layer
proc widen_encode {net records paths widened} {
  set ndr [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set ids [dict create]
  foreach record $records {
    set path [lindex $record 0]
    set opcode [lindex $record 1]
    set rule {}
    if {$opcode <= 3} {
      if {$path in $widened} {
        set rule [$ndr getLayerRule [dict get $paths $path layer]]
      } else {
        set rule [dict get $paths $path rule]
      }
    }
    switch -- $opcode {
      0 {
        lassign $record path opcode layer type
        $encoder newPath $layer $type {*}$rule
      }
      1 {
        lassign $record path opcode junction type layer
        $encoder newPath [dict get $ids $junction] $type {*}$rule
      }
      2 {
        lassign $record path opcode junction layer type
        $encoder newPathShort [dict get $ids $junction] $layer $type {*}$rule
      }
      3 {
        lassign $record path opcode junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] $layer $type {*}$rule
      }
      4 {
        lassign $record path opcode x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      5 {
        lassign $record path opcode x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      6 {
        lassign $record path opcode via id
        dict set ids $id [$encoder addVia $via]
      }
      7 {
        lassign $record path opcode via id
        dict set ids $id [$encoder addTechVia $via]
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

# Drawn boxes of a path at its rule's widths: each segment bloated by half the width across and at its ends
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

# Shapes on the trunk layers, in bins of TRUNK_WIDEN_BIN: {layer x0 y0 x1 y1 owner}. A via counts with its whole box
# on both its layers.
proc widen_bin_add {layer x0 y0 x1 y1 owner} {
  set bin $::widen_bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend ::widen_shapes($layer,$i,$j) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

proc widen_index {block layers} {
  array unset ::widen_shapes
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set owner [$net getName]
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers} {
            widen_bin_add $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$sbox getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers} {
            widen_bin_add $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "special [$net getName]"
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name in $layers} {
            widen_bin_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
          }
        }
      }
    }
  }
  # Pins and obstructions of the cells and memories on the trunk layers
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

# Whether a wide box keeps its spacing to every shape of another owner
proc widen_clear {box owner} {
  lassign $box name x0 y0 x1 y1 spacing
  set bin $::widen_bin
  for {set i [expr {($x0 - $spacing) / $bin}]} {$i <= ($x1 + $spacing) / $bin} {incr i} {
    for {set j [expr {($y0 - $spacing) / $bin}]} {$j <= ($y1 + $spacing) / $bin} {incr j} {
      if {![info exists ::widen_shapes($name,$i,$j)]} {
        continue
      }
      foreach other $::widen_shapes($name,$i,$j) {
        lassign $other a0 b0 a1 b1 who
        if {$who eq $owner} {
          continue
        }
        set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
        set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          return 0
        }
      }
    }
  }
  return 1
}

proc trunk_widen {} {
  set block [ord::get_db_block]
  lassign [split $::CLOCK_LAYERS -] first last
  set tech [ord::get_db_tech]
  set layers {}
  for {set number [[$tech findLayer $first] getRoutingLevel]} {$number <= [[$tech findLayer $last] getRoutingLevel]} {incr number} {
    lappend layers [[$tech findRoutingLayer $number] getName]
  }
  set reach [expr {round($::TRUNK_WIDEN_REACH * [$block getDbUnitsPerMicron])}]
  set ::widen_bin [expr {round($::TRUNK_WIDEN_BIN * [$block getDbUnitsPerMicron])}]

  # Tapered paths with trunk-layer wire outside pin access
  set candidates {}
  set decoded [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [widen_decode $net $layers $reach] records paths
    set found {}
    dict for {path info} $paths {
      if {[dict get $info rule] eq {} && [dict get $info outside]} {
        lappend found $path
      }
    }
    if {[llength $found] > 0} {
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
  }
  puts "trunk widen: [llength $candidates] tapered paths on [dict size $decoded] trunk nets reach outside pin access"
  if {[llength $candidates] == 0} {
    return
  }

  # Widen each path, longest first, whose wide boxes keep the rule's spacing to every other owner's shapes
  widen_index $block $layers
  set widened [dict create]
  set refused 0
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lassign $candidate name path length
    set net [$block findNet $name]
    lassign [dict get $decoded $name] records paths
    set boxes [widen_path_boxes $net [dict get $paths $path segments]]
    set clear 1
    foreach box $boxes {
      if {![widen_clear $box $name]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr refused
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      widen_bin_add $layer $x0 $y0 $x1 $y1 $name
    }
    dict lappend widened $name $path
  }
  array unset ::widen_shapes
  dict for {name paths} $widened {
    lassign [dict get $decoded $name] records info
    widen_encode [$block findNet $name] $records $info $paths
  }
  set count 0
  dict for {name paths} $widened {
    incr count [llength $paths]
  }
  puts "trunk widen: $count paths widened on [dict size $widened] nets, $refused refused for want of spacing"

  # Check the rules; take back the widened paths of each net that a violation touches
  for {set round 1} {1} {incr round} {
    set report $::RESULTS_DIR/reports/trunk_widen_drc_$round.rpt
    drt::check_drc -output_file $report
    set category [$block findMarkerCategory DRC]
    set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    puts "trunk widen: design rule check $round: $violations violations"
    if {$violations == 0} {
      break
    }
    if {$round > $::TRUNK_WIDEN_ROUNDS} {
      puts "ERROR: trunk widening leaves $violations design rule violations (report $report)"
      exit 1
    }
    set touched {}
    foreach marker [$category getAllMarkers] {
      set bbox [$marker getBBox]
      dict for {name paths} $widened {
        set net [$block findNet $name]
        lassign [dict get $decoded $name] records info
        foreach path $paths {
          foreach box [widen_path_boxes $net [dict get $info $path segments]] {
            lassign $box layer x0 y0 x1 y1 spacing
            if {$x0 - $spacing <= [$bbox xMax] && $x1 + $spacing >= [$bbox xMin] &&
                $y0 - $spacing <= [$bbox yMax] && $y1 + $spacing >= [$bbox yMin] && $name ni $touched} {
              lappend touched $name
            }
          }
        }
      }
    }
    if {[llength $touched] == 0} {
      puts "ERROR: trunk widening: $violations design rule violations touch no widened path (report $report)"
      exit 1
    }
    foreach name $touched {
      lassign [dict get $decoded $name] records info
      widen_encode [$block findNet $name] $records $info {}
      dict unset widened $name
    }
    puts "trunk widen: took back the widened paths of [llength $touched] nets"
  }
}
