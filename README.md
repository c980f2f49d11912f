# Bissau-TXE

Bissau-TXE (`txe`) is the launch-time transmit engine of one port of a
2.5 Gb/s TSN end-station controller, in sky130 with the sky130hd cells at
78.125 MHz. It fetches descriptors and frame data for its transmit queues
over an AXI4 read master on the fabric clock, holds each queue's next frame
until its launch time and its IEEE 802.1Qbv gate allow it, and streams the
frame to the MAC at one 32-bit word per cycle. Configuration travels in band
as descriptors, and every frame and configuration descriptor is reported on a
64-bit status stream. The block is one flat level of about 46,000 cells and
eight SRAM macros on an L-shaped outline, with three clocks (clk_tx, clk_sys,
scan_clk), one clock controller per fast clock, and three modes (func, shift,
capture). It is taken from RTL to GDS by the scripts of this repository.

![Routed layout: the L with the MAC notch at the northeast, frame buffer macros in the south arm, gate list and descriptor cache macros in the west arm, the hub at the inner corner](doc/txe_routed.png)

The specification is `doc/specification.rst`, the ports, formats and
registers are in `doc/interface.rst`, the design review is
`doc/design_review.rst`, and chip integration notes are in
`doc/integration.rst`.

## Status

The block is routed to GDS and has been through whole sign-off runs in all
three modes at the slow, typical and fast corners. It is **not signed off**.
The figures below come from run r20, `make signoff` on a clean checkout of
commit 26acbea (`runs/r17_clean_signoff.rst`), unless the table names
another run. Its verdict was SIGNOFF OPEN: 29 checks passed, and the line
rate goal stays open and listed. Run r23 (commit c345fde,
`runs/r21_eco_stage.rst`) added the ECO stage and placement that leaves the
global route without overflow, and gave the same verdict. It was built in
the working folder, not from a clean checkout, and the layout rows of the
table name it.

**RTL freeze** is declared at commit c7fb92c. The RTL has not changed since,
and every later RTL change needs a reason from a report, a review or a
failing test. The frozen netlist gives, at the 46% starting utilization, an
L core of 5.229 mm2, a bounding-box die of 2,973.44 x 2,382.72 um
(7.085 mm2) and 46.02% on the utilization script (45,735 synthesized cells
and 8 macros).

Closed:
- RTL of every unit at full size, NUM_QUEUES 4, frozen at c7fb92c; the
  reference model, the generated cases and the self-checking testbench
  pass, coverage is 98.3% of lines and 97.3% of branches, and the mutant
  bars are met (27 of 30 and 17 of 20).
- Layout from synthesis to GDS in about 5 minutes: scan chains stitched by
  location, the clock structure of the plan (controllers at their pins,
  scan_clk trunk to C, branch to the clk_sys controller matched on global
  routes), repair in func, shift and capture at both corners, routing on
  met1 to met4 with no global route overflow and no violation, antenna
  repair, metal fill, and a GDS whose pins are drawn in metal.
- An ECO stage on the routed layout, timed on the same extraction as
  sign-off's: it trims the branch match at the slow corner, repairs what
  misses and routes again what it changed. With the trim, both ends of the
  shift window lie on the clk_tx tree (0.540 ns of skew in run r23).
- Sign-off in every mode at every corner: setup, hold, recovery, clocks,
  port budgets, electrical, crossings, structure, equivalence, gatesim,
  placement, grid, IR drop, power, routing, antenna, DRC and LVS all pass.
- The project's own checks of the routed level: equivalence with the RTL,
  scan shift through all 16 chains, the clock controller simulation (two
  pulses per trigger, no runt on any mode change), also on the routed
  netlist with the delays of the slow and fast corners (run r24), the
  four-state simulation, and the clock tree script in every mode at both
  corners (insertion at most 3.861 ns, skew at most 0.569 ns); each is seen to fail
  on its bad input.
- Hand-off views: `make handoff` writes the GDS, an L-shaped abstract LEF
  (with a copy of the technology LEF that declares its OVERLAP layer), the
  routed netlist, a SPEF per corner from sign-off's extraction rules,
  self-contained func, shift and capture constraints, and a Liberty view
  per mode and corner (nine). `make handoff_check` reads them back in a
  fresh timing session, whose worst slacks equal sign-off's (record
  runs/handoff_readback.rst).

Open:
- The workload's line rate is 2,052 Mb/s against 2,500. Four whole-frame
  slots, each staged at one 32-bit word a cycle, starve the stream when a
  long frame follows short ones (specification, section 4.5); one queue of
  short frames reaches 2,500. A probe also found a backlogged queue of
  44-byte frames at 2,124 Mb/s while another ring carried configuration
  descriptors 60 cycles apart; the specification does not exempt that case.
  Listed in `signoff/pending`.
- The global route has no overflow since run r23, but the corner of the
  gate list macros nearest C stayed one track over in trial placements and
  is the edge closest to its limit; a larger netlist may bring it back.
