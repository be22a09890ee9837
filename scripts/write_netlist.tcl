# Netlist of a layout

foreach name {LAYOUT_DEF LAYOUT_NETLIST TECH_LEF CELL_LEF MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist: $name is not set"
    exit 1
  }
}

# Read the views, then the layout
foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Write the connectivity
write_verilog $::env(LAYOUT_NETLIST)
puts "write_netlist: wrote $::env(LAYOUT_NETLIST)"
exit 0
