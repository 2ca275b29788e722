r16: release 1.2
================

Run r16 is the release run of 1.2. Commit 8b7fd1c was cloned into a new
folder, given an empty build folder, and ``make signoff`` ran there with an
empty ``HOME``: release 1.1's flow from synthesis to GDS at 8.0 ns, the
check of its final DEF against ``eco/base.sha256``, the patched copy of the
sources and its synthesis, the cone difference, the ECO stage with finish,
GDS and views, the check of the committed except list, the whole sign-off
under each ECO configuration, and the project's own checks on the ECO
layout. The thread counts are fixed in the Makefile and ``tools/tools.mk``.
``make handoff`` ran after it in the same folder.

==============================  ===============
step                            time
==============================  ===============
flows of 1.1 and of the ECO     1 min 43 s
whole sign-off, 115 MHz         35 min 15 s
whole sign-off, 125 MHz         34 min 26 s
project's own checks            14 min 20 s
``make signoff`` in all         1 h 25 min 46 s
``make handoff``                12 s
==============================  ===============

The rebuilt base's final DEF has the hash in ``eco/base.sha256``
(``3aa08fccb3fd...``), and the ECO layout's final DEF equals that of r15
byte for byte (``9ae50948ba8e...``). The record check found every figure of
``runs/signoff.csv`` again under both ECO configurations.

.. code-block:: text

   eco_frozen: signoff/passaic_mfr_eco.frozen.toml matches this build
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS passaic_mfr_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS passaic_mfr_125_eco: 31 passed; not applicable: rebuilt, levels, faults
   OWN CHECKS PASS on build/passaic_mfr_eco

The project's own checks on the ECO layout were the scan shift through all
eight chains with the new chain list, the four-state check on the RTL copy
and the final netlist, ``gate_mbist`` with both power-up cases and
``gate_tap`` on the RTL copy and the final netlist, four and eight lanes of
the patched RTL, the floorplan check, the clock check, drop and
electromigration on the two 8.0 ns windows, the worst paths of both grades
and the monitor ring. The release 1.1 configurations were not run again on
the rebuilt base, because its final DEF is the release's.

``make handoff`` wrote the views from the ECO layout, with the reports of
the two ECO runs and the chain list, and read each view back:

.. code-block:: text

   pins: doc/pins.rst matches this layout
   read: netlist build/passaic_mfr/handoff/passaic_mfr.v: passaic_mfr linked against the kit's cell LEF and slow Liberty, 32047 instances, 14 of them macros, 143 ports
   readback passed

CI (``.ci/run``) ran in a clean clone with an empty ``HOME`` and passed in
11 min 44 s on commit 900b540, which differs from 8b7fd1c only in the
README, the documents and the run records; it now includes the lock, design
and bench checks of both ECO configurations.

Before and after
----------------

Release 1.1 (r14) against this run, at both clocks. Slack in ns, from
``scripts/worst_paths.py --every-corner``.

=====  ======  =====  ========  =======  ========  =======  ==============================
mode   corner  check  r14 at    r14 at   r16 at    r16 at   worst path of r16
                      8.695 ns  8.0 ns   8.695 ns  8.0 ns
=====  ======  =====  ========  =======  ========  =======  ==============================
func   slow    setup  +0.938    +0.242   +0.937    +0.242   snapshot buffer SRAM read
func   typ     setup  +2.465    +1.770   +2.465    +1.770   ``m_axis_tready`` port budget
func   fast    setup  +3.069    +2.374   +3.069    +2.374   ``m_axis_tready`` port budget
func   slow    hold   +0.417    +0.417   +0.416    +0.416   lane to lane link
func   typ     hold   +0.249    +0.249   +0.249    +0.249   lane to lane link
func   fast    hold   +0.125    +0.125   +0.124    +0.124   lane to lane link
shift  slow    setup  +4.218    +4.218   +4.219    +4.219   ``tdo`` port budget
shift  typ     setup  +4.413    +4.413   +4.413    +4.413   ``tdo`` port budget
shift  fast    setup  +4.514    +4.514   +4.514    +4.514   ``tdo`` port budget
shift  any     hold   as func   as func  as func   as func  as func
mbist  any     both   as func   as func  as func   as func  as func
=====  ======  =====  ========  =======  ========  =======  ==============================

No worst path moved, and none of them passes through a cell of the ECO.

===============================  ====================  ===============  ====================  ===============
figure                           r14 at 8.695 ns       r14 at 8.0 ns    r16 at 8.695 ns       r16 at 8.0 ns
===============================  ====================  ===============  ====================  ===============
workload power (typical)         48.03 mW              52.21 mW         48.04 mW              52.23 mW
MBIST window power (typical)     not run               49.13 mW         not run               49.14 mW
static drop at 1.25 x, VDD       0.68%                 0.74%            0.68%                 0.74%
static drop at 1.25 x, VSS       0.73%                 0.79%            0.73%                 0.79%
electromigration, workload       not run               0.390            not run               0.390
electromigration, MBIST window   not run               0.317            not run               0.317
clock latency, sign-off (slow)   1.659 ns              1.659 ns         1.659 ns              1.659 ns
clock skew, sign-off             0.232 ns              0.232 ns         0.233 ns              0.233 ns
port skew, sign-off              0.153 ns              0.153 ns         0.153 ns              0.153 ns
insertion and skew, own check    1.838, 0.252 ns       the same         1.839, 0.253 ns       the same
placed instances                 32,011                32,011           32,033                32,033
cell area                        504,361 um2           504,361 um2      504,672 um2           504,672 um2
lines, branches covered          100%, 100%            100%, 99.72%     100%, 100%            100%, 99.72%
mutants caught, all and control  30/30, 18/20          30/30, 18/20     30/30, 18/20          30/30, 18/20
===============================  ====================  ===============  ====================  ===============

The ECO's frozen figures against the goals set from its cone difference,
the same under both configurations:

==================  ======  =====================================================
figure              goal    r16
==================  ======  =====================================================
cells_added         <= 70   70 (65 gates, 2 flip-flops, 3 fanout buffers)
cells_removed       <= 48   48, every one listed in the except list
cells_resized       0       0
cells_moved         0       0
nets_rerouted       <= 266  220
ports, pins, order  kept    0 changes
outline             kept    0 changes
placement           kept    0 changes beyond the 48 listed removals
clock_tree          kept    0 changes beyond the 2 listed sinks
TopMetal1, 2        kept    0 changes
==================  ======  =====================================================

Not checked
-----------

What release 1.1 left unchecked stands: DRC density rules, the inside of
the SRAM macros, the nominal extraction with scaled capacitance, and the
electromigration check and MBIST window at the 115 MHz power. The checks
that run r15 lists as not seen to fail on a bad input were not added to.
