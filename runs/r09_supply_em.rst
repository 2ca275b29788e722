r09: supply electromigration on every segment
==============================================

Run r09 is a layout of the RTL at commit d7bc975 with the changes below,
built before they were committed. Its RTL and layout scripts equal those of
commit ab6b0d7, which holds the changes. Sign-off's power and static drop ran on it for the
workload's peak window and for the MBIST March window, and sign-off's timing
ran with ``--only slack,electrical``.

Check
-----

``scripts/em_check.py`` now judges every segment of the drop run, the
segments that run from a rail into a cell's own supply pin included, which it
used to list apart. It prints the number of segments judged in each class and
names the cell of every cell-pin segment among the ten worst. Judged so, the
signed-off layout of r08 fails in both windows on one segment:

.. code-block:: text

   class           judged   over    worst  at
   rail            313357      0    0.963  VSS Metal1 rail (515.59, 1028.16)
   cell pin         32066      1    1.179  VDD Metal1 cell pin (1032.79, 510.47) rebuffer7197
   workload: 455189 segments and vias judged, worst ratio 1.179, 1 over the limit

Cause
-----

The 20 worst cell-pin segments of r08 all lie in rows outside the lane
region, below its south edge (y 495 to 518 um) or above its north edge in the
gaps between the north tiles (y 1016 to 1040 um). At the eight worst places,
the clock cells within 45 um along the rail draw 110 to 275 uW, and all other
cells there 1 to 36 uW. The pin under the segment often belongs to a small
cell. The worst segment lies on the VDD pin of ``rebuffer7197``
(``sg13g2_buf_1``, 0.4 uW), and its 0.147 mA feeds the twelve clock cells
within 45 um of it on the two rows of that rail (196 uW). The drop solver
joins a cell's pin shapes at one node, so the rail's current passes through
the pins of the cells on its way. That rail is fed from one side only, by
the VDD strap at x = 1007.77 um, because it ends at the halo of tile T5 before
the next VDD strap at 1088.77 um.

The ``sg13g2_inv_16`` beside it, ``clkbuf_leaf_12__00463_``, is a leaf of
lane 5's gated tree. It drives six accumulator registers (47 fF, of which
18 fF are pins) over 234 um of wire with a slew of 39 ps, because its
registers sit about 150 um away inside the lane region. Its neighbour
``clkbuf_3_5__f__00462_``, one level up in lane 4's tree, drives seven such
leaves. Their inputs are 310 of its 329 fF, and it draws 60 uW at 115 MHz
with a slew of 116 ps.

The lane region holds the lane logic around the monitor keep-out. The
legalizer keeps every cell that is not a member out of a region, and the cells
that the tree builder adds are not members. All cells of the six lane trees
(306 in r08) were therefore placed outside the region, with the leaves in rows
along its edge. The long leaf wires made the tree builder choose sixteen-fold
leaves (``sg13g2_inv_16``, 43.5 fF of input), which in turn loaded the level
above with 300 to 400 fF.

Fix
---

``flow/cts.tcl`` lifts the lane region while the lane trees are built, then
creates it again with its members and every cell of those trees (293), and
legalizes them. Sixteen-fold buffers and inverters (``clock_dont_use`` in
``flow/settings.tcl``) are kept from both tree builds and freed again before
timing repair. The grid and every limit are unchanged. At placement parasitics
the clock cells draw 9.2 mW in place of 12.0 mW, the most drawn by clock cells
in 40 um of one rail falls from 316 to 77 uW, and the lane trees reach their
registers in 0.47 to 0.67 ns in place of 0.56 to 1.14 ns.

The ten worst segments of r09 in the workload window:

.. code-block:: text

       x um       y um  net   layer      class                mA  limit mA   ratio  cell
     752.81     517.52  VDD   Metal1     cell pin         0.0468     0.260   0.375  clkbuf_leaf_3_clk (sg13g2_buf_8)
     741.70     551.98  VSS   Metal1     cell pin         0.0408     0.260   0.327  u_engine.gen_lane[4].u_lane.x[5]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
     741.83     552.13  VSS   Metal1     cell pin         0.0408     0.260   0.327  clkbuf_3_0__f__00462_ (sg13g2_buf_8)
    1295.39     775.07  VDD   Metal1     cell pin         0.0381     0.260   0.305  rebuffer3565 (sg13g2_buf_1)
    1295.52     774.90  VDD   Metal1     cell pin         0.0381     0.260   0.305  load_slew6172 (sg13g2_buf_1)
    1295.65     774.73  VDD   Metal1     cell pin         0.0381     0.260   0.305  load_slew6172 (sg13g2_buf_1)
    1804.49    1415.20  VSS   Metal5     strap            0.8302     6.000   0.288
    1488.00      90.02  VDD   Metal5     strap            0.8274     6.000   0.287
     445.30    1421.20  VDD   Metal5     strap            0.8148     6.000   0.283
    1161.76    1415.20  VSS   Metal5     strap            0.8101     6.000   0.281

The worst cell-pin segment is now at a leaf of the main tree on the lane
region's south edge, whose cells stay outside the region. The straps over the
macros, sized for MBIST, changed by less than 0.02.

Before and after
----------------

Column r08 is the signed-off layout (commit 2358ff7), judged by the new check
on the drop runs of the whole run. Column base is the flow without this change
at commit d7bc975 (``build/em/base``), with the flow's own figures only.
Ratios are 1.25 times the current over 60% of the LEF DC limit. Insertion
delay and skew are those of ``scripts/clock_check.tcl`` on the slow parasitics
of the flow. Slack is the worst over func, shift and mbist, setup at the slow
corner and hold at the fast corner.

===================================  ==========  ==========  ==========
figure                               r08         base        r09
===================================  ==========  ==========  ==========
workload, cell pin                   1.179       not run     0.375
workload, rail                       0.963       not run     0.263
workload, strap                      0.302       not run     0.288
workload, via enclosure              0.276       not run     0.262
workload, via                        0.165       not run     0.159
workload, macro pin                  0.237       not run     0.229
MBIST window, cell pin               1.179       not run     0.364
MBIST window, rail                   0.912       not run     0.225
MBIST window, strap                  0.302       not run     0.291
MBIST window, via enclosure          0.267       not run     0.253
MBIST window, via                    0.145       not run     0.138
MBIST window, macro pin              0.215       not run     0.207
workload power, mW                   49.9        not run     47.8
MBIST window power, mW               47.2        not run     45.1
static drop at workload, VDD, VSS    0.74, 0.68  not run     0.52, 0.56
clock insertion delay, ns            1.673       1.822       1.823
clock skew, ns                       0.224       0.339       0.292
setup slack, ns                      +0.892      (+0.34)     +0.854
hold slack, ns                       +0.104      (+0.10)     +0.106
clock tree cells                     861         804         812
of them sixteen-fold                 323         313         0
standard cells                       31,010      31,821      31,467
standard-cell area, um2              497,703     508,244     499,424
monitor ring against core density    2.19        not run     2.63
===================================  ==========  ==========  ==========

Slack in brackets is the flow's own at the end of the layout, not sign-off's.
On r09, sign-off's slack and electrical checks passed (60 and 28 items), with
setup at its worst in func and mbist at the slow corner and hold at the fast
corner. Cell counts leave out fillers and macros. The drop at 1.25 times the
workload power is 0.65% on VDD and 0.70% on VSS.

Not checked
-----------

The whole sign-off did not run on r09, so DRC, LVS, antennas, equivalence,
gate simulation and the clock and crossing checks of sign-off are open, as
are the project's scan shift, reset and gate-level MBIST checks on its
netlist. The layout without the change (base) had no sign-off run. The class
counts of r08 and r09 differ because the netlists differ.
