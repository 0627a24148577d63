ECO 1: reads past an array's end
================================

Synthesis of the frozen RTL warns nine times that a read can pass the end of
its array: ``position_a``, ``position_d``, ``threads``, ``operand_keep``,
``lrow_ready`` and ``ready_move_e`` in ``che_refit``, and ``rounded_re``,
``rounded_im`` and ``ka_row_value`` in ``che_rowfactor``. Simulation gives x
there and the netlist any value, and another synthesis may pick another. The
flat proof takes an x of the RTL as any value, so it could not say whether the
netlist does what the specification means. ECO 1 gives each read a defined
result and carries the change into layout l7 without touching the frozen RTL,
constraints or flow.

Verdicts
--------

Each read was decided by ``make eco1-reach`` (``eco/reach/prove_reads.py``,
24 jobs, 225 s at four jobs side by side, files of commit 0cf9e80). Every job
has a control that must fail, and did. Thread reads are listed one by one,
since ``threads`` is read at two indexes.

====  ==============================  ===================  ===============================================
read  array, index                    verdict              proof (job, engine, time)
====  ==============================  ===================  ===============================================
1, 2  ``position_a``,                 reached, not         ``gram_reached``: entry 12 is reached after the
      ``position_d`` (12),            visible              Gram reads of k = 11 (BMC trace at step 26,
      ``gram_entry``                                       10 s); ``gram_reached_13``: 13 never is
                                                           (k-induction, 3 s). ``gram_read``: the entry
                                                           is below 12 in every kernel read (k-induction,
                                                           3 s). ``gram_taint``: data of an entry past the
                                                           end never reaches a valid stage, the table
                                                           address while it is read, or ``corr_float``
                                                           (k-induction, 3 s). ``seq_table_address``: the
                                                           sequencer reads the table only on the refit's
                                                           strobe while the refit runs (PDR, 46 s)
3     ``threads`` (6),                not reached          ``decide_slot``: below 6 in every state, by
      ``next_decide_slot``                                 its arithmetic (PDR, 9 s)
3     ``threads`` (6),                not reached          ``plan_slot``: ``slot`` wraps at 5 from the
      ``next_plan_slot``                                   reset (PDR, 9 s)
4     ``operand_keep`` (6), ``slot``  not reached          ``keep_slot`` (PDR, 9 s)
5     ``lrow_ready`` (11),            not reached          ``lrow_s5``: in step 5 the planned row is
      ``planned_thread.m``                                 below ``k_now`` (k-induction, 4 s), with
                                                           ``seq_refit_k``: every refit start carries
                                                           k of 11 or less (PDR on ``che_seq``, 204 s)
6     ``ready_move_e`` (11),          not reached          ``slack``: one row wins, so the index is at
      ``slack_index``                                      most 10 (PDR, 9 s)
7-9   ``rounded_re``,                 reached, not         ``step_row_reached``: the step rests at 2 after
      ``rounded_im``,                 visible              every factor pass (cover, step 7, 1 s).
      ``ka_row_value`` (2),                                ``rowfactor_miter``: the frozen unit with a
      ``step_row``                                         free value at each read past the end equals the
                                                           patched unit at every port (k-induction with
                                                           shared multiplier functions, 22 s)
====  ==============================  ===================  ===============================================

No read is visible at a port, so no bench test was written, and the
interface description does not change.

A monitor bound into ``che_refit`` and ``che_rowfactor`` in all 12 bench runs
of the frozen RTL (``make read-monitor``, part of ``make eco1-reach``, 11 s)
counts the cycles in which each index is out of range. It agrees with every
verdict, and its control, which claims read 7 as never reached, fails:

====  ===============================  ====================  =====================
read  array, index                     cycles out of range   runs with any
====  ===============================  ====================  =====================
1, 2  ``position_a``, ``position_d``   20,180                8 of 12 (not stops,
                                                             framing, backpressure)
