r20: electromigration of releases 1.2 and 1.3 traced to segments
=================================================================

Release 1.3 raised the worst electromigration ratio from 0.390 to 0.523 in
the workload window and from 0.317 to 0.504 in the MBIST window (run r19),
while its power fell by a fifth. This run names the worst segments of both
releases in both windows and the cells that draw their current. Nothing in
either layout, in the flow or in the grid was changed.

What was run
------------

Release 1.2 (commit 8b7fd1c) and release 1.3 (commit 976b15f) were each
checked out as a git worktree with a build folder of its own. Release 1.2
ships the functional ECO of release 1.1's layout, and its own checks judge
that layout under the ECO configuration, so ``make eco-layout`` was run on
top of the existing base build. Release 1.3 was built with ``make gds
views`` (56 s). The final DEFs equal those of the release runs: 1.2's ECO
layout ``9ae50948ba8e...`` (r16), its rebuilt base ``3aa08fccb3fd...``
(``eco/base.sha256``), and 1.3 ``b1f64419cfd8...`` (r19). Their
``SPECIALNETS`` sections are identical, so both releases have the same grid.

Sign-off's power and drop ran at 125 MHz in each worktree, in the form that
each release's ``own-checks`` target uses. They ran two at a time with four
threads each:

.. code-block:: text

   # release 1.2
   signoff run signoff/passaic_mfr_125_eco.toml -j 4 --only power,ir --out build/signoff/passaic_mfr_125_eco
   make mbist-window        # build/signoff/passaic_mfr_125_eco-mbist-window
   # release 1.3
   signoff run signoff/passaic_mfr_125.toml -j 4 --only power,ir --out build/signoff/passaic_mfr_125
   make mbist-window        # build/signoff/passaic_mfr_125-mbist-window

In release 1.2 the plain configuration ``signoff/passaic_mfr_125.toml``
judges the rebuilt base of release 1.1, so it was not run there. Every run
passed its power and ir checks, with 52.227 and 49.139 mW for 1.2
and 41.918 and 40.47 mW for 1.3, as in runs r16 and r19. The electromigration
check was then run as ``own-checks`` calls it, and it gave the figures of the
release runs:

.. code-block:: text

   python3 scripts/em_check.py build/passaic_mfr_eco/final/passaic_mfr.def build/signoff/passaic_mfr_125_eco/ir \
       --mbist build/signoff/passaic_mfr_125_eco-mbist-window/ir
   workload: 456784 segments and vias judged, worst ratio 0.390, 0 over the limit
   mbist: 456784 segments and vias judged, worst ratio 0.317, 0 over the limit

   python3 scripts/em_check.py build/passaic_mfr/final/passaic_mfr.def build/signoff/passaic_mfr_125/ir \
       --mbist build/signoff/passaic_mfr_125-mbist-window/ir
   workload: 454630 segments and vias judged, worst ratio 0.523, 0 over the limit
   mbist: 454630 segments and vias judged, worst ratio 0.504, 0 over the limit

Segment listing
---------------

``scripts/em_segments.py`` is new. It judges every segment exactly as
``scripts/em_check.py`` does, because it imports that script's readers and
judgement. For each listed segment it then names the cells whose supply
current the segment carries. For a segment on a Metal1 rail, or on a cell's
supply pin along a rail, it finds the rail stretch between the nearest Via1
feeds on either side. It takes the rail's lowest cell voltage on VDD, or its
highest on VSS, from the drop run's ``NET.voltage.csv`` as the point where
the currents of the two feeds meet, and lists the cells between the segment
and that point. Their power comes from ``power/instances.tsv`` of the same
run. Around a via or strap it lists the cells and macros with a pin of the
net within 10 um. Cells are classed as clock gates (``sg13g2_slgcp_1``),
copies of a gate (names ending in ``_copyN``), flip-flops, clock buffers
(any other cell with a pin on a ``USE CLOCK`` net), tie cells and logic.
The script also reports each rail end that lies more than 40 um beyond its
last feed.

