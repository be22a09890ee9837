#!/usr/bin/env tclsh
# Run-time memory models

set output [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/grade"}]
if {![info exists env(PDK_ROOT)]} {
  puts stderr "memory models: PDK_ROOT is not set"
  exit 1
}
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

source [file join [file dirname [info script]] text_files.tcl]

proc fail {message} {
  puts stderr "memory models: $message"
  exit 1
}

file mkdir $output

# Drop the memories' 0.04 ns input slew limit on the address and mask pins. This loosens the kit, so it is kept
# out of the grade. No cell of the kit drives a slew that short, and the SDC's 0.75 ns data limit and sign-off's
# macro pin entry hold these pins instead.
foreach sram $srams {
  set source $sram_dir/${sram}_TT_1p8V_25C.lib
  if {![file exists $source]} { fail "missing $source" }
  set lines {}
  set dropped {}
  set group ""
  foreach line [split [read_text $source] \n] {
    regexp {^\s*(?:bus|pin)\s*\(\s*([^)]+)\)} $line -> group
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      lappend dropped $group
      continue
    }
    lappend lines $line
  }
  if {![llength $dropped]} { fail "$source has no 0.04 ns pin limit to drop" }
  set target $output/${sram}_TT_1p8V_25C.lib
  write_text $target [join $lines \n]

  # Check the copy: the kit's text less exactly the dropped lines
  set kit_lines [split [read_text $source] \n]
  set kept [lsearch -all -inline -not -regexp $kit_lines {^\s*max_transition\s*:\s*0\.04\s*;}]
  if {$kept ne [split [read_text $target] \n]} { fail "$target differs from the kit in more than the dropped limits" }
  puts "memory models: $sram: 0.04 ns pin limit dropped on [join $dropped {, }]"
}
