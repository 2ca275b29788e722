=========================
Passaic-MFR design review
=========================

Every finding below was shown by a concrete case worked through the design.
R1 to R11 were found on the first architecture, S1 to S6 on the revised
one, G1 on the 125 MHz speed grade, E1 to E3 on the functional ECO of
release 1.2, P1 to P3 on the power recovery of release 1.3, M1 to M5 on the
spare cells of release 1.4, K1 to K3 on the metal-only ECO of release 1.5,
C1 to C4 on the compact derivative of release 1.6, D1 to D4 on the
deep-bank derivative of release 1.7 and T1 on release 1.6's TAP.
Each fix is part of the
specification, and each finding has a test or run that fails if the fault
comes back.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Idle engine. Snapshot A ends in cycle 0 and B's header follows in
       cycle 1 into the same fill bank. The swap waits for B's tlast, and A's
       result comes after about 2,103 cycles (2,565 behind 16 packets)
       against 2,080.
     - high
     - The ingress holds the next snapshot header until the previous one is
       committed and while a swap is due, so swaps fall at packet boundaries.
     - test=latency: idle engine, then 1, 2 and 17 back-to-back snapshots,
       each within 12,288 / L + 32 cycles
   * - R2
     - A result is valid in cycle k, ``m_axis_tready`` is high in k - 1 and
       low in k. Acting on a pin-registered tready drops the result or sends
       it twice.
     - high
     - ``m_axis_tready`` is used without a pin register and drives the output
       load enable and the FIFO read within 4.1 ns.
     - test=backpressure: random tready with single-cycle pulses and long
       stalls, every result once and in order
   * - R3
     - Macro 5 fails and ``rst_n`` asserts 40 ns before Capture-DR. The
       core's fail bits clear while the synchronized done still reads 1, and
       the TAP captures done with no fail bit.
     - high
     - Four-phase request and done handshake. The TAP copies the status on
       the rising edge of its synchronized done, reads only the copy, and a
       core reset never clears the copy.
     - test=mbist: forced memory fault, ``rst_n`` and a new request in each
       tck cycle of a status read
   * - R4
     - A threshold packet released at snapshot n's last read changes the
       threshold 12 cycles before n's last power reaches the argmax. A
       steering write to bank 11 meets lane 5's read two cycles later.
     - high
     - Held packets are released only when every earlier snapshot's result
       has entered the result FIFO. The last-read mark never releases them.
     - test=ordering: threshold and steering writes right behind a
       snapshot, with the queue full and empty
   * - R5
     - ``scan_en`` is held constant in every mode, so it is never timed and
       its net to every scan flip-flop gets no buffer tree or hold repair.
       Sign-off rejects an inserted enable that is constant in every mode.
     - high
     - ``scan_en`` is free in mode shift (``test_mode`` held at 1) and timed
       at 40% of the shift clock.
     - sign-off timing in mode shift, scan shift simulation through every
       chain at 25 MHz on the final netlist
   * - R6
     - Saturating stream. The swap and the start put the next first read two
       or three cycles after the drain bank's last read, so every 16th
       interval is 2,049 or 2,050 cycles.
     - medium
     - The last read is marked one cycle ahead and the role change is
       registered on its edge.
     - test=workload: 48 back-to-back snapshots (three swaps),
       ``snapshot_cycles`` held to 12,288 / L
   * - R7
     - L = 8. Bank 1 feeds lanes 0 and 1 in different rounds, and in round 0
       lane 0 needs word 0 while lane 1 needs word 256 of one shared address.
     - medium
     - Capture register and serializer per bank, bank select and read
       address per lane, and a bank-to-lane table for each legal L.
     - lanes.sh at L = 4 and L = 8 (cases and a short workload), table in
       the specification, section Steering reads
   * - R8
     - ``rst_n`` during a steering packet. The next coefficient word,
       0x2000_0001, is parsed as a configuration header and corrupts the
       threshold.
     - medium
     - Header signature 4'hA checked by the parser, a failing beat discarded
       with a skip to tlast, and a reset rule for the upstream stage.
     - test=resets: ``rst_n`` in each beat of a steering, configuration and
       snapshot packet, test=malformed
   * - R9
     - The workload spends about 6,160 cycles loading the steering table
       with idle lanes, so its average power is 60 to 70% of peak.
     - medium
     - The workload reports ``peak_start_ns`` and ``peak_end_ns`` and
       sign-off's power window uses them.
     - sign-off power window, electromigration script on that run's
       currents
   * - R10
     - An MBIST group of banks 8 to 11 puts about 22 mW in two south-east
       tiles against 5.5 mW in function.
     - medium
     - Groups of at most four macros from different tiles over both rows,
       straps over the macros sized for access every cycle.
     - IR and electromigration scripts on MBIST activity from a netlist
       simulation
   * - R11
     - After ``trst_n`` the request is seen at edge 2 or 3 and the macro's
       idle cycle puts the BIST enable at edge 4 or 5, so an exit within
       three cycles cannot be met. ``rst_n`` drops the BIST enable together
       with the memory enables.
     - medium
     - The hold falls six ``clk`` edges after the first synchronizer stage
       takes the fallen request, at most six cycles after the fall, and less
       than seven when that stage resolves late. ``s_axis_tready`` follows
       a cycle later. A core reset drops the BIST
       enable two edges after the memory enables, so ``rst_n`` lasts at
       least three ``clk`` cycles.
     - test=mbist (exit timing), test=resets (``rst_n`` during MBIST), enable
       assertion in the memory model at every macro
   * - S1
     - MBIST in mid-traffic. The discarded snapshots never return their
       credits or release held packets, and the engine hangs.
     - high
     - MBIST flushes the pipeline, the result FIFO sets its credits to four
       less its queued results and clears its outstanding count.
     - test=mbist: MBIST with results queued and snapshots waiting, several
       runs in a row, engine resumes
   * - S2
     - Fail bits cross to the TAP. A core reset just after done clears them
       to 0, which reads as a pass, while the TAP's synchronized done still
       rises.
     - high
     - Pass bits cross instead. They are cleared at the start of a run and
       loaded only at its end, one edge before done rises. Up to release 1.4
       a core reset cleared them too (rows K1 to K3).
     - test=mbist: ``rst_n`` in each tck cycle of a status read, never a
       false pass
   * - S3
     - "Steering table not loaded" has no defined outcome for a partial,
       out-of-order or interrupted load.
     - medium
     - The flag clears only when all 6,144 words have been written in
       ascending order since the last core reset or MBIST run.
     - test=table, also after MBIST and with one bank's packet discarded
   * - S4
     - A release synchronizer on ``trst_n`` keeps the TAP in
       Test-Logic-Reset for two more tck edges, so TMS = 0, 1, 1, 0, 0 sent
       at once misses Shift-IR.
     - medium
     - The TAP is reset directly by ``trst_n`` and TMS is held at 1 across
       the release. Its recovery and removal are not timed, for that reason.
     - test=tap: ``trst_n`` released with TMS at 1, then TMS 0, 1, 1, 0, 0
       reaches Shift-IR
   * - S5
     - The ingress error flag is defined in time order. With the engine idle,
       snapshots 1 to 10 back to back, a short packet 11 and a good packet
       12, the flag lands on result 1, ten snapshots before the loss, and
       the tracker cannot locate the missing snapshot.
     - medium
     - The flag is defined in stream order. It belongs to the first snapshot
       committed after the error, each buffer slot keeps its snapshot's
       flag, and the flag travels with the tag to the result.
     - test=malformed: the case above exactly, and errors before queued
       snapshots in several slots of both banks; bit 61 checked against the
       reference on every result of every run
   * - S6
     - Scan shifts the flip-flops that drive the macros' BIST enable and
       memory enables, so the BIST enable changes while a memory enable is
       high, against the macro's rule, in all 14 macros.
     - high
     - Each SRAM wrapper holds both memory enables of its macro low while
       ``test_mode`` is 1, and ``test_mode`` changes only while ``rst_n`` is
       low.
     - the memory model's enable-rule check on in the scan shift simulation
       of every chain on the final netlist and in the bench's scan run
   * - G1
     - The 125 MHz grade's sign-off runs the bench at the design
       description's first clock. Left at 8.695 ns, its workload window
       draws about 1 / 1.087 of the grade's power, so the 1.6% drop limit
       would pass 1.74% at the grade's own power (2.17% at 1.25 times), and
       an electromigration ratio of 1.0 would be 1.087 at 125 MHz.
     - high
     - The 125 MHz configuration names a design description whose ``clk``
       has ``period_ns`` 8.0, so its bench runs and power windows are 8.0 ns
       runs. The drop and electromigration checks judge the 8.0 ns workload
       and MBIST windows, which cover 115 MHz.
     - the grade check in CI (``scripts/check_grades.py``), which fails on a
       125 MHz description at 8.695 ns; the bench log of each release run
       (``+period_ns=8.0``) and its power, drop and electromigration reports

