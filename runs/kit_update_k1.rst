Late kit update on the frozen layouts
=====================================

Run K1 takes the frozen layouts as they stand, the partition of whole run W5 and the
top of W7, extracts them again with the updated kit's rules and times them with its
Liberty at SS and FF, in func and shift. The partition is timed alone, the top flat
with its four partitions, and the top with partition views rebuilt from the frozen
partition with the updated kit and parasitics. ``make k1`` reproduces the run
(``mk/k1.mk``, run at commit 7a6fe96 with the kit of ``make kit-update``). It checks
the frozen databases against their checksums first and never rebuilds them. Flat timing is the project's own (``scripts/flat_timing.tcl`` in
the timer), and every other session ran in the router.

The update leaves every path of both levels met, so the top is frozen as it stands
and the ECO only has to repair what is listed below.

Extraction
----------

Extracting the frozen databases with the installed rules gives the frozen SPEF
again: the same nets, each within 0.1% of its frozen capacitance. In the partition's
SPEF the text differs only in how the coupling nodes are numbered. The updated rules
raise the wire capacitance by 8.7% in the partition and 8.2% at the top, between the
6% of M5 to M7 and the 10% of M1 to M4.

=========  ======  =====================  ==========================  =============
Level      Nets    Frozen SPEF (pF)       Installed rules again (pF)  Updated (pF)
=========  ======  =====================  ==========================  =============
shs_part   40,160  45.884                 45.884                      49.886 (+8.7%)
shs_top    50,525  208.504                208.504                     225.620 (+8.2%)
=========  ======  =====================  ==========================  =============

Timing
------

No endpoint fails in any run: setup at SS and hold at SS and FF are met in both modes
at every level, and TNS is 0 everywhere. Setup loses about 10 ps in the partition and
7 to 12 ps at the top, and hold gains 1 to 4 ps. The sign-off figures of W5 and W7 come
from sign-off's own extraction and are listed for reference. The change is read between the K1 rows with
the installed and the updated kit, which share their extraction and their timer.

====================================  ==========  ==========  ==========  ============  ============
Slack in ps, func unless noted        setup SS    hold SS     hold FF     shift setup   shift hold FF
====================================  ==========  ==========  ==========  ============  ============
partition, sign-off W5                +68.2       +43.3       +14.8       +4,684.2      +14.8
partition, flat timing, installed     +60.0       +43.6       +13.1       +3,729.6      +13.1
partition, flat timing, updated       +50.5       +45.1       +14.0       +3,700.7      +14.0
top flat, F2, installed               +19.0       +43.6       +13.1       +885.8        +13.1
top flat, flat timing, installed      +19.0       +43.6       +13.1       +885.8        +13.1
top flat, flat timing, updated        +6.9        +45.1       +14.0       +882.4        +14.0
top with views, sign-off W7           +14.1       +43.6       +15.9       +883.1        +15.9
top with views, router, installed     +13.9       +44.7       +16.0       +885.9        +16.0
top with views, router, updated       +6.4        +48.8       +18.1       +882.5        +18.1
====================================  ==========  ==========  ==========  ============  ============

The router's sessions of the flat top read +6.4 ps at SS and +15.6 ps of hold at FF
with the updated kit (+19.1 and +14.7 ps with the installed one). They read each
corner's parasitics for that corner, where flat timing reads them once, which puts
FF hold 1.6 ps apart.

The worst setup paths of the top run from the miss port's fill buffer into the
metadata fill register (+6.4 ps), then from ``qres_ready`` and ``l2_fill_valid``
into the collector and the miss port. No SRAM path and no path across a partition
pin is among the worst ten of any level.

The update does break one limit that timing alone does not show. At the top, 22 pins
exceed the kit's 320 ps slew limit at SS, and one at FF, all inputs of repair buffers
(``load_slew*``, ``rebuffer*``) on long nets. The partition has none.

    load_slew20831/A                      320.00  347.20  -27.20 (VIOLATED)
    load_slew20755/A                      320.00  346.84  -26.84 (VIOLATED)
    load_slew21089/A                      320.00  344.55  -24.55 (VIOLATED)
    rebuffer17065/A                       320.00  344.24  -24.24 (VIOLATED)

Failing endpoints by class
--------------------------

Each failing endpoint is classed by its path: a port path starts at an input or ends
at an output of the level, an SRAM path starts or ends at a fakeram pin, a band path
crosses a partition pin at the top, and every other path lies inside the level.
With no failing endpoint, every count is 0, so the table gives the worst slack of
each class instead (func, ps).

