=============================
Passaic-MFR integration notes
=============================

Passaic-MFR is delivered as one flat hard block, ``passaic_mfr``, placed
between the range-Doppler stage on its west side and the tracker's DMA on its
east side. Its functions, ports and registers are defined in the
specification and the interface specification. These notes give what the
chip around it must provide and what the hand-off contains. One layout serves
two speed grades, 115 MHz and 125 MHz. The positions of the pins and of the
monitor keep-out are listed in section Positions. The pins are those of
release 1.0 and stay in place when the block is rebuilt (section Pins).

The current hand-off is release 1.6.2's: the compact layout (section Compact
derivative) laid out again from sources whose TAP takes an MBIST request
only from a scan begun after the core reset and clears the status copies on
every load of 1 into the request (section Resets). Release 1.5's
hand-off for the larger slot, release 1.4's layout with its metal-only ECO,
is built at commit 6392f23 (release notes, section Rebuilding a release);
the sections on it describe that release.

Upstream stage
==============

The range-Doppler stage drives ``s_axis`` on ``clk`` within the budgets of
section Port budgets.

The upstream stage must be reset together with the block, or be idle when
``rst_n`` is released. The first beat after the release is parsed as a
header. A payload beat sent there is discarded by the signature check in
most cases, but about one in 85 payload words looks like a valid header and
would be taken as one.

Every snapshot packet should be sent without gaps, with ``s_axis_tvalid``
high from the header to tlast. A gap keeps the function: it delays a due
bank swap by its length and can push a result past the latency bound.

Configuration and steering packets take effect in stream order behind the
snapshots sent before them. The steering table must be loaded in full, in
ascending address order, after every core reset and every MBIST run, or
every result carries the not-loaded flag. A configuration packet that an
MBIST run interrupted must be sent again.

The stream can be held for long periods: during reset, during MBIST, and
while the downstream DMA does not take results.

Downstream DMA
==============

The results leave from flip-flops at the pins. ``m_axis_tready`` is used
without a pin register, because it loads the output register and reads the
result FIFO in the cycle of the transfer. It should therefore come straight
from a flip-flop in the DMA with little wire.

Every beat has ``m_axis_tlast`` at 1 and carries the snapshot's tag on
``m_axis_tuser``. A core reset withdraws a pending result without a transfer.
While the DMA holds ``m_axis_tready`` low the block stops between snapshots
and then holds the stream, and nothing is lost.

Clocks
======

==========  ============  ==============  ==============  ==========================================
Clock       Mode          115 MHz grade   125 MHz grade   Source
==========  ============  ==============  ==============  ==========================================
``clk``     func, mbist   8.695 ns        8.0 ns          the chip's core clock, the same clock as
                                                          the upstream stage's and the DMA's
``clk``     shift         40 ns           40 ns           the tester
``tck``     every mode    50 ns           50 ns           the chip's JTAG port, asynchronous to
                                                          ``clk``
==========  ============  ==============  ==============  ==========================================

The periods are the shortest at which the block is timed. The chip may run
each clock at any longer period, so a part binned for 125 MHz also runs at
115 MHz. The block was timed with 0.26 ns of setup and 0.05 ns of hold
uncertainty on both clocks in both grades. The specification states no duty
cycle, jitter or minimum high and low time for either clock. The timing views
carry the block's own pulse-width and period checks.

The port budgets count from the block's mean clock arrival at its own
registers, so the chip's clock tree must clock the neighbours' interface
registers at that time. The Liberty views give the block's clock-tree path
for the balance. Sign-off measured these mean arrivals on the release 1.4
layout in run r25, and they are the same in both grades:

=========  =========  =========  =========
Clock      slow       typical    fast
=========  =========  =========  =========
``clk``    1.606 ns   1.000 ns   0.653 ns
``tck``    0.758 ns   0.472 ns   0.314 ns
=========  =========  =========  =========

Resets
======

Both resets are asserted asynchronously, at any time and in any overlap, and
may be released in either order.

