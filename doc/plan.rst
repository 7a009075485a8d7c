Floorplan and clocking plan
===========================

The sampler's outline is an L. The L1 texture cache's tag array fills the notch in
the northeast quarter of the bounding box. The top's own logic and its eight SRAMs
lie in a horizontal band across the whole width, whose east part runs along the
notch's south edge. One partition sits above the band at the west end, mirrored
about the x axis, and three sit below it in a row. Each of the four touches the
band along its pin edge.

::

   +-------------+--+.......................................
   |   P0 (MX)   |  |          notch (L1 tag array)         .
   +-------------+  |                                       .
   |                +=======================================+  <- l1_, l2_
   | qreq_ -> dispatch   collector   metadata cache,        |
   |                                 miss port, raw port    |
   +-------------+--+-------------+--+----------------------+
   |     P1      |  |     P2      |  |          P3          |
   +-------------+--+-------------+--+----------------------+
                  ^                ^
                  qres_, ahb_, hclk, scan_ through the channels

The first cut of this plan was derived from the estimates of cell count and from
the kit's SRAM sizes. The figures below are now those of the built layouts, each
with the run or commit that made it, and the estimates are kept where they still
drive a rule. The SRAM models have typical timing only and estimated power, so
every figure that rests on an SRAM path or on SRAM power is an estimate. The top
was routed to GDS in runs T10 to T12 and closed in T13 to T15, and that layout
passed its whole sign-off run W7. Both levels were frozen at commit 38359f5 and
passed again with the outline goals (W9 and W10). The ECO for the late kit update
passed at both levels (W12 and W13), and the release run W16 passed on commit
2c30fd2. The outline joined the limits when the layouts were frozen, after the RTL
freeze (section RTL freeze).

Partition
---------

The plan counted 25,000 cells, 5,500 of them flops, and drew a 140 x 95 um core.
Synthesis run S1 gave 28,477 cells and 7,419 flops with two L0 entries, and the
floorplan script now derives the core from the synthesized netlist. A scan flop
(``SDFHx1``, 0.36 um2) is 0.07 um2 larger than the plain flop that synthesis picks,
and the clock tree and repair add about 15% to the cell area.

==================================================  =================
Item                                                Area (um2)
==================================================  =================
synthesized cells (28,477)                          4,315.7
scan swap, 7,419 flops at 0.07 um2                  519.3
clock tree and repair, 15% of the sum               725.2
two 64x256 staging SRAMs (33.25 x 46.8 um each)     3,112.2
total                                               8,672.4
core at 54% utilization                             16,060.1
==================================================  =================

The core is drawn at the plan's aspect ratio (1.474, the long edge on the band)
and snapped to the 0.054 um site and the 0.27 um row, which gives 153.846 x
104.490 um (16,075.4 um2). With a 1.08 um margin the die is 156.006 x 106.650 um.
These are the outline of the partition from commit 0d05b2d on, and the outline
that the first whole sign-off run of the partition read.

=================================================  ===========  =====================
Measure                                            Value        Run
=================================================  ===========  =====================
cells after routing                                34,476       flow at 0d05b2d
cells after routing, port buffers and hold margin  36,659       flow at 90f7710
utilization, placed                                50.5%        floorplan check, 509207d
utilization, routed                                53.0%        first whole sign-off
=================================================  ===========  =====================

A placed design reads up to five points under the target, because the clock tree
and repair are not in yet, and the floorplan check takes 54% with a tolerance of
five points. Run P3 shows why the core had to follow the netlist. It placed the
two-entry netlist in the core derived for four entries and read 47.9%.

The two staging SRAMs stand at the two ends of the pin edge, the even-row SRAM at
(1.080, 58.560) um mirrored about the y axis and the odd-row SRAM at (121.662,
58.560) um, each with its top edge 0.21 um below the core edge and its pins facing
the middle. Each keeps a 4.32 um halo on its pin side, for the escapes of about 530
M4 pins, and 1.62 um elsewhere. The SRAM origins sit on the 48 nm M4 grid, because
the router finds no way into pins that lie off the M4 tracks.

All 1,267 signal pins are on M5 along the north edge, on every other M5 track
(0.096 um), which gives 1,602 slots and uses 79% of them. M6 runs along the edge,
so a pin there would have to lie along it, and M6 carries only the 48 power pins
(24 VDD and 24 VSS straps). The groups follow the pipeline from west to east with
33 free slots between neighbours:

=============  ======  ====================
Group          Pins    x (um)
=============  ======  ====================
``dq_``        317     4.332 to 34.668
``mq_``        36      37.932 to 41.292
``mf_``        257     44.556 to 69.132
``rq_``        40      72.396 to 76.140
``rr_``        519     79.404 to 129.132
``pr_``        78      132.396 to 139.788
``ctl_``       1       143.052
clock, reset   2       146.316 to 146.412
``scan_``      17      149.676 to 151.212
=============  ======  ====================

The order is the same for all four partitions, because the partition is hardened
once.

Band height from the track cut
------------------------------

The band is sized by the wires that must cross it, not by its area. The eight
top SRAMs stand in the band's east part, each 64x256 above its 64x28, so the stack
is 46.8 + 6.0 = 52.8 um tall and blocks M1 to M4. The partition interface crosses
the vertical cut beside that stack in one direction or the other (``dq_`` and
``pr_`` to the dispatcher and collector in the west, ``mf_`` and ``rr_`` from the
metadata cache and raw port in the east). Two 256-bit SRAM buses cross it as well,
the write bus into the far bank and that bank's metadata word on its way to the
broadcast register, because the placer keeps the logic of both banks beside the
fill buffer and miss port. That is 1,267 + 512 = 1,779 wires.

