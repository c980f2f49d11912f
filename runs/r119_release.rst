.. ----------------------------------------------------------------
.. r119_release.rst : sign-off run of release 1.6
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.6
=====================================

1 Run
=====

Run r119 is the release run of commit 7edb67e (netlist Y): the RTL of
netlist X (``r115_walk_share.rst``) with the front's follow of W after a
resync (commit 17e6e52) and the documents that go with it. It ran on a
clean clone of the commit, with ``make signoff SIGNOFF_ARGS=--record``,
from 22:08 to 23:52: the layout took 602 s, the sign-off call 2,968 s and
the project's own checks the rest. The clone had the locked limits in its
own ``signoff`` folder but not beside it, so the sign-off call reported its
lock check as not applicable. With the lock then put beside the clone,
``signoff run signoff/txe.toml -j 6 --out build/signoff_lock/txe
--record`` was run again on the same layout (23:11 to 23:57, 2,746 s); it
gave the same figures and passed the lock check, and ``runs/signoff.csv``
is its record, equal to the first call's.

::

   first call:  SIGNOFF PASS txe: 29 passed; not applicable: lock, frozen, levels, faults, record
   second call: SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

CI of the same commit (``.ci/run`` on another clean clone, HOME unset, run
beside the release run) passed 15 of 15 steps in 17.8 minutes.

2 Figures
=========

===========================================  ==============================
Figure                                       r119
===========================================  ==============================
Synthesized cells (sign-off's synth_cells)   56,442
Placed cells                                 76,932
Starting utilization of the L                48.34% (open, listed)
Workload power (power_mw, typical corner)    84.88 mW
Setup, every mode and corner                 0 ns (the controllers' latches)
Hold, every mode (ff)                        +0.141 ns
Clock slew at registers (tt)                 134.7 ps (u_gate.step_last[9])
Port skew (ss)                               0.169 ns in shift, 0.103 ns
                                             in func
Static IR drop                               0.48% (8.57 mV on VPWR),
                                             0.44% on VGND
Global route over capacity                   8 gcell edges, 11 tracks, 2 at
                                             most on one edge (open, listed)
Router violations, DRC, LVS, antenna         0, pass, pass, pass
Coverage, lines and branches                 98.0%, 97.1%
Mutants, all and control                     28/30, 16/20
===========================================  ==============================

The ECO stage sized the scan_clk branch's delay cell in front of the clk_tx
controller up to a clkbuf_16 and found no slew driver, clock leaf or antenna
net to mend. No clock net was split.

3 Own checks
============

21 of 22 steps passed. ``make bench_extra``, the status proof and its bad
case, the lockstep with release 1.0 (5 runs, no mismatch) and its bad case,
the equivalence of the routed netlist, the scan shift through 13 chains of
884 or 885 clk_tx flops and 3 of 623 clk_sys flops, the clock controller
simulation, the gated bank simulation with delays (run r110's capture
states), the four-state simulation, the clock tree script's bad case, the
timing triage and its bad case, the hand-off read-back and its bad cases,
and the gate enables' timing and its bad case passed.

The timed clock controller simulation passed: 32 of 32 runs, no miss on
the controllers' latches or NAND cells, and 3,861 misses on clock gates
(330 on clk_sys, 3,531 on clk_tx), each within 11.111 ns of a change of its
domain's reset port or a test pin or before the first one; the latest came
10.718 ns after rst_tx_n fell. On run r118 the same step failed on 75 such
misses 11.30 to 12.03 ns after rst_tx_n fell, through walk_state's clear,
which the bound of the reset ports does not cover, so the step depends on
the layout's reset tree.

The hand-off read-back found the 72 slacks of the netlist and SPEF within
5 ps of sign-off's and the 36 view slacks within 10 ps of flat timing. The
largest differences, view less flat timing, were +5.7 and -5.2 ps at ss,
+3.6 and -2.0 ps at tt, and +3.7 and -1.3 ps at ff.

The clock tree step failed on scan_clk in shift at the slow corner:

::

   Mode     Corner Clock      Sinks Macros Left out Insertion Insertion   Skew Spread  Result
   func     slow   clk_tx     11511      8       28     3.039     3.592  0.553  0.223  pass
   func     slow   clk_sys     1869      0       20     2.284     2.690  0.406  0.156  pass
   func     fast   clk_tx     11511      8       28     1.156     1.375  0.219  0.091  pass
   func     fast   clk_sys     1869      0       20     0.863     1.020  0.157  0.059  pass
   shift    slow   scan_clk   13380      8       28     3.356     4.020  0.664  0.305  fail
   shift    fast   scan_clk   13380      8       28     1.271     1.546  0.275  0.137  pass

The latest sinks in shift are clk_tx registers (u_stream.buffer_data, 4.020
ns late) and the earliest are clk_sys registers (u_fetch, 3.356 ns early).
The clk_tx tree alone spreads 0.553 ns in func. The ECO stage's trim, which
brings the centres of the two scan_clk windows together, made one move. A
copy of the ECO script that stops after the trim and prints each trial was
run on this layout's routed database (about 10 s); its trials at the first
round, in the trim's own estimate with sign-off's slow parasitics, were:

=====================================  =======  =====  ======
Trial                                  Gap      Skew   Latest
=====================================  =======  =====  ======
none (before the trim)                 +0.145   0.694  4.055
clk_tx delay cell to clkbuf_2          +0.139   0.690  4.050
clk_tx delay cell to clkbuf_8          +0.104   0.652  4.013
clk_tx delay cell to clkbuf_16         +0.100   0.647  4.008
clk_tx delay cell taken out            -0.110   0.647  3.871
clk_sys delay cell added, clkbuf_2     -0.080   0.642  4.108
clk_sys delay cell added, clkbuf_16    -0.057   0.617  4.083
=====================================  =======  =====  ======

The trim took the clkbuf_16, after which it measured 0.636 ns of skew and
3.997 ns at the latest sink, and no trial of its second round came closer. Taking
the delay cell out meets the insertion but leaves 0.647 ns of skew, and a
new cell on the clk_sys side adds at least 0.19 ns, so no single move
reaches 0.6 ns. A second copy of the script took the delay cell out and
then sized each of the two scan_clk trunk buffers of the clk_tx branch in
turn, moves that the trim does not make:

=================================================  =======  =====  ======
Trial, delay cell taken out first                  Gap      Skew   Latest
=================================================  =======  =====  ======
trunk buffer 1 to clkbuf_8                         -0.092   0.630  3.871
trunk buffer 1 to clkbuf_4                         -0.027   0.574  3.876
trunk buffer 1 to clkbuf_2                         -0.001   0.580  3.905
trunk buffer 0 to buf_8                            -0.024   0.572  3.875
=================================================  =======  =====  ======

With the clk_sys window inside the clk_tx window, the skew is the clk_tx
tree's own spread in shift, 0.57 ns in the trim's estimate, and sign-off's
figures on the routed result were 0.03 ns worse than that estimate. The
branch trim therefore cannot bring this layout's shift skew under 0.6 ns
with a margin; that needs a narrower clk_tx tree. The trunk moves were not
added to the flow, and no further layout was made. The miss is listed in
``signoff/pending`` (clock_trees_shift).

4 Not run
=========

No layout of this RTL was made before the release run, and no further
layout was made after it.
