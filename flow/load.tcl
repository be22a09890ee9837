# Shared stage procedures

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]

proc require_file {path} {
  if {![file exists $path]} {
    puts "ERROR: missing input $path"
    exit 1
  }
}

proc read_libraries {} {
  foreach lef [concat [list $::TECH_LEF $::CELL_LEF] $::MACRO_LEFS] {
    require_file $lef
    read_lef $lef
  }
  foreach lib $::SLOW_LIBS {
    require_file $lib
    read_liberty $lib
  }
}

proc read_stage {name} {
  set path $::RESULTS_DIR/$name.odb
  require_file $path
  read_libraries
  read_db $path
}

# Read a stage with the slow corner for setup and the fast one for hold
proc read_stage_corners {name} {
  set path $::RESULTS_DIR/$name.odb
  require_file $path
  foreach lef [concat [list $::TECH_LEF $::CELL_LEF] $::MACRO_LEFS] {
    require_file $lef
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::SLOW_LIBS {
    require_file $lib
    read_liberty -corner slow $lib
  }
  foreach lib $::FAST_LIBS {
    require_file $lib
    read_liberty -corner fast $lib
  }
  read_db $path
}

# The grade's slow derates stand for both corners, because derates are not set by corner.
# They are the larger, so fast-corner hold is judged with the longer capture clock.
# The layout's constraints time both modes' paths at once: see their header.
proc read_constraints {} {
  require_file $::FLOW_SDC
  set ::grade_role slow
  read_sdc $::FLOW_SDC
  source $::PLATFORM_DIR/setRC.tcl
}

proc save_stage {name} {
  file mkdir $::RESULTS_DIR
  write_db $::RESULTS_DIR/$name.odb
  write_def $::RESULTS_DIR/$name.def
  puts "saved $::RESULTS_DIR/$name.odb and $name.def"
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc scan_twin {master_name} {
  regsub {__(e?df)} $master_name {__s\1} twin
  return $twin
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Label each cell by the unit of its own name, or of the nearest named register,
# since synthesis keeps hierarchical names on registers only.
# Rules are label and pattern list pairs, and the first that matches wins.
proc unit_labels {rules} {
  array set label {}
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    foreach {name patterns} $rules {
      if {[matches_any [$inst getName] $patterns]} {
        set label($inst) $name
        lappend frontier $inst
        break
      }
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![info exists label($neighbour)] && ![is_macro $neighbour]} {
            set label($neighbour) $label($inst)
            lappend next $neighbour
          }
        }
      }
    }
    set frontier $next
  }
  return [array get label]
}

# Macros with their nominal channels, or a given margin, clipped to the core
proc macro_keepouts {{x_margin ""} {y_margin ""}} {
  if {$x_margin eq ""} {
    set x_margin $::CONTROL_CHANNEL
  }
  if {$y_margin eq ""} {
    set y_margin $::DATA_CHANNEL
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {max([microns [$box xMin]] - $x_margin, [microns [$core xMin]])}] \
      [expr {max([microns [$box yMin]] - $y_margin, [microns [$core yMin]])}] \
      [expr {min([microns [$box xMax]] + $x_margin, [microns [$core xMax]])}] \
      [expr {min([microns [$box yMax]] + $y_margin, [microns [$core yMax]])}]]
  }
  return $keepouts
}

# Cell area outside the keep-outs over the core area outside them
proc open_region_utilisation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepouts [macro_keepouts]
  set open_area [open_area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] \
    [microns [$core yMax]]] $keepouts]
  set cell_area 0.0
  set channel_cells 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[inside_any $x $y $keepouts]} {
      incr channel_cells
    } else {
      set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $cell_area $open_area [expr {$cell_area / $open_area}] $channel_cells]
}

# Cells that may stand in a channel: taps, buffers, inverters, the cells on macro nets and those a stage holds there
set ::channel_held [dict create]
proc channel_allowed {inst} {
  return [expr {[dict exists $::channel_held [$inst getName]] ||
                [regexp {__(tap|fill|decap|buf|clkbuf|inv|clkinv)} [[$inst getMaster] getName]] || [on_macro_net $inst]}]
}

