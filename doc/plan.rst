Binnacle-CHE specification
==========================

Binnacle-CHE estimates a sparse angle-delay channel for one component carrier
of a mmWave massive-MIMO receiver. It takes one grid of least-squares pilot
estimates (32 antenna ports by 64 pilot subcarriers), transforms it into the
angle-delay domain with a 2D DFT, and then runs orthogonal matching pursuit.
Each iteration finds the strongest remaining path, refines its position to an
eighth of a bin, refits the gains of every path found so far by least squares,
and subtracts the change from the residual grid. The search stops after the
programmed atom count (1 to 12), or when the strongest remaining peak falls
below the programmed threshold. One 46-bit record for each path leaves on the
atom stream.

The block is one flat hard macro (``che``) in ASAP7, closed at 625 ps on the
core clock (the 1.6 GHz grade), and the same layout serves the 1.47 GHz grade
at 680 ps. Everything that the ports and registers show is in the interface
description (Binnacle-CHE interface, all sections). This document gives the
arithmetic that the reference model and the RTL share bit for bit, the
processing order, the memories, the clocks and the floorplan.

Number formats
--------------

A point is one complex sample of 32 bits, with I in bits 31:16 and Q in bits
15:0, each a two's-complement Q1.15 value. Rounding is round-half-to-even
(RNE) throughout. ``rne(v, k)`` is the integer nearest to v / 2^k with ties to
even, and ``satN(v)`` clamps v to the N-bit signed range.

Floating point is IEEE 754 binary32 with these simplifications, which the
reference model follows:

* Every operation is a fused multiply-add ``fma(a, b, c) = round(a * b + c)``,
  computed exactly and rounded once to nearest even.
* A zero result is +0. A result whose magnitude is below 2^-126 after rounding
  is flushed to +0. Inputs are never subnormal, infinite or NaN.
* A result of 2^128 or more becomes infinity of its sign. No operation in a
  valid grid comes near that range.
* Integer to binary32 conversion is exact then rounded to nearest even.
* Binary32 to fixed conversion ``fix(x, f, N)`` is ``satN(rne(x * 2^f))``.

Complex operations are pairs of FMAs, one on the real and one on the
imaginary pipeline, always in this order:

========================  =================================================================
operation                 real part, imaginary part
========================  =================================================================
``cmac(acc, a, b)``       ``fma(-a.im, b.im, fma(a.re, b.re, acc.re))``,
= acc + a b               ``fma(a.im, b.re, fma(a.re, b.im, acc.im))``
``cmsub(acc, a, b)``      ``fma(a.im, b.im, fma(-a.re, b.re, acc.re))``,
= acc - a b               ``fma(-a.im, b.re, fma(-a.re, b.im, acc.im))``
``cmsubc(acc, a, b)``     ``fma(-a.im, b.im, fma(-a.re, b.re, acc.re))``,
= acc - conj(a) b         ``fma(a.im, b.re, fma(-a.re, b.im, acc.im))``
``cscale(a, r)``          ``fma(a.re, r, +0)``, ``fma(a.im, r, +0)`` with r real
========================  =================================================================

Grid and bank addressing
------------------------

The grid has 32 rows (antenna port r, angle after the transform) and 64
columns (subcarrier c, delay after the transform). The pilot stream carries it
row by row, four points a beat, beat b = 16 r + q holding columns 4q to 4q+3
(point k of the beat in ``tdata[32k+31:32k]``), with ``pilot_tlast`` on beat
511.

The intake buffer is two 256x128 macros. Beat b goes to ``u_inb0`` when bit 3
of b is 0 and to ``u_inb1`` otherwise, at word address {r, q[2:0]}.

A residual word holds the two points of stored columns 2w and 2w+1 of one row
(point 0 in bits 31:0), so a set of 1,024 words is addressed by row r (5 bits)
and word column w (5 bits). It lies in four 256x64 banks:

* bank = {r1 ^ r4 ^ w1 ^ w4, r0 ^ w0}
* word address in the bank = {r[4:0], w[4:2]}

Every access group below falls in four different banks, so no pass or sweep
ever waits on a bank.

