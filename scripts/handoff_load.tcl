# Final database of one level with one corner loaded, for the hand-off sessions

set level $::env(HANDOFF_LEVEL)
set stage_corners [list [string toupper $::env(HANDOFF_CORNER)]]
if {$level eq "shs_part"} {
  source $::env(PART_FLOW)/setup.tcl
} else {
  source $::env(TOP_FLOW)/common.tcl
  read_libraries
}
set_thread_count $::env(HANDOFF_THREADS)

set final $::env(HANDOFF_FINAL)
read_db $final/$level.odb
read_spef $::env(HANDOFF_SPEF)
