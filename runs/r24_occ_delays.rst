.. ----------------------------------------------------------------
.. r24_occ_delays.rst : clock controllers with the layout's delays
.. ----------------------------------------------------------------

=====================================
Clock controllers with delays
=====================================

1 Run
=====

Run r24 is ``make final`` on commit 2b51060, whose RTL, constraints and
layout scripts are those of run r20, on 2 threads. The layout has the
cell count of run r20 (57,839 placed, taps left out) and took 6.5
minutes. ``signoff run --only parasitics`` extracted each corner from it
(10 minutes), and ``make occ_timed_sim`` then wrote the SDF of the slow and
fast corners from the routed database and those parasitics, and ran the
clock controller testbench on the routed netlist with the kit's timing
models, 16 seeds at each corner. The last run of that target, with the
testbench of commit f36b2ca, is the one recorded here. The zero-delay
simulation (``make occ_sim``) was run again with the same testbench and
still passed its 68 runs, with the faulty netlist failing in both
controllers. No other sign-off check was run on this layout.

2 First runs
============

The testbench as it was written for the zero-delay runs failed at the slow
corner. Seed 1 gave 11 errors on u_occ_tx and 2 on u_occ_sys:

::

   occ_sys: error at 2723113 ps: 0 functional pulses after 1 trigger(s), 2 expected
   occ_sys: error at 2723113 ps: scan_clk pulse outside shift
   occ_tx: error at 3323213 ps: 1 functional pulses after 1 trigger(s), 2 expected
   occ_tx: error at 3329838 ps: high phase of 6625 ps is not a whole clock pulse

The testbench changed scan_en up to 0.5 ns before a scan_clk edge. With
delays, scan_en then reached the controllers' scan-side registers after the
edge, so a trigger edge passed as a shift pulse. That stimulus lies outside
the scan ports' 20 ns budget, so the testbench now changes scan_en from 5
to 20 ns after a rising scan_clk edge. The other errors came from the
monitor, which took a capture pulse that follows a shift-request edge by
1.4 ns for a scan pulse. The monitor now tells a pulse by its fall, whose
high phase tells the two clocks apart.

test_mode falls reach the clk_sys controller's select 6.0 ns after the pin
at the slow corner, and its scan clock gate 6.5 ns after it, while scan_clk
reaches that gate 1.6 ns after its pin. A probe run with test_mode 5.3 ns
ahead of a rising scan_clk edge gave a setup miss of 15 ps at that gate,
though the select had already fallen and the output stayed low. The
testbench therefore keeps test_mode 7 ns from both scan_clk edges.

3 Result
========

The table compares the slow corner's first runs with the recorded run.

================================  ===================  ====================
Item                              First runs           Run r24
================================  ===================  ====================
Runs passed, slow corner          0 of 1 (seed 1)      16 of 16
Runs passed, fast corner          not run              16 of 16
Faulty netlist, both corners      not run              fails in both
                                                       controllers
================================  ===================  ====================

A further run of the target with seeds 17 to 80 (128 runs) also passed.
Every run gave two pulses per capture trigger. The next table gives the
phases of the controller outputs and the delays, from seed 1 of each
corner. The limit is the functional half period less the setup
uncertainty (6,020 ps on clk_tx, 5,225 ps on clk_sys).

=======  ==========  ===============  ===============  =============  =============  ===================
Corner   Controller  High, function   Low, shortest    Clock to out   Scan to out    test_mode to select
=======  ==========  ===============  ===============  =============  =============  ===================
ss       u_occ_tx    6,625 ps         6,175 ps         845 ps         1,266 ps       3,231 ps
ss       u_occ_sys   5,766 ps         5,345 ps         907 ps         2,211 ps       6,018 ps
ff       u_occ_tx    6,486 ps         6,314 ps         283 ps         431 ps         1,135 ps
ff       u_occ_sys   5,639 ps         5,472 ps         307 ps         794 ps         2,146 ps
=======  ==========  ===============  ===============  =============  =============  ===================

The high phase of each functional pulse is longer than the clock's, mostly
by the output mux's slower fall (0.50 ns against 0.29 ns rise at the slow
corner), so the low phase is that much shorter. The margin to the limit is 155 ps on
clk_tx and 120 ps on clk_sys at the slow corner. Scan pulses stayed
20,091 to 20,114 ps high.

4 Open
======

The simulation cannot show metastability. The timing check report of the
32 runs has four missed checks on the controllers' clock gates and none on
their muxes:

::

   2892     u_occ_sys.u_func_gate.u_cell  $setup  limit 460 ps, short by 26 ps   (ss, seed 7)
   1200427  u_occ_sys.u_func_gate.u_cell  $setup  limit 460 ps, short by 3 ps    (ss, seed 8)
   5249876  u_occ_tx.u_func_gate.u_cell   $setup  limit 466 ps, short by 20 ps   (ss, seed 10)
   4706311  u_occ_sys.u_func_gate.u_cell  $setup  limit 114 ps, short by 2 ps    (ff, seed 10)

The first lies in the power-up reset, before the checks start. A probe of
the other three found a reset port falling (seeds 8 at ss and 10 at ff)
and test_mode rising (seed 10 at ss) a few nanoseconds before, which
clear the gate enable at any phase of the functional clock. The model's
latch then passes the pulse whole or not at all, while a real latch can
go metastable and shorten it. Both events are asynchronous by design (a
reset asserts at any time, and test_mode stops the functional clocks at
once), so the check is missed again on other seeds. The further 128 runs
missed it once more on u_occ_tx (ss, seed 33), 3.1 ns after test_mode
rose, and twice in the power-up reset. In test mode the reset synchronizer is bypassed, and a reset
released near a clk_tx edge also missed the removal check of
u_occ_tx.pulses_left (ss, seed 11).

The report of the 32 runs holds 9,168 missed checks in all: 8,951 removal,
213 setup and 4 width checks. The width checks lie on four frame buffer
macros' clocks in the power-up reset. A probe of seed 7 at the slow corner
matched each of its 2,220 missed checks to the last change of a test pin
or reset port before it: 2,196 removal checks followed a reset released in
test mode, where the reset synchronizers are bypassed, 21 setup checks a
change of scan_en in mission mode, which reaches every scan flop's scan
enable while the functional clocks run, and 3 a change of test_mode or
rst_sys_n. None of these is a check of a controller's clock gate or mux.

The SDF writer left the 256 read arcs of the macros' port 1, whose clock
is tied low, at 0. About 3,800 of its IOPATH rows repeat the pins and
condition of an arc of the other sense, so the simulator can take only one
of them. On the controllers these are the two rows of each mux's select,
which hold the same values.