==========  ================================================  ================================================
Reset       Minimum low time                                  Further condition
==========  ================================================  ================================================
``rst_n``   three ``clk`` cycles with ``clk`` running,        ``test_mode`` changes only while ``rst_n`` is
            26.1 ns at 115 MHz and 24.0 ns at 125 MHz         low, and ``rst_n`` stays low for three ``clk``
                                                              cycles after ``test_mode`` falls
``trst_n``  the longer of 100 ns and four ``clk`` cycles,     TMS held at 1 from before the release until
            with ``clk`` running, when asserted (100 ns in    after the next rising edge of ``tck``, not
            both grades)                                      required at power-up
==========  ================================================  ================================================

``trst_n`` need not be asserted at power-up, and a board may leave it
undriven, with the IEEE 1149.1 pull-up holding it high. The MBIST request
lives in the TAP and can then power up as 1. The core ignores a request that
is high when ``rst_n`` is released until it has been written as 0 and then as
1 (specification, section Request arm), so the stream runs normally after
power-up. The TAP can also power up inside a data scan of ``MBIST_CTRL``, and
the reset through TMS that a host begins with then passes Update-DR; the
request is loaded only in a scan whose Capture-DR came after ``rst_n``, so
that reset writes nothing (interface specification, section TAP). Release 1.1 started an MBIST run on such a request and held the
stream, and for that reason required ``trst_n`` at power-up. Where the board
drives ``trst_n``, it still resets the TAP as before.

The release of ``rst_n`` is synchronized to ``clk`` in the functional and
MBIST modes, so it needs no timing to ``clk`` outside the block. In ``test_mode`` the core
reset follows ``rst_n`` directly, and ``rst_n`` must then be held steady while
the chains shift.

Port budgets
============

The SDC of each mode holds these budgets. A delay counts from the block's
mean arrival of the port's clock at its registers (section Clocks). The
budgets are the same in ns in both grades, except those set at 40% of the
``clk`` period.

=================================  =====  ===============  ===============  =================
Ports                              Dir    Outside, func    Outside, shift   Minimum outside
=================================  =====  ===============  ===============  =================
``s_axis_tdata``, ``_tuser``,      in     3.5 ns           16 ns            0 ns
``_tlast``, ``_tvalid``
``s_axis_tready``                  out    3.5 ns           16 ns            0 ns
``m_axis_tdata``, ``_tuser``,      out    4.3 ns           16 ns            0 ns
``_tlast``, ``_tvalid``
``m_axis_tready``                  in     4.3 ns           16 ns            0 ns
``scan_in``, ``scan_en``,          in     40% of ``clk``   16 ns            0 ns
``test_mode``
``scan_out``                       out    40% of ``clk``   16 ns            0 ns
``tms``, ``tdi``                   in     20 ns            20 ns            0 ns
``tdo``                            out    20 ns            20 ns            0 ns
=================================  =====  ===============  ===============  =================

Budgets that the specification does not set are 40% of the clock period
(3.478 ns of ``clk`` at 115 MHz, 3.2 ns at 125 MHz), and the mbist mode has
those of func.

Outside these budgets the block assumes that every input is driven as
strongly as by ``sg13g2_buf_2`` and that every output drives about 20 fF.
The minimum of 0 ns means that a neighbour's data changes no earlier than its
clock edge and that a neighbour needs no hold time after it. The inputs
``rst_n`` and ``trst_n`` have no budget. Only their wire inside the block is
bounded, to one functional ``clk`` period of the grade (8.695 or 8.0 ns).

Pins
====

=======  =====  =============================================================
Side     Pins   Ports
=======  =====  =============================================================
west     43     ``s_axis_*``, at mid-height of the edge
east     75     ``m_axis_*``, at mid-height of the edge
south    25     ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``,
                ``tdo``, ``scan_en``, ``test_mode``, ``scan_in``,
                ``scan_out``, in the pin window of the south row's second slot
=======  =====  =============================================================

The signal pins are at the positions of release 1.0's layout.
``scripts/pin_placement.py`` wrote them from that layout into
``flow/pins.tcl``, the floorplan places every signal pin from that file, and
the floorplan check fails on any pin that differs from it. The pins therefore
do not move when the block is rebuilt, and section Positions
(``doc/pins.rst``) holds for every layout built from that file.