Over the stack only M6 is free. The M6 straps (0.288 um wide, a VDD and a VSS
strap every 5.4 um) take 10.7% of it, which leaves 13.96 tracks per um at the
0.064 um pitch. Beside the stack M4 adds 20.83 tracks per um at 0.048 um, for
34.79 in all. M2 is left to the cells. We let global routing fill 70% of the cut,
so the 1,779 wires need 2,541 tracks:

* 52.8 um over the stack give 737 tracks,
* the other 1,804 take 51.9 um beside it, which is 104.66 um in all, and
* rounded up to whole rows the band is 104.76 um, and the cut offers 2,545
  tracks, of which the wires use 69.9%.

==========================================  =========  ==========  =================
Band                                        Height     Overflow    Run
==========================================  =========  ==========  =================
plan, 1,523 wires, no straps counted        85 um      --          --
first top floorplan                         86.1 um    757 tracks  T1 (9ca2143)
M6 straps counted, 70% of the cut           94.23 um   27 tracks   T6
soft blockages on the die margins           94.23 um   97 tracks   T9 (d3ac1de)
SRAM buses counted in the cut               104.76 um  33 tracks   bb854f6
==========================================  =========  ==========  =================

The overflow moves by about 50 tracks between placements after small changes, so
T6 and T9 differ mostly by placement. At bb854f6 all 33 tracks of overflow are
horizontal and lie in the band, so the design review's row R2 is still open.

Outline
-------

Three partitions in a row with two 10 um channels and 5 um die margins, snapped to
the site, make the box 498.15 um wide: the partitions start at x = 5.022, 171.072
and 337.122 um. The west leg holds P0 with a margin and a channel to the notch, so
the notch starts at x = 171.072 um and is 327.078 um wide. The band starts on top
of P1 to P3 at y = 111.78 um, so the notch starts at y = 111.78 + 104.76 = 216.54
um. The notch takes a quarter of the box, so ``327.078 (H - 216.54) = 498.15 H / 4``,
which gives ``H = 349.65`` um on whole rows.

=====================  =====================================  ============
Region                 Corners (um)                           Area (um2)
=====================  =====================================  ============
bounding box           (0, 0) to (498.15, 349.65)             174,178
notch                  (171.072, 216.54) to (498.15, 349.65)  43,537
L outline              box less notch                         130,641
P1                     (5.022, 5.13) to (161.028, 111.78)     16,638
P2                     (171.072, 5.13) to (327.078, 111.78)   16,638
P3                     (337.122, 5.13) to (493.128, 111.78)   16,638
P0, mirrored           (5.022, 237.87) to (161.028, 344.52)   16,638
band                   y from 111.78 to 216.54, and to        about 55,800
                       237.87 in the west leg
=====================  =====================================  ============

The notch is 25.0% of the box. P0 sits against the north edge, so the band is
126.09 um high under it in the west leg. The channels between neighbouring
partitions (P1 to P2, P2 to P3, and P0 to the notch) are 10.044 um wide in the
floorplan script's output, and the floorplan check reads at most 10.07 um in the
placed top at bb854f6, within the 12 um limit. They hold only routing and
repeaters under soft blockages. These figures are the floorplan of bb854f6. Runs
T1 to T9 used the placed partition's outline of 160.11 x 109.35 um and a box of
510.46 x 336.96 um.

The eight top SRAMs stand in the band under the notch edge, grouped by bank. Each
bank has its two 64x256 SRAMs at y = 169.56 um, 0.18 um below the notch edge, with
a 20 um strip between them for the tag compare, the way select and the bank's
metadata register, and the two 64x28 tag SRAMs at y = 163.35 um below them, beside
the strip. Bank 0 spans x = 320.112 to 406.606 um and bank 1 x = 406.62 to
493.114 um. Note that the two stacks stand only 0.014 um apart at x = 406.6 um.
The detailed routes of the top finished with no router violation (T12, T14, T15 and
the ECO's route in E2), and the sign-off routing and LVS checks passed on the frozen
top (W7, W10), on the ECO top (W13) and in the release run W16. The sign-off DRC
found no marker beyond the 14 rules that stock blocks also break (W6) and passed in
the same runs. It reads only 350 of the top's 1,750 windows, though, and whether one
of them covers the gap between the stacks is not known.

The band holds the top's SRAMs (four 64x256 at 1,556 um2 and four 64x28 at 88 um2,
6,576 um2 in all) and the top's own cells, 18,592 at its first synthesis (commit
ced5ba7) and 47,413 in the routed top of the frozen commit 38359f5. Those cells
cover 6,664.97 um2, the cell area of the top's sign-off record, with fill (decap
cells included) and taps left out. We take the top's utilization as that area over
the L outline (130,641 um2) less the four partitions and the eight SRAMs (73,128
um2), which gives 6,664.97 over 57,513 um2, or 11.6%. Over the area of the placement
rows (54,557 um2), which also leaves out the macros' halos, it is 12.2%. Both figures
were computed from the frozen top's DEF, which W16 rebuilt to the same checksums,
with the cell sizes of the kit's standard-cell LEF of each threshold voltage. The
figure is low mostly because the band is sized by the wires that cross it, not by
its cells.

Edges and layers
----------------

==============  ====================================  ======  ====================
Edge            Ports                                 Pins    Length (um)
==============  ====================================  ======  ====================
west, band      ``qreq_``, ``sclk``, ``srst_n``       257     126.09
notch south     ``l1_`` and ``l2_``                   862     327.08
south           ``qres_``, ``ahb_``, ``hclk``,        255     498.15
                ``hrst_n``, ``scan_``
==============  ====================================  ======  ====================