3     ``threads``, both indexes        0                     none
4     ``operand_keep``                 0                     none
5     ``lrow_ready`` in step 5         0                     none
6     ``ready_move_e``                 0                     none
7-9   ``rounded_re``, ``rounded_im``,  923,166               12 of 12
      ``ka_row_value``
====  ===============================  ====================  =====================

Weak points of these verdicts:

* Reads 1 and 2 have no two-copy miter of ``che_refit``. The taint marks in
  ``che_refit_read_index.sv`` follow the Gram pipeline's stage registers as
  read from the RTL. The refit's own table address does show the free value,
  and it stays off the ports because the kernel table ignores its address
  while its read enable is low, which is true of the macro model and assumed
  of the macro.
* The limit of k to 11 is proved on ``che_seq``. That ``che_refit`` gets the
  sequencer's atom count rests on reading ``che.sv``.
* The jobs on ``che_refit`` take the FMA results and the store's read data
  as free values and load each clock-gated bank under its gate's enable.
* A two-copy miter of ``che_refit`` for reads 1 and 2 was tried after the
  release run, with the FMAs and the store as boxes whose inputs are proved
  equal and whose outputs are shared. Its base case held for 4 cycles and
  its control failed, but the induction step stayed undecided at depth 4
  (900 s) and at depth 2 with the Gram multipliers abstracted (420 s), so
  nothing of it was kept.
* That miter showed that from a power-up state with ``slot`` at 6 or 7 the
  frozen RTL reads ``operand_keep`` past its end during the reset cycle, and
  the FMA operand registers, which have no reset, then hold a different
  leftover value than the patched RTL's. The four-state reset check shows
  that no control output is unknown after the reset. That the leftover
  never reaches a port is not proved.
* A count of 0 for reads 3 to 6 covers only the 12 bench runs. The proofs
  cover every input.

The patch
---------

``eco/eco1.patch`` changes ``che_refit.sv`` and ``che_rowfactor.sv`` and
nothing else. Each read gets a range test, and an index outside the range
reads zero (Binnacle-CHE specification, Indexes outside a table). Make
applies it to a copy of ``rtl/`` and ``tb/`` in ``build/che/eco1/src``.
Synthesis of the copy with the frozen script prints no warning of a read
past an end, and ``make eco1-synth`` fails if one comes back. It gives 80,054
cells, against 82,027 for the frozen RTL, because synthesis builds the whole
design anew.

Size before the run
-------------------

The goals of ``signoff/che_eco1.toml`` were set from the patch before the
layout ran. The range tests gate 231 bits of read data: 8 + 9 for the two
position reads, 33 for each of the two thread states, 64 for the kept
operand, one each for the two ready flags, 25 + 25 for the rounded sums and
32 for the kernel value. Each gated bit can need one new gate and one
repair cell, and each of the nine tests up to four gates, which bounds
``cells_added`` at 2 x 231 + 4 x 9 = 498, taken as 500. The old read logic
loses at most one gate a bit, so ``cells_removed`` is at most 231. Only cells
that the update rewires or resizes may move, at most a tenth of the cells
added, so ``cells_moved`` is at most 50. Each added or removed cell joins at
most four signal nets, which bounds ``nets_rerouted`` at 4 x (500 + 231),
about 3,000.

The ECO on the routed layout
----------------------------

``make eco1-pnr`` starts from l7's ``8_final.odb`` as make rebuilds it.
``flow/eco1_target.tcl`` gives the patched netlist the routed layout's scan
flops, sizes and chains. ``flow/eco1.tcl`` reads the routed database with its
parasitics, takes the fill out and lets the netlist update replace the logic
of the registers whose inputs change. It then places the new cells with every
old cell locked, repairs slew and timing with every cell and net that the
update did not touch held, routes the touched nets again, fills and connects
the supplies. The finish stage then writes the views as for l7. The update
found 56 register inputs with another function, and the solver proved 14,976
nets equal. The new position reads started at -131.6 ps on
``u_refit.delta_d[8]``, and repair closed them by 119 resizes (84 of them a
faster Vt) and 37 buffers. The incremental global route of the 248 touched
nets left 14 gcell edges over their adjusted capacity, all with free tracks,
and detailed routing ended with 0 violations. The stage takes about a minute.

