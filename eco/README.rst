ECO 1
=====

ECO 1 gives every array read of the RTL that can pass its array's end a
defined result: an index outside the range reads zero (Binnacle-CHE
specification, Indexes outside a table). The frozen RTL stays as it is. Make
applies ``eco1.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/che/eco1/src``, synthesizes the copy with the frozen settings and
carries the changed logic into the routed database of layout l7.

Files
-----

=====================  =========================================================
file                   content
=====================  =========================================================
``eco1.patch``         range tests in ``che_refit`` and ``che_rowfactor``
``design_eco1.json``   the design file of ``signoff/che_eco1.toml``, which
                       lists the patched copy
``reach/``             model-checker proofs of where each read is reached and
                       whether a port can see it, and the bench monitor that
                       counts each read past an end (``che_read_monitor.sv``)
=====================  =========================================================

Targets
-------

==================  ==============================================================
target              result
==================  ==============================================================
``eco1-src``        the patched copy
``eco1-synth``      its netlist; fails if any read can still pass an array's end
``eco1-pnr``        ``build/che/eco1/pnr``: target netlist with l7's scan, the ECO
                    stage (``flow/eco1.tcl``) and the finish stage
``eco1-gds``        the ECO's GDS
``eco1-reach``      the read proofs, 24 jobs, about 4 minutes at four jobs at once,
                    then ``read-monitor``: every bench run with the read monitor
                    bound in
``eco1-xprop``      four-state reset check on the patched copy
``eco1-checks``     scan flush, floorplan, clock and crossbar checks on the ECO
``eco1-equiv``      flat proof of the ECO's routed netlist against the patched copy
``eco1-bench``      the bench on the patched copy through sign-off
==================  ==============================================================

``make signoff`` runs all of them and then ``signoff run
signoff/che_eco1.toml``. The ECO stage reports every added, removed, resized,
moved and rewired cell in ``build/che/eco1/pnr/eco1_changes.rpt``.

Read proofs
-----------

``reach/prove_reads.py`` applies the patch to its own copy and runs each job
beside its control, which must fail. A time-out or an undecided proof fails
the run. The jobs on ``che_refit`` take the FMA results and the store's read
data as free values (``fma_free.sv``, ``formal_stubs.sv``), and the script
rewrites each clock-gated bank of a copy of the unit to load under its gate's
enable. The jobs on ``che_seq`` take the kernel table's read data as free.
The row factor miter compares the frozen unit, whose reads past the end give
a new free value in every cycle, with the patched unit, and shares each
multiplier as one uninterpreted function between the copies. The verdicts
and their weak points are in the ECO 1 run record (``runs/``).
