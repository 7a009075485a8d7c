Release 1.3: the 1.1 GHz grade
===============================

Release 1.3 is a faster grade of the block: ``sclk`` at 1.1 GHz (909 ps) in ``func``,
at the same slow corner (SS, 0.63 V, 100 C), with revision 2's function. ``hclk``
stays at 500 MHz, ``shift`` at 100 MHz, the uncertainty at 30 ps for setup and 8 ps
for hold, and the OCV at 5%. The grade drops in for the 1.0 GHz part: both levels keep
the 1.2 base's outline, pin order, pin layers and channels. It is a new layout of both
levels, not an ECO (plan, section Release 1.3). The layouts are built by ``make
r13-layout`` (builds ``build/shs_part_1100`` and ``build/shs_top_1100``), and the
configurations are ``shs_part_1100`` and ``shs_top_1100``, which include the locked
limits of the grade. Runs H1 to H6 are layouts of the grade, J1 to J3 the trials of
the ECO reserve, and W36 to W40 whole sign-off runs. Each figure names its run; the
runs ran on the working tree at the commit that followed them, and the settings of
each are given with it.

Frozen RTL and revision 2 (design review row G4)
-------------------------------------------------

``rtl/`` is back at its freeze text (commit 38359f5). Revision 2 is the patch
``eco/r2/revision2.patch``, which make applies to a copy of ``rtl/``: ``build/rtl_r2``
for revision 2's own targets and configurations, and ``build/rtl_1100`` for the grade,
which adds no patch of its own (no RTL change was needed, see below). The record of
revision 2 says where it now lives. After the move, all four synthesized netlists kept
their bytes:

==========================  ============  =====================================
Netlist                     sha256        Note
==========================  ============  =====================================
revision 1, partition       41fcc4fa...   also in ``runs/frozen.sha256``
revision 1, top             e95ab3ad...   also in ``runs/frozen.sha256``
revision 2, partition       a2a2136d...   before and after the move
revision 2, top             68b0609c...   before and after the move
==========================  ============  =====================================

``make netlist-check`` holds all four to ``runs/netlists.sha256`` (written once by
``make netlist-record``) and is the second step of ``make signoff``; its bad input
(``make netlist-check-bad``) changes one checksum and must fail on it. Since revision
2's netlist kept its bytes, no equivalence proof between the old and new netlists was
needed. The sign-off command's lock, design, bench and rtl checks of
``shs_part_r12_eco`` passed on the copy.

The flow changes of the grade are all behind settings that only the grade's settings
files set. After them, ``make r12-layout``, ``make r11-layout`` and ``make frozen``
rebuilt release 1.2's base layouts (14 files of both levels), release 1.1's (8 files)
and release 1.0's 16 frozen files byte for byte on the working tree. The ECO layouts
of 1.2 read only their base's files and their own scripts, which did not change.

Constraints
-----------

``constraints/shs_part_1100.sdc`` and ``constraints/shs_top_1100.sdc`` are release
1.1's constraints at 909 ps, with every port budget the same share of the period:
half the period outside each partition port for setup (454.5 ps), a quarter for the
partition's ``srst_n``, and the inputs held to 5% outside (45.45 ps in ``func``, 50 ps
in ``shift``, where 50 ps is 0.5% of 10 ns). The top keeps its shares (0.40 west, 0.50
south, 0.45 AHB on ``hclk``, 0.35 and 0.50 on the notch edges), and the reset and
crossing bounds are one ``sclk`` period, 909 ps. The partition's layout constraints
(``constraints/shs_part_1100_layout.sdc``) add the ECO reserve below; sign-off reads
the grade's constraints without it.

Synthesis at 909 ps
-------------------

Synthesis reads the grade's constraints (``SYNTH_SDC``) and the same threshold
voltages as before, LVT and RVT.

=================  ================================  ================================
Level              Revision 2 at 1.0 GHz             Revision 2 at 909 ps
=================  ================================  ================================
``shs_part``       28,440 cells, 17.3% LVT;          28,738 cells, 27.5% LVT;
                   estimate met with 3 ps            estimate met with 11 ps
``shs_top``        18,694 cells, 3.9% LVT;           18,788 cells, 5.6% LVT;
                   estimate missed by 5 ps           estimate missed by 32 ps
                                                     (reset synchronizer to
                                                     ``qres_valid``)
=================  ================================  ================================

Placed runs at 909 ps and the levers
------------------------------------

The levers were taken in the plan's order: threshold voltage, sizing and buffering,
placement, clock, then RTL. Each row gives the worst setup path before and after the
change, at SS with the layout's timer (ideal clocks at placement, extracted wires
from routing on).

Partition
~~~~~~~~~

