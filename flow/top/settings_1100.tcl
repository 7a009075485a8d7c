# shs_top layout settings of the 1.1 GHz grade (release 1.3), by stage of the flow:
# release 1.2's base settings, spares included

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
# On the other layers they also reach 0.12 um under the edge, clear of the SRAMs under
# it. Without that strip the router ran an M6 wire and its vias along the edge to a
# notch pin 18 um from its port buffer, 0.06 um from the outline (10 spacing markers
# at sign-off, run W24).
set notch_edge_keepout 0.12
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
# The pins keep the layers of release 1.0, whose table the floorplan reads, so that the
# smaller outline moves them along their edges but keeps their order and layers.
set pin_layer_table doc/pins/shs_top_pins.csv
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
set scan_reorder 1
set port_groups {qreq_ qres_ ahb_ l1_ l2_}
# Setup keeps 20 ps, since the estimates ahead of routing read the top's long band
# wires up to 74 ps better than extraction does (1% of the endpoints). With 10 ps the
# routed top missed setup by 52 ps. Hold is repaired where the wires are known. The
# tree and global route stages take only the paths that miss by over 10 ps, such as
# the SRAM inputs, which need about 50 ps of their own that the kit's delay cells give
# cheaply, so those are freed for hold repair alone. The routed database is then
# repaired to 8 ps of hold and 10 ps of setup on its extracted wires. The plan's
# section Timing margins gives the spread of each stage's wires against the extracted
# ones.
set setup_margin 20
set hold_margin -10
set groute_setup_margin 20
set groute_hold_margin -10
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set eco_hold_margin 8
# At 909 ps the routed top read +8.7 ps before its ECO and -6.3 ps after it (run H3):
# the ECO's hold cells move cells and wires, so setup is repaired to 25 ps here.
set eco_setup_margin 25
set hclk_delay_cell HB4xp67_ASAP7_75t_L
# The last hclk delay cell is a small one once the gap is under one large step. With the
# large cell alone hclk ended 51.6 ps behind sclk's registers (run H5), and the hold
# repair of shift then put four delay cells on the AHB read data, which took the
# functional path from ahb_haddr to -19.9 ps.
set hclk_delay_fine_cell HB1xp67_ASAP7_75t_L
set hclk_delay_tolerance 10
set hclk_delay_cells_max 40

# Fill
# Each threshold voltage has its own fill, which keeps the implant layers whole along a row.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Spares
# Clusters per region, placed by the region's cells after global placement: beside the
# dispatcher, the collector, the registers with their AHB slave and the metadata banks,
# and a coarse grid along the rest of the band.
set spare_clusters {dispatch 6 collector 6 registers 6 metadata 8 grid 8}
set spare_region_cells {dispatch {u_dispatch.*} collector {u_collector.*} registers {u_regs.* u_ahb.*} metadata {u_meta.gen_bank*}}
# Each cluster holds the design's own RVT gates and two flops.
set spare_mix {nand2 2 nand3 1 nand4 1 nor2 2 nor3 1 nor4 1 inv 2 buf2 1 buf4 1 aoi21 1 aoi22 1 oai21 1 oai22 1 xor2 1 xnor2 1 dff 2}
set spare_masters {nand2 NAND2x1_ASAP7_75t_R nand3 NAND3x1_ASAP7_75t_R nand4 NAND4xp75_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R nor4 NOR4xp75_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R xnor2 XNOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# Spare flops hang on the ungated sclk root, so that the tree builder gives them a leaf.
set spare_clock_port sclk
# Cluster centres keep this far from partitions, SRAMs and blockages, which also keeps
# them out of the 10 um channels between partitions, and this far from each other.
set spare_keepout 5.5
set spare_spacing 6.0
