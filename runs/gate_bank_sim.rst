.. ----------------------------------------------------------------
.. gate_bank_sim.rst : gated banks with the layout's delays
.. ----------------------------------------------------------------

=====================================
Gated banks with delays
=====================================

1 Run
=====

The gated bank simulation, the clock controller simulations and the
testbench from random starts were run on the files of release 1.2, run
r67: its synthesized netlist, routed netlist without taps and fill, chain
list, routed DEF and the SDF of the slow (ss_100C_1v60) and fast
(ff_n40C_1v95) corners, copied into the build folder. The targets were
``make gate_bank_timed_sim``, ``make occ_sim`` and ``make occ_timed_sim``
with SIM_NETLIST, TIMED_NETLIST, SDF_DIR, GATE_CHAINS and GATE_DEF pointed
at the copies, and ``scripts/run_bench.py`` with ``--seeds``. No layout
was built, and of sign-off's checks only design, bench, coverage and
gatesim were run, each into a folder of its own.

The machine carried a load of 16 to 25 on 15 cores during these runs, so
the times below are longer than on an idle machine.

2 Capture states
================

The table script finds every latch-based gate cell whose clock comes from
a clock controller output through buffers and inverters, and groups the
copies by the gate instance of the RTL. It found 160 bank gates with
2,432 copies and 9,449 registers. A gate whose copies all have their
enable tied high through a tie cell is kept apart as an always-enabled
gate. The routed netlist of r67 has none. A copy of it with such a gate
ahead of the 34 ungated registers of one u_select clock leaf, and a clock
buffer between a copy of u_status.u_transmit_gate and its clock, gave 160
banks and 1 always-enabled gate, as the target requires.

``scripts/capture_states.py`` writes the capture states from the routed
netlist. Each bank's enable is taken back to the flops, ports and SRAM
outputs ahead of it with the cells' functions from the Liberty file, in
three values, with the chain flops free, the SRAM outputs and the AXI read
data unknown and the four handshake inputs chosen with the state. A SAT
solver then places every bank, first fit, in a state that opens it at the
first capture pulse together with the banks already there. The entries of
each FIFO, the u_prefetch stages and the u_regs registers exclude each
other, so 21 states are needed. Every one of the 160 banks opens in one of
them, and no bank is left that no state can open. The states set 4 to 139
flops each and leave every other flop at 0. The state list is committed in
``tests/cases/gate_bank_states.txt`` and took 42 s to write.

The testbench loads state 0 (the hand-made state of release 1.1, with its
checks of values) and the generated states, seed 1 the odd and seed 2 the
even ones, and checks each bank's enable at the first pulse against the
state's. Every register of the watched copy of each gate, the copy with
the most registers (160 copies, 1,041 registers), is matched edge by edge
against the controller pulses in mission mode, in the captures, across the
test_mode changes and over the last 16 edges of each load. Watching every
copy and register made a load take about 100 s in place of 40 s, so the
other 2,272 copies are covered by the timing check reports only. A
register that took no capture edge must keep its loaded value.

3 Result
========

All four runs passed at both corners. The table compares them with the
release 1.1 run of this record on run r51's layout.

=========================================  ==========================  ===============================
Item                                       r51 layout, 12 runs         r67 files, 4 runs
=========================================  ==========================  ===============================
Bank gates watched                         27 of 160                   160 of 160
Copies and registers watched               533 and 1,894               160 and 1,041
Capture states                             1                           22 (12 and 11 per seed) 
Banks seen open and closed                 5 open, 24 closed           160 open, 160 closed, each corner
Captures with 2, 1, 0 edges (per corner)   not counted                 78, 339, 3,263 of 3,680
Missed checks on bank copies, registers    0                           0
Target time, wall                          3.7 min                     9.7 and 12.5 min
=========================================  ==========================  ===============================

The target runs the four seed runs side by side on one thread each, then
the two faulty netlist runs. Each seed run took 8 to 11 min, about 40 s
for each of its 11 or 12 loads, and each faulty run 1 min, so the target
took 9.7 and 12.5 min in its two calls. It misses the few minutes that
were aimed at. Fewer states would need the second capture pulse planned
as well, and fewer watched pins would drop registers from the check.

The enables, edge counts and loaded values were the same at both corners.
47 banks took two edges in some capture and 113 at most one, and 47
captures opened a bank at the second pulse only. Every load put all 1,041
watched registers at their intended values.

::

   ss_100C_1v60: 2 runs, states 22 of 22: 160 of 160 banks seen open, 160 seen closed, 0 always-enabled gates
   ff_n40C_1v95: 2 runs, states 22 of 22: 160 of 160 banks seen open, 160 seen closed, 0 always-enabled gates

The clock phases at the watched registers are given in the next table.
Latency runs from the controller output to the register clock pins.

=======  =======  ==============  ================  =========  =========  ======
Corner   Clock    Latency (ps)    High, func. (ps)  Low from   Scan high  Change
=======  =======  ==============  ================  =========  =========  ======
ss       clk_tx   1,235 to 1,441  6,692 to 6,728    6,076 ps   20,134 ps  20 ps
ss       clk_sys  920 to 972      5,835 to 5,852    5,259 ps   20,139 ps  13 ps
ff       clk_tx   482 to 569      6,503 to 6,523    6,280 ps   20,060 ps  35 ps
ff       clk_sys  341 to 367      5,649 to 5,658    5,453 ps   20,057 ps  21 ps
=======  =======  ==============  ================  =========  =========  ======

