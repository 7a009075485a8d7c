# Power grid of shs_top: rails and band straps, the M7 to M9 mesh, and the partitions' and SRAMs' pins

source [file dirname [info script]]/common.tcl
read_stage 1_floorplan

add_global_connection -net $power_net -pin_pattern "^${power_net}$" -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

proc add_straps {grid layer strap} {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_straps top M5 $strap_m5
add_straps top M6 $strap_m6
add_straps top M7 $strap_m7
add_straps top M8 $strap_m8
add_straps top M9 $strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions
# Their supply pins are M6 straps, which the top's M7 straps cross, P0 mirrored too.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Data SRAMs
# Their M4 supply pins are reached by the band's M5 straps.
define_pdn_grid -name data_srams -macro -cells $data_sram -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid data_srams -layers {M4 M5}

# Tag SRAMs
# A tag SRAM draws two thirds of a data SRAM's current through a sixth of its pin
# length, and with the band's straps alone its supply reached the M6 straps through
# two M5 straps a rail: the worst static drop of the top (2.26%) stood there. Their
# own M5 straps, close enough that the pins' current runs at most half a pitch on
# M4, spread that current over many M4 and M6 crossings.
define_pdn_grid -name tag_srams -macro -cells $tag_sram -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo]
add_straps tag_srams M5 $strap_tag_m5
add_pdn_connect -grid tag_srams -layers {M4 M5}
add_pdn_connect -grid tag_srams -layers {M5 M6}

pdngen -failed_via_report $build/reports/2_pdn_failed_vias.rpt

save_stage 2_pdn
