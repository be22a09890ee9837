# Layout picture

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $TECH_LEF $CELL_LEF] $MACRO_LEFS] {
  read_lef $lef
}
setting PICTURE_STAGE place
setting PICTURE_FILE $RESULTS_DIR/$PICTURE_STAGE.png
setting PICTURE_RESOLUTION 2.0
read_def $RESULTS_DIR/$PICTURE_STAGE.def

# Leave the supply grid out, since its straps would hide the cells
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}

# Draw in batch mode, since a headless window fails to write images this large
save_image -resolution $PICTURE_RESOLUTION {*}$options [file normalize $PICTURE_FILE]
puts "wrote $PICTURE_FILE"
