# Spacing test of the trunk widening: widen_clear on shapes drawn by hand on met4, against the answers that the
# technology LEF's rules give. Run with openroad -no_init -exit; WIDEN_SCRIPT names the widening to test.

set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(FLOW_HOME)] || ![info exists ::env(PDK_ROOT)]} {
  puts "widen test: FLOW_HOME and PDK_ROOT must be set"
  exit 1
}
source [file join $root flow settings.tcl]
set script [expr {[info exists ::env(WIDEN_SCRIPT)] ? $::env(WIDEN_SCRIPT) : [file join $root flow trunk_widen.tcl]}]
if {![file isfile $TECH_LEF] || ![file isfile $script]} {
  puts "widen test: missing $TECH_LEF or $script"
  exit 1
}
read_lef $TECH_LEF
source $script

# What the step sets up before it checks a box
set layer [[ord::get_db_tech] findLayer met4]
set ::widen_bin 20000
set ::widen_spacing(met4) [$layer getSpacing]
set ::widen_spacing_most(met4) [$layer getSpacing [expr {1 << 30}] [expr {1 << 30}]]
array unset ::widen_shapes

# Each case: the shapes of one net (x0 y0 x1 y1 kind), a wide box of that net at the rule's 0.6 um width and
# spacing, whether it keeps the rules, and the widened paths whose boxes it relies on. Cases lie 20 um apart, in bins
# of their own.
set cases {
  {"other net at the rule's 0.6 um" other {{0 0 300 10000 metal}} {900 0 1500 10000 600} 1}
  {"other net at 0.5 um, inside the rule's 0.6 um" other {{0 0 300 10000 metal}} {800 0 1400 10000 600} 0}
  {"own 0.3 um wire at the layer's 0.3 um" own {{0 0 300 10000 metal}} {600 0 1200 10000 600} 1}
  {"own 0.3 um wire at 0.25 um" own {{0 0 300 10000 metal}} {550 0 1150 10000 600} 0}
  {"own 4 um wire at 0.35 um, where the table asks 0.4 um beside metal over 3 um wide" own
    {{0 0 4000 10000 metal}} {4350 0 4950 10000 600} 0}
  {"own 4 um wire at 0.45 um" own {{0 0 4000 10000 metal}} {4450 0 5050 10000 600} 1}
  {"own 0.2 um gap filled by the net's drawn wire" own {{0 0 300 10000 metal} {300 0 500 10000 metal}}
    {500 0 1100 10000 600} 1}
  {"own 0.2 um gap filled only by a box that path 7 of the widening added, which the box then relies on" own
    {{0 0 300 10000 metal} {300 0 500 10000 {wide 7}}} {500 0 1100 10000 600} 1 7}
  {"own 0.2 um gap filled only by a via's box" own {{0 0 300 10000 metal} {300 0 500 10000 via}}
    {500 0 1100 10000 600} 0}
}
set failures 0
set origin 0
foreach case $cases {
  lassign $case label owner shapes box expected relied
  set name "case_$origin"
  set ::widen_cover_paths {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1 kind
    widen_bin_add met4 [expr {$x0 + $origin}] $y0 [expr {$x1 + $origin}] $y1 $name $kind
  }
  if {$owner eq "other"} {
    set name "neighbour_$origin"
  }
  lassign $box x0 y0 x1 y1 spacing
  set result [widen_clear [list met4 [expr {$x0 + $origin}] $y0 [expr {$x1 + $origin}] $y1 $spacing] $name]
  puts [format "widen test: %-4s %s: %s" [expr {$result == $expected ? "ok" : "MISS"}] $label \
    [expr {$result ? "clear" : "refused"}]]
  if {$result != $expected} {
    incr failures
  }
  if {[lsort -unique $::widen_cover_paths] ne $relied} {
    puts "widen test: MISS $label: relies on paths {$::widen_cover_paths}, not {$relied}"
    incr failures
  }
  incr origin 20000
}

# Taking a path back takes back the paths that rely on it, and those that rely on them
set ::widen_needed_by [dict create]
set ::widen_cover_paths {3}
widen_rely n 5
set ::widen_cover_paths {5 5}
widen_rely n 8
set ::widen_cover_paths {9}
widen_rely n 4
set reliant [lsort -integer [widen_with_reliant n {3}]]
puts [format "widen test: %-4s taking back path 3 takes back {%s}" [expr {$reliant eq {3 5 8} ? "ok" : "MISS"}] $reliant]
if {$reliant ne {3 5 8}} {
  incr failures
}
if {$failures > 0 || $origin == 0} {
  puts "widen test: FAILED ($failures of [llength $cases])"
  exit 1
}
puts "widen test: passed ([llength $cases] cases and the take-back of reliant paths)"
exit 0
