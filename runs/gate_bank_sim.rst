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
reset alone. Section 7 traces both.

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

7 Misses at the fetch ring gates
================================

The misses were traced on the same files with the slow corner's SDF. The
simulator dumped every net of the block over windows of 15 to 280 us, and
a script walked back from each gate's GATE pin, cell by cell and clock edge
by clock edge, to the register that first held the unknown value or the
edge that changed it. The notifiers rest in these runs as in the rule, so
no unknown value comes from a missed check. The two seeds have different
causes.

7.1 Seed 9: no full reset after test mode
-----------------------------------------

Seed 9 leaves test mode at 4,280 ns and then resets clk_tx alone (5,026 to
5,128 ns), clk_sys alone (5,300 to 5,364 ns) and both (from 5,581 ns). The
shifts ahead of the exit had moved unknown values from registers that were
never written along the chains, so the block left test mode with some of
its registers unknown (u_status.other_held among them). In mission mode
they turned the status FIFO's write pointer (u_sts_fifo.wr_binary) unknown
at 4,364 ns. Only a full reset clears that pointer (specification, section
5.3), so it stayed unknown through the reset of clk_tx alone, and from it
the unknown value passed through clk_tx registers into the request FIFO.
The table gives the steps.

==========  ================================================  =====================================
Time (ns)   Register or net                                   Step
==========  ================================================  =====================================
5,224       status credit logic of u_status and u_sts_fifo    unknown write pointer
5,235       u_desc.ds_state[0], then [2] at 5,248             descriptor state machine
5,261       u_desc.job_active, job_half, capture_pipe[1]      descriptor job
5,300       enable of u_desc.u_ds_word_gate                   from u_desc.own_read_valid
5,312       u_desc.ds_word0, then ds_target[1] at 5,325       unknown clock from that gate
5,491       u_desc.dirty[0], then [1] and [2]                 ring update flags
5,519       request FIFO write enable (wr_valid)              from dirty through the request mux
5,529       u_req_fifo.wr_binary                              write pointer
5,542       request FIFO entries 0 to 2, kind and queue bits  every entry gate's enable unknown
5,544       GATE of u_fetch.g_ring[2].u_ring_gate             through the read mux
==========  ================================================  =====================================

The reset of clk_sys alone had flushed the request FIFO, and the clk_tx
side had written three ring updates into entries 0 to 2 before its write
enable turned unknown, so the read side held entry 0 valid. With the write
pointer unknown, the clk_tx edges at 5,542.2 to 5,542.4 ns loaded unknown
bits into the entry under that valid read, and the read mux took them to
the gate 5 to 31 ps inside the setup window of the clk_sys edge at 5,544.1
ns. With known values the pointer would name one entry, never the one under
a valid read, so the miss comes from the unknown state alone. The
integration notes, section 7.1, did not say that mission mode after a test
needs a full reset, and the testbench did not give one. It now gives a full
reset in the power-up order (both ports low for 8 to 12 clk_tx cycles,
rst_sys_n released first) after each exit from test mode, and the
integration notes require it.

7.2 Seed 14: the other domain's capture pulse
---------------------------------------------

Seed 14 misses in a capture of two triggers, where each controller gives
two pulses after each trigger at its own clock's phase. The shift had loaded
the request FIFO's read side with read pointer 0 and a write pointer
synchronizer stage that gave a seen write pointer of 15 at the first
clk_sys pulse of the second trigger, so entry 0 read as valid from 3,679.0
ns. The write side held write pointer 0 with entry 0's gate open. The clk_tx
capture pulse that left the clock leaf at 3,684.7 ns loaded entry 0, its
kind bit (u_req_fifo.storage[63]) rose at 3,685.7 ns, and through the read
mux the GATE of u_fetch.g_ring[0].u_ring_gate rose at 3,688.1 ns, 248 ps
before the last clk_sys pulse reached the gates. The setup check asks for 347
ps, and the 8 copies missed it by 93 to 120 ps.

