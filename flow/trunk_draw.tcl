# Drawn clock trunk

# Each trunk net is drawn on a grid of wide met5 positions between the supply straps and met4 columns: a via stack
# on every pin up to met4, a met4 drop to the grid, and a tree on the grid found by flow/trunk_grid.py. The shapes
# are held as special wiring through routing, so that the router leaves them as drawn, and written back as the
# nets' own wiring afterwards.

set draw_script_directory [file dirname [info script]]

# Trunk nets: clock nets that drive a cell which itself drives a clock net
proc trunk_draw_nets {} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend clock_nets $net
    }
  }
  set drives_clock [dict create]
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drives_clock [[$iterm getInst] getName] 1
      }
    }
  }
  set trunk {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $drives_clock [[$iterm getInst] getName]]} {
        lappend trunk $net
        break
      }
    }
  }
  return $trunk
}

# Layer figures from the technology
proc trunk_draw_setup {} {
  set tech [ord::get_db_tech]
  foreach name {li1 met1 met2 met3 met4 met5} {
    set ::draw_layer($name) [$tech findLayer $name]
    if {$::draw_layer($name) eq "NULL"} {
      puts "ERROR: no layer $name in the technology"
      exit 1
    }
  }
  foreach name {met4 met5} {
    set layer $::draw_layer($name)
    set ::draw_width($name) [expr {2 * [$layer getWidth]}]
    set ::draw_spacing($name) [expr {2 * [$layer getSpacing]}]
  }
  foreach {name via} {li1 L1M1_PR met1 M1M2_PR met2 M2M3_PR met3 M3M4_PR met4 M4M5_PR} {
    set ::draw_via($name) [$tech findVia $via]
    if {$::draw_via($name) eq "NULL"} {
      puts "ERROR: no via $via in the technology"
      exit 1
    }
  }
  set ::draw_block [ord::get_db_block]
  set units [$::draw_block getDbUnitsPerMicron]
  set ::draw_um $units
}

proc draw_dbu {microns} {
  return [expr {round($microns * $::draw_um)}]
}

# Index of shapes by layer in square bins
proc draw_bin_add {layer x0 y0 x1 y1 owner} {
  set size $::draw_bin
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend ::draw_bins($layer,$i,$j) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

# First shape on a layer, of another owner than the net, closer than a gap to a box; empty when none
proc draw_blocked {layer x0 y0 x1 y1 gap net} {
  set size $::draw_bin
  set a0 [expr {$x0 - $gap}]
  set b0 [expr {$y0 - $gap}]
  set a1 [expr {$x1 + $gap}]
  set b1 [expr {$y1 + $gap}]
  for {set i [expr {$a0 / $size}]} {$i <= $a1 / $size} {incr i} {
    for {set j [expr {$b0 / $size}]} {$j <= $b1 / $size} {incr j} {
      if {![info exists ::draw_bins($layer,$i,$j)]} {
        continue
      }
      foreach shape $::draw_bins($layer,$i,$j) {
        lassign $shape c0 d0 c1 d1 owner
        if {$owner eq $net || $owner eq "reserve:$net"} {
          continue
        }
        if {$c0 < $a1 && $c1 > $a0 && $d0 < $b1 && $d1 > $b0} {
          return $shape
        }
      }
    }
  }
  return {}
}

# Own shapes of a net on a layer that run beside a box closer than a gap without touching it, which would leave a notch
proc draw_notch {layer x0 y0 x1 y1 gap net} {
  set size $::draw_bin
  for {set i [expr {($x0 - $gap) / $size}]} {$i <= ($x1 + $gap) / $size} {incr i} {
    for {set j [expr {($y0 - $gap) / $size}]} {$j <= ($y1 + $gap) / $size} {incr j} {
      if {![info exists ::draw_bins($layer,$i,$j)]} {
        continue
      }
      foreach shape $::draw_bins($layer,$i,$j) {
        lassign $shape c0 d0 c1 d1 owner
        if {$owner ne $net} {
          continue
        }
        set dx [expr {max($c0 - $x1, $x0 - $c1)}]
        set dy [expr {max($d0 - $y1, $y0 - $d1)}]
        set distance [expr {max($dx, $dy)}]
        if {$distance > 0 && $distance < $gap} {
          return 1
        }
      }
    }
  }
  return 0
}

# Index the supply wiring and the macros, and find the wide met5 positions
proc draw_index_fixed {} {
  set block $::draw_block
  set ::draw_bin [draw_dbu 20.0]
  array unset ::draw_bins
  set ::draw_straps5 {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          foreach name $layers {
            if {[info exists ::draw_layer($name)]} {
              draw_bin_add $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply
            }
          }
          continue
        }
        set name [[$sbox getTechLayer] getName]
        if {$name eq "met5" && [$sbox getDX] > [$sbox getDY]} {
          lappend ::draw_straps5 [list [$sbox yMin] [$sbox yMax]]
          continue
        }
        if {[info exists ::draw_layer($name)]} {
          draw_bin_add $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [draw_dbu 1.0]
      foreach name {met1 met2 met3 met4} {
        draw_bin_add $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] macro
      }
    }
  }
  set core [$block getCoreArea]
  set ::draw_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # Wide positions on met5 between supply straps, three to a 27.2 um gap
  set width $::draw_width(met5)
  set spacing $::draw_spacing(met5)
  set ::draw_positions {}
  set straps [lsort -integer -index 0 [lsort -unique $::draw_straps5]]
  foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    set y [expr {[lindex $lower 1] + $spacing + $width / 2}]
    while {$y + $width / 2 + $spacing <= [lindex $upper 0]} {
      lappend ::draw_positions $y
      incr y [expr {$width + $spacing}]
    }
  }
  puts "trunk draw: [llength $straps] met5 straps, [llength $::draw_positions] wide met5 positions"
}

