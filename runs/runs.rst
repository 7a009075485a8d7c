Runs
====

One row for each run that decided something. Figures at the slow corner (SS) with
ideal clocks and the constraints' 5% derates unless the row says otherwise. WNS and
TNS are setup, hold is the worst hold slack before any hold repair. Overflow is the
global router's count. Records of the runs that changed the design or the flow are
listed below the table.

=====  =======  ========  ==============  ==========  ========  =========  ==================  =====  ==========================
Run    Level    Commit    Stage reached   WNS (ps)    TNS (ps)  Hold (ps)  Overflow            DRC    Area
=====  =======  ========  ==============  ==========  ========  =========  ==================  =====  ==========================
P1     part     b6bb6ee   placement       +42.0       0         -6.6       4 gcell edges       --     core 157.95 x 107.19 um
P2     part     492a3b8   placement       +61.3       0         -6.6       5 gcell edges       --     core 157.95 x 107.19 um
P3     part     6d17bbd   placement       +26.9       0         -6.6       not run in CI       --     placed utilization 47.9%
T1     top      9ca2143   global route    -26 / -498  -26       --         757 tracks          --     box 510.46 x 336.96 um
T9     top      d3ac1de   global route    0 / -127    0         -6.9       97 tracks           --     box 510.46 x 336.96 um
P4     part     0d05b2d   GDS             +54.2       0         +2.3 FF    0                   0      die 156.006 x 106.65 um
P5     part     90f7710   GDS             +59.2       0         +14.7 FF   0                   0      54.0% utilization
T10    top      bb854f6   global route    --          --        --         33 tracks           --     band 104.8 um
T12    top      e81a565   GDS             +52.9       0         +19.1 FF   105 tracks          0      box 498.15 x 349.65 um
T13    top      c03cb62   GDS             -9.3        -21.1     +12.1 FF   160 tracks          --     tag SRAM grid, notch row
T14    top      ce5e7cf   GDS             +13.9       0         +16.0 FF   160 tracks          0      setup ECO
T15    top      c4a4c70   GDS             +14.1       0         +15.9 FF   160 tracks          0      box 498.15 x 349.65 um
K1     both     7a6fe96   updated kit     +6.9        0         +14.0 FF   --                  --     top repair estimate 0.21%
E1     part     e9f8bc9   ECO, GDS        +64.0       0         +15.7 FF   --                  0      0 cells changed
E2     top      ffc84b1   ECO, GDS        +13.8       0         +17.9 FF   --                  0      35 cells changed
A1     part     a84fbc9   routed, 1.1     +40.7       0         +11.6 FF   --                  0      3,199 hold cells
A5     part     a84fbc9   routed, 1.1     +39.2       0         +12.7 FF   --                  0      1,757 hold, 51.9% util.
A8     part     a84fbc9   routed, 1.1     +37.1       0         +12.2 FF   --                  0      1,495 hold, 54% util.
G1     top      a84fbc9   routed, 1.1     -52.4       -3,970    +11.0 FF   79 tracks           0      setup margin 10 ps
G3     top      a84fbc9   routed, 1.1     +83.8       0         +11.8 FF   88 tracks           0      3,767 hold cells
G6     top      33b2b5d   GDS, 1.1 kit    +10.1       0         +13.5 FF   135 tracks          0      box 489.078 x 346.14 um
G7     top      b5801f9   GDS, 1.1 kit    +35.9       0         +10.2 FF   98 tracks           0      strip under the notch edge
H1     part     9a5017d   GDS, 1.3        +26.9       0         -11.6 FF   --                  0      ECO reserve 70 ps
H2     part     9a5017d   GDS, 1.3        +26.9       0         +6.6 FF    --                  0      hold cells kept in slew pass
H3     top      9a5017d   GDS, 1.3        -6.3        -6.3      +11.8 FF   --                  0      release 1.2's top settings
H4     part     2b955e8   GDS, 1.3        +33.8       0         +18.0 FF   --                  0      55.7% util., reserve 140 ps
H5     top      2b955e8   GDS, 1.3        -19.9       -19.9     +10.7 FF   --                  0      routed repair to 25 ps
H6     top      872ebeb   GDS, 1.3        +15.2       0         +11.1 FF   --                  0      box 489.078 x 346.14 um
H7     part     2d0ac03   what-if, 1.3    --          --        -4.4 FF    --                  --     hold at 12 ps: 955 cells
H8     top      0786f34   GDS, 1.4        +17.0       0         +12.9 FF   76 tracks           0      1.0 GHz, 1.2's settings
H9     top      0786f34   GDS, 1.4        +0.6        0         +9.0 FF    106 tracks          0      1.1 GHz, 1.3's settings
J2     part     2b955e8   trial ECO       -11.0       -11.0     +12.9 FF   --                  --     reserve 70 ps, revision 1
J3     part     2b955e8   trial ECO       +36.5       0         +14.2 FF   --                  --     reserve 140 ps, revision 1
=====  =======  ========  ==============  ==========  ========  =========  ==================  =====  ==========================