::

   ss_100C_1v60_14 bank 3688136 occ_tb.dut.u_fetch.g_ring[0].u_ring_gate.u_cell_copy1 $setup short by 116 ps
   ss_100C_1v60_14 bank 3688132 occ_tb.dut.u_fetch.g_ring[0].u_ring_gate.u_cell $setup short by 103 ps

This is the design's own behaviour and a weakness in capture. The latch of
a gate closes while its enable changes, so the gate can pass a short pulse
or none, and the 49 ring copy registers of queue 0 (ring_log2, ring_index,
ring_phase, ring_base) can capture wrong or metastable values in such a
pattern. A walk of the routed netlist finds 18 bank gates whose enables
decode FIFO storage written in the other domain through the read mux. Only
the first was seen to miss.

=========================================================  ========  ==============================
Gates                                                      Clock     Storage read
=========================================================  ========  ==============================
u_fetch.g_ring[0] to [3].u_ring_gate, u_request_gate,      clk_sys   request FIFO, written on clk_tx
u_split_gate
u_desc.g_ring[0] to [3].u_fault_gate, u_current_gate,      clk_tx    data FIFO, written on clk_sys
u_word0_gate, u_write_gate; u_prefetch.g_row[0] and [1]
u_high_gate and u_low_gate, u_frame_gate
=========================================================  ========  ==============================

In mission mode the read side shows an entry as valid only after the write
pointer that passed it has crossed the synchronizer, and the write side
opens an entry's gate only once the read side has freed it, so an entry is
never written under a valid read. While the read side is empty its valid
term holds the enable low whatever the entry holds. None of the 32 runs
missed a check in mission mode after the change. In capture a pattern can
load any pair of pointers, which section 7.4 turns into a rule for the test
program. The RTL is unchanged.

7.3 Result
----------

The rule's check with no reaction time piped its list into grep -q. Under
the shell's pipefail the awk ahead of it failed on a broken pipe once the
list outgrew the pipe's 64 KB, which the new testbench's 414 lines did, so
the list is now written to a file first. The table compares ``make
occ_timed_sim`` on the testbench before and after the change. Both ran on
the copies of run r67's routed netlist and SDF, with two simulator threads
side by side.

========================================  =================  =================
Item                                      Before             After
========================================  =================  =================
Runs passed                               32 of 32           32 of 32
Missed checks on clock gate cells         297                414
Controllers' own gates                    3                  1
Bank copies, power-up                     71                 71
Bank copies, after a reset or test pin    205 (6.1 ns)       334 (7.8 ns)
change (latest)
Bank copies, unexplained                  18 (seeds 9, 14)   8 (seed 14)
Faulty netlist, both corners              fails              fails
Target                                    fails              fails
Wall time                                 5.0 min            4.1 min
========================================  =================  =================

The extra misses after pin changes come from the two full resets added to
each run and the new draws of the second round. Every one lies within 7.8
ns of a reset or test pin change. ``make occ_sim`` passed all 68 runs with the new
testbench in 3.1 min, and both of its bad cases failed. The gated bank
simulation was not run again, since its testbench is unchanged.

7.4 FIFO pointers in the capture states
---------------------------------------

The state of seed 14 is one that the design never reaches in mission mode,
so the fix belongs to the test program and not to the RTL. The FIFO's flush
handshake and Gray pointers keep a valid read and an open write apart for
any relation of the two clocks, and the capture pulses are edges of the
same clocks at their own rates. A capture that starts from a state that
mission mode reaches therefore ends in one, and no capture pulse can write
the entry under a valid read. This is an argument from the FIFO's design
and was not proved. A pattern that starts from another state only
risks a wrong or short capture in the banks behind the 18 gates, which the
next shift overwrites, so the rule hides no hazard of mission mode. The
integration notes (section 7.1) and the specification (section 5.4) now
require every pattern to load each FIFO's flush handshake open, each Gray
register as the code of its pointer, each synchronized copy equal to the
register that it copies or one step behind it, and the span from the write
side's copy of the read pointer to the write pointer within the depth. A
test program that cannot meet this must mask what the banks behind the 18
gates capture.

