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
-j 4`` on three commits: 2cc4e06 (the RTL and testbench of release 1.2),
ab84cae (the slots run filling every frame entry) and 6a8dc9d (three more
sections in the slots run). The RTL is the same in all three. No layout was
built and no other check was run. The draw of mutants is the default one,
equal to that of run r67.

The table gives the figures of the three runs. A run time is the wall time
that the simulator reports for one testbench run in sign-off's bench check,
and the time of all runs is sign-off's own figure for them.

===============================  ============  ============  ============
Figure                           2cc4e06       ab84cae       6a8dc9d
===============================  ============  ============  ============
Mutants caught, all              28 of 30      29 of 30      29 of 30
Mutants caught, control          15 of 20      15 of 20      17 of 20
Coverage, lines                  98.6%         98.6%         98.6%
Coverage, branches               97.5%         97.5%         97.5%
Testbench runs                   12            12            12
All runs together                28.9 s        28.6 s        33.2 s
Longest run (slots)              6.8 s         6.3 s         12.7 s
Cycles of the slots run          63,234        66,815        89,208
===============================  ============  ============  ============

Both bars (26 of 30 and 14 of 20) and the coverage of 90% stay met. The
mutant check took 710 s, 720 s and 804 s. The machine is shared, and the
run times grow with its load. The slots run alone took 7.5 s after the
last run, at a load average of 18. All runs stay under the bench's limit of
40 s together.

2 Frame entries 12 and 15
=========================

Survivor 24 keeps bit 17 of a frame's start at 0 when entry 15 takes the
frame, and survivor 21 never loads the flag of entry 12 that says whether
its frame, once staged, makes a frame that stands aside try again. Entries
are taken lowest first, so entry 15 is used only while the other 15 are in
use.

The slots run fills all 16 entries in a section of its own. A frame of
2,048 bytes on queue 0 is due with 14 due frames of 64 bytes behind it on
all queues, and entry 15 is taken last by a frame of queue 3 that starts
18 us later. Its start (1,833,000 ns) has bit 17 set. Once the long frame
is released, queue 0 gets a frame of 64 bytes whose only victim under the
displacement rule (interface specification, section 8.6) is the far frame,
since every other staged frame is due. From 1 us after the release the
memory answers in 150 clk_sys cycles. The frame must follow the frames of
its queue with no lost cycle (interface specification, section 8.4). Under
survivor 24 the far frame no longer looks later, the frame stands aside and
is fetched too late:

::

   ERROR cycle 64381: frame 297 (queue 0) follows frame 302, frame 296 expected

A further section checks the retry that survivor 21 concerns. Twelve due
frames hold entries 0 to 11, and a far frame of queue 1 takes entry 12 and
the last 8 pages. Queue 0's frame of 1,024 bytes comes into reach when the
frame ahead of it is released, finds the far frame still being read and
stands aside. The specification (section 4.5) has it picked again when a
frame that starts later becomes staged, so it takes the far frame's space
and must follow the frames of its queue. In the RTL the far frame is staged
45 cycles after the frame stands aside, and the frame takes its space in
the next search (probe of internal states on a copy of the testbench, not
committed). A copy of the RTL whose flag of entry 12 is held at 0, built
for this probe alone, fails the run:

::

   ERROR cycle 87068: frame 331 (queue 0) follows frame 332, frame 330 expected

Survivor 21 still passes, so its flag, which is never loaded and starts
from the simulator's random value, holds 1 in sign-off's runs. Its only
effect is then a retry where none is due, which costs one search of about
26 cycles and opens a short window for look-ahead frames that start later.
The RTL opens the same window every 256 cycles on its own, so no run was
found that tells the survivor from the RTL.

3 Control survivors
===================

The table gives each control survivor, what it changes and how it was
answered.

======  ========================================  ================================================================================
Mutant  Change                                    Answer
======  ========================================  ================================================================================
91      a row with a read error is still written  Reasoning, no output changes. The row is written only in the cycle after its
        to the frame buffer if it drains in the   beat, into the failing entry's own page. The entry becomes FAILED in that cycle
        next cycle                                and its pages are freed a cycle later. Every row that an entry streams was
                                                  written by that entry after it took the page, so the row is never read. No
                                                  formal proof was tried, since it needs the prefetch and stream units whole.
92      the release mask of queue 3 lasts 4       Reasoning, no output changes. After a release the line is busy for at least 8
        cycles, not 7                             cycles (release, 6 cycles to the first word, then the gap count), which covers
                                                  the mask. After a displaced head, the last eligibility computed before the mask
                                                  reaches the release compare 2 cycles after the entry is freed, where the
                                                  shortened mask still holds, and every later one sees the mask or the unstaged
                                                  head. No formal proof was tried, since it needs the prefetch, head, tree and
                                                  release units together.
97      the candidate's start, pages and flags    Caught by the slots run. Queue 1's gate opens 4 us ahead for 3.5 us, too early
        are loaded in every cycle, not once per   for its due head of 1,024 bytes to fit behind 26.8 us of due frames, so that
        candidate                                 head starts later than all of them and must stand aside. Under the survivor its
                                                  start during the victim search follows the open gates of other queues, the last
                                                  due frame looks later and is taken, and the memory, slow from then on, returns
                                                  that frame too late.
