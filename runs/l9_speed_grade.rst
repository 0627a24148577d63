Layout l9: the 1.6 GHz speed grade
==================================

Release 2.0 is one layout, l9, signed off at two grades: 625 ps on
``core_clk`` (1.6 GHz, ``signoff/che_1600.toml``) and 680 ps (1.47 GHz,
``signoff/che.toml``). It keeps release 1.4's die, pins, pin order, supply
straps, register map, record format and port list, and every port budget in
picoseconds. Figures below name the run that made them. "Flow" figures are
the layout flow's own timer at SS, "sign-off" figures are the sign-off
command's.

Trial at 625 ps
---------------

The trial took release 1.4's RTL with ECO 2 folded into ``rtl/`` (commit
22c762d) through the unchanged l8 flow at 625 ps: synthesis (82,269 cells,
SLVT 15.8%), placement, the clock tree with its repair, and global routing
(``make pnr-route BUILD=build/trial ROUTE_WNS_LIMIT=0``). The fold was proved
first: ``eco2.patch`` applied to release 1.4's RTL gives ``rtl/`` byte for
byte, and the flat proof of the trial's synthesized netlist against that
patched copy ended ``EQUIV PASS (proved)`` in 27 s.

=================================  =========  ==========  ==========
stage (trial, flow timer, SS)      WNS        TNS         endpoints
=================================  =========  ==========  ==========
placement, ideal clocks            -229.6 ps  -70.6 ns    1,614
after the tree and its repair      -75.5 ps   -57.0 ns    1,661
global routes, before repair       -80.5 ps   -59.0 ns    1,665
global routes, after repair        +6.1 ps    0           0
detailed routes                    +9.0 ps    0           0
=================================  =========  ==========  ==========

The failing endpoints were grouped into classes by unit, launching and
capturing register (``make endpoint-classes``, ``flow/endpoint_classes.tcl``
and ``scripts/endpoint_classes.py``). After the tree, by unit: lanes 897,
refit 477, sequencer with the row factor 256, peak search 26, intake 3,
reset synchronizer 1, atom output 1. The largest classes:

=====  ========  ======  =============  ====================================  ==============================
count  worst     stages  unit           from, to                              what limits it
=====  ========  ======  =============  ====================================  ==============================
~500   -75.5 ps  17-21   lanes          ``c1_*``, ``x1_*`` to the byte        an 18x9 and 18x8 multiply in
                                        products ``low_*``, ``high_*``        one stage
~120   -72.9 ps  17-20   refit FMA      ``operand_b_*`` to                    a 24x8 multiply in one stage
                                        ``s1_product_*``
~130   -72.8 ps  17-20   row factor     ``m1_y_*``, ``m1_x_*`` to the byte    an 18x9 multiply in one stage
                                        products
~110   -69.7 ps  14-15   refit          ``kernel_*_copy`` to ``pieces``       9x9 byte products, each kernel
                                                                              byte feeding eight
25     -64.9 ps  15      peak search    ``step`` to ``side_high``             compare and select
~80    -61.6 ps  12-16   lanes          ``y`` to the squares, ``cross``,      8x8 byte squares and the sum
                                        ``power``                             of six terms
1      -50.8 ps  6       reset sync     ``port_copy`` to ``atom_tvalid``      the wire from the reset pin's
                                                                              corner to the east edge
=====  ========  ======  =============  ====================================  ==============================

On global routes before repair the same classes led (refit ``pieces``
-79.3 ps, ``atom_tvalid`` -70.2 ps). After the routing stage's repair one
endpoint stayed within 0 ps in a fresh session, ``pilot_tvalid`` into the
intake buffer's write clock gate (-0.9 ps).

The trial's routed layout signed off at +7.6 ps of setup at 625 ps
(``--only slack``). The worst path was ``scan_in[9]`` to the scan input of
``u_peak.neighbour[86]``, across the die through five repeaters: at 625 ps
the scan ports' fixed 340 ps budget leaves 285 ps, where 680 ps left 340.
The next were ``atom_tready`` into ``u_atom_out.show_copy[2]`` (+14.6 ps),
the row factor's byte product join (+15.4 ps) and the peak search (+15.5 ps).

Changes
-------

Each change is made at a class's cause, and its gain was measured on a full
layout run at 625 ps (flow timer at SS, sign-off for the last column).