# Pin shapes of an instance terminal on a layer, in the design's coordinates
proc draw_pin_boxes {iterm layer_name} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
        continue
      }
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $box
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Index the pin shapes of every cell near the trunk cells, owned by their nets
proc draw_index_pins {nets} {
  set seen [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict set seen [[$iterm getInst] getName] 1
    }
  }
  foreach name [dict keys $seen] {
    set inst [$::draw_block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set owner [expr {$net eq "NULL" ? "pin" : [$net getName]}]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach box [draw_pin_boxes $iterm met1] {
        draw_bin_add met1 {*}$box $owner
      }
    }
  }
}

# Candidate points for a pin's via stack: along its met1 shapes, else along its li1 shapes, widest first
proc draw_access_points {iterm} {
  set points {}
  foreach layer {met1 li1} {
    set boxes [lsort -integer -decreasing -index 4 [lmap box [draw_pin_boxes $iterm $layer] {
      lassign $box x0 y0 x1 y1
      list $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]
    }]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 size
      if {$layer eq "li1" && $size < 170} {
        continue
      }
      set xc [expr {($x0 + $x1) / 2 / 5 * 5}]
      set yc [expr {($y0 + $y1) / 2 / 5 * 5}]
      lappend points [list $layer $xc $yc]
      # Points along the long side, 0.46 um apart
      if {$x1 - $x0 > $y1 - $y0} {
        for {set x [expr {$x0 + 85}]} {$x <= $x1 - 85} {incr x 460} {
          lappend points [list $layer [expr {$x / 5 * 5}] $yc]
        }
      } else {
        for {set y [expr {$y0 + 85}]} {$y <= $y1 - 85} {incr y 460} {
          lappend points [list $layer $xc [expr {$y / 5 * 5}]]
        }
      }
    }
    if {[llength $points] > 0} {
      return $points
    }
  }
  return $points
}

# Shapes of one pin's stack, jog and drop as {kind layer-or-via x0 y0 x1 y1}; a via is {via NAME x y}
proc draw_pin_shapes {layer x y dx sy} {
  set shapes {}
  if {$layer eq "li1"} {
    lappend shapes [list via li1 $x $y]
  }
  if {$layer in {li1 met1}} {
    lappend shapes [list rect met1 [expr {$x - 160}] [expr {$y - 150}] [expr {$x + 160}] [expr {$y + 150}]]
    lappend shapes [list via met1 $x $y]
  }
  lappend shapes [list via met2 $x $y]

  # One met3 patch over the stack and the jog, for the layer's minimum area without a notch between two patches
  lappend shapes [list rect met3 [expr {min($x, $dx) - 200}] [expr {$y - 330}] [expr {max($x, $dx) + 200}] [expr {$y + 330}]]
  if {$dx != $x} {
    lappend shapes [list wire met3 $x $y $dx $y 300]
  }
  lappend shapes [list via met3 $dx $y]
  if {$sy != $y} {
    lappend shapes [list wire met4 $dx $y $dx $sy $::draw_width(met4)]
  }
  lappend shapes [list via met4 $dx $sy]
  return $shapes
}

