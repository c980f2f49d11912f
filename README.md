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
clk_sys, scan_clk), one clock controller per fast clock, and three modes
(func, shift, capture). It is taken from RTL to GDS by the scripts of this
repository.

![Routed layout of release 1.0 (run r34): the L with the MAC notch at the northeast, frame buffer macros in the south arm, gate list and descriptor cache macros in the west arm, the hub at the inner corner](doc/txe_routed.png)

The specification is `doc/specification.rst`, the ports, formats and
registers are in `doc/interface.rst`, the design review is
`doc/design_review.rst`, and chip integration notes are in
`doc/integration.rst`.

## Release 1.0

| Version | Commit | Run | Sign-off verdict |
|---|---|---|---|
| 1.0 (git tag `v1.0`) | 9f07068 | r34, `make signoff` on a clean checkout | SIGNOFF PASS, every own check passes |

Release 1.0 passes sign-off: `make signoff` on a clean checkout of its
commit gave SIGNOFF PASS, and every one of the project's own checks passed.
One target of the project's own stays open and listed in `signoff/pending`:
the global route ends with one gcell edge over capacity by one track. The
figures below come from run r34 (`runs/r34_release.rst`) unless the table
names another run.

## Status

Run r34 gave **SIGNOFF PASS** at txe: 30 checks passed, with frozen,
levels, faults and record not applicable (the run wrote its figures to
`runs/signoff.csv`). Every mode (func, shift, capture) closes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics.
The project's own checks of the routed level all passed in the same run:
equivalence of the routed netlist with the RTL, scan shift through all 16
chains, the clock controller simulation without delays and with the slow
and fast corners' delays, the four-state simulation, the clock tree script
in every mode at both corners, the timing triage, and the hand-off
read-back, each with its bad cases failing as they must.

The RTL was frozen at commit c7fb92c and changed after the freeze only for
the reasons that the design review's third and fourth tables give (findings
F3-1 to F3-3 and R3-1 to R3-9), for the three bench failures that the new
tests of that review found (a gate list write that held every ring, a far
head that stood aside too often, the engine's own cycles in the fetch
budget), and for the clock controllers' output mux (mux2_8 instead of
mux2_4, 0.1 ns less clock insertion, specification section 9.4).

Closed:
- Paged frame buffer: the four frame buffer macros form one 512 x 128-bit
  memory in 32 pages of 256 bytes with 16 frame entries, staged at two words
  a cycle. The workload and long_after_short runs reach 2,500 Mb/s; on the
  four-slot RTL of c7fb92c they gave 2,052 and 1,382 Mb/s
  (`runs/frame_buffer.rst`). The reference model's table of organizations is
  in specification section 4.5.
- MAC contract: the MAC pads to 60 bytes and appends the FCS; the gate fit,
  the drop rule and the back-to-back start count it, and the testbench's MAC
  holds tx_ready low for the padding, FCS and 20 bytes in every run
  (interface specification, sections 8 and 9).
- Queue counts 4 to 8: no per-queue array is read past its end at any count
  (`make synth_reads`); synthesis at 4 to 8 queues in `runs/synth.rst`.
- ECO stage on the routed layout, before fill and GDS, on sign-off's own
  corner extraction: clk_tx tree cells sized up on the way to the latest
  sink, the scan_clk branch trimmed at the slow corner, repair of what
  misses, and incremental routing.
- Clock insertion and skew within 4.0 ns and 0.6 ns in every mode at both
  corners (clock tree script, run r34).
- Hand-off: `make handoff` writes every view below from the final database,
  and `make handoff_check` reads them back.
- Timing triage script (`make triage`), with its bad cases in CI.

Open:
- The global route ends with one gcell edge over capacity by one track
  (run r34), beside C where the tx_data wires leave for the notch wall;
  earlier layouts of this netlist had 3 to 24 edges, most at the corner of
  the gate list macro nearest C, where three fixes failed
  (`runs/r25_paged_closure.rst`). Detailed routing leaves no violation.
  Listed in `signoff/pending`.
- The hand-off timing views agree with flat timing within the read-back's
  10 ps on run r34, but on run r30's layout the hold from the inputs in
  shift at the slow corner read 29 ps more slack through the view
  (0.5152 against 0.4861 ns), so that tolerance is an observed margin.
- Outside sign-off, the bench at 6, 7 and 8 queues passes 11 of 12 runs:
  single_queue's window of 60-byte frames reaches 2,497, 2,497 and
  2,453 Mb/s, because the polls of the idle rings share the read channel
  and raise the fetch latency past the 53 cycles that its memory latency
  was set for at four queues (`runs/frame_buffer.rst`, section 6).
- Mutant 93 survives: it only delays the retry of a frame that stands
  aside, by up to 256 cycles, and no run checks a start-time bound on such a
  frame. Mutant 92 (error rows written) has no effect at the ports.
- Weaknesses of the frame buffer found by reasoning and probes, with no
  failing run: the staging horizon uses the launch time alone, so a due head
  whose gate opens much later is staged and can be fetched again; a
  look-ahead frame that can neither fit nor displace is read again about
  every 28 cycles; no run releases a frame in the cycle in which it is
  displaced (the R3-2 race).
