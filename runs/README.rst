.. ----------------------------------------------------------------
.. README.rst : layout runs of the txe block
.. ----------------------------------------------------------------

=====================================
Layout runs
=====================================

1 Runs
======

Every run of the layout flow has a row in ``runs.csv``, also one that
stopped, and each run that decided something has a short record beside it.
A run is one ``make place`` from the netlist of synthesis to detailed
placement. The flow, its hooks and its settings are described in
``flow/config.mk`` and the scripts it names.

Placed timing is read by ``flow/report_timing.tcl`` in one session per mode,
on estimated wires with ideal clocks, with the constraints' 5% derate and
setup uncertainty. Setup is read at the slow corner (ss, 100 C, 1.60 V) and
hold at the fast corner (ff, -40 C, 1.95 V). The SRAMs have a typical view
only, so paths through them are estimates. Congestion is read from a trial
global route of the placed design that is not kept.

The constraint check stopped the flow at global placement while the scan
outputs had no output delay in the functional and capture modes (record
r01). Runs r02 to r09 were finished with the checks of global placement
reporting instead of stopping. The supply and constraint name checks passed
in each of them, and every other check stopped the flow as usual. From run
r10 on the scan outputs are constrained and every check stops the flow. Runs
r10 and r11 gated them by scan_en, and from r12 on each output is timed
against its own chain's clock (record r10).

2 Columns
=========

The table gives the meaning of each column of ``runs.csv``.

======================  ===========================================================
Column                  Meaning
======================  ===========================================================
run                     run name, in the order run
netlist                 synthesized netlist, as listed in section 3
stage                   last stage reached
cells                   placed instances, taps left out
area_mm2                cells, taps and macros
util_pct                area over the L core of the floorplan
clk_tx_wns_ns           worst setup slack of clk_tx in func mode
clk_tx_tns_ns           total negative setup slack of clk_tx in func mode
clk_sys_wns_ns          worst setup slack of clk_sys in func mode
clk_sys_tns_ns          total negative setup slack of clk_sys in func mode
capture_clk_tx_wns_ns   worst setup slack of clk_tx in capture mode
capture_clk_sys_wns_ns  worst setup slack of clk_sys in capture mode
hold_wns_ns             worst hold slack over all modes
overflow_edges          gcell edges over capacity in the trial global route
overflow_tracks         tracks by which those edges are over
drc                     router violations, once routed
minutes                 wall time of the run's make calls, 6 threads
record                  record that covers the run
======================  ===========================================================

An empty field was not measured: a run that stopped has no placed figures.
From run r14 on, the runs go to GDS and the figures are sign-off's, read
from its report on the routed layout with extracted parasitics. The clk_tx
WNS columns of func and capture then hold the worst setup slack of the mode
over both clocks at the slow corner (recovery included), the clk_sys columns
stay empty, and the hold column is the worst over every mode and corner.
area_mm2 is cells and macros without taps, util_pct is sign-off's
utilization taken from the bounding core to the L core, the overflow
columns count the final global route, and minutes include the sign-off run.
A run of some sign-off checks alone leaves the layout columns empty.

3 Netlists
==========

The RTL changed while these runs were made, and each run took the netlist of
the day. The table identifies the netlists by their registers, as the scan
swap counted them.

=======  ==============  ===============  =========  ===================
Netlist  clk_tx flops    clk_sys flops    Unscanned  Cells of synthesis
=======  ==============  ===============  =========  ===================
A        10,477          2,006            46         not recorded
B        10,585          2,006            46         not recorded
C        10,673          2,006            46         61,418
D        10,673          2,006            46         61,418
E        8,168           1,809            46         44,474
F        8,907           1,815            46         45,595
G        8,859           1,815            46         46,219
H        8,859           1,815            46         45,712
I        8,859           1,815            52         45,743
=======  ==============  ===============  =========  ===================

Netlists A to D have eight queues, and E to I have four. Netlist H has the
clock controllers' test_mode cut (commit 3fc8831), and netlist I their
reset synchronizer and the longer cut (commit c7fb92c), which is the RTL
freeze. Netlists C and D have the
same size, and between runs r06 and r08 the power grid script changed too, so
their difference is not the netlist's alone.

