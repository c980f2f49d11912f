.. ----------------------------------------------------------------
.. r17_clean_signoff.rst : sign-off from clean checkouts, RTL freeze
.. ----------------------------------------------------------------

=====================================
Sign-off from a clean checkout
=====================================

1 Runs
======

From run r17 on, each run is ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of the commit with an empty build folder: the layout from
synthesis to GDS, the feed points, the whole ``signoff run`` and the
project's own checks of the routed level. Run r17 is commit 22cb509 (the RTL
of c7fb92c), run r18 commit e9212ae, stopped after its timing checks, and
run r19 commit 42230a6, which is the result of record.

2 Run r17
=========

The clock controllers' reset synchronizer and the longer test_mode cut
cleared both design faults of run r16:

::

   PASS  crossings    13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  clocks       slew/func/tt_025C_1v80: 297.34 ps (at most 150), u_occ_sys.trigger_before/CLK; 17 pins over
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   OPEN  goals        bench_line_rate_mbps: 2052 (at least 2500), listed
   SIGNOFF FAIL txe (not signed off): 27 passed; failed: clocks, electrical; open: goals

The reset synchronizer tied the clk_sys controller to the rst_sys_n pin,
and placement pulled it to (822, 400) um, 1.5 mm from its clock pin, so the
clk_sys pin's buffer drove that wire to the controller's registers. The
clock tree script gave 4.041 ns of shift insertion and 0.679 ns of skew at
the slow corner, over both targets, with five delay cells on the branch.
scan_in[15] had no buffer: the functional constraints hold scan_in low, so
the flow's port buffering passes the scan inputs by, and earlier layouts
had a buffer there only where repair happened to put one. The own checks
passed: equivalence of the routed netlist, the scan shift through all 16
chains, the clock controller and four-state simulations, and the clock
tree script's bad case.

3 Run r18
=========

Both controllers got an 80 um region at their clock pins, the scan ports a
buffer each, and global placement a 40% density limit around C. The trial
global route of these scripts went from 23 edges over capacity (r17) to
3, each by one track, with no router violation. The run passed clocks
(21 of 21), slack (66 of 66), gatesim, crossings and equivalence, and
failed two checks on the new port buffers:

::

   FAIL  structure    drivers: 16 nets with drivers that can fight: scan_in[0], scan_in[10] and 14 more
   FAIL  electrical   slew/shift/ss_100C_1v60: scan_out[12] 2.327 ns (at most 0.75), scan_out_12_port_buf/X

The input buffers had taken the port's net name onto the chain side, so the
written netlist tied each port to its buffer's output. Global placement
moved the output buffers next to the last flops, where a buf_2 then drove
the whole wire to the pin. The port now keeps its own net, and only the
scan inputs get a buffer; the flow buffers the outputs itself. The run was
stopped after these checks, since both faults were understood.
