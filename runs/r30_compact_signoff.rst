r30: the derivative's whole sign-off, own checks and records
============================================================

Layout c11 of run r29 (commit b1df7c4, final DEF ``7ce41bb1d43d...``) was
signed off whole at both grades with ``make compact-record`` (two runs of
eight threads one after the other, beside the timed sweep's simulations at
the lowest priority), and the project's own checks ran on it with ``make
compact-own-checks``. Its records were committed as e010c50. The hand-off's
read-back then failed on the GDS (run r29), and layout c12 (commit cddf468,
final DEF ``b328597d8806...``) was made. Its records were written again
by ``--record`` runs of the checks that give the figures (design, bench,
size, placement, slack, power, constrained, exceptions and goals, then
routing for the wire length) at four threads each, commit 613bbe2; those
runs are not sign-offs (``SIGNOFF PARTIAL``). Release run r31 signs c12 off
whole.

Whole sign-off of c11
---------------------

.. code-block:: text

   SIGNOFF PASS passaic_mfr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS passaic_mfr_compact_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  gatesim      24 of 24 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  goals        6 of 6 items passed, 0 s

==============================  ====================  ====================
Figure (c11)                    115 MHz               125 MHz
==============================  ====================  ====================
setup, slow corner              +1.083 ns             +0.388 ns
hold, fast corner               +0.093 ns             +0.093 ns
workload power                  38.74 mW              42.11 mW
cell area                       498,410 um2           498,410 um2
port skew, func / shift (slow)  0.107 / 0.259 ns      0.107 / 0.259 ns
lines, branches                 100%, 100%            100%, 99.72%
mutants caught                  28/30, 17/20          28/30, 17/20
==============================  ====================  ====================

The worst setup path is a snapshot macro's read (``u_snapshot_buffer.
u_sram_1`` to its capture register ``gen_capture[1].data[7]``); the worst
hold path is the TAP's status synchronizer (``gen_status_sync[3]``, stage 1
to stage 2, on ``tck``). Mutants 3, 31, 92, 110 and 112 survive at both
grades, as in release 1.5 (``mutants/mutants.csv`` of each run).

Own checks of c11
-----------------

``OWN CHECKS PASS on build/passaic_mfr_compact``: scan shift through all
eight chains of 469, the four-state check, ``gate_mbist`` and ``gate_tap``
on RTL and the final netlist, the gate activity and collar reset tests, the
status reset test on the RTL and the final netlist, the equivalence of the
placed netlist with the derivative's RTL (``EQUIVALENT (exit 0)``), four and
eight lanes, the floorplan check, the spare check and the spare reach
(173.8 / 294.8 um), the clock check (insertion 2.056 ns, skew 0.570 ns),
the core reset's arrival (spread 2.831 ns slow, 1.088 ns fast, recovery
+2.10 ns slow), drop (0.432% VDD, 0.475% VSS at the workload; 0.539% and
0.593% at 1.25 times), electromigration 0.439 (workload) and 0.421 (MBIST
window, 40.34 mW), the monitor ring at 2.41 times the core mean, the hold
margin (0.06 ns) and the bad-input cases of the floorplan outline, the
hold margin and the spare reach. The worst electromigration segments are
Metal1 VSS pins of cells in one row at (946 to 962, 506.4) um, under the
south row's halo at the band's lower edge: ``load_slew7310``
(``sg13g2_buf_8``), ``_38807_`` and ``_38809_`` (``and2_1``) and two
``rebuffer`` cells (``buf_2``).

Records of c12
--------------

======================  ============  ============
Figure (c12)            115 MHz       125 MHz
======================  ============  ============
setup, slow corner      +1.055 ns     +0.360 ns
hold, fast corner       +0.095 ns     +0.095 ns
workload power          38.82 mW      42.20 mW
cell area               498,911 um2   498,911 um2
wire length             2,107,860 um  2,107,860 um
======================  ============  ============
