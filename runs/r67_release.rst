.. ----------------------------------------------------------------
.. r67_release.rst : sign-off run of release 1.2
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.2
=====================================

Release 1.2 is release 1.1's gated RTL with a testbench that catches more
mutants, a simulation of the gated banks with the layout's delays, and the
clk_tx clock controller held toward the centre of the rows (attempts in
``r56_clock_roots.rst``). This record gives the release run r67 and its
figures against those of release 1.1 (run r51) and release 1.0 (run r34).

1 Run r67
=========

Run r67 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 450db0d, with the locked limits beside it, on this machine. It
built the level from synthesis to GDS in 777 s at five threads, wrote the
feed points, ran ``signoff run signoff/txe.toml`` with every check in
3,997 s (a CI run shared the machine during the layout and the first
11 minutes of sign-off), and then the project's own checks.

Sign-off's verdict:

::

   PASS  slack        66 of 66 items passed, 1354 s
   PASS  power        5 of 5 items passed, 1462 s
   PASS  rtl          7 of 7 items passed, 1568 s
   PASS  clocks       21 of 21 items passed, 2122 s
   PASS  gatesim      24 of 24 items passed, 2658 s
   PASS  mutants      2 of 2 items passed, 3204 s
   PASS  drc          3 of 3 items passed, 3980 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 28 of 30 in the draw over all modules and 15 of 20
in control logic. The survivors are 21 and 24 (frame entries 12 and 15)
and, in control, 91, 92, 97, 99 and 103. The RTL check rests 141 of 39,475
compare points on 20,000 random cycles.

2 Before and after
==================

The table gives the figures of the three releases. Release 1.2 has the
netlist of release 1.1, so its synthesized figures are the same.

===========================================  ================  ================  ================
Figure                                       1.0, r34          1.1, r51          1.2, r67
===========================================  ================  ================  ================
Workload power (power_mw, typical corner)    116.505 mW        79.625 mW         79.857 mW
Sequential                                   50.285 mW         15.082 mW         15.094 mW
Clock                                        22.298 mW         20.164 mW         20.339 mW
Combinational                                5.163 mW          5.624 mW          5.668 mW
Macro (24 mW of it the allowance)            38.760 mW         38.755 mW         38.756 mW
Leakage                                      0.109 mW          0.109 mW          0.109 mW
Synthesized cells                            55,551            51,048            51,048
Synthesized cell area                        617,243 um2       585,107 um2       585,107 um2
Utilization of the L core (floorplan)        48.16%            47.54%            47.54%
Placed cells with taps, trees and repair     69,954            68,743            68,592
Final cell area (sign-off)                   792,645 um2       812,342 um2       826,195 um2
Gate copies of the 160 bank gates            none              2,236             2,272
Setup slack, worst (ss)                      +0.769 ns         +0.844 ns         +1.033 ns
Hold slack, worst (ff)                       +0.129 ns         +0.088 ns         +0.123 ns
Static drop per rail                         0.57% (10.2 mV)   0.45% (8.2 mV)    0.45% (8.1 mV)
Global route overflow                        1 edge, 1 track   17 edges,         3 edges,
                                                               22 tracks         3 tracks
Coverage, lines and branches                 98.3%, 97.1%      98.6%, 97.5%      98.6%, 97.5%
Mutants caught, all and control              29/30, 16/20      25/30, 14/20      28/30, 15/20
===========================================  ================  ================  ================

The table gives the worst slack of each mode and corner in r67, on
sign-off's own extraction with the 5% derate and the setup uncertainties.

=======  ===============  =========  =========  =========
Mode     Check            ss         tt         ff
=======  ===============  =========  =========  =========
func     setup            +1.033 ns  +3.110 ns  +3.701 ns
func     hold             +0.567 ns  +0.265 ns  +0.143 ns
shift    setup            +4.184 ns  +7.310 ns  +8.614 ns
shift    hold             +0.546 ns  +0.210 ns  +0.123 ns
capture  setup            +1.033 ns  +3.110 ns  +3.701 ns
capture  hold             +0.597 ns  +0.269 ns  +0.143 ns
=======  ===============  =========  =========  =========

Sign-off's clock check passed with a worst register clock edge of
139.9 ps at the typical corner (limit 150 ps), and port skew of at most
0.095 ns in func and capture and 0.183 ns in shift.

