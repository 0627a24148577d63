Binnacle-CHE interface
======================

This is what you see at the ports and in the registers of one ``che``
instance. The arithmetic behind the records is in the Binnacle-CHE
specification.

Ports
-----

=====================  =====  ======  ==========  ===========================================
port                   dir    width   clock       use
=====================  =====  ======  ==========  ===========================================
``core_clk``           in     1                   core clock, 1.6 GHz or 1.47 GHz by grade
``core_rst_n``         in     1       async       core reset, active low
``pilot_tvalid``       in     1       core_clk    pilot stream, AXI4-Stream slave
``pilot_tready``       out    1       core_clk
``pilot_tdata``        in     128     core_clk    four points, point k in bits 32k+31:32k
``pilot_tlast``        in     1       core_clk    last beat of a grid (beat 511)
``atom_tvalid``        out    1       core_clk    atom stream, AXI4-Stream master
``atom_tready``        in     1       core_clk
``atom_tdata``         out    64      core_clk    one record in bits 45:0, bits 63:46 zero
``atom_tlast``         out    1       core_clk    last record of a grid
``ring_clk``           in     1                   register ring clock, 200 MHz
``ring_rst_n``         in     1       async       ring reset, active low
``ring_in_valid``      in     1       ring_clk    flit valid
``ring_in_start``      in     1       ring_clk    flit is a packet header
``ring_in_data``       in     16      ring_clk    flit
``ring_out_valid``     out    1       ring_clk
``ring_out_start``     out    1       ring_clk
``ring_out_data``      out    16      ring_clk
``scan_en``            in     1                   scan shift enable, 0 in normal operation
``scan_mode``          in     1                   scan test mode, 0 in normal operation
``scan_in``            in     16                  scan chain inputs
``scan_out``           out    16                  scan chain outputs
=====================  =====  ======  ==========  ===========================================

Both AXI4-Stream ports follow the standard handshake: a beat moves at a rising
edge of ``core_clk`` where valid and ready are both high, and a master holds
its beat until it moves. ``pilot_tready`` does not wait on ``pilot_tvalid``.

The 1.6 GHz and the 1.47 GHz grade are the same block and differ only in the
``core_clk`` period. Every port has the same function and the same latency
in ``core_clk`` cycles at both grades and as in release 1.4.

Pilot stream
------------

A grid is 512 beats, row by row, as the specification's section on the grid
gives. The intake buffer holds one grid. It accepts a new grid while the core
still processes the previous one, once the first transform pass has read the
buffer, so ``pilot_tready`` falls only when a whole grid waits in the buffer.

Framing follows ``pilot_tlast``:

* A grid whose ``pilot_tlast`` comes on beat 511 is taken.
* A ``pilot_tlast`` on any other beat ends a short grid, which is dropped.
* Beat 511 without ``pilot_tlast`` drops the grid, and the intake discards
  beats up to and including the next ``pilot_tlast``.
* After a core reset the intake discards beats up to and including the next
  ``pilot_tlast``. A single beat with ``pilot_tlast`` high is enough to
  resynchronize it.

Each dropped grid and each discarded run increments ``FRAMES_DROPPED``, so a
grid that reaches beat 511 without ``pilot_tlast`` counts twice, once for the
grid and once for the run discarded after it.
``pilot_tready`` stays high while the intake discards.

Atom stream
-----------

Each grid sends its records in the order found, with ``atom_tlast`` on the
last. A grid in which no peak reached the threshold sends one empty record.
After every core reset, the first record is an abort record. It has
``atom_tlast`` high, bit 46 set and every other bit zero. The receiver must
discard the packet it has open, up to and including the abort record, because
a core reset can cut a grid's records short. With no packet open, the abort
record alone is discarded.

=====  ===========================================================
bits   field
=====  ===========================================================
63:47  zero
46     abort: first record after a core reset, every other bit zero
45     empty: the grid found no atom above the threshold
44:40  angle index
39:37  angle offset, signed eighths from -4 to +3
36:31  delay index
30:28  delay offset, signed eighths from -4 to +3
27:14  gain I, Q1.13
13:0   gain Q, Q1.13
=====  ===========================================================