==================  ==================================  ======  =====
figure              what                                ECO 1   goal
==================  ==================================  ======  =====
cells_added         new cells, repair included          211     500
cells_removed       old cells gone                      56      231
cells_resized       old cells with another master       12      -
cells_moved         old cells at another place          5       50
nets_rerouted       nets whose wires differ (sign-off)  645     3,000
==================  ==================================  ======  =====

The stage itself destroyed and rerouted 248 nets. Sign-off counts 645,
because the router also moves wires of neighbouring nets.

Frozen
------

``[frozen]`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``placement`` against l7's ``8_final.def``. The start is
the DEF that the finish stage writes from ``8_final.odb`` in the same
session, because sign-off's reader refused the router's database (schema
0.139 against 0.129). ``except`` lists the 56 removed cells and the 5 moved
ones, whose names ``eco1_changes.rpt`` gives. The moved cells are gates that
the update rewired, shifted by 0.05 to 1.1 um.

Figures before and after
------------------------

Sign-off of layout l7 in the release 1.1 run (commit 4102bb9) against the
sign-off of ``che_eco1`` with the ECO files of commit b2c99e2
(``signoff run signoff/che_eco1.toml -j 4 --record``, 06:00 to 07:12 UTC,
SIGNOFF PASS). Slack is the worst of each mode and corner.

=========================  ==================  ==================
figure                     l7 (release 1.1)    l7 + ECO 1
=========================  ==================  ==================
setup, func, SS            +25.5 ps            +25.5 ps
setup, func, TT            +122.9 ps           +123.8 ps
setup, func, FF            +163.9 ps           +164.3 ps
setup, shift, SS           +1817.5 ps          +1816.1 ps
hold, func, SS             +31.5 ps            +31.2 ps
hold, func, TT             +18.2 ps            +18.2 ps
hold, func, FF             +9.6 ps             +10.1 ps
hold, shift, SS            +29.5 ps            +29.2 ps
hold, shift, TT            +18.2 ps            +18.2 ps
hold, shift, FF            +7.6 ps             +8.1 ps
power, workload            137.48 mW           137.54 mW
leakage                    2.068 mW            2.072 mW
static drop, VDD / VSS     1.00% / 1.37%       1.00% / 1.37%
die area                   42,587 um2          42,587 um2
cell area                  14,644 um2          14,654 um2
placed cells               94,781              94,936
wire length                716,058 um          716,987 um
DRC, router violations     0, 0                0, 0
grid cycles, 12 atoms      50,980              50,980
mutants caught             26 of 30, 19 of 20  26 of 30, 19 of 20
synthesized cells          82,027              80,054
=========================  ==================  ==================

The ECO's worst setup path is l7's, and the repaired position reads keep
more slack than it. Hold at FF rose by 0.45 ps in both modes, on paths
next to rerouted nets. Power and drop moved by less than 0.1%. Synthesis of
the patched copy has 1,973 fewer cells, but only the changed cones enter the
layout.

The project's own checks on ECO 1 passed: the read proofs, the four-state
check on the patched copy, the scan flush of all 16 chains on the ECO's
netlist, the floorplan, clock and crossbar checks on its final database, the
SLVT share and the flat proof of its routed netlist against the patched RTL
(``make eco1-reach eco1-xprop eco1-checks eco1-equiv``). The views check
took the ECO's views at a top as the integration guide says. Short
excerpts are in ``signoff_eco1.txt``.

What was not checked
--------------------

The crossbar check's lane density is a measure of global placement, and the
ECO's database is behind the tree and fill, so ``make eco1-checks`` judges
only the crossbar path lengths there. ECO 1 keeps l7's placement, which the
release 1.1 run checked at global placement.
