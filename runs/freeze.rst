Freeze of both levels
=====================

Runs W9, W10, Z1, K2 and K3 freeze the layouts of W5 (partition) and W7 (top) as they
stand. Run K1 (its own record, "Late kit update on the frozen layouts") showed that the
late kit update leaves every path met and needs a repair of about 0.2% of the top, so
neither level was closed again. The frozen commit is 38359f5.

Outline goals
-------------

The limits now hold the outline as a goal on the die area: at most 16,700 um2 for the
partition and 175,000 um2 for the top. The layouts were rebuilt from the committed
flow, with the top's GDS now written without timestamps, and each level had a whole
sign-off run with the goals. Both passed, with every figure within the record of W5
and W7.

====================  ===============  ===============
Figure                partition, W9    top, W10
====================  ===============  ===============
verdict               SIGNOFF PASS     SIGNOFF PASS
checks passed         29               30
die area              16,638 um2       174,178 um2
setup at SS           +68.2 ps         +14.1 ps
hold                  +14.8 ps (FF)    +15.9 ps (FF)
power at TT           13.92 mW         106.32 mW
IR drop, worst rail   0.22% (VSS)      1.97% (VSS)
====================  ===============  ===============

Not applicable in both: ``frozen``, ``antenna`` (the kit has no antenna rules),
``rebuilt`` and ``faults`` (none listed), and at the partition ``levels``. The IR split
on the two reports passed (VDD 2.007%, VSS 2.193% summed). Flat timing was not run
again, since neither layout changed since F2.

    SIGNOFF PASS shs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Rebuild from the frozen commit
------------------------------

``runs/frozen.sha256`` holds the checksums of the 16 files that make up the frozen
databases: both synthesized netlists, each level's routed database, DEF, netlist,
SPEF and GDS, and the partition's LEF and timing views at SS, TT and FF. Run Z1 is
``make frozen-commit FROZEN_COMMIT=38359f5``, which unpacks that commit's files into a
folder of its own and runs synthesis and both flows there. All 16 files came out
byte for byte equal, in about five minutes. ``make frozen`` does the same in the
working tree, and ``make frozen-check-bad`` shows the check failing on one changed
checksum.

A first start of W10 failed before its first check. A change to the make include
that holds the synthesis recipe had changed the synthesis signature, and a floorplan
check started at the same moment in the working tree ran synthesis of the partition
too. One run removed the other's folder. Both netlists came out unchanged, and W10 was
started again.

Utilization on the routed partition
-----------------------------------

The floorplan check holds the placed partition to 54% within five points, because
the clock tree and the repairs add about five points after placement. The routed
partition is now held within two points (``make part-check-routed``). It reads 54.0%.
Its bad input, the same DEF with the top 8% of its rows taken off the core, reads
58.7% and fails on utilization alone.

Top IR after the update (K2)
----------------------------

The top's VSS drop of 1.97% stood close to its 2% share, and the update adds wire
capacitance. K2 ran the sign-off power and IR checks alone on the first ECO database
of the top, extracted with the updated rules. The worst drop stayed at 13.79 mV
(1.970%) at the tag SRAM of bank 0 way 0, as in W10. The partitions were counted at no
power in that run (38.55 mW of macro power against 94.23 mW in W10), although the
configuration named the partition report of W9. In W10 the partitions move the worst
drop by less than 0.001 points. The grid was left as it is.

Run K3 repeated those two checks on the ECO top of run W16, once the partition's ECO
run had passed on the partition GDS that the top uses. Each partition then counted
with the 13.94 mW of its own run, and power read 106.79 mW, as in W13 and W16, with
the same drop (excerpt ``runs/excerpts/K3_top_power.txt``). The top's first W14 run,
which started before any partition report existed, likewise read 50.6 mW. So a
partition counts only where a passing run of it stands on the same GDS. The report
that K2 named, of W9, judged the frozen partition's GDS. Where K2's configuration took
the ECO partition's GDS, as the ECO top's configuration does, that GDS differs from the
frozen one in its fill names, and the report would not count: that is the likely
cause of K2's zero. K2's own configuration is not in the repository, and K2 was not run again to
confirm it.
