===================================
Passaic-MFR interface specification
===================================

Passaic-MFR takes snapshots, configuration writes and steering-table writes
on one AXI4-Stream input, as one ordered stream of typed packets. It returns
one 64-bit AXI4-Stream beat per snapshot. MBIST control and status and a few
engine status flags are reached through a JTAG TAP. The stream ports are
synchronous to ``clk``. The input sits on the west edge, the results on the
east edge, and clocks, resets, TAP and scan on the south edge.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 6 8 55

   * - Port
     - Side
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_tdata``
     - west
     - in
     - 32
     - clk
     - header or payload beat
   * - ``s_axis_tuser``
     - west
     - in
     - 8
     - clk
     - tag, sampled on the header beat of a snapshot packet
   * - ``s_axis_tlast``
     - west
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``s_axis_tvalid``
     - west
     - in
     - 1
     - clk
     - beat valid
   * - ``s_axis_tready``
     - west
     - out
     - 1
     - clk
     - driven from a flip-flop, low in reset, during MBIST and while a
       packet must wait
   * - ``m_axis_tdata``
     - east
     - out
     - 64
     - clk
     - result beat
   * - ``m_axis_tuser``
     - east
     - out
     - 8
     - clk
     - the snapshot's tag
   * - ``m_axis_tlast``
     - east
     - out
     - 1
     - clk
     - 1 on every beat
   * - ``m_axis_tvalid``
     - east
     - out
     - 1
     - clk
     - result valid
   * - ``m_axis_tready``
     - east
     - in
     - 1
     - clk
     - used without a pin register
   * - ``clk``
     - south
     - in
     - 1
     -
     - core clock, and the scan shift clock
   * - ``rst_n``
     - south
     - in
     - 1
     - async
     - core reset, active low
   * - ``tck``
     - south
     - in
     - 1
     -
     - TAP clock
   * - ``trst_n``
     - south
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``
     - south
     - in
     - 1
     - tck
     - TAP mode select
   * - ``tdi``
     - south
     - in
     - 1
     - tck
     - TAP data in
   * - ``tdo``
     - south
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge, 0 outside Shift-IR and
       Shift-DR
   * - ``scan_en``
     - south
     - in
     - 1
     - clk
     - scan shift enable, 0 except in scan shift
   * - ``test_mode``
     - south
     - in
     - 1
     - static
     - 1 during scan, 0 otherwise, changed only while ``rst_n`` is low
   * - ``scan_in``
     - south
     - in
     - 8
     - clk
     - scan chain inputs
   * - ``scan_out``
     - south
     - out
     - 8
     - clk
     - scan chain outputs

The stream ports follow the AXI4-Stream transfer rules and have no tkeep or
tstrb. Because ``s_axis_tready`` comes from a flip-flop behind a two-entry
input buffer, the first beats of a packet that must wait can be accepted
before ``s_axis_tready`` falls. They wait in the buffer.

Clocks
======

Every part is binned for one of two speed grades, 115 MHz or 125 MHz. Its
clocks may run at any period from the shortest of its grade upward:

===================================  ====================  ====================
Clock                                115 MHz grade         125 MHz grade
===================================  ====================  ====================
``clk``, functional and MBIST        8.695 ns or longer    8.0 ns or longer
``clk``, scan shift                  40 ns or longer       40 ns or longer
``tck``                              50 ns or longer       50 ns or longer
===================================  ====================  ====================

The function and every bound given in ``clk`` cycles are the same in both
grades. Figures in ns below are given at the shortest period of each grade.
The deep-bank derivative has the 115 MHz grade only.

Packets
=======

Header
------

Every packet starts with a header beat.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[31:28]    type: 1 snapshot, 2 configuration, 3 steering
[27:24]    signature, always 4'hA
[23:0]     start address for types 2 and 3, ignored for type 1
=========  ====================================================================

The parser checks the signature so that payload is never taken for a header,
for example after a core reset in the middle of a packet.

Snapshot packet
---------------

A snapshot packet has the header and then 32 channel beats, channel c in
beat c + 1, with tlast on channel 31 only. ``s_axis_tuser`` on the header
beat is the snapshot's tag and is returned with its result. ``s_axis_tuser``
on the other beats is ignored.

=========  ====================================================================
Bits       Field of a channel beat
=========  ====================================================================
[11:0]     I, 12-bit two's complement
[15:12]    ignored (a sign extension of I may be sent)
[27:16]    Q, 12-bit two's complement
[31:28]    ignored (a sign extension of Q may be sent)
=========  ====================================================================

Configuration packet
--------------------

