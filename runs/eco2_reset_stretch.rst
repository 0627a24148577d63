ECO 2: core reset of any width
==============================

Release 1.3 asks for a core reset of at least 20 ns. A shorter pulse on
``core_rst_n`` that the core's synchronizer takes at one edge resets the
core, but the ring may not see it, and the next grid then never starts. ECO 2
removes the minimum width of ``core_rst_n`` as a metal-only change on the
routed layout l8, built from spare cells alone.

The failing case and its cause
------------------------------

The short-reset test (``tests/reset``) drives ``core_rst_n`` low for every
width from 1 to 32 core cycles and four longer ones, at phases spread over the
``ring_clk`` period, in four situations (idle, transform pass, refit, records
held behind ``atom_tready``). After each pulse the ring stays silent, and the
abort record and the next grid's records must follow. On release 1.3's RTL
(seed 1, 5.3 s):

.. code-block:: text

   CASE 0 idle width 1 phase 744 ps (46 cycles after the last record): FAIL hang after 13057 cycles, 0 of 2 records
   CASE 7 stall width 2 phase 85 ps (260 cycles into the stall): FAIL the ring's synchronizer missed the core reset (core_alive never low)
   CASE 22 refit width 6 phase 3945 ps (7613 cycles after the last beat): FAIL hang after 13057 cycles, 0 of 2 records
   SHORT RESET FAIL: 9 of 144 cases failed; failing widths: 1, 2, 3, 4, 5, 6

Over 20 seeds, before the ring check was added to the bench, 95 cases failed,
every one a hang, at widths 1 to 7 only and in all four situations. Widths of
8 cycles and more never failed.

The traces of case 0 name the register that misses the reset. The pin was
low from 27,793.244 to 27,793.924 ns. ``u_core_rst_sync.logic_copy``, a
``core_clk`` register, was low for one core cycle, from 27,794.66 to
27,795.34 ns, between two ``ring_clk`` edges (27,792.5 and 27,797.5 ns). The
ring takes the core's reset state through ``u_ring.u_core_alive_sync``, a
two-stage synchronizer on ``ring_clk``, whose first stage sampled it high at
both edges. ``core_alive`` stayed high, so the ring neither cleared its
mirror nor set ``set_pending``, and sent no committed set. On the core's side
the same reset cleared ``config_ack``, ``config_request_seen`` and
``cfg_valid``. With the ring's request toggle at 0 the cleared acknowledge
matched it, no transfer followed, and ``che_seq`` waited for ``cfg_valid``
with a whole grid in its buffer. With the toggle at 1 the core takes the
held set again and the grid runs, which is why only some short widths hang.
The register that misses the reset is in the ``ring_clk`` domain, but the
cause is the pulse width that the ``core_clk`` domain hands it, so the fix
needs only ``core_clk`` registers.

The patch
---------

``eco/eco2.patch`` gives ``che_reset_sync`` a parameter ``HOLD_CYCLES``. A
pulse starts where the second stage falls while the copies are high, loads a
thermometer ``hold`` of ``HOLD_CYCLES - 1`` bits with ones, and zeros shift
in behind it. Both copies take the second stage AND the inverse of
``hold[0]``. ``che`` sets ``HOLD_CYCLES`` to 8 for the core, and the ring's
synchronizer keeps the default of 1, which is release 1.3's logic.

The width comes from the ring's synchronizer flop, an ``SDFHx1_ASAP7_75t_L``,
with the largest values of its Liberty tables (``eco/proofs/reset_width.py``):

==================================  ==========
term                                ps
==================================  ==========
``ring_clk`` period                 5000.00
set-up, largest at SS               59.78
hold, largest at SS                 29.55
``ring_clk`` set-up uncertainty     150.00
``core_clk`` set-up uncertainty     20.00
pulse distortion allowance          100.00
needed width W                      5359.33
==================================  ==========

W / 680 ps = 7.88, so 8 core cycles (5440 ps, 80.7 ps over W).

Proofs
------

``make eco2-proof`` runs 12 model-checking jobs on the patched unit against
release 1.3's (k-induction at depth 90 steps, 3 s in all, Yices):

==================  =========  =====================================================
job                 outcome    what it shows
==================  =========  =====================================================
equal               proved     equal to release 1.3 at both outputs from edge 3,
                               for every input whose low runs last 29 edges or more
                               after a power-up reset
equal_default       proved     ``HOLD_CYCLES`` 1 is release 1.3 for any input
capture             proved     a low second stage makes both copies low at the next
                               edge
width               proved     every fall of either copy lasts 8 cycles or more, and
                               ``HOLD_CYCLES`` is at least N_req = 8
