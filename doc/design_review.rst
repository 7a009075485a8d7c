Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. They worked concrete cases through it and
reported faults that they could show. A second review added four cases. Each row
below gives the failing case, its severity, the fix or the reason for none, the
testbench run or flow stage that covers it, and its status.

Testbench runs are named by their ``+test`` argument. All twelve pass on the
sources of commit e319900, in the sign-off command's bench check of the first whole
sign-off run of the partition, which runs the top-level testbench with the
partition inside it. The bench figures there are 1,000 quads per 1,000 cycles,
13-cycle hits and 6 added cycles on a miss that hits the metadata cache. They pass
again, with the same figures, on the frozen sources of commit 0610e84 in the whole
runs W5 (partition) and W7 (top, layout of c4a4c70), both SIGNOFF PASS. Other runs
are named as in the table of runs (S1, B1, C1, P1 to P5, T1 to T15) and its records
(W1 to W7, F1, F2).

The first whole sign-off run of the partition read the routed layout of commit
0d05b2d with the sources of commit e319900, and it ended in FAIL. Most of its
failing checks failed only on open items that were still listed although the run
found them met. The real failures were the gate-level testbench runs (each run
fails from its third seed on an L1 request for line 0), two unread inputs
(``mf_data[255:254]``, the reserved bits of the metadata word) and five input ports
with no buffer, which commit 509207d has since added.

