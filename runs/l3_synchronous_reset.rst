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
with no violation. Layout l5 is the current one, and its sign-off result is
in the README.

The flat equivalence job proved the routed netlist of l5 equal to the RTL in
38 s. The same job on a copy with one gate changed ended undecided after 34
minutes, which fails the check.