The top's 1,374 signal pins lie on M4 to M7 on every other track, and the
floorplan check of bb854f6 finds every pin on its planned edge. On the south edge
the AHB pins, ``hclk`` and ``hrst_n`` stand at the mouth of the channel between P1
and P2, and the ``qres_`` pins at the mouth of the channel between P2 and P3, so
their wires reach the band through the channels. The scan pins are spread along the
south edge, and P3's chains leave by the east margin.

The west port register and its valid are held to a 30 um strip along the west
edge. Without it the placer pulled them to x = 160 um beside the dispatch register,
and ``qreq_ready`` missed its 40% budget by 77 ps (run T7).

Partitions route signals on M1 to M6 and the top on M2 to M7, so the top crosses a
partition only on M7. M8 and M9 carry the top's power mesh alone.

Power grid and IR drop
----------------------

The partition's grid is rails on M1 and M2 (0.018 um) with straps on M5 (0.12 um)
and M6 (0.288 um) at a 4.32 um pitch, and its power pins are the M6 straps. The
strap pattern is symmetric about the partition's horizontal centre line, so the
mirrored P0 presents its straps at the same places as the others. The top has its
own rails on M1 and M2, straps on M5 to M7 and a mesh of 1.6 um straps at 10.8 um
on M8 and M9. Its M7 straps cross the M6 straps of each partition, P0 included, and
its M5 straps reach the M4 supply pins of the SRAMs.

The static IR limit of 3% of the supply per rail is split between the levels,
because a partition cell sees the top's drop at its strap plus its own. We give
2% to the top and 1% to the partition. The SRAMs count at 3 mW for each 64x256
and 1 mW for each 64x28, which is 16 mW in the band and 6 mW in each partition.
The logic's power comes from the workload run's activity.

The partition alone reads 0.18% on VDD and 0.22% on VSS (1.56 mV, at the even-row
SRAM) in its whole sign-off runs, with 13.9 mW at TT on the workload, 11.6 mW of it
in the SRAMs. Both are estimates, because the SRAM power is.

The tag SRAMs set the top's drop. In the sign-off IR analysis each is counted at
3.8 mW, the 1 mW of the limits plus 2.8 mW that the power analysis reads from the
SRAM's typical-only view on the workload (the run record "Top closure and the whole
sign-off runs", section LVS and IR, gives the split). That current enters through
eight thin M4 pins, and the band's straps alone met them at two M5 straps a rail, which read 2.26% in the
top's first whole run. Each tag SRAM now has its own M5 straps at 1.08 um, so that
its current reaches the M6 straps through 14 crossings a rail. The top then reads
1.82% on VDD and 1.97% on VSS at the tag SRAM of bank 0 way 0, with 106 mW at TT,
and the sum with the partition's own drop is 2.19% at most, within the 3%
(``make ir-split``). These are estimates as well.

Clocks
------

