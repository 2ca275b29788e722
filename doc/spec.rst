=========================
Passaic-MFR specification
=========================

Passaic-MFR is the joint velocity and angle matched-filter resolver of an
automotive imaging radar processor. The transmitters fire in a randomized slot
order, so Doppler phase and angle are coupled in every virtual channel and
must be resolved together. For each detected range-Doppler cell the block
takes one snapshot of 32 virtual channels, scores it against 384 stored
steering vectors and reports the best hypothesis with its power.

The block is one flat module, ``passaic_mfr``, in IHP SG13G2. It contains 14
single-port SRAM macros of 512 words by 32 bits
(``RM_IHPSG13_1P_512x32_c2_bm_bist``) and about 29,000 placed standard-cell
instances (29,748 at placement with six lanes; the count of 29,000 was an
estimate made before the first synthesis). The core clock runs at 115 MHz,
or at 125 MHz in the faster speed grade (section Speed grades).

Function
========

Scoring
-------

The virtual channel index is c = 8t + r, with transmitter t = 0 to 3 and
receiver r = 0 to 7. The snapshot x(c) has 12-bit two's-complement I and Q.
The steering coefficient s(h, c) has 8-bit two's-complement I and Q. The
score of hypothesis h is

.. math::

   P(h) = \left| \sum_{c=0}^{31} x(c)\,\overline{s(h,c)} \right|^2

The hypothesis index is h = 48v + a, with velocity-ambiguity hypothesis
v = 0 to 7 and angle bin a = 0 to 47. The result of a snapshot is the h with
the largest P, reported as v = h div 48, a = h mod 48 and P itself. When two
or more hypotheses reach the largest power, the lowest h is reported and the
tie flag is set. The below-threshold flag is set when P is less than the
configured threshold. The result beat and its flags are defined in the
interface specification, section Result beat.

Widths
------

Each partial product such as I(x) times I(s) is at most 2^11 x 2^7 = 2^18 in
magnitude, and each component of the complex product adds two of them. The
magnitude of the complex product is at most \|x\| \|s\| = 2^11.5 x 2^7.5 =
2^19, so the 32-channel sum is at most 2^24 in magnitude and P is at most
2^48. The bound is reached when every x(c) is -2048 - 2048j and every
s(h, c) is -128 - 128j.

=====================================  ===============  ======================
Quantity                               Bound            Width
=====================================  ===============  ======================
x(c), I and Q                          -2048 to 2047    12 bits, signed
s(h, c), I and Q                       -128 to 127      8 bits, signed
one product, I or Q                    2^19             21 bits, signed
32-channel sum, I or Q                 2^24             26 bits, held in 28
P                                      2^48             49 bits, unsigned
h                                      383              9 bits
=====================================  ===============  ======================

The accumulators are 28 bits wide because the accumulate loop is fixed at one
28-bit add per cycle. This leaves two bits above the 26 that the bound needs.

Schedule
========

Lanes and rounds
----------------

The schedule is hypothesis-outer. The engine has L multiply-accumulate lanes,
and each lane owns one hypothesis for 32 cycles, taking one channel a cycle,
while the snapshot buffer broadcasts x(c) to every lane. With H = 384 / L,
lane l scores hypothesis lH + r in round r = 0 to H - 1. A snapshot therefore
takes 32H = 12,288 / L cycles.

L is the package parameter ``LANES``. Its legal values are 4, 6 and 8, the
values in the accepted range that divide 384. The design is built with
L = 6.

=====  ====  ===================  ======================  ======================
L      H     Cycles per snapshot  Snapshots per second,   Snapshots per second,
                                  8.695 ns                8.0 ns
=====  ====  ===================  ======================  ======================
4      96    3,072                37,438                  40,690
6      64    2,048                56,157                  61,035
8      48    1,536                74,875                  81,380
=====  ====  ===================  ======================  ======================

The broadcast is a register chain through the lanes, so lane l sees x(c) l
cycles after lane 0 and the lanes finish their hypotheses on consecutive
cycles. One squared-magnitude unit then takes one lane's sums per cycle with no
hand-off registers. The argmax therefore sees the hypotheses in the order r,
H + r, 2H + r and so on, not in ascending h. It compares indices on equal
power instead of keeping the first arrival.

Steering reads
--------------

Each lane reads one steering word every second cycle, which holds the
coefficients of two channels. Lane l in round r reads bank
(lH + r) div 32 at word ((lH + r) mod 32) x 16 + c div 2, so every lane has
its own read address. Because H is at least 48, no bank has two readers in
one round. With the one-cycle stagger and back-to-back snapshots, two lanes
that share a bank read it at least three cycles apart.

=====  ======  ==============  ========================================
L      Lane    Hypotheses      Banks read (rounds)
=====  ======  ==============  ========================================
4      0       0 to 95         0 (0-31), 1 (32-63), 2 (64-95)
4      1       96 to 191       3 (0-31), 4 (32-63), 5 (64-95)
4      2       192 to 287      6 (0-31), 7 (32-63), 8 (64-95)
4      3       288 to 383      9 (0-31), 10 (32-63), 11 (64-95)
6      0       0 to 63         0 (0-31), 1 (32-63)
6      1       64 to 127       2 (0-31), 3 (32-63)
6      2       128 to 191      4 (0-31), 5 (32-63)
6      3       192 to 255      6 (0-31), 7 (32-63)
6      4       256 to 319      8 (0-31), 9 (32-63)
6      5       320 to 383      10 (0-31), 11 (32-63)
8      0       0 to 47         0 (0-31), 1 (32-47)
8      1       48 to 95        1 (0-15), 2 (16-47)
8      2       96 to 143       3 (0-31), 4 (32-47)
8      3       144 to 191      4 (0-15), 5 (16-47)
8      4       192 to 239      6 (0-31), 7 (32-47)
8      5       240 to 287      7 (0-15), 8 (16-47)
8      6       288 to 335      9 (0-31), 10 (32-47)
8      7       336 to 383      10 (0-15), 11 (16-47)
=====  ======  ==============  ========================================

At L = 4 and L = 6 every bank serves one lane. At L = 8 banks 1, 4, 7 and 10
each serve two lanes in different rounds. For that reason every bank has its
own read-data capture register and serializer, and every lane has its own
bank select.

Memories
========

Organization
------------

=================  =====  ==========================  ==============================================
Group              Count  Organization                Word
=================  =====  ==========================  ==============================================
snapshot banks     2      16 slots of 32 channels,    [11:0] I, [23:12] Q, [31:24] tag
                          address slot x 32 + c
steering banks     12     bank b holds h = 32b to     [7:0] I and [15:8] Q of channel 2k,
                          32b + 31, address           [23:16] I and [31:24] Q of channel 2k + 1
                          (h mod 32) x 16 + k
=================  =====  ==========================  ==============================================

The steering table is written at the stream address bank x 512 + word, which
is 16h + k. Each hypothesis therefore occupies 16 consecutive addresses, and
the whole table 6,144.

Every macro sits behind the wrapper ``mfr_sram``, which also holds its MBIST
collar. ``A_DLY`` is tied to 1, the byte masks to all ones, and
``A_BIST_CLK`` shares the macro's clock. Read data is registered at the
macro's pins, so the data of a read issued in cycle T is valid in cycle T + 2.
The capture register is loaded one cycle after the read because the macro's
access time takes most of the clock period (see Timing budgets).

The drain snapshot bank is read every cycle of scoring. A steering bank in use
is read every second cycle, and its serializer passes one 16-bit coefficient
per cycle to the bank select of the lane that needs it.

Snapshot buffer
---------------

The two snapshot banks alternate between the fill role, written by the
ingress, and the drain role, read by the engine. A snapshot is committed when
its channel 31 is written with tlast. A short or long snapshot packet is not
committed and its slot is reused.

A swap falls due when the drain bank's last unscored snapshot issues its last
read, or when the drain bank is empty, and the fill bank holds at least one
committed snapshot. The ingress holds the next snapshot header while a swap
is due, while the previous snapshot is not yet committed, and while the fill
bank has no free slot. The swap is therefore made at a packet boundary and no
packet starts in the fill bank ahead of a due swap.

The sequencer marks the last read of a snapshot one cycle ahead, and the
buffer changes its drain slot, its counts and, if due, the bank roles on the
edge that ends that read. The next snapshot's first read follows in the next
cycle, even from the other bank. Under a saturating stream every interval
between snapshots is exactly 12,288 / L cycles.

A full buffer stalls the stream at a snapshot header, so no snapshot is
dropped. A swap can still wait for a snapshot packet that started in the fill
bank before the swap fell due. A gap inside that packet delays the swap by
the gap's length. The integration notes therefore ask the upstream stage to
send every snapshot packet without gaps.

Units
=====

All units except the TAP run on ``clk``.

==================================  ========================  ==========================================================
Instance                            Module                    Function
==================================  ========================  ==========================================================
``u_reset_sync``                    ``mfr_reset_sync``        core reset, asynchronous assert and synchronized release,
                                                              taken straight from ``rst_n`` in ``test_mode``
``u_ingress``                       ``mfr_ingress``           input register with two-entry skid buffer, header check,
                                                              packet parser, snapshot, configuration and steering
                                                              writes in stream order, table-loaded counter
