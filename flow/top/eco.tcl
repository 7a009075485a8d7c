# Slew, setup and hold repair on the routed shs_top with extracted wires, and a route of what it changed

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set stage_corners $repair_corners
read_stage 8_route
read_repair_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
# The extraction goes through a SPEF, as in the final stage, so that this stage reads
# the same parasitics that the final timing does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco_routed.spef
read_spef $build/8_eco_routed.spef
report_slack_table $build/reports/8_eco_before.rpt

# Slew, setup, then hold in func and in shift
# Setup repair on the global routes strung some long nets through weak buffers, whose
# routed inputs come out over the 320 ps limit of the kit. Only those nets are repaired:
# a repair of every net on the extracted wires buffered 3,500 nets that run over the
# partitions and cost 270 ps of setup.
remove_fillers
global_route -start_incremental
report_check_types -max_slew -violators > $build/reports/8_eco_slew.rpt
set handle [open $build/reports/8_eco_slew.rpt]
set slow_nets {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
close $handle
set slow_nets [lsort -unique $slow_nets]
puts "slew repair: [llength $slow_nets] nets"
# Nets marked before, such as spare cells' tie nets, are marked again after the repair.
if {[llength $slow_nets]} {
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held_nets $net
    }
  }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $slow_nets]
  repair_design
  unset_dont_touch [get_nets *]
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
}
# Port buffers
# The tree stage's setup repair can remove an input's own buffer, and eight AHB
# inputs met logic with no buffer at the pin in the whole run of the tag SRAMs'
# layout. Each input that meets logic gets its buffer back, and every port buffer
# is kept from the repairs below. A hold cell at the pin counts as its buffer.
set block [ord::get_db_block]
set rebuffered {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in $unbuffered_ports} {
    continue
  }
  set net [$port getNet]
  set logic 0
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    set buffer 0
    foreach pattern [concat $port_buffer_pattern $hold_cells] {
      if {[string match $pattern $master]} {
        set buffer 1
      }
    }
    if {!$buffer} {
      set logic 1
    }
  }
  if {$logic} {
    set place [lmap value [lrange [[$port getBBox] ll] 0 1] {expr {$value / 1000.0}}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location $place -buffer_name port_buffer
    lappend rebuffered $name
  }
}
puts "port buffers put back: [llength $rebuffered] inputs $rebuffered"
set_dont_touch [get_cells port_buffer*]

# Setup on the extracted wires: the last few paths that routing left short, such as
# the L2 port inputs through their hold buffers (-9.3 ps on the routed layout of
# the tag SRAMs' grid). Hold repair after it keeps to the setup slack that it leaves.
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set ::SIGNOFF_MODE shift
unset_path_exceptions -from [get_clocks hclk] -to [get_clocks sclk]
unset_path_exceptions -from [get_clocks sclk] -to [get_clocks hclk]
read_sdc $::env(TOP_SDC)
repair_timing -hold -hold_margin $eco_hold_margin
unset ::SIGNOFF_MODE
read_repair_constraints
set_dont_use $dont_use
detailed_placement
check_placement -verbose
global_route -end_incremental

# Fill and route
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/8_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
global_connect

save_stage 8_eco

set violations 0
if {[file exists $build/reports/8_eco_drc.rpt]} {
  set handle [open $build/reports/8_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set handle [open $build/reports/8_eco_summary.rpt w]
puts $handle "router_violations $violations"
close $handle
puts "router_violations $violations"