Release 1.2 functional ECO
==========================

Release 1.2 adds the MBIST request arm (specification, section Request arm)
as an ECO on release 1.1's routed layout. The review of that change found
the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 1.1 bench expects a run to start again after a core reset with
       the request high. The TAP writes 1, the run starts, and ``rst_n``
       pulses while the request stays 1. With the arm the core stays idle
       and the bench's wait for the hold times out. Two more tests, a reset
       before done and a reset followed by a finished run with the exit
       check, fail the same way.
     - high
     - The ECO's bench patch rewrites the three tests to the new rule and
       checks it: no run, ``s_axis_tready`` as after any reset, and a run
       only after the request is written as 0 and then 1. The Resets
       sections of the specification and the interface specification
       change with it.
     - the patched bench (``test=mbist`` and ``test=powerup``) at both
       grades on the RTL and the netlists; the same tests fail on the 1.1
       RTL
   * - E2
     - The frozen check's except list would name only the new cells and one
       new sink. Gating the idle branch changes the next state of
       ``state``, ``step``, ``hold``, ``pass`` and ``bus_clear``. Their old
       gates are deleted, and the placement item reports every removed
       cell. The arm needs two flip-flops, each a new clock sink.
     - high
     - A script writes the except list before the sign-off run from the
       cone difference: removed, added and resized cells and each new clock
       sink. The specification states the arm's flip-flop count (two).
     - the frozen check of the ECO configurations, with its figures
       matching the listed cone difference
   * - E3
     - Without ``trst_n``, Test-Logic-Reset leaves the TAP's done and pass
       copies as they powered up. A board powers up with the copies at done
       and every macro passing. A service tool resets the TAP through TMS
       and reads done with 14 macros passing, although no run was made.
     - high
     - The specification states that the copies are undefined until
       ``trst_n`` or a request written as 1. The integration procedure
       starts with a reset through TMS, writes the request as 1 and trusts
       the status only after that run's done.
     - ``test=powerup``, which reads the status only after its own run; the
       procedure in the integration notes, section MBIST
   * - P1
     - A gate enable stuck at 1 on a group that had no enable of its own
       loads the group on every edge, exactly as release 1.2 did, so the
       locked testbench passes. This holds for the steering and snapshot
       capture registers, the MBIST collars and compare registers and the
       magnitude stages.
     - high
     - The specification lists these gates as power-only (section Clock
       gating) and no longer claims that the testbench sees them. A test of
       the project's own counts each gate's enabled edges in the sustained
       workload against the reads, valid cycles and writes that should open
       it.
     - ``tests/gate_activity``, which fails with the collar gate of bank 3
       held open (a case of ``tests/cases/run_bad_inputs.sh``); the
       surviving mutants of the release run argued against the list
   * - P2
     - The estimate counted savings that cannot occur, and in this RTL the
       read registers that the plan counted as busy (``read_data``) already
       loaded only on BIST compares, while the capture registers, which the
       plan took for load-enable registers, had no enable.
     - medium
     - The saving was recomputed per group from release 1.2's per-instance
       power and the measured duty (run r17). Without the capture registers,
       read registers, collars and magnitude stages the saving is about
       3.6 mW at 125 MHz (6.9%), so the 10% goal rests on power-only gates,
       which only the gate activity test guards.
     - the split by group before and after at both grades in the release
       record; sign-off's ``power_mw`` goal
   * - P3
     - With the argmax compare registered, a maximum of 10 followed by 3 on
       the next cycle loads 3 and loses 10. With the ``m_axis`` output
       register's load registered, a beat is presented again after it was
       taken.
     - medium
     - The argmax gates take the compare itself as their enable, timed by
       the gating check. The ``s_axis`` input register and the ``m_axis``
       output register stay on ungated leaves with their load enables.
     - the locked testbench at both grades on the RTL and the netlists;
       sign-off's gating slack
   * - M1
     - A regular grid at a 150 um reach needs about 70 clusters. With the
       points moved off the macros, 72 clusters of 183 um2 come to
       13,190 um2, and with release 1.3's 494,767 um2 that exceeds the cell
       area goal of 504,672 um2 before any repair changes.
     - high
     - Clusters of ten gates and their tie cells within 200 um of every
       cell, a flip-flop in every second cluster and over the control units
       within 300 um. The grid, its count and its area are computed from the
       floorplan's rows before placement, with at most 7,400 um2 of spares.
     - ``scripts/spare_plan.py`` in the build (45 clusters, 32 flip-flops,
       7,327 um2); sign-off's ``cell_area_um2`` goal at both grades
   * - M2
     - ``dont_touch`` does not stop the legalizer: a ``dont_touch``
       ``nand2_1`` overlapped by two cells moves without an error, and the
       clock tree stage legalizes three times. A cluster created in the lane
       region's box is pushed out of the region, which leaves lane cells far
       from a spare.
     - high
     - Clusters in the lane region's box join the region. After their one
       legalization every spare and tie cell is fixed, and the spare check
       compares each place with the one after placement.
     - ``scripts/check_spares.py`` after every later stage and in the own
       checks, which fails on a spare removed, moved or untied
       (``tests/cases/spares_bad.sh``); the distance to the nearest spare
       over the control units in the integration notes
   * - M3
     - The scan stitch and the placed-design check count every cell with a
       scan data pin. Created before the stitch, spare flip-flops join the
       chains, lose their ties and break the chain with their tied clock.
     - medium
     - Spares are created after the stitch, and the stitch and the check
       leave ``spare_*`` out of their scan sets. The check confirms instead
       that every spare flip-flop is off every chain with its pins tied.
     - the placed-design check in CI, which fails on a spare flip-flop on a
       chain and on one with its clock untied
       (``tests/cases/floorplan_bad.sh``); the scan shift test at eight
       chains of 469
   * - M4
     - TopMetal1 and TopMetal2 carry only the grid, and the clock tree check
       compares cells and sinks, not wires. A router that rerouted thirty
       neighbouring nets and a clock trunk would pass a frozen table of the
       top layers, DRC and LVS.
     - high
     - The trial of a metal-only change holds every routing layer and via
       except on the changed nets, and goals computed before the run hold
       cells added, removed, resized and moved at 0 and the rerouted nets at
       the count that the change touches.
     - the trial's sign-off run with its frozen figures against the goals
   * - M5
     - A change that uses a spare flip-flop adds a clock sink, needs a leaf
       with room under the fanout limit and the core reset, and has only the
       cluster's inverters to mend hold. A pin of a ``dont_touch`` spare
       cannot be reconnected at all.
     - medium
     - The trial also hangs a spare flip-flop on a ``clk`` leaf with room,
       with its reset from the core reset and its data from the two
       inverters, lists the new sink under ``except`` and clears
       ``dont_touch`` on exactly the spares that it uses.
     - the trial's sign-off run with setup, hold, skew and fanout

