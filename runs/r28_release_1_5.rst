r28: release run of release 1.5
================================

Commit 9913645 was cloned into a new folder, and ``make signoff`` ran there
with an empty build folder and an empty home: synthesis and the layout flow
of release 1.4 at 8.0 ns, the patched copy of the sources and its
synthesis, the metal-only ECO, then the whole sign-off of
``signoff/passaic_mfr.toml`` and ``signoff/passaic_mfr_125.toml`` on
release 1.4's layout and of ``signoff/passaic_mfr_eco.toml`` and
``signoff/passaic_mfr_eco_125.toml`` on the ECO's, one at a time with eight
threads, and the project's own checks on the ECO's layout. ``make handoff``
followed. The run took 2 h 25 min 36 s (8,736 s) and ended with exit code 2, from the own checks.

Verdicts
--------

====================================  ======================================================================
Configuration                         Verdict
====================================  ======================================================================
``passaic_mfr`` (1.4, 115 MHz)        SIGNOFF PASS, 30 checks
``passaic_mfr_125`` (1.4, 125)        SIGNOFF PASS, 30 checks
``passaic_mfr_eco`` (1.5, 115)        SIGNOFF PASS, 31 checks (12 goals, record 25 of 25)
``passaic_mfr_eco_125`` (1.5, 125)    SIGNOFF PASS, 31 checks (12 goals, record 25 of 25)
own checks on the ECO                 FAIL at 9913645 (clock: one unannotated driver); PASS at 7a37e8e
hand-off                              first try stopped (see Not checked); after the ECO's sign-off was run again, readback passed
====================================  ======================================================================

The own checks failed on one rule: the own clock check found an unannotated
driver that is not an unused spare output, ``_40031_/Y``, the output that the
ECO leaves without loads by plan (its net has no other pin, so the
extraction writes nothing for it). Every other own check passed, the reset
arrival, the status reset test on the ECO netlist and the spare checks
included. Commit 7a37e8e counts such outputs apart in the clock check and
the hand-off read-back (a net with loads left out of the parasitics still
fails it). The clone was brought to 7a37e8e, and ``make -o mbist-window
own-checks`` gave ``OWN CHECKS PASS on build/passaic_mfr/mbist_eco`` in
652 s, now with ``make eco-equiv`` (the ECO's connections on the placed
netlist equal to the patched RTL).

Release 1.4's final DEF of this build has SHA-256 ``bff2662e3a3c...``,
equal to run r25's, and the ECO's ``fb8e3381771e...``, equal to the one of
run r27.

Before and after
----------------

Release 1.4 is run r25; release 1.5 is this run's ECO configurations.
Slack in ns, with the worst path of each; the paths are the same in both.

At 115 MHz (8.695 ns):

======  ======  =====  ===========  ===========  ===============================================
Mode    Corner  Check  r25          r28 (ECO)    Worst path (both)
======  ======  =====  ===========  ===========  ===============================================
func    slow    setup  +1.098       +1.117       ``gen_lane[2].u_lane.done`` to
                                                 ``u_magnitude.root_i[24]``
func    fast    hold   +0.111       +0.111       ``gen_lane[4].product_iq[5]`` to ``product_ii[5]``
shift   slow    setup  +2.230       +2.229       ``u_tap.tdo`` to ``tdo`` (worst path report:
                                                 +4.334 on the port budget)
shift   fast    hold   +0.111       +0.111       as func
mbist   slow    setup  +1.098       +1.117       as func
mbist   fast    hold   +0.111       +0.111       as func
======  ======  =====  ===========  ===========  ===============================================

At 125 MHz (8.0 ns):

======  ======  =====  ===========  ===========  ===============================================
Mode    Corner  Check  r25          r28 (ECO)    Worst path (both)
======  ======  =====  ===========  ===========  ===============================================
func    slow    setup  +0.403       +0.422       ``gen_lane[2].u_lane.done`` to
                                                 ``u_magnitude.root_i[24]``
func    fast    hold   +0.111       +0.111       ``gen_lane[4].product_iq[5]`` to ``product_ii[5]``
shift   slow    setup  +1.535       +1.534       as at 115 MHz
shift   fast    hold   +0.111       +0.111       as func
mbist   slow    setup  +0.403       +0.422       as func
mbist   fast    hold   +0.111       +0.111       as func
======  ======  =====  ===========  ===========  ===============================================

The typical corner: setup +2.495 and +1.800 ns, hold +0.198 ns, in both.

====================================  =====================  =====================
Figure                                r25 (release 1.4)      r28 (release 1.5)
====================================  =====================  =====================
workload power, 115 / 125 MHz         38.260 / 41.590 mW     38.262 / 41.592 mW
MBIST window power, 125 MHz           40.12 mW               40.13 mW
drop at 1.25 x power, VDD / VSS       0.584% / 0.641%        0.584% / 0.641%
drop at the workload, VDD / VSS       0.47% / 0.51%          0.47% / 0.51%
electromigration, workload / MBIST    0.501 / 0.459          0.501 / 0.459
clock insertion (slow), skew          1.606, 0.326 ns        1.607, 0.325 ns
port skew, func / shift               0.137 / 0.219 ns       0.136 / 0.218 ns
own clock check, insertion, skew      1.916, 0.558 ns        1.916, 0.558 ns
cells added, removed, resized, moved  (start)                0, 0, 0, 0
nets rerouted                         (start)                15 of at most 15
wire, vias                            2,104,751 um, 223,172  2,105,699 um, 223,222
cell area, placed instances           502,850 um2, 30,629    502,850 um2, 30,629
lines, branches (115 / 125)           100, 100 / 100, 99.72  100, 100 / 100, 99.72
mutants all, control                  28/30, 18/20           28/30, 17/20
surviving mutants                     3, 31, 92, 112         3, 31, 92, 110, 112
====================================  =====================  =====================