======================  ==========  ==========  ==========  ==========  ==========  ==========
Run                     port        port        SRAM        SRAM        band        band
                        setup SS    hold FF     setup SS    hold FF     setup SS    hold FF
======================  ==========  ==========  ==========  ==========  ==========  ==========
partition, installed    +137.3      +15.8       +142.9      +26.7       --          --
partition, updated      +116.7      +16.7       +131.3      +27.7       --          --
top flat, installed     +19.1       +16.0       +85.4       +26.7       +83.0       +39.7
top flat, updated       +12.7       +18.1       +68.5       +27.7       +75.3       +42.7
top views, installed    +13.9       +16.0       +85.4       +29.1       +98.5       +46.3
top views, updated      +8.0        +18.1       +68.5       +30.9       +82.8       +48.9
======================  ==========  ==========  ==========  ==========  ==========  ==========

The worst band path of the flat top, +75.3 ps, is a scan output path from a partition
flop to ``scan_out[15]``. Flat timing in the timer reads +119.2 ps on the same path and
+108.4 ps on the worst band path between registers
(``u_raw.u_return.q[474]`` into ``u_part0``).

Worst ten paths
---------------

The slack in these tables comes from the router's sessions, which read each corner's
parasitics for that corner. Register names are shown without the synthesis
suffix (``$_DFF_P_`` and the like). The flat top's worst hold paths at FF are the
partition's own (the table above, in each of the four copies).

Partition, setup at SS, updated kit:

=====  ======  ============================  =======================================================
Slack  Class   Start                         End
=====  ======  ============================  =======================================================
+49.7  inside  u_compare.grid[99]/QN         u_compare.pass[12]/D
+53.5  inside  u_compare.grid[34]/QN         u_compare.pass[7]/D
+56.4  inside  u_raw.to_request[1][9]/QN     u_raw.rq_addr[17]/D
+57.2  inside  u_data.plane_slope_x[18]/QN   u_plane.origin[0][0][30]/D
+64.7  inside  u_plane.origin[0][1][0]/QN    u_plane.g_offset_pixel[1].g_store[2].stored_depth[15]/D
+66.3  inside  u_raw.to_request[1][9]/QN     u_raw.rq_addr[28]/D
+66.8  inside  u_data.plane_slope_x[18]/QN   u_plane.origin[0][0][32]/D
+67.1  inside  u_raw.to_request[1][9]/QN     u_raw.rq_addr[14]/D
+68.9  inside  u_plane.origin_select[3]/QN   u_plane.g_offset_pixel[0].g_store[3].stored_depth[31]/D
+69.2  inside  u_plane.origin_select[13]/QN  u_plane.g_offset_pixel[3].g_store[1].stored_depth[31]/D
=====  ======  ============================  =======================================================

Partition, hold at FF, updated kit:

=====  ======  ===========================  ==================================
Slack  Class   Start                        End
=====  ======  ===========================  ==================================
+15.6  inside  u_raw.rr_data_q[11]/QN       u_l0.fill_data_q[200]/SI
+16.7  port    dq_ref[7]                    u_queue.arrive_data[90]/D
+16.9  port    dq_frac_y[31]                u_queue.arrive_data[242]/D
+17.0  port    dq_frac_y[3]                 u_queue.arrive_data[214]/D
+17.1  port    dq_frac_y[11]                u_queue.arrive_data[222]/D
+17.1  inside  u_raw.rr_data_q[26]/QN       u_l0.fill_data_q[221]/SI
+17.2  port    dq_frac_y[27]                u_queue.arrive_data[238]/D
+17.2  port    dq_ref[22]                   u_queue.arrive_data[105]/D
+17.4  inside  u_queue.arrive_data[294]/QN  u_l0.g_entry[0].stored_word[34]/SI
+17.4  port    dq_tag[2]                    u_queue.arrive_data[309]/D
=====  ======  ===========================  ==================================

Top flat with its partitions, setup at SS, updated kit:

