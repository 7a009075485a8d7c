Slack correlation of release 1.0
================================

The repair stages of both levels time the layout on estimated wires. The clock tree
stage repairs on the placement estimate, with the clock nets priced on M5, and the
global route stage repairs on the parasitics of its own global route. Sign-off and the
final timing read extracted wires instead. Run Q1 measures, endpoint by endpoint, how
far the slack that each stage saw lies from the extracted slack on the routed layouts
of release 1.0. The figures set the hold and setup margins of the next layout.

Method
------

Run Q1 is ``make slack-correlation`` (``mk/slack_correlation.mk``) with
``SLACK_BUILD`` set to the build folder of the release run and ``SLACK_OUT`` to a
scratch folder. Its inputs are the frozen final databases and SPEFs of both levels and
the partition's LEF and SS and FF timing views, which match the frozen checksums.
Nothing was written into that folder. Each level took under half a minute on four
threads.

``scripts/slack_correlation.tcl`` runs in the router. It loads a level as the stages
from the clock tree on load it, with SS and FF together, the stages' layer settings
and the repair constraints in ``func`` (``scan_en`` free, so the scan paths are timed
as well). It then times three views of the same netlist and writes the worst hold and
setup slack of every constrained endpoint at each corner to a TSV:

=============  ===============================================================
View           Parasitics
=============  ===============================================================
placement      ``estimate_parasitics -placement`` with the clock nets on M5
groute         a global route of the final database in the session, never saved,
               then ``estimate_parasitics -global_routing``
extracted      the flow's own SPEF of the level, extracted with the kit's
               ``rcx_patterns.rules``
=============  ===============================================================

