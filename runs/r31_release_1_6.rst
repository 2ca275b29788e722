r31: release run of release 1.6
===============================

Commit 613bbe2 was cloned into a new folder, and ``make signoff`` was run
there with an empty build folder and an empty ``HOME`` (started 01:14 UTC),
then ``make handoff``. The flow built release 1.4's layout from the RTL,
release 1.5's ECO of it and the compact derivative from the patched copy of
the sources; release 1.4's final DEF (``bff2662e3a3c...``) and the ECO's
(``fb8e3381771e...``) equal those of runs r25 and r28 (``sha256sum -c
signoff/release_defs.sha256``: OK, OK), and the derivative's is
``b328597d8806...``, layout c12 of run r29. The six sign-off runs went in
three lanes of four threads, beside the timed sweep of run r32 at the
lowest priority for the first 80 minutes.

.. code-block:: text

   SIGNOFF PASS passaic_mfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_eco_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_compact_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN CHECKS PASS on build/passaic_mfr_compact
   OWN CHECKS PASS on build/passaic_mfr/mbist_eco
   RELEASE SIGN-OFF PASS: six configurations, own checks on the ECO and on the derivative
   signoff exit 0 after 7691 s
   readback passed   (release 1.5's hand-off)
   readback passed   (the derivative's hand-off)
   handoff exit 0 after 37 s

Every goal was met in each run, the record included (the derivative's
figures within 2% of the rows of commit 613bbe2). The derivative's own
checks passed: scan shift through all eight chains, the four-state check,
``gate_mbist`` and ``gate_tap`` on its final netlist, the status reset test
on its RTL and final netlist, the gate activity and collar reset tests,
equivalence of its placed netlist with its RTL (``EQUIVALENT (exit 0)``),
four and eight lanes, the floorplan check, the spare check, the spare
reach, the clock check, the core reset's arrival at both corners, drop,
electromigration in the workload and MBIST windows, the monitor ring, the
hold margin and the bad-input cases.

Before and after
----------------

Release 1.4 (and 1.5, which keeps its cells) against the derivative, from
this run; the flow's figures of release 1.4 are those of its build here,
equal to run r25's.

=====================================  ===========================  ===========================
Figure                                 release 1.4 / 1.5 (r31)      derivative (r31)
=====================================  ===========================  ===========================
die area                               3,170,157 um2 (2,101.92 x    2,694,170 um2 (1,942.08 x
                                       1,508.22 um)                 1,387.26 um), 15.0% less
utilization, floorplan (definition)    51.58%                       61.02%
utilization, sign-off (finished)       53.68%                       63.28%
band density, placed                   36.0%                        46.8%
lane region density, placed            56.0%                        55.9%
setup, func, slow, 115 MHz             +1.098 ns (1.5: +1.117),     +1.055 ns, steering bank
                                       from lane 2's ``done``       3's macro read to its
                                       register                     ``read_data`` register
setup, func, slow, 125 MHz             +0.403 ns (1.5: +0.422)      +0.360 ns, the same path
hold, fast, every mode                 +0.111 ns                    +0.095 ns, TAP status
                                                                    synchronizer stage 1 to 2
hold buffers, closing ECO / all        514 / 1,128 (11,550 um2)     148 / 756 (8,515 um2)
cell area                              502,850 um2                  498,911 um2
workload power, 115 / 125 MHz          38.26 / 41.59 mW             38.82 / 42.20 mW
MBIST window power, 125 MHz            40.13 mW (1.5)               40.50 mW
drop at 1.25 x, 125 MHz, VDD / VSS     0.58% / 0.64% (r28)          0.60% / 0.61%
electromigration, workload / MBIST     0.501 / 0.459 (1.5, r28)     0.468 / 0.460
worst segment, workload                                             VDD pin of
                                                                    ``clkbuf_4_2__f_clk``
                                                                    (``buf_8``), Metal1,
                                                                    (468.72, 502.49) um
insertion, skew (own check, slow)      1.916, 0.558 ns (r28)        1.978, 0.393 ns
sign-off clock latency, skew           1.607, 0.325 ns              1.721, 0.288 ns
port skew, func / shift                0.137 / 0.219 ns             0.094 / 0.182 ns
core reset spread, slow / fast         3.699 / 1.419 ns (1.5, r27)  3.295 / 1.297 ns
monitor ring density                   3.51 x core mean (r28)       2.42 x core mean
spare clusters, flip-flops, area       45, 32, 7,327 um2            28, 23, 4,777 um2
spare reach, gate / flip-flop          180.8 / 272.9 um             180.1 / 293.3 um
global route over capacity             317 tracks                   211 tracks
router violations, DRC, LVS            0, clean, clean              0, clean, clean
lines, branches (125 MHz)              100%, 99.72%                 100%, 99.72%
mutants caught                         28/30, 17/20 (1.5)           28/30, 17/20
=====================================  ===========================  ===========================

The MBIST-window, drop, electromigration, ring and reset figures of release
1.5 are those of its own checks in this run where given, else of runs r27
and r28, whose layouts this run rebuilt unchanged. The derivative's check
lines and own-check figures of this run are excerpted in
``runs/r31_compact_signoff_excerpt.txt``. The spare reach of
release 1.4 is ``scripts/spare_list.py --reach`` on its layout (nearest
spare gate of any kind). The derivative's worst electromigration segments
lie on the south row's upper halo edge of the band, y 502 to 507 um, near
x 470 to 530 um: the VDD pin of the clock buffer ``clkbuf_4_2__f_clk`` and
the VSS rail beside it (0.459), where the band's densest rows meet the
south slot; all are under 0.48 at the workload's power.

The derivative's survivors among the mutants are 3, 31, 92, 110 and 112,
as in release 1.5.