An empty record has bit 45 set and every other bit zero. A path at angle
index i and offset o lies at i + o/8 bins. The records of a grid are written
into one of two atom lists when the grid ends. The lists swap when the filling
one is complete and the other has drained, so the core waits only when a whole
grid's records are still queued behind a stalled ``atom_tready``. The core
then finishes the grid in hand and holds its records until a list is free.
That wait reaches the pilot stream through the intake buffer.

Register ring
-------------

The ring carries 16-bit flits with a valid bit and a start bit. A packet is a
header flit (start high) followed by its data flits, all valid, with no gap.
It ends at the first cycle whose flit is not valid or is another header. Each
node registers every flit once, so a flit leaves one ``ring_clk`` cycle after
it arrives.

=======  ====================================================================
bits     header field
=======  ====================================================================
15       served: set by the addressed node
14:12    command: 0 write register, 1 read register, 2 write kernel word
11:8     hop count
7:0      register address, or kernel word address (0 to 191)
=======  ====================================================================

A node that sees a header with served clear and a hop count above zero passes
it on with the count one lower. A count of zero addresses the node, which
passes the header on with served set, and for a read fills the data flit that
follows with the register's value. The four instances of the receiver are
addressed by position, so they need no strap pins. A header with served set
and every data flit pass unchanged.

========  ==============  ==========================================
command   length (flits)  action at the addressed node
========  ==============  ==========================================
0         2               write the data flit to the register
1         2               replace the data flit with the register
2         9               write data flits 0 to 7 (bits 15:0 first)
                          as one 128-bit kernel table word
========  ==============  ==========================================

A write takes effect when the packet ends. A packet of the wrong length, a
command of 3 to 7 and a kernel word address above 191 are dropped, and set
``ERROR`` bit 1. A dropped packet sets only bit 1, even a kernel word sent
with enable on. A dropped read still fills the data flit that follows its
header but holds no ``_HI`` value. A read of a register that is not listed
returns 0. After ``ring_rst_n`` rises, the ring's controller must leave four
idle ``ring_clk`` cycles before the next header.

Registers
---------

=======  ====================  ======  =======  ================================================
addr     name                  access  reset    content
=======  ====================  ======  =======  ================================================
0x00     ``CTRL``              rw      0        bit 0 enable
0x01     ``ATOM_COUNT``        rw      12       bits 3:0 atom count (shadow), bits 15:4 ignored
0x02     ``THRESH_LO``         rw      0        threshold bits 15:0 (shadow)
0x03     ``THRESH_HI``         rw      0        threshold bits 31:16 (shadow)
0x04     ``COMMIT``            w                writing 1 to bit 0 commits the shadow count and
                                                threshold, bits 15:1 ignored
0x05     ``ERROR``             rw1c    0        sticky: bit 0 count refused, bit 1 packet dropped,
                                                bit 2 kernel write refused
0x10     ``STATUS``            r                bit 0 core in reset, bit 1 core busy, bits 3:2
                                                stop reason of the last grid, bits 7:4 atoms of
                                                the last grid, bit 8 committed set not yet taken
                                                by the core
0x11     ``FRAMES_DROPPED``    r                bits 7:0 dropped grids and discarded runs,
                                                saturating at 255
0x12     ``GRIDS_DONE``        r                grids whose last record has left, wrapping
0x13     ``BANK_CONFLICTS``    r                access groups with two words in one bank,
                                                saturating
0x14     ``GRID_CYCLES_LO``    r                bits 15:0 of the last grid's cycle count
0x15     ``GRID_CYCLES_HI``    r                bits 31:16
0x16     ``ISSUE_CYCLES_LO``   r                read-issue cycles of the last grid
0x17     ``ISSUE_CYCLES_HI``   r
0x18     ``LANE_POINTS_LO``    r                points moved per lane in the last grid
0x19     ``LANE_POINTS_HI``    r
0x1a     ``LANES``             r                lane count
=======  ====================  ======  =======  ================================================

A register whose row names no bits uses all 16. Other bits that the table
does not name read 0, and ``COMMIT`` reads 0.

