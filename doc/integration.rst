=====================================
Bissau-TXE transmit engine
=====================================

-----------------
Integration notes
-----------------

1 Block
=======

The controller takes one ``txe`` per port. Each is a hard block with an
L-shaped outline whose northeast notch (1,450 x 1,160 um) holds that port's
MAC and PCS against the SerDes. The MAC stream leaves on the notch wall, PTP
time enters on the notch floor, AXI4 and status use the west edge, and the
test pins the south edge. The interface specification gives every port,
format and register.

2 Clocks
========

The block needs the three clocks in the table. Both fast clocks must run
whenever either reset port is asserted or released, because each domain
follows the other's reset through synchronizers.

========  ==========  ==================================  =========================
Clock     Frequency   Source                              Pin edge
========  ==========  ==================================  =========================
clk_tx    78.125 MHz  port SerDes, through the MAC        inner corner of the notch
clk_sys   90 MHz      fabric PLL, asynchronous to clk_tx  west
scan_clk  25 MHz      test pad, asynchronous to both      south
========  ==========  ==================================  =========================

Clock insertion inside the block is held to 4.0 ns from each clock pin, OCC
included, in every mode, and the chip's trees can be balanced against that
figure.

3 Resets and power-up
=====================

rst_tx_n and rst_sys_n are active low and can be asserted at any time,
without regard to the clocks. Every pulse must last at least 8 clk_tx cycles
(102.4 ns), and a full reset needs both ports low together for that long. The
AXI4 interconnect path that serves the block must be reset with rst_sys_n,
because the block abandons its outstanding bursts in that reset.

A reset of one domain alone keeps the configuration, the ring positions and
the status records, and gives a reset record on the status stream. A full
reset clears everything. At power-up and for every full reset, the resets are
driven in this order:

#. Assert both resets with both clocks running.
#. Release rst_sys_n.
#. Let software write a phase bit of 0 into every descriptor of the rings at
   their reset bases (interface specification, section 4.3).
#. Release rst_tx_n.

rst_tx_n must not be released before the third step is complete, because the
block polls the rings without a doorbell and would run whatever the memory
holds.

4 AXI4 read master
==================

The block is a read-only AXI4 master with 64-bit data and 40-bit addresses.
It always uses ID 0 and expects data back in request order, so the
interconnect must return axi_rid as 0. The AXI4 signals that are not ports
are tied in the interconnect as the table gives.

========  =======  =================================
Signal    Tie      Reason
========  =======  =================================
ARSIZE    3'b011   8-byte beats
ARBURST   2'b01    INCR bursts
ARLOCK    1'b0     normal access
ARCACHE   4'b0010  normal, non-cacheable memory
ARPROT    chip     the chip's security setup decides
ARQOS     4'b0000  no priority
ARREGION  4'b0000  one region
AWVALID   1'b0     no write channel
WVALID    1'b0     no write channel
BREADY    1'b1     no write channel
========  =======  =================================

Software writes descriptors that the block reads, so the path from the
processor to memory must make word 1 of a descriptor visible before the word 0
that carries its phase bit.

5 Status stream
===============

The status stream is a 64-bit valid/ready output on clk_sys. Its consumer
should keep sts_ready high. The block holds eight records, and while they wait
no further frame is released and no configuration descriptor is run.

6 MAC and PTP time
==================

The MAC is assumed to hold tx_ready high during a frame and low for exactly 5
cycles after each last word, for the preamble, start delimiter and gap of 20
bytes. Launch times, gate windows and the line rate of 2,500 Mb/s hold only
with that behaviour. The line rate also needs a stream in which no frame is
longer than the three frames before it and their gaps, and a mix of short and
long frames gets less (interface specification, section 8.7). A frame cut off
by a reset of clk_tx arrives without tx_last, and the MAC must discard it,
because the block sends it again in full.

ptp_time is the port's PTP time in nanoseconds, synchronous to clk_tx and
advancing by 12.8 ns per cycle on average. Software sets MAC_OFFSET to the
latency from the tx\_ port to the medium, so that launch times and gate
windows refer to the wire.

7 Test
======

test_mode and scan_en are held low in mission mode. In test, the block has 16
scan chains, none of which mixes the two clock domains. Chains 0 to 12
(scan_in and scan_out bits 0 to 12) hold clk_tx registers and chains 13 to 15
hold clk_sys registers. Each scan output follows its chain's last register in
every mode, so it toggles in mission mode and must be ignored there. Each fast clock has
its own OCC, which gives exactly two functional-rate pulses after each rising
edge of scan_clk while scan_en is low. The test program must keep to these
rules:

* test_mode changes only while scan_clk is low.
* Each shift starts with five extra scan_clk pulses with scan_en high, because
  the OCC holds back the first five until its functional branch is off. The
  chains shift from the sixth rising edge on.
* Both functional clocks run during capture, and each domain's reset port is
  high, because the OCC stops the functional clock while that port is low.
  After a reset port is released, the first functional pulse comes on the
  fourth edge of that clock.
* When test_mode rises, the functional clocks stop at once and stay stopped
  until a capture trigger or until test_mode falls again.

8 Power
=======

