Release 1.2: spare cells, and revision 2 by a metal-only ECO
============================================================

Release 1.2 has two layouts at each level. The base is release 1.1's layout of the
revision-1 netlists with a pool of spare cells; the ECO makes revision 2 of the
specification on it by changing wires and vias alone. The base is built by ``make
r12-layout`` (builds ``build/shs_part_r12`` and ``build/shs_top_r12``), the ECO by
``make eco12-layout`` (``build/shs_part_r12_eco``, ``build/shs_top_r12_eco``).
Revision 2 itself, its cases and its cost are in the record of revision 2 (runs N1 to
N8). The figures here come from the commits named with each run.

Spare pool of the base
----------------------

Revision 2 mapped onto the spare mix is the sizing case. Synthesized onto the mix
alone, against the arrivals of the old next states, the partition's patch takes 142
gates (120 to 158 over the trials below) and the top's 14. The pool holds at least
twice the kinds that the patch uses, so that a second change of the same size fits,
with the buffers, AOI, OAI, XOR and XNOR left for the repair after it.

Each cluster holds 22 RVT cells: two each of NAND2x1, NOR2x1 and INVx1, one each of
NAND3x1, NAND4xp75, NOR3x1, NOR4xp75, BUFx2, BUFx4, AOI21x1, AOI22x1, OAI21x1,
OAI22x1, XOR2x1 and XNOR2x1, two DFFHQNx1 flops on the ungated ``sclk`` tree with
their D tied low, and a TIELOx1 and a TIEHIx1. Every spare input is tied low through
its cluster's tie cell, and the outputs are open. The spare check passes after every
stage of both levels (``scripts/spare_check.py``): no spare is lost, renamed, resized
or banned. The chains are unchanged, 927 or 928 flops in the partition and 614 or 615
at the top, with the spare flops off them.

================  ==========================================  ======  =======  ========  ============
Level             Clusters by region                          Cells   Share    Area um2  Leakage (TT)
================  ==========================================  ======  =======  ========  ============
``shs_part``      data 16, compare 10, results 8,             1,232   3.67%    161.7     157.7 nW
                  datapath 12, grid 10
``shs_top``       dispatch 6, collector 6, registers 6,       748     2.05%    98.2      95.8 nW
                  metadata 8, grid 8
================  ==========================================  ======  =======  ========  ============

The spares by cluster are in each base's ``reports/spares.rpt``, and the pictures
``doc/images/shs_part_r12_spares.png`` and ``doc/images/shs_top_r12_spares.png`` mark
the clusters.

Trial ECOs X1 to X6
-------------------

The first base had no clusters at the compare register and no room kept there, and
the ECO missed setup on the compare register bits by up to 186 ps. Each trial below
ran the whole ECO (patch, mapping, route, splice, extraction) on a base in
``build/r12work``, and the figure is the worst setup slack at SS on the changed
registers, read by the layout's timer with release 1.1's constraints.

=====  ===========================================================  ==============
Run    Base and ECO                                                 Setup at SS
=====  ===========================================================  ==============
X1     48 clusters, patch mapped for area, nearest spare first      -185.8 ps
X2     wider spares as smaller gates, weighted places               -147.9 ps
X3     four clusters at the compare register                        -54.3 ps
X4     eight there, AND gate absorbed, patch built for the          -112.2, then
       arrivals                                                     -45.1 ps
X5     40 ps of setup kept at the compare register                  -10.3 ps
X6     70 ps kept there and at the inexact flags                    +15.9 ps
=====  ===========================================================  ==============

The cause was the same throughout. The compare register bits sit at the end of the
lanes' longest paths, with 45 to 90 ps of setup in 1.1, and any change of a lane's
answer adds two gates there. X1 to X3 showed that the nearest free spares lay tens of
microns away, and X4 that reading the tap register's outputs for the NaN mark loads
those outputs, which start the same paths (+49 ps on ``u_compare.grid[32]``). The
base therefore keeps 70 ps more setup at the compare register and the inexact flags
in its layout constraints (``constraints/shs_part_r12_layout.sdc``), and sign-off
reads release 1.1's. The patch reads the three inputs of the AND gate in front of
each compare register bit and cuts that gate off, so that the lane's answer meets
two spare gates in place of one AND and two more.

