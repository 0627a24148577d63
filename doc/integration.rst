Integration notes
=================

``che`` is one hard macro for one component carrier. The receiver places four
copies, one for each carrier, and chains their register ring ports into one
ring. This page gives what you need to place, connect, constrain and bring up
a copy. Ports and registers are described in Binnacle-CHE interface.

Hand-off views
--------------

``make views`` writes every view into ``build/che/views``.

===============  ============================  =======================================
view             file                          note
===============  ============================  =======================================
layout           ``che.gds``                   cells as instances, kit layer map
abstract         ``che.lef``                   pins, obstructions, supply straps
timing           ``che_ss.lib``, ``che_ff.lib``  SS 0.63 V 100 C and FF, no driver cell
netlist          ``che.v``                     final netlist with scan
parasitics       ``che_ss.spef``               extracted from the final layout
constraints      ``che_func.sdc``,             sign-off modes
                 ``che_shift.sdc``
===============  ============================  =======================================

The SRAM macros have only typical timing views, so every timing figure that
passes through them is an estimate, with the 10% derate that the constraints
add.

Placement and pins
------------------

The outline is a 3:2 rectangle, wider than tall. The pilot stream pins are on
the west edge, for the front end placed beside it, and the atom stream pins
are on the east edge, toward the equalizer. The ring, scan and ring clock
pins are on the south edge. ``core_clk`` and ``core_rst_n`` sit at the
southwest corner, where the chip's clock spine arrives. Place the copies so
that each ring segment between two copies runs along their south edges.

Power
-----

The block's supply pins are its M9 straps (``VDD`` and ``VSS``). The chip's
grid must land on every one of them, because the block's static IR-drop
figure assumes a feed at every M9 strap. Signals use M1 to M7 only, so M8 and
M9 above the block are free for the chip's grid outside the block's straps.
The block's own drop is held within 2% on each rail. The chip's grid adds its
own drop on top, so the chip budget must leave room for both.

Clocks and resets
-----------------

``core_clk`` runs at up to 1.47 GHz and ``ring_clk`` at 200 MHz. The two are
asynchronous, and every crossing between them is inside the block. Both resets
are active low and may come from any source, because the block synchronizes
both edges of each. Each must be held low for at least 20 ns, and its clock
must run meanwhile. They may be asserted alone or together in any order.

After a core reset the first record on the atom stream is an abort record
(bit 46 set, with ``atom_tlast``). Have the equalizer discard the packet it
has open up to and including that record.

After a core reset the intake discards pilot beats up to and including the
next ``pilot_tlast``. Have the front end send one beat with ``pilot_tlast``
high after each core reset, or start its next grid at beat 0 only after a
grid that it let end on a ``pilot_tlast``.

Register ring
-------------

The four copies are addressed by their position on the ring. The first copy
after the ring's controller takes hop count 0, the next 1, and so on. The
controller sees every packet come back with the served bit set by the copy
that took it, and a read packet carries its data in the returning data flit.
After ``ring_rst_n`` rises, leave four idle ``ring_clk`` cycles before the
next header.

Bring-up
--------

1. Release both resets, then send one pilot beat with ``pilot_tlast`` high.
2. Load the 192 kernel table words with ``CTRL`` enable at 0. The table's
   content is given in Binnacle-CHE specification, Kernels and the kernel
   table, and ``model/gen_cases.py`` writes it as ``tests/cases/kernel_table.hex``.
3. Write ``ATOM_COUNT``, ``THRESH_LO`` and ``THRESH_HI``, then write 1 to
   ``COMMIT``.
4. Write 1 to ``CTRL`` enable, and start the pilot stream.

Scan
----

The design is full scan with 16 chains: ``scan_in[i]`` feeds chain i, which
ends at ``scan_out[i]``. Chains 0 to 14 are on ``core_clk`` and chain 15 on
``ring_clk``. Shift at up to 200 MHz on both clock pins with ``scan_en`` and
``scan_mode`` high. Hold both low in normal operation. ASAP7's scan flop has
only an inverted output, so the chains invert between some flops, and a shift
pattern must allow for it. The chain lists are in ``build/che/pnr/scan_chains.txt``.