=====================================  =================================  ==========  ==========  ===========
change                                 class                              after tree  routed      sign-off
=====================================  =================================  ==========  ==========  ===========
trial (22c762d)                        -                                  -75.5 ps    +9.0 ps     +7.6 ps
a1: scan chains turned so that their   ``scan_in`` to a far chain head    -70.5 ps    +6.0 ps     +12.6 ps
ends face their scan pins (8e39163)
a2: reset stretch of 9 cycles, and     ``atom_tvalid`` from the shared    -38.4 ps    +11.3 ps    +16.4 ps
a reset copy of its own for            port copy
``atom_tvalid`` (e48c861, d068116)
a3: nibble parts in the lanes' and     lanes' and FMA's multiplies        +1.7 ps     +17.9 ps    +12.7 ps
the FMA's multiply stages (542c270),
this is l9
=====================================  =================================  ==========  ==========  ===========

Placement is not a smooth function of the netlist: run a2's placement (ideal
clocks) was 60 ps better than a1's although only the reset synchronizer
changed, so the after-tree column moves by some tens of picoseconds from run
to run. The lanes' and FMA's change is the one that took the after-tree
figure from -38.4 ps to +1.7 ps, inside the aim of about 5% of the period
(31 ps).

*Scan chains.* The stitch cuts a location order into chains, so a chain's
head may lie far from its ``scan_in`` pin. It now starts each chain at the
end that lies nearer its ``scan_in`` and ``scan_out`` pins
(``flow/scan_stitch.tcl``). This is a layout change, not RTL.

*Reset stretch.* The width that the ring needs is 5,359 ps (ring period,
the ring synchronizer flop's largest Liberty set-up 59.8 ps and hold 29.6
ps, 150 ps ring and 20 ps core uncertainty, a 100 ps distortion allowance),
which is 8.57 cycles at 625 ps and 7.88 at 680 ps (``eco/proofs``), so RTL
2.0 holds the core reset for 9 cycles where release 1.4 held it for 8. The
short-reset test, which now takes the core period at run time, passes its
144 cases at 624, 625 and 680 ps with 9 cycles. With 8 cycles at 625 ps it
fails 32 cases, at widths 1 to 8, all on its check of the held width. No case
hangs, because the simulation has no set-up, hold or skew at the ring's first
stage. On release 1.3's synchronizer it fails 32 cases at 624 ps, 8 of them
hangs at widths 1 to 6.

*Atom port reset copy.* ``atom_tvalid`` is gated by the core's port reset
copy, which sits with the synchronizer near the reset pin at the west, while
the atom pins are at the east. Registering ``atom_tvalid`` inside the atom
output unit was tried and fails the locked testbench, which wants the port
low from the third edge after the reset pin falls. The synchronizer now
loads a third copy from the same stage (``FAR_PORT_COPY``), with its own
scan select, for ``atom_tvalid`` alone, so the long wire is a full-cycle path
between registers. The stretch proofs cover the third copy (15 jobs, a
control that loads it without the stretch fails). A version that only
duplicated the shown slot's valid flag inside the atom output unit was proved
equal to release 1.4's unit but gained about 1 ps, and was not kept.

*Multiplies.* Each lane formed its four 18x16 products as byte parts (18x9
and 18x8) in one stage and added two parts in the next. It now forms four
nibble parts (18x5, the top one signed) and sums four in the next stage. The
refit FMA formed its 24x24 significand product as three 24x8 parts and now
forms six 24x4 parts, summed in its second stage as before. No stage is
added, so every latency and the turnaround stay. The change adds about 700
flops (84,025 cells in synthesis, against 81,322 for run a2).

Classes not changed, with the reason: the row factor's multiply (-27.2 ps
after the tree in run a2, and +16.4 ps at sign-off) and the refit's
``pieces`` (-30.0 ps in run a2) are met by the layout's repair with margin at
sign-off; the peak search and the lanes' squares did not reach the worst
twenty at sign-off in any run.

Turnaround and grid cycles
--------------------------

The bank read to the updated point's write stays at 11 cycles: the
sequencer's descriptor pipeline writes from stage 10 (``write_desc =
desc[10]``) before and after, and the lanes' latency did not change. The
sign-off bench gives 50,980 grid cycles, 100% pass efficiency and no bank
conflict, as release 1.4: 31.86 us a grid at 625 ps and 34.67 us at 680 ps.

RTL 2.0 proofs and tests
------------------------

=====================  =======================================================
unit                   proof or test
=====================  =======================================================
``che_reset_sync``     two-copy proofs against release 1.3's synchronizer
                       and the width derivation (``make reset-proof``); the
                       short-reset test at three periods