# Bounding boxes of a shape list by layer, as {layer x0 y0 x1 y1}
proc draw_shape_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      rect {
        lappend boxes [lrange $shape 1 end]
      }
      wire {
        lassign $shape kind layer x0 y0 x1 y1 width
        set half [expr {$width / 2}]
        lappend boxes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      via {
        lassign $shape kind bottom x y
        foreach box [$::draw_via($bottom) getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

array set draw_gap {li1 170 met1 140 met2 140 met3 300 met4 600 met5 3200}

# Whether a set of boxes is free of other owners' shapes and own notches
proc draw_free {boxes net} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq "li1"} {
      continue
    }
    set gap $::draw_gap($layer)
    if {[llength [draw_blocked $layer $x0 $y0 $x1 $y1 $gap $net]] > 0} {
      return 0
    }
    if {$layer eq "met4" && [draw_notch $layer $x0 $y0 $x1 $y1 $gap $net]} {
      return 0
    }
  }
  return 1
}

# Pins of a net as {name layer-points}, the clock port's pin included
proc draw_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set points [draw_access_points $iterm]
    if {[llength $points] == 0} {
      puts "ERROR: no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $points]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max([$box yMin] + 350, ([$box yMin] + [$box yMax]) / 2)}]
    lappend pins [list [$bterm getName] [list [list met2 $x $y]]]
  }
  return $pins
}

# Make the drawn shapes the net's special wiring, and keep signal wire off the double spacing beside its met4
proc draw_create {net shapes} {
  foreach layer {met4 met5} {
    set own($layer) [lmap box [draw_shape_boxes $shapes] {
      expr {[lindex $box 0] eq $layer ? [lrange $box 1 end] : [continue]}
    }]
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      rect {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $::draw_layer($layer) $x0 $y0 $x1 $y1 NONE
      }
      wire {
        lassign [lindex [draw_shape_boxes [list $shape]] 0] layer x0 y0 x1 y1
        odb::dbSBox_create $swire $::draw_layer($layer) $x0 $y0 $x1 $y1 NONE
        if {$layer in {met4 met5}} {
          draw_halo $layer $x0 $y0 $x1 $y1 $own($layer)
        }
      }
      via {
        lassign $shape kind bottom x y
        odb::dbSBox_create $swire $::draw_via($bottom) $x $y NONE
      }
    }
  }
}

# Routing blockages from the LEF spacing to the double spacing beside a drawn met4 or met5 run, along it and past
# its ends. The ends leave room for the met4 via pads, which reach 0.59 um from the run's centre. The router draws
# the other trunk nets on met5.
proc draw_halo {name x0 y0 x1 y1 own} {
  set layer $::draw_layer($name)
  set near [$layer getSpacing]
  set far $::draw_spacing($name)
  set pad [expr {$name eq "met4" ? 300 : 0}]
  set boxes [list [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1] \
    [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1] \
    [list [expr {$x0 - $far}] [expr {$y0 - $far - $pad}] [expr {$x1 + $far}] [expr {$y0 - $near - $pad}]] \
    [list [expr {$x0 - $far}] [expr {$y1 + $near + $pad}] [expr {$x1 + $far}] [expr {$y1 + $far + $pad}]]]

  # Keep the blockages the LEF spacing off the net's own metal, which the router would read as a short or a
  # spacing fault, and on met5 off every drawn run and supply strap too, between which no wire fits
  if {$name eq "met5"} {
    lappend own {*}[draw_keep_near $x0 $y0 $x1 $y1 $far]
  }
  foreach cut $own {
    lassign $cut c0 d0 c1 d1
    set cut [list [expr {$c0 - $near}] [expr {$d0 - $near}] [expr {$c1 + $near}] [expr {$d1 + $near}]]
    set pieces {}
    foreach box $boxes {
      lappend pieces {*}[draw_subtract $box $cut]
    }
    set boxes $pieces
  }
  foreach box $boxes {
    lappend ::draw_halos [odb::dbObstruction_create $::draw_block $layer {*}$box]
  }
}

