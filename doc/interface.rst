=====================================
Bissau-TXE transmit engine
=====================================

-----------------------
Interface specification
-----------------------

1 Overview
==========

The engine reads descriptor rings and frame buffers in system memory through
its AXI4 read master and never writes memory. Software drives it through
descriptors alone. A transmit descriptor carries a frame with its launch time,
and a configuration descriptor writes one register. The engine sends each
frame to the MAC when its launch time has come and its gate is open long
enough for the whole frame, and it reports every descriptor on the status
stream. Times are 64-bit counts of nanoseconds of wire time, which is PTP time
plus the MAC offset (section 8.1). Memory formats are little-endian in 64-bit
words.

The parameter ``NUM_QUEUES`` (4 to 8, default 4) sets the number of transmit
queues, numbered 0 to NUM_QUEUES - 1. No port width depends on it.

2 Ports
=======

The table lists every port of ``txe``. Directions are seen from the block.

===========  ===  =====  ========  =================================================================
Name         Dir  Width  Clock     Description
===========  ===  =====  ========  =================================================================
clk_tx       in   1      -         line clock, 78.125 MHz (12.8 ns)
rst_tx_n     in   1      async     reset of the clk_tx domain, active low
clk_sys      in   1      -         fabric clock, 90 MHz (11.111 ns), asynchronous to clk_tx
rst_sys_n    in   1      async     reset of the clk_sys domain, active low
scan_clk     in   1      -         test clock, 25 MHz (40 ns)
test_mode    in   1      static    high in shift and capture
scan_en      in   1      scan_clk  shift enable, high in shift
scan_in      in   16     scan_clk  scan chain inputs
scan_out     out  16     scan_clk  scan chain outputs
axi_arid     out  4      clk_sys   read ID, always 0
axi_araddr   out  40     clk_sys   byte address, a multiple of 8
axi_arlen    out  8      clk_sys   beats minus one, 0 to 15
axi_arvalid  out  1      clk_sys   read address valid
axi_arready  in   1      clk_sys   read address ready
axi_rid      in   4      clk_sys   read ID, any value other than 0 is taken as SLVERR
axi_rdata    in   64     clk_sys   read data
axi_rresp    in   2      clk_sys   read response, OKAY and EXOKAY accepted, SLVERR and DECERR errors
axi_rlast    in   1      clk_sys   last beat of a burst
axi_rvalid   in   1      clk_sys   read data valid
axi_rready   out  1      clk_sys   read data ready
sts_data     out  64     clk_sys   status record (section 10)
sts_valid    out  1      clk_sys   status record valid
sts_ready    in   1      clk_sys   status record ready
tx_data      out  32     clk_tx    frame data, byte 0 of the frame in bits 7:0
tx_keep      out  4      clk_tx    valid bytes, 4'b1111 except on the last word
tx_last      out  1      clk_tx    last word of a frame
tx_valid     out  1      clk_tx    frame word valid
tx_ready     in   1      clk_tx    frame word ready
ptp_time     in   64     clk_tx    PTP time in ns, advancing by 12.8 ns per clk_tx cycle on average
===========  ===  =====  ========  =================================================================

The AXI4 signals that are not ports (ARSIZE, ARBURST and the others) are tied
by the interconnect as the integration notes give. The block has no write
channel.

3 Memory reads
==============

Every read burst is INCR with 8-byte beats, has at most 16 beats and never
crosses a 4 KB boundary. All bursts use ID 0, so data returns in request
order. Up to eight bursts are outstanding at once.

A descriptor fetch reads two beats per descriptor, starting at the ring's next
index, and never reads past the end of the ring. Where the engine cannot know
that the descriptor at the ring's index is valid, it polls instead. A poll is a
burst of one beat that reads word 0 of that descriptor, which holds the phase
bit. The engine polls after a reset, after a write of the ring's RING_CFG and
when the last read of that index found the descriptor not valid. Once a poll
has found the descriptor valid, it is fetched whole, and the fetch can read on
into descriptors that are not valid yet, which are dropped.

