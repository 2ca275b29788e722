r25: release run of release 1.4
===============================

Commit 3db71a9 was cloned into a new folder and ``make signoff`` was run
there with an empty build folder and an empty ``HOME``, then ``make
handoff``. The flow built the layout from the RTL; its final DEF
(``bff2662e3a3c...``) equals that of the working build that recorded the
figures (commit 7017b58). The whole run took 1 h 14 min 28 s with eight
threads a sign-off run, and the hand-off 18 s.

.. code-block:: text

   SIGNOFF PASS passaic_mfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS passaic_mfr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed
   PASS  record       25 of 25 items passed
   OWN CHECKS PASS on build/passaic_mfr
   readback passed

The layout differs from run r23's only in the clock tree stage's SRAM
clocks (run r24).

Before and after
----------------

==============================  ====================  ====================  ====================
figure                          r19 (release 1.3)     r23                   r25 (release 1.4)
==============================  ====================  ====================  ====================
setup, 115 / 125 MHz            +1.032 / +0.337 ns    +1.076 / +0.381 ns    +1.098 / +0.403 ns
hold, fast corner               +0.108 ns             +0.111 ns             +0.111 ns
workload power, 115 / 125 MHz   38.56 / 41.92 mW      38.02 / 41.32 mW      38.26 / 41.59 mW
MBIST window power, 125 MHz     40.47 mW              39.98 mW              40.12 mW
static drop at 1.25 x, 125 MHz  0.60% VDD, 0.65% VSS  0.58% VDD, 0.64% VSS  0.58% VDD, 0.64% VSS
electromigration, workload      0.523                 0.477                 0.501
electromigration, MBIST window  0.504                 0.458                 0.459
clock latency, sign-off (slow)  1.596 ns              1.603 ns              1.606 ns
clock skew, sign-off            0.349 ns              0.389 ns              0.326 ns
port skew, sign-off, func       0.099 ns              0.218 ns              0.137 ns
port skew, sign-off, shift      0.249 ns              0.274 ns              0.219 ns
insertion and skew, own check   1.931, 0.495 ns       1.969, 0.577 ns       1.916, 0.558 ns
hold buffers, closing ECO       198                   511                   514
placed instances                29,866                30,749                30,629
cell area                       494,767 um2           503,420 um2           502,850 um2
utilization of the core         53.41%                53.70%                53.68%
monitor ring density            3.45 x core mean      3.50 x core mean      3.51 x core mean
coverage, 115 and 125 MHz       100/100, 100/99.72    100/100, 100/99.72    100/100, 100/99.72
mutants, all and control        28/30, 18/20          28/30, 17/20 (115)    28/30, 18/20
==============================  ====================  ====================  ====================

The functional port skew of 0.137 ns meets the specification's 2% of the
period (0.160 ns at 8.0 ns). The spares, their check after every stage and
the hand-off's spare list are as in run r23; the spare figures of the
integration notes were written from this layout by ``scripts/spare_list.py``.

Not checked
-----------

The electromigration figures were not listed by segment for this layout;
the workload ratio rose from 0.477 to 0.501 with the new clock tree and was
not traced. CI was timed alone on e14a4d3 (run r23, 16 min 40 s); its steps
have not changed since. The metal-only trial on this layout is run r24's.
