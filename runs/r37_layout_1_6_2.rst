r37: the compact layout with the TAP's copy clear mended (release 1.6.2)
=========================================================================

The TAP's copy clear was mended in ``rtl/`` (commit cf217c4): a flag loaded
beside the MBIST request on the falling edge of ``tck``, set by a load of 1,
clears the done and pass copies at the next rising edge, where the term
before it held the capture flag that a core reset clears at once. The
compact layout was then built again in the build folder at four threads
(layouts c16 to c22), each attempt judged on the flow's own reports, the
own clock check (``scripts/clock_check.tcl``) and, for c18 and c22, the
whole sign-off at 115 MHz. Layouts c12 to c15 are release 1.6.1's (run
r35).

Function at RTL
---------------

The testbench's tap run gained four core resets near the falling edge of
``tck`` in the Update-DR of a write of 1, each after a run to done with
every pass bit: 3 ns before the edge, and 2, 12.5 and 23 ns after it. On
the sources of release 1.6.1 the run ended in ``BENCH FAIL: 3 errors``, one
for each reset after the edge (``MBIST status 111111111111111 with rst_n
2.0 ns from the falling edge of tck in Update-DR of a write of 1``, and the
same at 12.5 and 23 ns). With the mend it passes, and all twelve bench runs
of the design description passed at both organizations in the simulator
(run by hand, 24 simulations, 33 s). ``tests/cases/update_reset_bad.sh``
repeats the failing and the passing run in CI's bad inputs. The bench
probes (``tb/probes.sh``, with and without ``bench_tap_posedge.patch``),
``tests/cases/mbist_bad.sh``, ``tests/cases/tap_walk_bad.sh`` and the RTL
runs of the gate TAP, gate MBIST, status reset, x-check and collar reset
tests passed after the three patches on ``mfr_tap.sv`` were written anew
for its new lines.

Attempts
--------

==========  ================================================  ==========================================================
Layout      Change                                            Result
==========  ================================================  ==========================================================
c16         the mended sources with release 1.6.1's flow      finish skew 0.895 ns: the legalization after the timing
                                                              repair in the tree stage pushed two trunk buffers 228 um
                                                              out of the two full rows above the lane region
                                                              (``clkbuf_leaf_68_clk``, the only driver of lane 2's gate
                                                              copy 1, and ``clkbuf_8_23__f_clk``); a probe of the
                                                              stage listed every cell the repair's legalization moved
                                                              over 30 um
c17         registers and the cells of the built trees held   finish skew 0.596 ns: a trunk ``buf_1`` that drives only
            FIRM until the repair is legalized                lane 2's gate copy 8 stood at the lane region's edge,
                                                              324 um from it, put there by the tree builder's own
                                                              legalization; its wire made the branch 0.36 ns late
