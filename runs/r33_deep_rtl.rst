r33: deep-bank derivative at RTL
================================

The first step of release 1.7: the deep-bank organization (six 1024x32
steering macros of 64 hypotheses, eight macros in all), its RTL, one
testbench for both organizations and a trial synthesis, on commits
24a6654 to e547129 (the function runs at e547129). No layout of the derivative was built.

RTL and the released releases
-----------------------------

The derivative's files stand apart in ``deep/``: the package, the SRAM
wrapper, the steering bank, the sequencer, the engine and the MBIST
controller, each release 1.5's file (``rtl/`` with ``eco/mbist_status.patch``)
with the organization's figures taken from the package. ``rtl/`` was not
generalized. A package that took the organization would have changed the
text of expressions in the released RTL, and with it the draw of sign-off's
mutants, which this step had to keep as it was. ``make LAYOUT=deep sources``
writes the patched copy with ``deep/`` over it. Only the package's memory
figures, the wrapper's choice of macro and the widths that follow them
differ between the two organizations, with two additions of the derivative:
the engine stops elaboration at a lane count other than 4 or 6, and the
MBIST controller runs each group's address counter to the group's depth.

Synthesis now reads each macro that the build names. The synthesized
netlists of release 1.4 and of release 1.6's sources are byte for byte those
of the build of run r31, and ``make gds mbist-eco compact-gds`` from an empty
build folder rebuilt the three final DEFs, which ``sha256sum -c
signoff/release_defs.sha256`` found equal to runs r25, r28 and r31
(``bff2662e3a3c``, ``fb8e3381771e``, ``b328597d8806``; release 1.6's line
is new).

Testbench changes
-----------------

==============  ===================================================  ==================================
Kind            Change                                               Released organization
==============  ===================================================  ==================================
table           ``mfr_fault_pkg`` holds one row of memory figures    the row holds the figures the
                per organization (banks, hypotheses a bank, words,   bench held as constants
                macros, group members, accesses per macro, March
                cycles, status width); the bench parameter
                ``ORGANIZATION``, from the define that each
                design description sets, selects it
sizing          status vectors, pass masks, fault and activity       same values
                arrays, scan-force and probe loops, MBIST timeouts,
                the exit-timing range, the last macro's fault and
                the lost bank of the table test come from the row
checks          at elaboration, the package against the row (and     new; passes
                the row against ten accesses a word in groups run
                one after another); at run time, the clk cycles
                with BIST access against the row's March cycles      new; 20,480 cycles
model           a model of the 1024x32 macro, written like the       not used
                512x32's
scripts         ``tb/lanes.sh`` adds L = 4 on the deep-bank RTL and  L = 4 and 8 as before
                fails unless L = 8 is rejected there;
                ``tb/probes.sh`` runs on both organizations
own tests       the status reset, collar reset and gate activity     same results
                tests hold their own figures per organization and
                check the package at elaboration
==============  ===================================================  ==================================

``runs/r33_bench_lines.txt`` lists every line of the bench and its fault
package that changed, as ``git diff`` gives them against release 1.6's
commit. On the released organization each of the twelve runs prints the same
log, line for line, as release 1.6's bench, apart from simulation times.

Bench results
-------------

Sign-off's ``--only lock,design,bench,coverage,mutants`` on each
configuration, four threads each, three at a time, from the same commit:

=========================  ================  ===============  ==============  ===========================
Configuration              Bench             Lines, branches  Mutants, all /  Survivors
                                                              control
=========================  ================  ===============  ==============  ===========================
passaic_mfr (1.4, 115)     16/16 (16/16)     100, 100         28/30, 18/20    3, 31, 92, 112
                                             (100, 100)       (28/30, 18/20)  (the same)
passaic_mfr_125            16/16 (16/16)     100, 99.72       28/30, 18/20    3, 31, 92, 112
                                             (100, 99.72)     (28/30, 18/20)  (the same)
passaic_mfr_eco (1.5)      16/16 (16/16)     100, 100         28/30, 18/20    3, 31, 92, 112
                                             (100, 100)       (28/30, 17/20)  (3, 31, 92, 110, 112)
passaic_mfr_eco_125        16/16 (16/16)     100, 99.72       28/30, 17/20    3, 31, 92, 110, 112
                                             (100, 99.72)     (28/30, 17/20)  (the same)
