.. ----------------------------------------------------------------
.. route_overflow.rst : global route overflow west of C
.. ----------------------------------------------------------------

=====================================
Global route overflow west of C
=====================================

The final global route of release 1.1 (runs r50 and r51, netlist O) ended
with 17 gcell edges over capacity by 22 tracks, in a band 14 um high just
west of the inner corner C (x 1,373 to 1,490 um, y 1,180 to 1,194 um).
Detailed routing was clean. This record gives the cause, the layouts tried
on the release netlist (runs r52 to r55) and what each decided. Every run
started from the stages of r51 at five threads, and make redid the stages
whose inputs changed.

1 Cause
=======

The release run's global route log and congestion report read:

::

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1449.0, 1173.0) (1476.6, 1200.6) um: 108% of what detailed routing can fill
   violation type: Vertical congestion
        srcs: net:net11380 net:net14068 net:net1450 ... net:net4963 net:net4997
        comment: capacity:17 usage:19 congestion:2
        bbox = (1476.6000, 1179.9000) - (1483.5000, 1186.8000) on Layer -

The overflow is on the vertical layers (met2 13 tracks, met4 6, met1 3), in
the two gcell rows that straddle the notch floor's level west of C. Every
wire between the strip under the floor (the frame buffer's port face, the
ptp_time pins and the stream's output registers) and the hub's half above
the floor line turns there. The report names 220 nets in the 15 gcells.
Followed through buffers and inverters to their registers, ports and
macros, they fall into these groups.

========================================================  ====
Nets in the over-capacity gcells of r51                   Nets
========================================================  ====
prefetch row registers and frame buffer inputs            78
stream output registers to the tx\_ pins on the wall      30
PTP sample registers, their fan-out and resets            30
ptp_time pins to their PTP sample registers               23
clk_tx controller and its clocks                          17
stream unit, other                                        11
other hub logic (release, heads, gate, descriptor unit)   31
========================================================  ====

The ptp_time pins were spread over 745 um of the floor (x 1,507 to
2,251 um), in bit order from C, while every bit goes to the PTP register in
the hub. In r51, bits 16 to 44 were sampled under the floor near their
pins, bits 0 to 15 in the hub above C, and bits 45 to 63 in the hub below
C, beside the frame buffer's west halo (x 1,465 to 1,481 um, y 806 to
877 um). Their port buffers stood under the pins, so their nets ran up to
520 um back along the floor to C. For example ptp_time[49] has its port
buffer input1188 at (1,997.5, 1,190.0) um and its first hold cell at
(1,481.2, 1,209.0) um, just north-west of C. In r49 (netlist N, no
overflow) bits 26 to 62 were sampled under the floor, and so only their
register outputs crossed C.

The repeaters of these long nets had no row in the cell-free passage east
of C, so they were placed in the first rows west of it. The table counts
the cells in the band's rows (x 1,373 to 1,487 um, y 1,176 to 1,198 um) at
global route.

======  =====  ==========================
Run     Cells  Repair and port buffers
======  =====  ==========================
r49     91     40
r51     126    75
r52     62     41
======  =====  ==========================

The packed FIFO storage of netlist O changed no pin and no floorplan
script. It changed global placement enough to move the high PTP bits from
the floor to the hub below C, which the spread pins allowed, and the band
went over capacity.

2 Runs
======

Each run changed the floorplan or placement scripts, was judged at the
final global route, and left the flow's other settings alone.

=====  ==============================================================  ================  ======================
Run    Change                                                          Overflow          Tightest area
=====  ==============================================================  ================  ======================
r51    release 1.1                                                     17 edges, 22      108% at (1,449, 1,173)
r52    ptp_time pins 20 to 150 um east of C, over the passage           1 edge, 1         100% at (1,463, 1,173)
r53    r52 and no cell within 40 um west of the wall above C            6 edges, 6        108% at (552, 138)
r54    r52 and a 40% density limit 100 um above the floor west of C    11 edges, 12      107% at (552, 1,311)
r55    ptp_time pins 165 to 295 um east of C, beyond the passage        1 edge, 1         99% at (1,642, 1,173)
=====  ==============================================================  ================  ======================