A frame fetch reads
ceil(length / 8) beats from the buffer address in as many bursts as its length
and 4 KB boundaries need. Bytes of the last beat beyond the frame's length are
discarded. A frame's data can be read more than once (section 8.6).

axi_rready is low while the engine has no room for a beat, and the memory can
insert gaps between beats. A beat whose response is SLVERR or DECERR, or whose
ID is not 0, fails its fetch. Every remaining beat of that fetch is still
accepted and then discarded.

* A failed frame fetch loses the frame. The frame is not sent, and its
  descriptor gets a kind-5 record with bit 0 clear (section 10).
* A failed descriptor fetch gives one kind-5 record with bit 0 set and the
  index of the first descriptor that was not received whole with a valid
  phase bit. Descriptors received
  whole before the failing beat are run as usual. The engine then stops
  polling that ring until its RING_CFG register is written or the clk_tx
  domain is reset.

4 Descriptor rings
==================

4.1 Layout
----------

Queue q has a ring of 2^RING_LOG2[q] descriptors of 16 bytes at RING_BASE[q].
The size is 16 to 256 descriptors, and the base is aligned to the ring's size,
so a ring never crosses a 4 KB boundary. Descriptor i lies at
RING_BASE[q] + 16 i. A full reset sets the layout in the table.

=====  ===========================  =========  =====
Queue  RING_BASE                    RING_LOG2  Bytes
=====  ===========================  =========  =====
q      0x00_0001_0000 + q x 0x1000  8          4,096
0      0x00_0001_0000               8          4,096
7      0x00_0001_7000               8          4,096
=====  ===========================  =========  =====

4.2 Phase bit
-------------

Each ring has an index and an expected phase. After a full reset and after
each write of the ring's RING_CFG, the index is 0 and the expected phase is 1.
The phase toggles each time the index wraps to 0. A descriptor is valid when
its phase bit (word 0, bit 63) equals the expected phase, so software gives a
descriptor by writing it with the phase of the lap it belongs to (1 in the
first lap, 0 in the second, and so on). Software
must write word 1 before word 0, or both at once, so that a valid phase is
never read with an old word 1. A descriptor must not be changed after it has
been given until its status record arrives, and software reclaims descriptors
only from the records.

The engine reads ahead from the index into a cache of 16 descriptors per
queue. It drops descriptors whose phase does not match and polls that index
POLL_INTERVAL clk_tx cycles later (section 3). There is no doorbell.

4.3 Power-up rule
-----------------

At power-up and after every full reset, rst_tx_n must stay asserted until
software has written a phase bit of 0 into every descriptor of every ring at
its reset base. These are bit 63 of the 64-bit words at every 16-byte step
from byte address 0x1_0000 to 0x1_0000 + NUM_QUEUES x 0x1000 - 16. The engine would otherwise run leftover or random memory as
descriptors. rst_sys_n can be released earlier, since the memory path needs
it, and the rings can be moved afterwards by RING_CFG writes.

5 Descriptors
=============

5.1 Transmit descriptor
-----------------------

A transmit descriptor carries one frame. The table gives word 0. Word 1 holds
the 64-bit launch time T.

=====  ==============  =============================================
Bits   Field           Value
=====  ==============  =============================================
39:0   buffer address  byte address of the frame, a multiple of 8
51:40  length          frame length in bytes, 1 to 2,048
55:52  reserved        ignored
58:56  type            0
62:59  reserved        ignored
63     phase           valid when equal to the ring's expected phase
=====  ==============  =============================================

The frame is sent as it stands in the buffer, and the engine adds no byte.
A frame in memory holds neither padding nor FCS, because the MAC adds both
(section 9.2).

5.2 Configuration descriptor
----------------------------

A configuration descriptor writes one register. The table gives word 0. Word 1
holds the 64-bit value, of which each register takes the bits it uses.

