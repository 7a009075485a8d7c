Release 1.4: the descriptor taken at acceptance
================================================

Release 1.4 mends the dispatcher at both grades and restores the miss port's
free-entry assertion (plan, section Release 1.4). Both changes are patches on the copy
of the frozen RTL after revision 2's, ``eco/r14/dispatch_descriptor.patch`` and
``eco/r14/miss_port_assertion.patch`` (copy ``build/rtl_r14``). The partitions do not
change, so only the top is laid out again: H8 at 1.0 GHz over release 1.2's ECO
partition and H9 at 1.1 GHz over release 1.3's partition. B3 to B5 are bench runs of
the fault and its test, W51 to W54 whole sign-off runs, W55 the release run in a fresh
clone and C8 the CI in a fresh clone. The runs ran on the working tree at the commit
that followed them.

The fault (design review row D1)
--------------------------------

The copy of the descriptor beside the west port register was loaded from the register
file at every edge, selected by the surface of the quad in the register (or of the
incoming one), and a dispatch held for one cycle after each descriptor write so that
the copy was current when the quad left. A quad that waits in the west port register
for a dispatch credit therefore left with a descriptor written after it had been
accepted, against the port rule of the specification's section Where requests meet.
Any back-pressure makes a quad wait there: a stalled south port, an L0 miss, a raw
tile.

The bench's new run ``descriptor_wait`` makes the case once for each partition:
surface 0 with ``META_BASE`` 0x1000, a clear tile at depth 0 under it and a clear tile
at 0xFFFFFF00 under 0x2000, one warm quad, then ``qres_ready`` held low while quads
(LESS, reference 0x100) are presented until the partition's credits run out and the
last accepted quad waits. Once the west port has refused the next quad for 70 cycles,
``META_BASE`` is written to 0x2000, and the south port drains. The bench records the
time of every acceptance and of the write's address phase and data phase end, and holds
each quad to the rule by those times, with no count of quads written into it.

B3, revision 2's RTL (``build/rtl_r2``), fails on exactly the four waiting quads::

    BENCH FAIL: tag 14 (record 27) accepted at 395.500 ns, before the address phase of the
    descriptor write at 465.822 ns, returned ffffffffffffffff of the new descriptor; a quad
    accepted before the address phase must use the old descriptor, 0000000000000000

and the same on tags 3d, 66 and 8f. It fails in the same way at 909 ps, on the frozen
RTL (revision 1) and on release 1.3's copy. ``make r14-descriptor-bad`` repeats B3 and
passes only on those four failures. B4, the release's copy, passes (with the steps
of row D3, below)::

    descriptor write to surface 0 from 465.822 to 479.864 ns, west port closed from 396.500 ns
    ...
    205 quads accepted, 205 results checked, 0 dropped by resets, 0 L1 lines, 9 L2 misses
    BENCH PASS

The stronger check applies to every run's descriptor writes: all runs of every design
(revision 1, revision 2, release 1.3's copy and release 1.4's) pass with it, since no
other run has a quad waiting through a write. ``descriptor_wait`` runs after ``meet``
(``+test=meet +then=descriptor_wait``) in the two release 1.4 designs, which keep the
twelve runs that the sign-off command allows.

The mend
--------

The copy is loaded only at the edge at which the west port register accepts a quad,
from the descriptor that ``qreq_surface`` selects, and held while the quad waits. The
hold after a write serves nothing then and goes, with its register and the west
register's two surface bits, which nothing reads any more. The copy has its own clock
gate, with the same enable as the west register's, since the west register is held to
the west edge and the copy is placed with the address arithmetic.

===============================  ==================  ==================
Top, synthesized at 1.0 GHz      revision 2          release 1.4
===============================  ==================  ==================
cells                            18,694              18,626
flops                            7,375               7,372
clock gates                      82                  83
===============================  ==================  ==================

The bench's latency and workload runs give 13 and 6 cycles and 1,000 quads per 1,000
cycles, as before.

The miss port's assertion (row D2)
----------------------------------

``free_entry_check`` holds that a metadata miss that needs an entry finds a free one
and that the two banks never take the same entry in one cycle. It is a concurrent
assertion, disabled while the top's reset is low or unknown, and the bench holds every
design assertion off until the first reset has reached the partitions. No run of
either release 1.4 design fires it. ``make r14-assertion-bad`` makes two of the four
entries never free on a copy and runs ``stall``, which stops on it::

    ERROR: .../rtl/top/shs_top_miss_port.sv:130: miss port: no free entry for a metadata miss
    BENCH FAIL: L2 model: miss id 0 reused while outstanding at 327000

Review of the change (row D3)
-----------------------------

A review of the change found no fault in the design and one gap in the bench: no run
cleared ``CONTROL.enable`` while a quad waited at the west port. ``descriptor_wait``
gained steps on partition 2 that clear enable once the port has refused a quad for 40
cycles, check that nothing is accepted and ``qreq_ready`` stays low, that the waiting
quad returns, and that the refused one completes after enable is set again. B5: two
mutants of the dispatcher, one that lets a quad in while enable is 0 and one that holds
the waiting quad while enable is 0, pass every earlier run and fail these steps (41 and
2 failures). Revision 2 passes them, since the mend does not touch enable.

Layouts (H8, H9)
----------------

Both tops are new layouts of the synthesized patched copy with the settings and spare
pool of their grade's earlier top, on the 1.2 base's outline, pins and pin order. The
partitions and their views are rebuilt byte for byte from their earlier records. The
figures are the layout's own, at SS with the layout constraints.

