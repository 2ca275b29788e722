r21: layout with spare cells
============================

Release 1.3's RTL at the frozen outline, macro places, grid and pins, with
the spare clusters of the specification (section Spare cells). The whole
flow takes under a minute on four threads, so each attempt was built to GDS.
Each was judged after the clock tree stage by the stage's own report (setup
and hold on the flow's extraction, and the clock latency of every ``clk``
sink with the macro clock pins) and then on the routed database, the last
two by sign-off's ``timing`` and ``power`` groups
(``signoff run CONFIG --only timing,power``, about five minutes a grade).
Placement was the same in every attempt after B. Figures are from
``build/passaic_mfr/logs`` and the sign-off runs named below.

Spare plan
----------

``scripts/spare_plan.py`` read the floorplan DEF before placement: 1,212 row
segments, sampled every 4 um on every second row. No grid of fewer than 45
points reached every sample within 190 um (the 200 um target less 10 um for
the spread of a cluster), even with the points moved along the rows towards
the samples they serve. An 8 by 5 grid left the rows along the south edge
251 um from a point stuck in a tile channel.

::

  spare plan: 9 x 5 grid, pitch 229.1 x 292.6 um, 45 clusters, farthest row point 186.1 um from a cluster (target 200)
  spare plan: 27 flops (23 checkerboard, 4 for reach), farthest row point 274.5 um from a flop (target 300)
  spare plan: cluster 10 gates + 3 ties 112.5 um2, a flop with its tie 70.8 um2
  spare plan: area 6973 um2 of 7400, room for 6 more flops over the control units

The placement stage then gave five more clusters a flop over the control
units (32 in all, 7,327 um2), and 7 clusters joined the lane region. After
legalization no spare was more than 21 um from its grid point.

Attempts
--------

===  ==============================================  ==============  =======  =======  =======  =======
run  change                                          latency, slow   skew     setup    hold     power
                                                     (finish, ns)    (ns)     (ns)     (ns)     (mW)
===  ==============================================  ==============  =======  =======  =======  =======
B0   release 1.3's RTL and flow, no spares           1.44 to 1.93    0.495    n/r      n/r      n/r
B1   spares                                          1.35 to 2.07    0.728    n/r      n/r      n/r
B2   skew bound of 0.4 ns on the tree                1.77 to 2.12    0.358    n/r      n/r      n/r
B3   spare flop clocks tied                          1.50 to 2.02    0.516    n/r      n/r      n/r
B4   SRAM clock nets tried and measured              1.38 to 1.95    0.567    +0.403   +0.074   41.39
B5   closing ECO's hold margin 0.11 ns               1.38 to 1.95    0.570    +0.402   +0.114   41.42
B6   rails carried across a strap (run r20)          1.39 to 1.97    0.577    +0.381   +0.111   41.32
===  ==============================================  ==============  =======  =======  =======  =======

Latency and skew are the flow's own at the slow corner after the closing ECO,
over every ``clk`` sink with the macro clock pins. Setup, hold and power are
sign-off's at 125 MHz; n/r is not run. B0 is release 1.3's flow rebuilt from
976b15f.

B1. With the spares, the tree stage read a skew of 0.777 ns. The latest
registers were lane 1's, behind a gate copy whose clock came over 290 um from
a ``buf_1`` at the lane region's edge, 0.75 ns after the earliest lane gate.
The same wire was in release 1.3 (lane 1 at 1.99 ns). The tree builder's
default bound is 10% of the period, so it spent up to 0.8 ns of skew on
timing.

B2. ``clock_tree_synthesis -max_skew 0.4`` on the trunk of ``clk`` and
``tck`` held the tree's own skew at 0.16 ns (its report), and the flow's
figure fell to 0.358 ns. The placed-design check then found the clock pin
of every spare flop on no net: the spare stage had taken only pins of
signal type SIGNAL, and a clock pin has its own type.

B3. With the clock pins tied, the tree stage read setup -0.25 ns and a skew
of 0.805 ns. Four SRAMs were clocked from nets 420 to 550 um away, chosen by
the driver's arrival alone, and came up to 0.39 ns after their target (bank
4 at 1.996 ns against 1.611 ns). The long wire also delayed the registers
already on the net.

B4. For each SRAM the stage now tries the six nets within reach nearest in
time, measures the clock pin with the wire and the push on the net's other
sinks, and keeps the latest that is not more than 0.08 ns after the target;
it reaches to 300 and 600 um only when none within 150 um comes that close.
Setup after the tree returned to +0.21 ns. Sign-off at 125 MHz then read
setup +0.403 ns and power 41.39 mW (115 MHz: +1.098 ns, 38.08 mW), both
better than release 1.3, but hold +0.074 ns at the fast corner against
+0.108 ns. The worst hold paths run from ``scan_in[7]`` and between lane
registers on scan data, and each sat just above the closing ECO's margin of
0.07 ns.

B5. The closing ECO repairs hold to 0.11 ns. It placed
519 hold buffers (134 in B4, 198 in release 1.3), and sign-off read hold
+0.114 ns, setup +0.402 ns, clock latency 1.597 ns, skew 0.365 ns and port
skew 0.259 ns. Sign-off's ``placement`` group read a cell area of
503,498 um2, 1,174 um2 under the goal, at 53.70% utilization with 30,781
placed cells.

B6 (the release build). The 112 VDD rails that stopped 0.01 um short of a
TopMetal1 strap west of two tiles (run r20) are carried across it with the
via stack of a full crossing. Sign-off's drc and lvs passed on this layout,
the worst electromigration ratio of the workload fell from 0.523 to 0.477,
and the routed layout changed with the rails: 511 hold buffers, setup
+0.381 ns and hold +0.111 ns at 125 MHz, cell area 503,420 um2. The whole
runs that recorded its figures and the release run r23 judge this layout.

Not checked
-----------

Attempts B1 to B3 were not run through sign-off. The spare check
(``scripts/check_spares.py``) ran after every stage of B3 to B6 and passed.
