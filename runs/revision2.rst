Revision 2 in the RTL, the model and the bench
==============================================

Revision 2 of the specification makes a D32F NaN reference compare unordered and
sets ``ID`` to 0x53485302. We put it into the RTL behind the macro
``SHS_REVISION_2``, gave the model a revision, wrote revision 2's cases beside
revision 1's and let the bench pick its revision by the same macro. Runs N1 to N8
checked that revision 1 still builds the same netlists and passes its bench, and
that revision 2 passes its own. They ran on the working tree at commits b17ee6d to
35f7153.

Where revision 2 lives since release 1.3
----------------------------------------

Revision 2 was asked for as an ECO, and the requirements keep the frozen RTL at its
freeze text, so release 1.3 moved the change out of ``rtl/``. ``rtl/`` is again the
text of the frozen commit 38359f5, and the revision-2 lines below are the patch
``eco/r2/revision2.patch``, with the ``ifdef`` blocks resolved to revision 2. Make
copies ``rtl/`` to ``build/rtl_r2`` and applies the patch there (``make rtl-r2``);
revision 2's synthesis, ``make r2-cost``, ``make r2-equivalence`` and the design
descriptions ``designs/shs_*_r2.json`` read the copy. The bench keeps the macro for its
own expectations. After the move the four synthesized netlists of both revisions were
byte for byte those of before (partition and top: 41fcc4fa and e95ab3ad for revision
1, a2a2136d and 68b0609c for revision 2), so no equivalence proof between the old and
new revision-2 netlists was needed; ``make netlist-check`` holds all four to
``runs/netlists.sha256``, and ``make r2-cost`` gave the same report. The sign-off
command's lock, design, bench and rtl checks of ``shs_part_r12_eco`` passed on the
copy. The 1.1 GHz grade reads its own copy, ``build/rtl_1100``, the same patch
applied with none of its own after it. The text below describes the change as it
first stood behind the macro.

The change
----------

``shs_part_ref_convert`` ORs ``{nan, 30'd0, nan}`` into its grid value and ``nan``
into ``inexact``, where ``nan`` is a D32F reference with exponent 255 and a fraction
that is not 0, whatever its sign and the tile mode. ``shs_part_compare_lane`` fails
GREATER and GEQUAL when grid bits 31 and 0 and ``inexact`` are all set, and
``shs_top_ahb`` returns the new ``ID``. The revision-2 lines sit inside
``ifdef SHS_REVISION_2`` at the end of the existing ``always_comb`` blocks, so the
text that revision 1 reads is unchanged. We read the partition for other users of
the reference's grid value and ``inexact``: the data stage registers them, the
partition's top carries them through two pipeline registers, and the compare unit
registers them once more for the lanes. The raw stage converts its texels into taps
on its own, and the plane evaluation, the weights and the PCF stage never see the
reference. The marking therefore reaches the 16 lanes and nothing else.

Run N1: revision 1 synthesized again
------------------------------------

Both levels were synthesized with the Makefile's recipe (two threads, LVT and RVT,
``SYNTH_DEFINES`` empty) into a scratch folder, once after the RTL change and once
after every commit of this work, and compared with ``cmp`` against
``build/shs_part/synth/shs_part.v`` and ``build/shs_top/synth/shs_top.v``. Both are
identical, and their checksums are the ones in ``frozen.sha256``::

  41fcc4fa8badfb869505718b8db69c1b9d8ee764127798d7a319c78aa3931d64  shs_part/synth/shs_part.v
  e95ab3ad7a293531325190d41cba603a9213073618579a03e3527be6d32f6286  shs_top/synth/shs_top.v

The synthesis signatures of revision 1 still change, since the RTL files and
``tools/`` changed, so the next make of a layout synthesizes revision 1 once more and
gets the same bytes.

Run N2: what revision 2 costs
-----------------------------

``make r2-synth r2-cost`` synthesized revision 2 into ``build/shs_part_r2/synth`` and
``build/shs_top_r2/synth`` (about 10 s a level on four CPUs) and counted cells by type
and by unit. Whole levels:

============  ==========  ==========  ==========  ==========================
Level         Revision 1  Revision 2  Difference  Types that grew / shrank
============  ==========  ==========  ==========  ==========================
``shs_part``  28,477      28,440      -37         612 / 649 cells
``shs_top``   18,736      18,694      -42         138 / 180 cells
============  ==========  ==========  ==========  ==========================

These differences are not the size of the change. Resynthesis moves cells in units
that the change does not touch (``u_plane`` +56, ``u_pcf`` -29 and ``u_compare`` -52
at the partition, ``u_regs`` -26 at the top, whose only change is one constant). The
same report therefore synthesizes each changed module alone, untimed, and counts it
once for each instance:

==========================  ==========  ==========  ==========  =========  =====
Module                      Revision 1  Revision 2  Difference  Instances  Added
==========================  ==========  ==========  ==========  =========  =====
``shs_part_ref_convert``    203         209         +6          4          +24
``shs_part_compare_lane``   79          86          +7          16         +112
``shs_top_ahb``             298         299         +1          1          +1
==========================  ==========  ==========  ==========  =========  =====

So revision 2 adds about 136 cells to a partition and 1 to the top, by these module
syntheses. Even alone a module is restructured (the lane's 7 are +7 AO32, +3 INV and
smaller moves the other way), so the mix that a hand mapping onto spare cells needs
is not read from these figures.

Run N3: equivalence of revision 2
---------------------------------

``make r2-equivalence`` proved revision 2's partition netlist equal to revision 2's
RTL (16 s), with the macro given to the reference. ``make r2-equivalence-bad`` then
proved revision 1's netlist against the same RTL, which failed as it must::

  Found difference for PO: pr_result[16] (index 0)
  Verdict: NOT-EQUAL (exit 1)

Cases
-----

``tests/gen_cases.py`` writes every case for both revisions from the same random
draws, so both revisions run the same requests and differ only in the expected
results. Where a check needs a quad that tells two outcomes apart (a descriptor
written in flight, metadata changed in L2), the quad is chosen by revision 1's
answers. Revision 1's files in ``tests/cases`` came out byte for byte as before.
Two new cases run after an existing one, with ``+then=NAME``, so the bench still has
twelve runs and the workload run is unchanged:

* ``nan``, after ``modes``: the eight NaN patterns 0x7FC00000, 0xFFC00000,
  0x7F800001, 0xFF800001, 0x7FFFFFFF, 0xFFFFFFFF, 0x7FA5A5A5 and 0xFF8C0001 on a
  clear, one-plane, two-plane and raw tile of each surface (two D24, two D32F) under
  the eight functions, beside ordinary references and infinities, with masks that
  leave some NaN pixels out, and clear tiles at depth 0 and at the largest depth.
  Each raw tile's L1 line requests and ``RAW_LINES`` are checked against the model.
* ``range``, after ``latency``: planes whose sums leave the 32-bit range at the
  taps. It was added for the partition's surviving mutant (run N6).

These cases change between the revisions, each only in results of pixels with a
D32F NaN reference. Every other case (``workload``, ``latency``, ``range``) is the
same in both.

==============  ========  =======  ===================================================
Case            Requests  Changed  Why
==============  ========  =======  ===================================================
``nan``         320       67       its purpose: 115 NaN pixels under LESS, EQUAL,
                                   LEQUAL, GREATER, NOTEQUAL and GEQUAL
``modes``       666       5        pixel 2 at 0x7FC00000 under GREATER and GEQUAL on
                                   the two D32F clear tiles at 1.0, and one special
                                   reference
``raw``         662       2        special reference 0x7FC00000 on a compressed tile
``meet``        3,098     2        the same
``stall``       956       3        the same
``regs``        237       1        the same
``reset_sclk``  1,220     3        the same
``reset_hclk``  900       1        the same
``reset_both``  900       3        the same
``random_1``    1,385     1        the same
``random_2``    1,491     3        the same
==============  ========  =======  ===================================================

The special references are the 5% of compressed-tile references that the generator
picks from a list holding 0x7FC00000. Every changed pixel outside ``nan`` is
0x7FC00000 under GREATER or GEQUAL, which revision 1 passes (grid 0x80000000,
inexact) and revision 2 fails.

One quad of ``meet`` tells its two outcomes apart in revision 1 only. It is one of
the twelve quads that check a surface after its format was written from D32F to D24
in flight, and its D24 reference 0xFFF737B3 is a NaN pattern, so revision 2 answers
NOTEQUAL the same for the old and the new format. The other eleven still tell them
apart.