The signal pins are on Metal3 (west and east) and Metal4 (south). The block
routes its signals on Metal1 to Metal5 and its supply on TopMetal1 and
TopMetal2. Chip wiring over the block is possible only on TopMetal1 and
TopMetal2, between the block's straps.

Supply
======

VDD and VSS each enter at five TopMetal2 pins, three on the north edge and
two on the south edge. The chip grid must connect to all ten. The macros'
VDDARRAY is joined to VDD inside the block.

The block's share of the static IR budget is 2% per rail at 1.25 times peak
power, counted from these pins, in both grades. Sign-off drew this power
at the typical corner on the release 1.4 layout in run r25:

==========================  ==============  ==============
Window                      115 MHz grade   125 MHz grade
==========================  ==============  ==============
workload's peak             38.26 mW        41.59 mW
MBIST                       not run         40.12 mW
==========================  ==============  ==============

Dynamic power rises with the clock, so the drop is judged at the 125 MHz
power, which covers 115 MHz. The project's drop check gave 0.58% on VDD and
0.64% on VSS at 1.25 times the 125 MHz workload power. Release 1.3's layout
drew 38.56 mW and 41.92 mW (run r19). Release 1.2's layout
drew 48.04 mW and 52.23 mW (run r16). Release 1.1's layout
drew 48.03 mW and 52.21 mW in the workload window (run r14). Release
1.0's layout drew 47.81 mW (workload) and 45.07 mW (MBIST) at 115 MHz in
run r11. The chip grid above the pins carries its own share, which the
specification does not give.

Monitor keep-out
================

The block leaves a 140 x 110 um area for the chip's process and temperature
monitor, a 120 x 90 um analog macro with its 10 um halo. The area is centred
at 40% of the block's width and 55% of its height, among the lanes, which
are the block's hottest logic. The block places no cells there and has no
wiring on Metal1 to TopMetal1 inside it. Its TopMetal2 supply straps cross
the area (section Positions). The chip places the monitor and routes its
connections.

The LEF abstract shows the area as a hole. Its OVERLAP shapes are the outline
less the keep-out, so that a placer that reads them takes the monitor inside
the block's outline, and its obstructions on Metal1 to Metal5 cover the same
shapes. On TopMetal1 and TopMetal2 the obstructions are the block's straps
alone. The monitor's connections can therefore rise inside the keep-out and
leave over the block on TopMetal1 or TopMetal2 between the straps. A check
that compares only the rectangular outlines reports the monitor as
overlapping the block and must be waived for it. The keep-out's edges are
off the 5 nm manufacturing grid, so the monitor's origin must be rounded
inward onto the grid, which the halo allows.

Test modes
==========

==========  ========  ========================================================
Mode        SDC       Held
==========  ========  ========================================================
functional  func      ``scan_en`` = 0, ``test_mode`` = 0
scan shift  shift     ``test_mode`` = 1, ``clk`` at 25 MHz, ``scan_en`` free
MBIST       mbist     ``scan_en`` = 0, ``test_mode`` = 0
==========  ========  ========================================================

Scan
----

All ``clk`` flip-flops are on eight chains, ``scan_in[i]`` to
``scan_out[i]``, balanced to within one flip-flop. The hand-off carries the
chain list, ``scan_chains.txt``, with each chain's flip-flops in shift order.
In releases 1.3 and 1.4 every chain holds 469 flip-flops (3,752 in all),
and the spare flip-flops are on no chain. Release 1.2
had 469 in chains 0, 3 and 4 and 468 in the others. The chains are stitched after
placement, so the RTL has none: there ``scan_in`` is unused and ``scan_out``
is tied to 0, and scan must be simulated on the final netlist. The hand-off contains no test patterns.

To enter scan, ``rst_n`` is held low for at least three ``clk`` cycles,
``test_mode`` is raised and ``rst_n`` is released. The chains shift at
25 MHz with ``scan_en`` at 1, and the clock gates pass the clock while
``scan_en`` is high. While ``test_mode`` is 1 the SRAM wrappers hold every
macro's memory enables low, so neither shift nor capture accesses a macro.
The ``tck`` flip-flops of the TAP are not on the chains and keep their state.
The specification gives no capture procedure. The shift mode times every
``clk`` path at 25 MHz, capture included, because ``scan_en`` is free in it.
To leave scan, ``rst_n`` is pulled low, ``test_mode`` falls, and ``rst_n``
stays low for three more ``clk`` cycles before its release.

