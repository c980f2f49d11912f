# Bissau-TXE

Bissau-TXE (`txe`) is the launch-time transmit engine of one port of a
2.5 Gb/s TSN end-station controller, in sky130 with the sky130hd cells at
78.125 MHz. It fetches descriptors and frame data for its transmit queues
over an AXI4 read master on the fabric clock, holds each queue's next frame
until its launch time and its IEEE 802.1Qbv gate allow it, and streams the
frame to the MAC at one 32-bit word per cycle. Frames are staged whole in a
paged frame buffer of four SRAMs. Configuration travels in band as
descriptors, and every frame and configuration descriptor is reported on a
64-bit status stream. The block is one flat level of about 56,000 cells and
eight SRAM macros on an L-shaped outline, with three clocks (clk_tx,
clk_sys, scan_clk), one clock controller per fast clock, clock-gated
register banks, and three modes (func, shift, capture). It is taken from
RTL to GDS by the scripts of this repository.

![Routed layout of release 1.6 (run r119): the L with the MAC notch at the northeast, frame buffer macros in the south arm, gate list and descriptor cache macros in the west arm with a 160 um channel between their columns, the clk_tx clock controller toward the middle of the west arm](doc/txe_routed.png)

The specification is `doc/specification.rst`, the ports, formats and
registers are in `doc/interface.rst`, the design review is
`doc/design_review.rst`, and chip integration notes are in
`doc/integration.rst`.

## Releases

Each release is named by its commit; the repository has no release tags.

| Version | Commit | Run | Sign-off verdict | Own checks |
|---|---|---|---|---|
| 1.0 | 9f07068 | r34, `make signoff` on a clean checkout | SIGNOFF PASS, 30 pass | every one passed |
| 1.1 | 3a7f5b1 | r51, `make signoff` on a clean checkout | SIGNOFF OPEN: 29 pass, the mutant bar open and listed | clock insertion and skew missed |
| 1.2 | 450db0d | r67, `make signoff` on a clean checkout | SIGNOFF PASS, 30 pass | clock insertion and skew missed; 2 of 36 hand-off view slacks over 10 ps |
| 1.3 | 1cdf9d1 | r99, `make signoff` on a clean checkout | SIGNOFF PASS, 30 pass | 17 of 21 pass; the timed clock controller simulation, the gated bank simulation, the timing triage and the hand-off read-back failed |
| 1.4 | 34ca9d9 | r104, `make signoff` on a clean checkout | SIGNOFF PASS, 30 pass | 18 of 22 pass; the clock controller simulation without and with delays, the gated bank simulation and the timing triage failed; all but the timed controller simulation pass with the scripts fixed after the release commit |
| 1.5 | 1473184 | r114, `make signoff` on a clean checkout | SIGNOFF PASS, 30 pass | 21 of 22 pass; the hand-off read-back failed on two view slacks 11.7 ps optimistic against 10 ps |
| 1.6 | 7edb67e | r119, `make signoff` on a clean checkout | SIGNOFF PASS, 30 pass (with the lock beside the clone) | 21 of 22 pass; the clock tree check failed on scan_clk in shift at ss, 4.020 ns of insertion and 0.664 ns of skew against 4.0 and 0.6 |

Release 1.0 remains the signed-off release: only a SIGNOFF PASS with every
own check passing signs a level off, and release 1.6 misses that by the
shift clock tree's insertion and skew alone.

Release 1.6 repairs the gate walk faults listed below, each with a
testbench run that fails on the RTL before its repair and passes on this
one. The lockstep check runs five testbench runs on this RTL and on release
1.0's side by side and finds their outputs equal at every clock edge. The
figures below come from run r119 (`runs/r119_release.rst`) unless the table
names another run. The layouts r115 to r118 of an earlier state of this RTL
(commits a28a183 to 2417e25) are recorded in `runs/r115_walk_share.rst`;
none became a release. The commits of earlier releases stay buildable as
they are.

