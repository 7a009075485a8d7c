Integration notes
=================

The sampler goes into the texture processor as one hard block, ``shs_top``, built
on ASAP7 for 1.0 GHz. It holds four copies of one hardened partition, ``shs_part``,
and between them a band with the top's own logic and its eight metadata SRAMs. The
L1 texture cache's tag array sits in the block's notch, and the block's L1 and L2
ports face that array across the notch's south edge. The *Floorplan and clocking
plan* derives the outline, pins and grid, and the *Interface of the shadow
sampler* gives the ports and the partners' rules.

Outline
-------

The block is an L in a bounding box of 498.15 x 349.65 um. Its die and its core
are both that box, 174,178 um2. The notch is the northeast quarter of the box
(25.0% of its area), and the tag array is placed there.

=============  ==========================================================  ==========
Region         Corners (um)                                                Area (um2)
=============  ==========================================================  ==========
L outline      (0, 0), (498.15, 0), (498.15, 216.54), (171.072, 216.54),   130,641
               (171.072, 349.65), (0, 349.65)
notch          (171.072, 216.54) to (498.15, 349.65)                       43,537
bounding box   (0, 0) to (498.15, 349.65)                                  174,178
=============  ==========================================================  ==========

Each partition has a die of 156.006 x 106.65 um. P1 to P3 stand in a row along the
south edge, and P0 stands above the band at the west end, mirrored about the x
axis, so that all four face the band with their pin edges. The partitions route
signals on M1 to M6 and the top on M2 to M7, so the top crosses a partition only
on M7. M8 and M9 carry the top's power mesh alone.

The abstract LEF gives the bounding box as its ``SIZE``, because LEF has no other
outline. Its obstructions on every layer are cut to the two rectangles of the L,
(0, 0) to (498.15, 216.54) and (0, 216.54) to (171.072, 349.65), so the notch is
left free. The kit's technology LEF defines no ``OVERLAP`` layer, so the LEF cannot
describe the L with an overlap shape. A placer that checks only ``SIZE`` will see
the tag array as overlapping the block, and the chip floorplan must allow that
overlap in the notch.

Pins and budgets
----------------

The top's 1,374 signal pins lie on three edges, on every other routing track.
Places are in um from the outline's origin.

===========  ======  ======  =========================  ==================================
Edge         Pins    Layers  Along the edge             Ports
===========  ======  ======  =========================  ==================================
west         257     M4, M6  y = 113.0 to 236.7         ``qreq_`` (255), ``sclk``,
                                                        ``srst_n``
notch south  862     M5, M7  x = 172.2 to 496.9         ``l1_`` (563) in the west part,
                                                        ``l2_`` (299) in the east part
south        255     M5, M7  x = 162.1 to 497.5         ``ahb_`` (86), ``hclk``,
                                                        ``hrst_n``, ``qres_`` (78),
                                                        ``scan_en``, ``scan_in`` and
                                                        ``scan_out`` (88)
===========  ======  ======  =========================  ==================================

On the south edge the AHB pins, ``hclk`` and ``hrst_n`` stand at the mouth of the
channel between P1 and P2 (x = 162.1 to 167.3 um), and the ``qres_`` pins at the
mouth of the channel between P2 and P3 (x = 328.1 to 333.9 um). The scan pins are
spread along the whole edge.

Each budget is a share of its clock's period and counts from the mean clock arrival
at the block's port registers, so the block's insertion delay does not use it up.
The minimum delay is 0 for every port.

======================================  =====  ========  =====  ==========  ===========
Ports                                   Clock  In / out  Share  func (ps)   shift (ps)
======================================  =====  ========  =====  ==========  ===========
``qreq_``                               sclk   254 / 1   40%    400         4,000
``qres_``                               sclk   1 / 77    50%    500         5,000
``ahb_``                                hclk   52 / 34   45%    900         4,500
``l1_``                                 sclk   522 / 41  35%    350         3,500
``l2_``                                 sclk   260 / 39  50%    500         5,000
``scan_en``, ``scan_in[43:1]``,         sclk   44 / 44   40%    400         4,000
``scan_out``
``scan_in[0]``                          hclk   1 / 0     40%    800         4,000
======================================  =====  ========  =====  ==========  ===========

``srst_n`` and ``hrst_n`` have no clocked budget. In both modes each is bounded to
1,000 ps from the pin to the first stage of its synchronizer, and neither has a
hold check.

