.. ----------------------------------------------------------------
.. occ_gate_misses.rst : clock gate misses after a reset in shift
.. ----------------------------------------------------------------

=====================================
Gate misses after a reset in shift
=====================================

1 Misses
========

The timed controller simulation of release 1.4 (run r104, commit 34ca9d9)
found 10 missed setup checks at clk_tx clock gates that its rule could
not put down to a reset or test pin of their own domain. For this trace
the layout was built again with ``make final`` from commit e12707b, whose
RTL, constraints and flow are those of commit 34ca9d9, its parasitics
were extracted by ``signoff run --only parasitics``, and ``make
occ_timed_sim TIMED_SEEDS=14`` gave the same 10 misses at the slow
corner. Seed 14 passes every check of the testbench at both corners.

The table lists the misses. Each is the setup check of a falling GATE
against a rising CLK of an sdlclkp_4 cell.

============================================  ======================  ===============  ============
Gate cell                                     GATE falls (ps)         Limit (ps)       Short by (ps)
============================================  ======================  ===============  ============
u_status.u_transmit_gate.u_cell_copy4 to 6    8,946,687 to 8,946,694  515 to 517       3 to 16
u_status.u_transmit_gate.u_cell_copy7 to 10   8,946,744 to 8,946,752  532              49 to 51
u_desc.g_ring[0].u_complete_gate.u_cell       8,946,789               463              31
u_desc.g_ring[1].u_complete_gate.u_cell and   8,946,790               471              40
its copy1
============================================  ======================  ===============  ============

The testbench's pin lines around them are these.

::

   pins at 8913894 ps: rst_tx_n 0 rst_sys_n 1 test_mode 1 scan_en 1
   pins at 8915593 ps: rst_tx_n 0 rst_sys_n 0 test_mode 1 scan_en 1
   pins at 8942036 ps: rst_tx_n 0 rst_sys_n 1 test_mode 1 scan_en 1
   pins at 8968751 ps: rst_tx_n 1 rst_sys_n 1 test_mode 1 scan_en 1

The reset is therefore not the full reset that follows mission mode, but
the reset of both domains that the testbench gives in the last shift of
each round, with scan_clk running. rst_sys_n rose 2.7 ns before a rising
scan_clk edge at the pin, which reached these gates 2.4 ns after the pin.

2 Path
======

Test mode bypasses the reset synchronizers (specification, section 5.3),
so the OR of the two reset ports reaches the clk_tx registers and gate
enables at once through u_rst_full_tx. The table gives the path from
rst_sys_n to the GATE pin of u_status.u_transmit_gate.u_cell_copy4, read
from the routed netlist.

=========================================  ===============================================
Cells                                      Function
=========================================  ===============================================
input1297 (buf_6) and five buffers         rst_sys_n
_050792_ (or2_4)                           rst_tx_n or rst_sys_n, the full reset's input
_058345_ (mux2_2, select test_mode)        u_rst_full_tx's bypass, rst_full_tx_n
load_slew24223 to rebuffer14435 (5 cells)  rst_full_tx_n buffers
_063051_ (nand2_1)                         done_valid or not rst_full_n, from u_stream
load_slew24265 (buf_6)                     GATE of the transmit gate's copies
=========================================  ===============================================

The complete gates of rings 0 and 1 take the same rst_full_tx_n net,
through rebuffer14432 and then rebuffer14498 or rebuffer14491, into a
nand2_1 of their own (_079282_ and _081656_).
done_valid and the rings' complete_load are low in the reset, so each
enable falls when rst_full_tx_n rises, 4.65 to 4.75 ns after the pin.
That lies within the 11.111 ns that the shift constraints give every
path from a reset port.

3 Conclusion
============

The misses are no fault of the design. Every missed gate is an sdlclkp
cell whose SCE pin is scan_en, through an even number of inverters (8
for the transmit gate and ring 0, 4 for ring 1) from the pin, and scan_en was high from
8,913,894 ps to past 8,968,751 ps. The cell's latch takes GATE or SCE, so
its input stayed high while GATE fell, and GCLK passed every scan_clk
pulse. The kit's Liberty gives the setup and hold arcs of GATE with no
condition on SCE, so the delay file checks them in shift too. A copy of
the testbench that watched the 10 cells from 8.9 to 9.0 us (not
committed) saw each GATE change with SCE at 1, and at every cell 3 rising
CLK edges, 3 rising GCLK edges and no GCLK high phase shorter than
19,911 ps.

The other modes give the enable no untimed change either. In capture both
reset ports must be high (integration notes, section 7.1), and in mission
mode u_rst_full_tx releases rst_full_tx_n on a clk_tx edge, two edges
after clk_tx runs with the port high, so the enable is a register path that sign-off times. The
registers behind these gates are not held in reset here, since
rst_full_tx_n releases them, but no missed recovery or removal check came
in the same window.

The rule of the timed simulation excuses a miss only after a reset port
of the gate's own domain, and counts these as unexplained. It does not
follow rst_sys_n into clk_tx through the full reset's OR in test mode,
and it does not see that scan_en masks GATE. The shift constraints also
assume that the tester changes the resets only with every clock stopped,
while the testbench releases them with scan_clk running. With the rule as
it stands, the timed simulation passes on this stimulus only if such a
release misses no gate check by chance. Neither the rule nor the
testbench was changed here.

4 Not checked
=============

Only seed 14 was run, at both corners. The other seeds of run r104 were
not run again on this layout. GCLK was watched at the 10 missed cells
only, and the other gates whose enables take rst_full_tx_n were not
examined.

5 Stimulus changed
==================

The testbench now stops scan_clk at a falling edge before it changes a
reset in shift, and starts it again two periods after the last change, as
the shift constraints ask of the tester. On the layout of the repaired RTL
(run r108) the timed simulation then passes all 16 seeds at both corners,
with 3,485 missed checks on bank gates, every one within 11.111 ns of a
reset or test pin change of its own domain, and none unexplained. Without
the FIFO loads, no seed from 1 to 16 then misses a gate check at the slow
corner, so that bad case now requires only the failed check of the loaded
values (run record r108).
