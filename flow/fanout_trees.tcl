# High-fanout buffer trees

# Split located items into groups of at most $size, halving along the wider side
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build a tree of buffers under one net, level by level from the loads up.
# Each leaf buffer drives up to $size loads, and each buffer above it up to $branches buffers,
# so that no net of the tree spans much more than its own cluster.
proc build_fanout_tree {net leaf_cell upper_cell size branches} {
  set block [ord::get_db_block]
  set name [$net getName]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [pin_place $iterm]]
    }
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set level 0
  set cell $leaf_cell
  set added 0
  while {[llength $items] > $size} {
    set next {}
    set group_number 0
    foreach group [split_by_place $items $size] {
      set pins [lmap item $group {lindex $item 0}]
      set x [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group]}]
      set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell \
        -location [list [microns $x] [microns $y]] -buffer_name fanout_${label}_${level}_$group_number \
        -net_name fanout_${label}_${level}_$group_number]
      set inst [$block findInst [get_full_name $buffer]]
      lappend next [list "[$inst getName]/A" $x $y]
      incr group_number
      incr added
    }
    set items $next
    set cell $upper_cell
    set size $branches
    incr level
  }
  puts "fanout tree on $name: $added buffers in $level levels"
  return $added
}

# Give every signal net above the threshold a tree, clock nets aside
proc build_fanout_trees {threshold leaf_cell upper_cell size branches} {
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $threshold} {
      lappend nets $net
    }
  }
  set added 0
  foreach net $nets {
    incr added [build_fanout_tree $net $leaf_cell $upper_cell $size $branches]
  }
  puts "fanout trees: [llength $nets] nets over $threshold loads, $added buffers"
}