The partition's 1,267 signal pins lie on M5 along its north edge, which faces the
band, and its supply pins are M6 straps. Every partition port has 50% of the
``sclk`` period in both directions, except ``srst_n`` with 25%. The order of its
groups along the edge is given in the *Floorplan and clocking plan*, section
Partition.

The tables in ``doc/pins/`` list every pin with its edge, order, layer and place
(``shs_top_pins.rst`` and ``.csv``, ``shs_part_pins.rst`` and ``.csv``), and every
port group's budget in each mode (``shs_top_budgets.csv``,
``shs_part_budgets.csv``). ``make pin-order`` writes the pin tables from the final
DEF of each frozen level, and ``make port-budgets`` writes the budgets from the
constraints as resolved on the same databases. The ECO must not move a pin, and
``make pin-order-check`` holds both ECO DEFs to the committed tables.

Clocks and resets
-----------------

``sclk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous in functional mode.
In scan shift both must come from one source, in phase, at 100 MHz, because the
block's chains hop between the two through lockup latches.

``srst_n`` must be held low for at least 16 ``sclk`` cycles and ``hrst_n`` for at
least 8 ``hclk`` cycles. The L1 and L2 partners must be reset with ``srst_n``, so
that no return arrives for a request made before the reset. A reset of ``hclk``
alone leaves traffic and configuration running. The exact port edges around each
reset are in the specification's section Resets.

Modes
-----

The block has two modes, and ``scan_en`` selects between them. It drives the scan
multiplexers and the test enable of every clock gate, so that gated flops shift.
The block has no other test control and no separate test-mode pin.

=====  ===========  ========  ========  ================================
Mode   ``scan_en``  sclk      hclk      Relation of the clocks
=====  ===========  ========  ========  ================================
func   0            1.0 GHz   500 MHz   asynchronous
shift  1            100 MHz   100 MHz   one source, in phase
=====  ===========  ========  ========  ================================

Each level's constraints cover both modes in one SDC, which picks the mode from
the variable ``SIGNOFF_MODE`` (``func`` when it is unset) and sets ``scan_en`` by
case analysis. For the top this is ``constraints/shs_top.sdc``. The hand-off
writes one resolved SDC per mode (``shs_top_func.sdc`` and ``shs_top_shift.sdc``),
in which the port budgets already count from the mean arrival on the built clock
tree. Capture is not constrained as a mode of its own.

Scan chains and shift
---------------------

Scan is full. Every chain is reached through ``scan_in[43:0]`` and
``scan_out[43:0]`` on the south edge, and all of them shift with ``scan_en``. The
chain lengths are those of the floorplan checks of the placed levels.

====================  ========================  ===========  ==================
``scan_in`` bits      Chains                    Flops        Clock at the input
====================  ========================  ===========  ==================
11:0                  top, 12                   614 or 615   ``hclk`` on bit 0,
                                                             ``sclk`` elsewhere
12 + 8p to 19 + 8p    partition ``p``, 8 each   927 or 928   ``sclk``
====================  ========================  ===========  ==================

``scan_out`` uses the same bits. Chain 0 of the top starts on the AHB slave's
``hclk`` flops and moves to ``sclk`` flops through a lockup latch, which is the
only place where a chain changes clock. The tester shifts at 100 MHz with both
clocks from one source in phase, and the shift constraints time that hop.

``make check-scan-top`` and ``make check-scan-part`` simulate every chain of each
level's placed netlist at 100 MHz against its chain list. ``make
eco-check-scan-top`` and ``make eco-check-scan-part`` do the same on the routed ECO
netlists, whose chains the ECO keeps as they were stitched.

Supply and IR drop
------------------

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid ends in a mesh
of 1.6 um straps at a 10.8 um pitch on M8 and M9, and the chip's grid connects to
these M8 and M9 pins. The static IR limit of 3% of the supply per rail assumes an
ideal supply there.

Inside the block, each partition's supply pins are its M6 straps, 0.288 um wide at
a 4.32 um pitch, and the top's M7 straps cross them. The strap pattern is symmetric
about the partition's centre line, so the mirrored P0 is met the same way. A
partition cell sees the top's drop at its strap plus the partition's own, so the
3% is shared out as 2% for the top and 1% inside a partition.