copies              proved     both copies equal from edge 1
select              proved     with ``scan_mode`` low the outputs follow the copies
six controls        fail       low runs of 7, no power-up reset, the base unit, 7
                               hold cycles, a port copy without the stretch, falls
                               counted from edge 7
==================  =========  =====================================================

The 29 edges come from the interface's 20 ns less the first stage's set-up,
hold, uncertainty and allowance (19,755 ps, 29.05 core periods).

On the patched RTL the short-reset test passes all 144 cases (5.3 s), the
four-state reset check passes, and the sign-off run below passed the locked
bench's twelve runs, coverage and the mutant draw, with the same five
survivors as release 1.3 (none in ``che_reset_sync``). The reference model and
the row factor proof read no file that the patch changes.

The metal-only change
---------------------

``flow/eco2.tcl`` starts from l8's routed database as make rebuilds it. Every
new cell is a spare, chosen in the island nearest to the logic it joins. The
thermometer runs down spare column 3, the only islands between the logic copy
(row 7) and the port copy (row 1), because SRAMs fill the middle of the block.
The wire lengths are those of each cell's output net after routing.

========================  ======  ===================================  ==========
spare                     island  RTL signal                           wire (um)
========================  ======  ===================================  ==========
``spare_4_7_nor2_0``      4_7     ``g_hold.start``                     20.1
``spare_4_7_ao22_0``      4_7     inverse of ``start``                 79.1
``spare_3_4_buf_0``       3_4     inverse of ``start``, lower column   60.3
``spare_3_7_flop_0``      3_7     ``hold[6]``                          19.0
``spare_3_6_flop_0``      3_6     ``hold[5]``                          19.9
``spare_3_5_flop_0``      3_5     ``hold[4]``                          20.4
``spare_3_4_flop_0``      3_4     ``hold[3]``                          21.3
``spare_3_3_flop_0``      3_3     ``hold[2]``                          21.0
``spare_3_2_flop_0``      3_2     ``hold[1]``                          19.6
``spare_3_1_flop_0``      3_1     ``hold[0]``                          64.8
``spare_3_3_buf_0``       3_3     ``hold[0]`` towards the logic copy   75.8
``spare_3_6_nand2_0`` to  3_6 to  next state of ``hold[5]`` to         0.3 to 1.2
``spare_3_1_nand2_0``     3_1     ``hold[0]``
``spare_3_7_ao22_0``      3_7     next state of ``logic_copy``         21.1
``spare_4_1_ao22_0``      4_1     next state of ``port_copy``          11.3
``spare_3_6_buf_0``,      3_6,    scan input of ``hold[5]``,           0.5 to 2.0
``spare_3_2_buf_0``,      3_2,    ``hold[1]`` and ``hold[0]``, scan
``spare_3_1_buf_0``,      3_1,    output of ``hold[4]``
``spare_3_5_buf_0``       3_5
========================  ======  ===================================  ==========

The seven flops join the nearest links of ``core_clk`` chains, each between
two neighbours, with the scan enable net of the nearest chain flop:

=====  ======================  ======================================================
chain  spare                   placed before
=====  ======================  ======================================================
1      ``spare_3_5_flop_0``    ``g_lane[2].u_lane.cross_im[6]``
1      ``spare_3_2_flop_0``    ``g_lane[2].u_lane.sum4_im[8]``
2      ``spare_3_1_flop_0``    ``g_lane[3].u_lane.product_re[25]``
3      ``spare_3_6_flop_0``    ``g_lane[1].u_lane.cross_im[9]``
6      ``spare_3_3_flop_0``    ``u_seq.u_rowfactor.row_im[62]``
7      ``spare_3_4_flop_0``    ``u_seq.u_rowfactor.rounded_im[21]``
9      ``spare_3_7_flop_0``    ``u_seq.desc[3][11]``
=====  ======================  ======================================================

The stage rewires 32 cells (23 spares, the two reset copies and the seven
chain flops that now take their scan input from a spare) and reroutes the 50
nets whose pins changed: 23 new nets, the second stage's two nets and the
logic copy's inverted output, seven chain links, seven scan enable nets and
ten tie nets of the islands. No cell is added, removed, moved or resized, and the
stage stops if one is. The sign-off bound of 64 rerouted nets was set from
these 50 before the run.

Attempts
--------

All three attempts were metal-only on l8, and each took about a minute.

===========================================  ============================================================
attempt                                      outcome
===========================================  ============================================================
1: thermometer, bare scan links              three scan links missed hold at FF by up to 6.1 ps (spare
                                             clock up to 35 ps late); the net list also took every net of a
                                             rewired cell, clock nets among them (80 nets), mended to the
                                             50 whose pins changed