It was also claimed that each ECO configuration needs a locked limits file
of its own name. Sign-off's lock check was run on such a configuration to
test the claim, and no change is needed.

Release 1.5 metal-only ECO
==========================

Release 1.5 takes the MBIST pass register off the core reset and makes done a
register of the state decode with the synchronized request (specification,
section MBIST), as a metal-only ECO on release 1.4's routed layout. The ECO
changes 15 nets and uses two spare inverters and one spare ``nor2``. The
review of that change found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A core reset from FINISHED, with the clear of the pass register decoded
       from IDLE, the synchronized request and the arm. The reset reaches
       ``state`` ahead of ``request_sync`` and ``armed`` while the controller
       clock keeps running, so for part of a cycle the decode reads IDLE with
       both still high, and a ``clk`` edge then clears the bits that the TAP
       is about to copy. With done set at the load edge as in release 1.4, a
       reset that meets that edge can raise done for one cycle over half
       loaded pass bits, and the TAP's synchronizer can catch the pulse.
     - high
     - Every input of the pass register's data logic is constant in FINISHED
       and through a reset from FINISHED. The clear is the registered
       ``bus_clear`` (0 in FINISHED, reset to 0), and the load decodes DRAIN,
       which a reset from 100 to 000 never passes through. Done is
       registered from the decode of FINISHED and the synchronized request,
       one edge after the load, so no edge at which a reset meets the load
       can raise it.
     - the ECO plan's register-by-register evaluation of the data cone of
       each pass flip-flop and of done in FINISHED and through a reset from
       FINISHED (``scripts/mbist_eco_plan.py``, see the run record of the
       ECO, r27); ``tests/status_timed``, the timed simulation of the
       ECO netlist with SDF of the extracted slow and fast corners, with the
       reset swept in 100 ps steps across the load edge, the done edge and an
       edge in FINISHED; ``tests/status_reset``, a zero-delay reset in each
       ``clk`` cycle around done
   * - K2
     - A confirm window in the ``tck`` domain, which copies the pass bits and
       discards them when done falls within two ``tck`` cycles. Between the
       copy and its confirmation a status read shows pass bits with done
       low, which the locked testbench's status poll fails. A window that
       sets done and the pass bits together shows a false fail until the
       discard.
     - high
     - The TAP is left as in release 1.4. The pass register holds its bits
       through a core reset, so the copy on the rising edge of the
       synchronized done is exact without a window. Done's data is FINISHED
       with the synchronized request, so it rises one edge after the load and
       falls at the same edge as in release 1.4, which the testbench's exit
       probe checks.
     - the locked testbench at both grades on the patched RTL and the ECO
       netlist, through sign-off's bench and rtl checks of the ECO
       configurations (r28)
   * - K3
     - A core reset arrives just before the load edge, and a collar's
       ``bist_fail`` clears ahead of the controller's registers. The pass
       register, still in DRAIN at that edge, takes a pass for a macro that
       failed.
     - medium
     - Done cannot rise at the next edge, because the core reset's arrival
       spread over the controller and the 14 collars is under one ``clk``
       period less setup at both corners, and every leaf of the reset has
       arrived by then. The next run clears the bits before done can rise
       again, so the false pass is never copied.
     - the reset's arrival spread at the slow and fast corners, see the run
       record of the ECO (r27); ``tests/status_timed`` across the load
       edge

