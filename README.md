# Bracciano-SHS: compressed-depth shadow sampler

Bracciano-SHS is the shadow sampler of a GPU texture processor. It answers
percentage-closer filtering lookups on a depth surface that the depth unit stores
compressed: each request is a 2x2 quad, and each pixel's four taps are evaluated
from the tile's depth planes (or read raw), compared against the pixel's reference
with one of eight functions and weighted bilinearly into a 16-bit result. The block
is one top, `shs_top`, with four identical hardened partitions, `shs_part`, on ASAP7
at 1.0 GHz. The top holds the quad dispatcher, a two-bank two-way metadata cache in
eight SRAMs, the L2 miss port, the L1 raw-depth port, the result collector and the
AHB-Lite registers. Each partition holds a metadata L0, plane evaluation, raw
staging in two SRAMs, 16 compare lanes and the PCF weighting.

![Routed top: P0 above the band, P1 to P3 below it, the eight metadata SRAMs under the notch](doc/images/shs_top_routed.png)

The picture is the routed top (layout of commit c4a4c70), with the partitions as
abstracts and the L1 tag array's notch in the northeast. The routed partition is in
`doc/images/shs_part_routed.png`.

## Status

Both levels are built at full size from RTL to GDS and have passed whole sign-off
runs: `shs_part` in run W5 and `shs_top` in run W7 (layout of commit c4a4c70), each
SIGNOFF PASS, with their figures recorded in `runs/signoff.csv`. The project's own
checks pass on the same layouts: flat timing across the hierarchy in both modes, the
IR split, the scan shift simulations of both levels, the four-state reset check, the
floorplan checks and the final cell reports. `make signoff` in a fresh clone of
commit 0ce3348 rebuilt both levels to GDS and passed all ten steps in 60 minutes
(run W8), with the same layouts. The RTL is frozen at commit 0610e84
(see the plan's section RTL freeze).

What is still open:

* The band overflow of the design review's row R2: 160 tracks at global route of the
  final layout (best 33, placed, run T10), with detailed routing clean. It stands in
  `signoff/pending` as `band_overflow`.
* The top keeps +14.1 ps of setup at SS, under the 30 ps that the plan wanted at
  freeze for the kit update.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, L0 hits, compressed tiles | at least 980 quads per 1,000 cycles | 1000 | bench `workload`, W5 and W7 |
| Hit latency | at most 14 cycles | 13 | bench `latency`, W5 and W7 |
| Added latency, L0 miss that hits the metadata cache | at most 8 cycles | 6 | bench `latency`, W5 and W7 |
| Partition cells (estimate) | 25,000 | 28,477 synthesized, `L0_ENTRIES` = 2 | run S1, W5 |
| Top cells of its own (estimate) | 16,000 | 18,736 synthesized | W7 |
| Setup at SS with 5% OCV | no negative slack | partition +68.2 ps; top +14.1 ps | W5, W7 |
| Hold at SS and FF | no negative slack | partition +14.8 ps (FF); top +15.9 ps (FF) | W5, W7 |
| Flat timing across the hierarchy | no negative slack | func: setup +19.0 ps SS, hold +13.1 ps FF; shift: hold +13.1 ps FF | run F2 |
| Port-register spread | 30 ps | partition 8.3 ps; top 18.8 ps | W5, W7 |
| Partition utilization | 54% | 53.0% | W2, layout unchanged since |
| Channels between partitions | at most 12 um | 10.07 um | top floorplan check |
| Band overflow at global route (design review R2) | none | 160 tracks; detailed route clean | run T15 (open) |
| SLVT share per level | at most 35% | 2.4% partition; 10.3% top | final cell reports |
| Cells the kit update would ban | under 3% at freeze | 0 at both levels | final cell reports |
| Scan chains | 8 per partition, 12 at the top, within 10% | 8 of 927 or 928 flops; 12 of 614 or 615; both shift as listed | floorplan checks, scan shift simulations |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.22% partition; 1.97% top; 2.19% summed; estimates | W5, W7, `make ir-split` |
| Power at TT on the workload | -- | partition 13.9 mW; top 106.3 mW with its partitions; estimates | W5, W7 |
| Mutants (sign-off command) | 85% of 30, 70% of 20 | partition 29 of 30, 18 of 20; top 28 of 30, 19 of 20 | W5, W7 |

Power and IR figures rest on the SRAMs' estimated power and typical-only model, so
they are estimates. The lock gives each level a planned size (`cells`) of twice the
estimate (50,000 and 32,000); the size check is held to those numbers, and the
estimates are compared here.

Runs and their records are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in chains side by side: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels; synthesis of both levels; the
partition's flow through detailed placement with its floorplan check; an
equivalence proof of the placed, scan-stitched partition netlist against the RTL;
the sign-off command's early constraint checks at both levels; the reference model's
unit tests; and the project's own checks (cell report, IR split, four-state reset
check, scan shift simulation), each also run on a bad input that must fail.
Coverage of 90% of lines and branches is part of the coverage step.

Other targets: `make synth`, `make part-final`, `make top-final`, `make bench`,
`make early`, `make equivalence`, `make flat-timing` (the top with its four partitions as
netlists in the timer), `make ir-split`, `make check-scan-top`,
`make final-cell-reports`, and `make signoff`, which rebuilds every level to GDS,
runs the whole sign-off of each and then every own check, each step with its own
log under `build/steps` (outside CI).

The build folder `build/` may be a link to a large disk. Every result rebuilds from
the committed files; a stage reruns only when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which judges every
level (only SIGNOFF PASS is signed off), and the synthesis, layout, simulation and
equivalence programs named in [tools/README.rst](tools/README.rst), with their
versions and the step each one runs. It also uses OpenROAD for pictures, KLayout,
Verilator, GNU make and Python 3 with the ASAP7 platform of OpenROAD-flow-scripts.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `part/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the top-level testbench and its L1 and L2 models; `tb/models/` holds simulation models of the SRAMs and the clock gate |
| `model/` | the bit-exact Python reference model |
| `tests/` | the case generator, generated cases in `tests/cases/`, the model's unit tests and the own checks' benches |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts and settings of each level |
| `tools/` | everything that names the flow's programs |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `scripts/` | own checks: floorplan, cell report, flat timing, IR split |
| `doc/` | specification, interface, plan, integration notes, design review |
| `runs/` | the table of runs and their records |
