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

![Routed layout of release 1.2 (run r67): the L with the MAC notch at the northeast, frame buffer macros in the south arm, gate list and descriptor cache macros in the west arm, the clk_tx clock controller toward the middle of the west arm](doc/txe_routed.png)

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

Release 1.0 remains the signed-off release: only a SIGNOFF PASS with every
own check passing signs a level off, releases 1.1 and 1.2 miss the
specification's clock insertion and skew at the slow corner, and release
1.2's hand-off read-back misses its tolerance (open items below). A chip that needs trees within the block's own clock
specification integrates release 1.0. Release 1.2 is release 1.1's gated
design (79.9 mW against release 1.0's 116.5 mW) with its sign-off closed
and its clock misses smaller; a chip that takes it must balance its clocks
against the insertion and skew given in the integration notes, section 4.

Release 1.1 gates the register banks (specification, section 5.4) and
otherwise keeps the function of release 1.0 cycle for cycle: the lockstep
check runs every testbench run on both RTLs side by side and finds their
outputs equal at every clock edge (the data outputs while their valid is
high, and nothing while test_mode is high). Release 1.2 keeps the RTL of
release 1.1 and changes its testbench, its clock root and its layout. The
figures below come from run r67 (`runs/r67_release.rst`) unless the table
names another run, those of release 1.1 from run r51 and those of release
1.0 from run r34. The commit of release 1.0 stays buildable as it is.

## Status

Run r67 gave **SIGNOFF PASS** at txe on the layout of release 1.2: all 30
checks passed, and frozen, levels, faults and record do not apply (the run
wrote its figures to `runs/signoff.csv`). Every mode (func, shift,
capture) closes timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
with extracted parasitics, the mutant bars are met (28 of 30 and 15 of 20),
and the goal of at most 85 mW of workload power is met with 79.9 mW.

The project's own checks of the routed level ran in the same run.
The lockstep against release 1.0, the equivalence of the routed netlist
with the RTL (2,272 gate copies folded), the scan shift simulation through
all 16 chains, the clock controller simulation without and with the slow
and fast corners' delays, the gated bank simulation with both corners'
delays, the four-state simulation, the timing triage and the gate enables'
timing passed, each with its bad cases failing as they must. Two failed:
the clock tree script, whose insertion and skew miss their limits at the
slow corner, and the hand-off read-back, where the Liberty views read the
scan inputs' hold in shift up to 15.2 ps more optimistic than flat timing
against a tolerance of 10 ps (open items below). The figures are in
`runs/r67_release.rst`.

Closed in release 1.2:
- Mutant bars: the testbench catches 28 of 30 mutants over all modules and
  15 of 20 in control logic on the unchanged RTL and draw (r67). New
  checks and cases catch survivors 12, 29, 31 and 93 of release 1.1
  (specification, section 11). The lockstep against release 1.0 passes
  every run with the new cases.
- The two capture pulses through a gated bank, and banks across test_mode
  changes with their enables true, are simulated on the routed netlist
  with the slow and fast corners' delays (`make gate_bank_timed_sim`, in
  `make signoff`; `runs/gate_bank_sim.rst`): 27 banks of both domains take
  two, one or no edges as their enables give, with no runt, lost or extra
  edge.
- scan_en stays low in mission mode and changes only in test mode
  (specification, section 5.4; integration notes, section 7): a probe of
  the clock controller testbench, which raises it in mission mode, made
  33 gate copies miss their setup check.

Open:
- Clock insertion and skew over 4.0 ns and 0.6 ns at the slow corner
  (clock tree script, run r67): clk_tx 4.020 ns and 0.684 ns in func and capture, scan_clk 4.127 ns and 0.694 ns in shift, against 4.138, 0.678, 4.532 and 0.739 ns in release 1.1. The tree of six inverter
  levels and the gate copy or leaf buffer behind it take about 2.5 ns from
  the controller's mux, and the last-stage cells spread about 0.3 ns.
  Eleven attempts against a budget per segment (specification, section
  9.4; `runs/r56_clock_roots.rst`) moved the clk_tx controller toward the
  centre of the rows, which took 0.25 ns off the tree and is kept; the
  builder's slew aims, a trunk of two inverters, a scan_clk pin below the
  controller and last-stage trims in the ECO stage did not meet both
  limits in every mode. Sign-off's own clock checks pass. Listed in
  `signoff/pending`.
- The final global route of r67 has 3 gcell edges over capacity by one
  track each, at the mouth of the channel between the gate list macros
  (tightest area at 552, 1,311 um); r51 had 17 edges by 22 tracks at C.
  The clk_tx controller's move off C relieved C. Moving the ptp_time pins
  over the passage east of C left one edge at C and was not kept
  (`runs/route_overflow.rst`). Detailed routing leaves no violation.
  Listed in `signoff/pending`.