passaic_mfr_compact (1.6)  16/16 (16/16)     100, 100         28/30, 18/20    3, 31, 92, 112
                                             (100, 100)       (28/30, 17/20)  (3, 31, 92, 110, 112)
passaic_mfr_compact_125    16/16 (16/16)     100, 99.72       28/30, 18/20    3, 31, 92, 112
                                             (100, 99.72)     (28/30, 17/20)  (3, 31, 92, 110, 112)
passaic_mfr_deep           16/16             100, 100         28/30, 15/20    2, 30, 92, 109, 111, 112,
                                                                              113
=========================  ================  ===============  ==============  ===========================

Release 1.6's figures (run r31) are in brackets. Every bench item passed,
and the caught and surviving mutants of the bench runs are the same. The
one difference is mutant 110 (the MBIST controller's gate enable stuck at
1) on three configurations. Sign-off replaces a mutant that its proof shows
changes no output within about a minute. In this run that proof finished
for release 1.4's configurations (set aside), for the ECO at 115 MHz and
for both grades of the compact derivative (equivalent), and ran out for the
ECO at 125 MHz, where 110 stays a survivor as in r31. In r31 it ran out on
all four. The control mutant count of those three configurations is
therefore 18 of 20 against r31's 17. A control run of release 1.6's bench,
unchanged, on the compact derivative beside other runs left 110 a survivor
again, so the outcome follows the proof's time and not the bench.

The deep-bank configuration reaches 100% of lines and branches and catches
28 of 30 mutants and 15 of 20 in control logic (bars 26 and 14). Its
survivors are the released ones in the derivative's draw (2, 30, 92, 109
and 111 are the released 3, 31, 92, 110 and 112; 109's proof ran out here
and finished in an earlier run of this step, which gave 16 of 20) and two
of its own. Mutant 112
raises ``func_en`` in the first cycle of LEAVE: ``func_en`` only enables the
macros' functional port, whose requests ``hold`` keeps low until LEAVE ends,
so no port shows it. Mutant 113 takes the reset off ``u_ingress.cfg_we``:
at least two ``clk`` edges pass in every reset and clear it from its
inputs, and a stray write in the first edge would load the reset value into
THRESHOLD_LOW. Both were argued by reasoning; no test was found that
reaches them from the ports, and none was added. The bars (26 of 30, 14 of
20) are met.

Bench figures of the deep-bank organization equal the released ones
(2,048 snapshot cycles, 2,068 latency cycles, MBIST start at 59,928 ns),
but for the end of the March phase at 326,128 ns against 237,091 ns, 10,240
cycles later at 8.695 ns: the two 1,024-word groups. Each snapshot macro
counted 5,120 BIST accesses and each steering macro 10,240, and a run
30,720 cycles with BIST access.

=============================================  ==========================================
Run                                            Result
=============================================  ==========================================
``tb/lanes.sh``                                L = 4 and 8 pass on the released RTL, L = 4
                                               on the deep-bank RTL, and L = 8 on the
                                               deep-bank RTL stops at elaboration
``tb/probes.sh``                               malformed, resets, mbist and tap pass on
                                               both organizations; both probe patches
                                               fail on both
``tests/cases/bench_org_bad.sh``               the deep-bank table against the released
                                               RTL, and a deep-bank package with G2 as
                                               banks 0, 1 and 2, stop at elaboration in
                                               Verilator and in the simulator; the case
                                               fails without the check, with ``$error``
                                               alone, and on agreeing pairings
status reset, deep-bank RTL                    pass, done 30,732 edges after the request
collar reset, deep-bank RTL                    pass, runs of 268.8 us
gate activity, deep-bank RTL                   pass, 46 gates, 1,497 flip-flops
gate activity, deep-bank RTL, the MBIST        fail (1 problem), as it must: the gate of
controller's gate held open                    mutant 109
model unit tests                               34 tests pass, 11 of them on the deep-bank
                                               organization
=============================================  ==========================================

Trial synthesis
---------------

