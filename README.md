# Bissau-TXE

Bissau-TXE (`txe`) is the launch-time transmit engine of one port of a
2.5 Gb/s TSN end-station controller, in sky130 with the sky130hd cells at
78.125 MHz. It fetches descriptors and frame data for its transmit queues
over an AXI4 read master on the fabric clock, holds each queue's next frame
until its launch time and its IEEE 802.1Qbv gate allow it, and streams the
frame to the MAC at one 32-bit word per cycle. Frames are staged whole in a
paged frame buffer of four SRAMs. Configuration travels in band as
descriptors, and every frame and configuration descriptor is reported on a
64-bit status stream. The block is one flat level of about 55,000 cells and
eight SRAM macros on an L-shaped outline, with three clocks (clk_tx,
clk_sys, scan_clk), one clock controller per fast clock, clock-gated
register banks, and three modes (func, shift, capture). It is taken from
RTL to GDS by the scripts of this repository.

![Routed layout of release 1.4 (run r104): the L with the MAC notch at the northeast, frame buffer macros in the south arm, gate list and descriptor cache macros in the west arm with a 160 um channel between their columns, the clk_tx clock controller toward the middle of the west arm](doc/txe_routed.png)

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

Release 1.0 remains the signed-off release: only a SIGNOFF PASS with every
own check passing signs a level off. Release 1.4 repairs the faults of
release 1.3 listed below, each with a testbench run that fails on release
1.3's RTL and passes on this one, and its clock controllers put no short
pulse on either tree at any phase of a reset. Three of its failed own
checks are the project's scripts, fixed in commits after the release
commit (583d98d, 2effdc7, 673fe04 to 10c6197), with which all three pass on
release 1.4's layout. The timed clock controller simulation fails on a
short pulse after test_mode rises (open items below). A chip that raises
test_mode only while the functional clocks are stopped can integrate
release 1.4, with the untraced gate misses at the end of a full reset
listed below.

Release 1.4's function differs from release 1.0's where the repairs act. The
lockstep check runs five testbench runs on both RTLs side by side and finds
their outputs equal at every clock edge; the other seven runs of sign-off's
bench differ in the cycles of records, drops and descriptor fetches. The
figures below come from run r104 (`runs/r104_release.rst`), whose layout is
the same file as the trial run r103's (`runs/r100_repairs.rst`), unless the
table names another run. The commits of earlier releases stay buildable as
they are.

## Status

Run r104 gave **SIGNOFF PASS** at txe on the layout of release 1.4: all 30
checks passed, and frozen, levels, faults and record do not apply (the run
wrote its figures to `runs/signoff.csv`). Every mode (func, shift,
capture) closes timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
with extracted parasitics, the mutant bars are met (28 of 30 and 15 of
20), and the goal of at most 85 mW of workload power is met with 84.4 mW.

The project's own checks of the routed level ran in the same run. The
testbench runs beyond sign-off's twelve at four and eight queues, the
status unit's proof, the lockstep against release 1.0, the equivalence of
the routed netlist with the RTL, the scan shift simulation through all 16
chains, the four-state simulation, the clock tree script, the hand-off
views' read-back and the gate enables' timing passed, each with its bad
cases failing as they must. Four failed, as the release table says.

Closed in release 1.4 (each fault has a testbench run that fails on release
1.3's RTL and passes on this one; the runs beyond sign-off's twelve run in
`make bench_extra` at four and eight queues):
- Head dispatch: a descriptor whose record must wait parks its ring, and
  other heads are loaded meanwhile; a record needs one free place in the
  status FIFO, as a release does; a head read stalled at the cache port gives
  way to the queue with the read-ahead (runs dispatch_gap, dispatch_order,
  dispatch_credit and next_head; `runs/dispatch_records.rst`). An error or
  configuration descriptor between two frames of one ring now costs the line
  up to 27 cycles (interface specification, section 8.7).
- A queue is masked from the release compare after a RING_CFG flush, as after
  a release (run ring_cfg_race).
- The kind-5 record of a failed descriptor fetch names the first descriptor
  not received whole (run fetch_fault_index).
- Ring positions over resets of one domain alone: the completed position and
  its pending ring update, the last slot read not valid and the records not
  yet written are kept over a reset of clk_tx alone, the fetch unit's ring
  copy over a reset of clk_sys alone (runs reset_pairs and
  reset_tx_positions).
- The clk_tx side takes the clk_sys reset from one sys_in_reset synchronizer
  (`make sys_reset_check`, in CI).