The header carries the first register address. The data beats that follow,
up to and including the tlast beat, are written to consecutive addresses. A
header with tlast is legal and writes nothing.

========  ==================  =========  =======  ====================================================
Address   Name                Bits       Reset    Description
========  ==================  =========  =======  ====================================================
0         ``THRESHOLD_LOW``   [31:0]     0        threshold bits 31 to 0
1         ``THRESHOLD_HIGH``  [16:0]     0        threshold bits 48 to 32, bits [31:17] of the beat are
                                                  ignored
2         ``CONTROL``         [0]        none     writing 1 clears the sticky ingress error, other bits
                                                  are ignored, holds no state
========  ==================  =========  =======  ====================================================

The registers are written only. The sticky ingress error is read through the
TAP (ENGINE_STATUS). The threshold is 49 bits, {``THRESHOLD_HIGH``,
``THRESHOLD_LOW``}. A snapshot sent between two packets that write the two
halves is judged with only one half updated.

Steering packet
---------------

The header carries the first steering address, and the data beats that
follow are written to consecutive addresses. The address of the word that
holds channels 2k and 2k + 1 of hypothesis h is 16h + k, and the table spans
addresses 0 to 6,143. The same address is split into bank and word according
to the memory organization:

===========================  ==============  ====================  ====================
Organization                 Steering banks  Address               Bank, word
===========================  ==============  ====================  ====================
release (specification,      12 of 512       bank x 512 + word     h div 32,
section Memories)            words                                 (h mod 32) x 16 + k
deep-bank derivative         6 of 1,024      bank x 1,024 + word   h div 64,
(specification, section      words                                 (h mod 64) x 16 + k
Deep-bank derivative)
===========================  ==============  ====================  ====================

A steering stream therefore loads either organization unchanged.

=========  ====================================================================
Bits       Field of a steering word
=========  ====================================================================
[7:0]      I of channel 2k, 8-bit two's complement
[15:8]     Q of channel 2k
[23:16]    I of channel 2k + 1
[31:24]    Q of channel 2k + 1
=========  ====================================================================

A load can be split over any number of packets at any address. The table
counts as loaded once all 6,144 words have been written in ascending address
order since the last core reset or MBIST run. The block keeps the next
expected address, starting at 0. A write to exactly that address advances
it, and any other write leaves it unchanged. When it reaches 6,144 the table
is loaded, and later writes to any address keep it loaded.

Malformed packets
-----------------

Every error below discards what is wrong and sets the sticky ingress error
and the result's error flag (bit 61). Unless the faulty beat carries tlast,
the parser then skips to tlast. A header beat that itself carries tlast ends
the skip at once.

=================================================  ================================================
Condition                                          Discarded
=================================================  ================================================
header with a wrong signature or an unknown type   that beat and the rest of the packet
snapshot packet with tlast before channel 31       the snapshot
snapshot packet without tlast on channel 31        the snapshot and the rest of the packet
configuration data beat at address 3 or more       that beat and the rest of the packet
steering data beat at address 6,144 or more        that beat and the rest of the packet
=================================================  ================================================

Writes made by the same packet before the faulty beat stay in effect.

Result beat
===========

=========  ====================================================================
Bits       Field
=========  ====================================================================
[48:0]     P, the largest power
[54:49]    angle bin a of the reported hypothesis
[57:55]    velocity hypothesis v of the reported hypothesis
58         below threshold, P less than the threshold
59         tie, the largest power reached by two or more hypotheses
60         steering table not loaded when the snapshot started
61         ingress error in the stream since the previous committed snapshot
[63:62]    0
=========  ====================================================================

``m_axis_tuser`` carries the snapshot's tag and ``m_axis_tlast`` is 1 on
every beat. Results leave in snapshot order, one for every committed
snapshot that reset or MBIST does not discard.

Bit 61 is set in stream order. It belongs to the first snapshot committed
after an ingress error, so an error anywhere between two committed snapshots
(in a discarded snapshot, a configuration packet or a steering packet) is
reported with the later snapshot, however many snapshots are queued ahead of
it. Each slot of the snapshot buffer keeps the flag of its snapshot, and the
flag travels with the tag to the result. Several errors between two
snapshots set one flag. An error after the last committed snapshot stays
pending until the next commit, across MBIST too. A snapshot discarded by
MBIST is discarded with its flag, and a core reset clears the pending error.

For example, with the engine idle, snapshots 1 to 10 sent back to back, a
short snapshot packet 11 and a good snapshot packet 12, only the result of
packet 12 has bit 61 set.

TAP
===

