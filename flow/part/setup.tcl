# Kit views and settings that every stage reads

source $::env(PART_SETTINGS)
set platform $::env(PLATFORM_DIR)
set build $::env(PART_BUILD)
set_thread_count $thread_count

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_libraries {
  read_lef $platform/lef/$macro.lef
}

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

# Liberty at the slow corner, or at the corners that the stage set in stage_corners
if {![info exists stage_corners]} {
  set stage_corners [list $corner]
}
set corner_scope {}
if {[llength $stage_corners] > 1} {
  define_corners {*}[string tolower $stage_corners]
}
foreach timing_corner $stage_corners {
  if {[llength $stage_corners] > 1} {
    set corner_scope [list -corner [string tolower $timing_corner]]
  }
  # Each group is read at the platform's release, since a later name links to the same file.
  foreach vt $threshold_voltages {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${timing_corner}_nldm_${release}.lib*] {
        if {[liberty_has_cells $file]} {
          read_liberty {*}$corner_scope $file
        }
      }
    }
  }
  # The SRAM has a typical view only; the constraints derate it.
  foreach macro $macro_libraries {
    read_liberty {*}$corner_scope $platform/lib/NLDM/$macro.lib
  }
}

# Cells that the late kit update bans, where the stage runs on the updated kit. Its
# Liberty lacks them, so only the patterns that still match are kept.
if {[info exists ::env(KIT_DONT_USE)]} {
  source $::env(KIT_DONT_USE)
  set dont_use [get_lib_cells -quiet [concat $dont_use $kit_banned_cells]]
}

proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  global_connect
}

# Macros must be fixed, inside the core and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "macros: [expr {[llength $boxes] / 5}] fixed inside the core, none overlapping"
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Constraints for timing repair once the tree is built
# scan_en is left free, so that the scan paths between flops get hold repair along with
# the functional ones. No path is timed from scan_en itself, because it is a constant
# in both modes and its hold check against the tree would only pile up delay cells.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PART_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Setup and hold of both modes at each corner of the stage, in ps
proc report_slack_table {path} {
  set out [open $path w]
  puts $out [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(PART_SDC)
    foreach timing_corner [sta::corners] {
      set name [$timing_corner name]
      puts $out [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $name \
        [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
        [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    }
  }
  close $out
  unset ::SIGNOFF_MODE
  read_repair_constraints
  set in [open $path]
  puts [read $in]
  close $in
}

# Clock latency and skew at each corner
proc report_clock_tree {path} {
  report_clock_latency -digits 1 > $path
  report_clock_skew -setup -digits 1 >> $path
  report_clock_skew -hold -digits 1 >> $path
}

# Cell count by threshold voltage, and the classes that the late kit update bans
proc report_cell_mix {path} {
  set cells 0
  set slvt 0
  set banned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] || [string match *xp33* $name]} {
        incr banned
      }
    }
  }
  set out [open $path w]
  puts $out "cells $cells"
  puts $out "slvt_cells $slvt"
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $out "banned_by_update $banned"
  close $out
}
