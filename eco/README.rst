ECOs
====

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
