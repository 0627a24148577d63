Design review
=============

The plan was read against the statement of work before the RTL was written.
Each row is a fault shown with a concrete case, and every fix is folded into
the Binnacle-CHE specification. The last column
names the test or run that covers the row. Each named test is part of the
repository, and each named run is listed in ``runs/``. Where a test has not
passed yet, the README and ``signoff/pending`` say so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - The constant-geometry passes leave the grid bit-reversed on both axes.
       With the kernel in natural order a sweep needs delay words 0 and 8 in
       one cycle, so sweeps run at half rate (about 48,900 cycles a grid), and
       a path at angle 1, delay 1 is reported as (16, 32).
     - serious
     - The grid stays bit-reversed. The peak search reports natural indices
       with ties in natural order, the refinement finds neighbours through the
       bit reversal, and the kernel table is laid out by residue class.
     - ``model/test_model.py`` traces the table reads of every sweep for every
       position and offset. Bench run ``test=paths`` checks single paths at
       (1, 1) and (3, 37).
   * - DR2
     - Nothing forms the right-hand side A^H y. Two equal paths 0.6 bin apart
       come out with gains 1.5 and 0.
     - serious
     - b_k = c_k + sum over j < k of G_kj x_j, formed before the Cholesky row
       is built.
     - Case ``close_pair`` in ``test=paths``, gains compared with the model,
       and the model's gains with a float64 least-squares solution.
   * - DR3
     - An offset range of -4 to +3 cannot reach a path at angle 5.47, whose
       nearest eighth is +4, which leaves 0.095 bin of error.
     - moderate
     - The refinement gives -4 to +4, and +4 is written as the next bin with
       -4, one canonical form for every use.
     - Cases at angles 5.47 and 31.47 in ``test=paths`` (index 6 and 0,
       offset -4), and the same check in ``model/test_model.py``.
   * - DR4
     - Whole-sweep efficiency is 95.9%, below the 100% goal, and a design with
       no stall path reads 100% by construction, so a conflict never shows.
       Timed from its first beat, a grid behind a busy core reads 57,700
       cycles.
     - moderate
     - Efficiency counts read-issue cycles only, grid cycles run from the
       first read of the first pass to the last record, and a conflict
       counter feeds ``bank_conflicts``.
     - ``test=workload`` prints all three figures. ``model/test_model.py``
       shows that a bank function without r4 causes conflicts.
   * - DR5
     - A clock gate closed when a reset starts leaves its registers without an
       edge, so they keep a random state after the synchronous reset.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted,
       and the minimum reset length gives every gated register at least two
       edges.
     - ``tests/xprop`` four-state run from X with both resets at their
       minimum length, and ``test=resets`` from random start states.
   * - DR6
     - The core samples count and threshold straight from the ring domain, so
       a change at grid start can be taken half old and half new, and a count
       of 13 overruns the Gram store.
     - serious
     - Counts of 0 and above 12 are refused with a sticky error, count and
       threshold are committed together from a shadow and cross by request
       and acknowledge, and the core takes them only between grids.
     - ``test=config`` lands commits in every core cycle around a grid start
       and checks for exactly the old or the new set. ``test=ring`` writes 0,
       13 and 15.
   * - DR7
     - A ring reset in the middle of a packet passes on its first flits, and
       the next node decodes the tail as a header. A status read through a
       handshake misses its data slot.
     - serious
     - Headers carry a start bit, a packet of the wrong length is dropped with
       a sticky error, the controller waits four idle cycles after a ring
       reset, and reads come from a ring-domain mirror.
     - ``test=ring`` cuts a packet with a ring reset at every flit position,
       sends a header right after the idle cycles, and reads back to back and
       during a core reset.
   * - DR8
     - A core reset at beat 200 makes the intake count beats 201 to 511 as a
       new grid. A registered ``pilot_tready`` still reads 1 at the first edge
       of an asynchronous reset, so a beat is lost.
     - serious
     - The intake frames grids by ``pilot_tlast`` and discards up to the next
       one after a reset or a framing error. The synchronizer output gates
       ``pilot_tready``, ``atom_tvalid`` and ``ring_out_valid``.
     - ``test=framing`` with a core reset at beat 200 and ``pilot_tlast`` at
       beats 300, 600 and missing, each followed by a checked grid, and a
       bench assertion that no transfer completes while its reset is low.
   * - DR9
     - The 32,000-cycle goal holds for any lane count, but four lanes need
       about 50,500 cycles.
     - serious
     - The goal holds for eight lanes. A move to four lanes needs the goal set
       again at 56,000 cycles first.
     - The first synthesis's cell count and the lane decision in ``runs/``.
       The goal is now 56,000 cycles for four lanes, and sign-off's goals
       check compares the bench's ``grid_cycles`` (50,980) with it.
   * - DR10
     - No lane can be within 60 um of every bank pin, so the end lanes sit
       about 180 um from the far banks.
     - serious
     - Each crossbar stage is budgeted at 200 um of buffered wire register to
       register, macro pin edges face channels of at least 14 um that hold
       their own registers, and the block is four face-to-face pairs in a 2
       by 2 block with the lanes around it.
     - ``tests/flow/crossbar_check.tcl`` after global placement reports every
       crossbar path's distance and the lanes' density, on every layout run
       and in ``make signoff``.
   * - DR11
     - With five-stage FMA pipelines, sums that wait on their own results make
       the refits about 8,200 cycles, and a grid about 32,300.
     - serious
     - The refit schedule interleaves independent rows and partial sums, so
       the k-th refit's dependent chain is about 6k + 5 latencies.
     - The workload's ``grid_cycles`` and the model's schedule estimate.
   * - DR12
     - With ``scan_en`` held at 1 in the flow, shift paths are never
       hold-repaired, while sign-off times them.
     - moderate
     - The flow's own SDC leaves ``scan_en`` free, and only the sign-off
       modes hold it by case analysis.
     - Hold at FF in mode ``shift`` in the sign-off run.
   * - DR13
     - The locked cell ceiling of 170,000 lets the size check pass 255,000
       cells, while sign-off fits about 110,000 on this machine.
     - moderate
     - No change. The project's own cell count holds the design to the plan
       through ``LANES``.
     - The cell count after each synthesis, in ``runs/``.
   * - DR14
     - The 380 ps insertion and 60 ps skew targets are not among the locked
       limits.
     - moderate
     - No change. The project's own clock script measures both at every
       corner, counting the macros' clock pins.
     - ``tests/flow/clock_check.tcl`` on every routed layout, at both
       corners in the func and shift modes.

