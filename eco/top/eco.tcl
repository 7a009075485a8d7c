# Late kit update on the routed shs_top: banned cells to LVT, repair on the new wires, and a route of what changed

source $::env(TOP_FLOW)/common.tcl
source $::env(TOP_FLOW)/timing_report.tcl
source [file dirname [info script]]/banned.tcl
set_thread_count $::env(TOP_ECO_THREADS)
set reports $build/reports
file mkdir $reports $build/final

# Frozen layout at every corner that sign-off times
set stage_corners {SS TT FF}
read_libraries
read_db $::env(TOP_ECO_START)
set block [ord::get_db_block]

# Cell, place and orientation of every standard cell, and the wire of every net
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic_cell $inst]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? "none" : [$wire getLength]}]
  }
  return $wires
}

set start_cells [cell_states]
set start_wires [net_wires]
set start_count [dict size $start_cells]

# Banned cells
set banned [read_banned_cells $::env(TOP_ECO_BANNED)]
set swapped [swap_banned_cells $banned]
puts "banned cells swapped for their LVT twins: $swapped"

# Timing on the updated kit
# Its Liberty lacks the banned cells, so only patterns that still match one are barred.
read_timing_setup
set banned_lib_cells [get_lib_cells -quiet $banned]
if {[llength $banned_lib_cells]} {
  set_dont_use $banned_lib_cells
}
read_repair_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef
report_slack_table $reports/eco_before.rpt

# Clock trees stay as built
# The port budgets count from the mean arrival at the port registers, so a repair
# inside a tree would move every budget at the top.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells [lsort -unique $clock_cells]]
puts "clock trees kept: [llength $clock_nets] nets, [llength [lsort -unique $clock_cells]] cells"

remove_fillers
global_route -start_incremental

# Slew, capacitance and fanout
# Nets that break a limit, each with the kind of limit and its value
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set violations {}
  set kind ""
  foreach line [split [read $handle] "\n"] {
    regexp {^max (slew|capacitance|fanout)$} $line -> kind
    if {![regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name limit]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin] || $kind eq ""} {
      error "$file: $pin_name is neither a pin nor a port, or its limit is of no known kind"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $violations $net] || $limit < [lindex [dict get $violations $net] 1]} {
      dict set violations $net [list $kind $limit]
    }
  }
  close $handle
  return $violations
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc is_barred {cell_name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $cell_name]} {
      return 1
    }
  }
  return 0
}

# A net whose slew is over its limit first tries stronger drivers of the same function
# and threshold voltage, the smallest first, until its slew is 5% inside the limit. That
# changes one cell, where a buffer adds one and resizes others.
set limits [limit_violations $reports/eco_limits_before.rpt]
set upsized 0
dict for {net_name violation} $limits {
  lassign $violation kind limit
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$kind ne "slew" || [llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  if {[get_full_name $inst] in $clock_cells || ![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $cell -> family vt]} {
    continue
  }
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  set sizes {}
  foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell area] > $area && ![is_barred $name [concat $dont_use $banned]]} {
      dict set sizes $name [get_property $lib_cell area]
    }
  }
  set cured 0
  foreach size [lsort -real -stride 2 -index 1 $sizes] {
    replace_cell $inst [lindex $size 0]
    if {[worst_slew $net] <= 0.95 * $limit} {
      set cured 1
      break
    }
  }
  if {$cured} {
    incr upsized
  } else {
    replace_cell $inst $cell
  }
}
puts "limit repair: [dict size $limits] nets, $upsized cured by a stronger driver"

# Only the nets that still break a limit are buffered, since a repair of every net on
# the extracted wires buffers the long nets over the partitions and costs setup.
set limit_nets [dict keys [limit_violations $reports/eco_limits_upsized.rpt]]
puts "limit repair: [llength $limit_nets] nets left for buffering"
if {[llength $limit_nets]} {
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $limit_nets]
  repair_design
  unset_dont_touch [get_nets *]
  set_dont_touch [get_nets $clock_nets]
}

# Setup at SS
# No pin swaps and no buffer removal: the logic stays provably the same, and the hold
# buffers on the L2 port inputs stay where hold needs them.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal

