# Libraries, constraints and stage files that every stage of shs_top uses

source $::env(TOP_SETTINGS)
set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set_thread_count $thread_count

# The updated kit's SLVT sequential libraries have no cell left, and reading an empty
# library makes the timer warn.
proc liberty_has_cells {file} {
  if {[string match *.gz $file]} {
    return 1
  }
  set in [open $file]
  set text [read $in]
  close $in
  return [regexp -line {^\s*cell\s*\(} $text]
}

# Liberty at the slow corner, or at every corner in stage_corners, each by its platform
# release, since a later release of a group is another file with the same cells
proc read_libraries {} {
  global platform threshold_voltages macro_libraries corner
  set lef_tags {LVT L RVT R SLVT SL}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $threshold_voltages {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
  }
  foreach macro $macro_libraries {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(PART_LEF)

  set corners [expr {[info exists ::stage_corners] ? $::stage_corners : [list $corner]}]
  set scope {}
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach timing_corner $corners {
    if {[llength $corners] > 1} {
      set scope [list -corner [string tolower $timing_corner]]
    }
    foreach vt $threshold_voltages {
      foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
          error "expected one $group $vt $timing_corner library, found: $found"
        }
        if {[liberty_has_cells $found]} {
          read_liberty {*}$scope $found
        }
      }
    }
    # The SRAMs have a typical view only, which the constraints derate.
    foreach macro $macro_libraries {
      read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
    read_liberty {*}$scope [string map [list _ss.lib _[string tolower $timing_corner].lib] $::env(PART_LIB)]
  }
}

# Where the stage runs on the updated kit, the cells that it bans join the list. Its
# Liberty lacks them, so only the patterns that still match are kept.
proc read_timing_setup {} {
  global platform dont_use
  read_sdc $::env(TOP_SDC)
  source $platform/setRC.tcl
  if {[info exists ::env(KIT_DONT_USE)]} {
    source $::env(KIT_DONT_USE)
    set dont_use [get_lib_cells -quiet [concat $dont_use $kit_banned_cells]]
  }
  set_dont_use $dont_use
}

proc read_stage {name} {
  global build
  read_libraries
  read_db $build/$name.odb
  read_timing_setup
}

# The DEF gets the L outline as its die area, while the database keeps the
# rectangle that the tools need and the notch as blockages.
proc save_stage {name} {
  global build
  source $::env(TOP_GEOMETRY)
  write_db $build/$name.odb
  write_def $build/$name.def
  lassign $die_area x0 y0 x1 y1
  lassign $notch notch_x notch_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1] {
    append corners [format "( %d %d ) " [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  set handle [open $build/$name.def r]
  set text [read $handle]
  close $handle
  if {[regsub {DIEAREA \([^;]*;} $text "DIEAREA $corners;" text] != 1} {
    error "no DIEAREA in $build/$name.def"
  }
  set handle [open $build/$name.def w]
  puts -nonewline $handle $text
  close $handle
}

# Constraints for repair once the tree is built
# scan_en is left free, so that the scan paths between flops get hold repair with the
# functional ones. No path is timed from scan_en itself, since it is constant in both
# modes and a hold check against the tree would only pile up delay cells.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
