First routed layouts
====================

Synthesis first filled every path exactly to its layout estimate, and the
placed design missed 680 ps by 233 ps after global routing. Synthesis now aims
at 85% of the period with high effort, which met the estimate with 73 ps to
spare at 81,900 cells. After placement and the clock tree the slow corner read
-55 ps, on a lane's 16-bit squares and on the scan enable's func-mode budget in
the flow's own constraints. The squares were split into byte products at the
same latency, and the flow now times the free scan enable without an external
delay.

The first layout (l1, before the lane change) routed with no router violation
and no antenna violation. Sign-off on it, with ``--only
timing,placement,macros,grid,routing,power,ir``:

====================  ======================================
check                 result
====================  ======================================
slack                 PASS, setup +7.2 ps, hold +9.8 ps
clocks                PASS
placement, grid       PASS
routing, macros       PASS
power, ir             PASS, 136.6 mW
electrical            FAIL, 50 atom stream ports unbuffered
sdc                   OPEN, scan ports lack a func budget
====================  ======================================

The layout l2 (current RTL, every port buffered after global placement) routed
with no violation, +2.8 ps setup at SS and +9.7 ps hold at FF in the flow's
own timing, and was streamed to GDS. Sign-off did not run on it. Crossings and
structure, run on l1, fail as ``signoff/pending`` lists.
