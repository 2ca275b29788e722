r14: release 1.1
================

Run r14 is the release run of 1.1. Commit 37fc3f6 was cloned into a new
folder, given an empty build folder, and ``make signoff`` ran there with an
empty ``HOME``: the flow from synthesis to GDS and the hand-off views at
8.0 ns, the whole sign-off under each configuration on that one layout,
then the project's own checks. The thread counts are fixed in the Makefile
and ``tools/tools.mk`` (synthesis and layout 4, simulation 2, sign-off 4
jobs). ``make handoff`` ran after it in the same folder. CI (``.ci/run``)
ran in a second clean clone of the same commit at the same time and passed
in 12 min 14 s.

==============================  ===========
step                            time
==============================  ===========
flow to GDS and views           59 s
whole sign-off, 115 MHz         31 min 50 s
whole sign-off, 125 MHz         32 min 18 s
project's own checks            13 min 31 s
``make signoff`` in all         1 h 18 min 37 s
``make handoff``                10 s
==============================  ===========

The final DEF equals that of r13 byte for byte, and the record check found
every figure of ``runs/signoff.csv`` again under both configurations.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS passaic_mfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS passaic_mfr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS

The 125 MHz configuration ran its bench at 8.0 ns. Sign-off gives the period
as ``+period_ns=8`` on each run's command line (``+period_ns=8.695`` under
the 115 MHz configuration), and the bench's first line reads ``test
workload, seed 1, clk 8.000 ns, 6 lanes``. Its goal ``snapshots_per_second``
came out at 61,035 (at least 61,000).

Before and after
----------------

Release 1.0 (r11) against this run, at both clocks. Release 1.0's layout was
timed at 8.0 ns by sign-off's ``slack`` check under the 125 MHz
configuration, with r11's own layout and parasitics; it was never signed off
at 8.0 ns. Slack in ns, from ``scripts/worst_paths.py --every-corner``.

=====  ======  =====  ========  =======  ========  =======  ===========================================
mode   corner  check  r11 at    r11 at   r14 at    r14 at   worst path of r14
                      8.695 ns  8.0 ns   8.695 ns  8.0 ns
=====  ======  =====  ========  =======  ========  =======  ===========================================
func   slow    setup  +0.854    +0.159   +0.938    +0.242   SRAM read (before: lane done to root adder)
func   typ     setup  +2.282    +1.587   +2.465    +1.770   ``m_axis_tready`` port budget
func   fast    setup  +2.939    +2.244   +3.069    +2.374   ``m_axis_tready`` port budget
func   slow    hold   +0.337    +0.337   +0.417    +0.417   lane to lane link
func   typ     hold   +0.195    +0.195   +0.249    +0.249   lane to lane link
func   fast    hold   +0.106    +0.106   +0.125    +0.125   lane to lane link
shift  slow    setup  +4.298    +4.298   +4.218    +4.218   ``tdo`` port budget
shift  typ     setup  +4.457    +4.457   +4.413    +4.413   ``tdo`` port budget
shift  fast    setup  +4.554    +4.554   +4.514    +4.514   ``tdo`` port budget
shift  any     hold   as func   as func  as func   as func  as func
mbist  any     both   as func   as func  as func   as func  as func
=====  ======  =====  ========  =======  ========  =======  ===========================================

The worst setup path at slow moved from 1.0's lane done through the
magnitude select into the root adder (+0.159 ns at 8.0 ns) to the snapshot
buffer's read (+0.242 ns); run r13 gives each path class.

===============================  =====================  ====================  ===============
figure                           r11 at 8.695 ns        r14 at 8.695 ns       r14 at 8.0 ns
===============================  =====================  ====================  ===============
workload power (typical)         47.81 mW               48.03 mW              52.21 mW
MBIST window power (typical)     45.07 mW               not run               49.13 mW
static drop at 1.25 x, VDD       0.65%                  0.68%                 0.74%
static drop at 1.25 x, VSS       0.70%                  0.73%                 0.79%
electromigration, workload       0.375                  not run               0.390
electromigration, MBIST window   0.364                  not run               0.317
clock latency, sign-off (slow)   1.593 ns               1.659 ns              1.659 ns
clock skew, sign-off             0.257 ns               0.232 ns              0.232 ns
port skew, sign-off              0.138 ns               0.153 ns              0.153 ns
insertion and skew, own check    1.823, 0.292 ns        1.838, 0.252 ns       the same
placed instances                 31,467                 32,011                32,011
cell area                        499,424 um2            504,361 um2           504,361 um2
global route, first pass         108 edges, 177 tracks  70 edges, 123 tracks  the same
router violations, DRC, LVS      0, clean, clean        0, clean, clean       0, clean, clean
lines, branches covered          100%, 100%             100%, 100%            100%, 99.72%
mutants caught, all and control  30/30, 18/20           30/30, 18/20          30/30, 18/20
===============================  =====================  ====================  ===============