=====  ======  ==========================================  =========================================
Slack  Class   Start                                       End
=====  ======  ==========================================  =========================================
+6.4   inside  u_miss.gen_buffer[1].u_data.q[44]/QN        u_meta.u_fill_data.q[44]/D
+7.1   inside  u_miss.gen_buffer[1].u_data.q[25]/QN        u_meta.u_fill_data.q[25]/D
+8.1   inside  u_miss.head/QN                              u_meta.u_fill_data.q[125]/D
+12.7  port    qres_ready                                  u_collector.gen_fifo[3].u_fifo.count[3]/D
+13.5  inside  u_collector.gen_fifo[3].u_fifo.count[0]/QN  u_collector.u_south.q[54]/D
+16.9  port    l2_fill_valid                               u_miss.tail/D
+17.5  inside  u_collector.gen_fifo[1].u_fifo.count[3]/QN  u_collector.u_south.q[38]/D
+18.0  inside  u_collector.gen_fifo[1].u_fifo.count[3]/QN  u_collector.u_south.q[20]/D
+18.5  inside  u_collector.gen_fifo[1].u_fifo.count[3]/QN  u_collector.u_south.q[67]/D
+18.8  inside  u_collector.gen_fifo[1].u_fifo.count[3]/QN  u_collector.u_south.q[3]/D
=====  ======  ==========================================  =========================================

Top with the K1 partition views, setup at SS:

=====  ======  ==========================================  ================================================
Slack  Class   Start                                       End
=====  ======  ==========================================  ================================================
+6.4   inside  u_miss.gen_buffer[1].u_data.q[44]/QN        u_meta.u_fill_data.q[44]/D
+7.1   inside  u_miss.gen_buffer[1].u_data.q[25]/QN        u_meta.u_fill_data.q[25]/D
+8.0   port    qres_ready                                  u_collector.gen_fifo[3].u_fifo.count[3]/D
+8.1   inside  u_miss.head/QN                              u_meta.u_fill_data.q[125]/D
+12.2  port    l2_fill_valid                               u_miss.tail/D
+13.5  inside  u_collector.gen_fifo[3].u_fifo.count[0]/QN  u_collector.u_south.q[54]/D
+14.4  port    l2_fill_id[1]                               u_miss.buffer_id[1]/D
+15.1  port    l2_fill_id[1]                               u_miss.buffer_id[3]/D
+15.4  port    qres_ready                                  u_collector.gen_fifo[2].u_fifo.read_pointer[1]/D
+15.6  port    l2_fill_valid                               u_miss.buffer_id[0]/D
=====  ======  ==========================================  ================================================

Top with the K1 partition views, hold at FF:

=====  ======  =====================================  =====================================
Slack  Class   Start                                  End
=====  ======  =====================================  =====================================
+18.1  port    ahb_hwdata[11]                         u_ahb.held_wdata[11]/D
+20.6  port    ahb_hwdata[22]                         u_ahb.held_wdata[22]/D
+20.7  port    scan_in[0]                             u_ahb.held_wdata[4]/SI
+20.9  port    ahb_hwdata[4]                          u_ahb.held_wdata[4]/D
+21.1  port    ahb_hwdata[1]                          u_ahb.held_wdata[1]/D
+22.5  inside  u_miss.gen_buffer[1].u_data.q[136]/QN  u_miss.gen_buffer[0].u_data.q[140]/SI
+22.6  inside  u_miss.gen_buffer[1].u_data.q[118]/QN  u_miss.gen_buffer[0].u_data.q[118]/SI
+22.7  inside  u_miss.gen_buffer[0].u_data.q[71]/QN   u_miss.gen_buffer[1].u_data.q[71]/SI
+23.2  inside  u_miss.phase_read/QN                   u_miss.gen_entry[1].u_tile.q[33]/SI
+23.2  inside  u_miss.gen_buffer[0].u_data.q[30]/QN   u_miss.gen_buffer[1].u_data.q[34]/SI
=====  ======  =====================================  =====================================

Repair estimate
---------------

A scratch session of the router for each level loads the frozen database with the
updated Liberty and the K1 parasitics, bars the flow's list of cells not to use and
the kit's banned cells, and repairs as the frozen top's own ECO does: slew,
capacitance and fanout on the nets over a limit, setup at SS to 10 ps, then hold to
10 ps at SS and FF in func and in shift. Nothing is routed or saved. The same session
with the installed kit shows what the repair does on the frozen layouts without the
update. The counts are against the frozen DEF's placed cells, without the macros
(partition 2 SRAMs, top 8 SRAMs and 4 partitions), the fill and the taps.

=========  =========  ======  =====  =====  =======  =======  =====  =====  =====
Level      Kit        Cells   Swaps  Added  Resized  Removed  Share  of 4%  of 8%
=========  =========  ======  =====  =====  =======  =======  =====  =====  =====
shs_part   installed  36,659  0      542    0        0        1.48%  0.37   0.18
shs_part   updated    36,659  0      622    1        0        1.70%  0.42   0.21
shs_top    installed  47,413  0      8      1        0        0.02%  0.00   0.00
shs_top    updated    47,413  0      65     33       0        0.21%  0.05   0.03
=========  =========  ======  =====  =====  =======  =======  =====  =====  =====

