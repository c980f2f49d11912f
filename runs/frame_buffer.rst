.. ----------------------------------------------------------------
.. frame_buffer.rst : runs of the paged frame buffer redesign
.. ----------------------------------------------------------------

=====================================
Frame buffer redesign
=====================================

1 Runs
======

The paged frame buffer of the specification (sections 4.4 to 4.6) replaced
the four whole-frame slots in the RTL of commits a7d29e8 to 238c44d. Each
step was checked with ``signoff run signoff/txe.toml --only lock,design``
(lint) and ``--only bench``, and the last RTL also with ``--only
coverage,mutants -j 3``, ``make synth`` and ``make equiv_synth``. A trial
synthesis with the synthesis script's settings and ``txe_prefetch`` and
``txe_stream`` kept apart gave the size of the two units. The layout flow
was not run.

2 Line rate
===========

The first RTL of the paged buffer passed every bench run, with the workload
at 2,483 Mb/s. A staged look-ahead frame that a head had displaced was
fetched again only once it became its own queue's head, so a 2,020-byte
frame was still being staged when its turn came. A probe of the run printed:

::

   11850 fetch request q2 index 18, head, 8 pages, 2020 bytes
   12117 staged
   12125 release q2, 98 ready cycles idle before it

Look-ahead now goes to the queue with the fewest frames staged past its
head, and a displaced look-ahead frame moves its queue's look-ahead back to
itself (commit 6646ce3). The workload run has reached 2,500 Mb/s since, with
no displacement in it.

A frame that is far in the future was then still staged as soon as it was
picked. In a case written for this check outside the testbench (three queues
of 2,048-byte frames due 110 us later, and four due 1,900-byte frames in the
fourth queue), the due frames displaced the far ones, which were fetched
again into the freed pages and could not be displaced while their fetch ran.
The line stood idle for 916 cycles before one of the due frames. Frames are now staged only
within 32,768 ns of their start, and due heads are requested first (commits
e47e5bb and 238c44d). The same case then sent every due frame back to back,
and every bench run still passed.

3 Synthesis
===========

Both builds use the synthesis script at four queues. The earlier build is
the four-slot RTL of commit 2b51060, synthesized again with the same tool,
which gives 45,743 cells where run r20 recorded 45,735.

========================================  ==============  ==============
Figure                                    Four slots      Paged buffer
========================================  ==============  ==============
Cells, NUM_QUEUES 4                       45,743          53,488
Registers                                 10,726          12,688
Cell area with the macros                 2.407 mm2       2.500 mm2
Cells at NUM_QUEUES 8                     61,418 (first)  71,144
``txe_prefetch`` kept apart, 4 and 8      7,901 at 8      12,628, 15,812
``txe_stream`` kept apart, 4 and 8        1,431 at 8      1,244, 1,341
Layout estimate of synthesis              met, 0.12 ns    met, 0.17 ns
Worst clk_tx slack, ideal clocks          -2.36 ns        -3.18 ns
Worst in the frame buffer units           -2.05 ns        -2.04 ns
Frame buffer read to output buffer        +3.66 ns        +5.01 ns
Frame buffer macro inputs                 +7.52 ns        +6.40 ns
========================================  ==============  ==============

The added cells are mostly the 16 frame entries with their 64-bit launch
times, the per-entry compares of the head match and the page table's
lookups. At the frozen core of 5.229 mm2 the cell area with the macros
gives 47.8% where the frozen netlist gave 46.0%.

The slacks with ideal clocks come before any repair, and synthesis spends
the time that its layout estimate leaves on area, so most paths sit below
zero there. The worst path of the block stays in the gate unit
(``u_gate.pend_time``). The frame buffer's worst are the staging horizon's
64-bit sum (-2.04 ns) and the 64-bit compares of the staging decisions (-1.59
to -0.38 ns). The page table, its lookups and the row writer lie between
+0.44 and +2.10 ns, the macro read reaches the output buffer with 5.01 ns
to spare, and the macro inputs come from registers through one multiplexer.
The first build of the paged buffer had -2.44 ns on the staging candidate's
index and -1.39 ns into the page table from the status credit. Picking the
queue a cycle before reading its position, and freeing the pages of an
entry a cycle after its state changes, moved them to the figures above.

