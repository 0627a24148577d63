Core reset stretch proofs
=========================

In release 1.3 the reset synchronizer ``che_reset_sync`` loads its two reset
copies straight from its second stage. ``logic_copy`` drives ``rst_n_out``
and ``port_copy`` drives ``port_rst_n_out``. A pulse that the stages take for
one ``core_clk`` cycle therefore gives a core reset of one core period. The
ring domain samples the core reset through ``u_ring.u_core_alive_sync``, a
two-stage synchronizer on ``ring_clk`` (5.0 ns), and can miss a pulse that
short.

ECO 2 (``eco/eco2.patch``) added the parameter ``HOLD_CYCLES`` and a hold
register, and the RTL in ``rtl/`` now contains them. Where the second stage
falls while the copies are high, both copies go low and stay low for at least
``HOLD_CYCLES`` cycles. Release 1.4 (680 ps) set ``HOLD_CYCLES`` to 8 for
``u_core_rst_sync``. The 1.6 GHz grade (625 ps) needs 9, which ``che`` now
sets, and 9 also covers 680 ps because the same layout runs at both periods.
The ring's instance keeps the default of 1, which behaves as release 1.3.

The 1.6 GHz grade also gives the atom stream's port gate a reset copy of its
own. With the parameter ``FAR_PORT_COPY`` set to 1, as ``che`` sets it for
``u_core_rst_sync``, the unit loads ``far_port_copy`` from the same input as
the other two copies and drives ``far_port_rst_n_out`` through its own
``AO22x1_ASAP7_75t_L`` select (``u_far_port_select``). The layout can then
place that register at the east edge, next to ``atom_tvalid``, while
``port_copy`` stays by the reset pin and gates ``pilot_tready``. With the
default of 0, as in the ring's instance, ``far_port_rst_n_out`` follows
``port_rst_n_out`` and no register is added. Release 1.3's unit has no third
output, so the proofs compare ``far_port_rst_n_out`` with its
``port_rst_n_out``.

``prove_reset_stretch.py`` proves two things by model checking. The patched
unit gives the same outputs as the base unit for every reset that meets the
interface, and every pulse that it gives is long enough for the ring to take
it. ``reset_width.py`` derives the two widths that the proofs use.

Proofs
------

Edge *n* is the *n*-th rising edge of ``clk`` after the start state, and
"from edge *n*" means the values loaded at edge *n* and every later edge.
A low run of ``rst_n_in`` counts the consecutive edges that sample it low.

=====================  ==========================================================
job                    claim
=====================  ==========================================================
``equal``              The patched unit (``HOLD_CYCLES`` and ``FAR_PORT_COPY``
                       from the patched ``che.sv``) and the base unit, fed the
                       same ``rst_n_in`` and ``scan_mode``, give the same
                       ``rst_n_out`` and ``port_rst_n_out`` from edge 3, and
                       the patched ``far_port_rst_n_out`` equals the base
                       ``port_rst_n_out``.
``equal_default``      With the defaults (``HOLD_CYCLES`` 1, ``FAR_PORT_COPY``
                       0), as in the ring's instance, the patched unit gives
                       the same outputs as the base unit in every step, for any
                       input sequence.
``equal_no_far``       As ``equal``, with ``FAR_PORT_COPY`` 0.
``equal_default_far``  As ``equal_default``, with ``FAR_PORT_COPY`` 1.
``capture``            Whenever the second stage is low, every copy is low
                       after the next edge, so a pulse is taken at one edge.
``width``              Every fall of ``logic_copy``, ``port_copy`` or
                       ``far_port_copy`` is followed by at least N_req
                       consecutive low cycles. The job also fails if
                       ``HOLD_CYCLES`` is below N_req.
``copies``             ``port_copy`` and ``far_port_copy`` equal
                       ``logic_copy`` from edge 1, so the reset copies carry
                       the same pulse.
``select``             With ``scan_mode`` low, each of the three outputs
                       equals its copy in every step.
=====================  ==========================================================

``equal`` holds under these assumptions:

* ``rst_n_in`` is sampled low at edges 1 to 29 (the power-up reset).
* Every later low run of ``rst_n_in`` lasts 29 edges or more.
* The two units start with equal ``stage``, ``logic_copy`` and
  ``port_copy``, otherwise free. The patched ``far_port_copy`` starts equal
  to the base ``port_copy``. The hold register starts free.
* ``scan_mode`` is free in every step.

Edges 1 and 2 are left out because a hold register that starts with ones
still holds the patched copies low there while the base copies follow the
start values of the stages. From edge 3 both units load the power-up reset.

``equal_default`` and ``equal_default_far`` start from the same state and
assume nothing of the inputs. Together the four equality jobs cover both
values of ``FAR_PORT_COPY`` at both values of ``HOLD_CYCLES`` in use.