A status of pass means that the named run covers the whole row. Open means that
part of the row is met or nothing yet, and the figure and the missing part are
given. Not run means that no run has covered the row yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A quad follows a missing quad into a new tile. The fill lands in L0 at the
       edge at which the second quad's tag compare is registered from the old
       tags, so it misses again, or reads the wrong planes if the fill replaced
       the entry it hit.
     - high
     - The tag stage compares against the tags as they stand after the fill
       written at the same edge.
     - ``meet`` (back-to-back quads into a new tile, and the victim case),
       ``latency``
     - pass, ``meet`` and ``latency`` at e319900
   * - R2
     - A 59 um band offers about 1,175 tracks beside the SRAM row for about 1,440
       wires.
     - high
     - Band sized from the track cut, outline solved again by the quarter rule,
       routing strip left beside the SRAM row.
     - global route of the top with the partitions' abstracts, no overflow in the
       band
     - open. Overflow 97 tracks at T9 (d3ac1de), 33 tracks at bb854f6 with the
       band at 94.2 um (east) to 104.8 um, and 105 tracks at T12 (e81a565) once the
       trees, port buffers and hold repair are in, and 160 tracks on the final
       layout T15 (c4a4c70), 115 of them on M6 and 39 on M4, at the bank strips
       and along the partitions' north edges. Detailed routing ends with no
       violation each time. Seven further tries of floorplan and routing settings
       did not clear it (runs/top_route.rst), so the row stays open. The top
       of release 1.1, with a third of the hold cells, reads 98 tracks at its
       global route (G7), along the same edges, and its detailed route is clean.
   * - R3
     - Four dispatch credits against a five-edge loop let one tile run at 800
       quads per 1,000 cycles.
     - medium
     - Input queue of six, and every credit loop counted register by register.
     - ``workload`` (one-tile window)
     - pass, 1,000 quads per 1,000 cycles at e319900
   * - R4
     - A throughput target in results would pass a design at a quarter of the
       rate.
     - high
     - Target stated in quads, 980 per 1,000 cycles, the lower of a one-tile run
       and a four-partition run.
     - ``workload``
     - pass, 1,000 at e319900
   * - R5
     - SLVT-to-LVT swaps in the ECO count as resized instances. 40% SLVT flops
       alone would be 8.8% of a partition.
     - high
     - Banned classes under 3% of each level at freeze, and the frozen database
       timed once with the update's RC scaling.
     - cell report by threshold voltage at freeze, timing run with the scaled RC
     - pass. The frozen partition has 2.4% SLVT and the frozen top 10.3%, and
       neither has a banned instance (final cell reports, W9, W10). Run K1 timed
       both frozen layouts with the updated extraction and Liberty: all paths met,
       top setup +6.4 ps at SS.
   * - R6
     - ``hrst_n`` just before a register write's request rises lets the ``sclk``
       side write a torn value, and a toggle handshake can make a phantom
       request.
     - high
     - Four-phase handshake, load-only held data, no request after reset until the
       acknowledge is low.
     - ``reset_hclk``, ``reset_sclk``, ``reset_both`` (reset in each cycle of a
       register write and read)
     - pass, all three at e319900
   * - R7
     - A synchronized reset closes the ports some edges after ``srst_n`` falls,
       so "low while asserted" is false in mid-traffic.
     - medium
     - The specification gives the exact edges at which each port closes and
       reopens.
     - ``reset_sclk``, ``reset_hclk``, ``reset_both`` (every edge around assertion
       and release, and an access in the first cycle after)
     - pass, all three at e319900. ``reset_hclk`` and ``reset_both`` failed
       at a9ab0e1 (run B1) and pass since 946658c.
   * - R8
     - A fully lit pixel sums to 65,536, which wraps to 0 in 16 bits.
     - high
     - 17-bit sum, 65,536 maps to 65,535.
     - ``modes`` (all taps, no taps, zero fractions)
     - pass, ``modes`` at e319900
   * - R9
     - An in-order collector holds a run of hits in one partition behind a raw
       quad in another, at about a third of full rate.
     - medium
     - In order within a partition, any order across, each result with its tag.
     - ``raw`` (slow raw quad beside other partitions), ``random``
     - pass, ``raw`` and both ``random`` seeds at e319900
   * - R10
     - A D32F reference finer than the grid rounds onto it, and LEQUAL, LESS,
       EQUAL or NOTEQUAL then answer wrongly.
     - medium
     - Conversion by floor with an inexact flag, and the eight functions defined
       on the pair.
     - ``modes`` (grid values, exact and inexact, all functions, both formats)
     - pass, ``modes`` at e319900
   * - R11
     - A line returning while a raw quad reads the single-port staging SRAMs is
       either lost or stalls the read, and neither was stated.
     - medium
     - The return's write takes the cycle and the read waits one.
     - ``raw`` (returns on every cycle of the reads)
     - pass, ``raw`` at e319900
   * - R12
     - In shift, chains hop between ``hclk`` and ``sclk`` flops while the clocks
       are asynchronous, so the hops are untimed.
     - medium
     - Both clocks from one source in phase in ``shift``, timed as a pair, with a
       lockup latch at each clock change.
     - scan shift simulation through every chain, shift-mode timing at sign-off
     - pass for the shift simulations: the partition's (``make check-scan-part``,
       CI run C2) and the top's 12 chains through the lockup latch (``make
       check-scan-top`` on the placed top). Shift-mode timing of the top's final
       layout is clean in the whole run W7 (c4a4c70, shift hold +15.9 ps at FF)
       and in flat timing F2 (+13.1 ps); the top's whole run W3 had missed shift
       hold by 6.1 ps before the hold ECO.
   * - R13
     - A 300 ps top insertion delay would leave 55 ps of the 50% output budgets.
     - medium
     - None needed. Budgets count from the mean arrival at the port registers, so
       the remaining risk is their spread, held within 30 ps of the mean.
     - sign-off clock checks and port-register skew at both levels
     - pass. Port-register spread 8.3 ps at the partition (W5) and 18.8 ps at
       the top (W7, c4a4c70), against 30 ps.
   * - R14
     - One west port of one quad a cycle leaves three quarters of the compare
       lanes idle on a steady stream of hits.
     - medium
     - None. The requirements give one request port and the rate per partition,
       so a one-tile run is never throttled and the other partitions absorb misses
       and raw tiles.
     - ``workload`` (both windows), ``raw`` (mixed traffic)
     - pass, ``workload`` and ``raw`` at e319900
   * - R15
     - The status bit for the other domain's reset was on the ``sclk`` side and
       could never be read while set.
     - low
     - ``ID`` and ``STATUS`` are answered on the ``hclk`` side.
     - ``regs``, ``reset_sclk`` (status read during the reset)
     - pass, ``regs`` and ``reset_sclk`` at e319900
   * - R16
     - Two banks feeding one fill register put a bank multiplexer and about 80 um
       of 256-bit wire into the SRAM cycle.
     - low
     - One metadata register per bank beside its SRAMs, bank select in the next
       cycle.
     - placed timing of the metadata read path at SS
     - pass. +173.9 ps at T9 (d3ac1de) with ideal clocks, and +560.9 ps from
       the data SRAMs and +180.8 ps from the tag SRAMs on the routed and extracted
       T15 (c4a4c70) at SS. These are estimates, because the SRAM timing is
       typical only.
   * - R17
     - A miss-latency bound of 22 passes a 13-cycle hit with 9 added cycles.
     - low
     - The figure is the added latency, at most 8.
     - ``latency``
     - pass, 6 added cycles at e319900
   * - R18
     - The cell-area estimate left no room for the scan swap of 0.07 um2 a flop.
     - low
     - Estimate raised to 4,100 um2 with the swap counted, redone after the first
       synthesis.
     - first synthesis, placement utilization at both levels
     - pass. Partition 28,477 cells in S1 and 53.0% utilization after routing.
       Top 18,736 cells at synthesis and 6,665 um2 of cells routed (W7).
   * - R19
     - Across a primitive edge on a tile border, an extended plane and a raw
       tile's true neighbour filter differently (32,768 against 0 at
       ``fx = 0.5``).
     - note
     - None. Kept and stated in the specification as a property of plane
       extension.
     - ``modes`` (a pixel at ``x = 7`` on both kinds of tile)
     - pass, ``modes`` at e319900

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - A quad hits the L0 entry that a fill replaces at the same edge and would
       read the new tile's planes.
     - high
     - The tag stage compares against the tags as they stand after the fill, so
       the quad misses and fetches its tile again.
     - ``meet`` (the victim case)
     - fixed, and ``meet`` passes at e319900
   * - S2
     - The depth grid was not stated, so the model and the RTL could scale D32F
       differently.
     - medium
     - D24 on 24.8 and D32F on 1.31, with 1.0 at ``0x80000000``.
     - ``modes`` (references and depths at and above 1.0, all eight functions)
     - fixed, and ``modes`` passes at e319900
   * - S3
     - An AHB access that meets the ``hclk`` reset is never answered, because the
       slave that owes the response is being reset.
     - high
     - The two-cycle ERROR response comes from a responder outside the
       synchronized reset.
     - ``reset_hclk``, ``reset_both``
     - fixed. Both runs failed at a9ab0e1 (run B1) on a data phase that ended
       with OKAY at edge ``A + 2``, and pass since 946658c.
   * - S4
     - The ``sclk`` side is reset during a transfer. The ``hclk`` side waits for an
       acknowledge that never comes, or the request left high is performed after
       the reset.
     - high
     - The ``hclk`` side withdraws its request and answers ERROR when it sees the
       ``sclk`` side in reset, and after its reset the ``sclk`` side ignores the
       request until it has seen it low.
     - ``reset_sclk``, ``reset_both``
     - fixed, and both runs pass at e319900

