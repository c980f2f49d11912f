=====================================
Bissau-TXE transmit engine
=====================================

-----------------
Integration notes
-----------------

1 Block
=======

The controller takes one ``txe`` per port. Each is a hard block in sky130
with the sky130hd cells, one flat level of about 51,000 cells and eight SRAM
macros, with an L-shaped outline. The port's MAC and PCS are placed in the
notch at the northeast, against the SerDes at the die edge. The block has
three clocks (clk_tx, clk_sys, scan_clk) and three modes (func, shift,
capture). The interface specification gives every port, format and
register. These notes give what the chip needs to place, supply, clock,
reset and test the block.

Every figure below that a layout run measured names its run. Run r119 is
the sign-off run of release 1.6 (commit 7edb67e), run r114 that of release
1.5 (commit 1473184), run r104 that of release
1.4 (commit 34ca9d9), run r99 that of release 1.3 (commit 1cdf9d1), run r67
that of release 1.2 (commit 450db0d), run r51 that of release 1.1 (commit
3a7f5b1), whose register banks are clock-gated, and run r34 that of release
1.0 (commit 9f07068). The pins and the feed points did not change from run
r20 to run r119, and their tables name run r20; release 1.3 moved macros of
the west arm inside the outline. Release 1.0 is the signed-off release.
Release 1.6 passed sign-off (SIGNOFF PASS) and its hand-off views read back
within their bounds (section 9); it misses the block's clock insertion and
skew in shift at the slow corner (section 4). Its clock controllers put no
short pulse on a tree at any phase of a reset or of a rise of test_mode in
the timed simulation of its layout (section 7.2). The README lists the
open items.

2 Outline
=========

2.1 L and notch
---------------

The die is the bounding box of the L, and the notch is its northeast
quarter. Coordinates are in the block's own frame, with the origin at the
southwest corner of the die. The table gives the outline.

==========================  ======================================  ===
Item                        Value                                   Run
==========================  ======================================  ===
Die (bounding box)          2,973.44 x 2,382.72 um (7.085 mm2)      r20
Notch                       (1,486.72, 1,191.36) to (2,973.44,      r20
                            2,382.72), 1,486.72 x 1,191.36 um
Inner corner C              (1,486.72, 1,191.36)                    r20
Core of the L               5.229 mm2, 10.12 um inside the west     r20
                            and east edges and 10.88 um inside the
                            south and north edges
Utilization of the L core   48.34%                                  r119
==========================  ======================================  ===

The notch is empty. It holds no cell, no wire and no part of the power
grid, and the block's routing keep-outs on met1 to met5 start 1.0 um
inside its two faces, so that the pins on those faces end flush with them.
The abstract LEF states the L. It has the size of the die, with
obstructions over the L on met1 to met4 and none over the notch, so that
the MAC, the PCS and their wiring can use every layer in the notch. met5
over the L carries the block's horizontal supply straps, and the GDS holds
nothing in the notch.

2.2 Pins
--------

Each group of pins lies on the edge that faces its partner. Pins on the
west and south edges lie on the die edge, and pins on the notch wall
(facing east) and notch floor (facing north) end flush with the notch's
faces. The table gives each group with its edge, layer and range.

=================================  ===========  =====  ===========================  ===
Pins                               Edge         Layer  Range                        Run
=================================  ===========  =====  ===========================  ===
axi\_, sts\_, clk_sys, rst_sys_n   west         met3   y 214.4 to 1,486.5 um        r20
tx\_                               notch wall   met3   y 1,201.5 to 1,537.4 um      r20
ptp_time                           notch floor  met2   x 1,507.1 to 2,250.5 um      r20
clk_tx                             notch floor  met2   x 1,489.72 um                r20
rst_tx_n                           notch wall   met3   y 1,194.36 um                r20
scan\_ of chains 0 to 4 and 13     south        met2   x 748.4 to 1,456.2 um        r20
to 15, test_mode, scan_en
scan\_ of chains 5 to 12           south        met2   x 1,517.3 to 2,225.0 um      r20
scan_clk                           south        met2   x 1,486.72 um, below C       r20
VPWR, VGND                         west         met5   section 3                    r20
VPWR, VGND                         south        met4   section 3                    r20
=================================  ===========  =====  ===========================  ===