4 Equivalence, coverage and mutants
===================================

``make equiv_synth`` proved the synthesized netlist of commit 238c44d equal
to its RTL in 29 s with the existing job, and that of commit 775e9ca, whose
RTL only moves declarations and synthesizes to the same 53,488 cells, in
26 s. The bench's coverage gave 98.2% of
lines and 96.9% of branches, against 98.3% and 97.3% before. The mutants
check passed with 26 of 30 mutants caught and 14 of 20 control mutants,
which is exactly the bar of 70%, against 27 and 17 before. Six survivors
lie in the prefetch unit:

======  ==========================================================  ==============================================
Mutant  Change                                                      Effect at the ports
======  ==========================================================  ==============================================
20      gate bound of the displacement search inverted              another staged frame displaced, in gate cases
21      one entry never matched as queue 0's head                   frame staged twice, the first entry left over
27      look-ahead picked with no free entry or page                an extra descriptor read, none found
92      error rows written                                          none, the rows land in the failed frame's pages
105     pages freed only when the whole frame has been sent         line rate under page shortage only
107     staging candidate kept after a flush or a link loss         entry left for a descriptor of the old ring
======  ==========================================================  ==============================================

Mutants 21 and 107 leave an entry whose ring index a later lap of the ring
could match, so a test with a ring of 16 descriptors and more frames than
that, with a RING_CFG write during staging, would show them. Mutant 105 needs
a run in which the pages, not the entries, run short while a long frame
streams, and mutant 20 one that displaces frames held by their gates. In
the bench only the reset_tx run displaces a frame (three times), since the
pool now holds every frame of the slots run. Mutants 27 and 92 change no
port, the first only costing a descriptor read.

The project's four-state simulation (``make four_state_sim``, three seeds)
passed on the synthesized netlist and the RTL, so the launch times kept
without reset leave no control output unknown, and it failed on both faulty
netlists. The clock controller simulation passed with four seeds
(``OCC_SEEDS="1 2 3 4"``) where its default is 32.

5 Start rule and displacement
=============================

A later pass over the displacement rule changed four things (commits 90f2284
and f2a4457). A queue's start now counts the first window that can still
serve its head, so a due head that waits for its gate or for a later window
can be displaced, and a look-ahead frame never starts before its head. A
look-ahead frame that does not fit displaces staged frames of other queues
that start later than it and more than 512 ns after the due time. A head
that neither fits nor finds a victim stands aside for look-ahead frames that
start before it. A displacement masks the victim's queue a cycle before it
frees the entry, so a release decided in that cycle keeps the frame.

Three cases written for this check outside the testbench, from a scratch
copy of the case generator with a print of each release, compared the RTL of
commit cd7aa8d with that of f2a4457 at four queues. In the first, queues 2
and 3 held 23 pages with frames due 25 us later, and queue 1 had a 64-byte
and a 2,048-byte frame due behind a streaming 2,048-byte frame. In the
second, queue 0's head could not fit behind a far 2,048-byte head while
queue 1 was backlogged with 256-byte frames. The third, a 64-byte frame due
inside the window of a gate-held queue, was on time on both, since its
descriptor could not be made to arrive after the pages were taken. The
table gives the release spacing.

===============================================  ==============  ==============
Case                                             cd7aa8d         f2a4457
===============================================  ==============  ==============
2,048-byte look-ahead frame after 64-byte head   281 cycles      22 cycles
256-byte frames of queue 1, worst spacing        97 cycles       70 cycles
===============================================  ==============  ==============

When look-ahead frames could displace any later frame, the workload run
made 84 displacements among due frames. Only frames more than 512 ns ahead
are now taken by look-ahead, and the workload run makes one displacement.

