# Netlist of a layout for simulation

source [file join [file dirname [info script]] target_session.tcl]
setting TARGET_LAYOUT $RESULTS_DIR/final.def
setting POWER_NETLIST $RESULTS_DIR/targets/power/netlist.v

# Write the layout's logic without physical-only cells
read_layout $TARGET_LAYOUT
read_corner_libraries tt_025C_1v80
file mkdir [file dirname $POWER_NETLIST]
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $POWER_NETLIST
puts "netlist: $POWER_NETLIST"
