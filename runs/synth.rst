.. ----------------------------------------------------------------
.. synth.rst : trial synthesis and the queue count
.. ----------------------------------------------------------------

=====================================
Trial synthesis and the queue count
=====================================

1 Run
=====

The RTL of commit e4ee378 was synthesized at each queue count from 4 to 8
with ``make synth_sweep``. Synthesis used the slow corner of the cells
(ss, 100 C, 1.60 V) and the typical view of the SRAMs, and was timed by the
functional constraints alone. Registers keep their names, and constant or
equal registers are not merged, which costs a few percent of cells. Figures
that rest on the SRAM views are estimates.

2 Cell counts
=============

The table gives the cells of each build. The count without buffers and ties
includes the eight SRAM macros. The cell area leaves out the macros'
1.901 mm2.

==========  ======  =======  ====  ======================  =========  =========
NUM_QUEUES  Cells   Buffers  Ties  Without buffers, ties   Registers  Cell area
==========  ======  =======  ====  ======================  =========  =========
4           44,492  370      2     44,120                  10,023     0.485 mm2
5           49,411  461      2     48,948                  10,700     0.528 mm2
6           54,408  593      2     53,813                  11,375     0.574 mm2
7           57,641  674      2     56,965                  12,050     0.608 mm2
8           61,418  742      2     60,674                  12,725     0.649 mm2
==========  ======  =======  ====  ======================  =========  =========

Each queue adds about 4,200 cells. The value nearest 37,000 cells is
NUM_QUEUES = 4, and even that build is 20% above the target. The locked
limits give a planned size of 74,000 cells, twice the requirements' 37,000,
which ``signoff/pending`` lists; at the requirements' figure the size check's
bar of 1.5 times admits 55,500 cells, which every count up to six meets.

3 Units
=======

A build that kept the units apart shows where the cells go. It has 61,623
cells at eight queues, because no logic is shared across the unit borders.
The table compares each unit with its first estimate in the specification,
section 2 (Units).

=================  ======  ========
Unit               Cells   Estimate
=================  ======  ========
``txe_gate``       20,619  4,500
``txe_heads``      8,848   6,000
``txe_desc``       8,406   5,000
``txe_prefetch``   7,901   2,000
``txe_cdc_fifo``   4,214   7,000
``txe_select``     3,164   3,000
``txe_fetch``      2,559   3,500
``txe_release``    2,472   1,200
``txe_stream``     1,431   1,200
``txe_regs``       1,184   2,000
``txe_status``     578     1,200
``txe_occ`` (two)  98      100
=================  ======  ========

The gate unit holds a third of the block, at 4.6 times its estimate, so it
decides the size more than the queue count does.

4 Timing at synthesis
=====================

By the synthesis estimate of the layout, both clocks meet at every queue
count, with 0.10 to 0.27 ns to spare. Synthesis trades all spare time for
area, so the estimate sits near zero by design.

The timing report of synthesis, with ideal clocks and wires by fan-out alone,
is more pessimistic. At eight queues 2,034 of 21,713 clk_tx endpoints and 19
of 4,136 clk_sys endpoints are worse than the period. Asynchronous reset nets
are left unbuffered for layout, and their recovery checks are not counted
here. The table gives the worst groups of paths by start and end register.

=========  ==============================  ====================================  ========
Clock      Start                           End                                   Slack
=========  ==============================  ====================================  ========
clk_tx     ``u_gate.walk_pos``             ``u_gate.walk_state``                 -3.32 ns
clk_tx     ``u_gate.oper_cycle``           ``u_gate.entry_end``                  -2.94 ns
clk_tx     ``u_gate.oper_cycle``           ``u_gate.cycle_end``                  -2.87 ns
clk_tx     ``u_heads.calc_stream_scaled``  ``u_heads.stream_duration``           -2.83 ns
clk_tx     ``u_gate.oper_cycle``           ``u_heads.latest_start``              -2.82 ns
clk_tx     ``u_gate.div_rem``              ``u_gate.pend_time``                  -2.71 ns
clk_tx     ``u_gate.copy_elapsed``         ``u_gate.run_step``                   -2.45 ns
clk_tx     ``u_heads.calc_frame_scaled``   ``u_heads.g_head[*].frame_duration``  -2.14 ns
clk_tx     ``u_release.wire_time``         ``u_gate.div_dividend``               -2.13 ns
clk_tx     ``u_release.start_time``        ``u_release.open_time``               -2.05 ns
clk_tx     ``u_gate.div_dividend``         ``u_gate.div_rem``                    -1.89 ns
clk_tx     ``u_gate.oper_cycle``           ``u_prefetch.victim_key``             -1.77 ns
clk_tx     ``u_regs.mac_offset``           ``u_release.offset_lead``             -1.48 ns
clk_sys    ``u_fetch.split_addr``          ``u_fetch.split_addr``                -1.02 ns
clk_sys    ``u_fetch.split_addr``          ``u_fetch.split_beats``               -0.49 ns
=========  ==============================  ====================================  ========

