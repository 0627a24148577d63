ECO 4: abort record, status copy and set after resets
=====================================================

Release 2.2 had two faults at its ports and one check that was weaker than
its constraints said. ECO 4 repairs both faults and one more cause of the
same kind as a second metal-only change, made on ECO 3's routed database, and
the scan enable check bounds ``scan_en``. Release 2.3 is l9 with ECO 3 and
ECO 4.

Causes
------

*Atom stream.* ``che_atom_out`` issues reads of the draining list while
``occupancy`` is below six (the four-entry queue and both output slots). After
a core reset ``occupancy`` starts at 0 and never counts the abort record,
which holds slot 0 until the receiver takes it. With ``atom_tready`` low
through a whole grid of six records or more, the sixth read is pushed into a
full queue, ``buffer_write`` wraps onto record 1 and ``buffer_count`` passes
the queue's depth. The abort stall bench (``tests/ports``) on release 2.2:

.. code-block:: text

   FAIL trial 10: record 1 after the abort is r5+last, expected r1
   FAIL trial 10: r5 appears 2 times
   FAIL trial 10: never sent: r1

*Status copy.* The ring's reset cleared ``mirror_ack`` and the request
synchronizer, but the core's request stayed raised, with the snapshot that
the core took as the reset began. After the release the synchronizer passed
the request and the ring copied that snapshot as new. The status reset bench
on release 2.2, after 30 us of ring reset:

.. code-block:: text

   trial 1: FRAMES_DROPPED after the release, headers from E5': 0 1 7 7 ...
   FAIL trial 1: FRAMES_DROPPED reads 1 in the data flit at E8', expected 0 or 7 (the value from before the reset)

*Committed set.* Every request and acknowledge crossing was read for a
request left from before a reset of either side. The set crossing had the
same cause in a core reset: ``config_ack`` cleared while the ring's request
stood, so the core took the set sent before the reset as soon as it left
reset, about 15 ns before the ring's resend of the set committed last. The
intake discards up to the first ``pilot_tlast`` after a core reset, so no
grid can start that soon and the ports do not show it. The set reset bench
watches the core's copy of the set:

.. code-block:: text

   FAIL trial 3: the core holds count 6 at cycle 61509 after the core reset, expected 3, the set committed last

The status crossing in a core reset was already safe: the ring clears the
copy while the core is in reset, and the core waits 64 cycles before its
first snapshot. The kernel word crossing keeps its stated rule (a word taken
while the core is in reset is written when the reset ends).

Fix
---

``eco/eco4.patch``, on top of ``eco3.patch``, stops the reads at an
occupancy of five while ``abort_pending`` is set, and runs the status request
synchronizer and ``mirror_ack`` through a ring reset and the set request
synchronizer and ``config_ack`` through a core reset. An acknowledge then
follows its request in reset, so a request raised before the release is
acknowledged and never copied, and the copy is renewed within a round trip.

The change adds no register, so ``flow/eco4.tcl`` makes it on ECO 3's routed
database:

* The six gates in front of the synchronizer stages and acknowledges (AND2 of
  data and reset, or NOR2 of inverted data and inverted reset) take the tie
  of the nearest island (13_0 or 13_1, 10.5 to 13.1 um away) on their reset
  pin.
* Six spares of island 13_4, 10.9 um from the AND3 that loads the read
  tracker, form the full flag from the inverted outputs of ``abort_pending``
  and ``occupancy``. Synthesis spread the issue over five gates, so the
  gated space check feeds the AND3 and the drain flag's update, and the
  gated drain flag and its inverse feed the occupancy sum and carry and the
  read address hold.

==============================  =========================================
figure                          ECO 4 (on ECO 3)
==============================  =========================================
cells added, removed, moved,    0, 0, 0, 0
resized
cells rewired                   17 (6 spares, 11 design cells)
nets rerouted                   23
router DRC                      0
longest new wire                10.3 um (``eco4_drain_gated_n``)
changed paths, SS, 625 ps       +135.6 ps setup at worst (``occupancy[1]``
                                to ``occupancy[2]``)
slew and load limits            0 missed
==============================  =========================================

Checks
------