3 Layout
========

The clk_tx controller's region lies 340 um west and 340 um south of its
pin. The gate stage placed 2,272 copies of the 160 bank gates. The ECO
stage split 14 clock leaf nets, sized up one driver over the slew limit
and left the scan branch as the global routes had matched it:

::

   [INFO FLW-0972] eco trim before: clk_tx 3.432 to 4.124 ns, clk_sys 3.451 to 4.032 ns, centres +0.036 ns apart, skew 0.692 ns
   [INFO FLW-0974] eco trim: 0 moves
   [INFO FLW-0997] eco: 14 clock nets split
   [INFO FLW-0980] eco before   func     setup WNS +0.949 ns TNS 0.000 ns (0)  hold WNS +0.120 ns TNS 0.000 ns (0)
   [INFO FLW-0980] eco before   shift    setup WNS +4.183 ns TNS 0.000 ns (0)  hold WNS +0.130 ns TNS 0.000 ns (0)
   [INFO FLW-0982] eco: 15 cells new, resized or moved, 42 nets to route again

The global route's final congestion report gives 3 gcell edges over
capacity by one track each, all on met1, with the tightest area at (552,
1,311) um, the mouth of the channel between the gate list macros. The
incremental routes after the repairs left 2 edges by 2 tracks. C itself is
no longer the hot spot: the controller's cells and the wires from its pin
left it (``route_overflow.rst``, section 5). Detailed routing left no
violation, and sign-off's DRC and routing checks pass. The overflow stays
in ``signoff/pending``.

::

   [INFO GRT-0096] Final congestion report:
   met1            790344        144907           18.33%             1 /  0 /  3
   Total          2439043        609733           25.00%             1 /  0 /  3
   [INFO GRT-9011] Tightest area (552.0, 1311.0) (579.6, 1338.6) um: 104% of what detailed routing can fill

4 Clock trees
=============

The clock tree script read the figures below on sign-off's extraction of
each corner (``make clock_trees``, step clock_trees of the run). The slow
corner's clk_tx rows in func and capture and the shift row miss the limits
of 4.0 ns and 0.6 ns. The capture rows of clk_sys equal those of func.

::

   Mode     Corner Clock      Sinks Macros Left out Insertion Insertion   Skew Spread  Result
   func     slow   clk_tx     11039      8       25     3.336     4.020  0.684  0.330  fail
   func     slow   clk_sys     1867      0       17     2.280     2.741  0.461  0.218  pass
   func     fast   clk_tx     11039      8       25     1.223     1.504  0.281  0.152  pass
   func     fast   clk_sys     1867      0       17     0.837     1.000  0.163  0.074  pass
   shift    slow   scan_clk   12906      8       26     3.433     4.127  0.694  0.330  fail
   shift    fast   scan_clk   12906      8       26     1.263     1.549  0.286  0.152  pass
   capture  slow   clk_tx     11039      8       25     3.336     4.020  0.684  0.330  fail
   capture  fast   clk_tx     11039      8       25     1.223     1.504  0.281  0.152  pass

The table splits the latest sink of r67 (``u_gate.g_window[3].win_close``,
behind a gate copy) against the budget of the specification, section 9.4,
and against release 1.1's latest sink, nominal at the slow corner.

===============================  ========  ========  ========  ========  ========  ========
Segment (ns)                     Budget,   r67,      r51,      Budget,   r67,      r51,
                                 func      func      func      shift     shift     shift
===============================  ========  ========  ========  ========  ========  ========
Port                             0.07      0.164     0.067     0.10      0.138     0.147
Pin buffer or scan_clk trunk     0.35      0.388     0.289     0.40      0.456     0.411
Controller gate                  0.36      0.405     0.363     0.38      0.469     0.530
Controller mux                   0.35      0.330     0.416     0.35      0.327     0.423
Tree, six inverter levels        2.05      2.034     2.288     2.05      2.034     2.288
Last stage                       0.47      0.507     0.519     0.47      0.507     0.519
Sum                              3.65      3.829     3.941     3.75      3.931     4.316
With the 5% late derate          3.83      4.020     4.138     3.94      4.127     4.532
===============================  ========  ========  ========  ========  ========  ========