The ECO of X6, on the base that ``make r12-layout`` builds, is the release's ECO.

The metal-only ECO
------------------

The partition's patch has 142 gates on spares, and six spare BUFx4 drive its long
nets (see W29 below). It reads the inverted outputs of the
reference and tap registers, the old next states of the 12 data-stage bits and the
inputs of 14 AND gates before the 16 compare register bits, and it drives those
registers' D pins. The 14 absorbed AND gates get their inputs tied to the nearest
cluster's low tie. 384 nets changed and were routed; no held net had to be released.
The top's patch has 14 gates (``ahb_hrdata`` bits 0 and 1 take the new ID when an ID
read is accepted), and 43 nets changed. On an earlier top base its route left
violations beside held nets on the first try, and the held signal nets within a
micron of them were routed again on the second; on the release's base none had to
be. No clock net is ever released.

=============================================  ==============  ==============
Figure                                         Partition       Top
=============================================  ==============  ==============
Patch gates on spares                          142             14
Spare buffers on long patch nets               6               0
Spare gates and flops used / left              148 / 972       14 / 666
Nets routed                                    390             43
Held nets released                             0               0
Setup at SS on the changed registers, before   +105.0 ps       --
and after (layout timer)                       +22.8 ps
Port-register clock arrivals, largest shift    1.83 ps         --
=============================================  ==============  ==============

The arrival comparison (``make eco12-part-arrivals``) reads both layouts back from
their DEFs and extracts them the same way, since the layout's own extraction of the
base read clock nets up to 1.3 fF apart from one made from its DEF. Its bad input, one
arrival moved by 5 ps, fails (``make eco12-part-arrivals-bad``).

The project's own equivalence proof of the routed ECO partition against revision 2's
RTL passes (``make eco12-equivalence``: EQUIVALENT, exit 0).

Whole sign-off runs
-------------------

Run W27, ``shs_part_r12`` with ``--record`` on the base of commit 86c14bc, failed
``electrical`` alone: one hold cell (``hold4565``) drove its wire at 320.4 ps against
the limit of 320 at SS, where the layout's slew pass had read it under the limit. The
base's routed slew pass now works to 310 ps (``eco_slew_limit``, commit 01ad050),
which repaired 45 nets in its first pass.

Run W28, ``shs_part_r12`` with ``--record`` on the rebuilt base, ended SIGNOFF PASS:
28 checks passed, setup +53.6 ps at SS with 5% OCV, hold +8.1 ps, power 14.59 mW at
TT on the workload, cell area 5,379.8 um2, die 15,985 um2 as in 1.1.

Run W29, ``shs_part_r12_eco`` with ``--record`` on the ECO of commit 0b8b55a, failed
``electrical`` alone, with every other check passing (``frozen`` among them: no cell
added, removed, resized or moved, 384 nets rerouted; ``equiv`` against the
resynthesized revision-2 netlist and ``rtl`` against revision 2). Eight spare inputs
saw up to 357 ps of slew at SS against 320: the NOR4xp75 spares that make each
pixel's mark drove it to four compare bits up to 66 um apart. The mapping step now
gives any x1-class spare whose patch net reaches loads over 20 um apart a spare
BUFx4 beside it (six nets), and the layout's timer then reads no spare pin over 300
ps. Setup on the changed registers rose to +22.8 ps.

