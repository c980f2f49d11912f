.. ----------------------------------------------------------------
.. r56_clock_roots.rst : clock insertion and skew of the gated block
.. ----------------------------------------------------------------

=====================================
Runs r56 to r66: clock roots
=====================================

Release 1.1 (run r51) missed the clock tree script's limits of 4.0 ns
insertion and 0.6 ns skew at the slow corner in every mode: clk_tx read
4.138 ns and 0.678 ns in func and capture, and scan_clk 4.532 ns and
0.739 ns in shift. This record splits r51's clock paths into segments, sets
a budget, and gives the structural attempts made against it, each judged
after the clock tree stage and, where it was routed, at the ECO stage's
extraction. The release run of the result is recorded in
``r67_release.rst``.

All figures are at the slow corner (ss, 100 C, 1.60 V). Segment figures are
nominal delays from ``report_checks`` with the derates set to 1. Insertion
and skew are the clock tree script's, with the 5% derates: the latest late
arrival, and that less the earliest early arrival over the domain's sinks.
At the clock tree stage the wires are estimated from placement, and the
figures read 0.05 to 0.2 ns later than on the routed layout.

1 Segments of release 1.1
=========================

The table splits the latest sink of r51 (``u_prefetch.cand_time[47]``, a
gated register behind a gate copy of 7 registers) in func and in shift,
and the earliest sink of each mode, on the routed layout with sign-off's
extraction.

===============================  ========  ========  ===========  ===========
Segment (ns)                     Latest,   Latest,   Earliest,    Earliest,
                                 func      shift     func         shift
===============================  ========  ========  ===========  ===========
Port                             0.067     0.147     0.067        0.147
Pin buffer, trunk or branch      0.289     0.411     0.289        1.770
Controller gate                  0.363     0.530     0.363        0.283
Controller mux                   0.416     0.423     0.416        0.419
Tree, inverter levels            2.288 (6) 2.288 (6) 2.189 (6)    1.120 (4)
Last stage                       0.519     0.519     0.320        0.251
Sum, nominal                     3.941     4.316     3.644        3.995
With the derate                  4.138     4.532     3.462        3.795
===============================  ========  ========  ===========  ===========

The earliest func sink sits behind a gate copy that drives one register
and was sized down to sdlclkp_1 (0.32 ns against 0.52 ns). The earliest
shift sink is on the clk_sys tree, whose branch from the scan_clk pin
carries the match delay cells. Six inverter levels of 0.31 to 0.43 ns
make up the tree. Two of them drive a single inverter each: the root
behind the mux, and a clkinv_8 at the fourth level.

2 Budget
========

The derate adds 5% of a sink's latency to the insertion, and 5% of the
latest and of the earliest latency to the skew. With the latest sink at
3.8 ns nominal the insertion is 3.99 ns, and a nominal spread of 0.2 ns
leaves a skew of 0.57 ns. The specification, section 9.4, gives the
budget per segment. Against r51 it asks 0.25 ns of the tree and 0.05 ns
of the last stage in func, and in shift also 0.3 ns of the pin side, which
only a scan_clk pin below the controller gives.

3 Attempts
==========

Each attempt ran from the synthesized netlist of r51 in a build folder of
its own at five threads. The table gives the clock tree script's figures,
func and shift, at the clock tree stage and, for the routed attempts,
before and after the ECO stage.

=====  ================================================  ==============  ==============  ==============
Run    Change                                            Tree stage      Routed,         After the
                                                         func / shift    before the ECO  ECO stage
                                                         (ns, ins/skew)  func / shift    func / shift
=====  ================================================  ==============  ==============  ==============
r51    release 1.1                                       4.203/0.649     --              4.138/0.678
                                                         4.702/0.987                     4.532/0.739
r56a   builder's slew aim scaled by 0.5 (load ratio)     4.144/0.699     --              --
                                                         4.582/1.028
r56b   builder's slew aim at the registers 0.1 ns        3.978/0.661     --              --
                                                         4.538/0.801
r57    scan_clk trunk as two clkinv_16, 0.6 mm apart     4.182/0.642     --              --
                                                         4.601/0.758
r58    clk_tx controller at (1150, 850) um, 340 um west  4.109/0.650     --              --
       and south of its pin                              4.303/0.668
r59    r58 and a local buffer for the controller's       4.031/0.638     4.017/0.684     4.060/0.667
       registers; after the ECO with delay cells         4.300/0.664     4.124/0.694     4.167/0.685
r60    r59 with sdlclkp_1 and sdlclkp_2 barred           4.157/0.677     --              --
                                                         4.429/0.897
r61    r58 with the scan_clk pin below the controller    4.538/0.732     --              --
                                                         4.776/1.377
r61b   r61 without clkbuf_16 in the builder's cells      4.328/0.727     --              --
                                                         4.445/1.143
r62    controller at (1000, 800) um, scan_clk pin below  4.195/0.715     4.154/0.820     4.105/0.746
       it, local buffer; after the ECO with delay cells  4.164/0.848     4.020/0.808     3.971/0.733
r63    controller at the centre of the rows, ptp_time    --              --              4.195/0.735
       pins over the passage, delay cells                                                4.412/0.756
r64    r59 with the ptp_time pins over the passage       --              --              4.371/0.669
                                                                                         4.396/0.686