The TAP follows the IEEE 1149.1 state machine on ``tck``. The instruction
register is 4 bits, reset to BYPASS, and Capture-IR loads 4'b0101. Data and
instructions are shifted least significant bit first. There is no IDCODE and
no boundary register.

=========================  =================  ===========  =============  ==============
Instruction                Code               Register     Bits, release  Bits, deep-bank
                                                                          derivative
=========================  =================  ===========  =============  ==============
``MBIST_CTRL``             4'h8               request      1              1
``MBIST_STATUS``           4'h9               status copy  15             9
``ENGINE_STATUS``          4'hA               status       4              4
``BYPASS``                 4'hF, every other  bypass       1              1
=========================  =================  ===========  =============  ==============

===================  =====  =========================================  ===============================================
Register             Bit    Capture-DR                                 Update-DR
===================  =====  =========================================  ===============================================
``MBIST_CTRL``       0      the current request                        sets the request to the shifted bit on the
                                                                       falling edge of ``tck`` if the scan's
                                                                       Capture-DR came after the core reset (see
                                                                       below), a 1 also clears the done and pass
                                                                       copies on the next rising edge
``MBIST_STATUS``     0      done copy                                  none
``MBIST_STATUS``     1 + m  pass copy of macro m                       none
``ENGINE_STATUS``    0      sticky ingress error                       none
``ENGINE_STATUS``    1      steering table loaded                      none
``ENGINE_STATUS``    2      results pending                            none
``ENGINE_STATUS``    3      MBIST hold                                 none
===================  =====  =========================================  ===============================================

The macro index m is 0 and 1 for snapshot banks 0 and 1 and 2 + b for
steering bank b. A pass bit of 1 means that the macro passed. Results pending
is 1 while the result of a committed snapshot has not been transferred on
``m_axis``: while it waits, is scored, or sits in the result FIFO or the
output register.
The ENGINE_STATUS bits reach ``tck`` through two-flop synchronizers and lag
the core by up to three ``tck`` cycles.

``MBIST_STATUS`` holds done and one pass bit for each macro, so it is one bit
longer than the number of macros. It is the only register whose length
depends on the memory organization:

=========  ===============================  ===============================
Bit        Release (14 macros)              Deep-bank derivative (8 macros)
=========  ===============================  ===============================
0          done copy                        done copy
1          pass, snapshot bank 0            pass, snapshot bank 0
2          pass, snapshot bank 1            pass, snapshot bank 1
3 + b      pass, steering bank b,           pass, steering bank b,
           b = 0 to 11 (bits 3 to 14)       b = 0 to 5 (bits 3 to 8)
=========  ===============================  ===============================

The data registers share one shift register of the length of
``MBIST_STATUS``. ``MBIST_CTRL`` and ``BYPASS`` shift through its lowest bit
and ``ENGINE_STATUS`` through its lowest four, so their lengths are the same
in both organizations.

The TAP copies the pass bits and sets the done copy on the rising edge of its
synchronized done. Only ``trst_n`` and a request written as 1 clear the
copies. A request written as 1 while it is already 1 clears the copies but
starts no new run. If that run is still going, the copies are set when it
finishes. If it has finished, they stay clear until the request has been
written as 0 and 1 again. A request written as 0 during a run ends the run
without done. Test-Logic-Reset reached through TMS selects BYPASS and clears
the request, and keeps the copies.

``trst_n`` need not be asserted at power-up. Until ``trst_n`` has been
asserted or the request has been written as 1, the done and pass copies are
undefined, and ``MBIST_STATUS`` can read done with passing macros although no
run was made. After Test-Logic-Reset through TMS and a request written as 1,
``MBIST_STATUS`` reads 0 in every bit until that run finishes, and then done
and the run's pass bits. Only a status read after that done is valid.

Without ``trst_n`` the TAP also powers up in any state, with any instruction
and any shift register, and a reset through TMS from Shift-DR, Exit1-DR,
Pause-DR, Exit2-DR or Update-DR passes Update-DR. The request is therefore
loaded only at the Update-DR of a scan whose Capture-DR came after the core
reset was released: ``rst_n`` clears a flag in the TAP through a two-flop
reset synchronizer clocked by ``tck``, and Capture-DR sets it. A reset
through TMS writes nothing and starts no run, from whatever state the TAP
powered up in. A scan made while ``rst_n`` is low, cut by a core reset
before the falling edge of ``tck`` in its Update-DR, or whose Capture-DR
comes within two rising ``tck`` edges of the release of ``rst_n`` leaves the
request as it was.

