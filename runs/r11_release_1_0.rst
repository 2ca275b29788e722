r11: release 1.0
================

Run r11 is the release run. Commit 697f27b was cloned into a new folder,
given an empty build folder, and ``make signoff`` ran there with an empty
``HOME``: the flow from synthesis to GDS and the hand-off views, the whole
sign-off, then the project's own checks on the same layout. The thread
counts are fixed in the Makefile and ``tools/tools.mk`` (synthesis and
layout 4, simulation 2, sign-off 4 jobs). ``make handoff`` ran after it in
the same folder.

==============================  ===========
step                            time
==============================  ===========
flow to GDS and views           1 min 12 s
whole sign-off                  34 min 19 s
project's own checks            14 min 39 s
``make signoff`` in all         50 min 10 s
``make handoff``                10 s
==============================  ===========

The final DEF equals that of r10 byte for byte, and the record check found
every figure of ``runs/signoff.csv`` again. The GDS differs only in the
date of its header.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS passaic_mfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS

Timing
------

Setup and hold in each mode at each corner, with the worst path of each,
from ``scripts/worst_paths.py --every-corner`` on sign-off's reports (slack
in ns, cells on the data path, what limits the path). Sign-off times 40,495
endpoints. Every mode and corner passes.

.. code-block:: text

   mode  corner check  slack  cells  limit        start -> end
   func  fast  setup   +2.939   15  port budget  m_axis_tready -> u_result_fifo.out_entry[1]$_DFFE_PP0P_
   func  fast  hold    +0.106    1  direct link  u_engine.gen_lane[4].u_lane.acc_i[25]$_DFFE_PP0P_ -> u_engine.gen_lane[2].u_lane.acc_i[21]$_DFFE_PP0P_
   func  slow  setup   +0.854   29  logic depth  u_engine.gen_lane[5].u_lane.done$_DFF_PP0_ -> u_engine.u_magnitude.root_i[24]$_DFF_PP0_
   func  slow  hold    +0.337    2  logic depth  u_tap.gen_status_sync[1].u_sync.stage1$_DFF_PN0_ -> u_tap.gen_status_sync[1].u_sync.stage2$_DFF_PN0_
   func  typ   setup   +2.282   15  port budget  m_axis_tready -> u_result_fifo.out_entry[1]$_DFFE_PP0P_
   func  typ   hold    +0.195    2  logic depth  u_tap.gen_status_sync[1].u_sync.stage1$_DFF_PN0_ -> u_tap.gen_status_sync[1].u_sync.stage2$_DFF_PN0_
   shift fast  setup   +4.554    2  port budget  u_tap.tdo$_DFF_NN0_ -> tdo
   shift fast  hold    +0.106    1  direct link  u_engine.gen_lane[4].u_lane.acc_i[25]$_DFFE_PP0P_ -> u_engine.gen_lane[2].u_lane.acc_i[21]$_DFFE_PP0P_
   shift slow  setup   +4.298    2  port budget  u_tap.tdo$_DFF_NN0_ -> tdo
   shift slow  hold    +0.337    2  logic depth  u_tap.gen_status_sync[1].u_sync.stage1$_DFF_PN0_ -> u_tap.gen_status_sync[1].u_sync.stage2$_DFF_PN0_
   shift typ   setup   +4.457    2  port budget  u_tap.tdo$_DFF_NN0_ -> tdo
   shift typ   hold    +0.195    2  logic depth  u_tap.gen_status_sync[1].u_sync.stage1$_DFF_PN0_ -> u_tap.gen_status_sync[1].u_sync.stage2$_DFF_PN0_
   mbist fast  setup   +2.939   15  port budget  m_axis_tready -> u_result_fifo.out_entry[1]$_DFFE_PP0P_
   mbist fast  hold    +0.106    1  direct link  u_engine.gen_lane[4].u_lane.acc_i[25]$_DFFE_PP0P_ -> u_engine.gen_lane[2].u_lane.acc_i[21]$_DFFE_PP0P_
   mbist slow  setup   +0.854   29  logic depth  u_engine.gen_lane[5].u_lane.done$_DFF_PP0_ -> u_engine.u_magnitude.root_i[24]$_DFF_PP0_
   mbist slow  hold    +0.337    2  logic depth  u_tap.gen_status_sync[1].u_sync.stage1$_DFF_PN0_ -> u_tap.gen_status_sync[1].u_sync.stage2$_DFF_PN0_
   mbist typ   setup   +2.282   15  port budget  m_axis_tready -> u_result_fifo.out_entry[1]$_DFFE_PP0P_
   mbist typ   hold    +0.195    2  logic depth  u_tap.gen_status_sync[1].u_sync.stage1$_DFF_PN0_ -> u_tap.gen_status_sync[1].u_sync.stage2$_DFF_PN0_

