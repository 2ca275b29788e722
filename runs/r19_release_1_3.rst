r19: release run of release 1.3
===============================

Commit 976b15f was cloned into a new folder and ``make signoff`` was run
there with an empty build folder and an empty ``HOME``, then ``make
handoff``. The flow built the layout from the RTL in about two minutes; its
final DEF (``b1f64419cfd8...``) equals that of the working build that
recorded the figures. The whole run took 1 h 46 min and the hand-off 13 s.

.. code-block:: text

   SIGNOFF PASS passaic_mfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed  (power_mw 41.918 at most 47, cell_area_um2 4.9477e+05 at most 5.0467e+05)
   OWN CHECKS PASS on build/passaic_mfr
   readback passed

Before and after
----------------

Release 1.2 is run r16 on its ECO layout; release 1.3 is this run. Slack in
ns from ``scripts/worst_paths.py``; power in mW at the typical corner, split
by ``scripts/power_split.py`` (``scripts/power_groups.txt`` for 1.2,
``scripts/power_groups_gated.txt`` for 1.3).

=====  ======  =====  =========  =========  =========  =========  =================================
mode   corner  check  r16 115    r16 125    r19 115    r19 125    worst path of r19
=====  ======  =====  =========  =========  =========  =========  =================================
func   slow    setup  +0.937     +0.242     +1.032     +0.337     steering SRAM read to capture
func   fast    hold   +0.124     +0.124     +0.108     +0.108     ingress write data to SRAM input
shift  slow    setup  +4.219     +4.219     +4.329     +4.329     ``tdo`` port budget
shift  fast    hold   as func    as func    +0.109     +0.109     lane to lane link
mbist  any     both   as func    as func    as func    as func    as func
=====  ======  =====  =========  =========  =========  =========  =================================

The snapshot SRAM read no longer binds: its macros are clocked about
0.1 ns ahead of their capture registers, and the worst read is now a
steering bank's. Hold fell by 0.016 ns because the closing ECO repairs to
0.07 ns instead of 0.15 ns (run r18).

=======================  =========  =========  =========  =========
class (workload)         r16 115    r16 125    r19 115    r19 125
=======================  =========  =========  =========  =========
flip-flops               23.424     25.466     15.497     16.845
clock gates              0.044      0.047      0.672      0.730
clock tree cells         8.270      8.987      6.158      6.691
buffers and inverters    2.913      3.172      2.897      3.154
other logic              6.312      6.862      6.268      6.815
macros                   7.078      7.693      7.068      7.682
total                    48.041     52.227     38.561     41.918
=======================  =========  =========  =========  =========

==================================  =========  =========  =========  =========
unit (workload)                     r16 115    r16 125    r19 115    r19 125
==================================  =========  =========  =========  =========
u_engine.gen_lane[*]                23.250     25.280     23.575     25.634
u_engine.gen_bank[*].u_bank.u_sram  6.758      7.345      4.007      4.355
u_engine.gen_bank[*].u_bank         2.520      2.740      1.793      1.949
u_snapshot_buffer.u_sram_*          4.344      4.722      3.880      4.217
u_snapshot_buffer                   0.649      0.707      0.361      0.393
u_engine.u_magnitude                1.760      1.913      0.847      0.921
u_engine.u_argmax                   0.454      0.493      0.115      0.125
u_engine.u_sequencer                0.610      0.663      0.623      0.678
u_config                            0.282      0.307      0.011      0.012
u_ingress                           1.089      1.188      0.579      0.631
u_mbist                             0.352      0.382      0.026      0.028
u_result_fifo                       2.051      2.230      0.575      0.624
top/unassigned                      3.510      3.815      1.747      1.899
==================================  =========  =========  =========  =========

Flip-flop power by group at 125 MHz, before and after: steering capture
2.503 to 1.233, SRAM read registers 2.430 to 0.425, MBIST collars 1.529 to
0.012, magnitude stages 1.173 to 0.344, result FIFO entries 1.234 to 0.002,
argmax 0.389 to 0.054, ingress parser 0.412 to 0.012, configuration 0.270
to 0.008, MBIST controller 0.296 to 0.008, slot flags 0.176 to 0.000; the
lanes 12.564 to 12.550. The groups that the testbench sees stuck open
(specification, section Clock gating) account for under 2 mW of the
10.3 mW saved at 125 MHz, so the goal rests on the power-only gates
(design review, row P2).

In the MBIST window at 125 MHz the block drew 40.47 mW (49.14 in r16).

==============================  ====================  ====================
figure                          r16                   r19
==============================  ====================  ====================
static drop at 1.25 x, 125 MHz  0.74% VDD, 0.79% VSS  0.60% VDD, 0.65% VSS
electromigration, workload      0.390                 0.523
electromigration, MBIST window  0.317                 0.504
clock latency, sign-off (slow)  1.659 ns              1.596 ns
clock skew, sign-off            0.233 ns              0.349 ns
port skew, sign-off             0.153 ns              0.249 ns (shift),
                                                      0.099 ns (func)
insertion and skew, own check   1.839, 0.253 ns       1.931, 0.495 ns
hold buffers, closing ECO       744                   198
placed instances                32,033                29,866
cell area                       504,672 um2           494,767 um2
utilization of the core         53.74%                53.41%
scan chains                     469/468 flip-flops    469 each
coverage, 115 and 125 MHz       100/100, 100/99.72    100/100, 100/99.72
mutants, all and control        30/30, 18/20          28/30, 18/20
==============================  ====================  ====================

The electromigration ratio rose, for a reason not traced here, and stays
within the limit. The own clock check's skew includes the
SRAM clock pins, which the tree clocks ahead of their capture registers.

Not checked
-----------

Two new mutants survive (an inverted clock pin at the argmax index gate,
caught by the gate activity test outside the locked testbench, and a
missing reset of one collar's ``bist_fail``, argued equivalent). The drop
and electromigration reasons above were not traced to single segments. CI
ran on fe8929e while this run shared the machine (22 min 38 s).
