# Clock tree cells by design

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Width plus height of the box round some points
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split points into k groups by Manhattan distance, seeded from the farthest points so that each run gives the same groups
proc split_points {points k} {
  set middle [centroid $points]
  set first [lindex [lsort -real -decreasing -index 0 [lmap point $points {list [distance $point $middle] $point}]] 0 1]
  set centres [list $first]
  while {[llength $centres] < $k} {
    set far {}
    foreach point $points {
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres {distance $point $centre}]]
      if {$far eq {} || $nearest > [lindex $far 0]} {
        set far [list $nearest $point]
      }
    }
    lappend centres [lindex $far 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $k {}]
    set index 0
    foreach point $points {
      set best 0
      for {set c 1} {$c < $k} {incr c} {
        if {[distance $point [lindex $centres $c]] < [distance $point [lindex $centres $best]]} {
          set best $c
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set moved {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
      } else {
        lappend moved [centroid [lmap index $group {lindex $points $index}]]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lmap group $groups {expr {[llength $group] > 0 ? $group : [continue]}}]
}

# Estimate a net's wire as the rectilinear spanning tree of its driver and loads
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set reach [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  set current 0
  lset joined 0 1
  set length 0.0
  for {set step 1} {$step < $count} {incr step} {
    set from [lindex $points $current]
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} {
        continue
      }
      set d [distance $from [lindex $points $index]]
      if {$d < [lindex $reach $index]} {
        lset reach $index $d
      }
      if {$best < 0 || [lindex $reach $index] < [lindex $reach $best]} {
        set best $index
      }
    }
    set length [expr {$length + [lindex $reach $best]}]
    lset joined $best 1
    set current $best
  }
  return $length
}

# Split points into as few groups as keep every group within a test, from one group up
proc fewest_groups {points test} {
  for {set count 1} {$count <= [llength $points]} {incr count} {
    set groups [split_points $points $count]
    set fits 1
    foreach group $groups {
      if {![{*}$test [lmap index $group {lindex $points $index}]]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $groups
    }
  }
  return [lmap index [lsearch -all $points *] {list $index}]
}

# Move a point out of the macros and their channels
proc free_point {point} {
  lassign $point x y
  if {[inside_any $x $y $::keepouts]} {
    return [nearest_exit $x $y $::keepouts 2.0]
  }
  return $point
}

proc input_cap {master_name} {
  foreach pin {A CLK} {
    set pins [get_lib_pins */$master_name/$pin]
    if {[llength $pins] > 0} {
      return [get_property [lindex $pins 0] capacitance]
    }
  }
  puts "ERROR: no clock input pin on $master_name"
  exit 1
}

proc load_cap {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set lib_pins [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $lib_pins] > 0} {
      set total [expr {$total + [get_property [lindex $lib_pins 0] capacitance]}]
    }
  }
  return $total
}

# Pick the smallest cell of a list whose load limit covers the load
proc sized_cell {cells limits load} {
  foreach cell $cells limit $limits {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $cells end]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Put a clock cell ahead of some loads of one net, at a point, and return it.
# The cell takes the loads' net at its input and drives a new net named after it.
proc clock_cell {name master_name point loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "ERROR: no cell $master_name"
    exit 1
  }
  set net [[lindex $loads 0] getNet]
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      puts "ERROR: loads of $name are on more than one net"
      exit 1
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  # Name the net apart from the cell, since a SPEF reads net:node as instance:pin where the two names agree
  set driven [odb::dbNet_create $block ${name}_clock]
  $driven setSigType CLOCK
  $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [input_iterm $inst] connect $net
  [output_iterm $inst] connect $driven
  lappend ::clock_cells $inst
  return $inst
}

# Clock tree cells, and the inverting ones among them, by master name
proc clock_tree_master {master_name} {
  return [regexp {__(clkinv|inv|clkbuf|buf|clkdlybuf4s)} $master_name]
}
proc inverting_master {master_name} {
  return [regexp {__(clkinv|clkinvlp|inv|bufinv)_} $master_name]
}

# Walk the tree from a net, listing each cell with its input's inversion count, and each sink with its tap
proc walk_clock {net inversions tap cells_var sinks_var} {
  upvar 1 $cells_var cells
  upvar 1 $sinks_var sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output [output_iterm $inst]
    set pin_name [[$iterm getMTerm] getName]
    set tree_cell [expr {[clock_tree_master $master_name] ||
                         ([string match $::CLOCK_GATE_MASTER $master_name] && $pin_name eq "CLK")}]
    if {$tree_cell && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set below_tap $tap
      if {[string match clock_tap_* [$inst getName]]} {
        set below_tap [$inst getName]
      }
      lappend cells [list $inst $inversions $pin_name [[$output getMTerm] getName]]
      set next [expr {$inversions + ([inverting_master $master_name] ? 1 : 0)}]
      walk_clock [$output getNet] $next $below_tap cells sinks
    } else {
      lappend sinks [list [sta::find_pin "[$inst getName]/$pin_name"] $inversions $tap]
    }
  }
}

# List the sinks below a net that see an odd count of inversions
proc odd_sinks {net} {
  set cells {}
  set sinks {}
  walk_clock $net 0 none cells sinks
  set odd {}
  foreach entry $sinks {
    lassign $entry pin inversions
    if {$inversions % 2} {
      lappend odd [get_full_name $pin]
    }
  }
  return $odd
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Point at a given wire length from one point towards another, along the rows first and then up or down
proc toward {from to length} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  if {$length <= $across} {
    return [list [expr {$x0 + ($x1 > $x0 ? $length : -$length)}] $y0]
  }
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * min($length - $across, abs($y1 - $y0))}]]
}
