# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

read_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Replace each flop by its muxed-scan twin under the same name
set swapped 0
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin eq "NULL"} {
    puts "ERROR: [$master getName] of [$inst getName] has no scan twin"
    exit 1
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "ERROR: [$twin getName] has no pin $pin"
      exit 1
    }
    $iterm connect $net
  }
  incr swapped
  incr by_master([$twin getName])
}

# Report the swap
foreach master_name [lsort [array names by_master]] {
  puts [format "%-32s %6d" $master_name $by_master($master_name)]
}
puts "swapped $swapped flops to scan twins"

# Confirm that no plain flop is left
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    puts "ERROR: [$inst getName] is still [[$inst getMaster] getName]"
    exit 1
  }
}

save_stage scan_swap