r52 puts the 64 ptp_time pins over the passage, 2.1 um apart. The band's
overflow is gone, and one edge stays one track over, at the gcell next to
the wall just above the floor's level (x 1,476.6 um, y 1,186.8 um), which
ptp_time wires and the stream's wires to the wall both cross. The pins
have no row beneath them, so 36 of their port buffers stood within 50 um
north-west of C.

r53 kept those rows free (40 x 40 um). Five edges came back at the
floor's level west of C, and two more lay far from it, at the mouth of the
channel between the gate list macros and at the south edge. r54 spread the
cells above C instead, with the hub's density limit carried 100 um north of
the floor during global placement, and ended with eleven edges, most of
them in the band and two at the gate list channel's mouth. Neither is
kept.

r55 moved the pins just beyond the passage, so that their port buffers
stand beneath them. C ended clean and the one remaining edge (horizontal,
one track) lay at the passage's east mouth. Its setup slack at the flow's
final report fell from +0.809 to +0.405 ns, on a path of the gate unit
(u_gate.div_rem[0] to u_gate.pend_time[60]) that global placement moved,
and its hold slack from +0.145 to +0.132 ns, so it is not kept either.
Runs r53 and r54 were stopped after detailed routing, and r55 was taken
to GDS.

3 Result
========

r52 is the layout kept on this branch. It was built again to GDS with the
same inputs at five threads, and its global route repeated (1 edge, 1
track, the same gcell). The table gives the figures before and after at the
flow's own reports.

===========================================  ==============  ==============
Figure                                       r51             r52
===========================================  ==============  ==============
Final global route, edges over capacity      17              1
Final global route, tracks over              22              1
Tightest area at global route                108%            100%
Setup slack at global route (estimate)       +0.437 ns       +0.475 ns
Hold slack at global route (estimate)        +0.150 ns       +0.151 ns
Detailed routing violations                  0               0
ECO stage before repair, func setup (ss)     +0.775 ns       +0.737 ns
ECO stage before repair, func hold (ff)      +0.134 ns       +0.119 ns
ECO stage before repair, shift hold (ff)     +0.085 ns       +0.113 ns
Shift arrivals before the trim, clk_tx       3.819-4.533 ns  4.083-4.922 ns
Final report, worst setup slack              +0.809 ns       +0.591 ns
Final report, worst hold slack               +0.145 ns       +0.137 ns
===========================================  ==============  ==============

The final report's worst setup path of r52 lies within the prefetch unit
(u_prefetch.cand_key[2] to u_prefetch.weigh_later), far from C, and moved
with global placement. The clk_tx tree's shift arrivals are 0.39 ns later
at their latest, a figure that is over the specification's 4.0 ns in both
runs.

4 What stays open
=================

One gcell edge at C stays one track over capacity at the final global
route of r52, so the target of no edge over capacity is not met, and the
overflow stays in the sign-off's pending list with this figure. Setup at
the flow's final report is 0.218 ns worse than in r51 and hold 8 ps worse,
more than the few ps that a routing fix may cost, and the latest shift
arrival is 0.39 ns later. Sign-off was not run on r52 or r55, so their
timing, clock and drop figures are the flow's own only. The runs are single
layouts at one thread count: r53 to r55 show that global placement moves a
hot spot of a few tracks between C, the passage's east mouth and the gate
list channel's mouth, so a one-track result is not a margin.

5 Release 1.2
=============

The pin move of r52 was not kept. From run r58 on the clk_tx controller
lies 340 um west and south of C (record of the clock roots), so its cells
and the wires from its pin no longer meet the hub's wires at C. Without
the pin move, layouts of that structure ended their final global route
with 1 to 3 edges over capacity by one track each (r59, r65, r66), and
with it with 1 and 3 (r63, r64), while the clock trees built beside the
moved pins came out 0.1 to 0.3 ns later. The release run's figure is in
``r67_release.rst``.

