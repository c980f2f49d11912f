.. ----------------------------------------------------------------
.. r21_eco_stage.rst : ECO stage, branch trim and routing overflow
.. ----------------------------------------------------------------

=====================================
ECO stage and global route overflow
=====================================

1 Runs
======

The three runs take the frozen netlist (netlist I) through ``make final``
in the branch's own build folder, not in a fresh clone. Run r21 is commit
2b51060, the flow of run r20 unchanged, and serves as the reference. Run r22
adds the ECO stage and drops the fixed aim of the branch match (commit
9483d59; its ECO script ran before the input checks of that commit were
added, which change nothing else). Run r23 is commit c345fde, where global
placement also makes room for wires from 80% of routing demand.

Sign-off ran the slack and electrical checks on r21 and r22, each with its
own output folder (5 minutes each), and r23 went through ``make signoff``
with every check. The clock tree script read each run's sign-off
parasitics.

The table gives the wall time of each stage of run r23, which had run
r22's sign-off beside it for its first five minutes. The ECO stage figures
are those of run r22, read from its files' times.

=================================  ========
Stage                              Time
=================================  ========
Floorplan, grid and taps           8 s
Placement                          40 s
Clock trees and repair             97 s
Global route, repair, match        86 s
Detailed route and fillers         8 s
ECO extraction, both corners       39 s
ECO trim, repair and routing       40 s
Fill, report and GDS merge         36 s
``make final``, synthesis to GDS   6 min 55 s
=================================  ========

2 ECO stage
===========

The stage extracts the routed DEF in openroad with the kit's rules, as
sign-off does (specification, section 10.3). Sign-off's own notes on ECOs
read its parasitics folder (``parasitics/CORNER.spef``), but a build
reaches the ECO stage before sign-off has run on it. On the layout of run
r21 the slow-corner SPEF of the routed DEF equalled the one that sign-off
extracted from the final DEF, apart from the date line. Timed with the
stage's scenes and these parasitics, that layout read +0.921 ns of func
setup slack and +0.137 ns of shift hold slack, as sign-off did. The
router's own extraction with the same rules and via resistances read
+0.653 ns of setup slack on the same layout, so it was not used. The stage
took 79 s in run r22.

Without the fixed aim of 0.13 ns, the match on global routes put no delay
cell on the branch in run r22. The trim then found the clk_sys window of
shift arrivals early and added one cell:

::

   [INFO FLW-0972] eco trim before: clk_tx 3.308 to 3.857 ns, clk_sys 3.215 to 3.583 ns, centres +0.184 ns apart, skew 0.643 ns
   [INFO FLW-0973] eco trim: add u_occ_sys eco0 clkbuf_1
   [INFO FLW-0972] eco trim round 0: clk_tx 3.308 to 3.857 ns, clk_sys 3.390 to 3.777 ns, centres -0.001 ns apart, skew 0.549 ns
   [INFO FLW-0980] eco before   shift    setup WNS +4.587 ns TNS 0.000 ns (0)  hold WNS +0.112 ns TNS 0.000 ns (0)
   [INFO FLW-0982] eco: 1 cells new, resized or moved, 2 nets to route again

Nothing missed, so nothing was repaired, and the detailed route of the two
nets ended without a violation or an antenna fault. The clock tree script
then read 0.553 ns of shift skew at the slow corner on sign-off's
parasitics, against 0.549 ns foretold by the trim, where the new cell's
short wires were not yet known. In run r23 the trim added a clkbuf_2
instead, from centres 0.130 ns apart, and foretold 0.536 ns.

The clock tree script derates both insertions in full and removes no common
path, so its skew counts a tenth of the shared trunk's delay. With the
windows centred, both ends of the shift window lie on the clk_tx tree, and
the shift skew is that tree's own.

3 Global route overflow
=======================

The final global route of runs r19 to r22 had five gcell edges one track
over capacity. All five are horizontal edges. The table gives them for run
r21, from the router's congestion report.