The fed power at 1.2 V is compared with the segment's current. At the worst
rail segment the fed cells draw 100% of it in 1.2 and 94% in 1.3 in the
workload, and 123% in 1.3's MBIST window. The low point falls on one cell,
which is counted whole, so the share ranges from 48 to 187% at other
segments. Where it is far lower, as at ranks 2 and 5 of 1.3's workload (0 and
8%), the segment carries current that runs along the rail from one strap to
the next. Release 1.3 was listed with this command:

.. code-block:: text

   python3 scripts/em_segments.py build/passaic_mfr/final/passaic_mfr.def build/signoff/passaic_mfr_125/ir \
       --mbist build/signoff/passaic_mfr_125-mbist-window/ir --worst 5 --apart 20 --at 921.00,714.79 --at 1804.49,1415.20

The ``--at`` places are release 1.2's worst segments. Release 1.2 was
listed with its ECO layout's DEF and folders, and with ``--at`` on release
1.3's worst segment and on rank 2 of its MBIST window. The tables give the
five worst segments at least 20 um apart. Place is the segment's middle in
um. Cells fed are named with their power in the window.

Release 1.2, workload (0.390)

====  =====  ======  ==========  ==================  ===================================================
rank  ratio  mA      net, layer  place               cells fed
====  =====  ======  ==========  ==================  ===================================================
1     0.390  0.0487  VDD Metal1  (921.00, 714.79)    ``clkbuf_3_2__f__00462_`` (buf_8, lane 4 gate's
                                                     tree) 39.0 uW, a lane 4 accumulator flop 10.6 uW,
                                                     ``clkbuf_leaf_13__00462_`` (inv_8) 7.9 uW
2     0.370  0.0462  VSS Metal1  (1056.79, 1209.33)  five MBIST and sequencer flops, 26.6 uW
3     0.357  0.0446  VSS Metal1  (988.78, 960.21)    ``clkbuf_3_6__f__00459_`` (buf_8, lane 1) 38.1 uW,
                                                     two lane 1 coefficient flops 18.1 uW
4     0.351  0.0438  VSS Metal1  (1302.39, 763.59)   ``clkbuf_8_0__f_clk`` (buf_8) 25.1 uW,
                                                     ``clkbuf_2_0_0_clk`` (inv_8) 21.9 uW, two flops
5     0.333  0.0415  VSS Metal1  (465.23, 1209.41)   ``clkbuf_leaf_91_clk`` (buf_4) 9.6 uW, a flop
====  =====  ======  ==========  ==================  ===================================================

Release 1.2, MBIST window (0.317)

====  =====  ======  ==========  ==================  ===================================================
rank  ratio  mA      net, layer  place               cells fed
====  =====  ======  ==========  ==================  ===================================================
1     0.317  0.9137  VSS Metal5  (1804.49, 1415.20)  strap over bank 4's SRAM
2     0.305  0.8784  VSS Metal5  (1161.76, 1415.20)  strap over bank 2's SRAM
3     0.303  0.8731  VDD Metal5  (1488.00, 90.02)    strap over bank 9's SRAM
4     0.300  0.0374  VSS Metal1  (606.77, 816.62)    ``clkbuf_3_1__f__00459_`` (buf_8, lane 1) 42.7 uW
5     0.291  0.0363  VDD Metal1  (921.00, 714.79)    as rank 1 of the workload, 44.4 uW
====  =====  ======  ==========  ==================  ===================================================

Release 1.3, workload (0.523)

====  =====  ======  ==========  ==================  ===================================================
rank  ratio  mA      net, layer  place               cells fed
====  =====  ======  ==========  ==================  ===================================================
1     0.523  0.0652  VDD Metal1  (919.38, 517.54)    ``clkbuf_leaf_12_clk`` 35.5 uW,
                                                     ``clkbuf_1_0_0_clk`` 24.3 uW,
                                                     ``clkbuf_5_13__f_clk`` 13.1 uW (all buf_8 of the
                                                     clk tree), 16 logic cells 1.0 uW