The core's own pass bits have no reset and are unknown after power-up until a
run clears them as it starts. No port shows them in that time. They reach
only the data input of the pass copy, which is loaded only on the rising edge
of the synchronized done, and after a core reset done rises only at the end
of a run, which has cleared them. Until ``trst_n`` or a request written as 1
the copies are undefined in any case, as given above.

As IEEE 1149.1 has it, the request register is loaded on the falling edge of
``tck`` in Update-DR, and Test-Logic-Reset clears it on the falling edge of
``tck`` too. Every other TAP register changes on the rising edge, and
``tdo`` on the falling edge.

Ordering and conflicts
======================

Writes behind snapshots
-----------------------

Configuration and steering writes take effect in stream order. The ingress
holds a configuration or steering header until the result of every snapshot
committed before it has entered the result FIFO. A snapshot sent before the
packet is therefore judged entirely with the old threshold and steering
table, and one sent after it entirely with the new. Results waiting in the
FIFO do not hold the packet. The not-loaded flag is sampled when a snapshot
starts and follows the same order.

Steering writes and bank reads
------------------------------

Because of that hold, no lane reads a steering bank while a steering packet
writes it. No snapshot can start during a steering packet either, because
the packet occupies the ingress. A bank's write and its reads never meet.

Snapshot headers and the bank swap
----------------------------------

A snapshot header waits while the previous snapshot is not yet committed,
while a bank swap is due, and while the fill bank has no free slot
(specification, section Snapshot buffer). A snapshot packet that has started
always completes into its bank, and the swap waits for it. None of these
waits loses or reorders a snapshot.

Result FIFO full
----------------

The result FIFO holds four results. The engine takes a credit when it starts
a snapshot and never starts one without a credit. While ``m_axis_tready``
stays low, the engine stops between snapshots once four results are queued,
the snapshot banks fill, and the ingress then holds the next snapshot header.
No snapshot or result is dropped. While ``m_axis_tready`` stays low, five
results can wait: four in the result FIFO and one in the output register. A
configuration or steering packet behind snapshots that wait for credits waits
until the downstream takes results.

Equal power
-----------

When two or more hypotheses reach the largest power, the lowest h is
reported and the tie flag is set. This holds whichever lanes, banks and
rounds the hypotheses fall in. A snapshot of all zeros therefore reports
h = 0 (v = 0, a = 0) with P = 0 and the tie flag set.

Error flags
-----------

A ``CONTROL`` clear and ingress errors take effect in stream order: the clear
removes the errors of earlier beats, and an error in a later beat sets the
sticky error again.

MBIST and traffic
-----------------

MBIST can be requested at any time once the core has seen the request low
after ``rst_n`` (section Resets). The hold rises at the third ``clk`` edge
after the first synchronizer stage takes the request, and ``s_axis_tready``
is low from the fourth. A request that the first synchronizer stage takes as
1 starts a run however soon it falls, and a 1 shorter than a ``clk`` period
may be missed. Traffic is then handled as follows:

* ``s_axis_tready`` is low while the MBIST hold is high and rises one
  ``clk`` cycle after the hold falls. It rises at most seven ``clk`` cycles
  (60.9 ns at 115 MHz, 56.0 ns at 125 MHz) after the request falls at the TAP
  when the first synchronizer stage takes the new request at the first
  ``clk`` edge, and less than eight (69.6 ns, 64.0 ns) in the worst case
  (specification, section MBIST).
* Every snapshot that is committed, being received or being scored when the
  hold rises is discarded without a result.
* Results already in the result FIFO are still delivered on ``m_axis``. The
  FIFO sets its credits to four less its queued results and clears its count
  of outstanding snapshots, so the engine resumes and held packets are
  released after MBIST, however many runs come in a row.
* A packet whose header was processed before the hold and whose tlast was
  not is discarded from that point up to its tlast, without an error. This
  includes beats that were waiting in the input buffer. Writes that the packet
  made before the hold stay in effect. A packet that was waiting at its header
  is processed normally after MBIST.
* The steering table is marked not loaded and must be loaded again in full.
  The threshold and the sticky error are kept.

Resets
======

A reset can come at any cycle, including in the middle of a packet, a result
transfer or a TAP access, and the two resets can overlap in any way. The
order in which they are released is free.

==========  =====================================================  =======================================
Reset       Minimum length                                         Reason
==========  =====================================================  =======================================
``rst_n``   three ``clk`` cycles with ``clk`` running (26.1 ns     BIST enable falls two edges after the
            at 115 MHz, 24.0 ns at 125 MHz)                        memory enables
``trst_n``  the longer of 100 ns and four ``clk`` cycles, with      core leaves MBIST and drops done first
            ``clk`` running, TMS at 1 across release (100 ns in
            both grades)
