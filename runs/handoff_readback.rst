.. ----------------------------------------------------------------
.. handoff_readback.rst : hand-off views written and read back
.. ----------------------------------------------------------------

=====================================
Hand-off read-back
=====================================

1 Runs
======

The layout was built with ``make final NUM_CORES=3`` from commit 2b51060.
Sign-off's slack on that layout came from ``signoff run signoff/txe.toml
--only slack --out build/so_slack -j 3``, which passed 66 of 66 items in
397 s with a worst setup slack of 0.921 ns and a worst hold slack of
0.137 ns. An earlier layout's sign-off output did not match this database
and was not used. The views were then written and read back with ``make
handoff_check NUM_CORES=3 HANDOFF_REFERENCE=build/so_slack/report.json``,
and the bad cases run with ``make handoff_check_bad``. From empty
hand-off folders, ``make handoff_check`` took 351 s on three threads,
the flow's up-to-date checks and its GDS merge included, and ``make
handoff_check_bad`` 87 s after it.

2 Cause and fix
===============

The earlier hand-off copied the sign-off constraints, which source a
Tcl file from the sign-off installation, so they did not load at chip level.
It had Liberty views of func alone, written from the flow's single nominal
extraction, handed off that extraction as the SPEF, and gave an abstract
that was a rectangle with the notch left open. The table compares the
views before and after.

==========  ================================================  ==============================================================
View        Before                                            After
==========  ================================================  ==============================================================
SDC         copies of the sign-off constraints                one self-contained file per mode, budgets as numbers by corner
Liberty     func at three corners, nominal parasitics         func, shift and capture at three corners, own corner's SPEF
SPEF        the flow's nominal extraction                     one per corner, equal to sign-off's extraction
LEF         rectangle, shapes grown until merged              L outline on OVERLAP, li1 to met5 obstructed over the L only
==========  ================================================  ==============================================================

Each mode's constraints are written by ``write_sdc`` in a session of the
routed block at each corner. The port budgets there keep their reference
register, whose early and late clock arrival is read in the same session,
and ``scripts/handoff_sdc.py`` turns each budget into a number plus the
arrival of the corner that ``txe_corner`` names.

The first version subtracted the early arrival from ``-max`` output
budgets and the late one from ``-min`` budgets. The read-back then gave
output slacks below sign-off's at ss_100C_1v60 by 0.237 ns in setup and
0.334 ns in hold, exactly the spread between the early and late arrival at
the clk_sys and the clk_tx reference register. The
timer takes the late arrival for ``-max`` and the early one for ``-min``
on outputs as on inputs, and with that every port slack below equals
sign-off's. Note that an outside register clocked at the late arrival is
the optimistic case for output setup, which these budgets share with
sign-off.

The router's own extractor was tried first for the SPEF. With the kit's
via resistances set as for sign-off, its maximum-RC extraction of an
earlier layout gave a worst func setup slack of 0.565 ns, where sign-off's
extraction of that layout gave 1.019 ns, so the extraction runs in OpenROAD
from the DEF. Its three SPEFs are byte for byte those of the sign-off run
above, apart from the date line.

The corner lookup of the first constraint files was a loop at the top
level, which left the variables corner, clock, early and late in the
reading session. A probe that named its own corner ``corner`` then read
the fast corner's SPEF after the slow constraints. The lookup now runs in
a scope of its own, and the read-back fails on any new global variable
without the prefix ``txe_``.

The kit's technology LEF has no OVERLAP layer. Read with it, OpenROAD
warns once (ODB-0176) and keeps no obstruction of the abstract at all, so
the hand-off carries a copy of the technology LEF with that layer.

3 Read-back
===========

Every session read the netlist, the kit's Liberty of the cells and SRAMs,
the corner's SPEF and the mode's constraints with no warning, and found no
loaded net without parasitics. The func session at ss_100C_1v60 lists 479
other drivers without parasitics, whose nets reach no other pin (unused
SRAM data outputs, tie cell outputs, unused carry outputs and the unread
axi_rresp[0]). The
table gives the worst slack of each mode and corner. Every read-back figure
equals sign-off's to within 0.000003 ns, against a tolerance of 0.005 ns.