=====================================  ========  =====  ==============================================
Edge (um)                              Capacity  Usage  Place
=====================================  ========  =====  ==============================================
(1055.7, 738.3) to (1062.6, 745.2)     15        16     southwest logic, gate unit and long nets to C
(1028.1, 752.1) to (1035.0, 759.0)     18        19     the same
(1035.0, 772.8) to (1041.9, 779.7)     18        19     the same
(1628.4, 1179.9) to (1635.3, 1186.8)   11        12     top row under the notch floor, 140 um east of C
(1104.0, 1338.6) to (1110.9, 1345.5)   12        13     south-east corner of u_gcl_ram1
=====================================  ========  =====  ==============================================

The trial global route of the placed design (``flow/report_congestion.tcl``)
already showed the last two edges and three more in the southwest logic, so
placement made them, not the trees or the repair. The router put its
tightest area, at 109% of what detailed routing can fill, over the first
three edges, and a picture of the placement's estimated routing demand
showed all the logic in the southwest quarter and under the gate lists,
densest there. At those edges the gate unit's window logic meets the long
buffered nets from it to the selection and heads logic near C.
Under the notch floor the PTP wires run west along the top rows to C beside
the stream output registers. At the gate list corner the macro covers half
of the gcell row at its south edge, and wires from the hub to its data and
control faces turn the corner there.

The placer makes room for wires only where the trial routes ask for all the
tracks of an edge, so these edges stayed one track over. Trial placements
of the frozen netlist, each with its own trial global route (not recorded
as runs), gave the following counts of edges over capacity.

========================================================  ============
Placement                                                 Edges over
========================================================  ============
Density 0.55, full demand (the flow of r21)               5
Density 0.50, full demand                                 5
Density 0.55, room from 90% of demand                     2
Density 0.55, room from 80% of demand                     2
90%, west arm macros 2.3 um east                          1
90%, west arm macros 6.9 um east                          1
90%, west arm macros 2.3 um west                          0
========================================================  ============

A lower density only moved the crowded edges. Making room from 90% or 80%
of demand cleared the southwest logic and the notch floor, and left two
edges at the gate list corner. Moving the west arm macros 2.3 um either way
cleared the corner (2.3 um east left one edge in the logic instead), and
6.9 um east, one gcell, brought it back, so the corner's overflow follows
where the macro's edges fall on the router's grid. Moving the macros was
not kept, because the macro placement stays as frozen and 2.3 um west
breaks the clock reach margin of the floorplan. The flow takes 80%
(commit c345fde). In run r23 the first global route ended with no edge
over capacity. Timing repair at global route then left one edge one track
over, and the next incremental route cleared it, so detailed routing
started with none. The router's own lines are kept in
``tools/logs/global_route_r21_r23.txt``. The gate list corner is the edge
nearest its limit, and a larger netlist may bring it back.

4 Before and after
==================

The table compares the three runs. Timing and electrical figures are
sign-off's, setup at ss_100C_1v60 and hold at ff_n40C_1v95, and skew is the
clock tree script's on sign-off's parasitics. TNS was 0 in every mode of
every run, and sign-off found no slew, capacitance or fanout miss.

=================================  ===========  ===========  ===========
Figure                             r21          r22          r23
=================================  ===========  ===========  ===========
Setup WNS, func (ss)               +0.921 ns    +0.924 ns    +1.053 ns
Setup WNS, shift (ss)              +4.609 ns    +4.588 ns    +4.881 ns
Setup WNS, capture (ss)            +0.921 ns    +0.924 ns    +1.053 ns
Hold WNS, func (ff)                +0.148 ns    +0.148 ns    +0.145 ns
Hold WNS, shift (ff)               +0.137 ns    +0.112 ns    +0.114 ns
Hold WNS, capture (ff)             +0.148 ns    +0.148 ns    +0.145 ns
Slew, capacitance, fanout misses   0            0            0
Shift skew (ss)                    0.569 ns     0.553 ns     0.540 ns
Shift insertion (ss)               3.861 ns     3.859 ns     3.830 ns
Branch delay cells                 1 (match)    1 (trim)     1 (trim)
Global route overflow              5 edges      5 edges      none
Router violations                  0            0            0
=================================  ===========  ===========  ===========

