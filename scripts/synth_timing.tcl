# Timing of the synthesized netlist

set netlist $env(TIMING_NETLIST)
set grade $env(GRADE_DIR)
set reports $env(TIMING_REPORTS)
set mode $env(TIMING_MODE)
set role $env(GRADE_ROLE)
set corner [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $role]
set kit $env(PDK_ROOT)/sky130A/libs.ref
file mkdir $reports

# Read the graded libraries, the views and the netlist
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $grade/sky130_fd_sc_hd__$corner.lib
read_liberty $grade/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $netlist
link_design eru
read_sdc constraints/eru_$mode.sdc
set prefix $reports/${mode}_$corner

# Check the constraints against the netlist
check_setup -verbose > $prefix.check_setup.txt
report_disabled_edges > $prefix.disabled.txt
report_checks -from [get_clocks fe_clk] -to [get_clocks core_clk] -group_path_count 2000 -format end > $prefix.fe_to_core.txt
report_checks -from [get_clocks core_clk] -to [get_clocks fe_clk] -group_path_count 2000 -format end > $prefix.core_to_fe.txt

# Stop where check_setup finds a fault, or a path between the clocks is timed by a clock and not by its bound
proc read_report {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}
set faults {}
if {[string trim [read_report $prefix.check_setup.txt]] ne ""} {
  lappend faults "check_setup reports faults in $prefix.check_setup.txt"
}
foreach direction {fe_to_core core_to_fe} {
  foreach {line group} [regexp -all -inline -line {^\S+ group (.*)$} [read_report $prefix.$direction.txt]] {
    if {$group ne "path delay"} {
      lappend faults "$direction has paths in group $group, not under a max delay bound"
    }
  }
}
if {[llength $faults]} {
  puts "timing: [join $faults "\ntiming: "]"
  exit 1
}
puts "timing: $mode: check_setup clean, every path between the clocks bounded"

# Buffer the nets that synthesis leaves to layout, without wires, so that paths read as after repair
initialize_floorplan -utilization 40 -aspect_ratio 1.4 -core_space 30 -site unithd
repair_design -pre_placement

# Report the paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $prefix.setup.txt
report_checks -path_delay max -group_path_count 100 -format end > $prefix.setup_ends.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -fields {slew fanout} -digits 3 > $prefix.setup_registers.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
puts [format "timing: %s %s worst setup slack %.3f, TNS %.3f, worst hold slack %.3f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