=====  ================  =============================================
Bits   Field             Value
=====  ================  =============================================
15:0   register address  section 6
55:16  reserved          ignored
58:56  type              1
62:59  reserved          ignored
63     phase             valid when equal to the ring's expected phase
=====  ================  =============================================

5.3 Errors and execution order
------------------------------

A descriptor of type 2 to 7, or a transmit descriptor with a length of 0 or
above 2,048 or a buffer address that is not a multiple of 8, is a descriptor
error. It is consumed with a kind-3 record and nothing is sent. A
configuration descriptor with an address that section 6 does not list writes
nothing and gets a kind-7 record.

The descriptors of one ring are run in ring order. A configuration descriptor
is run once every earlier descriptor of its ring has been sent, dropped or
reported, and it needs a status credit like a frame (section 10.3). Software
that wants a setting to act at once puts it on a ring with no frames waiting.
A register write acts in the clk_tx cycle in which its record is written.

6 Registers
===========

The registers are written only by configuration descriptors and cannot be
read. Unused bits of the value are ignored. Only a full reset sets the reset
values. The table gives the register map.

==========  =================  =====  =========  ========================================================================================
Address     Name               Bits   Reset      Description
==========  =================  =====  =========  ========================================================================================
0x0000      MAC_OFFSET         63:0   0          ns added to the sampled ptp_time to give wire time, modulo 2^64
0x0001      POLL_INTERVAL      15:0   64         clk_tx cycles before a ring whose next descriptor was not valid is read again, 0 means 1
0x0010 + q  RING_CFG[q]        51:48  8          log2 of the ring size, 4 to 8, other values taken as 8
0x0010 + q  RING_CFG[q]        39:4   section 4  bits 39:4 of the ring base, bits below the ring's size ignored
0x0020      ADMIN_BASE_TIME    63:0   0          administrative base time, wire time
0x0021      ADMIN_CYCLE_TIME   31:0   0          administrative cycle time in ns, 0 means no list in use
0x0022      ADMIN_LIST_LENGTH  8:0    0          administrative list length, 1 to 256, 0 means no list in use, above 256 taken as 256
0x0023      CONFIG_CHANGE      -      -          any write starts a config change (section 7.3)
0x0024      GATE_ENABLE        0      0          0 every gate open, 1 the operational list controls the gates
0x0100 + i  ADMIN_ENTRY[i]     31:0   -          entry i of the administrative list, i = 0 to 255 (section 7.1)
==========  =================  =====  =========  ========================================================================================

RING_CFG exists for q = 0 to NUM_QUEUES - 1. A write of RING_CFG[q] sets ring
q's index to 0 and its expected phase to 1. It drops ring q's cached and
staged descriptors without a record and discards the data of their fetches
still in flight. A frame of queue q that was released before the write is
sent and reported. The RING_CFG write can come from ring q itself, whose
record then carries the old index.

7 Gate control
==============

7.1 List entry
--------------

Each list entry is 32 bits, as the table gives. Gate bits of queues that do
not exist are ignored.

=====  ===========  =======================================
Bits   Field        Value
=====  ===========  =======================================
31:24  gate states  bit q high: queue q's gate open
23:0   interval     ns, 0 makes an entry that takes no time
=====  ===========  =======================================

7.2 Cycle
---------

The operational list runs in cycles that start at OPER_BASE + k x OPER_CYCLE
for whole k. Entry 0 starts with the cycle, and each further entry starts when
the one before it ends. The last entry (index length - 1) lasts to the end of
the cycle if the intervals add up to less than the cycle time, and the cycle
end cuts the list if they add up to more. Every gate is open when GATE_ENABLE
is 0 or when no list is in use (cycle time 0 or length 0).

A window of a queue is a stretch of wire time in which its gate stays open.
It joins consecutive entries and runs on across the cycle end, but it ends at
the time of a pending config change, where the new list's windows begin. A
queue whose gate is open in every entry, with no change pending, has a window
without end.