- At five to seven queues the prefetch unit still reads seven per-queue
  arrays past their end by a three-bit queue number (`make synth_reads`);
  the other units read none, and the default of four has none.
- The MAC pads frames to 60 bytes and appends the FCS, and the engine counts
  its ready-low time after every frame (interface specification, section
  9.2). The testbench's MAC model still holds tx_ready low for 5 cycles after
  every frame, so the single_queue run loses a cycle per frame and fails its
  line rate (2,305 Mb/s) until the model follows the padding MAC.
- Mutants that survive the bench: an SRAM select held on at idle, a queue
  number bit that four queues never set, the release mask count, the
  descriptor read-ahead and the status writer's FIFO-ready term. Worked
  through by hand and by probe runs, four change nothing at the ports under
  the specification's rules, and the read-ahead only loses throughput for
  frames under 44 bytes, where the specification sets no bound; none has a
  test that catches it.
- Sign-off does not check metal density.
- No simulation shows metastability. With the layout's delays (run r24),
  four timing checks on the controllers' functional clock gates were missed
  in 160 runs, after a reset or a rising test_mode, which clear the gate
  enable at any phase of the functional clock. The model passed whole
  pulses. The scan shift and four-state simulations run without cell
  delays. The tester's timing for the controllers is in the integration
  notes.
- The timing views cannot hold the reset ports' bound, which ignores clock
  latency, so through a view reset recovery reads up to 3.37 ns more slack
  (shift, slow corner). In OpenROAD the router and a macro can use the
  abstract's notch, but the placement check reports a standard cell there
  against the block's bounding box (integration notes, section 9).

## Targets and results

The table compares each target with its measured result. Timing is
sign-off's, on the routed layout with extracted parasitics, the 5% derate
and the setup uncertainties, at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold); the SRAMs have a typical view only, so paths through them are
estimates.

| Target | Required | Result | Run | Commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, goals open | r23 | c345fde |
| Setup slack, func and capture (ss) | met | +1.053 ns, TNS 0 | r23 | c345fde |
| Setup slack, shift (ss) | met | +4.881 ns | r23 | c345fde |
| Hold slack, every mode (worst, ff) | met | +0.114 ns | r23 | c345fde |
| Insertion, func and capture (ss, derated) | 4.0 ns | clk_tx 3.493 ns, clk_sys 2.543 ns | r23 | c345fde |
| Skew, func and capture (ss) | 0.6 ns | clk_tx 0.508 ns, clk_sys 0.275 ns | r23 | c345fde |
| Insertion, shift (ss) | 4.0 ns | 3.830 ns | r23 | c345fde |
| Skew, shift, both trees (ss) | 0.6 ns | 0.540 ns (0.569 ns in r20) | r23 | c345fde |
| Insertion and skew at the fast corner | 4.0 and 0.6 ns | 1.444 ns and 0.238 ns at most | r23 | c345fde |
| Static IR drop per rail | 3% | 0.53% (9.6 mV) at 105 mW | r23 | c345fde |
| Global route overflow | none | none (5 edges by one track in r20) | r23 | c345fde |
| Router violations, DRC, LVS, antenna | none | 0, pass, pass, 0 | r23 | c345fde |
| Utilization at the floorplan | 46% | 46.02% of the L core (5.229 mm2) | r20 | 26acbea |
| Die | L of about 2,900 x 2,320 um core | 2,973.44 x 2,382.72 um | r20 | 26acbea |
| Synthesized cells, NUM_QUEUES 4 | about 46,000, at most 74,000 | 45,735 (57,831 placed) | r20 | 26acbea |
| clk_tx reach from the inner corner | 2.0 mm at most | 1.967 mm | r20, placed | 26acbea |
| Line rate, workload | 2,500 Mb/s | 2,052 Mb/s (open) | r20, bench | 26acbea |
| Line rate, one queue | 2,500 Mb/s | 2,500 Mb/s | r20, bench | 26acbea |
| Release to first word | at most 6, constant | 6 in every run | r20, bench | 26acbea |
| Coverage, lines and branches | 90% | 98.3% and 97.3% | r20 | 26acbea |
| Mutants caught, all and control | 85% and 70% | 27 of 30 (90%) and 17 of 20 (85%) | r20 | 26acbea |
| OCC pulses per trigger, runts | two, none | two in 68 runs, none | r20 | 26acbea |
| OCC with layout delays, ss and ff | two, no phase under half period less uncertainty | two in 160 runs, shortest phase 6,175 ps (clk_tx) and 5,345 ps (clk_sys) at ss | r24 | f36b2ca |
| Routed netlist equal to the RTL | proved | proved | r23 | c345fde |
| CI time | about 20 minutes | 8.3 minutes, 6 of 6 steps pass | CI of d7b8c79 | d7b8c79 |

`runs/runs.csv` holds every layout run, with a record for each run that
decided something, and `runs/signoff.csv` the figures of run r20 that the
sign-off's record check compares against.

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