``u_config``                        ``mfr_config``            threshold registers, sticky ingress error
``u_snapshot_buffer``               ``mfr_snapshot_buffer``   two banks (``u_sram_0``, ``u_sram_1``), fill and drain
                                                              roles, swap rule, commit and abort
``u_engine.u_sequencer``            ``mfr_sequencer``         round and channel counters, snapshot address, one steering
                                                              address per lane, last-read mark, lane start and end
``u_engine.gen_bank[b].u_bank``     ``mfr_steering_bank``     SRAM wrapper, read-data capture register, serializer,
                                                              address and write-port mux
``u_engine.gen_lane[l].u_lane``     ``mfr_lane``              bank select, complex multiply and conjugate sum (each
                                                              registered), 28-bit accumulate, gated clock
``u_engine.u_magnitude``            ``mfr_magnitude``         I squared plus Q squared in three stages
``u_engine.u_argmax``               ``mfr_argmax``            running maximum with index and tie flag, threshold
                                                              compare, result per snapshot
``u_result_fifo``                   ``mfr_result_fifo``       four results, credits, outstanding-snapshot count,
                                                              error-since-last-result flag, output register
``u_mbist``                         ``mfr_mbist``             March C- sequencer, groups, flush hold, pass bits,
                                                              request arm
``u_tap``                           ``mfr_tap``               IEEE 1149.1 controller on ``tck``, MBIST request, done
                                                              and pass copy, status synchronizers
==================================  ========================  ==========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``mfr_sram``, ``mfr_clock_gate`` (kit cell ``sg13g2_slgcp_1``) and
``mfr_sync`` (two flip-flops).

Latency and throughput
======================

With the engine idle, the result beat of a snapshot must appear on
``m_axis`` within 12,288 / L + 32 cycles of the snapshot's last beat at
``s_axis``, which is 2,080 cycles at L = 6. The bound also holds when further
snapshots follow at once. The table counts from the cycle in which the tlast
beat is at the pins (cycle 0) and follows channel 31 of the last hypothesis.

======================================  ===================  ===============================================
Step                                    Cycles               Event, cycle at L = 6
======================================  ===================  ===============================================
input register and snapshot write       2                    channel 31 written and committed, 2
commit and swap                         1                    drain ready, engine start, first read, 3
scoring reads                           12,288 / L - 1       last read, 2,050
snapshot read and capture               2                    x(31) at the capture register, 2,052
broadcast to lane 0                     2                    2,054
multiply                                1                    2,055
conjugate sum                           1                    2,056
accumulate                              1                    lane 0 complete, 2,057
lane stagger                            L - 1                last lane complete, 2,062
magnitude                               3                    2,065
argmax                                  1                    result to the FIFO, 2,066
result FIFO and output register         2                    ``m_axis_tvalid``, 2,068
**total**                               12,288 / L + L + 14  2,068
======================================  ===================  ===============================================

Of the 32 cycles beyond the scoring time, L + 14 are used and 18 - L are
spare: 14 at L = 4, 12 at L = 6 and 10 at L = 8. The steering path (capture,
serializer and bank select) is scheduled beside the snapshot path and adds no
cycle. Between units the budget is held as follows: commit by cycle 2, engine
start by cycle 3, result to the FIFO at most 12,288 / L + 20 cycles after the
engine start, and ``m_axis_tvalid`` two cycles after that.

Back to back, the engine starts the next snapshot in the cycle after the last
read of the current one, so one snapshot is accepted every 12,288 / L cycles.
The engine takes a result-FIFO credit when it starts a snapshot and never
starts one without a credit.

At L = 6 the two speed grades give these times:

=============================  ===========  ==============  ==============
Figure                         Cycles       clk 8.695 ns    clk 8.0 ns
=============================  ===========  ==============  ==============
snapshot interval              2,048        17.81 us        16.38 us
idle latency, bound            2,080        18.09 us        16.64 us
idle latency, designed         2,068        17.98 us        16.54 us
=============================  ===========  ==============  ==============

The workload run of the testbench reports ``snapshot_cycles``, the longest
interval between results in its back-to-back phase, and ``latency_cycles``,
the longest idle-engine latency with one and with several snapshots sent back
to back. Sign-off holds ``snapshot_cycles`` x L to at most 12,288 and
``latency_cycles`` - 12,288 / L to at most 32.

Clocks
======

=========  ==========  ==================  ==================  =========================
Clock      Mode        Period, 115 MHz     Period, 125 MHz     Notes
                       grade               grade
=========  ==========  ==================  ==================  =========================
``clk``    func        8.695 ns            8.0 ns              core clock
``clk``    mbist       8.695 ns            8.0 ns              core clock
``clk``    shift       40 ns (25 MHz)      40 ns (25 MHz)      scan shift clock
``tck``    every mode  50 ns (20 MHz)      50 ns (20 MHz)      asynchronous to ``clk``
=========  ==========  ==================  ==================  =========================

Both clocks have 0.26 ns of setup and 0.05 ns of hold uncertainty. Setup is
met at the slow corner (1.08 V, 125 C) with a 5% on-chip-variation derate,
and hold at the slow and the fast (1.32 V, -40 C) corners.

Signals cross between ``clk`` and ``tck`` in four places only. The MBIST
request (tck to clk), MBIST done and the four engine status levels (clk to
tck) pass through ``mfr_sync``. The pass bits are loaded one ``clk`` edge
before done rises, are not written again until the next run starts and keep
their values through a core reset (section MBIST). They are therefore stable
whenever done is high, and also under a short pulse of done that a core reset
cuts. They are sampled only on the rising edge of the synchronized done. These
paths are bounded to one functional ``clk`` period of the grade (8.695 or
8.0 ns) without clock latency, in every mode, and hold is not checked across
them.

Each lane's datapath registers are clocked through ``mfr_clock_gate``,
enabled while the lane is busy or flushing. The gated registers keep their
asynchronous reset.

Resets
======

``rst_n`` is the core reset. It asserts asynchronously and its release is
synchronized to ``clk`` by two flip-flops. In ``test_mode`` the core reset
comes straight from ``rst_n``. Every ``clk`` register has an asynchronous
reset except the BIST enable, its copy and the MBIST pass register. A core
reset takes the memory enables low at once and the BIST enable low on the
second ``clk`` edge after that, so each macro sees both memory enables low for
a cycle before its BIST enable changes. ``rst_n`` must therefore be held low
for at least three ``clk`` cycles with the clock running.

A core reset alone empties both snapshot banks, clears the engine pipeline
and the result FIFO, sets the threshold to 0, clears the sticky error and
marks the steering table not loaded. The SRAM contents are kept. An MBIST run
in progress is abandoned and done is cleared, while the pass bits keep their
values (section MBIST). Release 1.4 cleared the pass bits too. The run is not
started again after the release while the request stays high, because the
core reset also clears the request arm (section Request arm). The TAP and its
copy of the MBIST status are unaffected but for the TAP's capture flag
(section TAP).

``trst_n`` resets the TAP directly, with no release synchronizer, so that the
first ``tck`` edge after its release already follows TMS. TMS must be held
at 1 across the release. Every TAP register then keeps its reset value at an
edge that comes close to the release, because Test-Logic-Reset leads only to
itself with TMS at 1. ``trst_n`` must be held low for at least the longer
of 100 ns and four ``clk`` cycles, with ``clk`` running, so that the core has
dropped done (less than four ``clk`` cycles after the request falls) before
the TAP's done synchronizer leaves reset. A shorter pulse could let the TAP
take the old done for a new one.

=======================================  ======  ============  ============
Figure                                   Cycles  clk 8.695 ns  clk 8.0 ns
=======================================  ======  ============  ============
``rst_n`` low, at least                  3       26.1 ns       24.0 ns
``trst_n`` low, at least                 4       100 ns        100 ns
=======================================  ======  ============  ============

For ``trst_n`` the longer of 100 ns and four ``clk`` cycles holds: 100 ns at
both grades, and four cycles once ``clk`` is slower than 25 ns.

A TAP reset alone selects BYPASS, clears the MBIST request and clears the
TAP's done and pass copies. If MBIST was running or finished, the core then
leaves MBIST (see Test). Functional traffic is otherwise not affected.
``trst_n`` is not needed at power-up. Without it the TAP's registers power up
undefined, and section TAP gives what that means for MBIST.

The outcome of each reset at the ports, alone and together, is given in the
interface specification, section Resets.

Clock gating
============

Besides the six lane gates, 64 clock gates clock the register groups that are
idle for most of the workload. Each is an ``mfr_clock_gate`` (kit cell
``sg13g2_slgcp_1``) in the unit that holds its group, one for each group in
each unit instance. The cell carries a ``keep`` attribute, so synthesis never
merges two gates with equal inputs. A gate's enable is its group's load
condition, and the registers behind it have no enable of their own. They load
on every edge that the gate passes and keep their asynchronous reset. Every
gate takes ``scan_en`` as its test enable, as the lane gates do, so scan shift
clocks every register.

