# ERU synthesis

set out $env(SYNTH_OUT)
set rtl $env(SYNTH_RTL)
set grade $env(GRADE_DIR)
set kit $env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out

set_thread_count $env(THREADS)

# Libraries, slow corner graded, memories last
read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*} $grade/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $grade/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Registers as written
# Keep equal registers, because every lane holds its own copy of the event for fan-out.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources, packages first
set packages [lsort [glob $rtl/*_pkg.sv]]
set modules [lsort [glob $rtl/*.sv]]
foreach package $packages { set modules [lsearch -all -inline -not -exact $modules $package] }
read_rtl -top eru {*}$packages {*}$modules

# Constraints at the slow corner
set grade_role slow
read_sdc -read_dir /opt/signoff -read_dir $grade $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $env(SYNTH_NETLIST)
puts "synthesis: wrote $env(SYNTH_NETLIST)"
