.. ----------------------------------------------------------------
.. r114_release.rst : sign-off run of release 1.5
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.5
=====================================

Release 1.5 repairs the gate walk, the window values of the release
compare, the fetch unit's error state over a reset of clk_tx alone and the
clock controllers' test_mode cut, and adds an antenna step to the ECO
stage. Its layouts are in ``r105_walk_repairs.rst``. This record gives the
release run r114 against release 1.4 (run r104).

1 Run r114
==========

Run r114 is ``make final`` and then ``make signoff SIGNOFF_ARGS=--record``
on a fresh clone of commit 1473184, with the locked limits beside it, on
this machine. The layout took 9.5 minutes and is byte for byte the DEF of
the trial run r113. The first call of ``make signoff`` stopped at once,
because processes of the stopped run r111, whose clone had the same path,
had left two trace files in ``build/signoff/txe``; that folder was removed
and the second call ran ``signoff run signoff/txe.toml`` with every check
in 2,735 s and then the project's own checks; the call took 80.7 minutes.

Sign-off's verdict:

::

   PASS  antenna      1 of 1 items passed, 476 s
   PASS  slack        84 of 84 items passed, 687 s
   PASS  rtl          7 of 7 items passed, 1084 s
   PASS  clocks       21 of 21 items passed, 1850 s
   PASS  routing      6 of 6 items passed, 2300 s
   PASS  gatesim      24 of 24 items passed, 2563 s
   PASS  mutants      2 of 2 items passed, 2724 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 27 of 30 in the draw over all modules and 17 of 20
in control logic. The survivors are 5, 23 and 24 and, in control, 93, 94
and 109 (``mutants_15.rst``). The RTL check rests 218 of 40,566 compare
points on 20,000 random cycles.

The own checks:

::

   ==== bench_extra: pass (86 s)
   ==== clock_controllers: pass (128 s)
   ==== clock_controllers_timed: pass (397 s)
   ==== gate_banks_timed: pass (708 s)
   ==== clock_trees: pass (212 s)
   ==== handoff: FAIL (109 s)
   ==== gate_checks: pass (67 s)
   signoff: 21 passed, 1 failed

The timed controller simulation passed all 16 seeds at both corners, with
no missed check on the controllers' latches and NAND cells and 3,525
missed checks on bank gates (3,261 clk_tx, 264 clk_sys), each within
11.111 ns of a reset or test pin change of its own domain. The gated bank
simulation passed with run r110's capture states.

The hand-off read-back failed on two view slacks:

::

   fault: func ss_100C_1v60: hold from_inputs through the view 0.6061 ns, flat 0.5944 ns
   fault: capture ss_100C_1v60: hold from_inputs through the view 0.6061 ns, flat 0.5944 ns
   handoff_check: FAIL, 2 faults (tolerance 0.005 ns)

The timing view reads 11.7 ps more hold slack from the inputs at the slow
corner than flat timing, on the optimistic side, against 10 ps. The other
view slacks lie within 8.5 ps optimistic and 3.1 ps pessimistic. The cause
was not traced in this run. Release 1.5 therefore passes sign-off but is
not signed off.

2 Against release 1.4
=====================

The table gives the figures of both release runs.

===========================================  ================  ================
Figure                                       r104 (1.4)        r114 (1.5)
===========================================  ================  ================
Cells of synthesis (sign-off)                55,072            56,477
Starting utilization of the L                48.07%            48.29%
Workload power (power_mw, typical corner)    84.360 mW         84.726 mW
Setup, every mode and corner                 0 ns (latches)    0 ns (latches)
Hold, every mode (ff)                        +0.128 ns         +0.123 ns
Clock slew at registers (tt)                 118.0 ps          143.7 ps
Static IR drop                               0.48%             0.46%
Global route over capacity                   6 gcells          87 edges
Coverage, lines and branches                 97.7%, 96.6%      98.5%, 97.3%
Mutants, all and control                     28/30, 15/20      27/30, 17/20
===========================================  ================  ================

The clock slew of 143.7 ps, 6.3 ps under sign-off's 150 ps, is at a
controller's scan latch in shift and capture; in func it is 130.6 ps. The
global route's final congestion report has 87 gcell edges over capacity,
most of them at the far west of the west arm, where the clock reach now
pulls 695 clk_tx registers in to 1.90 mm; detailed routing leaves no
violation and sign-off's routing and DRC checks pass. It stays in
``signoff/pending``.

3 Not run
=========

``.ci/run`` on a fresh clone of commit 1473184, with HOME unset, passed 15
of 15 steps in 14.4 minutes. The commits after the release commit change
only documents, records and the pending rows. The hand-off views and every
other own check ran only in the release run, on the layout of the release
commit.