From run r22 on, the worst shift hold path runs from the axi_rdata ports
into the fetch unit's registers on the clk_sys tree, where in r21 it ran
from ptp_time into the release unit. Hold repair at global route now sees
the branch as matched on estimated wires, and the trim delays the clk_sys
tree by about 0.17 ns only afterwards, so these paths lose that part of
their padding. They keep +0.112 ns in r22 and +0.114 ns in r23, above the
0.02 ns under which the ECO stage would repair them.

Run r23's sign-off gave the same verdict as run r20, with the line rate
goal the only item open:

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN txe (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, faults

The drop was 0.53% (9.6 mV) at 104.8 mW. Every own check of ``make signoff``
passed: the routed netlist's equivalence (27 s), the scan shift through all
16 chains and the failure of both broken chains, the clock controller and
four-state simulations, the clock tree script in all ten rows and on its
bad case, and the timing triage script and its bad cases. The whole
``make signoff`` took 41 min 52 s, of which sign-off 34 min 43 s.

The clock tree script gave the following figures for run r23.

=======  ======  ==========  =========  =========  ======
Mode     Corner  Clock       Insertion  Insertion  Skew
                             min        max
=======  ======  ==========  =========  =========  ======
func     slow    clk_tx      2.985 ns   3.493 ns   0.508
func     slow    clk_sys     2.268 ns   2.543 ns   0.275
func     fast    clk_tx      1.098 ns   1.300 ns   0.202
func     fast    clk_sys     0.859 ns   0.964 ns   0.105
shift    slow    scan_clk    3.291 ns   3.830 ns   0.540
shift    fast    scan_clk    1.206 ns   1.444 ns   0.238
=======  ======  ==========  =========  =========  ======

Capture has the func figures. The earliest shift sink at the slow corner is
the clk0 pin of u_gcl_ram1 and the latest a gate unit register, both on the
clk_tx tree.

5 Timing triage
===============

``make triage`` grouped the worst paths of run r23's sign-off reports,
five setup and five hold paths a path group, by the script's options
``--checks setup --corners ss_100C_1v60 --pairs 4`` and ``--checks hold
--corners ff_n40C_1v95 --pairs 3``. A unit is the top-level instance that a
path starts or ends in, or its port.

The table gives the worst setup slack of each path group at the slow
corner.

Mode     Corner        Check  Path group    Paths  Worst ns  Failing
=======  ============  =====  ============  =====  ========  =======
func     ss_100C_1v60  setup  asynchronous      5    +7.172        0
func     ss_100C_1v60  setup  clk_sys           5    +1.217        0
func     ss_100C_1v60  setup  clk_tx            5    +1.053        0
func     ss_100C_1v60  setup  path delay        5    +3.397        0
shift    ss_100C_1v60  setup  clk_sys           5    +7.887        0
shift    ss_100C_1v60  setup  clk_tx            5    +8.680        0
shift    ss_100C_1v60  setup  path delay        5    +4.881        0
shift    ss_100C_1v60  setup  scan_clk          5   +12.357        0
capture  ss_100C_1v60  setup  clk_sys           5    +1.217        0
capture  ss_100C_1v60  setup  clk_tx            5    +1.053        0
capture  ss_100C_1v60  setup  path delay        5    +3.397        0
capture  ss_100C_1v60  setup  scan_clk          5   +16.604        0
=======  ============  =====  ============  =====  ========  =======

The next table gives the unit pairs of the worst setup paths at the slow
corner, at most four a mode. The closest func and capture paths stay inside
the gate unit.

=======  ============  =====  ================  ==========  ==================  =====  ========
Mode     Corner        Check  Start unit        End unit    Clocks              Paths  Worst ns
=======  ============  =====  ================  ==========  ==================  =====  ========
func     ss_100C_1v60  setup  u_gate            u_gate      clk_tx to clk_tx        5    +1.053
func     ss_100C_1v60  setup  port axi_arready  u_fetch     clk_sys to clk_sys      5    +1.217
func     ss_100C_1v60  setup  u_data_fifo       u_desc      clk_sys to clk_tx       4    +3.397
func     ss_100C_1v60  setup  u_data_fifo       u_prefetch  clk_sys to clk_tx       1    +3.503
shift    ss_100C_1v60  setup  port rst_tx_n     u_regs      none to scan_clk        4    +4.881
shift    ss_100C_1v60  setup  port rst_tx_n     u_gate      none to scan_clk        1    +4.883
shift    ss_100C_1v60  setup  u_occ_sys         u_occ_sys   clk_sys to clk_sys      5    +7.887
shift    ss_100C_1v60  setup  u_occ_tx          u_occ_tx    clk_tx to clk_tx        5    +8.680
capture  ss_100C_1v60  setup  u_gate            u_gate      clk_tx to clk_tx        5    +1.053
capture  ss_100C_1v60  setup  port axi_arready  u_fetch     clk_sys to clk_sys      5    +1.217
capture  ss_100C_1v60  setup  u_data_fifo       u_desc      clk_sys to clk_tx       4    +3.397
capture  ss_100C_1v60  setup  u_data_fifo       u_prefetch  clk_sys to clk_tx       1    +3.503
=======  ============  =====  ================  ==========  ==================  =====  ========

The last table gives the unit pairs of the worst hold paths at the fast
corner, at most three a mode.

=======  ============  =====  ==============  =========  ====================  =====  ========
Mode     Corner        Check  Start unit      End unit   Clocks                Paths  Worst ns
=======  ============  =====  ==============  =========  ====================  =====  ========
func     ff_n40C_1v95  hold   port ptp_time   u_release  clk_tx to clk_tx          4    +0.144
func     ff_n40C_1v95  hold   u_occ_tx        u_occ_tx   clk_tx to clk_tx          3    +0.148
func     ff_n40C_1v95  hold   u_occ_sys       u_occ_sys  clk_sys to clk_sys        2    +0.162
shift    ff_n40C_1v95  hold   port axi_rdata  u_fetch    scan_clk to scan_clk      5    +0.114
shift    ff_n40C_1v95  hold   u_occ_tx        u_occ_tx   clk_tx to clk_tx          5    +0.148
shift    ff_n40C_1v95  hold   u_occ_sys       u_occ_sys  clk_sys to clk_sys        5    +0.162
capture  ff_n40C_1v95  hold   port ptp_time   u_release  clk_tx to clk_tx          4    +0.144
capture  ff_n40C_1v95  hold   u_occ_tx        u_occ_tx   clk_tx to clk_tx          1    +0.148
capture  ff_n40C_1v95  hold   u_occ_sys       u_occ_sys  clk_sys to clk_sys        2    +0.162
=======  ============  =====  ==============  =========  ====================  =====  ========

6 Not checked
=============

The runs were made in the branch's own build folder, not from a clean
checkout. Runs r21 and r22 had the slack and electrical checks of sign-off
only. The trim times its new cells without their wires, which the clock
tree script then read on the routed layout. No run met a timing or
electrical miss in the ECO stage. A probe on a copy of run r23's routed
layout, with two buf_12 cells that drive 13 and 14 pins swapped for buf_1,
saw the stage find 27 slew and 2 capacitance misses, resize two cells,
insert one buffer and route 7 nets again without a violation or an antenna
fault. Neither it nor any run tried a setup or hold miss, so that part of
the repair has not run.