Netlist N (runs r35 to r49) is the clock-gated RTL of release 1.1, and
netlist O (runs r50 and r51) the same RTL with its FIFO storage declared as
packed arrays. Netlist O has 11,031 clk_tx and 1,867 clk_sys scan flops, 52
unscanned, and 51,048 cells of synthesis. Netlist P (runs r93 to r99) is the
RTL of release 1.3, whose clock controllers gate each branch with a latch
and a NAND2 in place of the gate cell and mux, with 51,198 cells of
synthesis. Netlist Q (run r100) adds the ring position, reset crossing,
release mask and clock controller repairs to P, netlist R (runs r101 and
r102) the repaired gate walk, and netlist S (runs r103 and r104, release
1.4) the repaired head dispatcher and the poll after a reset of clk_tx
alone, with 55,072 cells of synthesis. Netlists T to W (runs r105 to r114)
carry the gate walk repairs of release 1.5 as they were merged, and netlist
W (runs r108 to r114, release 1.5) adds the fetch unit's and the clock
controllers' repairs. Netlist X (runs r115 to r118) is the RTL of the walk
share, the forward jump repair and the undo of a taken change (56,877
cells of synthesis in r118), and netlist Y (run r119, release 1.6) adds
the front's follow of W after a resync.

4 Records
=========

The records below each cover one decision.

=============================  =========  ==================================================================
Record                         Runs       Decision
=============================  =========  ==================================================================
r00_flow_checks.rst            none       the flow's stop checks, each seen to fail on a bad input
r01_constraint_check.rst       r01        unconstrained endpoints counted as sign-off counts them
r02_clock_root.rst             r02 r03    the clk_tx clock controller held at the inner corner
r04_register_reach.rst         r04-r07    clk_tx registers pulled within 2.0 mm of the inner corner
r08_placement.rst              r08 r09    placed result at eight and four queues, worst paths, early sign-off
r10_scan_outputs.rst           r10-r12    scan outputs constrained outside shift, ports tied to domains
r13_ci_placement.rst           r13        placed design of the CI run, early sign-off excerpt
r14_first_signoff.rst          r14        first routed layout and whole sign-off, repair in one mode only
r15_test_mode_repair.rst       r15        repair in every mode, branch matched on global routes
r16_second_signoff.rst         r16        second whole sign-off, fill streamed, controller faults found
r17_clean_signoff.rst          r17-r20    sign-off from a clean checkout, hub spread, RTL freeze
r21_eco_stage.rst              r21-r23    ECO stage and branch trim, room for wires from 80% of demand
r24_occ_delays.rst             r24        clock controllers simulated with the layout's delays, tester timing
handoff_readback.rst           none       hand-off views read back, port wires shorted in the timing views
frame_buffer.rst               none       paged frame buffer: bench before and after, synthesis, review fixes
r25_paged_closure.rst          r25-r33    layouts of the paged buffer, tree sizing and trim in the ECO stage
r34_release.rst                r34        sign-off run of release 1.0 from a clean checkout, SIGNOFF PASS
r35_clock_gating.rst           r35-r47    power of release 1.0, bank duty, layouts of the gated netlist
r51_release.rst                r48-r51    sign-off runs of release 1.1, SIGNOFF OPEN with the mutant bar
route_overflow.rst             r52-r78    ptp_time pins at C not kept; west arm columns 160 um apart, rows east of the passage free
r56_clock_roots.rst            r56-r66    clock budget and attempts: builder settings, trunk, root, last stage
gate_bank_sim.rst              none       every bank gate with delays, scan_en rule, random starts (r67)
r67_release.rst                r67        sign-off run of release 1.2 from a clean checkout
occ_path.rst                   none       clock controllers' latch-and-NAND gates in place of gate cells and mux
occ_reset_sweep.rst            none       controller simulation with swept resets of one domain, rule by domain
r80_clock_structure.rst        r80-r98    designed last stage, controller path and own top against the budget
mutants_13.rst                 none       tests and a proof for the mutant survivors of release 1.2
shift_poll.rst                 none       the config run's shift check, which catches the controller's mutant 9
r99_release.rst                r99        sign-off run of release 1.3 from a clean checkout
dispatch_records.rst           none       head loads while a record or a cache read waits, status place at the last entry
r100_repairs.rst               r100-r103  layouts of the repaired RTL: clock root repeater, kept nets in the ECO, trunk buffer
r104_release.rst               r104       sign-off run of release 1.4 from a clean checkout
r105_walk_repairs.rst          r105-r113  layouts of the gate walk repairs, ECO open gate split, clock reach, antenna buffers
r114_release.rst               r114       sign-off run of release 1.5 from a clean checkout
mutants_15.rst                 none       tests for survivors 7 and 99, reasoning for the other six
r115_walk_share.rst            r115-r118  layouts of the walk share and undo, held port buffer sized, controller's delay cell
mutants_16.rst                 none       survivors of release 1.6's draw, 93 caught outside sign-off's bench
r119_release.rst               r119       sign-off run of release 1.6 from a clean checkout
=============================  =========  ==================================================================