=================  =====  ==============  ==================================
Level              Share  VDD / VSS       Run
=================  =====  ==============  ==================================
partition, frozen  1%     0.18% / 0.22%   W9
top, frozen        2%     1.82% / 1.97%   W10
sum, frozen        3%     2.01% / 2.19%   ``make ir-split`` on W9 and W10
partition, ECO     1%     0.18% / 0.22%   W12
sum, ECO           3%     2.01% / 2.19%   ``make eco-ir-split`` on W12 and W13
top, ECO           2%     1.82% / 1.97%   W13
=================  =====  ==============  ==================================

In W10 the top's worst drop lies at the tag SRAM of bank 0 way 0. All of these
figures are estimates, because the SRAM power is (see the last section).

Views and how to build them
---------------------------

``make handoff`` builds four folders under ``build/handoff/``: ``frozen/shs_part``,
``frozen/shs_top``, ``eco/shs_part`` and ``eco/shs_top``. The frozen folders are
made with the installed kit and the ECO folders with the updated one. Each holds
the files below, named after its level.

=====================  ==========================================  ===========================================
View                   Files                                       Notes
=====================  ==========================================  ===========================================
layout                 ``.gds``                                    as the flow wrote it
abstract               ``.lef``                                    written in the SS session
timing models          ``_ss.lib``, ``_tt.lib``, ``_ff.lib``       one session per corner, with only that
                                                                   corner's libraries loaded
netlist                ``.v``                                      the routed netlist
parasitics             ``_ss.spef``, ``_tt.spef``, ``_ff.spef``    equal, because ASAP7 has one set of
                                                                   extraction rules
constraints            ``_func.sdc``, ``_shift.sdc``               resolved on the final database
pins and budgets       ``_pins.csv``, ``_pins.rst``,               from the final DEF and the resolved
                       ``_budgets.csv``                            constraints
checksums              ``manifest.txt``                            SHA-256 of every file, with the database
                                                                   and kit it came from
=====================  ==========================================  ===========================================

The top's models are written with the partition's views of the same configuration.
The hand-off never starts a layout run. It hashes the databases that it reads,
stops when one is missing, and rebuilds a view only when the content of its inputs
changes.

The frozen databases are those of commit 38359f5. ``make frozen`` rebuilds both
levels from the checkout and checks their netlists, databases, SPEF, views and GDS
against the 16 checksums in ``runs/frozen.sha256``. Run Z1 rebuilt all 16 files
byte for byte from that commit's own files (``make frozen-commit
FROZEN_COMMIT=38359f5``). The ECO databases are built by ``make kit-update``
followed by ``make part-eco part-eco-views top-eco-final``.

The views have two limits that the chip's timing must allow for:

* The timing models leave out the path exceptions that name an end point (``-to``),
  which at the top are the bounds on the crossing between ``hclk`` and ``sclk``.
  Across that crossing a model can therefore be tighter than the block.
* The models of both levels are written without the constraints' driving cell on
  the inputs, so that the driver is not counted into every arc. The chip's
  constraints must give the drive at each input.

What the ECO changed
--------------------

After the freeze, the late kit update banned 72 SLVT cells (26 flops, 6 latches,
10 clock gates and 30 xp33 cells) and raised unit wire capacitance by 10% on M1 to
M4 and 6% on M5 to M7. On the frozen layouts that is 8.7% more wire capacitance in
the partition and 8.2% at the top (run K1). The ECO is a script on each frozen
database. It swaps banned cells for their LVT twins, repairs slew, setup and hold
on the updated kit's extraction, legalizes with every other cell locked and routes
incrementally. No port, pin, macro or outline moves.

Neither frozen level held a banned instance, so nothing was swapped. The partition
needed no repair, and its ECO changes no instance and reroutes no net. The ECO's
refill names its fill cells ``ECO_FILLER_``, so the partition's DEF differs from
the frozen one only in the names of the fill. At the top, the 22 band nets that the
update pushed over the kit's 320 ps slew limit got a stronger driver (21 nets), or
two buffers and one resized cell (the last net). Two hold buffers and a setup repair
of 9 resized cells, 6 of them by a threshold-voltage swap, make up the rest, and
legalization moved 5 cells.

=====================  =================  =================  =================  ======================
Figure                 Partition, frozen  Partition, ECO     Top, frozen        Top, ECO
                       (W9)               (W12)              (W10)              (W13)