Signal pins on met3 are 2.0 x 0.3 um and on met2 0.28 x 2.0 um, each on a
routing track. In the hand-off GDS the pins are drawn in metal as well as on
the pin layers.

3 Power
=======

The block has one supply pair, VPWR and VGND at 1.80 V nominal, with rails
on met1 and straps on met4 (vertical) and met5 (horizontal). The grid is fed
only at the west and south edges, where the straps end in pins on the die
edge, and the chip's grid must reach every one of them. The table gives the
feed points.

====  =====  =====  =====  =========================  =================  ===
Net   Edge   Layer  Pins   Range                      Pitch per net      Run
====  =====  =====  =====  =========================  =================  ===
VPWR  west   met5   86     y 38.08 to 2,350.08 um     27.2 um            r20
VGND  west   met5   87     y 24.48 to 2,363.68 um     27.2 um            r20
VPWR  south  met4   53     x 89.01 to 2,911.57 um     54.28 um           r20
VGND  south  met4   54     x 61.87 to 2,938.71 um     54.28 um           r20
====  =====  =====  =====  =========================  =================  ===

The block holds its static drop to 3% per rail (54 mV at 1.80 V), measured
from these feed points. The 3% is the block's own share of the chip's drop
budget. The drops of the two levels add, so the chip's grid must hold its
own drop up to the feed points to the chip's budget less that 3%. The next
table gives the measured drop.

==========================  ==================  =====================================  ===
Item                        Limit               Result                                 Run
==========================  ==================  =====================================  ===
Static drop per rail        3% (54 mV)          0.48% (8.6 mV)                         r119
Power at the workload       none                85 mW (estimate, see section 8)        r119
==========================  ==================  =====================================  ===

4 Clocks
========

4.1 Sources
-----------

The block needs the three clocks in the table. Both fast clocks must run
whenever either reset port is asserted or released, because each domain
follows the other's reset through synchronizers.

========  ==========  ==================================  ===========  ===========
Clock     Frequency   Source                              Pin          Uncertainty
========  ==========  ==================================  ===========  ===========
clk_tx    78.125 MHz  port SerDes, through the MAC        notch floor  0.38 ns
clk_sys   90 MHz      fabric PLL, asynchronous to clk_tx  west         0.33 ns
scan_clk  25 MHz      test pad, asynchronous to both      south        1.0 ns
========  ==========  ==================================  ===========  ===========

Each fast clock passes a clock controller at the root of its tree, so the
insertion delay runs from the clock pin through the controller to the
registers. In shift, scan_clk reaches both trees through the two
controllers and is one domain over both.

4.2 Insertion delay
-------------------

The chip's clock trees are balanced against the insertion delay in the
table, from the clock pin to the clock pins of the registers and macros. The
early figure carries the 5% early derate and the late figure the 5% late
derate, on sign-off's extraction at maximum RC (slow corner, ss_100C_1v60)
and minimum RC (fast corner, ff_n40C_1v95). Capture uses the functional
paths and has the func figures. The typical corner was not measured.

=============  ======  ========  ===============  ==============  ========  ===
Mode           Corner  Clock     Insertion early  Insertion late  Skew      Run
=============  ======  ========  ===============  ==============  ========  ===
func, capture  slow    clk_tx    3.039 ns         3.592 ns        0.553 ns  r119
func, capture  slow    clk_sys   2.284 ns         2.690 ns        0.406 ns  r119
func, capture  fast    clk_tx    1.156 ns         1.375 ns        0.219 ns  r119
func, capture  fast    clk_sys   0.863 ns         1.020 ns        0.157 ns  r119
shift          slow    scan_clk  3.356 ns         4.020 ns        0.664 ns  r119
shift          fast    scan_clk  1.271 ns         1.546 ns        0.275 ns  r119
=============  ======  ========  ===============  ==============  ========  ===