===============================  ===========================================
access                           words in one cycle (eight lanes)
===============================  ===========================================
row pass read                    row r, words w, w+1, w+16, w+17 (w even, w < 16)
row pass write                   row r, words 4j to 4j+3
column pass read                 word column w, rows s, s+1, s+16, s+17 (s even, s < 16)
column pass write                word column w, rows 4j to 4j+3
sweep read and write             word column w, rows 4g to 4g+3
===============================  ===========================================

At four lanes a cycle takes half of each group: words w and w+16 (rows s and
s+16) for reads, two consecutive words (rows) for writes and sweeps.

Transform
---------

The 2D DFT is X[a][d] = (1/2048) sum over r and c of y[r][c] e^(-2 pi j a r /
32) e^(-2 pi j d c / 64). It runs as eleven radix-2 passes of a
constant-geometry decimation-in-frequency FFT: six along each row (64 points,
stages s = 0..5), then five along each column (32 points, stages s = 0..4).
Stage s of an N-point transform maps x to y by, for k = 0 .. N/2-1:

* y[2k] = sat16(rne(x[k] + x[k+N/2], 1)) for each of I and Q
* t = x[k] - x[k+N/2] (17 bits), e = (k >> s) << s, w = W_N^e,
  y[2k+1] = sat16(rne(t * w, 15)) for each of I and Q, the complex product
  taken exactly.

The twiddle W_64^e is {round(16384 cos(2 pi e / 64)), round(-16384 sin(2 pi e
/ 64))}, each a 16-bit signed value with 14 fraction bits (Q2.14), so +1 is
16384. The 32-point stages use W_64^(2e). After the eleven passes the grid is
scaled by 1/2048 and stands in bit-reversed order on both axes: stored row s
holds angle bitrev5(s), and stored column c holds delay bitrev6(c). The grid
keeps that order, since every sweep writes each point back to its own
address.

The first pass reads the intake buffer and writes set A, and each later pass
reads one set and writes the other, so the transformed grid ends in set A.

Peak search
-----------

The peak search runs on the points written by the last transform pass and by
the last update sweep of every iteration. Its measure is P = I^2 + Q^2
(unsigned, 32 bits, since two components of -32768 give 2^31). It keeps the largest P with its natural index (angle a =
bitrev5(s), delay d = bitrev6(c)). Of equal values the lowest 64 a + d wins.

Refinement
----------

The refinement reads the peak's four neighbours with circular wrap: (a-1, d),
(a+1, d), (a, d-1), (a, d+1), each at its stored address. For each axis, with
the peak's P0 and the neighbours' P- and P+:

* if P+ > P-, the side is +1 and Pn = P+, else the side is -1 and Pn = P-
* count = the number of k in 0..3 with Pn (15 - 2k)^2 >= P0 (2k + 1)^2, so
  the multipliers are 225:1, 169:9, 121:25 and 81:49
* offset = side * count, from -4 to +4

This is the neighbour ratio ``|Xn| / (|X0| + |Xn|)`` of a Dirichlet kernel,
quantized to eighths without a square root or a division. A position is a
count of eighths modulo 8N (256 for angle, 512 for delay). Its canonical form
is an index i = ((p + 4) >> 3) mod N and an offset o = ((p + 4) mod 8) - 4,
from -4 to +3, so an offset of +4 becomes the next bin with -4. Kernel addresses, Gram
differences and the duplicate test all use the canonical form.

Kernels and the kernel table
----------------------------

A path with gain g at fractional angle alpha and delay tau (in bins) appears
in the grid as g K32(alpha - a) K64(tau - d), where K_N(x) = (1/N) sum over n
of e^(2 pi j x n / N). The kernel table holds K_N quantized to Q1.15
(sat16(rne(32768 K))), for each canonical offset o and distance m:

* angle: Ta[o][m] = K32(o/8 - m), m = 0..31
* delay: Td[o][m] = K64(o/8 - m), m = 0..63

An atom at index i and offset o reaches bin x through m = (x - i) mod N. The
table is laid out by residue class to match the bit-reversed grid:

============  =========================  ===================================
words         address                    point k of the word
============  =========================  ===================================
angle         8 (o + 4) + e, e < 8       Ta[o][e + 8k]
delay         64 + 16 (o + 4) + e, e<16  Td[o][e + 16k]
============  =========================  ===================================

Addresses 192 to 255 are not used. A sweep then reads one delay word every
two cycles and one angle word every 32 cycles, for any atom position.

Correlation sweep
-----------------

The new atom k at (ia, oa, id, od) is correlated with the residual R. For each
stored row with angle a, ka = Ta[oa][(a - ia) mod 32], and for each point of
the row kd = Td[od][(d - id) mod 64]:

* S = sum over the row of R conj(kd), exact
* s = rne(S, 15) per component
* c = sum over the rows of s conj(ka), exact, in units of 2^-30
* c_k = binary32(c * 2^-30)

Both sums are exact, so their order is free.

Gram entries
------------

The Gram entry between the new atom k and a held atom j is G_kj = A_k^H A_j =
K32(Δa) K64(Δd), where Δ is the position of j minus that of k in eighths,
modulo 8N. With Δ in canonical form (i, o), the table gives K_N(Δ) as
T[o][(-i) mod N]. G_kj is the exact complex product of the two Q1.15 values,
converted to binary32 at 2^-30. G_kk comes the same way from Δ = 0.

Refit
-----

Iteration k (from 0) holds atoms 0..k-1 with their Cholesky rows L, the
reciprocal diagonal r_j = 1 / L_jj, the right-hand side b, the forward result
z and the gains x. With the new atom's c_k and Gram row:

1. b_k = c_k, then for j = 0..k-1: b_k = cmac(b_k, G_kj, x_j).
2. For j = 0..k-1, acc_j = G_kj. For m = 0..k-1 in order: L_km = cscale(acc_m,
   r_m), then for every j in m+1..k-1: acc_j = cmsubc(acc_j, L_jm, L_km).
3. d = Re(G_kk), then for m = 0..k-1: d = fma(-L_km.re, L_km.re, d), d =
   fma(-L_km.im, L_km.im, d). If d is not above zero, the search stops
   (pivot) and atom k is not taken.
4. r_k = rsqrt(d) as below.
5. acc = b_k, for j = 0..k-1: acc = cmsub(acc, L_kj, z_j). z_k = cscale(acc,
   r_k).
6. For every j in 0..k, acc_j = z_j. For m = k down to 1: x_m = cscale(acc_m,
   r_m), then for every j < m: acc_j = cmsubc(acc_j, L_mj, x_m). Last, x_0 =
   cscale(acc_0, r_0).
7. The gain change of atom j is Δx_j = x_j(new) - x_j(old), each part as
   fma(x_old, -1, x_new), with x_k(old) = +0.

The order of independent operations is free, but each accumulator takes its
terms in the order given, so the RTL and the model agree bit for bit.

rsqrt(d) for a positive normal d = 2^E (1 + F / 2^23): q = E mod 2, h = (E -
q) / 2, t = F[22:17]. The seed is y0 = S[q][t] 2^-h, with S[q][t] =
round(512 / sqrt((1 + (t + 0.5) / 64) 2^q)) / 512 (ties cannot occur). Then
hd = fma(d, 0.5, +0), and twice: y2 = fma(y, y, +0), u = fma(-hd, y2, 1.5), y
= fma(y, u, +0). The result is r_k.

Update sweep
------------

One update sweep for atom j (j = 0..k, in that order) follows each refit,
unless the atom count has been reached. With dq = fix(Δx_j, 15, 18) per
component, for each stored row (angle a) the row factor is f = sat18(rne(dq
ka, 15)) per component, and each point of the row becomes R' = sat16(R -
rne(f kd, 15)) per component, with ka and kd as in the correlation sweep for
atom j's position. The peak search runs on the last update sweep of the
iteration.

Indexes outside a table
-----------------------

Changed in ECO 1, and part of the RTL since release 1.3. Some small tables
are read in every cycle at an index that the control computes whether or not
the value is then used. An index outside
a table's range reads zero. Release 1.1 left that value undefined.