The input register and skid buffer on ``s_axis``, the ``m_axis`` output
register of the result FIFO, the TAP on ``tck``, the lanes and groups of fewer
than about eight flip-flops stay on the ungated clock with their load
enables. The ``m_axis`` output register loads on a condition that includes
``m_axis_tready`` in the same cycle, and a gate driven from a registered copy
of that condition would present a beat twice.

==========================================================  =====  =========================  =====  ==========
Gate (b = 0 to 11, i = 0 to 3, k = 0 and 1)                 Count  Group                      Flops  Stuck open
==========================================================  =====  =========================  =====  ==========
``u_engine.gen_bank[b].u_bank.u_capture_gate``              12     steering capture           32     power-only
``u_engine.gen_bank[b].u_bank.u_sram.u_read_gate``          12     macro read register        32     power-only
``u_snapshot_buffer.u_sram_k.u_read_gate``                  2      macro read register        32     power-only
``u_engine.gen_bank[b].u_bank.u_sram.u_collar_gate``        12     MBIST collar               20     power-only
``u_snapshot_buffer.u_sram_k.u_collar_gate``                2      MBIST collar               20     power-only
``u_snapshot_buffer.gen_capture[k].u_capture_gate``         2      snapshot capture           32     power-only
``u_snapshot_buffer.u_flags_gate``                          1      slot flags                 32     functional
``u_snapshot_buffer.u_counts_gate``                         1      bank roles and counts      17     power-only
``u_engine.u_sequencer.u_tag_gate``                         1      snapshot tag               8      power-only
``u_engine.u_magnitude.u_root_gate``                        1      magnitude select           50     power-only
``u_engine.u_magnitude.u_square_gate``                      1      magnitude squares          98     power-only
``u_engine.u_magnitude.u_power_gate``                       1      magnitude sum              49     power-only
``u_engine.u_argmax.u_position_gate``                       1      argmax position            18     functional
``u_engine.u_argmax.u_maximum_gate``                        1      argmax maximum             50     functional
``u_engine.u_argmax.u_index_gate``                          1      argmax index               9      functional
``u_engine.u_argmax.u_fields_gate``                         1      argmax snapshot fields     10     functional
``u_result_fifo.gen_entry[i].u_entry_gate``                 4      result FIFO entry          70     functional
``u_ingress.u_parser_gate``                                 1      parser state and strobes   9      power-only
``u_ingress.u_address_gate``                                1      packet address             13     functional
``u_ingress.u_header_gate``                                 1      header tag and range flag  9      functional
``u_ingress.u_write_gate``                                  1      write address and data     45     power-only
``u_ingress.u_load_gate``                                   1      table load progress        14     functional
``u_config.u_low_gate``                                     1      threshold low              32     functional
``u_config.u_high_gate``                                    1      threshold high             17     functional
``u_mbist.u_controller_gate``                               1      MBIST controller           63     power-only
==========================================================  =====  =========================  =====  ==========

The flop count is per gate, and the 64 gates clock 1,999 flip-flops in all.
The last column says whether a gate whose enable is stuck at 1 changes the
ports (functional) or only the power (power-only).

Enables
-------

===========================  ======================================================================
Group                        Enable
===========================  ======================================================================
steering capture             ``read_delay[0]``, the cycle after a functional read of the bank
macro read register          ``check_read``, the cycle after a BIST read that the collar compares
MBIST collar                 ``bist.collar_enable`` from the MBIST controller
snapshot capture             ``bank_read[b]``, the cycle after a functional read of bank b
slot flags                   ``snap_commit``
bank roles and counts        ``flush``, ``swap``, ``snap_start``, ``snap_commit``, ``snap_abort``,
                             ``seq_start`` or ``last_read``
snapshot tag                 ``tag_pending[1]`` and not ``flush``
magnitude select             the ``done`` of any lane
magnitude squares, sum       ``valid[0]``, ``valid[1]``
argmax position              ``power_valid`` or ``flush``
argmax maximum               ``power_valid``, not ``flush``, and the snapshot's first power or a
                             power greater than the maximum
argmax index                 the maximum's enable, or an equal power with a lower hypothesis
argmax snapshot fields       ``power_valid``, not ``flush``, and the snapshot's first power
result FIFO entry i          ``result_valid`` with the write pointer at i
parser state and strobes     ``beat_take``, ``mbist_hold`` or a write strobe high
packet address               ``beat_take``
header tag and range flag    ``beat_take`` in ``PARSE_HEADER``
write address and data       ``beat_take`` outside ``PARSE_HEADER``
table load progress          ``mbist_hold``, or ``steer_we`` at the next expected address
threshold low, high          ``cfg_we`` at address 0, at address 1
MBIST controller             state not IDLE, synchronized request high, or ``armed`` low
===========================  ======================================================================

A gate's clock pin is ahead of its registers by the insertion delay of the
subtree below it, about 1.5 ns, and its enable has that much less of the
period than a register path. Most enables therefore come from a register of
the unit or from one level of decode of such registers. These come from
further away through logic, and sign-off's clock gating check times them:

* magnitude select, from the ``done`` flip-flops of the six lanes across the
  die through a six-input OR,
* argmax maximum and index, which take the compare of the new power with the
  maximum itself. A compare taken a cycle late would open the gate one edge
  late. With a maximum of 5 and two lanes delivering 10 and then 3 on
  consecutive cycles, the maximum would then load 3 instead of 10,
* result FIFO entries, from argmax ``done`` and the MBIST hold,
* the ingress gates, through ``beat_take``, which depends on the snapshot
  buffer's swap rule, the sequencer's last read and the result FIFO's
  outstanding count,
* bank roles and counts, through ``snap_start`` from the parser and
  ``seq_start`` from the sequencer.

The collar enable is a register in ``u_mbist`` that reaches all 14 wrappers,
as the rest of the BIST bus does. The MBIST hold (``flush``), also a register
in ``u_mbist``, enters several enables with one gate of logic.

Collar settling
---------------

``bist.collar_enable`` is high in every cycle in which the BIST bus carries
an access (``bist.men``) or the clear, and in the three cycles after the last
access. The collar registers reach their idle values in that time:

=========================  ================================================================
Edge after last access     Collar registers at their idle value
=========================  ================================================================
1                          ``bist_men``, ``bist_wen``, ``bist_ren``, ``check_next`` at 0,
                           ``bist_addr``, ``bist_data``, ``expect_next`` at the bus value
2                          ``check_read`` at 0, ``expect_read``
3                          ``check`` at 0, ``expect_data``, and ``bist_fail`` after the last
                           compare
=========================  ================================================================

The bus's address, group and data registers hold their last value after an
access and change only together with an access, which opens the gate again.
From the third edge on, every collar register therefore equals the value that
it would load, and the closed gate changes nothing. A core reset clears the
collar and the bus together. The gate activity test checks this at every
closed edge of the 14 collars through the testbench's MBIST run.

Values kept
-----------

Most gated groups load exactly where they loaded before, because the gate's
enable is their old load condition. Three groups loaded on every edge and now
keep a value where they used to load one that nothing read:

===================  ====================================================================
Group                Value kept
===================  ====================================================================
steering capture     the last functional read, after BIST reads of the macro and before
                     the first read after a core reset. The lanes take a coefficient
                     only two and three cycles after a functional read.
snapshot capture     the last functional read, after BIST reads and while the bank is
                     the fill bank. ``rd_data`` is used only two cycles after a read.
                     ``x_broadcast`` is not gated and follows ``rd_data``, and lane 0
                     takes it only in its valid cycles.
magnitude stages     the last result, where they used to load the select of no lane (0)
                     and its square and sum. Argmax reads ``power`` only with
                     ``power_valid``.
===================  ====================================================================

Power-only gates
----------------

A stuck-open power-only gate either restores the clocking of release 1.2 or
adds loads whose values nothing uses, so the testbench cannot see it at the
ports. Its only effect is power. The gate activity test runs the workload and
compares each gate's enabled edges in the peak window with the reads, valid
cycles, writes and compares that should open it, and fails on any difference.

==============================  ==============================================================
Group                           Why a stuck-open gate is not seen at the ports
==============================  ==============================================================
macro read register             It loaded only after compared BIST reads, but the compare
                                uses it only in the cycle after such a load, so added loads
                                are never compared.
MBIST collar                    It loaded on every edge in release 1.2, and the gate closes
                                only when every register would load its own value.
magnitude stages                They loaded on every edge in release 1.2.
steering and snapshot capture   They loaded on every edge in release 1.2.
MBIST controller, parser state  The enable covers every edge at which one of their registers
and strobes, bank roles and     changes, and each keeps its own next-state terms, so an open
counts                          gate loads the values they hold.
snapshot tag                    Every word of a snapshot slot carries its tag in bits 31 to
                                24, so whenever argmax takes the tag with a snapshot's first
                                power, the read data already hold that snapshot's tag.
write address and data          They are read only with a write strobe, in the cycle after a
                                taken beat, and the added loads fall in cycles with none.
==============================  ==============================================================

Modes
=====

==========  ========  ========================================================
Mode        SDC name  Held constant
==========  ========  ========================================================
functional  func      ``scan_en`` = 0, ``test_mode`` = 0
scan shift  shift     ``test_mode`` = 1 (every macro memory enable low),
                      ``scan_en`` free, ``clk`` at 25 MHz
