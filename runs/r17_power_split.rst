r17: power split of release 1.2 and the load duty of its register groups
========================================================================

Release 1.2 draws 48.04 mW at 115 MHz and 52.23 mW at 125 MHz in the peak
workload (r16). The power goal of the next layout is 43.2 and 47.0 mW, so
the clock gating of idle registers must save at least 4.84 and 5.23 mW.
This record splits release 1.2's power by cell class, unit and register
group, measures how often each candidate group loads in the peak workload,
and estimates what gating each group saves. No layout was built and no
sign-off was run for it.

Data
----

The power checks are those of sign-off's configurations ``passaic_mfr_eco``
and ``passaic_mfr_125_eco`` on the ECO layout of r15 and r16 (final DEF
``9ae50948ba8e...``, as both reports name it). Their ``report.json``,
``power/`` folder and ``layout/final.v`` were copied to
``build/power_split/signoff/115`` and ``build/power_split/signoff/125`` before use.

=================================  ===================
file                               SHA-256
=================================  ===================
115 MHz ``power/instances.tsv``    ``6e77f4cd1082...``
125 MHz ``power/instances.tsv``    ``4dca62025196...``
``layout/final.v`` (both grades)   ``226d2757259e...``
=================================  ===================

Sign-off took the activity from the workload run without cell delays, so
glitch power is left out, and counted it over the bench's peak window (70,376
to 905,960 ns at 125 MHz).

The RTL and testbench of release 1.2 were taken from commit c0ec598, from the
repository's root:

.. code-block:: text

   git archive c0ec598 rtl tb tests design.json | tar -x -C build/power_split/src

All 22 RTL and bench files that the two reports list among their inputs
have the same hashes as this copy, so the duty below is measured on the RTL
of the layout whose power is split.

Commands
--------

.. code-block:: text

   tests/duty/run.sh --work build/power_split/duty/125 --period 8.0 build/power_split/src
   tests/duty/run.sh --work build/power_split/duty/115 --period 8.695 build/power_split/src
   python3 scripts/power_split.py --netlist build/power_split/signoff/125/layout/final.v \
       --groups scripts/power_groups.txt --duty build/power_split/duty/125/duty.tsv \
       build/power_split/signoff/115/report.json build/power_split/signoff/115/power/instances.tsv \
       build/power_split/signoff/125/report.json build/power_split/signoff/125/power/instances.tsv

Each simulation took about a second. ``power_split.py`` took 4 s. It ran
twice more with the same inputs but for one file each: a groups file that
also tags both capture groups as power-only
(``build/power_split/power_groups_capture.txt``), and a duty table whose
``read_data`` rows carry the duty of the cycle after any read
(``build/power_split/duty_after_read.tsv``).

Figures
-------

======================  =======  =======
figure                  115 MHz  125 MHz
======================  =======  =======
power_mw                48.041   52.227
internal_power_mw       34.605   37.619
switching_power_mw      13.427   14.599
leakage_power_mw        0.009    0.009
clock_power_mw          8.314    9.034
sequential_power_mw     23.424   25.466
combinational_power_mw  9.225    10.034
macro_power_mw          7.078    7.693
pad_power_mw            0.000    0.000
sum of the power table  48.041   52.227
======================  =======  =======

Power by cell class
-------------------

=====================  ======  ===========  ===========
class                  cells   mW, 115 MHz  mW, 125 MHz
=====================  ======  ===========  ===========
flip-flops             3802    23.424       25.466
clock gates            6       0.044        0.047
clock tree cells       834     8.270        8.987
buffers and inverters  8509    2.913        3.172
other logic            18878   6.312        6.862
macros                 14      7.078        7.693
fill, tap and antenna  100292  0.000        0.000
total                  132335  48.041       52.227
=====================  ======  ===========  ===========