The limits are 4.0 ns of insertion and 0.6 ns of skew per domain in every
mode. Releases 1.3 to 1.5 meet both at both corners. Release 1.6 meets them
in func and capture and at the fast corner, and misses both for scan_clk in
shift at the slow corner, by 0.020 ns and 0.064 ns. Release 1.2 missed them
at the slow corner (4.020 and 0.684 ns for clk_tx in func and capture,
4.127 and 0.694 ns for scan_clk in shift, run r67), and release 1.0 had
3.618 and 0.490 ns in func and 3.861 and 0.513 ns in shift (run r34). The
chip's tree must be balanced to the figures of the release it takes. The
Liberty views carry the trees' latency, so the chip's timing sees it at
the block's pins.

4.3 Clock gating
----------------

From release 1.1 the register banks are clocked through latch-based clock
gates whose test enable is the scan_en port. The chip needs nothing for them
in mission mode, where scan_en is held low. In shift scan_en must be high
before the first shift pulse, so that every gate passes scan_clk; in capture
it must be low, so that each gate follows its bank's enable through the two
capture pulses. Gated registers count in the insertion figures above, gate
included. From release 1.3 the registers without a bank gate sit behind
copies of the same gate cell with the enable tied high, so every register
has one gate stage ahead of it.

5 Resets
========

rst_tx_n and rst_sys_n are active low and can be asserted at any time,
without regard to the clocks. Every pulse must last at least 8 clk_tx
cycles (102.4 ns), and a full reset needs both ports low together for that
long. The AXI4 interconnect path that serves the block must be reset with
rst_sys_n, because the block abandons its outstanding bursts in that reset.

Each domain can be reset alone, in mid-traffic. Such a reset keeps the
configuration, the ring positions and the status records, gives a reset
record on the status stream, and leaves the ports of the other domain
working (interface specification, section 11). A full reset clears
everything. At power-up and for every full reset, the resets are driven in
this order:

#. Assert both resets with both clocks running.
#. Release rst_sys_n.
#. Let software write a phase bit of 0 into every descriptor of the rings at
   their reset bases (interface specification, section 4.3).
#. Release rst_tx_n.

rst_tx_n must be held until the third step is complete, because the block
polls the rings without a doorbell and would run whatever the memory holds.

6 Interfaces
============

6.1 AXI4 read master
--------------------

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
processor to memory must make word 1 of a descriptor visible before the word
0 that carries its phase bit.

6.2 Status stream
-----------------

The status stream is a 64-bit valid/ready output on clk_sys. Its consumer
should keep sts_ready high. The block holds eight records, and while they
wait no further frame is released and no configuration descriptor is run.

6.3 MAC and PTP time
--------------------

Frames in memory carry neither padding nor FCS. The MAC is assumed to pad
each frame to 60 bytes, append the FCS, and hold tx_ready low after each last
word for exactly the cycles that the padding, the FCS and the 20 bytes of
preamble, start delimiter and gap take. Launch times, gate windows and the
line rate hold only with that behaviour. A frame cut off by a reset of clk_tx
arrives without tx_last, and the MAC must discard it, because the block sends
it again in full. The MAC stream, the behaviour of tx_ready and the line rate
are given in the interface specification (sections 8.4, 8.7 and 9).
ptp_time is the port's PTP time, synchronous to clk_tx, and MAC_OFFSET is set
by software (interface specification, sections 6 and 8.1).

6.4 Port timing
---------------

Every port has a register at its pin. The table gives the external delays
of the specification, counted from the mean clock arrival at the port
registers. The chip's timing needs the block's constraints for that
reference (section 9).

