.. ----------------------------------------------------------------
.. r80_clock_structure.rst : clock structure of release 1.3
.. ----------------------------------------------------------------

=====================================
Runs r80 to r98: clock structure
=====================================

Release 1.2 (run r67) missed the clock tree script's limits of 4.0 ns
insertion and 0.6 ns skew at the slow corner: clk_tx read 4.020 ns and
0.684 ns in func and capture, and scan_clk 4.127 ns and 0.694 ns in
shift. This record gives the ruler's arithmetic, release 1.2's segments,
the budget that follows from them, and three structurally different
attempts against it: a shorter controller path in the RTL (A), a designed
last stage (B) and an own top of the clk_tx tree (C). The release run of
the result is recorded in ``r99_release.rst``.

All figures are at the slow corner (ss, 100 C, 1.60 V). Unless a table
says otherwise, insertion and skew are the clock tree script's, with the
5% derates, on wires estimated from placement after the clock tree stage
(set in ``setRC.tcl``); "route" columns are on the routed layout of the
same run, still with estimated wires. Nominal figures are the late
figures divided by 1.05 and the early ones by 0.95. Every attempt ran from
synthesis at five threads in a build folder of its own.

1 Ruler
=======

The script takes the latest late arrival (1.05 times the nominal) and the
earliest early arrival (0.95 times the nominal) over a domain's sinks,
with no common path removed. With the latest sink at L nominal and a
nominal spread s below it, the insertion is 1.05 L and the skew is
0.1 L + 0.95 s. At r67's 3.83 ns and 0.33 ns the derate alone gives
0.38 ns of the 0.684 ns. A spread of 0.33 ns therefore needs L at most
2.9 ns, and L = 3.5 ns needs s at most 0.26 ns: the spread is the first
lever and the latency the second.

2 Release 1.2
=============

The table splits the latest and the earliest clk_tx sink of r67 in func,
on its routed layout with sign-off's slow-corner extraction (nominal, ns).

=============================  ===========  ===========
Segment                        Latest       Earliest
=============================  ===========  ===========
Port and pin buffer            0.553        0.553
Controller gate (sdlclkp_4)    0.405        0.405
Controller mux (mux2_8)        0.330        0.330
Tree, six inverter levels      2.034        1.922
Last stage                     0.505        0.304
Sum                            3.829        3.514
Derated                        4.020        3.338
=============================  ===========  ===========

The last-stage cells of r67 took 0.30 to 0.51 ns: gate copies of one or
two registers, resized to sdlclkp_1 by repair, at the low end, and copies
of up to ten registers at the high end; the leaf clkbuf_16 of the ungated
registers took 0.30 to 0.46 ns, with 1 to 36 registers each. The tree
reached the last-stage cells' inputs within 0.15 ns (0.094 ns in the
rerun of the same structure at the clock tree stage, r80).

3 Budget
========

The budget of the specification, section 9.4, follows: the last-stage
cells within 0.10 ns of one another and the tree within 0.12 ns at their
inputs, so that the spread stays at 0.22 ns, and the controller at
0.35 ns, so that the latest func sink lands near 3.3 ns and the latest
shift sink near 3.6 ns. The skew is then 0.54 ns in func and 0.57 ns in
shift.

4 Attempts
==========

The table gives both ends of each attempt: the latest sink's nominal and
derated late arrival and the earliest sink's nominal and derated early
arrival, clk_tx in func and scan_clk in shift, then skew and spread. At
the clock tree stage the scan_clk branch to clk_sys is not yet matched,
so shift is judged on the routed layout.

=====  ==================================================  ======  ===============  ===============  =====  ======
Run    Change                                              Stage   Latest (ns)      Earliest (ns)    Skew   Spread
                                                                   nom / derated    nom / derated
=====  ==================================================  ======  ===============  ===============  =====  ======
r80    release 1.2's structure again                       tree    3.885 / 4.079    3.616 / 3.435    0.644  0.279
                                                                   4.100 / 4.305    3.832 / 3.640    0.665  0.279
r81    r80 with the builder's skew limit at 0.1 ns         tree    4.183 / 4.392    3.902 / 3.707    0.685  0.292
r82    B, first cut: open copies, sizes left to repair     tree    4.011 / 4.212    3.729 / 3.543    0.669  0.293
r83    B: one cell, 18 to 28 fF, light copies moved        tree    3.497 / 3.672    3.317 / 3.151    0.521  0.186
                                                           route   3.894 / 4.089    3.644 / 3.462    0.627  0.259
r84    r83 without clkbuf_16 in the builder's cells        tree    3.597 / 3.777    3.424 / 3.253    0.524  0.179
r85    r83 with a slew aim of 0.22 ns at the sinks         tree    3.561 / 3.739    3.407 / 3.237    0.502  0.159
r86    r83 with the clk_sys controller 400 um lower        route   3.673 / 3.857    3.367 / 3.199    0.658  0.319
                                                                   3.867 / 4.060    3.561 / 3.383    0.678  0.319
r88    r83 with the clk_tx controller 200 um lower         route   3.860 / 4.053    3.653 / 3.470    0.583  0.216
r89    r83 with the clk_tx controller 400 um lower         route   3.921 / 4.117    3.756 / 3.568    0.549  0.170
r90    C: own top to 16 taps, builder below the taps       tree    4.558 / 4.786    3.858 / 3.665    1.120  0.731
                                                                   4.785 / 5.024    3.666 / 3.483    1.541  1.171
r91    r83 without the wide rule on the scan_clk trunk     route   3.866 / 4.059    3.620 / 3.439    0.620  0.255
r92    B with a band of 20 to 36 fF                        tree    3.490 / 3.665    3.324 / 3.158    0.506  0.171
                                                           route   3.865 / 4.058    3.611 / 3.430    0.628  0.263
