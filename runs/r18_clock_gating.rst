r18: layout of the gated RTL
============================

The first layouts of release 1.3's RTL, with 64 new clock gates (specification,
section Clock gating), at the frozen outline, macro places, grid and pins. The
whole flow takes about a minute on four threads, so each attempt was built to
GDS and judged after the clock tree stage (the stage's own report) and on the
routed database, by sign-off's ``power`` and ``timing`` groups at 125 MHz
(``signoff run signoff/passaic_mfr_125.toml --only power,timing``, five
minutes). Placement itself did not change between attempts. Figures are from
``build/passaic_mfr/logs`` and the sign-off runs named below.

Hold margin of the closing ECO
------------------------------

``scripts/hold_gap.tcl`` wrote the hold slack at every endpoint of release
1.2's final layout at the fast corner twice: once with the flow's own
extraction, as the closing ECO sees it, and once with sign-off's fast
parasitics of run r16. Over the 4,817 endpoints whose flow slack lay between
0 and 0.25 ns, the flow was at most 0.055 ns more optimistic than sign-off
(a snapshot SRAM data input); the largest gap over every endpoint under
0.3 ns was 0.070 ns. The ECO's hold margin is therefore 0.07 ns, in place of
0.15 ns. On release 1.2's RTL with the new flow (attempt A0) the closing ECO
placed 100 hold buffers, against 744 in the layout of releases 1.1 and 1.2.

Attempts
--------

===  ============================================  ==============  =======  =======  =======  =======
run  change                                        latency, slow   skew     setup    hold     power
                                                   (finish, ns)    (ns)     (ns)     (ns)     (mW)
===  ============================================  ==============  =======  =======  =======  =======
A0   release 1.2 RTL, gate copies, hold 0.07 ns    1.55 to 1.87    0.324    n/r      n/r      n/r
A1   gated RTL, first clock tree                   1.37 to 2.98    1.608    +0.146   +0.098   42.66
A2   region and macro clock fixes                  1.44 to 1.93    0.495    +0.337   +0.108   41.92
===  ============================================  ==============  =======  =======  =======  =======

Setup, hold and power are sign-off's at 125 MHz, from its ``power`` and
``timing`` groups on each routed layout; n/r is not run. The A2 layout also gave 38.56 mW, setup +1.032 ns
and hold +0.108 ns at 115 MHz, with every check of the two groups passing.

A1. Each gate that drives registers spread over more than 300 um got a copy
per cluster, placed at the cluster's median (``flow/cts.tcl``), 120 gates in
all. The tree stage reported a latency of 1.46 to 2.81 ns and a skew of
1.35 ns. Two faults showed in the tree. The step that moves the lane trees'
cells into the lane region took every gated net, so the trees of the capture,
collar and FIFO gates were legalized into the middle of the die: leaf nets
spanned up to 1,040 um, 92 register clock pins had 0.203 ns of slew at the
typical corner against 0.150, and every register waited for the longest of
these branches (2.5 ns). Second, the SRAM clock pins were hung on the
earliest free leaf within 150 um, and with their neighbours gated that was
an upper branch 1.1 ns ahead of the capture registers. A trial with a reach
of 400 um found later leaves but gave 3.28 ns of latency and -0.16 ns of
setup after the tree, and was not routed. Sign-off also found one SRAM
address input (bank 8, ``A_ADDR[6]``) at 0.664 ns of slew against the
macro's 0.595 ns, driven by a one-fold gate 190 um away.

A2. Only the lane gates' trees join the lane region, and a gate copy joins
its gate's region. A copy serves at most 48 registers, eight leaves of six.
Each SRAM is clocked from the free net (one that no gate stops) nearest in
time to its capture registers less a lead of 0.1 ns (0.2 ns for the two
snapshot SRAMs, whose read to the lanes is the longest path), and where only
an earlier net lies within reach, buffers are added in series until the pin
is within 0.08 ns of that target (one to four buffers at seven SRAMs). The
tree now has 163 gates after the copies, latency 1.44 to 1.93 ns and skew
0.495 ns, within the 3.0 and 0.6 ns bounds. The address input was still at
0.623 ns. Clock slew passed.

A3 (the release build). The closing ECO repairs slew with a 15% margin and
puts a buffer halfway along each SRAM input net that stays above it; on A2's
database that was the one address net. This layout is judged in the release
run r19.

Hold buffers
------------

==============================  =====  =====  =====
stage                           CTS    route  ECO
==============================  =====  =====  =====
releases 1.1 and 1.2 (r16)      524    142    744
A0, release 1.2 RTL             459    173    100
A2, gated RTL                   504    153    198
==============================  =====  =====  =====

Not checked here
----------------

The attempts were judged on sign-off's power and timing groups alone. The
whole sign-off, the project's own checks and the hand-off are those of run
r19.
