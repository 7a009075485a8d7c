# Late kit update on the routed partition: banned cells swapped, timing repaired on
# the updated kit's wires, and only what changed placed and routed again

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
source [file dirname [info script]]/swap.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set started [clock seconds]

# Frozen cells and nets
# Every change is counted against the masters, places and net pins of the frozen layout.
proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [list [lsort $pins] [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
file mkdir $build/work
write_def $build/work/eco_start.def

# Banned cells
set banned [read_banned_cells $::env(KIT_BANNED)]
set swapped [swap_banned_cells $banned $reports/eco_swaps.rpt]
check_no_banned $banned

# Wires and limits of the updated kit
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# The update's Liberty lacks the banned cells, so only the patterns that still match are set.
source $::env(KIT_DONT_USE)
set eco_dont_use [get_lib_cells -quiet [concat $dont_use $kit_banned_cells]]
set_dont_use $eco_dont_use

# ASAP7 has one set of extraction rules, so the same parasitics serve SS and FF.
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach timing_corner [sta::corners] {
    read_spef -corner [$timing_corner name] $spef
  }
}

# Timing before the repair, with the swaps in
extract_and_read $build/work/eco_before.spef
read_repair_constraints
report_slack_table $reports/eco_before_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt

# Repair
# Pins are not swapped, which also keeps the repair from rebuilding cones of logic, so
# that the logic stays that of the frozen netlist. The repair reads the same extracted
# wires as sign-off, so hold gets only 2 ps of margin. With 5 ps it pads endpoints
# that already meet hold by 15 ps.
set setup_margin_eco 10
set hold_margin_eco 2
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_eco -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_eco -skip_pin_swap
set_dont_use $eco_dont_use
report_slack_table $reports/eco_repaired_slack.rpt

# Changes of the repair
set added {}
set resized {}
set reshaped {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  set start_master [lindex [dict get $start_cells $name] 0]
  if {[$inst getMaster] ne $start_master} {
    lappend resized $inst
    if {[footprint [$inst getMaster]] ne [footprint $start_master]} {
      lappend reshaped $inst
    }
  }
}
set removed [llength [lmap name [dict keys $start_cells] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
puts "repair: [llength $added] added, [llength $resized] resized ([llength $reshaped] to another footprint), $removed removed"

# Legalize
# Cells that kept their footprint go back to their frozen places and are locked, so
# that only added cells and cells of a new size move.
set movable [dict create]
foreach inst [concat $added $reshaped] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $movable $name] || ![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [lrange [dict get $start_cells $name] 1 2] place orient
  $inst setOrient $orient
  $inst setLocation {*}$place
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_macros

set moved {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $cell 1]} {
    lappend moved $inst
  }
}

# Wires of the nets whose pins changed or moved
set touched [dict create]
foreach inst [concat $reshaped $moved $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets cleared for the route: [dict size $touched]"
global_route -end_incremental

# Fill and route
# The ECO's fill gets a prefix of its own, so that it can be told from the frozen fill.
filler_placement -prefix ECO_FILLER_ $fill_cells
connect_supplies
check_placement -verbose
set route_args [list -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
# A pin that the router finds no access to (DRT-1231) can stop the route on a net
# that the ECO never touched. Its wires are removed and the route runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach {pin_name inst_name term_name} [regexp -all -inline {(\S+)/(\S+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $term_name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
    }
  }
  if {![llength $blocked]} {
    error "detailed route stopped on DRT-1231 and named no net to clear: $message"
  }
  puts "DRT-1231: routing again after clearing [llength $blocked] nets: $blocked"
  foreach name $blocked {
    dict set touched $name [$block findNet $name]
  }
  detailed_route {*}$route_args
}
connect_supplies

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}

# Database, DEF and netlist
set final $build/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final/$design.v

# Nets routed anew: those cleared above and any that the router moved to make way
proc def_net_routes {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text $first]
  if {$first < 0 || $last < 0} {
    error "$path has no NETS section"
  }
  set routes [dict create]
  foreach item [lrange [split [string range $text $first $last] ";"] 1 end] {
    if {[regexp {^\s*-\s+(\S+)} $item -> name]} {
      dict set routes $name $item
    }
  }
  return $routes
}

set start_routes [def_net_routes $build/work/eco_start.def]
set final_routes [def_net_routes $final/$design.def]
set rerouted 0
dict for {name route} $final_routes {
  if {![dict exists $start_routes $name] || [dict get $start_routes $name] ne $route} {
    incr rerouted
  }
}
unset start_routes final_routes

# Parasitics
# ASAP7 has one set of extraction rules, so the SPEF of every corner is the same file.
extract_and_read $final/$design.spef
foreach view_corner {ss tt ff} {
  file copy -force $final/$design.spef $final/${design}_$view_corner.spef
}

# Timing after
read_repair_constraints
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_clock_tree $reports/eco_clock.rpt
report_cell_mix $reports/eco_cells.rpt
report_slack_table $reports/eco_after_slack.rpt

# Summary
set cells [dict size $start_cells]
set out [open $reports/eco_summary.rpt w]
puts $out "frozen_cells $cells"
puts $out "swapped $swapped"
puts $out "added [llength $added]"
puts $out "resized [llength $resized]"
puts $out "removed $removed"
puts $out [format "changed_pct %.2f" [expr {100.0 * ([llength $added] + [llength $resized]) / $cells}]]
puts $out "moved [llength $moved]"
puts $out "nets_cleared [dict size $touched]"
puts $out "nets_rerouted $rerouted"
puts $out "router_violations $violations"
puts $out "runtime_s [expr {[clock seconds] - $started}]"
close $out
set handle [open $reports/eco_summary.rpt]
puts [read $handle]
close $handle

# Checks
check_no_banned $banned
if {$violations > 0} {
  error "detailed route left $violations violations, see $reports/eco_drc.rpt"
}
set handle [open $reports/eco_cells.rpt]
regexp {slvt_pct ([\d.]+)} [read $handle] -> slvt_pct
close $handle
if {$slvt_pct > 35} {
  error "SLVT cells are $slvt_pct% of the partition, over 35%"
}