The other four jobs check the patched unit alone, with ``HOLD_CYCLES`` and
``FAR_PORT_COPY`` from ``che.sv``, ``scan_mode`` tied low, ``rst_n_in`` free
in every step and every register free at the start.
``width`` counts the falls from edge ``HOLD_CYCLES`` (9) on. A hold register
that starts with ones can pull the copies low for fewer cycles in the first
eight edges. In the chip these edges lie in the power-up reset, which holds
both copies low from edge 3, so such a pulse is followed at once by the whole
power-up reset.

Width that the ring takes
-------------------------

The first stage of ``u_ring.u_core_alive_sync`` is an
``SDFHx1_ASAP7_75t_L`` scan flop whose D input passes through an AND gate
with the ring's own reset. A low pulse at its D pin is taken at some
``ring_clk`` edge, whatever the phase of the two clocks, if it covers one
whole ``ring_clk`` period plus the flop's set-up and hold window and the
clock uncertainties. ``reset_width.py`` adds an allowance for the pulse
getting shorter on its way. It reads the periods and set-up uncertainties of
mode func by evaluating ``constraints/che_func.sdc`` once for each core
period (625 and 680 ps), with the Tcl variable ``CORE_PERIOD_PS`` set to that
period. It fails if the constraints give ``core_clk`` another period. The
set-up and hold
of D to the rising CLK from the LVT sequential Liberty at SS, TT and FF. To be
safe it takes the largest value of every table of the pin, over every
condition, slew and load and for rise and fall alike.

==================================  ==========
term                                ps
==================================  ==========
``ring_clk`` period                 5000.00
set-up, largest at SS               59.78
hold, largest at SS                 29.55
``ring_clk`` set-up uncertainty     150.00
``core_clk`` set-up uncertainty     20.00
pulse distortion allowance          100.00
W                                   5359.33
==================================  ==========

W does not depend on the core period, but the cycle count does:

==========  ======================  =====  ===========================
period      W / period              N_req  ``HOLD_CYCLES`` 9 gives
==========  ======================  =====  ===========================
625 ps      8.57                    9      5625 ps, 265.7 ps above W
680 ps      7.88                    8      6120 ps, 760.7 ps above W
==========  ======================  =====  ===========================

The proofs use the larger count, N_req = 9. ``reset_width.py`` also reads
``HOLD_CYCLES`` of ``u_core_rst_sync`` from ``rtl/che.sv`` and fails if it is
below N_req.

The falling and rising edges of a pulse take the same path but not the same
delay. The allowance of 100 ps covers the rise and fall difference of the
launching flop, the buffers and the AND gate, and the 5 % late and early
derates on a path that the constraints bound at one core period (62.5 ps at
625 ps). The ``core_clk`` uncertainty stands for the jitter between the two
edges that launch the pulse. At 625 ps, N_req stays 9 for an allowance of up
to 365 ps.

Reset pulses at the pin
-----------------------

The interface asks for a reset of at least 20 ns (Binnacle-CHE interface,
section Resets), which is 32.0 core periods at 625 ps and 29.4 at 680 ps.
The first stage
(``stage[0]``, a ``DFFHQNx1_ASAP7_75t_R`` in layout l8) samples low without
doubt at every edge that comes at least its set-up time after the pin falls
and at least its hold time before the pin rises. ``reset_width.py`` takes the
largest set-up and hold of that cell from the RVT Liberty in the same way as
above.

==================================  ==========
term                                ps
==================================  ==========
interface reset pulse               20000.00
set-up, largest at SS               -55.65
hold, largest at SS                 -69.25
``core_clk`` set-up uncertainty     -20.00
pulse distortion allowance          -100.00
part sampled low without doubt      19755.10
==================================  ==========

19755.10 ps is 31.61 core periods at 625 ps and 29.05 at 680 ps, so it
contains at least 31 or 29 rising edges. The proofs take the fewer, 29. An
edge that falls inside the window at either end of the pulse may go
metastable. The proofs assume that the flop settles to 0 or 1 before the
second stage samples it, so such an edge gives one more sample of either value
next to the 29 certain lows. A high glitch between two pulses can be sampled
only outside the certain lows of both. Every low run that the first stage
takes therefore lasts 29 edges or more, and ``equal`` assumes exactly this of
``rst_n_in`` as sampled. At 680 ps the count stays 29 for an allowance of up to 135 ps.

Running the proofs
------------------

The patched unit is the one in ``rtl/``. The base unit is release 1.3's
``che_reset_sync.sv``, which the script takes from commit ``ee5d948`` with
``git show`` into ``<out>/base/``, so a fresh clone needs nothing built
first. Run the proofs from the project root::

    python3 eco/proofs/prove_reset_stretch.py --out build/reset_stretch_proof

