r23: release run of release 1.4
===============================

Commit e14a4d3 was cloned into a new folder and ``make signoff`` was run
there with an empty build folder and an empty ``HOME``. The flow built the
layout from the RTL; its final DEF (``14273ed9890b...``) equals that of the
working build that recorded the figures (commit a4cdcc1). The whole run
took 1 h 20 min 39 s with eight threads a sign-off run.

.. code-block:: text

   SIGNOFF PASS passaic_mfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed
   PASS  record       25 of 25 items passed
   OWN CHECKS PASS on build/passaic_mfr

``make handoff`` in the same folder then failed: the read-back counted the
482 outputs of unused spare cells, which are on no net, as unannotated
drivers in each SPEF. Commit c17ffad counts them apart (a SPEF with one
signal net removed still fails the read-back). The clone was brought to
c17ffad, whose changes after e14a4d3 are that fix, documents and run
records, and ``make handoff`` wrote and read back every view in 18 s, the
spare list included::

   read: SPEF build/passaic_mfr/handoff/passaic_mfr_slow.spef on the netlist: SPEF slow annotated, 0 drivers unannotated, 0 partially, 482 unused spare outputs on no net
   read: spare list build/passaic_mfr/handoff/spares.csv: 482 spares in 45 clusters, each against the DEF's cell, place and orientation
   readback passed

Release 1.4 is therefore commit c17ffad.

Before and after
----------------

Release 1.3 is run r19; release 1.4 is this run. Slack in ns from
``scripts/worst_paths.py``.

=====  ======  =====  =========  =========  =========  =========  =================================
mode   corner  check  r19 115    r19 125    r23 115    r23 125    worst path of r23
=====  ======  =====  =========  =========  =========  =========  =================================
func   slow    setup  +1.032     +0.337     +1.076     +0.381     bank 10 SRAM read to capture
func   fast    hold   +0.108     +0.108     +0.111     +0.111     lane 4 register to register
shift  slow    setup  +4.329     +4.329     +4.268     +4.268     ``tdo`` port budget
shift  fast    hold   +0.109     +0.109     +0.111     +0.111     as func
mbist  any     both   as func    as func    as func    as func    as func
=====  ======  =====  =========  =========  =========  =========  =================================

==============================  ====================  ====================
figure                          r19                   r23
==============================  ====================  ====================
workload power, 115 / 125 MHz   38.56 / 41.92 mW      38.02 / 41.32 mW
MBIST window power, 125 MHz     40.47 mW              39.98 mW
static drop at 1.25 x, 125 MHz  0.60% VDD, 0.65% VSS  0.58% VDD, 0.64% VSS
electromigration, workload      0.523                 0.477
electromigration, MBIST window  0.504                 0.458
clock latency, sign-off (slow)  1.596 ns              1.603 ns
clock skew, sign-off            0.349 ns              0.389 ns
port skew, sign-off, func       0.099 ns              0.218 ns
port skew, sign-off, shift      0.249 ns              0.274 ns
insertion and skew, own check   1.931, 0.495 ns       1.969, 0.577 ns
hold buffers, closing ECO       198                   511
placed instances                29,866                30,749
cell area                       494,767 um2           503,420 um2
utilization of the core         53.41%                53.70%
spares with their tie cells     none                  7,327 um2, 649 cells
scan chains                     469 each              469 each
monitor ring density            3.45 x core mean      3.50 x core mean
coverage, 115 and 125 MHz       100/100, 100/99.72    100/100, 100/99.72
mutants, all and control        28/30, 18/20          28/30, 17/20 (115),
                                                      28/30, 18/20 (125)
==============================  ====================  ====================