``sclk`` enters on the west edge at the band. The top's tree runs along the band
to its own registers, the eight SRAMs and the four partition clock pins. It starts
each partition pin early by the partition's own insertion delay, so that the
registers on both sides of each partition edge see the same arrival. Flat timing
across the hierarchy is the proof (``make flat-timing``: both netlists, each
partition's SPEF read by path, both modes at SS and FF). On the routed top it passes
with +19.0 ps of setup at SS and +13.1 ps of hold at FF in ``func`` (run F1).
Port budgets count from the mean arrival at the port registers, so insertion delay
does not eat them, but the registers on each top port must arrive within 30 ps of
their mean.

``hclk`` enters on the south edge at the channel that carries the AHB wires, and
the AHB slave sits in the band at the channel's mouth, so its tree is short.

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Setup is timed at
SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. The SRAM models are
typical only, so they are derated by 10% and any figure that rests on them is
an estimate.

The partition's tree is built of ``BUFx12f`` buffers with a skew bound of 40 ps
and routed on M4 and above. Its first whole sign-off run reads an insertion delay
of 220 ps at SS, a skew of 18.1 ps and a spread of 7.9 ps at the 1,331 port
registers. Setup is repaired to 30 ps past the uncertainty, the margin kept for the
late kit update, and hold at SS and FF together.

==============================================  ===============  ==============
Partition after routing                          Setup, SS (ps)   Hold, FF (ps)
==============================================  ===============  ==============
flow at 0d05b2d                                  +47.8            +4.9
first whole sign-off run, same layout            +54.2            +2.3
flow at 509207d, port buffers                    +65.6            +6.0
flow at 90f7710, hold repaired to 20 ps          +59.2            +14.7
==============================================  ===============  ==============

Sign-off's extraction read hold about 3 ps worse than the flow did, so the flow now
repairs hold to 20 ps on estimated wires. Paths into and out of the staging SRAMs
are estimates.

The routed top meets setup with +14.1 ps at SS and hold with +15.9 ps at FF in its
whole sign-off run, and its port registers arrive within 18.8 ps of their mean. The
metadata read from the data SRAMs into the bank register, the cycle that the design
review's row R16 is about, has +560.9 ps after routing, and the tag read +180.8 ps,
both estimates because the SRAM views are typical only.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after a first global placement. Each partition has 8 chains of 927 or 928 flops, a
spread of 0.1% (floorplan check of the placed partition, run P3 and each run since).
The top has 12 chains of 614 or 615 flops. Its ``hclk`` flops sit at the head of
chain 0, with a lockup latch where it moves to ``sclk`` flops. In ``shift`` the
tester drives both clocks in phase at 100 MHz, and that hop is timed.

The scan shift simulations of the placed partition and top (``make
check-scan-part``, ``make check-scan-top``) shift every chain as listed at 100 MHz
with no flop off the model.

Threshold voltages and the kit update
-------------------------------------

At most 35% of the cells of each level are SLVT. After freeze the late kit update
bans all SLVT flops and latches (the clock gate included, since it holds a latch)
and all SLVT xp33 cells, and it raises unit wire capacitance by 10% on M1 to M4
and 6% on M5 to M7. The flow applies it by script to a copy of the installed kit
at build time, both in the RC settings and in the extraction rules.

The ECO may add or resize at most 8% of each level's instances, and swapping a
banned cell for its LVT twin counts. We therefore keep the banned classes under 3%
of each level's instances at freeze, which leaves 5% for repair. The flow keeps
every banned class out of the layout by its list of cells not to use, so the
repair adds SLVT logic cells only.

The frozen databases are those of commit 38359f5, whose flow, RTL and constraints
have not changed since. ``make frozen`` rebuilds both levels and checks their
netlists, databases, SPEF, views and GDS against the checksums in
``runs/frozen.sha256``, and ``make frozen-commit`` does the same from a copy of that
commit's own files (run Z1, byte for byte). Both passed their whole sign-off runs with
the outline goals, the partition in W9 and the top in W10. The 8% is counted against
each level's instances after routing, the SRAMs and partitions included, and fill,
decap and taps left out.

==============  =========================  ===================  ======================
Level           Instances at freeze        Banned at freeze     ECO changes allowed
==============  =========================  ===================  ======================
partition       36,661 (2 SRAMs)           0                    at most 2,932 (8%)
top             47,425 (8 SRAMs, 4 parts)  0                    at most 3,793 (8%)
==============  =========================  ===================  ======================

The routed partition has 2.4% SLVT cells and the routed top 10.3%
(``make final-cell-reports``).

Setup was planned to close with 30 ps of slack left at freeze, so that the added
wire capacitance can be absorbed. The partition has +68.2 ps, but the top has only
+14.1 ps. Run K1 timed both frozen layouts, extracted again with the updated rules,
with the updated Liberty before freezing them. The wire capacitance rises by 8.7% in
the partition and 8.2% at the top. Every path of both levels stays met at SS and FF in
both modes. The partition's setup falls by 10 ps and the top's by 8 to 13 ps, to
+6.4 ps with the partition's views and +6.9 ps flat, while hold improves by 1 to 2 ps.
The update does push 22 repeater inputs on long band nets over the kit's 320 ps slew
limit at SS. A scratch repair of the top with the updated kit, to 10 ps of setup and
hold and with the slew nets buffered, added 65 cells and resized 33, 0.21% of the top
against the 4% (half the ECO's 8%) beyond which the top would have been closed again
first. We therefore froze the top as it stands. The run record "Late kit update on
the frozen layouts" gives the paths, the classes and the repair counts.

The update raises power with the wire capacitance, and the top's VSS drop stood at
1.97% of its 2% share. Scaled by the power ratio of K1, it reads 1.998%, and 2.003%
if every current grew with the cells' power alone. Neither is an IR analysis, and the
worst spot is a tag SRAM whose power the update does not change. A sign-off power and
IR run (run K2) on the first ECO database of the top, extracted with the updated rules,
read 1.970% there, the same 13.79 mV as W10. That run counted the partitions at no
power, and in W10 they move the worst drop by less than 0.001 points. The grid was
therefore left as it is.

The ECO (runs E1 and E2) then changed nothing in the partition and 35 instances of the
top, 0.07% of it: stronger drivers and two buffers on the 22 band nets over the slew
limit, and setup and hold repair to 10 ps and 5 ps. Both ECO configurations passed
their whole sign-off runs with the updated kit (W12 and W13). The top reads +13.8 ps of
setup at SS, +17.9 ps of hold at FF and 1.97% of drop on VSS, and the partition +64.0
ps, +15.7 ps and 0.22%.

Budgets
-------

The estimates were 25,000 cells for a partition and 16,000 of the top's own, 116,000
in all. The table counts standard cells only, without fill, decap, taps, SRAMs or
partitions.

=======================  ========  ===========  ==============  ===========  ============
Cells                    Estimate  Synthesized  Routed, frozen  Routed, ECO  Routed, 1.1
=======================  ========  ===========  ==============  ===========  ============
partition                25,000    28,477       36,659          36,659       32,028
top, own cells           16,000    18,736       47,413          47,417       35,661
four partitions and top  116,000   132,644      194,049         194,053      163,773
=======================  ========  ===========  ==============  ===========  ============

The synthesized counts are those of the frozen netlists in the sign-off records of W9
and W10. The frozen routed counts are those of the layouts of commit 38359f5 (P5 and
T15, signed off in W9 and W10 and rebuilt in W16), and the ECO counts those of E1 and
E2 (W12 and W13), where the top gained four cells. The routed counts are the
corrected planned size, and the ECO's 8% is counted against each level's routed
instances with its macros (section Threshold voltages and the kit update). The counts
of release 1.1 are those of its layouts from the same netlists (section Release 1.1).

Most of the growth after synthesis is buffers, and nothing was padded or cut to meet
either figure. By their names in the frozen DEFs, the partition holds 6,803 hold
buffers and 1,193 setup buffers, and the top 15,309 hold buffers, 10,266 setup
buffers, 1,139 slew buffers and 1,036 port buffers.

RTL freeze
----------

The RTL is frozen at commit 0610e84, the last change to ``rtl/``. Both levels were
synthesized, laid out and signed off from it in the whole runs W5 and W7, with
coverage (90% of lines and branches) checked in CI. From the freeze on, a change to
the RTL needs a reason from a report, a review or a failing test, given in its
commit message.

The outline joined the limits later, when the layouts were frozen. Commit 4088802
added a goal on the die area to the limits of each level, at most 16,700 um2 for the
partition and 175,000 um2 for the top, which hold the outline that W5 and W7 had
signed off (16,638 and 174,178 um2). W9 and W10 were the first whole runs held to
those goals, and the ECO runs W12 and W13 and the release run W16 passed them too.

Release 1.1
-----------

Release 1.1 lays out both levels again from the same netlists, on the updated kit from
the start, to remove the hold cells of release 1.0 at their causes. Its settings are
``flow/part/settings_r11.tcl`` and ``flow/top/settings_r11.tcl``, and its builds
``build/shs_part_r11`` and ``build/shs_top_r11``. Release 1.0 keeps its own settings,
configurations and builds, and ``make frozen`` still rebuilds it byte for byte.

Counted by origin in the routed netlists of 1.0, most hold cells sat on scan links and
on the inputs (runs/cell_classes_1v0.rst). In the partition 3,648 of 6,803 ended only
on scan inputs and 2,501 only on data inputs, at the top 7,203 and 3,070 of 15,309.

Scan order on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are still stitched by location after the first placement, since placement
needs them connected, but once the tree is built every link is cut and the chains are
stitched again. A chain takes one clock-gate branch at a time and, inside it, one leaf
buffer at a time, so that nearly every link has its launch and capture flop on the
same leaf and no skew between them. The walk goes from the nearest branch, leaf and flop
to the next and is then shortened by reversing stretches of it. Port buffers and the
chains' pins stay. The cut sequence keeps 8 chains of 927 or 928 flops in each
partition, with 262 links that change leaf and 37 that change branch, and 12 chains of
614 or 615 flops at the top, with the 90 ``hclk`` flops and the lockup latch at the
head of chain 0, 363 links that change leaf and 83 that change branch.

Minimum input delay
~~~~~~~~~~~~~~~~~~~

Release 1.0 gave every partition input no minimum delay outside, so each input
register took hold cells in each of the four partitions. Every input comes from a top
register across the band, whose clock to output alone is over 25 ps at FF, so the
partition's constraints (``constraints/shs_part_r11.sdc``) now hold the outside to
50 ps at least, and its sign-off configuration states that budget (5% of the period in
``func``). The top times the budget against the partition's timing model and repairs a
short path on its own side, once for all four partitions where a net is broadcast.
Flat timing across the hierarchy checks it on the real paths.

Timing margins
~~~~~~~~~~~~~~

Run Q1 measured, endpoint by endpoint on the routed layouts of 1.0, how far each
repair stage's slack lay from the extracted slack (runs/slack_correlation.rst). For
hold at FF on the endpoints with under 50 ps of extracted slack, the change from the
stage to the extracted wires was (negative where the stage was optimistic):

============  ============  =======  =====  =====  ======  ====  =====
Level         Stage         min      0.1%   1%     median  95%   max
============  ============  =======  =====  =====  ======  ====  =====
partition     clock tree    -19.0    -13.4  -8.0   -0.1    3.5   12.6
partition     global route  -25.7    -14.3  -9.6   0.0     4.5   15.8
top           clock tree    -32.7    -19.3  -12.8  +0.6    12.4  27.1
top           global route  -53.7    -50.1  -45.5  -0.2    4.9   20.4
============  ============  =======  =====  =====  ======  ====  =====

No margin ahead of routing covers the worst of these without adding delay to thousands
of endpoints that do not need it, which is how 1.0 spent its hold cells. Release 1.1
repairs hold where the wires are known instead. The clock tree and global route stages
repair only the paths that miss by over 10 ps (a margin of -10 ps), which the extracted
wires leave short too at all but a few endpoints, and which include the SRAM inputs
that need about 50 ps. Both levels then repair the routed, extracted database in a
scripted ECO stage, the partition to 6 ps and the top to 8 ps of hold. Flat timing at
the top reads hold inside a partition a few picoseconds worse than the partition
alone, which the partition's 6 ps covers.

Setup keeps no allowance for the kit update, which the layout reads from the start.
The partition repairs setup to 10 ps at the tree and global route, since its
near-critical endpoints were at most 10.6 ps worse than the placement estimate, and to
5 ps in its ECO. The top keeps 20 ps at both stages, because its estimates read the
long band wires up to 74 ps better than extraction (1% of all endpoints). A layout
with 10 ps missed setup by 52 ps on its extracted wires. Its ECO repairs to 10 ps.

Ports and clock tree of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 a hold cell at each single-load input served as its buffer. Without them, the
partition's ECO stage puts a ``BUFx2`` at the pin of every input that meets logic (968
inputs), and the repairs keep it. The partition's tree may use ``BUFx8`` beside
``BUFx12f``, which cut the tree's cells from 363 to 337 and its power by a fifth on the
updated kit's heavier wires.

Outline
~~~~~~~

The hold cells took about 300 um2 of the partition, so its routed utilization fell
below 52% on the 1.0 core. The core is now derived from the netlist with 8% of growth
instead of 15%: 150.822 x 102.330 um (15,433.6 um2), die 152.982 x 104.490 um
(15,985.1 um2), routed at 54%. The pins keep their edge, order and layer, closer
together. The top's floorplan follows from the smaller partition with the same rules:
its box is 489.078 x 346.14 um, the notch 24.99% of it, the band 104.76 um high beside
the SRAMs, the channels 10.04 um wide. Its pins keep the edges, order and layers of
1.0 (``pin_layer_table``), which ``make r11-pin-order-check`` holds against the
committed tables. Under the notch's south edge the blockages of the layers that carry
no notch pins reach 0.12 um into the L, since the router otherwise ran a wire along the
edge to a notch pin above an SRAM, inside the outline's spacing.


Release 1.2: spare cells and revision 2
---------------------------------------

Release 1.2 readies both levels for changes after tapeout and then makes one. Each
level gets a base layout with spare cells, laid out from revision 1's netlists with
release 1.1's settings (``make r12-layout``, builds ``build/shs_part_r12`` and
``build/shs_top_r12``), and a metal-only ECO on that base that makes revision 2
(``make eco12-part`` and ``make eco12-top``, builds ``build/shs_part_r12_eco`` and
``build/shs_top_r12_eco``). Releases 1.0 and 1.1 keep their own settings, builds and
configurations.

