ECOs
====

ECO 4
-----

ECO 4 repairs two faults at the ports of release 2.2 and one cause that the
ports do not show. It is a second metal-only change, made on ECO 3's routed
database, so release 2.3 is l9 with ECO 3 and ECO 4.

* Atom stream. After a core reset the abort record holds output slot 0 until
  it is taken, but ``che_atom_out`` issues reads of the draining list while
  ``occupancy``, which counts the four-entry queue and both slots, is below
  six. While the abort record waits only five places are free, so a sixth
  record overwrote record 1 in the queue and record 5 was sent twice. The
  reads now stop at an occupancy of five while ``abort_pending`` is set.
* Status copy. The ring's reset cleared ``mirror_ack`` and the request
  synchronizer, but not the core's raised request, so after the release the
  ring copied the snapshot that the core had taken as the reset began. The
  request synchronizer now runs through a ring reset, and ``mirror_ack``
  follows it in reset too, so every request raised before the release is
  acknowledged in reset and never copied. The core renews the copy within a
  round trip after the release.
* Committed set. The same cause acted on the set crossing in a core reset:
  the core's acknowledge cleared while the ring's request stood, so after the
  release the core took the set that the ring had sent before the reset, for
  about 15 ns until the resend arrived. The core's request synchronizer and
  ``config_ack`` now run through a core reset in the same way. No grid could
  start in those 15 ns, because the intake discards up to the first
  ``pilot_tlast`` after a core reset, so this one showed only inside the
  block.

The kernel word crossing keeps its rule: a word taken by the ring while the
core is in reset is written when the reset ends (Binnacle-CHE interface,
Registers).

The patch (``eco4.patch``) applies on top of ``eco3.patch``. The change needs
no register, so it is metal-only (``flow/eco4.tcl``):

* Six two-input gates in front of the synchronizer stages and acknowledges
  take the nearest island's tie on their reset input, high for an AND2 and
  low for a NOR2, so each flop takes its data through reset.
* Six spares of island 13_4, 10.9 um from the read tracker's AND3, form the
  full flag (``abort_pending``, occupancy bits 0 and 2, not bit 1) and gate
  the issue where synthesis spread it: the space check into the AND3 that
  loads the read tracker, list enables and read address, and into the drain
  flag's update, and the gated drain flag into the occupancy sum and carry
  and the read address hold.

The script finds every net by the pins of named registers, stops if a cell is
added, removed, moved or resized or a gate is not of the expected kind, routes
only the touched nets and writes ``eco4_changes.rpt``, ``eco4_paths.rpt`` and
a copy of ``spare_cells.txt`` with the used cells marked.

==========================  ====================================================
file                        use
==========================  ====================================================
``eco4.patch``              the RTL change on top of ``eco3.patch``, applied to
                            a copy of ``rtl/`` in ``build/che/eco4/src``
``design_eco4.json``,       the patched copy's design files at 680 and 625 ps
``design_eco4_1600.json``
``flow/eco4.tcl``           the metal-only change on ECO 3's routed database
``signoff/che_eco4.toml``,  sign-off of the ECO 4 layout at 680 and 625 ps,
``che_eco4_1600.toml``      with ``[frozen]`` against l9's final DEF and the
                            three port benches as extra benches
==========================  ====================================================

``make eco4-src`` applies both patches to a copy of ``rtl/``, ``make
eco4-pnr`` runs the ECO 4 stage and the finish stage on ECO 3's routed
database, and ``make eco4-views`` writes the hand-off views into
``build/che/views/eco4``. ``make signoff`` builds l9, ECO 3 and ECO 4 and
signs off l9 and ECO 4 at both grades.

Building release 2.2
~~~~~~~~~~~~~~~~~~~~

Release 2.2 is l9 with ECO 3 alone, signed off as ``che_eco3_1600`` and
``che_eco3``. To build it at its own commit, clone the repository into its
own folder beside the locked limits and run the release target at commit
89907d2 (tag ``v2.2``), as for release 2.1 below. ``eco3.patch``,
``flow/eco3.tcl`` and the ECO 3 configurations stay in the tree, since ECO 4
is made on ECO 3's database.

ECO 3
-----

ECO 3 makes the ring's registers enter reset at the edge at which its port
gates close. In RTL 2.0, ``u_ring_rst_sync`` loads ``logic_copy`` and
``port_copy`` from its second stage at the third ``ring_clk`` edge after
``ring_rst_n`` falls (E3). ``port_copy`` gates ``ring_out_valid`` at once,
but ``che_ring``'s registers take a synchronous reset from ``logic_copy``,
so they first take their reset values at E4. A packet that ends at E3 (its
last data flit at E2) is then still carried out, and a kernel word packet
raises the core's request with a held word that no reset clears, so the word
is written into the table (Binnacle-CHE interface, Packets at a ring reset).

The patch (``eco3.patch``) adds the parameter ``LOGIC_ENTERS_WITH_STAGE`` to
``che_reset_sync``. With it set, as ``che`` sets it for the ring's instance,
the logic select takes ``logic_copy && stage[1]`` in place of
``logic_copy``. The registers then take their reset values from E3, and
they leave reset with ``logic_copy`` as before, so the first header that the
node takes after the release still arrives at the fourth edge. The pin still
passes both stages before any logic uses it, and in scan test the select
still hands the pin straight through. The core's instance keeps the default,
which is RTL 2.0's logic.