Two points were left to the layout. A reset buffer that drove only pass
flip-flops stays in place with its output unloaded, since a metal-only change
removes no cell. In this layout none did. The six reset leaf nets of the pass
flip-flops keep other loads. The one cell left without loads is the
``a21oi`` that computed done's old data input (``_40031_``). The router's
recovery from a pin without access must not reroute untouched nets beyond
sign-off's ``nets_rerouted`` goal. The ECO touched 15 nets, and the compare
found no other net changed.

Release 1.6 compact derivative
==============================

Release 1.6 adds a second layout of the block in an outline of at most
2,700,000 um2 for a chip with a smaller slot, carrying release 1.5's
function (specification, section Compact derivative). The review of its plan
found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan check held every layout to release 1.4's 52% starting
       utilization. At aspect 1.4 a die of at most 2,700,000 um2 has 355
       rows and 2,536,572 um2 of core less the keep-out, so the derivative
       starts at 61.0% by the specification's definition (about 63.5%
       counted with the finished layout's cells); the check would have
       failed it in CI and in every release run.
     - high
     - The check reads each layout's outline and utilization from that
       layout's settings. Release 1.4 keeps 52 +- 2% and an aspect of
       1.4 +- 0.05. The derivative is held to a die of at most 2,700,000 um2,
       an aspect of 1.4 within one row of height, and 61.0 +- 1%.
     - ``scripts/check_floorplan.py`` on both layouts in CI and in the own
       checks; ``tests/cases/floorplan_outline_bad.sh``, which runs release
       1.4's placed layout under the derivative's settings (utilization and
       die area fail) and the derivative's under release 1.4's (utilization
       fails)
   * - C2
     - The band shrinks by a third (free area 928,236 to about 624,600 um2),
       so its density rises about 1.5 times, and only 47.5 um remain
       between the keep-out and the north row's halo. A lane region shrunk
       with the band would reach 83%.
     - medium
     - Release 1.4's placed densities were measured and scaled by 1/0.673
       before the first placement (band 36.0% to 53.5%, lane region 56.0% to
       83.2%). The lane region keeps its density of 0.55 and its area,
       spans the whole band height (the 179 um south of the keep-out
       included) and grows sideways to 1,231 um; the placer keeps 0.6. The
       empty south slot was not needed. The first placement filled the gap
       between T5 and T6 to 26% and overflowed global routing in the gaps;
       the gaps carry partial blockages of 10% to the core edge, and global
       routing leaves Metal2 half of its tracks. The spare grid keeps out of
       the gaps and is held to its reach on the finished layout.
     - ``scripts/band_density.py`` (``make densities``) on both placed
       layouts; the global-route congestion of each attempt (run r29); the
       monitor ring's density check and ``scripts/spare_list.py --reach``
       on the derivative (``tests/cases/spare_reach_bad.sh``)
   * - C3
     - The cell-area goal (504,672 um2) leaves little room for repair, and
       the hold buffers had no budget: release 1.4's new placement added
       316 hold buffers in its closing ECO.
     - medium
     - The specification states the cells that hold repair may use (the
       kit's ``buf_1``, ``buf_2``, ``buf_4`` and ``dlygate4sd1_1`` to
       ``dlygate4sd3_1``) and their budget (14,200 um2 over all stages on the
       derivative). The closing ECO's hold margin is measured on the tree:
       the swing of hold-critical pairs' launch-to-capture skew between the
       slow and fast corners beyond the corners' common ratio (+0.034 ns),
       and the loss of hold slack from the ECO's nominal extraction to the
       fast corner's parasitics (+0.019 ns), 0.06 ns in place of release
       1.4's 0.11 ns. The raw slow-to-fast change (+0.161 ns on one tree) was tried and
       broke the cell-area goal.
     - the derivative's ``cell_area_um2`` goal at both grades;
       ``make hold-margin`` in the derivative's own checks, which fails when
       the layout's margin is below the measured one
       (``tests/cases/hold_margin_bad.sh``); the hold-buffer count, kinds and
       area in the release record against release 1.4's
   * - C4
     - The timed sweep over one period around each edge, at both corners,
       does not fit in the five-hour release run.
     - medium
     - The sweep stays outside ``make signoff``
       (``make status-timed``), with both corners side by side.
     - the sweep's record on the derivative's netlist at 8.0 ns, slow and
       fast, with its window, run count, time per run and cores

