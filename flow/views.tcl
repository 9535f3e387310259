# a view opens with the line that marks its committed copy under views/, because
# sign-off compares the LEF with that copy line by line
proc mark_generated {path line} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $line
  puts -nonewline $file $text
  close $file
}
