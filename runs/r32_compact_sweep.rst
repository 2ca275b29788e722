r32: timed sweep of the core reset on the derivative
====================================================

``tests/status_timed/run.sh`` on the derivative's final netlist of layout
c12 (commit cddf468, the netlist of release 1.6) with the SDF of its
extracted slow and fast corners (``make compact-sdf``), ``clk`` at 8.0 ns,
``--period 8000 --margin 4000``: the core reset swept in 100 ps steps over
one ``clk`` period around each of the three edges (the edge that loads the
pass bits, a; the edge that raises done, b; an edge in FINISHED before the
TAP's copy, c) and around b again with a ``tck`` edge 1 ns after done rises
(b+tck). The two corners ran side by side with three simulations each, six
single-threaded simulations at the lowest priority, from 00:42 to 02:33 UTC
beside the derivative's record runs, a CI run and the release run r31; the
command is what ``make compact-status-timed STATUS_TIMED_JOBS=3`` runs. It
is not part of ``make signoff``.

======  ===================  =====  =============  ==============  ========
Corner  Window around each   Steps  Simulations    Time, time a    Result
        edge                                       simulation
======  ===================  =====  =============  ==============  ========
slow    -7.5 to +3.4 ns      440    441 (with the  6,633 s, about  PASS
                                    calibration)   45 s
fast    -5.4 to +3.8 ns      372    373            5,339 s, about  PASS
                                                   43 s
======  ===================  =====  =============  ==============  ========

The window is the spread of the clock's latency less the reset's arrival at
the controller and the collars (-3.49 to -0.66 ns slow, -1.40 to -0.29 ns
fast) with 4 ns, half a period, on either side.

=====  ==========================================  ==========================================
Edge   slow                                        fast
=====  ==========================================  ==========================================
a      110 steps, all read 0                       93 steps, all read 0
b      110 steps, all read 0                       93 steps, all read 0
b+tck  62 read 0, 48 done with the true bits       55 read 0, 38 done with the true bits
c      110 steps, all done with the true bits      93 steps, all done with the true bits
=====  ==========================================  ==========================================

No step read pass bits with done low, and none read other pass bits than
the run's (macro 5 failing). Timing-check violations were listed, not
acted on (``--xgen`` was not given): 68 to 69 steps of each edge at the
slow corner and 20 to 22 at the fast corner reported at least one, on the
MBIST controller's registers, the lane clock gates, the sequencer and one
snapshot macro's hold, while the reset was asserted. The SDF holds one
value for each delay, without sign-off's derates. A first sweep on layout
c11 was stopped after seven minutes, when the layout changed.