=====================  =================  =================  =================  ======================
instances              36,661             36,661             47,425             47,429
added                                     0                                     4
resized                                   0                                     31 (6 Vt swaps)
moved                                     0                                     5
nets rerouted                             0                                     119
changed (limit 8%)                        0%                                    0.07%
banned instances       0                  0                  0                  0
SLVT share             2.4%               2.4%               10.3%              10.3%
setup at SS            +68.2 ps           +64.0 ps           +14.1 ps           +13.8 ps
hold at FF             +14.8 ps           +15.7 ps           +15.9 ps           +17.9 ps
IR drop, worst rail    0.22%              0.22%              1.97%              1.97%
=====================  =================  =================  =================  ======================

The nets rerouted are sign-off's count. The partition's power at TT on the workload
rose from 13.92 mW to 13.94 mW, and the top's with its partitions from 106.3 mW to
106.8 mW. The top's worst drop stays at the same tag SRAM, at 13.79 mV.

Release 1.1
-----------

Release 1.1 is a new layout of both levels from the same netlists, on the updated kit
from the start, with about a third of the hold cells of 1.0 (plan, section Release
1.1). Its hand-off views are written by ``make handoff-r11`` into
``build/handoff/r11``, in the same form as those of 1.0. For the chip, these change:

* The partition is smaller, so the block is too. Each partition has a die of
  152.982 x 104.490 um, and the block's bounding box is 489.078 x 346.14 um
  (169,290 um2). The notch runs from (168.048, 214.38) to (489.078, 346.14),
  24.99% of the box, and the L covers 126,991 um2. No outline grew.
* Every pin keeps its edge, its order along the edge and its layer
  (``make r11-pin-order-check`` holds both levels to the tables in ``doc/pins/``),
  but the places move with the shorter edges: the west pins lie at y = 110.8 to
  235.3 um, the notch's south pins at x = 169.2 to 487.9 um and the south pins at
  x = 159.0 to 488.5 um. The hand-off's own pin tables give every place.
* The block's port budgets are unchanged. Inside it, the partition's inputs now take
  at least 50 ps from the top's side, which the top keeps and flat timing checks.

Release 1.2
-----------

Release 1.2 has two layouts at each level. The base layout is release 1.1's design
with spare cells added, laid out from revision 1's netlists with release 1.1's
floorplan, so its outline, pins and port budgets are those of release 1.1 above.
``make handoff-r12`` writes its views into ``build/handoff/r12``. The metal-only ECO
on that base makes revision 2 of the specification, and it changes no cell, pin,
port or outline.

=============================  ========  ============
Layout                         Revision  ``ID`` reads
=============================  ========  ============
1.0, 1.1 and the 1.2 base      1         0x53485301
1.2 ECO                        2         0x53485302
=============================  ========  ============

Bits 7:0 of ``ID`` are the revision, and the section Software below says how the two
revisions differ for a driver.

Spare cells
~~~~~~~~~~~

The base carries spare cells for later metal-only changes, in clusters of 22 RVT
cells each: two ``NAND2x1``, two ``NOR2x1`` and two ``INVx1``, one each of
``NAND3x1``, ``NAND4xp75``, ``NOR3x1``, ``NOR4xp75``, ``BUFx2``, ``BUFx4``,
``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, two
``DFFHQNx1`` flops, and a ``TIELOx1`` and a ``TIEHIx1``. None of them is a cell that
the kit update bans. The clusters of each level are numbered in the order of its
regions:

=========  ==========  ===============================================  =========  ==========
Level      Region      Beside                                           Clusters   Names
=========  ==========  ===============================================  =========  ==========
partition  data        the data stage (``u_data``)                      16         c00 to c15
partition  compare     the compare lanes (``u_compare``)                10         c16 to c25
partition  results     the compare register (``u_compare.pass``)        8          c26 to c33
partition  datapath    plane evaluation, weights and PCF                12         c34 to c45
partition  grid        the rest of the core                             10         c46 to c55
top        dispatch    the dispatcher (``u_dispatch``)                  6          c00 to c05
top        collector   the result collector (``u_collector``)           6          c06 to c11
top        registers   the register file and AHB slave                  6          c12 to c17
top        metadata    the metadata banks (``u_meta``)                  8          c18 to c25
top        grid        the rest of the band                             8          c26 to c33
=========  ==========  ===============================================  =========  ==========