Electromigration
----------------

``scripts/em_check.py`` judges every segment and via of sign-off's static
drop runs at the 125 MHz power (ratio = 1.25 x current / (0.6 x LEF DC
limit)). The ECO changes no cell, supply wire or cell power beyond a few
uW, so its worst segments are release 1.4's. ``scripts/em_segments.py``
lists them with the cells that they feed (``--worst 5 --apart 20``, on the
ECO's DEF and this run's drop folders):

====  =====  ======  ==========  ==================  ===================================================
rank  ratio  mA      net, layer  place (um)          cells fed
====  =====  ======  ==========  ==================  ===================================================
1     0.501  0.0565  VSS Metal1  (1154.32, 1202.29)  a cell pin: ``clkbuf_leaf_18_clk`` (buf_8) 32.4 uW,
                                                     ``clkbuf_macro_18852_tap`` (buf_8, bank 2's SRAM
                                                     clock) 14.6 uW, five flip-flops, 59.1 uW in all
2     0.480  0.1014  VDD Metal1  (1054.56, 1485.54)  none: current between the straps at x 1050.44 and
                                                     1088.77
3     0.480  0.1014  VDD Metal1  (1077.60, 1485.54)  none, the same rail
4     0.465  0.0981  VDD Metal1  (1054.56, 1462.86)  none
5     0.465  0.0981  VDD Metal1  (1077.60, 1462.86)  none
====  =====  ======  ==========  ==================  ===================================================

In the MBIST window the rails at (1054.56, 1485.54) are the worst, at
0.459, and the segment of rank 1 reads 0.415.

Cause of release 1.4's rise from 0.477 (run r23) to 0.501 (run r25). The
rise is at a new place; run r23's worst segments, the VDD rails at y 1485.54
between two straps, feed no cells and moved only from 0.477 to 0.480
(0.1007 to 0.1014 mA). The new worst segment is on the VSS rail at
y 1202.04, which run r24's clock tree change loads with an SRAM clock
buffer: bank 2's SRAM lies beyond the leaf reach, so its clock is taken from
``clknet_leaf_18_clk`` through ``clkbuf_macro_18852_tap``
(``sg13g2_buf_8``), placed beside its driver ``clkbuf_leaf_18_clk``; both
stand on this rail. The new buffer draws 14.6 uW, and the leaf rose from
30.3 to 32.4 uW because it now drives the buffer: 0.039 mA within 6 um. The
buffer took the site of a bank 3 capture flip-flop, and bank 3's
``read_data[4]`` moved into the row, so its VSS pin lies between the two
buffers and the feed at x 1159.77. The drop run carries 0.0565 mA through
that pin (4.563 mV on the buffers' side, 4.459 mV on the feed's), and the
check judges it at the pin's limit of 0.235 mA. In run r23 the same stretch
had one voltage and carried no current. The other new SRAM clock buffers
raise the rails beside them too, up to 0.191 near banks 0 and 1 at x 258,
none near the top. How much of the figure comes from the added current and
how much from the moved pin was not separated; judged at the rail's
0.440 mA limit the same current would read 0.267. The trace read the drop
runs of r23 and r25 (``em_segments.py`` on both layouts, and the solver's
current and voltage files near the segment).

Not checked
-----------

- The hand-off: ``make handoff`` at 7a37e8e stopped at its first step,
  because the own checks at that commit ran ``make eco-equiv``, which made
  the ECO again (the plan script had changed since 9913645) and wrote its
  GDS anew. The new GDS differs from the one that the sign-off runs judged
  only in the file's date records (the DEF is the same, ``fb8e3381771e``),
  but the hand-off refuses reports of another GDS, as it should. Both ECO
  configurations were then run whole again on this build at 7a37e8e
  (``SIGNOFF PASS``, 31 checks each, the same figures), with the MBIST
  window (40.13 mW), and ``make handoff`` wrote every view from the ECO's
  layout and read each back: GDS, netlist, SPEF per corner (0 drivers
  unannotated; 479 unused spare outputs on no net and one output without
  loads counted apart), SDC per mode, Liberty per corner, LEF, and the spare
  list (482 spares, 3 used, each against the DEF's cell, place and output
  net): ``readback passed``, in 4,273 s with the sign-off runs.
- The own checks ran at 7a37e8e on this build, with sign-off's MBIST window
  run of 9913645 (``make -o mbist-window``); the sign-off runs were not
  repeated at 7a37e8e, whose changes reach no sign-off input.
- ``make status-timed`` is not part of ``make signoff``; its runs are in
  run r27.
