.. ----------------------------------------------------------------
.. r51_release.rst : sign-off run of release 1.1
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.1
=====================================

Release 1.1 is release 1.0 with its register banks clock-gated
(specification, section 5.4; the power analysis, duty table and layout
trials are in ``r35_clock_gating.rst``). This record gives the three
sign-off runs ahead of the release and what each decided, the release run
r51 itself, and its figures against those of release 1.0 (run r34).

1 Runs ahead of the release
===========================

Each of these runs was ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of its commit, with the locked limits beside it.

=====  =======  ===============================================  ================================================
Run    Commit   Result                                           Decided
=====  =======  ===============================================  ================================================
r48    4ba3043  electrical failed on one inverter of drive 1     the ECO stage sizes up every driver over the
                on a 550 um net at 1.485 ns (limit 0.75 ns);     constraints' 0.75 ns at the slow corner, timed
                clocks failed on 131 register clock pins at up   on the routed layout alone (02611a5); gate
                to 170.8 ps at the typical corner (limit         copies are bounded by an estimated load of
                150 ps), all behind gate copies of 16            36 fF as well as by 16 registers (e07a878)
                registers within 70 um
r49    47d9e80  SIGNOFF FAIL: 28 passed, rtl ended in an         the FIFO storage and the stream's output rows
                error (the unpacked FIFO storage read as one     are declared as packed arrays (3be4260); the
                memory with a write port per entry, which the    routed netlist's equivalence with the RTL is
                reader left unmapped), mutants open; power       proved with the gate copies folded into their
                80.2 mW; the equivalence check of the routed     gates (47d9e80)
                netlist, with 2,318 gate copies folded into
                142 gates, passed
r50    3be4260  rtl passed; clocks failed on 130 register        the ECO stage splits each clock leaf net with a
                clock pins at up to 156.7 ps at the typical      register clock edge over 140 ps at the typical
                corner, on four leaf clkbuf_16 nets of 26 to     corner (3a7f5b1)
                38 registers over 146 to 282 um
=====  =======  ===============================================  ================================================

The build folder of r48 was lost in a restart of the machine before its
other checks were read, so only the two failures above are known of it.
In r49 the sign-off step was started again after the layout step, on the
same build, because a process of an aborted run had written into its
output folder; the layout was not built again. r50's global route ended
with 17 gcell edges over capacity, and so did r51's (section 4).

2 Run r51
=========

Run r51 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 3a7f5b1, with the locked limits beside it, on this machine. It
built the level from synthesis to GDS in 812 s at five threads, wrote the
feed points, ran ``signoff run signoff/txe.toml`` with every check in
4,165 s (with another run's checks on the same machine), and then the
project's own checks.

Sign-off's verdict:

::

   PASS  slack        66 of 66 items passed, 1024 s
   PASS  power        5 of 5 items passed, 1698 s
   PASS  rtl          7 of 7 items passed, 1792 s
   PASS  clocks       21 of 21 items passed, 2445 s
   OPEN  mutants      1 of 2 items passed, 3821 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  drc          3 of 3 items passed, 4143 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN txe (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The one open item is the mutant bar, listed in ``signoff/pending``: the
testbench is locked, so no run can be added for the survivors. The pending
text that the run printed was that of the release commit (24 of 30); the
row now gives this run's figures.

3 Before and after
==================

Release 1.0 is run r34 (commit 9f07068). The synthesized cell area of
release 1.0 is from a synthesis of 9f07068 rebuilt on this machine, which
gave the same 55,551 cells as r34.

===========================================  ================  ================
Figure                                       1.0, r34          1.1, r51
===========================================  ================  ================
Workload power (power_mw, typical corner)    116.505 mW        79.625 mW
Sequential                                   50.285 mW         15.082 mW
Clock                                        22.298 mW         20.164 mW
Combinational                                5.163 mW          5.624 mW
Macro (24 mW of it the allowance)            38.760 mW         38.755 mW
Leakage                                      0.109 mW          0.109 mW
Synthesized cells                            55,551            51,048
Synthesized cell area                        617,243 um2       585,107 um2
Utilization of the L core (floorplan)        48.16%            47.54%
Placed cells with taps, trees and repair     69,954            68,743
Final cell area (sign-off)                   792,645 um2       812,342 um2
Clock gate cells (bank gates and copies)     0                 2,396
Setup slack, worst (ss)                      +0.769 ns         +0.844 ns
Hold slack, worst (ff)                       +0.129 ns         +0.088 ns
Static drop per rail                         0.57% (10.2 mV)   0.45% (8.2 mV)
Global route overflow                        1 edge, 1 track   17 edges, 22 tracks
Coverage, lines and branches                 98.3%, 97.1%      98.6%, 97.5%
Mutants caught, all and control              29/30, 16/20      25/30, 14/20
===========================================  ================  ================

The table sums sign-off's power/instances.tsv by unit (``make
power_units``); a unit's figure includes its gates and their copies.

===========  =====  ========  ========
Unit         Flops  1.0 mW    1.1 mW
===========  =====  ========  ========
u_prefetch   2,703  10.379    4.807
u_gate       2,666  9.831     1.711
u_data_fifo  1,246  5.828     2.056
u_release    1,062  3.980     3.611
u_desc       1,005  3.720     1.346
u_heads      841    3.103     1.417
u_select     691    2.549     2.550
u_fetch      529    2.339     0.644
u_sts_fifo   564    2.176     0.873
u_req_fifo   540    2.089     0.864
u_stream     489    2.051     0.762
u_regs       346    1.270     0.201
u_status     204    0.789     0.136
Clock tree   0      22.302    14.087
===========  =====  ========  ========

Sign-off's sequential group fell by 35.2 mW, as the plan's 35.3 mW of
flop clock power expected. The 2,396 gate cells (bank gates and copies)
use 6.07 mW of their own (instances.tsv), the tree's own cells (the clock
tree row) fell from 22.30 to 14.09 mW, and sign-off's clock group fell by
2.1 mW only.

