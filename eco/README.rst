ECO 1
=====

ECO 1 gives every array read of the RTL that can pass its array's end a
defined result: an index outside the range reads zero (Binnacle-CHE
specification, Indexes outside a table). Release 1.2 carried it as a patch on
the frozen RTL and as an ECO stage on the routed layout l7. Since release 1.3
the patch is part of ``rtl/``, and layout l8 is built from that RTL in the
normal flow, so no ECO stage remains.

``eco1.patch`` stays here as the record of the change. Applied to the RTL of
release 1.2 (commit dedbbd6), it gives files that are byte for byte those of
``rtl/`` before the power changes of release 1.3, and the equivalence checker
proved that RTL's synthesized netlist equal to the patched copy (the run
record of release 1.3 has the run).

Release 1.2 as signed off
-------------------------

The ECO layout, its sign-off configuration, the read proofs and the read
monitor live in release 1.2. To build and sign it off again, check out that
commit next to the locked limits and run the same command as for any release:

.. code-block:: sh

   git checkout dedbbd6
   make signoff SIGNOFF_FLAGS=--release

That run builds l7, signs off ``che``, applies ECO 1 and signs off
``che_eco1``. It takes about three hours on four cores.