The entries of an operational list must average at least 77 ns over the
cycle, entries of no time included. The engine steps through an entry in
38.4 ns to build its look-ahead, and in 12.8 ns to walk again for queues
whose windows come faster than it stores them, and needs the rest of that
time for both (specification, section 3).

7.3 Config change
-----------------

The administrative registers and ADMIN_ENTRY hold the next configuration. A
write of CONFIG_CHANGE takes the administrative base time, cycle time, length
and list as they stand at that moment and fixes the change time from them. It
is ADMIN_BASE_TIME if that lies at or after W, or else the first
ADMIN_BASE_TIME + k x ADMIN_CYCLE_TIME at or after W. With ADMIN_CYCLE_TIME at
0 the change is made at once. The change time takes up to about 65 clk_tx
cycles to compute, and no frame of a queue with gates in use is released
meanwhile.

At the change time the values taken become operational, the new list starts
at entry 0, and the cycle then running is cut. The gate walk takes the change
when it reaches its time, up to 12,288 ns before the wire time does. The old
list is kept until W reaches the change time, so a PTP step or a reset of
clk_tx alone that leaves W before it gives the change back to the walk, and
the old list runs up to the change time (section 8.1). The change counts as
made once W reaches its time. The new operational list is then copied back
into the administrative list, so the administrative values keep their
contents. The copy takes three clk_tx cycles for each of the 256 entries,
about 10 us, and waits for the walk's reads. While the walk reads in most
cycles, as with entries of 80 ns, it takes up to about 20 us.

A further write of CONFIG_CHANGE or of any ADMIN_ENTRY waits until the pending
change has been made and its copy has ended, and the later descriptors of its
ring wait behind it. Writes of ADMIN_BASE_TIME, ADMIN_CYCLE_TIME and
ADMIN_LIST_LENGTH act at once and serve the next change, never the pending
one.

8 Scheduling
============

8.1 Wire time
-------------

The engine samples ptp_time at every clk_tx edge. The wire time of edge n is
w(n) = p(n) + MAC_OFFSET, where p(n) is the value sampled at that edge.
ptp_time must count whole nanoseconds and advance by 12.8 ns per cycle on
average. A jump of ptp_time (a PTP step) or a write of MAC_OFFSET moves the
wire time at once, for loaded heads too, and the gates follow the new wire
time. Until the gate unit has found the new place in the cycle, no frame of a
queue with gates in use is released. This takes up to 75 clk_tx cycles (140
while a change time is being computed), then one cycle for each list entry
from the start of the cycle that held W at the step up to W, and 3 cycles for
each cycle end on the way. A frame that starts at s can then be released once
the gate unit has gone on to s + D, at 3 cycles per entry. Until it has come
within 1,024 ns of its look-ahead, 8,192 ns ahead of W, it walks again for a
queue whose windows come faster than it stores them (section 7.2) only while
that queue's head holds a frame and no head waits in a window that is still
open where the gate unit stands, so a frame of such a queue can start after
its window's opening until then. Its first walk again after that starts from
the first window that such a queue missed meanwhile and takes one cycle for
each entry from there, while the gate unit goes no further, so its lead over W
falls by that time and a frame with a long D can wait meanwhile. A step
forward that leaves W short of the gate unit's look-ahead needs no new place.
After a reset of clk_tx alone the gate unit finds its place in the same time,
counted from the cycle in which W is valid again.

8.2 Launch time and duration
----------------------------

T is word 1 of the descriptor. The MAC pads a frame of L bytes to at least
60 bytes, appends the 4-byte FCS and adds 20 bytes of preamble, start
delimiter and inter-frame gap (section 9.2). The line is therefore busy for
max(L, 60) + 24 bytes at 3.2 ns a byte, and the duration of the frame is

    D = ceil((max(L, 60) + 24) x 16 / 5) ns

The gate fit (section 8.3) and the drop rule (section 8.5) use this D, and
the start of a frame that follows another (section 8.4) counts the same bytes
in whole cycles. The table gives some values.