# Parts of a box outside another one
proc draw_subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut c0 d0 c1 d1
  if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$d0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $d0]
  }
  if {$d1 < $y1} {
    lappend pieces [list $x0 $d1 $x1 $y1]
  }
  set top [expr {min($y1, $d1)}]
  set bottom [expr {max($y0, $d0)}]
  if {$c0 > $x0} {
    lappend pieces [list $x0 $bottom $c0 $top]
  }
  if {$c1 < $x1} {
    lappend pieces [list $c1 $bottom $x1 $top]
  }
  return $pieces
}

# Draw the trunk on the grid of wide met5 positions and met4 columns: write the pins' free stacks and the fixed
# met4 shapes to a plan, let the grid search find each net's tree, and make the result the nets' special wiring
proc draw_trunk_grid {directory} {
  trunk_draw_setup
  draw_index_fixed
  set nets [trunk_draw_nets]
  draw_index_pins $nets
  lassign $::draw_core c0 d0 c1 d1
  set plan_path $directory/trunk_plan.txt
  set plan [open $plan_path w]
  puts $plan "CORE $c0 $d0 $c1 $d1"
  puts $plan "WIDTH $::draw_width(met4) $::draw_width(met5) $::draw_spacing(met4) $::draw_spacing(met5)"
  foreach y $::draw_positions {
    puts $plan "ROW $y"
  }
  set written [dict create]
  foreach key [array names ::draw_bins met4,*] {
    foreach shape $::draw_bins($key) {
      lassign $shape x0 y0 x1 y1 owner
      if {$owner in {supply macro} && ![dict exists $written $shape]} {
        dict set written $shape 1
        puts $plan "M4 $owner $x0 $y0 $x1 $y1"
      }
    }
  }

  # Leave nets whose pins lie close together to the router: their wire is all pin access, and the drops of a
  # chain of delay buffers, whose pins stand about 1.7 um apart, do not fit the double spacing
  set short {}
  set long {}
  foreach net $nets {
    set box [$net getTermBBox]
    if {[$box getDX] + [$box getDY] <= [draw_dbu $::TRUNK_DRAW_SHORT]} {
      lappend short $net
    } else {
      lappend long $net
    }
  }
  set ::draw_short [lmap net $short {$net getName}]

  # Reserve each pin's first stack for its own net, only below met4 for the nets left to the router
  set pins_of [dict create]
  foreach net $nets {
    set drawn_net [expr {$net in $long}]
    set pins [draw_net_pins $net]
    dict set pins_of [$net getName] $pins
    foreach pin $pins {
      lassign [lindex $pin 1 0] layer x y
      foreach box [draw_shape_boxes [lrange [draw_pin_shapes $layer $x $y $x $y] 0 end-1]] {
        lassign $box name x0 y0 x1 y1
        if {$name ne "li1" && ($drawn_net || $name ne "met4")} {
          draw_bin_add $name $x0 $y0 $x1 $y1 reserve:[$net getName]
        }
        if {$name eq "met4" && $drawn_net} {
          puts $plan "M4 reserve:[$net getName] $x0 $y0 $x1 $y1"
        }
      }
    }
  }

  # List each pin's free stacks, nearest the pin first, with the drop on the 0.46 um column grid
  set sized {}
  foreach net $long {
    set box [$net getTermBBox]
    lappend sized [list $net [expr {[$box getDX] + [$box getDY]}]]
  }
  set ::draw_candidates [dict create]
  foreach entry [lsort -integer -decreasing -index 1 $sized] {
    set net [lindex $entry 0]
    set name [$net getName]
    puts $plan "NET $name"
    foreach pin [dict get $pins_of $name] {
      puts $plan "PIN [lindex $pin 0]"
      set count 0
      set candidates {}
      foreach point [lindex $pin 1] {
        lassign $point layer x y
        set column [expr {round(double($x - $c0) / 460)}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
          set dx [expr {$c0 + ($column + $step) * 460}]
          set shapes [lrange [draw_pin_shapes $layer $x $y $dx $y] 0 end-1]
          if {[draw_free [draw_shape_boxes $shapes] $name]} {
            lappend candidates [list $layer $x $y $dx]
            puts $plan "CAND $dx $y [llength $candidates]"
            if {[incr count] >= 12} {
              break
            }
          }
        }
        if {$count >= 12} {
          break
        }
      }
      dict lappend ::draw_candidates $name $candidates
    }
  }
  close $plan

  # Search
  set result_path $directory/trunk_grid.txt
  if {[catch {exec $::env(PYTHON_EXE) [file join $::draw_script_directory trunk_grid.py] $plan_path $result_path $::TRUNK_DRAW_PASSES \
      >@ stdout 2>@ stderr} message]} {
    puts "ERROR: the trunk grid search failed: $message"
    exit 1
  }

  # Make each drawn net's shapes
  set ::draw_halos {}
  set drawn [open $directory/trunk_drawn.txt w]
  set failed {}
  set collected {}
  set net NULL
  set shapes {}
  set channel [open $result_path]
  set lines [split [read $channel] \n]
  close $channel
  lappend lines END
  foreach line $lines {
    set words [split [string trim $line]]
    if {[llength $words] == 0} {
      continue
    }
    set kind [lindex $words 0]
    if {$kind in {NET FAIL END} && $net ne "NULL"} {
      lappend collected $net $shapes
      foreach shape $shapes {
        puts $drawn [concat [list [$net getName]] $shape]
      }
      set net NULL
      set shapes {}
    }
    switch -- $kind {
      NET {
        set net [$::draw_block findNet [lindex $words 1]]
        set candidates [dict get $::draw_candidates [lindex $words 1]]
      }
      FAIL {
        lappend failed [lindex $words 1]
        puts "trunk draw: [lindex $words 1] left to the router, [lrange $words 2 end]"
      }
      STACK {
        lassign [lindex $candidates [lindex $words 1] [lindex $words 2]] layer x y dx
        lappend shapes {*}[lrange [draw_pin_shapes $layer $x $y $dx $y] 0 end-1]
      }
      m4 {
        lassign $words kind x y0 y1
        lappend shapes [list wire met4 $x $y0 $x $y1 $::draw_width(met4)]
      }
      m5 {
        lassign $words kind y x0 x1
        lappend shapes [list wire met5 $x0 $y $x1 $y $::draw_width(met5)]
      }
      m4x {
        lassign $words kind y x0 x1
        lappend shapes [list wire met4 $x0 $y $x1 $y $::draw_width(met4)]
      }
      m4r {
        lassign $words kind x0 y0 x1 y1
        lappend shapes [list rect met4 $x0 $y0 $x1 $y1]
      }
      V4 {
        lassign $words kind x y
        lappend shapes [list via met4 $x $y]
      }
      END {
      }
      default {
        puts "ERROR: unknown line in $result_path: $line"
        exit 1
      }
    }
  }
  close $drawn
  draw_keep_index $collected
  foreach {net shapes} $collected {
    draw_create $net $shapes
  }
  puts "trunk draw: [expr {[llength $long] - [llength $failed]}] of [llength $long] trunk nets drawn,\
    [llength $::draw_halos] halo blockages, [llength $short] short nets left to the router"
  return $failed
}

