Layout l8: power recovery
=========================

Release 1.2 (layout l7 with ECO 1) drew 137.54 mW on the sign-off workload.
Layout l8 carries the same function, ports, pins and outline at 1.47 GHz and
draws 94.68 mW, with 1.98 mW of leakage and a setup slack of +18.2 ps at
SS (sign-off in the working build at commit 0aaf2e2, ``signoff_l8.txt``, and
the same figures in the release run of commit ee5d948,
``signoff_release_1_3.txt``). The testbench, its models and its cases are
those that release 1.2 passed.

Where the power went
--------------------

``power_breakdown_1_2.rst`` splits release 1.2's sign-off power by unit, cell
role and clock gating (``scripts/power_breakdown.py`` on the release run's
power check). Its main rows:

============================================  ==========  ======================================
row                                           mW          note
============================================  ==========  ======================================
SRAM clock pins, 14 macros                    55.38       never gated; accessed in 23.6 % of
                                                          cycles on average, so 42.33 mW of it
                                                          falls in cycles without an access
SRAM fixed figures of the specification       28.20       14 instances, not a design choice
registers                                     28.16       23.54 mW of it at the clock pins
clock buffers                                 12.08       773 cells
logic                                         8.57        lanes 5.64 mW
repair and hold buffers                       2.90        12,492 cells
leakage                                       2.07        1.80 mW in the macros, 0.27 mW in
                                                          cells, of which SLVT 0.195 mW
============================================  ==========  ======================================

The residual banks are accessed in 36 % of cycles, the kernel table in 35 %,
the intake buffers and the Gram store in 2 %, and the atom lists almost never.
The macro Liberty views charge 1.345 pJ at every clock edge, whether or not
``ce_in`` is asserted.

Changes
-------

Each change names its reason and the saving expected before the run.

=============================  ==================================  ================  ======================
change                         reason (row above)                  expected          measured
=============================  ==================================  ================  ======================
ECO 1 folded into ``rtl/``     release 1.2 carried it as a patch   none              none (same function)
clock gate in front of each    SRAM clock pins, 42.33 mW in idle   -42.4 mW          -42.38 mW (macro class, 85.75 to 43.37 mW)
SRAM, enabled by its ``ce``    cycles
SLVT cells with slack swapped  cell leakage, SLVT 0.195 of         -0.096 mW         -0.128 mW (try 4 to l8)
to LVT after routing           0.27 mW                             (TT estimate)
spare cells, 814               metal-only ECOs need them           +0.05 uW leakage  +0.13 mW, the flops'
                                                                                         clock pins; leakage
                                                                                         0.05 uW
=============================  ==================================  ================  ======================