==========  =======
L (bytes)   D (ns)
==========  =======
1 to 60     269
61          272
1,500       4,877
2,048       6,631
==========  =======

8.3 Release
-----------

The lead from the release decision to the wire is 6 cycles (76.8 ns), taken
as 77 ns. A head is due at edge n when w(n) + 77 >= T. A frame is released at
edge n when all of these hold:

* it is the head of its queue, and its frame is staged in the frame buffer
* it is due
* its start time (section 8.4) lies in a window of its queue, with the start
  at or after the window's opening and the start plus D at or before its
  close
* it wins among the heads that can be released, by the smallest T, with ties
  going to the higher queue number
* a status credit is free

A ring's next descriptor becomes its queue's head only once it has been
loaded from the descriptor cache. The engine sets no bound on the time from
the release or record of the descriptor before it to that load, because the
head read waits behind descriptor writes at the cache port and behind the
loads of other queues (specification, section 4.2). Until the descriptor is
loaded, its order against the heads of the other queues is free, and a head of
another queue with a later T can be released first.

When the stream is idle, the first word of the frame is on tx_data with
tx_valid high after edge n + 6, exactly 6 cycles after the edge that sampled
the deciding ptp_time.

The transmit timestamp is the wire time of the edge that puts the first word
on tx_data. Because ptp_time counts whole nanoseconds, a frame that is
released as soon as it is due starts between 1 ns before T and 12 ns after it,
if no PTP step or MAC_OFFSET write falls in those 6 cycles. A frame that waits
for its gate starts between 1 ns before the window's opening and 12 ns after
it, if the rest of the rule allows.

A window serves a frame only if it is at least D + 13 ns long. The 13 ns are
one clk_tx cycle of wire time, rounded up, so such a window always holds an
edge at which the frame can start. A shorter window takes the frame only if
an edge's start lies in it at least D before its close; otherwise the frame
waits for a later window.

A head whose window opens within 26 ns after its start time competes by T, so
the line can stay idle up to 3 cycles for it.

8.4 Back-to-back frames
-----------------------

The start time of a frame is w(n) + 77 at the edge n that releases it, and
it stands for the wire time of edge n + 6, which puts the first word on
tx_data. A frame that follows another frame of L bytes is released no earlier
than edge e + G(L) - 6, where e is the edge at which the last word of the
frame before it is accepted and G(L) is the MAC's ready-low time after it
(section 9.2). Its first word is therefore put on tx_data at edge e + G(L) at
the earliest, and offered at the first edge with tx_ready high again. With a
MAC that keeps the rule of section 9.2 and the frame before it put on tx_data
at edge a, this is edge a + C(L), where C(L) = ceil((max(L, 60) + 24) / 4) is
the number of cycles for which the MAC takes that frame. Frames therefore
follow each other with no lost cycle.

Launch times and windows are kept when the MAC keeps the rule of section 9.2.
When tx_ready is low longer, words wait and a frame can start late.

8.5 Drop rule
-------------

With GATE_ENABLE at 1 and a list in use, a frame is dropped when D + 13 ns
exceeds the longest window of its queue in the operational cycle. It is not
sent, its frame buffer space is freed and it gets a kind-4 record. Every
frame that is kept therefore has a window that serves it (section 8.3). The
rule is checked when the frame becomes the head of its queue and again when
a config change makes a new list operational. The longest windows of the new
list are found by its copy (section 7.3), so from the change time until the
copy has ended no frame is dropped. The rule is checked whenever
the gates are in use, so also when GATE_ENABLE is set to 1. A queue whose
gate is closed in every entry drops all its frames.

8.6 Frame buffer
----------------

The frame buffer holds 8 KB in 32 pages of 256 bytes, shared by all queues,
and up to 16 frames. A frame takes ceil(length / 256) pages anywhere in it.
The head of each queue and up to three descriptors past it are staged while
space is free, once their launch time is at most 32,768 ns after w(n) + 77.
Every page of a frame is reserved before its data is read, and pages are
freed as the frame streams out.