=============  =========================  ======================  ==============================
unit           table (entries)            index                   past the end in operation
=============  =========================  ======================  ==============================
che_refit      atom angle and delay       Gram entry number,      entry 12, after the Gram reads
               positions (12)             4 bits                  of a twelfth atom until the
                                                                  next refit; the value is unused
che_refit      thread states (6)          next planning and       never
                                          deciding slot, 3 bits
che_refit      kept store operands (6)    issue slot, 3 bits      never
che_refit      row-ready flags (11)       planned row, 4 bits     never
che_refit      load-ready flags (11)      least-slack row,        never
                                          4 bits
che_rowfactor  rounded row sums and       step row, 2 bits        row 2, while idle after each
               kernel values (2)                                  factor pass; the multiplier's
                                                                  valid bit is clear then
=============  =========================  ======================  ==============================

No port of ``che`` shows a value read past the end, before or after ECO 1.

Iteration and stopping
----------------------

======  ===================================================================
step    action
======  ===================================================================
1       Take the peak from the last search. If P is below the threshold,
        stop (threshold).
2       Refine the peak to a canonical position.
3       If the position equals a held atom's, stop (duplicate).
4       Run the correlation sweep for c_k.
5       Refit. A pivot not above zero stops the search (pivot).
6       Take atom k. If k + 1 equals the atom count, stop (count).
7       Run the update sweeps for atoms 0..k, then go to step 1.
======  ===================================================================

The records are the taken atoms in the order found, each with its final gain
fix(x_j, 13, 14) per component. A grid in which no atom is taken sends one
empty record.

Cycle budget
------------

A pass or sweep moves eight points a cycle (four at ``LANES = 4``) through
address register, macro read, read register, read crossbar, lane stages,
write crossbar, write register and macro write. From a bank read to the
updated point's write takes at most 11 cycles, and a chained pass or sweep
issues its first read 11 cycles after the last read of the one before, so a
sweep costs 2048 / LANES + 10 cycles (266 at eight lanes, 522 at four). The
table estimates a 12-atom grid at eight lanes.

======================================  =====  ======  ======
step                                    count  cycles  total
======================================  =====  ======  ======
transform passes                        11     266     2,926
refinements                             12     30      360
correlation sweeps                      12     266     3,192
refits                                  12     300     3,600
update sweeps (1 + 2 + ... + 11)        66     266     17,556
record writes and drain                 1      40      40
estimate at ``LANES = 8``                              27,674
======================================  =====  ======  ======

The design takes 28,254 cycles for a 12-atom grid at ``LANES = 8`` and 50,980
at ``LANES = 4``. The cycles outside the sweeps grow with the atom index,
from about 200 at the second atom to about 600 at the twelfth. The limit,
measured as ``grid_cycles``, is 32,000 cycles at eight lanes and 56,000 at
four.

Memories
--------

Every macro is single-ported and takes one access a cycle. Read data leaves
the macro about 240 ps after the clock edge at SS (218 ps in its typical-only
Liberty, plus the 10% derate that sign-off adds), so each read is captured in
a register next to the macro with no logic in front, and each address, data
and write enable comes from a register next to the macro.

=================================  ================  ===========================
instances                          macro             use
=================================  ================  ===========================
``u_res_a0`` .. ``u_res_a3``       fakeram_256x64    residual set A
``u_res_b0`` .. ``u_res_b3``       fakeram_256x64    residual set B
``u_inb0``, ``u_inb1``             fakeram_256x128   intake buffer
``u_ktab``                         fakeram_256x128   kernel table
``u_gram``                         fakeram7_128x64   Gram and Cholesky store
``u_alist0``, ``u_alist1``         fakeram_32x46     atom lists
=================================  ================  ===========================

The kit's behavioural models OR each write into the old word, and
fakeram7_128x64 has none, so the project's own models in ``tb/models`` stand
for every macro in simulation and at sign-off.