==========================  ========  =============  ==============
Ports                       Clock     Delay in       Delay out
==========================  ========  =============  ==============
axi\_, sts\_                clk_sys   6.1 ns         6.1 ns
tx\_                        clk_tx    5.1 ns         5.1 ns
ptp_time                    clk_tx    5.8 ns         none
scan_in, scan_out, scan_en  scan_clk  20 ns          20 ns
==========================  ========  =============  ==============

7 Test
======

7.1 Modes
---------

The block has three modes, set by two static pins. The table gives them.

=======  =========  =======  ==============================================
Mode     test_mode  scan_en  Clocks at the registers
=======  =========  =======  ==============================================
func     0          0        clk_tx and clk_sys
shift    1          1        scan_clk through both controllers
capture  1          0        two clk_tx and two clk_sys pulses per trigger
=======  =========  =======  ==============================================

test_mode and scan_en are held low in mission mode. scan_en reaches the
test enable of every bank clock gate without a synchronizer, so it may
change only while test_mode is high. The tester enters each mode as
follows.

#. Shift from mission mode: raise test_mode while scan_clk is low, at any
   phase of the functional clocks. Each functional clock stops after at
   most one more whole pulse. Keep scan_clk low and raise scan_en once
   they have stopped (section 7.2). Then give five scan_clk pulses more
   than the chains need, since the first five rising edges with scan_en
   high are held back until the functional branch of each controller is
   off. The chains shift from the sixth rising edge on.
#. Capture from shift: lower scan_en after the last shift edge. Each
   following rising edge of scan_clk is a capture trigger, and each
   controller gives two pulses of its functional clock after it. Both
   functional clocks must run and both reset ports must be high.
#. Shift from capture: raise scan_en once the triggers are given. The five
   held-back edges come first again.
#. Mission mode: lower scan_en if it is high, with no rising scan_clk
   edge after it, then lower test_mode while scan_clk is low, after the
   last capture pulses have ended. The functional clocks pass from the
   fourth edge of each after test_mode falls. Then give a full reset in
   the power-up order (section 5). The scan test leaves every register as
   the last pattern left it, and a reset of one domain alone keeps the
   configuration and the status FIFO pointers.

Every pattern must load the three clock-crossing FIFOs (u_req_fifo,
u_data_fifo and u_sts_fifo) in a state that mission mode reaches with both
sides open. The read side of a FIFO shows an entry as valid only after the
write pointer has passed it, and the write side opens an entry's clock gate
only once the read side has freed it. A pattern that breaks this can leave
an entry open for writing under a valid read, and a capture pulse of the
writing domain then changes the enable of a bank gate of the reading domain
at any phase of that domain's pulse. Such a gate can pass a short pulse to
its bank. The table gives the value of each register of each FIFO.

==============================================  ================================================
Registers                                       Value loaded
==============================================  ================================================
wr_request, wr_acknowledge, rd_request,         0
rd_acknowledge and both stages of
u_wr_handshake_sync and u_rd_handshake_sync
wr_gray, rd_gray                                the Gray code of wr_binary, rd_binary
u_wr_gray_sync.meta                             wr_gray, or the Gray code one step behind it
u_wr_gray_sync.stable                           meta, or the Gray code one step behind it
wr_binary_seen                                  stable as a binary value, or one step behind it
u_rd_gray_sync.meta, u_rd_gray_sync.stable,     the same rules for the read pointer
rd_binary_seen
rd_binary, wr_binary                            see below
==============================================  ================================================

The pointers count modulo twice the depth (16 for the request and status
FIFOs, 32 for the data FIFO). Counted that way, the steps from
rd_binary_seen up through the read pointer's copies, rd_binary,
wr_binary_seen and the write pointer's copies to wr_binary must add up to
at most the depth. An empty FIFO, with all of these registers at 0, meets
the rule. A test program that cannot keep to it must instead mask what the
banks behind the 18 gates that decode FIFO storage capture in every pattern
in which both functional clocks pulse. The next table lists these gates.