A frame that finds too little free space takes the space of staged frames
that start later than it, the latest first, until it fits. This holds for
the head of a queue and for the frames past it. A head can also take the
space of the frames past it in its own ring. The head of another queue is
taken only while its start lies more than 512 ns after w(n) + 77. A frame
past the head never takes the space of its own queue, and takes only frames
whose start lies more than 512 ns after w(n) + 77.

The start of a frame is the later of its launch time and its queue's start.
A queue's start is the later of its head's launch time and the opening of
the first window of its gate in which the head can still start and end
(section 8.3). A
window that the head can no longer use, because its latest start has
passed, counts as opening at its own close, and a window that is not yet
known counts as opening where the engine's walk through the gate list has
reached (specification, section 3). A frame past the head also counts the
launch time of its queue's head when it is taken, so it never starts before
the head. The displaced frame is read again from memory later. Apart from
frames that start within those 512 ns, a staged frame that starts later
never holds back a frame that starts earlier. A frame whose data is still
being read keeps its space until it is staged.

A descriptor read waits behind the frame fetches already requested. Their
pages are reserved, so they hold at most the buffer's 8 KB (1,024 beats), and
with a memory that returns a beat in every clk_tx cycle the wait is at most
13.1 us plus the memory's read latency.

8.7 Line rate
-------------

While due frames are waiting, in one queue or in many, a word is offered in
every cycle in which tx_ready is high, which is 2,500 Mb/s on 32 bits at
78.125 MHz. This assumes the MAC rule of section 9.2 and a memory that
delivers each frame's data in time. It also assumes that each frame has been
staged by the time the frame before it and the MAC's ready-low time after it
end. A frame is staged whole, two words per cycle, and a frame of one queue
can be read from memory only once at most three frames of that queue lie
between it and the frame that streams. In one queue of 60-byte frames, the
memory's read data must therefore reach the engine within 53 cycles of
clk_tx (678 ns) of the frame's request, both FIFO crossings and any
descriptor read queued ahead of it included (specification, section 4.5). A long frame after short ones in a
single queue can therefore leave the line idle while it is staged. A queue's
next frame follows at the earliest 14 cycles after the one before it, which
lies within the 21 cycles or more that the MAC takes for every frame
(section 9.2), so short frames leave no gap of their own. Each error or
configuration descriptor between two frames of one ring costs the line up to
27 cycles, while the later frame lies at most three descriptors past its
queue's head, and more once it lies further, since it is then staged only
when the head moves (section 8.6). These are known
limits of the engine, and the specification (section 4.5) gives the bounds
with the rate on a mix of 1 to
2,048-byte frames.

9 MAC stream
============

9.1 Words
---------

Frame byte k is in word floor(k / 4), bits 8 (k mod 4) + 7 to 8 (k mod 4). The table
gives tx_keep on the last word. Every other word has tx_keep at 4'b1111.

============  =======
length mod 4  tx_keep
============  =======
1             4'b0001
2             4'b0011
3             4'b0111
0             4'b1111
============  =======

Within a frame, tx_valid stays high from the first word until the last word
is accepted, so the MAC never sees an underrun. tx_last marks the last word.
Between frames tx_valid is low.

9.2 MAC framing and tx_ready
----------------------------

The MAC pads every frame shorter than 60 bytes to 60 bytes, appends the
4-byte FCS and adds 20 bytes of preamble, start delimiter and inter-frame gap.
These bytes take whole cycles of the 32-bit stream, so the MAC takes a frame
of L bytes for C(L) = ceil((max(L, 60) + 24) / 4) cycles, counted from the
cycle in which its first word is accepted. The words of the frame take
ceil(L / 4) of them.

The engine relies on this rule for the MAC: tx_ready is high in every cycle
of a frame up to and including the one in which its last word is accepted,
and it is then low for exactly

    G(L) = C(L) - ceil(L / 4)

cycles. G(L) is 6 for every L of 57 bytes or more. The table gives some
values.