Changed in release 1.3. Each macro's clock passes through a clock gate of its
own in the SRAM wrapper, enabled by the macro's chip enable, with the test
enable held low. A macro does nothing on an edge with its chip enable low, so
the gate keeps every access, and it stops the clock pin in the cycles without
one. The macro Liberty views charge the clock pin's energy at every edge, and
the workload accesses the residual banks in about 36% of cycles and the other
macros in 35% or less, so the gates save about 42 mW.

Clocks and resets
-----------------

``core_clk`` (1.6 GHz, or 1.47 GHz in the slower grade) clocks everything but the ring node, which runs on
``ring_clk`` (200 MHz). The two are asynchronous. Every signal that crosses
goes through a two-stage synchronizer (``che_sync``), and data that crosses
with it is held stable from before the request until after the
acknowledgement, so the receiving side never samples a changing word.

======================  ==============================================
crossing                scheme
======================  ==============================================
enable, ring to core    level through a synchronizer
committed set           request and acknowledge, data held
kernel word             request and acknowledge, data held
status mirror           free-running request and acknowledge, data held
core reset state        level through a synchronizer
======================  ==============================================

Each reset pin is sampled through two stages of its own domain
(``che_reset_sync``), for assertion as well as release, and the second stage
loads two copies. One copy drives every register's synchronous reset and the
clock gates' override, and the other drives only the gates of
``pilot_tready``, ``atom_tvalid`` and ``ring_out_valid``. Both copies load at
the same edge, so the ports and the logic enter and leave reset together, and
every path from them is timed like any other register's. The port copy's low
fanout keeps the port gates off the reset tree's delay. Since RTL 2.0 the
core's synchronizer loads a third copy from the same stage for
``atom_tvalid`` alone, because the synchronizer stands at the west edge and
the atom stream leaves at the east, and 340 ps after the clock leave no room
for that wire at 625 ps. Clock gates
(``che_clock_gate``) are forced open while their domain is in reset, so that
registers behind a closed gate still take their synchronous reset. A reset of
20 ns holds every core register in reset for at least 26 core edges and every
ring register for at least three ring edges, which covers the two
synchronizer stages of the other domain and one handshake step.

The core's synchronizer also stretches its reset with a thermometer of eight
flops behind the second stage. The core leaves reset at the later of the
ninth ``core_clk`` edge after the reset acts and the third edge after the pin
rises. A further pulse whose third edge comes no later than that release ends
the reset at the later of that release and the third edge after its own
rise, and adds no nine cycles of its own. Nine cycles (5.625 ns at 625 ps)
cover a ring period, the set-up, hold and uncertainty of the ring's
synchronizer and a 100 ps distortion allowance (5.36 ns), so a core reset of
any width reaches the ring. Release 1.4 (ECO 2) held the core for eight
cycles, which covers that width at 680 ps only. The ring's synchronizer has no
stretch.

Scan and modes
--------------

The design is full scan with mux-D scan flops, stitched by location after
global placement: 15 chains on ``core_clk`` and one on ``ring_clk``, so that no
chain crosses a domain. The reset synchronizers' flops stay out of the chains, so that no chain
passes through a synchronizer. The thermometer flops
of the reset stretch follow the second stage, so they are ordinary core registers and are on
the chains. In mode ``shift`` both clock pins
run at 200 MHz and ``scan_en`` and ``scan_mode`` are held at 1 by case
analysis. In mode ``func`` both are held at 0. ``scan_mode`` also bypasses the
reset synchronizers. The flow's own constraints leave ``scan_en`` free, so
that hold repair sees the shift paths.

Clock and supply budgets
------------------------

A core cycle of 625 ps at SS (0.63 V, 100 C) is spent as follows on a
register-to-register path:

====================================  ========
item                                  ps
====================================  ========
clock-to-output of a DFFHQN flop      about 90
setup of the capturing flop           about 20
setup uncertainty                     20
5% late derate on a 500 ps path       about 25
logic and wire                        about 470
====================================  ========