That is 1,232 cells in each partition (3.7% of its cells, 161.7 um2) and 748 at the
top (2.05%, 98.2 um2). A cell is named ``spare_cNN_<kind>_<n>``, for example
``spare_c30_nor2_1``. Cluster ``cNN`` has its own tie cells ``spare_cNN_tielo`` and
``spare_cNN_tiehi`` on the nets ``spare_cNN_lo`` and ``spare_cNN_hi``. Every spare
input other than a flop's clock is on the tie-low net, and every output is open. The gates, ties and tie nets
are ``dont_touch``.

The spare flops have their data input tied low and their clock on a leaf of the
ungated ``sclk`` tree, so a change can use them without touching the tree. They are
on no scan chain, and the chains and their lengths are those given above.

``make r12-layout`` writes the cluster sites to
``build/shs_part_r12/spares/clusters.csv`` and ``build/shs_top_r12/spares/clusters.csv``
(cluster, region, and the site's x and y in um), and every spare instance with its
master, cluster, region and kind to ``spares.csv`` in the same folder. The spare
record of each level (``reports/spares.rpt`` in its build) gives the cells by cluster
and region with their area and leakage.

Making a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 is the pattern for a later change (``make eco12-part`` and ``make
eco12-top``). The change is written as a patch in RTL over named points of the base,
such as register outputs, the old next-state nets at the D pins of the registers
that change, and ports, with a list that names the base point behind each patch port
and a constraint file with the arrival at each input. Synthesis maps the patch onto
the spare mix alone. Its gates are then mapped onto the nearest free spares, working
from the registers back to the inputs, and the spares' ties are cut. Only the changed
nets are routed, with every other net, each clock net included, held as special
wiring, and their wires are spliced into the base's DEF. A held signal net beside
which the router cannot close, or which shuts in a spare pin, is released and routed
again, up to four tries. A clock net is never released.

The partition's ECO is made once and all four instances take it. Before the top's
sign-off, the partition's port-register clock arrivals are compared with the base's
(``make eco12-part-arrivals``), and flat timing runs on the ECO top with the ECO
partition (``make eco12-flat-timing``). ``make eco12-spare-use`` counts the spares
used and left at each level. Each ECO has a sign-off configuration of its own that
holds it to its base layers, clock tree, ports, pins, pin order and outline.

Release 1.3: the 1.1 GHz grade
------------------------------

Release 1.3 is the same block at 1.1 GHz, a drop-in for the 1.0 GHz part, with
revision 2's function (``ID`` reads 0x53485302). Its hand-off views are written by
``make handoff-r13`` into ``build/handoff/r13``, in the same form as before. For the
chip, these differ from the 1.0 GHz part of release 1.2:

* **Period.** ``sclk`` runs at 909 ps in ``func``. ``hclk`` stays at 2.0 ns and
  ``shift`` at 10 ns for both clocks. Every port budget keeps its share of its
  clock's period, so the ``sclk`` budgets shrink with it (for example 454.5 ps for a
  50% port and 363.6 ps for a 40% port); the hand-off's ``shs_top_budgets.csv``
  gives them all. The reset pins and the crossings between the clocks are bounded by
  one ``sclk`` period, 909 ps.
* **Outline and pins.** The block's outline, its pins' edges, order, layers and places,
  and the channels are those of release 1.2. The sign-off command's frozen check holds
  both levels' ports, pin shapes, pin order and outline to the 1.2 base, and the
  partition's abstract LEF is byte for byte that of 1.2.
* **The partition's timing model.** The partition is laid out anew, so its models are
  new. At SS they state a minimum period of 901.4 ps (962.9 ps for 1.2's partition,
  which cannot run at 909 ps), clock insertion of 219.7 to 260.7 ps (222.4 to 258.9
  ps), pin setup of up to 289.2 ps (277.4 ps) and clock to output of up to 793.5 ps
  (789.2 ps). A top or a chip that times the block with 1.2's partition views does not
  time the grade.
* **IR split.** The static drop of 3% per rail is shared out as 0.75% in the partition
  and 2.25% at the top for this grade (1% and 2% before). At 909 ps, on the workload
  with ``hclk`` at 2.006 ns (runs W43 and W44, ``make r13-ir-split``):

  ======  =========  ======  ======
  Rail    Partition  Top     Sum
  ======  =========  ======  ======
  VDD     0.473%     2.030%  2.502%
  VSS     0.481%     1.712%  2.193%
  ======  =========  ======  ======

  The sign-off command feeds the top over its 45 VDD and 46 VSS pin shapes on M9 as
  ideal sources, so the drop of the chip's grid up to those pins is not in these
  figures.