==============  =====  ====  ====
L (bytes)       Words  C(L)  G(L)
==============  =====  ====  ====
1 to 4          1      21    20
41 to 44        11     21    10
57 to 60        15     21    6
61 to 64        16     22    6
2,045 to 2,048  512    518   6
==============  =====  ====  ====

tx_valid is low in each of the G(L) cycles that follow the cycle in which a
last word is accepted, whatever tx_ready does. With a MAC that keeps this
rule, the first word of the next frame is offered with tx_valid high in the
first cycle in which tx_ready is high again, or later if no frame can be
released then (section 8.3). If the MAC holds tx_ready low while a frame
streams, its words wait, and the next frame starts late (section 8.4).

10 Status stream
================

10.1 Record format
------------------

Each record is one 64-bit word on sts_data. The table gives its fields.

=====  ======  ========================================================
Bits   Field   Value
=====  ======  ========================================================
63:60  kind    section 10.2
59:57  queue   queue of the ring that held the descriptor, 0 for kind 6
56:48  index   ring index of the descriptor, 0 for kind 6
47:0   detail  depends on the kind
=====  ======  ========================================================

10.2 Record kinds
-----------------

The table gives each kind with the content of bits 47:0.

====  ====================  =======================================================================================
Kind  Meaning               Bits 47:0
====  ====================  =======================================================================================
1     transmit timestamp    low 48 bits of the transmit timestamp (section 8.3)
2     configuration ack     15:0 register address
3     descriptor error      0
4     frame dropped (gate)  0
5     AXI read error        bit 0 set for a failed descriptor fetch, clear for a failed frame fetch, others 0
6     reset record          bit 0 set when clk_tx was reset alone, bit 1 set when clk_sys was reset alone, others 0
7     configuration error   15:0 register address
====  ====================  =======================================================================================

Every transmit descriptor gets exactly one record of kind 1, 3, 4 or 5, and
every configuration descriptor exactly one of kind 2 or 7. A failed
descriptor fetch gives one kind-5 record, and each reset of one domain alone
gives one kind-6 record. Descriptors dropped by a RING_CFG write get none.

A kind-6 record is given for a reset of one domain that starts while both
domains are running. The tail of a full reset, with one port released before
the other, gives none. When both domains have been reset alone before the
record is written, one record has both bits set. Two resets of one domain
alone each, the second starting less than 8 clk_tx cycles after the first has
ended, can give one record with bit 0 alone.

10.3 Order and flow control
---------------------------

The kind-1 record of a frame is written when its last word (tx_last) is
accepted. Records of one ring still come in ring order. Records of different
rings come in the order in which the engine finishes them, which this
specification leaves free. A kind-6 record follows every record written
before its reset ended and comes before any record of later work. The
record of a frame released before the reset ended can come before or after
the kind-6 record.

sts_valid stays high with the same record until sts_ready takes it.
sts_data changes only in the cycle in which sts_valid rises with a new
record, and it holds its value while sts_valid is low. A reset of clk_sys
clears it to 0. The engine
reserves a place in its 8-entry status FIFO for each record before it releases
a frame or runs a configuration descriptor. While sts_ready is held low,
releases and configuration descriptors stop once the reserved records fill
the FIFO, and they resume as records are taken.

11 Reset behaviour
==================

A domain is in reset from the assertion of its reset port until the second
rising edge of its clock after the port is released. The table gives what
each port group does. The specification (section 5.3) gives what happens
inside.

========  ============================================  ====================================  =====================================================================
Ports     Reset of clk_tx alone                         Reset of clk_sys alone                First cycle after the reset
========  ============================================  ====================================  =====================================================================
tx\_      tx_valid low, tx_ready ignored                staged frames still sent              tx_valid low until a frame is released, a frame cut off is sent again
ptp_time  ignored                                       sampled                               sampled, wire time valid after two cycles
axi\_ AR  no new read address from the third rising     axi_arvalid low, axi_arready ignored  bursts resume after the ring state is reloaded
          clk_sys edge after the assertion
