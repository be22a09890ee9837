# ERU power grid

source [file join [file dirname [info script]] load.tcl]

read_stage scan_swap

# Connect cell and macro supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid inside a met4/met5 ring, which carries the block pins
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $RING_WIDTH -spacings $RING_SPACING \
  -core_offsets $RING_OFFSET
add_pdn_stripe -grid core_grid -layer met1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $MET4_WIDTH -pitch $MET4_PITCH -offset $MET4_OFFSET
add_pdn_stripe -grid core_grid -layer met5 -width $MET5_WIDTH -pitch $MET5_PITCH -offset $MET5_OFFSET \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAM supply pins to the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells [list $GAIN_MASTER $SMALL_MASTER] \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Make the ring and the met5 straps' ends on the west and east edges the block pins.
# Fed at the ring alone, whose met5 sides are the north and south ones, the centre memory dropped 3.2%
# through the thin met4 straps; every met5 strap now also takes the supply at both ends.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_pin_length [dbu $EDGE_PIN_LENGTH]
foreach {net_name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType $kind
  $term setIoType INOUT
  $term setSpecial
  set pins 0
  set edge_pins 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set boxes {}
      if {[$shape getWireShapeType] eq "RING"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {[$shape getWireShapeType] eq "STRIPE" && [[$shape getTechLayer] getName] eq "met5"} {
        if {[$shape xMin] <= [$die xMin]} {
          lappend boxes [list [$shape xMin] [$shape yMin] [expr {[$shape xMin] + $edge_pin_length}] [$shape yMax]]
        }
        if {[$shape xMax] >= [$die xMax]} {
          lappend boxes [list [expr {[$shape xMax] - $edge_pin_length}] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        incr edge_pins [llength $boxes]
      }
      foreach box $boxes {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$shape getTechLayer] {*}$box
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  puts "$net_name: $pins pins, $edge_pins of them at met5 strap ends"
  if {$edge_pins == 0} {
    puts "ERROR: no met5 strap of $net_name reaches the west or east edge"
    exit 1
  }
  if {$pins == 0} {
    puts "ERROR: no ring found on $net_name"
    exit 1
  }
}

save_stage pdn
