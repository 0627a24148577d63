Synchronous reset assertion, abort record and macro clocks
==========================================================

A second review of the plan showed that each reset pin gated the port
handshakes and forced the clock gates open directly, so a reset asserted just
before a clock edge could change ``pilot_tready``, ``atom_tvalid`` and
``ring_out_valid`` inside a neighbour's setup window. Each reset pin now passes
through its domain's synchronizer for assertion as well as release, and two
copies loaded from the second stage drive the registers and the port gates at
one edge. After every core reset the atom stream starts with an abort record.

Layout l3 (first synthesis of that RTL, 84,315 cells) met timing in the flow
(+12.0 ps at SS, +10.2 ps at FF) and sign-off passed slack, electrical, equiv,
rtl, LVS, structure and macros on it. Its crossings check failed in two ways:

* synthesis had built the scan-mode reset select as an ``OA222`` with a
  consensus term, so the ring reset pin reached 300 registers and a clock
  gate's enable even with ``scan_mode`` held at 0
* the kernel table's write data register took the ring's held word every
  cycle, with no enable that follows from the request's synchronizer

The select is now an instantiated ``AO22x1`` cell, and the write data loads
only on a kernel write. The testbench, brought to the new reset timing, then
found ``pilot_tready`` one cycle late after every core reset, and its ready
register now resets to 1.

Layout l4 missed the project's clock target: 86 ps of skew at SS, with
``u_res_a3`` at 216 ps and ``u_res_a1`` at 302 ps. The macro hook-up had taken
a net that feeds clock gates for a leaf, because a clock gate counted as a
register, and its buffer at the pin hung a long wire on the parent net. Clock
gates now mark a net as inner, and each macro's buffer takes whichever of four
hook-ups lands nearest the registers' median arrival.

==================  ==========  ==========  ==========
figure              l3          l4          l5
==================  ==========  ==========  ==========
cells (synthesis)   84,315      80,967      82,027
SLVT share          21.3%       11.0%       13.8%
setup WNS, SS (ps)  +12.0       +15.2       +20.5
hold WNS, FF (ps)   +10.2       +10.2       +10.6
clock skew, SS      -           85.9 ps     23.9 ps
insertion, SS       -           302.2 ps    283.3 ps
router violations   0           0           0
==================  ==========  ==========  ==========

Slack figures are the flow's own after the routed ECO, and the clock figures
come from the project's clock check on the final database with its
parasitics. Global routing of l5 left 1,551 edges over their adjusted
capacity by 1,612 tracks, all with free tracks, and detailed routing ended
with no violation. Sign-off on l5 passed every check but DRC, sdc and goals. DRC found 434
M7.W.2 markers: the stacks from the M8 straps to each macro's parallel M4
supply lines spanned the macro's width and drew 16 um of M7 across the
vertical layer. Limiting the stacks' cut count left the enclosures as long,
and split cuts cut four banks off VDD. The macro grid now crosses the M4 lines
with M5 straps (0.12 um, 4 um pitch), and every stack lands on a small
crossing. Layout l6 then routed with no violation, +18.6 ps at SS and
+10.3 ps at FF in the flow, 28 ps of clock skew, and passed sign-off's DRC.
Its sign-off figures are in ``signoff.csv`` and its verdict lines in
``signoff_l6.txt``.

The flat equivalence job proved the routed netlist of l5 equal to the RTL in
38 s. The same job on a copy with one gate changed ended undecided after 34
minutes, which fails the check.
