# shs_part layout settings of the 1.1 GHz grade (release 1.3), by stage of the flow:
# release 1.2's base settings, spares included, on the 1.2 base's outline

# Design
set design shs_part
set clock_port sclk
set corner SS
set threshold_voltages {RVT LVT SLVT}
set macro_libraries {fakeram7_64x256}
set thread_count 4

# Floorplan
set target_utilization 0.54
# The grade is a drop-in for the 1.0 GHz part, so its core is the 1.2 base's, whatever
# the grade's netlist would size.
set core_size {150.822 102.330}
# The core is sized for the target once the clock tree and repair are in. With the
# chains reordered on the tree and hold repaired on known wires, they add about 8% to
# the cell area, against 15% in release 1.0.
set utilization_tolerance 0.05
set scan_swap_area 0.07
set growth_allowance 0.08
set aspect_ratio 1.4737
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set placement_site asap7sc7p5t

# Staging SRAMs
set sram_master fakeram7_64x256
set sram_west u_stage_even
set sram_east u_stage_odd
# Each SRAM has about 530 signal pins on M4 at 48 nm along its pin edge, and their
# escapes need the wider halo on that side.
set sram_pin_side_halo 4.32
set sram_halo 1.62
# The SRAM pins lie on M4 at a 48 nm pitch from the macro's origin, which matches the M4
# tracks only when the origin's y is a multiple of the pitch; else the router finds no
# way into them.
set sram_pin_grid 0.048

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_edge north
# Every pin is on M5, the vertical layer that meets the north edge at right angles, on
# every other M5 track. The router allows only shapes along the tracks on M6, which is
# horizontal, so a pin there would have to run along the edge.
set pin_layers {M5}
set pin_pitch 0.096
set pin_length 0.288
set pin_groups {dq_ mq_ mf_ rq_ rr_ pr_ ctl_ {sclk srst_n} scan_}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 4.32
set strap_m6_width 0.288
set strap_m6_pitch 4.32
set power_pin_layer M6

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
# Clock nets keep off M2 and M3, which the cells' pins crowd.
set min_clock_routing_layer M4
set routing_adjustment 0.25

# Scan
set scan_chains 8
set scan_balance 0.10

# Placement
set place_density 0.50
set port_buffer BUFx4_ASAP7_75t_R
# An input that meets one flop gets a BUFx2 at its pin here, kept by every stage. The
# routed ECO used to put these in after routing, about 700 at once along the north
# edge, where the staging SRAMs leave no rows under the dq_ pins; its incremental global
# route then overflowed by 91 tracks on the grade and 255 on the reserve trial, whose
# detailed route left 380 violations at the west SRAM's north-east corner.
set pin_buffer_single_flop BUFx2_ASAP7_75t_R
set keep_input_buffers 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*_SL ICG*_SL DHL*_SL DLL*_SL DFF*_SL}

# Timing corners
# Stages from the clock tree on time SS and FF together, so that hold is repaired at both.
set repair_corners {SS FF}

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, instead of the platform's
# average of all layers, which is nearly three times as resistive.
set clock_wire_layer M5
# The tree may also take BUFx8 at its leaves, which cut the tree's power by a fifth
# on the updated kit's heavier wires.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set scan_reorder 1

# Timing repair
# The layout reads the updated kit from the start, so setup keeps no margin for it.
# Hold is repaired where the wires are known. The tree and global route stages take
# only the paths that miss by over 10 ps, which no later wires recover, and the routed
# ECO repairs the rest to 6 ps on the extracted wires. The plan's section Timing
# margins gives the spread of each stage's wires against the extracted ones.
set setup_margin 10
set hold_margin -10
set groute_setup_margin 10
set groute_hold_margin -10
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Routed ECO
set routed_eco 1
set eco_setup_margin 5
# Hold is repaired to 18 ps. With release 1.2's 12 ps the grade's partition read
# +6.6 ps at FF after the slew pass and routing, and sign-off +2.0 ps (run W36), on a
# write-data input of a staging SRAM; hold inside a block reads 4 to 6 ps worse in flat
# timing than alone.
set eco_hold_margin 18
# Inputs that lost the hold cells at their pins get a small buffer there instead.
set eco_port_buffer BUFx2_ASAP7_75t_R
# Slew is repaired to 310 ps against the limit of 320, since sign-off read one hold
# cell at 320.4 ps on its own extraction (run W27) where the layout read it under 320.
set eco_slew_limit 310
# The slew pass keeps the hold cells, and buffers the slow nets that they drive. On the
# grade's first layout it gave 12 hold cells on the long wires to the staging SRAMs
# SLVT BUFx2 drivers, and hold at FF missed by 11.6 ps there.
set eco_slew_keep_hold_cells 1

# Fill
# Each threshold voltage needs its own fill, to keep the implant layers whole along a row.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Spares
# Clusters per region, placed by the region's cells after global placement. The data
# stage and the compare lanes take revision 2's change of about 130 and 25 two-input
# gates with room for its repair and a second change of that size, the datapath rows
# take the next changes, and a coarse grid covers the rest of the core. The compare
# register has clusters of its own, since a change of a lane's answer puts two gates in
# front of each of its 16 bits, on paths with about 60 ps to spare, and the lanes'
# clusters lie up to 60 um away from it.
set spare_clusters {data 16 compare 10 results 8 datapath 12 grid 10}
set spare_region_cells {data {u_data.*} results {u_compare.pass*} compare {u_compare.*} datapath {u_plane.* u_weights.* u_pcf.*}}
# Each cluster holds the design's own RVT gates and two flops.
set spare_mix {nand2 2 nand3 1 nand4 1 nor2 2 nor3 1 nor4 1 inv 2 buf2 1 buf4 1 aoi21 1 aoi22 1 oai21 1 oai22 1 xor2 1 xnor2 1 dff 2}
set spare_masters {nand2 NAND2x1_ASAP7_75t_R nand3 NAND3x1_ASAP7_75t_R nand4 NAND4xp75_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R nor4 NOR4xp75_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R xnor2 XNOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# Spare flops hang on the ungated clock, so that the tree builder gives them a leaf.
set spare_clock_port sclk
# Cluster centres keep this far from macros, their halos and blockages, and from each other.
set spare_keepout 3.0
set spare_spacing 4.0
