r34: make signoff with the deep-bank lane
=========================================

``make signoff`` on a clean clone of 9e51e6f with an empty build folder and
an empty HOME, alone on the machine, from 07:07 to 08:52 UTC: 1 h 44 min
6 s, ``RELEASE SIGN-OFF PASS``. It is not a release run; it shows that the
release target still rebuilds and signs off releases 1.4, 1.5 and 1.6 with
the deep-bank derivative's RTL lane beside them.

======================================  ================================  ================================
Item                                    Run r31 (613bbe2)                 This run (9e51e6f)
======================================  ================================  ================================
final DEFs of releases 1.4, 1.5, 1.6    equal to r25, r28 and the         ``sha256sum -c`` OK on all three
                                        release's own
passaic_mfr, passaic_mfr_125            SIGNOFF PASS (30), setup +1.098   SIGNOFF PASS (30), the same
                                        / +0.403 ns, hold +0.111 ns       figures
passaic_mfr_eco, passaic_mfr_eco_125    SIGNOFF PASS (31), setup +1.117   SIGNOFF PASS (31), the same
                                        / +0.422 ns, 38.26 / 41.59 mW     figures
passaic_mfr_compact, _compact_125       SIGNOFF PASS (30), setup +1.055   SIGNOFF PASS (30), the same
                                        / +0.360 ns, hold +0.095 ns,      figures
                                        38.82 / 42.20 mW, 498,911 um2
control mutants, released               18/20 on 1.4, 17/20 on 1.5 and    18/20 on all six (mutant 110
configurations                          1.6                               replaced by sign-off's proof)
own checks                              OWN CHECKS PASS on the ECO and    OWN CHECKS PASS on both
                                        the compact derivative
deep-bank RTL lane                      none                              DEEP RTL PASS: five checks, 28/30
                                                                          and 16/20 mutants, status reset,
                                                                          gate activity, collar reset
time                                    2 h 8 min 11 s                    1 h 44 min 6 s
======================================  ================================  ================================

The record check passed under all six configurations, so the main figures
lie within 2% of ``runs/signoff.csv``; the slack, hold, power and area of the
table are equal to r31's to the reported digits. Run r31 shared the machine
with a CI run and the timed sweep; whether that explains its longer time
and mutant 110 surviving there was not traced. ``make handoff`` was not
run.