* **Latency and throughput.** Unchanged in cycles: 13 on a hit, 6 more on a miss, and
  1,000 quads per 1,000 cycles on the workload, on the grade's RTL and netlists.
* **Power.** Power at TT on the workload, with ``sclk`` at 909 ps and ``hclk`` at
  2.006 ns, rises with the clock for the logic: the block reads 115.5 mW (run W44;
  108.4 mW for the 1.2 base at 1.0 GHz), each partition 15.33 mW (W43; 14.59 mW). Of
  the block's figure, 102.0 mW is the partitions and the SRAMs, whose power rests on
  fixed estimates (below), and 1.13 mW is the leakage of the top's own cells.

The grade keeps release 1.2's pool of spare cells and a setup reserve of 140 ps at the
compare register and the inexact flags for a later metal-only change of revision 2's
size (the release record gives the trials).

Release 1.4: the descriptor taken at acceptance
-----------------------------------------------

Release 1.4 replaces the top at both grades. A quad now keeps the descriptor that
stood when it was accepted, also while it waits at the west port (see Software,
below); the registers, ``ID`` (0x53485302), latencies and throughput are unchanged.
The partitions are those of release 1.2's ECO at 1.0 GHz and of release 1.3 at
1.1 GHz, with the same views. The top keeps its grade's outline, pin edges, order,
layers and places (the frozen check holds them to the 1.2 base), so it drops in for
either earlier top; its timing models are new, since it is a new layout. Its hand-off
views are written by ``make handoff-r14`` and ``make handoff-r14-1100`` into
``build/handoff/r14`` and ``build/handoff/r14g``.

=====================================  ====================  ====================
Figure (runs W53 and W54)              1.0 GHz               1.1 GHz
=====================================  ====================  ====================
power at TT on the workload            108.25 mW             114.97 mW
IR drop of the top, VDD / VSS          1.896% / 1.599%       2.029% / 1.711%
IR drop with the partition, VDD / VSS  2.106% / 1.885%       2.501% / 2.192%
setup slack at SS, top                 +27.4 ps              +1.6 ps
=====================================  ====================  ====================

The IR split is that of each grade (1% and 2% at 1.0 GHz, 0.75% and 2.25% at
1.1 GHz, 3% in all).

What is open or rests on estimates
----------------------------------

* The SRAM views are typical-only models, so every SRAM path is an estimate. Each
  SRAM's power is counted as the view's internal and leakage power on the workload
  plus the macro power of the limits (3 mW for each 64x256 and 1 mW for each
  64x28), so every power and IR figure is an estimate too.
* The band overflow of the *Design review*, row R2, stays open. The top's final
  layout has 160 tracks of overflow at global route, and detailed routing is
  clean.
* The sign-off DRC of the top checks 350 of its 1,750 windows (run W7), so four
  fifths of the top have had no sign-off DRC.
* The top's LEF is its bounding box with obstructions cut to the L, and no
  ``OVERLAP`` shape.
* The timing models leave out the crossing exceptions, as described above.
* The 22 band nets that the update pushed over the slew limit were repaired in the
  ECO, 21 by a stronger driver and the last by two buffers.
* No run has read the top's LEF or timing models back yet.

Software
--------

After ``srst_n`` the sampler is disabled and every descriptor is 0. Software
writes the four surface descriptors and then sets ``CONTROL.enable``. A descriptor
may be rewritten while quads are in flight. Quads accepted before the write started
keep the old value, also while they wait at the west port, and quads accepted after
the write has completed use the new one. A driver can therefore reuse a descriptor
for a new surface as soon as the last quad of the old surface has been accepted. When the depth unit has rewritten metadata, software
writes ``CONTROL.invalidate``, and quads accepted after that write has completed
see no metadata fetched before it. ``STATUS`` can be read at any time, also while
the ``sclk`` side is in reset.

Software tells the revisions apart by bits 7:0 of ``ID``, which read 1 or 2. The
two differ only for D32F NaN references. Revision 1 takes a NaN of positive sign as
a depth above 1.0 and one of negative sign as 0.0, and revision 2 compares any NaN
unordered (NOTEQUAL and ALWAYS pass, every other function fails). A driver that
never sends NaN references needs no change between them.

Known properties
----------------

Taps at ``x = 8`` or ``y = 8`` of a compressed tile use the tile's planes extended
by one texel. Across a primitive edge on a tile border this can filter differently
from the true neighbour, as the specification's section Plane extension across a
tile edge shows with an example.