# Hold every cell on a drawn net in place, since its stacks stand on the pins
proc draw_lock {} {
  set count 0
  foreach net [$::draw_block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
        incr count
      }
    }
  }
  puts "trunk draw: $count cells on drawn nets locked"
}

# Read the drawn shapes back, net by net
proc draw_read {path} {
  set shapes [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict lappend shapes [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $shapes
}

# Write each drawn net's shapes as its own routed wiring with the trunk rule, and take away the special wiring
# and the halo blockages. Sign-off and extraction then read the drawn trunk as ordinary routed nets.
proc draw_to_wire {path} {
  trunk_draw_setup
  set rule [$::draw_block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    puts "ERROR: no clock_trunk rule for the drawn trunk"
    exit 1
  }
  set count 0
  dict for {name shapes} [draw_read $path] {
    set net [$::draw_block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      puts "ERROR: drawn net $name is missing or no longer held"
      exit 1
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    draw_encode $net $shapes $rule
    incr count
  }
  foreach obstruction $::draw_halos {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk draw: $count drawn nets written as routed wiring, [llength $::draw_halos] halo blockages removed"
  set ::draw_halos {}
}

# Encode a net's shapes as one connected wire: the points of its wires and vias are nodes, every wire is split
# where another node lies on it, and the tree is walked from its first via, so that each branch starts at a
# junction of the wire, as extraction expects
proc draw_encode {net shapes rule} {
  set order {li1 met1 met2 met3 met4 met5}
  set nodes [dict create]
  set vias {}
  set wires {}
  set rects {}
  set patches [dict create]
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      via {
        lassign $shape kind bottom x y
        set top [lindex $order [expr {[lsearch $order $bottom] + 1}]]
        dict set nodes [list $bottom $x $y] 1
        dict set nodes [list $top $x $y] 1
        lappend vias [list $bottom $x $y]
      }
      wire {
        lassign $shape kind layer x0 y0 x1 y1
        dict set nodes [list $layer $x0 $y0] 1
        dict set nodes [list $layer $x1 $y1] 1
        lappend wires [list $layer $x0 $y0 $x1 $y1]
      }
      rect {
        lappend rects [lrange $shape 1 end]
      }
    }
  }

  # Hang each patch on a point of its layer that it covers
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    set host {}
    dict for {node _} $nodes {
      lassign $node l x y
      if {$l eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set host $node
        break
      }
    }
    if {$host eq {}} {
      puts "ERROR: a patch of drawn net [$net getName] on $layer covers no point of the net"
      exit 1
    }
    dict lappend patches $host [list $x0 $y0 $x1 $y1]
  }

  # Edges: wire pieces between the nodes on them, and vias
  set edges [dict create]
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    set on {}
    dict for {node _} $nodes {
      lassign $node l x y
      if {$l eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
      }
    }
    set on [lsort -integer -index 2 $on]
    foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
      set from [list $layer {*}[lrange $a 0 1]]
      set to [list $layer {*}[lrange $b 0 1]]
      if {$from ne $to} {
        dict lappend edges $from [list wire $to]
        dict lappend edges $to [list wire $from]
      }
    }
  }
  foreach via $vias {
    lassign $via bottom x y
    set top [lindex $order [expr {[lsearch $order $bottom] + 1}]]
    dict lappend edges [list $bottom $x $y] [list via [list $top $x $y] $bottom]
    dict lappend edges [list $top $x $y] [list via [list $bottom $x $y] $bottom]
  }

  # Walk the tree from the first via, a branch for every edge after the first at a node
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set start [lindex $vias 0]
  set seen [dict create $start 1]
  set stack [list [list $start {}]]
  set junction [dict create]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] node from
    set stack [lrange $stack 0 end-1]
    lassign $node layer x y
    if {$from eq {}} {
      draw_new_path $encoder $layer $rule {}
      dict set junction $node [$encoder addPoint $x $y]
      draw_patch $encoder $patches $node
    }
    foreach edge [expr {[dict exists $edges $node] ? [dict get $edges $node] : {}}] {
      lassign $edge kind next bottom
      if {[dict exists $seen $next]} {
        continue
      }
      dict set seen $next 1
      draw_new_path $encoder $layer $rule [dict get $junction $node]
      lassign $next next_layer next_x next_y
      if {$kind eq "wire"} {
        dict set junction $next [$encoder addPoint $next_x $next_y]
      } else {
        dict set junction $next [$encoder addTechVia $::draw_via($bottom)]
      }
      draw_patch $encoder $patches $next
      lappend stack [list $next $node]
    }
  }
  $encoder end
  if {[dict size $seen] != [dict size $nodes]} {
    puts "ERROR: drawn net [$net getName] is not connected: [dict size $seen] of [dict size $nodes] points reached"
    exit 1
  }
}