MBIST       mbist     ``scan_en`` = 0, ``test_mode`` = 0, macros' BIST enable
                      at 1
==========  ========  ========================================================

``scan_en`` is left free in shift so that it is timed, at 40% of the shift
clock, and gets a buffer tree and hold repair.

Test
====

Scan
----

Every ``clk`` flip-flop is on one of eight scan chains, stitched after
placement in location order. The chains are balanced to within one
flip-flop, and no chain ends on the first stage of a synchronizer. The TAP's
``tck`` flip-flops are not scanned, because the TAP must keep its state while
scan runs. The TAP simulation covers them instead. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied to 0. The clock gates pass the clock while
``scan_en`` is high.

The chains shift through the flip-flops that drive the macros' enables, so
in scan the BIST enable can change on every ``clk`` edge. The macro allows
that only with both memory enables low for a cycle either side. Each SRAM
wrapper therefore holds both memory enables of its macro low while
``test_mode`` is 1, and scan shift and capture never access a macro. The
macros are tested by MBIST instead. ``test_mode`` must rise and fall only
while ``rst_n`` is low, with ``rst_n`` held low for the three ``clk`` cycles
of its minimum length after the fall. Every memory enable is then already
low when the wrapper starts or stops forcing it, and the BIST enable is low
before the core leaves reset in either mode.

MBIST
-----

MBIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) at core speed through each macro's BIST port, with solid 0 and 1
backgrounds. The collar compares the read data in the cycle after the read.
The 14 macros are tested in four groups, one group at a time. Each group
holds at most four macros, each from a different tile, spread over both rows
of the floorplan. A macro under test is accessed every cycle, twice its
functional rate. Four macros accessed every cycle draw about the same current
as the functional peak, in which six steering banks are read every second
cycle and the drain bank every cycle.

=======  ========================================  ==================  ==============
Group    Macros (index)                            Tiles               Rows
=======  ========================================  ==================  ==============
G0       snapshot 0 (0), steering 0, 6, 8          T0, T1, T4, T5      north, south
         (2, 8, 10)
G1       snapshot 1 (1), steering 2, 7, 10         T0, T2, T4, T6      north, south
         (4, 9, 12)
G2       steering 1, 4, 9 (3, 6, 11)               T1, T3, T5          north, south
G3       steering 3, 5, 11 (5, 7, 13)              T2, T3, T6          north, south
=======  ========================================  ==================  ==============

The macro index is 0 and 1 for the snapshot banks and 2 + b for steering bank
b. A run takes 4 x 10 x 512 = 20,480 accesses, about 0.18 ms with ``clk`` at
8.695 ns and 0.16 ms at 8.0 ns. Done rises at ``clk`` edge 20,492 (30,732 in
the deep-bank derivative), counting the edge at which the first synchronizer
stage takes the request as edge 1.

MBIST is controlled through the TAP with a four-phase handshake. The request
crosses to ``clk``, and the core acts on it once armed (section Request
arm). The core then raises the flush hold, waits until the engine and the
buffer have stopped reading, takes the functional memory enables low, raises
the BIST enable a cycle later and runs the groups. At the end it loads one
pass bit per macro, raises done a cycle later and keeps both stable until the
request falls. It then takes the memory enables low, drops the BIST enable
a cycle later, and restores the functional enables and releases the hold a
cycle after that. A request that falls during the run ends it the same way,
without done.

The exit is counted in ``clk`` edges from the edge at which the first
synchronizer stage takes the fallen request:

=====  ===========================================================================
Edge   Action
=====  ===========================================================================
1      first synchronizer stage takes the request low
2      second stage, the sequencer sees the request low
3      sequencer leaves RUN or FINISHED, the bus memory enable and done fall
4      collar register takes the BIST memory enable low, BIST enable request falls
5      BIST enable falls, both memory enables are low at edges 4 to 6
6      functional enables restored, hold falls
7      ``s_axis_tready`` rises
=====  ===========================================================================

The first edge comes at most one ``clk`` period after the request falls, so
the hold falls at most six cycles after the request falls at the TAP, and
``s_axis_tready`` rises at most seven cycles after it. When the request falls
within the first stage's setup and hold window and the stage resolves to the
old value, the count starts one edge later. That edge is itself less than the
window after the fall, so in the worst case the hold falls less than seven
cycles and ``s_axis_tready`` rises less than eight cycles after the request
falls. No macro is accessed functionally before ``s_axis_tready`` rises, and
done falls less than four cycles after the request falls.

========================================  ===========  ============  ============
Event after the request falls             Cycles       clk 8.695 ns  clk 8.0 ns
========================================  ===========  ============  ============
done falls                                under 4      34.8 ns       32.0 ns
hold falls                                at most 6    52.2 ns       48.0 ns
hold falls, late resolution               under 7      60.9 ns       56.0 ns
``s_axis_tready`` rises                   at most 7    60.9 ns       56.0 ns
``s_axis_tready`` rises, late resolution  under 8      69.6 ns       64.0 ns
========================================  ===========  ============  ============

The pass register holds one bit per macro and has no reset, so its value
after power-up is unknown until the first run clears it. Two conditions write
it and nothing else does. The registered ``bus_clear``, which is 1 for the
cycle after the edge from IDLE to ENTER, 0 in FINISHED and reset to 0, clears
it one edge into ENTER. At the edge that ends DRAIN (request seen, step 4) it
takes the inverse of the collars' ``bist_fail``. Done is a register with a core reset whose data is FINISHED and the
synchronized request, both registered. It rises at the edge after FINISHED is
entered and falls at the edge that leaves FINISHED, as in release 1.4:

=====  ===========================================================================
Edge   Action at the end of a run
=====  ===========================================================================
1      sequencer leaves DRAIN for FINISHED, the pass bits are loaded
2      done rises
=====  ===========================================================================

The TAP copies the pass bits on the rising edge of its synchronized done and
reports only that copy. A core reset clears done but neither the pass bits
nor the copy, and a request written as 1 clears the copy. A copy therefore
always holds the bits of the run whose done it took. Before it has been
cleared the copy is undefined (section TAP). Release 1.4 cleared the pass
bits at core reset, so a reset in the ``tck`` cycles between done and the
copy gave done with every macro failing.

The core reset reaches the controller's registers at different times while
the controller clock keeps running. Two rules keep a reset at the end of a run
from reaching the copy with wrong bits:

* Every input of the pass register's data logic is constant while the
  controller is in FINISHED and while a controller in FINISHED is being
  reset. The clear comes from the registered ``bus_clear``, never from a
  decode of IDLE with the synchronized request and the arm. During a reset
  from FINISHED such a decode can read IDLE with the request and the arm
  still high for part of a cycle. The load decodes DRAIN, which a reset from
  FINISHED (state 100 to 000) never passes through.
* Done rises one ``clk`` edge after the pass bits are loaded, from a decode of
  the registered state. A reset that meets the load edge therefore never
  meets an edge at which done can rise, and a short pulse of done that the
  TAP's synchronizer may catch always comes with settled pass bits.

The second rule also covers a collar whose ``bist_fail`` clears ahead of the
controller's registers just before the load edge. The pass bits can then take
a false pass, but done cannot rise at the next edge because every leaf of the
core reset has arrived by then. The reset's arrival spread over the controller
and the 14 collars must stay under one ``clk`` period less setup at both
corners. A run clears the bits before done can rise again.

While the hold is high the ingress accepts nothing, every unscored snapshot
is discarded, the engine pipeline is cleared and produces no result, and the
result FIFO sets its credits to four less its queued results and clears its
outstanding count. Queued results keep draining on ``m_axis``. The steering
table is marked not loaded. The outcome at the ports is given in the
interface specification, section MBIST and traffic.

Request arm
-----------

The core acts on an MBIST request only after it has seen the request low
since its own reset. A request that is high when the core reset is released
is ignored until the TAP writes it as 0 and then as 1. This holds whether the
request powered up as 1 in a TAP that was never reset or was left high from
before the core reset. Release 1.1 started a run on such a request.

Two flip-flops in ``mfr_mbist`` implement the rule. Both are reset by the core
reset, in ``test_mode`` too. ``sync_filled`` follows ``out_of_reset`` and so
rises at the second ``clk`` edge after the release. ``armed`` is set at an
edge at which ``sync_filled`` is high and the synchronized request is low, and
stays set until the next core reset. The IDLE state starts a run only when the
synchronized request and ``armed`` are both high. The request synchronizer
resets to 0, and during the first two edges after the release its output is
that reset value and says nothing about the request. The arm therefore waits
for the third edge, when the synchronizer holds a request sampled after the
reset:

=====  =====================================================================
Edge   Action after the core reset is released
=====  =====================================================================
1      first synchronizer stage samples the request, ``out_of_reset`` rises
2      second stage takes that sample, ``sync_filled`` rises
3      ``armed`` is set if the sample of edge 1 was low
=====  =====================================================================

A later low sets ``armed`` two edges after the first stage takes it. A 0
written between two 1s must last at least four ``clk`` cycles. The
handshake, the exit count and the bounds of section MBIST are unchanged.

