Top closure and the whole sign-off runs
=======================================

Runs T13 to T15, W5 to W8 and F1, F2: the fixes for the open items of W3 and W4,
the whole sign-off runs of both levels with ``--record``, and flat timing of the
routed top with its four partitions. The top flow ran on 3 threads, the sign-off
runs on 8.

LVS and IR
----------

W4 had left one net open, VSS of a filler in bank 0's strip at (358.2, 216.5 um).
The row just below the notch has its ground rail on the notch edge, half inside the
notch's blockages on M1 and M2, so the grid builder left that rail out over the whole
width of the notch. West of bank 0 the cells of that row still reached ground through
their abutted pins, but in the strip between bank 0's SRAMs the row was an island.
That row now ends at the notch's west edge, as the rows above it do (commit c03cb62,
run T13).

The worst static drop of W3 stood on the tag SRAMs, 15.8 mV on VDD against 3.6 mV
at the data SRAMs. Each tag SRAM draws 3.8 mW through eight 0.096 um M4 pins, and the
band's M5 straps met them twice a rail, so the current ran up to 3 um along the pins
and through two M5 to M6 vias a rail. An IR estimate of the grid at the pdn stage,
with the powers that sign-off counts, read 17.1 mV there.

The 3.8 mW of a tag SRAM is the power that the sign-off IR analysis of W3 and W7
gives each 64x28 instance. It is the sum of two parts: 2.8 mW of internal and leakage
power that the power analysis takes from the SRAM's typical-only view on the
workload's activity (the same figure as for a 64x256, because the view's power does
not scale with the array), and the 1 mW that the limits give each 64x28
(``macro_mw``), which is the specification's assumption. Each data SRAM is counted
the same way, at 2.8 mW plus 3 mW, 5.8 mW in all, and each partition at 13.9 mW
(its own two staging SRAMs included). The tag SRAMs' drop is therefore counted with
about 3.8 times the specification's assumed power, and the figures are estimates. A macro grid of M5 straps
at 1.08 um over each tag SRAM gives 14 crossings a rail and read 10.8 mV. M6 straps
over the tags as well read 10.7 mV and were left out.

=================================  ==========  ==========  ========================
Top IR drop                        VDD         VSS         worst at
=================================  ==========  ==========  ========================
W3, band straps only (b5823cb)     2.26%       2.23%       tag SRAM, bank 1 way 1
T13 onwards, tag SRAM straps       1.82%       1.97%       tag SRAM, bank 0 way 0
=================================  ==========  ==========  ========================

Setup after the grid change
---------------------------

The new grid moved placement enough that the routed and extracted top read -9.3 ps
(TNS -21.1 ps) at SS on eight endpoints behind the L2 inputs ``l2_miss_ready`` and
``l2_fill_id[0]``, through their hold buffers into the
miss port, where the global-route estimate had read +11.0 ps. The ECO now repairs
setup to 10 ps on the extracted wires before hold (commit ce5e7cf, run T14). It
resized three cells and left +13.9 ps.

Port buffers
------------

W6, the whole run of that layout, failed one item of 13 in ``electrical``:

    fail port_buffers: 8 ports meet logic with no buffer or pad between:
    ahb_haddr[0], ahb_haddr[10], ahb_haddr[1], ahb_haddr[9], ahb_hsize[0] and 3 more

Placement buffers every switching input, and the tree stage's setup repair removed
seven of those buffers (1,034 port buffers placed, 1,027 after the tree). The ECO now
buffers each input that drives anything but a buffer or a hold cell, and keeps every
port buffer from the repairs that follow (commit c4a4c70, run T15). It put back 9
buffers.
A first version counted only buffers, took the hold cells at 301 further inputs
for logic and buffered those too; it was dropped before any sign-off run.
Everything else in W6 passed, DRC included (0 markers beyond the 14 rules that stock
blocks also break, on 350 of 1,750 windows).

Whole runs
----------

W5, the partition on its unchanged layout, and W7, the top on the layout of T15, both
end in SIGNOFF PASS, and both wrote their figures to ``runs/signoff.csv`` with
``--record``. The partition took 16 minutes and the top 37, of which DRC took 28
(350 of 1,750 windows). Their check lines are in ``runs/excerpts/``, with those of
flat timing and the IR split. ``make ir-split`` on the two reports passes, and flat timing
of the routed top with its four partitions passes in both modes (F1 on T14, F2 on
T15, the same figures).

==============================  ================  ================
Slack (ps)                      partition, W5     top, W7
==============================  ================  ================
setup, func, SS / TT / FF       +68.2 / +269.9 /  +14.1 / +145.6 /
                                +320.5            +217.3
hold, func, SS / TT / FF        +43.3 / +26.3 /   +43.6 / +28.3 /
                                +14.8             +15.9
setup, shift, SS                +4,684.2          +883.1
hold, shift, SS / TT / FF       as func           +43.6 / +28.3 /
                                                  +15.9
flat timing, func, SS setup     --                +19.0 (F2)
flat timing, func, FF hold      --                +13.1 (F2)
flat timing, shift, FF hold     --                +13.1 (F2)
==============================  ================  ================

TNS is 0 in every mode and corner at both levels.

==============================  ================  ==============================
Figure                          partition, W5     top, W7
==============================  ================  ==============================
power at TT, workload           13.9 mW           106.3 mW, partitions included
static IR drop, VDD / VSS       0.18% / 0.22%     1.82% / 1.97%
IR summed with the partition    --                2.01% / 2.19% (limit 3%)
port-register spread, SS        8.3 ps            18.8 ps
clock slew                      33.6 ps           24.9 ps
DRC, LVS                        clean             clean
mutants                         29 of 30, 18/20   28 of 30, 19 of 20
coverage                        100%              100% lines and branches
gate-level runs                 24 of 24          24 of 24
==============================  ================  ==============================

Power and IR rest on the SRAMs' estimated power and the SRAM timing on their typical
views, so those figures are estimates.

W8 is ``make signoff`` with an empty ``HOME`` in a fresh clone of commit 0ce3348,
while CI run C3 ran beside it. It rebuilt both levels from synthesis to GDS and ran
all ten steps in 60 minutes: both whole runs SIGNOFF PASS (the record check within
2% of ``runs/signoff.csv``), the top's flow and floorplan checks, the partition's
floorplan check, both scan shift simulations, the four-state check, the final cell
reports, flat timing (12.5 minutes) and the IR split. The partition's DEF, GDS and
views and the top's DEF came out byte for byte as in W5 and W7, and the top's GDS
differs only in its date stamps. In a clone with no lock folder beside it the
command reports ``lock`` as not applicable; W5 and W7 in the working tree passed it.
