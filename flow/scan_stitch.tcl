# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A A0} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set iterm $next
  }
  return none
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort flops by domain and find the first synchroniser stages
set flops {}
array set domain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    set domain($inst) [clock_port [$inst findITerm CLK]]
  }
}
set first_stages {}
foreach inst $flops {
  set first 0
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    set driver [driver_of $data_net]
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      if {[info exists domain($source)] && $domain($source) ne $domain($inst)} {
        set first 1
      }
    }
  }
  if {$first || [matches_any [$inst getName] $SYNC_PATTERN]} {
    lappend first_stages $inst
  }
}
set fe_flops {}
set core_flops {}
foreach inst $flops {
  switch -- $domain($inst) \
    $FE_CLOCK {lappend fe_flops $inst} \
    $CORE_CLOCK {lappend core_flops $inst} \
    default {
      puts "ERROR: [$inst getName] is clocked from '$domain($inst)'"
      exit 1
    }
}
puts "scan flops: [llength $flops] ([llength $core_flops] $CORE_CLOCK, [llength $fe_flops] $FE_CLOCK), [llength $first_stages] synchroniser stages"

# Order a group up one half and down the other, so both ends face the south edge
proc u_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[location $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $up $down] {lindex $item 0}]
}

# Cut the core flops into slabs from west to east, one chain each
set core_chains [expr {$SCAN_CHAINS - 1}]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
if {$per_chain > $SCAN_MAX_LENGTH || [llength $fe_flops] > $SCAN_MAX_LENGTH} {
  puts "ERROR: chains of $per_chain core and [llength $fe_flops] fe flops exceed $SCAN_MAX_LENGTH"
  exit 1
}
set by_x [lmap item [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[location $inst]}]] {lindex $item 0}]
array set chain {}
for {set index 0} {$index < $core_chains} {incr index} {
  set chain($index) [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
}
set chain($FE_CHAIN) $fe_flops

proc is_falling {inst} {
  return [regexp {__s?e?df[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]
}

# Collect the ports and flops that reach a net through logic, stopping at flops
proc net_sources {net} {
  set sources {}
  set pending [list $net]
  array set seen [list $net 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[array size seen] > 64} {
      return {deep}
    }
    foreach term [$net getBTerms] {
      lappend sources "port [$term getName]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[info exists ::domain($inst)]} {
      lappend sources "flop $::domain($inst)"
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend sources "macro"
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![info exists seen($input)]} {
        set seen($input) 1
        lappend pending $input
      }
    }
  }
  return [lsort -unique $sources]
}

# A chain may end only on a flop whose asynchronous reset or set comes from its own domain's reset,
# through its synchroniser or the test bypass, so that scan_out is defined from reset on.
array set reset_port [list $CORE_CLOCK $CORE_RESET $FE_CLOCK $FE_RESET]
array set net_domain {}
proc reset_domain {net} {
  if {[info exists ::net_domain($net)]} {
    return $::net_domain($net)
  }
  set result none
  set sources [net_sources $net]
  foreach clock [array names ::reset_port] {
    set allowed [list "port $::reset_port($clock)" "port $::TEST_MODE_PORT" "flop $clock"]
    if {[lsearch -exact $sources "port $::reset_port($clock)"] < 0} {
      continue
    }
    set own 1
    foreach source $sources {
      if {[lsearch -exact $allowed $source] < 0} {
        set own 0
      }
    }
    if {$own} {
      set result $clock
    }
  }
  set ::net_domain($net) $result
  return $result
}

proc can_end_chain {inst} {
  if {[lsearch -exact $::first_stages $inst] >= 0} {
    return 0
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reset_domain [$iterm getNet]] eq $::domain($inst)} {
      return 1
    }
  }
  return 0
}

