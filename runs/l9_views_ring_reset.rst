Views check and ring reset on layout l9
=======================================

Release 2.0's release run ended with one failing project check. The views
check failed on the hold slack of ``scan_out[9]`` at SS in func mode, at both
grades, with 134.2 ps in the Liberty views against 164.3 ps in sign-off (30.1
ps apart against a tolerance of 30 ps). This record covers release 2.1, which
keeps RTL 2.0 and layout l9 byte for byte, fixes the check at its cause and
adds a test of the ring reset at its stated width. The figures come from the
working build of commit eebfc08, whose layout is l9 (final DEF md5
2c1665f7...).

Cause
-----

The top of one instance that the check times counted an output's hold budget
from the latest register clock arrival that the views' clock tree arcs give,
and applied no derate, while sign-off counts from the register nearest the
mean arrival and derates the block by 0.95 and 1.05. Three paths were read to
split the difference: the top's path to ``scan_out[9]``, sign-off's own (from
``u_refit.operand_keep[5][15]``, reference register ``u_xbar.slot_word[30]``)
and the same path timed flat with sign-off's timer on the flow's parasitics.

==============================================  ==========
effect                                          ps
==============================================  ==========
latest register (305.7 ps) instead of the       -24.7
register nearest the mean (281.0 ps)
sign-off's timer takes that register's early    -20.3
arrival for a hold check (260.7 ps)
views' nominal clock-to-output arc against      +22.4
sign-off's derated launch clock and data path
sign-off's own extraction (-6.2 ps on the data  -7.5
arrival, -1.3 ps on the reference)
model arcs and timer on equal parasitics        +0.05
**total**                                       **-30.1**
==============================================  ==========

Fix
---

The views now hold a clock table, ``che_clock.tsv``, written by ``make
views`` with ``flow/clock_reference.tcl``. For each clock and corner it names
the register nearest the mean register clock arrival and gives its early and
late arrival from the routed database, the flow's parasitics and the func
constraints:

.. code-block:: text

   clock     corner  mean_ps  reference                                         early_ps  late_ps
   core_clk  SS      281.02   u_refit.u_fma_im.s3_magnitude[1]$_DFF_P_/CLK      260.73    301.31
   ring_clk  SS      141.20   u_ring.kernel_buffer[120]$_DFF_P_/CLK             128.78    153.58
   core_clk  FF      186.52   u_atom_out.buffer[0][26]$_DFFE_PP_/CLK            172.99    200.04
   ring_clk  FF      95.60    u_ring.kernel_hold_data[20]$_DFFE_PP_/CLK         88.86     102.34

The check's top counts each budget from that register, late on the setup
side and early on the hold side, and derates cells and wires as the block's
constraints do. The Liberty views themselves did not change. The clock
source wire was looked at too: the top's driver delay into the pin's lumped
12.5 fF is 18.0 ps, within 1 ps of the flat figure, so it needed no change.
After the fix ``scan_out[9]``'s hold slack is 156.8 ps in the views against
164.3 ps in sign-off.

Residuals and tolerance
-----------------------

``make views-check`` on the working build compared 498 slacks in each mode and
corner at each grade, 3,984 in all, and wrote every residual (model minus
sign-off) to ``residuals_MODE_CORNER.tsv``:

======  ======  ====================  ========================  =========================
mode    corner  every compared slack  outputs (held both ways)  worst port per interface
======  ======  ====================  ========================  =========================
func    SS      at most +15.2 ps      -13.1 to +10.1 ps         -13.6 to +10.2 ps
func    FF      at most +10.3 ps      -5.3 to +4.3 ps           -3.1 to +5.7 ps
shift   SS      at most +15.2 ps      upper bound only          upper bound only
shift   FF      at most +10.3 ps      upper bound only          upper bound only
======  ======  ====================  ========================  =========================

The two grades agree to 0.1 ps. The largest residual, +15.2 ps on
``scan_in[10]``'s setup at SS, is extraction: sign-off's timer gives 129.3 ps
on the flow's parasitics and 113.9 ps on sign-off's own, whose wire into the
chain head's scan input is slower (17.0 ps against 13.5 ps). The tolerance
is 20 ps, the largest residual with about a third more, in place of 30 ps.

