# Constraints of one mode, resolved on the final database and written out

source [file dirname [info script]]/handoff_load.tcl

set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set out $::env(HANDOFF_OUT)
write_sdc -digits 4 $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
set handle [open $out w]
puts $handle "# $level constraints in mode $mode, resolved from $::env(HANDOFF_SDC) on $final/$level.odb"
puts -nonewline $handle $text
close $handle
