ECO 3: ring reset at one edge
=============================

Release 2.1 lists one deviation from the interface. The ring's ports enter
reset at the third ``ring_clk`` edge after ``ring_rst_n`` falls (E3), but
``che_ring``'s registers only at the fourth, so a kernel word packet that ends
at E3 is written into the table. ECO 3 removes the deviation as a metal-only
change on the routed layout l9, built from one spare cell, and release 2.2
signs the result off at both grades.

The failing cases and their cause
---------------------------------

The ring reset test (``tests/reset/ring_reset.rst``) now holds 436 full cases
at each grade and four random-start runs of 16 cases. On ``rtl/`` (RTL 2.0)
and on l9's routed netlist, every failure comes from one cause: a ``kernel``
or ``handover`` packet whose last data flit arrives at E2 ends at E3 and is
written. These are cases 14, 59, 80, 92, 125, 146 and 158 (``kernel``), 320
to 323 (``handover``) and case 10 of each random start, the same at 625 and
680 ps and in the netlist. Release 2.1's texts named them wrongly as packets
whose last flit arrives at E3. A packet whose last data flit arrives at E3 is
still passing the node at E3 and is dropped in every release.

``u_ring_rst_sync`` loads ``logic_copy`` and ``port_copy`` from its second
stage at E3. The port copy gates ``ring_out_valid`` at once, but
``che_ring``'s registers reset synchronously from ``logic_copy``, so at E3
they still see the packet end, raise ``kernel_request`` and load the held
word, which has no reset. The core's synchronizer sees the request 1.6 ns
after E3, before the reset clears it at E4, and the core writes the word. A
trace of case 14 at 625 ps:

.. code-block:: text

   388837.501  E2  ring_rst_n_sync 1, ring_port_rst_n 1, packet_active 1, kernel_request 0
   388842.501  E3  ring_rst_n_sync 0, ring_port_rst_n 0, packet_active 0, kernel_request 1, kernel_hold_addr 58
   388844.063      core: kernel_request_seen 1, kernel_done_flag 0, kw_valid 1
   388847.501  E4  kernel_request 0

A register write or ``COMMIT`` that ends at E3 is carried out the same way and
then reset at E4, so only the kernel word shows at the ports. The ring reset
test found no failure with another cause in its new situations (a grid in the
core, both resets together, the kernel handover, the committed set and the
status mirror swept across E3, random starts).

The patch
---------

``eco/eco3.patch`` adds the parameter ``LOGIC_ENTERS_WITH_STAGE`` to
``che_reset_sync``, and ``che`` sets it for the ring's instance. The logic
select then takes ``logic_copy && stage[1]`` where it took ``logic_copy``:

.. code-block:: text

   if (LOGIC_ENTERS_WITH_STAGE) begin : g_enter_with_stage
     assign logic_level = logic_copy && stage[1];
   ...
   .B2(logic_level),

The registers take their reset values from E3, the edge at which the port
gate closes, and leave reset with ``logic_copy`` at the same edge as before,
so the first header that the node takes still arrives at the fourth edge
after the pin rises. The pin still passes both stages before any logic uses
it, and in scan test the select still hands it straight through. Taking the
reset from ``stage[1]`` alone would also have moved the release one edge
earlier, which the proofs' control shows.

Proofs
------

``make eco3-proof`` runs ``eco/proofs/prove_ring_reset.py``, two copies of
``u_ring_rst_sync`` and ``che_ring`` side by side (RTL 2.0 from commit 542c270
and the patched copy), with ``core_clk`` and every core-side input free
(``eco/proofs/README.rst``, Ring reset entry):

===================================  ============================================  ========
job                                  claim or control                              result
===================================  ============================================  ========
``equal`` (a)                        from a ring reset of four cycles or more,     proved
                                     pin high after it, every output equals RTL
                                     2.0's
``actions`` (b)                      writes, commits, kernel requests and set      proved
                                     sends equal RTL 2.0's before the acting
                                     edge, none from it to the release
``reset_state``                      four low samples reach ``equal``'s start      proved
``scan``                             with ``scan_mode`` 1 the resets follow the    proved
                                     pin
``actions_base_*`` (three)           RTL 2.0 against its own actions               fail
``equal_stage_only``                 logic reset from ``stage[1]`` alone           fails
``equal_pin_free``, ``actions_first  pin free after the reset, reset with the      fail
_stage``, ``actions_port_gated``,    first stage, request gated by the port copy,
``reset_state_short``,               three low samples, ``scan_mode`` 0
``scan_functional``
===================================  ============================================  ========

