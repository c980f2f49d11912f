=====================================
Bissau-TXE transmit engine
=====================================

-------------
Specification
-------------

1 Design
========

Bissau-TXE (top module ``txe``) is the launch-time transmit engine of one port
of a 2.5 Gb/s TSN end-station controller. It is built in sky130 with the
sky130hd cells and runs its scheduler at 78.125 MHz. The engine reads
descriptors and frame data for up to eight transmit queues through an AXI4
read master on the fabric clock, and hands them to the line clock through
asynchronous FIFOs. There each queue's next frame is held until its launch
time has come and its IEEE Std 802.1Q scheduled-traffic gate (clause 8.6.8)
lets it start, and the frame is then streamed to the MAC at one 32-bit word
per cycle. Configuration travels in band as descriptors. Every transmitted
frame, every configuration descriptor and every error is reported on a 64-bit
status stream.

The block is implemented as one flat level with eight SRAM macros, planned at
about 46,000 cells at four queues, so no partition is hardened. The queue
count is set by the parameter ``NUM_QUEUES`` (4 to 8). It changes the area
but neither the port widths nor the line rate. Its default is 4, the count
whose synthesized cell count came nearest the first estimate of 37,000 cells
(section 9.1).

Everything seen at the ports, the formats in memory and the register map are
given in the interface specification. This document covers the
implementation.

2 Units
=======

Each unit is one module in its own file. The table lists the units in
data-flow order with their clock and a first size estimate at eight queues.

================  ================  ======  ==============================================================================================
Unit              Clock             Cells   Function
================  ================  ======  ==============================================================================================
``txe_fetch``     clk_sys           3,500   AXI4 read master, ring copy per queue, INCR bursts of up to 16 beats, eight bursts outstanding
``txe_cdc_fifo``  both              7,000   Three Gray-pointer FIFOs in flip-flops: request (8 x 64), data (16 x 74), status (8 x 64)
``txe_desc``      clk_tx            5,000   Ring state, polling, descriptor cache of 16 entries per queue, head loading, decode
``txe_regs``      clk_tx            2,000   Configuration registers, written only by configuration descriptors
``txe_gate``      clk_tx            4,500   Gate control on wire time, both lists, config change, gate state and close time per queue
``txe_heads``     clk_tx            6,000   Head of each queue (launch time, duration, length), latest start, eligibility
``txe_select``    clk_tx            3,000   Eight-way comparator tree on the launch time of the eligible heads
``txe_release``   clk_tx            1,200   PTP and wire time registers, release comparator, stream sequencing
``txe_prefetch``  clk_tx            16,000  Frame entries, page table, frame fetch requests, staging rows into the frame buffer
``txe_stream``    clk_tx            1,400   Frame buffer row reads, MAC stream output, transmit timestamp
``txe_status``    clk_tx, clk_sys   1,200   Status records, status credits, status stream output
``txe_occ``       fast clock, scan  100     On-chip clock controller, one per fast clock
================  ================  ======  ==============================================================================================

Cells and macros are kept out of the units by small wrappers:
``txe_sram_256x32``, ``txe_sram_512x32``, ``txe_clock_gate`` (around
sky130_fd_sc_hd__sdlclkp_4), ``txe_clock_latch`` (dlxtn_1),
``txe_clock_nand`` (nand2_4), ``txe_clock_merge`` (nand2_8), ``txe_sync``
(two flip-flops per bit) and ``txe_reset_sync``. The FIFOs, the fetch
registers and the status output hold about 3,500 of the 9,000 flip-flops,
and most of the others are per-queue 64-bit times.

The first synthesis counted 44,492 cells at four queues and 61,418 at eight.
Its run record (Trial synthesis and the queue count, section 3) also gives
the count of each unit against the estimates above. The figures of
``txe_prefetch`` and ``txe_stream`` are those of the paged frame buffer
(section 4.4), from a trial synthesis that kept the two units apart, which
the run record of the frame buffer redesign gives.

The top module instantiates the units as u_occ_tx, u_occ_sys, u_rst_tx,
u_rst_sys, u_rst_full_tx, u_rst_full_sys, u_fetch, u_req_fifo, u_data_fifo,
u_sts_fifo, u_desc, u_regs, u_gate, u_heads, u_select, u_release, u_prefetch,
u_stream and u_status. The eight SRAM wrappers are instantiated in ``txe``
itself, so the floorplan finds every macro under a fixed name.

The three FIFOs carry all traffic between the clocks. The request FIFO takes
descriptor fetches, frame fetches and ring state updates from clk_tx to the
fetch unit. The data FIFO returns read beats, tagged with their queue, frame
entry and kind, together with ring restores and read errors. The status FIFO
takes finished records to the status port.

3 Scheduler pipeline
====================

Eight 64-bit launch times meet in one place, so the heads, the gate close
times, the comparator tree and the release logic form one cluster (the hub) at
the inner corner of the L. Only 32-bit words reach the hub from the
descriptor cache and the gate lists, and no eight-lane 64-bit bus leaves it.

Every time in the hub is a wire time. The wire time W is a register that holds
the registered PTP time plus MAC_OFFSET, and it is the value that the release
compares against. The gate unit walks its list in wire time, so a gate state
and a close time refer to the moment at which a frame would reach the wire. The
pipeline runs on clk_tx. The following table gives each stage with the
registers at its end, counting from the register that changes to the register
that sees it.

===============  ===========================================================================  =====================
Stage            Registers at its end                                                         Cycles
===============  ===========================================================================  =====================
Head load        launch time T, duration D, line gap, length, frame entry, staged flag        several, off the loop
Latest start     close time of the gate minus D, redone when the head or close time moves     1, off the loop
Eligibility      head valid, frame staged, gate open by E + 26 ns, T and E by latest start    1
Comparator tree  three levels of compare and select on (eligible, T, queue)                   3
Release          winner due, fits its window, stream and line gap free, status credit         1
Stream           frame buffer address, macro input, output buffer, output register            fixed, 4
===============  ===========================================================================  =====================

S is one shared register, the earliest wire time at which the next frame can
start. It is W plus the lead of 77 ns, or the end of the line time of the
frame now streaming if that is later. The line time is the start of that
frame plus C(L) cycles of 12.8 ns, rounded up to a whole nanosecond, where
C(L) = ceil((max(L, 60) + 24) / 4) counts the frame with the MAC's padding,
FCS, preamble, start delimiter and gap (interface specification,
section 9.2). The gate fit uses the duration D of the same bytes, without
the rounding to whole words.

Eligibility looks ahead, because its result reaches the release compare about
six cycles later. It uses the earliest start E = max(W + 77 + 77 ns, end of
the line time of the frame now streaming). A gate counts as open if it opens
within 26 ns after E, and the head fits if both T and E lie at or before its
latest start. A frame that just fits its window is therefore eligible in time
to start at the window's opening, and the release compare on S makes the
final decision.

The gate walk runs up to 8,192 ns ahead of W and gives each queue the opening
and close of its present or next window. It takes 3 clk_tx cycles (38.4 ns)
per list entry, and per step of at most 4,096 ns within a longer entry, so it
runs at least twice as fast as W while the entries average at least 77 ns,
which is the limit that the interface specification (section 7.2) sets for
software.

Each queue stores two windows. A queue that needs a third is marked lost and
the walk goes on, so that the other queues' open windows still get their
close. Once a lost queue has room again, the walk goes back to the first
window that was missed and walks again for the lost queues alone, until they
are full again or it is back at its front. Every other queue takes the front
as the close of an open window, so while the front lies more than 1,024 ns
short of its look-ahead and short of a pending change time, it first steps
16 entries after each walk again. With entries of 77 ns, those 16 entries at
38.4 ns and a walk again of up to 48 entries at 12.8 ns take as long as W
needs to cross the 16 entries. After a resync, or a jump of W forward by
more than 4,096 ns, the front follows W at 3 cycles an entry until it first
reaches its look-ahead (interface specification, section 8.1). Meanwhile it
walks again where it stands at a pending change time, and after its 16
entries only for a lost queue with room whose head holds a frame, and only
while no head holds a frame in a queue whose open window takes the front as
its close. A walk again passes the entries that end before the front at one a cycle, as a seek
does, each entry as one segment, and walks the rest at the usual pace. It
opens a window of a queue only past the close of the last window that the
queue holds, so a queue that was marked lost later than the first missed
window gets no window twice. An open window of a queue that is walked again
takes the walk's position as its close. A change time is passed only while
no queue is lost, and the walk waits there until then, because every window
ends at it anyway. The walk takes the change in a step of its own at the
change time, after the segment that ends there, so that a queue lost in that
segment is walked again under the old list. At the change time each open
window is closed and the new list's windows open. The old list stays in its
macro with its values until W reaches the change time, and the new list's
copy (section 4.3) starts only then. A resync to a W before the change time
gives the change back to the walk, which walks the old list up to it again.
A window is retired once
it closes no later than E + 26 ns, where it can serve no frame, so that the
window after it is seen in time.

No window is shown from the write of CONFIG_CHANGE until the change time is
known and the front has not passed it. The eligibility and the release
compare take a window's opening and latest start from neighbouring cycles,
so a tree winner counts only if its queue's window is shown and did not
move between those two cycles, by a retire, a window that opens into an
empty queue, a change of what is shown, a resync, a swap or a new change
time. A close that grows with the walk is no move.