Clock tree cells are traced in the netlist from ``clk`` and ``tck`` through
buffers, inverters and clock gates. The 834 cells and 6 gates are exactly
the 840 instances that sign-off's clock report places in its clock group.
The flip-flops draw exactly the report's sequential power, the tree cells
and gates its clock power, and the buffers, inverters and other logic its
combinational power. The buffers include the hold delay cells.

Power by unit
-------------

==================================  =====  =====  ===========  ===========
unit                                flops  cells  mW, 115 MHz  mW, 125 MHz
==================================  =====  =====  ===========  ===========
u_engine.gen_lane[*]                1428   15999  23.250       25.280
u_engine.gen_bank[*].u_bank.u_sram  624    4328   6.758        7.345
u_engine.gen_bank[*].u_bank         408    458    2.520        2.740
u_snapshot_buffer.u_sram_*          104    751    4.344        4.722
u_snapshot_buffer                   116    351    0.649        0.707
u_engine.u_magnitude                200    3703   1.760        1.913
u_engine.u_argmax                   89     714    0.454        0.493
u_engine.u_sequencer                96     293    0.610        0.663
u_engine                            24     83     0.319        0.347
u_config                            50     183    0.282        0.307
u_ingress                           176    1008   1.089        1.188
u_mbist                             62     335    0.352        0.382
u_reset_sync                        2      2      0.010        0.011
u_result_fifo                       368    1771   2.051        2.230
u_tap                               55     320    0.084        0.084
top/unassigned                      0      1744   3.510        3.815
==================================  =====  =====  ===========  ===========

The netlist is flat, so a cell without hierarchy in its name is placed in
the unit of the registers, macros and ports that its outputs reach. A cell
that reaches more than one unit stays under top/unassigned. At 125 MHz these
are 242 clock leaf cells whose sinks lie in several units (2.32 mW), 84
cells of the clock trunks (1.34 mW), and 1,418 buffers and gates of shared
nets such as the resets and scan enable (0.15 mW). The wrapper units hold
their macros.

Load duty
---------

``tests/duty/duty_monitor.sv`` is bound into ``passaic_mfr`` and counts, at
every ``clk`` edge, the cycles in which each group's load condition is
true, the cycles in which its value changes, and the cycles in which a probe
is unknown. An enabled register loads on its enable. A register without an
enable loads on the event that makes its value matter, which for a capture
register is the cycle after a read of its macro at either port. The monitor
prints its counts at every result transfer, and ``tests/duty/window.py``
takes the difference between the transfers that the bench's ``FIGURE
peak_start_ns`` and ``FIGURE peak_end_ns`` name. It fails when either figure
or a count at the window's edges is missing, or a probe is unknown in the
window. A probe that does not resolve stops the simulation.

===========================  ================================================  ==================================================
group                        registers                                         load condition
===========================  ================================================  ==================================================
steering capture             ``capture`` of each bank                          a read of the bank's macro at the edge before
steering read_data           ``read_data`` of the 12 bank wrappers             ``check_read`` (its enable)
snapshot capture             ``capture[0]``, ``capture[1]``                    a read of that bank's macro at the edge before
snapshot read_data           ``read_data`` of the 2 snapshot wrappers          ``check_read``
MBIST collars                the other 20 registers of each wrapper            ``func_en`` low, ``bist_en`` or ``clear``
snapshot slot flags          ``slot_error``                                    ``snap_commit``
result FIFO entries          ``entries[e]``                                    ``push`` to entry e
magnitude pipeline           ``root_*``, ``square_*``, ``power``               a lane done, ``valid[0]``, ``valid[1]``
argmax maximum               ``best_*``                                        a valid power that is first, greater or equal
argmax position              ``lane``, ``round``, ``hypothesis``               ``power_valid`` or ``flush``
argmax snapshot fields       ``tag``, ``not_loaded``, ``ingress_error``        the first valid power
sequencer snapshot fields    ``snapshot_*``                                    ``seq_start`` or the tag's arrival
ingress parser               address, tag, write and load-progress registers   their enables
configuration                ``threshold_*``, ``error_sticky``                 a configuration write to each, or an error
MBIST controller             all but the synchronizer, arm and ``bist_en``     a state other than IDLE, or an armed request
===========================  ================================================  ==================================================