Port skew in the functional mode missed the specification's 2% of the
period (0.160 ns at 8.0 ns, section Clock tree): the result FIFO's output
registers on ``clkbuf_leaf_117_clk`` arrive at 1.821 ns against a mean of
1.603 ns over the 177 port registers. Their branch (``clkbuf_7_16__f_clk``,
a ``buf_2``) also clocks bank 5's SRAM, which the clock tree stage hung on
it over 516 um, because no net within 300 um came near its target; the
long wire slows the branch. Sign-off's own bound (0.5 ns) passed. A trial
that feeds such a far SRAM through a buffer of its own beside the net's
driver brought the functional port skew to 0.142 ns at 115 MHz, but the
tried nets then clocked snapshot SRAM 0 0.28 ns after its target, setup at
115 MHz fell to +0.804 ns, and a repair left ``trst_n`` without its port
buffer (sign-off's ``electrical`` check). A second trial kept the SRAMs on
the tried nets but measured each candidate's push at every register below
the net rather than at the net's own loads. Bank 5 then went to a leaf
547 um away and came 0.35 ns after its target; the functional port skew at
125 MHz was 0.130 ns, but setup fell to +0.329 ns and four result FIFO
clock pins broke the clock slew limit (157 ps against 150 ps at the typical
corner). Neither trial was taken, and both were judged with sign-off's
``timing`` groups on a routed build of their own.

At 115 MHz the control mutant 110 (the MBIST controller's gate enable held
at 1) survived, where the 125 MHz run set it aside by rule and the record
run at 115 MHz proved it equivalent; its proof ran near the time limit. The
gate activity test fails on that gate held open
(``tests/gate_activity/run.sh --bad open=u_mbist.u_controller_gate``).

Electromigration
----------------

Listed as in run r20 with ``scripts/em_segments.py`` on this run's drop
folders (``--worst 40 --apart 20``). The five worst segments of both windows
lie on the VDD rails at y 1440 to 1486 um between the strap at x 1088.77 and
a TopMetal1 segment at x 1050.44, the rails that the grid now carries across
that strap (run r20, section Supply grid). No cell stands on that stretch,
so the current is grid current between the two straps.

==========  =====  ======  ==================  ====================================================
window      ratio  mA      VDD Metal1 rail at  cells fed
==========  =====  ======  ==================  ====================================================
workload    0.477  0.1007  (1054.56, 1485.54)  none; 0.455 to 0.477 on the rails below it
MBIST       0.458  0.0967  (1054.56, 1485.54)  as the workload
workload 7  0.344  0.0727  (1243.26, 578.34)   ``clkbuf_1_0__f__00477__copy4`` (buf_8, tree of a
                                               lane 5 gate copy) 38.0 uW, six lane 5 flops 51.4 uW
workload 8  0.336  0.0419  (920.87, 608.26)    ``clkbuf_1_0__f__00476__copy1`` (buf_8, lane 4)
                                               43.2 uW
MBIST 7     0.288  0.0360  (939.09, 518.17)    the rail below the lane region's south edge
==========  =====  ======  ==================  ====================================================

Release 1.3's worst place (919.38, 517.54) reads 0.049 in the workload and
0.034 in the MBIST window, and the MBIST controller's rail at
(1023.58, 450.15), fed now from both ends, reads 0.024 and 0.050.

Spares
------

``scripts/check_spares.py`` passed after the clock tree, routing, the
closing ECO and the finish stage, and in the own checks. The hand-off's
``spares.rst`` gives 482 gates and flip-flops of 6,114.5 um2 and 73.8 nW at
the typical corner, with 167 tie cells of 1,212.0 um2. The farthest standard
cell is 191.2 um from a spare gate of each kind and 272.9 um from a spare
flip-flop, and over the control units 170.6 and 249.5 um.

CI
--

``.ci/run`` on a clean clone of e14a4d3 with an empty ``HOME``, with nothing
else running on the machine, passed in 1,000 s (16 min 40 s). It now runs
its two sign-off runs beside the other steps.

Not checked
-----------

Port skew in the functional mode is over the specification's bound, as
above. The metal-only trial (run r22) ran on the working build of the same
layout, not on this clone. The hand-off ran at c17ffad, not at e14a4d3.