Stop reasons are 0 count, 1 threshold, 2 duplicate and 3 pivot. The count and
threshold are written to a shadow and take effect together when ``COMMIT`` is
written. A count of 0 or above 12 is refused: the shadow keeps its old value
and ``ERROR`` bit 0 is set. The committed set crosses to the core, which takes
it only between grids, so every grid runs with exactly one committed set. A
peak is taken when its squared magnitude P = I^2 + Q^2 of Q1.15 values is at
or above the threshold.

Status reads come from a copy in the ring's clock domain that the core renews
every few ring cycles, so it lags the core by at most 20 ``ring_clk`` cycles.
After a ring reset the copy reads 0 until the core first renews it, within
20 ``ring_clk`` cycles of the release, and never a value from before the
reset.
A read of a ``_LO`` register holds the matching ``_HI`` value, so the two
halves belong together. Every read of a ``_HI`` register returns the half held
by the last read of its ``_LO`` register, or 0 if there was none since a reset
of either domain.
While the core is in reset, every status register but ``LANES`` reads 0, and
``STATUS`` bit 0 reads 1. ``STATUS`` bit 8 clears when the core's side of the
crossing has copied the committed set, which the sequencer then applies at
the next grid start.

A kernel word write is taken only while ``CTRL`` enable is 0, the core is not
busy and no earlier kernel write is still in flight (five to seven ``ring_clk``
cycles). Otherwise it is refused and sets ``ERROR`` bit 2. The core counts as
not busy while it is in reset. A word taken then is written when the reset
ends, and a further word is refused while the first waits.

The cycle figures are those of the acceptance measurements:

* ``GRID_CYCLES`` runs from the first read of a grid's first transform pass to
  the acceptance of its last record, both cycles counted.
* ``ISSUE_CYCLES`` adds, over every pass and sweep of the grid, the cycles from
  its first read to its last read, both counted.
* ``LANE_POINTS`` is the points that those passes and sweeps read, divided by
  the lane count. Pass efficiency is 100 ``LANE_POINTS`` / ``ISSUE_CYCLES``.

Operation
---------

After both resets, load the kernel table (192 words) with enable off, write
the atom count and threshold, write ``COMMIT``, and set enable. The core
starts a grid when a whole grid waits in the intake buffer, enable is on and
it holds a committed set. It takes a new committed set only between grids.
Clearing enable lets the grid in flight finish.

Resets
------

Each reset pin is sampled by a synchronizer in its own domain, so both its
assertion and its release take effect at a clock edge, the third rising edge
of the domain's clock after the pin changes. While the domain is in reset,
``pilot_tready`` and ``atom_tvalid`` (core) and ``ring_out_valid`` (ring) are
low, so no port completes a transfer. Until that edge, the ports keep
working, and a transfer in those cycles is a normal transfer. The ring's
registers enter reset at that same edge (below). The core's registers enter
reset one ``core_clk`` edge later, which changes nothing that you can see,
because a core reset drops all of the core's work in flight.

==============  ==========================================================
reset           effect
==============  ==========================================================
``core_rst_n``  drops the grid in flight and the buffered one, empties both
                atom lists, clears the status counters, and makes the intake
                discard up to the next ``pilot_tlast``. The ring's registers
                keep their values, and the core takes the committed set again
                before its next grid. A kernel word whose write is in flight
                when the reset starts may or may not be written, so load the
                table again after a reset that cut a load.
``ring_rst_n``  returns the ring's registers to their reset values and drops
                a packet in flight. The core finishes its grid with the set
                it holds, and the reset values then cross to it.
                The core starts no grid after a core reset until it has
                taken the ring's committed set again, which is the set
                committed last. The ring sends its set
                again after every ring reset and every core reset, and a set
                in flight is held in registers that no reset changes, so the
                core never copies a word that is changing.
==============  ==========================================================

Hold ``ring_rst_n`` low for at least 20 ns, which is four ``ring_clk``
cycles and covers two synchronizer stages of the core. The two resets may
overlap in any way. Hold ``scan_mode`` and ``scan_en`` low in normal
operation.