The grid uses met4 and met5 for straps and is fed only at the west and south
edges. The block holds its static drop to 3% per rail from those feed points.
The chip's grid must keep its own drop up to the feed points within the
chip's share of the budget, since the two add.

9 Hand-off views
================

``make handoff`` writes the views in the table into ``build/handoff``, all
from the routed database, and ``make handoff_check`` reads them back.

==============================  ==================================================================
File                            Content
==============================  ==================================================================
txe.gds                         full layout, L outline with the notch empty, pins also in metal
txe.lef                         abstract: L outline, pins, obstructions over the L
sky130_fd_sc_hd_overlap.tlef    the platform's technology LEF with an OVERLAP layer added
txe.v                           routed netlist with scan chains, without tap, fill and decap cells
txe_CORNER.spef                 parasitics of one corner (three files)
txe_MODE.sdc                    constraints of func, shift or capture, for every corner
txe_MODE_CORNER.lib             timing view of one mode at one corner (nine files)
==============================  ==================================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each SPEF is
extracted with the kit's RC rules of its corner (maximum at the slow
corner, nominal at the typical one and minimum at the fast one) and the
kit's via resistances, as sign-off extracts, and it equals sign-off's own
extraction apart from the date line.

9.1 Constraints
---------------

Each mode's constraints are written from a timing session of the routed
block at every corner and need no other file. They hold the clocks, case
analysis, derates, uncertainty, port loads and drivers, the port budgets
and the crossing bounds. A port budget counts from the mean clock arrival
at the block's port registers, which depends on the corner, so the file
holds that arrival for each corner and clock, and the corner must be named
before it is read:

::

   set txe_corner ss_100C_1v60
   read_sdc txe_func.sdc

The file sets no global variable beyond txe_arrivals and txe_arrival.
Inputs add the arrival and outputs subtract it, the late one for ``-max``
budgets and the early one for ``-min``, which is how the timer treats a
budget given with a reference pin on such a register. Setting
``txe_without_drivers`` leaves out the port drivers (``sky130_fd_sc_hd__buf_4``).
The timer's recovery, removal and clock gating checks must be turned on to
see every check that sign-off sees.

9.2 Timing views
----------------

Each Liberty view is written from the routed database in a session of its
own mode and corner, with that corner's SPEF and the mode's hand-off
constraints, with the clock trees' latency inside the model and the port
drivers left out, because the chip's own cells drive the ports. The view
writer leaves out path exceptions given with ``-to`` or ``-through``, and
warns so. In these constraints those are the crossing bounds into the
synchronizers and onto the FIFO readers, which bound paths between the
block's own registers.

A view folds each clock tree's latency into its arcs, so it cannot hold a
bound that ignores clock latency. The reset ports are bounded that way
(one clk_sys period from rst_tx_n and rst_sys_n), and through a view their
recovery is timed against the clock at the block's pin instead. In shift
mode at the slow corner this reads 7.974 ns of setup slack where the
block's own bound leaves 4.609 ns, the difference being the scan_clk
insertion. The chip's reset timing must allow for that.

9.3 Abstract
------------

The abstract gives the outline as two OVERLAP rectangles over the L, and
obstructs li1 and met1 to met5 over the L alone, so that the chip's placer
and router can use the notch. met5 is obstructed too, because the block's
supply straps run on it. Every pin shape is cut out of the obstruction of
its layer with a margin of one track pitch, which leaves room for the
chip's wire onto the pin and for no other wire beside it. For the chip's
antenna check, each signal pin carries the gate and diffusion area of the
cells on its net (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), taken from
their LEF. The block's own wires behind a pin are not given as partial
metal areas.

The kit's technology LEF has no OVERLAP layer, and OpenROAD then drops the
whole OBS section of the abstract with only a warning (ODB-0176). The chip
must read ``sky130_fd_sc_hd_overlap.tlef`` in its place, or add the layer to
its own technology LEF. The pins of the GDS are drawn in metal as well as
on the pin layers.

In OpenROAD the router uses the notch, and a macro placed in it passes the
placement check. The detailed placer leaves a standard cell in the notch
where it stands, but the placement check then reports it against the
block's bounding box (DPL-0011), so the MAC and PCS are best placed in the
notch as macros or as a partition of their own.

9.4 Read-back
-------------

``make handoff_check`` reads the hand-off as integration would. A fresh
OpenSTA session per mode and corner loads the netlist, the kit's Liberty of
the cells and SRAMs, the corner's SPEF and the mode's constraints, and
fails on any warning, on a loaded net without parasitics, or on a slack
more than 5 ps from that of sign-off on the same layout (``HANDOFF_REFERENCE``
names its report). It compares the worst setup and hold slack, and of these
the worst at an output port and at an endpoint whose worst path starts at
an input port. Each Liberty view is then timed in a top that holds one
instance of it, with the mode's constraints on ports and clocks alone, and
its worst slack to the outputs and from the inputs must lie within 10 ps
of the flat netlist's, bounds set by ``set_max_delay`` left out on both
sides. An OpenROAD session then reads the abstract with the
technology LEF copy and every Liberty view. It checks the outline, that no
obstruction lies over the notch or touches a pin, that pins carry gate
areas, and that every view's pins are the abstract's. ``make
handoff_check_bad`` runs both on bad inputs and requires each to fail.
