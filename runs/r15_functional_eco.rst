r15: functional ECO of release 1.2
==================================

Release 1.2 adds the MBIST request arm (specification, section Request arm)
to release 1.1's routed and filled layout as a functional ECO. The RTL,
testbench and flow scripts of release 1.1 were not changed. The change is
``eco/rtl.patch`` with its test patches, which make applies to a copy of the
sources, and the ECO stage is ``eco/layout.tcl``. This record covers the three
attempts at that stage and the recorded whole sign-off of both ECO
configurations on the tree of commit b5045c4 (``make record``, then ``make
own-checks``).

Base
----

``make gds views`` rebuilt release 1.1 from the current tree in under two
minutes.
Its final DEF has SHA-256 ``3aa08fccb3fd...7381``. A clean clone of the
release commit 37fc3f6, built beside it with an empty build folder, gave the
same hash. The DEF of run r14 itself was not kept, so the comparison with
r14 is through that rebuild of r14's commit with the same flow and thread
counts, which r12 and r14 showed to repeat byte for byte. ``eco/base.sha256``
holds the hash, and the ECO stage stops when the base differs from it.

Cone difference
---------------

The patched RTL was synthesized as release 1.1's was (25,809 cells, 3,802
registers, two more than 1.1). ``scripts/eco_cones.py`` compared each
register's next-state function in the base's layout netlist and in the new
netlist, on the values of their cone boundaries (register and macro outputs,
ports).

=============================================  =========================================
item                                           count
=============================================  =========================================
changed registers                              20: ``state[0]``, ``step[2:0]``,
                                               ``hold``, ``pass[13:0]``, ``bus_clear``
new flip-flops                                 2: ``sync_filled``, ``armed``
gates copied from the new netlist              65
nets of the layout reused                      55
gates of the layout removed (no load left)     48
buffers for the fanout limit of 8              3
cells added in all                             70
=============================================  =========================================

Only bit 0 of ``state`` changes, because IDLE is 0 and ENTER is 1. The 14
``pass`` bits change because their clear in IDLE now waits for the arm.

Attempts
--------

A1 matched the new netlist's nets to the layout's on 1,024 random values
only. The layout came out clean (67 cells added, 0 router violations), but
sign-off's equivalence check failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 36 s
           fail registers: 1 of 3802 registers' next states differ from the synthesised netlist: u_mbist.state[0]

A reused net had matched on every random value and differed only where the
March position is at its last address, element and group at once, which
random values do not reach. A2 takes a match only when the two functions
are equal over every value of their joint inputs (up to 22 inputs;
wider matches are not reused). Three more gates were copied, and equivalence
passed on all 3,802 registers. A2 placed each new cell at the mean of the
cells that share its nets, which put the ``pass`` logic halfway to the
collars: the added cells spread over 381 x 686 um, and the router ripped up
73 neighbouring nets. A3 places each cell at the controller's registers that
it feeds, through other new cells. The added cells then lie within
155 x 176 um among the MBIST controller's cells (``doc/images/eco.png``), and
30 neighbouring nets were rerouted.

A3 is the stage that make runs. It removes the 48 dead gates, places every
new cell in free sites (fill or the removed gates' sites) nearest its
target, and takes out only the 81 fill cells under them. Three nets that the
new gates would take past the fanout limit (``state[0]``, ``state[1]`` and
one buffer of the bank fail bits) hand the new loads to buffers of their
own. Each new flip-flop joins a clock leaf with room: ``armed`` on
``clknet_leaf_199_clk`` (6 sinks after it) and ``sync_filled`` on
``clknet_leaf_192_clk`` (7), so no leaf buffer was added. Their reset and
scan enable come from nets of the controller's registers with room.
``armed`` went into chain 3 after ``step[0]`` and ``sync_filled`` into chain
4 after ``bist_en_keep``. Chains 0, 3 and 4 now hold 469 flip-flops and the
others 468, and ``tests/scan_shift/run.sh`` passes on all eight with the new
chain list. 190 nets changed their pins, appeared or went. Their wires were
removed and routed again, and 116 fill cells filled the gaps. The stage,
the finish, GDS and views took 19 s.

Frozen figures
--------------

The ``[frozen]`` table starts at the rebuilt base's DEF and keeps ports,
pins, pin order, outline, placement, the clock tree and the TopMetal1 and
TopMetal2 layers. Its except list, ``signoff/passaic_mfr_eco.frozen.toml``,
is written by ``scripts/eco_frozen.py`` from the cone difference and the
stage's list of changes, and ``make signoff`` fails when the committed list
differs from the build's. Sign-off counts no fill cells.

==================  ======  ================================================
figure              goal    r15
==================  ======  ================================================
cells_added         <= 70   70
cells_removed       <= 48   48 (placement: 48 changes, all listed)
cells_resized       0       0
cells_moved         0       0
nets_rerouted       <= 266  220 (190 touched and 30 neighbours)
clock_tree          none    2 new sinks, both listed
TopMetal1, 2        none    0 changes
==================  ======  ================================================

The goal on ``nets_rerouted`` was set from A2, whose router ripped up 38%
more nets than it was given, and allows 40%.

Sign-off
--------

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
           pass registers: 3802 of 3802 registers' next states proved equal to the synthesised netlist
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS passaic_mfr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS passaic_mfr_125_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS on build/passaic_mfr_eco

Both runs wrote their figures to ``runs/signoff.csv``. Slack, drop and
electromigration came out as in r14 to within 2 ps and 0.01%: the worst setup
path is still the snapshot buffer's read (+0.937 ns at 8.695 ns, +0.242 ns at
8.0 ns) and the worst hold path the lane-to-lane link (+0.124 ns at the fast
corner, 1 ps less than r14). Coverage and mutants on the patched RTL are
those of release 1.1: 100% of lines and branches at 8.695 ns, 99.72% of
branches at 8.0 ns (the same TAP branch), 30 of 30 and 18 of 20 mutants with
the same two control survivors. The random draw placed no mutant in the two
new flip-flops. Three made by hand in a scratch copy (``sync_filled`` held at
1, the ``!request_sync`` term dropped, ``armed`` without its reset) were each
caught by ``test=mbist``, and the first two also by ``test=powerup
+deposit=1``.

The release run r16 repeats these figures from a clean checkout.

On release 1.1
--------------

The patched testbench was run once on release 1.1's RTL. ``test=powerup
+deposit=1`` failed:

.. code-block:: text

   [cycle 238] s_axis_tready low in 98 of 100 clk cycles after power-up with the request at 1
   [cycle 238] 372 BIST accesses after power-up with the request at 1

and ``test=mbist`` failed in all three rewritten tests (72 errors, for
example ``ENGINE_STATUS 1000 after rst_n with the request high``). The
patched ``gate_mbist`` failed on the 1.1 RTL and its synthesized netlist
with ``MBIST hold not low in 196 of 200 clk cycles after rst_n``.
``+deposit=0`` passes on 1.1, as it should. The patched RTL with the
unpatched testbench failed only ``test=mbist`` (16 errors), in the three
tests that the design review names (E1).

Not checked
-----------

- Two checks of the rewritten tests were not seen to fail on a bad input:
  the status read twice after a core reset around done, and the status of 0
  after a core reset during a run.
- On netlists, ``gate_mbist``'s power-up cases start the TAP state machine in
  Shift-IR, because in four states it does not leave an unknown state under
  TMS. Sign-off's gate simulation runs the testbench's power-up test from
  random and all-ones starts instead.
- The 1.1 configurations were not run again on the rebuilt base, whose final
  DEF equals r14's build; r14's results stand for it.