==========  =====================================================  =======================================

``rst_n`` alone has these effects at the ports:

* ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. A result on
  ``m_axis`` is withdrawn without a transfer, and every queued result is
  lost.
* Every snapshot is lost. The threshold returns to 0, the sticky error and
  the result error flag are cleared, and the steering table is marked not
  loaded. The SRAM contents are kept.
* ``s_axis_tready`` rises within four ``clk`` cycles after ``rst_n`` rises,
  whatever the MBIST request. The first beat accepted after the reset is
  parsed as a header.
* An MBIST run is abandoned and the core's done is cleared. The core's pass
  bits keep their values, so a finished run's bits are still there for the
  TAP's copy. The MBIST hold falls with the reset and the run is not started
  again, even with the request still high. The stream is handled as after
  any core reset.
* The TAP keeps its state. The request stays as it was, and the done and pass
  copies keep their values or, when the reset meets the done crossing, take
  done with the run's pass bits. A data scan that the reset cuts before the
  falling edge of ``tck`` in its Update-DR, or whose Capture-DR comes within
  two rising ``tck`` edges of its release, leaves the request as it was
  (section TAP). A 1 loaded at that falling edge clears the copies at the
  next rising edge, even with ``rst_n`` low by then. The table at the end of
  this section gives ``MBIST_STATUS`` for each point of a run.

After ``rst_n`` the core must see the MBIST request low before a 1 starts a
run. The core takes its first sample of the request at the third ``clk``
edge after ``rst_n`` rises, or at the fourth when the rise meets the setup
window of the reset synchronizer. A request that is high at that edge,
whether the TAP powered up with it or it was set before the reset, starts no
run until it has been written as 0 and then as 1 through ``MBIST_CTRL``. A
request that is low then, after ``trst_n`` or Test-Logic-Reset for example,
needs only the write of 1. Release 1.1 started a run on a request that was
high at the release (specification, section Request arm).

A tester that pulses ``rst_n`` during a run with the request held at 1 sees
``s_axis_tready`` rise within four ``clk`` cycles of the release with no MBIST
hold after it. ``ENGINE_STATUS`` bit 3 (MBIST hold) reads 0 and
``MBIST_CTRL`` still reads 1. ``MBIST_STATUS`` reads 0 in every bit when the
reset came before the TAP took done, and done with the run's pass bits when
it came after. A new run starts only after the request has been written as 0
and then as 1.

``trst_n`` alone puts the TAP into Test-Logic-Reset, selects BYPASS, drives
``tdo`` to 0, clears the request and clears the done and pass copies. Without
an MBIST run nothing else changes. During or after a run the core leaves
MBIST as if the request had been written as 0. Stream traffic is otherwise
not affected. ``trst_n`` is not needed at power-up (section TAP).

Both resets together have both sets of effects. Since the request is
cleared, the core comes out of reset in functional mode whichever reset is
released first.

The table gives ``MBIST_STATUS`` after a reset at each point of a run
requested with the copies cleared. The load edge is the ``clk`` edge at which
the core loads its pass bits. Done rises one ``clk`` edge later. The TAP
copies the pass bits once its two-flop synchronizer has passed done on, at
the third rising ``tck`` edge after the rise or the fourth when the first
stage resolves late.

==================================================  ================================================
Reset                                               ``MBIST_STATUS`` after the reset
==================================================  ================================================
``rst_n`` during the run, before done               0 in every bit, the run must be requested again
``rst_n`` at the load edge                          0 in every bit, the run must be requested again
``rst_n`` in FINISHED, before the TAP's             0 in every bit, or done with exactly the run's
synchronizer has seen done                          pass bits when the synchronizer took done
                                                    before the reset cleared it
``rst_n`` at the copy, once the synchronizer has    done with exactly the run's pass bits
seen done
``rst_n`` after the copy                            done with exactly the run's pass bits
``trst_n`` alone, at any point                      0 in every bit, and during a run the core
                                                    leaves MBIST as if the request had been written
                                                    as 0
``rst_n`` and ``trst_n`` together                   0 in every bit
==================================================  ================================================

``MBIST_STATUS`` therefore reads either 0 in every bit or done with exactly
the run's pass bits. It never shows pass bits with done low. A core reset
leaves the core's pass bits as they are and never clears the copy, so once
the TAP has taken done the status stays until ``trst_n`` or a request written
as 1 clears it. Release 1.4 cleared the core's pass bits at core reset, and a
reset one or two ``tck`` cycles after done then read done with every macro
failing.