The window holds 104,448 cycles (51 snapshot intervals) at both periods, and
every count was the same at 8.0 and 8.695 ns. At 8.695 ns the bench's window
under the project's simulator (76,473 to 984,648 ns) lies 18 ns after the
one in sign-off's run (76,455 to 984,630 ns). At 8.0 ns they are equal.

===========================  =====  =====  ===========  ======  =======
group                        gates  flops  load cycles  duty    changes
===========================  =====  =====  ===========  ======  =======
steering capture             12     384    313,305      0.2500  0.2500
steering read_data           12     384    0            0.0000  0.0000
snapshot capture             2      64     104,432      0.4999  0.4999
snapshot read_data           2      64     0            0.0000  0.0000
MBIST collars                14     280    0            0.0000  0.0000
snapshot slot flags          1      32     35           0.0003  0.0000
result FIFO entries          4      280    51           0.0001  0.0001
magnitude pipeline           3      197    58,752       0.1875  0.2188
argmax maximum               1      60     348          0.0033  0.0033
argmax position              1      18     19,584       0.1875  0.1875
argmax snapshot fields       1      10     51           0.0005  0.0005
sequencer snapshot fields    1      10     100          0.0010  0.0005
ingress parser               3      81     2,242        0.0088  0.0088
configuration                3      50     0            0.0000  0.0000
MBIST controller             1      55     0            0.0000  0.0000
===========================  =====  =====  ===========  ======  =======

Duty is the share of the group's flop-cycles with the load condition true,
and changes the share in which the value changed. The load cycles add up
over a group's gates. The monitor also counts the lanes (gate enable 0.9999),
the result FIFO's output register (0.0005), the ingress input register
(0.0057), the sequencer's stage chain and counters (both 0.9999), which stay
ungated, and the wrappers' ``read_data`` with the cycle after any read as its
condition (0.2500 in the banks, 0.4999 in the snapshot wrappers).

Saving by group
---------------

A gated group saves the clock pin power of its flip-flops in the cycles in
which the gate is closed, its share of the clock leaves, and the hold cells
that the gate replaces: (1 - duty) x (clock pins + clock leaves) + hold
power. A flip-flop's clock pin power is its own internal power, at most the
median internal power of the flip-flops of its cell that never switch in the
run (``sg13g2_sdfrbpq_1``: 4.95 uW at 115 MHz, 5.38 uW at 125 MHz). A leaf
cell's power is shared over its sinks. The hold cells are the cells between
the D pin of a flip-flop with an enable and the first cell that takes its
own output (for a ``read_data`` bit an ``a22oi`` and an inverter). Each gate
costs the median power of the layout's six clock gates (7.27 and 7.91 uW).
Power-only marks the groups whose gate, held open, gives back release 1.2's
loads where the testbench can see no difference, as the power recovery lists
them. Kept groups stay ungated.

