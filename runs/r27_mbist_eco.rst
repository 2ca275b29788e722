r27: the metal-only ECO of release 1.5
=======================================

The ECO of attempt E3 (run r26) on release 1.4's routed database, made by
``make mbist-eco`` at commit 2087881 and recorded by the whole sign-off
runs of both ECO configurations with ``--record`` (``make record-eco``,
``runs/signoff.csv``, commit 9913645). The later commits change neither the
plan's connections nor the layout (the ECO's final DEF, SHA-256
``fb8e3381771e...``, is the same in every build since). The start is release 1.4's final DEF
as make builds it (SHA-256 ``bff2662e3a3c...``, run r25's). Release run r28
builds all of it again from a clean checkout.

Plan
----

``scripts/mbist_eco_plan.py`` read the start's DEF and the router's wiring
check of the start (``flow/wiring_faults.tcl``) before the stage ran. It
wrote 21 connections, two sign-off configurations and the list of 15
changed nets::

  _38864_/B: net3543 -> _19495_                               clear from bus_clear's inverter
  spare_x5_y2_nor2_0/A: spare_x5_y2_low_0 -> _18893_          not FINISHED
  spare_x5_y2_nor2_0/B: spare_x5_y2_low_0 -> _08934_          request low
  spare_x5_y2_nor2_0/Y: (no net) -> spare_x5_y2_nor2_0_out
  u_mbist.done$_DFFE_PP0P_/D: _20265_ -> spare_x5_y2_nor2_0_out
  spare_x4_y1_inv_0/Y: (no net) -> spare_x4_y1_inv_0_out       constant 1
  u_mbist.pass[0, 1, 2, 3, 8, 9, 10]/RESET_B -> spare_x4_y1_inv_0_out
  spare_x4_y1_inv_1/Y: (no net) -> spare_x4_y1_inv_1_out       constant 1
  u_mbist.pass[4, 5, 6, 7, 11, 12, 13]/RESET_B -> spare_x4_y1_inv_1_out

The reset pins came from six leaf nets of the core reset (``net2664``,
``net2789``, ``net2798``, ``net2978``, ``net3095``, ``net3275``), each of
which keeps other loads, so no reset buffer is left without loads. The one
cell left with its output unloaded is ``_40031_`` (``a21oi_1``, net
``_20265_``), which computed done's old data input. The farthest reset pin
is 117.9 um from its inverter. 31 spares were passed over because another
net's Metal2 lies on one of their pins. The start's one wiring fault, ``Loop
net218 Metal1 (1620.96, 716.52)``, lies on a net that the ECO holds (run
r26, E2).

The plan evaluated each new data cone over every value of its inputs: each
pass bit takes the inverted collar flag at the end of DRAIN (state 011,
request seen, step 4), else 0 while ``bus_clear`` is 1, else holds; done's
data is FINISHED (state 100) with the synchronized request. On the start it
reported all 14 pass data inputs changing during a reset from FINISHED
(the clear decoded from IDLE, the request and the arm), the fault of design
review row K1.

Reset assertion, register by register
-------------------------------------

``runs/r27_reset_argument.txt`` is the plan script's argument for each of
the 14 pass flip-flops and for done, on the ECO netlist. For each leaf
register of a data cone it gives the value in FINISHED and after the core
reset; each leaf that is not 0 in both may take either value in any mix
while the reset arrives, and the pass bit itself holds. For each gate it
gives the output over all those mixes. For every pass flip-flop:

=================================  =====================  ================  =========================================
Leaf                               In FINISHED            After the reset   Reaches the data input
=================================  =====================  ================  =========================================
``u_mbist.state[2]``               1                      0                 only through the DRAIN decode ``nor3``,
                                                                            held at 0 by ``state[1:0]`` = 00
``u_mbist.state[1]``, ``[0]``      0                      0                 constant
``u_mbist.step[2:0]``              any                    0                 only through the DRAIN decode's
                                                                            ``nand3``, held at 1 by the ``nor3``
``u_request_sync.stage2``          1                      0                 the same ``nand3``
``u_mbist.bus_clear``              0                      0                 constant, inverted by ``_39261_``: 1
the collar's ``bist_fail``         any                    0                 the ``o21ai``'s A1, held by A2 = 1
                                                                            (load low)
``u_mbist.pass[i]``                held                   held              the hold ``nand2``, with hold = 1
=================================  =====================  ================  =========================================

So the load (``net2447``, 1 = no load), the hold (``_19098_``, 1) and the
inverted clear (``_19495_``, 1) are constant, and each data input equals the
bit's own value through the reset. Every gate whose input changes is a
unate gate held by a constant controlling input (``nor3`` by 1, ``nand3``
by 0, ``o21ai`` by 1 on A2); no multiplexer or exclusive-or lies in these
cones, which the plan checks. Bits 8 and 11 take the hold through
``_38866_`` (an inverter, constant 0) and a ``nand2b``, the others through
buffers and a ``nand2``. Done keeps its core reset, so its data may change
while the reset holds it at 0: it is ``nor2(_18893_, _08934_)``, that is
FINISHED with the synchronized request, and it falls as ``state[2]`` or the
request clears.

Core reset arrival and release
------------------------------

``scripts/reset_arrival.tcl`` (a session a corner, the ECO's final DEF
and corner parasitics, functional constraints, the synchronizer's clear arc
timed) gave the arrival of the asserting core reset at the reset pins of
the MBIST controller (49 registers; the 14 pass bits have none) and of the
14 collars' fail flags, and the recovery and removal slack of its release:

=======  ==========================  ==========================  ========  ===============  ===============  ===========
Corner   Controller, earliest to     Collars, earliest to        Spread    Bound, 8.0 ns    Recovery worst   Removal
         latest (ns)                 latest (ns)                           (period less     (ns), 115 and    worst (ns)
                                                                           setup)           125 MHz
=======  ==========================  ==========================  ========  ===============  ===============  ===========
slow     3.026 to 6.725              3.073 to 6.655              3.699     7.640            +2.583, +1.888   +1.511
fast     1.153 to 2.572              1.176 to 2.567              1.419     7.860            +6.222, +5.527   +0.552
=======  ==========================  ==========================  ========  ===============  ===============  ===========

The spread is the latest late arrival less the earliest early arrival over
all 63 pins, with sign-off's derates, and it stays under one period less
the state register's setup at both grades (8.335 and 7.640 ns at the slow
corner), as design review row K3 requires. Release 1.4's layout gives
3.651 and 1.395 ns over 77 pins, the pass bits included, and the same
recovery and removal slack within 0.05 ns. The worst recovery is at
``u_mbist.hold``, the worst removal at the request synchronizer's first
stage (release 1.4: bank 8's fail flag). The timed simulation's arrivals,
from the SDF without derates, are 1.80 to 4.93 ns at the slow corner and
0.71 to 1.91 ns at the fast (tests/README.rst, section Timed sweep of the
core reset).

Stage and compare
-----------------

::

  metal_eco: dont_touch cleared on 3 spares: spare_x5_y2_nor2_0 spare_x4_y1_inv_0 spare_x4_y1_inv_1
  metal_eco: 15 changed nets, as planned
  metal_eco: 30637 nets held
  metal_eco: 0 markers in the router's report
  metal_eco: 0 cells added, removed, moved or resized
  metal_eco: 0 DRC markers on the whole layout
  metal_eco: 0 antenna violations
  metal_eco: 0 new wiring faults, 1 in the start
  metal_eco: wiring fault on a held net: Loop net218 Metal1 (1620.96, 716.52)
  metal_eco: +947.34 um of wire on the changed nets
  metal_eco_compare: 30652 nets, 30637 unchanged, 15 differ (0 outside the changed list),
                     0 listed nets unchanged, 0 components differ, supply nets equal
  SPARES PASS (3 spares used, sg13g2_inv_1 2, sg13g2_nor2_1 1)

==========================  ====  ==========  ==========  ========
Net                         Pins  Before um   After um    Gained
==========================  ====  ==========  ==========  ========
``_08934_``                 9     58.23       198.50      +140.27
``_18893_``                 4     8.94        138.70      +129.76
``_19495_``                 4     239.64      679.77      +440.13
``_20265_``                 1     3.48        0.00        -3.48
``net2664``                 5     100.74      91.98       -8.76
``net2789``                 5     124.87      97.92       -26.95
``net2798``                 3     204.48      137.10      -67.38
``net2978``                 4     143.24      133.80      -9.44
``net3095``                 5     56.52       28.80       -27.72
``net3275``                 8     96.48       74.42       -22.06
``net3543``                 2     801.03      353.54      -447.49
``spare_x4_y1_inv_0_out``   8     0.00        207.24      +207.24
``spare_x4_y1_inv_1_out``   8     0.00        131.64      +131.64
``spare_x5_y2_low_0``       7     33.72       32.28       -1.44
``spare_x5_y2_nor2_0_out``  2     0.00        513.02      +513.02
==========================  ====  ==========  ==========  ========

Sign-off of the ECO
-------------------

Both whole runs gave ``SIGNOFF PASS`` with 30 checks passed (rebuilt,
levels, faults and record not applicable in a recording run) and every
goal: cells added, removed, resized and moved 0, ``nets_rerouted`` 15 of
15, power 38.26 mW of 43.2 and 41.59 mW of 47.0, cell area 502,850 um2 of
504,672. The frozen check kept ports, pins, pin order, outline, base
layers and the clock tree, and every layer from Metal1 to TopMetal2 outside
the 15 nets (its notes: 10, 10, 14, 13, 13, 9, 10, 3 and 3 changes allowed
on Metal1 to Metal5 and their vias). Equiv (against synthesis of the
patched RTL), rtl (against the patched RTL), crossings, bench, gatesim,
coverage and mutants passed at both grades.

=====================  ============  ============  ============  ============
Figure                 115 MHz r25   115 MHz ECO   125 MHz r25   125 MHz ECO
=====================  ============  ============  ============  ============
setup func/mbist slow  +1.098        +1.117        +0.403        +0.422
setup shift slow       +2.230        +2.229        +1.535        +1.534
hold, fast             +0.111        +0.111        +0.111        +0.111
power (mW)             38.260        38.262        41.590        41.592
clock latency (ns)     1.606         1.607         1.606         1.607
clock skew (ns)        0.326         0.325         0.326         0.325
wire (um)              2,104,751     2,105,699     2,104,751     2,105,699
vias                   223,172       223,222       223,172       223,222
lines, branches        100, 100      100, 100      100, 99.72    100, 99.72
mutants all, control   28/30, 18/20  28/30, 17/20  28/30, 18/20  28/30, 17/20
=====================  ============  ============  ============  ============

The worst setup path is the same in both (``u_engine.gen_lane[2].u_lane.done``
to ``u_engine.u_magnitude.root_i[24]``); it gained 19 ps, as ``net3543``
beside it lost 447 um. The worst hold path is also the same
(``gen_lane[4].product_iq[5]`` to ``product_ii[5]``). The surviving mutants
of the ECO's RTL are 3 (a collar gate's clock inverted at the argmax index
gate), 31 (bank 2's ``bist_fail`` never reset), 92 (in the ingress's
``write_snapshot_next``), 110 (the MBIST controller's gate enable stuck at
1) and 112 (``u_mbist.step[2]`` inverted in ``step + 1``), at both grades.
Release run r25 left 3, 31, 92 and 112 at both grades. Mutant 110 is the
new survivor: it also survived at 115 MHz in run r23, when its proof ran
near sign-off's time limit, and the gate activity test fails on that gate
held open (run r23). The ECO changed no line
near it; why sign-off's mutant run kept it this time was not traced.

