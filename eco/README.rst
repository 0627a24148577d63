ECO 2
=====

ECO 2 makes a core reset of any width a full core reset. In release 1.3 the
core's reset synchronizer loads both reset copies straight from its second
stage, so a pulse on ``core_rst_n`` that the stages take for one
``core_clk`` edge resets the core for one cycle (680 ps). The ring learns of
a core reset through ``u_ring.u_core_alive_sync``, a two-stage synchronizer
on ``ring_clk`` (5 ns), and a pulse that short falls between two of its
edges. The core then clears its half of the configuration handshake while
the ring neither clears its mirror nor marks its committed set for sending
again, so the core waits for a set that never comes and the next grid does
not start. The short-reset test (``tests/reset``) shows this for every width
from 1 to 7 core cycles on release 1.3.

The patch (``eco2.patch``) adds a parameter ``HOLD_CYCLES`` to
``che_reset_sync``. A pulse starts where the second stage falls while the
copies are high, and loads a thermometer of ``HOLD_CYCLES - 1`` flops that
drains one cycle at a time. Both copies stay low while the thermometer's
last bit is set. ``che`` sets ``HOLD_CYCLES`` to 8 for the core and leaves
the ring's synchronizer at 1, so every new register is on ``core_clk``.
Eight cycles (5.44 ns) cover a ``ring_clk`` period plus the set-up and hold
of the ring's synchronizer flop and the clocks' uncertainty, 5.36 ns at the
worst Liberty values (``proofs/reset_width.py``).

Release 1.3's RTL stays in ``rtl/`` and make still rebuilds layout l8 from
it byte for byte. Make applies the patch to a copy in ``build/che/eco2/src``
and builds ECO 2 as a metal-only change on l8's routed database, which no
cell is added to, taken from, moved in or resized in.

Files
-----

=====================  =========================================================
file                   content
=====================  =========================================================
``eco2.patch``         the stretch in ``che_reset_sync`` and its parameter in
                       ``che``
``design_eco2.json``   the design file of ``signoff/che_eco2.toml``, which
                       lists the patched copy
``proofs/``            two-copy proofs of the patched synchronizer against
                       release 1.3's, and the width derivation
``eco1.patch``         ECO 1 of release 1.2, kept as a record
=====================  =========================================================

Targets
-------

==========================  ======================================================
target                      result
==========================  ======================================================
``eco2-src``                the patched copy
``eco2-synth``              its netlist, which sign-off's equivalence compares
``eco2-pnr``                ``build/che/eco2/pnr``: the ECO stage
                            (``flow/eco2.tcl``) on l8's routed database, then
                            the finish stage
``eco2-gds``                the ECO's GDS
``eco2-proof``              the reset stretch proofs, 12 jobs in a few seconds
``eco2-xprop``              four-state reset check on the patched copy
``eco2-short-reset``        short core resets on the patched copy
``eco2-short-reset-gate``   short core resets on the routed ECO netlist, a shorter
                            draw
``eco2-checks``             scan flush, floorplan, clock and crossbar checks on
                            the ECO
``eco2-equiv``              flat proof of the ECO's routed netlist against the
                            patched copy
==========================  ======================================================

``make signoff`` runs all of them after sign-off of ``che`` and then
``signoff run signoff/che_eco2.toml``.

The ECO stage
-------------

``flow/eco2.tcl`` reads l8's routed database with its parasitics, clears
dont_touch on each spare that it uses, rewires the spares and the two reset
copies' D pins, and checks that no cell was added, removed, moved or resized.
It then removes the wires of every net whose pins changed, routes those nets
again (global route in incremental mode, then the detailed router) and saves
the stage. The map from RTL signal to spare is a table in the script:

========  =========  ======================================  ==================================
island    cell       RTL signal                              inputs
========  =========  ======================================  ==================================
4_7       ``nor2``   ``g_hold.start``                        second stage, inverted logic copy
4_7       ``ao22``   inverse of ``g_hold.start``             the same two nets, each pair
3_7       ``flop``   ``g_hold.hold[6]``                      ``start``
3_6 to    ``nand2``  next state of ``hold[5]`` to            inverse of ``start``, the stage
3_1                  ``hold[0]``                             before
3_6 to    ``flop``   ``g_hold.hold[5]`` to ``hold[0]``       its island's ``nand2``
3_1
3_7       ``ao22``   next state of ``logic_copy``            second stage, inverted ``hold[0]``
4_1       ``ao22``   next state of ``port_copy``             second stage, inverted ``hold[0]``
3_7 to    ``buf``    scan input of each used flop            the chain link's net
3_1
========  =========  ======================================  ==================================

The thermometer runs down spare column 3, beside the line from the logic copy
(row 7) to the port copy (row 1), and each gate sits in the island nearest
to the cells it joins. The inverse of ``start`` drives the whole column, so it
comes from an AO22 on the start gate's own inputs rather than from an
inverter behind it, one stage less on the slowest new path.

Each used flop goes into the nearest link of a ``core_clk`` chain: its scan
input takes the link's net, its output drives the next flop's scan input,
and its scan enable joins the scan enable net of the nearest chain flop. The
island's ``buf`` sits in front of each spare's scan input, because the spare
flops' clock arrives up to 35 ps after their neighbours' and the bare link
missed hold at FF by up to 6 ps in the first trial. The stage writes
``scan_chains.txt`` with the spares in place, ``spare_cells.txt`` with the
used cells marked, ``eco2_changes.rpt`` (spares, links, rewired cells and
nets) and ``eco2_paths.rpt`` (the new paths at both corners).

Release 1.3 as signed off
-------------------------

Release 1.3 is layout l8 built from ``rtl/``. Every commit of this line still
builds it, and ``make signoff`` signs it off as ``che`` before ECO 2. To build
exactly the release 1.3 commit, check it out beside the locked limits and
run the same command as for any release:

.. code-block:: sh

   git checkout ee5d948
   make signoff SIGNOFF_FLAGS=--release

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