## Status

Run r119 gave **SIGNOFF PASS** at txe on the layout of release 1.6: all 30
checks passed, the lock included, and frozen, levels, faults and record do
not apply (the run wrote its figures to `runs/signoff.csv`). Its first
sign-off call ran without the lock beside the clone and passed the other
29; the second, on the same layout, passed all 30 with the same figures.
Every mode (func, shift, capture) closes timing at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics, the mutant bars
are met (28 of 30 and 16 of 20), and the goal of at most 85 mW of workload
power is met with 84.9 mW.

The project's own checks of the routed level ran in the same run, 21 of
22 steps passing: the testbench's runs beyond sign-off's twelve at four
and eight queues, the status unit's proof, the lockstep against release
1.0, the equivalence of the routed netlist with the RTL, the scan shift
simulation through all 16 chains, the clock controller simulation without
and with the layout's delays (32 runs with delays, none with a short pulse
or an unexplained missed check), the gated bank simulation, the four-state
simulation, the timing triage, the hand-off read-back and the gate
enables' timing passed, each with its bad cases failing as they must. The
clock tree script failed on scan_clk in shift at the slow corner (open
items below). The ECO stage in `flow/` runs in every layout, r119 included;
no ECO script or metal patch of an earlier layout was set aside.

Closed in release 1.6 (the runs beyond sign-off's twelve run in `make
bench_extra` at four and eight queues):
- A queue that missed a window is walked again as soon as it has room.
  While the front lies more than 1,024 ns short of its look-ahead and short
  of a pending change time, and outside its follow of W after a step (next
  item), the front first steps 16 entries after each walk again
  (specification, section 3). Frames of a queue that is lost at
  a change start at their window's opening with entries of 80 ns (run
  gate_lost_pace).
- After a PTP step, a reset of clk_tx alone or a forward jump of W by more
  than 4,096 ns, the front follows W at 3 cycles an entry until it first
  comes within 1,024 ns of its look-ahead. Meanwhile it walks again, beyond
  where it stands at a pending change time, only for a lost queue whose
  head holds a frame, and only while no head waits in a window that the
  front closes (interface specification, section 8.1). Frames of a queue
  open in every entry start at their launch time after steps back over
  lists of 80, 78 and 77 ns entries with the other queues lost in most
  entries (run gate_step_follow, which fails on commit 2417e25 at four and
  eight queues and passes on release 1.5's RTL).
- A forward step of W that leaves W short of the walk's front no longer
  makes the next walk again resync (run gate_jump_walk).
- A change that the walk has taken is given back when a PTP step or a reset
  of clk_tx alone puts W before its time, so the old list runs up to the
  change time (run gate_step_change). The old list stays in its macro until
  W reaches the change time, and its copy into the administrative list
  starts only then. A held ADMIN_ENTRY or CONFIG_CHANGE write therefore
  waits until about 10 us after the change time, up to about 20 us while
  the walk reads in most cycles, and the drop rule pauses during the copy
  (interface specification, sections 7.3 and 8.5).
- Interface specification 8.3 now says that a window shorter than D + 13 ns
  takes a frame whenever an edge's start lies in it at least D before its
  close, and that the order between a ring's next descriptor and the other
  queues' heads is free until that descriptor is loaded, with no bound set
  by the engine. The reference model's gate fit follows the first.
- Flow: the ECO stage sizes a held port buffer over the slew limit, and the
  delay cell that drives a clock controller's scan latch is never a
  clkbuf_1, which gave a 166.2 ps clock edge on the trial layout r116
  (`runs/r115_walk_share.rst`).
- The testbench holds up to 65,536 gate windows, which gate_step_follow
  needs at eight queues.

Open:
- Clock insertion and skew in shift: scan_clk reaches 4.020 ns with 0.664
  ns of skew at the slow corner, against 4.0 and 0.6 (func, capture and the
  fast corner meet both). The clk_tx tree alone spreads 0.553 ns in func
  and about 0.57 ns in shift, so no move of the ECO stage's branch trim,
  nor a trial of the trunk buffers, brings the skew under 0.6 ns with a
  margin; that needs a narrower clk_tx tree (`runs/r119_release.rst`).
  Listed in `signoff/pending` (clock_trees_shift).
- Starting utilization: 48.34% of the L at the floorplan, against the
  specification's 46% +/- 1. The outline was frozen at 46.02% for 46,000
  planned cells, and synthesis now gives 56,442. Listed in
  `signoff/pending` (floorplan_utilization), and the floorplan check
  reports it as open.
- The final global route has 8 gcell edges over capacity, by 11 tracks in
  all and 2 at most (87 edges in release 1.5). Detailed routing leaves no
  violation. Listed in `signoff/pending`.
- The timed controller simulation's rule excuses a miss on a clock gate up
  to 11.111 ns after its domain's reset port changes, the bound that the
  constraints give the way to the synchronizers' clear pins. Nothing bounds
  a register's clear on to a gate's enable: on the layout r118 of commit
  2417e25, 75 misses on gate-walk gates came 11.30 to 12.03 ns after
  rst_tx_n fell, through walk_state's clear, and the step failed; on r119
  the latest such miss came at 10.718 ns (`runs/r115_walk_share.rst`).
- Mutant survivors of this draw: 23 (u_prefetch.take_early), 24 (the front
  after a seek wrap) and, in control, 93 (the old list's base at a swap),
  94 (an error row into a page that is freed), 95 (the release mask shorter)
  and 110 (the status FIFO's ready in a held record's write). 93 fails the
  gate_step_change run, which is not in sign-off's bench; the others are
  answered by reasoning (`runs/mutants_16.rst`, `runs/mutants_15.rst`).
- After the walk's follow of W ends, its first walk again starts from the
  first window that a lost queue missed during the follow, and the front
  stands meanwhile. In a trace of gate_step_follow on a copy of this RTL
  with a monitor added, the front's lead over W fell from about 7,160 ns to
  5,522 to 5,858 ns at four queues and 5,569 to 5,830 ns at eight within
  800 cycles of each follow's end. A frame of a queue open in every entry
  with D above that lead (above about 1,700 bytes), due in that time, would
  start later than interface specification 8.1's follow allows; no run
  places such a frame there, and the interface specification states the
  wait.
- No run has a frame of a lost queue and a frame in a window that the front
  closes waiting at once during the follow, where the lost queue's frame
  waits until the front nears its look-ahead (interface specification,
  section 8.1).
- The `open_gate` run, which checks the follow of a queue whose gate is open
  in every entry, fails on the RTL (`make bench_misses`, design review V2).
- gate_lost_pace fails on release 1.5's RTL in only 2 of its 24 lists at
  each queue count, so it depends on exact timing. Its list between rounds
  is written within the walk's reach, which forces a resync in every round
  while no frame waits.
- The reference model releases a held list write a fixed 840 cycles after W
  reaches the change time, while the copy waits for the walk's reads (1,463
  cycles in a trial of gate_lost_pace with entries of 80 ns). The cases
  therefore write a list only once the copy before it has ended. The model
  also takes the held writes of several rings from ring 0 up, where the
  RTL's order differs.
- The model takes a descriptor at its availability plus a fixed latency. In
  a variant of gate_lost_pace with the change written 1.2 us ahead, not
  committed, the RTL took the change one list cycle later than the model and
  dropped a frame that the model sends.
- The model leaves a frame timed exactly when a change written more than
  10 us ahead has its time computed just before the frame's release; no run
  meets that case.
- The gate_computing run fails a release during the computation of a change
  time only where the frame crosses the change time; the testbench has no
  check that no frame of a gated queue is released while it is computed.
- gate_behind and gate_lost_pace time frames exactly for their lists of 80
  to 400 ns entries with one seed each; lists that average between 77 and
  80 ns with queues lost in every entry were not run.
- The fetch_fault_reset run reaches its fault only if the frame's fetch
  starts within about 150 clk_sys cycles of its staging cycle, and nothing
  in the testbench guards that.
- The ECO stage's split of an open gate copy has run on no layout, since
  no clock leaf net of runs r107 to r119 was over its limit.
- The timed controller simulation's run without the FIFO loads misses no
  gate check in any seed, so it fails on the loaded values alone.
- The testbench counts every beat that crosses AXI as a read of its slot,
  also beats whose data the engine discards after a reset of clk_tx, so a
  slot whose only empty read was discarded could be fetched whole; no run
  reaches it.
- Capture patterns must load the three clock-crossing FIFOs as mission
  mode leaves them, or mask the banks behind 18 gates (integration notes,
  section 7.1); the gated bank simulation's states, generated from run
  r110's netlist, do not keep that rule.
- Sign-off's RTL check rests 193 of its 40,917 compare points on 20,000
  random cycles: 109 in the heads, 48 in the gate walk and 36 in the
  prefetch, select and release units (run r119).
- The config run's shift check is skipped on a netlist whose scan outputs
  move during the shift.

Open since release 1.0:
- Weaknesses of the frame buffer found by reasoning and probes, with no
  failing run: the staging horizon uses the launch time alone, so a due head
  whose gate opens much later is staged and can be fetched again; a
  look-ahead frame that can neither fit nor displace is read again about
  every 28 cycles; no run releases a frame in the cycle in which it is
  displaced (the R3-2 race). A probe with eight frames held lost cycles in
  a 64-byte backlog (`runs/mutants_13.rst`, section 4.1).
- At 8 queues, single_queue's window of 60-byte frames reaches 2,454 Mb/s,
  because the polls of the idle rings share the read channel, and the case
  generator cannot finish the backpressure case (`runs/frame_buffer.rst`,
  section 6). The runs of `make bench_extra` pass at 8 queues.
- Sign-off does not check metal density.
- No simulation shows metastability: the controllers' timed simulation
  counts missed checks but its cell models pass whole pulses or none. The
  scan shift and four-state simulations run without cell delays.
- The timing views cannot hold the reset ports' bound, which ignores clock
  latency; the abstract gives no partial metal areas for the chip's antenna
  check; in OpenROAD the placement check reports a standard cell in the
  notch against the block's bounding box (integration notes, section 9).


## Targets and results

The table compares each target with its result in release 1.6 (run r119,
commit 7edb67e), release 1.5 (run r114, commit 1473184) and release 1.0
(run r34, commit 9f07068). Timing is sign-off's, on the routed layout with
extracted parasitics, the 5% derate and the setup uncertainties; the SRAMs
have a typical view only, so paths through them are estimates. The figures
of releases 1.3 and 1.4 are in `runs/r99_release.rst` and
`runs/r104_release.rst`.

| Target | Required | 1.6, r119 | 1.5, r114 | 1.0, r34 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 pass | SIGNOFF PASS, 30 pass | SIGNOFF PASS, 30 pass |
| Workload power (power_mw, tt) | at most 85 mW (goal of 1.1) | 84.9 mW | 84.7 mW | 116.5 mW |
| Setup slack, every mode and corner | met | 0 ns at the controllers' latches, which borrow time (sign-off's worst setup slack) | 0 ns at the controllers' latches, which borrow time | +0.769 ns |
| Hold slack, every mode (worst, ff) | met | +0.141 ns | +0.123 ns | +0.129 ns (shift) |
| Clock slew at registers (tt) | 150 ps | 134.7 ps (every mode) | 143.7 ps (a controller's scan latch in shift and capture), 130.6 ps in func | met |
| Insertion and skew, func and capture, clk_tx (ss, derated) | 4.0 and 0.6 ns | 3.592 and 0.553 ns | 3.715 and 0.564 ns | 3.618 and 0.490 ns |
| Insertion and skew, clk_sys (ss) | 4.0 and 0.6 ns | 2.690 and 0.406 ns | 2.134 and 0.329 ns | 2.244 and 0.247 ns |
| Insertion and skew, shift (ss) | 4.0 and 0.6 ns | 4.020 and 0.664 ns (open) | 3.910 and 0.580 ns | 3.861 and 0.513 ns |
| Static IR drop per rail | 3% | 0.48% (8.6 mV) | 0.46% (8.3 mV) | 0.57% (10.2 mV) |
| Global route overflow | none | 8 edges, 11 tracks, 2 at most on one (open) | 87 edges, 3 tracks at most on one (open) | 1 edge, 1 track |
| Router violations, DRC, LVS, antenna | none | 0, pass, pass, pass | 0, pass, pass, pass | 0, pass, pass, pass |
| Die | frozen outline, at most 7,085,000 um2 | 2,973.44 x 2,382.72 um (7,084,875 um2) | the same | the same |
| Starting utilization of the L | 46% +/- 1 | 48.34% (open) | 48.29% (open) | 46.02% |
| Synthesized cells, NUM_QUEUES 4 | planned 46,000, at most 74,000 | 56,442 | 56,477 | 55,551 |
| Line rate, workload and long_after_short | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s |
| Release to first word | at most 6, constant | 6 in every run | 6 in every run | 6 in every run |
| Coverage, lines and branches | 90% | 98.0% and 97.1% | 98.5% and 97.3% | 98.3% and 97.1% |
| Mutants caught, all and control | 85% and 70% | 28 of 30 (93.3%) and 16 of 20 (80%) | 27 of 30 (90%) and 17 of 20 (85%) | 29 of 30 and 16 of 20 |
| Function equal to release 1.0 | every edge where no repair acts | lockstep: 5 runs, no mismatch | lockstep: 5 runs, no mismatch | |
| OCC pulses per trigger, runts | two, none | two; no runt at any reset phase or test_mode phase in 32 timed runs; every missed gate check follows its own domain's reset or test pin | two; no runt in 32 timed runs; every missed gate check follows its own domain's reset or test pin | two, none |
| Gated banks in capture and across test_mode | two, one or no edges as the enables give | 166 banks and the open copies pass | 166 banks and the open copies pass | no gates |
| Routed netlist equal to the RTL | proved | proved, copies folded and open copies removed | proved, copies folded and open copies removed | proved |
| Scan chains | flushed | 16 chains, all pass | 16 chains, all pass | 16 chains |
| Hand-off read back against sign-off | within 5 ps, views within 10 ps | 72 slacks within 5 ps, 36 view slacks within 10 ps | netlist and SPEF slacks pass; view slacks within 11.7 ps, two over 10 ps (open) | 72 slacks within 5 ps |
| CI time | about 20 minutes | 17.8 minutes, 15 of 15 steps pass (CI of 7edb67e, beside the release run) | 14.4 minutes, 15 of 15 steps pass (CI of 1473184) | 10.1 minutes |

`runs/runs.csv` holds every layout run, with a record for each run that
decided something, and `runs/signoff.csv` the figures of run r119 that the
sign-off's record check compares against.

## Hand-off

`make handoff` writes these views into `build/handoff` from the final
database, and `make handoff_check` reads them back (integration notes,
section 9).

| File | Content |
|---|---|
| `txe.gds` | full layout, pins also drawn in metal |
| `txe.lef`, `sky130_fd_sc_hd_overlap.tlef` | abstract of the L with obstructions over the L only, and the technology LEF with the OVERLAP layer it needs |
| `txe.v` | routed netlist with the scan chains, without tap, fill and decap cells |
| `txe_CORNER.spef` | parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, sign-off's RC rules |
| `txe_MODE.sdc` | self-contained func, shift and capture constraints for every corner |
| `txe_MODE_CORNER.lib` | a timing view per mode and corner (nine) |

## Tools

The project needs these tools on the path. `tools/README.rst` gives the
versions and which tool runs each step.

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/txe.toml`) |
| synthesis, place and route, simulation and equivalence tools | named in `tools/` |
| OpenROAD-flow-scripts and OpenROAD | the flow's stages, DEF output, clock tree measurement and the layout pictures |
| KLayout (Python module) | the GDS merge and the hand-off GDS's pin shapes |
| Verilator | the testbench, as sign-off runs it |
| Python 3 with pytest | floorplan generator, floorplan check, reference model and its tests |
| Yosys with SymbiYosys | the status unit's proof (`make prove_status`) |
| Yosys with read_slang | the clk_sys reset check on the elaborated RTL (`make sys_reset_check`) |
| z3 (Python module) | regenerating the gated bank simulation's capture states (`make gate_bank_states`), outside CI and sign-off |