MBIST
-----

MBIST is run through the TAP. The TAP has a 4-bit instruction register and no
IDCODE. The procedure does not need ``trst_n``:

#. Reset the TAP through TMS, with five or more ``tck`` cycles at TMS 1. The
   TAP is then in Test-Logic-Reset with BYPASS selected and the request
   cleared. A pulse on ``trst_n`` may be used instead where the board drives
   it.
#. Load ``MBIST_CTRL`` (4'h8) and write 1 in Update-DR, in a scan whose
   Capture-DR edge is the third rising ``tck`` edge after the release of
   ``rst_n`` or later, with ``rst_n`` high until its Update-DR. This starts
   the run and clears the TAP's done and pass copies.
#. Load ``MBIST_STATUS`` (4'h9) and read it until bit 0 (done) is 1. A run
   takes about 0.18 ms at 115 MHz and 0.16 ms at 125 MHz.
#. Read the pass bits, bit 1 + m for macro m. A 1 means that the macro
   passed.
#. Load ``MBIST_CTRL`` and write 0. ``s_axis_tready`` rises again less
   than eight ``clk`` cycles (69.6 ns at 115 MHz, 64.0 ns at 125 MHz) after
   the falling edge of ``tck`` in Update-DR.
#. Load the steering table again.

The pass bits are valid only after the done of the run requested in step 2.
Without ``trst_n`` the done and pass copies are undefined until a request is
written as 1, so a status read before step 2 can show passing macros that no
run tested. The request must be written as 0, for at least four ``clk``
cycles, before the next run is
requested. A core reset during a run ends it, and the run does not start
again while the request stays at 1. The request is then written as 0 and the
procedure is repeated from step 2. Stream traffic does not need to stop for
MBIST, but every snapshot not yet scored is lost.

A core reset at the end of a run never turns it into a false fail. From
release 1.5 the core keeps its pass bits through a core reset, so
``MBIST_STATUS`` reads either 0 in every bit, when the reset came before the
TAP had seen done and the run must be repeated, or done with exactly the
run's pass bits (interface specification, section Resets). Release 1.4 read
done with every macro failing after a reset one or two ``tck`` cycles after
done.

Hand-off
========

At commit 6392f23 ``make handoff`` writes release 1.5's hand-off into
``build/passaic_mfr/handoff`` from the metal-only ECO in
``build/passaic_mfr/mbist_eco/final``; the current commit writes the compact
layout's (section Hand-off of the derivative). Each reads every view back. It fails
when a report of either grade's whole sign-off run of the ECO or of the
MBIST window's drop run is missing, when either whole run did not pass, or
when any of the runs judged another layout. Sources that changed after the
run are listed in ``handoff.log``.