The change needs one AND of two existing nets and no register, so it is a
metal-only ECO on l9's routed database (``flow/eco3.tcl``). The spare
``AO22x1`` nearest to the logic select, ``spare_5_0_ao22_0`` (7.8 um away),
takes the second stage on A1 and the logic copy on A2. Its second term has
the island's low tie on B1 and keeps the high tie on B2, so it never drives.
Its output drives the logic select's B2. The script unsets dont_touch on the
spare, stops if a cell is added, removed, moved or resized, routes only the
touched nets and writes ``eco3_changes.rpt``, ``eco3_paths.rpt`` and a copy
of ``spare_cells.txt`` with the used cell marked.

==========================  ====================================================
file                        use
==========================  ====================================================
``eco3.patch``              the RTL change, applied to a copy of ``rtl/`` in
                            ``build/che/eco3/src``
``design_eco3.json``,       the patched copy's design files at 680 and 625 ps
``design_eco3_1600.json``
``proofs/``                 two-copy proofs of the patched units against RTL 2.0
                            (``prove_ring_reset.py``)
``flow/eco3.tcl``           the metal-only change on l9's routed database
``signoff/che_eco3.toml``,  sign-off of the ECO layout at 680 and 625 ps, with
``che_eco3_1600.toml``      ``[frozen]`` against l9's final DEF
==========================  ====================================================

Sign-off passes every check of both configurations but mutants: the locked
bench catches 25 of the 30 drawn mutants where 26 are needed, because the new
survivor (``u_ring_rst_sync.logic_copy`` stuck at 1) only moves the release
one edge earlier, inside the idle cycles that the locked bench keeps. The
release edge bench catches it, but counts outside a release only, so both
items stay in ``signoff/pending`` (ECO 3 run record).

``make eco3-src`` applies the patch to a copy of ``rtl/`` in
``build/che/eco3/src``, which the proofs and the synthesis for ECO 3's
equivalence read. ``make eco3-pnr`` runs the ECO stage and the finish stage
on l9's routed database, and ``make eco3-views`` writes the hand-off views of
the ECO 3 layout into ``build/che/views/eco3``.

Building release 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.1 is l9 without ECO 3, signed off as ``che_1600`` and ``che``. Its
build and sign-off are part of every ``make signoff``, since ``rtl/`` and the
flow are unchanged. To build it alone at its own commit, clone the repository
into its own folder beside the locked limits and run:

.. code-block:: sh

   git checkout d59c048
   rsync -rl --exclude pending LOCK/ .
   make signoff SIGNOFF_FLAGS=--release

``LOCK`` stands for the folder of locked limits that the sign-off command
compares against. The run builds l9 and signs it off at both grades in about
1 h 45 min on four cores.

ECO 2
-----

ECO 2 made a core reset of any width a full core reset. In release 1.3 the
core's reset synchronizer loaded both reset copies straight from its second
stage, so a pulse on ``core_rst_n`` that the stages took for one
``core_clk`` edge reset the core for one cycle. The ring learns of a core
reset through ``u_ring.u_core_alive_sync``, a two-stage synchronizer on
``ring_clk`` (5 ns), and a pulse that short can fall between two of its
edges. The core then cleared its half of the configuration handshake while
the ring neither cleared its mirror nor marked its committed set for sending
again, so the core waited for a set that never came.

The patch (``eco2.patch``) added the parameter ``HOLD_CYCLES`` to
``che_reset_sync``: a pulse loads a thermometer of ``HOLD_CYCLES - 1``
flops, and both copies stay low while its last bit is set. Release 1.4 set
it to 8 and built the change as a metal-only ECO on layout l8's routed
database, with spare cells.

Since RTL 2.0 the patch is part of ``rtl/``. Applied to the RTL of release
1.4 (commit 4ef51ad), it gives files that are byte for byte those of the
fold commit 22c762d, and a netlist synthesized from them was proved equal to
the patched copy, flat. RTL 2.0 then sets ``HOLD_CYCLES`` to the count that
the 625 ps grade needs (``proofs/``, and the speed grade run record). Layout
l9 is built from that RTL in the normal flow, so the ECO stage, its spare
map and ``signoff/che_eco2.toml`` are no longer in this tree.

``proofs/`` holds the proofs of the stretch against release 1.3's
synchronizer and the width derivation, and ``eco2.patch`` stays as the record
of the change.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 is layout l8 with ECO 2, signed off as ``che`` and ``che_eco2``.
To build it again, clone the repository into its own folder beside the
locked limits, check out its commit, copy the current lock into it and run
the release command:

.. code-block:: sh

   git checkout 4ef51ad
   rsync -rl --exclude pending LOCK/ .
   make signoff SIGNOFF_FLAGS=--release

``LOCK`` stands for the folder of locked limits that the sign-off command
compares against. The copy adds ``signoff/che_1600.limits.toml``, which
release 1.4 does not read, and ``signoff lock`` passes in such a checkout.
The run builds l8, signs off ``che``, applies ECO 2 and signs off
``che_eco2``, in about 2 h 45 min on four cores.

Release 1.3 is l8 alone, at commit ee5d948, built the same way. It needs a
core reset of at least 20 ns.

ECO 1
-----

ECO 1 gave every array read of the RTL that can pass its array's end a
defined result: an index outside the range reads zero (Binnacle-CHE
specification, Indexes outside a table). Release 1.2 carried it as a patch on
the frozen RTL and as an ECO stage on the routed layout l7. Since release 1.3
the patch is part of ``rtl/``, and layout l8 is built from that RTL in the
normal flow. ``eco1.patch`` stays as the record of the change. Applied to the
RTL of release 1.2 (commit dedbbd6), it gives files that are byte for byte
those of ``rtl/`` before the power changes of release 1.3.

To build and sign off release 1.2 again, check out dedbbd6 beside the locked
limits and run ``make signoff SIGNOFF_FLAGS=--release``. That run builds l7,
signs off ``che``, applies ECO 1 and signs off ``che_eco1``, in about three
hours on four cores.