13 of 13 jobs end as claimed in 31 s.

The metal-only change
---------------------

The fix needs one AND of two existing nets and no register, so no
``ring_clk`` flop is needed and the fallback of an all-layer ECO does not
arise. ``flow/eco3.tcl`` starts from l9's routed database as ``make``
rebuilds it (final DEF md5 2c1665f7...), finds the second stage's net by the
copies' D pins and the logic copy's net by the logic select's B2, and takes
the spare ``AO22x1`` nearest to the logic select:

====================  ======  ================================  =========  ========
spare                 island  RTL signal                        distance   wire
====================  ======  ================================  =========  ========
``spare_5_0_ao22_0``  5_0     ``u_ring_rst_sync.logic_level``   7.8 um     7.9 um
====================  ======  ================================  =========  ========

A1 takes the second stage (``_035387_``), A2 the logic copy (``_028594_``),
B1 the island's low tie and B2 keeps the high tie, so the second term never
drives. The output net ``eco3_logic_level`` drives the logic select's B2.
The stage unsets dont_touch on the spare, rewires 2 cells and reroutes the 5
nets whose pins changed:

==========================  ======  ====================================
net                         wire    change
==========================  ======  ====================================
``_028594_``                7.5 um  loses the select's B2, gains A2
``_035387_``                8.9 um  gains A1
``eco3_logic_level``        7.9 um  new, spare Y to the select's B2
``spare_5_0_high``          2.2 um  loses A1, A2 and B1
``spare_5_0_low``           4.2 um  gains B1
==========================  ======  ====================================

The stage reported ``cells_added 0``, ``cells_removed 0``, ``cells_resized
0``, ``cells_moved 0`` and ``nets_rerouted 5``, and the router ended with no
violation. The sign-off bound of 8 rerouted nets was set from these 5 before
the run, with three for the router's repairs of neighbouring wires. The stage
took 30 s with the finish stage. One attempt was made.

Timing of the changed paths
---------------------------

From the ECO stage's timing with extracted parasitics (``eco3_paths.rpt``)
and the same report on l9's final database, the worst path through each
changed pin. The endpoints are the ring's registers (``u_ring.out_valid`` and
``out_start`` for hold, ``u_ring.mirror`` for setup), on ``ring_clk`` at
5 ns:

=================================  ============  ============  ============  ============
path                               setup SS      hold SS       setup FF      hold FF
=================================  ============  ============  ============  ============
l9, logic copy into the select     +3648.8 ps    +199.4 ps     +4287.8 ps    +86.0 ps
ECO 3, logic copy through A2       +3587.2 ps    +253.5 ps     +4259.4 ps    +111.4 ps
ECO 3, second stage through A1     +3574.6 ps    +263.7 ps     +4253.9 ps    +117.3 ps
=================================  ============  ============  ============  ============

The spare adds about 60 ps to each path, which the 5 ns ring period leaves
unseen and which raises hold. Whole-design timing is l9's: setup +15.0 ps at
SS and hold +9.9 ps at FF in the flow's timer before and after the ECO.

Checks on the ECO layout
------------------------

=====================================  =========================================================
check                                  outcome (working build of 1638eab and later)
=====================================  =========================================================
proofs (``make eco3-proof``)           RING RESET PROOF PASS, 13 of 13 jobs as claimed, 31 s
ring reset test, patched RTL           PASS at 625 and 680 ps, 436 cases and four random starts
                                       of 16 each, no failure, 37 s and 34 s
ring reset test, routed ECO netlist    PASS at 625 ps, every case (436 and 108 short pulses),
                                       7 min
same on the unpatched ECO netlist      FAIL, case 14 not listed (the fault ``eco3_unpatched``
(``tests/faults/eco3_unpatched.py``)   of ``che_eco3``)
release edge bench                     BENCH PASS on the patched RTL at 625 and 680 ps and on
                                       RTL 2.0; 16 of 24 trials fail on mutant 12 (below)
short core resets, patched RTL         SHORT RESET PASS at 624, 625 and 680 ps
four-state reset check, patched RTL    XPROP PASS
request monitor, patched RTL           REQUEST MONITOR CHECK PASS
flat proof against the patched RTL     EQUIV PASS (proved) in 45 s through the copy's own
                                       synthesis; the unpatched ECO netlist is refuted in 20 s
scan flush                             SCAN PASS, all 16 chains as l9's
floorplan, clock and crossbar checks   PASS; insertion and skew as l9 (309.3 / 31.2 ps SS,
                                       211.0 / 26.5 ps FF)
