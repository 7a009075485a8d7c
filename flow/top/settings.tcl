# shs_top layout settings, by stage of the flow

# Design
set design shs_top
set check_level top
set corner SS
set threshold_voltages {RVT LVT SLVT}
set macro_libraries {fakeram7_64x256 fakeram7_64x28}
set partition_master shs_part
set thread_count 3

# Floorplan
set row_height 0.27
set site_width 0.054
set placement_site asap7sc7p5t
set die_margin 5.0
set partition_gap 10.0
set channel_max 12.0
set partition_orients {{u_part0 MX} {u_part1 R0} {u_part2 R0} {u_part3 R0}}
set notch_fraction 0.25
set notch_tolerance 0.005
# The notch's routing blockages start right at its south edge, as sign-off takes all
# beyond the L outline for an obstruction. With a gap there the router ran wires and
# via stacks along the edge into the top of the notch pins (1,004 markers at sign-off).
# Only on the pins' own layers do the blockages start one spacing north of the edge,
# or each pin would touch them.
set notch_space 0.1
set notch_pin_layers {M5 M7}
set notch_edge_keepout 0
# The band is sized by the vertical cut beside the SRAM stack: the partition interface
# and the SRAM buses must fit in the M4 and M6 tracks there, and in the M6 tracks
# over the SRAMs, less the share of M6 that the straps take, at the share that
# global routing may fill. The SRAM buses that cross the cut are the write bus into
# the far bank and that bank's 256-bit metadata on its way to the broadcast register,
# since the placer keeps both banks' logic beside the fill buffer and miss port.
set band_least 80.0
set band_cut_use 0.70
set sram_cut_bus 512

# Metadata SRAMs
set sram_pattern {u_(?:data|tag)_b(\d)w(\d)\.}
# Width of the strip between the two ways of a bank, which their pins face and which
# holds the tag compare, way select and the bank's metadata register.
set bank_strip 20.0
set macro_row_halo 1.08
# The two banks' stacks stand this far apart, since the SRAMs' obstructions reach their
# edges on M1 to M4 and two abutting ones break the spacing rule there.
set bank_gap 1.08

# West port
# The west port register and its valid are held to a strip along the west edge, since
# the placer otherwise pulls them toward the middle of the band with the dispatch
# register and leaves 160 um of wire inside the 40% budget of qreq_ready.
set west_port_cells {u_dispatch.u_west.* u_dispatch.west_valid*}
set west_port_depth 30.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers {M4 M5 M6 M7}
set pin_depth 0.5
set pin_end_clearance 1.0
set pin_sides {{qreq_ west} {sclk west} {srst_n west} {hclk south} {hrst_n south} {ahb_ south} {qres_ south} {scan_ south} {l1_ notch_south} {l2_ notch_south}}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.288 10.8 2.0}
set strap_m8 {1.6 1.0 10.8 2.0}
set strap_m9 {1.6 1.0 10.8 2.0}
# Cut pitches that keep pdngen's via arrays within the kit's spacing rules.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set macro_grid_halo 1.0
set data_sram fakeram7_64x256
set tag_sram fakeram7_64x28
set strap_tag_m5 {0.12 0.072 1.08 0.3}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set max_clock_layer M7
set routing_adjustment 0.25

# Scan
set scan_chains 12
set scan_balance 0.10
set scan_column 30.0
set lockup_cell DLLx1_ASAP7_75t_R
set scan_no_end {*.stage1*}

# Placement
set place_density 0.35
# Slew is repaired 15% inside the limits on the placed estimate, since the routed
# wires of the longest nets came out up to 8% slower than it.
set repair_slew_margin 15
set port_buffer_cell BUFx4f_ASAP7_75t_R
set port_buffer_pattern {BUF*}
set unbuffered_ports {sclk hclk scan_en}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*_SL ICG*_SL DHL*_SL DLL*_SL DFF*_SL}

# Clock tree
# Stages from the tree on time SS and FF together, so that hold is repaired at both.
set repair_corners {SS FF}
# Clock wires are estimated on M5, where the trunks are routed, not at the platform's
# value for the lower layers.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set scan_reorder 0
set port_groups {qreq_ qres_ ahb_ l1_ l2_}
set setup_margin 20
# Hold is repaired to 25 ps past the constraints' 8 ps of uncertainty, since the
# routed and extracted wires took up to 20 ps off the estimate at FF. The SRAM inputs
# need about 50 ps of their own, which the kit's delay cells give cheaply, so they are
# freed for hold repair alone.
set hold_margin 25
set groute_setup_margin 20
set groute_hold_margin 25
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
# The routed database is repaired to 10 ps of hold on its extracted wires.
set eco_hold_margin 10
# and to 10 ps of setup at SS
set eco_setup_margin 10
set hclk_delay_cell HB4xp67_ASAP7_75t_L
set hclk_delay_tolerance 10
set hclk_delay_cells_max 40

# Fill
# Each threshold voltage has its own fill, which keeps the implant layers whole along a row.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