=========================  =================  =================
Figure                     H8, 1.0 GHz        H9, 1.1 GHz
=========================  =================  =================
placed WNS, ideal clocks   -91.5 ps           -78.2 ps
global route overflow      76                 106
routed, before hold ECO    +36.4 ps           +1.8 ps
final setup / hold (FF)    +17.0 / +12.9 ps   +0.6 / +9.0 ps
router violations          0                  0
standard cells             37,556             38,416
hold cells                 4,781              4,503
setup rebuffers            10,051             11,124
SLVT share                 8.5%               12.0%
scan chains                12, 614 or 615     12, 614 or 615
=========================  =================  =================

H9's worst path is an input of the L2 port: ``l2_fill_valid`` to the miss port's tail
register, through three hold cells and the port buffer that the routed hold repair put
on the input to meet the 5% hold budget outside. Release 1.3's top read +15.2 ps at the
same stage. The sign-off run reads +1.6 ps on it (below); it was left as it is.

Whole sign-off runs
-------------------

The partitions ran again whole, since a fresh machine had rebuilt them, each
SIGNOFF PASS with the figures of their earlier runs: W51 ``shs_part_r12_eco`` (30
checks, 14.595 mW, +43.5 / +8.1 ps) and W52 ``shs_part_1100`` (30 checks, 15.331 mW,
+43.0 / +16.3 ps). Two earlier starts of these runs were stopped by hand before they
judged anything: the first while the bench was being edited in the working tree, the
second because the sign-off command found no synthesized revision-2 partition (``make
signoff-shs_part_r12_eco`` builds it; the direct call did not).

The tops ran with ``--record`` in a clone of commit 0786f34 whose build folder was the
working tree's, so that no bench edit could reach them:

======================  ==========================  ==========================
Item                    W53 ``shs_top_r14``         W54 ``shs_top_r14_1100``
======================  ==========================  ==========================
verdict                 SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
setup at SS             +27.4 ps                    +1.6 ps
hold at FF              +12.9 ps                    +9.7 ps
power at TT             108.25 mW                   114.97 mW
IR drop, VDD / VSS      1.896 / 1.599% (of 2%)      2.029 / 1.711% (of 2.25%)
mutants                 28 of 30, 19 of 20          28 of 30, 19 of 20
DRC                     0, 343 of 1,715 windows     0, 343 of 1,715 windows
======================  ==========================  ==========================

``lock`` was not applicable in the clone, which has no lock beside it; ``signoff lock``
passes in the working tree. The own checks on the same layouts:

===========================  ==========================  ==========================
Check                        1.0 GHz                     1.1 GHz
===========================  ==========================  ==========================
flat timing, ``func``        +18.6 ps SS, +8.2 ps FF     +3.3 ps SS, +6.3 ps FF
IR split, VDD / VSS          2.106 / 1.885%              2.501 / 2.192%
scan shift, 12 chains        SCAN PASS                   SCAN PASS
pin order, 1,374 pins        PASS                        PASS
four-state, patched copy     FOURSTATE PASS              (same RTL)
===========================  ==========================  ==========================

The bench then gained the steps of row D3 (commit 755ee97), after W53 and W54.

Release run in a fresh clone (W55)
----------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` in a fresh clone of commit 175ad8a with an
empty HOME took 8,512 s and ended::

    step signoff-shs_top_r14: passed 2744 s
    step signoff-shs_top_r14_1100: passed 2945 s
    step r14-ir-split: passed 1 s
    step r14-1100-ir-split: passed 1 s
    signoff: 37 steps, 0 failed; logs in build/steps

All four release runs are SIGNOFF PASS: ``shs_part_r12_eco`` and ``shs_part_1100``
with 29 checks, ``shs_top_r14`` and ``shs_top_r14_1100`` with 30 (``record`` now
compares the figures of W53 and W54, which it found equal). The run rebuilt the 1.2
base, the ECO partition, release 1.3's partition and both tops from the committed
files; 30 of their files (final DEF, GDS, netlist and SPEF of each level, the
partitions' views and the tops' synthesized netlists) are byte for byte those of the
working tree. It ran beside C9 on the same machine, which had 24 GB of swap added for
the session (not part of the project).

CI in a fresh clone (C8, C9)
----------------------------

CI gained a chain for release 1.4: the sign-off command's lock, design and bench checks
of ``shs_top_r14`` on the patched copy, the four-state check of the copy and the two
bad inputs. C8, ``.ci/run`` in a fresh clone of commit 175ad8a with an empty HOME,
failed that bench step alone (``ci: 29 passed, 1 failed``, 595 s)::

    ERROR bench        0 of 1 items passed, 0 s
            error run: corner SS: there is no file build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib*

The configuration's corners name the updated kit, which another chain builds. The new
chain now waits for that step (commit b20feb1). C9, a fresh clone of b20feb1, passed
``ci: 30 passed, 0 failed`` in 573 s, beside the release run W55.

After W55 the three simulation checks of the release (the four-state run and the two
bad inputs) moved their simulator call and the simulator's message formats into the
simulation checks' recipes, with no change of what they run or judge. All three pass
again, and C10, CI in a fresh clone of commit d82e529, passed ``ci: 30 passed, 0
failed`` in 637 s.

What was not done
-----------------

* The 1.1 GHz top's setup margin (+1.6 ps) was not widened.
* The new tops' layout files are not in ``runs/layouts.sha256``.
* Releases 1.2 and 1.3 are not made again with the mend, and their tops keep the fault.
