r13: the layout closed at 8.0 ns
================================

From this run on, the layout is synthesized and built with ``clk`` at
8.0 ns (``CORE_PERIOD`` in the Makefile) on release 1.0's outline, macros,
grid and pins, and judged under both sign-off configurations. The RTL is
unchanged. Each attempt was built to GDS (about a minute) and judged on the
flow's own extraction and on sign-off's ``slack`` and ``clocks`` checks of
the 125 MHz configuration; ``scripts/path_classes.tcl`` gave the worst path
of each class at the slow corner. Placement and global routing were read in
the stage logs but no attempt was decided there, because the figures that
moved were set by the clock tree and the closing ECO after them.

Attempts
--------

Slack in ns at the slow (setup) and fast (hold) corners, sign-off's figures
unless marked as the flow's.

===  ============================================  ===========  ===============  ======  =========
no.  change                                        setup        worst class      hold    port skew
===  ============================================  ===========  ===============  ======  =========
A1   synthesis and layout at 8.0 ns                +0.148       bank 10 read     +0.110  0.152
A2   A1, each SRAM on the earliest leaf within     -0.10        magnitude        n/a     n/a
     150 um instead of the nearest (flow only)     (flow)       square
A3   A2, closing ECO repairs setup with 0.3 ns     +0.241       snapshot read    +0.096  0.154
A4   A3, closing ECO repairs hold with 0.15 ns     +0.242       snapshot read    +0.125  0.149
===  ============================================  ===========  ===============  ======  =========

A4 is the layout of record. The port skew is sign-off's at the slow corner
in func mode, against 0.160 ns (2% of 8.0 ns) in the specification and
sign-off's own bar of 0.5 ns. A4 has 32,011 placed instances and
504,361 um2 of cell area (release 1.0: 31,467 and 499,424 um2); the closing
ECO placed 744 hold buffers against 256 in A1.

- A1: bank 10's macro hung on the nearest leaf, whose branch ran 0.385 ns
  behind the leaf of its capture register ``read_data[19]``. Of the 0.70 ns
  that the read path leaves at 8.0 ns, the skew took 0.385, the read-data
  mux 0.17 and the scan flop's setup 0.32 ns.
- A2: the macros took leaves up to 146 um away whose clocks were earlier.
  By the tree stage's own estimate, the macro clocks had come 0.004 to
  0.058 ns after the mean of their capture registers, and now come between
  0.083 ns before and 0.042 ns after it. The read rose to +0.30 ns, but
  the magnitude square came out of the ECO at -0.09 ns on the flow's
  extraction: the ECO repaired setup only to zero, and the changed tree left
  that 30-cell path 0.22 ns of skew the wrong way.
- A3: with 0.3 ns in hand the ECO upsized the square's weak stages, and the
  square rose to +0.41 ns.
- A4: the hold margin covers the gap between the ECO's extraction and
  sign-off's at the fast corner, where A3 had lost 0.014 ns.

Paths by class
--------------

``scripts/path_classes.tcl`` on each layout's sign-off parasitics at the
slow corner, func mode (mbist mode gives the same figures). Release 1.0's
layout is timed at both periods to show what 8.0 ns takes from it.

====================================  ==========  ==========  ==========  ==========
class                                 1.0 at      1.0 at      A4 at       A4 at
                                      8.695 ns    8.0 ns      8.695 ns    8.0 ns
====================================  ==========  ==========  ==========  ==========
(a) lane done to the root adder       +0.85       +0.16       +1.28       +0.58
(a) magnitude square                  +1.16       +0.47       +1.20       +0.50
(b) steering read                     +0.89       +0.19       +1.00       +0.30
(b) snapshot buffer read              +1.05       +0.35       +0.94       +0.24
(c) ``m_axis_tready`` to the FIFO     +2.82       +2.12       +3.17       +2.48
(d) MBIST to the macros' BIST pins    +5.26       +4.56       +5.69       +5.00
(d) out of the MBIST controller       +6.70       +6.00       +7.77       +7.07
results to ``m_axis``                 +0.92       +0.23       +1.02       +0.33
====================================  ==========  ==========  ==========  ==========

- (a) The lane-done path was 1.0's worst. Synthesis at 8.0 ns rebuilt the
  25-bit root adder and its select, and the path now has +0.58 ns. The
  magnitude square is what synthesis reports as its latest path, and the
  ECO's setup margin keeps it at +0.50 ns.
- (b) Both SRAM reads are set by the clock skew between macro and capture
  register; A2 is the fix. The snapshot buffer's macros have no earlier
  leaf within reach and remain the worst path at +0.24 ns.
- (c) ``m_axis_tready`` has 3.44 ns inside the block and uses 0.85 ns at
  the fast corner, where the port budget binds: +2.37 ns, the func mode's
  worst at fast and typical.
- (d) MBIST runs at core speed. Its paths into the macros have 5.0 ns to
  spare, and the controller's own paths are bounded by the crossings alone.
- (e) Port skew is 0.149 ns in func mode against 0.160 ns. The shift mode,
  in which every scan flop counts as a port register, reads 0.154 ns.

Hold stays positive in every mode at every corner: +0.125 ns at fast, on a
direct lane-to-lane link. The 115 MHz configuration on the same layout gives
setup +0.937 ns and hold +0.125 ns.

Worst path of each mode and corner at 8.0 ns
--------------------------------------------

From ``scripts/worst_paths.py --every-corner`` on the recording run of the
125 MHz configuration.

.. code-block:: text

   func  slow  setup  +0.242  3  macro access  u_snapshot_buffer.u_sram_0.u_macro -> u_snapshot_buffer.u_sram_0.read_data[15]
   func  fast  setup  +2.374 11  port budget   m_axis_tready -> u_result_fifo.out_entry[16]
   func  fast  hold   +0.125  1  direct link   u_engine.gen_lane[5].u_lane.acc_q[16] -> u_engine.gen_lane[2].u_lane.term_i[18]
   shift slow  setup  +4.218  4  port budget   u_tap.tdo -> tdo
   mbist slow  setup  +0.242  3  macro access  u_snapshot_buffer.u_sram_0.u_macro -> u_snapshot_buffer.u_sram_0.read_data[15]

Global routing
--------------

The first global route ends with 70 gcell edges over the adjusted capacity
by 123 tracks, all with free tracks (release 1.0: 108 edges, 177 tracks).

Not done
--------

A2 was judged on the flow's extraction alone. No RTL change was made, so
the design review, equivalence beyond the flow's, mutants and coverage were
not run again for this record; the release run runs them.