Packets at a ring reset
~~~~~~~~~~~~~~~~~~~~~~~

The edges are the rising edges of ``ring_clk`` counted from the pin: E1 is
the first one after ``ring_rst_n`` falls, and the reset acts at E3. At E3
every register of the ring takes its reset value and ``ring_out_valid``
goes low, so a flit that arrives at E3 or later is neither acted on nor
passed on. A flit that arrives at E2 or earlier is passed on as normal. A
packet takes effect at its end, the edge that samples the first cycle
without one of its data flits, which is one edge after its last data flit.

=====================================  ========================================
packet                                 effect at the addressed node
=====================================  ========================================
last data flit at E1 or earlier        carried out: a register write, a read
(ends at E2 or earlier)                (with the ``_HI`` value held), a
                                       ``COMMIT`` or a kernel word
last data flit at E2 or later, up to   none, for every command
the release (ends at E3 or later)
=====================================  ========================================

A packet whose last data flit arrives at E2 has left the node whole when it
ends at E3, with its header marked served and a read's data flit filled, so
you get it back complete. It has no effect at the node all the same: a write
or ``COMMIT`` is not carried out, a kernel word is not taken, and a read
holds no ``_HI`` value. A packet that is still passing the node at E3 comes
back cut.

Send again every packet whose last data flit reaches the node from E2 up to
the release, that is more than one ``ring_clk`` cycle after ``ring_rst_n``
falls. A packet whose last data flit reaches the node within one cycle after
the fall has taken effect. A fall close to a ``ring_clk`` edge can be missed
by that edge and taken at the next one, which moves E1, E2 and E3 one cycle
later, and the window covers both cases. After a ring reset every register
reads its reset value, so write the count, threshold, ``COMMIT`` and
``CTRL`` again in any case.

A kernel word whose packet ended by E2 has been taken by the ring. With the
core idle, as it is while you load the table (Operation), the core takes the
word within four ``core_clk`` cycles of the ring's request, before E3, and
writes it whole. A core reset can still cut that handover, and then the core
reset's rule applies: the word may or may not be written, so load it again.

The release acts at the third rising edge after ``ring_rst_n`` rises (E3').
The registers hold their reset values up to that edge, and the first header
that the node takes arrives at the fourth (E4'), so the controller's four
idle cycles after the pin rises (Register ring) leave one edge to spare.

Releases 2.0 and 2.1 differ in one point. Their ring registers enter reset
one edge later, at E4, while the ports close at E3. A packet that ends at E3,
whose last data flit arrives at E2, is therefore carried out: a kernel word
is written into the table, and a register write or ``COMMIT`` is carried out
and then reset at E4. Release 2.1's text named these packets wrongly as
those whose last flit arrives at E3. A controller that sends packets again
by the window above gets the right table and registers in every release.
Release 2.2 (ECO 3) removes the difference, and the ring reset test lists
these cases for releases 2.0 and 2.1 (Ring reset test, Expected failures).

``core_rst_n`` has no minimum width. Any low pulse that the core's first
synchronizer stage samples at one ``core_clk`` edge is a full core reset. The
core leaves reset at the later of the ninth ``core_clk`` edge after the reset
acts and the third edge after the pin rises. A further pulse whose third edge
comes no later than that release ends the reset at the later of that release
and the third edge after its own rise, and adds no nine cycles of its own.
For example, after a pulse sampled at one edge, a second such pulse sampled
five edges later leaves the release where it was, one sampled nine edges
later delays it by one edge, and one sampled ten or more edges later starts
a new reset with nine cycles of its own. The nine cycles (5.625 ns at
1.6 GHz, 6.12 ns at 1.47 GHz) are longer than a ``ring_clk`` period plus the
set-up, hold and clock uncertainty of the ring's synchronizer and a
distortion allowance (5.36 ns), so the ring always sees the reset and sends
its committed set again. A pulse that falls between two edges is not sampled
and has no effect. Release 1.4 held the core for eight cycles, which is
enough at 1.47 GHz only, and release 1.3 needs 20 ns on ``core_rst_n``.