99      the end of the frame that streams is      Caught by the slots run. While a frame of 1,024 bytes streams, queue 1's staged
        never registered, so the earliest start   head of 2,048 bytes can no longer start in its window, which closes 9.73 us
        of the next frame is taken as the         ahead, so it starts at the close or later. Queue 0's next frame must take its
        present time plus 77 ns                   space to follow. Under the survivor the head still looks able to start at the
                                                  window's opening, so the frame stands aside and starts late.
103     a held record of a configuration, drop    Formal proof, no output changes. The proof shows that the held record always
        or error leaves its holding register      finds the status FIFO ready, so the survivor's write is the RTL's in every
        even when the status FIFO's write side    reachable state. It closes by PDR (``make prove_status``), and a copy that
        is not ready                              grants the record without reserving its place fails at step 15
                                                  (``make prove_status_bad``).
======  ========================================  ================================================================================

The slots run fails under survivors 97 and 99 with these lines:

::

   ERROR cycle 72979: frame 317 (queue 3) offered 975 cycles after the last word before it, 7 expected
   ERROR cycle 78841: frame 321 (queue 2) follows frame 319, frame 320 expected

The proof of survivor 103 holds under these assumptions, which are stated
in its harness. The status unit runs on one clock, with its clk_tx reset
taken as already synchronized. The FIFO's write side is modelled by its
count, which rises with each write and falls by any number of reads seen
from the other clock. The side closes only in the flush of a full reset,
which begins with the clk_tx reset asserted, and a closed side is empty.
A release takes a credit and never follows one in the next cycle, and a
transmit record comes only while one is owed and none is held. The clock
gates of the unit pass every edge in the proof, because only record data
registers sit behind them and none of these reaches the property. An
earlier attempt with both clocks free did not close, because the model of
the asynchronous resets let registers keep values from before a reset.

4 Weaknesses found by probes
============================

4.1 Lost cycles in a backlog
----------------------------

A probe case (not committed) held entries 0 to 7 with frames of queues 2
and 3 due 5 us ahead (two of 2,048 bytes and six of 64 bytes, 22 pages),
gave queue 1 a backlog of 24 frames of 64 bytes, each to follow the one
before, and gave queue 0 a head of 2,048 bytes due 10 us ahead. Given 100
or 300 cycles after the backlog's first frame, the head made the RTL of
release 1.2 lose cycles in the backlog. Given 600 cycles later it did not.

The probe of internal states for the case given 100 cycles later shows the
cause. While the backlog streams, its frames of one page each are staged
and freed in turn, and the free pages rise to 9 in one cycle. The far
head, which had stood aside, then fits and takes 8 of them. Its data is
read for about 256 cycles, and a frame being read keeps its space, so the
backlog's next frames find no page and each must displace a frame of queue
3 that is due 5 us ahead, one search at a time, while the displaced frames
are fetched again. A frame of 64 bytes spends 22 cycles on the line, which
is less than this takes, so the line stays idle from cycle 1823 to 1950,
when a frame of queue 2 that has become due is sent inside the backlog:

::

   P 1799 fit q0 head 1 key 1030000 ... pages 9 need 8
   P 1862 decide q1 head 0 key 1020014 victim 1 ready 1 handle 7
   ERROR cycle 2487: frame 12 (queue 1) follows frame 24, frame 11 expected

The interface specification lets a staged frame keep its space while it is
read and lets the backlog displace later frames, so the loss follows from
its rules. The line rate that section 8.7 promises assumes that every frame
is staged in time, which the far head's fetch prevents here.

4.2 Start of a head on a queue open in every entry
--------------------------------------------------

The run ``open_gate`` fails on the RTL. It is left out of sign-off's
testbench and runs with ``make bench_misses``. Queue 0's gate is open in
every entry of the list in use, so its window has no end (interface
specification, section 7.2) and its frames start at their launch times.
While a frame of 2,048 bytes streams, queue 0's next frame of 2,048 bytes
must take the space of queue 1's staged frames, which can no longer start
before their window closes 12.9 us ahead, to follow that frame.

The gate unit gives an open window the walk's position as its close, and
the frame's latest start before that position lies before the end of the
frame that streams. The frame is therefore taken to start at the walk's
position (1,048,572 ns rather than 1,040,020 ns), finds no frame that
starts later and stands aside until its own start falls back to its launch
time, about 6.2 us after the release:

::

   P 3160 decide q0 head 0 key 1048572 victim 0 ready 0 handle 0
   P 3616 decide q0 head 1 key 1040020 victim 1 ready 1 handle 0
   ERROR cycle 3706: frame 2 (queue 2) follows frame 0, frame 1 expected

The section of the slots run that catches survivor 99 uses frames of 1,024
bytes on queue 0 and due heads of 256 bytes, whose latest start stays
after the end of the frame that streams, so it does not meet this case.

5 Not done
==========

Survivor 21 has no catching run. Survivors 91 and 92 rest on reasoning
without a proof. The RTL fails the open_gate run (section 4.2), and the
loss of section 4.1 is not covered by any committed run. The mutant draw
with another seed and the gate-level runs of the new slots sections
(sign-off's gatesim check) were not run.