The walk finds its place in the cycle again from W (a resync) when W moves
back by any amount, after a PTP step backwards or a smaller MAC_OFFSET, when
W passes the front of the walk after a step forward, and when a change time
lies behind the front. A step forward that leaves W short of the front
moves nothing. A resync, and a config change whose base time has
passed, need a division by the cycle time, which a shared divider makes in
about 65 cycles. The walk then passes the entries that end before W at one a
cycle (a seek), reads the entry that holds W and walks on from there. The
time that this takes after a step is given in the interface specification
(section 8.1).

The tree orders by T alone, with ties going to the higher queue number. A
change of MAC_OFFSET therefore acts on loaded heads at once, and a launch time
below the offset is simply due. A queue is masked from the tree from the cycle
in which it is released until its next head has passed the tree, because the
tree still carries the old head for four cycles. A queue whose staged head
is displaced is masked in the same way (section 4.6).

The release timing is fixed. The next table follows one frame that is staged
and waiting while the stream is idle, from the clk_tx edge n at which
ptp_time is sampled with a value p that makes it due.

=====  ====================  ===================================================
Edge   Register              Content
=====  ====================  ===================================================
n      P                     ptp_time (p)
n + 1  W, S                  p + MAC_OFFSET, and p + MAC_OFFSET + 77
n + 2  release               S >= T, window fit, credit, winner of the tree
n + 3  frame buffer address  first row of the frame to the macros
n + 4  macro input           the macro registers the address
n + 5  output buffer         data captured after the macro's falling-edge output
n + 6  output                tx_data, tx_keep, tx_last, tx_valid
=====  ====================  ===================================================

For every frame released as soon as it is due, the first word is therefore on
tx_data exactly 6 cycles after edge n, which is the 76.8 ns of the lead. The
split of the last four stages is internal, and only the total of 6 is seen at
the ports.

The stream is free once the MAC has accepted the last word of the frame now
streaming. The next release waits for that and for the line gap below, so
every frame starts from an empty output buffer and its first row is read
at once. The 6 cycles therefore hold for every release. A tx_ready held low
beyond the rule of interface section 9.2 delays only words already offered,
and later frames start late (interface specification, section 8.4).

The release of the next frame also waits for the line gap G(L), the cycles
for which the MAC holds tx_ready low after the last word of the frame now
streaming (interface specification, section 9.2). Each head carries G(L).
At release a counter is loaded with G(L) - 5, which is held while the frame
streams and counts down from the cycle after its last word is accepted, and
the next release waits until it reaches zero. A release reaches tx_valid 4
cycles later, so the next first word is offered in the first cycle with
tx_ready high again. Because the count starts at the last word, tx_valid
stays low through the MAC's ready-low time even when tx_ready was held low
during the frame. With a padding MAC, G(L) is 6 for frames of 57 bytes or
more and up to 20 for shorter ones, so a queue's own loop of about 14 cycles
from one head to the next never adds a gap of its own.

Release also takes one credit of a counter in clk_tx that starts at the status
FIFO's free entries and counts the records owed. A configuration descriptor,
a descriptor error and a failed descriptor fetch take a credit for their
record too. Every record therefore has a place in the FIFO, and launches wait
while the status stream is held off. A release is counted only in the cycle
after it is decided, so the last free place goes to a record that asks for it
in that cycle, and the release waits.

Such a record can also wait for the record of a frame that its ring has
released, because the records of one ring come in ring order. The head
dispatcher then parks the ring and goes on loading the heads of the other
queues. The parked descriptor is read again from the cache once its ring owes
no record and a place is free. While it waits for a place alone, the last
free place is kept for it. A parked RING_CFG write holds its target queue, which is released
no more until the write is made.

4 Memories
==========

4.1 Macros
----------

Eight sky130 OpenRAM macros are used, each through port 0 alone (read and
write). Port 1 is tied inactive, with its select high and its clock held low.
The table lists the instances.

========================  =================================  ======================================================================
Instance                  Macro                              Use
========================  =================================  ======================================================================
u_desc_ram0, u_desc_ram1  sky130_sram_1kbyte_1rw1r_32x256_8  Descriptor cache, word 0 and word 1 of 8 queues x 16 descriptors
u_gcl_ram0, u_gcl_ram1    sky130_sram_1kbyte_1rw1r_32x256_8  Gate control lists of 256 entries, one operational, one administrative
u_fb_ram0 to u_fb_ram3    sky130_sram_2kbyte_1rw1r_32x512_8  Frame buffer, one 32-bit word of every 128-bit row each
========================  =================================  ======================================================================

The macros have a typical Liberty view only. Sign-off derates them by 10%, and
every figure in this document that rests on them is marked as an estimate.
Read data appears after the falling edge of the cycle in which the address is
registered, so a read leaves about 5.3 ns of a clk_tx cycle for wire and
setup (estimate, section 9.3).

4.2 Descriptor cache
--------------------

The descriptor cache address is {queue[2:0], entry[3:0], half}. u_desc_ram0
holds word 0 and u_desc_ram1 holds word 1 of each descriptor, with bits 31:0
in half 0 and bits 63:32 in half 1. An entry is written only while it is free,
and a head is loaded from an entry only after both of its words are written.

The descriptor after the head of one queue is read ahead into a register, so
that the queue's next head is loaded without a cache read once the head is
released. A queue whose head is due takes this register first, and takes it
over from a queue whose head is not due. When several queues wait for a head,
the queue with the read-ahead is loaded first. Otherwise a queue backlogged
with 64-byte frames can wait behind the load of another queue's far head,
which opens a gap on the line. Writes of arriving descriptors go ahead of
reads at the cache port, so a head read can wait there for many cycles. Such
a read is dropped as soon as the queue with the read-ahead can be loaded, and
its own queue is picked again later.

4.3 Gate lists
--------------

The two list macros swap roles at each config change. Once W has reached the
change time, the list that has just become operational is copied back into
the administrative macro in cycles that the walk leaves free, so a later
change of the base time alone keeps the list. Until then the administrative
macro still holds the old list, for a PTP step back before the change time
(section 3). ADMIN_ENTRY and CONFIG_CHANGE writes are therefore held from a
CONFIG_CHANGE write until its change has been made and the copy has ended
(interface specification, section 7.3). A held write parks its own ring,
whose later descriptors wait behind it, while the heads of the other rings
are still loaded. The held descriptor is read again from the cache once the
copy has ended.

4.4 Frame buffer
----------------

The four frame buffer macros side by side form one memory of 512 rows of
128 bits (8 KB). Word 0 of every row lies in u_fb_ram0, word 1 in u_fb_ram1
and so on, and the four macros always share one address, select and write
enable, so that one row is read or written per cycle. The memory is divided into 32 pages of 16 rows
(256 bytes, 64 words). Pages are not owned by queues. A frame of L bytes
takes ceil(L / 256) pages, at most 8, anywhere in the memory. Its pages are
used in ascending page order, and frame word i lies in word i mod 4 of row
(i / 4) mod 16 of the frame's page number i / 64 in that order.

Frames are held in 16 frame entries, each named by its 4-bit handle. Every
head and every staged or streaming frame refers to its entry by handle. The
table gives the content of an entry.

============  =====  ============================================================
Field         Bits   Content
============  =====  ============================================================
state         3      one of the states below
queue         3      queue of the ring that holds the descriptor
index         8      ring index of the descriptor
start         64     start when the frame was taken, for the displacement rule
first page    5      lowest page that the frame owns
============  =====  ============================================================

A page table of 32 rows, one per page, holds a used bit and the handle of the
owner. It is smaller than an ownership mask per entry (160 bits against 512)
or a page list per entry (640), and it releases the pages of any set of
entries in one cycle, since each page compares its own owner. A frame's next
page is the lowest used page above its current one with the same owner.
Writing and streaming move through a page in 16 rows, which leaves ample time
to look this up a cycle ahead.

The next table lists the states of an entry.

========  ==================================================================  =====
State     Meaning                                                             Pages
========  ==================================================================  =====
FREE      unused                                                              none
RESERVED  pages being reserved, fetch request not yet accepted                some
FETCH     fetch requested, beats being written                                all
STAGED    whole frame written, can be released                                all
FAILED    fetch ended with a read error, kind-5 record owed by the head       none
STREAM    released, being read by the stream                                  those not yet read
DISCARD   frame given up while beats are still to come, beats dropped         none
========  ==================================================================  =====

The prefetch unit picks one frame at a time and reads its descriptor from
the cache. Heads whose frame has no entry come first, due heads before the
others and by turns among equals, because frame data returns in request
order and a long fetch delays every fetch behind it. Otherwise it picks the
next cached descriptor of a queue whose look-ahead has room, where the
look-ahead is the head and up to three descriptors past it. Among such
queues it takes the one with the fewest frames staged past its head, by
turns among equals, so that frames are staged in about the order in which
they are sent. A frame is taken when an entry and all its pages are free,
or once it has displaced staged frames that start later than it
(section 4.6). Frames deeper in the look-ahead wait behind a look-ahead frame
that is not taken.

