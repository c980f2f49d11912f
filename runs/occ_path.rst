.. ----------------------------------------------------------------
.. occ_path.rst : clock controller output path
.. ----------------------------------------------------------------

=====================================
Clock controller path
=====================================

1 Design
========

Release 1.2 misses the specification's clock insertion at the slow corner
by 0.020 ns in func and capture and by 0.127 ns in shift (run r67). On its
layout the clk_tx controller's sdlclkp_4 gate took 0.37 to 0.41 ns, the
scan gate 0.42 to 0.53 ns in shift, and the mux2_8 after them 0.32 to
0.33 ns, in every mode. This revision shortens that output path in the RTL
and keeps the controller's function.

Each branch is now gated by an enable latch (dlxtn_1, open while the
branch's clock is low) and a NAND2 (nand2_4) of the clock and the latched
enable. A nand2_8 merges the two inverted gated clocks, so the output is
``(clk_func & func_latched) | (scan_clk & scan_latched)``. Every cell sits
in a wrapper of its own (``txe_clock_latch``, ``txe_clock_nand``,
``txe_clock_merge``). The registers, the handshake and the pulse count are
those of release 1.2. The functional gate's enable is unchanged, and the
scan gate's enable is scan_en and the mux's old select
(``scan_select && test_mode``).

The output has no select, so it is a mux only while the two latched
enables are never high together. The handshake keeps them apart.
scan_select rises only once func_released has crossed to scan_clk, and
func_released is set only while the functional gate is closed and owes no
pulse. The functional gate opens again only after a trigger and once
scan_select_seen is low, and scan_select has fallen by then, on the
falling scan_clk edge after the trigger. A falling test_mode closes the
scan gate through its open latch at once, and the functional gate opens
only after the mode synchronizer. Each latch changes only while its own
clock is low, so no handover puts an edge on the output. The argument
rests on the clk_func rate that the first shift pulse already needs (above
about 60 MHz, integration notes, section 7.2).

The first version of the scan enable left out test_mode and used the
select register alone. In the simulation with 1 ns flop delays (seed 15)
test_mode fell 0.68 ns before a rising scan_clk edge, the register's
reset came 0.32 ns after that edge, and the scan gate passed a whole
scan_clk pulse in mission mode:

::

   occ_tx: error at 8273418 ps: scan_clk pulse outside shift
   occ_sys: error at 8306614 ps: low phase of 13196 ps, 19999 ps needed

The mux had taken test_mode into its select directly. The enable now
does the same, and the run passes.

2 Constraints
=============

The timer infers a clock gating check on each gate's NAND2, whose enable
pin is driven by the latch, and none on the merging NAND2, whose inputs
are both clocks. This was read in OpenSTA on the synthesized netlist with
ideal clocks: setup and hold are met on the functional gates' NAND in func
and capture (hold +0.44 ns, setup +5.14 ns on u_occ_tx) and on the scan
gates' NAND in shift. No new exception is needed. The mux's case analysis
and disabled arcs are gone. In shift and capture the idle gate's latched
enable (pin B of its NAND) is held at 0, which stops the idle clock at that
NAND. Registers of u_select and u_fetch then read clk_tx and clk_sys in func
and capture and scan_clk alone in shift. In func the low scan_clk already
closes the scan gate.

3 Delays
========

The table gives the Liberty delay of the rising output path at the slow
corner (ss, 100 C, 1.60 V), nominal, in OpenSTA on a small netlist of both
structures. Loads and input slews are those of run r67's routed layout with
sign-off's extraction: the gate's output wire (13.4 fF on the clk_tx side,
10.4 fF on the scan side of u_occ_tx, 1.5 and 0.7 fF at u_occ_sys), the
root load (22 fF into a clkinv_8 at u_occ_tx, 77 fF into a clkinv_16 and
36 fF of wire at u_occ_sys), and input slews of 0.19 ns (clk_tx),
0.33 ns (scan_clk at u_occ_tx), 0.12 ns (clk_sys) and 0.06 ns (scan_clk at
u_occ_sys). The new cells' own pin loads are counted.

==========================  ===========================  ===========================  ========
Path (ns)                   Release 1.2                  This revision                Gain
==========================  ===========================  ===========================  ========
u_occ_tx, clk_tx            0.390 gate + 0.331 mux       0.202 NAND + 0.148 merge     0.371
                            = 0.721                      = 0.350
u_occ_tx, scan_clk          0.427 gate + 0.328 mux       0.240 NAND + 0.171 merge     0.343
                            = 0.755                      = 0.412
u_occ_sys, clk_sys          0.313 gate + 0.425 mux       0.133 NAND + 0.222 merge     0.382
                            = 0.738                      = 0.356
u_occ_sys, scan_clk         0.291 gate + 0.424 mux       0.110 NAND + 0.237 merge     0.368
                            = 0.716                      = 0.348
==========================  ===========================  ===========================  ========

A nand2_4 merge would be 0.013 ns faster into u_occ_tx's 22 fF, but
0.06 ns slower into u_occ_sys's 77 fF, so the nand2_8 is kept on both.
The falling path also shortens (0.61 ns of mux fall alone before, 0.36 ns
for both NAND cells now), so the output's high phase comes closer to the
clock's. Each gate puts 10.2 fF on its clock net (nand2_4 and dlxtn_1)
where the sdlclkp_4 put 4.0 fF.

With the same tree, the clk_tx insertion of run r67 would fall by about
0.39 ns derated, to about 3.63 ns in func and 3.77 ns in shift. The skew
figure counts only the derates of the shared path, so it would fall by
about 0.04 ns, to about 0.65 ns in func and 0.66 ns in shift, still over
0.6 ns. These are estimates
from Liberty and r67's tree, not the figures of a layout.

4 Runs
======

Every run used the build folder of this revision with the synthesized
netlist of its final RTL.

=========================================  ====================================================
Run                                        Result
=========================================  ====================================================
Synthesis (``make synth``)                 51,198 cells (416 buffers, 12,954 registers with
                                           the 4 latches), against 51,056 for release 1.2's RTL
                                           in the same build; the controllers hold exactly 4
                                           dlxtn_1, 4 nand2_4 and 2 nand2_8 and no mux2_8
Clock controller simulation                68 of 68 runs pass (32 seeds without and with 1 ns
(``make occ_sim``, no cell delays)         flop delays, 4 RTL seeds); 3,132 handovers, the
                                           latched enables both low for at least 27.8 ns
                                           between branches and never high together; both
                                           faulty copies fail as they must
RTL testbench (``scripts/run_bench.py``)   12 of 12 runs pass, 2,500 Mb/s, release latency 6
Equivalence (``make equiv_synth``)         equivalent, exit 0 in 59 s
Lockstep against release 1.0               12 runs, no mismatch
Sign-off, early, on the netlist            sdc, constrained and exceptions pass in every mode
Sign-off, lock, design, bench, coverage,   lock, design and bench pass; coverage 98.6% of lines
mutants, equiv (``-j 4``)                  and 97.5% of branches; mutants 27 of 30 (90%) and 15
                                           of 20 in control logic (75%); equiv stopped with an
                                           error for want of the layout (section 5)
=========================================  ====================================================

The faulty copy with the functional latch of u_occ_tx held open fails on
runt pulses and on nine branches opening while the output was high. The
copy with that latch held at 1 is counted by the new check:

::

   occ_tx: branch handovers 0, both enables low for at least 140737488355327 ps, both high 9 times

Sign-off's new draw of mutants has one in the controller among its
survivors: survivor 9, the scan gate's latched enable of u_occ_tx stuck at
0 at its NAND, so that no shift pulse passes. The block's testbench never
enters test mode, so nothing at its ports can show it. The clock
controller testbench catches it: on a copy of the RTL with that enable
held at 0 in both controllers, seeds 1 and 2 fail with ``0 shift pulses
over 7 shift edges, 2 expected`` and the like. Sign-off does not count that
testbench, which reaches inside the block. The block's testbench has since
been given a shift check in its config run, which catches survivor 9
(record of the shift poll).
It takes the place of run r67's mutant 9, a reset synchronizer stage that
the testbench caught, so the count falls from 28 to 27 of 30. The other
survivors are those of run r67: 23 and 26 are its 21 and 24 in the frame
entries, and 91, 92, 97, 99 and 103 are unchanged.

The synthesized count differs from release 1.2's by 142 cells, of which
the controllers account for 4. The rest is mapping across the block, which
moved between 51,126 and 51,198 cells over two builds of this revision
whose RTL differed by one AND term.

5 Not run
=========

No layout was built, so the clock tree script, the timed clock controller
simulation, the scan shift simulation, the gated bank simulation and
sign-off's layout and timing checks have not seen this controller. The
insertion and skew above are estimates. The sign-off check ``equiv`` needs
the layout's DEF and views, and it stopped with an error here.
``structure`` is also a check of the final netlist, so the [[allow]] entry
for the four latches has not yet been matched by a run. The controller's
cells run in the netlist simulation on the behaviour models of
``tb/models``, as the gate and mux did before.