c18         trunks built with the region lifted, trunk cells  finish skew 0.351 ns, flow setup +0.31 ns at 8.0 ns.
            inside its box join it afterwards (50 cells)      Sign-off at 115 MHz: FAIL on electrical (a ``buf_1`` that
                                                              drives four collar gates' copies: 325.6 fF, at most 300)
                                                              and on the cell-area goal (504,750 um2, at most
                                                              504,672); ``make hold-margin`` measured 0.045 + 0.018 ns,
                                                              over the 0.06 ns setting
c19         trunk buffers moved to their loads in the region  15 buffers moved; finish skew 0.535 ns, cell area
            instead of lifting it (tried, not kept)           508,435 um2 (flow figure)
c20, c21    the layout form of the constraints gives          area 501,360 um2, skew 0.451 ns, but hold -15.71 ns at
            ``scan_en`` the shift mode's 24 ns through a      ``scan_en``: the layout tool swaps a max input delay under
            negative input delay (tried, not kept)            the min, so the -16 ns became the min
c22         c18's tree with ``scan_en`` timed at the          finish skew 0.357 ns, flow setup +0.24 / hold +0.10 ns at
            functional period with no input budget in the     8.0 ns, cell area 502,729 um2; own clock check 0.357 ns,
            layout form; capacitance repaired with a 15%      ok; ``make hold-margin`` 0.032 + 0.020 ns, within the
            margin and hold with 0.07 ns in the closing ECO   setting
==========  ================================================  ==========================================================

The area of c18 came from the tree stage's setup repair. Its worst
endpoints were the scan-enable pins of the banks' read-gate copies, reached
from ``scan_en`` through a chain of 18 buffers, which missed by 4.5 ns with
40% of the 8.0 ns period taken outside the block. On c15 and c16 the
repair's rebuffering step took out 800 and 937 buffers of the placement's
slew repair (on c15 after sizing had cleared those misses, on c16 with them
at -0.55 ns; c16's stage run again on the same placement for this); on c18
the sizing left them at -0.49 ns, the rebuffering step was taken back, and
4,000 um2 of slew buffers stayed.
``scan_en`` changes only in shift, which sign-off times at 40 ns with 24 ns
for the block; the layout form now gives it the whole functional period
(commit eed591b). Sign-off's modes are unchanged.

Sign-off of c22
---------------

Both configurations were run whole, one after the other at eight threads,
with ``--record``, which wrote their main figures to ``runs/signoff.csv``
(commit a79625d):

.. code-block:: text

   SIGNOFF PASS passaic_mfr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS passaic_mfr_compact_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===========================  ===========================
Figure                             release 1.6.1 (r36)          c22 (this run)
=================================  ===========================  ===========================
setup, 115 / 125 MHz               +1.110 / +0.415 ns           +1.022 / +0.327 ns
hold, fast corner                  +0.081 ns                    +0.100 ns
workload power, 115 / 125 MHz      38.53 / 41.89 mW             38.64 / 42.00 mW
cell area                          499,746 um2                  502,729 um2
synthesized cells                  23,687                       23,671
wire                               2.060 m                      2.110 m
clock skew (sign-off), latency     0.434 ns, 1.829 ns           0.222 ns, 1.702 ns
clock slew, worst pin (typical)    79.5 ps                      63.8 ps
port skew, func / shift, slow      0.148 / 0.269 ns             0.107 / 0.115 ns
own clock check, skew, insertion   0.515, 2.196 ns              0.357, 1.889 ns
utilization, floorplan / finished  61.03% / 63.32%              61.04% / 63.43%
global routing overflow            29 tracks                    100 tracks (0 edges short)
coverage at 115 / 125 MHz          100/100%, 100/99.73%         the same
mutants, all and control           28/30, 18/20                 28/30, 18/20 at both grades
=================================  ===========================  ===========================

The mutant draw changed with the design: the survivors are 3, 31 and 92,
as before, and 113 (``u_mbist.step[2]`` inverted at the input of the
increment in the controller's LEAVE state). By reasoning, not proof or
test, 113 is unobservable outside the scan chains: in LEAVE the mutant
counts 0, 5, 2 where the design counts 0, 1, 2, so ``bist_on`` falls and
IDLE is entered at the same edges, and ``step`` is cleared on the way from
IDLE into the next run before it is read. Mutant 110 of the earlier draw,
the controller's gate enable stuck at 1, is 111 in this draw and was
proved equivalent in both runs.

Own checks on c22
-----------------

``make own-checks`` on c22 after the two sign-off runs ended in ``OWN
CHECKS PASS on build/passaic_mfr_compact`` (about 20 min with the MBIST
window's sign-off run of power and drop at eight threads). Its figures:

==================================  ==================================================
Check                               Result
==================================  ==================================================
MBIST window (125 MHz, typical)     40.61 mW, sign-off's ``power`` and ``ir`` passed
drop at 1.25 x the 125 MHz          0.546% VDD, 0.587% VSS (0.436% and 0.470% at the
workload power                      workload's power), limit 2%
electromigration, 1.25 x current    0.443 in the workload window, 0.363 in the MBIST
over 0.6 of the LEF limit           window, at most 1 (0.266 and 0.218 of the LEF limit)
clock check                         skew 0.357 ns, insertion 1.889 ns
reset arrival, slow / fast          spread 3.377 / 1.317 ns, margin 4.253 / 6.543 ns
spares and reach                    28 clusters, 21 flip-flops, 301 cells; farthest cell
                                    176.1 um from a spare gate, 293.0 um from a spare
                                    flip-flop
hold margin                         0.032 + 0.020 ns, so 0.06 ns; the ECO used 0.07 ns
netlist tests                       scan shift (8 chains of 469), x-check, gate MBIST,
                                    gate TAP, status reset on the final netlist; gate
                                    activity, collar reset, status reset on the RTL;
                                    equivalence of the placed netlist; lanes 4 and 8
==================================  ==================================================

CI ran on a clean clone of fda3022 (the mended sources, tests and
documents, before the flow's changes) beside the c18 sign-off run: ``CI
PASS`` in 14 min 53 s, the bad inputs with ``update_reset_bad.sh`` among
them.