Bad views
---------

``make views-check`` now also runs the check on four bad copies of the
views, against the 1.47 GHz grade's sign-off run. Each must fail and name its
fault:

=========================  ===================================================  ===============
fault                      bad copy                                             failure lines
=========================  ===================================================  ===============
``arc_later``              every clock-to-output delay of ``scan_out[9]`` in    1 (setup,
                           ``che_ss.lib`` 25 ps later                           -20.2 ps)
``arc_earlier``            the same 25 ps earlier                               3
``corners_swapped``        ``che_ss.lib`` and ``che_ff.lib`` swapped            79 printed,
                                                                                1,198 in all
``clock_table_swapped``    the clock table's SS and FF rows swapped             80 printed,
                                                                                1,559 in all
=========================  ===================================================  ===============

The run took 21 minutes, most of it the two sign-off timing runs (625 s and
605 s), and printed::

    VIEWS CHECK PASS
    VIEWS CHECK PASS
    VIEWS FAULTS PASS: 4 of 4 bad views failed the check
    PIN CHECK PASS: 272 pins match the pin tables and the pin placement

Ring reset
----------

``make ring-reset-grades`` pulls ``ring_rst_n`` low for exactly 20 ns at 64
phases (eight against ``ring_clk`` by eight against ``core_clk``), idle, with
a register write in flight and with a kernel word packet in flight. After
each pulse it reads the registers, runs two probe grids that tell which set
the core holds, commits the cases' set, reloads a cut kernel word and checks a
grid's records. It then tries 108 shorter pulses and records what each does.

==========  =====  ============================================  ======
period      cases  result                                        time
==========  =====  ============================================  ======
625 ps      192    PASS, 7 listed failures                       19.8 s
680 ps      192    PASS, 7 listed failures                       17.7 s
==========  =====  ============================================  ======

The seven listed failures at each grade are the kernel cases whose packet
ends at the third ``ring_clk`` edge after the pin falls, where the interface
says the reset acts. ``che_ring`` resets its registers synchronously from the
synchronized reset, so they enter reset one edge later than the ports, and
the packet's end at that edge raises the kernel request with a held word that
no reset clears. The core then writes the word. The interface now states
this as a deviation, and the fix is left to a later ECO.

The shorter pulses gave the same counts at both grades (12 pulses a width):

==================  ===============  ===================  =============
width               registers reset  core took reset set  write dropped
==================  ===============  ===================  =============
15, 10, 7.5, 5 ns   12               12                   4 of 4
2.5 ns              6                6                    2 of 4
1.25 ns             3                3                    1 of 4
one core period     0                0                    0 of 4
400 ps              2                2                    1 of 4
100 ps              0                0                    0 of 4
==================  ===============  ===================  =============

Every short pulse left the block whole after a following 20 ns reset. A short
pulse acted exactly when it covered a ``ring_clk`` rising edge, which is the
zero-delay simulation and not what silicon must do.

Not run or weak
---------------

* The views' parasitics come from the router's extraction, which is lighter
  than sign-off's on long wires. The views are up to about 15 ps optimistic
  there, inside the tolerance.
* The clock table's reference register is the flow's choice, which differs
  from sign-off's at both corners of l9. Its figures are not compared with
  sign-off's own.
* The ring reset test runs on the RTL only, with one seed, and no grid runs in
  the core during a pulse.
* A cut register write cannot show whether it was dropped, since the reset
  rewrites the register.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of eebfc08, with
HOME unset, rebuilt l9 byte for byte and ran every project check and both
sign-offs from 05:33 to 07:18 UTC. Both views check runs, the bad views and
the ring reset test at both grades passed as on the working build, with the
same residuals and the same 7 listed failures, and the sign-off command
printed SIGNOFF PASS for ``che_1600`` and ``che``
(``signoff_release_2_1.txt``).