A frame that neither fits nor finds a frame to displace stands aside with its
queue, so that the other queues are served meanwhile. This holds for heads and
look-ahead frames alike, and a frame that stands aside while it is its queue's
next descriptor keeps standing aside when it becomes the head. A search that
finds nothing takes about 26 cycles, which a backlog of 64-byte frames on
another queue cannot spare more than once. The queue is picked again when the
free pages and entries would hold the frame, when a frame becomes STAGED that
starts later than it or was taken before any frame stood aside, when the
queue's head is released or dropped, and at the latest after 256 cycles.
While a frame stands aside, a look-ahead frame is taken only if it starts
before that frame, so that it does not take the space that the frame waits
for. A look-ahead frame that starts later stands aside with its queue too.

A frame that is taken gets its entry in state RESERVED and its pages, one
per cycle from the lowest free page, before its fetch request goes out. All
pages are therefore reserved before the first beat arrives, so staging never
waits for space and cannot deadlock. The entry passes to the head when its
descriptor becomes the head.

A frame is staged only once its launch time T is at most 32,768 ns after the
due time (W + 77 ns). The whole frame buffer streams out in 26.2 us, so
staging earlier gains nothing, and a far-future frame would otherwise hold
space that due frames need and be fetched again after each displacement. A
head beyond that horizon is not picked. A queue whose next look-ahead frame
lies beyond it is passed over until its head changes, or for at most 256
cycles before it is tried again. Staging a frame of 2,048 bytes takes 256
beats at one per cycle (3.3 us) once its data arrives, well inside the
horizon, and due frames are never held back by it.

Beats return in request order, each with its handle in the data FIFO's tag.
Two 64-bit beats make a row, and a frame's last beat makes a row alone if it
is the low half. The beat writer takes one beat per cycle and puts each row
in a queue of two rows. The head of that queue is written in every cycle in
which the stream does not read, so a row can wait there a cycle while the
stream reads. The entry becomes STAGED when its last row is written. A read
error ends the fetch with the entry FAILED and its pages freed. A row is
written only while its entry is in FETCH, and a row of any other entry is
dropped from the queue, so the pages of a frame given up during its fetch can
be taken again at once. While clk_sys is in reset, the beat writer's half
row and both rows of its queue are emptied, and no frame is picked, reserved
or requested. No beat of a fetch cut off by that reset can therefore pair
with a beat of the next frame to take the same entry.

The stream owns the macros in a cycle in which it reads, and its reads are
never delayed. A frame is released only when the stream is free
(section 3), so the output buffer is empty and the first row of the frame's
first page is read in the cycle after the release. Later rows are read ahead
into the output buffer of two rows, at most one row in every four cycles. A
row is read only when the output buffer has room for it, so tx_ready holds
those reads back. The stream frees
each page when it reads the last row of the frame in that page, and frees
the entry when the MAC accepts the last word.

4.5 Throughput
--------------

Staging writes one row of four words every second cycle, twice the line rate,
and the stream reads one row per four words sent. The stream therefore takes
at most one cycle in four from the macros and leaves three, of which staging
needs two. The write queue absorbs the cycle that a read takes.

The stream starves before frame k only when frame k is not staged by the time
the frame before it and its gap have been sent. A is the fetch latency from
a frame's request to its first beat at the beat writer. It holds the request
FIFO, the fetch unit, the memory's read latency and the data FIFO. In one
backlogged queue, frame k can be requested once frame k - 4 is released and
frame k - 3 has become the head. The table gives the engine's own cycles on
the path from that release to the release of frame k. They were counted in
simulation on the single_queue run's window of 60-byte frames at four queues,
as the count that each step took in most of the window's frames, and they
were the same at every memory latency tried (A from 43 to 55 cycles).

=========================================================  ======================
Step                                                       Cycles
=========================================================  ======================
release of frame k - 4 to the dispatch of frame k - 3      3
dispatch to the pick of frame k, as the look-ahead moves   3
descriptor read, check and fit of frame k                  7
page reservation and fetch request                         n(k) + 1
first beat to the entry in STAGED, at most                 ceil(m(k) / 2) + 2
staged flag, eligibility, comparator tree and release      6
=========================================================  ======================

A head is dispatched with its first load word, and its staged flag is raised
in the cycle in which its last row is written, to keep this path short.

Here m(k) is the frame's length in words and n(k) its page count. With C(j)
the cycles for which the MAC takes frame j, its m(j) words and the ready-low
time G after them (section 3), the stream starves before frame k only when

    A + ceil(m(k) / 2) + n(k) + 22 > C(k - 1) + C(k - 2) + C(k - 3) + C(k - 4)

For one queue of 60-byte frames (15 words, C = 21) the right side is 84
cycles, so A must be at most 53 cycles (678 ns). This is the fetch latency
that the engine needs at the full line rate, and longer frames relax it. A
counts the wait behind descriptor reads and polls of other rings on the same
read channel, so the memory's own latency must leave room for that traffic. A
frame of 2,048 bytes after four frames of 64 bytes in one queue starves the
line for about A + 198 cycles. In the long_after_short pattern (60, 60, 60 and
2,048 bytes), frame k - 4 is the 2,048-byte frame before it, so the line
holds for A up to about 295 cycles.

With several backlogged queues, the look-ahead holds up to four frames of
each queue and at most 16 frames in all, so a frame is requested
correspondingly earlier. The 32 pages hold the frame that streams and three
more of the largest size, and the pages of the frame that streams are freed
as it goes. Space then limits a frame mostly where frames that start no
later than it hold the pages, because staged frames that start later can be
displaced (section 4.6). A look-ahead frame leaves alone the frames within
512 ns of the due time, and a frame whose data is being read cannot be
displaced and keeps its space until it is staged.

Frame data returns in request order, so a fetch requested earlier for a
frame that is not yet due delays a due frame's staging by up to its own 256
beats. Due heads are therefore requested first. A head that is not yet due
can still take freed pages a few cycles before a due look-ahead frame
becomes its queue's head, and the line can then idle for part of that fetch.

A queue's next head is loaded, selected and released in a loop of about 14
cycles (head load, latest start, eligibility, tree and release). Every frame
takes the MAC 21 cycles or more (interface specification, section 9.2), so
short frames leave no gap of their own.

On the testbench at four queues, the workload run (every queue backlogged
with due frames of 1 to 2,048 bytes), the single_queue run and the
long_after_short run measure 2,500 Mb/s with this organization (run record
of the frame buffer redesign). The frame buffer of four whole-frame slots
that it replaces measured 2,052 Mb/s on the same workload.

