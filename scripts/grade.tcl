#!/usr/bin/env tclsh
# Long-life grade

set output [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/grade"}]
if {![info exists env(PDK_ROOT)]} {
  puts stderr "grade: PDK_ROOT is not set"
  exit 1
}
set cell_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set data_transition 0.75
set clock_transition 0.40
set ocv 0.05
set macro_ocv 0.10
set aging 1.07

source [file join [file dirname [info script]] text_files.tcl]

proc fail {message} {
  puts stderr "grade: $message"
  exit 1
}

file mkdir $output

# Tighten every max_transition of the cell libraries to the grade
foreach corner $corners {
  set source $cell_dir/sky130_fd_sc_hd__$corner.lib
  if {![file exists $source]} { fail "missing $source" }
  set lines {}
  set tightened 0
  set kept 0
  foreach line [split [read_text $source] \n] {
    if {[regexp {^(\s*(?:default_)?max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$} $line -> head value tail]} {
      if {$value > $data_transition} {
        set line "$head$data_transition$tail"
        incr tightened
      } else {
        incr kept
      }
    }
    lappend lines $line
  }
  if {$tightened == 0} { fail "$source has no max_transition above $data_transition" }
  set target $output/sky130_fd_sc_hd__$corner.lib
  write_text $target [join $lines \n]

  # Check the copy: no limit above the grade, and as many limits as the kit
  set found 0
  foreach {match value} [regexp -all -inline -line {max_transition\s*:\s*([-+0-9.eE]+)} [read_text $target]] {
    if {$value > $data_transition} { fail "$target still has max_transition $value" }
    incr found
  }
  if {$found != $tightened + $kept} { fail "$target has $found limits, the kit [expr {$tightened + $kept}]" }
  puts "grade: $corner: $tightened limits tightened to $data_transition ns, $kept already below"
}

# Write the derates and transition limits for the SDC
set late_cell [format %.4f [expr {(1 + $ocv) * $aging}]]
set late_macro [format %.4f [expr {(1 + $macro_ocv) * $aging}]]
set fragment [string map [list \
  @LATE_CELL@ $late_cell \
  @LATE_MACRO@ $late_macro \
  @EARLY_CELL@ [format %.2f [expr {1 - $ocv}]] \
  @EARLY_MACRO@ [format %.2f [expr {1 - $macro_ocv}]] \
  @LATE_OCV@ [format %.2f [expr {1 + $ocv}]] \
  @LATE_MACRO_OCV@ [format %.2f [expr {1 + $macro_ocv}]] \
  @NET_LATE@ [format %.2f [expr {1 + $ocv}]] \
  @NET_EARLY@ [format %.2f [expr {1 - $ocv}]] \
  @DATA@ $data_transition \
  @CLOCK@ $clock_transition \
  @MACROS@ [join $srams " "]] {# Long-life grade, written by scripts/grade.tcl

# Find the corner's role
if {[info exists grade_role]} {
  set grade_corner_role $grade_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(GRADE_ROLE)]} {
  set grade_corner_role $::env(GRADE_ROLE)
} else {
  error "grade: no corner role; set grade_role, SIGNOFF_ROLE or GRADE_ROLE to slow, typical or fast"
}

# Derate cells, nets and the typical-only memories.
# The slow corner adds 7% of end-of-life aging on late cell delays, stacked on OCV.
switch -- $grade_corner_role {
  slow {
    set_timing_derate -cell_delay -late @LATE_CELL@
    set_timing_derate -cell_delay -early @EARLY_CELL@
    set grade_macro_late @LATE_MACRO@
  }
  typical -
  fast {
    set_timing_derate -cell_delay -late @LATE_OCV@
    set_timing_derate -cell_delay -early @EARLY_CELL@
    set grade_macro_late @LATE_MACRO_OCV@
  }
  default {
    error "grade: unknown corner role $grade_corner_role"
  }
}
set_timing_derate -net_delay -late @NET_LATE@
set_timing_derate -net_delay -early @NET_EARLY@
foreach grade_macro {@MACROS@} {
  set_timing_derate -cell_delay -late $grade_macro_late [get_lib_cells */$grade_macro]
  set_timing_derate -cell_delay -early @EARLY_MACRO@ [get_lib_cells */$grade_macro]
}

# Limit transitions
set_max_transition @DATA@ [current_design]
set_max_transition -clock_path @CLOCK@ [all_clocks]
}]
write_text $output/grade.sdc $fragment
puts "grade: wrote $output/grade.sdc (slow late cell derate $late_cell, macros $late_macro)"

# Check that no value written is looser than the kit's
set kit_limit {}
foreach corner $corners {
  set source $cell_dir/sky130_fd_sc_hd__$corner.lib
  set target $output/sky130_fd_sc_hd__$corner.lib
  set kit_lines [split [read_text $source] \n]
  set graded_lines [split [read_text $target] \n]
  if {[llength $kit_lines] != [llength $graded_lines]} {
    fail "$target has [llength $graded_lines] lines, the kit [llength $kit_lines]"
  }
  set pattern {^\s*(?:default_)?max_transition\s*:\s*([-+0-9.eE]+)\s*;}
  set number 0
  foreach kit_line $kit_lines graded_line $graded_lines {
    incr number
    if {[regexp $pattern $kit_line -> kit_value]} {
      if {![regexp $pattern $graded_line -> graded_value]} {
        fail "$target line $number is no longer a transition limit"
      }
      if {$graded_value > $kit_value} {
        fail "$target line $number: max_transition $graded_value is looser than the kit's $kit_value"
      }
      if {[regexp {default_max_transition} $kit_line]} {
        lappend kit_limit $kit_value
      }
    } elseif {$graded_line ne $kit_line} {
      fail "$target line $number differs from the kit in more than a transition limit"
    }
  }
}
if {[llength $kit_limit] != [llength $corners]} { fail "the kit's cell libraries name no default_max_transition" }
set kit_limit [tcl::mathfunc::min {*}$kit_limit]

# Late derates must not fall below 1, early ones not rise above it, and the SDC's limits must be within the kit's
set checked 0
foreach line [split [read_text $output/grade.sdc] \n] {
  set line [string trim $line]
  if {[regexp {^set_timing_derate .*-late\s+\$grade_macro_late\M} $line]} continue
  if {[regexp {^set_timing_derate .*-late\s+([-+0-9.eE]+)(\s|$)} $line -> value] ||
      [regexp {^set grade_macro_late\s+([-+0-9.eE]+)$} $line -> value]} {
    if {$value < 1.0} { fail "grade.sdc: late derate $value is looser than the kit's 1.0: $line" }
  } elseif {[regexp {^set_timing_derate .*-early\s+([-+0-9.eE]+)(\s|$)} $line -> value]} {
    if {$value > 1.0} { fail "grade.sdc: early derate $value is looser than the kit's 1.0: $line" }
  } elseif {[regexp {^set_max_transition\s+(?:-clock_path\s+)?([-+0-9.eE]+)\s} $line -> value]} {
    if {$value > $kit_limit} { fail "grade.sdc: transition limit $value is looser than the kit's $kit_limit ns: $line" }
  } elseif {[regexp {^(set_timing_derate|set_max_transition|set grade_macro_late)} $line]} {
    fail "grade.sdc: cannot judge '$line'"
  } else {
    continue
  }
  incr checked
}
if {$checked == 0} { fail "grade.sdc holds no value to check" }
puts "grade: $checked values of grade.sdc and every limit of the cell libraries are as tight as the kit's or tighter"
