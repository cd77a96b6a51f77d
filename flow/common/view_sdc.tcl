# Usage: tclsh flow/common/view_sdc.tcl OUTPUT SDC...
# The SDC files are joined in order, and the level's one set_driving_cell is dropped, because
# write_timing_model counts a port's driving cell into every arc of the model.
set output [lindex $argv 0]
set text ""
foreach path [lrange $argv 1 end] {
  set file [open $path]
  append text "# $path\n" [read $file] "\n"
  close $file
}

set count [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$count != 1} {
  puts stderr "expected one set_driving_cell in [lrange $argv 1 end], found $count"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file $text
close $file