Synthesis at four queues gives 55,069 cells (53,488 before), and its layout
estimate is met with 0.14 ns. At eight queues it gives 73,403 (71,144
before). A first version with the gate bound looked up twice and three
compares in the pick reached 73,963 at eight queues, and its longest path
ran from the gate unit into the pick's compare. The gate bound is now looked
up once for the pick and the search and registered before the compares.
With ideal clocks the worst clk_tx endpoint is the 64-bit sum of the
protection time (-2.63 ns), beside the staging horizon's sum (-2.42 ns).

Every bench run passed at four to eight queues with the workload,
single_queue and long_after_short runs at 2,500 Mb/s, and ``make
synth_reads`` found no read past an array's end at any count. ``make
equiv_synth`` proved the netlist of f2a4457 equal to its RTL in 34 s. The
bench's coverage gave 98.2% of lines and 97.0% of branches.

The mutants check failed. It caught 26 of 30 mutants (86.7%, bar 85%) but
only 12 of 20 control mutants (60%, bar 70%), against 26 and 14 before. The
draw changed with the RTL, and the survivors in the frame buffer units are
listed below. The bench has no case in which a head stands aside, and in no
run does a release meet a displacement in the same cycle.

======  ==========================================================  ==============================================
Mutant  Change                                                      Case that would catch it
======  ==========================================================  ==============================================
0       entries freed or staged never bring a standing head back    head short of an entry, not of pages
22      a standing head brought back in every cycle                 far head that cannot fit, backlogged due queue
104     the first standing head's start kept, not the earliest      two heads standing aside, look-ahead between
92      error rows written                                          none at the ports (as before)
93      release mask after a displacement shortened to 4 cycles     displaced head that becomes due at the search
106     a page freed only with its entry                            pages short while a long frame streams
109     staging candidate kept after a flush or a link loss         RING_CFG write or clk_sys reset while staging
======  ==========================================================  ==============================================

6 Bench failures after the merge
================================

The bench cases added after the review failed three runs on the merged RTL
of commit 97db7be (config, single_queue and slots, at four queues). Each was
traced with prints in a scratch copy of the RTL, which are not committed.

In the config run, a gate list write that waited for a pending config
change kept the head dispatch in its configuration state, so no ring loaded
a head until the list copy ended. A 64-byte frame of another ring was
not started within 40 cycles of its due time, where the bench stops. The waiting write now parks its own ring only
(interface specification, section 7.3) and is read again from the cache
when the copy ends (commit a5df3fe).

In the slots case of a far head that cannot fit, with a backlog of 64-byte
frames on another queue, the far frame was searched for a victim twice in a
row, about 26 cycles each. It was first tried as a look-ahead frame before
its head was loaded, and again as the head, because the head load cleared
the stand-aside. Each page freed or frame staged by the backlog also
brought it back. A frame now stands aside with its queue as a head or as a
look-ahead frame and keeps standing aside when it becomes the head, and it
is tried again when it would fit, when a frame that could be its victim is
staged, when its queue's head leaves, or after 256 cycles (commit 6aae10f).
The gaps that were left came from the head loads. The read-ahead register
stayed with a queue whose head was due 5 us later, so the backlogged queue
read each next head from the cache and then waited behind the far head's
load. A queue with a due head now takes the read-ahead first (commit
6aae10f), and the queue with the read-ahead is loaded first (commit
32e3db5). Either change alone left the run failing at four queues.

The single_queue run's window of 60-byte frames, with the memory's latency
set to 50 clk_sys cycles, gives A = 53 cycles, the budget of specification
section 4.5, and measured 2,373 Mb/s. Counted per frame in that window, the
engine took ceil(m/2) + n + 25 cycles besides A on the path from the release
of frame k - 4 to the release of frame k, three more than the table then
gave: the dispatch came 5 cycles after the release instead of 3, the pick
3 cycles after the dispatch, and the release 7 cycles after STAGED. A head
is now dispatched with its first load word, and its staged flag is raised
as its last row is written, which gives ceil(m/2) + n + 22 (commit
3bfcdb6). The table now holds the counted steps, and the budget of 53
cycles stands. Commits e7cda9a and 32e3db5 took the new read-ahead pick and
the early staged flag off the path of the record grant.