The frame buffer model (``python3 model/buffer_model.py``) runs the ideal
engine through a finite frame buffer. It keeps whole-frame staging before
release, the release latency of 6 cycles, the head and three descriptors of
each queue staged in launch order, and the reference model's fetch latencies
(a frame's first word is written 60 cycles after its space is taken). Frames
are staged one after another through one write path. The MAC pads and
appends its FCS (interface specification, section 9.2). The
figure is the testbench's, over the same window as the workload run, on the
workload's frame mix and on one queue that repeats a 2,048-byte frame after
three 60-byte frames (the long_after_short run). A pool is the four macros
side by side as one 512 x 128-bit memory with one port, divided into pages of
P rows. A frame takes whole pages anywhere in the pool, all of them when its
staging starts, and each page is freed once the stream has read its last row.
At most 16 frames are staged or streaming at once. The stream reads one row
every fourth cycle and a staging rate of 2 words a cycle writes one row every
second cycle, so port conflicts are not modelled. The table gives the result.

==================================================  ==========  ================
Organization                                        workload    long_after_short
==================================================  ==========  ================
Four one-frame slots, staged 1 word a cycle         2,019 Mb/s  1,340 Mb/s
Four one-frame slots, staged 2 words a cycle        2,377 Mb/s  1,748 Mb/s
Four slots, stream on the read-only port, 1 word    2,200 Mb/s  2,500 Mb/s
Pool, P = 8, 16 or 32, staged 2 words a cycle       2,500 Mb/s  2,500 Mb/s
Pool, P = 8, 16 or 32, staged 1 word a cycle        2,500 Mb/s  2,500 Mb/s
==================================================  ==========  ================

The first row is the frame buffer of four slots that the pool replaced. Its
model figure lies below the 2,052 Mb/s that the RTL measured, because the
RTL's staging latency is shorter than the model's 60 cycles. At 20 cycles the first three rows read 2,083,
2,436 and 2,236 Mb/s on the workload, and the pools stay at 2,500 Mb/s.

4.6 Displacement
----------------

A frame that finds no free entry or too few free pages when it is taken may
displace staged frames. This holds for a head whose frame has no entry and
for a look-ahead frame. The start of a frame is the later of its launch time
and its queue's start. A queue's start is the later of its head's launch time
and the opening of the first window that can still serve the head. That is
the opening of the queue's present or next window while the head fits in
it, with both T and the earliest start E of section 3 at or before its
latest start. Otherwise it is that window's close, because the next window
opens no earlier. Where the window is not yet known, the point that the gate
walk has reached stands in for the opening. A look-ahead frame also counts
the launch time of its queue's head at the moment it is taken, so it never
starts before its head. A head that waits for its gate, or for a later
window, starts when it can leave.

The start is found when the frame is taken and kept in its entry. During a
search, the start of a staged frame is the later of the kept start and the
present gate bound of its queue, so a start moves only later while the frame
waits. A PTP step backwards or a new gate list can leave a kept start later
than the true one. The frame can then be displaced by a frame that starts
after it. That costs a fetch and can delay the frame, but never loses or
repeats one.

A candidate for displacement is an entry in state STAGED that starts later
than the frame that displaces. A head is a candidate only while its start
lies more than 512 ns after the due time (W + 77 ns). A head may also
displace the look-ahead frames of its own queue, whatever their start. A
look-ahead frame displaces only frames of other queues, and only those that
start more than 512 ns after the due time, because displacing among frames
that are all due would only add fetches.
Among the candidates the frame that starts latest is displaced. The frame
tries again and displaces further frames until it fits. When no candidate is
left, a head stands aside (section 4.4) and a look-ahead frame is picked
again later. Every displacement goes from a frame to one that starts strictly
later, or from a head to frames behind it in its own ring, so displacements
cannot form a cycle.

The search looks at one entry per cycle and takes about 20 cycles. A displacement
then takes two cycles. In the first, the victim's queue is masked from
release if the victim is a head, as after a release (section 3). In the
second, the entry is freed if it is still STAGED. A release of the victim
that was decided before the mask acts reaches the entry first, so the frame
is sent and the displacement is dropped. The 512 ns of the candidate rule
cover the search and the mask (about 30 cycles, 384 ns), so no head is
displaced within reach of its release while the wire time runs evenly.

A displaced head is fetched again as a head. When a look-ahead frame is
displaced, its queue's look-ahead moves back to it, so that it is staged
again before the frames past it, which keep their entries and are passed
over. A look-ahead frame that has become its queue's head during the search
is not displaced. The interface specification (section 8.6) gives the rule
as seen at the ports.

Every entry and page is freed by one of the events in the table. Pages need
not be contiguous, so the free space never fragments.

==========================================  =====================================  ======================
Event                                       Entry                                  Pages freed
==========================================  =====================================  ======================
stream reads its last row in a page         kept in STREAM                         that page
last word accepted by the MAC               FREE                                   none left
displaced                                   FREE                                   all
head dropped or failed, record written      FREE, or DISCARD from FETCH            all
RING_CFG write of its queue                 FREE, or DISCARD from FETCH, STREAM    all but in STREAM
                                            kept
read error                                  FAILED                                 all
last beat or error of a DISCARD entry       FREE                                   none left
reset of clk_sys alone                      FREE from RESERVED, FETCH, DISCARD     all of those
reset of clk_tx                             every entry FREE                       all
==========================================  =====================================  ======================

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are named as their ports in every constraint file. The table gives
each clock with its setup uncertainty. Hold uncertainty is 50 ps on every
clock.

========  ===========================  =========  ===========  =====================================
Clock     Source                       Period     Uncertainty  Registers
========  ===========================  =========  ===========  =====================================
clk_tx    port SerDes through the MAC  12.8 ns    0.38 ns      all but the fabric side
clk_sys   fabric PLL                   11.111 ns  0.33 ns      fetch unit, FIFO sides, status output
scan_clk  test pad                     40 ns      1.0 ns       all, in shift
========  ===========================  =========  ===========  =====================================

clk_tx and clk_sys are asynchronous. Every path between them passes through
``txe_sync`` or a FIFO's Gray-pointer synchronizer, and is bounded by
set_max_delay with no false path on setup.

Each fast clock reaches its registers through its own ``txe_occ`` (u_occ_tx,
u_occ_sys) at the root of its tree. The OCC passes the functional clock when
test_mode is low and scan_clk when test_mode and scan_en are both high. With
test_mode high and scan_en low its output is low except for exactly two
functional-rate pulses after each capture trigger. Each branch has its own
clock gate, built from an enable latch that is open while the branch's clock
is low and a NAND2 of the clock and the latched enable. A second NAND2 merges
the two gates, so the output is the OR of the two gated clocks, with no
select cell. Each enable changes only while its clock is low, and the
handshake closes one branch before the other opens, so the two latched
enables are never high together and no mode change can make a runt pulse.
The scan branch's enable is scan_en and the select register, and falls at
once with test_mode.

The table gives the OCC's behaviour in test mode.

=======================================  ================================================================
Event                                    Output
=======================================  ================================================================
test_mode rising                         at most one more whole functional pulse, then low with no
                                         further functional pulse until a capture trigger
rising scan_clk edges with scan_en high  the first five are held back until the functional branch is off,
                                         and scan_clk pulses pass from the sixth on
rising scan_clk edge with scan_en low    a capture trigger, followed by exactly two functional-rate pulses
=======================================  ================================================================

test_mode may change only while scan_clk is low, because a low test_mode
clears the scan side of the OCC at once. Against clk_func it may change at any
phase. The domain's reset port clears the functional enable flop at once, and
a rising test_mode cuts that flop's output at once. The gate takes the result
through a second flop on the falling clk_func edge, so the latch input changes
only just after the latch opens, and a flop that takes the clear or the cut
inside its setup time has the low phase to settle before the latch closes. The
functional clock stops from the first falling edge at which the second flop
takes the clear or the cut, so one whole pulse can still follow either, and
none is cut short. The cut holds until the synchronized copy of test_mode has
cleared the enable flop. The release passes a two-stage reset synchronizer on
clk_func, so the first pulse after it comes on the fourth clk_func edge after
the port is released.

5.2 Modes
---------

The three modes have one constraint file each. The table gives the static
pins and the clocks timed in each.

=======  =========  =================  ================================================
Mode     test_mode  scan_en            Clocks timed
=======  =========  =================  ================================================
func     0          0                  clk_tx, clk_sys
shift    1          timed as an input  scan_clk through both OCCs
capture  1          0                  clk_tx and clk_sys at full rate through the OCCs
=======  =========  =================  ================================================

In shift, scan_clk reaches both trees, and the paths between them share no
clock path beyond the scan_clk port. No chain mixes domains, so these paths
are only FIFO storage and synchronizer inputs. They get hold repair in shift
(section 9.4).

5.3 Resets
----------

Each domain has an active-low reset port (rst_tx_n, rst_sys_n). It is asserted
asynchronously and released through ``txe_reset_sync`` at the second rising
edge of the domain's clock after the port rises. A full reset is both ports
low at the same time. Their OR is synchronized into each domain through its
own reset synchronizer (u_rst_full_tx, u_rst_full_sys). Test mode bypasses the
reset synchronizers, so scan controls the resets.

Only the full reset clears the configuration: the registers of ``txe_regs``,
the gate unit's configuration (list roles, base time, cycle time, list length,
gate enable, a pending config change and the longest window of each queue),
the status FIFO's pointers on both sides and the share of the status credit
counter that stands for records already in the FIFO. Everything else is reset
by its own domain.

Each domain sees the other's reset through a synchronizer
(``sys_in_reset`` in clk_tx, ``tx_in_reset`` in clk_sys), which carries the
assertion as well as the release. The clk_tx side takes a clk_sys reset from
one register (link_up in ``txe_desc``), which falls by the fourth clk_tx edge
after rst_sys_n falls. A reset of one domain alone loses no configuration, no
ring position and no status record that was written before it. The next table
gives what such a reset does to each store of the engine.

=============================  =========================================================  ==========================================================
Store                          Reset of clk_tx alone                                      Reset of clk_sys alone
=============================  =========================================================  ==========================================================
Registers, gate configuration  kept                                                       kept
Gate lists                     kept, and a copy cut off by the reset is done again        kept
Gate walk position             found again from W once W is valid                         not affected
Ring base, size, index, phase  kept, fetches restart at the completed position            fetch unit's copy kept and reloaded from clk_tx before any request
Descriptor cache and heads     cleared, descriptors fetched again from the ring position  kept, fetches in flight dropped and repeated
Frame entries and pages        cleared, frames fetched again                              staged frames kept, staging in flight dropped and repeated
Stream                         a frame cut off (no tx_last) is sent again in full         not affected, staged frames are still released
Request FIFO                   kept, fetch requests in it dropped                         flushed
Data FIFO                      flushed                                                    flushed
Read addresses                 none new from the third rising clk_sys edge after the      none issued while in reset
                               assertion
AXI bursts outstanding         completed on AXI, their data discarded                     abandoned with the interconnect
Status FIFO                    records kept, records owed by cut-off frames dropped       records kept and delivered after the reset
Status credits                 credits of records owed returned                           kept
Reset record (kind 6)          one, bit 0 set                                             one, bit 1 set
=============================  =========================================================  ==========================================================

The request FIFO's write side is cleared only by a full reset, so ring updates
queued before a reset of clk_tx alone still reach the fetch unit's ring copy.