``make trial-synth``: the derivative's sources and release 1.6's sources,
each synthesized at 8.695 ns at the slow corner (the derivative with the
kit's 1024x32 Liberty), with the cell area counted with every ``clk`` flop
as its scan twin, which is how the floorplan's scan stage holds it
(``scripts/cell_area.py`` gives release 1.6's 431,800 um2 from its own
netlist, equal to its scan DEF).

=================================  ==============  ==============  ==============
Figure                             Release 1.6,    Release 1.6,    Deep-bank,
                                   8.0 ns (r31)    8.695 ns        8.695 ns
=================================  ==============  ==============  ==============
standard cells                     23,700          23,670          22,421
registers                          3,807           3,807           3,269
cell area                          377,339 um2     377,778 um2     344,974 um2
cell area with scan flops          431,800 um2     432,239 um2     391,800 um2
macros                             14,             14,             8,
                                   1,116,079 um2   1,116,079 um2   1,000,536 um2
estimate of the layout's slack     +0.10 ns        +0.14 ns        +0.16 ns
steering read, DOUT to capture     +0.788 ns       +1.483 ns       +0.579 ns
steering read, DOUT to collar      +0.788 ns       +1.483 ns       +0.579 ns
snapshot read, DOUT to capture     +0.788 ns       +1.483 ns       +1.484 ns
=================================  ==============  ==============  ==============

At the same period the derivative has 1,249 fewer standard cells (5.3%),
538 fewer registers (the plan counted about 504) and 32,804 um2 less cell
area (8.7%); at the floorplan it holds 0.392 mm2 of cells against the
plan's 0.40 mm2. With the planned outline (core 1,790.88 x 1,262.52 um, the
140 x 110 um keep-out) that is a utilization of 62.0% by the
specification's definition. Release 1.6 grew 15.5% from its floorplan to
sign-off, which puts the derivative near 0.45 mm2 and 65% finished.

The 1024x32 macro's read data reach the capture flip-flop and the collar's
read register 7.636 ns after the clock edge, with the 5% late derate of the
constraints and an ideal clock; the 512x32's reach them at 6.731 ns, 0.905
ns earlier. That leaves 0.579 ns at 8.695 ns. The synthesis timing leaves
out the wire from DOUT to the flip-flop, the clock's real slew at the macro
and the skew between the macro's clock pin and the flip-flop's, which the
layout must fit into it. The same sources synthesized at 8.0 ns miss by
0.117 ns before any of those, so the derivative has no 125 MHz grade. The
collar's compare, from its read register to ``bist_fail``, has 6.43 ns to
spare. The layout's estimate puts the worst path in the magnitude unit's
squarer at +0.16 ns, as in release 1.6 at its period, and no path of the
trial misses by the estimate, so no RTL change was made for timing.

Synthesis of the deep-bank sources with ``LANES`` set to 8 stopped at
elaboration with the engine's message ("8 lanes of 48 hypotheses share a
bank of 64 hypotheses in one round; the legal lane counts with 1024-word
banks are 4 and 6"); that run was made once by hand on a copy. The
synthesis log lines are in ``tools/logs/r33_trial_synthesis.txt``.

``make LAYOUT=deep signoff``, the derivative's lane of ``make signoff`` run
on its own on 23234cc at four threads, passed in 12 min 10 s (``DEEP RTL
PASS``): the five sign-off checks with 28 of 30 and 16 of 20 mutants (109
replaced this time), and the status reset, gate activity and collar reset
tests on its sources.

CI
--

``.ci/run`` on a clean clone with an empty HOME, alone on the machine,
passed on 3d49bfb in 18 min 8 s with the derivative's lock, design and
bench checks and the L = 8 rejection added and its steps in series, and on
29981d0 in 9 min 15 s with the lane and probe builds and the bad inputs run
beside the placement steps. The 115 MHz mutant run (553 s) is now the
longest step.

Not run or not checked
----------------------

The derivative's layout, its sign-off beyond the function checks, and the
drop and electromigration windows per MBIST group (design review D2) were
not run. The netlist tests (x-propagation, scan shift, MBIST and TAP netlist
simulations, timed sweep, duty) still hold the released figures. A
Verilator build that goes on past warnings, as sign-off's bench build does,
reports the L = 8 rejection only as a warning. The model counts a lane on
its bank for a whole round, so that no two lanes read a shared bank in one
cycle at L = 4 rests on the bench's L = 4 runs on the deep-bank RTL, where
such a read would corrupt the scores; the three cycles between them were
worked by hand (lane 0's last read of bank 1 at cycle 3,070, lane 1's first
of the next snapshot at 3,073) and are not tested.