Synthesis aims at 85% of the period, so that placement, the clock tree and
the scan muxes find about 95 ps left. The deepest stages are multiplies, so
each is cut into parts no wider than a nibble of one factor (the lanes'
18x16 products as four 18x5 parts, the refit's 24x24 significand product as
six 24x4 parts), and the next stage, which only adds, sums them. The same
layout runs at 680 ps with 55 ps more on every path. The clock tree may add at most 380 ps
of insertion and 60 ps of skew, counting the macros' clock pins, because the
port budgets count from the registers' mean clock arrival and skew comes off
every path.

The static drop may reach 2% of 0.63 V, 12.6 mV, on each rail. The grid of
M8 and M9 straps over M1 and M2 rails keeps the block's own drop near 1%, so
that the chip's grid may use the other half.

Floorplan
---------

The outline is a 3:2 rectangle at 56% starting utilization, counting
standard cells and macros over the core. The RTL is frozen, and its
synthesized netlist (82,027 cells at ``LANES = 4``) gives this outline:

================================  ==============
figure                            value
================================  ==============
standard cell area                12,250 um2
macro area                        10,329 um2
core area at 56%                  40,319 um2
core (608 rows by 4,561 sites)    246.29 x 164.16 um
die, with row and site margins    252.77 x 168.48 um
================================  ==============

The outline is fixed at these figures from the RTL freeze on, so a later
synthesis does not move the die (252.77 x 168.48 um, 42,587 um2). The
floorplan script prints the utilization that the netlist gives on it, and the
floorplan check holds that figure between 55% and 66%. After the freeze, an
RTL change needs a reason from a report, a review finding or a failing test,
and is recorded in ``runs/``.

Data flows from west to east. The two intake macros stand face to face at
the west edge behind the pilot input registers, since two 84 um macros cannot
stack in a 163 um core. The eight residual banks form four face-to-face pairs
in a 2 by 2 block in the middle, each pair sharing an 18 um channel that holds
both macros' own registers. A channel must be at least 14 um wide, because
narrower rows beside a macro get no tap cells. The lanes are placed around the
bank block, and the kernel table faces them. The Gram and Cholesky store and
the two atom lists stand at the east, the atom lists on the east edge beside
the atom stream pins. The ring node, its synchronizers and the scan pins lie
along the south edge, and ``core_clk`` enters at the southwest corner.

Each crossbar stage runs register to register over at most 200 um of
buffered wire, about 490 ps at SS with three multiplexer levels, setup,
uncertainty and OCV. The layout check reports that distance for every
crossbar path after global placement, and holds the lanes' local density at
70% or below.

Signals route on M2 to M7, and M1 serves the cell pins. The core grid uses
the M1 and M2 rails and straps on M8 and M9 only, joined by via stacks two
cuts wide. The M9 straps (0.4 um on a 2.4 um pitch) are the block's supply
pins.

Each SRAM has its supply pins on M4, as horizontal lines 0.768 um apart for
each net. A macro grid over each macro reaches them in three steps:

==================  ==========================================  ===========
layer               shapes                                      extent
==================  ==========================================  ===========
M5                  0.12 um vertical straps, 2 um apart,        macro only
                    crossing every M4 supply line
M8                  0.2 um horizontal straps, one over each M4  macro only
                    supply line, joined to the M5 straps
M9                  the core's straps, crossing the M8 straps   whole block
==================  ==========================================  ===========

A stack straight from M8 to the M4 lines would land along the whole length
of each parallel line, and drew 16 um long M7 shapes across that vertical
layer, against the rule's 0.64 um. The M5 straps cross the M4 lines instead,
so every stack lands on a small crossing. The M5 power shapes lie inside the
macros' footprints, over area that the macros' obstructions already take
from the signal layers, so M1 to M7 stay free for signals everywhere else.
The floorplan check fails on any power shape on M3 to M7 outside a macro's
footprint, other than the small landing pads (at most 0.5 um a side) of the
rails' via stacks.

The clock enters at the southwest corner and runs on a pre-placed trunk of
three large buffers on M6 and M7, with double spacing, to the centre of the
bank block. The tree grows from there, and the SRAM clock pins hang on the
register tree, each on its own buffer next to the pin, so that no macro is
clocked early. The targets are an insertion delay of at most 380 ps and a
skew of at most 60 ps at every corner, counting the macros' clock pins.