``che``                the same, for the parameters and the third copy's
                       wiring; the locked bench
``che_lane``           two-copy proof against release 1.4's unit at every
                       output (``make retime-proof``), with the byte-to-nibble
                       product identities proved as lemmas; the lane product
                       check; the locked bench at 0.624 and 0.68 ns, the
                       reference model's checks and sign-off's mutants
``che_fma``            the same, without the lane product check
=====================  =======================================================

Layout l9
---------

l9 is run a3 built in the working build of commit 542c270 and later (the
later commits change no input of the layout). Its outline, pins, power grid,
clock gates, scan chains and spare-cell plan are l8's. The pin check passes
against the integration guide's tables, which are release 1.4's abstract,
and the pin and strap tables regenerated from l9's DEF are byte for byte
those of l8 with ECO 2.

Sign-off of l9
--------------

Both configurations signed off the working build with ``--record``
(``signoff_l9.txt``): SIGNOFF PASS for ``che_1600`` (28 passed) and for
``che`` (29 passed, its fault entry among them), with every goal met.

==========================  ==========================  ==========================
figure                      ``che_1600``, 625 ps        ``che``, 680 ps
==========================  ==========================  ==========================
setup at SS                 +12.7 ps (goal +10)         +67.7 ps (goal +10)
hold at FF                  +8.6 ps func, +6.6 ps       +8.6 ps func, +6.6 ps
                            shift                       shift
workload power              104.83 mW (goal 123.7)      96.77 mW (goal 123.7)
leakage                     2.00 mW (goal 2.25)         2.00 mW (goal 2.25)
static IR drop, VDD / VSS   0.45% / 0.71%               0.41% / 0.65%
grid cycles, 12 atoms       50,980 (31.86 us)           50,980 (34.67 us)
mutants caught              26 of 30, 19 of 20          26 of 30, 19 of 20
DRC                         0                           0
==========================  ==========================  ==========================

The drop is higher at 625 ps because the macro powers of ``che_1600`` are
scaled by 680 / 625 and the cells switch more often.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of a8bf5c0
beside the locked limits, with HOME unset, from 02:49 to 04:17 UTC
(``signoff_release_2_0.txt``). It rebuilt l9 byte for byte (DEF md5
2c1665f7...) and printed SIGNOFF PASS for ``che_1600`` (29 passed) and
``che`` (30 passed, faults 8 of 8), with the same figures as above. Every
project check passed but the views check (below), so the target ended with
exit 2. The views check stopped at its 680 ps part, and its 625 ps part and
the pin check were then run by hand on the same build: the views check
failed on the same port, and the pin check passed.

Worst paths at 625 ps
---------------------

==============  ===============================================  ========  ===========================================
check           path                                             slack     what limits it
==============  ===============================================  ========  ===========================================
setup, SS       ``scan_in[4]`` to the scan input of              +12.7 ps  the scan port's 340 ps budget, 285 ps left
                ``u_refit.product_qq[25]``                                 at 625 ps, for the input buffer, a slew
                                                                           repair buffer and a 75 ps hold buffer
                                                                           that the flow put on the link
setup, SS       ``scan_in[8]`` to ``u_atom_out.list1_we``        +18.6 ps  the same budget across the die
setup, SS       ``atom_tready`` to ``u_atom_out.occupancy[1]``   +19.7 ps  the atom port's 340 ps budget, with the
                                                                           acceptance AND and its fanout
setup, SS       ``g_lane[1].u_lane.y[1]`` to                     +20.1 ps  the lanes' 8x8 byte squares
                ``square_low_im[15]``
hold, FF        ``pilot_tdata[17]`` to                           +8.6 ps   the port's 0 ps minimum counted from the
                ``u_intake.ram1_wdata[17]``                      func,     mean clock arrival, while the register's
                                                                 +6.6 ps   clock comes 33 ps later behind the intake
                                                                 shift     buffer's write clock gate; one 34 ps hold
                                                                           buffer carries it
==============  ===============================================  ========  ===========================================

No other setup path lies within 5 ps of the worst. The next hold ends are the
same intake write data at +7.4 to +8.6 ps in shift mode.

Power against release 1.4
-------------------------

