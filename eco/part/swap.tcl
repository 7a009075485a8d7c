# Cells that the kit update bans, and their swap for the LVT twin in place

proc read_banned_cells {path} {
  set handle [open $path]
  set banned [dict create]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set banned [lindex $line 0] 1
  }
  close $handle
  if {![dict size $banned]} {
    error "$path lists no banned cell"
  }
  return $banned
}

proc banned_instances {banned} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Size and pin shapes of a master, so that two masters can be compared
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
}

# Each banned instance takes the cell of the same name with the LVT suffix. The twin
# must exist, be allowed and have the same footprint, so that placement and wires stay.
proc swap_banned_cells {banned report} {
  set db [ord::get_db]
  set out [open $report w]
  puts $out [format "%-40s %-28s %s" instance banned twin]
  set swapped 0
  foreach inst [banned_instances $banned] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name]} {
      close $out
      error "banned cell $name of [$inst getName] has no SLVT suffix, so it has no twin by rule"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [dict exists $banned $twin_name]} {
      close $out
      error "banned cell $name of [$inst getName] has no allowed twin $twin_name"
    }
    if {[footprint $master] ne [footprint $twin]} {
      close $out
      error "$twin_name differs in footprint from $name"
    }
    $inst swapMaster $twin
    puts $out [format "%-40s %-28s %s" [$inst getName] $name $twin_name]
    incr swapped
  }
  puts $out "swapped $swapped"
  close $out
  puts "banned cells swapped for their LVT twins: $swapped"
  return $swapped
}

proc check_no_banned {banned} {
  set left [banned_instances $banned]
  if {[llength $left]} {
    set names [lmap inst [lrange $left 0 9] {$inst getName}]
    error "[llength $left] banned instances remain: $names"
  }
  puts "banned instances: 0"
}