Freeze
------

Freezing the layouts raised five more cases. Each changed the plan or a check, and
the runs named are in the table of runs and its records.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Z1
     - The top reaches freeze with +14.1 ps of setup at SS, under the 30 ps that
       the plan keeps for the kit update, so its ECO might need more than the 8%
       it may change.
     - medium
     - The update is timed on the frozen layouts before freezing them. The top is
       closed again first only if its repair would take more than half of the 8%.
     - run K1 (timing and a scratch repair with the updated kit)
     - pass. All paths met with the update, top +6.4 ps at SS, estimated repair
       0.21% of the top. Frozen as it stands at 38359f5.
   * - Z2
     - The plan's sizes (25,000 cells a partition, 16,000 of the top's own) are far
       under the routed counts (36,659 and 47,413), and the ECO's 8% would be
       counted against the wrong base.
     - medium
     - The budget table gives the routed counts as the corrected planned size, and
       the 8% is counted against each level's routed instances with its macros.
     - routed DEFs of W9 and W10, the ECO's goal in its sign-off configuration
     - pass. Partition 36,661 instances (2,932 may change), top 47,425 (3,793).
   * - Z3
     - The floorplan check's tolerance of five points suits a placed partition, but
       passes a routed one that is up to five points off its 54%.
     - low
     - The routed partition is held within two points.
     - ``make part-check-routed`` and its bad input (58.7%, fails)
     - pass, 54.0% on the frozen partition
   * - Z4
     - The top's VSS drop of 1.97% leaves 0.03 points for the update's added wire
       capacitance and the ECO's cells.
     - medium
     - None needed. The worst drop sits at a tag SRAM, whose power the update does
       not change.
     - run K1 (power scaled, 1.998%), run K2 (sign-off IR on the first ECO top),
       the ECO's whole sign-off run
     - pass in K2 (1.970%, estimate). The ECO's whole run measures it again.
   * - Z5
     - The ECO must start from a database that make rebuilds exactly, but the
       top's GDS carried the time of each build.
     - low
     - The GDS is written without timestamps, and ``runs/frozen.sha256`` holds the
       checksums of the frozen files.
     - ``make frozen``, ``make frozen-commit`` and ``make frozen-check-bad``
     - pass, 16 of 16 files byte for byte in run Z1

Other points
------------

The plan review also raised three points without a failing case, and writing the
specification showed four more. They are listed with how the design takes them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 16 22

   * - Id
     - Point
     - Outcome
     - Covered by
     - Status
   * - N1
     - A clock gate on flops with a synchronous reset needs the reset in its
       enable, or the flops stay unknown through reset.
     - Stated as a rule in the specification's section Clock gating.
     - four-state reset simulation
     - pass, ``make check-fourstate`` in CI run C1 at 6d17bbd (0 unknown
       samples)
   * - N2
     - The top's grid must land on the partitions' M6 straps closely enough for the
       partition's 1% share, also for the mirrored P0.
     - The strap pattern is symmetric about the partition's centre line.
     - static IR drop at sign-off, both levels
     - pass. The partition reads 0.22% (VSS) and 0.18% (VDD) in W5. The top read
       2.26% in W3, over its 2% share, at the tag SRAMs, which now have M5 straps
       of their own, and reads 1.82% (VDD) and 1.97% (VSS) in W7. The sum is 2.19%
       at most (``make ir-split``). All rest on the SRAMs' estimated power.
   * - N3
     - The dispatch payload grows by the 35-bit metadata address.
     - It grew further by the raw line, pitch and format. The partition has 1,267
       pins, and the band was sized with them.
     - global route of the top, as R2
     - open, as R2
   * - N4
     - The plan counted seven added edges for a miss that hits the metadata
       cache. The seventh is the data stage, which a hit passes too.
     - The miss adds six edges, two under the limit of 8.
     - ``latency``
     - pass, 6 at e319900
   * - N5
     - An ``sclk`` reset clears ``CONTROL.enable``, so no quad can be accepted in
       the first cycle after it.
     - ``qreq_ready`` stays low until software sets the enable. The first-cycle
       access after ``srst_n`` is made on the AHB side.
     - ``reset_sclk``
     - pass, ``reset_sclk`` at e319900
   * - N6
     - An invalidate with misses outstanding could let their fills put metadata
       read before it back into the caches.
     - Those fills answer their waiting quads and are kept in no cache.
     - ``meet`` (invalidate with misses outstanding, and after the metadata
       changed)
     - pass, ``meet`` at e319900
   * - N7
     - A result credit spent at the data stage would make an eleven-edge loop,
       which eight FIFO entries cannot cover at one quad a cycle.
     - The credit is spent at the tap register, where the loop is seven edges.
     - ``workload`` (one-tile window), ``stall``
     - pass, ``workload`` and ``stall`` at e319900

