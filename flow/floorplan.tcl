# ERU floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the netlist
read_libraries
require_file $NETLIST
read_verilog $NETLIST
link_design $DESIGN
set db [ord::get_db]
set block [ord::get_db_block]

# Name each cell's region by its unit
array set region [unit_labels [list east $EAST_UNITS middle $MIDDLE_UNITS west $WEST_UNITS]]

# Sum cell area by region, counting each flop as its scan twin
array set cell_area {west 0.0 middle 0.0 east 0.0}
set synth_area 0.0
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [master_area $master]}]
  if {[is_flop $master]} {
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} {
      puts "ERROR: [$master getName] has no scan twin"
      exit 1
    }
    set master $twin
  }
  set group [expr {[info exists region($inst)] ? $region($inst) : "west"}]
  set cell_area($group) [expr {$cell_area($group) + [master_area $master]}]
}
set scan_area [expr {$cell_area(west) + $cell_area(middle) + $cell_area(east)}]
puts [format "cell area: synthesized %.0f um2, with scan %.0f um2 (west %.0f, middle %.0f, east %.0f)" \
  $synth_area $scan_area $cell_area(west) $cell_area(middle) $cell_area(east)]

# Find the macros by master and role
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set gain_macros [macros_of $GAIN_MASTER $GAIN_PATTERN]
set depth_macros [macros_of $SMALL_MASTER $DEPTH_PATTERN]
set staging_macros [macros_of $SMALL_MASTER $STAGING_PATTERN]
if {[llength $gain_macros] != 8 || [llength $depth_macros] != 1 || [llength $staging_macros] != 5} {
  puts "ERROR: expected 8 gain, 1 depth and 5 staging macros, found [llength $gain_macros], [llength $depth_macros], [llength $staging_macros]"
  exit 1
}
set gain_master [$db findMaster $GAIN_MASTER]
set small_master [$db findMaster $SMALL_MASTER]
set gain_width [microns [$gain_master getWidth]]
set gain_height [microns [$gain_master getHeight]]
set small_width [microns [$small_master getWidth]]
set small_height [microns [$small_master getHeight]]

# Size the macro blocks, allowing one top-edge pitch per macro row
set data $DATA_CHANNEL
set control $CONTROL_CHANNEL
set gain_block_width [expr {2 * $gain_width + 3 * $control}]
set gain_block_height [expr {2 * $gain_height + 3 * $data + 2 * $SRAM_TOP_PITCH}]
set small_block_width [expr {2 * $small_width + 3 * $control}]
set small_block_height [expr {3 * $small_height + 4 * $data + 3 * $SRAM_TOP_PITCH}]

# Open area each region needs at the target, with taps counted as cells.
# The target holds for the placed cells, which buffering and repair make larger than the scan netlist.
set tap_width [microns [[$db findMaster $TAP_CELL] getWidth]]
set tap_share [expr {$tap_width / (2.0 * $TAP_DISTANCE)}]
set placed_target [expr {($TARGET_UTILISATION - $tap_share) / $PLACEMENT_GROWTH}]
set west_open [expr {($cell_area(west) + $cell_area(middle)) / $placed_target}]
set east_open [expr {$cell_area(east) / $placed_target}]

