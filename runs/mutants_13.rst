.. ----------------------------------------------------------------
.. mutants_13.rst : survivors of the mutant draw of run r67
.. ----------------------------------------------------------------

=====================================
Mutant survivors of release 1.2
=====================================

1 Runs
======

Sign-off's lock, design, bench, coverage and mutant checks were run with
``signoff run signoff/txe.toml --only lock,design,bench,coverage,mutants
-j 4``, once on commit 2cc4e06 (the RTL and testbench of release 1.2) and
once after the slots run was extended (commit ab84cae). The RTL is the same
in both. No layout was built and no other check was run. The draw of
mutants is the default one, equal to that of run r67.

The table gives the figures of both runs. A run time is the wall time of
one testbench run in sign-off's bench check.

===============================  ============  ============
Figure                           2cc4e06       ab84cae
===============================  ============  ============
Mutants caught, all              28 of 30      29 of 30
Mutants caught, control          15 of 20      15 of 20
Coverage, lines                  98.6%         98.6%
Coverage, branches               97.5%         97.5%
Testbench runs                   12            12
All runs together                28.9 s        28.6 s
Longest run (slots)              6.8 s         6.3 s
Cycles of the slots run          63,234        66,815
===============================  ============  ============

Both bars (26 of 30 and 14 of 20) and the coverage of 90% stay met. The
mutant check took 710 s and 720 s.

2 Frame entries 12 and 15
=========================

Survivor 24 keeps bit 17 of a frame's start at 0 when entry 15 takes the
frame, and survivor 21 keeps the flag of entry 12 that says whether its
frame may release a frame that stands aside. Entries are taken lowest
first, so entry 15 is used only while the other 15 are in use. No run had
filled more than 12 entries.

The slots run now ends with a section that fills all 16 entries. A frame
of 2,048 bytes on queue 0 is due with 14 due frames of 64 bytes behind it
on all queues, and entry 15 is taken last by a frame of queue 3 that starts
18 us later. Its start (1,833,000 ns) has bit 17 set. Once the long frame
is released, queue 0 gets a frame of 64 bytes whose only victim under the
displacement rule (interface specification, section 8.6) is the far frame,
since every other staged frame is due. From 1 us after the release the
memory answers in 150 clk_sys cycles. The frame must follow the frames of
its queue with no lost cycle (interface specification, section 8.4), which
the testbench checks with the follow flag.

With the RTL as it stands the far frame is displaced 552 cycles before the
frame is released, and the frame is staged 524 cycles before its release
(probe of internal states on a copy of the testbench, not committed).
Under survivor 24 the far frame no longer looks later, the frame stands
aside until the long frame has ended and is fetched too late, and the run
fails:

::

   ERROR cycle 64381: frame 297 (queue 0) follows frame 302, frame 296 expected

Survivor 21 is not caught. In this section no frame stands aside while
entry 12 is taken. Its only effect is that a frame standing aside is tried
again when entry 12's frame is staged, which costs one displacement search
of about 26 cycles and lets look-ahead frames that start later be taken
until the frame stands aside again. Probes built to turn that search into
a lost cycle of a backlog of 64-byte frames behind a standing head of 2,048
bytes, with eight other frames held in entries 0 to 7, did not tell the
mutant from the RTL. The RTL passed two of the six variants and the mutant
passed them too, and the RTL itself failed the other four (section 4).

3 Control survivors
===================

The table gives each control survivor, what it changes and how it was
answered. None was proved with a formal tool, and none is caught.

======  ========================================  ================================================================================
Mutant  Change                                    Answer
======  ========================================  ================================================================================
91      a row with a read error is still written  Reasoning, no output changes. The row is written only in the cycle after its
        to the frame buffer if it drains in the   beat, into the failing entry's own page. The entry becomes FAILED in that cycle
        next cycle                                and its pages are freed a cycle later. Every row that an entry streams was
                                                  written by that entry after it took the page, so the row is never read.
92      the release mask of queue 3 lasts 4       Reasoning, no output changes. After a release the line is busy for at least 8
        cycles, not 7                             cycles (release, 6 cycles to the first word, then the gap count), which covers
                                                  the mask. After a displaced head, the last eligibility computed before the mask
                                                  reaches the release compare 2 cycles after the entry is freed, where the
                                                  shortened mask still holds, and every later one sees the mask or the unstaged
                                                  head. The next head of a queue is loaded, selected and released in about 14
                                                  cycles, so the 3 cycles by which a drop or error record of queue 3 can come
                                                  earlier move no release.
97      the candidate's start, pages and flags    Open, no test. During a displacement search the gate bound follows the queue of
        are loaded in every cycle, not once per   the entry under search, so the candidate's start swings to other queues' bounds.
        candidate                                 This changes victims and the start kept for a frame that stands aside when
                                                  queues have different gate bounds. No run searches for victims with gates in use
                                                  on more than one queue.
99      the end of the frame that streams is      Open, no test. While a frame streams, eligibility and the gate unit's window
        never registered, so the earliest start   queue then use the time 77 ns ahead instead of the end of that frame. With wire
        of the next frame is taken as the         time running evenly the two agree in every cycle in which a release can happen,
        present time plus 77 ns                   because the line frees when the time ahead has passed the end. They differ after
                                                  a backward PTP step or MAC_OFFSET write during a frame, and in when a closed
                                                  window is retired from the gate unit's queue of two, which can stall the walk.
                                                  No run was written for either.
103     a held record of a configuration, drop    Reasoning, no output changes. The record is taken only with a credit, and used
        or error leaves its holding register      entries, owed records, the held record and a release in flight never exceed 8,
        even when the status FIFO's write side    so the FIFO is not full while the record is held. The write side closes only in
        is not ready                              the flush after a full reset, which starts with rst_tx_n low and so clears the
                                                  holding register at once.
======  ========================================  ================================================================================

A formal check of survivor 103 on the status unit and its FIFO (two free
clocks, the reset synchronizers, and the release stage's credit rule) was
set up with sby and gave a counterexample at the first clk_tx edge after
the reset, in which the holding register was already set. It was not
examined further, so 103 rests on the reasoning above.

4 Weakness found by a probe
===========================

A probe case (not committed) held entries 0 to 7 with frames of queues 2
and 3 due 5 us ahead (two of 2,048 bytes and six of 64 bytes, 22 pages),
gave queue 1 a backlog of 24 frames of 64 bytes, each to follow the one
before, and gave queue 0 a head of 2,048 bytes due 10 us ahead that could
displace nothing. With the memory at its default latency and the head
given 100 or 300 cycles after the backlog's first frame, the RTL of
release 1.2 lost cycles in the backlog and sent a frame of queue 2 inside
it (``frame 12 (queue 1) follows frame 24, frame 11 expected``). Given 600
cycles later it passed. The slots run's similar section, with three frames
held, passes. The cause was not diagnosed.

5 Not done
==========

Survivors 21, 97 and 99 have no catching test and 91, 92 and 103 have no
proof. The mutant draw with another seed and the gate-level runs of the
new slots section (sign-off's gatesim check) were not run.