Revision 2
~~~~~~~~~~

Revision 2 compares a D32F NaN reference unordered, and its ``ID`` register reads
0x53485302 (specification, section Revision 2). Revision 2 was asked for as an ECO, so
the frozen RTL in ``rtl/`` keeps its freeze text (commit 38359f5) and revision 2's
change is the patch ``eco/r2/revision2.patch``, which make applies to a copy of
``rtl/`` in ``build/rtl_r2`` (``make rtl-r2``). Revision 2's synthesis, unit count and
equivalence proofs read that copy, and so do its design descriptions
(``designs/shs_part_r2.json`` and ``designs/shs_top_r2.json``). Their testbench defines
the macro ``SHS_REVISION_2``, with which it expects the new ``ID`` value and reads its
cases from ``tests/cases_r2``; the RTL has no macro. Every other configuration reads
revision 1 from ``rtl/``. Until release 1.3 the change stood in the frozen files behind
that macro; the four synthesized netlists of both revisions kept their bytes when it
moved into the patch, and ``make netlist-check`` holds them to
``runs/netlists.sha256``.

In the partition the data stage marks a D32F NaN (exponent 255, a fraction that is not
zero, either sign, any tile mode) with grid bits 31 and 0 set and ``inexact`` set, and
each lane fails GREATER and GEQUAL when it sees that mark. The pixel's mask bit is left
alone, so ``qres_mask`` and the raw line requests do not change. At the top only the
read data of an ``ID`` read changes.