H1 laid revision 2 out at 909 ps with release 1.2's base settings, spares included,
on the 1.2 core (``core_size``), with release 1.2's 70 ps reserve. Placed with ideal
clocks the worst path was +36.2 ps, from ``u_weights.offset_frac_x[20]`` to
``u_weights.tap_corner[46]`` (a carry chain of ``FAx1`` cells); the compare register
had +74.9 ps with its reserve. The flow's repair swaps cells to SLVT where that gains
(the first lever): the routed partition had 4.6% SLVT in H2 and 4.2% in H4, against
4.2% in the 1.2 base. No partition path missed setup at any stage after that, so no
further lever was taken for setup.

=====  ================================================  ===================  ==================
Run    Change                                            Setup SS (layout)    Hold FF (layout)
=====  ================================================  ===================  ==================
H1     release 1.2's settings at 909 ps                  +26.9 ps             -11.6 ps
H2     slew pass keeps the hold cells                    +26.9 ps             +6.6 ps
H4     inputs buffered at placement, reserve 140 ps,     +33.8 ps             +18.0 ps
       hold repaired to 18 ps
=====  ================================================  ===================  ==================

* H1 missed hold at FF by 11.6 ps on the staging SRAMs' write data (for example
  ``u_raw.rr_data_q[230]`` to ``u_stage_even.u_ram/wd_in[230]``). The routed ECO's
  slew pass had given 12 hold cells on those long wires SLVT ``BUFx2`` drivers.
  With ``eco_slew_keep_hold_cells`` the pass keeps the hold cells and buffers their
  nets instead (H2: +6.6 ps at FF).
* W36, the whole run on H2, passed, but read hold at FF +2.0 ps on the same kind of
  path. Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the
  grade's partition repairs hold to 18 ps in its routed ECO (H4).
* Trial J1 (below) showed that the routed ECO's pin buffers congest the north edge
  (about 700 to 900 ``BUFx2`` put in at once under the ``dq_`` pins, where the west
  staging SRAM leaves no rows). From H4 on each input that meets one flop gets its
  ``BUFx2`` at placement and keeps it, and the routed ECO puts in none.

Top
~~~

H3 laid the top out on H2's partition with release 1.2's settings. The placed worst
path was the dispatch broadcast to the far partition; global route read the fill
broadcast from ``u_meta.u_fill_data`` to P0 at -112 ps before repair; the routed top
read +8.7 ps before its routed ECO and -6.3 ps after it, on the dispatch broadcast
``u_dispatch.u_dispatch.q[156]`` to ``u_part3/dq_ref[73]``, a chain of nine small
buffers over about 400 um. Flat timing of H3 read -5.6 ps on the same path.

=====  ================================================  ===========================================
Run    Change                                            Worst setup at SS (layout's final timing)
=====  ================================================  ===========================================
H3     release 1.2's settings at 909 ps                  -6.3 ps, ``u_dispatch.u_dispatch.q[156]``
                                                         to ``u_part3`` (``dq_ref[73]``)
H5     routed repair to 25 ps of setup (was 10)          -19.9 ps, ``ahb_haddr[4]`` to
                                                         ``u_ahb.ahb_hrdata[10]`` (``hclk``); every
                                                         ``sclk`` path +12.8 ps or more
H6     small last ``hclk`` delay cell                    +15.2 ps, ``l2_fill_id[1]`` to
                                                         ``u_miss.buffer_id[3]``
=====  ================================================  ===========================================

* H5: repairing to 25 ps on the extracted wires (sizing and buffering, the second
  lever) took every ``sclk`` path to +12.8 ps or more (the dispatch broadcast to P3
  +12.8 ps, the fill broadcast to P0 +25.2 ps). The new worst path was an AHB read:
  the hold repair of ``shift``, where ``sclk`` and ``hclk`` are related, had put four
  delay cells (about 390 ps at SS) after the read-data multiplexer of
  ``u_ahb.ahb_hrdata[10]``. The tree's ``hclk`` delay, seven ``HB4xp67`` cells at its
  root, had left ``hclk``'s registers 51.6 ps behind ``sclk``'s (each cell is about
  60 ps), and the crossing from ``u_regs.held_rdata`` met hold in ``shift`` only with
  those cells.
* H6: the last ``hclk`` delay cell is an ``HB1xp67`` once the gap is under one large
  step (a clock lever, on ``hclk`` alone), which left ``hclk`` 11.3 ps behind, and
  the top ends at +15.2 ps of setup and +11.1 ps of hold at FF in the layout's timer.

Useful skew (row G3) and RTL retiming (row G1)
----------------------------------------------

No useful skew was put at any register, at either level. The flat reports of the
grade (``make r13-flat-timing`` on H6 with H4's partition, all four instances as
netlists with their parasitics) read:

=======  ======  ==========  ===========================================================
Mode     Corner  Worst       Path
=======  ======  ==========  ===========================================================
func     SS      +21.1 ps    setup; at an edge register +28.4 ps,
                             ``u_meta.u_fill_data.q[180]`` to ``u_part0/u_l0.fill_data_q[180]``
func     FF      +10.7 ps    hold; at an edge register +22.5 ps, ``scan_in[37]`` into
                             ``u_part3``
shift    SS      +793.8 ps   setup (hold +33.5 ps)
shift    FF      +849.1 ps   setup (hold +10.7 ps)
=======  ======  ==========  ===========================================================

No partition edge register had slack on one side and none on the other, so the rule of
row G3 gave no case for skew. The port-register spread is 11.6 ps in the partition
(W37) and 18.3 ps at the top (W38), against 45.45 ps (5% of 909 ps).

No path missed after the first levers, so the RTL was not retimed and the grade adds
no patch of its own. The bench measures 13 cycles on a hit and 6 added cycles on a
miss (limits 14 and 8) and 1,000 quads per 1,000 cycles on the grade's RTL and its
gate-level netlists (W37, W38), as in release 1.2. The credit loops are unchanged.

ECO reserve and its trials (row G2)
-----------------------------------

The grade keeps release 1.2's spare pool: the same cluster counts by region (56 in
the partition, 1,232 cells; 34 at the top, 748 cells), mix, ties and spare flops on
the ungated ``sclk`` tree. The reserve at the compare register (``u_compare.pass``)
and the inexact flags (``u_data.inexact``) is set by trials (``make r13-trial``): the
grade's floorplan, settings and reserve laid out on revision 1's netlist synthesized
at 909 ps (build ``build/shs_part_1100_trial``), and revision 2 made on that layout by
release 1.2's metal-only ECO of the partition (``build/shs_part_1100_trial_eco``),
then timed at SS with the grade's sign-off constraints. The trials are records, not
releases.