One arm flip-flop behind a request synchronizer that resets to 1 would
implement the same rule. It was not used because a synchronizer reset to 1
holds the inverted value in its reset flip-flops and changes every cone that
reads the request, whereas the two flip-flops leave the synchronizer and its
cones as they were. Release 1.2 was made as an ECO on release 1.1's routed
layout, where every changed cone was a change to that layout.

A core reset during a run, with the request still high, ends the run as any
core reset does. The hold falls and the macros return to functional mode as
at reset (section Resets). ``armed`` is cleared, and while the request stays
high the core never sees it low, so the run is not started again and
``s_axis_tready`` rises as after any core reset. A new run needs the TAP to
write the request as 0 and then as 1. In release 1.1 the run started again
after the release.

TAP
---

Every TAP register is reset by ``trst_n``. A board can leave ``trst_n``
undriven, with the IEEE 1149.1 pull-up holding it high, and ``tck`` need not
run. The TAP then powers up in an undefined state, and the MBIST request can
be 1, which the request arm ignores.

The TAP can also power up in Shift-DR, Exit1-DR, Pause-DR, Exit2-DR or
Update-DR with ``MBIST_CTRL`` selected and a 1 in bit 0 of the shift
register, and a reset through TMS from there passes Update-DR before it
reaches Test-Logic-Reset. The request is therefore loaded only at the
Update-DR of a scan whose Capture-DR came after the core reset. A flag in
``mfr_tap`` is set in Capture-DR and cleared by ``rst_n`` through a two-flop
reset synchronizer of its own, clocked by ``tck``, so it is 0 while ``rst_n``
is low and for two rising ``tck`` edges after its release, and the Update-DR
of a reset through TMS finds it 0. Every scan that a host makes passes
Capture-DR before its Update-DR. A scan that a core reset cuts before the
falling edge of ``tck`` in its Update-DR, or whose Capture-DR comes within
those two edges, leaves the request as it was. A 1 loaded at that falling
edge sets a flag beside the request, which clears the done and pass copies
at the next rising edge whatever ``rst_n`` does in between. The
flag is first read two rising edges after it is set, in Update-DR, so a
release of ``rst_n`` close to a ``tck`` edge has settled before it counts.

Test-Logic-Reset reached through TMS
selects BYPASS and clears the request, but it does not clear the done and
pass copies. Only ``trst_n`` and a request written as 1 clear them. Until one
of these, the copies are undefined, and a status read can show done with
passing macros although no run was made. The status is valid only after the
done of a run requested after the copies were cleared.

The done synchronizer and its edge detector also power up undefined and can
set the copies at the first two rising edges of ``tck``. With the core's done
low they have settled by the third edge, well within the five cycles of a
Test-Logic-Reset, so a request written as 1 after that reset leaves the
copies clear until its own run's done. The procedure without ``trst_n`` is
given in the integration notes, section MBIST, and the TAP registers in the
interface specification, section TAP.

Floorplan
=========

The outline was first sized from a cell-area estimate and was frozen with
the RTL at the measured standard-cell area of the synthesized netlist with
scan flops.

Outline
-------

Utilization is the standard-cell area plus the macro area, over the core area
less the keep-out, measured at the floorplan with the scan netlist. It starts
at 52%. The outline is 1.4 times as wide as it is tall.

=============================================  ==============  ==============
Item                                           Estimate        Frozen
=============================================  ==============  ==============
standard cells with scan flops                 0.470 mm2       0.444 mm2
14 macros of 416.64 x 191.34 um                1.116 mm2       1.116 mm2
monitor keep-out, 140 x 110 um                 0.0154 mm2      0.0154 mm2
core                                           3.065 mm2       3.016 mm2
core width by height                           2,072 x 1,480   2,061.6 x 1,462.9 um
die (core and a 20 to 23 um margin)            none            2,101.9 x 1,508.2 um
=============================================  ==============  ==============

The frozen core gives 51.99% by the definition above. The rows are 3.78 um
tall, and the core holds 387 of them. The core starts at (20.16, 22.68) um,
the first site and row boundary 20 um or more inside the die, so the die is
3,170,157 um2. The flow takes the die and core from its settings at these
figures and no longer sizes them from the netlist, so a later netlist
changes only the utilization that the floorplan stage and the floorplan check
report.

Tiles and rows
--------------

The macros form seven tiles of two macros that face each other across a
100 um channel. The upper macro is placed in R0 with its pins down and the
lower one in MX with its pins up. No macro is rotated, so its Metal4 supply
pins stay upright under the Metal5 straps. The channel holds the two banks'
capture registers, serializers, address and write muxes and MBIST collars. A
tile is 416.64 um wide and 2 x 191.34 + 100 = 482.7 um tall.

==========  ===========================  ==============================================
Tile        Place                        Contents
==========  ===========================  ==============================================
T0          north row, west end          snapshot banks 0 and 1
T1, T2, T3  north row                    steering banks 0 and 1, 2 and 3, 4 and 5
T4          south row, west end          steering banks 6 and 7
(none)      south row, second slot       south pin window, clock entry, TAP, MBIST
T5, T6      south row, east              steering banks 8 and 9, 10 and 11
==========  ===========================  ==============================================

At L = 6 each steering tile serves exactly one lane. Four slots of 416.64 um
with about 90 um between them take 1,937 um of the 2,072 um width. The two
rows take 965 um of the height, which leaves a band of 440 um between them
and about 37 um at the north and south edges.

The band carries the data flow from west to east: the stream pins and the
ingress at mid-height of the west edge, the snapshot reads from T0, the lane
cluster, the magnitude unit and argmax, and the result FIFO at the east pins.
The pins number 43 on the west edge, 75 on the east edge and 25 on the south
edge.

Monitor keep-out
----------------

The chip's process and temperature monitor, a 120 x 90 um analog macro, sits
in a keep-out of 140 x 110 um (the monitor and a 10 um halo). Its centre is
at 40% of the core width and 55% of its height, about (829, 814) um from the
core's lower-left corner. It spans about 759 to 899 um in x and 759 to
869 um in y, inside the band, 91 um below the north row. The keep-out is a
placement blockage and a routing blockage on Metal1 to TopMetal1. The
lanes are held around it by a placement region.

The chip's thermal and voltage control reads this monitor, so it must see the
hottest logic of the block. A single sensor reads the temperature of its own
surroundings, and spatial gradients make it err for logic farther away
(Olivieri et al., sections II and V-A). The rule is that the mean standard-cell power density within
100 um of the keep-out's edge, in the workload's peak window, must be at
least the mean standard-cell power density of the core. The ring is the
340 x 310 um rectangle around the keep-out less the keep-out itself
(0.090 mm2). The core mean is taken over the core area less the macros and
the keep-out.

Power
=====

Signals route on Metal1 to Metal5. The grid has Metal1 rails, vertical
TopMetal1 straps, horizontal TopMetal2 straps, and Metal5 straps over the
macros that reach their upright Metal4 supply pins (VDD, VDDARRAY and VSS,
with VDDARRAY on VDD). Each rail enters at five TopMetal2 pins, three on the
north edge and two on the south edge. TopMetal1 and Metal5 stop at the
keep-out, and TopMetal2 may cross it. The straps beside the keep-out and the
vias under them are sized first, because current crowds there next to the
lanes. The straps over the macros are sized for MBIST, in which a macro is
accessed every cycle.

The grid is sized from the workload's power at the typical corner, in the
peak window that the workload run reports, with ``clk`` at 8.0 ns (section
Speed grades).

===============================  ==========================  ===========================
Limit                            At 1.25 times peak power    At workload power
===============================  ==========================  ===========================
static IR drop, each rail        2%                          1.6%
current in every strap, rail     60% of the LEF DC limit     0.48 of the LEF DC limit
and via
===============================  ==========================  ===========================

Both drop and current scale with power, so the limits are checked at the
workload's power with the right-hand column. The 60% is the derate of the
technology LEF's DC limits for a 150 C junction over a 15-year mission. The
block is one level, so the whole drop budget applies from its own taps. The
electromigration check also runs on an MBIST activity window.

Clock tree
==========

The clock enters at the south pin window. Insertion delay must stay under
3.0 ns and skew under 0.6 ns over every sink, macro clock pins included, in
both speed grades. The clock must reach every register on a port path within
2% of the period of its mean arrival there, which is 0.174 ns at 8.695 ns and
0.160 ns at 8.0 ns. The root and the top two levels of the tree route at
double width and double spacing. The tree is built with a skew bound of
0.4 ns, because unbounded it traded up to 0.8 ns of skew for timing. Each
macro's capture registers sit at its pins. The macro's clock pins hang on
an ungated net of the register tree whose arrival at the macro comes nearest
to the mean of its capture registers less a lead (0.2 ns for the snapshot
banks, 0.1 ns for the rest), because the nearest leaf can sit on a late
branch and take the read path's margin. The nets within 150 um are tried
first, then 300 and 600 um, and the few nearest in time are measured with
their wire and with the delay that they add at every register below the
net. A macro hung beyond 150 um gets a buffer of its own beside the net's
driver, so that its long wire does not slow the net's other branches.
Buffers in series delay a macro that would come too early.

Spare cells
===========