axi\_ R   beats taken and discarded                     axi_rready low, axi_rvalid ignored    beats of new bursts accepted, abandoned bursts not expected
sts\_     records kept and delivered                    sts_valid low, sts_ready ignored      a record kept over the reset can be taken in this cycle
========  ============================================  ====================================  =====================================================================

A read address that is already presented when clk_tx enters reset stays
valid until axi_arready takes it. A read error in a fetch that a reset of
clk_tx alone cuts off is discarded with the fetch. It gives no kind-5 record,
and no later fetch of any ring fails because of it.

During a full reset every valid output is low and every ready input is
ignored. After a full reset the status FIFO is empty, the configuration has
its reset values and the rings have the reset layout.

12 Ordering
===========

Where two requests meet on one address or resource, the table gives the
outcome or says that the order is free.

==========================================================  ================================================================================================================
Case                                                        Outcome
==========================================================  ================================================================================================================
Software writes a descriptor that the engine is reading     the old phase is read and the index is polled again after POLL_INTERVAL, or the whole new descriptor is read (4.2)
A fetched descriptor is written into a cache entry          an entry is written only while free and loaded into a head only with both words in, not visible at the ports
Two heads with equal launch times                           the higher queue is released first
Frames of one queue with falling launch times               sent in ring order, a later frame waits behind its head
Release and a configuration descriptor wait for one credit  order free
Configuration descriptor while sts_ready is held low        waits for a credit, and the later descriptors of its ring wait behind it
RING_CFG of a queue with cached, staged or released frames  cached and staged frames dropped without record, released frames sent and reported
Ring moved while its fetches are in flight                  returning data and read errors of the old ring are discarded, the ring restarts at its new base
MAC_OFFSET written while heads are loaded                   acts at once on the next wire time, heads that are then due are released
ADMIN_ENTRY written while a change is pending or copied     waits until the change is made (7.3) and the copy ends, then writes the administrative list
CONFIG_CHANGE written while a change is pending or copied   waits until the change is made (7.3) and the copy ends, then starts a further change
Other administrative register written, change pending       written at once, the pending change keeps the values taken at its CONFIG_CHANGE write
GATE_ENABLE or a config change while a frame streams        the frame is never cut, the new gates apply to later releases
A due frame finds the frame buffer full of later frames      it takes the space of staged later frames, latest first, except due heads (8.6)
POLL_INTERVAL written while a ring waits                    applies from the next wait
Fetches of several queues                                   the order of bursts on AXI is free, data returns in request order
Records of different rings                                  order free (10.3)
==========================================================  ================================================================================================================

13 Shift mode
=============

In shift mode (integration notes, section 7.1) every register of both domains
is clocked by the pulses that scan_clk passes through the two clock
controllers, from the sixth rising scan_clk edge with scan_en high. The
outputs change only just after these rising edges. The stitched block shifts
its scan chains on these pulses, so its other outputs show chain contents and
must be ignored, and each chain's scan_out follows its last register.

The RTL has no scan chains. There a shift pulse clocks every register with its
functional input, and every bank clock gate is open, since scan_en is its
test enable. Gated registers then load at every pulse, but the engine's
control registers run as in mission mode. The table gives the outcomes that
the testbench checks in the RTL, counting pulses from the first one after the
event.

============================================  ===========================================================
Event in shift mode                           Outcome at the ports
============================================  ===========================================================
sts_ready high while a record waits           sts_valid falls once the waiting records are taken
Both reset ports pulsed low while scan_clk    axi_arvalid rises within 32 pulses, since the engine polls
is low, then held high                        its rings after a reset. The address and length are not
                                              defined, because the request FIFO's entries load at every
                                              pulse
============================================  ===========================================================

A poll is issued on clk_tx and written into the request FIFO, and the fetch
unit on clk_sys sees it through the FIFO's pointer synchronizer. axi_arvalid
therefore rises only when the shift pulses reach both trees.