*ECO 1.* ``eco1.patch`` applied to ``rtl/`` gives files byte for byte those
of release 1.2's patched copy, and the equivalence checker proved the
synthesized netlist of the folded RTL (commit e6c37e5, 80,054 cells, as
release 1.2's patched netlist) equal to that copy, flat, in 40 s
(``EQUIV PASS (proved)``). The run took the RTL of release 1.2 from git,
patched it as release 1.2's make did, and used the project's flat proof (the
synthesis ran the same script and constraints as ``make synth``):

.. code-block:: sh

   git archive dedbbd6 rtl tb | tar -x -C build/fold/r12
   patch -d build/fold/r12 -p1 < eco/eco1.patch
   git archive e6c37e5 rtl | tar -x -C build/fold/folded
   diff -r build/fold/r12/rtl build/fold/folded/rtl
   make synth BUILD=build/fold RTL="<folded files in design.json order>"
   make equiv BUILD=build/fold SYNTH_DIR=build/fold/synth \
       EQUIV_NETLIST=build/fold/synth/che.v RTL="<patched copy's files>"

*SRAM clock gates.* Each wrapper (``che_sram_*``) puts a ``che_clock_gate``
in front of its macro, enabled by the macro's own ``ce``, with the test
enable tied low. The macro does nothing on an edge with ``ce`` low, so every
read and write stays, and ``make sram-gate-proof`` proves each gated wrapper
equal to release 1.2's at ``rdata``, cycle for cycle, with a free clock
waveform and five controls that must fail (``tests/power/README.rst``). No
other RTL file changed. The expected saving is each macro's clock-pin power
times its share of idle cycles, less 14 gates. The first layout with gates
(try 4 below) measured 95.30 mW, 42.2 mW below release 1.2.

*Leakage.* Try 4 read 2.110 mW of leakage, over release 1.2's 2.07 mW, because
its SLVT share was 19.7 %. An SLVT cell leaks ten times its LVT twin
(NAND2x1: 10.1 nW against 1.0 nW at TT), and every flavour of a cell has the
same footprint and pins. The routed repair stage now swaps SLVT logic to LVT,
most slack first, wherever the cell's paths keep 20 ps of setup slack at SS,
and takes back swaps whose later neighbours slowed a path under that. Clock
cells keep their flavour. On l8 it swapped 13,268 of 17,806 candidates, and
the SLVT share fell to 5.7 %.

*Spare cells.* See below. Their leakage at TT is 0.73 nW an island (each
input tied to its lower-leakage level), 0.05 uW in all, as estimated before
the run and measured by the power check. Their 74 flops' clock pins draw
0.13 mW, which was not estimated beforehand.

Not taken, though the breakdown shows them:

* The refit's free-running registers take 8.93 mW at their clock pins while
  their outputs change in 1 % of cycles (``u_refit.acc``: 704 registers,
  1.25 mW, 0.0 %), and the row factor's 1,272 registers have no gate at all
  (2.26 mW). Gating them changes ``che_refit`` and ``che_rowfactor``, and a
  two-copy proof of ``che_refit`` stayed undecided in its induction step
  before (900 s at depth 4, record of ECO 1). The goal is met without them.
* The clock tree (12.08 mW) keeps its structure: trunk, buffer list and skew
  target are those of l7.

Layout attempts
---------------

Setup WNS at SS and hold WNS at FF in ps, from the flow's own timing, unless a
row says sign-off. GR is global route before and after its repair.

=====  =======================================  =========  ================  ==============  ===================
try    change                                   placement  GR                final           result
=====  =======================================  =========  ================  ==============  ===================
1      SRAM gates, flow as l7                   -262.0     -295.7            stopped         gate 138 ps at SS
                                                                                             with wire, SRAM
                                                                                             clocks 130 to 180 ps
                                                                                             late, hold buffers on
                                                                                             every SRAM input
2      gate beside the macro, fed from higher   (try 1)    -14.5 / -3.9      -5.7 / +10.3    22 pin rows moved;
       in the tree                                                                           lane 1 in the 20 um
                                                                                             gap west of the banks
3      pins placed as release 1.2               -148.3     -22.7 / -15.1     +10.0 / +10.0   pin check passes
4      spare cells                              -145.8     -9.8 / +15.6      +21.0 / +10.2   sign-off power
                                                                                             95.30 mW, leakage
                                                                                             2.110 mW (over)
5      SLVT to LVT after routing                -145.8     -9.8 / +15.6      +17.9 / +10.2   SLVT 5.7 %; clock
                                                                                             check failed, skew
                                                                                             62.1 ps, atom lists
                                                                                             latest
6, l8  SRAM gates sized ICGx3, hung on the      -145.8     -22.6 / +18.3     +16.3 / +10.5   clock 311.0 / 32.2 ps;
       tree without a buffer                                                                 release run: SIGNOFF
                                                                                             PASS, 30 passed
=====  =======================================  =========  ================  ==============  ===================

Try 1 kept the flow's macro hook-up, which takes each macro's clock pin off
the tree and hangs it on a buffer near a leaf. With the gate in front, the
gate's clock pin is taken off instead (``flow/cts.tcl``), but the placer had
put each gate beside its enable logic, up to 39 um from the macro. An ICGx1
across 13 um of wire took 138 ps at SS, and the hold repair then padded the
intake buffer's inputs until setup failed by 296 ps. The flow now places
each gate beside its macro's clock pin.

In try 2, ``place_pins`` placed 22 rows and pins differently from release 1.2,
because it follows the netlist's connections. The floorplan now places each
signal pin from ``flow/pin_placement.tcl``, written by
``scripts/pin_placement.py`` from release 1.2's routed DEF, and the pin check
passes on every later try. Try 2 also put lane 1's registers in a column 1 um
wide in the gap between the intake buffers and the residual banks, where its
multiplier paths ran 2.1 to 2.6 times their distance. With release 1.2's pins
the lanes sat as on l7 again, a few hundred registers of lanes 2 and 3 in
that gap, and their paths met (try 3).

Two repair settings were judged at global route on try 2's and try 4's
databases, and neither kept. Letting the routing stage's timing repair spend
more area for speed ended at -7.9 ps against -3.9 ps, with 22,180 SLVT cells
against 18,960. OpenROAD's ``repair_timing -recover_power`` changed no cell,
neither at global route nor after detailed routing, so the leakage recovery is
the flow's own swap.

In try 5 the clock check failed: with an ICGx1 between buffer and macro, the
atom lists' clocks came 50 ps behind the register median at SS even when fed
from the trunk, and 62.1 ps of skew was left after routing. Try 6 sizes each
SRAM's gate to ICGx3 and lets it hang on a tree net without a buffer of its
own, and the macros land from 262 to 278 ps against a median of 267 ps.

Spare cells
-----------

``flow/spares.tcl`` adds 74 islands after the scan chains are stitched, on a
grid of 14 columns by 9 rows (17.59 by 18.24 um), at the grid points whose
island clears every macro by its halo and every channel blockage. Each island
holds 11 RVT cells in one row, from west to east:

=========  ========================  =========================================
kind       cell                      inputs
=========  ========================  =========================================
flop       ``SDFHx1_ASAP7_75t_R``    D, SE, SI tied low, CLK on ``core_clk``
buf        ``BUFx2_ASAP7_75t_R``     tied low
nand2      ``NAND2xp5_ASAP7_75t_R``  tied low
tielo      ``TIELOx1_ASAP7_75t_R``   drives the island's low inputs
inv        ``INVx1_ASAP7_75t_R``     tied high
nor2       ``NOR2xp33_ASAP7_75t_R``  tied high
aoi22      ``AOI22xp5_ASAP7_75t_R``  tied high
tiehi      ``TIEHIx1_ASAP7_75t_R``   drives the island's high inputs
oai22      ``OAI22xp5_ASAP7_75t_R``  tied high
xor2       ``XOR2xp5_ASAP7_75t_R``   tied high
ao22       ``AO22x1_ASAP7_75t_R``    tied high; with the island's inverter on
                                     the select it serves as a two-input
                                     multiplexer, which the library lacks
=========  ========================  =========================================

That is 814 cells, 0.96 % of the 84,754 standard cells at that point. Cells
are named ``spare_<column>_<row>_<kind>_0`` and the tie nets
``spare_<column>_<row>_low`` and ``_high``. Outputs are open. The gates and
ties are dont_touch, so an ECO must unset that before rewiring one. The flops
are free, so the tree builder clocks them, and they stay outside the scan
chains. The floorplan check and the scan flush count them apart (74 spare
flops with a tied scan input). ``build/che/pnr/spare_cells.txt`` lists every
island.

Worst paths of l8
-----------------

From sign-off's timing of l8 (func mode; shift mode is the same for hold but
2.0 ps tighter at the same pin).