The testbench shifts only 6 to 12 places of the 849-flop chains, so it
cannot place the values through scan_in. At the last shift edge before each
capture it instead forces the scan multiplexer output of every pointer,
copy and handshake register (166 flops of the three FIFOs, found by name in
the netlist by ``scripts/fifo_pointers.py``) to a state drawn within the
rule, from a random stream of its own, so that the pin and clock stimulus
of each seed is unchanged. After the edge it checks that every register
holds its value. Seed 14 at the slow corner without the loads
(``+skip_fifo_load``) gave the same 8 misses at the same times as before,
and with the loads none.

::

   skip_fifo_load bank 3688136 occ_tb.dut.u_fetch.g_ring[0].u_ring_gate.u_cell_copy1 $setup short by 116 ps: unexplained
   FIFO loads: 12, 12 with registers off their values

The table compares ``make occ_timed_sim`` before and after the change, both
on the copies of run r67's routed netlist and SDF with two simulator threads.

========================================  =================  =================
Item                                      Before             After
========================================  =================  =================
Runs passed                               32 of 32           32 of 32
FIFO loads, registers off their values    none made          360, 0
Missed checks on clock gate cells         414                432
Controllers' own gates                    1                  2
Bank copies, power-up                     71                 71
Bank copies, after a reset or test pin    334 (7.8 ns)       349 (7.8 ns)
change (latest)
Bank copies, unexplained                  8 (seed 14)        10 (seed 11)
Faulty netlist, both corners              fails              fails
Seed 14 without the loads                 not run            fails (loads, 8 misses)
Target                                    fails              fails
Wall time                                 4.1 min            4.2 min
========================================  =================  =================

The loads hold, and seed 14 passes, but the rule still fails. Seed 11 at
the slow corner misses 10 setup checks, 105 to 131 ps short, at the copies
of u_fetch.g_ring[2].u_ring_gate, 123 ns after scan_en fell for a capture.
The load ahead of it put the request FIFO's read side at entry 3 with
entries 3 to 7 valid and its write side full, within the rule. A probe
showed the read pointer turning unknown at the first clk_sys capture pulse
(2,538.2 ns) and the write side's copy of it at 2,571.5 ns, just before the
misses. The FIFO's own registers were all known, so the unknown value came
from the pop request of u_fetch, which the valid read now lets through.
The shift moves the values of registers never written since the unknown
start along the chains, so the testbench's capture states are not fully
known, where a pattern's are. Where that unknown value came from was not
traced, and the rule keeps failing on these 10 misses. With the same
stimulus and no loads (the runs before the change) seed 11 had no miss.

A first version drew the loads from the stimulus stream, which changed
every run after its first load. It passed with 354 loads and no
unexplained miss, but its stimulus differed from the earlier runs, so it
proved nothing about seed 14 and is not counted.

``make occ_sim`` passed all 68 runs in 2.9 min with the new testbench, and
both of its bad cases failed. The loads apply to the routed netlist only,
since the RTL and the synthesized netlist have no chains.

The capture states of the gated bank simulation (section 2) do not keep to
the rule. Of their 63 FIFO loads (21 states, three FIFOs), 41 set a pointer
and leave its Gray register or copies at 0. That simulation missed no check
on those states, but it was not run again and its states were not written
again under the rule, so whether every bank still opens in a state within
the rule is not shown.

8 Open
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
10 missed checks in capture at              the request FIFO's read pointer turns unknown at a capture pulse
u_fetch.g_ring[2].u_ring_gate (seed 11)     after a load within the rule; the unknown pop request from
                                            u_fetch was not traced (section 7.4), and the rule fails
Gated bank states and the FIFO rule         41 of the 63 FIFO loads of the capture states break the rule of
                                            section 7.4; the states were not written again under it
Copies two steps behind                     mission mode can leave a copy of the data FIFO's write pointer
                                            two steps behind, which the rule and the loads leave out
==========================================  ==============================================================
