.. ----------------------------------------------------------------
.. r115_walk_share.rst : layouts of the walk share and undo repairs
.. ----------------------------------------------------------------

=====================================
Layouts of the walk share and undo
=====================================

Release 1.6 repairs three faults of the gate walk: a queue lost at a change
was walked again too late with entries of 80 ns, a forward step of W that
needed no resync left a flag that made the next walk again resync, and a
PTP step back to before a change that the walk had taken let the new list
act at once. Runs r115 to r118 took the repaired RTL (netlist X) through
the flow. None of them became a release: after r118, simulation found that
the walk share slowed the walk's follow of W after a PTP step, and release
1.6 takes the RTL with that mended as well (netlist Y, ``r119_release.rst``).
The build folders of r115 to r118 did not outlast the machine they ran on,
so this record keeps the figures and excerpts taken while they ran.

1 Runs
======

The table gives the runs, each with ``make final`` at NUM_CORES 5 on this
machine.

=====  =======  ========  ==============================================================  =========
Run    Netlist  Commit    Result                                                          Minutes
=====  =======  ========  ==============================================================  =========
r115   X        a28a183   stopped in the ECO stage on a held port buffer (below)          about 8
r116   X        9248a6d   GDS; sign-off's clock check failed on one slew (below)          about 11
r117   X        fbf149d   release run from a clean checkout, stopped in sign-off (below)  about 12
r118   X        2417e25   release run from a clean checkout: SIGNOFF PASS, 21 of 22 own   about 12
                          steps (below)
=====  =======  ========  ==============================================================  =========

The minutes are those of ``make final``. The sign-off call of r118 took 79
minutes more.

Synthesis gives 56,885 cells for netlist X against 56,477 for release 1.5.
The undo of a taken change adds 108 registers of the old list's values, and
the walk share a 5-bit count.

Run r115 stopped in the ECO stage. Its slew list named the port buffer of
scan_in_9, which the flow holds against the repairs:

::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance scan_in_9_port_buf

The ECO stage now lifts the hold for the swap alone (``flow/eco.tcl``).

2 Run r116
==========

The floorplan check of CI passed with utilization open and listed, and
``make early`` passed. Sign-off's checks were run on the layout with
``signoff run --only placement,routing,antenna,slack,clocks,electrical``:

::

   PASS  placement    4 of 4 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  electrical   28 of 28 items passed, 397 s
   PASS  slack        84 of 84 items passed, 398 s
   PASS  routing      6 of 6 items passed, 635 s
   FAIL  clocks       19 of 21 items passed, 951 s
           fail slew/shift/tt_025C_1v80: 166.2 ps (at most 150), u_occ_sys.u_scan_latch.u_cell/GATE_N; 1 of 13428 pins over
           fail slew/capture/tt_025C_1v80: 166.2 ps (at most 150), u_occ_sys.u_scan_latch.u_cell/GATE_N; 1 of 13428 pins over
   figures: period_ns=12.8 setup_slack_ns=0 hold_slack_ns=0.11375

The ECO stage's trim of the scan_clk branch had swapped the delay cell in
front of the clk_sys controller to a clkbuf_1, which drives the controller's
scan latch and its nand2_4 scan gate (``FLW-0973 eco trim: swap
scan_clk_match_sys_0_buf clkbuf_1``). OpenSTA on the layout with sign-off's
typical parasitics and the shift constraints read a rising edge of 37 ps at
the cell's input and 166 ps at its output. The clock leaf step of the ECO
stage times the func constraints, in which scan_clk does not reach that
latch, so it did not list the net. The cell that drives a controller is now
never a clkbuf_1, in the trim of the clock match and in the ECO trim
(``flow/clock_match.tcl``, ``flow/eco_trim.tcl``).

The final global route had 9 gcell edges over capacity by one track each,
against 87 edges in run r114, and detailed routing left no violation. The
gated bank simulation with delays passed on the layout with the capture
states of run r110 and failed on its bad case.

