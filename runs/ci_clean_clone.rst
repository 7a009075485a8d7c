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