## Test

The test command is

    make ci

It runs the model's tests, `signoff run signoff/txe.toml --only
lock,design,bench,mutants,coverage`, the testbench's runs beyond
sign-off's twelve at four and eight queues (`make bench_extra`), the status
unit's proof and its bad case, the clk_sys reset check, the lockstep
against release 1.0 on five runs and its bad case, the flow through
detailed placement with its stop checks, the
floorplan and scan check (and its bad case, which must fail), the
equivalence check of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the bad cases of the timing triage script,
the power table by unit and the folding of gate copies and open copies,
which must fail. It
ends with a line of passed and failed steps. The sign-off step counts as
passed when its verdict is PARTIAL or OPEN with every miss listed. `.ci/run`
installs what it needs and calls it.

`make bench_misses` runs outside CI and sign-off the testbench runs that
the RTL fails, each a listed miss (open items above); it must fail.
`make bench_queues` runs outside CI and sign-off. It writes the cases for
another queue count (`BENCH_QUEUES`, 8 unless given) and runs the testbench
on a copy of the RTL (`BENCH_RTL`) with that NUM_QUEUES, in its own build
folder.

`make signoff` runs outside CI. It builds the level from synthesis to GDS,
writes the supply feed points (the layout includes the ECO stage), runs
`signoff run signoff/txe.toml` with every check, and then the project's own
checks of the routed level: the testbench's runs beyond sign-off's
twelve, the status unit's proof, the lockstep against release 1.0, the equivalence of the routed netlist with the gate copies
folded and the open copies removed, the scan
shift simulation through every chain, the clock controller simulation
without and with the layout's delays, the gated bank simulation with the
layout's delays, the four-state simulation, the clock
insertion and skew script with its bad case, the hand-off views' read-back
(`make handoff_check`) with its bad cases, and the gate enables' timing
(`make gate_checks`) with its bad case. It also writes the timing
triage tables (`make triage`). Only a SIGNOFF PASS with every own check
passing signs the level off. `make handoff` alone writes the hand-off views
into `build/handoff`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the units, wrappers and the top `txe` |
| `tb/` | self-checking testbench, netlist simulation testbenches and quiet SRAM models |
| `model/` | reference model and the case generator |
| `tests/` | model tests, generated cases and the bad cases of the project's own checks |
| `constraints/` | func, shift and capture constraints |
| `flow/` | floorplan generator, power grid, scan, clock structure, routing hooks, settings and view writer |
| `scripts/` | floorplan check, clock tree measurement, feed points, GDS pins, hand-off abstract, constraints and read-back, pictures, CI and sign-off drivers |
| `tools/` | tool-specific make includes, synthesis script and equivalence jobs |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `runs/` | run table, sign-off figures and run records |
| `doc/` | specification, interface, review, integration notes and the layout pictures |