=====  ============================================  =====================  =========================
Run    Base                                          Base setup at SS       ECO setup at SS
=====  ============================================  =====================  =========================
J1     reserve 70 ps, pin buffers in the routed ECO  the base's routed ECO  not reached
                                                     left 380 router
                                                     violations
J2     reserve 70 ps, pin buffers at placement       +41.9 ps               -11.0 ps at
                                                                            ``u_compare.pass[15]``
J3     reserve 140 ps, pin buffers at placement      +38.7 ps; compare      +36.5 ps; changed
                                                     register +183.6 ps     registers +96.7 ps or
                                                                            more
=====  ============================================  =====================  =========================

* J1's base did not route: its routed ECO put about 936 pin buffers in at once, its
  incremental global route overflowed by 255 tracks and detailed routing left 380
  violations at the north-east corner of the west staging SRAM, under the ``dq_``
  pins. The grade's own H2 had overflowed by 91 tracks at the same step and routed
  clean. The pin buffers moved to placement (row G5).
* J2: the ECO took 130 ps from the compare register (``pass[15]`` from +119.4 ps to
  -11.0 ps; the absorbed ``AO332x1`` now drives the wire to spare clusters c32 and
  c36, 73.5 ps, and two spare gates add 94 ps) and about 110 ps from the inexact flags
  (+166.3 ps to +56.5 ps). Release 1.2's trials had cost up to 80 ps at 1.0 GHz.
* J3: with the reserve at 140 ps, the cost with 10 ps to spare, the ECO layout meets
  setup at SS with +36.5 ps. The grade's layouts from H4 on carry this reserve.

The top's ECO (revision 2's ``ID``) was not tried on the grade: its patch is 14
gates on the register read data, with no reserve at the top.

Whole sign-off runs
-------------------

=====  ====================  ====================================  =========================
Run    Configuration         Layout                                Verdict
=====  ====================  ====================================  =========================
W36    ``shs_part_1100``     H2                                    SIGNOFF PASS, +39.8 ps
                                                                   setup, +2.0 ps hold
W37    ``shs_part_1100``     H4                                    SIGNOFF PASS, +43.0 ps
                                                                   setup, +16.3 ps hold
W38    ``shs_top_1100``      H6 over H4                            SIGNOFF FAIL: 27 checks
                                                                   pass (setup +17.7 ps,
                                                                   hold +11.0 ps); bench,
                                                                   power and ir fail on the
                                                                   bench's ``hclk``
W40    ``shs_top_1100``      H6 over H4, the ``regs`` run at       SIGNOFF OPEN: 28 checks
                             ``hclk`` 2.0 ns                       pass; power and ir open
                                                                   on the bench's ``hclk``
W43    ``shs_part_1100``     H4, the bench's ``hclk`` at 2.006     SIGNOFF PASS, +43.0 ps
                             ns (commit d5242d4)                   setup, +16.3 ps hold,
                                                                   15.33 mW
