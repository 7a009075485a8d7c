Release 1.1
===========

Release 1.1 lays out both levels again from the frozen netlists, on the updated kit
from the start, to remove the hold cells of release 1.0 at their causes. The plan's
section Release 1.1 gives the design. This record gives the runs that led to it, the
figures of both releases side by side and what is still open. Release 1.0 is commit
2c30fd2 and stays buildable: ``make frozen`` rebuilt its 16 frozen files byte for byte
on the flow of commit a84fbc9, which holds the new stages behind settings that 1.0
leaves off.

Baseline
--------

``scripts/cell_classes.py`` counts the routed standard cells of a level by origin
(runs/cell_classes_1v0.rst). On the frozen layouts of 1.0:

=========  ============  ============  ===============  ==============  ==============
Level      Cells         Hold cells    ending on SI     ending on D     other ends
=========  ============  ============  ===============  ==============  ==============
shs_part   36,659        6,803         3,648            2,501           654
shs_top    47,413        15,309        7,203            3,070           5,036
=========  ============  ============  ===============  ==============  ==============

The scan links took most of them, since the chains were stitched by place before the
tree and neighbours hung on different leaves and gate branches. The inputs took most
of the rest: the partition's constraints gave the outside no minimum delay, and every
input register was padded in each of the four partitions. Both stages before routing
repaired hold to 20 ps (partition) and 25 ps (top) past the uncertainty on estimated
wires.

Partition runs
--------------

The partition's layout takes about a minute, so each idea was judged on a whole
layout to GDS, with the hold cells counted by where they end. All runs below start
from the same netlist, on the updated kit, with the chains stitched again on the tree.

=====  ====================================================  ======  ======  ==============  =========
Run    Change                                                Cells   Hold    Util. (routed)  FF hold
=====  ====================================================  ======  ======  ==============  =========
A1     margins 5 ps (tree, global route), 6 ps (routed ECO)  33,445  3,199   --              +11.6
A2     inputs held to 40 ps outside                          32,642  2,414   52.2%           +12.8
A3     inputs held to 50 ps                                  32,260  2,027   52.0%           +12.7
A4     A2 with a tree skew bound of 20 ps                    32,465  2,428   --              +13.3
A5     A3 with -10 ps at the tree and 2 ps at global route   31,990  1,757   51.9%           +12.7
A6     A5's margins, inputs at 40 ps, core for 8% growth     32,367  2,327   54.1%           +12.7
A7     A5 on the core for 8% growth                          31,978  1,935   --              +12.3
A8     A7 with -10 ps at global route too                    31,538  1,495   --              +12.2
=====  ====================================================  ======  ======  ==============  =========

The hold column is the flow's final FF hold on extracted wires. A2 against A1 shows the
inputs' share. In A3 to A7 the paths still padded from ``rr_data`` end on the
registers of the raw return, whose gated clock branch arrives 20 to 30 ps after the
mean at SS. A tighter skew bound (A4) did not move it. A5 fell under the 52% floor of
the routed utilization, so the core is now sized for 8% growth instead of 15% (A6,
54.1%). At 2 ps on the global route's parasitics, A7 took 878 hold cells at that
stage. With -10 ps there (A8), the routed ECO took 1,177 on the extracted wires and the
total fell from 1,935 to 1,495, so that stage also repairs only what misses by over
10 ps.

Whole sign-off runs of the partition found four faults, each fixed in the flow:

* W17 failed ``equiv``: 38 registers and one SRAM input differed from synthesis.
  The new stitch followed a chain's end back through a pair of repair inverters whose
  output also fed logic, and cut that logic's input. A chain's end is now followed
  only through buffers that serve the port alone.
* W18 failed ``electrical`` on 201 inputs that met logic with no buffer (the hold
  cells had served as their buffers), and ``sdc`` on the inputs' minimum delay of
  50 ps against a budget of 0%. The routed ECO now puts a buffer at each such pin, and
  the configuration states the budget (5% of the period). All other checks passed,
  the mutants too.
* W19 failed ``electrical`` on two hold cells that drove the staging SRAMs' pins at
  0.40 and 0.32 ns of slew (limit 0.32). The routed ECO now extracts its routed wires,
  sizes up the driver of any net over the limit and routes again.
