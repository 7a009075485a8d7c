# Timing model of the routed top at one corner, and its abstract LEF in the SS session

source [file dirname [info script]]/handoff_load.tcl

# The top's constraints put a slow-library driving cell on every input, which the
# model would count into each arc from the clock ports. The command is skipped
# while they are read, as the partition's views leave it out under SHS_VIEWS.
set skipped_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "views: $skipped_drivers set_driving_cell commands left out"

set views $::env(HANDOFF_OUT)
file mkdir $views
set corner_name [string tolower $::env(HANDOFF_CORNER)]
set library ${level}_$corner_name
write_timing_model -library_name $library -cell_name $level $views/$library.lib
report_clock_min_period
report_clock_latency -digits 1

# Abstract LEF
# The database keeps the bounding box and the notch as blockages, so each layer's
# obstruction is cut back to the L outline of the final DEF. LEF has no outline
# other than SIZE, and the kit's technology LEF defines no OVERLAP layer.
proc outline_points {def_path} {
  set handle [open $def_path]
  set units 0
  set points {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[string match "DIEAREA *" $line]} {
      foreach {x y} [regexp -all -inline {\-?\d+} $line] {
        lappend points [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
      break
    }
  }
  close $handle
  if {!$units || [llength $points] < 2} {
    error "no UNITS or DIEAREA in $def_path"
  }
  if {[llength $points] == 2} {
    lassign $points low high
    set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
  }
  return $points
}

# Rectangles that tile a rectilinear outline, one row of them between each pair of
# corner heights
proc outline_rectangles {points} {
  set heights [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set rectangles {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points $index] xa ya
      lassign [lindex $points [expr {($index + 1) % $count}]] xb yb
      if {$xa == $xb && (($ya < $middle) != ($yb < $middle))} {
        lappend crossings $xa
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend rectangles [list $left $low $right $high]
    }
  }
  return $rectangles
}

if {$corner_name eq "ss"} {
  set rectangles [outline_rectangles [outline_points $final/$level.def]]
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.full
  set handle [open $views/$level.lef.full]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $views/$level.lef.full

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set in_obstructions 0
  set cut 0
  set handle [open $views/$level.lef w]
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {[string trim $line] eq "END"} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x0 <= 0 && $y0 <= 0 && $x1 >= $die_x1 && $y1 >= $die_y1} {
      foreach rectangle $rectangles {
        puts $handle "${indent}RECT [join $rectangle { }] ;"
      }
      incr cut
      continue
    }
    puts $handle $line
  }
  close $handle
  puts "views: $cut whole-die obstructions cut to [llength $rectangles] rectangles of the outline"
}