The timing check reports of the four runs hold 9 missed checks, all setup
checks on first stages of synchronizers (u_occ_tx.u_mode_sync and the
request FIFO's pointer synchronizers), whose inputs are asynchronous.

4 Bad cases
===========

The faulty netlist ties the enable of the watched copy of
u_status.u_transmit_gate high and clocks the first watched register of data
FIFO entry 4 ahead of its gate copy. It ran state 0 alone and failed at
both corners, with 864 errors on the transmit record's gate and 126 and
125 on entry 4. The coverage of seed 1 alone must fail, and did: 116 of
160 banks seen open at each corner.

5 Clock controller testbench
============================

The testbench now keeps scan_en low in mission mode. test_mode rises with
scan_en low while scan_clk is held low, scan_en rises in test mode before
scan_clk runs again, and scan_en falls before test_mode when the test
ends. After a capture scan_clk stops until the sixth functional edge after
the last trigger has passed, because scan_en reaches every bank gate's test
enable and a rise ahead of a capture pulse would open every bank for it. The
integration notes allow scan_en to change 5 to 20 ns after any rising
scan_clk edge in test mode, which does not rule that out. The monitor flags
scan_en high in mission mode, and a run that raises it there (the bad case
``+mission_scan_en``) failed as required.

``make occ_sim`` passed 68 runs (32 seeds with and without flop delay on
the synthesized netlist, 4 on the RTL) in 4.3 min, and both bad cases
failed. ``make occ_timed_sim`` passed all 32 runs in 5.4 min, and the faulty
netlist failed at both corners. Its rule now lists every missed check on a clock
gate cell with the reset or test pin change ahead of it, and fails on any
miss more than 12.1 ns after such a change. It failed on 18 of them.

=====================================  =================  ====================
Missed checks on clock gate cells      r67 testbench      This testbench
=====================================  =================  ====================
All, 32 runs                           2,361              297
Controllers' own gates                 not split          3, asynchronous
Bank copies, asynchronous              not split          276
Bank copies, with no pin change ahead  not split          18 (rule fails)
=====================================  =================  ====================

Of the asynchronous ones, 71 lie in the power-up from the unknown start and
205 within 10 ns after a reset port fell or rose, in mission mode or in
shift. The 18 others are on the copies of u_fetch.g_ring[2] (seed 9, ss,
mission mode, 180 ns after rst_sys_n rose) and u_fetch.g_ring[0] (seed 14,
ss, capture, 137 ns after scan_en fell). A probe of seed 9 showed the ring
gate's enable and its decode of the request FIFO's head entry turning
unknown once the FIFO's read pointer reached entry 1, after the clk_sys
reset alone. Where the unknown value came from was not traced, and the
rule stays failing with it.

6 Testbench from a random start
===============================

The RTL failed the testbench from a random start in seeds 1 and 6 of
seeds 1 to 8 (72 of 96 runs passed), each with a read request at a random
address before any reset. A trace of seed 1 showed the u_fetch request
registers keeping their start values through the power-up reset. The
reset synchronizer's output (rst_sys_sync_n) was already low at time zero,
so the asynchronous reset behind it saw no falling edge. Driving the ports
high from time zero and low 1 ns later changed nothing, because the
synchronizers had not yet filled. The ports now start high and fall after
ten clk_tx cycles, once the controllers pass their clocks and the
synchronizers hold ones, and no output is judged before the fall.

=========================  ==================  ==================
Run set (12 runs each)     Before              After
=========================  ==================  ==================
RTL, zero start            12 of 12            12 of 12
RTL, seeds 1 to 8          72 of 96            96 of 96
Longest RTL run, random    6.3 s               8.8 s
Lockstep with release 1.0  12 of 12            12 of 12
=========================  ==================  ==================

Every RTL run stayed under 40 s, the longest from a zero start being slots
at 11.1 s. Sign-off's design, bench and coverage checks passed with the new
testbench (98.6% of lines and 97.5% of branches). Its mutant check was not
run.

The netlists keep passing from random starts, so no register needs a clock
edge during the reset. Sign-off's gate simulation (``signoff run --only
gatesim``) ran the new testbench on r67's synthesized netlist and on the
netlist of its routed DEF, each run from seeds 1 to 3 and from all ones,
and passed all 24 items (96 runs) in 12.5 min. Its runs took up to 22 s on
the synthesized netlist and 31 to 269 s on the routed one. A run of the
routed netlist in Verilator with the kit's zero-delay cell models failed
all 36 runs with the same wrong records from every start, so that way of
running it was dropped.

7 Open
======

The table lists what these runs do not cover.

==========================================  ==============================================================
Item                                        Reason
==========================================  ==============================================================
2,272 gate copies and their 8,408           every watched clock pin slows the simulation; their setup and
registers                                   hold checks are in the timing check reports
Always-enabled gates in simulation          no netlist with one has an SDF; the testbench watches such a
                                            gate like a bank whose enable is true at every pulse
Second capture pulse                        the states set the first pulse's enables; the second came as
                                            the design gave it
Metastability at a gate latch               the kit's latch model passes a pulse whole or not at all
18 unexplained misses in the clock          an unknown enable at two u_fetch ring gates after a reset of
controller runs                             clk_sys alone; its source was not traced
==========================================  ==============================================================
