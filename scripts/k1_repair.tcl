# Repair that the ECO would need on a frozen level, in a scratch session: nothing is
# routed or saved, and the instances that the repair adds, resizes or removes are counted

set level $::env(K1_LEVEL)
set out $::env(K1_OUT)
file mkdir $out

# Frozen level with the flow's own libraries, constraints and settings
if {$level eq "shs_top"} {
  source $::env(TOP_FLOW)/common.tcl
  set stage_corners $repair_corners
  read_libraries
  read_db $::env(K1_ODB)
  read_timing_setup
} else {
  source $::env(PART_SETTINGS)
  set stage_corners $repair_corners
  source $::env(PART_FLOW)/setup.tcl
  read_db $::env(K1_ODB)
  source $platform/setRC.tcl
}
read_repair_constraints
foreach timing_corner [sta::corners] {
  read_spef -corner [$timing_corner name] $::env(K1_SPEF)
}

# Cells barred from the repair: the flow's list and the kit's banned cells
source $::env(K1_DONT_USE)
set banned [get_lib_cells -quiet $kit_banned_cells]
puts "banned cells in the loaded Liberty: [llength $banned] of [llength $kit_banned_cells] names"
set_dont_use $dont_use
if {[llength $banned]} {
  set_dont_use $banned
}

proc logic_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    dict set masters [$inst getName] [$master getName]
  }
  return $masters
}

# Constraints of one mode
# In shift the kit's clock gate passes no rising edge once its SE pin is held at 1, so
# the constant goes to the scan flops' SE pins instead, as in flat timing. The crossing
# bounds that only func sets are taken off before shift, where the clocks are related.
set scan_enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
  lappend scan_enables [get_pins [get_full_name $cell]/SE]
}

proc read_mode {mode} {
  if {$::level eq "shs_top" && $mode eq "shift"} {
    unset_path_exceptions -from [get_clocks hclk] -to [get_clocks sclk]
    unset_path_exceptions -from [get_clocks sclk] -to [get_clocks hclk]
  }
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(K1_SDC)
  unset ::SIGNOFF_MODE
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $::scan_enables
  } else {
    unset_case_analysis $::scan_enables
  }
}

proc slack_rows {label} {
  set rows {}
  foreach mode {func shift} {
    read_mode $mode
    foreach timing_corner [sta::corners] {
      set name [$timing_corner name]
      lappend rows [format "%-7s %-6s %-6s %10.1f %10.1f %10.1f %10.1f" $label $mode $name \
        [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
        [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    }
  }
  read_mode func
  read_repair_constraints
  return $rows
}

set before [logic_masters]
set slack [slack_rows before]

# Slew, capacitance and fanout
# As in the frozen top's own ECO, only the nets that break a limit are repaired, since
# a repair of every net on extracted wires buffers thousands of long nets that meet it.
remove_fillers
global_route -start_incremental
sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_nets {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      lappend limit_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set limit_nets [lsort -unique $limit_nets]
puts "nets over a limit: [llength $limit_nets]"
if {[llength $limit_nets]} {
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $limit_nets]
  repair_design
  unset_dont_touch [get_nets *]
}
set port_buffers [get_cells -quiet port_buffer*]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}

# Setup at SS, then hold in func and in shift at SS and FF
repair_timing -setup -setup_margin $::env(K1_SETUP_MARGIN)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(K1_HOLD_MARGIN)
read_mode shift
repair_timing -hold -hold_margin $::env(K1_HOLD_MARGIN)
read_mode func
read_repair_constraints
set_dont_use $dont_use

# Counts against the frozen level
set after [logic_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    dict incr added $master
  } elseif {[dict get $before $name] ne $master} {
    dict incr resized "[dict get $before $name]>$master"
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    dict incr removed $master
  }
}
set slack [concat $slack [slack_rows after]]

set handle [open $out/repair.txt w]
puts $handle "level $level"
puts $handle "margins setup $::env(K1_SETUP_MARGIN) hold $::env(K1_HOLD_MARGIN)"
puts $handle "limit_nets [llength $limit_nets]"
puts $handle "logic_before [dict size $before]"
puts $handle "logic_after [dict size $after]"
foreach {kind counts} [list added $added resized $resized removed $removed] {
  puts $handle "$kind [tcl::mathop::+ 0 {*}[dict values $counts]]"
}
puts $handle [format "%-7s %-6s %-6s %10s %10s %10s %10s" when mode corner setup_wns setup_tns hold_wns hold_tns]
puts $handle [join $slack \n]
foreach {kind counts} [list added $added resized $resized removed $removed] {
  dict for {master count} $counts {
    puts $handle "cells $kind $master $count"
  }
}
close $handle
puts [exec cat $out/repair.txt]