2     0.369  0.0442  VSS Metal1  (474.09, 1201.83)   idle snapshot flops and tie cells, 0.0 uW (current
                                                     between the straps at x 430.77 and 511.77)
3     0.338  0.0422  VSS Metal1  (1314.55, 755.85)   ``clkbuf_3_2_0_clk`` (buf_8) 24.3 uW, a lane 5
                                                     flop 9.1 uW, 28 logic cells 10.2 uW
4     0.329  0.0410  VDD Metal1  (920.87, 608.26)    ``clkbuf_1_0__f__00476__copy1`` (buf_8, tree of a
                                                     lane 4 gate copy) 42.0 uW
5     0.324  0.0404  VSS Metal1  (442.89, 1270.21)   snapshot flops and a leaf, 4.0 uW (current
                                                     between straps)
====  =====  ======  ==========  ==================  ===================================================

Release 1.3, MBIST window (0.504)

====  =====  ======  ==========  ==================  ===================================================
rank  ratio  mA      net, layer  place               cells fed
====  =====  ======  ==========  ==================  ===================================================
1     0.504  0.0629  VDD Metal1  (919.38, 517.54)    as rank 1 of the workload, with
                                                     ``clkbuf_1_1_0_clk`` 19.9 uW, 92.8 uW in all
2     0.461  0.0575  VDD Metal1  (1023.58, 450.15)   ``clkbuf_0__00482_`` (inv_8, MBIST controller
                                                     gate's tree) 26.9 uW, ``clkbuf_4_5__f_clk``
                                                     12.8 uW, ``u_mbist.u_controller_gate.u_cell``
                                                     7.9 uW, five flops 18.4 uW
3     0.262  0.0315  VSS Metal1  (457.29, 1209.81)   0.8 uW (current between straps)
4     0.260  0.0325  VDD Metal1  (759.02, 517.54)    ``clkbuf_leaf_40_clk`` 30.3 uW and four more cells
                                                     of the clk tree, 72.9 uW in all
5     0.257  0.7404  VSS Metal5  (1804.49, 1415.20)  strap over bank 4's SRAM
====  =====  ======  ==========  ==================  ===================================================

Every cell-pin segment in these tables is judged at the 0.26 um width of a
small cell's pin (limit 0.26 mA), which the solver routes rail current
through. Along the rail itself the worst segment of 1.3 is 0.309.

Cause
-----

The rise comes from the clk tree, the tree of the ungated clock above the
clock gates. Release 1.3's worst segment, in both windows, is the VDD rail
at y 517.86 um between the VDD TopMetal1 straps at x 845.77 and 926.77. It
lies in the rows just below the lane region's south edge (y 525.36). From
the strap at x 926.77 it carries 0.065 mA west to three or four
``sg13g2_buf_8`` of the clk tree within 30 um of each other. Two of them
(``clkbuf_1_0_0_clk`` and ``clkbuf_1_1_0_clk``) are the two trunk buffers
just below the root, and ``clkbuf_leaf_12_clk`` is a leaf that clocks five
lane clock gates inside the region, four of them copies, up to 543 um away
(counted along x plus y).
In release 1.2 the same place carried 0.0017 mA (0.008), and release 1.2's
worst place (y 714.42, lane 4's gated tree) reads 0.104 in release 1.3.

The clock runs at full rate in both windows, so this segment hardly changes
between them. Release 1.2's MBIST figure was a Metal5 strap over bank 4's
SRAM, which fell from 0.9137 to 0.7404 mA (0.317 to 0.257) although the
macros draw 18.31 mW in that window in both releases. The strap therefore
also carries current of the grid around it, which gating lowered. This was
not traced further. The MBIST figure of 1.3 is set by the same clock cells
as the workload figure.

The clock tree stage builds the clk tree after the lane region has been
created again. Only the lane gates' own trees join the region, and the
legalizer keeps every other cell out of it. In release 1.3 the clk tree
clocks 163 gates, where release 1.2 had six, and 50 of them are lane gates
and their copies inside the region. The clk tree cells that serve them
therefore stand in the rows along the region's edge, and their long wires
draw eight-fold buffers. This is the mechanism that run r09 described for
the lane trees. Read from the two final DEFs' clock nets and power tables,
65 nets of the clk tree drive gate clock pins in 1.3, against 5 in 1.2, and
16 of their drivers stand at the region's edge. Within 20 um outside the
lane region stand 32 ``sg13g2_buf_8`` of the clk tree (643 uW) in 1.3, against 8
``sg13g2_buf_8`` and 3 ``sg13g2_inv_8`` (280 uW) in 1.2. This count was a
one-off reading of the DEFs and is not a project script.

The two hypotheses, tested on the listing:

- Current gathered under the 163 gate copies. Not so. The gate cells draw
  about 8 uW each and stand inside the region at their registers' medians.
  None of the five worst segments of either window in 1.3 feeds a gate or a
  copy, except rank 2 of the MBIST window, which feeds the original MBIST
  controller gate. The copies take part in two other ways. They are the
  sinks that pull the clk tree's leaves to the region's edge, and the first
  buffer of a copy's own tree sets rank 4 of the workload (0.329).
- A row that 1.3's placement filled more densely. The rows at the worst
  place are fuller in 1.3 (82% and 92% of the span against 51% and 80% in
  1.2). However, the 16 logic cells on the fed stretch draw 1.0 uW of its
  73.9 uW in the workload and none in the MBIST window. Utilization of the
  core moved from 53.74% to 53.41%. Density is not the cause.

Supply grid
-----------

The worst segments of 1.3 lie on rails fed from both ends, 81 um apart, and
are not at a fault of the grid. The listing does show one weak spot, which
is the same in both releases. West of banks 9 and 8, 56 VDD rails (y 26.46
to 525.42 um) end at the macros' halo at x 1085.76. The VDD TopMetal1 strap
at x 1088.77 starts at 1085.77, 0.01 um beyond those ends, so it drops no via
onto them, and the rails are fed from the strap at x 1007.77 alone over 78 um:

.. code-block:: text

   grid VDD: 601 rail stretches on Metal1, 0 without a feed, 224 ends more than 40 um beyond their last feed
      78.0 um from the feed at x 1007.77 to the end at x 1085.76: 56 rails, y 26.46 to 525.42, a TopMetal1 strap of VDD 0.01 um beyond the end

Rank 2 of 1.3's MBIST window (0.461) lies on one of these rails at y 449.82.
There the MBIST controller's new gate, the first inverter of its tree and
a clk tree buffer stand between x 1023 and 1079 um and draw all their
current from the feed at x 1007.77. Release 1.2 read 0.034 at that place.
The other long rail ends of the listing (up to 67.6 um on VSS) stop at a
macro halo with no strap of their net within 5 um. The grid was not changed.

Not checked
-----------

The listing's cells fed are an estimate, because the low point splits a
rail at one cell. The drop runs are static, at the typical corner, at 125 MHz
only, and the 115 MHz windows were not run. No layout change was tried, so
the effect of letting the clk tree's cells into the lane region, or of
feeding those rails from the strap at x 1088.77, is not measured. ``tests/cases/em_segments_bad.sh``
lists a small good case and rejects a missing DEF, a DEF without nets, an
IR folder without ``VSS.current.csv`` or ``VSS.voltage.csv``, a current and a
power that are not numbers, and a missing MBIST folder. It ran on its own,
and ``tests/cases/run_bad_inputs.sh``, which now calls it, was not run as a
whole.