Sign-off's clock figures: latency 1.593 ns and skew 0.257 ns at the slow
corner, port skew 0.138 ns. The project's clock check on the slow
parasitics gives an insertion delay of 1.823 ns and a skew of 0.292 ns over
3,773 sinks, 28 of them macro clock pins.

Static drop
-----------

Sign-off drew 47.81 mW in the workload's peak window and 45.07 mW in the
MBIST window. The project's check scales the drop to 1.25 times the peak
power:

.. code-block:: text

   rail           mV       %  % at 1.25x  limit %  worst pin
   VDD          6.23   0.519       0.649      2.0  FILLER_178_1569 (774.2, 699.3)
   VSS          6.76   0.563       0.704      2.0  _31618_ (435.7, 680.7)

Electromigration
----------------

Every segment and via of the drop run is judged, at 1.25 times its current
against 60% of the technology LEF's DC limit. Per layer, workload and MBIST
window:

.. code-block:: text

   workload: ratio = 1.25 x current / (0.6 x LEF DC limit), at most 1
   layer           judged   over    worst  at
   Metal1          343739      0    0.375  VDD Metal1 cell pin (752.81, 517.52) clkbuf_leaf_3_clk
   Via1              5958      0    0.036  VSS Via1 via (754.77, 30.24) 14 cuts
   Metal2           11916      0    0.029  VSS Metal2 via enclosure (834.34, 1217.16)
   Via2              5958      0    0.036  VSS Via2 via (754.77, 30.24) 14 cuts
   Metal3           11916      0    0.005  VSS Metal3 via enclosure (834.34, 1217.16)
   Via3              5958      0    0.036  VSS Via3 via (754.77, 30.24) 14 cuts
   Metal4           16900      0    0.262  VDD Metal4 via enclosure (1495.58, 98.49)
   Via4             10998      0    0.071  VDD Via4 via (1495.58, 90.02) 36 cuts
   Metal5           18106      0    0.288  VSS Metal5 strap (1804.49, 1415.20)
   TopVia1           6678      0    0.159  VDD TopVia1 via (440.77, 1421.20) 18 cuts
   TopMetal1         6691      0    0.204  VDD TopMetal1 strap (439.75, 1466.16)
   TopVia2           1001      0    0.122  VSS TopVia2 via (511.77, 1421.28) 6 cuts
   TopMetal2         7686      0    0.071  VSS TopMetal2 strap (432.77, 1421.28)

   mbist: ratio = 1.25 x current / (0.6 x LEF DC limit), at most 1
   layer           judged   over    worst  at
   Metal1          343739      0    0.364  VDD Metal1 cell pin (752.81, 517.52) clkbuf_leaf_3_clk
   Via1              5958      0    0.033  VSS Via1 via (754.77, 30.24) 14 cuts
   Metal2           11916      0    0.020  VSS Metal2 via enclosure (834.34, 1217.16)
   Via2              5958      0    0.033  VSS Via2 via (754.77, 30.24) 14 cuts
   Metal3           11916      0    0.003  VSS Metal3 via enclosure (834.34, 1217.16)
   Via3              5958      0    0.033  VSS Via3 via (754.77, 30.24) 14 cuts
   Metal4           16900      0    0.253  VDD Metal4 via enclosure (1495.58, 98.49)
   Via4             10998      0    0.068  VDD Via4 via (1495.58, 90.02) 36 cuts
   Metal5           18106      0    0.291  VSS Metal5 strap (1804.49, 1415.20)
   TopVia1           6678      0    0.138  VDD TopVia1 via (440.77, 1421.20) 18 cuts
   TopMetal1         6691      0    0.193  VDD TopMetal1 strap (1492.74, 37.66)
   TopVia2           1001      0    0.119  VSS TopVia2 via (1564.77, 60.48) 6 cuts
   TopMetal2         7686      0    0.059  VSS TopMetal2 strap (432.77, 1421.28)