r65    r59 with the pin buffer held at the clk_tx pin;   --              3.839/0.714     3.907/0.760
       after the ECO with the last-stage trim                            4.287/0.756     4.348/0.802
r66    r65 without the trim                              --              3.938/0.695     3.962/0.719
                                                                         4.449/0.744     4.439/0.764
=====  ================================================  ==============  ==============  ==============

3.1 The builder's settings (r56, r60, r61b)
-------------------------------------------

Prediction: each inverter level of r51 drives 0.28 to 0.33 pF with a 0.3 ns
edge and takes 0.35 to 0.43 ns, where a clkinv_16 into 0.15 pF with a
0.15 ns edge takes about 0.2 ns by the slow Liberty, so a sharper slew aim
should trade levels for speed. Measured: at half the slew aim the builder
made 456 cells in 11 levels, and its latency stayed at 2.50 to 2.76 ns.
With a 0.1 ns aim at the registers it made 714 cells, and func insertion
fell by 0.22 ns, but the clock group's power by OpenROAD's estimate rose
from 18.5 to 23.6 mW, which would take the block past its 85 mW goal.
Barring the small gate cells made the copies of light clusters 0.1 ns
slower and the tree 0.13 ns later. The list without clkbuf_16 was tried
on r61's placement only. None is kept.

3.2 The scan_clk trunk (r57)
----------------------------

Prediction: two clkinv_16, each driving 0.6 mm, take about 0.2 ns each and
give the controller's scan gate a 0.15 ns edge, for 0.2 ns less than one
clkbuf_16 over 1.2 mm. Measured: the scan gate's output came at 1.087 ns
against 1.088 ns. The gate took 0.19 ns less, but the inverters took
0.09 ns more than the buffer and the port's wire 0.10 ns more, since the
inverter's input loads the port four times as much. Not kept.

3.3 The root (r58, r59, r62, r63)
---------------------------------

Prediction: the tree spans the west arm from a controller at C, up to
2 mm away. From a point toward the centre of the rows the same levels
have shorter wires, while the wire from the clk_tx pin to the controller
grows by 0.7 mm, about 0.1 ns for a clkbuf_16 into 0.14 pF. The table
gives the latest func sink's segments, behind a gate copy in each layout,
after the ECO stage for r51, r59 and r62 and before it for r65.

===============================  ========  ========  ========  ========
Segment (ns)                     r51       r59       r62       r65
===============================  ========  ========  ========  ========
Port                             0.067     0.165     0.146     0.073
Pin buffer                       0.289     0.388     0.436     0.349
Controller gate                  0.363     0.405     0.406     0.363
Controller mux                   0.416     0.330     0.391     0.387
Tree, six inverter levels        2.288     2.035     2.004     2.004
Last stage                       0.519     0.507     0.509     0.480
Sum, nominal                     3.941     3.829     3.890     3.656
===============================  ========  ========  ========  ========

The tree took 0.25 to 0.28 ns less, as predicted. The pin side took 0.2
to 0.3 ns more, twice the prediction: the pin's buffer was legalized
0.2 mm from the pin, and the port's wire to it added 0.1 ns. r65 made
that buffer before placement and held it within 40 um of the pin, which
took the 0.1 ns back. The skew did not follow: the spread of the last
stages stayed at 0.3 to 0.4 ns, and the builder built a different tree
for each placement, 7 to 9 levels deep at the clock tree stage (r61: 8).
With the scan_clk pin below the controller (r62), shift came within the
insertion limit, 3.971 ns, and func stayed over it.

r59's structure is the release's: its sum of misses over the limits was
the least of the routed attempts (func 0.06 and 0.07 ns, shift 0.17 and
0.09 ns of insertion and skew, after the ECO stage). r65 met func
insertion but missed shift by 0.29 to 0.35 ns, since the branch match
then put a 0.35 ns delay cell on the clk_tx side of the scan_clk trunk.

3.4 The last stage (r59, r65)
-----------------------------

Prediction: on r59's layout after the ECO stage 98% of the registers lie
within 0.20 ns of one another, and the 1% at each end set the spread of
0.29 ns. Delay cells ahead of the early last-stage cells, or a weaker size
of those cells, should lift the early end by 0.1 to 0.2 ns. Measured: on
r59 a clkbuf_1 ahead of the 95 cells that were early by more than its
delay left the skew at 0.667 ns after the ECO stage, against 0.684 ns
before it. On r65 a first trim split 13 late cells and gave 291 early
ones a weaker size and 227 a clkbuf_1: the latest register then sat
behind one of the new clkbuf_1, whose routed delay was 0.30 ns where
0.21 ns was estimated, and the skew read 0.730 ns in func. A second trim
timed every change again and took back those past the latest cell; it
changed 974 cells, and the skew read 0.760 ns against 0.714 ns before the
ECO stage. Not kept.

4 What stays open
=================

No attempt met both limits in every mode. The tree's six levels and the
last stage's gate copy take 2.5 ns at the slow corner from the
controller's mux, which leaves 1.3 ns for the pin side and the controller
where r51 had 1.1 ns in func and 1.5 ns in shift. Each placement gives the
builder's tree a different depth and spread, so the layouts of equal
structure above differ by up to 0.2 ns. Left for a later release: an own
tree above the leaves from the centre of the rows, a faster clk_sys branch
so that the branch match need not delay the clk_tx side, and a scan_clk
pin below the controller once the tree's spread is held.