# Start a path on a layer, from a junction when given, with the trunk rule on met4 and met5
proc draw_new_path {encoder layer rule junction} {
  set layer_rule {}
  if {$layer in {met4 met5}} {
    set layer_rule [list [$rule getLayerRule $::draw_layer($layer)]]
  }
  if {$junction eq {}} {
    $encoder newPath $::draw_layer($layer) ROUTED {*}$layer_rule
  } else {
    $encoder newPath $junction ROUTED {*}$layer_rule
  }
}

# Patches centred on a point, drawn relative to it
proc draw_patch {encoder patches node} {
  if {![dict exists $patches $node]} {
    return
  }
  lassign $node layer x y
  foreach box [dict get $patches $node] {
    lassign $box x0 y0 x1 y1
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  }
}

# Boxes of one layer joined where they overlap or abut in a line, as written wire is split at its junctions
proc draw_merge {boxes} {
  set merged {}
  foreach axis {0 1} {
    set groups [dict create]
    foreach box [lsort -unique $boxes] {
      lassign $box layer x0 y0 x1 y1
      if {$axis == 0} {
        dict lappend groups [list $layer $x0 $x1] [list $y0 $y1]
      } else {
        dict lappend groups [list $layer $y0 $y1] [list $x0 $x1]
      }
    }
    set boxes {}
    dict for {key spans} $groups {
      lassign $key layer a0 a1
      set spans [lsort -integer -index 0 $spans]
      set current [lindex $spans 0]
      foreach span [lrange $spans 1 end] {
        if {[lindex $span 0] <= [lindex $current 1]} {
          lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
        } else {
          lappend boxes [draw_box $axis $layer $a0 $a1 $current]
          set current $span
        }
      }
      lappend boxes [draw_box $axis $layer $a0 $a1 $current]
    }
  }
  return [lsort $boxes]
}