# Hold at SS and FF, in func and in shift
set eco_hold_target 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_target
set ::SIGNOFF_MODE shift
unset_path_exceptions -from [get_clocks hclk] -to [get_clocks sclk]
unset_path_exceptions -from [get_clocks sclk] -to [get_clocks hclk]
read_sdc $::env(TOP_SDC)
repair_timing -hold -hold_margin $eco_hold_target
unset ::SIGNOFF_MODE
read_repair_constraints
set_dont_use $dont_use
if {[llength $banned_lib_cells]} {
  set_dont_use $banned_lib_cells
}

# Legalize
# Unchanged cells are locked, so that only new, resized and moved cells find places.
# Ports, macros and taps are fixed already.
set repaired_cells [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [dict get $repaired_cells $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of changed cells lose their wires
# A cell swapped for another threshold voltage keeps its footprint and pins, and so
# its wires. Every other new, resized or moved cell has its nets routed again.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}
set final_cells [cell_states]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $final_cells $name]} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] old_master old_x old_y old_orient
    lassign [dict get $final_cells $name] new_master new_x new_y new_orient
    if {$old_x == $new_x && $old_y == $new_y && $old_orient eq $new_orient
        && [footprint $old_master] eq [footprint $new_master]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets of changed cells unwired: [dict size $touched]"
global_route -end_incremental

# Fill and route
filler_placement $fill_cells
global_connect

# The router can stop on a pin that it finds no access to (DRT-1231), on a net the
# ECO did not touch. That net's wires are taken off as well and the route is run again.
set route_args [list -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1]
set trapped {}
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  set pins [concat [regexp -all -inline {Pin (\S+) does not have access point} $message] \
    [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message]]
  if {$attempt > 3 || ![string match *DRT-1231* $message] && ![llength $pins]} {
    error $message
  }
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "router: no net at $pin_name: $message"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend trapped [$net getName]
  }
  puts "router stopped on pin access, attempt $attempt: [llength $pins] pins, nets unwired again"
}
global_connect

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}

# Final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage final/$design
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/final/$design.v

# Parasitics
# The kit has one set of extraction rules, so the three corners' SPEF files are equal.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach timing_corner {ss tt ff} {
  write_spef $build/final/${design}_$timing_corner.spef
}
read_spef $build/final/${design}_ss.spef
read_repair_constraints
report_stage_timing $reports/eco_after.rpt
report_tree $reports/eco_clock.rpt

# Counts
set end_cells [cell_states]
set end_wires [net_wires]
set added 0
set removed 0
set resized 0
set vt_swapped 0
set moved 0
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] old_master old_x old_y old_orient
  lassign $state new_master new_x new_y new_orient
  if {$old_master ne $new_master} {
    incr resized
    if {[footprint $old_master] eq [footprint $new_master]} {
      incr vt_swapped
    }
  }
  if {$old_x != $new_x || $old_y != $new_y || $old_orient ne $new_orient} {
    incr moved
  }
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set rerouted 0
dict for {name length} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $length} {
    incr rerouted
  }
}
set changed [expr {$added + $resized}]
set check [check_cells $banned 35]

set handle [open $reports/eco_summary.rpt w]
puts $handle "start_cells $start_count"
puts $handle "banned_swapped $swapped"
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_resized $resized"
puts $handle "cells_vt_swapped $vt_swapped"
puts $handle "cells_moved $moved"
puts $handle [format "cells_changed %d %.2f%% of %d, limit under 8%%" $changed [expr {100.0 * $changed / $start_count}] $start_count]
puts $handle "nets_with_new_wire_length $rerouted"
puts $handle "nets_unwired_by_eco [dict size $touched]"
puts $handle "nets_unwired_for_pin_access [llength [lsort -unique $trapped]]"
puts $handle "router_violations $violations"
puts $handle "standard_cells [dict get $check total]"
puts $handle "slvt_cells [dict get $check slvt] [dict get $check slvt_pct]%"
puts $handle "banned_cells [dict get $check banned]"
close $handle
puts "[exec cat $reports/eco_summary.rpt]"

set failures [dict get $check failures]
set budget [change_budget_failure $changed $start_count]
if {$budget ne ""} {
  lappend failures $budget
}
if {$violations} {
  lappend failures "$violations router violations, see $reports/eco_drc.rpt"
}
if {[llength $failures]} {
  error "top ECO: [join $failures {; }]"
}