6 The edges of release 1.2
==========================

The final global route of r67 was repeated in a fresh build folder from
commit 2cc4e06, whose flow scripts are those of 450db0d, and it gave the
same clock tree database and the same three edges. Only one of them lies
at the mouth of the gate list channel. The other two lie at the east end
of the passage, in the strip under the notch floor. The final congestion
report reads:

::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   violation type: Horizontal congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (1656.0000, 1138.5000) - (1662.9000, 1145.4000) on Layer -
        comment: capacity:17 usage:18 congestion:1
        bbox = (1656.0000, 1173.0000) - (1662.9000, 1179.9000) on Layer -
        comment: capacity:17 usage:18 congestion:1
        bbox = (572.7000, 1317.9000) - (579.6000, 1324.8000) on Layer -

6.1 Gate list channel
---------------------

The gcell lies 7 to 14 um below the halo of u_gcl_ram0, at the foot of
the 60 um channel to u_gcl_ram1. The channel carries the descriptor
cache's nets down from the macros' north faces: at half its height its
met2 and met4 gcells hold 111 nets, which are 63 write data, 37 read
data and 8 address nets of both descriptor macros, and by the route
guides its met2 gcells hold up to 12 routes each. At the mouth these
nets turn into the band below the gate lists, which carries u_gcl_ram0's
data east to the list select cells at x 605 to 812 um. 133 nets cross
the mouth's gcell column on met1 and met3, of which 55 are gate list
data and 32 descriptor write data. The table sorts the 18 nets on the
edge over capacity. None is a clock net.

=====================================================================  ====
Nets on the edge at (572.7, 1,317.9) um in r67                         Nets
=====================================================================  ====
u_gcl_ram0 read data, x 236 to 509 um, to list select cells (a22o)     9
u_gcl_ram0 write data, from x 592 to 738 um                            4
u_gcl_ram1 address                                                     1
u_desc_ram0 write data, with repeaters at the mouth (x 577 to 586 um)  4
=====================================================================  ====

The mouth is not densely placed. A box of 65 x 42 um under the channel
holds 77 cells at 21% of its area, against 46% in the box west of it.

6.2 Passage east end
--------------------

The passage has no cell and no row, so its met1 has no rails and holds
about 17 nets per gcell row. 217 nets cross it at x 1,570 um and 213
leave it at x 1,663 um, in a strip 86 um high. They are the descriptor
unit's nets to the prefetch row registers (43), release logic (34), the
stream's output registers, which were placed east of the passage, back
to the tx\_ pins on the wall (30), ptp_time (19) and about 40 frame
buffer data nets. In the first rows past the passage the router allows
14 to 17 routes per edge, so two of its edges go one over.

A met4 strap stands in both gcell columns (x 577.5 and 1,663.1 um), but
its vias are not the cause: with the 153 strap vias in both places taken
out of the r67 database, the global route came out the same.

6.3 Runs
--------

Each run was built on commit 2cc4e06 with the change in the table, from
synthesis at five threads, and judged at the final global route. The
changes were not committed. The table gives the figures of the flow's
global route stage. Setup is the estimate at global route, and
utilization is that of the instances in the core's bounding box.

=====  ===================================================  ===========  ==============  =========  =========  ======
Run    Change                                               Overflow     Tightest area   Setup      Hold       Util.
=====  ===================================================  ===========  ==============  =========  =========  ======
r67    release 1.2, repeated                                3 edges, 3   104% at         +0.873 ns  +0.150 ns  39.85%
                                                                         (552, 1,311)
r70    no cell and no row in a 60 x 50 um box under the     8 edges, 8   103% at         +0.292 ns  +0.150 ns  39.63%
       gate list channel                                                 (566, 1,339)
r71    r70 and one site of padding either side of every     3 edges, 3   109% at         +0.740 ns  +0.150 ns  39.83%
       cell in global placement                                          (331, 359)
r72    the padding alone                                    20 edges,    114% at         +1.390 ns  +0.150 ns  40.09%
                                                            21           (428, 235)