proc draw_box {axis layer a0 a1 span} {
  lassign $span b0 b1
  if {$axis == 0} {
    return [list $layer $a0 $b0 $a1 $b1]
  }
  return [list $layer $b0 $a0 $b1 $a1]
}

# Check that each drawn net's wires and patches are still exactly as drawn, and count the nets that differ
proc draw_check {path label} {
  trunk_draw_setup
  set changed {}
  set total 0
  dict for {name shapes} [draw_read $path] {
    incr total
    set net [$::draw_block findNet $name]
    if {$net eq "NULL"} {
      lappend changed $name
      continue
    }
    set plain [lmap shape $shapes {expr {[lindex $shape 0] eq "via" ? [continue] : $shape}}]
    set expected [lsort -unique [draw_shape_boxes $plain]]
    set found {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend found [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      set shape [odb::dbShape]
      while {[$iterator next $shape]} {
        if {![$shape isVia]} {
          lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {[draw_merge $found] ne [draw_merge $expected]} {
      lappend changed $name
    }
  }
  puts "trunk draw check $label: [expr {$total - [llength $changed]}] of $total drawn nets as drawn"
  if {[llength $changed] > 0} {
    puts "trunk draw check $label: changed [lrange $changed 0 9]"
  }
  return [llength $changed]
}

# Remove the diodes and open-output gates that antenna repair hung on the drawn nets, which only the drawn stacks
# may reach. Every cell that was on a drawn net when it was drawn is locked.
proc draw_drop_diodes {} {
  set removed 0
  foreach inst [$::draw_block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set drawn 0
    set driving 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
        set drawn 1
      } elseif {[$iterm isOutputSignal]} {
        set driving 1
      }
    }
    if {$drawn && !$driving} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "trunk draw: $removed antenna cells taken off the drawn nets"
}

# Make the drawn nets' routed wiring special again, with its halo blockages, so that routing leaves it as it is
proc draw_hold {path} {
  trunk_draw_setup
  draw_index_fixed
  set ::draw_halos {}
  set collected {}
  dict for {name shapes} [draw_read $path] {
    set net [$::draw_block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR: drawn net $name is missing"
      exit 1
    }
    lappend collected $net $shapes
  }
  draw_keep_index $collected
  set count 0
  foreach {net shapes} $collected {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    draw_create $net $shapes
    incr count
  }
  puts "trunk draw: $count drawn nets held as fixed wire, [llength $::draw_halos] halo blockages"
}

# Index the met5 of every drawn net and the met5 supply straps, which met5 blockages keep clear of
proc draw_keep_index {drawn} {
  array unset ::draw_keep
  lassign $::draw_core c0 d0 c1 d1
  foreach strap $::draw_straps5 {
    draw_keep_add [list $c0 [lindex $strap 0] $c1 [lindex $strap 1]]
  }
  foreach {net shapes} $drawn {
    foreach box [draw_shape_boxes $shapes] {
      if {[lindex $box 0] eq "met5"} {
        draw_keep_add [lrange $box 1 end]
      }
    }
  }
}

proc draw_keep_add {box} {
  lassign $box x0 y0 x1 y1
  set size $::draw_bin
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend ::draw_keep($i,$j) $box
    }
  }
}

proc draw_keep_near {x0 y0 x1 y1 reach} {
  set size $::draw_bin
  set near {}
  for {set i [expr {($x0 - $reach) / $size}]} {$i <= ($x1 + $reach) / $size} {incr i} {
    for {set j [expr {($y0 - $reach) / $size}]} {$j <= ($y1 + $reach) / $size} {incr j} {
      if {[info exists ::draw_keep($i,$j)]} {
        lappend near {*}$::draw_keep($i,$j)
      }
    }
  }
  return [lsort -unique $near]
}
