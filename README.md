# Bissau-TXE

Bissau-TXE (`txe`) is the launch-time transmit engine of one port of a
2.5 Gb/s TSN end-station controller, in sky130 with the sky130hd cells at
78.125 MHz. It fetches descriptors and frame data for its transmit queues
over an AXI4 read master on the fabric clock, holds each queue's next frame
until its launch time and its IEEE 802.1Qbv gate allow it, and streams the
frame to the MAC at one 32-bit word per cycle. Frames are staged whole in a
paged frame buffer of four SRAMs. Configuration travels in band as
descriptors, and every frame and configuration descriptor is reported on a
64-bit status stream. The block is one flat level of about 51,000 cells and
eight SRAM macros on an L-shaped outline, with three clocks (clk_tx,
clk_sys, scan_clk), one clock controller per fast clock, clock-gated
register banks, and three modes (func, shift, capture). It is taken from
RTL to GDS by the scripts of this repository.

![Routed layout of release 1.3 (run r99): the L with the MAC notch at the northeast, frame buffer macros in the south arm, gate list and descriptor cache macros in the west arm with a 160 um channel between their columns, the clk_tx clock controller toward the middle of the west arm](doc/txe_routed.png)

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

Release 1.0 remains the signed-off release: only a SIGNOFF PASS with every
own check passing signs a level off, and release 1.3 failed four own
checks. Three of them are the project's scripts, which had not met a latch
in the clock controllers or an open gate copy at an SRAM before; commits
after the release fix them, and on release 1.3's layout the timing triage
and the hand-off read-back then pass, while the gated bank simulation
still fails at one of its 160 bank gates (`runs/r99_release.rst`, section
6). The fourth is a design weakness of the new clock controllers: a reset
port asserted in a short window before an edge of its domain's clock
(about 0.69 ns on clk_tx) can put a short pulse on that controller's
output, 277 ps at the slow corner after a full reset (open items
below). Release 1.3 is the first gated release whose clock trees meet the
specification's 4.0 ns of insertion and 0.6 ns of skew in every mode at
both corners, at 81.9 mW against release 1.0's 116.5 mW. A chip that can
keep both reset ports away from that window, or can accept a short clock
pulse on the registers that a reset of one domain alone keeps, can
integrate release 1.3; any other integrates release 1.0.

Release 1.3 keeps the function of release 1.0 cycle for cycle: the
lockstep check runs every testbench run on both RTLs side by side and
finds their outputs equal at every clock edge (the data outputs while
their valid is high, and nothing while test_mode is high). Its RTL
changes the clock controllers' output stage (specification, section 5.1)
and nothing else. The figures below come from run r99
(`runs/r99_release.rst`) unless the table names another run, those of
release 1.2 from run r67 and those of release 1.0 from run r34. The
commits of earlier releases stay buildable as they are.

## Status

Run r99 gave **SIGNOFF PASS** at txe on the layout of release 1.3: all 30
checks passed, and frozen, levels, faults and record do not apply (the run
wrote its figures to `runs/signoff.csv`). Every mode (func, shift,
capture) closes timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
with extracted parasitics, the mutant bars are met (29 of 30 and 16 of
20), and the goal of at most 85 mW of workload power is met with 81.9 mW.

The project's own checks of the routed level ran in the same run. The
status unit's proof, the lockstep against release 1.0, the equivalence of
the routed netlist with the RTL (gate copies folded and open copies
removed), the scan shift simulation through all 16 chains, the clock
controller simulation without delays, the four-state simulation, the
clock tree script and the gate enables' timing passed, each with its bad
cases failing as they must. Four failed, as the release table says.

Closed in release 1.3:
- Clock insertion and skew (clock tree script, run r99): clk_tx 3.066 ns
  and 0.482 ns in func and capture, scan_clk 3.559 ns and 0.526 ns in
  shift, clk_sys 2.204 ns and 0.313 ns, and at most 1.351 ns and 0.202 ns
  at the fast corner, against 4.020, 0.684, 4.127 and 0.694 ns in release
  1.2. Every register and SRAM clock pin sits behind an sdlclkp_4 of 20 to
  36 fF (open copies with the enable tied high ahead of the ungated ones),
  which took the spread from 0.330 to 0.198 ns, and the controllers' latch
  and NAND gates took 0.4 ns off the controller. Three structurally
  different attempts were made against a new budget (specification,
  section 9.4; `runs/r80_clock_structure.rst`); the own top of attempt C
  was 1.1 ns slower and is not kept.
- Hand-off views (`runs/handoff_readback.rst`, section 7): the input ports'
  wires enter the views without their resistance, and all 36 view slacks
  of release 1.2's layout lie within 3.4 ps (optimistic) and 7.0 ps
  (pessimistic) of flat timing.
- Verification of the gated block: the gated bank simulation watches one
  copy of each of the 160 bank gates with all its registers, from 22
  scan-loaded capture states in which every enable is seen true and false
  (about 10 to 12 minutes); the clock controller testbench keeps scan_en
  low in mission mode and lists missed checks on the bank gate copies;
  the resets of the testbench fall after time zero, and the RTL passes
  96 of 96 runs from random starts (`runs/gate_bank_sim.rst`).
