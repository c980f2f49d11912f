.. ----------------------------------------------------------------
.. gate_bank_sim.rst : gated banks with the layout's delays
.. ----------------------------------------------------------------

=====================================
Gated banks with delays
=====================================

1 Run
=====

The gated bank simulation was run on the layout of release 1.1, run r51:
its routed netlist without taps and fill, its chain list, its routed DEF
and the SDF of the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners that
run r51 wrote. The testbench is that of commit 9d6fbc6 and the make rule
that of commit 958e056, run as ``make gate_bank_timed_sim`` with
TIMED_NETLIST, SDF_DIR, GATE_CHAINS and GATE_DEF pointed at copies of run
r51's files. The target ran seeds 1 and 2 at each corner and the faulty
netlist at each corner in 3.7 minutes, the two corners side by side on two
threads each. A second call with seeds 3 to 6 took 8 minutes. No layout
was built and no sign-off check was run.

2 Testbench
===========

The testbench powers the block up in mission mode, raises test_mode,
shifts one capture state in through all 16 chains (849 edges after the five
that the clock controllers hold back), gives one capture trigger and
leaves test mode. Even seeds leave after the capture with scan_en low, odd
seeds shift the state in again and leave right after the last shift edge.
scan_en changes only while scan_clk is stopped and the controllers' outputs
are low. The state is all zero except the flops that set the enables below
and the data that the banks load, so every enable comes from the design's
own logic and no net is forced. The AXI read data port changes between the
two clk_sys capture pulses, so that the read beat bank loads a new value at
each.

The table gives the banks, their enables at the two capture pulses and the
capture edges that each register of the bank took, the same at both corners
and in every seed. The spread is the largest distance between two copies of
a bank's gate.

==============================  =======  ======  =========  ============  =======  =====  ==========================================
Bank                            Clock    Copies  Registers  Spread (um)   Enables  Edges  Set by
==============================  =======  ======  =========  ============  =======  =====  ==========================================
u_status.u_transmit_gate        clk_tx   14      64         554           1, 0     1      done_valid, cleared at pulse 1
u_sts_fifo entry 5              clk_tx   19      64         236           1, 1     2      write pointer 5 with room, written at
                                                                                          pulse 2 once transmit_held has risen
u_sts_fifo entries 0-4, 6, 7    clk_tx   115     448        213 to 242    0, 0     0      write pointer elsewhere
u_status.u_stream_gate          clk_sys  9       64         199           1, 0     1      sts_valid, set at pulse 1
u_fetch.u_beat_gate             clk_sys  14      70         376           1, 1     2      rready and axi_rvalid
u_data_fifo entry 9             clk_sys  23      74         568           1, 1     2      write pointer 9 with room, no write
u_data_fifo entries 0-8, 10-15  clk_sys  339     1,110      425 to 652    0, 0     0      write pointer elsewhere
==============================  =======  ======  =========  ============  =======  =====  ==========================================

Each gate copy samples its bank's enable, read at the net that the design's
logic drives ahead of the buffers to the copies, and scan_en at its rising
clock edge. Every clock edge at every one of the 1,894 registers must then
match one controller output pulse of its domain, within 5 ns of it, through
a copy that was open, and every open copy's registers must all take that
pulse. The controller outputs are held to the pulses that their clock
ports and modes should give: every functional edge from the fourth after
test_mode falls, one pulse per shift edge from the sixth, two per capture
trigger and none otherwise.

A runt is a phase at a bank register shorter than the clock's half period
less its setup uncertainty (6,020 ps high or low on clk_tx, 5,226 ps high
and 5,225 ps low on clk_sys, 19,000 ps high on scan_clk), because the
timing budget lets a phase lose no more than that. A functional pulse must
also keep the high phase of the controller pulse that it came from within
300 ps. After the capture, every register must hold the value that the RTL
gives from the loaded state and the AXI ports, and before it the value
that was shifted in.

3 Result
========

All 12 runs passed, and the enables, edge counts and values were the same
in every seed and at both corners. Every register of a bank whose enable
was true at both pulses took two edges, every register of a bank whose
enable fell after the first took one, and every other register none. The
value check passed on all 1,894 registers in each run. In every run
test_mode rose with status FIFO entry 0 and data FIFO entry 0 enabled in
mission mode, and fell with entries 5 and 9 (from shift) or 6 and 9 (after
the capture) enabled.

::

   capture u_status.u_transmit_gate                 clk_tx   enables 10  copies 14 over  554.2 um  edges 1 to 1 of 1  values wrong 0
   capture u_sts_fifo.g_entry[5].u_entry_gate       clk_tx   enables 11  copies 19 over  235.8 um  edges 2 to 2 of 2  values wrong 0
   capture u_data_fifo.g_entry[9].u_entry_gate      clk_sys  enables 11  copies 23 over  567.7 um  edges 2 to 2 of 2  values wrong 0
   test_mode fall from shift with enable true: u_status.u_transmit_gate u_status.u_stream_gate u_sts_fifo.g_entry[5].u_entry_gate u_data_fifo.g_entry[9].u_entry_gate

