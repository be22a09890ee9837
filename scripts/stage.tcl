#!/usr/bin/env tclsh
# Stage runner

proc usage {} {
  puts stderr "usage: stage.tcl -name NAME -stamp FILE -outputs FILES -inputs FILES \[-settings TEXT\] \[-refuse REGEXP\] -- COMMAND ..."
  exit 2
}

proc fail {name message} {
  puts stderr "stage $name: $message"
  exit 1
}

# Read the options
array set option {-name "" -stamp "" -outputs "" -inputs "" -settings "" -refuse ""}
set command {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--"} {
    set command [lrange $argv [expr {$index + 1}] end]
    break
  }
  if {![info exists option($word)]} { usage }
  incr index
  set option($word) [lindex $argv $index]
}
set name $option(-name)
if {$name eq "" || $option(-stamp) eq "" || ![llength $command]} { usage }

# Expand the inputs; a pattern that matches nothing is an error
set files {}
foreach pattern $option(-inputs) {
  set matches [glob -nocomplain -types f -- $pattern]
  if {![llength $matches]} { fail $name "missing input $pattern" }
  lappend files {*}$matches
}
set files [lsort -unique $files]

# Hash the inputs' contents, the settings and the command
set lines {}
if {[llength $files]} {
  foreach line [split [string trim [exec sha256sum -- {*}$files]] \n] {
    lappend lines $line
  }
}
lappend lines "settings $option(-settings)"
lappend lines "command $command"
set record [join $lines \n]
set digest [lindex [exec sha256sum << $record] 0]

# Skip the stage when nothing it reads has changed and its outputs are there
set complete 1
foreach output $option(-outputs) {
  if {![file exists $output]} { set complete 0 }
}
if {$complete && [file exists $option(-stamp)]} {
  set channel [open $option(-stamp) r]
  set stored [gets $channel]
  close $channel
  if {$stored eq $digest} {
    puts "stage $name: up to date ($digest)"
    exit 0
  }
}

# Run the stage, copy its output to a log, and record its inputs only if it succeeds
file delete -force $option(-stamp)
file mkdir [file dirname $option(-stamp)]
set log [file rootname $option(-stamp)].log
puts "stage $name: running $command"
set started [clock seconds]
set channel [open |[concat $command {2>@1}] r]
set record_log [open $log w]
set refused {}
while {[gets $channel line] >= 0} {
  puts $line
  puts $record_log $line
  if {$option(-refuse) ne "" && [regexp -- $option(-refuse) $line]} {
    lappend refused $line
  }
}
close $record_log
if {[catch {close $channel} message]} {
  fail $name "failed, see $log: $message"
}
if {[llength $refused]} {
  fail $name "[llength $refused] refused lines, such as: [lindex $refused 0]"
}
foreach output $option(-outputs) {
  if {![file exists $output]} { fail $name "did not write $output" }
}
set channel [open $option(-stamp) w]
puts $channel $digest
puts $channel $record
close $channel
puts "stage $name: done in [expr {[clock seconds] - $started}] s"