Release 1.1
-----------

Release 1.1 changed the plan to remove the hold cells of release 1.0 at their causes
(plan, section Release 1.1). Each case below was shown by a count, a run or a failing
check, and the runs named are in the release record of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - Chains stitched by place before the tree link flops on different leaves and
       gate branches. In 1.0, 3,648 of the partition's 6,803 hold cells and 7,203 of
       the top's 15,309 end only on scan inputs.
     - medium
     - The chains are stitched again on the tree, one branch and one leaf at a
       time, with the chain count, balance, ports and the top's lockup latch kept.
     - ``scripts/cell_classes.py`` on the routed netlists, the scan shift
       simulations and the equivalence proof of the routed partition
     - pass. 19 hold cells end on scan inputs in the partition of 1.1 and 32 at
       the top. Both levels shift every chain, and the partition proves equal.
   * - V2
     - Hold repaired to 20 ps (partition) and 25 ps (top) on estimated wires pads
       thousands of endpoints that the routed wires do not need. The estimates
       stray from the extracted slack by up to 26 ps (partition) and 54 ps (top).
     - medium
     - Stages before routing repair only paths that miss by over 10 ps, and a
       scripted ECO on the routed, extracted database of each level repairs hold
       to 6 ps (partition) and 8 ps (top).
     - run Q1 (correlation), runs A5 to A8 and G1 to G3, the whole runs' hold
       checks at SS and FF, flat timing
     - pass in the whole runs of 1.1 and in flat timing (+10.4 ps at FF)
   * - V3
     - The partition's inputs have no minimum delay outside, so each input
       register takes hold cells in each of the four partitions.
     - medium
     - The outside is held to 50 ps, which the partition's constraints and its
       sign-off budgets state. The top times it against the partition's model.
     - flat timing across the hierarchy, the top's whole run, the partition's
       ``sdc`` check
     - pass. Flat timing holds +10.4 ps at FF with the partitions as netlists.
   * - V4
     - With the hold cells gone the partition's routed utilization falls to 51.9%
       on the 1.0 core, under the floor of 52%.
     - low
     - The core is sized for 8% growth instead of 15%, and the top's floorplan
       follows with the same rules, edges, pin order and layers.
     - ``make r11-part-check-routed``, the top's floorplan check,
       ``make r11-pin-order-check`` and its bad input
     - pass, 54.1% routed
   * - V5
     - Without the hold cells, 201 inputs meet a register with no buffer between
       (run W18).
     - low
     - The partition's ECO puts a ``BUFx2`` at each such pin and keeps it.
     - sign-off ``electrical`` (port buffers)
     - pass from W21
   * - V6
     - Stitching again can break logic where a chain's end shares a repair buffer
       or a pair of inverters with it: 38 registers differed from synthesis (W17),
       and chains 0 and 1 shifted inverted.
     - high
     - A chain's end is followed only through buffers that serve its port alone.
     - sign-off ``equiv``, the project's equivalence proof and scan shift
       simulation of the routed partition, in ``make signoff``
     - pass on the layouts of 1.1
   * - V7
     - The pin buffers at the partition's inputs drive the input wires inside
       it, which the top's drivers drove in 1.0, so the partition's power at TT
       rises although its hold cells fall.
     - low
     - The tree may take ``BUFx8`` as well, which cuts its power by a fifth. The
       pins' wires stay with the partition, and the target is listed as missed.
     - sign-off ``power``, runs Y1 to Y4
     - open. See the release record of 1.1 for the figures.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and makes revision 2 by a metal-only ECO