# Solve the core height for the aspect ratio
proc core_shape {height} {
  upvar gain_block_width gw gain_block_height gh small_block_width sw small_block_height sh
  upvar west_open west east_open east CORE_MARGIN margin
  set corrector [expr {max(0.0, ($west - $gw * ($height - 2 * $gh)) / $height)}]
  set lanes [expr {max(0.0, ($east - $sw * ($height - $sh)) / $height)}]
  set width [expr {$gw + $corrector + $sw + $lanes}]
  return [list $width $corrector $lanes [expr {($width + 2 * $margin) / ($height + 2 * $margin)}]]
}
set low [expr {2 * $gain_block_height + $MIN_BAND}]
set high 6000.0
if {[lindex [core_shape $low] 3] < $ASPECT} {
  puts "WARNING: the macro blocks alone are wider than the aspect ratio allows"
  set high $low
}
proc solve_height {low high} {
  for {set step 0} {$step < 60} {incr step} {
    set middle_height [expr {($low + $high) / 2.0}]
    if {[lindex [uplevel [list core_shape $middle_height]] 3] > $::ASPECT} {
      set low $middle_height
    } else {
      set high $middle_height
    }
  }
  return $low
}
foreach lib [$db getLibs] {
  set site [$lib findSite $SITE]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
proc outline {low high} {
  upvar row_height row_height site_width site_width CORE_MARGIN margin
  set core_height [expr {ceil([uplevel [list solve_height $low $high]] / $row_height) * $row_height}]
  lassign [uplevel [list core_shape $core_height]] core_width corrector_width lanes_width
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  return [list $core_width $core_height $corrector_width $lanes_width \
    [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]]
}
lassign [outline $low $high] core_width core_height corrector_width lanes_width die_area

# Shrink the open areas until the outline fits the goal
set full_west $west_open
set full_east $east_open
set scale 1.0
while {$die_area > $OUTLINE_GOAL_UM2 && $scale > 0.9} {
  set scale [expr {$scale - 0.0005}]
  set west_open [expr {$full_west * $scale}]
  set east_open [expr {$full_east * $scale}]
  lassign [outline $low $high] core_width core_height corrector_width lanes_width die_area
}
if {$scale < 1.0} {
  puts [format "open areas scaled by %.4f to keep the outline within %.0f um2" $scale $OUTLINE_GOAL_UM2]
}
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
set die_area_mm2 [expr {$die_width * $die_height / 1e6}]
puts [format "outline %.2f x %.2f um (%.3f mm2, aspect %.3f), core %.2f x %.2f um" \
  $die_width $die_height $die_area_mm2 [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "corrector strip %.1f um, lane strip %.1f um, band %.1f um" \
  $corrector_width $lanes_width [expr {$core_height - 2 * $gain_block_height}]]
if {$die_area_mm2 > $MAX_DIE_AREA_MM2} {
  puts "WARNING: outline above $MAX_DIE_AREA_MM2 mm2; the arrangement must change"
}

# Make the die, core and rows
initialize_floorplan -site $SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $PLATFORM_DIR/make_tracks.tcl
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Put SRAM top edges just above a multiple of the routing pitch
proc top_below {limit} {
  set steps [expr {floor(($limit - $::SRAM_TOP_OFFSET) / $::SRAM_TOP_PITCH)}]
  return [expr {$steps * $::SRAM_TOP_PITCH + $::SRAM_TOP_OFFSET}]
}
proc top_above {limit} {
  set steps [expr {ceil(($limit - $::SRAM_TOP_OFFSET) / $::SRAM_TOP_PITCH)}]
  return [expr {$steps * $::SRAM_TOP_PITCH + $::SRAM_TOP_OFFSET}]
}
proc on_site {x} {
  set left $::core_left
  return [expr {$left + ceil(($x - $left) / $::site_width) * $::site_width}]
}
proc place_sram {inst x y orient} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orient"
}

# Place the gain banks in two blocks of four, west, either side of the ingress band.
# In the split arrangement the corrector strip and a channel on each side stand between the two columns.
set west_column [on_site [expr {$core_left + $control}]]
switch -- $MEMORY_ARRANGEMENT {
  banks {
    set east_column [on_site [expr {$west_column + $gain_width + $control}]]
    set array_left [expr {$core_left + $gain_block_width + $corrector_width}]
  }
  split {
    set east_column [on_site [expr {$west_column + $gain_width + 2 * $control + $corrector_width}]]
    set array_left [expr {$east_column + $gain_width}]
  }
  default {
    puts "ERROR: unknown MEMORY_ARRANGEMENT '$MEMORY_ARRANGEMENT' (banks or split)"
    exit 1
  }
}
puts "memory arrangement $MEMORY_ARRANGEMENT"

set north_upper_top [top_below [expr {$core_top - $data}]]
set north_lower_top [top_below [expr {$north_upper_top - $gain_height - $data}]]
set south_lower_top [top_above [expr {$core_bottom + $data + $gain_height}]]
set south_upper_top [top_above [expr {$south_lower_top + $data + $gain_height}]]
set band_bottom [expr {$south_upper_top + $data}]
set band_top [expr {$north_lower_top - $gain_height - $data}]
set gain_slots [list \
  [list $east_column $north_lower_top R0] [list $west_column $north_lower_top MY] \
  [list $east_column $north_upper_top R0] [list $west_column $north_upper_top MY] \
  [list $east_column $south_upper_top MX] [list $west_column $south_upper_top R180] \
  [list $east_column $south_lower_top MX] [list $west_column $south_lower_top R180]]
foreach inst $gain_macros slot $gain_slots {
  lassign $slot x top orient
  place_sram $inst $x [expr {$top - $gain_height}] $orient
}

# Place the depth table and staging as a two by three array east of the corrector strip, or in the split
# arrangement east of the east column
set array_west [on_site [expr {$array_left + $control}]]
set array_east [on_site [expr {$array_west + $small_width + $control}]]
set array_top [top_below [expr {$core_top - $data}]]
set array_middle [top_below [expr {$array_top - $small_height - $data}]]
set array_bottom [top_below [expr {$array_middle - $small_height - $data}]]
place_sram [lindex $depth_macros 0] $array_west [expr {$array_bottom - $small_height}] R0
set staging_slots [list \
  [list $array_west $array_middle] [list $array_west $array_top] \
  [list $array_east $array_top] [list $array_east $array_middle] [list $array_east $array_bottom]]
foreach inst $staging_macros slot $staging_slots {
  lassign $slot x top
  place_sram $inst $x [expr {$top - $small_height}] R0
}

# Cover the channels with partial blockages
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  set channels [list \
    [list [expr {$left - $control}] [expr {$bottom - $data}] $left [expr {$top + $data}]] \
    [list $right [expr {$bottom - $data}] [expr {$right + $control}] [expr {$top + $data}]] \
    [list $left [expr {$bottom - $data}] $right $bottom] \
    [list $left $top $right [expr {$top + $data}]]]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
      [dbu [expr {max($x1, $core_left)}]] [dbu [expr {max($y1, $core_bottom)}]] \
      [dbu [expr {min($x2, $core_right)}]] [dbu [expr {min($y2, $core_top)}]]]
    $blockage setSoft
    $blockage setMaxDensity $CHANNEL_DENSITY
  }
}