Second review
-------------

A second reading of the plan gave five more cases. Each held for the plan as
written. The last column names the bench check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RC1
     - A reset asserted 10 ps before a clock edge gates ``pilot_tready``,
       ``atom_tvalid`` and ``ring_out_valid`` at once, inside the neighbour's
       setup window, and forces every clock gate open with the same glitch.
     - serious
     - Fixed. Each reset pin is sampled through two stages for assertion
       as well as release, and two copies loaded from the second stage drive
       the registers, the clock gates' override and the port gates. The ports
       and the logic enter reset at one edge, on timed paths.
     - Bench run ``test=resets`` (pins changed just before an edge, ports
       checked to change only after an edge of their clock) and the sign-off
       crossings check (scheme reset, func mode).
   * - RC2
     - A core reset while a grid's records drain loses the rest of them and
       their ``atom_tlast``, so the equalizer joins two grids into one packet
       of up to 17 records.
     - serious
     - Fixed. After every core reset the first record is an abort record
       (bit 46 and ``atom_tlast``), and the receiver discards its open packet
       up to and including it.
     - Bench run ``test=resets`` (core reset after five of twelve records,
       abort record and the next grid's packet checked exactly), and the abort
       record after every reset in every run.
   * - RC3
     - After a core reset alone the core loses its copy of the committed set,
       while the ring still shows it and sends it only on the next commit.
     - serious
     - Already handled. The ring sends its set again after every core and
       ring reset, and the core starts no grid before it has taken a set.
     - Bench run ``test=ring`` (count 5 and a threshold committed, core
       reset alone, next grid checked with that set; ring reset alone while
       a grid runs, the next grid with the reset values).
   * - RC4
     - The plan discards beats up to the next ``pilot_tlast`` after an early
       ``pilot_tlast``, so a short grid also costs the correct grid after it.
     - moderate
     - Already handled. An early ``pilot_tlast`` drops only the short grid,
       and the next beat is beat 0. Discarding up to the next ``pilot_tlast``
       follows only a missing ``pilot_tlast`` and a core reset.
     - Bench run ``test=framing`` (short grid followed at once by a whole
       grid, which must be processed, with ``FRAMES_DROPPED`` one higher).
   * - RC5
     - A ring reset clears the committed registers while the core copies them
       after a request that it still sees, so a count of 12 can be taken as 13.
     - serious
     - Already handled. The set and the kernel word cross from registers that
       no reset changes, loaded only when a request starts. The minimum reset
       length lets the core see the request withdrawn before they change.
     - Bench run ``test=config`` (ring reset one and four ring cycles after
       a commit as a grid ends, every grid with the old, the new or the reset
       set), and the sign-off crossings check (scheme qualified). Two limits
       are noted in the testbench guide: the old and the reset set give the
       same records there, and a torn kernel word shows only in the next grid.

Speed grade 1.6 GHz
-------------------

The plan for the 1.6 GHz grade was read across ordinary operation, limits,
mode changes and the port budgets before release 2.0's work started. Rows
SG1 to SG8 are that reading, and SG9 to SG12 are what the work found. The
last column names the check or run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SG1
     - The func constraints gave the scan ports half the core period, 312.5
       ps at 625 ps, below the specification's 340 ps, so the sdc check of
       ``che_1600`` fails.
     - serious
     - Every port budget is the specification's figure in picoseconds, and
       none follows the period. The func period comes from
       ``CORE_PERIOD_PS``.
     - Sign-off's sdc check of ``che_1600`` and ``che``.
   * - SG2
     - A leakage goal of 2.07 mW holds SLVT near 15%, short of the 25% cap
       that 625 ps may need, and ``che`` on the same layout would fail it
       too.
     - serious
     - Both configurations take the leakage that the 25% cap gives, 2.25 mW,
       derived from l8's measured 1.98 mW and the typical Liberty views
       before l9 (``scripts/leakage_cap.py``).
     - Goals of ``che_1600`` and ``che``, and the speed grade run record.
   * - SG3
     - The +10 ps setup guard for the SRAMs' typical-only timing was kept
       only at 680 ps, where a layout closed at 625 ps has about 55 ps more.
     - serious
     - ``che_1600`` has the goal ``setup_slack_ns`` at least 0.010.
     - Goals of ``che_1600``.
   * - SG4
     - With 625 ps missed and listed, ``--release`` on ``che_1600`` cannot
       pass, and make stops before ``che`` gets a verdict.
     - serious
     - ``make signoff`` runs both configurations side by side and fails
       only after both have ended. ``SIGNOFF_1600_FLAGS`` can keep
       ``--release`` from ``che_1600`` alone.
     - The release run record of release 2.0.
   * - SG5
     - Release 1.4's commit lacks ``che_1600.limits.toml``, so in a clone of
       main its first sign-off fails the lock check.
     - serious
     - An older release builds in its own checkout with the current lock
       copied in (ECOs, Building release 1.4).
     - ``signoff lock`` in a checkout of 4ef51ad with the current lock:
       LOCK PASS, 73 locked files.
   * - SG6
     - 625 ps divides the ring's 5 ns, so a bench at 625 ps tests every
       crossing at one clock alignment.
     - minor
     - The 1.6 GHz bench runs at 0.624 ns, within 1% of the grade, and the
       short-reset test runs at 624 ps as well as 625 and 680 ps.
     - Bench runs of ``che_1600`` (``design_1600.json``) and
       ``make short-reset-grades``.
   * - SG7
     - A master that acts on a registered ``atom_tready`` a cycle late sends
       a record twice.
     - minor
     - The atom stream's ready path stays unregistered. It met 625 ps with
       +19.7 ps at sign-off on l9, so no skid buffer was needed.
     - Locked bench, back-pressure runs, at both grades.
   * - SG8
     - The macro powers for IR drop are the 1.47 GHz figures, about 9% low
       at 1.6 GHz.
     - minor
     - ``che_1600.limits.toml`` scales them by 680 / 625.
     - IR drop check of ``che_1600``.
   * - SG9
     - The core reset stretch of eight cycles (5.44 ns at 680 ps) is 5.0 ns
       at 625 ps, below the 5.36 ns that the ring's synchronizer needs.
     - serious
     - The stretch is derived at both grades and set to nine cycles.
     - ``make reset-proof`` (the width script fails with eight), and the
       short-reset test, which fails 32 cases with eight.
   * - SG10
     - ``atom_tvalid`` is gated by the port reset copy at the reset pin on
       the west edge, and the wire to the east edge misses the 340 ps output
       budget at 625 ps. Registering the port in the atom output unit makes
       it fall a cycle late in reset, which the interface forbids.
     - serious
     - A third reset copy from the same synchronizer stage gates
       ``atom_tvalid`` alone.
     - Reset stretch proofs (the third copy equal to the others in every
       step), locked bench resets runs.
   * - SG11
     - At 625 ps the fixed 340 ps scan budget leaves 285 ps for the wire
       from a ``scan_in`` pin to a chain head across the die (the trial's
       worst sign-off path, +7.6 ps).
     - moderate
     - The stitch starts each chain at the end nearer its scan pins.
     - Sign-off slack of ``che_1600``, speed grade run record.
   * - SG12
     - ``make sim`` ran every bench entry as one run and passed whatever the
       bench printed.
     - moderate
     - Each entry runs alone and passes only on a final ``BENCH PASS``.
     - ``make sim`` with an unknown test fails.
   * - SG13
     - The crossbar check walked through scan inputs, so a scan link between
       distant clock gate branches (214.4 um on l9) counted as a crossbar
       stage, although it only shifts at 200 MHz.
     - minor
     - The check leaves SI and SE of scan flops out of its walk. The longest
       crossbar stage of l9 is 195.5 um.
     - ``make layout-checks``, and sign-off's fault ``xbar_register_far``,
       under which the check must still fail.
   * - SG14
     - The views check of release 2.0 failed on the hold slack of
       ``scan_out[9]`` at SS (134.2 ps in the views, 164.3 ps in sign-off).
       Its top counted the budget from the latest register (305.7 ps) where
       sign-off counts from the register nearest the mean and its early
       arrival (-24.7 and -20.3 ps), and left the views' nominal arcs
       without derates (+22.4 ps). Sign-off's own extraction gives the last
       -7.5 ps.
     - moderate
     - The views hold a clock table with the reference register and its
       early and late arrival at each corner. The check counts each budget
       from it on the path's side and derates the top as the block's
       constraints do. The tolerance is 20 ps, set from the residuals of
       3,984 slacks (largest 15.2 ps, from extraction).
     - ``make views-check`` at both grades, and its four bad views (an
       output arc moved 25 ps each way, swapped corners, a swapped clock
       table), which must fail. Views check record of release 2.1.
   * - SG15
     - A ``ring_rst_n`` pulse of the interface's 20 ns was never simulated.
       Tried at 64 phases, a kernel word packet that ends at the reset's
       third ``ring_clk`` edge is written, since ``che_ring``'s registers
       enter reset one edge after its ports.
     - minor
     - Not fixed in release 2.1, whose interface states the deviation.
       Release 2.2 fixes it with ECO 3, a metal-only change on l9 in which
       the ring's registers enter reset with the second stage.
     - ``make ring-reset-grades`` (192 cases at 625 and 680 ps, the 7
       kernel cases that end at that edge listed as expected failures, and
       shorter pulses recorded), and on release 2.2 ``make
       eco3-ring-reset-grades`` and ``make eco3-ring-reset-gate`` with no
       listed failure.
   * - E1
     - A kernel packet to the last node ends at E3 although every flit,
       served header included, has already left the node, so the controller
       gets it back whole while release 2.2's node drops it.
     - moderate
     - The interface says that a packet ending at E3 or later has no effect
       at the node, even when it came back whole, and gives the resend
       window: every packet whose last data flit reaches the node at E2 or
       later, more than one ``ring_clk`` cycle after the pin falls.
     - The ring reset test's ``kernel`` and ``handover`` cases at E1, E2 and
       E3, each recording what came back on ``ring_out`` (whole with the
       served header at E1 and E2, cut at E3), at both grades and on the
       routed ECO 3 netlist.
   * - E2
     - With both resets falling together, a kernel word taken at E2 is
       never sampled by the core, whose synchronizer is held in reset, and
       is lost.
     - minor
     - A core reset's rule governs a word in flight: it may or may not be
       written, and the controller loads it again.
     - The ring reset test's ``both`` cases (64 phases, both pins low for
       20 ns): the word was written in 2 and dropped in 62, each accepted
       and recorded, with every other check passing.
   * - E3
     - A proof that holds ``ring_rst_n`` high from a free start, or that asks
       for RTL 2.0's behaviour through a reset, fails on a correct fix, since
       the registers now enter reset one edge earlier.
     - minor
     - Proof (a) starts from the state of a ring reset of four cycles or
       more, and proof (b) compares only the actions taken at a packet's end
       edge, before the acting edge and from it to the release.
     - ``make eco3-proof``: 13 of 13 jobs as claimed, among them the
       controls that take the logic's reset from the second stage alone and
       that leave the pin free after the reset, and RTL 2.0 against its own
       actions at E3, which all fail.
   * - E4
     - The released texts of 2.0 and 2.1 name the wrong packet (last flit at
       E3 instead of end at E3).
     - minor
     - The interface, the integration guide and the README name the packet
       by its last data flit at E2 and its end at E3, for releases 2.0 and
       2.1.
     - The frozen design's listed cases of the ring reset test, each named
       by its last data flit's edge (E2) and end edge (E3) in its case line:
       7 ``kernel`` and 4 ``handover`` cases at each grade and on l9's
       netlist.
   * - E5
     - A fallback ECO that adds a ``ring_clk`` register would fail
       ``cells_added`` at 0, keep ``clock_tree`` and keep ``base_layers``.
     - minor
     - The fallback would get its own ``[frozen]`` table and goals. It was
       not needed: the fix is one AND of two existing nets, built from a
       spare cell, so ``che_eco3`` and ``che_eco3_1600`` keep the metal-only
       table.
     - The ECO 3 run record (spare map, 0 cells added, removed, moved or
       resized, 5 nets rerouted) and sign-off's frozen check of both
       configurations.
   * - P1
     - Behind the abort record that waits after a core reset, the atom
       lists are read into six places where five are free, so record 1 of a
       grid of six or more is lost and record 5 is sent twice.
     - major
     - Release 2.3 (ECO 4) stops the reads at an occupancy of five while the
       abort record waits.
     - ``make eco4-port-benches`` (abort stall bench: ``atom_tready`` held
       low for 14 delays and stalls, counts 6, 8 and 12, at both grades),
       which fails 7 of 14 trials on release 2.2 and passes on release 2.3,
       and the fault ``eco4_abort_unpatched``.
   * - P2
     - After a ring reset the status copy returns, for about two ring
       cycles, the values that the core held when the reset began.
     - moderate
     - Release 2.3 runs the ring's status request synchronizer and
       acknowledge through the ring reset, and the interface states that the
       copy reads 0 until the core renews it, within 20 ``ring_clk`` cycles
       of the release.
     - The status reset bench (``FRAMES_DROPPED`` after resets of 30 us to
       20 ns, ``GRIDS_DONE``), which fails 7 of 11 trials on release 2.2 and
       passes on release 2.3, and the fault ``eco4_status_unpatched``.
   * - P3
     - The same cause on the set crossing: after a core reset the core takes
       the set that the ring sent before the reset, for about 15 ns until the
       resend arrives. No grid can start that soon, so the ports do not show
       it.
     - minor
     - Release 2.3 runs the core's set request synchronizer and acknowledge
       through the core reset. The kernel word crossing keeps its stated rule.
     - The set reset bench, whose watch of the core's copy of the set fails
       2 of 9 trials on release 2.2 and passes on release 2.3, and the fault
       ``eco4_set_unpatched``.
   * - P4
     - ``scan_en`` is held by case analysis in both sign-off modes, so no
       run bounded its delay to the scan and test enables, while the func
       constraints said that sign-off timed it.
     - moderate
     - The constraints' comment is corrected, and the scan enable check
       bounds the pin at one shift period (5 ns) to all 18,764 enables at SS
       and FF. The integration guide gives the figure.
     - ``make scan-enable-check`` on l9 and ECO 4 (worst 461.2 ps at SS,
       286.1 ps at FF), shown failing at a 300 ps bound and without
       parasitics.
   * - P5
     - The README held the four-lane block's cell count against the
       eight-lane estimate.
     - minor
     - The cells row holds 84,025 against about 57,000 at ``LANES = 4`` and
       lists the miss as open.
     - Reading of the statement of work and the first synthesis record.
