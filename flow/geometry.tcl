# Layout geometry procedures

# Keep this file to the database's own commands, because the floorplan check sources it in the open tool too.

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
  return [string equal [[$inst getMaster] getType] BLOCK]
}

proc is_flop {master} {
  return [regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc on_macro_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[is_macro [$other getInst]]} {
        return 1
      }
    }
  }
  return 0
}

# Area of the box x1 y1 x2 y2 that none of the boxes covers, on the grid of all their edges clipped to it
proc open_area {area boxes} {
  lassign $area left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {min(max($x1, $left), $right)}] [expr {min(max($x2, $left), $right)}]
    lappend ys [expr {min(max($y1, $bottom), $top)}] [expr {min(max($y2, $bottom), $top)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set open 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x1 [lindex $xs $i]
      set x2 [lindex $xs [expr {$i + 1}]]
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      if {![inside_any [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $boxes]} {
        set open [expr {$open + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
  return $open
}