3 Run r117
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of fbf149d, with
the locked limits beside it. It was stopped once 18 of sign-off's checks had
passed, because CI of the same commit failed its clk_sys reset check: the
elaboration of the RTL by Yosys with read_slang stopped on take_change and
copy_start, used in txe_gate.sv ahead of their declarations. Commit 2417e25
declares them first and changes nothing else; its layout r118 gave a DEF
and netlist byte for byte equal to r117's.

4 Run r118
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 2417e25, with
the locked limits beside it, from 00:32 to 01:51 (sign-off itself 2,617 s).

- Verdict: SIGNOFF PASS, 30 checks pass (frozen, levels, faults; the record
  check not applicable).
- Power 83.33 mW. Setup 0 ns at the controllers' latches, which borrow
  time. Hold +0.121 ns in func and capture and +0.113 ns in shift. Clock
  slew 117.5 ps, at u_select.winner_latest[29] in every mode.
- Clock trees, func at ss: clk_tx 3.047 to 3.584 ns (skew 0.537), clk_sys
  1.864 to 2.190 ns (0.326); at ff: clk_tx 1.122 to 1.331 ns (0.209),
  clk_sys 0.700 to 0.829 ns (0.129). Shift at ss 3.179 to 3.754 ns (0.575),
  at ff 1.188 to 1.406 ns (0.219). Port skew 0.117 ns.
- IR drop 0.46% (8.29 mV on VPWR, 0.427% on VGND). 56,877 synthesized cells;
  utilization 48.39% at the floorplan check (56,885 cells and macros). The
  final global route had 9 gcell edges over capacity by one track each.
- Coverage 98.0% of lines and 97.1% of branches. Mutants 28 of 30 (93.3%)
  and 16 of 20 in control (80%), ``mutants_16.rst``.
- ECO stage: the trim swapped scan_clk_match_sys_0_buf to a clkbuf_4, two
  slew drivers were sized, one antenna buffer was placed, and no clock net
  was split.

Own steps: 21 of 22 passed. The hand-off read-back passed (72 slacks within
5 ps, 36 view slacks within 10 ps; at most 5.2 ps optimistic and 4.0 ps
pessimistic at ss, 3.5 and 1.3 ps at tt, 3.0 and 1.3 ps at ff). The RTL
check left 175 of 40,905 compare points to 20,000 random cycles. Scan
chains: 13 of 884 or 885 flops on clk_tx and 3 of 623 on clk_sys, all
flushed. The gated bank simulation with delays passed with run r110's
capture states. The lockstep ran 5 runs with no mismatch.

The failing step was the timed clock controller simulation
(``make occ_timed_sim``). Its 32 runs passed, with no miss on the
controllers' latches or NAND cells. Of the misses on clock gates, 296 on
clk_sys and 2,922 on clk_tx fell within 11.111 ns of a change of their
domain's reset port or a test pin, and 75 on clk_tx fell 11.30 to 12.03 ns
after rst_tx_n fell, in the ss runs of seeds 1, 2, 3, 9, 10 and 11, all on
copies of u_gate.g_window[0], [2] and [3].u_first_gate and of u_snap_gate.
OpenSTA at ss on that layout, with the preset and clear arcs enabled,
traced rst_tx_n through u_rst_tx.release_stages[1]'s clear, the reset
bypass and the reset tree to u_gate.walk_state[3]'s clear, its
clear-to-output arc and the enable logic to
g_window[2].u_first_gate.u_cell_copy34/GATE, arriving at 12.98 ns. The
11.111 ns bound of the reset ports covers the way to the synchronizers'
clear pins only, so the step's rule cannot excuse these misses. They follow
the reset's assertion, where the windows that those gates clock are
emptied anyway (``signoff/pending``, occ_timed_sim).

CI of 2417e25 (``.ci/run`` on a clean clone, HOME unset) passed 15 of 15
steps in about 14.8 minutes.
