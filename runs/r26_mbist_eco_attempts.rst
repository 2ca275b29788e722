r26: attempts at the metal-only ECO of the MBIST pass register
================================================================

Release 1.5 mends the MBIST status weakness of release 1.4 (design review,
section Release 1.5 metal-only ECO) with a metal-only change of release 1.4's
routed database. The start is release 1.4's final DEF as make builds it from
the sources of commit 3db71a9 (SHA-256 ``bff2662e3a3c...``, equal to run
r25's). Each attempt was planned by ``scripts/mbist_eco_plan.py``, run by
``make mbist-eco`` and judged by the tests named in its row. The third is
the ECO of release 1.5, recorded in run r27.

Netlist change, derived before the patch
----------------------------------------

Synthesis had merged the clear, the load and the hold of the 14 pass bits
into one structure. Each pass flip-flop's data input is an ``o21ai``::

  D = load ? ~bist_fail : (hold & pass)      hold = ~load & ~clear

with ``load`` the DRAIN decode (``_38861_``, a ``nand3`` of the state,
the step and the synchronized request, buffered as ``net2447``) and
``hold`` one ``and2`` (``_38864_``) whose second input ``net3543`` is an
inverted copy of the clear decode ``_18901_`` (IDLE, request and arm), the
same net that the ``bus_clear`` register samples. All 14 bits take
``hold`` from ``_38864_`` through buffers, and two of them through an
inverter of it. So the smallest change of the clear is one pin:
``_38864_/B`` moves to the existing inverter of ``bus_clear``'s output
(``_39261_``, net ``_19495_``), which is 0 in FINISHED and resets to 0.
The load needs no change. Done's old data logic was
``(done | load) & ~(FINISHED & ~request)`` (``_40031_``, an ``a21oi``).
The patch (``eco/mbist_status.patch``) was then written to match: the pass
register leaves the reset block, the load keeps its priority over the
clear, and done takes its new data. The plan script finds the same pins
by evaluating the cones of release 1.4's DEF, not by name, and prints, for
release 1.4, that all 14 data inputs change while a FINISHED controller is
reset (the decode of IDLE with the request and the arm).

Attempts
--------

===  ==================================================  ==============  =======================================
run  change                                              changed nets    result
===  ==================================================  ==============  =======================================
E1   done's data ``state == FINISHED``, from a spare      14              sign-off frozen and timing groups pass
     inverter of the existing complement ``_18893_``;                     at 115 MHz (setup +1.060 ns, hold
     reset pins on two spare inverters; clear as above                    +0.110 ns); status test passes on the
                                                                          netlist. Done falls one edge later
                                                                          than in release 1.4, which the
                                                                          testbench's exit probe fails
E2   E1 with the start's one wiring loop (``net218``)     15              the router drew the same loop again,
     routed again as a changed net                                        at the same place: not taken
E3   done's data FINISHED with the synchronized           15              taken: run r27
     request, from a spare ``nor2`` of the existing
     complements ``_18893_`` and ``_08934_``
===  ==================================================  ==============  =======================================

E1. With done as a register of the state alone, it rises one edge after the
load, as the rules want, but it also falls one edge after the sequencer
leaves FINISHED: at edge 4 of the exit count instead of edge 3
(specification, section MBIST). The testbench's internal probe of the exit
(``tb/probes.sh``, ``+test=mbist``) requires edge 3 and gave 16 errors
"MBIST done fell at edge 4" on the patched RTL. The specification's bound
on done's fall (less than four cycles) would have changed with it. Adding
the synchronized request to done's data keeps the rise one edge after the
load and the fall at edge 3, and needs one spare ``nor2`` in place of the
inverter, since both complements exist in the layout (``_18893_``, not
FINISHED, with two loads, and ``_08934_``, the inverted request, with
seven). ``_08934_`` then drives eight inputs, the Liberty fanout limit.

E2. Release 1.4's layout has one fault in the router's wiring check: ``Loop
net218 Metal1 (1620.96, 716.52)``. ``net218`` joins ``rebuffer218`` to
five loads along y 712 to 716 um. At the loop, one Metal2 wire drops two
Via1 onto the Metal1 pin of ``rebuffer6281/A`` (an ``inv_4`` at
(1620.00, 714.42)), at x 1620.48 and 1620.96, and a Metal1 wire leaves the
first via for ``load_slew5391/A``; the pin shape closes the loop. It is a
redundant contact from the router's pin access, not an open or a short, and
DRC and LVS pass over it. Routed again as a changed net, the net came back
with the same two vias and the same loop, so the ECO holds the net and
carries the fault unchanged (run r27). The loop on ``net6285`` that run r22
reported on run r23's layout is of the same kind: a Metal2 wire along
x 1907.04 um drops Via1 at y 799.26, 800.52 and 803.04 onto a scan-enable
pin and the wire beside it. Both were drawn by the release flow's
detailed route, not by an ECO. The held-net method cannot leave one on a
held net: a held net is marked special for the ECO's route, so the router
takes its wires as fixed shapes and neither removes nor adds any, and the
ECO stage compares the wiring faults before and after and fails on a new
one. A changed net is routed from nothing, and the stage fails on any fault
on a changed net.

Equivalence
-----------

Sign-off's ``equiv`` (the ECO's netlist against synthesis of the patched
RTL) and ``rtl`` checks passed on E3 (run r27). The equivalence checker of
``tools/`` was tried on E3's final netlist against the patched RTL, each run
with two or four threads and a budget of 900 to 1,800 s:

========================================  ========================  ============================================
Job                                       Hints                     Verdict
========================================  ========================  ============================================
the release flow's (mode replace,         patched RTL's synthesis   no relation found: 14 registers of the
registers free)                                                     golden (the pass bits) stayed unknown
mode replace, reset ``rst_n`` and         patched                   budget used up (1,213 s)
``trst_n`` for 3 cycles
mode reset, ``unset_registers: coupled``  patched                   no relation found
mode reset, ``unset_registers: coupled``  release 1.4's             no relation found
mode replace, ``unset_registers: fixed``  patched                   as the first row
``registers: paired``                     patched                   copies of clock gates have no partner
mode replace with reset,                  patched                   exit 2 (the message was not kept)
``unset_registers: chosen_after_reset``
the same with ``cloned_gates: allow``     patched                   budget used up (1,105 s)
and ``clock_gates: as_enables``
the release flow's, on release 1.4's      release 1.4's             no relation found
final netlist against release 1.4's RTL
========================================  ========================  ============================================

Every verdict is INCONCLUSIVE (exit 2), never a proof or a difference;
``registers: paired`` with ``unread: spare`` was refused as a job (exit 4).
The last row shows that the checker gives no answer on a netlist after the
clock tree, whatever the ECO; the release flow has always proved the placed
netlist. ``make eco-equiv`` therefore derives the plan again from release
1.4's placed DEF, which gives the same connections byte for byte, makes them
on the placed database (``flow/eco_netlist.tcl``) and proves that netlist
equal to the patched RTL (exit 0); against release 1.4's RTL it gets no
proof (exit 2). Run r27 gives the outcome.
