# Setup and hold repair on the routed shs_part with extracted wires, and a route of what it changed

source $::env(PART_SETTINGS)
set stage_corners $repair_corners
source $::env(PART_FLOW)/setup.tcl
read_db $build/8_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use

set reports $build/reports
file mkdir $reports

# Extracted wires
# The extraction goes through a SPEF, as in the final stage, so that this stage reads
# the same parasitics that the final timing does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco_routed.spef
read_spef $build/8_eco_routed.spef
read_repair_constraints
report_slack_table $reports/eco_before_slack.rpt

# Port buffers
# Inputs whose hold cells are gone meet their registers with no buffer, and the tree
# stage's setup repair can remove a port buffer too. Each input that meets logic gets a
# buffer at its pin, which the repairs below keep. A hold cell at the pin counts as its
# buffer.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set rebuffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] eq $clock_port || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set logic 1
    }
  }
  if {$logic} {
    set place [lmap value [lrange [[$port getBBox] ll] 0 1] {expr {$value / 1000.0}}]
    insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer -location $place -buffer_name port_buffer
    incr rebuffered
  }
}
puts "port buffers put back: $rebuffered inputs"
set_dont_touch [get_cells port_buffer*]

# Repair
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental
check_macros

# Fill and route
filler_placement $fill_cells
connect_supplies
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
connect_supplies

# Slew on the routed wires
# A hold cell on a long wire, such as one to a staging SRAM's pin, can drive it slower
# than the kit's limit. Such a net gets a stronger driver and is routed again.
proc slow_nets {path} {
  report_check_types -max_slew -violators > $path
  set in [open $path]
  set nets {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    }
  }
  close $in
  return [lsort -unique $nets]
}
# Nets marked before, such as spare cells' tie nets, are marked again after each pass.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
# Settings may hold the slew pass to a limit under the kit's, since sign-off's own
# extraction can read a net a little slower.
if {[info exists eco_slew_limit]} {
  set_max_transition $eco_slew_limit [current_design]
}
for {set pass 1} {$pass <= 2} {incr pass} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_eco_slew.spef
  read_spef $build/8_eco_slew.spef
  set nets [slow_nets $reports/eco_slew_$pass.rpt]
  puts "slew repair, pass $pass: [llength $nets] nets over the limit"
  if {![llength $nets]} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $nets]
  # Settings may keep the hold cells as they are, so that a slow net that one drives is
  # buffered and not given a faster driver, which would undo the hold repair.
  set kept_hold_cells {}
  if {[info exists eco_slew_keep_hold_cells] && $eco_slew_keep_hold_cells} {
    set kept_hold_cells [get_cells -quiet hold*]
    if {[llength $kept_hold_cells]} {
      set_dont_touch $kept_hold_cells
    }
  }
  repair_design
  if {[llength $kept_hold_cells]} {
    unset_dont_touch $kept_hold_cells
  }
  unset_dont_touch [get_nets *]
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  set_dont_touch [get_cells port_buffer*]
  connect_supplies
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  connect_supplies
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  connect_supplies
}

save_stage 8_eco

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set in [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $in]]
  close $in
}
set out [open $reports/eco_summary.rpt w]
puts $out "router_violations $violations"
close $out
if {$violations > 0} {
  error "the routed ECO left $violations violations, see $reports/eco_drc.rpt"
}