(plan, section Release 1.2: spare cells and revision 2). Its plan was reviewed as the
first one was, and rows U1 to U4 are the review's cases. The trial ECOs X1 to X6 then
changed the plan four more times, in rows U5 to U8, and the release runs found the
faults of rows U9 and U10. Runs W28, W30, W31 and W33 pass, and W35 passes as a
release;
the top's first ECO run W32 failed on its GDS stream and is recorded in the release's
record.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - U1
     - A D32F one-plane tile with request mask 0xF, pixel 0's reference 0x7FC00000
       and LESS. Clearing the pixel's mask bit at the data stage gives result 0 but
       ``qres_mask`` 0xE, since that bit also drives the result's mask. On a raw
       tile it also drops the pixel's line requests, so the L1 traffic and
       ``RAW_LINES`` change.
     - high
     - The mask is left alone. The data stage marks a D32F NaN with grid bits 31
       and 0 and the inexact flag, and each lane fails GREATER and GEQUAL for a
       marked reference.
     - ``nan`` after ``modes`` in the bench of both revisions, with ``qres_mask``,
       the L1 line requests and ``RAW_LINES`` checked on every tile mode (bench of
       commit bccd1bb, cases of 50d397f)
     - passes: the bench of W28 and W30 (revision 1) and of W31 and W33 (revision
       2), with its gate simulation
   * - U2
     - The ``modes`` case holds GEQUAL with pixel 2 at 0x7FC00000 and expects
       65,535, which revision 2 answers with 0. Nearly every case holds active D32F
       NaN pixels, and the bench expects ``ID`` 0x53485301, so the ECO's bench, gate
       simulation and mutants would all fail on revision 1's expectations.
     - high
     - Revision 2 gets its own model behaviour, cases (``tests/cases_r2``) and bench
       expectations. Revision 1's stay unchanged for 1.0, 1.1 and the 1.2 base.
     - bench, gate simulation, coverage and mutants of the ECO configurations on
       revision 2, and those of the revision-1 configurations unchanged
     - passes: W31 and W33 (revision 2: bench, gate simulation, coverage, and
       mutants 30 of 30 and 20 of 20 in the partition, 28 of 30 and 19 of 20 at the
       top) and W28, W30 (revision 1)
   * - U3
     - Revision 2 maps to about 130 two-input gates at the data stage and 25 at the
       lanes. A uniform 2% pool of one gate of each kind per cluster gives about
       210 NAND, NOR, AOI and OAI gates over the whole core, so the change would
       take three quarters of them, with little left for its repair.
     - high
     - The pool is sized from revision 2 mapped onto the spare mix, at least twice
       each kind with room for the repair and a second change, denser where
       function most often changes, with NAND4 and NOR4 in the mix.
     - spares by cluster and region in the base's record, spares used and left
       after the ECO (``make eco12-spare-use``)
     - passes. The base holds 56 clusters (1,232 cells) in the partition and 34
       (748) at the top. The ECO took 148 spares in the partition (972 gates and
       flops left) and 14 at the top (666 left).
   * - U4
     - An incremental detailed route moves neighbouring wires and clock trunks
       even when they are marked fixed. The frozen check's clock tree compares
       cells, places and sinks, not wires, and the partition's insertion delay
       sets the top's early start for all four instances, with flat hold at
       +10.0 ps at FF.
     - medium
     - Only the changed nets are routed, with every other net held as special
       wiring. The partition's port-register arrivals are compared with the base,
       and flat timing runs on the ECO top before its sign-off.
     - ``make eco12-part-arrivals`` and its bad input
       (``make eco12-part-arrivals-bad``), ``make eco12-flat-timing``
     - passes. The arrivals moved by at most 1.83 ps, against 5 ps. Flat timing of
       the ECO top, before its sign-off: setup +24.1 ps at SS, hold +8.2 ps at FF.
       No held net had to be released on the release's layouts.
   * - U5
     - The compare register's paths reached spares 60 um or more away in the
       lanes' clusters: -185.8 ps of setup in X1 and -147.9 ps in X2 with wider
       forms and weighted distances. Four clusters at the register still left
       -54.3 ps (X3).
     - high
     - The compare register gets clusters of its own, eight in the results region
       beside ``u_compare.pass``.
     - trial ECOs X3 to X6, the ECO's timing record (``make eco12-part-timing``)
     - passes: the ECO partition's setup is +43.5 ps in W31.
   * - U6
     - With eight clusters at the register and the AND gate absorbed, the ECO
       still missed by 45 ps (X4), since the patch's loads on the tap register's
       QN outputs alone cost 49 ps. A reserve of 40 ps left -10.3 ps (X5).
     - high
     - The base partition's layout constraints keep 70 ps more setup than
       sign-off asks at ``u_compare.pass`` and ``u_data.inexact``. Sign-off reads
       release 1.1's constraints.
     - trial X6, the ECO's timing record, the base's and the ECO's whole
       sign-off runs
     - passes: base W28 +53.6 ps, ECO W31 +43.5 ps of setup at SS.
   * - U7
     - The AND gate in front of each compare register bit drives the D pin with
       an output too late for two more gates, and a patch behind it cannot meet
       setup.
     - high
     - The partition's patch reads the gate's inputs and does its work on a
       spare. The old gate stays with its inputs on the nearest tie-low net.
     - ``make eco12-part``, the ECO's timing record and the equivalence proof
       against revision 2's RTL (``make eco12-equivalence``)
     - passes: W31 (``equiv``, ``rtl``, ``frozen``) and the project's own proof
       (EQUIVALENT). W33 holds the ECO top with its four ECO partitions to revision 2
       in ``equiv`` and ``rtl``.
   * - U8
     - With every other net held, the router cannot close violations beside a
       held wire, and a spare pin shut in by held wires cannot be reached. X3's
       route left two markers beside a held net.
     - medium
     - A try with such violations releases the held signal nets nearby, never a
       clock net, and routes them with the changed nets, up to four tries.
       Violations between held wires and obstructions alone stand as in the base.
     - the route of ``make eco12-part`` and ``make eco12-top``, the arrival
       comparison, the ECO's sign-off routing checks
     - passes: the routing and DRC of W31 and W33; trial tops released 22 and 105
       held nets, the release's layouts none
   * - U9
     - The ECO top's GDS put the mirrored P0 one partition height too high (W32,
       ``drc`` and ``lvs``). The stream script moved each flipped block by its
       outline, which is right only where the layout reader had not found the
       block's LEF; the ECO top's rule names the LEF by an absolute path, which the
       reader finds.
     - high
     - The script reads each block's places from the DEF and moves only an instance
       that stands at its place as a cell of no size. An instance that matches
       neither stops the stream.
     - sign-off ``drc`` and ``lvs`` of the ECO top, and the base top streamed again
       byte for byte
     - passes: W33 and the release run of W34.
   * - U10
     - ``make signoff`` for 1.2 named ``r12-pin-order-check-bad`` with no rule behind
       it (W34, one failed step), and ``eco12-cell-classes`` was not in it. The
       ECO's finish step was redone on each call, since its copied DEF kept an older
       date.
     - low
     - The rule and the step are added; the ECO's later steps depend on their inputs'
       content by signature.
     - both steps in the clone of W34 at commit b470a69; ``make eco12-layout`` twice
       in that clone at f0cf911; the whole ``make signoff`` in W35
     - passes: W35, 36 steps and none failed.