SLVT share                             5.8 %, SLVT CHECK PASS
views check, both grades               VIEWS CHECK PASS at 680 and 625 ps, residuals as l9's
                                       (at most +15.2 ps), VIEWS FAULTS PASS (4 of 4), 22 min
pin check on the ECO abstract          PIN CHECK PASS, 272 pins
=====================================  =========================================================

The sign-off command ran both configurations on the working build with
``--record`` (the record of each is in ``runs/signoff.csv``):

==========================  ==============================  ==============================
item                        ``che_eco3_1600`` (625 ps)      ``che_eco3`` (680 ps)
==========================  ==============================  ==============================
frozen                      6 of 6, 0 changes each          6 of 6, 0 changes each
goals                       12 of 12, ``nets_rerouted`` 5   12 of 12, ``nets_rerouted`` 5
                            (at most 8)                     (at most 8)
power, leakage              104.83 mW, 2.00 mW              96.77 mW, 2.00 mW
setup at SS                 +12.7 ps                        +67.7 ps
hold at FF, func and shift  +8.6 ps, +6.6 ps                +8.6 ps, +6.6 ps
IR drop                     0.45 % VDD, 0.71 % VSS          0.41 % VDD, 0.65 % VSS
mutants                     FAIL, 25 of 30 (bar 26), 19     FAIL, 25 of 30 (bar 26), 19
                            of 20 control                   of 20 control
verdict                     SIGNOFF FAIL, 28 passed         SIGNOFF FAIL, 28 passed
==========================  ==============================  ==============================

Every other check passed, equiv, rtl, lvs, drc, gatesim and bench among
them. Timing, power and drop are l9's to the digit, since only five short
nets changed.

The mutants check drew the same 30 mutants as for RTL 2.0. Four survivors are
l9's own. The fifth is new: ``u_ring_rst_sync.logic_copy`` stuck at 1 takes
the ring's logic reset from the second stage alone, which moves the release
one edge earlier (E3' for E4'). Only a header inside the four idle cycles
that the interface asks for after a ring reset can show that, and the locked
bench keeps those cycles in every run, so it survives. On RTL 2.0 the same
mutant kept the ring out of reset and was caught. The better test is the
release edge bench (``tests/reset/ring_reset.rst``, Release edge bench),
which fails the mutant. It is an extra bench of both ECO configurations, but
sign-off counts an extra bench outside a release only, and the locked bench
cannot change, so at a release the score stays 25 of 30. The two items are
listed in ``signoff/pending``, and release 2.2 is not signed off by the
command for that reason alone.

With the extra bench in the configuration (commit 438a30c), ``signoff run
signoff/che_eco3.toml --only design,mutants`` caught 26 of 30 (survivor 12
among the caught) and 19 of 20 control mutants in 956 s, and noted "83.3% by
the design's own bench alone, which is what binds at a release". Outside a
release nothing then fails under the pending row, and sign-off fails the row
itself ("remove the row"). The row stays, because it records the miss that
binds the release.

What was not checked
--------------------

* The simulations have no delays and no metastability. A fall close to a
  ``ring_clk`` edge, which the first stage can take one edge later, is never
  tried, and the gate-level runs have no SDF.
* The proofs are of the RTL and the cell models, and the routed netlist
  rests on the flat proof and sign-off's equivalence. The proofs' ``equal``
  assumes the registers without reset equal in both copies at its start, and
  after a real reset they can differ (``kernel_hold_*``, ``config_hold_*``,
  ``packet_value``), which is the intended change.
* ``kernel_hold_*`` and ``config_hold_*`` can still load at E3, since their
  enables are not gated by the reset. The core takes no word with them, and
  the ring reset test's ``commit`` cases cover the set.
* The ring reset test places its sweeps from port events, so it does not see
  whether each step fell inside the handover, the set transfer or the mirror
  renewal. "Written whole" is judged on one marked kernel word.
* The crossbar check runs on l9's global placement, which the ECO keeps. On
  the final databases of l9 and ECO 3 alike its longest path reads 221.2 um
  against the 200 um that it holds global placement to.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 438a30c, with
HOME unset, ran from 10:45 to 13:32 UTC (``signoff_release_2_2.txt``). It
rebuilt l9 and the ECO 3 layout byte for byte as the working build, and every
project check printed PASS. ``che_1600`` and ``che`` printed SIGNOFF PASS.
``che_eco3_1600`` (29 passed) and ``che_eco3`` (30 passed, the fault
``eco3_unpatched`` caught) printed SIGNOFF FAIL on mutants alone, 25 of 30 as
in the working build.

