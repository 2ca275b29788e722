r38: release run of release 1.6.2
=================================

Commit 961376c was cloned into a new folder, and ``make signoff`` was run
there with an empty build folder and an empty ``HOME`` (started 23:17
UTC), then ``make handoff``. The flow built the compact layout from
``rtl/`` at 8.0 ns; its final DEF (``0ebd281d7a89...``) equals layout c22's
of run r37. The two lanes ran side by side with four threads a sign-off
run: both grades of the layout and its own checks, and the deep-bank
derivative's RTL-level checks. CI ran on another clean clone of the same
commit beside the first 12 minutes of it (``CI PASS`` in 11 min 39 s).

.. code-block:: text

   SIGNOFF PASS passaic_mfr_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_compact_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OWN CHECKS PASS on build/passaic_mfr_compact
   DEEP RTL PASS: lock,design,bench,coverage,mutants, status reset, gate activity and collar reset on the deep-bank derivative's sources
   RELEASE SIGN-OFF PASS: both grades and the own checks of the layout, the deep-bank derivative's RTL-level checks
   make signoff: exit 0 after 110 min 35 s
   readback passed
   make handoff: exit 0 after 17 s

``runs/r38_signoff_excerpt.txt`` holds the verdict line of every check of
both runs and of the MBIST window's run. The clone has no locked limits beside it, so sign-off's lock
check had nothing to compare there (N/A); it passed in run r37's runs in
the working tree, which hold the same configurations. The record check
passed at both grades against the figures that run r37 wrote (commit
a79625d); the figures of both runs are equal to r37's but the control
mutants at 125 MHz: 17/20 here against 18/20 in r37, mutant 111 (the MBIST
controller's gate enable stuck at 1) surviving where sign-off's proof did
not finish in time.

=================================  ===========================  ===========================
Figure                             115 MHz                      125 MHz
=================================  ===========================  ===========================
setup, slow corner                 +1.022 ns                    +0.327 ns
hold, fast corner                  +0.100 ns                    +0.100 ns
workload power (typical)           38.64 mW                     42.00 mW
cell area                          502,729 um2                  502,729 um2
clock skew, latency (sign-off)     0.222 ns, 1.702 ns           the same
port skew func / shift, slew       0.107 / 0.115 ns, 63.8 ps    the same
coverage, lines and branches       100%, 100%                   100%, 99.73%
mutants, all and control           28/30, 18/20                 28/30, 17/20
=================================  ===========================  ===========================

The own checks passed on the layout with the figures of run r37's: scan
shift through all eight chains (469 flip-flops each), the four-state check
on the RTL and the final netlist, ``gate_mbist`` and ``gate_tap`` on the
RTL and the final netlist, gate activity, collar reset, status reset on the
RTL and the final netlist, equivalence of the placed netlist with the RTL
(``EQUIVALENT (exit 0)``), four and eight lanes and the deep-bank rejection
of eight, the floorplan check (61.04% against 61 +- 1%), the spare check,
the spare reach (176.1 um to a spare gate, 293.0 um to a spare flip-flop,
against 200 and 300), the clock check (insertion 1.889 ns, skew 0.357 ns),
the core reset's arrival at both corners, drop at 1.25 times the 125 MHz
power (0.546% VDD, 0.587% VSS), electromigration in the workload and MBIST
windows (worst 0.443 and 0.363 of 0.6 times the LEF's DC limit at 1.25
times the current, at most 1), the monitor ring, the hold margin (0.06 ns
measured, 0.07 ns used) and every bad-input case. The MBIST window drew
40.61 mW at 125 MHz.

The hand-off (``build/passaic_mfr_compact/handoff``) holds the GDS, LEF,
netlist, the Liberty and SPEF of three corners, the SDC of three modes, the
pin table (equal to ``doc/pins_compact.rst``), the spare list and the
reports of both whole runs and the MBIST window, each read back; the GDS was
not run through a DRC or LVS deck there, sign-off's reports being for the
same file.

Deep-bank derivative at RTL
---------------------------

``DEEP RTL PASS``: lock not applicable on the clone, design, bench,
coverage (100%, 100%: 803 lines, 369 branches) and mutants (28/30, 16/20;
survivors 2, 30, 92, 96, 112 and 113), the status reset, gate activity and
collar reset tests on its copy of the sources, which carries the mended
TAP. Survivors 2, 30 and 92 are the released 3, 31 and 92; 112 is the
step counter's mutant of the controller's LEAVE state, which the released
draw has as 113; 96 (``u_snapshot_buffer.busy`` stuck at 0 in ``!busy``)
was proved equivalent in the compact draw and not within the time limit
here; 113 (the value that LEAVE gives ``func_en`` stuck at 1) was not
analyzed in this run.