==========  =======  ===============================================================
Unit        Clock    Gates
==========  =======  ===============================================================
u_fetch     clk_sys  g_ring[0] to [3].u_ring_gate, u_request_gate, u_split_gate
u_desc      clk_tx   g_ring[0] to [3].u_fault_gate, u_current_gate, u_word0_gate,
                     u_write_gate
u_prefetch  clk_tx   g_row[0] and [1].u_high_gate and .u_low_gate, u_frame_gate
==========  =======  ===============================================================

7.2 Clock controller protocol
-----------------------------

Each fast clock has its own controller. The test program must keep to the
limits in the table. The figures of run r24 come from the simulation of the
routed netlist with the layout's delays at the slow and fast corners, in
which every capture trigger gave two pulses and no output phase was shorter
than the functional half period less the clock's uncertainty.

=============================  =========================================  =============
Item                           Limit                                      Basis
=============================  =========================================  =============
scan_clk                       25 MHz at most, 20 ns high and low         specification
Functional clocks in capture   their functional rate, above about 60 MHz  design
scan_en                        low while test_mode is low; in test mode   r24, gated
                               it changes 5 to 20 ns after a rising       bank
                               scan_clk edge at the pin, or while         simulation,
                               scan_clk is held low; it rises at least    design
                               25.6 ns after test_mode
test_mode                      changes only while scan_clk is low, at     r24
                               least 7 ns from both scan_clk edges
Reset ports in test mode       change only while scan_clk is stopped,     shift
                               which starts again at least two periods    constraints
                               after the last change
test_mode to each scan gate    3.4 ns to u_occ_sys and 3.5 ns to          r99
                               u_occ_tx at the slow corner (scan enable
                               low after test_mode falls)
Capture pulses                 fifth and sixth functional edge after the  design, r24
                               trigger edge; for the first trigger after
                               shift, the fourth and fifth after the
                               next falling scan_clk edge when that is
                               later (edges 5 and 6 or 6 and 7 at 25 MHz
                               with 20 ns high, 19 to 21 with 200 ns)
test_mode rising               at most one more whole functional pulse    design
                               from each controller, at any phase
Reset port low                 stops that controller's functional clock   design
                               from the first falling functional edge
                               after it reaches the enable flop
Reset port released            first pulse on the fourth functional edge  design
=============================  =========================================  =============

Each reset port (rst_tx_n for the clk_tx controller, rst_sys_n for the
clk_sys one) can be asserted at any phase of the functional clock. It
clears the controller's enable flop at once, and the gate's latch takes the
enable through a flop on the falling edge, just after the latch has opened.
A clear that falls in that flop's setup time leaves it the low phase, less
the flop and latch delays, to settle before the latch closes. One whole
functional pulse can follow the assertion. In the timed simulation of
release 1.6's layout (run r119), resets of each domain alone asserted at 16
phases of each clock in each of 16 seeds, and full resets, gave no short
pulse at either corner.

test_mode can rise at any phase of the functional clocks. Each controller
cuts its functional enable at once, and the gate's latch takes the cut
through the same falling edge flop as a reset's clear, so its input changes
only just after the latch has opened. The functional clock stops from the
first falling edge at which that flop takes test_mode, so at most one whole
pulse begins after test_mode reaches the controller, and none is short. The
flop takes test_mode within one functional period and its setup time (below
1 ns at the slow corner) of its arrival. Allowing 6 ns from the pin to the
controllers and the 4.0 ns insertion delay of the trees, the last functional
edge reaches the registers within 23.8 ns of the pin for clk_tx and 22.1 ns
for clk_sys. scan_en reaches the bank gates without a synchronizer, so it
must rise only after that edge, and its limit of 25.6 ns (two clk_tx
periods) leaves 1.8 ns. In the timed simulation of run r119, test_mode
rose at 16 phases of each functional clock in each of 16 seeds, at both
corners, with no short pulse.

