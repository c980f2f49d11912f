.. ----------------------------------------------------------------
.. mutants_15.rst : mutant survivors after release 1.4
.. ----------------------------------------------------------------

=====================================
Mutant survivors after release 1.4
=====================================

1 Runs
======

Sign-off's design, bench, coverage and mutant checks were run with
``signoff run signoff/txe.toml --only design,bench,coverage,mutants -j 4``
on the RTL of commit 2e1c21d, before and after the two testbench changes
below. The RTL is the same in both runs, so the draw of mutants is the same.
Each survivor was applied by hand to a copy of the RTL and run with
``scripts/run_bench.py`` on the runs of ``make bench_extra``, which caught
only mutant 99. The new cases were run on sign-off's own mutated bench for
mutants 7 and 99 before the whole check was repeated.

The table gives the figures of the two runs.

===============================  ============  ============
Figure                           before        after
===============================  ============  ============
Mutants caught, all              26 of 30      27 of 30
Mutants caught, control          16 of 20      17 of 20
Coverage, lines                                98.5%
Coverage, branches                             97.3%
Simulation of the twelve runs                  19.4 s
===============================  ============  ============

The mutant check took 629 s in the second run. The run before gave only
the counts and survivors, so its coverage is not listed.

2 Survivors caught
==================

Mutant 7 takes the emptiness of a seek wrap in a walk again from the entry
interval, so a last entry of no interval, which lasts to the cycle end, is
passed as empty. The gates run now ends with a list of 3 us that opens
queue 2 at 500 and 1,500 ns, five windows within the walk's reach, so that
its windows are found by walks again. The last entry has no interval and
closes queue 2. Three frames of 100 bytes due 200 ns into the window from
1,500 ns no longer fit it and must wait for the next cycle. Under the
mutant the window stays open to the next cycle:

::

   ERROR cycle 24439: frame 25 (queue 2) started before it was due

Mutant 99 takes a matched entry as staged in any state. The backpressure
run now ends with four rounds, one for each queue, in which the other
queues stage six frames on a fast memory and the round's queue gets a frame
posted after its launch time behind a memory that answers in 150 clk_sys
cycles. Under the mutant a frame whose fetch still runs is streamed with
an earlier frame's bytes:

::

   ERROR cycle 18834: frame 154 of queue 1 sent again where frame 164 was expected

3 Survivors answered by reasoning
=================================

The table gives each remaining survivor and why no run was found that
shows it at the ports.

======  ========================================  ================================================================================
Mutant  Change                                    Answer
======  ========================================  ================================================================================
5       u_stream.frame_queue not reset            No output changes. frame_queue is read only into the frame record, which is
                                                  loaded with the last word of a frame. After any reset tx_valid rises only for a
                                                  frame released after it, and that release loads frame_queue.
23      entry_late never loaded                   Timing only. The flag holds its start value, so a staged frame of that entry
                                                  makes a queue that stands aside try again where the RTL waits for a later
                                                  frame, a free place or the 256-cycle retry. A retry that finds no victim costs
                                                  one search of about 26 cycles. No run was found that tells it from the RTL.
24      the front is not moved to the cycle end   Not found at the ports. The front is behind from the wrap to the first segment
        at a seek wrap outside a walk again       emitted after it, a few cycles after a resync in which no window is known. In
                                                  those cycles only the displacement search reads it, as the gate bound of every
                                                  queue, and the candidate's window is unknown, so no victim is weighed by it.
                                                  Only the key stored with a late frame taken in those cycles moves, between two
                                                  times that are both behind W.
93      a row with a read error is still          No output changes. The row is written in the cycle after its beat, into the
        written                                   failing entry's own page. The entry becomes FAILED in that cycle and its pages
                                                  are freed a cycle later, so every row that an entry streams was written by it
                                                  after it took the page.
94      the release mask lasts 4 cycles, not 7    No output changes. After a release the line is busy from the next cycle until
                                                  the last word and the gap. Eligibility already excludes a held queue, so after
                                                  a hold of a RING_CFG write the last stale winner reaches the release compare 4
                                                  cycles after the hold, within the shortened mask. A displaced head was not due
                                                  by the search's margin or its gate opens later, so a stale winner that names it
                                                  fails the release compare.
109     a held record leaves with the status      No output changes. The FIFO's write side is not ready only when it is full or
        FIFO not ready                            closed by a flush. The held record has its place reserved, which the status
                                                  unit's proof covers (``make prove_status``). A flush comes only with a full
                                                  reset, which clears the held record at the same time. A reset of clk_tx alone
                                                  leaves the FIFO and the held record as they are.
======  ========================================  ================================================================================

4 Not done
==========

No proof was tried for 5, 93, 94 or 109 beyond the status unit's proof,
whose harness has no reset of clk_tx alone. Survivors 23 and 24 rest on
reasoning and the runs above. The gates run was also run at 8 queues, on
the RTL and on the copy with mutant 7. The backpressure run was not run at
8 queues.