- The synthesized netlist has 55,551 cells against the planned 46,000; the
  paged frame buffer added about 9,300. It stays under the ceiling of
  74,000 (72,661 at eight queues).
- Sign-off does not check metal density.
- No simulation shows metastability. With the layout's delays (run r24),
  four timing checks on the controllers' functional clock gates were missed
  in 160 runs, after a reset or a rising test_mode, which clear the gate
  enable at any phase of the functional clock; the model passed whole
  pulses. The scan shift and four-state simulations run without cell
  delays.
- The timing views cannot hold the reset ports' bound, which ignores clock
  latency; the abstract gives no partial metal areas for the chip's antenna
  check; in OpenROAD the placement check reports a standard cell in the
  notch against the block's bounding box (integration notes, section 9).

## Targets and results

The table compares each target with its measured result. Timing is
sign-off's, on the routed layout with extracted parasitics, the 5% derate
and the setup uncertainties; the SRAMs have a typical view only, so paths
through them are estimates.

| Target | Required | Result | Run | Commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | r34 | 9f07068 |
| Setup slack, func and capture (ss) | met | +0.769 ns, TNS 0 | r34 | 9f07068 |
| Setup slack, shift (ss) | met | +4.081 ns | r34 | 9f07068 |
| Setup slack at tt and ff, every mode | met | +2.869 ns at least | r34 | 9f07068 |
| Hold slack, every mode (worst, ff) | met | +0.129 ns (shift), +0.139 ns (func, capture) | r34 | 9f07068 |
| Insertion, func and capture (ss, derated) | 4.0 ns | clk_tx 3.618 ns, clk_sys 2.244 ns | r34 | 9f07068 |
| Skew, func and capture (ss) | 0.6 ns | clk_tx 0.490 ns, clk_sys 0.247 ns | r34 | 9f07068 |
| Insertion, shift (ss) | 4.0 ns | 3.861 ns | r34 | 9f07068 |
| Skew, shift, both trees (ss) | 0.6 ns | 0.513 ns | r34 | 9f07068 |
| Insertion and skew at the fast corner | 4.0 and 0.6 ns | 1.492 ns and 0.227 ns at most | r34 | 9f07068 |
| Static IR drop per rail | 3% | 0.57% (10.2 mV) at 117 mW | r34 | 9f07068 |
| Global route overflow | none | 1 gcell edge by one track (open) | r34 | 9f07068 |
| Router violations, DRC, LVS, antenna | none | 0, pass, pass, 0 | r34 | 9f07068 |
| Die | frozen outline, at most 7,085,000 um2 | 2,973.44 x 2,382.72 um (7,084,875 um2) | r34 | 9f07068 |
| Utilization at the floorplan | 46% start | 48.16% of the L core (5.229 mm2) | r34 | 9f07068 |
| Synthesized cells, NUM_QUEUES 4 | planned 46,000, at most 74,000 | 55,551 (69,954 placed) | r34 | 9f07068 |
| Line rate, workload and long_after_short | 2,500 Mb/s | 2,500 Mb/s (2,052 and 1,382 on the four-slot RTL) | r34, bench | 9f07068 |
| Release to first word | at most 6, constant | 6 in every run | r34, bench | 9f07068 |
| Coverage, lines and branches | 90% | 98.3% and 97.1% | r34 | 9f07068 |
| Mutants caught, all and control | 85% and 70% | 29 of 30 (96.7%) and 16 of 20 (80%) | r34 | 9f07068 |
| OCC pulses per trigger, runts | two, none | two, none: zero-delay and slow and fast corner delays | r34 | 9f07068 |
| Routed netlist equal to the RTL | proved | proved | r34 | 9f07068 |
| Hand-off read back against sign-off | within 5 ps | 72 slacks within 5 ps, 36 view port slacks within 10 ps | r34 | 9f07068 |
| CI time | about 20 minutes | 10.1 minutes, 7 of 7 steps pass | CI of 9f07068 | 9f07068 |

`runs/runs.csv` holds every layout run, with a record for each run that
decided something, and `runs/signoff.csv` the figures of run r34 that the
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
lock,design,bench,mutants,coverage`, the flow through detailed placement
with its stop checks, the floorplan and scan check (and its bad case, which
must fail), the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed DEF, and the timing triage script on
its bad cases, which must fail. It ends with a line of passed and failed
steps. `.ci/run` installs what it needs and calls it.

`make bench_queues` runs outside CI and sign-off. It writes the cases for
another queue count (`BENCH_QUEUES`, 8 unless given) and runs the testbench
on a copy of the RTL (`BENCH_RTL`) with that NUM_QUEUES, in its own build
folder.

`make signoff` runs outside CI. It builds the level from synthesis to GDS,
writes the supply feed points (the layout includes the ECO stage), runs
`signoff run signoff/txe.toml` with every check, and then the project's own
checks of the routed level: the equivalence of the routed netlist, the scan
shift simulation through every chain, the clock controller simulation
without and with the layout's delays, the four-state simulation, the clock
insertion and skew script with its bad case, and the hand-off views'
read-back (`make handoff_check`) with its bad cases. It ends with the timing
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