=====  ===================================================  ===========  ==============  =========  =========  ======

In r70 no edge stayed at the gate list mouth or the passage end, and the
tightest area stayed at the mouth at 103%. Global placement changed
enough to put three edges at C beside the clk_tx pin (x 1,470 to 1,490
um, y 1,187 um), one at (1,842, 1,173) um and four in the south arm's
west half at y 738 um, on met2 and met3, and setup at global route fell
by 0.58 ns. In r71 both mouths and C were clean and three edges lay near
the west edge, in the fetch unit's region (x 324 to 359 um, y 345 to 393
um). The padding alone lengthened the wires from 5.70 m to 6.29 m and
gave twenty edges. No run removed the overflow, so none is kept and the
flow is unchanged.

6.4 What stays open
-------------------

The overflow of r67 stays at three edges by one track each and stays in
the sign-off's pending list. With the mouth box no edge stayed at the
gate list channel in either run, but every change of the floorplan or of
global placement moved a few tracks of overflow to another part of the
block (C, the south arm, the west edge), as in r53 to r55. A fix must
therefore add horizontal room where the buses run rather than clear one
gcell. Widening the gate list channel was not tried. u_gcl_ram1 and
u_desc_ram1 can move up to 175 um east before they reach the 200 um that
the floorplan keeps beside C. Detailed routing, the ECO stage and
sign-off were not run on r70 to r72, so they have no DRC count, no final
timing and no clock figures.

7 Wider channel and passage exit
================================

The runs of this section were built from synthesis at five threads, each
with one change more than the last unless the table says otherwise, and
judged at the flow's global route stage. The stage routes once and then
routes again after each repair step, and detailed routing follows the last
of these routes, so both are given. The table of section 6 gives the first.
Setup is the estimate at global route at the start of its repair and after
it, since the repair's sizing pass ran in r67, r73 and r78 only.

7.1 Gate list channel
---------------------

The west arm's two macro columns now stand 160 um apart instead of 60 um,
so u_gcl_ram1 and u_desc_ram1 are placed at x 730.94 um instead of
631.12 um. This leaves 276 um between their east faces and C, where the
floorplan keeps at least 200 um. The farthest macro clock pin stays at
1,979.8 um from C (u_desc_ram0 clk1), the top edges stay on the 6.9 um
grid, and the floorplan check passes all ten items on the placed r76
layout. In r73 no edge stayed at the channel's mouth in either route, and
setup at global route did not fall.

7.2 Passage exit
----------------

In r67 and r73 to r75 one edge stood in the two gcell rows just under the
notch floor, within 70 um of the passage's east end at x 1,649.7 um. The
table lists them. r67 had a second one lower in the strip, at
(1,656.0, 1,138.5) um.

======  ===========================  ========  =====
Run     Edge                         Capacity  Usage
======  ===========================  ========  =====
r67     (1,656.0, 1,173.0) um        17        18
r73     (1,656.0, 1,173.0) um        15        16
r74     (1,711.2, 1,173.0) um        17        18
r75     (1,683.6, 1,179.9) um        14        15
======  ===========================  ========  =====

Their nets mix ptp_time nets from the floor pins (for example ptp_time[15],
whose pin stands at x 1,684 um and whose port buffer stands at C), the
stream's buffer data, clk_tx leaf and gate nets and long repeated nets of
the hub. A 30% density limit in global placement over 60 um east of the
exit (r74) left the first route clean, but after repair one edge stood just
east of the limit's box. Frame buffer rows 52.7 um apart instead of 66.5 um
(r75) widened the strip under the floor from 86.6 to 100.4 um, but the
added rows lie at its south side, and an edge stayed in the top rows.

r76 keeps the top six rows under the floor (16 um) free of rows, rails
and cells for 200 um east of the passage, as the passage itself is. No
edge went over capacity in any route of the stage. By the route guides of
r76 the gcell edge that overflowed in r75 now carries 15 routes on met1
and 6 on met3.