The three port benches fail on release 2.2 and pass on the patched RTL at
625 and 680 ps, and each of the faults ``eco4_abort_unpatched``,
``eco4_status_unpatched`` and ``eco4_set_unpatched`` (one repair taken out)
fails its bench. On the patched RTL and the routed ECO 4 netlist these also
passed in the working build of commit eda699c:

* flat equivalence of the netlist with the patched RTL, proved in 49 s;
* the ring reset test, 436 cases and four random starts at each grade, and
  436 cases on the routed netlist in 755 s, with no listed failure;
* the short-reset test at 624, 625 and 680 ps, the four-state check, the
  release edge bench, the request monitor and ECO 3's proofs;
* scan flush, floorplan, clock, crossbar, SLVT and scan enable checks.

``l9``, ECO 3 and ECO 4 rebuilt byte for byte after the constraints' comment
changed (final DEF md5 2c1665f7..., 125c83f3... and 3db1051a...).

Sign-off in the working build
-----------------------------

``che_eco4`` and ``che_eco4_1600`` include the locked limits of their grade,
with ``[frozen]`` against l9's final DEF and the goals of ECO 3 but for
``nets_rerouted``, bounded at 31: the 28 nets that the two changes move and
three for the router's repairs. Both passed 28 checks. Three items failed:

* record, since neither configuration had a row yet. A run with
  ``--record`` of bench, size, placement, routing, power, slack, constrained
  and exceptions then passed every one and wrote the rows.
* faults (``che_eco4``): the port bench targets echoed their command line,
  which holds both verdict lines, so the clean copy seemed to fail. With the
  line silent the three faults passed 3 of 3.
* mutants: the set reset bench, an extra bench then, did not build in the
  mutants' copies, which keep no hierarchical name of the core's set copy.
  Without it, mutants caught 26 of 30 with the extra benches and 25 of 30 on
  the locked bench alone (83.3 %, bar 85 %). The release edge bench alone
  catches ``u_ring_rst_sync.logic_copy`` stuck at 1, as for ECO 3, so the
  items are listed in ``signoff/pending`` for a release.

========================  ==============  ==============  ==============  ==============
figure                    l9, 625 ps      ECO 4, 625 ps   l9, 680 ps      ECO 4, 680 ps
========================  ==============  ==============  ==============  ==============
setup at SS               +12.7 ps        +12.3 ps        +67.7 ps        +67.3 ps
hold at FF, shift         +6.6 ps         +6.5 ps         +6.6 ps         +6.5 ps
workload power            104.83 mW       104.83 mW       96.77 mW        96.77 mW
grid cycles               50,980          50,980          50,980          50,980
nets rerouted             -               28              -               28
========================  ==============  ==============  ==============  ==============

The worst setup path is the same at both grades (``scan_in[4]`` to
``u_refit.product_qq[25]``). Pass efficiency stays at 100 % and bank
conflicts at 0.

Scan enable
-----------

Both sign-off modes hold ``scan_en`` at their mode's value, so no run bounded
it, though the func constraints said that sign-off timed it in shift mode.
``tests/flow/scan_enable_check.tcl`` reads one corner of the routed layout
with the shift constraints, lifts the case analysis and bounds the pin at one
shift period (5 ns) to every scan enable and clock gate test enable that it
reaches. The 14 SRAM clock gates, whose test enables are tied low, are
counted apart.

====  ===================  ===========  ===========  ===========================
      enables timed        worst        slack        pin
====  ===================  ===========  ===========  ===========================
SS    18,764 of 18,764     461.2 ps     +4,484.0 ps  ``u_intake.ram1_wdata[100]``
FF    18,764 of 18,764     286.1 ps     +4,677.4 ps  ``g_lane[2].u_lane.x1_re[5]``
====  ===================  ===========  ===========  ===========================

The figures are the same on l9 and ECO 4. At a 300 ps bound the check fails
(17,690 pins over at SS, 24 at FF), and it fails on a layout without
parasitics.

Not checked
-----------

The benches run on the RTL only. A copy of the ECO 4 netlist with the read
tracker's AND3 put back on the ungated space check was not refuted by the
flat proof's second step within 14 minutes, when it was stopped, so the proof
is not shown to catch that fault. The set crossing's repair shows at no port,
so its bench reads the core's copy of the set inside the block. The spare
islands' tie cells that now hold six reset pins are not marked in
``spare_cells.txt``, which lists rewired gates only.