proc distance {inst x y} {
  lassign [location $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set tail_flops [lmap inst $flops {expr {[can_end_chain $inst] ? $inst : [continue]}}]
puts "flops that can end a chain: [llength $tail_flops]"

array set port_x {}
array set port_y {}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set term [$block findBTerm "scan_out\[$index\]"]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    puts "ERROR: scan_out\[$index\] has no placed pin"
    exit 1
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set port_x($index) [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y($index) [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each chain the free flop of its domain nearest its scan_out that can end it, even from another slab.
# The long hop then lies on the shift path into the tail, not on the functional path from the tail to the port.
set pairs {}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set clock [expr {$index == $FE_CHAIN ? $FE_CLOCK : $CORE_CLOCK}]
  set rising 0
  foreach inst $chain($index) {
    if {![is_falling $inst]} {
      set rising 1
    }
  }
  foreach inst $tail_flops {
    if {$domain($inst) eq $clock && !($rising && [is_falling $inst])} {
      lappend pairs [list $index $inst [distance $inst $port_x($index) $port_y($index)]]
    }
  }
}
array set tail {}
array set taken {}
foreach pair [lsort -integer -index 2 $pairs] {
  lassign $pair index inst cost
  if {![info exists tail($index)] && ![info exists taken($inst)]} {
    set tail($index) [list $inst $cost]
    set taken($inst) 1
  }
}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  if {![info exists tail($index)]} {
    puts "ERROR: no flop with a reset of its own domain is left to end chain $index"
    exit 1
  }
}

# Name the gate or port that clocks a flop, before the clock tree is built
proc clock_group {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  return [expr {$driver eq "NULL" ? "root" : [[$driver getInst] getName]}]
}

# Order a slab's flops clock group by clock group, west to east, each group up and down.
# Neighbours in a chain then share a branch of the clock tree, and their shift paths need little hold padding;
# stitched by place alone, hops between gated branches took hold buffers that also slowed the functional paths.
proc group_order {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_group $inst] $inst
  }
  set ranked {}
  dict for {group members} $groups {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [lindex [location $inst] 0]}]
    }
    lappend ranked [list $group [expr {$total / [llength $members]}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend ordered {*}[u_order [dict get $groups [lindex $entry 0]]]
  }
  return $ordered
}

# Run each chain through its slab, falling-edge flops first, then its tail
set falling_edge 0
set group_hops 0
array set tail_note {}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set falling {}
  set rising {}
  foreach inst [group_order $chain($index)] {
    if {[info exists taken($inst)]} {
      continue
    }
    if {[is_falling $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  incr falling_edge [llength $falling]
  lassign $tail($index) last cost
  set chain($index) [concat $falling $rising [list $last]]
  set previous_group ""
  foreach inst $chain($index) {
    set group [clock_group $inst]
    if {$previous_group ne "" && $group ne $previous_group} {
      incr group_hops
    }
    set previous_group $group
  }
  set tail_note($index) [format "ends on %s, %.0f um from scan_out\[%d\]" [$last getName] [microns $cost] $index]
}
foreach index [array names chain] {
  if {[llength $chain($index)] > $SCAN_MAX_LENGTH} {
    puts "ERROR: chain $index holds [llength $chain($index)] flops, over $SCAN_MAX_LENGTH"
    exit 1
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    puts "ERROR: no port $name"
    exit 1
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

# Stitch each chain from its scan_in to its scan_out
set chain_file [open $RESULTS_DIR/scan_chains.txt w]
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain($index) {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
  set clock [expr {$index == $FE_CHAIN ? $FE_CLOCK : $CORE_CLOCK}]
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $chain($index)]"
  foreach inst $chain($index) {
    puts $chain_file [$inst getName]
  }
  puts [format "chain %2d: %4d flops on %s, %s" $index [llength $chain($index)] $clock $tail_note($index)]
}
close $chain_file
puts "falling-edge flops: $falling_edge; lockup latches: 0, since every chain stays in one clock domain; $group_hops hops between clock groups"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Buffer scan_en as a tree: leaves along each chain, one branch per chain
set buffer_master [$db findMaster $SCAN_EN_BUFFER]
proc add_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set enable_net [port_net scan_en]
set enable_term [$block findBTerm scan_en]
set enable_pin [[lindex [$enable_term getBPins] 0] getBBox]
set root_x [$enable_pin xMin]
set root_y [$enable_pin yMax]
set root_net [add_buffer scan_en_root $enable_net $root_x [expr {$root_y + [dbu 20]}]]
set leaf_count 0
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  lassign [centroid $chain($index)] branch_x branch_y
  set branch_net [add_buffer "scan_en_branch_$index" $root_net $branch_x $branch_y]
  set length [llength $chain($index)]
  for {set first 0} {$first < $length} {incr first $SCAN_EN_FANOUT} {
    set group [lrange $chain($index) $first [expr {$first + $SCAN_EN_FANOUT - 1}]]
    lassign [centroid $group] leaf_x leaf_y
    set leaf_net [add_buffer "scan_en_leaf_${index}_$first" $branch_net $leaf_x $leaf_y]
    foreach inst $group {
      [$inst findITerm SCE] connect $leaf_net
    }
    incr leaf_count
  }
}
puts "scan_en tree: 1 root, $SCAN_CHAINS branches, $leaf_count leaves"

# Confirm every scan pin is driven
foreach inst $flops {
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      puts "ERROR: [$inst getName]/$pin is unconnected"
      exit 1
    }
  }
}