Two variants of r76 were tried for setup at global route. With the
columns 200 um apart (r77) one edge stood at (1,656.0, 1,166.1) um, in
the first gcell row below the cleared rows. With the rows cleared 30 um
deep as well (r78) the passage was clean and one edge stood at
(1,193.7, 910.8) um, in the hub south-west of C. Neither is kept.

=====  ====================================================  ======  ======  ==============  ================  =========  ======
Run    Change                                                First   Last    Tightest area   Setup (start,     Hold       Util.
                                                             route   route                   after repair)
=====  ====================================================  ======  ======  ==============  ================  =========  ======
r67    release 1.2, repeated                                 3, 3    2, 2    104% at         +0.326,           +0.150 ns  39.85%
                                                                             (552, 1,311)    +0.873 ns
r73    west arm columns 160 um apart                         1, 1    1, 1    99% at          +0.550,           +0.150 ns  39.85%
                                                                             (1,697, 1,159)  +1.395 ns
r74    r73 and 30% density 60 um east of the passage         0       1, 1    99% at          +0.497,           +0.150 ns  39.65%
                                                                             (1,449, 1,187)  +0.497 ns
r75    r73 and frame buffer rows 50 um apart                 2, 2    1, 1    98% at          +0.341,           +0.150 ns  39.62%
                                                                             (1,449, 1,187)  +0.341 ns
r76    r73 and the top rows free for 200 um east of the      0       0       97% at          +0.365,           +0.150 ns  39.62%
       passage                                                               (1,463, 1,187)  +0.365 ns
r77    r76 with the columns 200 um apart                     1, 1    1, 1    105% at         +0.520,           +0.150 ns  39.60%
                                                                             (2,070, 1,187)  +0.520 ns
r78    r77 with the top rows free to 30 um below the floor   1, 1    1, 1    98% at          +0.371,           +0.151 ns  39.67%
                                                                             (1,463, 1,187)  +0.573 ns
=====  ====================================================  ======  ======  ==============  ================  =========  ======

Overflow is given as edges and tracks. r76 was taken through detailed
routing, the ECO stage and the finishing stages (``make final``). The
table sets its figures beside those of the release run's own build.

===============================================  ==============  ==============
Figure                                           r67             r76
===============================================  ==============  ==============
Global route, edges over capacity (last route)   2               0
Global route wire length                         5.70 m          5.52 m
Detailed routing violations                      0               0
ECO stage violations                             0               0
ECO stage before repair, func setup (ss)         +0.949 ns       +0.580 ns
ECO stage before repair, func hold (ff)          +0.120 ns       +0.119 ns
ECO stage before repair, shift hold (ff)         +0.130 ns       +0.107 ns
clk_tx arrivals before the trim                  3.432-4.124 ns  3.505-4.326 ns
Final report, worst setup slack                  +0.977 ns       +0.500 ns
Final report, worst hold slack                   +0.138 ns       +0.141 ns
===============================================  ==============  ==============

The worst setup path of r76 runs from u_heads.launch_time[194] at
(932, 639) um to u_prefetch.head_near[3] at (1,052, 441) um, through a
chain of small gates in the south arm's west half, far from both changes. It was already the worst path at global route, where setup at the
start of repair (+0.365 ns) is 39 ps better than in r67 (+0.326 ns), but
the repair's sizing pass that took r67 to +0.873 ns did not run.

7.3 What stays open
-------------------

The flow files of r76 are kept (flow/floorplan.py and flow/passage.tcl).
Their comments were reworded after the build, and the global route stage
was built twice more from commit 12f85b8, with the same figures and the
same wire length (5,520,586 um). The flow's final setup slack is 0.477 ns below that of r67 and the latest
clk_tx arrival before the trim is 0.20 ns later. r76 is a single layout at
one thread count. r77 and r78 show that a small change of the floorplan
still moves one edge of one track elsewhere, so the clean global route of
r76 is not a margin, and the setup loss was not traced beyond the path
above. Sign-off was not run on r76, so it has no sign-off timing, clock or
drop figures.