- Gate walk: 3 cycles per entry, no stall on a queue whose two stored windows
  are full, a resync and seek after any step back, and windows that end at a
  change time (runs gate_pace, gate_step, gate_pairs, gate_back and
  gate_change).
- Clock controllers: the functional enable reaches the gate's latch through a
  flop on the falling edge, so no reset assertion changes the latch input as
  it closes.
- Gated bank simulation: the table reads a bufinv ahead of a bank gate's
  enable as an inverter. It had read twelve enables of r104's netlist
  inverted, and release 1.3's u_heads.u_time_gate the same way. With the
  fix and the capture states generated again, the simulation passes on run
  r104's layout in both seeds at both corners, with every one of 166 banks
  seen open and closed and the bad case failing (`runs/r104_release.rst`,
  section 3).
- Checks restored: the floorplan check holds the starting utilization to
  46% +/- 1 again (a miss, below), and the timed controller simulation
  excuses a missed gate check only in the domain whose own reset port or
  test pin changed, within the reset ports' timed 11.111 ns, with resets of
  each domain alone at swept phases (`runs/occ_reset_sweep.rst`).
- The hand-off constraints state what shift and capture rely on: the case
  value 0 on each controller's idle branch NAND, without which a chip-level
  mode puts two clocks on every register.

Open:
- The timed clock controller simulation (`make occ_timed_sim`) fails in 4
  of 32 runs on a pulse of 129 to 439 ps on a controller's output 0.8 to
  2.5 ns after test_mode rises: test_mode clears the functional gate's
  enable ahead of its latch at any phase (integration notes, section 7.2).
  Resets of each domain alone at 16 phases of each clock, and full resets,
  gave no short pulse. The restored rule also finds 10 missed setup checks
  of 3 to 51 ps at copies of u_status.u_transmit_gate and
  u_desc.g_ring[0,1].u_complete_gate (seed 14, slow corner), 4.7 ns after
  rst_sys_n rose at the end of a full reset while rst_tx_n stayed low; their
  path is not traced. Listed in `signoff/pending` (occ_timed_sim).
- Starting utilization: 48.07% of the L at the floorplan, against the
  specification's 46% +/- 1. The outline was frozen at 46.02% for 46,000
  planned cells, and synthesis now gives 55,072. Listed in `signoff/pending`
  (floorplan_utilization), and the floorplan check reports it as open.
- The final global route has 6 gcells over capacity by 7 tracks in all,
  at the inner corner and in the west arm. Detailed routing leaves no
  violation. Listed in `signoff/pending`.
- Mutant survivors: 7 (the gate walk's front after a seek wrap, which only
  the displacement search reads, in cycles where no window is known) and 93
  (the release mask 3 cycles shorter, which no head can use) are answered by
  reasoning and probes; 106 is answered by the status unit's proof, whose
  harness has no reset of clk_tx alone; 23, 92 and 96 in the frame buffer
  were not examined again. Survivor 97 of run r104 is caught by the
  status_backpressure run since commit 61fe88d (sign-off's mutant check on
  that commit: 28 of 30 and 16 of 20, the same draw).
- The `open_gate` run, which checks the follow of a queue whose gate is open
  in every entry, fails on the RTL: the gate unit takes the walk's front as
  the window's close (`make bench_misses`, design review V2).
- The testbench counts every beat that crosses AXI as a read of its slot,
  also beats whose data the engine discards after a reset of clk_tx, so a
  slot whose only empty read was discarded could be fetched whole; no run
  reaches it.
- Capture patterns must load the three clock-crossing FIFOs as mission
  mode leaves them, or mask the banks behind 18 gates (integration notes,
  section 7.1); the gated bank simulation's states, generated again from
  run r103's netlist, do not keep that rule.
- The sign-off's RTL check rests 175 of 40,512 compare points on 20,000
  random cycles instead of a proof.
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

The table compares each target with its result in release 1.4 (run r104,
commit 34ca9d9), release 1.3 (run r99, commit 1cdf9d1) and release 1.0 (run
r34, commit 9f07068). Timing is sign-off's, on the routed layout with
extracted parasitics, the 5% derate and the setup uncertainties; the SRAMs
have a typical view only, so paths through them are estimates. Release
1.2's figures are in `runs/r67_release.rst`.

