r24: port skew of the spare layout
==================================

Release run r23 met every limit of sign-off but missed the specification's
port skew (section Clock tree): the clock reached the result FIFO's output
registers 0.218 ns after the mean arrival at the 177 port registers in the
functional mode, against 2% of the period (0.160 ns at 8.0 ns). Each
attempt below was built to GDS from r23's flow with one change to the clock
tree stage and judged with sign-off's ``timing`` groups
(``signoff run CONFIG --only timing``) on its own routed layout.

Cause
-----

The late registers hang on ``clkbuf_leaf_117_clk`` below
``clkbuf_7_16__f_clk``, a ``buf_2`` with six loads. The clock tree stage
had hung bank 5's SRAM on that net over 516 um, because no net within
300 um came near its target time. It measured the push of each tried net
only at the net's own loads, the buffers below it, so the slower edge that
the long wire gave every branch under the net went unseen.

Attempts
--------

===  ================================================  ===========  ========  =======  ===================
run  change                                            port skew,   setup     hold     other
                                                       func (ns)    (ns)      (ns)
===  ================================================  ===========  ========  =======  ===================
C0   release run r23                                   0.218        +0.381    +0.111
C1   far SRAMs through a buffer of their own           0.142        +0.804    +0.109   ``trst_n`` lost its
                                                       (115 MHz)    (115)              port buffer
C2   push measured at every register below the net     0.130        +0.329    +0.108   clock slew 157 ps
                                                                                       at four pins
C3   both                                              0.137        +0.403    +0.111   every group passes
===  ================================================  ===========  ========  =======  ===================

Setup and hold are sign-off's at 125 MHz unless marked. In C1 the far SRAMs
kept their nets, and the buffer's own delay put snapshot SRAM 0 0.28 ns
after its target; setup at 115 MHz fell on a lane-to-magnitude path and a
repair took ``trst_n``'s port buffer, which sign-off's ``electrical`` check
failed. In C2 bank 5's SRAM went straight onto a leaf 547 um away, whose
long wire broke the clock slew limit (150 ps at the typical corner) at four
result FIFO registers. C3, both changes together, passed every timing group
at both grades: at 115 MHz setup +1.098 ns and hold +0.111 ns, at 125 MHz
setup +0.403 ns, hold +0.111 ns, clock skew 0.326 ns and functional port
skew 0.137 ns, with 514 hold buffers and 502,850 um2 of cells. C3 is the
layout of commit d70fc79, recorded by the whole runs of both grades and
judged again in release run r25.

Metal-only trial on C3
----------------------

``make metal-eco`` planned the trial again from C3's final DEF. It took
cluster ``spare_x5_y3`` (20 clusters were passed over for a pin under
another net's Metal2), put its two inverters in series on
``u_mbist.bus_men``, and hung its flip-flop on ``clknet_leaf_1__00482__copy2``
(5 sinks) with its reset from ``net2751`` (6 loads)::

  metal_eco: dont_touch cleared on 2 spares: spare_x5_y3_inv_0 spare_x5_y3_inv_1
  metal_eco: 8 changed nets, as planned
  metal_eco: 0 cells added, removed, moved or resized
  metal_eco: 0 DRC markers on the whole layout
  metal_eco: +447.28 um of wire on the changed nets
  metal_eco_compare: 30651 nets, 30643 unchanged, 8 differ (0 outside the changed list), 0 listed nets unchanged, 0 components differ, supply nets equal

The trial's sign-off (``make metal-eco-signoff``'s checks, 26 min beside
the record runs) passed frozen, drc, lvs, equiv, every timing group, bench,
power, placement and all 11 goals: cells added, removed, resized and moved
0, ``nets_rerouted`` 8 against at most 8, setup +1.098 ns and hold
+0.111 ns at 115 MHz, clock skew 0.326 ns.

=====================================  ====  ===========  ==========  ==========
net                                    pins  before (um)  after (um)  added (um)
=====================================  ====  ===========  ==========  ==========
``u_mbist.bus_men``                    2     44.73        122.61      +77.88
``spare_x5_y3_inv_0_out``              2     0.00         0.96        +0.96
``spare_x5_y3_inv_1_out``              6     0.00         180.64      +180.64
``clknet_leaf_1__00482__copy2``        7     53.72        174.18      +120.46
``net2751`` (core reset)               8     138.96       206.32      +67.36
``spare_x5_y3_low_1``                  7     18.32        14.96       -3.36
``spare_x5_y3_low_2``                  7     39.72        42.02       +2.30
``spare_x5_y3_low_3``                  2     29.32        30.36       +1.04
total                                                                 +447.28
=====================================  ====  ===========  ==========  ==========

This trial replaces run r22's, which was made on r23's layout.

Not checked
-----------

C1 and C2 were not run through drc, lvs or the drop checks.
