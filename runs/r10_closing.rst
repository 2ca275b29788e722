r10: whole sign-off after the last review cases
===============================================

Run r10 is the whole sign-off of the layout that ``make gds views`` built at
commit 631c078, run with ``make record`` (sign-off with ``--record``, four
jobs), followed by ``make own-checks`` on the same layout. It is the first
whole run since r08 and takes in the RTL changes for review rows S5 and S6
and the TAP's update edge, the outline taken from the flow's settings, and
the clock-tree change of r09. The layout is the one of r09, byte for byte
(the final DEF of both builds compare equal). Sign-off took 33 min 40 s and
the project's own checks 16 min 38 s, 13 of them in the MBIST window's power
run.

.. code-block:: text

   SIGNOFF PASS passaic_mfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   PASS  mutants      2 of 2 items passed, 2014 s
   PASS  goals        4 of 4 items passed, 0 s
   OWN CHECKS PASS

Worst paths
-----------

From ``scripts/worst_paths.py`` on sign-off's timing reports. The delay of
the stages that drive more than 50 fF is given apart, since the reports fold
a wire's delay into its driver.

=====  =====  =========  ========  =====  ============  ==============================================
mode   check  corner     slack ns  cells  limit         start and end
=====  =====  =========  ========  =====  ============  ==============================================
func   setup  slow       +0.854    29     logic depth   ``gen_lane[5].u_lane.done`` to
                                                        ``u_magnitude.root_i[24]``
shift  setup  slow       +4.298    2      port budget   ``u_tap.tdo`` to port ``tdo``
mbist  setup  slow       +0.854    29     logic depth   as func
all    hold   fast       +0.106    1      direct link   ``gen_lane[4].u_lane.acc_i[25]`` to
                                                        ``gen_lane[2].u_lane.acc_i[21]``
=====  =====  =========  ========  =====  ============  ==============================================

The setup path selects lane 5's sum into the magnitude unit and runs the
25-bit root adder's carry chain: 7.18 ns of cells, 1.58 ns of it in stages
with a heavy load, the largest a ``sg13g2_nand3_1`` driving 100 fF across the
band. Macro access no longer limits: the read path of steering bank 4, the
worst in r08 at +0.892 ns, is not among the worst now. In shift mode the
``clk`` paths have 40 ns, so the TAP's output to ``tdo`` against its 40%
budget is the worst. The hold path is one wire of the lane-to-lane chain, in
all modes.

Global routing
--------------

The first global route left 108 gcell edges over their adjusted capacity by
177 tracks (Metal2 134, Metal4 36, Metal3 6, Metal5 1), and 95 edges by 150
tracks after the repair at global route. Every one of them has free tracks,
so no edge is over its physical capacity and no congestion picture is
committed. The tightest area, (878.4, 576.0) to (907.2, 604.8) um, lies in
the lane region south of the monitor keep-out, at 94% of what the detailed
router can fill. The detailed router finished with no violation.

.. code-block:: text

   [INFO GRT-9010] 108 gcell edges exceed the adjusted capacity by 177 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (878.4, 576.0) (907.2, 604.8) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

Mutants
-------

Thirty of 30 mutants over all modules and 18 of 20 in control logic were
caught. Survivor 92 (``rtl/mfr_ingress.sv``, the parser's skip decision under
MBIST) is the one argued in ``r05_whole_signoff.rst``. Survivor 112 is new,
because the RTL changes changed the draw. It inverts bit 2 of ``step + 1`` on
the line that counts the LEAVE state of ``rtl/mfr_mbist.sv``, so the count
runs 0, 5, 2 in place of 0, 1, 2. LEAVE decodes only 0 and 2, which come at
the same edges, and every way into LEAVE sets the count to 0 first, so the
value left behind (7 in place of 3) is overwritten before it is read. No port
can show it. The bench's MBIST exit checks, which time the hold's fall to the
edge, are the test that would catch it if it could be seen.

Before and after
----------------

=====================================  ================  ================
figure                                 r08 (2358ff7)     r10 (631c078)
=====================================  ================  ================
setup slack, ns                        +0.892            +0.854
hold slack, ns                         +0.104            +0.106
clock latency and skew (sign-off), ns  1.528, 0.238      1.593, 0.257
insertion and skew (clock check), ns   1.673, 0.224      1.823, 0.292
synthesized cells                      25,474            25,671
placed cells                           31,010            31,467
standard-cell area, um2                497,703           499,424
utilization at the floorplan           51.99%            52.09%
die, um2                               3,170,157         3,170,157
workload power, mW                     49.9              47.8
MBIST window power, mW                 47.2              45.1
static drop at 1.25 x, VDD, VSS        0.92%, 0.85%      0.65%, 0.70%
electromigration, workload             1.179 (0.963)     0.375
electromigration, MBIST window         1.179 (0.912)     0.364
monitor ring against core density      2.19              2.63
scan chains                            7 x 464, 463      469, 7 x 468
mutants, all and control               30/30, 19/20      30/30, 18/20
=====================================  ================  ================

The electromigration figures of r08 are those of the check that judges
every segment, with the old figure, which left out the cell-pin segments,
in brackets. The die is the same because the outline is frozen; the
utilization is reported against it.

The project's own checks on r10: scan shift through all eight chains with
the macros' enable rule checked at every edge (0 violations, against 1,667
on the r08 netlist), X propagation, gate-level MBIST through the TAP with a
fault in each BIST group, the TAP simulation with the falling-edge update,
four and eight lanes, the floorplan, clock, drop, electromigration
(453,505 segments and vias judged in each window) and monitor density
checks, all passed.

Not checked
-----------

DRC density rules, the SRAMs' insides in DRC and LVS, and the kit's SRAM
timing are as in r08. The run was made in the working folder, not from a
clean checkout, which run r11 does.
