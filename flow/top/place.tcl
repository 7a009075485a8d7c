# Placement of shs_top with its chains: global placement, repair, legalization, placed timing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
read_stage 4_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_placement -incremental -timing_driven -routability_driven -density $place_density

# Spares
if {[info exists spare_clusters]} {
  source [file dirname [info script]]/../spares.tcl
}

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin

# Port buffers
# Each switching input drives logic through a buffer of its own at its pin. Repair
# leaves some ports on gates, or on a buffer and gates side by side.
set block [ord::get_db_block]
set buffered 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in $unbuffered_ports} {
    continue
  }
  set net [$port getNet]
  set logic 0
  foreach load [$net getITerms] {
    if {![string match $port_buffer_pattern [[[$load getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set place [lmap value [lrange [[$port getBBox] ll] 0 1] {expr {$value / 1000.0}}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location $place -buffer_name port_buffer
    incr buffered
  }
}
puts "port buffers: $buffered inputs"
detailed_placement
check_placement -verbose

save_stage 5_place
write_verilog $build/5_place.v

report_placed_timing $build/reports/5_place_timing.rpt
