Frozen outline and the closing sign-off
========================================

The limits were locked again with the figures that the statement of work
gives for four lanes (``bench_grid_cycles`` at most 56,000), a func budget of
340 ps for every scan port, and a die area goal of 42,600 um2. Two changes
followed in the layout's inputs:

* The floorplan takes the outline fixed at RTL freeze (608 rows by 4,561
  sites, die 252.77 x 168.48 um) and only prints the utilization that the
  netlist gives on it. Before, it derived the outline from each netlist.
* ``scan_in[15]`` and ``scan_out[15]`` get the 340 ps func budget against
  ``ring_clk``. They had the ring's 2.2 ns before.

Synthesis gave the same 82,027 cells as on layout l6. The timing-driven
placement saw the new scan budget, so layout l7 is not the same as l6, and
the flow closed it with setup +19.7 ps at SS and hold +10.3 ps at FF. A
``make signoff`` from a fresh clone at commit fe2a764 rebuilt l7 exactly (the
final DEF is byte for byte the same) and ran the project's own checks and the
sign-off command.

The sign-off command printed SIGNOFF PASS for ``che``: 28 checks passed and
lock, frozen, antenna, rebuilt, levels and record had nothing to judge (the
clone had no locked limits beside it, and the run wrote the record with
``--record``). The project's own checks that ``make signoff`` runs first all
passed: reference model, four-state reset check, scan flush of all 16 chains
on the routed netlist, floorplan, clock and crossbar checks, the flat proof
of the routed netlist (proved) and the SLVT share (16.9%). The verdict lines
are in ``signoff_l7.txt`` and the figures in ``signoff.csv``.

==========================  ==============  ================
figure (sign-off)           limit           l7
==========================  ==============  ================
setup, func SS              0 ps            +25.5 ps
hold, func FF               0 ps            +9.6 ps
hold, shift FF              0 ps            +7.6 ps
static IR drop              2% a rail       1.00% VDD, 1.37% VSS
power, workload             -               137.5 mW
die area                    42,600 um2      42,587 um2
grid cycles                 56,000          50,980
mutants caught              bars of check   26 of 30, 19 of 20
DRC, router violations      0               0, 0
==========================  ==============  ================

The views check was not part of that commit. It ran on the same layout
afterwards (``make BUILD=build/l7 views-check``) and passed.

Worst paths
-----------

From the sign-off run's timing reports (``timing/MODE/CORNER/sta.tsv`` and
``setup.rpt`` or ``hold.rpt``):

=====  ======  =====  ===========================  =============================  ========  ==================
mode   corner  check  start                        end                            slack     dominated by
=====  ======  =====  ===========================  =============================  ========  ==================
func   SS      setup  ``u_peak.step[2]``           ``u_peak.side_high[29]``       +25.5 ps  logic
func   SS      setup  ``g_lane[1].u_lane.c1_im``   ``g_lane[1].u_lane.high_ri``   +27.8 ps  logic
                      ``[10]``                     ``[13]``
func   SS      setup  ``g_lane[1].u_lane.c1_im``   ``g_lane[1].u_lane.high_ri``   +29.2 ps  logic
                      ``[10]``                     ``[17]``
func   FF      hold   ``pilot_tdata[42]``          ``u_intake.ram0_wdata[42]``    +9.6 ps   clock skew to the
                                                                                            port's reference
shift  SS      setup  ``ring_in_valid``            ``u_ring.kernel_request``      +1,817 ps port budget
shift  FF      hold   ``pilot_tdata[42]``          ``u_intake.ram0_wdata[42]``    +7.6 ps   clock skew to the
                                                                                            port's reference
=====  ======  =====  ===========================  =============================  ========  ==================

The worst setup path runs from the peak search's step counter through 16
cells (a fanout of 26 behind two repair buffers, then a full adder and a
carry chain) to the side sample's upper bits. The data take 605 ps of the
period, of which 63 ps are the launch flop's clock-to-output. Launch and
capture clocks differ by 7 ps after the common-path credit, and no wire is
longer than a few microns. The two lane paths are the multiplier's upper
partial product, 608 ps of data with 8 ps of skew against them. Every
register-to-register path within 30 ps of the limit is arithmetic in the
lanes, the row factor unit or the peak search. The margin is set by the
depth of that logic, not by wire or clock. The next step on that class
would be to move the peak search's step decode one stage earlier, since the
step counter is known a cycle ahead, and to let synthesis retime the
multiplier's upper partial product. Both are RTL changes, and the RTL is
frozen while the paths meet timing.

The worst hold path is a pilot input. Its minimum external delay of 0 ps
counts from the mean register clock arrival at FF (187 ps), while the intake
write-data register behind its own clock gate gets its clock at 218 ps. Two
hold buffers make up the 31 ps, and 9.6 ps are left (7.6 ps in shift mode,
whose hold uncertainty is larger). The class is the pilot and scan inputs
into registers late on the tree. The next step would be to hang the intake
write-data gates higher on the tree, which takes the skew out at its source
instead of spending buffers on it.

The worst shift-mode setup path is a ring input at its 2.2 ns budget, so
shift setup has more than a nanosecond everywhere.

Routing and clocks
------------------

Global routing left 1,659 gcell edges over their adjusted capacity by 1,794
tracks, all of which still had free tracks, so the physical overflow was 0.
Detailed routing and the ECO ended with 0 violations.

The clock check (``make layout-checks`` on the routed database with its
extraction) reads the same figures in the func and shift modes:

==========  ======  =========  =====  ===================
clock       corner  insertion  skew   macro clock pins
==========  ======  =========  =====  ===================
core_clk    SS      307.8 ps   27.5   285.0 to 307.8 ps
core_clk    FF      209.0 ps   23.7   190.3 to 209.0 ps
ring_clk    SS      163.4 ps   5.4
ring_clk    FF      111.6 ps   8.4
==========  ======  =========  =====  ===================

Layout picture
--------------

The layout picture of l6 showed a thick horizontal band across the whole
block at mid-height, through ``u_inb0`` and ``u_ktab``. It is no shape of the
layout. Each M9 strap is a supply pin, and the picture drew each pin's marker
at the middle of its strap, so 205 markers formed one line. A copy of the DEF
without the supply pins drew no band, and pictures zoomed to that height
showed no shape there. The picture script now leaves the supply pins'
markers out, and the straps are still drawn.

=====================  ============  ============
figure                 l6            l7
=====================  ============  ============
cells (synthesis)      82,027        82,027
setup WNS, SS (flow)   +18.6 ps      +19.7 ps
hold WNS, FF (flow)    +10.3 ps      +10.3 ps
router violations      0             0
SLVT share (layout)    15.3%         16.9%
=====================  ============  ============
