.. ----------------------------------------------------------------
.. r35_clock_gating.rst : power recovery by clock gating, release 1.1
.. ----------------------------------------------------------------

========================================
Runs r35 to r47: clock gating
========================================

Release 1.0 (commit 9f07068, run r34) ran every register of the block on
the free clock of its domain and used 116.5 mW in sign-off's workload at the
typical corner. Release 1.1 gates the register banks through
``txe_clock_gate`` (specification, section 5.4). This record gives the
power analysis of release 1.0, the load duty of the banks, the layout
trials of the gated netlist and what each one decided. The release run
itself is recorded in ``r49_release.rst``, with the sign-off run r48 of
the r47 configuration, which set the last two changes ahead of it.

1 Power of release 1.0
======================

Sign-off's power check of run r34 gave these groups.

========================  =======
Group                          mW
========================  =======
Total (power_mw)          116.505
Sequential                 50.285
Clock                      22.298
Combinational               5.163
Macro                      38.760
Leakage                     0.109
========================  =======

The macro group holds the requirements' allowance of 24 mW (4 mW for each
frame buffer macro, 2 mW for each other macro) on top of 14.76 mW from the
SRAMs' Liberty. The table sums power/instances.tsv of run r34 by unit
(``scripts/power_units.py``, ``make power_units``). Nearly all of each
unit's power is the internal power of its flops' clock pins, about 3.8 uW a
flop at 78.125 MHz whether the flop loads or not.

===========  =====  ========
Unit         Flops  Total mW
===========  =====  ========
u_prefetch   2,703    10.379
u_gate       2,666     9.831
u_data_fifo  1,246     5.828
u_release    1,062     3.980
u_desc       1,005     3.720
u_heads        841     3.103
u_select       691     2.549
u_fetch        529     2.339
u_sts_fifo     564     2.176
u_req_fifo     540     2.089
u_stream       489     2.051
u_regs         346     1.270
u_status       204     0.789
Clock tree       0    22.302
Repair and       0     4.112
port
buffers
===========  =====  ========

2 Load duty
===========

``make gate_duty`` runs the RTL testbench's workload and long_after_short
runs with SAIF activity and gives, for every clock gate, the share of its
clock's cycles in which it passed an edge, and for every other register its
toggle share. The workload run gave 22,246 clk_tx and 25,625 clk_sys
cycles. Release 1.0 had no bank gate, so its banks' load shares are those of
the gates of release 1.1, whose enables are release 1.0's load conditions;
the lockstep check (``make lockstep``) finds the ports of both RTLs equal in
every cycle of every testbench run. The table sums the workload run by unit.

===========  =====  ======  ====================  =======================
Unit         Gates  Flops   Flop-cycles saved     Flops left ungated
                    gated   per cycle
===========  =====  ======  ====================  =======================
u_gate          29   2,528               2,526.8  138
u_prefetch      26   1,847               1,795.3  856
u_data_fifo     16   1,184               1,110.0  62
u_desc          27     750                 739.7  258
u_heads         10     552                 550.7  289
u_fetch         17     493                 455.9  36
u_sts_fifo       8     512                 448.2  52
u_req_fifo       8     488                 427.3  52
u_stream         6     427                 392.8  62
u_regs           9     345                 345.0  1
u_status         3     192                 191.3  12
u_release        1     131                 125.4  931
u_select         0       0                   0.0  691
Total          160   9,449               9,108.4
===========  =====  ======  ====================  =======================

The banks left ungated load in every cycle (the select tree, the release
unit's time samplers and sums, the prefetch unit's probe and weigh stages)
or are smaller than 8 flops. At 3.76 uW a flop-cycle the saving is 35 mW of
flop clock power before the gates' own power.

3 Plan and review
=================

The plan (specification, sections 5.4, 9.4 and 10.1) was reviewed from the
requirements and the specification alone; the findings are in the design
review, section 6. The serious one, G1, predicted that a gate stage of 0.5
to 0.65 ns at the slow corner would push the shift insertion past 4.0 ns,
where release 1.0 had 0.139 ns left. The layout trials below confirm it.

4 Layout trials
===============

Each trial ran the flow from the synthesized netlist to GDS in a build
folder of its own at five threads. Shift is the slow corner's window of
arrivals over both trees in shift, from the ECO stage's own extraction
before its branch trim (earliest early to latest late, with derates), which
sets the shift insertion and skew. Overflow is the final global route's
count of gcells over capacity.

=====  ==================================================  ==============  ========  ========
Run    Change                                              Shift window    Skew      Overflow
                                                           (ns)            (ns)
=====  ==================================================  ==============  ========  ========
r35    first gated netlist, trees from the OCCs only       4.451 - 5.730   1.316     42
r36    one tree per bank gate, strip above the frame       2.922 - 5.657   3.008     44
       buffer at C kept free of cells