==================================  =========================================================
File                                Contents
==================================  =========================================================
``passaic_mfr.gds``                 the layout, with the kit's cells and SRAMs
``passaic_mfr.lef``                 abstract with pins, obstructions and the keep-out
``passaic_mfr.v``                   final netlist, without fill cells and supply pins
``passaic_mfr_slow.lib``,           timing views of the functional mode at the slow
``_typ.lib``, ``_fast.lib``         (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners
``passaic_mfr_slow.spef``,          parasitics, the typical corner extracted, slow and fast
``_typ.spef``, ``_fast.spef``       with the capacitance scaled by 1.12 and 0.88
``passaic_mfr_func.sdc``,           constraints of each mode, resolved against the slow
``_shift.sdc``, ``_mbist.sdc``      corner's clock tree
``pins.rst``                        the pin table of section Positions
``spares.csv``                      every spare gate and flip-flop with its cell, place,
                                    orientation and cluster, and the nets that the
                                    ECO's used spares drive (section Spare cells)
``spares.rst``                      the spare figures of section Spare cells
``reports/``                        timing, drop, grid, DRC and LVS reports of the whole
                                    sign-off runs, and the MBIST window's power and drop
``handoff.log``                     what was written, read back and left unread
==================================  =========================================================

Each timing view is written in a session of its own, from constraints
without the input driving cell, because the chip's own drivers take its
place. The SDC files leave it out for the same reason. The func and mbist
SDC files and the timing views give ``clk`` at 8.0 ns, the period at which
the layout is closed. The timing views have no arcs at
``m_axis_tdata[63:62]`` and ``m_axis_tlast``, which are constant, nor at
``scan_en`` and ``test_mode``, which are held in the functional mode.
The writer of the timing views leaves out exceptions given with
``-through`` or ``-to``, so the views can be tighter than the block on the
paths between ``clk`` and ``tck``.

Spare cells
===========

The block carries 45 clusters of spare cells over its standard-cell rows, so
that a late logic change can be made in the metal and via masks alone
(specification, section Spare cells). A cluster holds two each of
``nand2_1``, ``nor2_1`` and ``inv_1`` and one each of ``mux2_1``,
``a21oi_1``, ``o21ai_1`` and ``xor2_1``, and 32 clusters also hold an
``sdfrbpq_1`` flip-flop. Every input is tied low by a ``tielo`` of the
cluster, and the flip-flop is held in reset with its clock tied low. The
clusters stand on a 9 by 5 grid of 229 by 293 um, with the points on macros
moved to the nearest row. ``spares.csv`` in the hand-off lists every spare
with its place.

================  =====  ==========  ============  ===============  ===============
Cell              Count  Area (um2)  Leakage (nW)  Farthest cell,   Farthest cell,
                                                   block (95%)      control units (95%)
================  =====  ==========  ============  ===============  ===============
``nand2_1``       90     653.2       7.31          189.6 (152.2)    170.6 (143.7)
``nor2_1``        90     653.2       7.46          186.5 (152.2)    167.4 (141.2)
``inv_1``         90     489.9       5.67          187.3 (152.6)    168.2 (140.2)
``mux2_1``        45     816.5       11.09         188.9 (153.0)    166.2 (139.8)
``a21oi_1``       45     408.2       5.15          189.2 (153.3)    163.6 (140.1)
``o21ai_1``       45     408.2       5.70          190.8 (153.5)    164.9 (140.4)
``xor2_1``        45     653.2       8.32          191.3 (153.3)    163.0 (139.4)
``sdfrbpq_1``     32     2,032.1     23.06         272.9 (228.8)    249.5 (204.3)
all spares        482    6,114.5     73.76
================  =====  ==========  ============  ===============  ===============

The distances are in um, straight lines from the centre of each of the
29,063 placed standard cells to the centre of the nearest spare of that
cell, with the largest and, in brackets, the 95th percentile. The control
units are the 872 cells under ``u_mbist``, ``u_tap``,
``u_engine.u_sequencer``, ``u_ingress``, ``u_engine.u_argmax`` and
``u_result_fifo``. The 167 tie cells add 1,212.0 um2. Leakage is the typical
corner's (1.20 V, 25 C). The figures are ``scripts/spare_list.py``'s on the
layout of run r25, and ``make handoff`` writes them again as ``spares.rst``.

A metal-only change
-------------------

A change made with the spares moves no cell, adds or removes none, keeps the
filler cells, reconnects spare pins and routes only the changed nets, while
every other net keeps its wires. The router moves neighbouring nets and
clock trunks when left alone, so the metal-only ECO stage
(``flow/metal_eco.tcl``, ``make metal-eco``) holds every other net
explicitly. It takes a plan of connections, clears ``dont_touch`` on exactly
the spares that the plan uses, and writes the changed nets with the wire
length that each gained. A sign-off configuration of the change has the
release's limits and a ``[frozen]`` table that starts at the released layout
and keeps ports, pins, pin order, outline, base layers and the clock tree,
and every routing layer and via except on the changed nets. Its goals hold
cells added, removed, resized and moved at 0 and the rerouted nets at the
count of changed nets. A new clock sink, such as a spare flip-flop hung on a
leaf of ``clk``, is listed under ``except``. The leaves of ``clk`` carry six
registers, so most have room for two more loads under the fanout limit of 8.

The trial of run r24 put two spare inverters of cluster ``spare_x5_y3`` in
series on ``u_mbist.bus_men`` and hung the cluster's flip-flop on a leaf of
``clk`` with its reset from the core reset. Eight nets were rerouted with
447 um of wire added, every other net kept its wires, no cell changed, and
sign-off's frozen, drc, lvs, equiv, timing and goals checks passed.

Release 1.5's metal-only ECO
----------------------------

Release 1.5 is made by the stage above on release 1.4's routed database,
which make builds at commit 6392f23 (``make mbist-eco``). The RTL change is
``eco/mbist_status.patch``, which make applied there to a copy of the
sources in ``build/passaic_mfr/mbist_eco/src``; ``rtl/`` now holds it. The netlist change was derived from
release 1.4's final netlist before the patch was written, and the patch
follows it (specification, section MBIST):

- The 14 pass flip-flops' ``RESET_B`` pins leave the core reset's leaf nets
  for a constant 1 from the spare inverters ``spare_x4_y1_inv_0`` and
  ``spare_x4_y1_inv_1``, seven pins each, whose inputs stay tied low.
- The clear of their data logic moves from the decode of IDLE, the request
  and the arm to the existing inverter of the ``bus_clear`` register's
  output: one pin, ``_38864_/B``, moves from ``net3543`` to ``_19495_``.
- Done's data input moves to ``spare_x5_y2_nor2_0``, a ``nor2`` of the
  existing complements of FINISHED (``_18893_``) and of the synchronized
  request (``_08934_``).
- The ``a21oi`` that computed done's old data input (``_40031_``) stays in
  place with its output unloaded. No reset buffer drove only pass
  flip-flops.

``scripts/mbist_eco_plan.py`` derives these connections from release 1.4's
final DEF, checks the new data functions over every value of their inputs,
counts the changed nets (15) and writes the ECO's sign-off configurations with
their goals before the stage runs. The stage clears ``dont_touch`` on the
three spares alone, routes the 15 nets, and keeps every other net's wires,
every cell and the fill. The spares left, by kind:

================  ====  ====  ==========  ============  ===============  ===============
Cell              Left  Used  Area (um2)  Leakage (nW)  Farthest cell,   Farthest cell,
                                                        block (95%)      control units (95%)
================  ====  ====  ==========  ============  ===============  ===============
``nand2_1``       90    0     653.2       7.31          189.6 (152.2)    170.6 (143.7)
``nor2_1``        89    1     645.9       7.38          186.5 (152.2)    167.4 (141.2)
``inv_1``         88    2     479.0       5.54          241.9 (164.2)    238.8 (202.8)
``mux2_1``        45    0     816.5       11.09         188.9 (153.0)    166.2 (139.8)
``a21oi_1``       45    0     408.2       5.15          189.2 (153.3)    163.6 (140.1)
``o21ai_1``       45    0     408.2       5.70          190.8 (153.5)    164.9 (140.4)
``xor2_1``        45    0     653.2       8.32          191.3 (153.3)    163.0 (139.4)
``sdfrbpq_1``     32    0     2,032.1     23.06         272.9 (228.8)    249.5 (204.3)
all spares        479   3     6,096.4     73.55
================  ====  ====  ==========  ============  ===============  ===============

The figures are ``scripts/spare_list.py --used``'s on the ECO's layout, with
the distances to the nearest spare left unused; ``make handoff`` writes them
again as ``spares.rst``. Cluster ``spare_x4_y1`` has no inverter left, so
the largest distance to a free inverter grew from 187.3 to 241.9 um.

Compact derivative (releases 1.6 to 1.6.2)
==========================================

Release 1.6 is a second layout of the block for a chip whose slot is
smaller, and releases 1.6.1 and 1.6.2 are the same outline laid out again
from the mended sources (section Resets) with the same pins, taps and tiles. Both
hold release 1.5's function (the MBIST pass register without core
reset) in an outline of 1,942.08 x 1,387.26 um (2,694,170 um2, at most
2,700,000 um2), 15% less than release 1.4's, at aspect 1.4
(specification, section Compact derivative). It is a new base-mask design
with its own hand-off; release 1.5 stays the hand-off for the larger slot.