A whole level synthesized again moves its total by about as much as any resynthesis
does, so ``make r2-cost`` also synthesizes the changed modules alone:

==========================  ===============  =========  ===========
Module                      Cells added      Instances  Cells added
                            per instance                in all
==========================  ===============  =========  ===========
``shs_part_ref_convert``    6                4          24
``shs_part_compare_lane``   7                16         112
``shs_top_ahb``             1                1          1
==========================  ===============  =========  ===========

Spare pool
~~~~~~~~~~

The pool is sized from revision 2 itself. Mapped onto the spare mix, after its
structure was chosen for timing, revision 2 takes about 142 gates in the partition
(120 to 158 over the trial ECOs) and 14 at the top. The pool holds at least twice the
change's count of each kind, so that a second change of the same size fits after it,
and leaves room for the repair of the first. As built it has 1,120 spare cells besides
the ties in the partition and 680 at the top.

Every cluster has the same 22 RVT cells, which follow the design's own gates:

==============================  ===========
Cell                            Per cluster
==============================  ===========
``NAND2x1``, ``NOR2x1``         2 each
``NAND3x1``, ``NOR3x1``         1 each
``NAND4xp75``, ``NOR4xp75``     1 each
``INVx1``                       2
``BUFx2``, ``BUFx4``            1 each
``AOI21x1``, ``AOI22x1``        1 each
``OAI21x1``, ``OAI22x1``        1 each
``XOR2x1``, ``XNOR2x1``         1 each
``DFFHQNx1``                    2
``TIELOx1``, ``TIEHIx1``        1 each
==============================  ===========

Clusters are denser where function most often changes. In the partition that is the
data stage, the compare lanes and the compare register, then the datapath rows, and a
coarse grid covers the rest of the core. At the top the clusters sit beside the
dispatcher, the collector, the registers with the AHB slave and the metadata banks,
and a grid runs along the rest of the band. Clusters are numbered in the order of the
regions below.

=========  ==========  ================================================  ========  =========
Level      Region      Placed by the cells of                            Clusters  Names
=========  ==========  ================================================  ========  =========
partition  data        ``u_data``                                        16        c00 to c15
partition  compare     ``u_compare`` (the lanes)                         10        c16 to c25
partition  results     ``u_compare.pass`` (the compare register)         8         c26 to c33
partition  datapath    ``u_plane``, ``u_weights``, ``u_pcf``             12        c34 to c45
partition  grid        free core                                         10        c46 to c55
top        dispatch    ``u_dispatch``                                    6         c00 to c05
top        collector   ``u_collector``                                   6         c06 to c11
top        registers   ``u_regs``, ``u_ahb``                             6         c12 to c17
top        metadata    ``u_meta`` banks                                  8         c18 to c25
top        grid        free band                                         8         c26 to c33
=========  ==========  ================================================  ========  =========

=========  ========  ======  ================  ==========  ====================
Level      Clusters  Cells   Share of cells    Area (um2)  Leakage at TT (nW)
=========  ========  ======  ================  ==========  ====================
partition  56        1,232   3.7%              161.7       157.7
top        34        748     2.05%             98.2        95.8
=========  ========  ======  ================  ==========  ====================

The spares go in after global placement (``flow/spares.tcl``). Cluster sites are the
k-means centres of each region's placed cells, and of free sites for the grid
(``scripts/spare_plan.py``), moved to the nearest free site clear of macros, halos and
blockages. At the top that keep-out also holds the clusters out of the channels
between partitions. Each cluster goes into a block of three rows around its site,
which legalization then settles.

Each cluster has its own tie cells, ``spare_cNN_tielo`` and ``spare_cNN_tiehi``, on the
nets ``spare_cNN_lo`` and ``spare_cNN_hi``. Every spare input other than a flop's clock
is tied low and every output is left open, and the tie-high cell waits for a change that needs a 1. The
cells are named ``spare_cNN_<kind>_<n>`` (``spare_c27_nand2_1``, for example). The two
flops of a cluster have their data input tied low and their clock on the ungated
``sclk`` root, so that the tree builder gives them a leaf, and they stay off the scan
chains. The floorplan check counts them apart from the chains.