| Target | Required | 1.4, r104 | 1.3, r99 | 1.0, r34 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 pass | SIGNOFF PASS, 30 pass | SIGNOFF PASS, 30 pass |
| Workload power (power_mw, tt) | at most 85 mW (goal of 1.1) | 84.4 mW | 81.9 mW | 116.5 mW |
| Sequential, clock, combinational, macro power | none | 15.8, 24.3, 5.4, 38.8 mW | 15.1, 22.8, 5.2, 38.8 mW | 50.3, 22.3, 5.2, 38.8 mW |
| Setup slack, func and capture (ss) | met | 0 ns at the controllers' functional latches, which borrow time from the falling-edge enable flop; register paths +0.768 ns (clk_sys) and +0.921 ns (clk_tx) | +1.102 ns, TNS 0 | +0.769 ns |
| Setup slack, shift (ss) | met | 0 ns at the controllers' scan latches, which borrow time | 0 ns at the same latches | +4.081 ns |
| Setup slack at tt and ff | met | 0 ns at the same latches; register paths +4.251 ns at least | +3.153 ns at least | +2.869 ns at least |
| Hold slack, every mode (worst, ff) | met | +0.128 ns | +0.136 ns (shift and func) | +0.129 ns (shift) |
| Controller gating checks, setup (ss) and hold (ff) | met | +3.197 ns, +0.175 ns | +4.154 ns, +0.181 ns | in the gate cell |
| Clock slew at registers (tt) | 150 ps | 118.0 ps | 122.8 ps | met |
| Insertion and skew, func and capture, clk_tx (ss, derated) | 4.0 and 0.6 ns | 3.615 and 0.562 ns | 3.066 and 0.482 ns | 3.618 and 0.490 ns |
| Insertion and skew, clk_sys (ss) | 4.0 and 0.6 ns | 2.590 and 0.383 ns | 2.204 and 0.313 ns | 2.244 and 0.247 ns |
| Insertion and skew, shift (ss) | 4.0 and 0.6 ns | 3.967 and 0.594 ns | 3.559 and 0.526 ns | 3.861 and 0.513 ns |
| Insertion and skew at the fast corner | 4.0 and 0.6 ns | 1.500 and 0.224 ns at most | 1.351 and 0.202 ns at most | 1.492 and 0.227 ns at most |
| Static IR drop per rail | 3% | 0.48% (8.6 mV) | 0.47% (8.5 mV) | 0.57% (10.2 mV) |
| Global route overflow | none | 6 gcells, 7 tracks (open) | 2 edges, 1 track (open) | 1 edge, 1 track |
| Router violations, DRC, LVS, antenna | none | 0, pass, pass, pass | 0, pass, pass, pass | 0, pass, pass, pass |
| Die | frozen outline, at most 7,085,000 um2 | 2,973.44 x 2,382.72 um (7,084,875 um2) | the same | the same |
| Starting utilization of the L | 46% +/- 1 | 48.07% (open) | 47.55% | 46.02% |
| Synthesized cells, NUM_QUEUES 4 | planned 46,000, at most 74,000 | 55,072 (73,601 placed) | 51,190 (68,532 placed) | 55,551 (69,954 placed) |
| Line rate, workload and long_after_short | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s |
| Release to first word | at most 6, constant | 6 in every run | 6 in every run | 6 in every run |
| Coverage, lines and branches | 90% | 97.7% and 96.6% | 98.6% and 97.5% | 98.3% and 97.1% |
| Mutants caught, all and control | 85% and 70% | 28 of 30 (93.3%) and 15 of 20 (75%) | 29 of 30 (96.7%) and 16 of 20 (80%) | 29 of 30 and 16 of 20 |
| Function equal to release 1.0 | every edge where no repair acts | lockstep: 5 runs, no mismatch | lockstep: 12 runs, no mismatch | |
| OCC pulses per trigger, runts | two, none | two; no runt at any reset phase; 129 to 439 ps after test_mode rises in 4 of 32 timed runs (open) | a 277 ps pulse at a full reset (open) | two, none |
| Gated banks in capture and across test_mode | two, one or no edges as the enables give | 166 banks and 693 open copies pass (with the table fixed after the release commit) | 159 of 160 bank gates pass | no gates |
| Routed netlist equal to the RTL | proved | proved, copies folded and open copies removed | proved | proved |
| Scan chains | flushed | 16 chains, all pass | 16 chains, all pass | 16 chains |
| Hand-off read back against sign-off | within 5 ps, views within 10 ps | 72 slacks within 5 ps, 36 view slacks within 10 ps | 72 slacks within 5 ps, 36 view slacks within 5.3 ps | 72 slacks within 5 ps |
| CI time | about 20 minutes | 13.3 minutes, 15 of 15 steps pass (CI of 03412ff; 13.6 minutes on 61c5dd4) | 15.3 minutes, 13 of 13 steps pass | 10.1 minutes |

`runs/runs.csv` holds every layout run, with a record for each run that
decided something, and `runs/signoff.csv` the figures of run r104 that the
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
