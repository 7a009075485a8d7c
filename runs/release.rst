make signoff and the release runs
=================================

Runs W14 and W15
----------------

Run W14 is ``make signoff SIGNOFF_RUN_FLAGS=--release`` in a fresh clone of commit
6d31f30, with an empty ``HOME``, beside the folder of the locked limits, so that the
lock check compares them. It rebuilt both frozen levels from synthesis and held them
to their checksums, applied the kit update, ran both ECO stages, and then ran the four
whole sign-off runs as release runs in two lanes beside the own checks.

The first lane order started the top's frozen run beside the partition's, before the
partition's run had written its report. That run then failed two items that read the
report:

    fail shs_part: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 50.641, recorded as 106.32 (within 2.13)

Every other item of it passed, DRC included. Commit ba5f8d9 makes each top run wait for
the partition's run of its configuration. Run W15 repeated that one step in the same
clone, once the partition's report was there.

==============  ==========================  ============  ============  =======  =========
Configuration   Verdict, release run        Setup SS      Hold FF       IR VSS   Run
==============  ==========================  ============  ============  =======  =========
shs_part        SIGNOFF PASS, 29 passed     +68.2 ps      +14.8 ps      0.22%    W14
shs_part_eco    SIGNOFF PASS, 30 passed     +64.0 ps      +15.7 ps      0.22%    W14
shs_top         FAIL (levels, record)       +14.1 ps      +15.9 ps      --       W14
shs_top         SIGNOFF PASS, 30 passed     +14.1 ps      +15.9 ps      1.97%    W15
shs_top_eco     SIGNOFF PASS, 31 passed     +13.8 ps      +17.9 ps      1.97%    W14
==============  ==========================  ============  ============  =======  =========

Each report marks the run as a release run. W14 took 104 minutes and ended with 35 of
37 steps passed. Besides the top's frozen run, the IR split failed, because it read
the top's report while W15 was rewriting it ("no figure at shs_top"). W15 ran the IR
splits again on the finished reports, and both passed (VDD 2.007%, VSS 2.193%
summed, for the frozen and for the ECO configuration). Every other step passed in
W14: the frozen rebuild against its 16 checksums, the kit update and its checks, both
ECO stages, flat timing of the frozen and the ECO top (setup +19.0 and +14.0 ps at SS,
hold +13.1 and +14.0 ps at FF), the scan shift simulations, cell reports, the ECO's
instance count and unmoved check, the pin order check and the hand-off views.

Run W16
-------

Run W16 is ``make signoff SIGNOFF_RUN_FLAGS=--release`` with the fixed lane order, in a
fresh clone of commit 2c30fd2, with an empty ``HOME``, beside the folder of the locked
limits. It ran from 20:59 to 22:57 UTC, 118 minutes, and ended with all 37 steps passed
(``signoff: 37 steps, 0 failed``). The console log and the verdicts are excerpted in
``runs/excerpts/W16_make_signoff.txt``.

==============  ==========================  ============  ============  =======  =========
Configuration   Verdict, release run        Setup SS      Hold FF       IR VSS   Run
==============  ==========================  ============  ============  =======  =========
shs_part        SIGNOFF PASS, 29 passed     +68.2 ps      +14.8 ps      0.22%    W16
shs_part_eco    SIGNOFF PASS, 30 passed     +64.0 ps      +15.7 ps      0.22%    W16
shs_top         SIGNOFF PASS, 30 passed     +14.1 ps      +15.9 ps      1.97%    W16
shs_top_eco     SIGNOFF PASS, 31 passed     +13.8 ps      +17.9 ps      1.97%    W16
==============  ==========================  ============  ============  =======  =========

Each of the four reports marks its run as a release run (sign-off 1.6d). The figures
equal those of W9, W10, W12 and W13. In the same run, every own check passed:

* the frozen rebuild of both levels from synthesis, held to its 16 checksums;
* the kit update and its checks on the scripted test block and on the partition, with
  the bad input failing as it must;
* both ECO stages, the ECO views, and the bad inputs of the banned-cell swap and of the
  top ECO;
* flat timing of the frozen top (setup +19.0 ps SS, hold +13.1 ps FF) and of the ECO top
  (setup +14.0 ps SS, hold +14.0 ps FF), both modes, 0 unconstrained endpoints;
* the IR split of both configurations (VDD 2.007%, VSS 2.193% summed);
* scan shift of both levels' frozen and ECO netlists, the four-state reset check, the
  cell reports, the ECO's instance count (35 at the top, 0 in the partition), the
  check that no macro, port, pin or outline moved, and their bad inputs;
* the floorplan checks of the placed and the routed partition with the bad input;
* the pin order check with its bad input, and the hand-off views.

What W14 to W16 did not cover: the sign-off DRC of the top reads 350 of its 1,750
windows. The SRAM views are typical-only, so SRAM paths, power and IR drop are
estimates.

Release 1.0
-----------

Release 1.0 is commit 2c30fd2 (2c30fd2e97608b6e600550f01e4856f8d53e508e), the commit
on which W16 passed all 37 steps. The commits after it, up to fea3dc8, change only
the run records, their excerpts and the README, so they leave the design and flow
files of 2c30fd2 as they are.
