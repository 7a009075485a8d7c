Cell classes of release 1.0
===========================

The routed netlists of release 1.0 (commit 2c30fd2) are counted here by where each
standard cell came from: synthesis, the router's repair, the clock tree or the flow's
own scripts. The tables below are the output of

.. code-block:: sh

   python3 scripts/cell_classes.py build/shs_part/final/shs_part.v \
       --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
       --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

and the same for ``shs_top``, as ``make cell-classes-baseline`` runs them. The target
first checks both netlists against the frozen checksums, so the layouts are the ones
that ``make frozen`` rebuilds. The script was also run on the netlists of the release
run's own build, which carry the same checksums, and gave identical tables.

Class rules
-----------

An instance is placed by its name, and a synthesis cell then by its master. A name that
no rule places, or that two rules place, stops the script, as does a master that is in
none of the LEFs. The area of a cell is the SIZE of its master in the LEF.

================  ======================================================================
Class             Instances
================  ======================================================================
hold              ``hold*``, inserted by hold repair
setup rebuffer    ``rebuffer*`` and ``split*``, buffers of setup repair
setup logic       ``remap*`` and ``clone*``, gates that setup repair rebuilt or copied
design repair     ``load_slew*``, ``max_length*``, ``max_cap*``, ``fanout*``, ``wire*``
port buffer       ``port_buffer*`` of the placement scripts, ``input*``, ``output*``
clock tree        ``clkbuf_*``, ``clkload*``, ``delaybuf_*`` of the clock tree
hclk delay        ``hclk_delay*``, the top's delay cells that align ``hclk`` with ``sclk``
scan lockup       ``scan_lockup_*``, the lockup latch of the top's scan stitch
flop              synthesis names on ``DFF``, ``SDF``, ``DHL``, ``DLL`` or ``ASYNC`` masters
clock gate        synthesis names on ``ICG`` masters (the RTL's clock gate wrappers)
logic             every other synthesis name
================  ======================================================================

A synthesis name is a numbered cell (``_123_``), a register (``stored[3]$_DFF_P_``) or an
instance written in the RTL (``u_icg``, ``u_ram``, ``u_part0``), behind an optional
hierarchical path. The SRAMs and the partitions count as macros and stay out of the
standard-cell total. There is no class of scan-out cells, because neither level has
one: the partition's stitch moves each ``scan_out`` port onto the last flop's net, and
the top's ports are assigns of flop outputs.

A hold cell is followed forward through any hold cells in series to the first pins that
are not hold-cell inputs. It is ``scan-in`` when all of those pins are SI pins of flops,
``D`` when all are D pins of flops, and ``other`` otherwise. Hold cells joined output to
input form a tree that starts at a cell whose input no hold cell drives. The depth of
that chain is the most hold cells in series from its first cell to an end, and every
cell of the chain counts under it.

Partition
---------

.. code-block:: text

   class              cells   area_um2  cells_%  area_%
   hold                6803     469.29     18.6     8.5
   setup rebuffer      1193      89.70      3.3     1.6
   setup logic           97      10.63      0.3     0.2
   design repair          0       0.00      0.0     0.0
   port buffer            9       0.86      0.0     0.0
   clock tree           334      87.66      0.9     1.6
   hclk delay             0       0.00      0.0     0.0
   scan lockup            0       0.00      0.0     0.0
   flop                7419    2710.70     20.2    49.2
   clock gate            37      18.95      0.1     0.3
   logic              20767    2126.83     56.6    38.6
   standard cells     36659    5514.61    100.0   100.0

   macro                      count
   fakeram7_64x256                2

   hold cells by end                     cells      %
   scan-in                                3648   53.6
   D                                      2501   36.8
   other                                   654    9.6
     other: fakeram7_64x256 pin            448
     other: SI and logic input             183
     other: logic input                     22
     other: D and setup rebuffer input       1

   hold chain depth  chains   cells
   1                   4388    4388
   2                    705    1410
   3                    335    1005

Top
---

.. code-block:: text

   class              cells   area_um2  cells_%  area_%
   hold               15309    1070.67     32.3    16.1
   setup rebuffer     10266    1188.53     21.7    17.8
   setup logic           21       1.91      0.0     0.0
   design repair       1335     186.11      2.8     2.8
   port buffer         1036     102.00      2.2     1.5
   clock tree           720     194.91      1.5     2.9
   hclk delay             7       0.71      0.0     0.0
   scan lockup            1       0.22      0.0     0.0
   flop                7375    2715.09     15.6    40.7
   clock gate            82      44.02      0.2     0.7
   logic              11261    1160.80     23.8    17.4
   standard cells     47413    6664.97    100.0   100.0

   macro                      count
   fakeram7_64x256                4
   fakeram7_64x28                 4
   shs_part                       4

   hold cells by end                                       cells      %
   scan-in                                                  7203   47.1
   D                                                        3070   20.1
   other                                                    5036   32.9
     other: logic input                                     2458
     other: setup rebuffer input                             954
     other: fakeram7_64x256 pin                              587
     other: port buffer input                                546
     other: SI and logic input                               461
     other: fakeram7_64x28 pin                                14
     other: fakeram7_64x256 pin and setup rebuffer input       7
     other: output port                                        3
     other: design repair input                                3
     other: logic input and setup rebuffer input               2
     other: SI and setup rebuffer input                        1

   hold chain depth  chains   cells
   1                   6308    6308
   2                   2285    4585
   3                    618    1878
   4                    133     541
   5                     91     455
   6                    233    1400
   7                     18     126
   8                      2      16

Reading
-------

Hold repair is the largest inserted class at both levels, and the scan path takes the
largest share of it, because about half of the hold cells of each level end only on SI
pins. In the partition
every hold chain is at most three cells deep. The top has 1,997 cells in chains of five
to eight. At the top, setup repair added nearly as many buffers as hold repair (10,266),
and together they hold a third of the top's standard-cell area, more than its logic.

The totals agree with an earlier reading of the same netlists (36,659 and 47,413 cells,
6,803 and 15,309 hold cells, 1,193 and 10,266 rebuffers). The hold cells that end only on
SI pins (3,648 and 7,203) and the partition's hold cells that end only on D pins (2,501)
agree too. The top's D-only count is 3,070 here against an earlier 3,356, and the rule
behind that earlier figure is not recorded. We tried other rules with a variant of the
script that is not kept. Direct loads only, without the walk through hold chains, give
1,589. Walking through setup rebuffers as well gives 3,223, and through port buffers
as well gives 3,610. None of these gives 3,356, so the difference is left unexplained.

The areas are not checked against an area figure of the router, because the routed
reports of release 1.0 give none.