r93    A with r92                                          route   3.309 / 3.474    3.047 / 2.895    0.579  0.267
                                                                   3.495 / 3.670    3.236 / 3.074    0.595  0.267
r95    r93 with at most six registers a copy               tree    3.084 / 3.238    2.902 / 2.757    0.481  0.182
r96    r93 with the floorplan of run r76                   route   3.021 / 3.172    2.816 / 2.675    0.497  0.203
                                                                   3.559 / 3.737    3.358 / 3.190    0.547  0.204
r97    r96 with a load floor of 28 fF                      route   3.190 / 3.350    2.994 / 2.844    0.506  0.198
                                                                   3.478 / 3.652    3.222 / 3.061    0.591  0.264
r98    r96 with the clk_sys controller 400 um lower        route   3.231 / 3.393    3.021 / 2.870    0.523  0.214
                                                                   3.485 / 3.659    3.173 / 3.014    0.645  0.306
=====  ==================================================  ======  ===============  ===============  =====  ======

Where a row gives one line, it is func; the second line of a row is
shift. The builder's largest sink cluster diameter (r87) and a skew limit
of 0.4 ns (r94) gave trees equal to those of r83 and r93 and are not
listed.

4.1 B: a designed last stage (r82, r83, r92)
--------------------------------------------

Prediction: with every register and SRAM clock pin behind an sdlclkp_4 of
20 to 36 fF of load, the slow-corner Liberty gives 0.42 to 0.47 ns for
the last stage at a 0.25 ns input edge, so the last stage spreads about
0.06 ns and the whole spread comes to about 0.15 to 0.2 ns with the
tree's 0.094 ns at the cells' inputs. An open copy of the gate cell, its
enable tied high and its test enable low by a tie cell, takes the place
of the builder's leaf clkbuf_16 ahead of the ungated registers; the
builder then balances one kind of sink.

Measured: left to repair (r82), the light copies were resized to
sdlclkp_1 and the last stage still spread 0.30 to 0.51 ns. With the
cell held at sdlclkp_4 after the tree and the light clusters' copies
moved toward the core's centre until their wire makes up the load floor
(r83, r92), the last stage took 0.39 to 0.49 ns, the spread fell from
0.279 to 0.171 to 0.186 ns and the latest sink came 0.4 ns earlier, since
no copy drives more than its band. The 18 to 28 fF band of r83 needed
3,974 gate cells, the 20 to 36 fF band of r92 3,112, and about 3 mW less
clock power by OpenROAD's estimate, with a smaller spread; r92's band is
kept. A copy's delay follows its register count more than the load
estimate does (0.42 ns at one register, 0.49 ns at eight), so at most six
registers a copy (r95) gave 0.182 ns of spread, but with 420 more cells
and about 2 mW more clock power, which the 85 mW goal does not leave; a
higher floor of 28 fF (r97) lifted the light copies and the latest sink
alike. Neither is kept.

4.2 A: the controller's path (r93, r96)
---------------------------------------

Prediction: the gate cell and the mux give way to a latch and a NAND2 in
each branch and a NAND2 that merges them (specification, section 5.1;
run record of the clock controller path). At release 1.2's loads the
Liberty figures fall from 0.72 to 0.35 ns on clk_tx and from 0.76 to
0.41 ns on scan_clk, so every mode's insertion should fall by 0.35 ns and
the skew by 0.035 ns.

Measured: r93 against r92 on the routed layout came 0.204 ns earlier in
func and 0.370 ns in shift at the latest sink; the spread came out
0.096 ns wider, since synthesis of the new controller gave a new
placement and a new tree. With the floorplan of run r76 (r96) both modes
met both limits on the routed layout: 3.172 and 0.497 ns in func, 3.737
and 0.547 ns in shift. In r96 the branch match put a 0.37 ns cell on the
clk_tx side of the trunk, because the clk_sys side came 0.28 ns later
than the clk_tx side; a clk_sys controller 400 um lower (r98) brought
that side 0.18 ns ahead, the match then overshot to the clk_sys side, and
shift lost 0.1 ns of skew. The match's one cell size is too coarse for
either, and r96 is kept.

The timer carries an enable latch's arrival through the NAND behind it
into the tree, which the clock tree script first read as a clock arrival
of 4.5 ns where the clock path took 3.4 ns. The NAND passes nothing while
its clock is low, when the latch is open, so no change of the enable
reaches the tree. The script cuts the pins that a latch drives in its
session and reports their count (four with the new controllers, none on
release 1.2, whose figures it reproduces exactly with release 1.2's
constraints).

4.3 C: an own top (r90)
-----------------------

Prediction: a clkbuf_16 at the controller drives four clkbuf_16 at the
centres of four groups of last-stage cells, each of which drives four tap
buffers at the centres of their clusters, and the builder builds only the
trees below the 16 taps. The top buffer drives about 0.45 pF of wire to
the four branches (0.72 ns), each branch about 0.25 pF (0.47 ns), the taps
and their trees of two or three levels about 1.1 ns and the last stage
0.45 ns: about 2.7 ns from the controller, against 2.3 ns for the
builder's tree in r83, with independent local trees of unequal depth.

Measured: the top buffer took 0.70 ns and a branch 0.68 ns; the 16 local
trees took 0.99 to 1.56 ns with three or four levels, so the latest sink
came 1.1 ns later than in r83 and the spread grew to 0.73 ns. The
builder's own tree of inverters, each level driving about four inverter
inputs over short wires, is faster than buffers over long wires, and it
balances across the whole domain. Not kept.

5 What stays open
=================

The branch match trims with one cell size, so which side it delays
depends on the placement; r96 meets the limits with it on the clk_tx side.
The release run's figures, on sign-off's extraction, are in
``r99_release.rst``.