Release 1.3
-----------

Release 1.3 is the 1.1 GHz grade of both levels, from revision 2 (plan, section
Release 1.3: the 1.1 GHz grade). Its plan was reviewed as the first one was: one
reviewer who had no part in it read the requirements and the whole plan and recomputed
its budgets at 909 ps, and rows G1 to G4 are that review's faults. The layouts and
trials of the grade then changed the plan five more times, in rows G5 to G9, and the
top's whole run found the fault of row G10, which stays open, and the first
clean-clone run that of row G11. The runs are in the
release's record (H1 to H6, J1 to J3, W36 on).

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - The plan named two hit-path wires that may bind, the dispatch broadcast and the
       result wires, against one spare edge (13 of 14). A register on each gives 15
       and fails the hit latency. The miss path has two spare edges (6 of 8).
     - high
     - At most one retiming register on the hit path, at the worst wire of a placed
       run at 909 ps, every other band wire closed by placement and repeaters; at
       most two on the miss path; the credit loops counted again.
     - the bench's ``hit_latency_cycles``, ``miss_added_cycles`` and throughput on the
       grade's RTL and netlists; placed timing at 909 ps before any RTL change
     - passes: no path missed after the first levers, so no register was added. The
       placed top read -91.6 ps on the dispatch broadcast to P3 (ideal clocks, H6);
       the routed top meets setup (H6). Bench 13, 6 and 1,000 in W37 and W38.
   * - G2
     - The grade kept release 1.2's spare pool but dropped its reserve at the compare
       register and the inexact flags, so a later change of revision 2's size, made
       metal-only on the grade, would miss.
     - high
     - The grade keeps a reserve there, sized by a trial: the grade's floorplan,
       settings and reserve on revision 1's netlist, revision 2 made on it by release
       1.2's metal-only ECO, setup met at SS at the layout's timer.
     - ``make r13-trial`` (runs J1 to J3), and the grade's sign-off with the reserve
       in its layout constraints
     - passes: with 70 ps the trial's ECO read -11.0 ps (J2, a cost of 130 ps at the
       compare register); with 140 ps it meets setup at SS with +36.5 ps (J3). The
       grade carries 140 ps from H4 on (W37).
   * - G3
     - A budget read as 45 ps of input delay hid the band wires, and useful skew
       chosen from one level's report at a partition edge register either takes time
       from the top's wire or breaks hold at FF for the nearest instance.
     - medium
     - At least half the period outside each partition port for setup and 5% outside
       every input for hold; useful skew at partition edge registers only from flat
       reports at SS and FF across all four instances.
     - flat timing at SS and FF in both modes on the grade's top, and the
       port-register spread at both levels
     - passes: the constraints give 454.5 ps and 45.45 ps. Flat timing of H6 across
       all four instances: setup +21.1 ps at SS and hold +10.7 ps at FF in ``func``,
       and at the partitions' edge registers setup +28.4 ps at SS and hold +22.5 ps at
       FF, so no edge register had slack on one side and none on the other and no
       useful skew was used. Port-register spread 11.6 ps in the partition (W37) and
       18.3 ps at the top (W38), against 45.45 ps.
   * - G4
     - The plan put the grade's RTL change behind a macro in the frozen files, as
       revision 2 was; the requirements keep the frozen RTL as it is, with an ECO's
       change as a patch in ``eco/`` applied to a copy.
     - high
     - ``rtl/`` back to its freeze text; revision 2 the patch
       ``eco/r2/revision2.patch`` applied by make to a copy; a grade change would be
       a second patch on it; ``make signoff`` holds the four synthesized netlists of
       both revisions to their checksums.
     - ``make netlist-check`` and its bad input in ``make signoff``; 1.2's, 1.1's and
       1.0's layouts rebuilt on the working tree
     - passes: all four netlists kept their bytes; the layouts of 1.0, 1.1 and 1.2
       rebuilt byte for byte, and ``make signoff-1.2 --release`` passed all 36 steps
       in a clean clone (W42). The whole ``make signoff-1.1`` and ``signoff-1.0`` were
       not run again (open).
   * - G5
     - The routed ECO put a pin buffer on each input that met a flop, about 700 to
       900 at once along the north edge, where the west staging SRAM leaves no rows
       under the ``dq_`` pins. Its incremental global route overflowed by 91 tracks on
       H2 and by 255 on the trial J1, whose detailed route left 380 violations.
     - high
     - In the grade each input that meets one flop gets its ``BUFx2`` at placement,
       kept by every stage (``pin_buffer_single_flop``, ``keep_input_buffers``); the
       routed ECO then puts none in.
     - the grade's partition routes (H4) and the trial's base (J2, J3)
     - passes: no pin buffer put back in H4; routed clean in H4, J2 and J3.
   * - G6
     - The routed ECO's slew pass gave 12 hold cells on the staging SRAMs' write-data
       wires SLVT ``BUFx2`` drivers, and hold at FF missed by 11.6 ps (H1).
     - high
     - In the grade the pass keeps the hold cells and buffers their nets
       (``eco_slew_keep_hold_cells``).
     - the routed partition's timing and sign-off ``slack``
     - passes: +6.6 ps in H2, +18.0 ps in H4 (layout), +16.3 ps in W37.
   * - G7
     - With hold repaired to 12 ps the grade's partition read +2.0 ps at FF in
       sign-off (W36), less than the 4 to 6 ps that flat timing reads worse inside a
       block.
     - medium
     - The grade's routed ECO repairs hold to 18 ps.
     - sign-off ``slack`` of the partition and flat timing
     - passes: +16.3 ps in W37.
   * - G8
     - The top's ``hclk`` delay of large cells left ``hclk`` 51.6 ps behind ``sclk``,
       the hold repair of ``shift`` put four delay cells on an AHB read-data bit, and
       the functional path from ``ahb_haddr`` missed by 19.9 ps (H5).
     - medium
     - In the grade the last delay cell is a small one once the gap is under one large
       step (``hclk_delay_fine_cell``).
     - the top's final timing and sign-off ``slack``
     - passes: ``hclk`` 11.3 ps behind, +15.2 ps setup in H6.
   * - G9
     - At 909 ps the routed top read +8.7 ps before its ECO and -6.3 ps after its hold
       cells moved cells and wires (H3), on the dispatch broadcast to P3.
     - medium
     - The grade's routed top is repaired to 25 ps of setup, not 10.
     - the top's final timing, flat timing and sign-off ``slack``
     - passes: every ``sclk`` path +12.8 ps or more in H5; +15.2 ps in H6.
   * - G10
     - The locked bench drives ``hclk`` at 2.006 times the ``sclk`` period, 1.824 ns at
       909 ps, against the 2.0 ns that the specification and the locked limits keep.
       No run applied ``hclk`` at 2.0 ns, and the power workload runs ``hclk`` faster
       than its SDC (W38).
     - high
     - Once the bench was opened for this change alone, it took the ``hclk`` period
       on its own (``+hclk_period_ns``, commit e5e96c5); without the setting it
       derives ``hclk`` as before, so releases 1.0 to 1.2 run unchanged. Every run of
       the grade takes 2.006 ns, and the ``regs`` run's ``+period_ns=0.997`` is gone.
       Until then the ``regs`` run had applied ``hclk`` at 2.0 ns, and power and IR
       drop at the top stood as pending.
     - sign-off ``bench``, ``power`` and ``ir`` of ``shs_top_1100``; ``make
       r13-ir-split``
     - closed: in W44 (``--record``) ``power`` judges the workload at ``sclk`` 909 ps
       and ``hclk`` 2.006 ns (115.5 mW at TT), and ``ir`` reads 2.030% on VDD and
       1.712% on VSS of 2.25%; its two pending rows then failed nothing and were
       removed. The IR split passes: 2.502% on VDD and 2.193% on VSS of 3%. The
       grade's partition ran again whole (W43), since its power moved by 0.02%.
   * - G11
     - ``make signoff`` for 1.3 did not build release 1.2's base, whose DEFs the
       grade's frozen check reads; in a fresh clone (W39) the partition's release run
       failed ``frozen`` on the missing file.
     - low
     - ``make signoff`` builds the 1.2 base before the grade.
     - the clean-clone run of ``make signoff``
     - passes: in W41 the partition's release run passed ``frozen`` against the base
       that the run built.
   * - G12
     - The bench wrote each half of ``sclk`` as half the period, and the simulator
       rounds each 454.5 ps half to 455 ps, so every run of the grade applied ``sclk``
       at 910 ps, not 909, within the 1% that the checks allow: the grade top's
       design and bench check on the bench before this fix read "the runs applied
       0.91 ns" (item ``clock/sclk``).
     - low
     - The first half is the half period rounded down to a whole picosecond and the
       second half is the rest, for ``sclk`` and its sampling strobe (commit e5e96c5).
       At 1.0 ns both halves stay 500 ps.
     - sign-off ``bench`` item ``clock/sclk``; ``power`` item ``period/sclk``
     - passes: "the runs applied 0.909 ns" in W43 and W44, and the workload runs
       ``sclk`` at 0.909 ns.
   * - G13
     - The GDS stream rules of both levels (``flow/part/part.mk``, ``flow/top/top.mk``)
       rerun by date, not by content: in a fresh checkout every file is newer than
       every GDS, so the first run of each release streamed its GDS again (seen at the
       start of W45, W47 and W48). The streams are byte for byte the same where a
       record exists (W46 against the working tree, release 1.0's frozen check in
       W48), but the rule breaks the project's rule that a stage reruns only when its
       inputs' content changes.
     - low
     - Not changed in 1.3: every partition stage signs ``flow/part/part.mk``, so an
       edit there would lay out every partition of every release again. Instead
       ``runs/layouts.sha256`` (``make layout-sums-record``, 60 files of releases 1.0's
       ECO, 1.1, 1.2 and 1.3, with ``make layout-sums-check`` and its bad input) holds
       each layout file to its checksum, so a stream that changed a byte would fail.
     - ``make layout-sums-check`` and ``make layout-sums-check-bad``
     - open: the rule stays date-based; the check passes on the working tree and
       its bad input fails.

