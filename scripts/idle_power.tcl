# Standard-cell power of one activity window

source [file join [file dirname [info script]] target_session.tcl]
setting TARGET_LAYOUT $RESULTS_DIR/final.def
setting POWER_ACTIVITY ""
setting POWER_SCOPE eru_tb/dut
setting POWER_WINDOW window
setting POWER_REPORT $RESULTS_DIR/targets/power/$POWER_WINDOW.power.json
setting MIN_ANNOTATED_PCT 95
require_file $POWER_ACTIVITY
puts "power: window $POWER_WINDOW, activity $POWER_ACTIVITY, layout $TARGET_LAYOUT"

# Load the typical corner with the functional constraints
set block [read_layout $TARGET_LAYOUT]
read_corner_libraries tt_025C_1v80
load_parasitics $block typical
read_mode_constraints func typical

# Annotate the window's activity and stop where too few pins are covered
read_saif -scope $POWER_SCOPE $POWER_ACTIVITY
set annotation_path [file rootname $POWER_REPORT].annotation.txt
report_activity_annotation > $annotation_path
set channel [open $annotation_path]
set counts [dict create]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    close $channel
    stop "unparsed line in $annotation_path: $line"
  }
  dict set counts $source $count
}
close $channel
if {![dict exists $counts unannotated]} {
  stop "no count of unannotated pins in $annotation_path"
}
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + [dict get $counts unannotated])}]
puts [format "activity: %d pins from the trace, %.1f%% of the pins" $annotated $annotated_pct]
if {$annotated_pct < $MIN_ANNOTATED_PCT} {
  stop [format "the trace covers %.1f%% of the pins (at least %d%%)" $annotated_pct $MIN_ANNOTATED_PCT]
}

# Report power by group, the standard cells being all but the macros and pads
report_power -digits 6
report_power -format json -digits 6 > $POWER_REPORT
package require json
set channel [open $POWER_REPORT]
set groups [json::json2dict [read $channel]]
close $channel
foreach group {Total Macro Pad Clock Sequential Combinational} {
  if {![dict exists $groups $group total]} {
    stop "no group $group in $POWER_REPORT"
  }
  set power($group) [as_number [dict get $groups $group total] "$group power"]
}
set cells_mw [expr {1000.0 * ($power(Total) - $power(Macro) - $power(Pad))}]
if {$cells_mw <= 0} {
  stop "standard-cell power of $POWER_WINDOW is not positive ($cells_mw mW)"
}
figure ${POWER_WINDOW}_cell_power_mw [format %.4f $cells_mw]
figure ${POWER_WINDOW}_clock_power_mw [format %.4f [expr {1000.0 * $power(Clock)}]]
figure ${POWER_WINDOW}_macro_power_mw [format %.4f [expr {1000.0 * $power(Macro)}]]
puts "power report: $POWER_REPORT"
exit 0