The ring position that both sides keep is the completed position, which moves
past a descriptor in the same cycle in which its record is taken for the
status FIFO: the cycle after a frame's last word is accepted, or the cycle in
which any other record of the descriptor is granted. Like the status FIFO's write side, the records taken and not
yet written, an unwritten reset record, and the clk_tx side's completed
position with its pending ring update are cleared only by a full reset. The
ring update can wait behind fetch requests for a place in the request FIFO,
so the fetch unit's copy can lag the completed position. A descriptor whose
record was taken is never run again, and a frame whose last word was accepted
is not sent again. A descriptor whose record was not taken is run again after
the reset. A configuration descriptor writes its register and its record in
the same cycle, so a reset never separates the two.

After a reset of clk_tx alone, the clk_tx side polls only once the fetch unit's
restore words have arrived. The fetch unit sends them once it has dropped the
fetches of the old clk_tx epoch, and also after its own reset, so that a restore
cut off by a reset of clk_sys is completed. A fetch of the old epoch is dropped
with any read error that it has met, so it gives no record and fails no later
fetch. A descriptor fetch cut off by a
reset of clk_sys is followed by a poll. Each ring's slot that was last read
not valid is kept through a reset of either domain alone, and is forgotten only
at a full reset, a RING_CFG write or a read that finds the slot valid. The
refetch from the completed position after a reset of clk_tx alone therefore
polls that slot instead of fetching it whole (interface specification, section 3).

No port accepts a transfer while the logic behind it is in reset. tx_valid is
low while the clk_tx domain is in reset, and sts_valid, axi_arvalid and
axi_rready are low while the clk_sys domain is in reset. The ports of the
domain that is not reset keep working, and a transfer in the first cycle after
a reset ends completes normally. The interface specification (section 11)
gives the behaviour of each port.

At power-up and after every full reset, rst_tx_n must stay asserted until
software has cleared the phase bit of every descriptor at the reset ring
bases. The engine polls without a doorbell, so old or random memory would
otherwise be run as descriptors (interface specification, section 4.3).

5.4 Clock gating
----------------

Release 1.0 ran every register on the free clock of its domain, and its
workload power was 116.5 mW at the typical corner (run r34). Of that,
50.3 mW was sequential and 22.3 mW clock, and almost all of the sequential
share was the clock-pin power of flops that held their value. From release
1.1 on, register banks that load in few cycles are clocked through clock
gates, so that a bank's flops and the tree behind its gate switch only in the
cycles in which the bank loads. The function is unchanged cycle for cycle.

A bank is a group of flops of one domain that take a new value only under one
load condition, its enable, and hold otherwise. Each gate is an instance of
``txe_clock_gate``, the wrapper of the kit's latch-based gate with scan enable
(sdlclkp_4). Its latch is open while the clock is low and holds GATE or SCE
over the high phase, so the gated clock has a rising edge exactly in the
cycles whose enable is true, and it cannot glitch while the clock is high.
The enable is the load condition of release 1.0 for that cycle, so the gated
bank takes the same value at the same edge. Asynchronous resets stay on the
flops and act without a clock edge.

The table gives the rules that decide what is gated.

==========================  ====================================================================================
Rule                        Reason
==========================  ====================================================================================
At least 8 flops            a gate costs about one flop's clock power (2.2 uW of clock-pin power and 4.3 fF on
                            the tree at 78.125 MHz), so 8 flops that load in half the cycles save three times
                            its cost, and smaller banks do not repay their gating check and subtree
Enable true in fewer than   a bank that loads in most cycles saves less than the gate and its subtree cost
half the workload's cycles
One gate level              a gated clock is never gated again and never used as data
Shallow enable              the gate is clocked ahead of its flops (section 9.4), so a deep load condition is
                            split: the gate takes a shallow condition that is true whenever the deep one is, and
                            the deep part stays in the bank as a hold mux
Not gated                   the OCCs, the reset synchronizers and every txe_sync, the FIFOs' pointers and flush
                            handshake flops, counters and samplers that load every cycle, and single bits
==========================  ====================================================================================

The RTL of release 1.1 has 160 bank gates over 9,449 of the 12,950 flops.
The table gives them by unit with the flop clock power that they are
expected to save. Duty is the share of its clock's cycles in which a gate
passed an edge in the RTL testbench's workload run, and the saving counts
3.76 uW per flop at 78.125 MHz (4.33 uW on clk_sys at 90 MHz), the clock-pin
power of an sdfrtp_1 at the typical corner, for each edge that no longer
comes. The tree behind the gates and the gates' own power are not in it.

===========  =====  ============  ==========================================  ============
Unit         Gates  Flops gated   Banks and their enables                     Saving (mW)
===========  =====  ============  ==========================================  ============
u_gate       29     2,528 of      list copy and walk registers, windows of    9.5
                    2,666         each queue, divider, on their states'
                                  loads
u_prefetch   26     1,847 of      16 frame entries on a free-entry take,      6.8
                    2,703         row halves on row fills, search stages
u_data_fifo  16     1,184 of      one gate per storage entry, on room and     4.8
                    1,246         the write pointer
u_desc       27     750 of 1,005  ring positions, request table, cache        2.8
                                  words, read-ahead words, on their loads
u_heads      10     552 of 841    launch times and head figures per queue     2.1
u_fetch      17     493 of 529    ring copy per queue, burst split, address   2.0
                                  and read trackers, read beat
u_sts_fifo   8      512 of 564    one gate per storage entry                  1.7
u_req_fifo   8      488 of 540    one gate per storage entry                  1.6
u_stream     6      427 of 489    frame fields, output buffer rows, record    1.5
u_regs       9      345 of 346    one gate per register on its write strobe   1.3
u_status     3      192 of 204    record holds and the status output          0.7
u_release    1      131 of 1,062  released frame registers                    0.5
Total        160    9,449                                                     35.3
===========  =====  ============  ==========================================  ============

u_select (691 flops) and most of u_release load in every cycle, as do the
time samplers and pipeline stages of the other units, so they are not
gated. The workload gives the gates a mean duty of about 3%, and the
current-window banks of u_gate, which open whenever a window has closed,
reach 37 to 57% in the gates and config runs, where lists are active.

The test enable of every gate is the scan_en port. In shift scan_en is high,
so every gate passes scan_clk and every flop shifts in every cycle. In
capture scan_en is low, and each gate follows its functional enable during the
two capture pulses. The latch is open between the two pulses, so the enable
that the first pulse produces decides the second, as it would at full rate in
mission mode. The enable logic is therefore tested like any other logic. In
func scan_en is low. In shift the scan_en path to each gate's SCE pin is
timed against scan_clk as a gating check.

scan_en must stay low while test_mode is low, and changes only in test
mode at the times that the integration notes give against scan_clk. It
reaches every gate's SCE pin unsynchronized, and in mission mode the
functional clocks run, so a change there can fall inside a gate's setup
window and cut a gated pulse short. In a probe of the clock controller testbench, which
raised scan_en in mission mode with both functional clocks running, 33
gate copies missed their setup check at the slow corner within 6.3 ns of
the edge (run record of the gated bank simulation).

The 40 gates of u_desc, u_regs, u_status and u_release also open while
the reset that their own flops carry is asserted (the full reset for
u_regs, the domain reset for the others), so a gate never opens on a reset
that leaves its bank's value standing. A simulator that starts with the reset
already low sees no falling edge, so the flops would keep their initial
value instead of the reset value until the bank's first load. Opening the
gate in reset lets the clock edges apply the reset value as release 1.0
did, and costs nothing in mission mode.

A reset or a change of test_mode needs no rule of its own. A reset port
clears the bank's flops at once, and the enable logic settles to its reset
value while the clock is low, before the next edge can pass. test_mode changes
only while scan_clk is low and reaches the banks only through the reset
synchronizers' bypass, which changes no reset while the reset ports are high.
A rising test_mode stops the functional clocks with whole pulses
(section 5.1).

A FIFO entry is written on its gated clock at the same edge as the ungated
write pointer, and the reader still uses the entry only after the pointer has
passed two synchronizer stages of its own clock. The gate adds its delay to
the entry's clock only, which is far inside that margin and inside the
storage's set_max_delay bound.

In capture this holds only for FIFO states that mission mode reaches. A
pattern can load a read side that shows an entry as valid while the write
side's gate for that entry is open. A capture pulse of the writing domain
then changes the entry under the read, and 18 bank gates of the reading
domain decode that entry through the read mux, so their enables change at
any phase of the reading domain's pulse. Every capture state must therefore
load each FIFO's pointers, their synchronized copies and the flush handshake
as mission mode leaves them, by the rule that the integration notes give
(section 7.1), or the test program must mask what those banks capture.

6 Interfaces
============

Ports are grouped by prefix. The table gives each interface with its clock,
the block edge that carries it and its external delays from the
specification, counted from the mean clock arrival at the port registers.

======  ======================================  ========  ===================  ==============
Prefix  Interface                               Clock     Edge                 Delay in, out
======  ======================================  ========  ===================  ==============
axi\_   AXI4 read master, AR and R channels     clk_sys   west                 6.1 ns, 6.1 ns
sts\_   status stream, 64-bit valid/ready       clk_sys   west                 6.1 ns, 6.1 ns
tx\_    MAC stream, 32-bit valid/ready          clk_tx    notch wall (east)    5.1 ns, 5.1 ns
ptp\_   ptp_time, 64-bit nanoseconds            clk_tx    notch floor (north)  5.8 ns
scan\_  scan_in[15:0], scan_out[15:0], scan_en  scan_clk  south                20 ns, 20 ns
======  ======================================  ========  ===================  ==============