The frozen DEFs also hold 50,979 fill and 1,671 tap cells in the partition, and
200,495 fill and 10,496 tap cells at the top. After the estimated repair the top
reads +12.2 ps of setup at SS and +19.1 ps of hold at FF, and the partition +49.7 ps
and +19.6 ps.

Neither frozen level holds a banned instance, so no cell needs a swap. At the top
the update costs 65 added and 33 resized cells, 0.21% of the frozen top against the
4% that would send it back for closure: 42 buffers and 34 resized cells on the 22
slow nets, resizing on the four endpoints that come within the 10 ps setup margin,
and 23 hold cells. In the partition all of the 622 added cells are hold cells, which
the router's hold repair puts on endpoints that meet hold narrowly. It does so with
the installed kit too (542), so the update itself accounts for 80.

Power and IR
------------

Power at TT in func was computed for the top flat with its four partitions, and for
the partition alone, with the installed kit and frozen SPEF and with the updated kit
and K1 SPEF, at one vectorless input activity of 0.1 toggles per cycle for both. The
SRAMs count at the fixed powers of the limits files (3 mW for each 64x256, 1 mW for
each 64x28), the same in both runs.

=========  =========  ============  =================  ==========  ============
Level      Kit        Cells (mW)    of it switching    SRAMs (mW)  Total (mW)
=========  =========  ============  =================  ==========  ============
shs_part   installed  30.37         13.90              6.0         36.37
shs_part   updated    30.73         14.25              6.0         36.73
shs_top    installed  201.54        98.51              40.0        241.54
shs_top    updated    204.96        101.81             40.0        244.96
=========  =========  ============  =================  ==========  ============

The ratio updated to installed is 1.0099 for the partition and 1.0141 for the top,
partitions included (1.0118 and 1.0169 for the cells alone). The vectorless activity
gives far more cell power than the workload did (the top 106.3 mW with its partitions
in W7, the partition 13.9 mW in W5, of which 11.6 mW in its SRAMs), so it weighs the
wires more, and the ratio is the higher for it.

The static IR drops of W5 and W7, read from their reports (``IR_PART_REPORT`` and
``IR_TOP_REPORT`` pointed at them), were then scaled by each level's power ratio. This is
an estimate, not an IR analysis: it assumes that every current on the grid grows with
the total, while the top's worst drop sits at a tag SRAM whose power does not change.
Scaling by the cells' ratio alone, as if the SRAM currents grew by the same share,
gives 2.003% on the top's VSS, just over its 2% share.

=====  ===============  ==============  ===============  ==============  =========
Rail   partition, W5    scaled x1.0099  top, W7          scaled x1.0141  sum
=====  ===============  ==============  ===============  ==============  =========
VDD    0.183%           0.185%          1.824%           1.850%          2.035%
VSS    0.223%           0.225%          1.970%           1.998%          2.223%
=====  ===============  ==============  ===============  ==============  =========

Shares: partition 1%, top 2%, sum 3%.

Decision
--------

The top is frozen as it stands. The update leaves every path met at both levels, and
the ECO's estimated repair at the top is 0.21% of its cells, far under the 4% limit.
The ECO must still repair the 22 nets over the slew limit. The top's setup
margin shrinks to +6.4 ps, which the ECO's 10 ps setup repair restores (+12.2 ps
after the estimated repair). The IR estimate puts the top's VSS drop at 1.998%, just
under its 2% share, so the ECO's whole sign-off run must measure it.

Not checked
-----------

* Sign-off's own timing on the updated kit. Sign-off runs its own extraction,
  and its slack differs from K1's by several ps (W5 +68.2 ps against
  +60.0 ps in flat timing with the installed kit).
* Routing of the repair. The estimate legalizes no cell and routes no wire, and the
  ECO's detailed routing may change the figures.
* The two timers on one scan output path. The router reads +75.3 ps from
  ``u_part0/u_queue.arrive_data[309]`` to ``scan_out[15]`` at SS and flat timing
  +119.2 ps. Both are far from failing, and the cause was not looked for.
* The partition views of the ECO. The top's repair was estimated against views of
  the unrepaired partition.
* IR drop on the updated layouts. The figures above are scaled, and rest on a
  vectorless activity. The SRAM powers and their typical-only timing views are
  estimates, as in W5 and W7.
