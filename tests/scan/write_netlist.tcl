# Netlist of a placed layout

foreach name {SCAN_DEF SCAN_NETLIST TECH_LEF CELL_LEF MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist.tcl: $name is not set"
    exit 1
  }
}

# Read the views, then the layout
foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# Write the connectivity
write_verilog $::env(SCAN_NETLIST)
puts "write_netlist.tcl: wrote $::env(SCAN_NETLIST)"
exit 0
