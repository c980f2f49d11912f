.. ----------------------------------------------------------------
.. r99_release.rst : sign-off run of release 1.3
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.3
=====================================

Release 1.3 brings the gated block's clock trees within the
specification: the clock controllers gate each branch with a latch and a
NAND2 (``occ_path.rst``), every register and SRAM clock pin sits behind
one kind of last-stage cell, and the west arm's macro columns stand
160 um apart (``r80_clock_structure.rst``, ``route_overflow.rst``). This
record gives the release run r99 against release 1.2 (run r67) and release
1.0 (run r34).

1 Run r99
=========

Run r99 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 1cdf9d1, with the locked limits beside it, on this machine. The
first call built the layout in 628 s and then stopped at the sign-off step
on two files in its output folder that an earlier call, stopped by hand a
minute before, had written there while it ended. The second call, in the
same clone with that folder emptied, found the layout up to date, ran
``signoff run signoff/txe.toml`` with every check in 2,974 s and then the
project's own checks, in 68.7 minutes in all. A CI run shared the machine
for its first 17 minutes.

Sign-off's verdict:

::

   PASS  slack        84 of 84 items passed, 761 s
   PASS  power        5 of 5 items passed, 1161 s
   PASS  rtl          7 of 7 items passed, 1440 s
   PASS  clocks       21 of 21 items passed, 1472 s
   PASS  gatesim      24 of 24 items passed, 2481 s
   PASS  mutants      2 of 2 items passed, 2916 s
   PASS  drc          3 of 3 items passed, 2961 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 29 of 30 in the draw over all modules and 16 of 20
in control logic. The survivors are 23 (``u_prefetch.take_early``) and, in
control, 91, 92, 94 and 103; mutants 5 and 17 were set aside by rule. The
RTL check rests 150 of 39,483 compare points on 20,000 random cycles.

2 Before and after
==================

The table gives the figures of the three releases.

===========================================  ================  ================  ================
Figure                                       1.0, r34          1.2, r67          1.3, r99
===========================================  ================  ================  ================
Workload power (power_mw, typical corner)    116.505 mW        79.857 mW         81.886 mW
Sequential                                   50.285 mW         15.094 mW         15.081 mW
Clock                                        22.298 mW         20.339 mW         22.812 mW
Combinational                                5.163 mW          5.668 mW          5.233 mW
Macro (24 mW of it the allowance)            38.760 mW         38.756 mW         38.760 mW
Synthesized cells                            55,551            51,048            51,190
Placed cells with taps, trees and repair     69,954            68,592            68,532
Final cell area (sign-off)                   792,645 um2       826,195 um2       824,120 um2
Last-stage gate cells                        none              2,432             3,097 (of them
                                                                                 673 open copies)
Setup slack, worst (ss), func and capture    +0.769 ns         +1.033 ns         +1.102 ns
Hold slack, worst (ff)                       +0.129 ns         +0.123 ns         +0.136 ns
Clock slew at registers (tt)                 met               139.9 ps          122.8 ps
Static drop per rail                         0.57% (10.2 mV)   0.45% (8.1 mV)    0.47% (8.5 mV)
Global route overflow, final report          1 edge, 1 track   3 edges,          2 edges,
                                                               3 tracks          1 track
Coverage, lines and branches                 98.3%, 97.1%      98.6%, 97.5%      98.6%, 97.5%
Mutants caught, all and control              29/30, 16/20      28/30, 15/20      29/30, 16/20
===========================================  ================  ================  ================

In shift the worst setup slack reads 0 ns at every corner, at the clock
controllers' scan latches: a path from scan_en into a latch borrows the
time it needs, and the gating check behind the latch has +8.978 ns at the
slow corner. Hold in shift is +0.136 ns at the fast corner, where the two
trees cross. The gating checks at the controllers' NAND gates have
+4.154 ns of setup (ss) and +0.181 ns of hold (ff).

3 Clock trees
=============

The clock tree script read the figures below on sign-off's extraction of
each corner (step clock_trees of the run). Every domain meets 4.0 ns and
0.6 ns in every mode at both corners; four pins behind the controllers'
enable latches were cut as data.

::

   Mode     Corner Clock      Sinks Macros Left out Insertion Insertion   Skew Spread  Result
   func     slow   clk_tx     11039      8       26     2.584     3.066  0.482  0.198  pass
   func     slow   clk_sys     1867      0       18     1.891     2.204  0.313  0.105  pass
   func     fast   clk_tx     11039      8       26     0.980     1.167  0.188  0.077  pass
   func     fast   clk_sys     1867      0       18     0.701     0.830  0.129  0.050  pass
   shift    slow   scan_clk   12906      8       28     3.034     3.559  0.526  0.198  pass
   shift    fast   scan_clk   12906      8       28     1.149     1.351  0.202  0.077  pass
   capture  slow   clk_tx     11039      8       26     2.584     3.066  0.482  0.198  pass

The table gives both ends of the slow corner in each release, nominal and
derated, and the spread.

