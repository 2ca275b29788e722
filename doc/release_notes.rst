=========================
Passaic-MFR release notes
=========================

Passaic-MFR is the joint velocity and angle matched-filter resolver of an
automotive imaging radar processor, one flat block, ``passaic_mfr``, in IHP
SG13G2 with 14 single-port SRAM macros. Each release is one commit, and its
figures are those of its release run, which builds the layout and signs it
off from that commit.

Rebuilding a release
====================

Each release is one commit. Release 1.6.1 is e7340bc (run r36), 1.6 is
613bbe2 (local tag ``release-1.6``, run r31), 1.5 is 7a37e8e (run r28), 1.4 is 3db71a9 (run
r25), 1.3 is 976b15f (run r19), 1.2 is 8b7fd1c (run r16), 1.1 is 37fc3f6
(run r14) and 1.0 is 697f27b (run r11).

The current commit builds one layout, the compact derivative from
``rtl/`` (``make gds``), and the deep-bank derivative's sources and
synthesis. Release 1.4's layout, release 1.5's metal-only ECO of it, the
metal-only trial and the check of the three released final DEFs (``make
gds``, ``make mbist-eco``, ``make compact-gds``, ``make metal-eco`` and
``make release-defs``) run at commit 6392f23, whose ``make signoff`` found
those DEFs equal to runs r25, r28 and r31 (run r34). Their scripts, the
ECO's patch (``eco/``) and their sign-off configurations stay in the tree;
no target of the current commit runs them. Sign-off's lock check passes on a
checkout of 3db71a9 (seen with ``--only lock``). A release with its own
sign-off and hand-off, as in its release run, is rebuilt from its own commit
in a worktree beside the current one, with an empty build folder:

.. code-block:: text

   git worktree add ../passaic_mfr_1_4 3db71a9     # release 1.4, run r25
   cd ../passaic_mfr_1_4
   make signoff

Release 1.3 was rebuilt so for run r20 (its final DEF equals run r19's),
and sign-off's lock check passes on its checkout (seen with ``--only
lock``). It fails on the older checkouts, because the locked limits carry
release 1.3's goals on power and cell area and the locked testbench was
release 1.2's (seen on 8b7fd1c with ``--only lock``). Copying the locked
files in does not help: release 1.2's layout draws more than the new power
goal, and release 1.1's RTL fails the power-up run of release 1.2's
testbench (run r15); release 1.0's RTL has no request arm either. The other
checks of those runs were not repeated for later releases. Release 1.0's own
steps are in its section below.

Limits carried by release 1.6
=============================

These limits of release 1.6, as its README listed them at the release, still
hold for its layouts:

- The router draws a loop on ``net218`` (two vias onto one pin) in release
  1.4's layout, and drew it again when the net was routed anew. The ECO
  holds the net, so its wiring check reports that one loop, on a held net.
- Mutant 110 (the MBIST controller's gate enable stuck at 1) survives the
  ECO's sign-off at both grades, with 3, 31, 92 and 112 as in release 1.4;
  the gate activity test fails on that gate held open (run r23). Mutant 31,
  one collar's lost ``bist_fail`` reset, is caught by ``tests/collar_reset``
  (``tests/README.rst``).
- The timed sweep ran at 8.695 ns on the ECO and at 8.0 ns on the
  derivative, with one ``tck`` phase for its b+tck sweep, timing-check
  violations listed, not acted on; the SDF has one value a delay, without
  sign-off's derates. It is not part of ``make signoff`` (about an hour on
  the ECO, 1 h 51 min on the derivative with six simulations at once).
- The derivative's utilization is held to 61.0 +- 1% by the specification's
  definition (cells at the floorplan with the scan netlist); the plan's
  figure of about 63.5% counts the finished cells, 63.28% in sign-off.
- The derivative's closing-ECO hold margin is measured as the tree's
  slow-to-fast swing beyond the corners' common ratio plus the extraction
  gap; the raw slow-to-fast skew change (up to 0.16 ns) was not used as the
  margin, since it broke the cell-area goal (run r29, c9).
- The derivative's worst clock skew in the own check moved between 0.376
  and 0.571 ns over its attempts with no change to the tree's rules (run
  r29); the released layout has 0.393 ns.
- The gate activity test runs on RTL names only, so on the ECO it ran on
  the patched RTL, not on the netlist.
- The clock tree and the SRAM clocks of release 1.3 did not carry over to
  the spare layout. The tree is built with a skew bound, each SRAM's clock
  net is chosen by measurement, and hold is repaired to 0.11 ns, which
  placed 514 hold buffers against 198 and leaves 1,822 um2 under the area
  goal (runs r21, r24).
- The 10% power goal rests on gates that the testbench cannot see stuck
  open (design review, row P2); only the gate activity test guards them.