Release 1.4
-----------

Release 1.4 mends the dispatcher (plan, section Release 1.4: the descriptor taken at
acceptance). Row D1 is the fault it mends and row D2 the assertion it restores. The
change was then reviewed as the earlier plans were: one reviewer who had no part in it
read the requirements, the plan's section and the sections of the specification that
the change touches, and worked cases through the patched RTL with simulations of its
own. It showed no fault in the design and one gap in the bench, row D3. The cases that
held are listed below the table. The runs are in the release's record.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 16 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - South port stalled, partition p's credits run out and the last accepted quad
       waits in the west port register. A ``META_BASE`` write 70 cycles later reaches
       it: on clear tiles at depth 0 (old base) and 0xFFFFFF00 (new base), LESS with
       reference 0x100 returns 0xFFFF instead of 0. The copy beside the west register
       was loaded at every edge, and a dispatch held one cycle after a descriptor
       write so that it left with the new value.
     - high
     - The copy is loaded only at the accepting edge, from the descriptor that
       ``qreq_surface`` selects, and held while the quad waits; the hold after a
       write and its register are removed (``eco/r14/dispatch_descriptor.patch``).
     - the bench's ``descriptor_wait`` (after ``meet`` in both release 1.4 designs),
       which holds every quad to the port rule by time; ``make r14-descriptor-bad``
     - closed: revision 2 fails on exactly the four waiting quads (B3), the release's
       RTL passes (B4) and the release's whole runs pass the bench.
   * - D2
     - The miss port's free-entry assertion had been removed for a gate-level start
       state that the bench's hold-off now covers, and was never put back. With both
       banks needing an entry and one free, both would take it and one partition's
       query would be lost, so that partition would wait forever, and no check of
       the RTL would name the cause.
     - medium
     - Restored as a concurrent assertion, held off while the top's reset is low or
       unknown and by the bench until the first reset has reached the partitions
       (``eco/r14/miss_port_assertion.patch``).
     - every RTL run of the release's bench; ``make r14-assertion-bad`` (two of the
       four entries never free, the ``stall`` run must stop on it)
     - closed: the bad input stops on the assertion; no run of the release fires it.
   * - D3
     - No bench run cleared ``CONTROL.enable`` while a quad waited in the west port
       register for a credit, a case that the mend touches (the hold that it removes
       sat in the same dispatch condition).
     - low
     - ``descriptor_wait`` gains steps that clear enable once the west port has
       refused a quad for 40 cycles, check that nothing is accepted and
       ``qreq_ready`` stays low, that the waiting quad returns, and that the refused
       one completes once enable is set again.
     - ``descriptor_wait``; two dispatcher mutants, each caught only by these steps
     - closed: the steps pass on the release's RTL and on revision 2, and each
       mutant fails them (B5).

The cases that held in the review: a write landing at the same edge as an acceptance
(the quad takes the old value, which the rule allows); a quad accepted after the write
(new value); every dispatch of every bench run carrying the descriptor that stood at
its accepting edge (about 17,000 dispatches compared); the copy and the west register
loading on the same enable, so a copy never pairs with another quad; the ``sclk``
reset alone with a quad waiting (the quad is dropped, the next quad takes the new
descriptor with no unknown value); the ``hclk`` reset alone; the removal of the hold
(nothing else read it; latencies 13 and 6 cycles and 1,000 quads per 1,000 cycles
unchanged); the three flops and one clock gate of the plan; the four-state check on
the copy (the copy is unknown only until the first acceptance and reaches no output);
the copy's clock gate in scan (its test enable is ``scan_en``, and the copy's flops
are on the chains); and the assertion's condition, which no legal input made fire
(invalidates, fills for entries outstanding at an invalidate, drops, and release and
allocation at one edge). Not reviewed: routed timing and hold of the copy's gate
enable, gate-level simulation and equivalence, which the whole sign-off runs cover.