=========================  ===================  ===================  ===================
clk_tx func / shift (ns)   1.0, r34             1.2, r67             1.3, r99
=========================  ===================  ===================  ===================
Latest, derated            3.618 / 3.861        4.020 / 4.127        3.066 / 3.559
Latest, nominal            3.446 / 3.677        3.829 / 3.930        2.920 / 3.390
Earliest, derated                               3.336 / 3.433        2.584 / 3.034
Earliest, nominal                               3.512 / 3.614        2.720 / 3.194
Skew                       0.490 / 0.513        0.684 / 0.694        0.482 / 0.526
Spread (late to late)                           0.330 / 0.330        0.198 / 0.198
=========================  ===================  ===================  ===================

The table splits the latest sink of r99 (``u_heads.launch_time[0]``,
behind a gate copy of four registers) against the budget of the
specification, section 9.4, nominal at the slow corner.

===============================  ========  ========  ========  ========
Segment (ns)                     Budget,   r99,      Budget,   r99,
                                 func      func      shift     shift
===============================  ========  ========  ========  ========
Port and pin buffer or trunk     0.55      0.529     0.80      1.011
Controller (NAND and merge)      0.35      0.295     0.40      0.283
Tree, six inverter levels        1.95      1.587     1.95      1.586
Last stage                       0.47      0.506     0.47      0.507
Sum                              3.32      2.920     3.62      3.390
===============================  ========  ========  ========  ========

In shift the trunk row holds the branch match's delay cell (0.418 ns) on
the clk_tx side, which the budget allows for. The tree took 0.45 ns less
than in r67 with the same six levels, since its sinks are the gate cells
alone; the last stage takes what r67's did, but its cells lie within
0.12 ns of one another.

4 Layout
========

The global route's final congestion report gives 2 gcell edges over
capacity by one track, on met1, with the tightest area at (455, 235) um in
the south arm; the last incremental route leaves one edge at capacity near
(773, 876) um. Release 1.2 had 3 edges at the gate-list channel mouth,
which the wider channel cleared. Detailed routing left no violation, and
sign-off's DRC, routing and LVS checks pass.

5 Own checks
============

``make signoff`` ran 21 steps; 17 passed and 4 failed.

=======================  ==========================================================
Step                     Result
=======================  ==========================================================
layout                   pass (628 s in the first call, 58 s in the second)
feed_points              pass
signoff                  pass: PASS (2,974 s)
status_proof, _bad       pass
lockstep, lockstep_bad   pass: 12 runs, no mismatch; the bad case fails
equivalence              pass (96 s), open copies removed and copies folded
scan_shift               pass (42 s)
clock_controllers        pass (133 s): 68 runs, both bad cases fail
clock_controllers_timed  fail (74 s): seed 8 at the slow corner, a 277 ps pulse
gate_banks_timed         fail (3 s): the table stopped on seven open copies at SRAMs
four_state               pass (32 s)
clock_trees, _bad        pass
timing_triage            fail (1 s): a latch's time borrowing line was not parsed
timing_triage_bad        pass
handoff                  fail (57 s): 3 view faults, shift setup from the inputs
handoff_bad              pass
gate_checks, _bad        pass
=======================  ==========================================================

Three of the failures are the project's scripts meeting the latches for
the first time, and commits after the release fix them (section 6). The
fourth is the design's. In the timed controller simulation a full reset,
asserted at any phase of clk_tx, cleared the functional enable 0.22 ns
before the latch closed; the enable then reached the NAND 0.23 ns after
the clock had risen there, through the latch (0.46 ns) and a hold buffer
that repair put between the latch and the NAND (0.21 ns), and the
controller's output carried a 277 ps pulse into the tree, where it died
after one level. Release 1.2's integrated gate had the same kind of window
at a reset (integration notes, section 7.2) but a narrower one (0.35 to
0.39 ns of setup), and its model showed only whole pulses. The window is
about 0.69 ns here. It stays open, in ``signoff/pending`` and the
README.

6 Fixes after the release commit
================================

The project's scripts were fixed in commits after 1cdf9d1 and run again
on r99's build, with no layout stage redone.

=======================  ===========  ===============================================================
Step                     Commit       Result on r99's build
=======================  ===========  ===============================================================
timing_triage            3ad217d      pass: the time borrowing summary is read (``make triage``)
handoff, handoff_bad     781ec01      pass: 72 slacks within 5 ps of sign-off, 36 view slacks within
                                      10 ps of flat timing; every bad case fails
gate_banks_timed         0973047      fail: 159 of 160 bank gates and all 673 open copies pass at
                                      both corners; u_heads.u_time_gate fails in every seed
=======================  ===========  ===============================================================

The hand-off read-back's largest view errors on r99 are 5.3 ps optimistic
and 4.3 ps pessimistic at the slow corner, 5.0 and 1.5 ps at the typical
one and 3.3 and 1.1 ps at the fast one. Paths from the inputs into the
controllers' latches are left out of flat timing, since they borrow time
and read 0 ns of slack, which no view can hold.

The gated bank simulation ran four runs in 14.7 minutes, with the table
now taking the open copies at the SRAM clock pins. At the watched copy of
``u_heads.u_time_gate`` (eight registers) the enable read at the design's
own net was true at both capture pulses while the copy passed no edge,
843 and 930 errors in seeds 1 and 2 at both corners. The cause was not
traced. The committed capture states were generated from release 1.2's
netlist, and synthesis of netlist P maps the logic anew, so the enable's
cone may hold registers that the states leave unknown; the gate-level
bench and sign-off's gate simulation of the same netlist pass. The failure
stays open, in ``signoff/pending``.