=============  =========================================  ========  ===============================================
check          path                                       slack     what limits it
=============  =========================================  ========  ===============================================
setup, SS      ``g_lane[1].u_lane.product_im[20]`` to     +18.2 ps  logic: 16 stages and 496 ps from clock to
               ``g_lane[1].u_lane.y[11]``                           data, the multiplier's carry tree into the
                                                                    accumulator; the capture clock comes 45 ps
                                                                    earlier on another branch of the lane's
                                                                    gated tree, 34 ps of which reconvergence
                                                                    gives back. Four cells on it are LVT after
                                                                    the leakage swap, which kept 20 ps here.
hold, FF       ``u_intake.ram0_wdata[32]`` to             +7.8 ps   the macro's 50 ps hold time, and its clock
               ``u_intake.u_inb0.u_macro`` ``wd_in[32]``            35 ps behind the launching register's,
                                                                    through the macro's own ICGx3 (62 ps at FF
                                                                    with the macro pin's 25 fF). The data path
                                                                    is clock to output and one inverter (86 ps).
=============  =========================================  ========  ===============================================

The next setup ends lie within 4 ps: ``atom_tready`` into the atom output's
occupancy count (+20.1 ps), another lane 1 product (+21.6 ps) and the refit
multiplier (+21.8 ps). The next hold ends are scan shifts between registers
(+10.7 ps and up). The intake buffer's write data is the one place where the
macro clock gates cost hold: release 1.2's worst hold at FF was +10.1 ps, on
``pilot_tdata[42]`` into ``u_intake.ram0_wdata[42]``.

Not checked
-----------

* The SRAM gate proofs use the behavioural models of the macros and of the
  ICG cell. A macro that needs clock edges while ``ce`` is low would break
  them, and the Liberty views state nothing either way.
* The macro power is the specification's fixed figure plus the Liberty clock
  pin energy, so the saving of the gates is as good as those views.
* The bench ran 47 s of the 40 s that sign-off allows in one run on a loaded
  machine, which sign-off notes.