========  =============  ================  ================  ===============  ===============
Mode      Corner         Setup (ns)        Setup sign-off    Hold (ns)        Hold sign-off
========  =============  ================  ================  ===============  ===============
func      ss_100C_1v60   0.921000          0.921000          0.485604         0.485604
func      tt_025C_1v80   2.938811          2.938811          0.243106         0.243106
func      ff_n40C_1v95   3.575300          3.575300          0.147560         0.147560
shift     ss_100C_1v60   4.608524          4.608524          0.567196         0.567196
shift     tt_025C_1v80   7.458317          7.458317          0.259311         0.259310
shift     ff_n40C_1v95   8.644615          8.644615          0.137258         0.137257
capture   ss_100C_1v60   0.921000          0.921000          0.589829         0.589829
capture   tt_025C_1v80   2.938882          2.938882          0.269941         0.269941
capture   ff_n40C_1v95   3.575300          3.575300          0.147560         0.147560
========  =============  ================  ================  ===============  ===============

The port budgets are compared on their own as well, since a worst path
need not pass a port. The table gives the worst slack
at an output port and at an endpoint whose worst path starts at an input
port, each equal to the figure from sign-off's endpoint list.

========  =============  ==============  =============  =============  ============
Mode      Corner         Output setup    Output hold    Input setup    Input hold
========  =============  ==============  =============  =============  ============
func      ss_100C_1v60   2.2128          1.1849         1.2413         0.6014
func      tt_025C_1v80   3.4309          0.5646         2.9388         0.2785
func      ff_n40C_1v95   3.8444          0.3363         3.5753         0.1497
shift     ss_100C_1v60   15.5304         1.1891         4.6085         0.5672
shift     tt_025C_1v80   17.1719         0.5669         7.4583         0.2593
shift     ff_n40C_1v95   17.8199         0.3379         8.6446         0.1373
capture   ss_100C_1v60   2.2128          1.1849         1.2413         0.6014
capture   tt_025C_1v80   3.4309          0.5646         2.9389         0.2786
capture   ff_n40C_1v95   3.8444          0.3363         3.5753         0.1497
========  =============  ==============  =============  =============  ============

Each Liberty view was timed in a top that holds one instance of it, with
the mode's constraints on ports and clocks alone, and compared with the
flat netlist. Bounds set by ``set_max_delay`` are left out on both sides,
because a view folds the clock latency into its arcs. Before that rule,
the shift views failed this comparison on the reset ports, whose bound
ignores clock latency: at ss_100C_1v60 the view read 7.9739 ns of setup
slack from the inputs and the flat netlist 4.6085 ns, 3.37 ns apart, which
is the scan_clk insertion. The integration notes give this limit. The
table gives the largest difference of each mode over the corners and the
four slacks (setup and hold, to the outputs and from the inputs), against
a tolerance of 0.010 ns.

========  =====================  ===================================================
Mode      Largest difference     Where
========  =====================  ===================================================
func      0.0043 ns              setup to the outputs, ss_100C_1v60 (view lower)
shift     0.0052 ns              setup to the outputs, ss_100C_1v60 (view lower)
capture   0.0043 ns              setup to the outputs, ss_100C_1v60 (view lower)
========  =====================  ===================================================

The views read up to 0.0036 ns more hold slack from the inputs than the
flat netlist (func and capture at ss_100C_1v60), so hold at the chip's
inputs through a view is optimistic by that much.

The abstract and views check read the abstract with the technology LEF
copy and all nine Liberty views:

::

   handoff_views_check: 337 pins with 615 shapes, obstructions OVERLAP 2 li1 2 met1 2 met2 104 met3 468 met4 110 met5 348
   handoff_views_check: gate area on 161 pins
   handoff_views_check: 9 timing views
   handoff_views_check: pass

The one input without a gate area is axi_rresp[0], which the block does
not read. The eight constant outputs (axi_arid and axi_arlen[7:4]) carry
no diffusion area, because their tie cells' LEF gives none. An abstract without antenna areas failed this check
(``fault: no pin has a gate area``) before the areas were added.

4 Bad cases
===========

Every bad case failed as a fault (exit 1): a constraint on the missing
port tx_parity added to the func constraints at ss_100C_1v60, a loop that
leaves its variable behind added to them, the ff_n40C_1v95 func view timed
at ss_100C_1v60, and the abstract read through the kit's own technology
LEF:

::

   fault: func ss_100C_1v60: Warning 366: missing_port.sdc line 7, port 'tx_parity' not found.
   handoff_check: FAIL, 1 faults (tolerance 0.005 ns)

   fault: func ss_100C_1v60: Warning: handoff_check: the constraints set the global variable corner
   handoff_check: FAIL, 1 faults (tolerance 0.005 ns)

   fault: func ss_100C_1v60: hold from_inputs through the view 1.6071 ns, flat 0.6014 ns
   handoff_check: FAIL, 4 faults (tolerance 0.005 ns)

   fault: no obstruction on met4
   fault: no obstruction on met5
   handoff_views_check: FAIL, 7 faults

5 Chip-level probe
==================

A scratch script, not kept in the repository, read the technology LEF copy,
the cells' LEF and the abstract into OpenROAD, placed the block at the
lower left of a 3,100 x 2,500 um die, and tried the notch:

* An SRAM macro of the kit, standing in for the MAC, placed in the notch
  passed ``check_placement``.
* Two inverters in the notch, 700 um and 500 um apart, were joined in a
  loop. Global and detailed routing took 2,400 um of met1 and met2, the
  shortest path through the notch, with no violation.
* The detailed placer left an inverter in the notch where it stood and
  moved one from under the south arm to below the block, but
  ``check_placement`` then failed its padding check on the block
  (``DPL-0011 Padding check failed``), which judges the block by its
  bounding box.

6 Not checked
=============

No chip was placed or routed with the views beyond that probe. The
abstract's pins carry the gate and diffusion area on their nets, but not
the block's own metal behind them, and no chip-level antenna check was run
with it. The Liberty views were timed through their ports only, in a top
of their own, and not in a chip. The view writer leaves out the crossing
bounds given with ``-to``, and no view holds the reset ports' bound. The
GDS is the flow's with its pins drawn in metal, and no DRC or LVS ran on
it in this work. The netlist has no tap, fill or decap cells. The
constraint files use Tcl (``if``, ``apply``, ``foreach`` and ``expr``), so
a reader without Tcl cannot take them.

7 Input port wires in the timing views
======================================

On the layout of release 1.2 (run r67, commit 450db0d) the read-back
failed on two of the 36 view slacks:

::

   fault: shift ss_100C_1v60: hold from_inputs through the view 0.5611 ns, flat 0.5459 ns
   fault: shift tt_025C_1v80: hold from_inputs through the view 0.2232 ns, flat 0.2104 ns

Flat timing at ss_100C_1v60 ends the worst hold path from the inputs at
the scan data input of u_prefetch.page_owner[78], from scan_in[3] through
its buffer scan_in_3_port_buf. Through the view the same port read
0.5668 ns, and the worst input was axi_rdata[30] at 0.5611 ns. The table
compares the terms of the scan_in[3] path. The view's column is flat
timing of the block without drivers, given the slews that the wrapper's
drivers put on the view's pins (0.2148 ns at scan_in[3], 0.1897 ns at
scan_clk), which is how the view was characterized.

=====================================  ==========  ================
Term (ns)                              Flat        Through the view
=====================================  ==========  ================
Driving cell to the pin                0.2016      0.1786
Wire to the buffer                     0.0000      0.0255
Slew at the buffer input               0.2226      0.2684
Buffer and wire to the register        0.3435      0.3641
Data arrival after the budget          0.5451      0.5682
Clock at the register                  4.0464      4.0496
Library hold time                      -0.4906     -0.4908
Hold slack                             0.5459      0.5660
=====================================  ==========  ================

The view's own table gives 0.5668 ns, 0.8 ps from the sum of its terms.
Timed with ideal ramps at scan_clk and scan_in[3] and no driving cell,
flat timing equals the view's hold table to within 1 ps at the nine
grid points tried (0, 0.079 and 0.224 ns at each pin). The clock arrival
at the register, the derate, the common path (none, because the budgets
are numbers) and the corner's parasitics therefore enter the view as
they enter flat timing. The shift view at ss_100C_1v60 written with the
driving cells left in the constraints is byte for byte the same file,
so the writer counts no driver, and every view is written in a session
of its own corner.