The next table gives the bench runs at four queues before and after.

===========================================  =========================  ==========
Run                                          97db7be                    32e3db5
===========================================  =========================  ==========
config, frame of another ring                not started in 40 cycles   on time
slots, 64-byte backlog behind a far head     gaps of 8 to 27 cycles     no gap
single_queue, 60-byte window at A = 53       2,373 Mb/s                 2,500 Mb/s
===========================================  =========================  ==========

The case generator was also run from a scratch copy with other memory
latencies in the 60-byte window. On the final RTL the window held 2,500 Mb/s
with A at 43, 46, 48, 51 and 53 cycles, and measured 2,464 Mb/s at A = 54
and 2,435 at A = 55. On 97db7be it held at A = 43 and measured 2,470, 2,498,
2,447 and 2,373 Mb/s at A = 46, 48, 51 and 53. A varies from frame to frame
by the descriptor reads and polls that are queued ahead of a fetch.

The next table gives the checks on the final RTL of commit 32e3db5.

===============================================  ===============================================
Check                                            Result
===============================================  ===============================================
signoff ``--only lock,design``                   design 14 of 14, lock not applicable
signoff ``--only bench``                         17 of 17, 2,500 Mb/s
bench at five queues                             12 of 12
bench at six, seven and eight queues             11 of 12, single_queue at 2,497, 2,497, 2,453
synthesis, four queues                           55,049 cells, layout estimate met by 0.19 ns
synthesis, eight queues                          72,661 cells, layout estimate met by 0.18 ns
``make synth_reads``                             no read past an array's end at 4 to 8 queues
``make equiv_synth``                             equivalent, 33 s
signoff ``--only coverage``                      lines 98.26 %, branches 97.08 %
signoff ``--only mutants``                       all 29 of 30 (96.7 %), control 15 of 20 (75 %)
===============================================  ===============================================

At six to eight queues the single_queue window starves because the idle
rings' polls share the read channel with the frame fetches. Of the
window's fetches, 71 took 54 or 55 cycles at six queues, and at eight
queues 64 took 54 to 56 cycles and 3 took 63 or 64, against 53 at four. The window's memory latency was set from a
measurement at four queues. With ideal clocks, the new paths through the
read-ahead pick end at u_desc.ds_word0 (-0.83 ns) and u_desc.pre_queue
(-0.76 ns), against -0.33 and +1.60 ns on 97db7be, and the worst clk_tx
endpoint stays the staging horizon's sum (-2.50 ns).

The mutants that survive in the changed logic are listed below. The design
was not changed for them.

======  ===========================================================  ===============================================
Mutant  Change                                                       Case that would catch it
======  ===========================================================  ===============================================
93      the take condition of entry_late inverted                    a standing frame brought back by a later frame
95      head_staged raised for a head whose entry is not yet STAGED   a due head released while its fetch is pending
======  ===========================================================  ===============================================

The backpressure run later gained frames posted after their launch time
behind a slow memory, on every queue and frame entry, and catches 95: the
mutant streams an earlier frame's bytes. The mutants check then caught 29
of 30 mutants and 16 of 20 control mutants. Mutant 93 only moves the time
at which a standing frame is tried again, by up to 256 cycles, and no run
checks a start-time bound on such a frame, so it still survives.

7 Not run
=========

The layout flow, sign-off's timing on a placed or routed design and its
gate-level simulation were not run on this RTL. The cases of sections 2
and 5 are not testbench runs. The cycle counts of specification section 4.5
were counted with prints in a scratch copy of the RTL (section 6). At the
bench memory's default latency, such a print measured the fetch latency A
from the request to the first beat taken: 13 cycles at least in the
single_queue, workload and long_after_short runs, 13 or 14 in the median,
and up to 375 in the workload run, where a request waits behind earlier
fetches. Only the single_queue run's 60-byte window sets the memory near the
53 cycles of that section.