7.3 Scan chains
---------------

The block has 16 scan chains, none of which mixes the two clock domains.
Chain n runs from scan_in[n] to scan_out[n]. Each scan output follows its
chain's last register in every mode, so it toggles in mission mode and
must be ignored there. The table gives the chains by domain.

========  ========  =====  ==========  ===
Chains    Domain    Count  Length      Run
========  ========  =====  ==========  ===
0 to 12   clk_tx    13     884 or 885  r119
13 to 15  clk_sys   3      623         r119
========  ========  =====  ==========  ===

A load therefore takes 885 shift edges and the five held-back edges, which
is 35.6 us at 25 MHz. The scan inputs have a buffer at the pin, and the
chains are stitched by location.

8 Estimates
===========

The SRAM macros have a typical Liberty view only. Every figure that rests
on a path through a macro is an estimate, and sign-off derates the macros
by 10% to cover it. The table lists which figures of these notes and of
the hand-off views are estimates.

======================================  =============================================
Figure                                  Estimate because
======================================  =============================================
Setup and hold slack of macro paths     typical-only SRAM model at every corner
Macro arcs of the Liberty views         typical-only SRAM model at every corner
Power and static drop                   workload activity, and 4 mW per frame buffer
                                        macro and 2 mW per other macro assumed
======================================  =============================================

The table gives the worst slack of each mode in run r119, from sign-off
with the 5% derate and the setup uncertainties. The worst paths include
macro paths, so the figures are estimates. The worst setup paths run into
the clock controllers' latches, which borrow the time they need, so their
slack is 0 at every corner: from scan_en into the scan latches in shift,
and from the falling-edge enable flop into the functional latches in func
and capture. The worst register paths of func and capture had +0.768 ns
at the slow corner in run r104; runs r114's and r119's were not read for
these notes.

=======  =========  ==========  ==========  ==============  ===
Mode     Setup, ss  Setup, tt   Setup, ff   Hold, worst     Run
=======  =========  ==========  ==========  ==============  ===
func     0 ns       0 ns        0 ns        +0.141 ns (ff)  r119
shift    0 ns       0 ns        0 ns        +0.141 ns (ff)  r119
capture  0 ns       0 ns        0 ns        +0.141 ns (ff)  r119
=======  =========  ==========  ==========  ==============  ===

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
drivers left out, because the chip's own cells drive the ports. Each input
port's wire enters the view with its capacitance and its delay for an
ideal edge but without its resistance, so that the first cell behind the
pin sees the slew that the chip's driver gives the pin. The view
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

On the layout of release 1.6 (run r119) the 72 slacks of the netlist and
SPEF lie within 5 ps of sign-off's, and the 36 view slacks lie within
10 ps of flat timing. On release 1.5's layout (run r114) two of them did
not: the hold slack from the inputs at the slow corner in func and capture
read 11.7 ps too much through the view. The table gives, for run r119 and
for each
corner over the three modes and the four view slacks, the largest error on
the optimistic side, where the view reads more slack than flat timing,
and on the pessimistic side.

=============  =============  ==============
Corner         Optimistic     Pessimistic
=============  =============  ==============
ss_100C_1v60   5.7 ps         5.2 ps
tt_025C_1v80   3.6 ps         2.0 ps
ff_n40C_1v95   3.7 ps         1.3 ps
=============  =============  ==============

On release 1.3's layout (run r99) the same views were within 5.3 ps
(optimistic) and 4.3 ps (pessimistic).

The read-back compares the worst slack of each side alone. A probe that
timed every port alone on release 1.2's views (run r67) found each within
9.4 ps of
flat timing. The largest is setup from scan_in[10] in shift at the slow
corner, optimistic, because the view leaves out the small slew that a
long input wire adds behind a driven pin.