``power_breakdown_2_0.rst`` splits l9's sign-off power at 625 ps
(``make power-breakdown`` with ``che_1600``'s limits). Against l8
(``power_breakdown_1_3.rst``, the layout of release 1.4, whose ECO 2 changed
51 nets and 0.01 mW):

=======================  ==================  ================  ============================================
role                     l8, 680 ps          l9, 625 ps        note
=======================  ==================  ================  ============================================
clock buffers            12.11 mW            13.83 mW          the faster clock
registers                28.33 mW            32.16 mW          the faster clock and about 700 more flops
                                                               (18,069 to 18,789)
SRAMs, Liberty           15.17 mW            16.29 mW          the faster clock
SRAMs, fixed figures     28.20 mW            30.75 mW          the limits' macro powers scaled by 680 / 625
logic                    7.95 mW             8.36 mW
repair and hold buffers  2.77 mW             3.29 mW           12,564 to 13,324 cells
total                    94.68 mW            104.83 mW         94.68 mW scaled by 680 / 625 is 103.0 mW
=======================  ==================  ================  ============================================

At 680 ps l9 draws 96.77 mW, 2.1 mW more than release 1.4, for the new
registers and their clock.

Leakage goal
------------

Release 1.2's leakage of 2.07 mW would hold SLVT near 15% (l8 measured 1.98
mW at 5.7% and 2.11 mW at 19.7%), short of the specification's 25% cap. The
goal of both configurations is the leakage at the cap instead, derived before
l9 with ``scripts/leakage_cap.py`` from l8's cell mix and measured leakage:

.. code-block:: text

   logic cells 94191, SLVT 5347 (5.7 %)
   cell leakage at TT from Liberty 0.2265 mW
   mean step to SLVT 14.738 nW a cell, 13.88 uW a percent
   cells that turn SLVT at 25 %: 18201
   measured leakage 1.980 mW, at the cap 2.248 mW

The typical Liberty views give 13.9 uW a percent, more than l8's two
measured points (9.3 uW), because the mean runs over every cell while the
swaps of l8 took small ones. The goal is 2.25 mW. l9 ends at 5.8% SLVT and
2.00 mW: the routed repair swapped 14,683 SLVT cells back to LVT where they
kept 20 ps of setup slack, and took 17 of them back.

Cells
-----

==========================  =================  =================
count                       l8 (release 1.4)   l9 (release 2.0)
==========================  =================  =================
synthesis                   79,798             84,025
logic cells in the layout    94,191             98,719
spare cells                 814 in 74 islands  891 in 81 islands
SLVT share of logic cells   5.7%               5.8%
==========================  =================  =================

The spare islands follow l8's plan (one of 11 RVT cells on a grid, every
flop on ``core_clk`` and outside the chains). The grid is 15 by 10 where l8's
was 14 by 9, so l9 has 77 more.

Views and checks
----------------

``make views`` writes l9's routed database, GDS, abstract, Liberty at SS and
FF, netlist, parasitics and constraints. The pin check passes against the
integration guide's tables, which were generated from release 1.4's layout,
and the tables regenerated from l9's DEF are the same. The project's own
checks passed (model, four-state, mutant proofs, SRAM gate proofs, reset
stretch proofs, short resets at three periods, lane products, scan flush,
floorplan, clock, crossbar, flat equivalence, SLVT share) except the views
check, which fails at both grades on one port: ``scan_out[9]``'s hold at SS is
134.2 ps in the views and 164.3 ps in sign-off, 30.1 ps apart against a
tolerance of 30 ps. Of that, 24.5 ps is the views check's reference to the
latest register's clock (305.7 ps) instead of sign-off's mean (281.2 ps),
one of the effects that the tolerance is set for. The views are pessimistic
there, which is safe for hold, and the check stays as it is.

Release 1.4 in its own checkout
-------------------------------

A clone checked out at 4ef51ad beside the locked limits, with the current
lock copied in, gave ``LOCK PASS`` (``0 of 73 locked files are missing or
changed``). The copy adds ``signoff/che_1600.limits.toml``, which release 1.4
does not read.

Not checked
-----------

* The two-copy proofs of the lanes' and the FMA's multiply stages
  (``tests/retime``, 9 of 9 jobs as claimed in 196 s) were added after the
  release run, in commit 4918ae1, on the same RTL, so the release run did
  not run them.
* The reset stretch's nine cycles rest on the same 100 ps distortion
  allowance as release 1.4's eight, which is an estimate. Nine cycles leave
  265.7 ps over the width at 625 ps.
* The SRAM timing is typical only, derated by 10%, and the setup goal keeps
  10 ps over it at both grades.