* The project's scan shift simulation of the next layout failed chains 0 and 1, whose
  outputs were inverted: a chain's end had stopped between two inverters. Chain ends
  now follow buffers only. The sign-off command's equivalence check compares with
  ``scan_en`` at 0 and could not see this. W20 was stopped for it.

Partition power
~~~~~~~~~~~~~~~

W18 read 14.00 mW at TT on the workload, and W19, with a ``BUFx4`` at each bare input,
14.34 mW, against 13.94 mW for the ECO partition of 1.0 (W12). The sign-off command's
power by instance, compared with W12's, puts the partition's logic unchanged (0.445
against 0.447 mW). The difference lies in the new pin buffers (0.28 mW, 0.235 of it
switching their wires) and in the clock tree (0.83 against 0.73 mW, 363 cells against
334, built on the update's heavier wires). In 1.0
the hold cells that served as input buffers sat by their registers, so the wire from
each pin was driven by the top's driver and counted in neither level's power. The
three attempts, each measured with the sign-off command's power check alone:

=====  =====================================================  ==========  ===========
Run    Change                                                 Power (mW)  Clock (mW)
=====  =====================================================  ==========  ===========
Y1     delay cells (``HB1xp67``) as the pin buffers           14.31       0.87
Y2     ``BUFx2`` as the pin buffers                           14.28       0.87
Y3     Y2 with the chains' walks shortened by 2-opt           14.28       0.87
Y4     Y3 with ``BUFx8`` allowed in the tree                  14.17       0.70
=====  =====================================================  ==========  ===========

Y4's settings are those of release 1.1, whose partition differs from Y4 only in the
chains' ends. Its tree takes less power than 1.0's, and the remaining excess over 1.0
is about the pin buffers' wires. The whole run W23 reads 14.13 mW, so the partition's
power target is missed, and it stays listed with this figure.

Two more whole runs of the partition failed ``rtl`` alone (W21, W22). The proof of
``u_raw.rq_slot[5]``, a register that the RTL only loads with 0 and whose D input
synthesis ties low, ran out of time and fell back to random runs, which read a
difference in their first cycle. Listing it as retimed did not help (W22). With three
times the tools' time-outs (``patience = 3``) the point is proved, and W23 ended
SIGNOFF PASS with every check. A random run that reports a difference on a point that
a longer proof then proves equal is a weakness of that fallback, noted here; no
``tool:`` row was needed.

Top runs
--------

=====  ======================================================  ======  ======  =========  ========  =========
Run    Change                                                  Cells   Hold    SS setup   FF hold   Overflow
=====  ======================================================  ======  ======  =========  ========  =========
G1     setup 10 ps at the tree and global route, hold -10 ps   --      4,458   -52.4      +11.0     79
G2     setup 20 ps, hold 0 ps                                  38,328  6,182   +53.7      +11.4     84
G3     setup 20 ps, hold -10 ps                                35,921  3,767   +83.8      +11.8     88
G4     G3 with the partition of W19 (pin buffers)              39,800  4,233   +49.8      +13.2     299
G5     G3 with the partition of Y4                             35,981  4,396   +10.9      +13.4     128
G6     G5 with the chain ends fixed                            35,869  4,294   +10.1      +13.5     135
G7     G6 with the strip under the notch edge (release 1.1)    35,661  4,065   +35.9      +10.2     98
=====  ======================================================  ======  ======  =========  ========  =========

Setup and hold are the flow's final figures on extracted wires, overflow the global
route's in the band. In G1 the setup margin of 10 ps let the band's input paths from
the L2 fill and L1 return ports take four delay cells each, and the routed top missed
setup by 52 ps; the top's estimates read its long wires up to 74 ps better than
extraction (run Q1), so it keeps 20 ps. A margin of 0 ps for hold (G2) added 2,400
hold cells over G3. G4 to G6 differ in the partition's views: G5's partition reads its
inputs later through the pin buffers, which leaves the top's setup at +10.9 ps on a
path into P3.

The whole run of G6 (W24) failed one check, ``routing``: 10 spacing markers on M5 and
M7 at the notch's south edge, on three nets of notch pins (``l1_ret_data[495]``,
``l1_ret_data[501]``, ``l2_fill_data[111]``). Each pin sits above a metadata SRAM, its
port buffer lies up to 18 um away beside the SRAM, and the router ran M6 along the
edge, 0.06 um inside the outline, with vias to M5 and M7 at its ends. Every other
check of W24 passed. The notch's blockages on the layers without notch pins now
reach 0.12 um under the edge (G7). A first try at 0.3 um left 10 router violations
against the SRAMs' pins under the strip and was dropped. G7 passed the routing check
alone, and its whole run is W25.