- Mutants: the slots run catches survivors 24, 97 and 99 of release 1.2,
  survivor 103 is proved by a formal check (`make prove_status`), and the
  config run's shift check catches the new controller's mutant 9
  (`runs/mutants_13.rst`, `runs/shift_poll.rst`).

Open:
- In release 1.3 each controller's reset port (rst_tx_n or rst_sys_n,
  alone or in a full reset) clears its functional enable at any phase of
  the clock. Cleared within about 0.69 ns before a clk_tx edge, the enable
  reaches the NAND after the clock: the timed controller simulation saw a
  277 ps pulse at the slow corner after a full reset (seed 8), which died
  after one level of the tree. A hold buffer that repair put between the
  latch and the NAND widens the window; release 1.2's gate cell had a 0.35
  to 0.39 ns window and a model that passed whole pulses. The RTL after
  release 1.3 takes the cleared enable into the latch at the falling edge
  (specification, section 5.1), and the controller simulation without
  delays checks that the latch changes only then; it has not been laid
  out or simulated with delays.
  The same run's 10 missed setup checks at one fetch ring gate (seed 11,
  capture) after an unknown pop request are not traced. Listed in
  `signoff/pending` (occ_timed_sim).
- The gated bank simulation fails at one bank gate, u_heads.u_time_gate,
  on r99's layout: its watched copy passed no edge while the enable read
  true (843 and 930 errors in seeds 1 and 2 at both corners); the other
  159 bank gates and all 673 open copies pass. The capture states were
  generated from release 1.2's netlist and were not regenerated; the cause
  was not traced. Listed in `signoff/pending`.
- The final global route of r99 has 2 gcell edges over capacity by one
  track, in the south arm at (455, 235) um; release 1.2 had 3 at the
  gate-list channel mouth, which the wider channel cleared (run r76 had
  none with release 1.2's clock structure). Detailed routing leaves no
  violation. Listed in `signoff/pending`.
- The branch match of shift has one delay cell of 0.37 ns, so which side
  it delays depends on the placement; in r99 it sits on the clk_tx side.
- Mutant survivor 23 (21 of release 1.2, frame entry 12) and control
  survivors 91, 92, 94 and 103 stay in sign-off's count: 103 is proved by
  the project's formal check to change no output, 91 and 92 are answered
  by reasoning only, and 94, new in this draw, was not examined. The `open_gate` run, which checks the follow of a
  queue whose gate is open in every entry, fails on the RTL: the gate unit
  takes the walk position as the window's close (`make bench_misses`,
  design review V2). The config run's shift check is skipped on a netlist
  whose scan outputs move during the shift.
- Capture patterns must load the three clock-crossing FIFOs as mission
  mode leaves them, or mask the banks behind 18 gates (integration notes,
  section 7.1); the gated bank simulation's committed states break that
  rule in 41 of their 63 FIFO loads and were not regenerated.
- The sign-off's RTL check rests 150 of 39,483 compare points on 20,000
  random cycles instead of a proof.

Open since release 1.0 and not touched by releases 1.1 to 1.3:
- Weaknesses of the frame buffer found by reasoning and probes, with no
  failing run: the staging horizon uses the launch time alone, so a due head
  whose gate opens much later is staged and can be fetched again; a
  look-ahead frame that can neither fit nor displace is read again about
  every 28 cycles; no run releases a frame in the cycle in which it is
  displaced (the R3-2 race). A probe with eight frames held lost cycles in
  a 64-byte backlog (`runs/mutants_13.rst`, section 4.1).
- Outside sign-off, the bench at 6, 7 and 8 queues passes 11 of 12 runs on
  release 1.0's RTL: single_queue's window of 60-byte frames reaches 2,497,
  2,497 and 2,453 Mb/s, because the polls of the idle rings share the read
  channel (`runs/frame_buffer.rst`, section 6). It was not run again on
  the gated RTL, and the case generator of release 1.2 fails to write the
  backpressure case at 8 queues.
- The synthesized netlist has 51,190 cells against the planned 46,000; the
  paged frame buffer added about 9,300 in release 1.0. It stays under the
  ceiling of 74,000.
- Sign-off does not check metal density.
- No simulation shows metastability: the controllers' timed simulation
  counts missed checks but its cell models pass whole pulses or none. The
  scan shift and four-state simulations run without cell delays.
- The timing views cannot hold the reset ports' bound, which ignores clock
  latency; the abstract gives no partial metal areas for the chip's antenna
  check; in OpenROAD the placement check reports a standard cell in the
  notch against the block's bounding box (integration notes, section 9).

## Targets and results

The table compares each target with its result in release 1.3 (run r99,
commit 1cdf9d1), release 1.2 (run r67, commit 450db0d) and release 1.0 (run
r34, commit 9f07068). Timing is sign-off's, on the routed layout with
extracted parasitics, the 5% derate and the setup uncertainties; the SRAMs
have a typical view only, so paths through them are estimates.