==================================  ======================================  ======================================
Item                                Release 1.5 (release 1.4's layout)      Compact derivative
==================================  ======================================  ======================================
outline                             2,101.92 x 1,508.22 um                  1,942.08 x 1,387.26 um
core                                (20.16, 22.68) to (2,081.76, 1,485.54)  (20.16, 22.68) to (1,921.92, 1,364.58)
tiles, gap between them             7 tiles, 90 um                          7 tiles, 71 um, kept free of cells
monitor keep-out                    (770.77, 774.52) to (910.77, 884.52),   (710.865, 705.725) to (850.865,
                                    off the 5 nm grid                       815.725), on the 5 nm grid
west and east pins                  Metal3, at mid-height                   the same, 60.48 um lower
south pins                          Metal4, in the second slot's window     the same, 70.56 um further west
supply taps                         TopMetal2, 3 north and 2 south a rail   the same, at the same shares of the
                                                                            width
spare clusters, flip-flops          45, 32 (479 spares left after the ECO)  28, 21 (301 spares; 1.6: 28, 23, 303)
==================================  ======================================  ======================================

What does not change: the ports, their names, directions, sides, layers,
widths and order; the clocks, resets, modes and constraints (the SDC files
are those of release 1.5's hand-off); the eight scan chains of 469
flip-flops and their ports; MBIST and the TAP; the macros, their
orientation and their tiles; the supply scheme, five TopMetal2 taps a rail
and no supply on the signal layers; and the set of hand-off views. What
changes is every place in the outline: the pins, the taps, the tiles, the
keep-out, the cells and the straps, and with them the timing, power and
parasitics figures below. The derivative's pin and tap places stand in
section Positions of the compact derivative.

Supply and power
----------------

VDD and VSS each enter at five TopMetal2 pins, as in release 1.5, at 20, 50
and 80% of the width on the north edge and 30 and 70% on the south edge,
each VSS pin 5% of the width further east. The chip grid must connect to
all ten. Sign-off drew at the typical corner on release 1.6.2's layout
(run r38, its release run, with run r37's figures; release 1.6.1's of run
r36 in brackets):

==========================  ================  ================
Window                      115 MHz grade     125 MHz grade
==========================  ================  ================
workload's peak             38.64 (38.53) mW  42.00 (41.89) mW
MBIST                       not run           40.61 (40.82) mW
==========================  ================  ================

The project's drop check gave 0.55% on VDD and 0.59% on VSS at 1.25 times
the 125 MHz workload power (0.44% and 0.47% at the workload's power;
release 1.6.1: 0.54% and 0.59%), and the worst electromigration ratio, 1.25
times the current over the LEF's DC limit, was 0.266 in the workload window
and 0.218 in the MBIST window, against 0.6 (release 1.6.1: 0.410 and 0.432).

Hand-off of the derivative
--------------------------

``make handoff`` writes the derivative's views into
``build/passaic_mfr_compact/handoff`` from its layout in
``build/passaic_mfr_compact/final``, and reads each back: the same files as
release 1.5's (section Hand-off), from the derivative's whole sign-off runs
of both grades and its MBIST window run. Its spare list has no used spares.

Not checked
===========

- DRC density rules were not run.
- The SRAM macros are black boxes in DRC and LVS, and their timing is the
  kit's Liberty.
- The slow and fast parasitics are the nominal extraction with scaled
  capacitance, not extractions of their own.
- Electromigration was judged on every segment of the static drop run, the
  segments into the cells' own supply pins included, at the workload's peak
  and in the MBIST window, at the 125 MHz power only. It was not judged on a
  chip-level grid.
- The timing views cover the functional mode only. The scan and MBIST modes
  are given by their SDC files for timing on the netlist.
- The metal-only trial (run r24) was signed off at 115 MHz only, and its
  spare flip-flop hangs on a leaf behind the MBIST controller's clock gate.
  A change on another leaf has to show its own skew and hold.
- No placer was run with the monitor in the keep-out. The read-back checks
  that the abstract and the GDS leave the keep-out open.

Positions
=========

.. include:: pins.rst

Positions of the compact derivative
===================================

.. include:: pins_compact.rst
