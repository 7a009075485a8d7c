Mutants
=======

Runs M1 and M2, the sign-off command's coverage and mutant checks at commit ab6db38
(4 threads).

============  ===========  ===============  ==================  ========
Level         Coverage     Draw over all    Control draw        Time
============  ===========  ===============  ==================  ========
``shs_part``  passes       29 of 30         18 of 20            2.5 min
``shs_top``   passes       23 of 30 (77%)   16 of 20            9.6 min
============  ===========  ===============  ==================  ========

At the top the draw over all modules misses its bar of 85%. The survivors show where
the bench is weak: a mutant that clears every L0 entry each cycle changes only the
throughput and latency, which the bench printed but did not hold to their targets; a
read-data bit of the register crossing, the idle flag, the fill's way match, the bank
arbiter's round-robin mask, the ``hclk`` side's running flag and the clock of one tag
SRAM. Each gets a better test; the RTL is not changed for them.

Run M3, the same checks of ``shs_top`` at commit e319900 (3 threads), after the bench
gained those checks: 28 of 30 caught over all modules (93%) and 19 of 20 in control
logic, with 100% of lines and branches covered. Three survivors stay, and no test can
reach them. ``busy`` stuck at 0 changes STATUS.idle only during a fill with no
outstanding miss, where the specification asks for 1 anyway. ``fill_match[0]`` stuck
at 0 needs two live miss entries for one tile, which the miss port never allows. The
L0's ``tag_valid`` without its reset is cleared by the data stage's reset well within
the minimum reset length.

The partition's control figure of 18 of 20 is run M1's, at commit ab6db38, an early
run before the bench gained the checks above. The release run of 1.0 (W16) and the
partition's run of 1.1 (W23) catch all 20 of its control mutants. The figures of W16,
W23 and W25 come from their stored sign-off reports.

=====================================  =====================  =====================
Run                                    Partition              Top
=====================================  =====================  =====================
M1, M2 (commit ab6db38)                29 of 30, 18 of 20     23 of 30, 16 of 20
W16, release 1.0 (clone of 2c30fd2)    29 of 30, 20 of 20     28 of 30, 19 of 20
W23, W25, release 1.1                  29 of 30, 20 of 20     28 of 30, 19 of 20
=====================================  =====================  =====================

W16's partition figures are those of both ``shs_part`` and ``shs_part_eco``. The
record of the top's closure gives 18 of 20 for the partition in run W5. W5's report
is no longer stored, so that figure could not be checked.
