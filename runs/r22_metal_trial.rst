r22: metal-only trial on the spare layout
=========================================

A trial of a metal-only change on a scratch copy of the release layout's
final database, which leaves the function as it was. Two spare inverters of
one cluster go in series into a net of the MBIST controller, and a spare
flip-flop is hung on a leaf of the ``clk`` tree with its reset from the core
reset, its data from the inverters' output and its output unloaded. The
layout is the one of commit ae4822b and later (final DEF ``14273ed9890b...``),
which the release run r23 builds again.

Method
------

``make metal-eco`` runs three steps on ``build/passaic_mfr/final``:

1. ``scripts/metal_eco_plan.py`` reads the final DEF before anything
   changes. It takes a ``u_mbist`` register that drives the data pin of
   another, the nearest cluster whose spare pins lie under no other net's
   Metal2, the leaf of ``clk`` that clocks the chosen register (so that the
   new flip-flop sees no added skew against it), and the nearest net of
   the core reset with room under the Liberty fanout limit of 8. It writes
   the edits, the list of changed nets and the trial's sign-off
   configuration ``signoff/passaic_mfr_trial.toml`` from its template, with
   the new clock sink under ``except`` and the goals set from the count of
   changed nets.
2. ``flow/metal_eco.tcl`` reads the final database, clears ``dont_touch``
   on exactly the spares that it uses and makes the connections. It stops
   if the nets that it changed differ from the plan's. It removes the wires
   of the changed nets only, marks every other signal net special so that
   the router takes its wires as fixed shapes, routes globally and in
   detail with antennas mended in metal, and releases the held nets again.
   It then checks the router's report, the whole layout's DRC, antennas and
   wiring faults.
3. ``scripts/metal_eco_compare.py`` compares the new DEF with the start.
   Every net outside the list must keep its statement text exactly, every
   component its master, place and orientation (filler cells included), and
   the supply nets must be equal. ``tests/cases/metal_eco_bad.sh`` then
   shows it failing on a changed net left off the list and on a moved spare.

The first plan, on an earlier build of the spare layout, took a cluster
whose inverter output lay under the Metal2 of a held net, and the route left
a short. The plan now skips such clusters (14 in this layout). A scratch
session from the DEF, with the held nets made special and the routed nets
spliced back, also held every wire on release 1.3's layout, but rebuilding
the database from a DEF drops ``dont_touch`` and the fixed status of the
spares, so the stage works in the database itself.

Changes
-------

::

  MBIST net u_mbist.access_history[0]: u_mbist.access_history[0]$_DFF_PP0_ to 3 loads, now through spare_x5_y2_inv_0 and spare_x5_y2_inv_1
  clock leaf clknet_leaf_0__00482__copy2 (5 sinks), reset net2910 (5 loads)
  metal_eco: dont_touch cleared on 2 spares: spare_x5_y2_inv_0 spare_x5_y2_inv_1
  metal_eco: 8 changed nets, as planned
  metal_eco: 30764 nets held
  metal_eco: 0 cells added, removed, moved or resized
  metal_eco: 0 DRC markers on the whole layout
  metal_eco: 0 antenna violations
  metal_eco: 0 new wiring faults, 1 in the start
  metal_eco_compare: 30772 nets, 30764 unchanged, 8 differ (0 outside the changed list), 0 listed nets unchanged, 0 components differ, supply nets equal

The spare flip-flop is ``spare_x5_y2_flop``. Its clock leaf lies behind a
copy of the MBIST controller's clock gate, so the flip-flop is clocked when
that gate is open. The flip-flop had no ``dont_touch`` to clear.

=================================  ====  ===========  ==========  ==========
net                                pins  before (um)  after (um)  added (um)
=================================  ====  ===========  ==========  ==========
``u_mbist.access_history[0]``      2     32.77        165.61      +132.84
``spare_x5_y2_inv_0_out``          2     0.00         4.86        +4.86
``spare_x5_y2_inv_1_out``          5     0.00         198.44      +198.44
``clknet_leaf_0__00482__copy2``    7     48.34        212.37      +164.02
``net2910`` (core reset)           7     69.12        85.22       +16.10
``spare_x5_y2_low_1``              7     33.07        22.36       -10.71
``spare_x5_y2_low_2``              7     46.87        43.55       -3.32
``spare_x5_y2_low_3``              2     36.88        36.24       -0.64
total                                                             +501.59
=================================  ====  ===========  ==========  ==========

The three tie nets lose the pins that the spares now take from them.

Sign-off
--------

``signoff run signoff/passaic_mfr_trial.toml -j 4 --only
frozen,drc,lvs,equiv,timing,bench,power,placement,goals`` (the checks of
``make metal-eco-signoff``) took 31 min beside the record runs of both
grades. The bench, power and placement groups run so that the limits'
goals can be judged with the trial's own.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 93 s
   PASS  frozen       20 of 20 items passed, 216 s
   PASS  lvs          10 of 10 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1845 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PARTIAL passaic_mfr_trial (not signed off): 16 passed

Every group of timing (slack, clocks, constrained, electrical, corners,
parasitics, sdc, exceptions) passed, with its fanout, slew and capacitance
limits.

==============================  ===========  ===============  =============
figure                          goal         trial            release (r23)
==============================  ===========  ===============  =============
cells added, removed            0, 0         0, 0
cells resized, moved            0, 0         0, 0
nets rerouted                   8 at most    8
setup slack, 115 MHz            at least 0   +1.078 ns        +1.076 ns
hold slack, fast corner         at least 0   +0.111 ns        +0.111 ns
clock latency, skew             none         1.604, 0.389 ns  1.603, 0.389 ns
port skew                       none         0.273 ns         0.273 ns
workload power, 115 MHz         43.2 mW      38.02 mW         38.02 mW
==============================  ===========  ===============  =============

The frozen table starts at the release's final DEF. It keeps ports, pins,
pin order, outline, base layers and the clock tree, holds Metal1 to
TopMetal2 and every via layer, and excepts the eight changed nets and the
new sink ``spare_x5_y2_flop`` with their reason. Its notes count the changes
that the exceptions allowed: one on the clock tree and six to eight on each
of Metal1 to Metal3.

Not checked
-----------

The trial ran at the 115 MHz grade only. The release column is the record
run of the same layout at 115 MHz, which r23 repeats.
The one wiring fault in the start is a loop on ``net6285`` (Metal1 at
1907.04, 800.52 um) in the release layout, which sign-off's DRC and LVS
pass; it was not traced. The first plan's short was found by the stage's own
DRC, not by sign-off.
