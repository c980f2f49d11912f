.. ----------------------------------------------------------------
.. r17_clean_signoff.rst : sign-off from clean checkouts, RTL freeze
.. ----------------------------------------------------------------

=====================================
Sign-off from a clean checkout
=====================================

1 Runs
======

From run r17 on, each run is ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of the commit with an empty build folder: the layout from
synthesis to GDS, the feed points, the whole ``signoff run`` and the
project's own checks of the routed level. Run r17 is commit 22cb509 (the RTL
of c7fb92c), run r18 commit e9212ae, stopped after its timing checks, and
run r19 commit 42230a6, and run r20 commit 26acbea, which is the result of
record.

2 Run r17
=========

The clock controllers' reset synchronizer and the longer test_mode cut
cleared both design faults of run r16:

::

   PASS  crossings    13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  clocks       slew/func/tt_025C_1v80: 297.34 ps (at most 150), u_occ_sys.trigger_before/CLK; 17 pins over
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   OPEN  goals        bench_line_rate_mbps: 2052 (at least 2500), listed
   SIGNOFF FAIL txe (not signed off): 27 passed; failed: clocks, electrical; open: goals

The reset synchronizer tied the clk_sys controller to the rst_sys_n pin,
and placement pulled it to (822, 400) um, 1.5 mm from its clock pin, so the
clk_sys pin's buffer drove that wire to the controller's registers. The
clock tree script gave 4.041 ns of shift insertion and 0.679 ns of skew at
the slow corner, over both targets, with five delay cells on the branch.
scan_in[15] had no buffer: the functional constraints hold scan_in low, so
the flow's port buffering passes the scan inputs by, and earlier layouts
had a buffer there only where repair happened to put one. The own checks
passed: equivalence of the routed netlist, the scan shift through all 16
chains, the clock controller and four-state simulations, and the clock
tree script's bad case.

3 Run r18
=========

Both controllers got an 80 um region at their clock pins, the scan ports a
buffer each, and global placement a 40% density limit around C. The trial
global route of these scripts went from 23 edges over capacity (r17) to
3, each by one track, with no router violation. The run passed clocks
(21 of 21), slack (66 of 66), gatesim, crossings and equivalence, and
failed two checks on the new port buffers:

::

   FAIL  structure    drivers: 16 nets with drivers that can fight: scan_in[0], scan_in[10] and 14 more
   FAIL  electrical   slew/shift/ss_100C_1v60: scan_out[12] 2.327 ns (at most 0.75), scan_out_12_port_buf/X

The input buffers had taken the port's net name onto the chain side, so the
written netlist tied each port to its buffer's output. Global placement
moved the output buffers next to the last flops, where a buf_2 then drove
the whole wire to the pin. The port now keeps its own net, and only the
scan inputs get a buffer; the flow buffers the outputs itself. The run was
stopped after these checks, since both faults were understood.

4 Run r19
=========

Run r19 is commit 42230a6 from a clean checkout, with the RTL frozen at
c7fb92c. The layout took 4 min 52 s from synthesis to
GDS and ``make signoff`` 36 min 43 s. The verdict was SIGNOFF OPEN: every
check passed but the line rate goal, which is listed.

::

   PASS  lock, rebuilt, design, size, bench, coverage, structure, equiv, crossings, antenna,
         grid, placement, parasitics, electrical, corners, slack, macros, gatesim, power,
         constrained, clocks, exceptions, sdc, routing, ir, rtl, mutants, lvs, drc
   OPEN  goals        bench_line_rate_mbps: 2052 (at least 2500), listed
   SIGNOFF OPEN txe (not signed off): 29 passed; open: goals

The table gives the worst slack of each mode over its clocks, and of hold
over every corner.

=======  ==========  ==========  ==========  ==============
Mode     Setup, ss   Setup, tt   Setup, ff   Hold, worst
=======  ==========  ==========  ==========  ==============
func     +0.924 ns   +2.938 ns   +3.575 ns   +0.148 ns (ff)
shift    +4.588 ns   +7.449 ns   +8.647 ns   +0.126 ns (ff)
capture  +0.924 ns   +2.938 ns   +3.575 ns   +0.148 ns (ff)
=======  ==========  ==========  ==========  ==============

Routing left no violation and no antenna fault, DRC and LVS passed, the IR
drop from the west and south feed points was 0.54% (9.8 mV) at 106 mW of
workload power, and the final global route had 5 gcell edges over capacity
by one track each. The project's own checks gave:

