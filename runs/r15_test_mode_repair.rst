.. ----------------------------------------------------------------
.. r15_test_mode_repair.rst : repair in every mode, branch on routes
.. ----------------------------------------------------------------

=====================================
Repair in every mode
=====================================

1 Run
=====

Run r15 is the layout of commit 954ed5c, with the fixes that record r14
called for: shift and capture scenes beside the functional ones in the
repair after the tree and at global route, a buffer at each functional
clock pin, the scan_clk branch matched on global routes, and one clkbuf_16
at the scan_clk pin driving the whole 1.2 mm trunk. Sign-off ran the
slack, clocks and electrical checks on it (``--only``, 12 minutes).

2 Report lines
==============

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   FAIL  clocks       19 of 21 items passed
           fail slew/shift/tt_025C_1v80: 210.88 ps (at most 150), u_occ_tx.trigger_toggle/CLK; 9 of 10720 pins over
           fail slew/capture/tt_025C_1v80: 210.88 ps (at most 150), u_occ_tx.trigger_toggle/CLK; 9 of 10720 pins over
           note: 12 listed registers are not held to the mean arrival

The worst setup slack was +1.000 ns and the worst hold slack +0.148 ns over
the three modes and three corners, against -0.020 ns and -0.063 ns in r14.

3 Diagnosis and fix
===================

The single trunk buffer drove 1.2 mm of wire and the ten scan-side sinks of
the clk_tx controller, whose registers then saw 210 ps of slew at the
typical corner. A second trunk buffer half way cost 0.45 ns of insertion
(run not recorded apart), so instead only the controller's scan clock gate
stays on the long wire, and its nine registers get a local clkbuf_4. The
same is done at the end of the clk_sys branch. The fix went into run r16.

4 Clock trees
=============

Measured by the clock tree script on the flow's own extraction, read for
both corners:

=======  ======  ==========  =========  ======
Mode     Corner  Clock       Insertion  Skew
=======  ======  ==========  =========  ======
func     slow    clk_tx      3.400 ns   0.474
func     slow    clk_sys     2.535 ns   0.276
shift    slow    scan_clk    3.703 ns   0.504
shift    fast    scan_clk    1.483 ns   0.216
=======  ======  ==========  =========  ======
