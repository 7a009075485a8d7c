# Bracciano-SHS: compressed-depth shadow sampler

Bracciano-SHS is the shadow sampler of a GPU texture processor. It answers
percentage-closer filtering lookups on a depth surface that the depth unit stores
compressed: each request is a 2x2 quad, and each pixel's four taps are evaluated
from the tile's depth planes (or read raw), compared against the pixel's reference
with one of eight functions and weighted bilinearly into a 16-bit result. The block
is one top, `shs_top`, with four identical hardened partitions, `shs_part`, on ASAP7
at 1.0 GHz, and from release 1.3 also as a 1.1 GHz grade. The top holds the quad
dispatcher, a two-bank two-way metadata cache in eight SRAMs, the L2 miss port, the L1 raw-depth port, the result collector and the
AHB-Lite registers. Each partition holds a metadata L0, plane evaluation, raw
staging in two SRAMs, 16 compare lanes and the PCF weighting.

![Routed top of release 1.4 at 1.0 GHz: P0 above the band, P1 to P3 below it, the eight metadata SRAMs under the notch](doc/images/shs_top_r14.png)

The picture is the routed top of release 1.4 at 1.0 GHz (run H8), with the partitions
as abstracts and the L1 tag array's notch in the northeast. The routed top of the same
release at 1.1 GHz is in `doc/images/shs_top_r14_1100.png`, the routed partition of 1.1
in `doc/images/shs_part_r11_routed.png`, and the routed top of release 1.0 after its
ECO in `doc/images/shs_top_eco_routed.png`.

## Status

### Release 1.4: the descriptor taken at acceptance

