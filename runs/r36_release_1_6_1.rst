r36: release run of release 1.6.1
=================================

Commit e7340bc was cloned into a new folder, and ``make signoff`` was run
there with an empty build folder and an empty ``HOME`` (started 18:00:46
UTC), then ``make handoff``. The flow built the compact layout from
``rtl/`` at 8.0 ns; its final DEF (``621da354f38e...``) equals layout c15's
of run r35. The two lanes ran side by side with four threads a sign-off
run: both grades of the layout and its own checks, and the deep-bank
derivative's RTL-level checks. CI ran on another clean clone of the same
commit beside the first 19 minutes of it (``CI PASS`` in 820 s); CI alone
on bde767f took 843 s and failed only the floorplan and pin bad inputs,
which e7340bc mends.

.. code-block:: text

   SIGNOFF PASS passaic_mfr_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_compact_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OWN CHECKS PASS on build/passaic_mfr_compact
   DEEP RTL PASS: lock,design,bench,coverage,mutants, status reset, gate activity and collar reset on the deep-bank derivative's sources
   RELEASE SIGN-OFF PASS: both grades and the own checks of the layout, the deep-bank derivative's RTL-level checks
   signoff exit 0 after 6605 s
   readback passed
   handoff exit 0 after 18 s

``runs/r36_signoff_excerpt.txt`` holds the verdict line of every check of
both runs. The clone has no locked limits beside it, so sign-off's lock check had
nothing to compare there (N/A); it passed in run r35's runs in the working
tree, which hold the same configurations. The record check passed at both
grades against the figures that run r35 wrote (commit bde767f): the 115 MHz
run's figures are equal to r35's in every field but the control mutants
(18/20 here, 17/20 in r35, mutant 110's proof finishing in time or not).

The own checks passed on the layout: scan shift through all eight chains
(469 flip-flops each), the four-state check on the RTL and the final
netlist, ``gate_mbist`` and ``gate_tap`` on the RTL and the final netlist,
gate activity (64 gates, 1,999 flip-flops), collar reset, status reset on
the RTL and the final netlist, equivalence of the placed netlist with the
RTL (``EQUIVALENT (exit 0)``), four and eight lanes and the deep-bank
rejection of eight, the floorplan check (61.03% against 61 +- 1%), the
spare check, the spare reach (175.6 um to a spare gate, 293.5 um to a spare
flip-flop, against 200 and 300), the clock check (insertion 2.196 ns, skew
0.515 ns), the core reset's arrival at both corners, drop at 1.25 times the
125 MHz power (0.544% VDD, 0.594% VSS; MBIST window 0.485%, 0.556%),
electromigration in the workload and MBIST windows (worst 0.684 and 0.720
of 0.6 times the LEF's DC limit at 1.25 times the current, at most 1), the
monitor ring, the hold margin (0.06 ns) and every bad-input case. The MBIST
window drew 40.82 mW at 125 MHz.

=================================  ===========================  ===========================
Figure                             115 MHz                      125 MHz
=================================  ===========================  ===========================
setup, slow corner                 +1.110 ns                    +0.415 ns
hold, fast corner                  +0.081 ns                    +0.081 ns
workload power (typical)           38.53 mW                     41.89 mW
cell area                          499,746 um2                  499,746 um2
coverage, lines and branches       100%, 100%                   100%, 99.73%
mutants, all and control           28/30, 18/20                 28/30, 18/20
=================================  ===========================  ===========================

The hand-off (``build/passaic_mfr_compact/handoff``) holds the GDS, LEF,
netlist, the Liberty and SPEF of three corners, the SDC of three modes, the
pin table (equal to ``doc/pins_compact.rst``), the spare list and the
reports of both whole runs and the MBIST window, each read back; the GDS was
not run through a DRC or LVS deck there, sign-off's reports being for the
same file.

Deep-bank derivative at RTL
---------------------------

``DEEP RTL PASS``: lock not applicable on the clone, design, bench (16
items), coverage (100%, 100%) and mutants (28/30, 16/20; survivors 2, 30,
92, 111, 112, 113, with 109 replaced by sign-off's proof this time), the
status reset (done 30,732 edges after the request write), gate activity (46
gates, 1,497 flip-flops) and collar reset tests on its copy of the sources,
which carries the TAP's capture flag.