W44    ``shs_top_1100``      H6 over H4, the bench's ``hclk`` at   SIGNOFF FAIL on the two
                             2.006 ns (commit f63f20b)             stale pending rows alone:
                                                                   power (115.5 mW) and IR
                                                                   (2.030% / 1.712%) pass
=====  ====================  ====================================  =========================

The locked bench and the grade's ``hclk``
-----------------------------------------

The locked testbench drives ``hclk`` at 2.006 times the ``sclk`` period that the
sign-off command gives it (``+period_ns``, the first clock's period, added after the
run's own plusargs). At 1.0 GHz that is 2.006 ns for the specification's 2.0 ns; at the
grade's 909 ps it is 1.824 ns, 9% faster than ``hclk`` is specified and signed off. W38
failed three items on it:

* ``bench``, ``clock/hclk``: no run applied ``hclk`` at 2.0 ns. The bench reads the
  first ``+period_ns`` it is given, so the ``regs`` run of the grade's top now takes
  ``+period_ns=0.997``, which applies ``hclk`` at 2.0 ns (and ``sclk`` at 0.997 ns in
  that run alone; the other eleven keep 909 ps). The item passes with it (the design
  and bench checks of commit 4ed6163), and its pending row is removed.
* ``power``, ``period/hclk``: the workload must run ``sclk`` at the SDC's 909 ps, and
  may run other clocks slower but never faster. With ``hclk`` tied to 2.006 times
  ``sclk``, no run of the locked bench can give both, so the top's power is not
  judged. The run read 115.5 mW at TT with ``hclk`` at 1.824 ns, each partition
  counted with its own run's 15.33 mW.
* ``ir``, ``run``: the static IR drop needs that power, so the check cannot run, and
  the top's IR drop and the grade's IR split (``make r13-ir-split``) are not judged.

Until the bench change below, the last two stood in ``signoff/pending`` with this
reason. W40, the whole run with the ``regs`` run at ``hclk`` 2.0 ns, passed 28 checks
and ended SIGNOFF OPEN with ``power`` and ``ir`` open, so the top was not signed off
and its ``--release`` run could not pass. No own check stood in for them: the cause
was the locked bench, not the sign-off command. The next two sections give the change
of the bench and the runs that then judged power and IR drop.

The grade's bench: ``hclk`` on its own (row G10)
------------------------------------------------

After W40, ``tb/shs_tb.sv`` was opened for this one change (plan, section Release
1.3: the 1.1 GHz grade, last paragraph). The cases of both revisions, the models, the
L1 and L2 benches and the pending list were not touched.

* **Setting.** ``+hclk_period_ns=P`` sets the ``hclk`` period on its own. Without it
  the bench derives ``hclk`` as before (2.006 times the ``sclk`` period), so releases
  1.0 to 1.2, which never give it, run as they did.
* **The grade's runs.** All twelve runs of ``shs_part_1100`` and ``shs_top_1100`` take
  ``+hclk_period_ns=2.006``: ``hclk`` runs 0.3% slower than its 2.0 ns, within the 1%
  that the specification allows, as it did at 1.0 GHz. The ``regs`` run drops its
  ``+period_ns=0.997``, so every run of the grade has ``sclk`` at 909 ps.
* **Phase drift.** 2,006 ps is 2 x 909 ps + 188 ps, and 188 and 909 have no common
  factor, so over 909 ``hclk`` cycles the rising edge of ``hclk`` falls on every whole
  picosecond of the ``sclk`` cycle (one step of the bench's 1 ps time precision).
* **``sclk`` in whole picoseconds.** Before the change each half period was written as
  ``period_ns / 2``, and at 909 ps the simulator rounded each 454.5 ps half up, so
  ``sclk`` ran at 910 ps (the bench item ``clock/sclk`` of the grade top's design and
  bench check on that bench read "the runs applied 0.91 ns"; row G12). The first half is now the period's half rounded down to a whole picosecond,
  and the second half the rest (454 + 455 ps), for ``sclk`` and for its sampling strobe
  alike. At 1.0 ns both halves stay 500 ps, as before.
* **Guard.** A setting that is not a positive number stops the run with ``$fatal``.
  Seen failing once: the grade's top bench with ``+hclk_period_ns=0`` and with
  ``-2`` exits 1 with "+hclk_period_ns must be a positive period in ns".
* **Nothing else.** No check, case, expectation, watchdog or bound changed. The bench
  prints one more line, ``hclk period 2.006 ns, set on its own``, only when the setting
  is given.

Checks of the change, on commit e5e96c5:

* The sign-off command's ``lock``, ``design`` and ``bench`` checks of both grade
  configurations pass, with the items ``clock/sclk`` "the runs applied 0.909 ns" and
  ``clock/hclk`` "period_ns is 2.0; the runs applied 2.006 ns"; the figures stay 1,000
  quads per 1,000 cycles, 13 and 6 cycles.
* The same checks of ``shs_top_r12`` pass, and its twelve run logs equal those of its
  last whole run in the working tree (report of 2026-12-24, on the layout of W30) line
  for line, but for the source
  line of ``$finish`` and the simulator's timing lines.

The whole diff of ``tb/shs_tb.sv`` against release 1.2's bench (commit 8f155ae):

.. code-block:: diff

   diff --git a/tb/shs_tb.sv b/tb/shs_tb.sv
   index df2fd0c..b89b433 100644
   --- a/tb/shs_tb.sv
   +++ b/tb/shs_tb.sv
   @@ -108,8 +108,10 @@ module shs_tb;
      localparam longint HIT_LATENCY_MAX = 14;
      localparam longint MISS_ADDED_MAX = 8;
    
   -  // hclk runs 0.3% slower than twice sclk, so that its phase drifts through every
   -  // position of sclk and each crossing is seen with every number of sclk edges.
   +  // By default hclk runs 0.3% slower than twice sclk, so that its phase drifts through
   +  // every position of sclk and each crossing is seen with every number of sclk edges.
   +  // +hclk_period_ns=P sets the hclk period on its own instead (the 1.1 GHz grade runs
   +  // sclk at 0.909 ns and hclk at 2.006 ns, whose phase drifts by 188 ps a cycle).
      localparam real HCLK_STRETCH = 1.003;
      localparam longint WATCHDOG_CYCLES = 20000;
    
   @@ -335,6 +337,7 @@ module shs_tb;
      string  case_folder;
      int     seed = 1;
      real    period_ns = 1.0;
   +  real    hclk_period_ns = 0.0;
      logic [RECORD_BITS-1:0] records [0:RECORD_DEPTH-1];
      logic [127:0] set_file [0:SET_DEPTH];
      logic [127:0] descriptor_sets [0:SET_DEPTH-1];
   @@ -438,19 +441,28 @@ module shs_tb;
      task automatic run_clocks();
        real hclk_offset;
        real hclk_half;
   +    real sclk_first;
   +    real sclk_second;
        hclk_offset = period_ns * (0.3 + 0.13 * (seed % 5));
   -    hclk_half = period_ns * HCLK_STRETCH;
   +    if (hclk_period_ns > 0.0)
   +      hclk_half = hclk_period_ns / 2.0;
   +    else
   +      hclk_half = period_ns * HCLK_STRETCH;
   +    // The two halves of sclk are whole picoseconds that add up to the period, so that
   +    // an odd period (0.909 ns) is applied as given and not rounded up at each half.
   +    sclk_first = $floor(period_ns * 500.0 + 0.001) / 1000.0;
   +    sclk_second = period_ns - sclk_first;
        fork
          forever begin
   -        #(period_ns / 2.0) sclk = 1'b1;
   -        #(period_ns / 2.0) sclk = 1'b0;
   +        #(sclk_first) sclk = 1'b1;
   +        #(sclk_second) sclk = 1'b0;
          end
          begin
            #(period_ns * 1.25);
            forever begin
              sclk_sample = 1'b1;
   -          #(period_ns / 2.0) sclk_sample = 1'b0;
   -          #(period_ns / 2.0);
   +          #(sclk_first) sclk_sample = 1'b0;
   +          #(sclk_second);
            end
          end
          begin
   @@ -1859,6 +1871,10 @@ module shs_tb;
          seed = 1;
        if ($value$plusargs("period_ns=%f", period_ns) == 0)
          period_ns = 1.0;
   +    if ($value$plusargs("hclk_period_ns=%f", hclk_period_ns) == 0)
   +      hclk_period_ns = 0.0;
   +    else if (!(hclk_period_ns > 0.0))
   +      $fatal(1, "+hclk_period_ns must be a positive period in ns");
        if ($value$plusargs("then=%s", next_name) == 0)
          next_name = "";
        if ($value$plusargs("cases=%s", case_folder) == 0) begin
   @@ -1871,6 +1887,8 @@ module shs_tb;
        void'($urandom(seed));
        $display("run %s, seed %0d, sclk period %0.3f ns, cases %s, ID %08x", test_name, seed, period_ns, case_folder,
                 ID_VALUE);
   +    if (hclk_period_ns > 0.0)
   +      $display("hclk period %0.3f ns, set on its own", hclk_period_ns);
    
        for (int surface = 0; surface < 4; surface++)
          for (int register = 0; register < 4; register++)

Power and IR drop of the grade (W43, W44)
-----------------------------------------

* **W43**, ``shs_part_1100`` whole with ``--record`` on commit d5242d4 (the bench
  change), ended SIGNOFF PASS with 29 checks. Every recorded figure equals W37's but
  power, which the bench's clocks moved from 15.3334 to 15.3307 mW at TT (-0.02%), so
  the partition was run again whole as the bench change asked. Setup +43.0 ps at SS,
  hold +16.3 ps at FF, IR drop 0.473% on VDD and 0.481% on VSS of 0.75%.
* **W44**, ``shs_top_1100`` whole with ``--record`` on commit f63f20b, judged power and
  IR drop for the first time at the grade. ``power`` passes its four items: 100% of
  132,894 pins annotated, 115.5 mW at TT on the run ``test=workload,hclk_period_ns=2.006``,
  ``sclk`` at 0.909 ns and ``hclk`` at 2.006 ns against the SDC's 0.909 and 2.0 ns.
  ``ir`` passes on both rails: 2.030% on VDD (14.2 mV, at ``u_meta.u_tag_b0w0.u_ram``)
  and 1.712% on VSS (12.0 mV, at ``u_meta.u_tag_b1w1.u_ram``), of 2.25%. The run ended
  SIGNOFF FAIL only because the two pending rows of row G10 now failed nothing
  ("nothing fails under the pending row ...: remove the row"); commit 30d4d5a removed
  them. Its 28 other checks pass as in W40 (setup +17.7 ps, hold +11.0 ps).
* **Power at TT**, W44: 115.5 mW for the block, of which 102.0 mW is macros (the four
  partitions at W43's 15.33 mW each, and the top's SRAMs with their fixed estimates),
  29.9 mW internal, 7.1 mW switching and 1.13 mW
  leakage of the top's own cells; the 1.2 base read 108.4 mW at 1.0 GHz (+6.5%).
* **IR split** (``make r13-ir-split`` on W43 and W44), against the grade's 0.75% in the
  partition, 2.25% at the top and 3% in all:

  ======  ==============  =============  =========  ===========================
  Rail    Partition       Top            Sum        1.2 base (W28 + W30)
  ======  ==============  =============  =========  ===========================
  VDD     0.473%          2.030%         2.502%     0.21% + 1.90% = 2.11%
  VSS     0.481%          1.712%         2.193%     0.29% + 1.60% = 1.88%
  ======  ==============  =============  =========  ===========================

  Neither level needed a change for power or IR drop. The top's worst drop lies where
  the 1.2 base's does (W50): at ``u_meta.u_tag_b0w0.u_ram`` on VDD (13.3 mV there at
  1.0 GHz, 14.2 mV at 909 ps) and ``u_meta.u_tag_b1w1.u_ram`` on VSS (11.2 and 12.0 mV).

Hold margin of the grade's partition (row G7)
---------------------------------------------

The grade's partition repairs hold to 18 ps (``eco_hold_margin``), where release 1.2
repaired it to 12 ps, and ends with 1,492 hold cells against the 1.2 base's 1,219.

* **Which paths.** The staging SRAMs' write data at FF, in ``func``: the flops
  ``u_raw.rr_data_q`` drive the ``wd_in`` pins of ``u_raw.u_stage_even.u_ram`` and
  ``u_raw.u_stage_odd.u_ram`` over long wires, and the SRAM asks for its hold time at
  each pin. With 12 ps such a path read +2.0 ps at FF in sign-off (W36), while hold
  inside a block reads 4 to 6 ps worse in flat timing than alone. With 18 ps the worst
  hold in sign-off is +16.3 ps at FF on the same kind of path
  (``u_raw.rr_data_q[427]`` to ``u_raw.u_stage_odd.u_ram/wd_in[171]``, W43); at SS the
  worst is +18.9 ps, on the input ``rr_data[386]`` into ``u_raw.rr_data_q[386]``.
* **Which step.** The margin is used only by the routed ECO (``flow/part/eco.tcl``),
  after detailed routing, on the wires it extracts, at SS and FF together. The tree and
  global-route stages repair only misses of more than 10 ps (``hold_margin -10``).
* **What it costs.** ``make r13-hold-whatif`` (run H7, a record that writes only
  reports) repeats the routed ECO's repair on the routed database of the grade's
  partition and its extracted wires, once at 12 ps and once at 18 ps. At 18 ps it puts
  in 1,318 hold cells, the count of the layout's own ECO log, so it repeats that step.
  At 12 ps it puts in 955. Before the repair:

  =========  ======  =========  ===============================================
  Margin     Corner  Endpoints  Kinds
  =========  ======  =========  ===============================================
  12 ps      FF      150        99 SRAM pins, 42 flop D, 9 scan-in
  12 ps      SS      16         16 flop D
  18 ps      FF      505        208 flop D, 161 SRAM pins, 136 scan-in
  18 ps      SS      96         96 flop D
  =========  ======  =========  ===============================================

  So the 6 ps above release 1.2's margin cost 363 hold cells, about 22 um2 at their
  mean area (0.14 points of the partition's utilization of 55.7%). In W43 the layout's
  1,492 hold cells take 5.1 uW at TT on the workload, 3.4 nW each, so the 363 cells
  take about 1.2 uW, under 0.01% of the partition's 15.33 mW. The difference of 273
  cells to the 1.2 base is smaller than 363, since the grade's layout differs in other
  ways too (pin buffers at placement, the slew pass that keeps hold cells).
* **Not done.** The partition was not laid out again for this: the figures come from
  the what-if on the existing layout. A lower margin would need a new layout and a new
  sign-off run to show that flat timing still meets hold inside the partitions.

Older releases on the changed bench
-----------------------------------

With the changed bench, ``make signoff-1.2``, ``make signoff-1.1`` and ``make
signoff-1.0`` ran whole in the working tree, each with its own step folder
(``SIGNOFF_STEP_DIR``), beside the grade's runs. The design, bench and flow files were
those of commit 30d4d5a throughout; the commits after it while they ran added records
and the layout checksum check only. None of the three gives ``+hclk_period_ns``, so
their benches derive ``hclk`` as before. 1.1 and 1.0 had last run whole before
revision 2's bench changes.

* **W45 and W49 (1.2), stopped by memory.** W45 ran from 04:09 beside W43, W44, W46,
  W47 and a first start of W48. At 05:45 two top runs, two partition runs and a flat
  timing run filled the machine's 47 GB, and the kernel's out-of-memory killer ended
  the run of ``shs_top_r12_eco`` (19 checks had passed). W45 ended with 36 steps
  and 2 failed: that run, and the ECO's IR split, which then had no top report. The
  first start of W48 was stopped at once. W49, started again beside W46 and W48, lost
  the run of ``shs_top_r12`` the same way at 06:30 (7 checks had passed) and
  was stopped. From then on the machine had 24 GB of swap, and no more than two top
  runs went at once.
* **W47 (1.1)**, ``make signoff-1.1`` from 04:59: ``signoff: 19 steps, 0 failed`` in
  4,367 s. Both whole runs are SIGNOFF PASS.
* **W48 (1.0)**, ``make signoff-1.0`` from 06:12 (lanes of 4 threads): ``signoff: 37
  steps, 0 failed`` in 8,580 s, the ``frozen`` check of the 1.0 layouts, the kit update
  and its ECO among them. All four whole runs are SIGNOFF PASS, and both IR splits
  pass (2.007% on VDD and 2.193% on VSS).
* **W50 (1.2)**, ``make signoff-1.2`` from 06:33 (lanes of 4 threads): ``signoff: 36
  steps, 0 failed`` in 7,977 s. All four whole runs are SIGNOFF PASS.

======================  =====  ============  =========  =========  ==========  ===============
Configuration           Run    Verdict       Setup      Hold       Power TT    IR VDD / VSS
======================  =====  ============  =========  =========  ==========  ===============
``shs_part``            W48    SIGNOFF PASS  +68.2 ps   +14.8 ps   13.92 mW    0.183 / 0.223%
``shs_top``             W48    SIGNOFF PASS  +14.1 ps   +15.9 ps   106.32 mW   1.824 / 1.970%
``shs_part_eco``        W48    SIGNOFF PASS  +64.0 ps   +15.7 ps   13.94 mW    0.183 / 0.223%
``shs_top_eco``         W48    SIGNOFF PASS  +13.8 ps   +17.9 ps   106.79 mW   1.824 / 1.970%
``shs_part_r11``        W47    SIGNOFF PASS  +61.9 ps   +9.9 ps    14.13 mW    0.245 / 0.311%
``shs_top_r11``         W47    SIGNOFF PASS  +39.2 ps   +10.2 ps   106.06 mW   1.896 / 1.599%
``shs_part_r12``        W50    SIGNOFF PASS  +53.6 ps   +8.1 ps    14.59 mW    0.210 / 0.286%
``shs_top_r12``         W50    SIGNOFF PASS  +38.0 ps   +11.2 ps   108.40 mW   1.895 / 1.599%
``shs_part_r12_eco``    W50    SIGNOFF PASS  +43.5 ps   +8.1 ps    14.60 mW    0.210 / 0.286%
``shs_top_r12_eco``     W50    SIGNOFF PASS  +38.0 ps   +11.2 ps   108.44 mW   1.895 / 1.599%
======================  =====  ============  =========  =========  ==========  ===============

Every figure that ``runs/signoff.csv`` holds for these configurations (15 to 17 each:
slack, power, area, cells, wire length and the bench's figures) came out equal to its
recorded value, so each release passes as before; the ``record`` check of each run
passes. The IR splits of 1.2 pass as before: 2.106% on VDD and 1.884% on VSS for the
base and for the ECO (W50).

Their layouts and netlists: release 1.0's frozen layouts and netlists equal
``runs/frozen.sha256`` (the ``frozen`` step of W48), the four synthesized netlists of
both revisions equal ``runs/netlists.sha256`` (W46), and the 1.2 base and the grade
were rebuilt byte for byte in W46. The GDS files of 1.0's ECO and of 1.1 were streamed
again at the start of W48 and W47 by the date-based stream rule (row G13), and their
earlier bytes were not kept, so they are compared only through the sign-off runs
(``drc``, ``lvs`` and equal figures). ``runs/layouts.sha256`` now records all 60 layout
files of 1.0's ECO, 1.1, 1.2 and 1.3 (``make layout-sums-check``), which a later
rebuild is held to. The log lines are in ``runs/excerpts/W47_make_signoff_1.1.txt``,
``W48_make_signoff_1.0.txt`` and ``W50_make_signoff_1.2.txt``.

Clean-clone runs of ``make signoff``
------------------------------------

``make signoff`` is now release 1.3. It builds the kit update, checks the four
synthesized netlists against their checksums (and the bad input), builds release 1.2's
base and then the grade's layouts, runs both whole sign-off runs of the grade and every
own check of 1.2 under the prefix ``r13-``, the hand-off, the reserve trial and last the
IR split, each step in its own log.

* W39, a fresh clone of commit 4ed6163 with an empty HOME and
  ``SIGNOFF_RUN_FLAGS=--release``, rebuilt the grade's layouts byte for byte (the final
  DEF, GDS, netlist and parasitics of both levels and the partition's views). Every own
  check passed, flat timing and the trial among them. The partition's release run
  failed ``frozen`` alone (28 checks passed): the clone had no 1.2 base DEF to hold the
  grade to, since ``make signoff`` did not build the base. The run was stopped there,
  before the top's run ended. Commit 8c9843d builds the base first (design review row
  G11).
* W41, a fresh clone of commit 8c9843d with an empty HOME and
  ``SIGNOFF_RUN_FLAGS=--release``, took 5,284 s and ended ``signoff: 24 steps, 2
  failed``. It rebuilt the 1.2 base and the grade byte for byte (22 files of both
  levels compared: final DEF, GDS, netlist, parasitics and database, and the
  partition's LEF and three Liberty views). The partition's release run ended SIGNOFF
  PASS (29 checks, ``release`` set in its report). The two failed steps are the two
  items of the locked bench above: the top's release run failed ``power`` and ``ir``
  alone (28 checks passed; a release run allows no pending item), and
  ``r13-ir-split`` could not read the top's IR drop and failed. Every other step
  passed: the netlist checksums and their bad input, the floorplan, spare, scan, cell,
  pin-order and equivalence checks with their bad inputs, flat timing, the hand-off
  and the reserve trial (J3's figures again). ``lock`` is not applicable in a clone,
  which has no lock beside it; ``signoff lock`` passes in the working tree. The log's
  lines are in ``runs/excerpts/W41_make_signoff.txt``.
* W42, ``make signoff-1.2 SIGNOFF_RUN_FLAGS=--release`` in a fresh clone of commit
  2665804 with an empty HOME, ran beside W41 and took 7,899 s: ``signoff: 36 steps, 0
  failed``. Every layout of release 1.2, base and ECO at both levels (22 files), equals
  the checksums taken before the grade's changes, revision 2 now comes from the
  patched copy, and all four configurations of 1.2 ended SIGNOFF PASS as release runs.
  ``make signoff-1.1`` and ``make signoff-1.0`` were not run in full; their layouts
  rebuilt byte for byte on the working tree (``make r11-layout``, ``make frozen``).
  The log's lines are in ``runs/excerpts/W42_make_signoff_1.2.txt``.
* W46, ``make signoff SIGNOFF_RUN_FLAGS=--release`` in a fresh clone of commit 30d4d5a
  (the bench change and the pending rows removed) with an empty HOME, took 5,833 s and
  ended ``signoff: 24 steps, 0 failed``. Both release runs are SIGNOFF PASS:
  ``shs_part_1100`` with 29 checks (+43.0 ps setup, +16.3 ps hold, 15.33 mW, IR 0.473%
  and 0.481%) and ``shs_top_1100`` with 30 checks (+17.7 ps, +11.0 ps, 115.5 mW, IR
  2.030% and 1.712%), each with ``release`` set in its report and its figures within
  2% of ``runs/signoff.csv``. ``r13-ir-split`` passed with 2.502% on VDD and 2.193% on
  VSS, and every other own check passed. The 28 final files of the 1.2 base and the
  grade (DEF, GDS, database, netlist and parasitics of each level, and both
  partitions' LEF and Liberty views) equal those of the working tree byte for byte.
  The figures equal the README's and W43's and W44's. The log's lines are in
  ``runs/excerpts/W46_make_signoff.txt``.