clk_tx and rst_tx_n enter at the inner corner of the notch, clk_sys and
rst_sys_n on the west edge, and scan_clk and test_mode on the south edge.

7 Floorplan
===========

7.1 Outline
-----------

The outline is an L. Its bounding box is 2,900 x 2,320 um of core, and the MAC
and PCS take the northeast quarter (1,450 x 1,160 um) as a notch. The die is
the bounding box. The notch is a hard placement blockage with routing
blockages on met1 to met5 and no power grid, and the abstract view carries the
L. The inner corner C lies at (1,450, 1,160) and holds the hub.

7.2 Regions
-----------

The table gives the first placement of each unit and macro. The floorplan
script finds every object by query, and the placement is refined from the
first congestion map and the longest paths.

=====================  ===============================================================================================================================
Region                 Contents
=====================  ===============================================================================================================================
Inner corner C         hub (heads, gate control, eligibility, tree, release, PTP register, stream output), u_occ_tx
South arm, east half   frame buffer u_fb_ram0 to u_fb_ram3, two rows of two macros, back to back
West arm, upper half   gate lists u_gcl_ram0/1 (lower row) and descriptor cache u_desc_ram0/1 (upper row), back to back
Southwest quarter      fetch unit and AXI registers at the west edge, the three FIFOs east of them, staging and descriptor control toward C, u_occ_sys
Far ends of both arms  fill and decap
=====================  ===============================================================================================================================

Every clk_tx sink lies within 2.0 mm (Manhattan) of C, which bounds the clock
tree (section 9.4).

7.3 Macro placement
-------------------

Port 0 of each macro has its data, mask and one or two address pins on the
south face and the other address pins, csb0, web0 and (on the 512 x 32 macro)
clk0 on the west face. Port 1's tie pins lie on the north, east and south
faces. The macros are placed by these rules:

* Both port-0 faces (south and west in R0) face logic.
* Every face that holds port-1 tie pins stands at least 30 um from a core
  edge, with the tie cells in that gap.
* Macros stand at least 50 um apart, and the channels carry soft placement
  blockages that leave room for tie cells and buffers.
* Each macro's top edge lies about 0.8 um above a multiple of 6.9 um.

The orientation of each row follows from these rules, as the table shows.

=======================  ===========  ==================================================
Row                      Orientation  Faces
=======================  ===========  ==================================================
Frame buffer, lower row  R0           port 0 south toward the south edge, west toward C
Frame buffer, upper row  MX           port 0 north toward the notch floor, west toward C
Gate lists               R0           port 0 south toward C
Descriptor cache         MX           port 0 north toward the north edge
=======================  ===========  ==================================================

The two rows of each pair turn their tie-only faces (north in R0) toward each
other across a 50 um channel. A frame buffer row is 683.1 + 50 + 683.1 + 30 =
1,446 um wide, which fits the 1,450 um half with its east tie face 30 um from
the core edge. The two rows take 416.5 + 50 + 416.5 = 883 um of the arm's
1,160 um, which leaves about 138 um of logic on each port-0 side. In the west
arm the list and cache rows take 397.5 + 50 + 397.5 = 845 um of the height,
leaving about 157 um on each side, and 479.8 + 50 + 479.8 = 1,010 um of the
width, leaving about 410 um at the west edge once the east tie face stands
30 um from the notch wall.

7.4 Pins
--------

Pins are placed on the edges that face their partners. The table gives each
group with its edge and range.

================================  =========================  =========================
Pins                              Edge                       Range
================================  =========================  =========================
tx\_                              notch wall, facing east    y from 1,170 to 1,500 um
ptp_time                          notch floor, facing north  x from 1,470 to 2,200 um
clk_tx, rst_tx_n                  inner corner C             at C
axi\_, sts\_, clk_sys, rst_sys_n  west edge                  y from 200 to 1,450 um
scan\_, test_mode, scan_clk       south edge                 scan_clk straight below C
================================  =========================  =========================

8 Power
=======

Rails are on met1, with straps on met4 (vertical) and met5 (horizontal), and
signals use met1 to met4. The macros' met4 rings are joined by met5 straps
laid over them. The grid is fed only at the west and south edges, where the
chip's supply meets the block, and those feed points are given to sign-off as
the power sources.

Static drop is held to 3% per rail (54 mV at 1.80 V), with 4 mW in each frame
buffer macro and 2 mW in each other macro, which is 24 mW of macro power.
The standard-cell power is taken from the workload run's activity.

9 Budgets
=========

9.1 Area and outline
--------------------

The planned size is 46,000 cells at four queues. The requirements gave about
37,000 cells as an estimate, which proved low, mostly in the gate unit
(Trial synthesis and the queue count, section 3). The design is neither padded nor cut to meet either figure. The
specification's limit of 74,000 cells is a ceiling on the synthesized size,
twice the estimate, because synthesis settings alone move the count by about
half. It is not the planned size.

The outline follows from a starting utilization of 46%, counted as standard
cells plus macros over the L core. The first plan took the estimate of
37,000 cells, and the table derives its outline.

==========================================  =========
Item                                        Area
==========================================  =========
Frame buffer macros, 4 x 683.1 x 416.54 um  1.138 mm2
Other macros, 4 x 479.78 x 397.5 um         0.763 mm2
Standard cells, 37,000 at about 11 um2      0.42 mm2
Total                                       2.321 mm2
L core at 46%                               5.05 mm2
Bounding box, 4/3 of the L                  6.73 mm2
==========================================  =========

The width of the bounding box is set by the frame buffer, whose row of two
macros needs 1,446 um of the 1,450 um half, so the box is 2,900 um wide and
6.73 / 2.90 = 2,320 um high. The notch of 1,450 x 1,160 um is then the quarter
of 1.68 mm2 that the MAC and PCS take.

The floorplan measures the utilization again with the synthesized netlist
and scales this box to it, keeping its aspect ratio. At the planned size the
standard cells take about 0.51 mm2, so the L core grows to about 5.23 mm2.
The outline frozen with the RTL has an L core of 5.229 mm2 in a die of
2,973.44 x 2,382.72 um (run r20).

The outline was frozen with the RTL at a die of 2,973.44 x 2,382.72 um
(7.085 mm2), the bounding box of the L that the frozen netlist of 45,735
cells fills to 46.02%. The floorplan script takes this outline as given, with
a core margin of 10.12 um at the sides and 10.88 um at the top and bottom, and
C at (1,486.72, 1,191.36) um. A larger netlist therefore raises the
utilization above 46%. The floorplan script prints it, and the floorplan
check requires at least 45%.

The paged frame buffer (section 4.4) and its review fixes added about 9,300
cells to the planned 46,000, mostly the 16 frame entries with their 64-bit
starts and the row registers of the prefetch unit. The RTL of release 1.0
synthesizes to 55,551 cells at four queues in the flow of run r34, and to
72,661 at eight in a trial synthesis (the run record of the frame buffer
redesign), under the ceiling of 74,000. It fills the frozen outline to
48.16% on the utilization script, 2.1 points above the 46% start. The
clock-gated RTL of release 1.1 synthesizes to 51,048 cells (585,107 um2
against 617,243 um2) and fills the outline to 47.54% (run r51).

9.2 Timing per stage
--------------------

The table gives the share of one clk_tx cycle that is left for logic and wire,
with the flip-flop figures of the sky130hd Liberty at ss, 100 C, 1.60 V.

============================  ========
Item                          clk_tx
============================  ========
Period                        12.80 ns
Setup uncertainty             -0.38 ns
Clock to output               -0.70 ns
Setup                         -0.30 ns
Data path                     11.42 ns
Logic and wire, 11.42 / 1.05  10.9 ns
============================  ========

The last line takes off the 5% late derate. The same count gives 9.3 ns on
clk_sys. The release comparator (64 bits,
about 3 ns) and each level of the tree (64-bit compare and select, about 4 ns)
each fit one cycle, so every compare runs between registers.

9.3 Ports and SRAM reads
------------------------

The external delays leave the following time inside the block. Every port
therefore has a register at its pin.

=========================  =========  =======  ===========  =======
Port group                 Period     Outside  Uncertainty  Inside
=========================  =========  =======  ===========  =======
axi\_, sts\_ (in and out)  11.111 ns  6.1 ns   0.33 ns      4.68 ns
ptp_time                   12.8 ns    5.8 ns   0.38 ns      6.62 ns
tx\_ (in and out)          12.8 ns    5.1 ns   0.38 ns      7.32 ns
scan\_                     40 ns      20 ns    1.0 ns       19.0 ns
=========================  =========  =======  ===========  =======

A macro read starts at the clock edge and delivers data after the falling
edge, at 6.4 ns plus the macro's output delay of 0.41 ns with 10% derate. With
0.38 ns uncertainty and 0.3 ns setup, 12.8 - 6.85 - 0.38 - 0.3 = 5.3 ns is left
for wire from the macro to its capture register (estimate).

9.4 Clock insertion and skew
----------------------------