Spare cells allow a late logic change to be made in the metal and via masks
alone. They are placed in clusters on a grid over the standard-cell rows, so
that every standard cell is within 200 um of a cluster and within 300 um of a
spare flip-flop, in a straight line.

================  ====================  ==========================================
Cell              Count in a cluster    Use
================  ====================  ==========================================
``nand2_1``       2                     gates of a small control fix
``nor2_1``        2
``inv_1``         2                     inversions, and hold delay
``mux2_1``        1                     a select
``a21oi_1``       1                     AND-OR-invert
``o21ai_1``       1                     OR-AND-invert
``xor2_1``        1                     a compare or a parity bit
``sdfrbpq_1``     0 or 1                a register, the design's own scan
                                        flip-flop with asynchronous reset
``tielo``         3 or 4                tie-off, eight inputs each
================  ====================  ==========================================

A cluster of ten gates and three tie cells takes 112.5 um2, and a flip-flop
with its tie cell another 70.8 um2. Every second cluster, in a checkerboard,
holds a flip-flop, as does every cluster that the 300 um reach needs and
every cluster over a control unit (MBIST controller, TAP,
sequencer, ingress, argmax and result FIFO). A cluster is over a control
unit when it is the nearest cluster to the centre of the unit's registers or
to a quarter of them.

The grid is computed from the floorplan's rows before placement. Its points
start at the centres of a 9 by 5 grid over the core (a pitch of 229.1 by
292.6 um), and those that fall on a macro, its halo or the keep-out move to
the nearest row. The farthest row point is 186 um from a cluster and 275 um
from a flip-flop. Clusters whose point lies in the lane region's box belong
to the region.

===================================  ============
Figure                               Value
===================================  ============
clusters                             45
clusters in the lane region          7
spare flip-flops                     32
gates and flip-flops                 482
tie cells                            167
area, all spare and tie cells        7,327 um2
area limit                           7,400 um2
===================================  ============

No spare input floats. Every input of a gate is tied low by a tie cell of
its own cluster, which fixes every output. The flip-flop's clock, data, scan
data, scan enable and reset are tied low, so it is held in reset, is no clock
sink and draws leakage only. Spares are on no scan chain. The gates and tie
cells carry ``dont_touch``, so that no repair removes or resizes them. The
flip-flops do not, because the clock tree builder stops on one. Every spare
and tie cell is fixed after its one legalization. Names begin with
``spare_x<column>_y<row>``, the cluster's place in the grid, followed by the
cell's role (``nand2_0``, ``inv_1``, ``flop``, ``tie_0``), and the tie nets
end in ``low_0`` and up.

Timing budgets
==============

SRAM read path
--------------

The macro's clock-to-DOUT delay is 6.46 to 6.49 ns at the slow corner with a
real clock slew, and 6.79 ns with the 5% derate. The capture flip-flop needs
up to about 0.3 ns of setup. What is left of the period goes to the wire to
that flip-flop and to the skew between the macro's clock and the
flip-flop's:

====================================  ============  ============
Item                                  clk 8.695 ns  clk 8.0 ns
====================================  ============  ============
period less setup uncertainty         8.435 ns      7.74 ns
clock to DOUT, derated                6.79 ns       6.79 ns
setup at the capture flip-flop        0.3 ns        0.3 ns
left for wire and skew                1.35 ns       0.65 ns
====================================  ============  ============

The capture flip-flop must therefore sit at the macro's pins, and the
macro must not be clocked later than it.

Ports
-----

===============================  =================================  ============  ============  =========================
Ports                            Outside the block                  Inside,       Inside,       Inside path
                                                                    8.695 ns      8.0 ns
===============================  =================================  ============  ============  =========================
``s_axis_tdata``, ``_tuser``,    valid 3.5 ns after the clock       4.935 ns      4.24 ns       to the input register
``_tlast``, ``_tvalid``
``s_axis_tready``                3.5 ns to the neighbour's capture  4.935 ns      4.24 ns       from the clock
``m_axis_tdata``, ``_tuser``,    4.3 ns to the DMA's capture        4.135 ns      3.44 ns       from the clock
``_tlast``, ``_tvalid``
``m_axis_tready``                valid 4.3 ns after the clock       4.135 ns      3.44 ns       to the output register
                                                                                                load and the FIFO read
``tms``, ``tdi``, ``tdo``        20 ns (40% of ``tck``)             29.74 ns      29.74 ns
``scan_in``, ``scan_out``,       16 ns (40% of the shift clock)     23.74 ns      23.74 ns
``scan_en``
every other port, every mode     40% of its clock period            the rest      the rest
===============================  =================================  ============  ============  =========================

The inside figures are the period less 0.26 ns of setup uncertainty and the
outside budget. Every input is driven by ``sg13g2_buf_2`` and every output
drives 20 fF.

``m_axis_tready`` is the one input used without a pin register, because an
AXI4-Stream output stage has no other way to learn of a transfer in the cycle
in which it happens. It drives the output register's load enable and the FIFO
read through a buffer tree within its inside figure, the smallest of any
port. ``rst_n`` is an asynchronous input whose release is synchronized. The
recovery and removal of ``trst_n`` at the TAP are not timed, because TMS is
held at 1 across its release and every TAP register then keeps its reset
value.

Speed grades
============

The block has two speed grades, 115 MHz (``clk`` at 8.695 ns) and 125 MHz
(8.0 ns), built as one layout. The layout is closed with ``clk`` at 8.0 ns
and is signed off twice, once against the limits of each grade. A part that
meets 125 MHz therefore also runs at 115 MHz. Both grades
keep the outline, macro placement, power grid and signal pins of release
1.0, and the function, schedule and cycle counts of this specification are
the same in both.

The stream and result budgets are set by the neighbours in ns and stay the
same in both grades, so they take a larger share of the shorter period:

===============================  ==============  ==============  ==============
Ports                            Outside         Share of        Share of
                                                 8.695 ns        8.0 ns
===============================  ==============  ==============  ==============
``s_axis_*``                     3.5 ns          40.3%           43.8%
``m_axis_*``                     4.3 ns          49.5%           53.8%
===============================  ==============  ==============  ==============

The TAP and scan pins keep 40% of their own clocks, and scan shift stays at
25 MHz. The uncertainties, corners and derate of section Clocks apply to
both grades. At 8.0 ns the two tightest paths are the unregistered
``m_axis_tready`` and the SRAM read, both derived in section Timing budgets.

Dynamic power rises with the clock, by 8.695 / 8.0 = 1.087 from 115 to
125 MHz. The drop and electromigration limits of section Power are the same
in both grades and are judged at the power with ``clk`` at 8.0 ns, which
covers 115 MHz. The clock tree limits of section Clock tree also hold in
both grades.

Compact derivative
==================

Release 1.6 adds a second layout of the block for a chip whose floorplan
gives it a smaller slot: the same function, pins, macros and tiles in an
outline of at most 2,700,000 um2, 15% less than release 1.4's
3,170,157 um2, still 1.4 times as wide as it is tall. It is a new base-mask
design, so it carries release 1.5's function (section MBIST: the pass
register without core reset). Every other rule of this specification holds
for it, at both speed grades, and it is closed at 8.0 ns as release 1.4 is.
The figures of this section are estimates made before its first placement,
set against the frozen figures of its settings and floorplan.

The derivative is built from the RTL of the repository, which holds release
1.5's pass register and, since release 1.6.1, the TAP's capture flag
(section TAP). Release 1.4's layout and release 1.5's ECO of it are built at
the commit that the release notes name (section Rebuilding a release). The
layouts share every flow script. Each has its own settings (outline, tile
gap, keep-out frame, pin file, densities, strap sizes, hold margins), build
folder and sign-off configurations.

Outline
-------

At aspect 1.4 a die of at most 2,700,000 um2 is at most 1,388.7 um tall.
With release 1.4's margins (20.16 um at the sides, 22.68 um at the top and
bottom) that leaves 1,343.3 um, or 355 rows of 3.78 um. The width is 1.4
times the die's height, with the core snapped to the 0.48 um site.

=============================================  ==============  ==============
Item                                           Estimate        Frozen
=============================================  ==============  ==============
rows of 3.78 um                                355             355
core width by height                           1,901.8 x       1,901.76 x
                                               1,341.9 um      1,341.90 um
die                                            1,942.2 x       1,942.08 x
                                               1,387.3 um      1,387.26 um
die area                                       at most         2,694,170 um2
                                               2,700,000 um2
aspect                                         1.4             1.39994 (0.02
                                                               rows from 1.4)