The port budgets count from the register clock pin nearest the mean clock arrival, and
that pin is picked when the constraints are read. Each view therefore reads the repair
constraints where its stage reads them: the global route stage before any wire, the
clock tree stage on the placement estimate, and the final timing on the extracted
wires. Read that way, the extracted view gives the final timing reports of 1.0 to the
tenth of a picosecond (SS setup and FF hold of 59.2 and 14.7 ps in the partition, 13.9
and 16.0 ps at the top). The global route view gives the stage's own clock latency
(top sclk at SS 284.6 to 667.6 ps, against 284.9 to 667.6 in the stage's report), so
routing the final database again reproduces what the stage saw.

``scripts/slack_correlation.py`` reads the six TSVs and fails on any unparsed line, a
missing view, or an endpoint or check that one view has and another lacks. The change
of an endpoint is its extracted slack less the stage's slack, so a negative change
means that the stage was optimistic. The row ``both`` takes the larger of the two
stages' changes at each endpoint. When both stages repair to one margin M, the
extracted slack of an endpoint is at least M plus that change, provided that later
steps do not take back the earlier stage's repair. The selection ``hold < 50`` keeps
the endpoints with less than 50 ps of extracted hold slack at that corner, the ones
that hold repair touches, and ``setup < 100`` those with less than 100 ps of extracted
setup slack.

Results
-------

The tables are the output of the run's last step, ``python3
scripts/slack_correlation.py`` on the six TSVs with ``--out tables.rst``.

shs_part: 15563 endpoints, change in ps from the stage's slack to the extracted slack (negative: the stage was optimistic)

===========  ======  =====  ============  =====  =====  =====  =====  =====  =====  ====  ====
endpoints    corner  check  stage         count  min    0.1%   1%     5%     50%    95%   max
===========  ======  =====  ============  =====  =====  =====  =====  =====  =====  ====  ====
all          FF      hold   clock tree    15563  -21.4  -13.7  -8.2   -4.5   -0.2   3.7   13.5
all          FF      hold   global route  15563  -25.7  -14.2  -9.1   -5.4   0.0    4.5   17.9
all          FF      hold   both          15563  -16.6  -11.6  -6.3   -3.0   0.5    5.4   17.9
all          SS      hold   clock tree    15563  -34.2  -21.3  -14.9  -9.0   -0.4   6.4   32.0
all          SS      hold   global route  15563  -32.2  -17.9  -12.6  -8.4   -0.3   6.0   23.0
all          SS      hold   both          15563  -18.4  -14.8  -10.2  -6.2   0.6    8.1   32.0
all          FF      setup  clock tree    15563  -19.2  -12.4  -8.6   -4.6   0.6    9.0   27.2
all          FF      setup  global route  15563  -15.6  -8.6   -4.3   -1.9   1.7    11.4  31.2
all          FF      setup  both          15563  -11.6  -5.1   -2.8   -1.1   2.2    12.2  31.2
all          SS      setup  clock tree    15563  -34.7  -27.1  -18.3  -10.1  1.0    15.9  45.2
all          SS      setup  global route  15563  -29.7  -13.1  -7.5   -3.5   2.5    15.2  33.7
all          SS      setup  both          15563  -25.3  -11.8  -6.0   -2.6   3.2    18.2  45.2
hold < 50    FF      hold   clock tree    12861  -19.0  -13.4  -8.0   -4.1   -0.1   3.5   12.6
hold < 50    FF      hold   global route  12861  -25.7  -14.3  -9.6   -5.4   0.0    4.5   15.8
hold < 50    FF      hold   both          12861  -16.6  -11.9  -6.5   -2.8   0.6    5.2   15.8
hold < 50    SS      hold   clock tree    15     -14.0  -14.0  -13.8  -13.0  -7.4   -1.7  -1.6
hold < 50    SS      hold   global route  15     -21.0  -20.9  -20.2  -17.1  -10.4  -2.8  -1.7
hold < 50    SS      hold   both          15     -14.0  -14.0  -13.6  -12.0  -7.4   -1.7  -1.6
hold < 50    FF      setup  clock tree    12861  -19.2  -12.3  -7.6   -4.2   0.4    5.7   22.5
hold < 50    FF      setup  global route  12861  -13.1  -8.5   -4.4   -1.9   1.4    9.6   31.2
hold < 50    FF      setup  both          12861  -7.5   -4.6   -2.8   -1.1   1.8    10.2  31.2
hold < 50    SS      setup  clock tree    15     1.0    1.0    1.2    1.8    10.0   18.4  20.2
hold < 50    SS      setup  global route  15     1.8    1.8    2.3    4.5    15.5   26.5  31.5
hold < 50    SS      setup  both          15     1.8    1.8    2.3    4.5    15.5   26.5  31.5
setup < 100  FF      setup  clock tree    0      --     --     --     --     --     --    --
setup < 100  FF      setup  global route  0      --     --     --     --     --     --    --
setup < 100  FF      setup  both          0      --     --     --     --     --     --    --
setup < 100  SS      setup  clock tree    132    -10.6  -10.5  -9.9   1.2    15.8   29.4  32.5
setup < 100  SS      setup  global route  132    4.0    4.0    4.2    4.8    18.7   23.7  28.1
setup < 100  SS      setup  both          132    4.0    4.0    4.2    4.8    19.5   29.4  32.5
===========  ======  =====  ============  =====  =====  =====  =====  =====  =====  ====  ====

shs_part: worst slack in ps of each view

=========  =======  ========  =======  ========
view       SS hold  SS setup  FF hold  FF setup
=========  =======  ========  =======  ========
placement  47.7     47.4      18.3     308.7
groute     49.3     41.9      20.0     300.5
extracted  43.6     59.2      14.7     310.0
=========  =======  ========  =======  ========

shs_top: 20677 endpoints, change in ps from the stage's slack to the extracted slack (negative: the stage was optimistic)

===========  ======  =====  ============  =====  ======  ======  =====  =====  =====  ====  =====
endpoints    corner  check  stage         count  min     0.1%    1%     5%     50%    95%   max
===========  ======  =====  ============  =====  ======  ======  =====  =====  =====  ====  =====
all          FF      hold   clock tree    20670  -76.3   -66.7   -53.6  -28.4  0.3    30.0  104.9
all          FF      hold   global route  20670  -152.2  -102.3  -71.9  -49.0  -0.9   30.8  99.1
all          FF      hold   both          20670  -67.1   -51.9   -37.5  -17.6  2.4    41.9  104.9
all          SS      hold   clock tree    20670  -102.5  -90.3   -74.2  -37.1  0.6    41.8  137.9
all          SS      hold   global route  20670  -168.9  -118.7  -85.9  -61.8  -1.9   33.9  107.9
all          SS      hold   both          20670  -87.2   -71.1   -51.6  -21.7  3.3    54.3  137.9
all          FF      setup  clock tree    20677  -133.0  -89.8   -56.2  -30.9  1.1    38.7  99.5
all          FF      setup  global route  20677  -91.1   -67.3   -45.7  -16.5  6.3    64.8  198.7
all          FF      setup  both          20677  -85.7   -43.2   -16.0  -1.3   17.1   67.7  198.7
all          SS      setup  clock tree    20677  -157.8  -110.1  -73.9  -43.7  1.2    52.2  128.5
all          SS      setup  global route  20677  -92.7   -63.2   -51.3  -13.0  11.0   79.5  213.1
all          SS      setup  both          20677  -85.1   -44.9   -16.3  -1.6   21.8   85.9  213.1
hold < 50    FF      hold   clock tree    8698   -32.7   -19.3   -12.8  -5.6   0.6    12.4  27.1
hold < 50    FF      hold   global route  8698   -53.7   -50.1   -45.5  -28.3  -0.2   4.9   20.4
hold < 50    FF      hold   both          8698   -31.0   -12.2   -5.5   -2.0   1.2    12.5  27.1
hold < 50    SS      hold   clock tree    2      -13.7   -13.7   -13.7  -13.4  -10.0  -6.6  -6.2
hold < 50    SS      hold   global route  2      -14.0   -14.0   -13.9  -13.6  -9.4   -5.2  -4.8
hold < 50    SS      hold   both          2      -13.7   -13.7   -13.7  -13.3  -9.3   -5.2  -4.8
hold < 50    FF      setup  clock tree    8698   -17.8   -15.4   -12.2  -3.8   0.4    17.0  53.8
hold < 50    FF      setup  global route  8698   -11.4   -9.3    -5.3   -2.3   1.6    50.7  75.7
hold < 50    FF      setup  both          8698   -11.0   -7.1    -2.6   -1.0   1.9    50.7  75.7
hold < 50    SS      setup  clock tree    2      9.2     9.2     9.3    9.6    12.9   16.2  16.6
hold < 50    SS      setup  global route  2      8.4     8.4     8.6    9.2    16.4   23.6  24.4
hold < 50    SS      setup  both          2      9.2     9.2     9.4    10.0   16.8   23.6  24.4
setup < 100  FF      setup  clock tree    0      --      --      --     --     --     --    --
setup < 100  FF      setup  global route  0      --      --      --     --     --     --    --
setup < 100  FF      setup  both          0      --      --      --     --     --     --    --
setup < 100  SS      setup  clock tree    377    -33.7   -29.0   -19.3  -14.3  14.1   59.6  81.7
setup < 100  SS      setup  global route  377    -41.1   -34.9   -10.8  -4.4   15.9   69.6  81.4
setup < 100  SS      setup  both          377    -7.2    -7.1    -6.7   -1.7   28.4   70.3  81.7
===========  ======  =====  ============  =====  ======  ======  =====  =====  =====  ====  =====

shs_top: worst slack in ps of each view

=========  =======  ========  =======  ========
view       SS hold  SS setup  FF hold  FF setup
=========  =======  ========  =======  ========
placement  45.8     -43.8     12.6     172.9
groute     53.5     -18.2     16.6     211.4
extracted  44.7     13.9      16.0     218.8
=========  =======  ========  =======  ========

In the partition the two stages err about equally on hold at FF. On the endpoints that
hold repair touches, the placement estimate was optimistic by up to 19.0 ps and the
global route by up to 25.7 ps. Only 7 of the 12,861 endpoints lay beyond 20 ps in the
global route view, and none in the placement view. Errors of the two views fall on
different endpoints, so together they were never worse than 16.6 ps, and the 20 ps
that both stages repaired to left every endpoint at least 3.4 ps above the uncertainty
by that bound (14.7 ps measured).

At the top the global route view is optimistic on hold by far more: 28.3 ps at the 5%
point and 53.7 ps at worst. Of the 8,698 near-critical endpoints, 851 lay beyond 20 ps
(532 in ``u_raw``, the rest mostly in ``u_collector``, ``u_dispatch`` and ``u_meta``)
and 674 beyond 25 ps. The cause is the global route's estimate of some upper sclk
trunks. For example the net ``clknet_6_1_0_sclk`` (166 um between its two loads) has
guides on every layer from M2 to M7 and 39.3 fF of wire in that view, against 26.6 fF
extracted. The buffer ``clkbuf_7_2_0_sclk`` behind it takes 60.2 ps at FF instead of
25.1, and every path launched below it gains hold slack that the real wires do not
give. The path from ``u_meta.gen_query[1].u_tile.q[8]`` to the scan input of
``u_collector.gen_fifo[0].u_fifo.gen_entry[1].u_entry.q[2]`` has 103.0 ps of FF hold
slack in that view and 49.3 ps extracted. The placement view, whose clock nets are
priced on M5, errs less (32.7 ps at worst, 19.3 at the 0.1% point), and mostly on
other endpoints, so the clock tree stage's repair covers the ones that the global
route misjudges. Together the two stages were at worst 31.0 ps optimistic, and 12.2 ps
at the 0.1% point.

The port budgets depend on when the constraints are read. In a first run of the
script that read the repair constraints once, before any wire, for all three views, the
extracted slack of the port paths (about 1,350 endpoints of the partition) differed
from the slack with the constraints read on the extracted wires by up to 28 ps in the
partition and 43 ps at the top, in both directions. The stages themselves do not carry
this error into their repair: both read the constraints again in their slack table,
after the estimate and before the repair, and the script's views now do the same.

Setup errs less where it matters. At SS in the partition, the 132 endpoints with less
than 100 ps of extracted setup slack were at most 10.6 ps worse than the placement
estimate and always better than the global route view. At the top the 377 such
endpoints were up to 33.7 ps (placement) and 41.1 ps (global route) worse than the
stage saw, but only 7.2 ps worse than the better of the two.

Proposed margins
----------------

The constraints already hold 8 ps of hold uncertainty and 30 ps of setup uncertainty,
and every margin below is counted beyond them, as the stages count theirs. Hold is
judged at FF on the endpoints with less than 50 ps of extracted hold slack. SS hold
has only 15 (partition) and 2 (top) such endpoints, with 43.6 ps and 44.7 ps of
extracted slack at worst.

========  ============  ============  ============  =============  ==============
Level     Stage         Hold in 1.0   Hold next     Setup in 1.0   Setup next
========  ============  ============  ============  =============  ==============
shs_part  clock tree    20            20            30             30
shs_part  global route  20            26            30             30
shs_top   clock tree    25            25            20             20
shs_top   global route  25            25            20             20
========  ============  ============  ============  =============  ==============

The partition has no routed repair, so each stage takes the worst case of its own
view. The clock tree stage needs 19.0 ps and keeps 20. The global route stage needs
25.7 ps, so we propose 26. That alone covers every near-critical endpoint, where 1.0
relied on the clock tree stage's repair for the 7 endpoints beyond 20 ps. It costs
repair on about 2,960 endpoints whose global route hold slack lay between 20 and 26 ps
in 1.0 (counted from the run's TSVs). If the partition gets a routed repair on
extracted wires like the top's, 20 ps at both stages is enough, and that stage takes
the few endpoints beyond it. Setup keeps 30 ps at both stages. Only the clock tree
stage's estimate is optimistic on near-critical setup endpoints, by 10.6 ps at worst,
and the later global route stage is pessimistic on all of them, so the plan's
allowance for the late kit update reaches the extracted wires whole.

The top has the routed ECO stage, which repairs hold and setup to 10 ps on extracted
wires, so its stages can leave a small tail to it. The clock tree stage keeps 25 ps,
which covers the placement view beyond its 0.1% point (19.3 ps) and leaves 4 endpoints
beyond it. We keep the global route stage at 25 ps as well, although that leaves 674
endpoints (7.7%) of its own view beyond it. Raising it to cover even the 1% point
would take 46 ps and add delay to nearly all of the 8,698 near-critical endpoints for
errors on a few hundred, which the clock tree stage covers already. With both stages
at 25 ps the two-stage bound leaves 6 near-critical endpoints under the ECO's 10 ps
and 1 under zero (counted from the run's TSVs), which is a small job for the ECO.
Setup keeps 20 ps at both stages, since the two-stage bound of 7.2 ps leaves every
near-critical endpoint above the ECO's 10 ps target.

One change to the flow would make the global route view worth more than a bigger
margin: find why the global route gives some sclk trunks (such as
``clknet_6_1_0_sclk``) half as much wire again as the extraction. It was not tried.

Release 1.1 did not take these proposals. It repairs hold on the routed, extracted
database of both levels, so its earlier stages repair only the paths that miss by over
10 ps; the reasons and the results are in the release record of 1.1.

Not run
-------

The sign-off command's own extraction and its per-endpoint figures were not read. The
extracted view is the flow's extraction with the kit's ``rcx_patterns.rules``, the
rules that the sign-off extraction also uses. Only ``func`` was timed. The ``shift``
mode, in which the top's stages also repair hold, the TT corner and flat timing of the
top with its partitions as netlists were not measured. The views time the final
netlist, not the netlists that the stages repaired, so the two-stage bound assumes
that the later stages did not undo the earlier repair. The consistency check of the
per-endpoint collection (the worst endpoint must equal the corner's worst slack) and
the annotation check were each seen to fail once, on a copy of the script that dropped
the worst path and on a partition SPEF cut after 2,000 nets. ``make
slack-correlation-bad`` runs the summary on ``tests/cases/slack_correlation_bad.tsv``,
which must fail on its unparsed line and its missing endpoints, and
``tests/test_slack_correlation.py`` holds the summary's unit tests.