Release 1.4 mends the dispatcher at both grades. Up to release 1.3 a quad that waited in
the west port register for a dispatch credit took a descriptor written after it had
been accepted; from 1.4 the top copies a quad's descriptor when it accepts the quad
(plan, section Release 1.4; design review rows D1 to D3). The same release restores
the miss port's free-entry assertion. Both are patches on the copy of the frozen RTL
after revision 2's (`eco/r14/`, copy `build/rtl_r14`). The partitions do not change:
the 1.0 GHz part keeps release 1.2's ECO partition (`shs_part_r12_eco`) and the 1.1 GHz
grade release 1.3's (`shs_part_1100`). The top is laid out again at each grade with
its grade's earlier settings, spare pool, outline, pin order and pin layers (`make
r14-layout`, builds `build/shs_top_r14` and `build/shs_top_r14_1100`; configurations
`shs_top_r14` and `shs_top_r14_1100`, with the locked limits of their grade). The
record is `runs/release14.rst`.

Status at the time of writing (design, bench and flow files of commit 175ad8a; the
later commits change only the CI chain, the calls of three simulation checks and the
records; runs named):

* **Both tops signed off** with `--record`: `shs_top_r14` in W53 and
  `shs_top_r14_1100` in W54, each SIGNOFF PASS with 29 checks, among them `frozen`
  against the 1.2 base (ports, pins, pin order, outline), `equiv`, `rtl` against the
  patched copy, the bench and gate simulation with the new run, `drc`, `lvs`, `power`
  and `ir`. They ran in a clone of commit 0786f34 that shared the working tree's build
  folder, so that bench edits in the working tree could not reach them; the bench then
  gained the steps of row D3 (commit 755ee97).
* **Release run.** In a fresh clone of commit 175ad8a with an empty HOME, `make
  signoff SIGNOFF_RUN_FLAGS=--release` (run W55, 142 minutes) ended `signoff: 37
  steps, 0 failed`: the release runs of `shs_part_r12_eco`, `shs_part_1100`,
  `shs_top_r14` and `shs_top_r14_1100` are all SIGNOFF PASS, with the figures of W51
  to W54, every own check passed, the IR splits among them, and the rebuilt layouts
  equal the working tree's byte for byte (30 files compared).
* **Partitions:** `shs_part_r12_eco` (W51) and `shs_part_1100` (W52) ran again whole,
  SIGNOFF PASS, with the figures of their earlier runs (14.595 and 15.331 mW).
* **The fault and its test.** The bench's run `descriptor_wait` (after `meet` in both
  designs of the release) stalls the south port until the last accepted quad waits at
  the west port, rewrites its surface's `META_BASE` and holds every quad to the port
  rule by time. Revision 2's RTL fails it on exactly the four waiting quads (returned
  0xFFFF, expected 0; run B3, `make r14-descriptor-bad`), and the release's RTL passes
  (B4, and the bench of W53 and W54). The same run clears `CONTROL.enable` while a quad
  waits (row D3).
* **The assertion** is live in every RTL run of the release, under the bench's
  hold-off, and fires on its bad input (two miss entries never free, `make
  r14-assertion-bad`). No run of the release fires it.
* **Own checks** pass on both tops: flat timing with the four partitions in both
  modes (`make r14-flat-timing`, `make r14-1100-flat-timing`), the IR split per rail
  (`make r14-ir-split`, `make r14-1100-ir-split`), scan shift through the twelve
  chains, the four-state check on the patched copy, the pin order, the cell reports
  and classes, and the hand-off views (`make handoff-r14`, `make handoff-r14-1100`).
* **Thin setup margin at 1.1 GHz.** W54 reads +1.6 ps at SS, from `l2_fill_valid` to
  the miss port's tail register, through hold cells that the routed hold repair put on
  the input (release 1.3's top read +17.7 ps). It passes and was left as it is.
* **Superseded tops.** The top of release 1.2's ECO and the top of release 1.3 keep
  the fault; they are not made again. Release 1.2's metal-only ECO of the top
  (`eco/r12/`, `make eco12-layout`), which release 1.4 no longer needs, stays in the
  tree outside `make signoff` and CI. It last ran whole in W50, `make signoff-1.2` on
  the design, bench and flow files of commit 30d4d5a.

| Figure | Limit or target | 1.0 GHz: 1.2 ECO top (W33) | 1.0 GHz: 1.4 top (W53) | 1.1 GHz: 1.3 top (W44) | 1.1 GHz: 1.4 top (W54) |
|---|---|---|---|---|---|
| Clock period of `sclk` | -- | 1,000 ps | 1,000 ps | 909 ps | 909 ps |
| Setup at SS with 5% OCV, top | no negative slack | +38.0 ps | +27.4 ps | +17.7 ps | +1.6 ps |
| Hold at SS and FF, top | no negative slack | +11.2 ps | +12.9 ps | +11.0 ps | +9.7 ps |
| Flat timing, `func` (setup SS / hold FF) | no negative slack | +24.1 / +8.2 ps | +18.6 / +8.2 ps | +21.1 / +10.7 ps | +3.3 / +6.3 ps |
| Power at TT on the workload, top with partitions | -- | 108.44 mW | 108.25 mW | 115.46 mW | 114.97 mW |
| Static IR drop on VDD / VSS, top | 2% (1.0 GHz), 2.25% (1.1 GHz) | 1.90% / -- | 1.896 / 1.599% | 2.030 / 1.712% | 2.029 / 1.711% |
| Static IR drop, sum with the partition, VDD / VSS | 3% | 2.11% / -- | 2.106 / 1.885% | 2.502 / 2.193% | 2.501 / 2.192% |
| Synthesized cells, top | -- | 18,694 | 18,626 | 18,788 | 18,883 |
| Standard cells, routed top | -- | 40,651 | 37,556 | 36,855 | 38,416 |
| Hold cells, top | -- | 4,745 | 4,781 | 4,429 | 4,503 |
| Cell area, top | -- | 5,854.5 um2 | 5,586.7 um2 | 5,610.3 um2 | 5,721.8 um2 |
| SLVT share, top | at most 35% | 6.2% | 8.5% | 16.2% | 12.0% |
| Largest port register offset from the mean on `sclk` (sign-off) | 5% of the period | -- | 17.3 ps | -- | 12.1 ps |
| Mutants caught, top (all; control) | 85% of 30; 70% of 20 | 28/30; 19/20 | 28/30; 19/20 | 28/30; 19/20 | 28/30; 19/20 |
| Hit / miss latency, throughput | 14 / 8 cycles, 980 quads | 13 / 6, 1,000 | 13 / 6, 1,000 | 13 / 6, 1,000 | 13 / 6, 1,000 |
| Outline, top box | no growth | 169,289 um2 | the same (frozen check) | the same | the same (frozen check) |
| Scan chains, top | 12, within 10% | 614 or 615 | 614 or 615 | 614 or 615 | 614 or 615 |
| Descriptor written while a quad waits (run `descriptor_wait`) | old value | new value (fault) | old value | new value (fault) | old value |

The partitions' runs of this release, W51 (`shs_part_r12_eco`) and W52
(`shs_part_1100`), are SIGNOFF PASS with the figures of W31 and W43. The figures of
the 1.2 ECO and 1.3 tops are those of their own runs.

What is open in 1.4:

* The setup margin of the 1.1 GHz top is +1.6 ps (W54), on an input path of the
  notch's L2 port that the routed hold repair lengthened.
* The bench's `descriptor_wait` covers one wait length, one surface and one partition
  for the enable steps, and its south-port stall is a fixed 250 cycles; the run fails
  loudly if the fill depth ever changes enough to break its timing.
* The band overflow of row R2 (76 and 106 tracks at global route, detailed routing
  clean), the top's sampled DRC windows (343 of 1,715 in each run), the typical-only
  SRAM views and the three surviving top mutants stay as before.
* The GDS stream rules still rerun by date (row G13), and `runs/layouts.sha256` does
  not yet hold the two new tops.

### Release 1.3: the 1.1 GHz grade

Release 1.3 is a faster grade of both levels: `sclk` at 1.1 GHz (909 ps) in `func` at
SS, with revision 2's function, and `hclk`, `shift`, uncertainty and OCV as before
(plan, section Release 1.3). It drops in for the 1.0 GHz part: both levels keep the 1.2
base's outline, pin order, pin layers and channels, which the sign-off command's frozen
check holds to the 1.2 base. It is a new layout of both levels (`make r13-layout`,
builds `build/shs_part_1100` and `build/shs_top_1100`; configurations
`shs_part_1100` and `shs_top_1100`, with the grade's locked limits). The frozen RTL in
`rtl/` is back at its freeze text, and revision 2 is the patch
`eco/r2/revision2.patch`, which make applies to a copy (`build/rtl_r2`, and
`build/rtl_1100` for the grade); all four synthesized netlists of both revisions kept
their bytes (`make netlist-check`). The record is `runs/release13.rst`.

![Routed top of the 1.1 GHz grade](doc/images/shs_top_1100.png)

Status at the time of writing (layouts of commit 872ebeb, design, bench and flow files
of commit 30d4d5a, runs named):

* **Both levels signed off.** In a fresh clone of commit 30d4d5a with an empty HOME,
  `make signoff SIGNOFF_RUN_FLAGS=--release` (run W46, 97 minutes; now `make
  signoff-1.3`) ended `signoff: 24
  steps, 0 failed`: the release runs of `shs_part_1100` (29 checks) and `shs_top_1100`
  (30 checks) are both SIGNOFF PASS, every own check passed, the IR split among them,
  and the 1.2 base and the grade were rebuilt byte for byte (28 files compared with
  the working tree).
* **The grade's bench.** The bench now takes the `hclk` period on its own
  (`+hclk_period_ns`, row G10): every run of the grade has `sclk` at 909 ps and
  `hclk` at 2.006 ns, and without the setting the bench runs as before. It also
  applies 909 ps as 909 and not 910 ps (row G12). The diff and its reason are in the
  release record.
* **Power and IR drop.** With that bench the top's `power` and `ir` are judged (W44,
  `--record`): 115.5 mW at TT, and 2.030% on VDD and 1.712% on VSS of the grade's
  2.25%. The IR split of W43 and W44 passes on both rails (table below). The partition
  ran again whole (W43, SIGNOFF PASS), since the bench moved its power by 0.02%.
* **Partition** `shs_part_1100`: `frozen` against the 1.2 base (ports, pins, pin
  order, outline), `equiv`, `rtl`, the bench and gate simulation with revision 2's
  cases, `drc`, `lvs`, `ir` within 0.75% and `power` pass (W37, W43, W46).
* **Own checks** pass on the grade: flat timing of the top with its four partitions in
  both modes, the equivalence proof of the routed partition against the grade's RTL,
  scan shift at both levels, the cell reports and classes, the floorplan checks and
  routed utilization, the pin order, the hand-off views (`make handoff-r13`) and the
  IR split (`make r13-ir-split`).
* **ECO reserve:** the grade keeps release 1.2's spare pool and 140 ps of setup at the
  compare register and the inexact flags, sized by the trials J1 to J3
  (`make r13-trial`): with it, revision 2 made by release 1.2's metal-only ECO on the
  grade's layout of revision 1 meets setup at SS with +36.5 ps.
* **Hold margin.** The partition repairs hold to 18 ps for the staging SRAMs' write
  data at FF; against release 1.2's 12 ps that costs 363 hold cells and about 1.2 uW
  (`make r13-hold-whatif`, run H7, on the existing layout).
* **No RTL change and no useful skew** were needed: the latencies stay at 13 and 6
  cycles, and the flat reports show no partition edge register short on one side.
* **Older releases** pass as before on the changed bench, each run whole in the working
  tree on the design, bench and flow files of 30d4d5a: `make signoff-1.2` (W50, 36
  steps, 0 failed), `make signoff-1.1` (W47, 19 steps, 0 failed) and `make
  signoff-1.0` (W48, 37 steps, 0 failed). All ten of their whole runs are SIGNOFF PASS
  with every recorded figure equal to `runs/signoff.csv`. Two earlier 1.2 runs (W45,
  W49) each lost one top run to the machine's memory and were run again; the release
  record gives them.
* **Layout checksums.** `runs/layouts.sha256` holds the 60 layout files of 1.0's ECO,
  1.1, 1.2 and 1.3 (`make layout-sums-check`, with its bad input). The GDS stream
  rules still rerun by date (row G13, open).

| Figure | Limit or target | 1.2 base (W28, W30) | 1.3 grade (W43, W44; W46) |
|---|---|---|---|
| Clock period of `sclk` | -- | 1,000 ps | 909 ps |
| Standard cells, partition / top | -- | 33,545 / 40,651 | 34,227 / 36,855 (H4, H6) |
| Hold cells, partition / top | -- | 1,219 / 4,745 | 1,492 / 4,429 |
| SLVT share, partition / top | at most 35% | 4.2% / 6.2% | 4.2% / 16.2% |
| Banned cells of the update | none | 0 | 0 |
| Cell area, partition / top | -- | 5,379.8 / 5,854.5 um2 | 5,440.3 / 5,610.3 um2 |
| Power at TT on the workload, partition / top with partitions | -- | 14.59 / 108.4 mW | 15.33 / 115.5 mW (W43, W44; `sclk` 909 ps, `hclk` 2.006 ns) |
| Leakage at TT of the standard cells, partition / top's own | -- | 0.285 / 1.088 mW | 0.284 / 1.131 mW |
| Setup at SS with 5% OCV, partition / top | no negative slack | +53.6 / +38.0 ps | +43.0 / +17.7 ps (W43, W44) |
| Hold at SS and FF, partition / top | no negative slack | +8.1 / +11.2 ps | +16.3 / +11.0 ps |
| Flat timing, `func` (setup SS / hold FF) | no negative slack | +40.4 / +7.8 ps | +21.1 / +10.7 ps (`make r13-flat-timing`) |
| Port-register spread, partition / top | 5% of the period | 11.1 / 16.0 ps (at most 50) | 11.6 / 18.3 ps (at most 45.45) |
| Static IR drop on VDD / VSS, partition | 1% (1.2), 0.75% (1.3) | 0.21 / 0.29% | 0.473 / 0.481% (W43) |
| Static IR drop on VDD / VSS, top | 2% (1.2), 2.25% (1.3) | 1.90 / 1.60% | 2.030 / 1.712% (W44) |
| Static IR drop, sum on VDD / VSS | 3% | 2.11 / 1.88% | 2.502 / 2.193% (`make r13-ir-split`, W43 + W44; W46) |
| Partition utilization, routed | 54% within two points | 55.3% | 55.7% |
| Outline, partition die / top box | no growth | 15,985 / 169,289 um2 | the same (frozen check against the 1.2 base) |
| Scan chains | 8 and 12, within 10% | 927 or 928; 614 or 615 | 927 or 928; 614 or 615, shifted on the grade's netlists |
| Hit / miss latency, throughput | 14 / 8 cycles, 980 quads | 13 / 6, 1,000 | 13 / 6, 1,000 |
| Equivalence of the routed partition (own proof) | -- | with revision 1 | with the grade's RTL: EQUIVALENT |

The power of each level adds the SRAMs' fixed estimates (3 mW a 64x256, 1 mW a 64x28)
to the cells' (`make r13-power`); the top's power counts each partition with its own
run. All figures of the 1.3 column come from W43 and W44 and the own checks on the
layouts H4 and H6 of commit 872ebeb, except where a run is named; W46 repeated the
sign-off figures as release runs in a fresh clone.

What is open in 1.3:

* The top still has the dispatcher fault that release 1.4 mends: a quad that waits in
  the west port register for a dispatch credit takes a descriptor written after it was
  accepted, so it can be filtered against the new surface. This release is not made
  again with the mend.
* The top's ECO of revision 2 was not tried on the grade (the trials are of the
  partition); the top keeps no reserve.
* The GDS stream rules of both levels rerun by date, not by content (row G13); the
  layout checksums catch a changed byte, and the re-streamed GDS files of 1.0's ECO
  and 1.1 were judged by sign-off only, their earlier bytes not having been kept.
  `make layout-sums-check` is not a step of `make signoff`, whose clone builds only
  the 1.2 base and the grade.
* The partition's IR drop rose to 0.47% (0.21% in the 1.2 base) of its 0.75%, and its
  utilization of 55.7% lies near the top of 54% within two points.
* The band overflow of row R2, the top's sampled DRC windows, the typical-only SRAM
  views and the three surviving top mutants stay as in 1.2.

### Release 1.2

Release 1.2 adds a pool of spare cells to both levels and then makes revision 2 of the
specification with it by a metal-only ECO (plan, section Release 1.2). Revision 2
makes a D32F NaN reference compare unordered and reads ID 0x53485302. Its RTL now
comes from the patched copy: make applies `eco/r2/revision2.patch` to a copy of the
frozen RTL in `build/rtl_r2`, which the design descriptions `designs/shs_part_r2.json`
and `designs/shs_top_r2.json` read. The macro `SHS_REVISION_2` in those descriptions
chooses only the bench's expectations (the `ID` value and revision 2's cases). Revision
1 still synthesizes to the same netlists byte for byte (`make netlist-check`). The base layouts (`shs_part_r12`, `shs_top_r12`, `make r12-layout`) are
release 1.1's layouts of the revision-1 netlists with 56 and 34 clusters of 22 spare
cells. The ECO (`shs_part_r12_eco`, `shs_top_r12_eco`, `make eco12-layout`) maps
revision 2's patch, synthesized onto the spare mix, onto free spares and routes only
the changed nets, with every other net held as special wiring. No cell is added,
moved or resized. The records are `runs/release12.rst` and `runs/revision2.rst`.

![Routed partition of release 1.2 after its ECO: the spares taken and the nets routed](doc/images/shs_part_r12_eco.png)

Status at the time of writing (layouts of commit 772bc93, the ECO top's GDS of
9fde14b, rebuilt byte for byte from commit 4345e1e in W35; runs named): all four
configurations pass their whole sign-off runs with `--record`: `shs_part_r12` in W28, `shs_top_r12` in W30, `shs_part_r12_eco` in W31
and `shs_top_r12_eco` in W33, each SIGNOFF PASS. W31 and W33 hold each ECO level to
its base with `base_layers`, `clock_tree`, `ports`, `pins`, `pin_order` and `outline`
(no cell added, removed, resized or moved; 390 nets rerouted in the partition), prove
it against the resynthesized revision-2 netlist (`equiv`) and revision 2's RTL
(`rtl`), and run revision 2's bench at gate level. The top's first ECO run, W32,
failed `drc` and `lvs` alone: the top's stream script moved the mirrored P0 a second
time where the reader had found the partition's LEF, one partition height too high.
Commit 9fde14b places each block by its DEF place, and W33 passed on the new GDS. The
own checks pass on the bases and the ECO: flat timing of both tops, the IR split of
the bases and of the ECO, the port-register arrivals of the ECO partition against its
base, the project's equivalence proof of the routed ECO partition against revision 2,
scan shift on all four netlists, the cell reports and classes, the pin order and the
routed utilization. W27 and W29, the first runs of the base and ECO partitions, failed
on slew alone, and the record gives the fixes.

`make signoff SIGNOFF_RUN_FLAGS=--release`, then release 1.2's target (now
`make signoff-1.2`), ran in a fresh clone of commit 4345e1e (run W35, 117 minutes) and passed all 36 steps (`signoff: 36 steps, 0 failed`). It
rebuilt every layout of 1.2 byte for byte, and all four release runs ended SIGNOFF
PASS (`lock` not applicable in the clone, which has no lock beside it; `signoff lock`
passes in the working tree). An earlier clean-clone run of 9fde14b, W34, failed one
step of 35, `r12-pin-order-check-bad`, which had no rule; commit b470a69 adds it.

| Figure | Limit or target | 1.1 (W23, W25) | 1.2 base (W28, W30) | 1.2 ECO (W31, W33) |
|---|---|---|---|---|
| Standard cells, partition / top | -- | 32,028 / 35,661 | 33,545 / 40,651 | the same cells |
| Spare cells, partition / top | 2% to 4% | -- | 1,232 (3.7%) / 748 (2.0%) | 148 / 14 taken, 972 / 666 gates and flops left |
| Hold cells, partition / top | -- | 923 / 4,065 | 1,219 / 4,745 | the same cells |
| Cell area, partition / top | -- | 5,182.9 / 5,392.2 um2 | 5,379.8 / 5,854.5 um2 | the same cells |
| Spares' leakage at TT, partition / top | -- | -- | 157.7 / 95.8 nW | -- |
| Power at TT on the workload, partition / top with partitions | -- | 14.13 / 106.06 mW | 14.59 / 108.4 mW | 14.60 / 108.44 mW |
| Setup at SS with 5% OCV, partition / top | no negative slack | +61.9 / +39.2 ps | +53.6 / +38.0 ps | +43.5 / +38.0 ps |
| Hold at SS and FF, partition / top | no negative slack | +9.9 / +10.2 ps | +8.1 / +11.2 ps | +8.1 / +11.2 ps |
| Flat timing, functional mode (setup SS / hold FF) | no negative slack | +41.5 / +10.0 ps | +40.4 / +7.8 ps | +24.1 / +8.2 ps |
| Static IR drop on VDD, partition / top / sum | 1% / 2% / 3% | 0.31 / 1.90 / 2.14% | 0.21 / 1.90 / 2.11% | 0.21 / 1.90 / 2.11% |
| Port-register clock arrivals, ECO against base | U4 | -- | -- | largest shift 1.83 ps (5 ps allowed) |
| Partition utilization, routed | 54% within two points | 54.1% | 55.3% | the same cells |
| Outline, partition die / top box | no growth | 15,985 / 169,289 um2 | the same | the same |
| SLVT share, partition / top | at most 35% | 2.7% / 7.6% | 4.2% / 6.2% | the same cells |
| Banned cells of the update | none | 0 | 0 | 0 |
| Scan chains | 8 and 12, within 10% | 927 or 928; 614 or 615 | the same, spare flops off them | shifted on the ECO netlists |
| Equivalence of the routed partition (own proof) | -- | with revision 1 | with revision 1: EQUIVALENT (W35; CI on the placed netlist) | with revision 2: EQUIVALENT (W35) |
| Mutants, partition / top (revision 1; revision 2) | 85% of 30, 70% of 20 | 29/30, 20/20; 28/30, 19/20 | 30/30, 20/20; 28/30, 19/20 (N runs) | 30/30, 20/20; 28/30, 19/20 |

What is open in 1.2:

* The top still has the dispatcher fault that release 1.4 mends: a quad that waits in
  the west port register for a dispatch credit takes a descriptor written after it was
  accepted, so it can be filtered against the new surface. This release is not made
  again with the mend.
* The partition's power at TT rose to 14.59 mW (14.13 mW in 1.1) with the spares, the
  hold cells that the spares' longer wires took (1,219 against 923) and the stronger
  slew repair. The spares' own leakage is 0.16 uW.
* Four held-net releases are possible in the ECO route: none was needed on the
  release's layouts, but the router released 22 and 105 held signal nets on earlier
  trial bases of the top (runs X and the record), so "only the changed nets" holds
  for these layouts, not by construction.
* The band overflow of row R2 stays open, and the top's DRC reads a sample of its
  windows in each run, as in 1.1.
* Three mutants survive at the top in both revisions, as before.
* CI took 22 minutes in a local clean clone on four CPUs (C5), over its aim of 20; the
  project's CI passed on commit 50dbc80 in 547 s.
* The SRAM views are typical only, so SRAM paths, power and IR drop are estimates.

### Release 1.1

Release 1.1 lays out both levels again from the frozen netlists, on the updated kit
from the start, and removes about two thirds of release 1.0's hold cells at their
causes (plan, section Release 1.1): the scan chains are stitched again on the clock
tree, one gate branch and leaf at a time; hold is repaired on the routed, extracted
wires by a scripted ECO stage at both levels, with the margins of the earlier stages
set from the measured spread of their estimates (run Q1); and the partition's inputs
are held to 50 ps outside, which the top keeps. The smaller partition is laid out on a
core sized for it, and the top's floorplan follows with the same edges, pin order and
pin layers. Its settings, constraints, configurations (`shs_part_r11`,
`shs_top_r11`) and builds are its own, so release 1.0 still rebuilds byte for byte.
The records are `runs/release11.rst`, `runs/cell_classes_1v0.rst` and
`runs/slack_correlation.rst`.

Both configurations of 1.1 pass their whole sign-off runs: `shs_part_r11` in W23 and
`shs_top_r11` in W25, each SIGNOFF PASS, recorded in `runs/signoff.csv`. Their
layouts are those that commit b5801f9 builds (the top is run G7).
The project's own checks pass on them: flat timing across the hierarchy (setup
+41.5 ps at SS, hold +10.0 ps at FF, in both modes), the scan shift of every chain of
both levels, the equivalence proof of the routed partition against the RTL, the
four-state reset check, the cell reports, the routed utilization and the pin order
against 1.0's tables. A clean-clone run of `make signoff SIGNOFF_RUN_FLAGS=--release` (W26, 76 minutes,
on commit d21e522) rebuilt both layouts byte for byte, ran both whole runs as release
runs, each SIGNOFF PASS, and every own check: all 19 steps passed
(`runs/release11.rst`).

| Figure | Limit or target | 1.0 (ECO: E1, E2, W12, W13) | 1.1 (W23, G7, W25) |
|---|---|---|---|
| Hold cells, partition / top | at most 2,200 / 5,000 in 1.1 | 6,803 / 15,311 | 923 / 4,065 |
| Standard cells, partition / top | below 1.0 | 36,659 / 47,417 | 32,028 / 35,661 |
| Cells in all (four partitions and top) | -- | 194,053 | 163,773 |
| Cell area, partition / top | below 1.0 | 5,514.6 / 6,665.8 um2 | 5,182.9 / 5,392.2 um2 |
| Setup rebuffers, partition / top | -- | 1,193 / 10,266 | 1,304 / 9,673 |
| Power at TT on the workload, partition | below 1.0 | 13.94 mW (logic 2.31, leakage 0.276) | 14.13 mW (logic 2.49, leakage 0.278): missed |
| Power at TT on the workload, top with partitions | below 1.0 | 106.79 mW (logic 12.47, leakage 1.165) | 106.06 mW (logic 10.98, leakage 1.078) |
| Setup at SS with 5% OCV, partition / top | no negative slack | +64.0 / +13.8 ps | +61.9 / +39.2 ps |
| Hold at SS and FF, partition / top | no negative slack | +15.7 / +17.9 ps (FF) | +9.9 / +10.2 ps (FF) |
| Flat timing, both modes | no negative slack | setup +14.0 ps, hold +14.0 ps | setup +41.5 ps, hold +10.0 ps |
| Static IR drop, partition / top / sum | 1% / 2% / 3% per rail | 0.22% / 1.97% / 2.19% | 0.31% / 1.90% / 2.14% (VDD) |
| Port-register spread, partition / top | 30 ps | 8.3 / 19.7 ps | 11.5 / 15.7 ps |
| Partition utilization, routed | 54% within two points | 54.0% | 54.1% |
| Outline, partition / top box | 16,700 / 175,000 um2, no growth | 16,638 / 174,178 um2 | 15,985 / 169,289 um2 |
| SLVT share, partition / top | at most 35% | 2.4% / 10.3% | 2.7% / 7.6% |
| Banned cells of the update | none | 0 | 0 |
| Band overflow at global route (R2) | none | 160 tracks | 98 tracks |
| Scan chains | 8 and 12, within 10% | 927 or 928; 614 or 615 | the same, reordered on the tree |
| Mutants caught, partition / top | 85% of 30, 70% of 20 | 29/30, 20/20; 28/30, 19/20 (W16) | 29/30, 20/20 (W23); 28/30, 19/20 (W25) |
| Throughput, hit latency, miss latency | 980, 14, 8 | 1000, 13, 6 | 1000, 13, 6 |

The hold cells of 1.1 are counted by `make r11-cell-classes`, those of 1.0 by `make
cell-classes-baseline` (the top's ECO added two). The partition's power is the one
target of 1.1 that is missed: its new buffers at the input pins drive the input wires
inside it, which the top's drivers drove in 1.0 and which neither level's power
counted then. Three attempts (the buffers' cell, the chains' wire and the clock
tree's buffers) brought it from 14.34 to 14.13 mW; the record gives them.

What is open in 1.1:

* The top still has the dispatcher fault that release 1.4 mends: a quad that waits in
  the west port register for a dispatch credit takes a descriptor written after it was
  accepted, so it can be filtered against the new surface. This release is not made
  again with the mend.
* The partition's power at TT, 14.13 mW against 13.94 mW in 1.0 (see above).
* The band overflow of the design review's row R2: 98 tracks at global route (G7),
  with detailed routing clean. It stands in `signoff/pending` as `band_overflow`.
* The sign-off DRC of the top reads a sample of its windows in each run (343 of 1,715
  in W25), as in 1.0.
* Three mutants survive at the top and one at the partition is set aside, as in 1.0.
* CI runs the partition flow of release 1.2's base through placement, not 1.1's;
  `make signoff-1.1` runs 1.1's flow.
* The SRAM views are typical only, so SRAM paths, power and IR drop are estimates.

### Release 1.0

Release 1.0 is commit 2c30fd2. Its design and flow files are those on which run W16,
`make signoff SIGNOFF_RUN_FLAGS=--release` in a fresh clone, passed all 37 steps, and
the later commits up to fea3dc8 change only the records and docs. The figures below
come from the whole sign-off runs named in each row, on layouts that the commits named
here build: the frozen layouts of commit 38359f5 and the ECO of commit ffc84b1. W16
was made on commit 2c30fd2, whose layouts are the same.

Both levels were frozen at commit 38359f5 and pass their whole sign-off runs with the
outline goals: `shs_part` in W9 and `shs_top` in W10, each SIGNOFF PASS. `make
frozen` rebuilds both frozen databases and holds 16 files to the checksums in
`runs/frozen.sha256`, and `make frozen-commit` did so byte for byte from that
commit's own files (run Z1). The late kit update is applied by `make kit-update` to a
copy of the installed kit. Run K1 timed the frozen layouts with it before the freeze:
every path stayed met, so the top was frozen as it stands (see the plan's section
Threshold voltages and the kit update).

The ECO for the update is a scripted stage on each frozen database (runs E1 and E2).
The partition needed no change. The top took 4 added and 31 resized cells, 0.07% of
its instances, for 22 band nets that the update pushed over the slew limit and for
its setup margin. Both ECO configurations pass their whole sign-off runs: `shs_part_eco`
in W12 and `shs_top_eco` in W13, each SIGNOFF PASS. The project's own checks pass on
the frozen and the ECO layouts (flat timing across the hierarchy, the IR split, scan
shift, cell reports, the count of changed cells and a check that no pin, macro or
outline moved). `make signoff SIGNOFF_RUN_FLAGS=--release` in a fresh clone of commit 2c30fd2 (run
W16, 118 minutes) rebuilt everything from the committed files, ran the four whole
sign-off runs as release runs and every own check: all 37 steps passed, and all four
configurations ended SIGNOFF PASS with the release bars. The first such run, W14, had
failed two steps on the recipe's lane order, fixed in commit ba5f8d9 (see the record
`runs/release.rst`).

What is still open:

* The top still has the dispatcher fault that release 1.4 mends: a quad that waits in
  the west port register for a dispatch credit takes a descriptor written after it was
  accepted, so it can be filtered against the new surface. This release is not made
  again with the mend.
* The band overflow of the design review's row R2: 160 tracks at global route of the
  final layout (best 33, placed, run T10), with detailed routing clean. It stands in
  `signoff/pending` as `band_overflow`.
* The sign-off DRC of the top reads 350 of its 1,750 windows in each run; the other
  windows are not checked.
* Three mutants survive in the top's mutant run; the reasons are in `runs/mutants.rst`.

| Target | Limit | Frozen | ECO | Runs |
|---|---|---|---|---|
| Throughput, L0 hits, compressed tiles | at least 980 quads per 1,000 cycles | 1000 | 1000 | bench `workload`; W9, W10 / W12, W13 |
| Hit latency | at most 14 cycles | 13 | 13 | bench `latency` |
| Added latency, L0 miss that hits the metadata cache | at most 8 cycles | 6 | 6 | bench `latency` |
| Setup at SS with 5% OCV | no negative slack | partition +68.2 ps; top +14.1 ps | partition +64.0 ps; top +13.8 ps | W9, W10 / W12, W13 |
| Hold at SS and FF | no negative slack | partition +14.8 ps (FF); top +15.9 ps (FF) | partition +15.7 ps (FF); top +17.9 ps (FF) | W9, W10 / W12, W13 |
| Flat timing across the hierarchy, both modes | no negative slack | setup +19.0 ps SS, hold +13.1 ps FF | setup +14.0 ps SS, hold +14.0 ps FF | `make flat-timing`, `make eco-flat-timing` in W16 |
| Port-register spread | 30 ps | partition 8.3 ps; top 18.8 ps | partition 8.3 ps; top 19.7 ps | W9, W10 / W12, W13 |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.22%; 1.97%; 2.19% summed | 0.22%; 1.97%; 2.19% summed | `make ir-split`, `make eco-ir-split` in W16 |
| Power at TT on the workload | -- | partition 13.9 mW; top 106.3 mW | partition 13.9 mW; top 106.8 mW | W9, W10 / W12, W13 |
| Outline (goal) | partition 16,700 um2, top 175,000 um2 | 16,638 um2; 174,178 um2 | unchanged | W9, W10 / W12, W13, `make eco-unmoved` |
| ECO changes (goal) | under 8% of each level | -- | partition 0 of 36,661; top 35 of 47,425 (0.07%) | W12, W13, `make eco-count` |
| Banned cells of the update | none after the ECO, under 3% at freeze | 0; 0 | 0; 0 | cell reports |
| SLVT share per level | at most 35% | 2.4%; 10.3% | 2.4%; 10.3% | cell reports |
| Scan chains | 8 per partition, 12 at the top, within 10% | 8 of 927 or 928 flops; 12 of 614 or 615 | the same, shifted on the ECO netlists | scan shift simulations |
| Partition utilization | 54% within two points, routed | 54.0% | 54.0% | `make part-check-routed` |
| Channels between partitions | at most 12 um | 10.07 um | unchanged | top floorplan check |
| Band overflow at global route (design review R2) | none | 160 tracks; detailed route clean | not routed again globally | T15 (open) |
| Mutants (sign-off command) | 85% of 30, 70% of 20 | partition 29 of 30, 20 of 20; top 28 of 30, 19 of 20 | the same RTL and bench | W16 |
| Cells after routing (estimate) | partition 25,000, top 16,000 of its own, 116,000 in all | 36,659; 47,413; 194,049 in all | 36,659; 47,417 | routed DEFs |

Power and IR figures rest on the SRAMs' estimated power and typical-only model, so
they are estimates. The lock gives each level a planned size (`cells`) of twice the
estimate (50,000 and 32,000); the size check is held to those numbers, and the
estimates are compared here. The plan's budget table gives the routed counts as the
corrected planned size.

Runs and their records are in [runs/](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in chains side by side: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels; the lock, design and bench checks of
release 1.4's top at 1.0 GHz, on the patched copy, with the four-state check of that
copy and the bad inputs of the miss port's assertion and of the run
`descriptor_wait`; synthesis of both levels; the
kit update and then the partition's flow of release 1.3, the 1.1 GHz grade, through
detailed placement on the updated kit, with its spare cells, their check and the
floorplan check; an equivalence proof of that placed, scan-stitched netlist against
the grade's RTL (revision 2 from the patched copy); the sign-off command's early
constraint checks at both levels, the partition's with the grade's configuration on
its placed DEF; the reference model's
unit tests, which include those of the ECO checks, the kit update, the cell classes
and the slack correlation; the kit's capacitance and Liberty check; and the
project's own checks (cell report, cell classes, slack correlation, IR split,
four-state reset check, scan shift simulation, kit check, spare check), each also run
on a bad input that must fail. Coverage of 90% of lines and branches is part of the
coverage step. CI passed in a clean clone of commit d82e529 in 637 s, 30 steps (run
C10), and of commit b20feb1 in 573 s beside a whole release run (C9); the project's CI
passed on commit dd9ff72 in 544 s. The flows after placement and those of releases 1.0 to 1.2 are not
in CI; `make signoff`, `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0`
run them.

Each release is rebuilt and signed off by one command, outside CI:

    make signoff          # release 1.4, the top at both grades with the descriptor mend, about 140 minutes: four whole runs
    make signoff-1.3      # release 1.3, the 1.1 GHz grade, about 100 minutes: both levels, the reserve trial, two whole runs
    make signoff-1.2      # release 1.2 (commit 4345e1e), about two hours: both bases, the ECO of revision 2, four whole runs
    make signoff-1.1      # release 1.1 (commit b5801f9), about 73 minutes
    make signoff-1.0      # release 1.0 (commit 2c30fd2), about two and a half hours

Each rebuilds its levels from the committed files, runs the whole sign-off runs of
its configurations and every own check, each step with its own log under
`build/steps` (or `SIGNOFF_STEP_DIR`, so that two releases can run side by side in one
tree), and fails if any step failed. `SIGNOFF_RUN_FLAGS=--release` makes the whole
runs release runs.

Release 1.4: `make rtl-r14` (the patched copy), `make r14-synth` (the top at both
grades), `make r14-layout` (both tops; `r14-top` and `r14-top-1100` alone),
`make r14-flat-timing`, `make r14-ir-split`, `make r14-check-scan-top`,
`make r14-cell-reports`, `make r14-cell-classes`, `make r14-pin-order-check` (each
also with the prefix `r14-1100-` for the 1.1 GHz top), `make r14-fourstate`,
`make r14-assertion-bad`, `make r14-descriptor-bad`, `make r14-pictures`,
`make handoff-r14` and `make handoff-r14-1100`.
Release 1.3: `make rtl-r2` (revision 2's patched copy), `make r13-synth` (both levels
at 909 ps), `make r13-layout` (the grade's layouts), `make r13-trial` (the trial of the
ECO reserve), `make netlist-check` (the synthesized netlists of both revisions against
`runs/netlists.sha256`), `make r13-flat-timing`, `make r13-equivalence`,
`make r13-power`, `make handoff-r13`, `make r13-pictures`, `make r13-hold-whatif`
(what the partition's hold margin of 18 ps costs against 12 ps, on the routed layout,
writing only reports) and the checks of 1.2 under the prefix `r13-`.
Release 1.2: `make r12-layout` (the bases with spares, in `build/shs_part_r12` and
`build/shs_top_r12`), `make r2-synth` and `make r2-cost` (revision 2 synthesized, and
the cells it adds), `make eco12-layout` (the metal-only ECO of both levels, GDS and
views), `make eco12-part-arrivals` (port-register clock arrivals against the base),
`make eco12-equivalence` (the routed ECO partition against revision 2's RTL),
`make eco12-flat-timing`, `make eco12-spare-use`, `make eco12-pictures`, the checks
of 1.1 under the prefixes `r12-` and `eco12-`, `make handoff-r12` and
`make handoff-r12-eco`.
Release 1.1: `make r11-layout` (both levels on the updated kit, in
`build/shs_part_r11` and `build/shs_top_r11`), `make r11-flat-timing`,
`make r11-ir-split`, `make r11-check-scan-part`, `make r11-check-scan-top`,
`make r11-cell-reports`, `make r11-cell-classes`, `make r11-equivalence` (the routed
partition against the RTL), `make r11-pin-order-check`, `make r11-part-check-routed`,
`make handoff-r11` (hand-off views in `build/handoff/r11`) and `make r11-pictures`.
Release 1.0: `make synth`, `make part-final`, `make top-final`, `make bench`,
`make early`, `make equivalence`, `make flat-timing` (the top with its four partitions
as netlists in the timer), `make ir-split`, `make check-scan-top`,
`make final-cell-reports`, `make frozen` and `make frozen-commit` (the frozen
databases and their checksums), `make kit-update` and `make kit-check` (the late kit
update and its own test), `make k1` (the update timed on the frozen layouts),
`make part-eco`, `make part-eco-views` and `make top-eco-final` (the ECO of each
level), `make eco-checks` (the own checks of the ECO databases), `make handoff` (the
hand-off views of the frozen and ECO databases, with pin order and port budgets, in
`build/handoff`) and `make cell-classes-baseline`. `make slack-correlation` measures
the repair stages' slack against the extracted slack on a routed build.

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