# Cut rows under the macros and add taps
cut_rows
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL

# Place the stream pins mid-edge and the rest on the south edge
set port_names [lmap term [$block getBTerms] {$term getName}]
set in_pins [lsearch -all -inline -glob $port_names in_*]
set out_pins [lsearch -all -inline -glob $port_names out_*]
set south_pins [lsearch -all -inline -not -regexp $port_names {^(in|out)_}]
set die_middle_x [expr {$die_width / 2.0}]
set die_middle_y [expr {$die_height / 2.0}]
set stream_span [expr {min($band_top - $band_bottom, 160.0)}]
set_io_pin_constraint -pin_names $in_pins -region [format "left:%.1f-%.1f" \
  [expr {($band_top + $band_bottom - $stream_span) / 2.0}] [expr {($band_top + $band_bottom + $stream_span) / 2.0}]]
set_io_pin_constraint -pin_names $out_pins -region [format "right:%.1f-%.1f" \
  [expr {$die_middle_y - $stream_span / 2.0}] [expr {$die_middle_y + $stream_span / 2.0}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.1f-%.1f" \
  [expr {$die_middle_x - 150.0}] [expr {$die_middle_x + 150.0}]]
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $PIN_LAYER_VERTICAL

# Record the region figures
set macro_area 0.0
foreach inst [concat $gain_macros $depth_macros $staging_macros] {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
puts [format "macro area %.0f um2, band %.1f to %.1f um" $macro_area $band_bottom $band_top]

save_stage floorplan
