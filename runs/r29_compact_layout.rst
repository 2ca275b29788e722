r29: the compact derivative's layout, attempts c1 to c11
========================================================

The derivative's layout was built from its settings with ``make
compact-gds`` (two to three minutes a build at four threads) and judged at
placement and global route: the congestion report binned by 100 um, the
cell densities of the band, the lane region and the gaps
(``scripts/band_density.py`` and the same measure over the gaps), the flow's
own slack, and the spare reach. Attempts c1 to c4 ran on the working tree
before the derivative's settings were first committed (00ec30b, whose
settings are c5's); c6 to c11 ran in a second checkout of the same tree with
one change each; c11 is commit b1df7c4 and c12, the released layout,
commit cddf468. The whole sign-off runs among
them (c5 at 125 MHz, c11 at both grades) are recorded below; the figures in
the table are the flow's own.

Before the first placement
--------------------------

Release 1.4's placed layout (``make densities``): band 36.0%, lane region
56.0%, band outside the lane region 20.9%, core 27.6%. Scaled to the
derivative's band (free area 928,236 to 624,600 um2, 1/0.673): 53.5%, 83.2%
and 31.1%. The lane region therefore kept its density setting (0.55) and its
area, and the placer kept 0.6.

Attempts
--------

===  ===================================================  ==========  ========  =======  ==========  ============
run  change                                               overflow    setup,    hold,    cell area   spare reach
                                                          (GR)        flow ns   flow ns  um2         gate / flop
===  ===================================================  ==========  ========  =======  ==========  ============
c1   release 1.4's rules on the new outline, 71 um gaps   2,580       +0.13     +0.11    n/a         n/a
c2   gaps: partial blockages of 10%; keep-out on the      1,098       +0.31     +0.12    n/a         n/a
     5 nm grid
c3   c2 and a Metal2 region adjustment of 0.15 in the     2,235       +0.30     +0.12    n/a         n/a
     gaps (reverted: it lowers capacity further)
c4   c2 and Metal2 at 0.5 in global routing               136         +0.31     +0.12    504,545     n/a
c5   c4 and the ECO's hold margin 0.09 ns                 136         +0.31     +0.11    502,188     212.5 FAIL
c6   gaps' blockages to the core edge; the spare plan     63          +0.38     +0.10    503,472     385.3 FAIL
     drops the gaps' rows (by a row's midpoint)
c7   c6 and row slivers under 20 um removed               63          +0.43     +0.10    501,223     408.5 FAIL
c8   the spare plan cuts rows at the blockages            52          +0.40     +0.09    501,057     173.8 / 294.8
c9   c8 and an ECO hold margin of 0.17 ns (raw skew       52          +0.39     +0.16    515,879     173.8 / 294.8
     change)
c10  c8 and 0.04 ns                                       52          +0.41     +0.08    497,766     173.8 / 294.8
c11  c8 and 0.06 ns (swing and extraction gap)            52          +0.40     +0.09    498,412     173.8 / 294.8
c12  c11 and the rows 0.24 um from the keep-out           211         +0.38     +0.09    498,916     180.1 / 293.3
===  ===================================================  ==========  ========  =======  ==========  ============

c1. Global routing was 2,580 tracks over the adjusted capacity (Metal2
2,077, Metal4 459; release 1.4: 317). The bins over the limit lay in the
gaps between tiles: 453 in the 100 um bin beside the south row's upper
macros between T5 and T6, and 469, 261 and 118 beside the north row's
lower macros in the three north gaps. The placer had put 26.2% of cell
area into the T5 to T6 gap (release 1.4: 3.6%) and 10.7% into the empty
south slot (5.2%). The detailed router also left 28 off-grid markers on the
Metal1 rails at x 851.084 um: the keep-out's edge (850.864 um) was off the
5 nm grid.

c2. With the gaps held at 10%, they held no cell after legalization, the
south slot took 25.4%, and the overflow fell to 1,098 tracks. The keep-out
is rounded onto the 5 nm grid (its corners move by under 3 nm), which ended
the off-grid markers. Placement slack fell to -5.37 ns before the tree
(c1: -1.31 ns), and the flow's slack after the tree was +0.34 ns.

c3. ``set_global_routing_region_adjustment`` in the gaps lowered Metal2's
capacity there (resource 128,999 to 126,032) instead of raising it, and the
overflow doubled. Reverted.

