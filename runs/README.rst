Runs
====

Each row is one run of the flow or of synthesis that decided something. The
record named in the last column gives the cause and the fix. Slack figures are
in picoseconds at the slow corner (SS, 0.63 V, 100 C) unless a row says
otherwise. A dash marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - s1, ``LANES = 8``
     - synthesis
     - -259 (estimate)
     - -
     - -
     - -
     - -
     - 106,375
     - 25,812
     - ``s1_first_synthesis.rst``
   * - s1, ``LANES = 4``
     - synthesis
     - -320 (estimate)
     - -
     - -
     - -
     - -
     - 76,668
     - 21,625
     - ``s1_first_synthesis.rst``
   * - l1, first layout
     - routed, ECO, finish
     - +7 (sign-off)
     - 0
     - +10 (sign-off)
     - 0
     - 0
     - 79,449 (synthesis)
     - 14,865
     - ``l1_first_layout.rst``
   * - l2, port buffers
     - routed, ECO, finish, GDS
     - +2.8 (flow, SS)
     - -
     - +9.7 (flow, FF)
     - 0
     - 0
     - 79,449 (synthesis)
     - -
     - ``l1_first_layout.rst``
   * - l3, synchronous reset
     - routed, ECO, finish, GDS
     - +12.0 (flow, SS)
     - 0
     - +10.2 (flow, FF)
     - -
     - 0
     - 84,315 (synthesis)
     - 14,921 (sign-off)
     - ``l3_synchronous_reset.rst``
   * - l4, reset select cell
     - routed, ECO, finish, GDS
     - +15.2 (flow, SS)
     - 0
     - +10.2 (flow, FF)
     - -
     - 0
     - 80,967 (synthesis)
     - -
     - ``l3_synchronous_reset.rst``
   * - l5, macro clocks, RTL freeze
     - routed, ECO, finish, GDS, sign-off
     - +20.5 (flow, SS)
     - 0
     - +10.6 (flow, FF)
     - 1,612 tracks over adjusted capacity, detailed route clean
     - 0
     - 82,027 (synthesis)
     - 25,173 (design)
     - ``l3_synchronous_reset.rst``
   * - l6, macro grid on M5
     - routed, ECO, finish, GDS, sign-off
     - +23.5 (sign-off)
     - 0
     - +9.8 (sign-off)
     - -
     - 0 (router and sign-off DRC)
     - 82,027 (synthesis)
     - 14,703 (sign-off)
     - ``l3_synchronous_reset.rst``, ``signoff_l6.txt``
   * - l7, frozen outline
     - routed, ECO, finish, GDS, views, sign-off from a clean clone
     - +25.5 (sign-off)
     - 0
     - +7.6 (sign-off, shift FF)
     - 1,659 edges over adjusted capacity, all with free tracks
     - 0 (router and sign-off DRC)
     - 82,027 (synthesis)
     - 14,644 (sign-off)
     - ``l7_frozen_outline.rst``, ``signoff_l7.txt``
   * - l7, release 1.0
     - the same layout rebuilt from a clean clone, views, sign-off with the release bars
     - +25.5 (sign-off)
     - 0
     - +7.6 (sign-off, shift FF)
     - as l7
     - 0 (router and sign-off DRC)
     - 82,027 (synthesis)
     - 14,644 (sign-off)
     - ``signoff_release.txt``
   * - l7, release 1.1
     - the same layout rebuilt from a clean clone (DEF byte for byte as release 1.0), views, mutant proofs, sign-off with the release bars
     - +25.5 (sign-off)
     - 0
     - +7.6 (sign-off, shift FF)
     - as l7
     - 0 (router and sign-off DRC)
     - 82,027 (synthesis)
     - 14,644 (sign-off)
     - ``signoff_release_1_1.txt``
   * - l7 + ECO 1, reads past an array's end
     - ECO on l7's routed database, finish, GDS, views, sign-off of ``che_eco1`` with the record written
     - +25.5 (sign-off)
     - 0
     - +8.1 (sign-off, shift FF)
     - 14 edges over adjusted capacity after the incremental global route, all with free tracks
     - 0 (router and sign-off DRC)
     - 80,054 (synthesis of the patched copy), 211 added and 56 removed in layout
     - 14,654 (sign-off)
     - ``eco1_array_reads.rst``, ``signoff_eco1.txt``
   * - l7 and l7 + ECO 1, release 1.2
     - both rebuilt from a clean clone (DEFs byte for byte as before), views, own checks, sign-off of ``che`` and ``che_eco1`` with the release bars
     - +25.5 (sign-off, both)
     - 0
     - +7.6 and +8.1 (sign-off, shift FF)
     - as before
     - 0 (router and sign-off DRC)
     - 82,027 and 80,054 (synthesis)
     - 14,644 and 14,654 (sign-off)
     - ``signoff_release_1_2.txt``
   * - l8 try 1, SRAM clock gates
     - global route, stopped
     - -295.7 (GR)
     - -
     - -
     - -
     - -
     - 79,798 (synthesis)
     - -
     - ``l8_power_recovery.rst``
   * - l8 try 2, gate beside the macro
     - finish; pin check failed (22 rows moved)
     - -5.7
     - -
     - +10.3 (FF)
     - -
     - 0 (router)
     - 79,798 (synthesis)
     - -
     - ``l8_power_recovery.rst``
   * - l8 try 3, pins as release 1.2
     - finish
     - +10.0
     - -
     - +10.0 (FF)
     - -
     - 0 (router)
     - 79,798 (synthesis)
     - -
     - ``l8_power_recovery.rst``
   * - l8 try 4, spare cells
     - finish; sign-off power, slack and electrical
     - +21.0
     - -
     - +10.2 (FF)
     - -
     - 0 (router)
     - 79,798 (synthesis)
     - -
     - ``l8_power_recovery.rst``
   * - l8 try 5, SLVT to LVT after routing
     - finish; clock check failed (skew 62.1 ps)
     - +17.9
     - -
     - +10.2 (FF)
     - -
     - 0 (router)
     - 79,798 (synthesis)
     - -
     - ``l8_power_recovery.rst``
   * - l8 (try 6), SRAM gates sized ICGx3, release 1.3 candidate
     - finish, GDS, views, own checks, whole sign-off in the working build (29 passed; record failed on release 1.2's figures)
     - +18.2 (sign-off)
     - 0
     - +5.8 (sign-off, shift FF)
     - 1,044 edges over adjusted capacity after the global route repair, all with free tracks
     - 0 (router and sign-off DRC)
     - 79,798 (synthesis), 814 spare cells in layout
     - 14,623 (sign-off)
     - ``l8_power_recovery.rst``, ``signoff_l8.txt``
   * - l8, release 1.3
     - rebuilt from a clean clone (DEF byte for byte as the working build and CI), views, own checks, sign-off with the release bars: SIGNOFF PASS (30 passed); a first release run failed only the faults check on two project entries, since mended
     - +18.2 (sign-off)
     - 0
     - +5.8 (sign-off, shift FF)
     - as l8
     - 0 (router and sign-off DRC)
     - 79,798 (synthesis), 814 spare cells in layout
     - 14,623 (sign-off)
     - ``signoff_release_1_3.txt``, ``l8_power_recovery.rst``
   * - l8 with ECO 2, release 1.4 candidate
     - metal-only ECO stage on l8's routed database (three attempts), finish, GDS, views, own checks, whole sign-off of ``che_eco2`` in the working build
     - +18.7 (sign-off)
     - 0
     - +5.8 (sign-off, FF)
     - as l8, 50 nets rerouted by the ECO
     - 0 (router and sign-off DRC)
     - 79,798 (synthesis), 23 of the 814 spare cells rewired
     - 14,623 (sign-off)
     - ``eco2_reset_stretch.rst``, ``signoff_eco2.txt``
   * - l8 with ECO 2, release 1.4
     - rebuilt from a clean clone of b9fa911 (l8 and ECO 2 DEFs byte for byte as the working build and CI), views, own checks, sign-off with the release bars: SIGNOFF PASS for ``che`` (30 passed) and ``che_eco2`` (31 passed, faults and record among them)
     - +18.7 (sign-off)
     - 0
     - +5.8 (sign-off, shift FF)
     - as l8, 51 nets rerouted by the ECO (sign-off)
     - 0 (router and sign-off DRC)
     - 79,798 (synthesis), 23 of the 814 spare cells rewired
     - 14,623 (sign-off)
     - ``signoff_release_1_4.txt``, ``eco2_reset_stretch.rst``
   * - trial at 625 ps, release 1.4's RTL with ECO 2 folded (22c762d), l8's flow
     - synthesis, placement, tree, global and detailed routing, finish; sign-off timing of ``che_1600`` only
     - +7.6 at 625 ps (sign-off), -75.5 after the tree, -80.5 on global routes before repair (flow)
     - -57.0 after the tree (flow)
     - +9.3 (sign-off, FF)
     - 1,250 edges over adjusted capacity after the global route repair, all with free tracks
     - 0 (router)
     - 82,269 (synthesis)
     - -
     - ``l9_speed_grade.rst``
   * - a1: trial with the scan chains turned toward their pins (8e39163)
     - as the trial, then a whole sign-off of ``che_1600`` outside a release (all passed but crossings, mended in c1644d7, and record)
     - +12.6 at 625 ps (sign-off), -70.5 after the tree (flow)
     - -
     - +8.8 (sign-off, shift FF)
     - 1,192 edges over adjusted capacity, all with free tracks
     - 0 (router and sign-off DRC)
     - 82,269 (synthesis)
     - -
     - ``l9_speed_grade.rst``
   * - a2: RTL with the nine-cycle reset stretch and the atom port's reset copy (d068116)
     - through finish; sign-off timing of ``che_1600``
     - +16.4 at 625 ps (sign-off), -38.4 after the tree (flow)
     - -
     - +8.2 (sign-off, FF)
     - 1,238 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 81,322 (synthesis)
     - -
     - ``l9_speed_grade.rst``
   * - l9 (a3): RTL 2.0 with the nibble parts in the lanes' and the FMA's multiplies (542c270), release 2.0 candidate
     - finish, GDS, views, own checks (views check failed on one port by 0.1 ps), whole sign-off of ``che_1600`` and ``che`` in the working build with ``--record``: SIGNOFF PASS for both
     - +12.7 at 625 ps, +67.7 at 680 ps (sign-off), +1.7 after the tree (flow)
     - 0
     - +6.6 (sign-off, shift FF)
     - 2,107 edges over adjusted capacity after the global route repair, all with free tracks
     - 0 (router and sign-off DRC)
     - 84,025 (synthesis), 891 spare cells in layout
     - 15,334 (sign-off)
     - ``l9_speed_grade.rst``, ``signoff_l9.txt``, ``power_breakdown_2_0.rst``
   * - l9, release 2.0
     - rebuilt from a clean clone of a8bf5c0 (DEF byte for byte as the working build and CI), views, own checks (all passed but the views check, on one port by 0.1 ps), sign-off with the release bars: SIGNOFF PASS for ``che_1600`` (29 passed) and ``che`` (30 passed, faults 8 of 8)
     - +12.7 at 625 ps, +67.7 at 680 ps (sign-off)
     - 0
     - +6.6 (sign-off, shift FF)
     - as l9
     - 0 (router and sign-off DRC)
     - 84,025 (synthesis), 891 spare cells in layout
     - 15,334 (sign-off)
     - ``signoff_release_2_0.txt``, ``l9_speed_grade.rst``
   * - l9, views check and ring reset test of release 2.1 (eebfc08), working build
     - views with the clock table, sign-off timing at both grades, top of one instance, four bad views, ring reset test at 625 and 680 ps: VIEWS CHECK PASS at both grades (residuals at most 15.2 ps against the 20 ps tolerance), VIEWS FAULTS PASS, ring reset PASS with 7 listed failures at each grade
     - +12.7 at 625 ps, +67.7 at 680 ps (sign-off slack item)
     - 0
     - +6.6 (sign-off slack item, shift FF)
     - as l9
     - as l9
     - as l9
     - as l9
     - ``l9_views_ring_reset.rst``
   * - l9, release 2.1
     - rebuilt from a clean clone of eebfc08 (DEF byte for byte as the working build), views with the clock table, own checks (every one passed, the views check at both grades with its four bad views and the ring reset test among them), sign-off with the release bars: SIGNOFF PASS for ``che_1600`` (29 passed) and ``che`` (30 passed, faults 8 of 8), make exit 0
     - +12.7 at 625 ps, +67.7 at 680 ps (sign-off)
     - 0
     - +6.6 (sign-off, shift FF)
     - as l9
     - 0 (router and sign-off DRC)
     - 84,025 (synthesis), 891 spare cells in layout
     - 15,334 (sign-off)
     - ``signoff_release_2_1.txt``, ``l9_views_ring_reset.rst``
   * - l9 + ECO 3, release 2.2 candidate (1638eab to 438a30c), working build
     - ECO stage and finish on l9's routed database (one spare ``AO22x1`` rewired, 5 nets rerouted, router DRC 0), views, every own check of ECO 3 (proofs, ring reset test on the patched RTL at both grades and on the routed netlist, release edge bench, flat proof, scan flush, layout checks, views check at both grades), whole sign-off of ``che_eco3_1600`` and ``che_eco3`` with ``--record``: SIGNOFF FAIL for both on mutants alone (25 of 30, a new survivor that moves the ring's release one edge), 28 passed, frozen and the ECO goals among them
     - +12.7 at 625 ps, +67.7 at 680 ps (sign-off)
     - 0
     - +6.6 (sign-off, shift FF)
     - as l9
     - 0 (router and sign-off DRC)
     - 84,025 (l9's synthesis), 1 of 891 spare cells used
     - 15,334 (sign-off)
     - ``eco3_ring_reset.rst``
   * - l9 + ECO 3, release 2.2
     - rebuilt from a clean clone of 438a30c (l9's DEF and the ECO 3 DEF byte for byte as the working build), views of both layouts, own checks (every one passed), sign-off with the release bars: SIGNOFF PASS for ``che_1600`` (29 passed) and ``che`` (30 passed, faults 8 of 8), SIGNOFF FAIL for ``che_eco3_1600`` (29 passed) and ``che_eco3`` (30 passed, faults 1 of 1) on mutants alone (25 of 30, listed), make exit 2
     - +12.7 at 625 ps, +67.7 at 680 ps (sign-off)
     - 0
     - +6.6 (sign-off, shift FF)
     - as l9
     - 0 (router and sign-off DRC)
     - 84,025 (l9's synthesis), 1 of 891 spare cells used
     - 15,334 (sign-off)
     - ``signoff_release_2_2.txt``, ``eco3_ring_reset.rst``
   * - l9 + ECO 3 + ECO 4, release 2.3 candidate (85771ca to 57b3163), working build
     - ECO 4 stage and finish on ECO 3's routed database (6 spares of island 13_4 and 11 design cells rewired, 23 nets rerouted, router DRC 0), every own check of ECO 4 (port benches, ring reset test on the patched RTL and the routed netlist, flat proof, layout and scan enable checks), sign-off of ``che_eco4_1600`` and ``che_eco4``: 28 passed each, frozen and the ECO goals among them, failed on record (then written with ``--record``), faults (then 3 of 3) and mutants (25 of 30 at a release, listed)
     - +12.3 at 625 ps, +67.3 at 680 ps (sign-off)
     - 0
     - +6.5 (sign-off, shift FF)
     - as l9
     - 0 (router and sign-off DRC)
     - 85,712 (patched RTL's synthesis), 7 of 891 spare cells used
     - 15,334 (sign-off)
     - ``eco4_ports_resets.rst``
   * - l9 + ECO 3 + ECO 4, release 2.3
     - rebuilt from a clean clone of 57b3163 (l9's, ECO 3's and ECO 4's DEFs byte for byte as the working build), views of l9 and ECO 4, own checks (every one passed), sign-off with the release bars: SIGNOFF PASS for ``che_1600`` (29 passed) and ``che`` (30 passed, faults 8 of 8), SIGNOFF FAIL for ``che_eco4_1600`` (29 passed) and ``che_eco4`` on mutants alone (25 of 30, listed), make exit 2
     - +12.3 at 625 ps, +67.3 at 680 ps (sign-off)
     - 0
     - +6.5 (sign-off, shift FF)
     - as l9
     - 0 (router and sign-off DRC)
     - 84,025 (l9's synthesis), 7 of 891 spare cells used
     - 15,334 (sign-off)
     - ``signoff_release_2_3.txt``, ``eco4_ports_resets.rst``