- Mutant survivors 21 and 24 sit in frame entries 12 and 15, which are
  taken only while the entries below them are all in use; no run checks a
  start-time bound on a frame that stands aside, the effect of survivor
  21. Survivors 91, 92, 97, 99 and 103 (control) change nothing at the
  ports in any run.
- The gated bank simulation watches 27 of the 160 bank gates, from one
  scan-loaded capture state, and its cell models pass whole pulses, so no
  metastability can show. The clock controller testbench still raises
  scan_en in mission mode, against the rule above, and its make rule lists
  missed timing checks on the controllers' own cells only.
- The RTL fails the testbench from a random start in 4 of 6 seeds (for
  example tx_valid high after reset): a flop whose reset is already low at
  time zero sees no edge in RTL simulation, and the controller stops the
  clock during reset. The netlists from random starts pass sign-off's gate
  simulation.
- The sign-off's RTL check rests 141 of 39,475 compare points on 20,000 random
  cycles instead of a proof.
- The hand-off read-back fails on run r67: in shift the hold from the
  inputs reads 15.2 ps (slow corner) and 12.8 ps (typical) more slack
  through the Liberty views than flat timing, over the 10 ps tolerance;
  the other 34 view slacks and all 72 netlist slacks agree. Run r30's
  layout showed 29 ps there. Listed in `signoff/pending` and in the
  integration notes, section 9.4.

Open since release 1.0 and not touched by releases 1.1 and 1.2:
- Weaknesses of the frame buffer found by reasoning and probes, with no
  failing run: the staging horizon uses the launch time alone, so a due head
  whose gate opens much later is staged and can be fetched again; a
  look-ahead frame that can neither fit nor displace is read again about
  every 28 cycles; no run releases a frame in the cycle in which it is
  displaced (the R3-2 race).
- Outside sign-off, the bench at 6, 7 and 8 queues passes 11 of 12 runs on
  release 1.0's RTL: single_queue's window of 60-byte frames reaches 2,497,
  2,497 and 2,453 Mb/s, because the polls of the idle rings share the read
  channel (`runs/frame_buffer.rst`, section 6). It was not run again on
  the gated RTL, and the case generator of release 1.2 fails to write the
  backpressure case at 8 queues.
- The synthesized netlist has 51,048 cells against the planned 46,000; the
  paged frame buffer added about 9,300 in release 1.0. It stays under the
  ceiling of 74,000.
- Sign-off does not check metal density.
- No simulation shows metastability. With the layout's delays (run r24),
  four timing checks on the controllers' functional clock gates were missed
  in 160 runs, after a reset or a rising test_mode; the model passed whole
  pulses. The scan shift and four-state simulations run without cell
  delays.
- The timing views cannot hold the reset ports' bound, which ignores clock
  latency; the abstract gives no partial metal areas for the chip's antenna
  check; in OpenROAD the placement check reports a standard cell in the
  notch against the block's bounding box (integration notes, section 9).

## Targets and results

The table compares each target with its result in release 1.2 (run r67,
commit 450db0d), release 1.1 (run r51, commit 3a7f5b1) and release 1.0 (run
r34, commit 9f07068). Timing is sign-off's, on the routed layout with
extracted parasitics, the 5% derate and the setup uncertainties; the SRAMs
have a typical view only, so paths through them are estimates.