Of the 453,505 segments and vias in each window, none is over the limit. The
worst is the Metal1 supply pin of the clock buffer ``clkbuf_leaf_3_clk`` at
(752.81, 517.52) um, at 0.375 (workload) and 0.364 (MBIST window).

Scan, DRC and LVS
-----------------

The eight chains hold 469, 468, 468, 468, 468, 468, 468 and 468 flip-flops
(3,745), and the scan shift simulation passed through all of them with the
macros' enable rule checked at every edge. Sign-off's DRC ran 862 KLayout
rules on the GDS with 0 markers (density rules not run, the SRAMs black
boxes). LVS compared 132,142 instances, 31,974 nets and 145 ports with 0
opens, 0 shorts and 0 port faults. The router's own check found 0 violations
on 31,972 signal nets.

Simulations on the final netlist
--------------------------------

=========================================================  ======  =========
simulation                                                 result  simulator
=========================================================  ======  =========
gate_mbist: MBIST through the TAP, clean and one fault in  pass    2.8 s
each BIST group, each in exactly its pass bit
gate_tap: reset release to Shift-IR, Capture-IR, BYPASS,   pass    1.6 s
every code's length and content, the falling-edge update
scan shift through eight chains, enable rule on            pass    0 s
X propagation from a random start                          pass    0 s
=========================================================  ======  =========

Sign-off's own gate simulation ran the whole bench on the synthesized and the
final netlist from three random starts and from all ones (20 items, passed).

Hand-off views
--------------

``make handoff`` wrote the GDS, the final netlist, the abstract LEF, Liberty
and SPEF at the slow, typical and fast corners, and an SDC for each of func,
shift and mbist, and took the sign-off reports of r11. It read each view
back once:

.. code-block:: text

   read: LEF passaic_mfr.lef in a fresh layout database: macro passaic_mfr of class BLOCK, 145 pins, 118 obstruction shapes, supply pins VDD, VSS
   read: LEF keep-out: open on OVERLAP and Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1; obstructions over it on TopMetal2 (2)
   read: netlist passaic_mfr.v: linked against the kit's cell LEF and slow Liberty, 31481 instances, 14 of them macros, 143 ports
   read: SPEF slow, typ and fast on the netlist: 0 drivers unannotated, 0 partially
   read: SDC func, shift and mbist on the netlist at the slow corner: clocks clk 8.695, 40, 8.695 ns, tck 50 ns
   read: Liberty slow, typ and fast: each timed as a cell of a wrapper taken from the LEF and the Liberty
   read: GDS in KLayout: 219 cells below passaic_mfr, keep-out free of instances and of Metal1 to Metal5
   not read: LEF: the antenna data, and the strap obstructions on the supply layers against the DEF
   not read: SPEF: annotated on the netlist and counted, not timed
   not read: Liberty: the test modes, which have no timing view, and the block's inner paths
   not read: GDS: no DRC or LVS deck was run on it here, sign-off's reports are for the same file
   readback passed

The lines are shortened from ``build/passaic_mfr/handoff/handoff.log``.

Not checked
-----------

DRC density rules were not run, the SRAMs are black boxes in DRC and LVS and
their timing is the kit's Liberty, and no placer ran with the monitor in the
keep-out. The hand-off holds no scan patterns.