The script needs Yosys with ``read_slang`` built in, yosys-smtbmc and Yices.
It prints the width derivation, one ``PASS`` or ``FAIL`` line for each job,
and ends with ``RESET STRETCH PROOF PASS`` or ``RESET STRETCH PROOF FAIL``.
Any job that ends other than as claimed fails the run and makes it exit
non-zero. This includes a crash, a missing file, an unparsed log and a
time-out. A tool call that runs past its time-out is killed together with its
solver. Two jobs run at once, each with at most two processes, and
``read_slang`` parses on one thread. The logs, models and counterexample
traces go to ``build/reset_stretch_proof/<job>/``.

====================  ============================================================
option                use
====================  ============================================================
``--base DIR``        folder of the base RTL, used instead of the commit
``--base-commit C``   commit that gives the base unit (``ee5d948`` by default)
``--patched DIR``     folder of the patched RTL (``rtl`` by default)
``--periods P,Q``     core periods in ps for the widths (``625,680`` by
                      default, ``680`` for a copy with release 1.4's count)
``--solver z3``       run the base case and induction with Z3 instead of Yices
``--depth N``         base case and induction depth in steps (90 by default)
``--only A,B``        run the named jobs only
``--timeout S``       time-out in seconds for each tool call (300 by default)
``--out DIR``         put the job folders in ``DIR``
====================  ============================================================

You can also run the width derivation alone::

    python3 eco/proofs/reset_width.py

It prints both tables at each period, N_req and the lows at each period, and
ends with ``RESET WIDTH PASS``. It ends with ``RESET WIDTH FAIL`` if a file is
missing, a value cannot be read, the constraints ignore ``CORE_PERIOD_PS`` or
``HOLD_CYCLES`` is below N_req. ``--sdc``, ``--lib-dir``, ``--che``,
``--periods``, ``--distortion`` and ``--pulse`` change its inputs. The proof
script uses the defaults, except for ``--periods``.

How the proofs are built
------------------------

Yosys reads a harness (``stretch_equal.sv`` or ``stretch_width.sv``) with
``read_slang``, together with the units and the ``AO22x1_ASAP7_75t_L`` model
in ``tb/models/``. The value of ``HOLD_CYCLES`` is taken from the
``u_core_rst_sync`` instance of the patched ``che.sv``, and so is
``FAR_PORT_COPY``. The run fails if that instance does not give exactly one
value of each, or a ``FAR_PORT_COPY`` other than 0 or 1. For the two-unit jobs the base
unit is copied into the job folder as ``che_reset_sync_base``, and the copy
fails unless its plain module header is found once. ``read_slang`` elaborates
as it reads, so a parameter is set on the harness with ``-G`` and passed down
to the unit. The written model must hold a hold register of
``HOLD_CYCLES`` - 1 bits in each patched unit (none for a value of 1) and
none in the base unit. It must also hold ``far_port_copy`` as a register
exactly where ``FAR_PORT_COPY`` is 1. Both values are read by
``reset_width.py``.

``stretch_clock.v`` drives ``clk`` from a register that toggles at every
model step. It needs the global clock, so it is read with ``read_verilog
-formal``. ``clk2fflogic`` then puts every flop on the global step, and a
rising edge comes at every second step. An edge takes the values of the step
before it. Inputs may change in every step, and the assumptions constrain
only the steps before a rising edge. The harnesses count edges and low runs
with small saturating counters and read the unit's stage and copies by
hierarchical reference.

yosys-smtbmc runs a base case of 90 steps from the start state and then
k-induction at depth 90. With ``HOLD_CYCLES`` 9, and without strengthening
invariants, the induction succeeds from 24 steps for ``equal``, from 6 steps
for ``equal_default``, from 33 steps for ``width`` and from 1 step for the
other three. ``equal_no_far`` and ``equal_default_far`` need the depths of
``equal`` and ``equal_default``. The depth of 90 steps is set by the base case of
``equal_short_runs``, which needs 81 steps to pass the power-up reset and a
short run after it.

==========================  ======================================================
state                       at step 0
==========================  ======================================================
registers of the units      free, except that the two-unit jobs tie
                            ``stage``, ``logic_copy`` and ``port_copy`` of
                            the two units, and the patched
                            ``far_port_copy`` to the base ``port_copy``
hold register               free
harness counters            zero
``clk`` and the inputs      free, ``clk`` then toggles at every step
==========================  ======================================================

Controls
~~~~~~~~

Each control must fail in its base case at the assertion named in the table.
A control that fails elsewhere ends as an error.

========================  ====================================  =======================
control                   change                                must fail at
========================  ====================================  =======================
``equal_short_runs``      low runs of ``HOLD_CYCLES`` - 1       ``equal_logic``,
                          (8) edges allowed                     ``equal_port`` or
                                                                ``equal_far``
``equal_no_power_up``     no power-up reset                     ``equal_logic``,
                                                                ``equal_port`` or
                                                                ``equal_far``
``width_base``            base unit                             ``width_logic``,
                                                                ``width_port`` or
                                                                ``width_far``
``width_hold_short``      ``HOLD_CYCLES`` = N_req - 1 (8)       ``width_logic``,
                                                                ``width_port`` or
                                                                ``width_far``
``copies_unstretched``    ``port_copy`` loaded from             ``copies_equal``
                          ``stage[1]`` without the stretch
``far_unstretched``       ``far_port_copy`` loaded from         ``copies_far``
                          ``stage[1]`` without the stretch
``width_early_window``    falls counted from edge 8             ``width_logic``,
                                                                ``width_port`` or
                                                                ``width_far``
========================  ====================================  =======================

``copies_unstretched`` and ``far_unstretched`` are written in the job folder
by replacing the copy's assignment, and the job fails if the text is not
found exactly once. Both fail at edge 1, where a hold register that starts
with ones already holds the logic copy low. In ``width_base`` the base unit's
``port_copy`` stands in for the far copy, which it lacks. ``width_early_window`` shows that the window of
``width`` is as short as it can be.

Results
-------

Times are from one run with two jobs at once on ``rtl/`` with ``HOLD_CYCLES``
9, ``FAR_PORT_COPY`` 1 and the base unit of ``ee5d948``. The first column is
the default run with Yices (5 s in all), the second a run with ``--solver z3``
(79 s in all).

=========================  ============================================  ========  ========
job                        result                                        Yices     Z3
=========================  ============================================  ========  ========
``equal``                  proved                                        1.0 s     11.2 s
``equal_default``          proved                                        0.5 s     4.7 s
``equal_no_far``           proved                                        0.9 s     11.3 s
``equal_default_far``      proved                                        0.5 s     5.5 s
``capture``                proved                                        0.8 s     6.7 s
``width``                  proved, ``HOLD_CYCLES`` 9 >= N_req 9          2.6 s     62.4 s
``copies``                 proved                                        0.6 s     4.6 s
``select``                 proved                                        0.6 s     3.0 s
``equal_short_runs``       fails, all outputs differ in step 81          0.9 s     7.1 s
``equal_no_power_up``      fails, all outputs differ in step 5           0.2 s     0.2 s
``width_base``             fails, all copies short in step 19            0.2 s     0.5 s
``width_hold_short``       fails, all copies short in step 33            0.3 s     1.4 s
``copies_unstretched``     fails, ``copies_equal`` in step 1             0.2 s     0.2 s
``far_unstretched``        fails, ``copies_far`` in step 1               0.2 s     0.2 s
``width_early_window``     fails, all copies short in step 17            0.2 s     0.6 s
=========================  ============================================  ========  ========

Almost all of the Z3 time is the base case. Its induction steps took 0.1 to
0.8 s.

Other runs
~~~~~~~~~~

These runs were also made, each with the outcome given:

* In a copy of ``rtl/`` whose ``che.sv`` sets ``HOLD_CYCLES`` to 8 (release
  1.4's count), ``width`` prints ``FAIL`` with all copies short in step 31,
  and the run ends with ``RESET STRETCH PROOF FAIL`` (14 of 15 jobs as
  claimed).
* In a copy whose far select takes ``scan_mode_n`` at ``A1``, ``equal``,
  ``equal_default_far`` and ``select`` print ``FAIL`` at ``equal_far`` or
  ``select_far`` (12 of 15 jobs as claimed).
* In a copy whose ``che.sv`` leaves out ``FAR_PORT_COPY``, the run stops
  before any job and ends with ``RESET STRETCH PROOF FAIL``.
* With ``--base-commit 0000000`` the run stops before any job, because ``git
  show`` finds no such commit, and ends with ``RESET STRETCH PROOF FAIL``.
* ``reset_width.py`` prints ``RESET WIDTH FAIL`` for ``HOLD_CYCLES`` 8 (below
  N_req 9), for a copy of the constraints that sets the core period to 680 ps
  whatever ``CORE_PERIOD_PS`` holds, and for ``--periods 625,abc``. Release
  1.4 showed the same for a missing Liberty folder, a missing constraints
  file, constraints without the ``ring_clk`` set-up uncertainty and Liberty
  whose ``setup_rising`` groups were renamed.
* The induction depths above come from runs at depths between 1 and 36
  steps, repeated with the far copy. At 32 steps ``width`` is undecided, as
  its induction step fails.

Limits
------

Note these points before you rely on the result:

* The proofs are of the RTL and the ``AO22x1`` model. The netlist is left
  to the equivalence checks of the flow.
* The widths rest on the Liberty tables, the constraints and the allowance
  of 100 ps. No timing run measured the pulse at the ring's first stage.
  At 680 ps the count of 29 has a margin of only 35 ps in the allowance.
* Metastability is modelled as a settled sample of either value. The mean
  time between failures of the synchronizers is not part of this proof.
* ``width`` leaves out falls in the first eight edges, which only a hold
  register left from power-up can cause.
* Only ``HOLD_CYCLES`` values of 9 (the core's instance and the proofs), 1
  (the ring's instance) and 8 (the controls) are checked. ``FAR_PORT_COPY``
  is checked at 0 and 1 in the equality jobs and at 1 in the others.
  ``scan_mode`` is free in the equality jobs and tied low in the others.
* The proofs do not check which port gate ``che`` connects to which copy.
  That is left to the testbench and the equivalence checks.
* Depths count model steps, not clock cycles. A clock cycle takes two steps.

Ring reset entry (ECO 3)
------------------------

In RTL 2.0 the ring's synchronizer ``u_ring_rst_sync`` loads ``logic_copy``
and ``port_copy`` from ``stage[1]`` at the same edge. ``port_copy`` gates
``ring_out_valid`` and ``ring_out_start`` at once, but the registers of
``che_ring`` take a synchronous reset from ``logic_copy`` through
``u_logic_select``, so they enter reset one ``ring_clk`` edge after the port.
The edges are named from the falling pin. E0 is the last rising edge of
``ring_clk`` before ``ring_rst_n`` falls, and E1, E2 and E3 are the next
three, so E1 is the first edge that samples the pin low. The port closes at
E3, the acting edge, and the registers reset at E4. A packet whose end is seen
at E3 (its last data flit arrived at E2) therefore still acts. A register
write is carried out, a commit changes the set that is sent to the core, and
a kernel word packet raises ``kernel_request`` with a held word.

ECO 3 (``eco/eco3.patch``) adds the parameter ``LOGIC_ENTERS_WITH_STAGE`` to
``che_reset_sync``. The ring's instance sets it to 1, which makes the logic's
reset ``logic_copy && stage[1]``. The registers then take their reset values
from E3 and leave reset as before. Counted in the same way from the rising
pin (E1' to E4'), the release still acts at E3', and E4' is still the first
edge with normal actions. The core's instance keeps the default of 0.

``prove_ring_reset.py`` proves by model checking, on two copies side by side,
that the patched units behave as RTL 2.0's outside a reset, and that they act
on no packet from the acting edge until the release.

Model
~~~~~

The jobs check the changed units only: ``u_ring_rst_sync`` feeding
``u_ring``, which is ``che_ring`` with its ``che_sync`` and
``che_clock_gate`` instances, on the ``AO22x1_ASAP7_75t_L`` and
``ICGx1_ASAP7_75t_L`` models of ``tb/models/``. For each copy the script
writes a wrapper (``ring_unit_base`` or ``ring_unit_patched``) that holds the
text of the two instances as that copy's ``che.sv`` has them, so the
parameters and the wiring between the two units come from each copy. The base
copy's modules get the suffix ``_base``. ``ring_pair.sv`` holds both wrappers
and feeds them the same inputs, and ``ring_clock.v`` drives ``ring_clk``.

===========================================  ===============================================
input                                        model
===========================================  ===============================================
``ring_clk``                                 toggles at every model step, so a rising
                                             edge comes at every second step
``core_clk``                                 free in every step, so its edges can come
                                             at any step, with or without a ``ring_clk``
                                             edge, at any rate
``core_rst_n`` of ``che_ring``               free in every step
``status``, ``kw_done``                      free in every step
``ring_in_valid``, ``ring_in_start``,        free in every step
``ring_in_data``
``ring_rst_n``                               free, or high in every step in ``equal``
``scan_mode``, ``scan_en``                   assumed 0, except in ``scan``, which
                                             assumes ``scan_mode`` 1 and leaves
                                             ``scan_en`` free
===========================================  ===============================================

In ``che`` the core's reset, ``status`` and ``kw_done`` change only at
``core_clk`` edges. The model lets them change at any step, which covers
every ratio and phase of the two clocks.

The harness keeps the pin's samples at the last three ``ring_clk`` edges
(``pin_1``, ``pin_2`` and ``pin_3``, the oldest last). An edge is a window
edge when ``pin_2`` or ``pin_3`` is low before it. These are the edges before
which the patched logic reset is low, found from the pin alone. The first
window edge of a low run is the acting edge E3 and the last is the release
E3'. ``entered`` is set at the first window edge after the start, and
``in_window`` marks the steps after a window edge.

Claims
~~~~~~

=================  ==================================================================
job                claim
=================  ==================================================================
``equal``          From the state that a ring reset of four cycles or more leaves,
                   with ``ring_rst_n`` high from then on, the patched units give the
                   same ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``,
                   ``cfg_enable``, ``cfg_valid``, ``cfg_count``,
                   ``cfg_threshold``, ``kw_valid``, ``kw_addr`` and ``kw_data`` as
                   RTL 2.0's, and the same ``rst_n_out``, ``port_rst_n_out`` and
                   ``far_port_rst_n_out`` of the synchronizer, in every step.
``actions``        From any state that is equal in both copies, with
                   ``ring_rst_n`` free, three groups of assertions hold on the
                   patched ``ctrl_enable``, ``shadow_count``,
                   ``shadow_threshold``, ``committed_count``,
                   ``committed_threshold``, ``error``, ``kernel_request``,
                   ``config_request`` and ``set_pending``. ``same_*``: after every
                   edge before the first window edge, each equals RTL 2.0's.
                   ``still_*``: after every window edge, each holds its value or
                   takes its reset value, so no write, commit, error,
                   ``kernel_request`` rise or send of the committed set takes
                   effect. ``none_*``: after every window edge, each holds its
                   reset value.
``reset_state``    From any state that is equal in both copies, four consecutive
                   low samples of the pin leave the registers of the table below
                   at their reset values in both copies.
``scan``           With ``scan_mode`` 1, ``rst_n_out`` and ``port_rst_n_out`` of
                   both copies equal ``ring_rst_n`` in every step, whatever the
                   state and the other inputs.
=================  ==================================================================

``same_*`` holds at every edge, not only at the end edge of a packet, and
``still_*`` and ``none_*`` hold at every window edge of every reset in the
trace. Only ``same_*`` stops at the first window edge, because a reset leaves
the copies in states that can differ (see Limits).

``reset_state`` shows that ``equal`` starts where a real reset ends. These
registers of each copy are then at the value given:

==============================================================  =====
register                                                        value
==============================================================  =====
``u_ring_rst_sync.stage``, ``logic_copy``, ``port_copy``        0
``u_ring.packet_active``, ``packet_command``, ``packet_addr``,  0
``packet_flits``
``u_ring.ctrl_enable``, ``shadow_threshold``,                   0
``committed_threshold``, ``error``
``u_ring.shadow_count``, ``committed_count``                    12
``u_ring.grid_cycles_high``, ``issue_cycles_high``,             0
``lane_points_high``
``u_ring.out_valid``, ``out_start``, ``ring_out_data``          0
``u_ring.mirror_ack``, ``mirror``                               0
``u_ring.config_request``, ``kernel_request``                   0
``u_ring.set_pending``                                          1
``stage1`` and ``stage2`` of ``u_core_alive_sync``,             0
``u_mirror_request_sync``, ``u_config_ack_sync`` and
``u_kernel_done_sync``
==============================================================  =====

Start states and lemmas
~~~~~~~~~~~~~~~~~~~~~~~

The script reads the registers from the model before ``clk2fflogic``. A
register here is a named wire that flops or latches drive in full. The run
stops with an error if a state bit of either copy has no such name in both
copies. A name found in one copy only is an alias, for example
``u_logic_select.B2``, which reads ``logic_copy`` in RTL 2.0 only. Every flop
and latch is marked ``keep``, so that the registers outside the cone of a
job's assertions stay in the model.

========================  ================================================================
job                       state at step 0
========================  ================================================================
``equal``                 registers of the table at their values in both copies, every
                          other register (those without reset, the clock gate's latch
                          and the core side) free and equal in both copies
the other jobs            every register free and equal in both copies, ``pin_1``,
                          ``pin_2`` and ``pin_3`` equal to ``stage[0]``, ``stage[1]``
                          and ``logic_copy``, ``entered`` and ``in_window`` low
========================  ================================================================

In the other jobs the synchronizer's stages and copy thus read as the pin's
last three samples before the start. The script writes the start state into
``start.smtc`` and adds lemmas there for the induction, which the base case
checks as well. In ``equal`` every register is equal in both copies in every
step. In ``actions`` every register is equal in both copies in every step
before the first window edge, except in the cycle just before a window edge,
and ``pin_1``, ``pin_2`` and ``pin_3`` equal each copy's ``stage[0]``,
``stage[1]`` and ``logic_copy``. The exception is needed because the clock
gate's latch is open while ``ring_clk`` is low and already follows the patched
reset in that cycle.

Running the ring proofs
~~~~~~~~~~~~~~~~~~~~~~~

Run the proofs from the project root::

    python3 eco/proofs/prove_ring_reset.py --out build/ring_reset_proof

By default the script applies ``eco/eco3.patch`` to a copy of ``rtl/`` in
``<out>/eco3/``, and takes RTL 2.0's units, ``che.sv`` and ``che_pkg.sv``
from commit ``542c270`` with ``git show`` into ``<out>/base/``. That commit
holds the same files as ``rtl/``. To check a patched copy made elsewhere,
give its ``rtl`` folder::

    mkdir -p D && cp -r rtl D/ && patch -d D -p1 --no-backup-if-mismatch < eco/eco3.patch
    python3 eco/proofs/prove_ring_reset.py --patched D/rtl --out build/ring_reset_proof

The script needs Yosys with ``read_slang`` built in, yosys-smtbmc, Z3 (or
Yices with ``--solver yices``) and ``patch``. It prints one ``PASS`` or
``FAIL`` line for each job with its verdict and time, and ends with ``RING
RESET PROOF PASS`` or ``RING RESET PROOF FAIL``. It exits with 0 on a pass
and 1 when a job ends other than as claimed, which includes a proof that
fails, an induction step that fails, a time-out and a control that passes. It
exits with 2 on a missing file, a patch that does not apply, a control edit
that is not found, a model that is not built and a log without a status. The
job folders go to ``<out>/<job>/``, each with its model, ``start.smtc``, the
logs and, for a control, the counterexample trace.

=======================  ============================================================
option                   use
=======================  ============================================================
``--patched DIR``        folder of the patched RTL, used instead of the patch
``--patch FILE``         patch applied to ``rtl/`` (``eco/eco3.patch`` by default)
``--base DIR``           folder of the base RTL, used instead of the commit
``--base-commit C``      commit that gives the base RTL (``542c270`` by default)
``--solver yices``       run with Yices instead of Z3
``--depth N``            base case and induction depth of a proof (8 steps by default)
``--control-depth N``    base case depth of a control (16 steps by default)
``--jobs N``             jobs at once, 1 to 4 (2 by default), each with up to two
                         processes (smtbmc and its solver)
``--only A,B``           run the named jobs only
``--timeout S``          time-out in seconds for each tool call (300 by default)
``--out DIR``            put the job folders in ``DIR``
=======================  ============================================================

The induction succeeds from 3 steps for ``equal``, from 1 step for
``actions`` and ``scan`` and from 7 steps for ``reset_state``, so the default
depth of 8 steps covers each of them. Every control fails by step 5.

Controls
~~~~~~~~

Each control runs the base case only, with its claim's assertions and no
lemma, and must fail there at the assertions named. A control that fails
elsewhere or passes fails the run. The edited copies are written in the job
folder, and the job ends as an error if the text to edit is not found exactly
once.

=========================  ================================================  ==========================
control                    change                                            must fail at
=========================  ================================================  ==========================
``equal_stage_only``       patched logic reset from ``stage[1]`` alone       ``equal_*``
``equal_pin_free``         ``ring_rst_n`` free after the reset               ``equal_*``
``actions_base_write``     RTL 2.0 in both slots, ``still_*`` of the five    ``still_*`` of those
                           written registers only                            registers
``actions_base_kernel``    RTL 2.0 in both slots, ``still_kernel_request``   ``still_kernel_request``
                           only
``actions_base_send``      RTL 2.0 in both slots, ``still_*`` of             ``still_config_request``
                           ``config_request`` and ``set_pending`` only       or ``still_set_pending``
``actions_first_stage``    patched logic reset ``logic_copy && stage[0]``,   ``same_*``
                           ``same_*`` only
``actions_port_gated``     RTL 2.0 whose ``kernel_request`` rises only       ``still_kernel_request``
                           while ``ring_port_rst_n`` is high,
                           ``still_kernel_request`` only
``reset_state_short``      three low samples instead of four                 ``held_*``
``scan_functional``        ``scan_mode`` 0                                   ``scan_*``
=========================  ================================================  ==========================

The three ``actions_base`` controls show that RTL 2.0 acts at the acting edge
in each of the ways listed above. In the trace of ``actions_base_write`` a
write of 1 to ``ADDR_CTRL`` ends at the acting edge and sets ``ctrl_enable``.
``actions_port_gated`` shows that gating the kernel request with the port copy
does not help, because the port copy falls at the acting edge itself.

``equal_stage_only`` is a control of ``equal`` only. A logic reset taken from
``stage[1]`` alone rises after E2', one edge early, so the registers act
normally at E3'. ``packet_active`` was still reset at E2', so no packet can
end at E3', and a run of ``actions`` on this copy passed its base case of 24
steps. The early release shows in ``ring_out_data`` and in the
synchronizer's ``rst_n_out``, which ``equal`` compares.

Results
~~~~~~~

Times are from one run with two jobs at once, on ``rtl/`` with
``eco/eco3.patch`` against commit ``542c270``. The first column is the
default run with Z3 (30 s in all), the second a run with ``--solver yices``
(59 s in all).

=========================  ===============================================  ========  ========
job                        result                                           Z3        Yices
=========================  ===============================================  ========  ========
``equal``                  proved                                           4.2 s     7.6 s
``actions``                proved                                           30.3 s    59.1 s
``reset_state``            proved                                           5.7 s     1.1 s
``scan``                   proved                                           1.0 s     0.8 s
``equal_stage_only``       fails, ``equal_rst_n`` in step 3                 0.7 s     0.5 s
``equal_pin_free``         fails, ``equal_rst_n`` in step 5                 1.1 s     0.7 s
``actions_base_write``     fails, ``still_ctrl_enable`` in step 1           0.7 s     0.4 s
``actions_base_kernel``    fails, ``still_kernel_request`` in step 1        0.7 s     0.4 s
``actions_base_send``      fails, ``still_set_pending`` (Z3) or             0.6 s     0.4 s
                           ``still_config_request`` (Yices) in step 1
``actions_first_stage``    fails, all nine ``same_*`` (Z3) or               0.6 s     0.4 s
                           ``same_shadow_threshold`` (Yices) in step 1
``actions_port_gated``     fails, ``still_kernel_request`` in step 1        0.5 s     0.4 s
``reset_state_short``      fails, ``held_*`` in step 5                      1.5 s     0.6 s
``scan_functional``        fails, all four ``scan_*`` in step 0             0.5 s     0.4 s
=========================  ===============================================  ========  ========

Almost all of the time of ``actions`` is its base case, which took between
22 and 37 s with Z3 and between 37 and 62 s with Yices over several runs,
depending on the other job running beside it.

Other runs
~~~~~~~~~~

These runs were also made, each with the outcome given:

* With ``--patched rtl``, RTL 2.0 against itself, ``actions`` prints
  ``FAIL`` in step 1 with eight of the nine ``none_*`` assertions (all but
  ``none_ctrl_enable``), ``still_config_request`` and ``still_set_pending``.
  ``equal_pin_free`` passes its 16 steps (228 s) and prints ``FAIL``, and the
  two controls that edit ``logic_level`` end as errors because the text is
  not found. The run ends with ``RING RESET PROOF FAIL`` (9 of 13 jobs as
  claimed, exit 2).
* With a patched copy whose ``che.sv`` is RTL 2.0's, so that the ring's
  instance leaves ``LOGIC_ENTERS_WITH_STAGE`` at 0, ``equal`` is proved and
  ``actions`` prints ``FAIL`` at the same ten assertions in step 1 (exit 1).
* With ``--timeout 5`` and Yices, ``actions`` ends undecided because its base
  case timed out, and the run ends with ``RING RESET PROOF FAIL`` (exit 1).
* With an smtbmc that stops after its second line, every job ends as an error
  with no status in its log (exit 2).
* With ``--patch eco/eco2.patch``, which does not apply to ``rtl/``, with a
  missing patch file, with a patched copy that lacks ``che_ring.sv`` and with
  ``--base-commit 0000000``, the run stops before any job and ends with ``RING
  RESET PROOF FAIL`` (exit 2).

Limits of the ring proofs
~~~~~~~~~~~~~~~~~~~~~~~~~

Note these points before you rely on the result:

* The proofs are of the RTL and the cell models. The netlist is left to the
  equivalence checks of the flow.
* ``equal`` starts with the registers that have no ring reset equal in both
  copies. After a real reset they can differ, because RTL 2.0 still acts at
  E3 and, with ``packet_active`` not yet reset, can end a packet at E4. This
  concerns ``packet_value``, ``kernel_buffer``, ``pending_high``,
  ``config_hold_count``, ``config_hold_threshold``, ``kernel_hold_addr``,
  ``kernel_hold_data`` and the core side (for example ``config_ack``,
  ``cfg_count`` and ``cfg_threshold``). ``kw_addr``, ``kw_data``, the
  ``cfg_*`` outputs and the core's handshake state can therefore differ from
  RTL 2.0's after a reset until they are next written. Separate bounded runs
  from the start state of ``actions`` found ``kernel_hold_addr``,
  ``config_hold_count``, ``packet_value`` and ``cfg_count`` different in the
  two copies after four low samples of the pin. This is the intended change,
  and no job compares the copies through a reset.
* ``still_*`` counts a change to any value other than the reset value as an
  action, so a write of the reset value is not seen as one. ``none_*``
  covers that case.
* ``kernel_hold_addr``, ``kernel_hold_data``, ``config_hold_count`` and
  ``config_hold_threshold`` have no reset, and ``kernel_taken`` and
  ``config_send`` are not gated by it, so both copies can still load them at
  a window edge. ``kernel_request`` is held low, so the core takes no word
  with them. ``config_request`` returns to 0 in the reset, and a core whose
  acknowledge is 1 then copies the held set, which holds the ring's committed
  set from before the reset. The ring sends the reset values once it leaves
  reset, as in RTL 2.0. They are not among the actions checked, and the ring
  reset test's ``commit`` cases cover them.
* E4' is outside the window, and ``actions`` does not check it. ``equal``
  covers the release from the state of a reset.
* The pin is sampled as a settled 0 or 1 at every edge. Metastability of the
  first stage is not modelled.
* The lemmas of ``actions`` take ``logic_copy`` as ``stage[1]`` one edge
  later, which holds for ``HOLD_CYCLES`` 1, the ring's value. A ring instance
  with a longer hold would leave ``actions`` undecided.
* ``che.sv`` sets ``LANES`` to 4, which only gives the value read at
  ``ADDR_LANES``. It is the same in both copies.
* ``core_clk``, the core's reset, ``status`` and ``kw_done`` are more free
  than in ``che``, which makes the claims stronger, not weaker. The core side
  of ``che`` beyond ``che_ring`` is not in the model.
