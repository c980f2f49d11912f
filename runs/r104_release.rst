.. ----------------------------------------------------------------
.. r104_release.rst : sign-off run of release 1.4
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.4
=====================================

Release 1.4 repairs faults of release 1.3 in the head dispatcher, the
release compare, the descriptor fetch's fault index, the ring positions over
resets of one domain alone, the clk_sys reset into clk_tx, the gate walk and
the clock controllers' enable, and restores two checks: the starting
utilization and the timed controller rule. Its layouts are in
``r100_repairs.rst``. This record gives the release run r104 against
release 1.3 (run r99).

1 Run r104
==========

Run r104 is ``make final`` and then ``make signoff SIGNOFF_ARGS=--record``
on a fresh clone of commit 34ca9d9, with the locked limits beside it, on this
machine. The layout took 7.6 minutes and is byte for byte the DEF and
netlist of the trial run r103. The second call ran ``signoff run
signoff/txe.toml`` with every check in 2,370 s and then the project's own
checks, in 65.4 minutes. The trial run r103's sign-off shared the machine
for the first 15 minutes.

Sign-off's verdict:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 877 s
   PASS  rtl          7 of 7 items passed, 1065 s
   PASS  clocks       21 of 21 items passed, 1469 s
   PASS  gatesim      24 of 24 items passed, 2108 s
   PASS  drc          3 of 3 items passed, 2113 s
   PASS  mutants      2 of 2 items passed, 2349 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 28 of 30 in the draw over all modules and 15 of 20
in control logic. The survivors are 7 (``u_gate.front_pos`` after a seek
wrap) and 23 (``u_prefetch.take_early``) and, in control, 92, 93, 96, 97
and 106; mutants 5 and 18 were set aside by rule. The RTL check rests 175
of 40,512 compare points on 20,000 random cycles.

The own checks:

::

   ==== bench_extra: pass (70 s)
   ==== clock_controllers: FAIL (25 s)
   ==== clock_controllers_timed: FAIL (68 s)
   ==== gate_banks_timed: FAIL (557 s)
   ==== clock_trees: pass (210 s)
   ==== timing_triage: FAIL (1 s)
   ==== handoff: pass
   ==== gate_checks: pass (50 s)
   signoff: 18 passed, 4 failed

2 Before and after
==================

The table gives the figures of the two releases.

===========================================  ================  ================
Figure                                       1.3, r99          1.4, r104
===========================================  ================  ================
Cells of synthesis                           51,190            55,072
Placed cells                                 68,532            73,601
Starting utilization of the L                47.55%            48.07%
Workload power (power_mw, typical corner)    81.886 mW         84.360 mW
Sequential                                   15.081 mW         15.839 mW
Clock                                        22.812 mW         24.323 mW
Combinational                                5.233 mW          5.433 mW
Macro                                        38.760 mW         38.765 mW
Setup, func register paths (ss)              +1.102 ns         +0.768 ns
Hold, every mode (ff)                        +0.136 ns         +0.128 ns
Clock slew at registers (tt)                 122.8 ps          118.0 ps
Insertion and skew, clk_tx func (ss)         3.066, 0.482 ns   3.615, 0.562 ns
Insertion and skew, shift (ss)               3.559, 0.526 ns   3.967, 0.594 ns
Static IR drop                               0.47%             0.48%
Global route over capacity                   2 edges           6 gcells
Coverage, lines and branches                 98.6%, 97.5%      97.7%, 96.6%
Mutants, all and control                     29/30, 16/20      28/30, 15/20
===========================================  ================  ================

Sign-off's setup slack is 0 ns in every mode and corner: the paths into
the controllers' latches borrow time, now also from the functional
enable's falling-edge flop in func and capture. Clock insertion grew by the
repeater on the clk_tx root wire and the second scan_clk trunk buffer, and
shift stays 33 ps under its 4.0 ns and 6 ps under its 0.6 ns.

3 Failed own checks
===================

The clock controller simulation without delays failed seed 8 of the
netlist at unit delay: a swept rst_tx_n asserted exactly 2,000 ps before a
falling clk_tx edge, where the monitor took that edge as the stop while the
enable flop's clear arrived in the same instant. The monitor now counts
from the first falling edge strictly after that time (commit 2effdc7), and
the simulation then passes 68 of 68 runs on r104's netlist and fails on its
bad cases. The timing triage stopped on the line ``open edge CRPR`` of a
latch path in the fast corner's setup report; with that line read (commit
583d98d) it passes on r104's sign-off folder.

The timed controller simulation stopped at slow corner seed 7 on a 439 ps
pulse on clk_tx's output 2.2 ns after test_mode rose. Run by hand for all
16 seeds at both corners on the same files, 28 of 32 runs pass, and the 4
that fail each have one such pulse after test_mode rises (439 and 209 ps
at the slow corner, 129 and 134 ps at the fast one). The swept resets of
each domain alone, 64 a run, cut no pulse. With the restored rule, 3,918
missed setup checks on bank gates follow a reset or test pin change of
their own domain within 11.111 ns, and 10 (3 to 51 ps, seed 14) follow
rst_sys_n's release at the end of a full reset by 4.7 ns, with rst_tx_n
still low, at clk_tx gates; they stay unexplained.

The gated bank simulation failed in both seeds at both corners, with the
same twelve bank gates and about the same counts (9,009 to 9,837 errors).
The table script took the cells sky130_fd_sc_hd__bufinv_8 and _16 for
buffers, so it read the enable of each bank with one such cell ahead of its
GATE pins inverted (for example ``net20264``, then a buf_1 and a bufinv_16,
at u_gate.g_window[1].u_first_gate), and the testbench then counted every
pulse with the enable false as a lost edge. The capture states, generated
with the same table, asked for the inverted enables too. Release 1.3's
failure at u_heads.u_time_gate has the same signature; its netlist was not
read again. With the table fixed (commit 673fe04), the states generated
again, the functional clocks of the testbench started one period late,
after the netlist has settled from its unknown start (64 setup misses at
the first edges at the slow corner), synchronizer first stages behind open
copies left out of the missed checks, and the always-enabled case put
beside an open copy (commit d2c128a), the simulation passes on r104's
files:

::

   ss_100C_1v60: 2 runs, states 22 of 22: 166 of 166 banks seen open, 166 seen closed, 693 always-enabled gates
   ff_n40C_1v95: 2 runs, states 22 of 22: 166 of 166 banks seen open, 166 seen closed, 693 always-enabled gates
   4 runs passed
   gated bank simulation with delays passed, and failed on the faulty netlist

4 Not run
=========

The CI of the release commit was not run on its own. ``.ci/run`` on a
fresh clone of commit 61c5dd4, with HOME unset, passed 15 of 15 steps in
13.6 minutes. The hand-off views and every other own check ran only in the
release run, on the layout of the release commit.