==================================  =====  ===========  ===========  ======  ===============  ===============
group                               flops  mW, 115 MHz  mW, 125 MHz  duty    saving, 115 MHz  saving, 125 MHz
==================================  =====  ===========  ===========  ======  ===============  ===============
steering capture                    384    2.302        2.503        0.2500  1.826            1.984
steering read_data (power-only)     384    1.915        2.081        0.0000  2.455            2.668
MBIST collars (power-only)          280    1.407        1.529        0.0000  1.799            1.955
snapshot capture                    64     0.351        0.383        0.4999  0.199            0.216
snapshot read_data (power-only)     64     0.321        0.349        0.0000  0.409            0.445
snapshot slot flags                 32     0.162        0.176        0.0003  0.203            0.221
result FIFO entries                 280    1.134        1.234        0.0001  1.535            1.670
result FIFO output register (kept)  70     0.278        0.302        0.0005
magnitude pipeline (power-only)     197    1.079        1.173        0.1875  1.035            1.124
argmax maximum                      60     0.237        0.257        0.0033  0.319            0.347
argmax position                     18     0.079        0.086        0.1875  0.083            0.090
argmax snapshot fields              10     0.042        0.046        0.0005  0.057            0.062
sequencer snapshot fields           10     0.043        0.047        0.0010  0.057            0.062
sequencer stage chain (kept)        72     0.453        0.493        0.9999
sequencer counters (kept)           12     0.066        0.072        0.9998
lanes (kept)                        1428   11.557       12.564       0.9999
ingress input register (kept)       83     0.353        0.385        0.0057
ingress parser                      81     0.377        0.412        0.0088  0.489            0.534
configuration                       50     0.248        0.270        0.0000  0.318            0.346
MBIST controller                    55     0.273        0.296        0.0000  0.353            0.384
flip-flops in no group              168    0.747        0.807
==================================  =====  ===========  ===========  ======  ===============  ===============

The parts at 125 MHz, in mW:

==================================  ==========  ============  ==========  ==========
group                               clock pins  clock leaves  hold cells  hold power
==================================  ==========  ============  ==========  ==========
steering capture                    2.033       0.613         0           0.000
steering read_data                  2.063       0.606         767         0.000
MBIST collars                       1.505       0.451         26          0.000
snapshot capture                    0.332       0.101         0           0.000
snapshot read_data                  0.344       0.101         128         0.000
snapshot slot flags                 0.172       0.049         64          0.000
result FIFO entries                 1.233       0.437         557         0.000
magnitude pipeline                  1.059       0.325         0           0.000
argmax maximum                      0.257       0.091         89          0.000
argmax position                     0.082       0.028         25          0.001
argmax snapshot fields              0.046       0.016         20          0.000
sequencer snapshot fields           0.046       0.016         19          0.000
ingress parser                      0.407       0.131         156         0.000
configuration                       0.269       0.077         98          0.000
MBIST controller                    0.295       0.088         94          0.000
==================================  ==========  ============  ==========  ==========

The hold cells of an idle group draw almost nothing, because their outputs
do not switch while the enable is low. Nearly all of the saving is clock.

========================================================  ==============  ==============
estimate                                                  115 MHz         125 MHz
========================================================  ==============  ==============
saving of the gated groups                                11.136 (23.2%)  12.108 (23.2%)
of which power-only groups                                5.698 (11.9%)   6.193 (11.9%)
less 61 clock gates                                       0.444 (0.9%)    0.482 (0.9%)
net saving                                                10.692 (22.3%)  11.625 (22.3%)
net saving without the power-only groups and their gates  5.220 (10.9%)   5.678 (10.9%)
========================================================  ==============  ==============

What the goal rests on
----------------------

Without the three power-only groups (the wrappers' ``read_data``, the MBIST
collars and the magnitude pipeline) and their 31 gates, the estimate is
5.22 mW at 115 MHz and 5.68 mW at 125 MHz, 10.9% at both grades. That is
0.38 and 0.45 mW more than the goal needs, so the goal does not need those
groups, but the margin is under 1% of the power. The three groups are worth
5.70 and 6.19 mW before their gates. The rest of the saving comes from the
steering capture registers (1.83 and 1.98 mW) and the result FIFO entries
(1.54 and 1.67 mW), and then from the MBIST controller, the ingress parser,
the configuration, the argmax registers, the slot flags and the snapshot
capture registers, 0.06 to 0.5 mW each.

The capture registers of the steering and snapshot banks have no enable in
release 1.2 (``capture <= dout`` at every edge). A gate held open on them
gives back release 1.2's loads, exactly as for the magnitude pipeline, so
the locked testbench cannot see it either. With the two capture groups also
counted as power-only, the estimate without the power-only groups and their
gates falls to 3.30 and 3.59 mW, 6.9% at both grades, short of the goal. The
goal therefore rests on the steering capture gates, whose held-open fault
only the gate activity test can find.

