.. ----------------------------------------------------------------
.. r16_second_signoff.rst : second whole sign-off, fill and slew fixed
.. ----------------------------------------------------------------

=====================================
Second whole sign-off
=====================================

1 Run
=====

Run r16 is the layout of commit f43076a: the repair in every mode of run
r15, the metal fill streamed to the kit's fill layers, and a local clock
buffer for each clock controller's scan-side registers. The RTL is that of
commit 3fc8831, whose clock controllers cut the functional clock on a
rising test_mode. The whole ``signoff run`` took 35 minutes on 6 jobs and
gave SIGNOFF FAIL with 27 checks passed, failed crossings and gatesim, and
the line rate goal open.

2 Report lines
==============

::

   FAIL  crossings    reset/rst_tx_n: rst_sys_n to u_occ_sys.func_enable: stage 1 of 2 (u_occ_sys.func_enable)
                      must feed one flip-flop of its own clock and nothing else (and 7 more registers)
   FAIL  gatesim      final/test=config: outputs changed away from the rising edge of scan_clk in shift mode
   PASS  slack        66 of 66 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        bench_line_rate_mbps: 2052 (at least 2500), listed

Setup slack was +1.019 ns and hold slack +0.100 ns over every mode and
corner. IR drop from the west and south feed points was 0.55% (power
106 mW on the workload). The router left no violation.

3 Diagnosis and fixes
=====================

Both failures are in the clock controllers. Their functional-side
registers (func_enable and the capture pulse count) took the raw reset
ports with no synchronizer, so a release near a clk_func edge could leave
the gate enable metastable. The release now passes a txe_reset_sync on the
ungated clk_func, and the first pulse after a reset comes on the fourth
clk_func edge.

A probe of the config run on the routed netlist showed one functional
edge with scan_en high after test_mode rose, 37.2 ns after it, where 3fc8831
had cut two of three. The cut reopened when the synchronized test_mode
rose, one edge before the registered gate enable fell. It now holds until a
second copy follows. Both changes are in commit c7fb92c, and run r17 shows
the two checks passing.

==============  ==========================  ==========================
Check           r14                         r16
==============  ==========================  ==========================
slack           4 of 66 items failed        66 of 66 passed
clocks          5 of 21 items failed        21 of 21 passed
electrical      port buffers on clk pins    28 of 28 passed
drc, lvs        fill missing from the GDS   both passed
crossings       controllers' reset          controllers' reset
gatesim         config run at gate level    config run at gate level
==============  ==========================  ==========================