| Target | Required | 1.3, r99 | 1.2, r67 | 1.0, r34 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 pass | SIGNOFF PASS, 30 pass | SIGNOFF PASS, 30 pass |
| Workload power (power_mw, tt) | at most 85 mW (goal of 1.1) | 81.9 mW | 79.9 mW | 116.5 mW |
| Sequential, clock, combinational, macro power | none | 15.1, 22.8, 5.2, 38.8 mW | 15.1, 20.3, 5.7, 38.8 mW | 50.3, 22.3, 5.2, 38.8 mW |
| Setup slack, func and capture (ss) | met | +1.102 ns, TNS 0 | +1.033 ns | +0.769 ns |
| Setup slack, shift (ss) | met | 0 ns at the controllers' scan latches, which borrow time (gating check behind them +8.978 ns) | +4.184 ns | +4.081 ns |
| Setup slack at tt and ff, func and capture | met | +3.153 ns at least | +3.110 ns at least | +2.869 ns at least |
| Hold slack, every mode (worst, ff) | met | +0.136 ns (shift and func) | +0.123 ns (shift) | +0.129 ns (shift) |
| Controller gating checks, setup (ss) and hold (ff) | met | +4.154 ns, +0.181 ns | in the gate cell | in the gate cell |
| Clock slew at registers (tt) | 150 ps | 122.8 ps | 139.9 ps | met |
| Insertion and skew, func and capture, clk_tx (ss, derated) | 4.0 and 0.6 ns | 3.066 and 0.482 ns | 4.020 and 0.684 ns (open) | 3.618 and 0.490 ns |
| Insertion and skew, clk_sys (ss) | 4.0 and 0.6 ns | 2.204 and 0.313 ns | 2.741 and 0.461 ns | 2.244 and 0.247 ns |
| Insertion and skew, shift (ss) | 4.0 and 0.6 ns | 3.559 and 0.526 ns | 4.127 and 0.694 ns (open) | 3.861 and 0.513 ns |
| Insertion and skew at the fast corner | 4.0 and 0.6 ns | 1.351 and 0.202 ns at most | 1.549 and 0.286 ns at most | 1.492 and 0.227 ns at most |
| Static IR drop per rail | 3% | 0.47% (8.5 mV) | 0.45% (8.1 mV) | 0.57% (10.2 mV) |
| Global route overflow | none | 2 edges, 1 track (open) | 3 edges, 3 tracks (open) | 1 edge, 1 track |
| Router violations, DRC, LVS, antenna | none | 0, pass, pass, pass | 0, pass, pass, pass | 0, pass, pass, pass |
| Die | frozen outline, at most 7,085,000 um2 | 2,973.44 x 2,382.72 um (7,084,875 um2) | the same | the same |
| Synthesized cells, NUM_QUEUES 4 | planned 46,000, at most 74,000 | 51,190 (68,532 placed) | 51,048 (68,592 placed) | 55,551 (69,954 placed) |
| Line rate, workload and long_after_short | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s |
| Release to first word | at most 6, constant | 6 in every run | 6 in every run | 6 in every run |
| Coverage, lines and branches | 90% | 98.6% and 97.5% | 98.6% and 97.5% | 98.3% and 97.1% |
| Mutants caught, all and control | 85% and 70% | 29 of 30 (96.7%) and 16 of 20 (80%) | 28 of 30 and 15 of 20 | 29 of 30 and 16 of 20 |
| Function equal to release 1.0 | every edge | lockstep: 12 runs, no mismatch | lockstep: 12 runs, no mismatch | |
| OCC pulses per trigger, runts | two, none | two, none without delays (68 runs); with delays a 277 ps pulse at a full reset, seed 8, slow corner (open) | two, none | two, none |
| Gated banks in capture and across test_mode | two, one or no edges as the enables give | 159 of 160 bank gates and 673 open copies pass; u_heads.u_time_gate fails (open; table fixed after the release commit) | 27 banks, both corners | no gates |
| Routed netlist equal to the RTL | proved | proved, copies folded and open copies removed | proved, 2,272 gate copies folded | proved |
| Scan chains | flushed | 16 chains, all pass | 16 chains, all pass | 16 chains |
| Hand-off read back against sign-off | within 5 ps, views within 10 ps | 72 slacks within 5 ps, 36 view slacks within 5.3 ps (with the fix after the release commit) | 34 of 36 view slacks within 10 ps (open) | 72 slacks within 5 ps |
| CI time | about 20 minutes | 15.3 minutes, 13 of 13 steps pass (CI of 33fca39; 16.6 minutes on 1cdf9d1) | 18.7 minutes | 10.1 minutes |

`runs/runs.csv` holds every layout run, with a record for each run that
decided something, and `runs/signoff.csv` the figures of run r99 that the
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
lock,design,bench,mutants,coverage`, the status unit's proof and its bad
case, the clk_sys reset check, the lockstep against release 1.0 and its bad case, the flow through detailed placement with its stop checks, the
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
checks of the routed level: the status unit's proof, the lockstep against
release 1.0, the equivalence of the routed netlist with the gate copies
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
