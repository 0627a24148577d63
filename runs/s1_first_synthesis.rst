First synthesis and the lane count
==================================

The whole RTL was synthesized at 680 ps against the functional constraints,
once at eight lanes and once at four, from the same sources (commit of the
sequencer and data path). Registers keep their names and are not merged, so
that the sign-off's RTL comparison can follow them.

========================  ===========  ===========
figure                    ``LANES=8``  ``LANES=4``
========================  ===========  ===========
cells                     106,375      76,668
registers                 22,199       17,351
cell area (um2)           25,812       21,625
SLVT share                5.9%         3.9%
worst slack, estimate     -259 ps      -320 ps
========================  ===========  ===========

The plan sets the lane count to the value whose cell count comes nearest
85,000. Four lanes (76,668) is 8,300 away and eight lanes (106,375) is 21,400
away, so ``LANES`` is 4. The eight-lane design would also sit at the edge of
what one sign-off run fits on this machine (about 110,000 cells), before the
clock tree, hold buffers and scan add their share.

At four lanes a sweep costs 523 cycles, and the workload grid takes 50,924
cycles in the testbench, within the statement of work's 56,000 for four
lanes. The locked goal ``bench_grid_cycles`` still holds the eight-lane figure
of 32,000, so it stands in ``signoff/pending`` until the limit is set again.

Both runs miss the clock in the estimate. The worst path is the integer to
binary32 conversion of the refit unit, a 47-bit normalization in one stage,
at -320 ps. Synthesis relaxes the whole clock when one path is far out of
reach, so the lane multipliers (-318 ps) read worse than they are alone
(-30 ps in a run of the lane by itself). The conversion is split over more
stages first, and the next synthesis shows what remains.