core less the keep-out                         2.537 mm2       2,536,572 um2
standard cells with scan flops, floorplan      0.432 mm2       0.432 mm2
14 macros                                      1.116 mm2       1.116 mm2
utilization (section Outline's definition)     61.0%           61.02%
=============================================  ==============  ==============

By the definition of section Outline (cells with scan flops at the
floorplan, macros, over the core less the keep-out) the derivative starts at
61.0%. Counted with the cells of the finished layout (about 0.50 mm2, with
the spares, the tree and the repairs) the same outline is at about 63.5%.
The 52% sized release 1.4's outline. The derivative's outline is set by the
chip's slot instead, so the floorplan check reads each layout's figures from
its settings: release 1.4 keeps 52 +- 2% and an aspect of 1.4 +- 0.05, and
the derivative is held to a die of at most 2,700,000 um2, an aspect of 1.4
within one row of height, and 61.0 +- 1% by the definition above. Each
layout fails the check under the other's settings.

Tiles, band and keep-out
------------------------

The tiles keep their size (416.64 x 482.68 um, a 100 um channel) and their
10 um halo. Four slots take 1,666.56 um of the 1,901.76 um core width, which
leaves 235.2 um for three gaps and two ends. The gap is 71.0 um and each end
11.1 um, so a tile's halo ends 1.1 um inside the core. The slots start at
31.20, 518.88, 1,006.56 and 1,494.24 um on the die. The two rows and their
halos take 2 x (482.68 + 20) = 1,005.36 um of the height and leave a band
of 336.5 um (526.42 to 863.18 um on the die, with the macros on the row
grid), against 457.7 um.

The keep-out is centred at 40% of the width and 55% of the height of the
core, (760.70, 738.05) um from its lower-left corner. On the die it spans
710.865 to 850.865 um in x and 705.725 to 815.725 um in y, its corners on the
5 nm manufacturing grid so that the rails cut at its edges stay on it. It
leaves 47.5 um to the north row's halo and 179.3 um to the south row's.

A narrower outline does not fit: four tiles at aspect 1.4 need a core about
1,850 um wide for gaps of about 50 um, which already gives 2.44 mm2.

Band and lane region
--------------------

The tile channels, the gaps and the empty south slot keep their logic, so
the saving falls on the band, whose free area (less the keep-out) falls from
928,236 to about 624,600 um2, by a factor of 0.673. The densities of release
1.4's placed layout (scripts/band_density.py, run c1) scale by 1/0.673 =
1.486 if the band's content stays in it:

=================================  ===========  ===========  ==================
Area of release 1.4's placement    Cells        Density      Scaled to the
                                                             derivative's band
=================================  ===========  ===========  ==================
band                               333,997 um2  36.0%        53.5%
lane region                        222,975 um2  56.0%        83.2%
band outside the lane region       111,021 um2  20.9%        31.1%
core (less macros, halos and       472,530 um2  27.6%
keep-out)
=================================  ===========  ===========  ==================

A lane region shrunk with the band would reach 83%, which no legalizer
closes and no router passes, so the region keeps its density of 0.55, and
with it its area: the lane cells' 219,400 um2 at 0.55 and the keep-out,
about 414,200 um2. Only 47.5 um remain north of the keep-out, so the region
spans the whole band from the south row's halo to the north row's and grows
sideways to 1,231 um (165.3 to 1,396.5 um on the die), taking the 179 um
south of the keep-out. The rest of the band then holds about 95,000 um2 of
cells in 227,400 um2, about 42%, below the band mean of 53.5%. The placer's
density target of 0.6 is kept: it is above the lane region's 0.56 and the
band's mean, and release 1.4 placed at the same margin over its lane region.
The empty south slot was not needed for the lane region.

The gaps between tiles are the only way out of the end tiles' channels,
whose outer ends now face the core edge 1.1 um beyond their halo, and they
are 51 um wide between halos against 70 um. The first placement (run c1)
put 26% of cell area into the gap between T5 and T6 (release 1.4: 3.6%),
and global routing overflowed there and in the north gaps (2,580 tracks over
the adjusted capacity, against 317 in release 1.4). The gaps therefore carry
partial placement blockages of 10% from the row's inner edge to the core
edge, which the legalizer keeps free of cells, and global routing leaves
Metal2 half of its tracks for pin access (0.5) in place of 0.65: each gap
carries about 200 vertical routes beside the north row's lower macros, and
at 0.65 its Metal2 and Metal4 gave 178 tracks. With both, global routing is
over the adjusted capacity by 211 tracks, all with free tracks beneath
(run c12; release 1.4: 317). The row segments of two sites between the end
tiles' halos and the core edge are removed, since they hold no cluster of
spares, and the rows beside the keep-out stop 0.24 um short of it, since the
kit's cells draw that far beyond their sides.

Pins
----

Pin names, sides, layers, sizes and order are release 1.4's, and each pin
moves with its edge (scripts/pin_shift.py, which writes the derivative's pin
file from release 1.4's). West and east pins move by half the change of the
die's height, -60.48 um on the 0.42 um track, so that the stream stays at
mid-height of the west edge; east pins also move with the east edge, by
-159.84 um. South pins move with the left edge of the empty south slot, by
-70.56 um on the 0.48 um track, so that clock, TAP and scan stay in the
south window.

Power
-----

The grid keeps its layers, its rules and its five TopMetal2 taps a rail,
three on the north edge and two on the south, at 20, 50 and 80% and at 30
and 70% of the die's width (each VSS tap 5% further east). The straps are
sized from the workload's power at 125 MHz, about 42 mW, or 35 mA a rail at
1.2 V and 44 mA at 1.25 times, 8.8 mA through each tap. The straps beside
the keep-out come first: a TopMetal1 pair stands 3 um outside each side of
the keep-out, and the pitch of 81 um (two pitches span the keep-out, the two
3 um gaps and one pair) gives 51 TopMetal1 straps over the die, against 53,
each 6 um strap carrying at most 54 mA within 60% of the LEF limit, six
times a tap's current. TopMetal2 keeps 4 um straps at 75.6 um (36 over the
die, against 38), and Metal5 3 um straps at 40 um over each macro, whose
MBIST current does not change. With fewer straps over the same current each
carries a few percent more, well inside its limit, so the widths and pitches
stay. The limits of section Power are judged on the derivative's sign-off at
1.6% drop and 0.48 of the LEF limit at the workload's power, per segment, in
the workload and MBIST windows.

Clock tree and hold repair
--------------------------

The tree keeps the rules of section Clock tree. It is built and balanced at
the slow corner, and hold is judged at the fast corner, where every delay is
shorter by about the ratio of the corners' mean insertion delays (0.389).
The closing ECO's hold margin is measured on the extracted layout
(scripts/hold_margin.py, ``make hold-margin``) in two parts. The first is the
swing of the tree between its corners: over the 3,447 register pairs within
0.25 ns of hold at the fast corner, the launch-to-capture skew at the fast
corner less the slow corner's skew scaled by 0.389 lies between -0.034 and
+0.034 ns. The second is the loss of hold slack from the nominal extraction
that the ECO repairs on to the fast corner's parasitics that sign-off reads,
at most +0.019 ns at those register inputs. The margin is their sum rounded
up, 0.06 ns, against release 1.4's 0.11 ns, and the own checks fail when the
layout's setting is below the measured figure. The tree's skew is 0.393 ns
at the slow corner and 0.181 ns at the fast one (run c12), and the raw
change of a pair's skew between the corners (up to +0.138 ns here, +0.161 ns
on the tree of run c8) is mostly the corners' common speed-up, which the
repair sees at the fast corner; taken as the margin it asked for 1,977 hold
buffers in the closing ECO and broke the cell-area goal (run c9).

Hold repair may use the kit's buffers ``buf_1``, ``buf_2`` and ``buf_4`` and
its delay cells ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1``,
which the repair chooses among, and no other cell. Its budget is the
cell-area goal less the rest of the layout. Release 1.3 had 494,767 um2 of
cells without spares; the derivative's spares take 4,777 um2 with their
ties, so it starts near 499,500 um2 and about 5,100 um2 remain for the
repairs that the new placement brings beyond release 1.3's, or about 700
``buf_1``. Counted on the derivative's layout (run c12), every cell but the
hold buffers takes 490,401 um2, so the hold buffers of all stages may take
at most 14,200 um2 (release 1.4: 11,550 um2 in 1,128 hold buffers, 514 of
them in the closing ECO).

Spare cells
-----------

The spare grid is computed again from the derivative's floorplan with
release 1.4's mix and rules:

===================================  ============  ==============
Figure                               Estimate      Frozen
===================================  ============  ==============
grid                                 none          7 x 4, 271.7 x
                                                   335.5 um
clusters                             none          28
clusters in the lane region          none          5
spare flip-flops                     about 25      23
farthest row point from a cluster    under 200 um  187.9 um
farthest row point from a flop       under 300 um  290.0 um
area, all spare and tie cells        about 5,500   4,777 um2
                                     um2
area limit                           7,400 um2     7,400 um2
===================================  ============  ==============

The grid's points keep out of the gaps' blockages, whose rows the legalizer
leaves empty, and the rows there are not counted. On the finished layout the
farthest standard cell is 180.1 um from a spare gate and 293.3 um from a
spare flip-flop, which the own checks hold to 200 and 300 um
(``scripts/spare_list.py --reach``). A first plan that counted the gaps' rows
left a cluster 70 um from its point and a cell 212.5 um from a spare gate
(run c5).

Sign-off
--------