Release 1.7 deep-bank derivative
================================

Release 1.7 is a derivative for a 115 MHz part that stores the steering table
in six 1024x32 macros of 64 hypotheses each, with release 1.5's function, in
an outline of at most 2,400,000 um2 (specification, section Deep-bank
derivative). Its first step is the function: the organization, the RTL, the
testbench on both organizations and a trial synthesis. The review of its
plan found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The requirements fix twelve 512x32 steering macros of 32 hypotheses,
       14 macros under MBIST and 4 to 8 lanes. The derivative has six
       1024x32 macros of 64 hypotheses and eight macros, and rejects L = 8,
       while the plan claimed release 1.5's function, so every trace of the
       steering store, the macro count and the lane range to the
       requirements would fail.
     - high
     - The specification's derivative section states the four departures
       (steering store, eight macros, lane counts 4 and 6, 115 MHz only) and
       the outline set by the slot as the derivative's own requirements. The
       released design keeps the requirements' figures, and ``rtl/`` is
       unchanged. The derivative's engine stops elaboration at a lane count
       that would put two lanes on one bank in a round.
     - the specification's section and this table; ``tb/lanes.sh``, which
       fails unless the deep-bank RTL at L = 8 is rejected at elaboration
       and L = 4 passes; synthesis of that RTL at L = 8 stops with the same
       message (run r33)
   * - D2
     - The first grouping put both snapshot macros of one tile under test
       together (2.1 times the tile's workload current), and a 1024x32 macro
       under March C- draws about 2.2 times its workload current, so one
       MBIST window could pass a strap that a later group overloads. The
       run length of 25,600 counted cycles as accesses.
     - medium
     - Four groups of one depth with at most one macro of a tile: G0
       snapshot 0, G1 snapshot 1, G2 steering 0, 2 and 4, G3 steering 1, 3
       and 5. The controller runs each group's address counter to that
       group's depth. A run takes 30,720 cycles, with 5,120 accesses on each
       snapshot macro and 10,240 on each steering macro. Drop and
       electromigration are to be judged in one MBIST window for each group.
     - the testbench's MBIST runs on the deep-bank RTL, which count each
       macro's accesses against the bench's own table and check that the
       macros under test in a cycle belong to one group; the status reset
       and collar reset tests on the deep-bank RTL. The drop and
       electromigration windows per group need the derivative's layout and
       have not been run.
   * - D3
     - A testbench that takes its memory figures from the package loses its
       independence: a package that lists G2 as banks 0, 1 and 2, or a
       wrong status width, would resize the bench's tables and pass.
     - medium
     - The testbench holds its own table of memory figures for each
       organization, written from the specification and selected by one
       bench parameter that each configuration's design description sets,
       and stops at elaboration where the package disagrees. Its fault,
       activity and timeout tables are sized from its own table.
     - ``tests/cases/bench_org_bad.sh``: the deep-bank table against the
       released RTL, and a deep-bank package with G2 as banks 0, 1 and 2,
       both fail elaboration; the bench on both organizations in sign-off
   * - D4
     - The cell estimate mixed figures at the floorplan and finished, and
       counted the snapshot tile's channel twice, so utilization and cell
       cover were understated.
     - medium
     - The specification gives both figures from the trial synthesis:
       0.392 mm2 and 62.0% at the floorplan, about 0.45 mm2 and 65%
       finished, about 40% cover of 1.13 mm2 (36% counted like release
       1.6's 35%). The floorplan check is to hold the derivative to its
       derived utilization within one point.
     - the trial synthesis (``make trial-synth``, run r33); the floorplan
       check on the derivative's placed layout, which needs its layout and
       has not been run

Release 1.6.1 TAP reset through TMS
===================================

Release 1.6.1 mends a fault of the TAP, found in release 1.6's sources and
shared by the deep-bank derivative, and lays out the compact derivative
again from the mended sources.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Without ``trst_n`` the TAP powers up in any state. In Shift-DR,
       Exit1-DR, Pause-DR, Exit2-DR or Update-DR with ``MBIST_CTRL``
       selected, a 1 in bit 0 of the shift register and the request at 0,
       the reset through TMS that a host begins with passes Update-DR and
       raises the request for about three ``tck`` cycles before
       Test-Logic-Reset clears it. The core, armed since its reset, starts a
       run: the snapshots in flight give no result, the steering table
       reads as not loaded, and the first March writes overwrite the first
       group's macros.
     - high
     - The request is loaded only at the Update-DR of a scan whose
       Capture-DR came after the core reset: a flag set in Capture-DR and
       cleared by ``rst_n`` through a two-flop reset synchronizer clocked by
       ``tck`` (specification, section TAP).
     - the testbench's powerup run with ``+walk``, which brings the TAP to
       each of the five states through its ports while ``rst_n`` is low and
       resets it through TMS with the table loaded and five snapshots in
       flight; ``tests/cases/tap_walk_bad.sh``, on which that run fails
       with BIST accesses and lost results on a TAP without the flag
   * - T2
     - A core reset that falls after the falling edge of ``tck`` in the
       Update-DR of a write of 1 to ``MBIST_CTRL`` and before the next
       rising edge clears the capture flag at once. The request keeps the
       1 it was loaded with, but the copies' clear at that rising edge,
       taken from the same update term, is lost: ``MBIST_STATUS`` reads the
       done and pass bits of the last run, and no run starts, since the
       reset cleared the arm.
     - high
     - A flag loaded beside the request on the falling edge, set by a load
       of 1, clears the copies at the next rising edge (specification,
       section TAP).
     - the testbench's tap run, which places the reset 3 ns before and 2,
       12.5 and 23 ns after that falling edge, each after a run to done;
       ``tests/cases/update_reset_bad.sh``, on which that run fails with the
       last run's status on a TAP that clears the copies from the update
       term

Known weaknesses
================

These were found by reasoning or by a probe of the finished RTL and are not
fixed. None of them breaks a rule of the specification in simulation. The
MBIST exit bound and the TAP's update edge, listed here before, were settled
in the specification and the RTL (rows R11 and S4 to S6 and the interface
specification, section TAP). The undefined MBIST request before ``trst_n``,
for which the integration notes required ``trst_n`` at power-up, was also
listed here. Release 1.2 replaces that requirement with the request arm,
which ignores a request that is high when the core reset is released.
A core reset one or two ``tck`` cycles after MBIST done, which cleared the
pass bits before the TAP took its copy, was listed here too. Release 1.5
mends it with a metal-only ECO (rows K1 to K3).
A reset through TMS from a data scan that the TAP powered up in is mended
in release 1.6.1 (row T1).

* The bank-to-lane table shows that no bank is shared at four lanes. Only
  eight lanes share banks (1, 4, 7 and 10).
* The bench's reference takes a packet that the MBIST hold cuts as one whose
  header was parsed. No run reaches a cut while the header beat still waits
  in the input buffer, so that case is not judged.
* The TAP simulation on the netlist does not pass through Pause-DR or
  Pause-IR and does not assert ``trst_n`` during scan.
* At 8.0 ns the testbench does not reach Capture-IR with TMS high (the
  branch to Exit1-IR in ``mfr_tap_fsm``), which it reaches at 8.695 ns.
  The TAP's stimulus falls differently against ``clk`` at the shorter
  period. Branch coverage at 8.0 ns is 99.72%.

* Of the power recovery, only the part on the gates that the specification
  lists as functional (section Clock gating) is seen by the testbench; by
  run r17's estimate it is under 3.6 mW at 125 MHz. The rest rests on gates
  that only the gate activity test can see stuck open.