- DRC density rules were not run (sign-off's ``decks.density`` is off).
- The SRAM macros are black boxes in DRC and LVS, and their timing is the
  kit's Liberty.
- The slow and fast parasitics are the kit's nominal extraction rules with
  capacitance scaled by 1.12 and 0.88, as sign-off itself does.
- At 115 MHz sign-off's own drop check ran on the workload window, and the
  MBIST window was not run.
- At 8.0 ns the testbench leaves one RTL branch unreached (Capture-IR with
  TMS high, in ``mfr_tap_fsm``).
- Known weaknesses are listed in ``doc/design_review.rst``, section Known
  weaknesses.

Release 1.6.2
=============

Release 1.6.2 mends the TAP of release 1.6.1 (design review, row T2) and
lays out the compact derivative again. A core reset that fell after the
falling edge of ``tck`` in the Update-DR of a write of 1 to ``MBIST_CTRL``,
and before the next rising edge, left the request at 1 but lost the clear
of the done and pass copies, so ``MBIST_STATUS`` read the last run's done
and pass bits as the answer to the new request. Function, pins, outline
and limits are otherwise release 1.6.1's.

Changes
-------

* The TAP loads a flag with the request on the falling edge of ``tck``, set
  by a load of 1, and that flag clears the copies at the next rising edge
  (specification, section TAP; interface specification, sections TAP and
  Resets). The deep-bank derivative's copy of the sources takes the same
  TAP.
* The testbench's tap run places a core reset 3 ns before and 2, 12.5 and
  23 ns after that falling edge, each after a run to done, and
  ``tests/cases/update_reset_bad.sh`` shows it failing on a TAP that clears
  the copies from the update term.
* The clock tree holds the registers and the cells of the built trees in
  their places until the repair after the tree is legalized, and builds the
  trunks with the lane region lifted; trunk cells inside the region's box
  join it afterwards. The repair's legalization had pushed two trunk
  buffers 228 um out of the two full rows above the lane region, and the
  tree builder's own had left a trunk buffer 324 um from the lane gate copy
  it drives (run r37, layouts c16 and c17).
* The layout form of the constraints times ``scan_en`` at the functional
  period with no input budget; sign-off's modes are unchanged. With 40% of
  the period outside, the chain from ``scan_en`` to the banks' read-gate
  copies dominated the tree stage's repair, which then kept 4,000 um2 of
  slew buffers and broke the cell-area goal (run r37, layout c18).
* The closing ECO repairs capacitance with a 15% margin, as it does slew,
  and hold with 0.07 ns (the margin measured on layout c18).

Results
-------

Release 1.6.2 is commit 961376c. Release run r38 cloned it and ran ``make
signoff`` with an empty build folder: the compact layout came out equal to
layout c22 of run r37 (final DEF ``0ebd281d7a89...``), both configurations
gave ``SIGNOFF PASS`` with every goal and the record, the own checks passed
on the layout, the deep-bank derivative's RTL lane passed, and ``make
handoff`` read back the hand-off (``make signoff`` in 1 h 50 min 35 s,
``make handoff`` in 17 s).

================================  ==========================  ====================  ====================
Figure of the layout              Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
die area                          2,700,000 um2 at most       2,694,170 um2         2,694,170 um2
workload power (typical)          43.2 and 47.0 mW at most    38.64 mW              42.00 mW
MBIST window power (typical)      none                        not run               40.61 mW
cell area                         504,672 um2 at most         502,729 um2           502,729 um2
setup slack, slow corner, 5% OCV  at least 0 at the period    +1.022 ns             +0.327 ns
hold slack, fast corner           at least 0                  +0.100 ns             +0.100 ns
snapshots per second              61,000 at 125 MHz           56,157                61,035
lines and branches covered        90%                         100%, 100%            100%, 99.73%
mutants caught                    85% all, 70% control        28/30, 18/20          28/30, 17/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

================================  ==========================  ====================  ====================
Further figure                    Limit                       release 1.6.1 (r36)   release 1.6.2 (r38)
================================  ==========================  ====================  ====================
clock latency, skew (sign-off)    under 3.0 ns, 0.6 ns        1.829, 0.434 ns       1.702, 0.222 ns
own clock check, insertion, skew  under 3.0 ns, 0.6 ns        2.196, 0.515 ns       1.889, 0.357 ns
worst clock slew (typical)        150 ps                      79.5 ps               63.8 ps
port skew, func / shift (slow)    2% of the period            0.148 / 0.269 ns      0.107 / 0.115 ns
utilization (finished)            61.0 +- 1% at the           63.32% (61.03%)       63.43% (61.04%)
                                  floorplan
drop at 1.25 x peak, 125 MHz      2% per rail                 0.54% VDD, 0.59% VSS  0.55% VDD, 0.59% VSS
electromigration, workload and    0.6 at 1.25 x current       0.410, 0.432          0.266, 0.218
MBIST windows
spares                            200 / 300 um reach          28 clusters, 21       28 clusters, 21
                                                              flip-flops, 301 cells flip-flops, 301 cells
global routing overflow           none                        29                    100
================================  ==========================  ====================  ====================

The electromigration figures are 1.25 times the current over the LEF's DC
limit. The timed sweep of the core reset was not run on release 1.6.2's
netlist; the status reset test ran on its final netlist without timing.

Release 1.6.1
=============

Release 1.6.1 mends the TAP of release 1.6 (design review, row T1) and lays
out the compact derivative again from the mended sources. Without
``trst_n``, a TAP that powered up inside a data scan of ``MBIST_CTRL`` with
a 1 in its shift register passed Update-DR on the reset through TMS that a
host begins with, and started an MBIST run that lost the snapshots in flight
and unloaded the steering table. Function, pins, outline and limits are
otherwise release 1.6's.

Changes
-------

* ``rtl/`` holds the block's current sources: release 1.5's MBIST pass
  register (the ECO's patch, applied) and the TAP's capture flag. The TAP
  loads the request only at the Update-DR of a scan whose Capture-DR came
  after the core reset; ``rst_n`` clears the flag through a two-flop reset
  synchronizer clocked by ``tck`` (specification, section TAP; interface
  specification, sections TAP and Resets). The deep-bank derivative's copy
  of the sources takes the same TAP.
* The testbench's powerup run with ``+walk`` resets the TAP through TMS from
  each of the five states, with the table loaded and five snapshots in
  flight, and ``tests/cases/tap_walk_bad.sh`` shows it failing on a TAP
  without the flag.
* The clock tree: cells of gated branches that stand inside the lane
  region's box join the region. One such buffer had been pushed 320 um to
  the region's edge by the legalizer and put five registers 0.12 ns late
  (run r35, layout c12).
* ``make signoff`` builds and signs off the compact layout at both grades
  with the own checks, beside the deep-bank derivative's RTL-level checks;
  CI places the compact layout alone.
* The clock tree holds the registers in their places from the gate copies'
  legalization through both tree builds, and gate copies within 10 um of
  the lane region join it. Two rows above the lane region, under the north
  tile gaps' partial blockages, are full of registers, and cells set down
  there were pushed up to 385 um across the region, which left two argmax
  registers with a clock slew of 266 ps at sign-off (run r35, layout c13).
  Two guards after the repair (registers moved far go back, far gated nets
  without a tree get a buffer) acted on no cell of the final layout.

Results
-------

Release 1.6.1 is commit e7340bc. Release run r36 cloned it and ran ``make
signoff`` with an empty build folder: the compact layout came out equal to
layout c15 of run r35 (final DEF ``621da354f38e...``), both configurations
gave ``SIGNOFF PASS`` with every goal and the record, the own checks passed
on the layout, the deep-bank derivative's RTL lane passed, and ``make
handoff`` read back the hand-off (``make signoff`` in 1 h 50 min 5 s,
``make handoff`` in 18 s).

================================  ==========================  ====================  ====================
Figure of the layout              Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
die area                          2,700,000 um2 at most       2,694,170 um2         2,694,170 um2
workload power (typical)          43.2 and 47.0 mW at most    38.53 mW              41.89 mW
MBIST window power (typical)      none                        not run               40.82 mW
cell area                         504,672 um2 at most         499,746 um2           499,746 um2
setup slack, slow corner, 5% OCV  at least 0 at the period    +1.110 ns             +0.415 ns
hold slack, fast corner           at least 0                  +0.081 ns             +0.081 ns
snapshots per second              61,000 at 125 MHz           56,157                61,035
lines and branches covered        90%                         100%, 100%            100%, 99.73%
mutants caught                    85% all, 70% control        28/30, 18/20          28/30, 18/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

================================  ==========================  ====================  ====================
Further figure                    Limit                       release 1.6 (r31)     release 1.6.1 (r36)
================================  ==========================  ====================  ====================
clock latency, skew (sign-off)    under 3.0 ns, 0.6 ns        1.721, 0.288 ns       1.829, 0.434 ns
own clock check, insertion, skew  under 3.0 ns, 0.6 ns        1.978, 0.393 ns       2.196, 0.515 ns
worst clock slew (typical)        150 ps                      not given             79.5 ps
port skew, func / shift (slow)    2% of the period            0.094 / 0.182 ns      0.148 / 0.269 ns
utilization (finished)            61.0 +- 1% at the           63.28% (61.02%)       63.32% (61.03%)
                                  floorplan
drop at 1.25 x peak, 125 MHz      2% per rail                 0.60% VDD, 0.61% VSS  0.54% VDD, 0.59% VSS
electromigration, workload and    0.6 at 1.25 x current       0.468, 0.460          0.410, 0.432
MBIST windows
spares                            200 / 300 um reach          28 clusters, 23       28 clusters, 21
                                                              flip-flops            flip-flops, 301 cells
global routing overflow           none                        211                   29
================================  ==========================  ====================  ====================

The electromigration figures are 1.25 times the current over the LEF's DC
limit; the own check prints them over 0.6 of that limit (0.684 and 0.720,
at most 1). The timed sweep of the core reset was not run on release
1.6.1's netlist; the status reset test ran on its final netlist without
timing.

Release 1.7, first step (in progress)
=====================================

Release 1.7 will be the deep-bank derivative, a cost-down part at 115 MHz
that stores the steering table in six 1024x32 macros of 64 hypotheses each
in place of twelve 512x32, with release 1.5's function, pins and stream
interface, in an outline of at most 2,400,000 um2 (specification, section
Deep-bank derivative). Its first step, the function, is in: the memory
organization, the RTL, the specification, one testbench for both
organizations and a trial synthesis. Its layout is the second step and is
not built. At that step (commit 6392f23) releases 1.4, 1.5 and 1.6 built to
final DEFs equal to those of runs r25, r28 and r31. Since release 1.6.1 the
derivative's copy of the sources is ``rtl/`` with ``deep/`` laid over it.

Changes
-------

* The derivative's RTL is the block's sources with the six files of
  ``deep/`` in place of the package, the SRAM wrapper,
  the steering bank, the sequencer, the engine and the MBIST controller.
  ``LAYOUT=deep`` (or any ``deep-*`` target) writes that copy to
  ``build/passaic_mfr_deep/src`` and synthesizes it at 8.695 ns. The
  package's memory figures and the wrapper's choice of macro are the only
  differences of organization; the derivative's engine rejects a lane count
  other than 4 or 6 at elaboration, and its MBIST controller runs each
  group's address counter to the group's depth.
* The testbench holds its own table of memory figures for each
  organization, selected by the bench parameter ``ORGANIZATION`` that each
  design description sets (``BENCH_ORGANIZATION``), and stops at elaboration
  where the design's package disagrees. The status reset, collar reset and
  gate activity tests do the same. A simulation model of the 1024x32 macro
  joins the 512x32's.
* ``signoff/passaic_mfr_deep.toml`` includes the derivative's locked
  limits. CI runs its lock, design and bench checks and the rejection of
  L = 8; ``make signoff`` adds its coverage and mutants and the three own
  tests on its sources, and checks release 1.6's final DEF too.
* ``make trial-synth`` synthesizes the derivative and release 1.6's sources
  at 8.695 ns and reports cells, area at the floorplan and the SRAM read
  paths (run r33).

Release 1.6
===========

Release 1.6 adds a second layout of the block, the compact derivative, for
a chip whose slot is smaller: release 1.5's function, pins, macros and tiles
in an outline of 1,942.08 x 1,387.26 um (2,694,170 um2, 15% less than
release 1.4's), still 1.4 times as wide as tall, signed off at both grades.
It is a new base-mask design. Releases 1.4 and 1.5 are unchanged: make
builds their layouts to the final DEFs of runs r25 and r28, and checks that.

Changes
-------

* The derivative is built from the patched copy of the sources (release
  1.4's RTL with ``eco/mbist_status.patch``), so that ``rtl/`` and release
  1.4's build stay as they are. ``LAYOUT=compact`` (or any ``compact-*``
  target) builds it into ``build/passaic_mfr_compact`` with its own settings,
  ``flow/settings_compact.tcl``; the flow scripts are shared, and every
  figure of an outline that they held (keep-out frame, pin file, strap sizes,
  hold margins, Metal2's share in global routing) is read from the layout's
  settings.
* Floorplan: 355 rows, tiles 71 um apart, the keep-out at 40% and 55% of the
  core on the 5 nm grid, pins moved with their edges
  (``scripts/pin_shift.py``, ``flow/pins_compact.tcl``), the gaps between
  tiles kept free of cells by partial blockages for the routes out of the
  channels, Metal2 at 0.5 in global routing, rows 0.24 um from the keep-out
  and none narrower than 20 um. The lane region keeps its density and grows
  sideways (specification, section Compact derivative).
* The floorplan check reads each layout's outline, utilization, die-area
  limit and aspect rule from its settings, and is run on each layout under
  the other's settings as a bad input.
* The closing ECO's hold margin is measured on the layout
  (``scripts/skew_corners.tcl``, ``scripts/hold_margin.py``, ``make
  hold-margin``): 0.06 ns on the derivative. The spare plan keeps clusters
  out of the gaps and cuts rows at them, and ``scripts/spare_list.py
  --reach`` holds every cell to 200 um of a spare gate and 300 um of a spare
  flip-flop on the finished layout.
* Sign-off configurations ``signoff/passaic_mfr_compact.toml`` and
  ``_125.toml`` with the locked limits of the derivative (a die of at most
  2,700,000 um2). ``make signoff`` checks release 1.4's and 1.5's DEFs,
  builds all three layouts and runs the six sign-offs in three lanes of four
  threads, with the own checks on the ECO's layout and the derivative's.
  ``make handoff`` writes and reads back both hand-offs.
* The GDS is written with zero date records, so a rebuild of a layout gives
  the same file. The views leave partial blockages out of the keep-out, and
  release 1.5's ``[frozen]`` reason says what its ECO changed.
* CI also places the derivative and runs its early sign-off and floorplan
  checks.

Results
-------

Release 1.6 is commit 613bbe2. Release run r31 cloned it and ran ``make
signoff`` with an empty build folder: releases 1.4 and 1.5 came out with
the final DEFs of runs r25 and r28, and all six configurations gave
``SIGNOFF PASS`` with every goal and the record; the own checks passed on
the derivative's layout and on the ECO's, and ``make handoff`` read back
both hand-offs (``make signoff`` in 2 h 8 min 11 s, ``make handoff`` in 37 s).

================================  ==========================  ====================  ====================
Figure of the derivative          Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
die area                          2,700,000 um2 at most       2,694,170 um2         2,694,170 um2
workload power (typical)          43.2 and 47.0 mW at most    38.82 mW              42.20 mW
cell area                         504,672 um2 at most         498,911 um2           498,911 um2
setup slack, slow corner, 5% OCV  at least 0 at the period    +1.055 ns             +0.360 ns
hold slack, fast corner           at least 0                  +0.095 ns             +0.095 ns
snapshots per second              61,000 at 125 MHz           56,157                61,035
lines and branches covered        90%                         100%, 100%            100%, 99.72%
mutants caught                    85% all, 70% control        28/30, 17/20          28/30, 17/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

The timed sweep of the core reset on the derivative's netlist at 8.0 ns
passed at both corners (440 and 372 steps, run r32). The derivative places
756 hold buffers (148 in its closing ECO, against release 1.4's 514) and
takes 4,777 um2 of spares in 28 clusters.

Further figures of release 1.5 (its ECO) and of the derivative, from run
r31 unless another run is named:

================================  ==========================  ====================  ====================  ========
target                            limit                       release 1.5           derivative (1.6)      run
================================  ==========================  ====================  ====================  ========
clock insertion delay (slow)      under 3.0 ns                1.607 ns              1.721 ns              r31
clock skew                        under 0.6 ns                0.325 ns              0.288 ns              r31
own clock check, insertion, skew  3.0 ns, 0.6 ns              1.916, 0.558 ns       1.978, 0.393 ns       r28, r31
utilization of the core           1.6: 61.0 +- 1% at the      53.68% (51.58% at     63.28% (61.02% at     r31
(finished; floorplan)             floorplan                   the floorplan)        the floorplan)
band and lane region density      none                        36.0%, 56.0%          46.8%, 55.9%          r31
placed instances                  about 29,000                30,629                30,072                r28, r31
spare cells and their ties        7,400 um2 at most           7,327 um2             4,777 um2             r25, r29
farthest cell from a spare gate   200 um                      180.8 um              180.1 um              r31
farthest cell from a spare flop   300 um                      272.9 um              293.3 um              r31
spares left after the ECO         none                        479 of 482            303 of 303            r28, r31
hold buffers, closing ECO / all   none (744 in release 1.2)   514 / 1,128           148 / 756             r25, r29
hold margin of the closing ECO    measured on the tree (1.6)  0.11 ns (set)         0.06 ns (measured     r31
                                                                                    0.034 + 0.019)
snapshot interval                 12,288 / lanes = 2,048      2,048 cycles          2,048 cycles          r31
idle latency, last beat to beat   2,048 + 32 = 2,080          2,068 cycles          2,068 cycles          r31
static IR drop at workload        1.6% per rail               0.47% VDD, 0.51% VSS  0.48% VDD, 0.49% VSS  r28, r31
electromigration, every segment,  under 0.6 x LEF DC limit    0.501 of the limit    0.468 of the limit    r28, r31
workload                          at 1.25 x current
electromigration, every segment,  the same                    0.459 of the limit    0.460 of the limit    r28, r31
MBIST window
monitor among the hottest logic   ring density >= core        3.51 x core mean      2.42 x core mean      r28, r31
global route over capacity        none                        317 tracks            211 tracks            r25, r29
router violations, DRC, LVS       none                        0, clean, clean       0, clean, clean       r31
project's own checks              OWN CHECKS PASS             OWN CHECKS PASS       OWN CHECKS PASS       r31
metal-only ECO, frozen            0 cells changed, 15 nets    0 added, removed,     not an ECO            r31
                                  rerouted at most            resized or moved,
                                                              15 nets rerouted
core reset spread, controller     one period less setup       3.699 ns (slow),      3.295 ns (slow),      r27, r31
and collars                       (7.64 ns at 8.0 ns, slow)   1.419 ns (fast)       1.297 ns (fast)
status after a core reset         0, or done with the true    pass (RTL, netlist,   pass (RTL, netlist;   r27, r32
                                  bits, never bits without    timed at both         timed at both
                                  done                        corners)              corners, 8.0 ns)
equivalence, placed netlist       proof                       ECO's connections     EQUIVALENT (exit 0)   r31
and RTL                                                       proved (exit 0)
CI                                20 min, alone               15 min 53 s (r28)     15 min 23 s, alone    r28, r31
================================  ==========================  ====================  ====================  ========

The electromigration ratio is 1.25 times the current over 0.6 times the
LEF's DC limit. The own clock check counts the SRAM clock pins, which the
tree clocks up to 0.3 ns ahead of their capture registers. Release 1.5's
spare figures are release 1.4's layout, which the ECO keeps cell for cell.


Release 1.5
===========

Release 1.5 is a metal-only ECO of release 1.4's routed layout that keeps a
core reset at the end of an MBIST run from turning a finished run into a
false fail. Release 1.4 cleared the pass bits at core reset, so a reset one
or two ``tck`` cycles after done read done with every macro failing. The
cells, their places, the fill and every base layer are release 1.4's; 15
nets are routed again and three spare cells are used.

Changes
-------

* The MBIST controller's pass register has no core reset. It is cleared by
  the registered ``bus_clear`` one edge into a run and loaded at the end of
  DRAIN, and nothing else writes it. Done is a register of FINISHED with the
  synchronized request, so it rises one edge after the load and falls as
  before (specification, section MBIST). ``MBIST_STATUS`` reads either 0 in
  every bit or done with exactly the run's pass bits after a core reset at
  any point (interface specification, section Resets).
* The RTL change is ``eco/mbist_status.patch``, applied by make to a copy
  of the sources; ``rtl/`` stays as release 1.4's, and make still builds
  release 1.4's layout exactly.
* The layout change is ``make mbist-eco``: a plan derived from release
  1.4's final DEF, the metal-only ECO stage, the compare with the start and
  the spare check with the used spares. The 14 pass flip-flops' reset pins
  take a constant 1 from two spare inverters, the clear of their data logic
  moves to the inverted output of ``bus_clear`` (one pin), and done's data
  input moves to a spare ``nor2``.
* Sign-off configurations ``signoff/passaic_mfr_eco.toml`` and
  ``signoff/passaic_mfr_eco_125.toml`` with a ``[frozen]`` table from
  release 1.4's final DEF and goals of 0 cells changed and 15 nets
  rerouted. ``make signoff`` runs all four configurations and the own
  checks on the ECO's layout, and ``make handoff`` writes the views from
  it, with the used spares marked in the spare list.
* New tests: ``tests/status_reset`` (a core reset in each ``clk`` cycle
  around done, on RTL or netlist; it fails on release 1.4 and passes on
  the ECO), ``tests/status_timed`` with ``make sdf`` (the reset swept in
  100 ps steps with the SDF of each corner), ``scripts/reset_arrival.tcl``
  (the core reset's arrival spread and recovery and removal), and the spare
  check's and reset arrival's bad inputs.

Results
-------

Release 1.5 is commit 7a37e8e. Release run r28 cloned commit 9913645 and ran
``make signoff`` with an empty build folder in 2 h 26 min: release 1.4's
layout came out equal to run r25's, and all four configurations gave
``SIGNOFF PASS`` with every goal and the record. The own checks failed on
the clock check's annotation rule, which took the output that the ECO
leaves without loads for a missing annotation; 7a37e8e counts it apart, and
the own checks then passed on the same build. After the ECO's sign-off was
run again on that build, ``make handoff`` read back every view.

================================  ==========================  ====================  ====================
Figure                            Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
workload power (typical)          43.2 and 47.0 mW at most    38.26 mW              41.59 mW
cell area                         504,672 um2 at most         502,850 um2           502,850 um2
setup slack, slow corner, 5% OCV  at least 0 at the period    +1.117 ns             +0.422 ns
hold slack, fast corner           at least 0                  +0.111 ns             +0.111 ns
port skew, functional mode        2% of the period            0.136 ns              0.136 ns
cells changed by the ECO          0                           0                     0
nets rerouted by the ECO          15 at most                  15                    15
lines and branches covered        90%                         100%, 100%            100%, 99.72%
mutants caught                    85% all, 70% control        28/30, 17/20          28/30, 17/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

A core reset at each ``clk`` cycle around done, and in 100 ps steps across
the load edge, the done edge and an edge in FINISHED at the slow and fast
corners, reads ``MBIST_STATUS`` as 0 or as done with the true pass bits on
the ECO; on release 1.4 the same tests read done with every macro failing
(runs r27 and r28). The control mutant 110 now survives sign-off, as it did
once in run r23.

Release 1.4
===========

Release 1.4 carries spare cells for metal-only changes: 45 clusters of ten
gates, 32 of them with a scan flip-flop, spread over the standard-cell rows
so that every cell is within 200 um of a cluster and 300 um of a spare
flip-flop. A trial on a copy of the final layout put two spare inverters and
a spare flip-flop into the design in the metal and via layers alone. The RTL,
function, timing budgets, outline, macro places, supply taps and pins are
those of release 1.3.

Changes
-------

* Spare clusters (specification, section Spare cells), planned from the
  floorplan's rows before placement by ``scripts/spare_plan.py`` and placed
  after the scan stitch. Every input is tied low, and the flip-flops are
  held in reset with their clocks tied. The gates and ties carry
  ``dont_touch``, and every spare is fixed after its one legalization. A
  spare check after every later stage and in the own checks fails if a
  spare is gone, moved, resized or untied.
* The scan stitch and the placed-design check leave the spares out; the
  check confirms every spare flip-flop off the chains with its pins tied.
  The chains stay eight of 469.
* The clock tree is built with a skew bound of 0.4 ns, and each SRAM's clock
  net is chosen by measuring the few nets nearest in time with their wire
  and their push on the registers below; a far SRAM gets a buffer of its
  own beside the net's driver.
* The closing ECO repairs hold to 0.11 ns, which keeps hold at the fast
  corner above release 1.3's +0.108 ns.
* 112 VDD rails that stopped 0.01 um short of a TopMetal1 strap west of two
  tiles are carried across it (run r20). The taps are unchanged.
* The metal-only ECO stage (``make metal-eco``, ``make metal-eco-signoff``)
  and its trial (run r24). ``make signoff`` does not run it.
* The hand-off lists every spare (``spares.csv``), read back against the
  DEF. The integration notes give the spares' figures and how a metal-only
  change is made.
* A test of the project's own (``tests/collar_reset``) catches the lost
  reset of a collar's ``bist_fail``, which no port shows.

Results
-------

Release 1.4 is commit 3db71a9. Its figures are from release run r25, which
cloned that commit into a new folder and ran ``make signoff`` there with an
empty build folder in 1 h 14 min, then ``make handoff``. Both
configurations gave ``SIGNOFF PASS`` on 30 checks with every goal met, the
own checks passed, and every hand-off view was read back.

================================  ==========================  ====================  ====================
Figure                            Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
workload power (typical)          43.2 and 47.0 mW at most    38.26 mW              41.59 mW
cell area                         504,672 um2 at most         502,850 um2           502,850 um2
setup slack, slow corner, 5% OCV  at least 0 at the period    +1.098 ns             +0.403 ns
hold slack, fast corner           at least 0                  +0.111 ns             +0.111 ns
port skew, functional mode        2% of the period            0.137 ns              0.137 ns
lines and branches covered        90%                         100%, 100%            100%, 99.72%
mutants caught                    85% all, 70% control        28/30, 18/20          28/30, 18/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

The spares take 7,327 um2 with their tie cells, and the hold repair placed
514 buffers against release 1.3's 198, so the cell area is 1,822 um2 under
the goal. Clock insertion is 1.606 ns and skew 0.326 ns by sign-off, and
1.916 and 0.558 ns by the project's check. A first release run (r23) of the
spare layout missed the functional port skew (0.218 ns), because one SRAM's
long clock wire slowed the result FIFO's output registers; an SRAM clocked
from beyond 150 um now has a buffer of its own (run r24).

Release 1.3
===========

Release 1.3 draws less power in the peak workload: 38.56 mW at 115 MHz and
41.92 mW at 125 MHz, against release 1.2's 48.04 and 52.23 mW. Register
groups that are idle for most of the workload are clocked through clock
gates. Function at the ports, registers, timing budgets and every count in
``clk`` cycles are those of release 1.2, at both grades, and so are the
outline, the macro places, the supply grid and the pins.

Changes
-------

* 64 clock gates besides the six lane gates, one for each idle register
  group in each unit instance (specification, section Clock gating): the
  steering and snapshot capture registers, the SRAM read registers, the
  MBIST collars, the magnitude stages, the argmax (enabled by its own
  compare), the result FIFO entries, the ingress, the configuration, the
  MBIST controller and the slot flags. Registers behind a gate have no
  enable of their own. The ``s_axis`` input register and the ``m_axis``
  output register stay ungated. Every gate's test enable is ``scan_en``.
* Three groups that loaded on every edge now keep their value where nothing
  read it: the steering and snapshot capture registers and the magnitude
  stages (specification, section Clock gating, Values kept).
* The request arm of release 1.2 is part of the RTL, and its testbench and
  netlist-test changes are part of ``tb/`` and ``tests/``. The ECO stage and
  its configurations are gone; sign-off runs under
  ``signoff/passaic_mfr.toml`` and ``signoff/passaic_mfr_125.toml``.
* A new layout from the RTL. The clock tree stage places a copy of each gate
  at every cluster of at most 48 of its registers (163 gates in the tree),
  and clocks each SRAM from the ungated net nearest in time to its capture
  registers. The closing ECO repairs hold with a 0.07 ns margin, measured as
  the largest gap between the flow's extraction and sign-off's at the fast
  corner, in place of 0.15 ns, and buffers SRAM input nets that come near
  the macro's slew limit.
* The scan chains hold 469 flip-flops each (3,752 in all).
* A gate activity test (``tests/gate_activity``) counts each gate's enabled
  edges in the workload against the events that should open it, and fails
  on a gate held open. It guards the power-only gates, which the testbench
  cannot see stuck open.

Results
-------

Release 1.3 is commit 976b15f. Its figures are from release run r19, which
cloned that commit into a new folder and ran ``make signoff`` there with an
empty build folder in 1 h 46 min. Both configurations gave ``SIGNOFF
PASS`` on 30 checks with every goal met, and the own checks passed.

================================  ==========================  ====================  ====================
Figure                            Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
workload power (typical)          43.2 and 47.0 mW at most    38.56 mW              41.92 mW
cell area                         504,672 um2 at most         494,767 um2           494,767 um2
setup slack, slow corner, 5% OCV  at least 0 at the period    +1.032 ns             +0.337 ns
hold slack, fast corner           at least 0                  +0.108 ns             +0.108 ns
MBIST window power (typical)      none                        not run               40.47 mW
static IR drop at 1.25 x peak     2% per rail                 within 125 MHz's      0.60% VDD, 0.65% VSS
lines and branches covered        90%                         100%, 100%            100%, 99.72%
mutants caught                    85% all, 70% control        28/30, 18/20          28/30, 18/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

Hold fell from +0.124 to +0.108 ns with the smaller hold margin. Clock
insertion is 1.596 ns and skew 0.349 ns by sign-off, and 1.931 and
0.495 ns by the project's check, which counts the SRAM clock pins.

Release 1.2
===========

Release 1.2 removes the need for ``trst_n`` at power-up. In release 1.1 a
board that left ``trst_n`` undriven, with ``tck`` stopped, could power up
with the TAP's MBIST request at 1, which started an MBIST run after the core
reset and held the stream until the TAP was reset. From release 1.2 the core
acts on an MBIST request only after it has seen the request low since its own
reset (specification, section Request arm). Function, ports, registers,
timing budgets and every count in ``clk`` cycles are otherwise those of
release 1.1, at both grades.

Changes
-------

* The request arm. Two flip-flops in the MBIST controller, ``sync_filled``
  and ``armed``, reset with the core. A request that is high when ``rst_n``
  is released is ignored until the TAP writes 0 and then 1.
* A core reset during a run with the request still high no longer starts the
  run again. ``s_axis_tready`` rises as after any reset, and a new run needs
  a write of 0 and then 1.
* Without ``trst_n``, the TAP's done and pass copies are undefined until a
  request is written as 1. The integration notes (section MBIST) give the
  procedure for a board without ``trst_n``, and no longer require it at
  power-up.
* The change is an ECO on release 1.1's routed and filled database. The
  files of release 1.1 are unchanged, so make rebuilds 1.1's database, equal
  to run r14's build byte for byte. The RTL and test changes are patches in
  ``eco/``, which make applies to a copy, and ``eco/layout.tcl`` copies the
  changed registers' cones into the database: 70 cells added (65 gates, the
  two flip-flops and three buffers), 48 removed, none moved, 220 nets
  rerouted. Every cell of 1.1 keeps its place, the pins, outline, clock tree
  and top metals are unchanged, and the new flip-flops sit on clock leaves
  with room and in scan chains 3 and 4.
* Two sign-off configurations, ``signoff/passaic_mfr_eco.toml`` (115 MHz)
  and ``signoff/passaic_mfr_125_eco.toml`` (125 MHz), include the same
  locked limits as release 1.1's, with a ``[frozen]`` table and goals on the
  ECO's figures. The hand-off is taken from the ECO layout and these
  configurations, and now carries the scan chain list.

Results
-------

Release 1.2 is commit 8b7fd1c. Its figures are from release run r16,
which cloned that commit into a new folder and ran ``make signoff`` there
with an empty build folder in 1 h 26 min: release 1.1's flow, the ECO,
the whole sign-off under each ECO configuration and the project's own
checks on the ECO layout. Both configurations gave ``SIGNOFF PASS`` on 31
checks, the record check among them, and the own checks passed.

================================  ==========================  ====================  ====================
Figure                            Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
setup slack, slow corner, 5% OCV  at least 0 at the period    +0.937 ns             +0.242 ns
hold slack, fast corner           at least 0                  +0.124 ns             +0.124 ns
port skew                         2% of the period            0.153 ns              0.153 ns
snapshots per second              at least 61,000 at 125 MHz  56,157                61,035
workload power (typical)          none                        48.04 mW              52.23 mW
MBIST window power (typical)      none                        not run               49.14 mW
static IR drop at 1.25 x peak     2% per rail                 0.68% VDD, 0.73% VSS  0.74% VDD, 0.79% VSS
lines and branches covered        90%                         100%, 100%            100%, 99.72%
mutants caught                    85% all, 70% control        30/30, 18/20          30/30, 18/20
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

===============================  ==========================  ====================
Figure                           Limit                       Result
===============================  ==========================  ====================
ECO cells added, removed, moved  70, 48, 0 at most           70, 48, 0
ECO nets rerouted                266 at most                 220
placed instances                 about 29,000                32,033
clock insertion delay (slow)     under 3.0 ns                1.659 ns
clock skew                       under 0.6 ns                0.233 ns
electromigration, every segment  under 0.6 x LEF DC limit    0.390 (workload),
                                 at 1.25 x current           0.317 (MBIST window)
router violations, DRC, LVS      none                        0, clean, clean
project's own checks             OWN CHECKS PASS             OWN CHECKS PASS
===============================  ==========================  ====================

Not checked
-----------

Those of release 1.1 stand. The release 1.1 configurations were not run
again on the rebuilt base, whose final DEF equals r14's build. Two checks of
the rewritten MBIST tests were not seen to fail on a bad input (section Not
checked of run record r15). In the four-state MBIST simulation on a netlist
the TAP state machine starts in Shift-IR, not unknown.

Release 1.1
===========

Release 1.1 adds a 125 MHz speed grade (``clk`` at 8.0 ns) of the same block.
The RTL, the function, the ports, the registers and every count in ``clk``
cycles are those of release 1.0. One layout is built and closed with ``clk``
at 8.0 ns, on release 1.0's outline (2,101.92 x 1,508.22 um), macro
placement, power grid and signal pins, and is signed off once for each grade.
A part that meets 125 MHz also runs at 115 MHz.

Changes
-------

* The 125 MHz grade. ``clk`` runs at 8.0 ns in the func and mbist modes. The
  scan shift clock stays at 40 ns and ``tck`` at 50 ns, and the stream and
  result budgets stay at 3.5 ns and 4.3 ns. The budgets at 8.0 ns are
  derived in the specification, section Speed grades.
* Fixed pins. ``scripts/pin_placement.py`` wrote release 1.0's pin positions
  from the final DEF of run r11 into ``flow/pins.tcl``. The floorplan places
  every signal pin by position from that file, and the floorplan check holds
  every pin to it, so the pins no longer move when the block is rebuilt.
  ``doc/pins.rst`` stays the pin table. Run r12 rebuilt release 1.0 with the
  fixed pins and got r11's final DEF byte for byte.
* The core period as one constraint variable. The constraints take the
  functional period of ``clk`` from ``CORE_PERIOD``, which the flow and each
  sign-off configuration set, and the bounds on the asynchronous inputs and
  the clock crossings follow it.
* Two sign-off configurations. ``signoff/passaic_mfr.toml`` holds the
  specification's 115 MHz limits, unchanged. ``signoff/passaic_mfr_125.toml``
  holds the same limits with ``clk`` at 8.0 ns in func and mbist, the longest
  ``set_max_delay`` at 8.0 ns, and a goal of at least 61,000 snapshots per
  second.
* Drop and electromigration are judged at the 125 MHz power, which covers
  115 MHz.

Results
-------

Release 1.1 is commit 37fc3f6. Its figures are from release run r14, which
cloned that commit into a new folder and ran ``make signoff`` there with an
empty build folder in 1 h 19 min: the flow at 8.0 ns, the whole sign-off
under each configuration on the one layout, and the project's own checks.
Both configurations gave ``SIGNOFF PASS`` on 30 checks, and the own checks
passed. These depend on the grade:

================================  ==========================  ====================  ====================
Figure                            Limit                       115 MHz               125 MHz
================================  ==========================  ====================  ====================
setup slack, slow corner, 5% OCV  at least 0 at the period    +0.938 ns             +0.242 ns
hold slack, fast corner           at least 0                  +0.125 ns             +0.125 ns
port skew                         2% of the period            0.153 ns              0.153 ns
snapshots per second              at least 61,000 at 125 MHz  56,157                61,035
workload power (typical)          none                        48.03 mW              52.21 mW
MBIST window power (typical)      none                        not run               49.13 mW
static IR drop at 1.25 x peak     2% per rail                 0.68% VDD, 0.73% VSS  0.74% VDD, 0.79% VSS
lines and branches covered        90%                         100%, 100%            100%, 99.72%
sign-off verdict                  SIGNOFF PASS                SIGNOFF PASS          SIGNOFF PASS
================================  ==========================  ====================  ====================

These belong to the layout and hold for both grades:

===============================  ==========================  ====================
Figure                           Limit                       Result
===============================  ==========================  ====================
placed instances                 about 29,000                32,011
starting utilization             52%                         52.09%
clock insertion delay (slow)     under 3.0 ns                1.659 ns
clock skew                       under 0.6 ns                0.232 ns
snapshot interval                2,048 cycles                2,048 cycles
idle latency, last beat to beat  2,080 cycles                2,068 cycles
electromigration, every segment  under 0.6 x LEF DC limit    0.390 (workload),
                                 at 1.25 x current           0.317 (MBIST window)
monitor among the hottest logic  ring density at least core  2.72 x core mean
router violations, DRC, LVS      none                        0, clean, clean
mutants caught                   85% all, 70% control        30/30, 18/20
project's own checks             OWN CHECKS PASS             OWN CHECKS PASS
===============================  ==========================  ====================

Not checked
-----------

DRC density rules were not run, the SRAMs are black boxes in DRC and LVS and
their timing is the kit's Liberty, the slow and fast parasitics are the
nominal extraction with scaled capacitance, and no placer ran with the
monitor in the keep-out. The project's electromigration check and the MBIST
window were not run at the 115 MHz power, which is the lower of the two. At
8.0 ns the testbench leaves one TAP branch unreached (Capture-IR with TMS
high), which it reaches at 8.695 ns. The hand-off's SDC files give ``clk``
at 8.0 ns only.

Release 1.0
===========

Release 1.0 is commit 697f27b. It is the block at 115 MHz (``clk`` at
8.695 ns) with six lanes, which accepts a snapshot every 2,048 cycles and
reports its result within 2,068 cycles of the snapshot's last beat.

Release run r11 cloned commit 697f27b into a new folder and ran ``make
signoff`` there with an empty build folder: the flow from synthesis to GDS
and the views, the whole sign-off and the project's own checks, in 50 min
10 s. It gave ``SIGNOFF PASS`` on 30 checks and ``OWN CHECKS PASS`` on the
same layout, and the record check found every figure of the sign-off record
again. ``make handoff`` then wrote the hand-off and read each view back. The
final DEF equals that of run r10 byte for byte, and the GDS differs only in
the dates of its headers.

Results
-------

=================================  ========================  ========================
Figure                             Limit                     Result
=================================  ========================  ========================
setup slack, slow corner, 5% OCV   at least 0 at 8.695 ns    +0.854 ns
hold slack, fast corner            at least 0                +0.106 ns
modes timed                        func, shift, mbist        all three, 3 corners
clock insertion delay (slow)       under 3.0 ns              1.593 ns
clock skew                         under 0.6 ns              0.257 ns
port skew                          2% of the period          0.138 ns
die area, frozen outline           3,168,000 to 3,172,000    3,170,157 um2
                                   um2
starting utilization               52%                       52.09%
placed instances                   about 29,000              31,467
snapshot interval                  2,048 cycles              2,048 cycles
idle latency, last beat to beat    2,080 cycles              2,068 cycles
workload power (typical)           none                      47.81 mW
MBIST window power (typical)       none                      45.07 mW
static IR drop at workload         1.6% per rail             0.52% VDD, 0.56% VSS
static IR drop at 1.25 x peak      2% per rail               0.65% VDD, 0.70% VSS
electromigration, every segment    under 0.6 x LEF DC limit  0.375 (workload),
                                   at 1.25 x current         0.364 (MBIST window)
monitor among the hottest logic    ring density at least     2.63 x core mean
                                   core
router violations, DRC, LVS        none                      0, clean, clean
coverage, lines and branches       90%                       100%, 100%
mutants caught                     85% all, 70% control      30/30, 18/20
sign-off verdict                   SIGNOFF PASS              SIGNOFF PASS
=================================  ========================  ========================

Not checked
-----------

DRC density rules were not run. The SRAM macros are black boxes in DRC and
LVS, and their timing is the kit's Liberty. The slow and fast parasitics are
the kit's nominal extraction with capacitance scaled by 1.12 and 0.88. The
placer assigned the pins on every run, so the pin table held for the r11
layout only (fixed in release 1.1). Two control mutants survive, each argued
unobservable in the run record of r10.

Rebuilding
----------

Release 1.0 is rebuilt from its own commit in a worktree, which starts
without a build folder, so that every stage runs from synthesis on, as in
run r11:

.. code-block:: text

   git worktree add ../passaic_mfr_1_0 697f27b
   cd ../passaic_mfr_1_0
   git show main:signoff/passaic_mfr_125.limits.toml > signoff/passaic_mfr_125.limits.toml
   make signoff
   make handoff

The locked limits now include the 125 MHz grade's file, which commit
697f27b predates, so sign-off's lock check fails on that checkout until the
file is copied in. The 115 MHz configuration does not read it.