Clock insertion is held to 4.0 ns and skew to 0.6 ns per domain, OCC
included, in every mode, at both corners with sign-off's 5% derate. In shift,
scan_clk is one domain over both trees. Skew is measured by the project's
clock tree script as the latest late arrival less the earliest early arrival
over a domain's sinks, with no common path removed. With the latest sink at
L nominal and a nominal spread s below it, the insertion is 1.05 L and the
skew 0.1 L + 0.95 s, so the spread counts nearly ten times as much as the
latency. At release 1.2's 3.83 ns and 0.33 ns (run r67) the derate alone
gave 0.38 ns of its 0.684 ns of skew.

The budget therefore holds the spread to 0.22 ns and the latest sink to
3.3 ns in func and 3.6 ns in shift, at ss, 100 C, 1.60 V, which gives 0.54
and 0.57 ns of skew. The table gives the budget per segment of the latest
clk_tx sink beside release 1.2's and release 1.3's, nominal. Capture runs the functional path,
so it has the func figure.

=============================  ========  ========  ===========  ===========  ===========
Segment (ns)                   Budget,   Budget,   r67,         r99,         r99,
                               func      shift     func         func         shift
=============================  ========  ========  ===========  ===========  ===========
Port and pin buffer or trunk   0.55      0.80      0.553        0.529        1.011
Controller                     0.35      0.40      0.735        0.295        0.283
Tree, six inverter levels      1.95      1.95      2.034        1.587        1.586
Last stage                     0.47      0.47      0.505        0.506        0.507
Sum                            3.32      3.62      3.829        2.920        3.390
With the 5% late derate        3.49      3.80      4.020        3.066        3.559
=============================  ========  ========  ===========  ===========  ===========

Release 1.3 (run r99) is within the budget in both modes, with 0.482 ns of
skew in func and 0.526 ns in shift; its shift trunk row holds the branch
match's delay cell (0.418 ns).
Release 1.4 (run r104) has a repeater halfway along the clk_tx root wire
and a second scan_clk trunk buffer at the clk_tx controller, and measures
3.615 ns and 0.562 ns in func and 3.967 ns and 0.594 ns in shift.

Three parts of the structure serve the budget (run record of the clock
structure). The controller gates each branch with a latch and a NAND2 and
merges the branches with a second NAND2 (section 5.1), which takes about
0.35 ns where release 1.2's gate cell and mux took 0.74 ns. Every register
and SRAM clock pin sits behind the same last-stage cell, an sdlclkp_4
whose load is held between 20 and 36 fF (section 10.1), so that the last
stage spreads about 0.1 ns where release 1.2's copies and leaf buffers
spread 0.2 ns. The tree builder then balances one kind of sink, the gate
cells' clock pins, within about 0.12 ns. The clk_tx controller lies 340 um
west and south of its pin, toward the centre of the rows.

The last stage is one cell for a reason beyond the spread: a bank gate's
clock pin is reached one stage (about 0.45 ns at the slow corner) before
its registers, and its enable has that much less time than a data path
into the bank. The enables are shallow (section 5.4), and the gating
checks are timed at both corners in func and capture. The load bound also
keeps the copy's output edge inside the 150 ps clock slew limit at the
registers at the typical corner; clusters of 16 registers within 70 um
reached 171 ps (run r48).

In shift, a path between the two trees shares only the scan_clk port. Each
branch has about 3.3 ns unshared, so the derates alone add 0.33 ns to its
hold check. The scan_clk branch to the clk_sys OCC and the trunk to the
clk_tx OCC are matched in nominal arrival by one delay cell on the earlier
side, and the few crossing paths get hold repair in shift at the fast
corner. The match has one cell size, so it may delay either side by about
0.37 ns, depending on the placement; the shift budget allows for it on the
clk_tx side.

The clock tree script measures clock paths only. A controller's enable
latch opens while its clock is low, and the NAND behind it passes nothing
then, so no change of the enable reaches the tree; the timer would still
carry the latch's arrival through the NAND as a later clock arrival, and
the script cuts the pins that a latch drives in its session. The clk_sys
sinks lie in the southwest quarter, near their pin and OCC, and their tree
is about 1 ns shorter than clk_tx's.

10 Implementation
=================

Synthesis keeps the instantiated clock gates, and the router and its scripts
keep to OpenROAD's commands and variables. The floorplan is generated by a
Python script that finds every object by query. The steps are:

#. synthesis with the clock gates kept
#. floorplan, L outline, macro placement and pins
#. scan flip-flop swap
#. power grid
#. global placement
#. scan stitching by location (16 chains, none mixing domains, none ending on
   a synchronizer's first stage)
#. detailed placement
#. bank clock gates copied per cluster of their registers
#. clock trees, with the constraints read again after the tree
#. timing repair at the slow and fast corners together
#. global and detailed routing
#. ECO stage: branch trim, repair of what misses at sign-off's extraction,
   and routing of what changed
#. antenna repair, fill and GDS

The hand-off views are the GDS, the L-shaped LEF, the netlist, a SPEF per
sign-off corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), the three mode
constraints and a Liberty view per mode and corner. The integration notes
describe them.

10.1 Clock structure
--------------------

The clock structure is built by script around the tree builder, which works
only on the two OCC outputs. The table lists its parts.

=========================  ==========================================================================
Part                       Construction
=========================  ==========================================================================
clk_tx and clk_sys pins    one clkbuf_16 beside each pin, ahead of its OCC
clk_tx OCC                 held in an 80 um region 340 um west and 340 um south of the clk_tx pin, toward
                           the centre of the rows, so that its tree reaches both arms with shorter levels
clk_sys OCC                held in an 80 um region at the clk_sys pin on the west edge
scan_clk trunk             one clkbuf_16 at the south pin below C drives 1.2 mm north and west to the
                           clk_tx OCC
scan_clk branch            a clkbuf_16 at the pin and one every 1.2 mm, west along the south edge and
                           north to the clk_sys OCC
Trunk and branch wires     twice the width and twice the spacing of the layer, kept from repair; the wire
                           from the clk_tx pin's buffer to its OCC has the same rule
OCC registers              a local clkbuf_4 at each OCC on scan_clk, and a local clkbuf_8 at the clk_tx
                           OCC on clk_tx, so that only the clock gates hang on the long wires
Trees                      built from each OCC output with clkinv_16, clkinv_8 and clkbuf_16, clusters
                           of 64 sinks (40 in release 1.0) and a skew bound of 0.25 ns
Branch match               delay cells at the earlier OCC's scan input, sized on global routes and
                           trimmed on the routed layout in the ECO stage
Bank clock gates           copied after detailed placement, one copy per cluster of at most 16 of the
                           bank's registers and an estimated load of 36 fF (2.4 fF a register and
                           0.24 fF per um of the cluster's width plus height), found by bisecting
                           their places, placed at the cluster's centre and driving it with no tree
                           behind it; all are sdlclkp_4, kept at that size after the tree
Open gate copies           the other registers and the SRAM clock pins of each tree, clustered by the
                           same rule, each cluster behind an sdlclkp_4 whose enable is tied high and
                           test enable low by a tie cell beside it
Load floor                 a cluster under 20 fF gets its copy placed toward the core's centre, by
                           the wire (0.24 fF per um) that makes up the difference, so that every copy
                           drives 20 to 36 fF
=========================  ==========================================================================

The trunk and the branch carry scan_clk, which the functional constraints
hold low, so the tree builder never sees them. After the global route the
arrival of scan_clk at each tree's registers is the probe's arrival at the
OCC's scan gate plus the tree's mean latency behind the OCC, since both OCCs
are the same cells. Delay cells go on the earlier side until the gap is
within 0.06 ns or changes sign, and the last cell is then sized for the
smallest gap. This match rests on estimated wires, and the ECO stage trims
it on the routed layout (section 10.3). Timing repair after the tree and
after the global route sees the shift and capture modes at both corners
beside the functional mode,
so that the shift-mode hold between the trees and the capture-mode recovery
of the reset bypass are repaired.

The OCCs' scan-side registers sample scan_en on scan_clk ahead of their own
gates, so they are clocked about 3 ns before the registers behind the trees.
Sign-off lists them as registers clocked apart.

10.2 Hub and scan ports
-----------------------

Global placement keeps the cells in a 300 x 200 um box below the notch
floor, from 200 um west of C to 100 um east of it, to 40% density, and the limit is removed before legalization. Without it
the hub's buses, the PTP and MAC pins and the clk_tx OCC overflowed global
routing within 100 um of C. Each scan port gets its own buffer when the
chains are stitched, since the functional constraints hold scan_in low and
the flow's port buffering passes such inputs by.

Global placement also makes room for wires wherever its trial routes ask
for more than 80% of a gcell edge's tracks, where the placer's default waits
for full demand. With the default, the final global route kept five edges
one track over capacity, in the densest logic of the southwest quarter, at
the notch floor where the PTP wires enter, and at the corner of the gate
list macros nearest C.

Two boxes are kept free of cells and rows from release 1.1 on. The first
is the strip between the frame buffer macro under the notch floor and the
floor, for 160 um east of C. The frame buffer's port face, the PTP pins
and the MAC wires all reach C through that 86 um strip, and the gated
netlist's cells there took the met1 tracks that they need. The second
reaches 60 um from the south-east corner of the gate list macro nearest
C, outside the macro, where the gate unit's logic packed the gcells that
the macro half covers. With both, the final global route has no gcell edge
over capacity (run r47).

