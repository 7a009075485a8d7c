make signoff and the release runs
=================================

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

What W14 and W15 did not cover: ``make signoff`` with the fixed lane order was not run
again from a fresh clone end to end. The sign-off DRC of the top reads 350 of its
1,750 windows. The SRAM views are typical-only, so SRAM paths, power and IR drop are
estimates.
