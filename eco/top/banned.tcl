# Cells that the kit update bans, their LVT twins, and the cell checks of the ECO

# One cell name or glob pattern a line; '#' starts a comment.
proc read_banned_cells {path} {
  set handle [open $path]
  set patterns {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend patterns [lindex $line 0]
    }
  }
  close $handle
  if {![llength $patterns]} {
    error "$path lists no cells"
  }
  return $patterns
}

proc is_banned {master_name banned} {
  foreach pattern $banned {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Standard cells that the netlist holds: fill and taps are left out.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# A banned cell takes its LVT twin of the same function and drive. The two have the
# same footprint and pins, so the instance keeps its place and its wires.
proc swap_banned_cells {banned} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_banned $name $banned]} {
      continue
    }
    if {![regsub {_SL$} $name _L twin_name]} {
      error "[$inst getName]: banned cell $name is not an SLVT cell, so it has no LVT twin"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
      error "[$inst getName]: no LVT twin $twin_name of $name is loaded"
    }
    if {[is_banned $twin_name $banned]} {
      error "[$inst getName]: the twin $twin_name of $name is banned too"
    }
    if {![$inst swapMaster $twin]} {
      error "[$inst getName]: $name could not be swapped for $twin_name"
    }
    incr swapped
  }
  return $swapped
}

# Banned instances and the SLVT share of the standard cells, as figures and failures
proc check_cells {banned max_slvt_pct} {
  set total 0
  set slvt 0
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    incr total
    set name [[$inst getMaster] getName]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[is_banned $name $banned]} {
      dict incr found $name
    }
  }
  set failures {}
  set banned_count [::tcl::mathop::+ 0 {*}[dict values $found]]
  if {$banned_count} {
    lappend failures "$banned_count banned instances ([dict keys $found])"
  }
  set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
  if {$share > $max_slvt_pct} {
    lappend failures [format "SLVT share %.1f%% over %s%%" $share $max_slvt_pct]
  }
  return [list total $total slvt $slvt slvt_pct [format %.1f $share] banned $banned_count failures $failures]
}

# Added plus resized cells, swaps included, must stay under 8% of the frozen level's cells.
proc change_budget_failure {changed start_count} {
  if {$changed >= 0.08 * $start_count} {
    return "added and resized cells $changed, not under 8% of $start_count"
  }
  return ""
}