The derivative is signed off twice, at 115 and 125 MHz, by the
configurations ``passaic_mfr_compact`` and ``passaic_mfr_compact_125``,
which include the limits of their grade with a goal of a die of at most
2,700,000 um2 in place of release 1.4's outline window. Every other goal of
the grades holds: snapshot interval, idle latency, 61,000 snapshots per
second at 125 MHz, power at most 43.2 and 47.0 mW, and cell area at most
504,672 um2. The project's own checks judge it as they judge release 1.4
and its ECO: floorplan and scan, clock insertion and skew, drop and
electromigration per segment in the workload and MBIST windows, the monitor
ring's density, the spare grid and list, port skew, the core reset's
arrival spread over the MBIST controller and the 14 collars at both corners,
and the hold margin. On its final netlist the locked testbench (through
sign-off's bench check), the status reset test, the scan shift simulation
through every chain, the four-state check and the gate-level MBIST and TAP
simulations must pass, and the equivalence checker proves its placed
netlist equal to its RTL. The timed sweep of the core reset across the end
of an MBIST run (section MBIST) runs on its
netlist at 8.0 ns with slow and fast SDF, over one ``clk`` period around
each edge, outside the sign-off run.

Deep-bank derivative
====================

Release 1.7 is a derivative of the block, ``passaic_mfr_deep``, that stores
the steering table in six single-port macros of 1,024 words by 32 bits
(``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 416.64 x 336.46 um) in place of
twelve of 512 words. It keeps release 1.5's function (section MBIST: the
pass register without core reset), its pins and its stream interface. Its
own requirements differ from those of the released block in these points:

=========================  ============================  ============================
Requirement                Released block                Deep-bank derivative
=========================  ============================  ============================
steering store             12 macros of 512 x 32,        6 macros of 1,024 x 32,
                           32 hypotheses each            64 hypotheses each
macros, every one under    14                            8
MBIST
legal lane counts          4, 6 and 8, built at 6        4 and 6, built at 6
speed grades               115 and 125 MHz               115 MHz only
outline                    sized for 52% utilization     the chip's slot, at most
                           at the start                  2,400,000 um2
=========================  ============================  ============================

Every other requirement of this specification holds for it unchanged. The
derivative is built from the RTL of the repository with six files of its
own in place of the package, the SRAM wrapper, the steering bank, the
sequencer, the engine and the MBIST controller. The derivative is signed off
at 115 MHz only, by the configuration ``passaic_mfr_deep``.

Steering banks
--------------

Steering bank b (0 to 5) holds h = 64b to 64b + 63 at word
(h mod 64) x 16 + k, in the word format of section Organization. The stream
address of a steering word stays 16h + k, which is now bank x 1,024 + word,
and the table still spans 6,144 words (interface specification, section
Steering packet). Lane l in round r reads bank (lH + r) div 64.

At L = 6 the block scores 56,157 snapshots per second at 8.695 ns, as the
released block does, against a goal of at least 56,000.

Bank-to-lane schedule
---------------------

The table was produced by the reference model's bank table for the deep
organization (options ``--bank-table --organization deep``), which also checks
three snapshots back to back with the lane stagger and finds no bank with two
readers in one cycle at L = 4 or L = 6:

======  ======  ======  ========  ==========
L       Bank    Lane    Rounds    Hypotheses
======  ======  ======  ========  ==========
4       0       0       0 to 63   0 to 63
4       1       0       64 to 95  64 to 95
4       1       1       0 to 31   96 to 127
4       2       1       32 to 95  128 to 191
4       3       2       0 to 63   192 to 255
4       4       2       64 to 95  256 to 287
4       4       3       0 to 31   288 to 319
4       5       3       32 to 95  320 to 383
6       0       0       0 to 63   0 to 63
6       1       1       0 to 63   64 to 127
6       2       2       0 to 63   128 to 191
6       3       3       0 to 63   192 to 255
6       4       4       0 to 63   256 to 319
6       5       5       0 to 63   320 to 383
======  ======  ======  ========  ==========

At L = 6 lane l reads only bank l, in all 64 rounds. At L = 4 banks 1 and 4
each serve two lanes in different rounds. Bank 1 serves lane 0 in rounds 64
to 95 and lane 1 in rounds 0 to 31 of the next snapshot, and the two reads
are at least three cycles apart, as for the shared banks of the released
block.

In one round, lanes l < l' read hypotheses (l' - l) x H apart, so they can
read the same bank only if (l' - l) x H is less than 64. The legal lane
counts are therefore those with H = 384 / L of at least 64, which are 4 and 6.
At L = 8 (H = 48) lanes 0 and 1 both read bank 0 in rounds 0 to 15
(h = 0 to 15 and 48 to 63), and the model reports two readers on bank 0 from
cycle 1 on. The package therefore rejects L = 8 with 1,024-word banks at
elaboration.

MBIST groups
------------

March C- runs as in section MBIST, in four groups. Each group holds macros of
one depth, so its address counter runs once to that depth, and at most one
macro of a tile. The MBIST bus address is 10 bits wide.

=======  ==========================  ==============  ======  ==================
Group    Macros (index)              Words           Cycles  Accesses per macro
=======  ==========================  ==============  ======  ==================
G0       snapshot 0 (0)              512             5,120   5,120
G1       snapshot 1 (1)              512             5,120   5,120
G2       steering 0, 2, 4 (2, 4, 6)  1,024           10,240  10,240
G3       steering 1, 3, 5 (3, 5, 7)  1,024           10,240  10,240
=======  ==========================  ==============  ======  ==================

A run takes 2 x 10 x 512 + 2 x 10 x 1,024 = 30,720 cycles, about 0.27 ms
with ``clk`` at 8.695 ns. The macro index is 0 and 1 for the snapshot banks
and 2 + b for steering bank b. The status register holds done and eight pass
bits, 9 bits against the released block's 15 (interface specification,
section TAP).

Steering read budget
--------------------

The 1024x32 macro's clock-to-DOUT delay is 7.31 to 7.37 ns at the slow
corner, about 0.87 ns more than the 512x32's, and about 7.74 ns with the 5%
derate. The snapshot banks keep the 512x32 and its budget of section Timing
budgets.

====================================  ============  ============  ============
Item                                  512x32,       1024x32,      1024x32,
                                      8.695 ns      8.695 ns      8.0 ns
====================================  ============  ============  ============
period less setup uncertainty         8.435 ns      8.435 ns      7.74 ns
clock to DOUT, derated                6.79 ns       7.74 ns       7.74 ns
setup at the capture flip-flop        0.3 ns        0.3 ns        0.3 ns
left for wire and skew                1.35 ns       about 0.4 ns  about -0.3 ns
====================================  ============  ============  ============

At 8.695 ns about 0.4 ns remain for the wire to the capture flip-flop and the
skew between the macro's clock and the flip-flop's. At 8.0 ns the read
cannot be captured in one cycle, so the derivative has no 125 MHz grade. At
the fast corner DOUT changes 2.66 ns after the clock, so the read data need
no hold repair.

Synthesis at 8.695 ns, with the kit's 1024x32 Liberty and its 5% late
derate, puts the read data of a 1024x32 macro at its capture flip-flop and at
its collar's read register 7.64 ns after an ideal clock edge, 0.58 ns before
the required time. That figure leaves out the wire from DOUT to the
flip-flop, the clock's real slew at the macro and the skew between the
macro's clock pin and the flip-flop's, which the layout must keep within it.
The same netlist at 8.0 ns misses by 0.12 ns before any wire or tree. The
collar's compare, from the read register to the fail flag, has more than 6 ns
to spare.

Cells and utilization
---------------------

Utilization follows the definition of section Floorplan: cells and macros
over the core less the keep-out, with the scan netlist at the floorplan. The
trial synthesis of the derivative's RTL at 8.695 ns (run r33) gives the
cells at the floorplan. The finished figure
adds release 1.6's growth from floorplan to sign-off (taps, spares, clock
tree, repair and hold buffers, 15.5%), and is an estimate.

==================================  ==============  =================
Figure                              Release 1.6     Deep-bank
                                    (run r31)       derivative
==================================  ==============  =================
standard cells, synthesis           23,700          22,421
registers                           3,807           3,269
cell area, synthesis                0.377 mm2       0.345 mm2
cell area at the floorplan (scan)   0.432 mm2       0.392 mm2
macros                              14, 1.116 mm2   8, 1.0005 mm2
core                                1,901.76 x      1,790.88 x
                                    1,341.90 um     1,262.52 um
utilization at the floorplan        61.02%          62.0%
cell area finished                  0.499 mm2       about 0.45 mm2
utilization finished                63.28%          about 65%
==================================  ==============  =================

The derivative's core is that of its planned outline of 334 rows (die
1,831.20 x 1,307.88 um, 2,394,990 um2, aspect 1.40), which its layout will
set, and the keep-out keeps its 140 x 110 um. The
finished cells cover about 40% of the core less the macros, their halos and
the keep-out (about 1.13 mm2), or 36% when counted, like release 1.6's 35%,
over the core less the macros and the keep-out alone (1.245 mm2).

References
==========

M. Olivieri, G. Scotti and A. Trifiletti, "A Novel Yield Optimization
Technique for Digital CMOS Circuits Design by Means of Process Parameters
Run-Time Estimation and Body Bias Active Control", IEEE Transactions on Very
Large Scale Integration (VLSI) Systems, vol. 13, no. 5, May 2005. Section II
(estimation circuits placed close to the critical part of the circuit) and
section V-A (temperature estimation error from spatial gradients).