2: island buffer on every scan input         hold met (+6.3 ps), but the sign-off slew check found 13 pins
                                             over 320 ps on the inverse of ``start`` (367 ps) and on
                                             ``hold[0]`` (404 ps), both driven across the column by one
                                             weak output
3: repeaters on the two long nets, scan      slew met, worst new hold +8.4 ps and worst new setup +67 ps in
buffers only where the link needs one        the stage's own timing; this is ECO 2
===========================================  ============================================================

The second attempt's slew failure came from sign-off, since the ECO stage had
no slew check. The stage now fails on any slew or load limit missed after
extraction.

Timing of the changed paths
---------------------------

From the ECO stage's timing with extracted parasitics (``eco2_paths.rpt``),
the worst slack of each new or rewired endpoint, setup at SS and hold at FF:

==============================================  ==============  ============
endpoint                                        setup SS (ps)   hold FF (ps)
==============================================  ==============  ============
``u_core_rst_sync.logic_copy``                  +235.3          +76.6
``u_core_rst_sync.port_copy``                   +316.6          +70.7
thermometer flops (7)                           +67.0           +8.4
chain flops after a spare (7)                   +458.9 (one     +19.2
                                                reported)
==============================================  ==============  ============

The 8.4 ps is the scan input of ``spare_3_2_flop_0`` behind its buffer. The
sign-off timing of the whole layout gave +18.7 ps of setup at SS and +5.8 ps
of hold at FF, l8's own figures.

Checks on the ECO layout
------------------------

=====================================  =========================================================
check                                  outcome
=====================================  =========================================================
flat proof against the patched RTL     EQUIV PASS (proved) in 87 s, through the patched copy's
                                       own synthesis (RTL to it in 29 s, it to the ECO netlist in
                                       57 s); an inverted output buffer in the ECO netlist is
                                       refuted in the second step
short-reset test, routed netlist       SHORT RESET PASS, 36 cases of the quick draw, 28 s
same on l8's netlist                   SHORT RESET FAIL, widths 1, 2 and 3
scan flush                             SCAN PASS, chains 1158 1157 1157 1156 1156 1157 1158 1156
                                       1157 on chains 1 to 9 as listed in the integration guide,
                                       67 spare flops left outside the chains
floorplan, clock and crossbar checks   PASS; clock insertion and skew as l8 (311.0 / 32.2 ps SS,
                                       216.0 / 35.1 ps FF)
pin check on the ECO abstract          PIN CHECK PASS, 272 pins
=====================================  =========================================================

The direct flat proof of the ECO netlist against the patched RTL, as for l8,
gave no answer: one run was stopped after 25 minutes, and a second ended
INCONCLUSIVE after 33 minutes with 379 registers of the reference unpaired.
The reference of the patched RTL numbers its registers differently from the
synthesis that l8 came from, so the proof now goes through the patched
copy's own synthesis.

Sign-off
--------

In the working build of commit 62a6202, ``signoff run
signoff/che_eco2.toml --record`` printed SIGNOFF PASS for ``che_eco2`` (29
passed; antenna, rebuilt, levels, faults and record had nothing to judge
outside a release). Its verdict lines are in ``signoff_eco2.txt``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 324 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... power_mw=94.685 period_ns=0.68 setup_slack_ns=0.018682 hold_slack_ns=0.005848 ...
   SIGNOFF PASS che_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  ===========  =========================
figure                       limit        ECO 2
===========================  ===========  =========================
cells added, removed         0, 0         0, 0
cells moved, resized         0, 0         0, 0
nets rerouted                64           51
workload power               123.7 mW     94.69 mW (l8: 94.68 mW)
leakage power                2.07 mW      1.98 mW
setup at SS                  +10 ps       +18.7 ps (l8: +18.2 ps)
hold at FF, func and shift   0 ps         +7.8 ps and +5.8 ps
IR drop, VDD and VSS         2%           0.39% and 0.43%
===========================  ===========  =========================

Sign-off counts 51 rerouted nets where the stage lists 50. Which further net
it counts was not looked up. A whole sign-off run of the second attempt had
failed the slew items of the electrical check, the crossings check and the
record check (no row yet), and passed the rest. The crossings check took the stretched copy for a clear of
the core's synchronizers, since it now comes through an AND, and the entry of
those synchronizers names it under ``gated_by``.

Not checked here: the faults check, which sign-off plants only in a release
run, and the record check, which this run wrote. The release run of ECO 2
judges both.