=====================  ======================================================================
Check                  Result
=====================  ======================================================================
equivalence            routed netlist proved equal to the RTL with scan_en at 0, 23 s
scan shift             16 chains of 605 to 682 flops, 1,706 shifts, no mismatch; both broken
                       chains fail on their own chain
clock controllers      68 runs pass; the faulty netlist fails in both controllers
four-state             3 netlist and 3 RTL runs pass; both faulty netlists fail
clock trees            9 of 10 rows pass; shift at the slow corner has 0.647 ns of skew
clock trees, bad case  the untreed placement fails on its figures, as required
=====================  ======================================================================

The clock tree script read the sign-off's extracted parasitics of each
corner:

=======  ======  ==========  =========  =========  ======
Mode     Corner  Clock       Insertion  Insertion  Skew
                             min        max
=======  ======  ==========  =========  =========  ======
func     slow    clk_tx      3.012 ns   3.533 ns   0.522
func     slow    clk_sys     2.227 ns   2.494 ns   0.268
func     fast    clk_tx      1.119 ns   1.325 ns   0.205
func     fast    clk_sys     0.824 ns   0.930 ns   0.106
shift    slow    scan_clk    3.212 ns   3.859 ns   0.647
shift    fast    scan_clk    1.195 ns   1.441 ns   0.246
=======  ======  ==========  =========  =========  ======

Capture has the func figures. The shift skew runs from the gate unit's
latest registers on the clk_tx tree (3.859 ns late) to the clk_sys data
FIFO's storage (3.212 ns early). The branch match on global routes put the
two sides 0.033 ns apart, and after detailed routing the clk_tx tree's late
arrivals were about 0.3 ns past the clk_sys tree's. Read on the flow's own
extraction at nominal RC, the same layout gives 0.514 ns of shift skew, so
most of the gap comes from the maximum-RC rules of sign-off's slow corner,
which lengthen the clk_tx side's longer wires more than the clk_sys side's.

A second try bounded the tree builder's skew to 0.12 ns in place of 0.25
(a trial layout, not recorded as a run): the clk_tx tree kept 131 ps of
skew, and the shift skew on the flow's extraction rose to 0.566 ns, so the
change was not kept. Run r20 takes up the difference between the two extractions.

5 Run r20
=========

Run r20 (commit 26acbea) aims the branch match at a clk_sys side 0.13 ns
later than the clk_tx side on the global-route estimate, the difference
that run r19 showed between the flow's nominal extraction and sign-off's
maximum-RC extraction. The match put one delay cell on the clk_sys branch
and ended 0.177 ns apart. The layout took 3 min 33 s and ``make signoff``
39 min 34 s, and the verdict was again SIGNOFF OPEN with 29 checks passed
and only the listed line rate goal open.

=======  ==========  ==========  ==========  ==============
Mode     Setup, ss   Setup, tt   Setup, ff   Hold, worst
=======  ==========  ==========  ==========  ==============
func     +0.921 ns   +2.939 ns   +3.575 ns   +0.148 ns (ff)
shift    +4.609 ns   +7.458 ns   +8.645 ns   +0.137 ns (ff)
capture  +0.921 ns   +2.939 ns   +3.575 ns   +0.148 ns (ff)
=======  ==========  ==========  ==========  ==============

Every own check passed, the clock tree script in all ten rows. IR drop was
0.54% (9.8 mV) at 106 mW, routing and antenna clean, DRC and LVS passed,
and the final global route again had 5 edges over capacity by one track.

=======  ======  ==========  =========  =========  ======
Mode     Corner  Clock       Insertion  Insertion  Skew
                             min        max
=======  ======  ==========  =========  =========  ======
func     slow    clk_tx      3.007 ns   3.546 ns   0.539
func     slow    clk_sys     2.222 ns   2.489 ns   0.267
func     fast    clk_tx      1.119 ns   1.329 ns   0.210
func     fast    clk_sys     0.822 ns   0.928 ns   0.107
shift    slow    scan_clk    3.293 ns   3.861 ns   0.569
shift    fast    scan_clk    1.221 ns   1.442 ns   0.221
=======  ======  ==========  =========  =========  ======

The table compares the shift skew of the two runs.

=====  ==================  ===================  =========
Run    Nominal extraction  Slow corner, max RC  Insertion
=====  ==================  ===================  =========
r19    0.514 ns            0.647 ns             3.859 ns
r20    0.545 ns            0.569 ns             3.861 ns
=====  ==================  ===================  =========

The margin is 31 ps, and the aim rests on one run's difference between the
two extractions, so a layout change can move the figure by as much again.
