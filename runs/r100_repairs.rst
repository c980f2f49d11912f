.. ----------------------------------------------------------------
.. r100_repairs.rst : layouts of the repaired RTL
.. ----------------------------------------------------------------

=====================================
Layouts of the repaired RTL
=====================================

Release 1.4 repairs faults of release 1.3 in the head dispatcher, the
release compare, the descriptor fetch's fault index, the ring positions
over resets of one domain alone, the clk_sys reset into clk_tx, the gate
walk and the clock controllers' enable. The RTL grew from 51,198 to 55,072
cells of synthesis, most of it in the gate walk. Runs r100 to r103 took the
repaired RTL through the flow as it was merged. Three of them stopped or
failed at a clock net that the clock tree stage builds by hand, and each
fix went into the next run.

1 Runs
======

Run r100 laid out netlist Q at commit ebb1540, in 5.3 minutes to the ECO
stage. The clock controller's enable now passes a flop on the falling edge,
which synthesis clocks through an inverter of its own name. The clock tree
stage moved it from the long clk_tx root wire to the controller's local
clock (``flow/clock_trunk.tcl``), but the ECO stage then listed the root
wire's pin buffer, whose load at the far end saw a slow edge, and stopped
when it tried to split a net whose loads are all kept cells:

::

   [INFO FLW-0992] eco leaves: clk_tx_root_buf drives a register clock edge of 0.1527 ns
   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance clk_tx_root_local_buf

The edge is the functional latch's, about 630 um from the pin buffer. Run
r101 (netlist R, commit fd11d43) has a clkbuf_16 halfway along that wire,
which brought the latch's edge to 94 ps, and stopped at the next kept net:

::

   [INFO FLW-0992] eco leaves: scan_clk_trunk_buf0 drives a register clock edge of 0.2181 ns
   [ERROR ODB-0372] Attempt to disconnect iterm u_occ_tx.u_scan_latch.u_cell/GATE_N of dont_touch net scan_clk_trunk_0

Run r102 (commit 007ec50) leaves the kept nets to the clock tree stage,
reached GDS and passed sign-off's parasitics, electrical and slack checks,
and failed its clocks check at the same edge:

::

   FAIL  clocks       19 of 21 items passed, 844 s
         fail slew/shift/tt_025C_1v80: 218.08 ps (at most 150), u_occ_tx.u_scan_latch.u_cell/GATE_N; 1 of 13237 pins over
         fail slew/capture/tt_025C_1v80: 218.08 ps (at most 150), u_occ_tx.u_scan_latch.u_cell/GATE_N; 1 of 13237 pins over

The scan_clk trunk is one clkbuf_16 at the pin driving 1.05 mm to the
clk_tx controller. In release 1.3 the shift branch match put its delay cell
on the clk_tx side, at the trunk's end, so the latch and NAND hung behind
it; in r102 the delay went to the clk_sys side, and the latch sat at the
end of the bare trunk. Run r103 (netlist S, commit 2902fa8) has a second
trunk buffer at the controller, and the ECO stage then found no slow clock
net (``0 clock nets over 0.140 ns``). The layout of the release run r104
is the same file, byte for byte.

2 Figures
=========

The table gives the figures of the flow's last stage.

=========================================  ================  ================
Figure                                     r102              r103
=========================================  ================  ================
Cells of synthesis                         54,458            55,072
Starting utilization of the L              not read          48.07%
Setup, every mode (flow's ECO report)      0 ns (latches)    0 ns (latches)
Hold, every mode                           +0.131 ns         +0.128 ns
Global route, gcells over capacity         6 (6 tracks)      6 (7 tracks)
Sign-off's clocks check                    2 misses          21 of 21 pass
=========================================  ================  ================

The setup slack of 0 is that of the paths into the controllers' latches,
which borrow time. The global route's gcells over capacity lie in the south
arm's frame buffer logic and at the inner corner, each by one or two tracks,
and detailed routing leaves no violation.