The next table gives the clock phases at the bank registers over every
seed. Latency runs from the controller output to the register clock pins.
Change is the largest difference between a register's high phase and that
of the controller pulse it came from.

=======  =======  ================  ================  ==========  ==========  ======  =====================
Corner   Clock    Latency (ps)      High, func. (ps)  Low from    Scan high   Change  Edges per run
=======  =======  ================  ================  ==========  ==========  ======  =====================
ss       clk_tx   1,234 to 1,388    6,673 to 6,703    6,097 ps    20,127 ps   19 ps   0.50 to 0.98 million
ss       clk_sys  934 to 1,033      5,819 to 5,849    5,262 ps    20,092 ps   29 ps   1.13 to 2.25 million
ff       clk_tx   482 to 554        6,487 to 6,514    6,286 ps    20,052 ps   33 ps   0.50 to 0.98 million
ff       clk_sys  363 to 397        5,638 to 5,661    5,450 ps    20,031 ps   24 ps   1.13 to 2.25 million
=======  =======  ================  ================  ==========  ==========  ======  =====================

The tightest phase is the clk_tx low phase at the slow corner, 77 ps above
its 6,020 ps limit. It is the controller output's own low phase (6,108 ps
at seed 1 of run r51's clock controller runs at the slow corner), which the
output mux's slower fall shortens, less 11 ps more in the tree and the gate
copies.

The timing check reports of the 12 runs hold 28 missed checks, and none on
a gate copy or register of the 27 banks. 26 lie in the first 6 ns of a run,
while the power-up reset is still settling the logic from its unknown
start: 24 setup checks on copies of other banks' gates (among them
u_prefetch's entry states and u_gate's run registers, all at seed 5 at the
slow corner) and two on the clk_sys controller's functional gate and mode
synchronizer. The other two are setup checks on the first stages of the
request FIFO's Gray-pointer synchronizers, whose inputs are asynchronous.

4 Faulty netlist
================

The faulty copy ties the GATE pin of u_status.u_transmit_gate.u_cell_copy3
high and clocks register u_data_fifo.storage[300] (data FIFO entry 4) from
the ungated net ahead of its gate copy. Both corners failed, as the target
requires, with errors in both banks:

::

   error at 304855 ps: u_data_fifo.storage[300]: clock edge through a closed gate (pulse 9)
   error at 308871 ps: u_status.transmit_hold[61]: clock edge through a closed gate (pulse 11)
   capture u_status.u_transmit_gate                 clk_tx   enables 10  copies 14 over  554.2 um  edges 1 to 2 of 1  values wrong 0
   capture u_data_fifo.g_entry[4].u_entry_gate      clk_sys  enables 00  copies 23 over  563.0 um  edges 0 to 2 of 0  values wrong 0
   u_status.u_transmit_gate: 108 errors
   u_data_fifo.g_entry[4].u_entry_gate: 126 errors

The value check did not see either fault. The moved register holds its
value through its write-valid hold mux, and the transmit record's input
does not change between the two pulses. The edge checks found both.

5 Open
======

The table lists what this run does not cover.

==========================================  ==============================================================
Item                                        Reason
==========================================  ==============================================================
Metastability at a gate latch               the kit's latch model passes a pulse whole or not at all
Banks other than these 27 (133 gates)       only banks whose enable a few flops set were taken; the u_regs
                                            banks, which need a configuration descriptor in DS_EXECUTE and
                                            a record grant from u_status, are not among them
Capture states other than the one above     no pattern from test generation was simulated
scan_en changing while functional clocks    not run here, and a hazard: see below
run at the gates
Values at hold-mux registers and at the     cannot show an extra edge (section 4); the edge checks cover it
transmit record
Missed checks in the power-up reset         counted by the make rule like any other; none fell on the 27
                                            banks at seeds 1 to 6, and another seed could fail the target
                                            on one
==========================================  ==============================================================

The clock controller testbench raises scan_en in mission mode ahead of
test_mode, while both functional clocks run, and scan_en reaches the SCE
pin of every gate copy at any phase of them. A probe run of its seed 1 at
the slow corner on run r51's layout, which printed every change of the
test pins, found scan_en rising at 1,310,678 ps and 3,333,461 ps, and 9 and
24 gate copies missing their setup check 3.6 to 6.3 ns later. 24 of the 33
are copies of data FIFO entry gates that this run monitors, and the others
belong to u_stream.u_frame_gate, u_gate and u_prefetch:

::

   1314356  occ_tb.dut.u_stream.u_frame_gate.u_cell        sdlclkp_4  $setup  limit 367 ps, short by 85 ps
   1314428  occ_tb.dut.u_gate.u_end_gate.u_cell_copy6      sdlclkp_4  $setup  limit 374 ps, short by 129 ps

Run through this target's filter, the probe's report gives those 24 data
FIFO rows, so the filter matches the simulator's instance names. The latch
model passes such a pulse whole, but a latch in silicon can be
left metastable and cut the pulse short at its registers. The clock
controller target lists only the misses on the controllers' own gates and
muxes, so these pass there unseen. The specification does not say when
scan_en may change in mission mode. This run raises test_mode first and
scan_en only once the controllers' outputs are low, which gives no such
miss.

