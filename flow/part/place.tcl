# Timing-driven placement, design repair and legalization, timed at SS with ideal clocks

source $::env(PART_FLOW)/setup.tcl
read_db $build/4_stitch.odb
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Constraint gaps
set reports $build/reports
file mkdir $reports
check_setup -verbose > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
  error "check_setup found gaps in the constraints, see $reports/place_check_setup.rpt"
}

global_placement -timing_driven -density $place_density -skip_initial_place

# Spares
if {[info exists spare_clusters]} {
  source $::env(PART_FLOW)/../spares.tcl
}

# Input buffers
# An input that reaches more than one flop's data pin gets a buffer of its own at the
# pin, so that the top drives one known load and every port that switches has a buffer.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  set cell $port_buffer
  if {[llength $loads] == 1 && [regexp {^SDF} [$first getName]]} {
    # Settings may buffer an input that meets one flop too, with a cell of its own,
    # here rather than in the routed ECO, so that every stage places and routes it.
    if {![info exists pin_buffer_single_flop]} {
      continue
    }
    set cell $pin_buffer_single_flop
  }
  insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $cell \
    -buffer_name port_buffer_$buffered -net_name port_net_$buffered
  incr buffered
}
puts "input buffers: $buffered"
# Settings may keep every input buffer through the repairs, which could otherwise take
# one out and leave the routed ECO to put it back.
if {[info exists keep_input_buffers] && $keep_input_buffers && $buffered} {
  set_dont_touch [get_cells port_buffer_*]
}

# Repair
# scan_en is held at 0 in the functional mode, so its case analysis is lifted while the
# design is repaired, or its net to every SE pin would keep all its loads.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies

detailed_placement
improve_placement
check_placement -verbose
check_macros

# Supplies
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 5_place
write_verilog $build/5_place.v

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -format end -group_path_count 1000 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "electrical_report_bytes [file size $reports/place_electrical.rpt]"
close $summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