c4. Each gap carries about 200 vertical routes beside the north row's
lower macros; at Metal2 0.65 and Metal4 0.15 a 71 um gap gives 178 tracks.
Metal2 at 0.5 (the derivative's settings only) left 136 tracks over, all
with free tracks beneath, and the detailed router ended with no violation.

c5. The ECO's hold margin measured on c4 by the first form of
``scripts/hold_margin.py`` (largest raw change of a hold-critical pair's
skew from slow to fast, +0.087 ns) was 0.09 ns; the ECO placed 446 hold
buffers (c4 at 0.11 ns: 749). The whole sign-off run at 125 MHz passed every
check but ``record`` (no row in ``runs/signoff.csv`` yet): setup +0.316 ns,
hold +0.108 ns, 42.02 mW, 502,190 um2, drop 0.439% VDD and 0.464% VSS,
electromigration 0.468 (workload) and 0.461 (MBIST window, 40.50 mW), the
monitor ring at 2.38 times the core mean, insertion 1.972 ns and skew
0.376 ns. The spare reach check written then failed it: a cell at
(464.6, 1358.9) um was 212.5 um from a spare gate, because the legalizer had
moved cluster ``spare_x2_y3`` 70 um out of the T0 to T1 gap's blockage into
T0's channel, and the rows above the north gaps were free of any blockage.

c6 and c7. The blockages reach the core edge. The spare plan first dropped
every row whose midpoint lay in a blockage, which dropped the north
channels' full-width rows as well (c6, 385.3 um), and the refinement then
put points on the two-site slivers between the end tiles' halos and the core
edge (c7 removed 454 such segments, 408.5 um). Both failed the reach check.

c8. The plan cuts each row at the blockages. Its 28 clusters reach every
cell within 173.8 um and a flip-flop within 294.8 um. The tree came out
with a skew of 0.571 ns at the slow corner (c5: 0.376 ns; release 1.4's own
check: 0.558 ns): the lane 0 clock gate's copy with 48 registers ends
latest. The raw skew change of the hold-critical pairs from slow to fast
reached +0.161 ns.

c9. That change as the ECO's margin (0.17 ns) asked for 1,977 hold buffers
in the ECO and 515,879 um2 of cells, over the 504,672 um2 goal. Most of the
raw change is the fast corner's common speed-up (mean insertion 0.387 of
the slow corner's), which the repair sees at the fast corner. The margin
was redefined as the swing (the fast corner's skew less the slow corner's
scaled by 0.387, +0.031 ns) plus the loss of hold slack from the ECO's
nominal extraction to the fast corner's parasitics (+0.020 ns).

c10 and c11. At 0.04 ns the ECO placed 35 hold buffers; the measured
margin on that layout was 0.06 ns, and ``make hold-margin`` failed it. At
0.06 ns (c11) the ECO placed 125 hold buffers, 784 in all stages
(8,885 um2: 402 ``buf_1``, 7 ``buf_2``, 2 ``buf_4``, 42 ``dlygate4sd1_1``, 77
``dlygate4sd2_1``, 254 ``dlygate4sd3_1``), and the hold margin check passed.
The final DEF of c11 is ``7ce41bb1d43d...``, the same in the main build.
Both whole sign-off runs of c11 with ``--record`` passed (115 MHz: setup
+1.083 ns, 38.74 mW; 125 MHz: +0.388 ns, 42.11 mW; hold +0.093 ns; 498,410
um2; 29 checks each), and the own checks passed on it. The hand-off's
read-back then failed on its GDS: 30 instances reached into the keep-out,
by 65 nm. The rows east of the keep-out began 0.175 um from its edge, and
the kit's cells draw 0.24 um beyond their sides (the fill cells' wells).
Release 1.4's rows keep 0.27 um and more from its keep-out.

c12. The derivative's rows keep 0.24 um from the keep-out
(``keepout_row_margin``); the east rows move by one site. The tree came out
at 0.393 ns of skew, the ECO placed 148 hold buffers (756 in all, 8,515
um2), the hold margin measured 0.034 + 0.019 ns and passed at 0.06 ns, and
no instance of the GDS reaches into the keep-out. Its final DEF is
``b328597d8806...``. The records of c11 were written again for c12 (run
r30).

c12 in figures
--------------

=================================  ==================  ==================
Figure                             c12                 release 1.4 (r25)
=================================  ==================  ==================
die                                1,942.08 x          2,101.92 x
                                   1,387.26 um         1,508.22 um
utilization, floorplan             61.02%              51.58%
band density (placed)              46.8%               36.0%
lane region density (placed)       55.9%               56.0%
gaps' density (placed)             0.0%                3.6 to 30.5%
south slot density (placed)        25.5%               5.2%
global route over capacity         211 tracks          317 tracks
spare clusters, flip-flops         28, 23              45, 32
spare and tie area                 4,777 um2           7,327 um2
hold buffers, closing ECO / all    148 / 756           514 / 1,128
=================================  ==================  ==================