r37    trees behind the gates built first; the builder's   stopped
       estimate 3.85 to 4.50 ns
r38    a gate copy per 24 registers; the builder's slew    stopped
       1.6 ns at a register
r39    a gate copy per 14 registers; the builder's slew    stopped
       1.5 ns at a register
r40    copies per 24 registers within 100 um               3.981 - 4.860   0.879     12
r41    copies per 16 registers within 70 um                3.837 - 4.694   0.857     14
r42    copies moved two inverters up the tree; gated       stopped
       registers at 3.32 to 5.14 ns by estimate
r43    ungated registers behind a buffer of their own      3.959 - 6.840   2.880     37
r44    tree without clkinv_8                               4.196 - 4.936   0.840     14
r45    sink clusters of 64 instead of 40                   3.798 - 4.617   0.842     13
r46    40 um keep-out at the gate list macro's corner      4.206 - 4.994   0.789     1
r47    60 um keep-out at that corner                       3.708 - 4.475   0.768     0
=====  ==================================================  ==============  ========  ========

r35 built the trees from the OCC outputs alone, with every bank gate's
clock net left to the gate: a gate drove up to 192 flops over 700 um, with
3.7 ns of slew at the flops (sign-off's electrical check failed on 9,112
clock pins), and its power read 71.0 mW. Global routing overflowed in the
86 um strip between the frame buffer macro and the notch floor east of C,
where the frame buffer's port face, the PTP pins and the MAC wires meet and
placement and repair had put 1,300 cells. From r36 on, no cell is placed in
its first 160 um (``flow/passage.tcl``).

r36 gave each bank gate a tree of its own, which the builder did not
balance against the rest: 0.8 ns behind each gate. r37 built those trees
first and the OCCs' trees after them, and the second call rebuilt
everything through the gates, 3.85 to 4.50 ns deep at the builder's own
estimate.

From r38 on, each gate is copied once per cluster of its registers after
detailed placement, and each copy drives its cluster directly
(``flow/gate_clones.tcl``). Clusters by register count alone spanned up to
1.5 mm, so from r40 on a cluster also spans at most 100 or 70 um. The
builder then balances the gated and ungated registers to within about
0.25 ns, but the copy stage (0.47 ns at the slow corner, with a leaf
clkbuf_16 of 0.48 ns ahead of it) adds to every path, and the tree reaches
3.8 to 4.7 ns in shift. The path of the latest register of r41, 0.7 mm from
C, runs through the scan trunk (0.67 ns), the OCC's scan gate (0.48 ns) and
mux (0.37 ns), six inverter levels (2.08 ns), a leaf clkbuf_16 (0.48 ns)
and its gate copy (0.47 ns). The same register in r34 had eight inverter
levels and a clkinv_8 leaf, 3.48 ns in all.

r42 moved each copy up to the first net of its polarity above its leaf,
which overloaded those nets. r43 put the registers without a gate behind a
buffer of their own, so that the builder could feed the copies earlier; on
the routed layout it spread the shift arrivals to 6.8 ns. r44 and r45
changed the builder's cells and cluster size; clusters of 64 gave the least
insertion and stay. Sign-off's power, slack and electrical checks on r41
and r45 passed (slack 66 of 66 items, electrical 28 of 28), and power read
83.8 and 82.6 mW.

The remaining global route overflow of r45 lay at the south-east corner of
the gate list macro nearest C, where earlier layouts of release 1.0 also
overflowed. From r46 on, no cell is placed within 40 um of that corner
outside the macro, and r46 ended with one edge over capacity by one track
in the gate unit's logic 200 um further south.

A trial with a placement density of 0.52 in place of 0.55 left 7 edges at
that corner. r47 keeps 60 um around the corner, and its final global route
has no gcell edge over capacity (tightest area 95% of what detailed routing
can fill), so detailed routing started with no overflow. r47 is the
configuration of the release, with the two changes that its sign-off run
r48 called for (``r49_release.rst``, section 1).

The gate copies cost 7.6 mW of their own in r45 (3,096 gate cells). The
flops fell from 50.3 to 15.1 mW and the clock tree from 22.3 to 15.7 mW.

5 What stays open
=================

The equivalence check of the routed netlist against the RTL
(``make equiv_final``) ended without an answer on r45: with the 2,932 gate
copies it found no relation between the registers within its budget of
900 s, and two settings that allow cloned gates did not change that (one
gave no answer after 784 s, the paired comparison named a gate copy as a
suspect without a trace). Sign-off's own equivalence check, which proves
the final netlist equal to the synthesized one with each register's clock,
passed on r45, and the synthesized netlist is proved equal to the RTL
(``make equiv_synth``, and ``make equiv_place`` on the placed netlist in
CI).

The shift insertion and skew stay over the limits in every trial (section
4), for the reason given in the specification, section 9.4.