Run W30, ``shs_top_r12`` with ``--record``, ended SIGNOFF PASS: 29 checks passed,
setup +38.0 ps, hold +11.2 ps, power 108.4 mW at TT with the four partitions of W28,
cell area 5,854.5 um2. The IR split of W28 and W30 passes: 0.21% + 1.90% = 2.11% on
VDD and 0.29% + 1.60% = 1.88% on VSS. Flat timing of the base top (``make
r12-flat-timing``): setup +40.4 ps at SS, hold +7.8 ps at FF, in the functional mode.

Run W31, ``shs_part_r12_eco`` with ``--record`` on the ECO with its six buffers
(commit 772bc93), ended SIGNOFF PASS: 29 checks passed, ``frozen`` with no
change of cells and 390 nets rerouted, setup +43.5 ps, hold +8.1 ps, power 14.60 mW.
Flat timing of the ECO top, run before the top's sign-off as row U4 asks (``make
eco12-flat-timing``): setup +24.1 ps at SS, hold +8.2 ps at FF, functional mode.

Run W32, ``shs_top_r12_eco`` with ``--record``, passed 28 checks, ``frozen``
(``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``) and
``slack`` (+38.0 ps, hold +11.2 ps) among them, and failed ``drc`` and ``lvs``: the
GDS has ``u_part0`` one partition height too high (5.040, 445.500 um). Release 1.0's
top ECO had the same fault when its GDS was streamed with the kit copy's absolute LEF
paths (commit ffc84b1), and ``mk/eco12.mk`` streams the ECO top that way.

The cause lies in the top's stream script, ``flow/top/stream.py``. It reads the DEF
and then moves each instance of a hardened block by the block's turned outline, which
is right only where the reader took the block to have no size. ``flow/top/top.mk``
passes the partition's LEF by a relative path, which the reader counts from the DEF's
folder and does not find: it makes an empty stand-in and places the mirrored P0 at
(5.040, 236.520 um), and the script moves it to 341.010 um, its right place. The ECO
top's rule passes an absolute path, the reader finds the LEF and places P0 at 341.010
um by its size, and the script moved it a second time, to 445.500 um. Commit 9fde14b
makes the script read each block's places from the DEF and move only an instance that
stands at its DEF place as a cell of no size; one that matches neither its place nor
the moved place stops the stream. The 1.2 base top streams from its DEF byte for byte
as before, and the ECO top now has P0 at (5.040, 341.010 um), as the base has.

Run W33, ``shs_top_r12_eco`` with ``--record`` on the GDS of commit 9fde14b, ended
SIGNOFF PASS: 30 checks passed, ``drc`` (343 of 1,715 windows, as in every top run)
and ``lvs`` among them, ``frozen`` (``base_layers``, ``clock_tree``, ``ports``,
``pins``, ``pin_order``, ``outline``) against the base, ``equiv`` against the
resynthesized revision-2 netlist, ``rtl`` against revision 2, and the bench, gate
simulation, coverage and mutants of revision 2. Setup +38.0 ps at SS with 5% OCV,
hold +11.2 ps, power 108.44 mW at TT with the four partitions of W31, cell area
5,854.5 um2. The top's worst slacks are the base's: its patch changes only the
inputs of the two read-data register bits 0 and 1, which are not on the worst
paths. The IR split of W31 and W33 (``make eco12-ir-split``) passes: 0.210% + 1.895% = 2.106% on VDD and 0.286% + 1.599% = 1.884% on VSS.
The cell classes of the ECO netlists (``make eco12-cell-classes``, a target added
after W33) equal the base's, since the ECO changes no cell: 1,219 hold cells and 1,309
setup rebuffers of 33,545 cells in the partition, 4,745 and 13,125 of 40,651 at the
top.

The corrected notes on the tools were read again before W33. Each partition view of
1.2 (base, ECO and hand-off) is written in a run of its own for one corner, from the
constraints without ``set_driving_cell``, so the fast view does not carry the slow
corner's delays. No ``tool:`` row stands in ``signoff/pending``.