Runs N4 to N7: bench, coverage and mutants
------------------------------------------

Each run is ``signoff run CONFIG --only design,bench,coverage,mutants`` on four CPUs,
for revision 1 with ``shs_part_r11`` and ``shs_top_r11``, and for revision 2 with
copies of them whose ``design`` names ``designs/shs_part_r2.json`` or
``designs/shs_top_r2.json``. The design check took the macro as
``"defines": ["SHS_REVISION_2"]`` at both places, and the bench's build line carries
``-DSHS_REVISION_2``.

The first round (N4 and N5, before ``range``) passed every check on both revisions,
but the partition kept one survivor in both, as in release 1.1::

  survivor 13 (all): rtl/part/shs_part_plane_eval.sv:141: bit 105 of 'origin[1]' stuck at 0
  in 'plane ? origin[1][p] : origin[0][p]', in the logic of u_plane.g_offset_pixel[1].g_offset[0].base

Bit 33 of a plane-1 origin sum feeds only the flag that clamps a sum of 2^32 or more,
and no case built a sum between 2^33 and 2^33 + 2^32. The ``range`` case builds such
sums on both planes. A copy of the RTL with that bit stuck failed ``range`` at its
twelfth request, and the second round (N6, N7) caught the mutant in both
revisions:

=============  ========  ====================  ===================  ==================  ========
Level          Revision  Coverage (lines,      Mutants, all         Mutants, control    Time
                         branches)
=============  ========  ====================  ===================  ==================  ========
``shs_part``   1         347/347, 146/146      30 of 30             20 of 20            6.4 min
``shs_part``   2         350/350, 146/146      30 of 30             20 of 20            7.1 min
``shs_top``    1         729/729, 316/316      28 of 30             19 of 20            17.0 min
``shs_top``    2         732/732, 316/316      28 of 30             19 of 20            11.4 min
=============  ========  ====================  ===================  ==================  ========

At the top the same three mutants survive in both revisions as in releases 1.0 and
1.1, and the record of run M3 (Mutants) gives why no test reaches them::

  survivor 12 (all): rtl/top/shs_top.sv:208: u_regs.busy stuck at 0
  survivor 14 (all): rtl/top/shs_top_meta_bank.sv:130: u_meta.gen_bank[0].u_bank.fill_match[0] stuck at 0
  survivor 94 (control): rtl/part/shs_part_l0.sv:162: u_part0.u_l0.srst_n stuck at 1 in 'if (!srst_n) begin'

(revision 2 numbers the first two 13 and 15). Both levels stay above their bars.

The twelve bench runs took 2.6 s together in Verilator (under 0.8 s each), and every
run of both revisions printed ``BENCH PASS``, with ``quads_per_1000_cycles`` 1000,
``hit_latency_cycles`` 13 and ``miss_added_cycles`` 6 in both.

Run N8: four-state runs and bad inputs
--------------------------------------

The simulator of ``tools/`` ran all twelve bench runs of each revision in four
states (the revision-2 build with the macro), and the four-state reset bench of
``tests/`` for each revision. All passed.

Each revision's checks were seen to fail on the other's inputs:

=====================================================  ==================================
Input                                                  First failure
=====================================================  ==================================
revision 1 RTL, revision 2's ``nan`` case              tag 42, result 0000ffff0000ffff,
                                                       expected 0
revision 2 RTL, revision 1's ``nan`` case              tag 42, result 0, expected
                                                       0000ffff0000ffff
revision 1 RTL, bench expecting revision 2's ``ID``    register 000 reads 53485301,
                                                       expected 53485302
revision 2 with the NaN pixel's mask bit cleared       tag 40, mask 0, expected f
instead (the fault of design review row U1)
``nan`` with one L1 count raised by 1                  81 L1 line requests, expected 82
=====================================================  ==================================

What was not run
----------------

No gate-level simulation of revision 2 ran, nor any check on a layout of it. Those
belong to the sign-off configurations of the revision-2 ECO. The whole-level cell
differences of run N2 rest on two syntheses and say little about the size of the
change, and the per-module figures are untimed estimates.