Release 1.1 against 1.0
-----------------------

Figures of 1.0 from its ECO layouts (E1, E2) and their whole runs W12 and W13, of 1.1
from its layouts (the partition of W23 and the top G7) and their whole runs W23 and
W25, both SIGNOFF PASS. Cells are counted by ``scripts/cell_classes.py``.

==========================================  ==================  ==================
Figure                                      1.0                 1.1
==========================================  ==================  ==================
hold cells, partition                       6,803               923
hold cells, top                             15,311              4,065
standard cells, partition                   36,659              32,028
standard cells, top                         47,417              35,661
cell area, partition (um2)                  5,514.6             5,182.9
cell area, top (um2)                        6,665.8             5,392.2
power at TT, partition (mW)                 13.94               14.13
  of it logic, leakage                      2.31, 0.276         2.49, 0.278
power at TT, top with partitions (mW)       106.79              106.06
  of it logic, leakage                      12.47, 1.165        10.98, 1.078
setup at SS, partition / top (ps)           +64.0 / +13.8       +61.9 / +39.2
hold at FF, partition / top (ps)            +15.7 / +17.9       +9.9 / +10.2
flat timing, setup SS / hold FF (ps)        +14.0 / +14.0       +41.5 / +10.0
IR drop, partition / top / sum on VDD       0.22% / 1.97%       0.25% / 1.90% / 2.14%
utilization of the partition, routed        54.0%               54.1%
die, partition / top box (um2)              16,638 / 174,178    15,985 / 169,289
SLVT share, partition / top                 2.4% / 10.3%        2.7% / 7.6%
band overflow at global route (tracks)      160                 98
==========================================  ==================  ==================

The logic's share is the power less the SRAMs' and, at the top, the partitions'. The
hold cells by where they end, in 1.1: in the partition 19 on scan inputs, 267 on data
inputs and 637 on the staging SRAMs' pins; at the top 42, 2,814 and 1,209 (627 of
them ahead of port buffers, 189 on SRAM pins). The top's setup rebuffers fell from
10,266 to 9,673, less than the hold cells, since the band's long wires need them.

Worst slacks: at the top setup +39.2 ps at SS and hold +10.2 ps at FF (W25), in the
partition +61.9 ps and +9.9 ps (W23), and in flat timing across the hierarchy +41.5 ps
and +10.0 ps in both modes (``make r11-flat-timing`` on the same layouts).

The band overflow of design review R2 is judged at the global route of G7: 98 tracks,
97 of them horizontal, along the partitions' north edges and at the bank strips, as
in 1.0 (160). It is not gone, and ``band_overflow`` stays pending with the new figure.
Detailed routing of G7 ends with no violation.

Run W26: make signoff in a clean clone
--------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of commit d21e522 (the
design and flow files of b5801f9 with the record of W23 and W25), with an empty HOME
and its own build folder. The kit update took 16 s and both layouts 604 s. The layouts
came out byte for byte equal to those of W23 and W25: the partition's DEF, netlist,
GDS and SS view and the top's DEF, netlist and GDS, compared by checksum. The
partition's release run ended SIGNOFF PASS (1,183 s), with ``lock`` not applicable
there, since the clone has no lock beside it (``signoff lock`` passes in the working
tree). Every own check passed: the floorplan checks and the routed utilization with
its bad input, the scan shift of both levels, the four-state check, the cell reports
and classes with the bad netlist, flat timing (1,088 s, +41.5 ps of setup at SS and
+10.0 ps of hold at FF), the equivalence proof of the routed partition, the pin order
with its bad input and the hand-off views. The top's release run then ended SIGNOFF PASS (29 checks passed, ``lock`` not
applicable as above), and the IR split of both release runs passed last. The whole
target took 4,573 s: ``signoff: 19 steps, 0 failed``.
