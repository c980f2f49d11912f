.. ----------------------------------------------------------------
.. r25_paged_closure.rst : layouts of the paged frame buffer
.. ----------------------------------------------------------------

=====================================
Layouts of the paged frame buffer
=====================================

1 Runs
======

The paged frame buffer, the padding MAC and the queue-count fixes gave new
netlists, and their first layouts missed the shift-mode clock targets. Each
run below is ``make final`` in a build folder of its own, five or six
threads, with the ECO stage. Run r30 is ``make signoff`` on a fresh clone.
Netlist J is commit 8b8b6e8 (53,896 cells, 47.89% on the utilization
script), K adds the frame buffer review's fixes (f90fa1a, 55,061 cells,
48.12%), and L the mux2_8 clock controller output (529d7e9).

The figures are the ECO stage's own, read on sign-off's slow-corner
extraction of the routed layout before any ECO change: setup WNS in func
and the clk_tx and clk_sys windows of shift arrivals at the slow corner,
with the 5% derate. Overflow is the global route's last congestion report.

=====  =======  ===================================================  ======  ==========  ==========  =====  ========
Run    Netlist  Change                                               Levels  clk_tx ns   clk_sys ns  Skew   Overflow
=====  =======  ===================================================  ======  ==========  ==========  =====  ========
r25    J        flow of run r23                                      8       3.56-4.10   3.30-3.68   0.80   3
r26    J        leaf clusters up to 100 um across                    7       3.57-4.11   3.47-3.90   0.64   4
r27    J        clkinv_8 left out of the tree                        8       3.68-4.24   3.32-3.73   0.92   11
r28    J        as r27, placement room from 70% of demand            8       3.61-4.14   3.39-3.77   0.76   12
r29    K        clkbuf_16 root, wide rule on the upper half          9       3.67-4.31   3.62-4.08   0.69   24
r30    K        flow of run r25, whole sign-off                      9       3.54-4.12   3.45-3.89   0.67   10
r31    K        leaf clusters of 60 within 120 um, corner density    7       3.66-4.23   3.40-3.81   0.84   12
r32    K        gate list data face on the router's grid             9       3.43-3.97   3.29-3.67   0.69   12
r33    L        mux2_8, trim up to the clk_tx window, tree sizing    8       3.43-4.02   3.21-3.58   0.81   24
=====  =======  ===================================================  ======  ==========  ==========  =====  ========

2 Clock insertion
=================

The paged frame buffer raised the clk_tx sinks from 8,867 to 11,021. The
tree builder then gave 7 to 9 levels instead of 7, with leaf clusters of 14
to 20 registers instead of about 33, and the latest shift arrival on the
clk_tx tree rose from 3.83 ns (run r23) to 4.1 ns. Run r25's path to the
latest sink in func shows where the time goes:

::

   clk_tx_root_buf/X (clkbuf_16)          0.268
   u_occ_tx.u_func_gate.u_cell/GCLK       0.321
   u_occ_tx.u_mux.u_cell/X (mux2_4)       0.408   0.040 pF
   clkbuf_0 (clkinv_8)                    0.339   0.193 pF
   clkbuf_1_0_0 (clkinv_16)               0.355   0.274 pF
   clkbuf_2_1_0 (clkinv_8)                0.363   0.176 pF
   ... five more levels                   1.34

Five runs with other tree builder settings (r26 to r29, r31) moved the
latest arrival by -0.01 to +0.2 ns, run to run, and a sweep of the builder
alone on run r26's placement, judged on estimated wires, gave its best at
clusters of 60 within 120 um (0.16 ns less); on the next netlist (r31)
that setting gave no gain. The builder's result follows the placement too
closely to be tuned this way.

The fix took the clock controller and the routed tree instead. The OCC's
output mux became a mux2_8 (0.1 ns faster rising into 0.065 pF), and the
ECO stage now sizes up the weak cells on the way to the latest clk_tx sink
before the branch trim, keeping a change only where the latest arrival
falls. The trim itself had found no move in r25 to r32, because it held
every move under 3.9 ns while the clk_tx tree alone reached further; it may
now delay the clk_sys side up to the latest clk_tx arrival. On run r33's
layout (commit b296acb):

::

   [INFO FLW-0975] eco insertion: clkbuf_leaf_331_u_occ_tx_clk_out from clkinv_8 to clkinv_16, latest clk_tx arrival 4.006 ns
   ...
   [INFO FLW-0976] eco insertion: 6 tree cells sized up
   [INFO FLW-0972] eco trim before: clk_tx 3.360 to 3.895 ns, clk_sys 3.209 to 3.580 ns, centres +0.233 ns apart, skew 0.686 ns
   [INFO FLW-0972] eco trim round 0: clk_tx 3.360 to 3.895 ns, clk_sys 3.408 to 3.799 ns, centres +0.024 ns apart, skew 0.535 ns

The clock tree script on that layout, with its own extraction of the final
DEF at both corners (the sign-off's rules), passed every row: shift at the
slow corner 3.923 ns insertion and 0.557 ns skew, func clk_tx 3.639 ns and
0.530 ns.

3 Global route overflow
=======================

Every layout of the new netlists ends global routing with 3 to 24 gcell
edges over capacity by one or two tracks, and detailed routing leaves no
violation. Most edges lie in the row of gcells from y = 1338.6 to 1345.5 um
and x = 1104 to 1207 um, at the south-east corner of u_gcl_ram1, where the
gate unit's list buses turn into the macro's data face and the met4 straps
at x = 1119.5, 1146.7, 1173.8 and 1201.0 um with their via stacks take part
of each gcell's vertical capacity. Three attempts at that cause failed:
room for wires from 70% of demand instead of 80% (r28, 12 edges), a 40%
density limit over 120 x 120 um at the corner during global placement (r31,
12 edges), and the gate lists' data face 0.8 um outside the router's grid
(r32, 12 edges). The best is run r25's 3 edges, with the flow of run r23.
The item stays listed in signoff/pending.

4 Whole sign-off of netlist K (run r30)
=======================================

Run r30 is ``make signoff`` on a fresh clone of f90fa1a, 61 minutes in all.
Sign-off gave SIGNOFF FAIL with 29 checks passed and two failed: mutants
(control 13 of 20 caught, the bar is 14) and record (the committed figures
were those of run r20). Of the project's own checks, the equivalence, scan
shift, zero-delay clock controller and four-state simulations passed, and
three failed:

- the clock tree script (shift at the slow corner 4.119 ns insertion and
  0.675 ns skew), fixed as section 2 gives;
- the clock controller simulation with delays, on "functional pulse while
  rst_n is asserted": rst_tx_n reaches the controller's reset synchronizer
  3.8 ns after its pin at the slow corner, and the enable flop and gate add
  their delay, against an allowance of 5 ns. The reset ports are bounded at
  11.111 ns by the constraints, so the allowance is now that bound and 1 ns
  (commit 529d7e9); the 32 runs then passed on r30's layout and the faulty
  netlist still failed in both controllers;
- the hand-off read-back, on one figure: hold from the inputs in shift at
  the slow corner reads 0.5152 ns through the timing view and 0.4861 ns
  flat, 29 ps apart against the views' tolerance of 10 ps. Not fixed; on
  the release layout (run r34) every view slack lay within it.

The mutant survivors got new tests and three bench failures that those
tests found were fixed in the RTL before the final run.