Gates, ties and tie nets are ``dont_touch``. The flops are not, because the tree
builder must connect them. The slew repair of the routed ECO stage clears every net's
mark, so that stage marks the tie nets again afterwards. Every stage's DEF is checked
against the list of spares that placement wrote (``scripts/spare_check.py``). A stage
that lost a spare, changed its master or gave it a cell that the kit update bans loses
its database, so the next stage never starts on it.

The core and outline are those of release 1.1, and the spares are counted in the
utilization. Their 161.7 um2 are about one point of the partition's core, and the
routed partition must stay at 54% within two points (``make r12-part-check-routed``).
The base partition repairs hold to 12 ps in its routed ECO stage instead of 6 ps,
because with the spares in, the slew pass gave the hold cells on the long wires to
the staging SRAMs stronger drivers, which took 15 ps off those paths and left -3.8 ps
at FF with a margin of 6 ps.

ECO method
~~~~~~~~~~

The ECO changes wires and vias alone. No cell is added, removed, resized or moved,
fill included.

Each level's change is written as a patch in RTL (``eco/r12/shs_part_patch.sv`` and
``eco/r12/shs_top_patch.sv``) over named points of the base: the registers' QN
outputs, the old next-state nets at the D pins of the changed registers, and top
ports. Its outputs are the new next states of those registers. Synthesis maps the
patch onto the spare mix alone, with the old next states arriving late, and keeps
its modules apart so that each late net meets exactly one two-input gate.

In the partition the D pin of each compare register bit is driven by an AND gate
whose output arrives too late for two more gates. The patch therefore reads that
gate's inputs instead (``scripts/eco_absorb.py``) and does its work on a spare. The old
gate stays in place with its inputs moved to the nearest cluster's tie-low net.

The patch's gates are mapped onto free spares from the registers back to the inputs
(``eco/r12/edit.tcl``). Each gate takes the free spare nearest the weighted middle of
its loads and drivers, with the late gates weighted more and placed first, so that a
cone stays together on its way to its register. A gate may take a wider spare of its
kind at a cost, with the extra inputs on its last input's net, and an inverter may
take a NAND or NOR. The mapped spares' ties are cut.

The router moves neighbouring wires and clock trunks on an incremental route even
when they are marked fixed. The route therefore runs in a scratch session read from
the patched DEF, in which every other net, every clock net included, is converted to
special wiring and only the changed nets are routed (``eco/r12/route.tcl``). Their
wires are then spliced into the base's DEF (``scripts/def_splice.py``). When a try
leaves violations beside held nets or among the changed nets, or a spare pin is shut
in by held wires, the held signal nets nearby are released and routed with the
changed nets in the next try, up to four tries. A clock net is never released.
Violations between held wires and obstructions alone stand as they do in the base.

The partition's ECO is made once and all four instances take it. Its port-register
clock arrivals are compared with the base's, both extracted the same way, within
5 ps (``make eco12-part-arrivals``). Flat timing then runs on the ECO top with the
ECO partition (``make eco12-flat-timing``) before the top's sign-off. The sign-off
configurations of the ECO hold each layout to its base with the frozen check's base
layers, clock tree, ports, pins, pin order and outline, and compare it with the
resynthesized revision-2 netlist and with revision 2's RTL.

ECO reserve of the base
~~~~~~~~~~~~~~~~~~~~~~~

The change of a lane's answer puts spare gates and their wires in front of every bit
of the compare register, and the patch loads the tap register's outputs with one more
gate each. The base partition's layout constraints
(``constraints/shs_part_r12_layout.sdc``) therefore keep 70 ps more setup than
sign-off asks at the compare register and at the data stage's inexact flags, by
raising the setup uncertainty at the clock pins of ``u_compare.pass`` and
``u_data.inexact`` from 30 ps to 100 ps. Only the layout reads these constraints. Sign-off reads those of
release 1.1.

The pool's layout and the reserve came out of six trial ECOs of revision 2, each
timed by the flow at SS on the changed registers:

=====  ======================================================  ===============
Trial  Base and ECO                                            Worst setup (ps)
=====  ======================================================  ===============
X1     48 clusters, patch mapped for area (122 cells)          -185.8
X2     wider forms and weighted distances                      -147.9
X3     52 clusters, 4 of them at the compare register          -54.3
X4     56 clusters, 8 at the compare register, AND gate        -112, then -45
       absorbed and the patch structured for timing
X5     40 ps reserve, and three fixes of the mapping           -10.3
X6     70 ps reserve at the compare register and the           +15.9
       inexact flags (the base as built)
=====  ======================================================  ===============

In X1 and X2 the compare register's paths reached spares 60 um or more away in the
lanes' clusters, so the register got clusters of its own. X3's route left two markers
beside a held net, which led to the release of neighbours. In X4 the added loads on
the tap register's QN outputs alone cost 49 ps, which the mapping cannot avoid, so the
base keeps a reserve there. X5 also weighted the late cells more, penalized wider
forms and fixed a lookup in the mapping. In X6 hold reads +11.2 ps at FF, and the
port-register arrivals moved by at most 1.69 ps.


Release 1.3: the 1.1 GHz grade
------------------------------