For the top the WNS column gives the placed figure, then the figure after global
route without any repair of the long wires. From T12 on, a GDS row gives the routed
figures (T15 those of its whole sign-off run W7). K1 gives the top's flat timing with
the updated kit (the partition alone +50.5 ps), and E1 and E2 the figures of the ECO
configurations' whole runs W12 and W13. The A and G rows are layouts of release 1.1 on
the updated kit, with the routed figures of the flow's final timing and hold cells
counted by ``scripts/cell_classes.py``. They ran on the working tree ahead of the
commit named, with the settings that the release record of 1.1 gives for each run.
The H rows are layouts of release 1.3, the 1.1 GHz grade, at 909 ps, and the J rows
the trials of its ECO reserve (revision 2 made metal-only on the grade's layout of
revision 1); their figures are the layout's own final timing at SS with the grade's
layout constraints (the J rows with its sign-off constraints), as the release record
of 1.3 gives them. H7 is no layout: it repeats the routed ECO's hold repair of H4 at 12
and 18 ps and writes only reports (``make r13-hold-whatif``; 1,318 cells at 18 ps). H8 and H9
are the tops of release 1.4, laid out again from the patched copy at 1.0 GHz and at
909 ps over the unchanged partitions, with the layout's own final figures.

Records
-------

* `L0 entries from the first synthesis <l0_entries.rst>`_ (run S1)
* `Partition placement density <part_density.rst>`_ (runs P1, P2)
* `Top floorplan and band <top_floorplan.rst>`_ (runs T1 to T9)
* `First bench pass <bench_first_pass.rst>`_ (runs B1, B2)
* `Mutants <mutants.rst>`_ (runs M1 to M3)
* `CI on a clean clone <ci_clean_clone.rst>`_ (runs C1 to C6)
* `Partition to GDS <part_route.rst>`_ (runs P4, P5)
* `Partition sign-off runs <part_signoff.rst>`_ (runs W1, W2)
* `Top to GDS and its sign-off runs <top_route.rst>`_ (runs T10 to T12, W3, W4)
* `Top closure and the whole sign-off runs <top_closure.rst>`_ (runs T13 to T15, W5 to W8, F1, F2)
* `Late kit update on the frozen layouts <kit_update_k1.rst>`_ (run K1)
* `Freeze of both levels <freeze.rst>`_ (runs W9, W10, Z1, K2, K3)
* `ECO for the late kit update <eco.rst>`_ (runs E1, E2, W11 to W13)
* `make signoff and the release runs <release.rst>`_ (runs W14 to W16)
* `Cell classes of release 1.0 <cell_classes_1v0.rst>`_ (the baseline of release 1.1)
* `Slack correlation of release 1.0 <slack_correlation.rst>`_ (run Q1)
* `Release 1.1 <release11.rst>`_ (runs A1 to A8, G1 to G7, Y1 to Y4, W17 to W26)
* `Revision 2 in the RTL, the model and the bench <revision2.rst>`_ (runs N1 to N8)
* `Release 1.2 <release12.rst>`_ (runs X1 to X6, W27 to W35)
* `Release 1.3, the 1.1 GHz grade <release13.rst>`_ (runs H1 to H6, J1 to J3, W36 on)
* `Release 1.4, the descriptor taken at acceptance <release14.rst>`_ (runs B3 to B5, H8, H9, W51 to W55, C8 to C10)