Tests on the ECO
----------------

=============================================  =======================================================
Test                                           Result
=============================================  =======================================================
``tests/status_reset`` on the patched RTL      PASS, 28 cases, none with a false status (12.6 s)
``tests/status_reset`` on the ECO netlist      PASS, 28 cases (27.1 s)
``tests/status_reset`` on release 1.4          FAIL on the RTL and the netlist: 12 cases read done
                                               with every pass bit 0 (clk +4 to +15)
bench probes (``tb/probes.sh``), patched RTL   pass (malformed, resets, mbist, tap)
scan shift, ECO netlist                        PASS, eight chains of 469
four-state check, ECO netlist and patched RTL  PASS, PASS
``gate_mbist``, ECO netlist and patched RTL    PASS (9.3 s), PASS
``gate_tap``, ECO netlist                      PASS
gate activity, patched RTL                     PASS, 64 gates (the test runs on RTL names only)
timed sweep, ECO netlist, slow SDF             PASS, 224 steps: a all 0; b 46 zero, 10 done with the
                                               true bits; b+tck 49 zero, 7 true; c all 56 true
timed sweep, ECO netlist, fast SDF             PASS, 136 steps: a and b all 0; b+tck 31 zero, 3
                                               true; c all 34 true
timed sweep, release 1.4, slow and fast        FAIL: b+tck near its end and every step of c read
                                               done with every pass bit 0 (64 of 168, 37 of 102)
=============================================  =======================================================

Equivalence with the checker of ``tools/`` (``make eco-equiv``, also in
the own checks): the plan derived again from release 1.4's placed DEF gives
the same 21 connections, byte for byte, and those connections made on the
placed database give a netlist that the checker proves equal to the patched
RTL (``EQUIVALENT (exit 0)``, mode replace, certificate accepted). Against
release 1.4's RTL the same netlist gets no proof (``INCONCLUSIVE (exit
2)``): the designs part only after a whole MBIST run and a core reset, deeper
than its search, so the check is seen to fail there but without a
counterexample. On the final netlist after the clock tree the checker gave
no answer, neither for the ECO against the patched RTL (four job variants,
run r26) nor for release 1.4's final netlist against release 1.4's RTL with
the release flow's own job, so the final netlist rests on sign-off's equiv
(against synthesis of the patched RTL) and rtl (against the patched RTL)
checks, which passed at both grades.

Not checked
-----------

- The timed sweep ran at 8.695 ns only, with one ``tck`` phase for the
  b+tck sweep, and with timing-check violations listed, not acted on.
- The gate activity test does not run on a netlist.
- The arrival bound uses the state register's setup; the collars' flags
  are not data of the controller's next state and were not given their own
  bound.