Run W34: make signoff in a clean clone
--------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran in a fresh clone of commit 9fde14b,
with an empty HOME and its own build folder, from 16:39 to 18:50 UTC (7,849 s). It
ended ``signoff: 35 steps, 1 failed``. The excerpt of its logs is
``runs/excerpts/W34_make_signoff.txt``.

* **Builds.** The kit update took 18 s, both base layouts 682 s, revision 2's
  synthesis 11 s and both ECO levels 62 s. Every layout came out byte for byte equal
  to those of W28, W30, W31 and W33, compared by checksum: the DEF, netlist and GDS of
  each base and each ECO level.
* **Release runs.** All four ended SIGNOFF PASS as release runs: ``shs_part_r12`` (28
  checks passed, 1,347 s), ``shs_part_r12_eco`` (29, 1,146 s), ``shs_top_r12`` (29,
  2,945 s) and ``shs_top_r12_eco`` (30, 2,768 s). Their slack, power and area equal
  the ``--record`` runs'. ``lock`` is not applicable in the clone, since no lock lies
  beside it; ``signoff lock`` passes in the working tree, where W28 to W33 ran it.
* **Own checks.** Passed: the floorplan checks and the routed utilization with its bad
  input, the spare check's bad input, scan shift on all four netlists, the four-state
  check, the cell reports and classes with the bad netlist, flat timing of both tops
  (base +40.4 ps setup at SS and +7.8 ps hold at FF; ECO +24.1 ps and +8.2 ps), the
  equivalence proofs of the routed base partition against revision 1 and of the
  routed ECO partition against revision 2, the bad input of revision 2's proof, the
  port-register arrivals and their bad input, the spares used and left, the pin order
  of the base, both hand-offs, and the IR split of the bases and of the ECO (2.106% on
  VDD, 1.884% on VSS, each).
* **The failed step.** ``r12-pin-order-check-bad`` stood in the step list of ``make
  signoff`` with no rule behind it, and make stopped at once. Commit b470a69 adds the
  rule: release 1.1's bad input, two pins of the partition's north edge traded, on the
  1.2 base partition's DEF. ``make eco12-cell-classes`` (commit 5f19f72) was not in the
  list of 9fde14b. After W34, both ran as steps in the same clone at commit b470a69 and
  passed: the traded DEF failed on both pins as it must, and the ECO's cell classes
  equal the base's. The whole target ran again in W35, below.

Commit f0cf911 then made the ECO's route, splice, finish, stream, base extraction and
arrival timing steps depend on the content of their inputs by signature; its finish
step had been redone on each call, since the DEF it copies keeps its source's date. In
the clone at f0cf911, ``make eco12-layout eco12-part-arrivals`` redid those steps once
and wrote every ECO DEF, netlist, GDS and parasitics file byte for byte as W34 had; a
second call redid nothing.

Run W35: make signoff again, on the fixed commit
------------------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran again in a fresh clone of commit
4345e1e (the design and flow files of f0cf911 with the record of W34), with an empty
HOME and its own build folder, from 19:05 to 21:02 UTC (7,019 s). It ended
``signoff: 36 steps, 0 failed``. The excerpt of its logs is
``runs/excerpts/W35_make_signoff.txt``.

* Every layout of 1.2 came out byte for byte equal to those of W28 to W34: the DEF,
  netlist and GDS of both bases and both ECO levels.
* The four release runs ended SIGNOFF PASS: ``shs_part_r12`` (28 checks passed),
  ``shs_part_r12_eco`` (29), ``shs_top_r12`` (29) and ``shs_top_r12_eco`` (30), with
  the slack, power and area of the ``--record`` runs. ``lock`` is not applicable in the
  clone, as in W34.
* Every own check passed, ``r12-pin-order-check-bad`` and ``eco12-cell-classes``
  among them. Flat timing: base +40.4 ps of setup at SS and +7.8 ps of hold at FF, ECO
  +24.1 ps and +8.2 ps. IR split of the bases and of the ECO: 2.106% on VDD and 1.884%
  on VSS.
