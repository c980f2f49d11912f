.. ----------------------------------------------------------------
.. dispatch_records.rst : head loads while records and reads wait
.. ----------------------------------------------------------------

=======================================
Head loads while records and reads wait
=======================================

1 Cause
=======

The head dispatcher of ``txe_desc`` is one state machine. A descriptor
error, a configuration descriptor or a failed descriptor fetch kept it in
DS_ERROR, DS_EXECUTE or DS_FAULT until the status unit granted the record.
The request is low while the ring still owes the record of a frame that it
has released, and the grant is low while the status FIFO has no place, so
no head of another queue was loaded for up to the rest of a 2,048-byte
frame, or for as long as sts_ready stayed low. The status unit also granted
such a record only with two places free, where a release needs one,
because a release decided in a cycle is counted only in the next one.

The dispatcher could also have begun a cache read for another ring's far
head when a queue's head was released. Writes of arriving descriptors go
ahead of reads at the cache port, so that read could wait many cycles,
and the queue whose next head was already in the read-ahead register waited
behind it.

2 Fix
=====

A record that waits for an owed record or for a place now parks its ring
(``record_wait``), and the scan goes on with the other rings. The parked
descriptor stays in the cache and is read again once its ring owes no
record and a place is free. A parked RING_CFG write keeps holding its
target queue (``record_hold``), so that queue cannot keep it waiting with
new releases. The status unit grants a record with one free place. At the
last place, the release gives way to a record that asks for it and to a
parked record that waits only for a place, so that releases cannot take
every place that comes back while the parked descriptor is read again.

A head read that waits at the cache port is dropped, with its job if the
job was granted, once the queue with the read-ahead can be loaded. No high
half of the dropped job is issued, so no read data comes back for it.

The status unit's proof now also asserts that a held transmit record finds
the FIFO ready. A copy whose release does not give way at the last place
passed the old property, because the release's own record is the one that
is then left waiting. That copy fails the new property, the RTL passes it,
and ``make prove_status_bad`` still fails as it must.

3 Runs
======

The testbench runs dispatch_gap, dispatch_order and dispatch_credit give
the three cases of the first fault and next_head the case of the second,
each in several rounds. They were written separately from this change.
The next table gives their first errors before the fix, at 4 and 8 queues.
Every one of them passes after the fix at both queue counts.

===============  ====================================================================================
Run              First error before the fix
===============  ====================================================================================
dispatch_gap     frame 2 (queue 0) offered 26 cycles after the last word before it, 7 expected
dispatch_order   frame 3 (queue 1) follows frame 1, frame 2 expected
dispatch_credit  frame 3 (queue 0) follows frame 0, frame 2 expected
next_head        frame 53 (queue 3) offered 50 cycles after the last word before it, 7 expected
                 at 4 queues, and frame 1 (queue 1) 117 cycles after it at 8 queues
===============  ====================================================================================

The same cases were first run as probes outside the repository, with the
testbench's own checks (a frame that must follow the one before it with no
gap, and the frame order). The table gives the probes' first errors.

==========================================  ==========================================  ==================
Probe                                       Before the fix                              After the fix
==========================================  ==========================================  ==================
Error or POLL_INTERVAL write behind a       next frame offered 26 cycles after the      follows, no gap
released frame, 4 rounds, 4 and 8 queues    last word, 7 expected
Two rings with records behind released      frame of ring z before ring x's frame       in order
frames, 4 rounds, 4 and 8 queues
Eight configuration records, sts_ready      b1 loaded and sent first                    a1 sent first
low for 2,500 cycles, 4 and 8 queues
65-byte frame, next frame, eight            next frame offered 44 (4 queues) and        follows, no gap
descriptors written on every other ring     106 (8 queues) cycles after the last word
==========================================  ==========================================  ==================

The next table gives the project's checks on the fixed RTL.

=================================================  ====================================================
Check                                              Result
=================================================  ====================================================
Sign-off bench (``--only lock,design,bench``)      design 14 of 14, bench 17 of 17, lock not applicable
Testbench at 4 queues                              12 of 12 runs pass, line rate 2,500 Mb/s
Testbench at 8 queues                              10 of 11 runs pass (see below)
Random start states, seeds 1 to 3                  18 of 18 runs pass (six runs, three seeds each)
Status unit proof and its bad case                 pass, and the bad case fails
Synthesis                                          51,550 cells, 51,198 for the RTL before the fix
Coverage, lines and branches                       98.4% and 97.2%
Mutants, all and control                           29 of 30 and 15 of 20
Lockstep against release 1.0                       6 of 12 runs with mismatches (see below)
=================================================  ====================================================

At 8 queues the case generator does not write the backpressure case, as
before the fix, so those runs were made from a copy of the generator that
leaves that case out. single_queue reaches 2,454 Mb/s in its window of
60-byte frames, the same figure as the RTL before the fix.

The lockstep against release 1.0 now finds mismatches in gates, config,
status_backpressure, backpressure, desc_errors and slots, every one of
which passes the testbench with every record of a ring in ring order. The
first mismatch of each is a status record shown in another cycle than in
release 1.0 (for example ``sts_data is 14000000000f9066, release 9f07068
gives 3401000000000000`` in desc_errors, where release 1.0 already shows
the next record of that ring), or in backpressure a descriptor fetch in
another cycle on AXI. The change moves cycle timing on purpose, so the
lockstep no longer holds cycle for cycle.

The mutant draw changes with the RTL. Its control survivors are 91, 92 and
94, which release 1.3's draw also left and which were answered by
reasoning, 104, the held record that leaves without a ready FIFO, which
the status unit's proof answers (103 in release 1.3), and 95, which is new.
Mutant 95 inverts the queue compare with which a parked RING_CFG write
reads whether its target still owes a record, so it reads another queue's
flag. A probe kills it: queue 3 streams a 2,048-byte frame while the
status FIFO is full, a RING_CFG write of ring 2 on ring 1 parks for a
place, and ring 2's frame at its new base must follow queue 3's frame.
Under the mutant the write waits for queue 3's record and the frame is
offered 95 cycles after the last word, 7 expected. No testbench run holds
that case yet, so the survivor stays open.

Coverage leaves two new branches unreached. No run reaches the drop of a
head read in DS_READ, which is taken when a prefetch read holds the cache
port, and a probe with staged frames on the other rings did not reach it
either. No run keeps DS_ERROR or DS_EXECUTE waiting a cycle with a place
free but no grant. The drop in DS_WAIT is reached by next_head, which
fails when it is removed.

Synthesis estimated the clock met with 0.13 ns to spare, against 0.27 ns
before the fix, on a path of ``txe_release`` (PTP sample to the start
time's sum) that the change does not touch. No layout was run.