10.3 ECO stage
--------------

The ECO stage works on the routed database, ahead of metal fill and the
GDS, and its database replaces the routed one for the finishing stages.
Make runs it after routing and again whenever its scripts or the routed
database change.

It times the layout as sign-off does. Sign-off extracts each corner in
openroad with extract_parasitics, the kit's maximum-RC rules at the slow
corner, the minimum-RC rules at the fast corner, and the via resistances
of the kit's technology LEF. Its own SPEF files would serve as well, but a
build reaches the ECO stage before sign-off has run on it, so the stage
extracts the routed DEF in the same way. On the layout of run r21, a
rebuild of run r20, the slow-corner SPEF of the routed DEF before metal fill
equalled the one that sign-off extracted from the final DEF, byte for byte
apart from the date line. The router's own extraction with the same rules
read 0.27 ns less setup slack on that layout, so it is not used here.

The stage then takes these steps:

#. Branch trim. In shift, at the slow corner, the arrivals at every sink of
   each tree give a window from the earliest early to the latest late
   arrival. Delay cells at the OCCs' scan inputs are sized, added or taken
   out until the centres of the clk_tx and clk_sys windows lie within
   0.05 ns, with the latest arrival held under 3.9 ns. The clk_tx tree
   spreads more than the clk_sys tree, so with the centres together the
   shift skew is that of the clk_tx tree.
#. Leaf split. At the typical corner, on the stage's own typical
   extraction, every clock net on which a register's rising clock edge is
   slower than 140 ps (sign-off's limit is 150 ps) is split in two along
   the longer side of its registers' spread: the half nearer the driver
   stays on it, and the other half gets a copy of the driver, fed from the
   same net and placed at the centre of its registers.
#. Timing of every mode at both corners on the extracted parasitics, and
   repair of what misses: setup, hold with a margin of 0.02 ns, slew,
   capacitance and fanout. Endpoints that meet are left alone.
#. Drivers over the constraints' 0.75 ns slew limit at the slow corner,
   timed on the routed layout alone, are sized up to at least twice their
   drive.
#. Legalization of new and resized cells, with every other cell locked, and
   incremental global and detailed routing of the nets whose pins changed
   or whose cells moved. Fillers are taken out before the edits and placed
   again after routing.

11 Verification
===============

A Python reference model comes before the RTL and writes every case file of
the testbench: a memory image, an event list, the expected status records and
the expected frames. The self-checking testbench is written from this
specification by an engineer other than the RTL's author, and runs in
Verilator. The table lists its runs. Sign-off's bench holds the first twelve,
which must take under 40 s together, and the others run at four and at eight
queues through ``make bench_extra``, in CI and in the release run.

===================  ========================================================================================================
Run                  Covers
===================  ========================================================================================================
workload             every queue backlogged with due frames of mixed length, line rate, activity for power
gates                gate windows, late frames, frames queued behind others, a PTP step, frames that just fit, drops
config               registers, list and base-time changes, MAC_OFFSET with heads loaded, moves of rings 0, 2 and 3,
                     ordering, shift mode with a record waiting and a full reset in it
reset_tx             reset of clk_tx alone in mid-traffic, status held off, moved rings, access right after the reset
reset_sys            reset of clk_sys alone with bursts outstanding and records waiting, access right after the reset
status_backpressure  sts_ready held low and random under due traffic, one record per descriptor, a RING_CFG write
                     parked for a place while another queue streams, the moved ring's frame following that stream
axi_errors           read errors, slow memory, eight bursts outstanding
backpressure         random ready and valid on every stream, frames due before their fetch behind a slow memory
desc_errors          every kind of descriptor error, power-up with rst_tx_n held over random ring memory, poll spacing
single_queue         line rate of one backlogged queue
slots                staged far-future frames must not hold back a due frame
long_after_short     line rate of one queue that repeats a 2,048-byte frame after three 60-byte ones
gate_pace            lists of 40 entries that average 77 to 85 ns, frames at their first fitting edge
gate_step            PTP steps of 20 us forward over entries of 100 ns, frames timed from the step on
gate_pairs           a window of 12.8 us while other queues open in every other entry of 400 ns
gate_back            PTP steps back to before and after the base time, frames in their first window
gate_change          base-time changes whose change time lies behind the walk, frames across the change time
gate_behind          lists of 40 entries of 400 to 80 ns with queues 2 and up open at random in each entry, frames at
                     their window's opening, and a window without end
gate_change_lost     queues that hold two windows where a change to a list of two entries is taken, frames in the new
                     list's windows
gate_mixed           one entry rewritten and a change made in every round, frames of queues walked again, each inside one
                     window
gate_computing       a change whose time is computed while a frame of a window without end becomes due, that frame kept
                     from the new list's closed entry
gate_lost_pace       changes taken with a short lead to lists of 80 ns entries whose first segments mark queues lost, frames
                     of a queue walked again at their window's opening
gate_jump_walk       a PTP step forward of 4.5 to 6.5 us that needs no resync, then a walk again before a change time that
                     the walk has taken, frames kept from the new list's windows until that time
gate_step_change     PTP steps back to before a change time that the walk has taken, frames in the old list's windows
gate_step_follow     PTP steps back by 50 to 200 us over lists of 80, 78 and 77 ns entries with queues 2 and up lost in
                     most entries, ten frames of queue 1 (open in every entry) after each step, each at its launch time
fetch_fault_index    descriptor fetches that fail on one of their last four beats, the index in the kind-5 record
reset_pairs          resets of each domain alone soon after one another, in both orders, no ring position lost
reset_tx_positions   resets of clk_tx alone in mid-traffic and with the request FIFO full, no descriptor run twice
fetch_fault_reset    a frame fetch failed on its first burst and cut off by a reset of clk_tx alone before its last
                     burst, then a valid poll of another ring, which must run
dispatch_gap         a queue's next head loaded and following while another ring's descriptor waits for a record
dispatch_order       that next head released before a later head of a neighbouring queue
dispatch_credit      status FIFO filled by configuration records with sts_ready low, heads loaded meanwhile, the first
                     credit back to the earliest head
ring_cfg_race        RING_CFG write around the end of a frame, the next head sent with its own data and record or dropped
next_head            a queue's next head in the read-ahead follows a 65-byte frame while far descriptors arrive on
                     other rings
===================  ========================================================================================================

Every case but workload and long_after_short gives each frame buffer random
address bits 39:19, and the testbench reads such a buffer at its alias in the
512 KB memory image. Every address bit of a frame fetch is therefore seen at
the AXI port, while the frames keep their timing. In every run the testbench
also checks that sts_data holds while sts_valid is low (interface
specification, section 10.3), from 16 clk_sys cycles after rst_sys_n rises.
The desc_errors run bounds the spacing of polls while POLL_INTERVAL is 0: an
empty slot must be polled again within 40 cycles, where a poll's round trip
takes about 16.
In the config run's shift mode, a full reset given while scan_clk is low must
be followed by a read address within 32 shift pulses (interface
specification, section 13).

Every run that releases frames prints ``FIGURE release_cycles``, which must
be 6 in every run. The workload, single_queue and long_after_short runs
print ``FIGURE line_rate_mbps``, which must be 2,500, and each of them fails
below it once every frame has been checked. The figure is 32 bits times the
words accepted, over the tx_ready-high cycles times 12.8 ns, counted from the
first accepted word to the last.

The project's own scripts cover what sign-off does not measure: the OCC
simulation on the synthesized netlist (two pulses per capture trigger, no
runt pulse on any mode change, the two gates' latched enables never high
together, every rising output edge from exactly one open gate, no functional
pulse after the first falling edge that follows a reset's clear, the
functional latch changing only just after a falling edge or with test_mode,
and its input changing only just after a falling edge)
and on the routed netlist with the delays of the slow and fast corners (also
no output phase shorter than the functional half period less its setup
uncertainty), the gated bank simulation on the
routed netlist with the same delays (capture states shifted in through
every chain, in which every bank's enable is seen true and false, two, one
or no capture pulses at the registers of one copy of each bank gate as its
enable gives them, and every clock edge at those registers matched to a
controller pulse across test_mode changes), a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, utilization on the L, and clock insertion and skew per domain
in every mode at both corners. A structural check of the RTL, elaborated and
flattened by Yosys, holds the reset crossing of section 5.3: in mission mode
with rst_tx_n high, no asynchronous reset, set or load of a clk_tx register
may follow rst_sys_n or a clk_sys register, and exactly one clk_tx register,
the first stage of the sys_in_reset synchronizer, samples the clk_sys reset
and is followed by a second stage. A floorplan check in CI holds the placed design to the
utilization, keep-outs, pin edges, macro orientation and clearances, scan
chains and routing layers of this document.
In the OCC simulation each reset port is also asserted alone at phases swept
over the periods of both clocks, 16 times per port and clock in every seed,
and test_mode rises in mission mode at 16 phases of each clock.

The measured figures in this document are the synthesized cell counts of
section 2 and the line rates of section 4.5. The layout's figures are kept in
the run records and the README, each with its run.
