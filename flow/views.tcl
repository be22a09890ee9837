# Hand-off views

source [file join [file dirname [info script]] load.tcl]

# Pick the corner
# Each corner's views are written in a session of their own, because with several corners loaded the fast
# view takes the slow corner's clock-to-output and hides hold misses at the chip level.
setting VIEW_ROLE slow
switch -- $VIEW_ROLE {
  slow {
    set corner_name ss_100C_1v60
    set corner_libs $::env(SLOW_LIBS)
    set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  }
  fast {
    set corner_name ff_n40C_1v95
    set corner_libs $::env(FAST_LIBS)
    set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
  }
  default {
    puts "ERROR: unknown view role $VIEW_ROLE"
    exit 1
  }
}
set views_dir $::RESULTS_DIR/views
file mkdir $views_dir

# Read the final layout
foreach lef [concat [list $::TECH_LEF $::CELL_LEF] $::MACRO_LEFS] {
  require_file $lef
  read_lef $lef
}
foreach lib $corner_libs {
  require_file $lib
  read_liberty $lib
}
require_file $::RESULTS_DIR/final.odb
read_db $::RESULTS_DIR/final.odb

# Extract parasitics
require_file $rc_rules
extract_parasitics -ext_model_file $rc_rules
write_spef $views_dir/eru_$corner_name.spef
read_spef $views_dir/eru_$corner_name.spef

# Read the constraints without the port drivers
# A driving cell on the clock ports would be counted into every arc of the timing model.
set ::grade_role $VIEW_ROLE
set ::eru_timing_view 1
read_sdc $::FUNC_SDC
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name eru_$corner_name -cell_name eru $views_dir/eru_$corner_name.lib
puts "views: wrote eru_$corner_name.spef and eru_$corner_name.lib"

# Write the abstract and the netlist once
if {$VIEW_ROLE eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/eru.lef
  write_verilog $views_dir/eru.v
  puts "views: wrote eru.lef and eru.v"
}
