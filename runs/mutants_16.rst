.. ----------------------------------------------------------------
.. mutants_16.rst : mutant survivors of release 1.6
.. ----------------------------------------------------------------

=====================================
Mutant survivors of release 1.6
=====================================

1 Runs
======

Sign-off's design, bench, coverage and mutant checks were run with
``signoff run signoff/txe.toml --only lock,design,bench,mutants,coverage
-j 6`` on the RTL of commit 2417e25, and again on the RTL of release 1.6
(commit 17e6e52, which adds the front's follow of W after a resync) before
its release run r119 (``r119_release.rst``). The RTL of the gate unit
changed, so the draw differs from release 1.5's. Both runs gave the
figures of the table, with the same survivors and set-asides; the check
took 560 s in the first and 494 s in the second.

===============================  ============
Figure                           value
===============================  ============
Mutants caught, all              28 of 30
Mutants caught, control          16 of 20
Equivalent (control)             1 (90)
Set aside by rule, redrawn       2 (5, 17)
===============================  ============

2 Survivor caught outside sign-off's bench
==========================================

Mutant 93 never loads the old list's base at a swap, so a change given
back to the walk restarts the old list from base 0. Applied by hand to a
copy of the RTL and run with ``scripts/run_bench.py`` at four queues, it
fails gate_step_change, whose list A starts its cycles 1 us off the
multiples of 4 us, on the RTL of 2417e25 and on that of 17e6e52 alike:

::

   gate_step_change   FAIL   BENCH FAIL: 8 errors, first at cycle 3590: frame 0 (queue 1) started before it was due

gate_step_change runs in ``make bench_extra``, not in sign-off's bench of
twelve runs, so sign-off's check still counts the mutant as a survivor.

3 Survivors answered by reasoning
=================================

The table gives the other survivors. Each changes the same logic as a
survivor of release 1.5, whose answer in ``mutants_15.rst`` holds, since
those units did not change.

======  ========================================  ==============================
Mutant  Change                                    Release 1.5's survivor
======  ========================================  ==============================
23      entry_late never loaded                   23
24      the front is not moved to the cycle end   24
        at a seek wrap outside a walk again
94      a row with a read error is still written  93
95      the release mask count loses its bit 0    94 (the mask is shorter)
110     a held record leaves with the status      109
        FIFO not ready
======  ========================================  ==============================

4 Not done
==========

Mutants 94, 95 and 110 were not applied by hand in this release, and no
proof was tried for them beyond the status unit's proof.