The drop and electromigration checks judge the 125 MHz windows, whose
power is the higher. At 8.695 ns only the workload window's drop was
checked (sign-off's own run at 115 MHz, 0.68% and 0.73% at 1.25 times).

Electromigration
----------------

Every segment and via of the 8.0 ns drop runs, at 1.25 times its current
against 60% of the technology LEF's DC limit. Of the 456,610 segments and
vias in each window, none is over the limit:

.. code-block:: text

   workload: ratio = 1.25 x current / (0.6 x LEF DC limit), at most 1
   layer           judged   over    worst  at
   Metal1          346844      0    0.390  VDD Metal1 cell pin (921.00, 714.79) _30223_
   Via1              5958      0    0.039  VSS Via1 via (754.77, 22.68) 14 cuts
   Metal2           11916      0    0.027  VDD Metal2 via enclosure (1006.34, 684.18)
   Via2              5958      0    0.039  VSS Via2 via (754.77, 22.68) 14 cuts
   Metal3           11916      0    0.005  VDD Metal3 via enclosure (1006.34, 684.18)
   Via3              5958      0    0.039  VSS Via3 via (754.77, 22.68) 14 cuts
   Metal4           16900      0    0.287  VDD Metal4 via enclosure (1495.58, 98.49)
   Via4             10998      0    0.077  VDD Via4 via (1495.58, 90.02) 36 cuts
   Metal5           18106      0    0.315  VSS Metal5 strap (1804.49, 1415.20)
   TopVia1           6678      0    0.173  VDD TopVia1 via (440.77, 1421.20) 18 cuts
   TopMetal1         6691      0    0.223  VDD TopMetal1 strap (439.75, 1466.16)
   TopVia2           1001      0    0.133  VSS TopVia2 via (511.77, 1421.28) 6 cuts
   TopMetal2         7686      0    0.077  VSS TopMetal2 strap (432.77, 1421.28)

   mbist: ratio = 1.25 x current / (0.6 x LEF DC limit), at most 1
   layer           judged   over    worst  at
   Metal1          346844      0    0.300  VSS Metal1 cell pin (606.77, 816.62) remap7251
   Via1              5958      0    0.035  VSS Via1 via (754.77, 22.68) 14 cuts
   Metal2           11916      0    0.021  VDD Metal2 via enclosure (1006.34, 684.18)
   Via2              5958      0    0.035  VSS Via2 via (754.77, 22.68) 14 cuts
   Metal3           11916      0    0.004  VDD Metal3 via enclosure (1006.34, 684.18)
   Via3              5958      0    0.035  VSS Via3 via (754.77, 22.68) 14 cuts
   Metal4           16900      0    0.277  VDD Metal4 via enclosure (1495.58, 98.49)
   Via4             10998      0    0.075  VDD Via4 via (1495.58, 90.02) 36 cuts
   Metal5           18106      0    0.317  VSS Metal5 strap (1804.49, 1415.20)
   TopVia1           6678      0    0.151  VDD TopVia1 via (440.77, 1421.20) 18 cuts
   TopMetal1         6691      0    0.211  VDD TopMetal1 strap (1492.74, 37.66)
   TopVia2           1001      0    0.130  VSS TopVia2 via (1564.77, 60.48) 6 cuts
   TopMetal2         7686      0    0.064  VSS TopMetal2 strap (432.77, 1421.28)

Scan, DRC, LVS and simulations on the final netlist
---------------------------------------------------

The eight chains hold 469, 468, 468, 468, 468, 468, 468 and 468 flip-flops
(3,745), and the scan shift simulation passed through all of them with the
macros' enable rule checked at every edge. Sign-off's DRC ran 862 KLayout
rules on the GDS with 0 markers (density rules not run, the SRAMs black
boxes), and LVS found 0 opens, 0 shorts and 0 faults at the macros' edges.
Equivalence of the routed netlist with the RTL and the gate-level bench
from three random starts and from all ones passed under both
configurations. gate_mbist and gate_tap passed on the RTL and on the final
netlist.

Hand-off
--------

``make handoff`` wrote the views from the final layout and read each back.
The SDC files give ``clk`` at 8.0 ns, the period at which the layout is
closed. Lines shortened from ``build/passaic_mfr/handoff/handoff.log``:

.. code-block:: text

   pins: doc/pins.rst matches this layout
   read: netlist passaic_mfr.v: linked against the kit's cell LEF and slow Liberty, 32025 instances, 14 of them macros, 143 ports
   read: SDC passaic_mfr_func.sdc on the netlist at the slow corner: clocks clk 8 ns, tck 50 ns
   read: Liberty passaic_mfr_slow.lib: 143 pins, 385 timing arcs, worst setup slack 0.774 ns, worst hold slack 0.632 ns
   read: Liberty passaic_mfr_fast.lib: 143 pins, 385 timing arcs, worst setup slack 2.369 ns, worst hold slack 0.193 ns
   read: GDS passaic_mfr.gds in KLayout: 222 cells below passaic_mfr, keep-out free of instances and of Metal1 to TopMetal1
   readback passed

Not checked, or found
---------------------

- DRC density rules were not run, the SRAMs are black boxes in DRC and LVS
  and their timing is the kit's Liberty, and no placer ran with the monitor
  in the keep-out. The hand-off holds no scan patterns.
- The MBIST window, electromigration and the project's clock check were not
  run at 8.695 ns; the 8.0 ns windows draw more current.
- At 8.0 ns the bench leaves one branch of the RTL unreached: Capture-IR
  with TMS high (``mfr_tap_fsm``, to Exit1-IR). The same bench reaches it at
  8.695 ns, so the branch depends on how the TAP's stimulus falls against
  ``clk``. Coverage is 99.72% of branches at 8.0 ns (at least 90%).
- The handoff carries one func SDC, at 8.0 ns. A 115 MHz part is timed at
  the chip with the same views, or with the constraints rebuilt at
  ``CORE_PERIOD=8.695``.
