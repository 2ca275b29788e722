r35: the compact layout from the mended sources (release 1.6.1)
===============================================================

The compact layout was built again from ``rtl/`` with the TAP's capture
flag (commits 28eff44 and 400d8d1), in the build folder and in side folders
``build/c14`` and ``build/c15`` with ``make BUILD=...``, at four threads, and
each attempt was judged on the flow's own reports, the own clock check
(``scripts/clock_check.tcl``, skew under 0.6 ns over every sink with the
macros' clock pins) and, for c13 and c15, sign-off. Layouts c1 to c11 are
release 1.6's (run r29).

Function at RTL
---------------

Before any layout, ``signoff run ... --only lock,design,bench,coverage,mutants``
at four threads:

==============================  ===============================  ===============================
Item                            passaic_mfr_compact              passaic_mfr_deep
==============================  ===============================  ===============================
lock, design, bench, coverage,  PASS (five checks), bench 16     PASS (five checks), bench 16
mutants                         items
lines, branches                 100%, 100%                       100%, 100%
mutants, all and control        28/30, 18/20; survivors 3, 31,   28/30, 15/20; survivors 2, 30,
                                92, 112                          92, 109, 111, 112, 113
==============================  ===============================  ===============================

A first run with the TAP test as a thirteenth bench run failed the design
check (``bench/runs: 13 runs (at most 12)``); the test became part of the
powerup run (``+test=powerup +deposit=0 +walk``). The bench's new walk was
seen failing on the unmended TAP (BIST accesses after the reset through
TMS, four results of five missing, the table not loaded) before the mend
and passing after it, and ``tests/cases/tap_walk_bad.sh`` repeats that on
every CI run.

Attempts
--------

==========  ================================================  ==========================================================
Layout      Change                                            Result
==========  ================================================  ==========================================================
c12         the mended sources with release 1.6's flow        finish skew 0.625 ns; own clock check 0.624 ns, MISS. The
                                                              first buffer of the sequencer's tag gate copy stood
                                                              inside the lane region's box without being a member and
                                                              was pushed 320 um west to the region's edge, putting its
                                                              five registers at 2.363 ns against 2.236 for the next
c13         cells of gated branches inside the region's       finish skew 0.545 ns. Sign-off at 115 MHz: setup +1.052,
            box join it                                       hold +0.083 ns, FAIL on clocks (slew 265.89 ps, at most
                                                              150, at two argmax registers behind one gate copy,
                                                              369 um apart) and on record (wire length and excepted
                                                              endpoints beyond 2% of release 1.6's)
c14         several tries at the cause of c13: the gate       the legalizer after the gates' copies had pushed an
            copies legalized with every other cell held;      argmax register 353 um; with every other cell held a
            every clock sink held through the repair; a       gate copy went 269 um instead; holding the sinks through
            buffer on far gated nets after the repair;        the repair cut the flow's setup slack to +0.09 ns; the
            registers moved far put back after it             buffer alone left the two registers at 2.31 ns (skew
                                                              0.662 ns); putting registers back made the legalizer
                                                              push another cell 373 um (skew 0.604 ns). One try
                                                              counted the clock gates as registers (skew 1.40 ns)
c15, first  gate copies within 10 um of the region join it;   two sequencer registers still moved 348 um; a probe of
            registers held through the repair                 the stage showed the tree builder's own legalization
                                                              moving them, not the repair. Skew 0.625 ns
c15         registers held FIRM from the gates' legalization  no register moved, no far gated net; finish skew
            through both tree builds                          0.515 ns, setup +0.40 / hold +0.08 ns (flow, 8.0 ns);
                                                              own clock check 0.515 ns, ok
==========  ================================================  ==========================================================

The cause common to c13 and c14 is the two rows between the lane region's
top edge (861.9 um) and the partial blockages of the north tile gaps
(873.18 um): they are full of registers, and a gate copy set down there, or
a buffer the tree builder adds there, has no room, so the legalizer moves
whatever is cheapest to it, up to 385 um, across the region. The checks
that c14 tried after the repair (registers put back, far gated nets
buffered) stay in the flow and reported nothing to do on c15.

Sign-off of c15
---------------

Both configurations were run whole, one after the other at eight threads,
with ``--record``, which wrote their main figures to ``runs/signoff.csv``
(commit bde767f):

.. code-block:: text

   SIGNOFF PASS passaic_mfr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS passaic_mfr_compact_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===========================  ===========================
Figure                             release 1.6 (r31)            c15 (this run)
=================================  ===========================  ===========================
setup, 115 / 125 MHz               +1.055 / +0.360 ns           +1.110 / +0.415 ns
hold, fast corner                  +0.095 ns                    +0.081 ns
workload power, 115 / 125 MHz      38.82 / 42.20 mW             38.53 / 41.89 mW
cell area                          498,911 um2                  499,746 um2
synthesized cells, registers       23,700                       23,687, 3,810
wire                               2.108 m                      2.060 m
drop at 125 MHz, workload power    0.48% VDD, 0.49% VSS         0.44% VDD, 0.48% VSS
clock skew (sign-off), latency     n/a                          0.434 ns, 1.829 ns
clock slew, worst pin (typical)    n/a                          79.5 ps
port skew, func, slow corner       0.094 ns (125 MHz run)       0.148 ns (limit of the
                                                                specification: 0.160 ns at
                                                                8.0 ns)
coverage at 115 / 125 MHz          100/100%, 100/99.72%         the same
mutants, all and control           28/30, 17/20                 28/30, 17/20 at both grades
=================================  ===========================  ===========================

The port skew is the largest distance of a port register's clock arrival
from the mean over the port registers, as sign-off reports it; its own
bound is 0.5 ns in func and 1.2 ns in shift, and the shift figure is
0.269 ns against 2% of the 40 ns shift period. The release run (r36)
repeats these runs on a clean clone with the own checks.