# Legalise, then again with the channels closed, so that logic that landed in them moves out.
# The cells that may stand in a channel are held where the first pass put them.
proc legalise {} {
  detailed_placement
  set block [ord::get_db_block]
  set keepouts [macro_keepouts]
  set held {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [$inst isFixed] || ![$inst isPlaced] || ![channel_allowed $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[inside_any [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $keepouts]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set closed {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    lappend closed [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  }
  detailed_placement
  foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Remove the placement fences and their groups
proc lift_fences {} {
  set block [ord::get_db_block]
  set lifted 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr lifted
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $lifted
}

# Nearest point outside every keep-out, straight out of the keep-outs around a point
proc nearest_exit {x y keepouts margin} {
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                            [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
      lassign $candidate cx cy
      if {$cx < [microns [$core xMin]] || $cx > [microns [$core xMax]] ||
          $cy < [microns [$core yMin]] || $cy > [microns [$core yMax]] || [inside_any $cx $cy $keepouts]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  return [lrange $best 1 2]
}

# Mean position of the cells that share a net with a cell
proc neighbour_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [is_macro $neighbour]} {
        continue
      }
      set box [$neighbour getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

# Move cells that are not part of a macro interface out of the channels, towards the cells they drive and read,
# because the nearest channel edge can lie hundreds of microns from them.
# A cell that legalising keeps sending back goes to the nearest edge instead.
proc evict_from_channels {{margin 6.0} {towards_neighbours 1}} {
  set block [ord::get_db_block]
  set keepouts [macro_keepouts]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_macro $inst] || [$inst isFixed] || [channel_allowed $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![inside_any $x $y $keepouts]} {
      continue
    }
    set target {}
    if {$towards_neighbours} {
      set target [neighbour_centre $inst]
    }
    if {$target eq {}} {
      set target [list $x $y]
    }
    if {[inside_any {*}$target $keepouts]} {
      set target [nearest_exit {*}$target $keepouts $margin]
    }
    if {$target ne {}} {
      lassign $target cx cy
      $inst setLocation [dbu [expr {$cx - [microns [$master getWidth]] / 2}]] [dbu [expr {$cy - [microns [$master getHeight]] / 2}]]
      incr moved
    }
  }
  return $moved
}

# Hold every net but the supply and the given trunk nets to the signal layers, since detailed routing reaches met5
# for the trunks
proc hold_signal_layers {trunk_names} {
  if {[info commands tool_route_on_layers] eq ""} {
    puts "ERROR: the layout tool's hooks give no way to hold nets to layers"
    exit 1
  }
  set trunk [dict create]
  foreach name $trunk_names {
    dict set trunk $name 1
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunk [$net getName]]} {
      lappend names [$net getName]
    }
  }
  tool_route_on_layers [get_nets $names] $::SIGNAL_LAYERS
  puts "[llength $names] signal nets held to $::SIGNAL_LAYERS"
}

# Signal nets with any wire or via above the top signal layer. The trunks carry the wide rule.
proc signal_nets_above {} {
  set top [[[ord::get_db_tech] findLayer [lindex [split $::SIGNAL_LAYERS -] 1]] getRoutingLevel]
  set nets {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || $wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Load pins of an antenna report's violations
proc antenna_pins {report} {
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
      lappend pins [list $inst $pin]
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Cure antenna violations with diodes alone, and route signal nets that reach above the signal layers again.
# The router cures a long met4 wire's antenna ratio with a bridge on met5, which the signal layers do not allow.
# Where diodes cannot mend a pin, a buffer beside it splits the net.
proc route_on_signal_layers {label} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets [signal_nets_above]
    set report $::RESULTS_DIR/reports/${label}_antenna_$pass.rpt
    set violations [check_antennas -report_file $report]
    if {![string is integer -strict $violations]} {
      puts "ERROR: the antenna check gave no count of violations ('$violations')"
      exit 1
    }
    puts "$label pass $pass: [llength $nets] signal nets above $::SIGNAL_LAYERS, $violations antenna violations"
    if {[llength $nets] == 0 && $violations == 0} {
      return
    }

    # Buffer the pins that the diodes of the pass before left in violation
    set buffered 0
    if {$pass > 1} {
      foreach entry [antenna_pins $report] {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $::ANTENNA_BUFFER -load_pins [get_pins $inst_name/$pin_name] -location [list $x $y] \
          -buffer_name antenna_buffer -net_name antenna_net
        lappend nets $net
        incr buffered
      }
      if {$buffered > 0} {
        detailed_placement
        puts "$label pass $pass: $buffered buffers put beside pins that diodes left in violation"
      }
    }

    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -skip_antennas \
      -output_drc $::RESULTS_DIR/reports/${label}_drc_$pass.rpt -verbose 1
    repair_antennas $::DIODE_CELL -diode_only
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -skip_antennas \
      -output_drc $::RESULTS_DIR/reports/${label}_drc_$pass.rpt -verbose 1
  }
  set nets [signal_nets_above]
  set violations [check_antennas -report_file $::RESULTS_DIR/reports/${label}_antenna.rpt]
  puts "$label: [llength $nets] signal nets above $::SIGNAL_LAYERS and $violations antenna violations left"
}

# Options and steps that only the layout tool in use has, from its hooks
set ::tool_cts_options {}
set ::tool_repair_in_place {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  require_file $::env(PNR_HOOKS)
  source $::env(PNR_HOOKS)
}

set_thread_count $::THREADS