Most of these are 64-bit sums and compares of the gate unit, its divider,
and the duration products of the head unit. The operational cycle time
starts many of them. The first placement of the layout flow, from this same
netlist, met both clocks in every mode (clk_tx +0.52 ns and clk_sys +1.81 ns
in the functional mode at the slow corner, before the clock tree), so the
report overstates these paths. They remain the first candidates for an extra
pipeline stage if routing or the clock tree takes that margin.

5 Equivalence
=============

The equivalence check proved the synthesized netlist of commit e4ee378 equal
to its RTL in 28 s. Two altered copies of a synthesized netlist were refused.
A NAND2 changed into an AND2 in the logic before ``tx_valid`` gave a
difference in 104 s. An AND2 changed into an OR2 deep in the gate unit gave
no answer within 745 s, which fails the check as well. The placed netlist of
the layout flow, with its scan chains stitched, scan_en held at 0 and
scan_out left out on both sides, was proved equal to the RTL of commit
e4ee378 in 30 s.

6 Constraints before placement
==============================

The constraint check of sign-off before placement, run on the synthesized
netlist in all three modes, found the constraints complete and every
exception with its reason. Six items of its constraint check fail, because
the specification's port limits give no driver for the clock, reset and test
ports, and no budget, load or driver for the functional ports in shift. With
such entries added to a trial configuration, every item passed.

7 Not run
=========

Synthesis times the functional mode only. Shift and capture were checked for
complete constraints before placement and are timed by the layout flow. No
figure here comes from extracted wires.

8 Queue reads at five to seven queues
=====================================

8.1 Cause
---------

Queue numbers are three bits wide at every queue count, so at five to seven
queues a number can index past the end of a per-queue array. Simulation
gives x there and the netlist any value. Synthesis warns once for each array
that can be read so, but its log shows at most 20 warnings of one kind and
counts the rest. The 21 reads counted at five queues were 20 warnings and one
more. ``make synth_reads`` now lists every such read at each queue count and
fails on any. It read 21 at five and six queues and 23 at seven for the RTL of
commit 2b51060.

8.2 Fix
-------

The descriptor unit, the heads, the comparator tree and the release now read
a per-queue array by comparing the queue number with each queue that exists,
and take 0 for any other number. No array is padded. By reading the sources,
every queue number that indexes these arrays comes from a pick over the
queues that exist, so the function at the ports does not change. The
testbench at four queues gives the same results before and after the
change. The reads of the prefetch unit are left to the
frame buffer redesign, which rewrites that unit.

The table gives the reads of ``make synth_reads`` before and after commit
02d76ab.

==========  ===========================  ============================
NUM_QUEUES  Reads, commit 2b51060        Reads, commit 02d76ab
==========  ===========================  ============================
4           0                            0
5           21 (7 in the prefetch unit)  7, all in the prefetch unit
6           21 (7 in the prefetch unit)  7, all in the prefetch unit
7           23 (7 in the prefetch unit)  7, all in the prefetch unit
8           0                            0
==========  ===========================  ============================

8.3 Cell counts
---------------

``make synth_sweep`` was run on three commits with the settings of section 1:
2b51060 before both changes, fe864e5 with the MAC framing (a line gap per
head and the release count of section 3 of the specification), and 02d76ab
with the guarded reads as well. The table gives the cells, with the buffers
and registers of 02d76ab. The cell area leaves out the macros' 1.901 mm2.

==========  =======  =======  =======  =======  =========  =========
NUM_QUEUES  2b51060  fe864e5  02d76ab  Buffers  Registers  Cell area
==========  =======  =======  =======  =======  =========  =========
4           45,743   45,800   45,796   437      10,762     0.507 mm2
5           50,271   50,587   50,307   422      11,443     0.546 mm2
6           54,080   54,202   54,425   467      12,123     0.587 mm2
7           58,240   57,668   57,508   522      12,803     0.621 mm2
8           61,384   61,293   61,770   838      13,483     0.665 mm2
==========  =======  =======  =======  =======  =========  =========

The MAC framing adds 35 registers at four queues. The counts move in both
directions by up to 1% between the three commits, also where logic was only
added (seven queues, 2b51060 to fe864e5), so changes of this size lie within
the variation of synthesis.

8.4 Timing and equivalence at four queues
-----------------------------------------

By the synthesis estimate of the layout, both clocks meet at four queues with
0.11 ns to spare (0.12 ns at 2b51060). With ideal clocks and wires by
fan-out alone, the worst clk_tx path misses by 2.93 ns (from
``u_gate.oper_active`` to ``u_heads.latest_start``) and the worst clk_sys
path by 1.34 ns (``u_fetch.split_addr``), against 2.36 ns and 0.74 ns at
2b51060. Section 4 explains why these figures overstate the paths. The
clk_sys paths are unchanged in the RTL, and their figure moves between 0.56
and 1.84 ns across the fifteen builds, so these figures change with the
synthesis draw more than with the RTL.

The equivalence check proved the netlist of commit 02d76ab at four queues
equal to its RTL in 26 s.

8.5 Not run
-----------

The counts at five to eight queues are trial builds. The frame buffer
redesign changes the prefetch and stream units, a slot width and the data
FIFO tag, so it will change every count above. The sweep and
``make synth_reads`` are run again after it, and they must then find no read
past an array's end at any queue count. No layout was run for this record.