| Target | Required | 1.2, r67 | 1.1, r51 | 1.0, r34 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 pass | SIGNOFF OPEN, 29 pass, mutants open | SIGNOFF PASS, 30 pass |
| Workload power (power_mw, tt) | at most 85 mW (goal of 1.1) | 79.9 mW | 79.6 mW | 116.5 mW |
| Sequential, clock, combinational, macro power | none | 15.1, 20.3, 5.7, 38.8 mW | 15.1, 20.2, 5.6, 38.8 mW | 50.3, 22.3, 5.2, 38.8 mW |
| Setup slack, func and capture (ss) | met | +1.033 ns, TNS 0 | +0.844 ns | +0.769 ns |
| Setup slack, shift (ss) | met | +4.184 ns | +4.661 ns | +4.081 ns |
| Setup slack at tt and ff, every mode | met | +3.110 ns at least | +3.237 ns at least | +2.869 ns at least |
| Hold slack, every mode (worst, ff) | met | +0.123 ns (shift), +0.143 ns (func, capture) | +0.088 ns (shift) | +0.129 ns (shift) |
| Gate enables, setup (ss) and hold (ff), func and capture | met | +1.927 ns setup, +0.277 ns hold, 2,432 enables | +2.094 ns, +0.314 ns | no gates |
| Clock slew at registers (tt) | 150 ps | 139.9 ps | 139.7 ps | met |
| Insertion and skew, func and capture, clk_tx (ss, derated) | 4.0 and 0.6 ns | 4.020 and 0.684 ns (open) | 4.138 and 0.678 ns (open) | 3.618 and 0.490 ns |
| Insertion and skew, clk_sys (ss) | 4.0 and 0.6 ns | 2.741 and 0.461 ns | 2.799 and 0.463 ns | 2.244 and 0.247 ns |
| Insertion and skew, shift (ss) | 4.0 and 0.6 ns | 4.127 and 0.694 ns (open) | 4.532 and 0.739 ns (open) | 3.861 and 0.513 ns |
| Insertion and skew at the fast corner | 4.0 and 0.6 ns | 1.549 and 0.286 ns at most | 1.698 and 0.290 ns at most | 1.492 and 0.227 ns at most |
| Static IR drop per rail | 3% | 0.45% (8.1 mV) | 0.45% (8.2 mV) | 0.57% (10.2 mV) |
| Global route overflow | none | 3 edges, 3 tracks (open) | 17 edges, 22 tracks (open) | 1 edge, 1 track |
| Router violations, DRC, LVS, antenna | none | 0, pass, pass, pass | 0, pass, pass, pass | 0, pass, pass, pass |
| Die | frozen outline, at most 7,085,000 um2 | 2,973.44 x 2,382.72 um (7,084,875 um2) | the same | the same |
| Utilization of the L core (floorplan) | 46% start | 47.54% | 47.54% | 48.16% |
| Synthesized cells, NUM_QUEUES 4 | planned 46,000, at most 74,000 | 51,048 (68,592 placed) | 51,048 (68,743 placed) | 55,551 (69,954 placed) |
| Synthesized cell area | none | 585,107 um2 | 585,107 um2 | 617,243 um2 |
| Line rate, workload and long_after_short | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s | 2,500 Mb/s |
| Release to first word | at most 6, constant | 6 in every run | 6 in every run | 6 in every run |
| Coverage, lines and branches | 90% | 98.6% and 97.5% | 98.6% and 97.5% | 98.3% and 97.1% |
| Mutants caught, all and control | 85% and 70% | 28 of 30 (93.3%) and 15 of 20 (75%) | 25 of 30 (open) and 14 of 20 | 29 of 30 and 16 of 20 |
| Function equal to release 1.0 | every edge | lockstep: 12 runs, no mismatch | lockstep: 12 runs, no mismatch | |
| OCC pulses per trigger, runts | two, none | two, none: without delays and with both corners' delays (32 runs) | two, none | two, none |
| Gated banks in capture and across test_mode | two, one or no edges as the enables give | two, one or none as the enables gave, no runt, lost or extra edge: 27 banks, both corners | not simulated | no gates |
| Routed netlist equal to the RTL | proved | proved, 2,272 gate copies folded | proved, gate copies folded | proved |
| Scan chains | flushed | 16 chains, 848 or 849 and 622 or 623 flops, all pass | 16 chains, all pass | 16 chains |
| Hand-off read back against sign-off | within 5 ps | 72 slacks equal to sign-off's; 34 of 36 view slacks within 10 ps, shift input hold 15.2 ps over (open) | 72 slacks within 5 ps | 72 slacks within 5 ps |
| CI time | about 20 minutes | 18.7 minutes, 11 of 11 steps pass (CI of 1ffac1b; 21.2 minutes on 450db0d) | 21.8 minutes | 10.1 minutes |

`runs/runs.csv` holds every layout run, with a record for each run that
decided something, and `runs/signoff.csv` the figures of run r67 that the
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

## Test

The test command is

    make ci

It runs the model's tests, `signoff run signoff/txe.toml --only
lock,design,bench,mutants,coverage`, the lockstep against release 1.0 and
its bad case, the flow through detailed placement with its stop checks, the
floorplan and scan check (and its bad case, which must fail), the
equivalence check of the placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the bad cases of the timing triage script,
the power table by unit and the folding of gate copies, which must fail. It
ends with a line of passed and failed steps. The sign-off step counts as
passed when its verdict is PARTIAL or OPEN with every miss listed. `.ci/run`
installs what it needs and calls it.

`make bench_queues` runs outside CI and sign-off. It writes the cases for
another queue count (`BENCH_QUEUES`, 8 unless given) and runs the testbench
on a copy of the RTL (`BENCH_RTL`) with that NUM_QUEUES, in its own build
folder.

`make signoff` runs outside CI. It builds the level from synthesis to GDS,
writes the supply feed points (the layout includes the ECO stage), runs
`signoff run signoff/txe.toml` with every check, and then the project's own
checks of the routed level: the lockstep against release 1.0, the
equivalence of the routed netlist with the gate copies folded, the scan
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