Release 1.3 is a faster grade of the same block: ``sclk`` at 909 ps in ``func`` at SS,
with revision 2's function, and everything else as before (``hclk`` 500 MHz,
``shift`` 100 MHz, 30 ps and 8 ps of uncertainty, 5% OCV). It drops in for the 1.0 GHz
part, so both levels keep the 1.2 base's outline, pin order, pin layers and channels,
and it is a new layout of both levels from revision 2's RTL (``make r13-layout``,
builds ``build/shs_part_1100`` and ``build/shs_top_1100``; configurations
``shs_part_1100`` and ``shs_top_1100``). Releases 1.0, 1.1 and 1.2 keep their own
settings, builds and configurations, and the grade's flow changes sit behind settings
that only the grade's settings files set.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The grade reads a copy of the frozen RTL with revision 2's patch applied
(``build/rtl_1100``); a change of the grade's own would be a second patch on the same
copy, and none was needed. Its constraints are release 1.1's at 909 ps with each port
budget the same share of the period (half the period outside each partition port, 5%
outside every partition input for hold, 45.45 ps), and the reset and crossing bounds of
one ``sclk`` period. Synthesis reads them, and gives the partition 28,738 cells with
27.5% LVT (28,440 and 17.3% at 1.0 GHz).

Layout settings
~~~~~~~~~~~~~~~

The grade starts from release 1.2's base settings and spare pool, on the 1.2 core
(``core_size`` 150.822 x 102.330 um), and changes these, each for a failing case of
its own (design review rows G5 to G9):

=============================================  =============================================
Setting                                        Why
=============================================  =============================================
ECO reserve 140 ps at ``u_compare.pass`` and   trials J2 and J3 of the metal-only ECO on
``u_data.inexact`` (layout constraints)        the grade's layout of revision 1 (row G2)
``BUFx2`` at each input that meets one flop,   the routed ECO's late pin buffers overflowed
put in at placement and kept                   the north edge under the ``dq_`` pins (G5)
slew pass keeps the hold cells                 it gave them faster drivers; FF hold -11.6 ps
                                               on the staging SRAMs' write data (G6)
partition hold repaired to 18 ps (was 12)      sign-off read +2.0 ps at FF with 12 (G7)
small last ``hclk`` delay cell at the top      ``hclk`` ended 51.6 ps behind ``sclk``, which
                                               took an AHB read path to -19.9 ps (G8)
top's routed repair to 25 ps of setup (was     the routed top fell from +8.7 ps to -6.3 ps
10)                                            across its ECO (G9)
=============================================  =============================================

The levers for the 91 ps that the period lost were taken in the plan's order:
threshold voltage (synthesis at 909 ps took 10 points more LVT in the partition, and
the repairs swap to SLVT where it gains), sizing and buffering (the top's routed
repair), placement (the pin buffers), clock (``hclk`` alone). No useful skew was put at
any register, and no RTL retiming was needed: the hit and miss latencies stay at 13
and 6 cycles. The release record gives the worst paths before and after each change.

Power and IR drop
~~~~~~~~~~~~~~~~~

The logic's power rises about in step with the clock and the SRAMs' estimates stay at
3 mW and 1 mW. The static IR budget is shared out as 0.75% in the partition and 2.25% at
the top for this grade, with the sum at 3%.
At 909 ps the top reads 115.5 mW at TT and 2.030% on VDD and 1.712% on VSS, and the
partition 0.473% and 0.481%, for sums of 2.502% and 2.193% (runs W43 and W44, as the
release record gives them).

Bench clocks
~~~~~~~~~~~~

The bench of releases 1.0 to 1.2 derives ``hclk`` from the ``sclk`` period (2.006
times it). The grade's runs give the ``hclk`` period on its own,
``+hclk_period_ns=2.006``, so that every run has ``sclk`` at 909 ps and ``hclk`` 0.3%
slower than its 2.0 ns; the phase of ``hclk`` then moves by 188 ps a cycle against
``sclk`` and meets every picosecond of it. Without the setting the bench runs as
before, so the older releases' runs do not change. The bench applies each half of
``sclk`` in whole picoseconds that add up to the period (454 and 455 ps at 909 ps).

Release 1.4: the descriptor taken at acceptance
-----------------------------------------------

Release 1.4 mends the dispatcher. Up to release 1.3 the copy of the descriptor beside
the west port register was loaded from the register file at every edge, and a dispatch
waited one cycle after each descriptor write so that the copy was current. A quad that
waited in the west port register for a dispatch credit, which happens under any
back-pressure, so left with a descriptor written after it had been accepted. From
release 1.4 the copy is loaded only at the edge that accepts the quad, from the
descriptor that ``qreq_surface`` selects, and held while the quad waits. The hold
after a descriptor write serves nothing then, and is removed with its register. The
copy keeps a clock gate of its own, since the west port register is held to the west
edge and the copy is placed with the address arithmetic. The miss port's free-entry
assertion comes back in the same release.

Both are patches on the copy of the frozen RTL, after revision 2's
(``eco/r14/dispatch_descriptor.patch`` and ``eco/r14/miss_port_assertion.patch``, copy
``build/rtl_r14``). The partitions do not change. Only the top is laid out again, at
both grades, with the settings, spare pool, outline, pin order and pin layers of its
grade's earlier layout:

=============  ================================  ===============================  ==================
Grade          Top (configuration)               Partitions                       Top settings
=============  ================================  ===============================  ==================
1.0 GHz        ``shs_top_r14``                   release 1.2's ECO partition      release 1.2's
1.1 GHz        ``shs_top_r14_1100``              release 1.3's partition          release 1.3's
=============  ================================  ===============================  ==================

The change costs the top three flops (the waiting quad's surface, which nothing reads
any more, and the hold's register) and adds one clock gate, and the latencies and the
throughput stay at 13 and 6 cycles and 1,000 quads per 1,000 cycles. The top's earlier
layouts of revision 2 (release 1.2's metal-only ECO and release 1.3's grade) keep the
old dispatcher.
