CI on a clean clone
===================

Run C1, ``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` in a fresh clone of
commit 6d17bbd, on the 15-core build machine while other layout runs were going.

Every step passed except the partition's floorplan check, which failed on
utilization: the placed netlist with two L0 entries fills 47.9% of a core that was
sized for four entries (target 54%, tolerance 5 points). The core is sized again from
the smaller netlist before this lands.

Run C2, the same at commit df7d04d: all 19 steps passed in 8 minutes 31 seconds
(``ci: 19 passed, 0 failed``). The longest chain is the top's coverage and mutants
(7 minutes 22 seconds at 5 threads); the partition's outline now follows its
synthesized netlist, and its floorplan check passes.

Run C3, ``make ci`` with an empty ``HOME`` in a fresh clone of commit 0ce3348 (the
closed layouts of W5 and W7), while a whole ``make signoff`` ran in another clone:
all 19 steps passed in 6 minutes 35 seconds (``ci: 19 passed, 0 failed``), the
longest chain again the top's bench, coverage and mutants (6 minutes 35 seconds).
``.ci/run`` itself was not run here; it calls the same target after installing.

Runs C4 and C5 follow the change of CI to release 1.2's base partition. The
partition's chain now builds the updated kit first and lays out the revision-1
netlist with the release's settings and layout constraints through placement, with
its spare cells and their check, then runs the floorplan check, the equivalence
proof, the early checks with ``shs_part_r12`` and the scan shift runs on that placed
database, and last the spare check's bad input. The kit's checks wait for the kit
update. Both runs were ``.ci/run`` with an empty ``HOME`` in a fresh clone, pinned to
CPUs 0 to 3 (``taskset``, with ``R12_PART_CPUS`` and ``KIT_CPUS`` set to match) while
other layout runs used the rest of the machine.

C4, at commit 15f1e41, still placed with release 1.1's constraints, which were then
the release's. C5, at commit 25626df, placed with the release's own layout
constraints (the setup reserve at the compare register and the inexact flags). Both
passed all 25 steps (``ci: 25 passed, 0 failed``).

==========================  =======  =======
Step                        C4 (s)   C5 (s)
==========================  =======  =======
kit-update                  20       52
synth-part                  10       25
ci-r12-place                46       43
r12-part-check              11       4
ci-r12-equivalence          75       39
ci-r12-early                554      543
ci-r12-check-scan-part      6        8
ci-r12-check-scan-bad       4        10
r12-spare-check-bad         1        2
kit-check                   140      108
kit-check-bad               123      71
bench-shs_top               320      269
mutants-shs_top             998      1,057
bench-shs_part              322      280
mutants-shs_part            405      426
early-shs_top               316      263
whole run                   1,320    1,328
==========================  =======  =======

In C5 the placed partition holds 1,232 spares in 56 clusters, none lost or banned,
with 112 spare flops off the eight chains (927 or 928 flops each), 53.7% utilization
and setup slack of +25.8 ps at placement. The placed netlist proves equal to revision
1's RTL with the spare cells dropped as unused, and the early checks end SIGNOFF
PARTIAL with placement, exceptions, constrained and sdc passed. The partition's chain
takes about 12 minutes, most of it the early checks, which took 166 s in a run of
their own on the same CPUs.
The whole run takes 22 minutes on four CPUs, over the aim of 20, and its longest chain
is still the top's bench and mutants, which this change does not touch.

The project's CI ran the same steps on commit 50dbc80 and passed in 547 s, within the
aim; the 22 minutes of C5 are those of four CPUs of this machine, shared with other
runs.

Run C6: CI on the 1.1 GHz grade (release 1.3)
---------------------------------------------

From commit b94b771 the partition's chain of ``make ci`` lays out release 1.3's
partition, the 1.1 GHz grade, through placement on the updated kit: ``r13-synth``
(revision 2 from the patched copy, synthesized at 909 ps, and the grade's top), then
``ci-r13-place``, the floorplan check, the equivalence proof of the placed netlist
against the grade's RTL, the early checks of ``shs_part_1100`` on the placed DEF,
scan shift and its bad input, and the spare check's bad input. C6 ran ``.ci/run`` in a
fresh clone of b94b771 with an empty HOME, on this machine while a whole sign-off run
of the grade's top (W38) and a flat timing run shared its CPUs: all 25 steps passed in
635 s (``ci: 25 passed, 0 failed``). The longest chain was again the top's bench and
mutants (``mutants-shs_top`` 507 s); the partition's chain took about 6 minutes, most
of it the early checks (230 s).

Run C7: CI with the grade's bench change
----------------------------------------

C7 ran ``.ci/run`` in a fresh clone of commit 31f0bc1 (the bench that takes the
``hclk`` period on its own, the grade's runs at ``hclk`` 2.006 ns, the step folder
setting and the hold what-if) with an empty HOME, while whole sign-off runs of
releases 1.0 and 1.2 (W48, W50) shared the machine: all 25 steps passed in 629 s
(``ci: 25 passed, 0 failed``). The longest step was again the top's mutants
(``mutants-shs_top`` 517 s).