The error lies in the wire from scan_in[3] to its buffer, 1.0 kohm and
70 fF, with an Elmore constant of about 39 ps. From an ideal ramp at the
pin, the timer takes the wire's step response and adds its slew of 54 ps
in full to the ramp's. Behind the driving cell, flat timing adds 11 ps
of slew over the same wire. The buffer is then 20.6 ps slower through
the view, so hold through the view is optimistic and setup pessimistic
at every input with a long wire. The scan inputs have the longest. A
probe that timed every input and output port alone, flat and through
the view, found hold through the view 37.1 ps optimistic at scan_in[9]
in shift at ss_100C_1v60, and 17.7 ps at ptp_time[19] in func, which the
read-back cannot see because it compares the worst slack alone.

The view writer now measures the delay of each input port's wire for an
ideal edge, reads the input port nets again from a copy of the corner's
SPEF with their resistors shorted (``scripts/port_wires_spef.py``), and
assigns the measured delays to those wires. The pins keep their
capacitance, and the first cell behind each pin sees the pin's own slew.
The writer uses no figure of this layout. It found 161 input port nets
and 184 wires at every corner, the longest with 45.1 ps at ss_100C_1v60.

The build of run r67 was copied into a folder of its own, and ``make
handoff handoff_check NUM_CORES=4`` at commit d7a9fa3 wrote the views
and read them back in 9 min 39 s. ``make handoff_check_bad`` then took
3 min 24 s, and every bad case failed as a fault. The layout databases
stayed byte for byte those of run r67, as did the netlist, abstract and
constraints. The SPEF files differ in their date line, and the GDS merge
ran again with identical geometry. The 72 netlist slacks equal
sign-off's. The table gives the largest difference of each mode and
corner over the four view slacks, positive where the view reads more
slack than flat timing.

========  =============  ==================  ==================
Mode      Corner         Before, r67 views   After, d7a9fa3
========  =============  ==================  ==================
func      ss_100C_1v60   +4.7, -7.1 ps       +3.4, -6.8 ps
func      tt_025C_1v80   +1.4, -2.1 ps       +1.3, -1.9 ps
func      ff_n40C_1v95   +1.1, -1.2 ps       +0.7, -1.1 ps
shift     ss_100C_1v60   +15.2, -3.7 ps      +3.4, -2.7 ps
shift     tt_025C_1v80   +12.8, -2.6 ps      +0.3, -3.3 ps
shift     ff_n40C_1v95   +2.0, -0.8 ps       +0.6, -0.5 ps
capture   ss_100C_1v60   +4.7, -7.3 ps       +3.4, -7.0 ps
capture   tt_025C_1v80   +1.4, -2.1 ps       +1.3, -1.9 ps
capture   ff_n40C_1v95   +1.1, -1.2 ps       +0.7, -1.1 ps
========  =============  ==================  ==================

The port probe on the same views gives, over the nine cases, the
largest difference at any single port.

==================  ==================  ==================
Slack               Before, r67 views   After, d7a9fa3
==================  ==================  ==================
Hold from input     +37.1, -2.6 ps      +2.3, -6.2 ps
Setup from input    +5.7, -29.9 ps      +9.4, -4.4 ps
Hold to output      +5.0, -5.1 ps       +4.3, -5.9 ps
Setup to output     +1.2, -8.5 ps       +1.5, -7.6 ps
==================  ==================  ==================

Left open and unchecked:

* The view leaves out the slew that a wire adds behind a driven pin.
  Setup from scan_in[10] through the view is 9.4 ps optimistic in shift
  at ss_100C_1v60 (probe), inside the tolerance, and a longer wire will
  add more. The assigned delay is the wire's delay for an ideal edge,
  25.5 ps at scan_in[3] where flat timing behind the driver gives
  23.0 ps.
* Only the constraints' driver (sky130_fd_sc_hd__buf_4 with no input
  transition) was tried, and the read-back still compares the worst
  slack of each side alone. The port probe was a scratch script and is
  not kept.
* No bad case of the read-back depends on the port wires, because a
  layout with short input wires would pass one.
* The first ``make final`` in the copied build began to redo the layout
  from the floorplan, because ``flow/floorplan.py`` writes the build
  folder's path into the floorplan files that the floorplan stage sums.
  It was stopped at the pin placement, the release's flow folder was
  copied again, and the floorplan files were kept with the release's
  content, after which no stage ran.
* CI was not run, since no CI step reads the hand-off views.
