.. ----------------------------------------------------------------
.. r105_walk_repairs.rst : layouts of the gate walk repairs
.. ----------------------------------------------------------------

=====================================
Layouts of the gate walk repairs
=====================================

Release 1.5 repairs the gate walk, the window values that the release
compare takes, the fetch unit's error state over a reset of clk_tx alone
and the clock controllers' test_mode cut. Runs r105 to r110 took the
repaired RTL through the flow as it changed. Run r108's layout is the one
that the timed simulations were first run on, run r110's has far clk_tx
registers pulled further in, and run r113's has buffers ahead of two SRAM
pins whose nets broke an antenna ratio. Run r113's layout is the one of the
release run r114 (``r114_release.rst``).

1 Runs
======

The table gives the runs, each with ``make final`` at NUM_CORES 5 on this
machine.

=====  =======  ========  ==========================================================  =========
Run    Netlist  Commit    Result                                                      Minutes
=====  =======  ========  ==========================================================  =========
r105   T        a97f894   GDS; not examined further, the RTL changed                   7.8
r106   U        039b2e0   stopped at the ECO stage on an open gate copy (below)        6.8
r107   V        8812bc4   GDS; sign-off's slack, clocks, power and IR checks pass      6.5
r108   W        08105d5   GDS; parasitics, both timed simulations, capture states      not timed
r109   W        9bc71ad   release run from a clean checkout, stopped (below)           8.3
r110   W        b68f7a2   GDS; floorplan check passes, capture states                  6.9
r111   W        d41964a   release run from a clean checkout, stopped (below)           8.1
r112   W        d41964a+  ECO stage again with antenna diodes (below)                  4.5
r113   W        1473184   ECO stage again with antenna buffers (below)                 3.4
=====  =======  ========  ==========================================================  =========

Netlist T has the first gate walk repairs: a walk again waits for the
front, opens windows only past a queue's last close, a change is taken in
its own step, windows are hidden while a change time is computed, and a
tree winner needs a window that did not move. Netlist U adds the walk
again at one entry a cycle, netlist V the last gate walk change (the start
of a walk again moves no window), and netlist W the fetch unit's and the
clock controllers' repairs, which is the RTL of release 1.5.

Run r106 stopped in the ECO stage. Its clock leaf list named an open gate
copy of the last stage, whose leaf net gave a register clock edge just
over the 140 ps that the stage allows at the typical corner, and the
stage split only buffers and inverters:

::

   [INFO FLW-0992] eco leaves: clk_tx_open_gate624 drives a register clock edge of 0.1432 ns
   [ERROR FLW-0994] eco: 'clk_tx_open_gate624' is not a buffer or inverter with one input and one output

The ECO stage now splits an open gate copy like a buffer, with its tied
enables shared, and names the copy as the next open gate copy
(``flow/eco.tcl``). Runs r107 and r108 found no clock leaf over 140 ps,
so that split has not run on a layout yet.

2 Run r107
==========

Sign-off's checks of timing, clocks, power and IR drop ran on run r107's
layout with ``signoff run --only``:

::

   PASS  slack        84 of 84 items passed, 338 s
   PASS  clocks       21 of 21 items passed, 796 s
   figures: period_ns=12.8 setup_slack_ns=0 hold_slack_ns=0.13
   PASS  power        5 of 5 items passed, 336 s
   PASS  ir           2 of 2 items passed, 420 s
   figures: power_mw=84.037

The final global route had 2 tracks over capacity on 2 gcell edges.

3 Run r108
==========

Run r108 laid out the RTL of release 1.5. Sign-off's parasitics check
wrote the extracted parasitics, from which the delay files of the timed
simulations were written. With the testbench changing resets in shift only
while scan_clk is stopped (``runs/occ_gate_misses.rst``), the timed clock
controller simulation passed:

::

   32 runs with delays passed
   timing checks missed on the controllers' latches and NAND cells:
   none
       239 bank clk_sys asynchronous
      3246 bank clk_tx asynchronous
   2505 misses unexplained with the domains swapped, after one domain's reset alone
   clock controller simulation with delays passed, and failed on the faulty netlist and without the FIFO loads, and the rule failed with no reaction time and with the domains swapped

Its run without the FIFO loads, seed 14 at the slow corner, failed the
check of the loaded values as it must, but missed no gate check, and
neither did seeds 1 to 16 run the same way. That bad case now requires the
failed check of the loaded values alone, and the rule's bad inputs are the
runs with no reaction time and with the domains swapped
(``tools/sim.mk``). The controller simulation without delays, on the
synthesized netlist, passed 68 runs and failed on its five bad cases.

The capture states of the gated bank simulation were generated from run
r108's routed netlist (21 states open all 166 banks), and the gated bank
simulation then passed in both seeds at both corners and failed on its bad
case, in 12.1 minutes.

4 Runs r109 and r110
====================

Run r109 was the release run of commit 9bc71ad, a fresh clone with the
locked limits beside it. Its layout was byte for byte run r108's DEF. It
was stopped during sign-off once the floorplan check of CI, run on run
r108's placement, failed the clock reach item:

::

   FAIL  clock reach      11394 clk_tx sinks, farthest u_sts_fifo.storage[169]$_DFFE_PP_/CLK at 2000.2 um from C (limit 2000)

The placement stage had pulled 447 clk_tx registers that global placement
left beyond 1.95 mm in to that line, and legalization then moved one of
them 50.2 um back out. The pull now goes to 1.90 mm (``flow/clock_reach.tcl``).
Run r110 (netlist W with that change) pulled 695 registers, the farthest
from 2,159 um, and its floorplan check passes the item:

::

   PASS  clock reach      11394 clk_tx sinks, farthest u_desc_ram0.u_macro/clk0 at 1955.3 um from C (limit 2000)
   OPEN  utilization      48.29% of the L at the floorplan (56485 cells and macros, target 46 +/- 1), 51.64% as placed without taps

The capture states of the gated bank simulation were generated again from
run r110's routed netlist (21 states open all 166 banks).

5 Runs r111 to r113
===================

Run r111 was the release run of commit d41964a. Its layout was byte for
byte run r110's DEF, and sign-off's antenna check failed on it:

::

   FAIL  antenna      0 of 1 items passed, 141 s
         fail nets: 2 nets break an antenna rule: net8339 on met4 at u_fb_ram2.u_macro/din0[12] (ratio 1134.00, at most 400.00), net8408 on met4 at u_fb_ram3.u_macro/din0[2] (ratio 1087.33, at most 400.00)

The router's own check had passed both nets. It credits their met4 with a
diffusion area that raises the side area limit to 2,956 and 3,669, where
OpenROAD's check, which sign-off runs, holds it at 400. The run was
stopped. A new step of the ECO stage (``flow/eco_antennas.tcl``) runs
OpenROAD's check on the routed DEF and lists each net over a ratio with
its pin, and it listed these two. Run r112 put a diode beside each pin; the
nets were routed again, and OpenROAD still found net8339 at 554 against
400, since it gives met4's side area no credit for the diode here. Run
r113 puts a buf_4 beside each pin instead, so the long net ends at the
buffer's input and a short net reaches the pin, and OpenROAD's check then
found no net over a ratio:

::

   [INFO FLW-0968] eco: 2 antenna buffers placed
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The capture states of run r110 were kept. Generated again from run r113's
netlist, they differ in the flops that each state sets, and so do two
generations from the same netlist, because the solver's answers vary;
every generation opens all 166 banks.

6 Not checked
=============

Runs r105 and r106 were not taken through sign-off. The open gate split of
the ECO stage has run on no layout. The timed simulations of section 3 ran
on run r108's layout; the release run r114 runs them again on run r113's.
Runs r112 and r113 were not timed before the release run.
