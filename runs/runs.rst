Runs
====

One row a run of the layout flow or of sign-off that decided something. Slack is
the worst over func, shift and mbist at the slow corner (setup) and the fast
corner (hold), in ns. Overflow is global routing's, in tracks over the adjusted
capacity. Area is the standard-cell area in um2 (macros add 1,116,079 um2).

===  =======  ====================  =======  ===  ======  ========  ===  =======  =======================
run  commit   stage reached         WNS      TNS  hold    overflow  DRC  area     record
===  =======  ====================  =======  ===  ======  ========  ===  =======  =======================
r01  09f4e0a  synthesis             (-0.98)  n/a  n/a     n/a       n/a  389,982  r01_lane_count.rst
r02  09f4e0a  placement             +0.40    0    -0.55   n/a       n/a  n/a      r02_first_placement.rst
r03  832a21d  GDS (flow timing)     +0.46    0    +0.09   261       0    n/a      r03_first_route.rst
r04  29d1d5c  GDS (flow timing)     +0.88    0    +0.11   n/a       0    n/a      r03_first_route.rst
r05  29d1d5c  sign-off, no bench    +0.88    0    +0.105  n/a       0    500,550  r04_first_signoff.rst
r06  482f10c  sign-off timing       +0.892   0    +0.104  n/a       0    n/a      r04_first_signoff.rst
r07  60f391b  whole sign-off        +0.892   0    +0.104  n/a       0    497,703  r05_whole_signoff.rst
r08  2358ff7  whole sign-off, PASS  +0.892   0    +0.104  n/a       0    497,703  r07_signed_off.rst
r09  ab6b0d7  sign-off timing, EM   +0.854   0    +0.106  n/a       0    499,424  r09_supply_em.rst
r10  631c078  whole sign-off, PASS  +0.854   0    +0.106  177       0    499,424  r10_closing.rst
r11  697f27b  release, clean, PASS  +0.854   0    +0.106  177       0    499,424  r11_release_1_0.rst
r12  68f859b  GDS, equal to r11     n/a      n/a  n/a     n/a       n/a  499,424  r12_fixed_pins.rst
r13  89b5b8c  sign-off, 8.0 ns      +0.242   0    +0.125  123       n/a  504,361  r13_closure_125.rst
r14  37fc3f6  release, clean, PASS  +0.242   0    +0.125  123       0    504,361  r14_release_1_1.rst
r15  b5045c4  ECO, sign-off, PASS   +0.242   0    +0.124  n/a       0    504,672  r15_functional_eco.rst
r16  8b7fd1c  release, clean, PASS  +0.242   0    +0.124  n/a       0    504,672  r16_release_1_2.rst
r17  c0ec598  power split of 1.2    n/a      n/a  n/a     n/a       n/a  n/a      r17_power_split.rst
r18  d0e75bc  power and timing      +0.337   0    +0.108  n/a       0    494,767  r18_clock_gating.rst
r19  976b15f  release, clean, PASS  +0.337   0    +0.108  n/a       0    494,767  r19_release_1_3.rst
r20  976b15f  EM trace, 1.2, 1.3    +0.337   0    +0.108  n/a       0    494,767  r20_em_trace.rst
r21  ae4822b  power and timing      +0.381   0    +0.111  n/a       0    503,420  r21_spare_layout.rst
r22  e14a4d3  metal-only trial      n/a      0    +0.111  n/a       0    503,420  r22_metal_trial.rst
r23  e14a4d3  release, clean, PASS  +0.381   0    +0.111  n/a       0    503,420  r23_release_1_4.rst
r24  d70fc79  power and timing      +0.403   0    +0.111  n/a       0    502,850  r24_port_skew.rst
r25  3db71a9  release, clean, PASS  +0.403   0    +0.111  n/a       0    502,850  r25_release_1_4.rst
r26  2087881  ECO attempts          +0.422   0    +0.111  n/a       0    502,850  r26_mbist_eco_attempts.rst
r27  2087881  ECO, whole, PASS      +0.422   0    +0.111  n/a       0    502,850  r27_mbist_eco.rst
r28  9913645  release, clean, PASS  +0.422   0    +0.111  n/a       0    502,850  r28_release_1_5.rst
r29  cddf468  derivative c1 to c12  +0.38    0    +0.09   211       0    498,916  r29_compact_layout.rst
r30  b1df7c4  derivative c11, PASS  +0.388   0    +0.093  52        0    498,410  r30_compact_signoff.rst
r31  613bbe2  release, clean, PASS  +0.360   0    +0.095  211       0    498,911  r31_release_1_6.rst
r32  cddf468  derivative sweep      n/a      n/a  n/a     n/a       n/a  n/a      r32_compact_sweep.rst
r33  e547129  deep-bank RTL, trial  n/a      n/a  n/a     n/a       n/a  344,974  r33_deep_rtl.rst
r34  9e51e6f  make signoff, PASS    +0.360   0    +0.095  n/a       0    498,911  r34_signoff_deep_lane.rst
r35  3d3dd6c  whole sign-off, PASS  +0.415   0    +0.081  29        0    499,746  r35_layout_1_6_1.rst
r36  e7340bc  release, clean, PASS  +0.415   0    +0.081  29        0    499,746  r36_release_1_6_1.rst
r37  a79625d  whole sign-off, PASS  +0.327   0    +0.100  100       0    502,729  r37_layout_1_6_2.rst
r38  961376c  release, clean, PASS  +0.327   0    +0.100  100       0    502,729  r38_release_1_6_2.rst
===  =======  ====================  =======  ===  ======  ========  ===  =======  =======================

The synthesis slack of r01 is the synthesis tool's own figure with ideal clocks
and fan-out wires before any repair, in brackets because the layout repairs it.
Hold before the clock tree (r02) is with ideal clocks. From r13 on, the
layout is built at 8.0 ns and WNS is the 125 MHz configuration's. From
r15 on the layout is the functional ECO of release 1.2 on release 1.1's
database; its router works incrementally and gives no overflow figure. Rows r03
and r04 give the flow's own timing on its nominal extraction with
capacitance scaled by 12%; r05 and r06 are sign-off's, on its own
extraction. n/a marks a figure that the stage does not produce; r22 ran at
115 MHz only (setup +1.078 ns). From r29 on, the rows are the compact derivative's (release 1.6), with
the flow's own figures in r29 and release 1.4's and 1.5's in the records
of r31. Row r33 is the deep-bank derivative's RTL step (release 1.7): its area is
the trial synthesis's standard-cell area at 8.695 ns, with 1,000,536 um2 of
macros. Row r34 gives the compact derivative's 125 MHz figures. Rows r35
and r36 are release 1.6.1's compact layout, built from the mended sources
(layout c15), at 125 MHz, and r37 and r38 are release 1.6.2's (layout c22).