The tree and the mux are within the budget. The pin side takes 0.17 ns
more in func, where the pin's buffer was legalized 0.2 mm from the pin,
and 0.18 ns more in shift, where the trunk still climbs from below C, and
the last stage 0.04 ns more. The skew is 0.684 ns in func: the last-stage
cells spread 0.33 ns late to late, where the budget allows 0.2 ns.

5 Own checks
============

``make signoff`` ran 19 steps in 115 minutes; the clock tree script and
the hand-off read-back failed, and every other step passed.

=======================  ==============
Step                     Result
=======================  ==============
layout                   pass (777 s)
feed_points              pass (1 s)
signoff                  pass: PASS (3997 s)
lockstep                 pass (50 s)
lockstep_bad             pass (36 s)
equivalence              pass (264 s)
scan_shift               pass (71 s)
clock_controllers        pass (173 s)
clock_controllers_timed  pass (295 s)
gate_banks_timed         pass (171 s)
four_state               pass (52 s)
clock_trees              fail (295 s)
clock_trees_bad          pass (28 s)
timing_triage            pass (1 s)
timing_triage_bad        pass (1 s)
handoff                  fail (340 s)
handoff_bad              pass (122 s)
gate_checks              pass (76 s)
gate_checks_bad          pass (73 s)
=======================  ==============

The lockstep against release 1.0 ran the 12 testbench runs with the new
cases on both RTLs and found no mismatch; its bad case mismatched in the
workload run, as it must. The equivalence step folded the 2,272 gate
copies into 139 gates and proved the routed netlist equal to the RTL:

::

   merge_gate_copies: folded 2272 copies into 139 gates; 66328 instances remain
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The scan shift simulation flushed all 16 chains: 13 clk_tx chains of 848
or 849 flops and 3 clk_sys chains of 622 or 623, with no mismatch, and its
two broken netlists failed on the chain that each breaks.

The clock controller simulation passed 32 runs with the slow and fast
corners' delays and failed on its faulty netlist. Its list of missed timing
checks on the controllers' own cells held three setup checks on the
functional clock gates, two on u_occ_sys and one on u_occ_tx, in seeds 3,
7 and 8 at the slow corner. Runs r24 and r51 listed such misses too, after
a reset or a rising test_mode; the model passes whole pulses, so a run
cannot show what a missed check would do. The gated bank simulation
(``runs/gate_bank_sim.rst``) passed its four runs, seeds 1 and 2 at both
corners: every watched register took two, one or no capture edges as its
bank's enable gave, with no runt, lost or extra edge, and no timing check
on the watched gate copies and registers was missed. Its faulty netlist
failed in both banks at both corners. The four-state simulation passed.

The worst setup paths at the slow corner run from the gate unit to the
heads (+1.033 ns), within the prefetch unit (+1.110 ns) and from the heads
to the prefetch unit (+1.143 ns), by ``make triage``.

The gate report (``make gate_checks``) timed the enables of all 2,432 bank
gates and copies from the hand-off views.

=======  =====  ================  ================
Mode     Check  Worst, ss         Worst, ff
=======  =====  ================  ================
func     setup  +1.927 ns         +3.913 ns
func     hold   +1.005 ns         +0.277 ns
capture  setup  +1.927 ns         +3.913 ns
capture  hold   +1.006 ns         +0.277 ns
=======  =====  ================  ================

The worst setup ends at a copy of a prefetch row gate, from the data
FIFO's read acknowledge; the worst hold at copies of the fetch unit's beat
gate, from the axi_rvalid port.

The hand-off read-back compared 72 slacks of 9 mode and corner cases with
sign-off's, all equal. Of the 36 port slacks through the timing views, 34
lay within 10 ps of flat timing. In shift the hold from the inputs read
15.2 ps more slack through the view at the slow corner and 12.8 ps more at
the typical corner, so the step failed; run r51 passed it, and run r30
read 29 ps there. The views' error is given in the integration notes,
section 9.4, and listed in ``signoff/pending``.

6 What stays open
=================

The clock tree script's limits are missed at the slow corner by clk_tx in
func and capture (4.020 ns, 0.684 ns) and by scan_clk in shift (4.127 ns,
0.694 ns), and the final global route keeps 3 edges one track over
capacity. The hand-off views read the scan inputs' hold in shift up to
15.2 ps optimistic. All three are listed in ``signoff/pending`` and the
README, and the README says that release 1.0 remains the signed-off
release.

