# Text file procedures

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Write through a part file, so that a stopped run leaves no half-written output
proc write_text {path text} {
  set channel [open $path.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.part $path
}
