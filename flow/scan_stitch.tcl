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
  set chain($index) [u_order [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]
}
set chain($FE_CHAIN) [u_order $fe_flops]

# Keep falling-edge flops ahead of rising-edge ones, and no synchroniser first stage last
set falling_edge 0
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set falling {}
  set rising {}
  foreach inst $chain($index) {
    if {[regexp {__s?e?df[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  incr falling_edge [llength $falling]
  set order [concat $falling $rising]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[lsearch -exact $first_stages [lindex $order $last]] < 0} {
      break
    }
  }
  if {$last < 0} {
    puts "ERROR: chain $index holds only synchroniser stages"
    exit 1
  }
  set chain($index) [concat [lreplace $order $last $last] [list [lindex $order $last]]]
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
  puts [format "chain %2d: %4d flops on %s" $index [llength $chain($index)] $clock]
}
close $chain_file
puts "falling-edge flops: $falling_edge; lockup latches: 0, since every chain stays in one clock domain"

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