The table gives the worst slack of each mode and corner, on sign-off's own
extraction with the 5% derate and the setup uncertainties.

=======  ===============  =========  =========  =========
Mode     Check            ss         tt         ff
=======  ===============  =========  =========  =========
func     setup            +0.844 ns  +3.237 ns  +3.779 ns
func     hold             +0.419 ns  +0.218 ns  +0.134 ns
shift    setup            +4.661 ns  +7.545 ns  +8.746 ns
shift    hold             +0.500 ns  +0.209 ns  +0.088 ns
capture  setup            +0.844 ns  +3.237 ns  +3.779 ns
capture  hold             +0.579 ns  +0.271 ns  +0.138 ns
=======  ===============  =========  =========  =========

Sign-off's clock check passed with a worst register clock edge of
139.7 ps at the typical corner (limit 150 ps). The worst clk_tx setup
paths at the slow corner lie within the release unit (+0.844 ns), from the
gate unit to the heads (+0.908 ns) and within the prefetch unit
(+0.957 ns), by ``make triage``.

4 Layout
========

The gate stage placed 2,236 copies of the 160 bank gates, each at the
centre of at most 16 of its registers and 36 fF of estimated load. The ECO
stage split nine clock leaf nets of 24 to 38 registers, trimmed the scan
branch in two moves and found nothing to repair:

::

   [INFO FLW-0972] eco trim before: clk_tx 3.819 to 4.533 ns, clk_sys 3.558 to 4.147 ns, centres +0.323 ns apart, skew 0.975 ns
   [INFO FLW-0972] eco trim round 1: clk_tx 3.819 to 4.533 ns, clk_sys 3.802 to 4.417 ns, centres +0.066 ns apart, skew 0.731 ns
   [INFO FLW-0997] eco: 9 clock nets split
   [INFO FLW-0980] eco before   func     setup WNS +0.775 ns TNS 0.000 ns (0)  hold WNS +0.134 ns TNS 0.000 ns (0)
   [INFO FLW-0980] eco before   shift    setup WNS +4.667 ns TNS 0.000 ns (0)  hold WNS +0.085 ns TNS 0.000 ns (0)
   [INFO FLW-0982] eco: 11 cells new, resized or moved, 27 nets to route again