Differences from the estimate of the power recovery plan
--------------------------------------------------------

==============================  ===============  ===========  =============  ==============
group                           plan's duty      measured     plan, 125 MHz  here, 125 MHz
==============================  ===============  ===========  =============  ==============
steering capture registers      a quarter        0.2500       1.9            1.98
steering macro read registers   a quarter        0.0000       1.5            2.67
snapshot banks' read registers  drain bank only  0.4999       0.2            0.22 (capture)
MBIST collars                   none             0.0000       1.4            1.96
result FIFO entries             1 in 2,048       0.0001       1.2            1.67
magnitude pipeline              6 in 32          0.1875       0.9            1.12
rare groups                     rare             0 to 0.19    1.3            1.98
gates added                                                   less 0.5       less 0.48
==============================  ===============  ===========  =============  ==============

The rare groups are the ingress parser, the configuration, the three argmax
groups, the MBIST controller and the slot flags.

The wrappers' ``read_data`` registers already have an enable,
``check_read``, which is high only on MBIST reads, so they never load in the
workload, where the plan has them load a quarter of the time. Gated on
``check_read`` they save all of their clock. With the plan's condition, the
cycle after any read of the macro, they would load 25% of the time in the
banks and 50% in the snapshot wrappers, and the net saving would be 9.87 and
10.74 mW (20.6%) instead. The snapshot wrappers' ``read_data`` (64
flip-flops, 0.45 mW) is in no row of the plan. A ``sg13g2_sdfrbpq_1`` that
never switches draws 5.38 uW of internal power at 125 MHz, and one that
loads rarely, such as a result FIFO entry, about 4.06 uW, against the plan's
4.4 uW. The estimate takes each flip-flop's own internal power, at most 5.38
uW. The clock leaves add 0.3 to 0.6 mW to the larger groups. The net saving
of the plan, about 10 mW (19%), is here 11.6 mW (22.3%) at 125 MHz, and
without the power-only groups 5.7 mW (10.9%) instead of about 7 mW (14%).

Checks on bad inputs
--------------------

``power_split.py`` exits with 2 on a file that is missing or cannot be
read, and with 1 when the totals do not add up to ``power_mw`` within 0.5%.
The cases in ``tests/cases`` are a 19-instance power table cut from the
125 MHz table with its own report.

========================================================  ====  ==========================================================
case                                                      exit  last line
========================================================  ====  ==========================================================
``power_split.json``, ``power_split_good.tsv``            0     the unit table's note
``power_split_truncated.tsv``, cut inside its last line   2     ``power_split_truncated.tsv:20: line cannot be read``
``power_split_short.tsv``, without its last three lines   1     ``the instances of the power table add up to 0.042 mW,
                                                                not the report's 2.551 mW within 0.5%``
``power_split_no_figure.json``, without clock_power_mw    2     ``has no figure clock_power_mw``
========================================================  ====  ==========================================================

The duty check failed on the 125 MHz log with its two window figures removed
(``DUTY FAIL: the log has no FIGURE peak_start_ns``), and on a copy of the
sources in which ``check_read`` of ``mfr_sram`` was renamed, where the
simulator refused the monitor's references and ``run.sh`` reported
``DUTY FAIL: the workload run did not pass``.

Not checked
-----------

The estimate comes from release 1.2's power table and was not checked on a
gated layout. It leaves out the enable logic of the new gates, the clock
tree that the new gated leaves need, and a gate per cluster where a group
is spread over the die. It also leaves out the data toggles that a closed
gate stops (the magnitude pipeline changes in 22% of the cycles against its
19% of loads, and the squares follow the roots) and glitch power. The
number of gates for each group is the monitor's (one for each bank, entry
and stage). The MBIST window, in which the collars and ``read_data``
registers are busy, was not estimated.