The final global route ended with 17 gcell edges over capacity by 22
tracks in all, in a band 14 um high just west of C (x 1,373 to 1,490 um,
y 1,180 to 1,194 um), where the ptp_time wires from the notch floor and the
nets of the port buffers cross the hub. The netlist of r47 and r49, whose
FIFO storage was still unpacked, ended its global route with none there;
the packed storage moved the congestion. Detailed routing left no
violation and sign-off's DRC and routing checks pass. The overflow is
listed in ``signoff/pending``.

5 Own checks
============

``make signoff`` ran 18 steps in 124 minutes; the sign-off step (OPEN) and
the clock tree script failed, and every other step passed.

=======================  ==============
Step                     Result
=======================  ==============
layout                   pass (812 s)
feed_points              pass (1 s)
signoff                  fail: OPEN (4165 s)
lockstep                 pass (45 s)
lockstep_bad             pass (26 s)
equivalence              pass (296 s)
scan_shift               pass (68 s)
clock_controllers        pass (261 s)
clock_controllers_timed  pass (379 s)
four_state               pass (53 s)
clock_trees              fail (469 s)
clock_trees_bad          pass (30 s)
timing_triage            pass (1 s)
timing_triage_bad        pass (2 s)
handoff                  pass (456 s)
handoff_bad              pass (179 s)
gate_checks              pass (105 s)
gate_checks_bad          pass (101 s)
=======================  ==============

The equivalence step folded the 2,236 gate copies into 143 gates (the
other 17 gates have no copy) and proved the routed netlist equal to the
RTL:

::

   merge_gate_copies: folded 2236 copies into 143 gates; 66515 instances remain
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The scan shift simulation flushed all 16 chains: 13 clk_tx chains of 848
or 849 flops and 3 clk_sys chains of 622 or 623, with no mismatch.

The clock tree script, on sign-off's extraction of each corner, read the
figures below. The slow corner's clk_tx rows in func and capture and the
shift row miss the limits of 4.0 ns and 0.6 ns; the gate stage and its
leaf add about 0.95 ns to every gated path (specification, section 9.4).

::

   Mode     Corner Clock      Sinks Macros Left out Insertion Insertion   Skew Spread  Result
   func     slow   clk_tx     11039      8       25     3.460     4.138  0.678  0.312  fail
   func     slow   clk_sys     1867      0       17     2.336     2.799  0.463  0.215  pass
   func     fast   clk_tx     11039      8       25     1.281     1.558  0.277  0.142  pass
   func     fast   clk_sys     1867      0       17     0.869     1.038  0.170  0.078  pass
   shift    slow   scan_clk   12906      8       26     3.793     4.532  0.739  0.338  fail
   shift    fast   scan_clk   12906      8       26     1.408     1.698  0.290  0.142  pass
   capture  slow   clk_tx     11039      8       25     3.460     4.138  0.678  0.312  fail
   capture  fast   clk_tx     11039      8       25     1.281     1.558  0.277  0.142  pass

(The capture rows of clk_sys equal those of func.) Release 1.0 read
3.618 ns and 0.490 ns for clk_tx in func and 3.861 ns and 0.513 ns in
shift (run r34).

The gate report (``make gate_checks``) timed the enables of all 2,396
bank gates and copies from the hand-off views. The run's own report counted
paths rather than pins (2,562 and 2,820 for setup); the counts below are
from the corrected report (commit 42bbfb2) on the same views, with the same
worst slacks.

=======  =====  ================  ================================================
Mode     Check  Worst, ss         Worst, ff
=======  =====  ================  ================================================
func     setup  +2.094 ns         +4.024 ns
func     hold   +1.095 ns         +0.314 ns
capture  setup  +2.094 ns         +4.024 ns
capture  hold   +1.095 ns         +0.314 ns
=======  =====  ================  ================================================

The worst setup ends at a copy of the descriptor unit's write gate, from
the data FIFO's read pointer; the worst hold at copies of the fetch unit's
beat gate, from the axi_rvalid port.

The hand-off read-back compared 72 slacks of 9 mode and corner cases with
sign-off's within 5 ps, and 36 port slacks through the timing views with
flat timing within 10 ps.

6 Trial after the release run
=============================

A global route trial of the release commit with a hard keep-out of
130 x 20 um west of C, at the level of the notch floor, moved the
overflow: 7 gcell edges by 7 tracks remained, with the tightest area at
(1,187, 580) um. It was stopped after global routing and is not part of
the release.

