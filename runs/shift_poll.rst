.. ----------------------------------------------------------------
.. shift_poll.rst : testbench check of shift pulses on clk_tx
.. ----------------------------------------------------------------

=====================================
Shift pulses on the clk_tx tree
=====================================

1 Cause
=======

The mutant draw of the clock controller revision left survivor 9 in its
controller, the scan gate's latched enable of u_occ_tx stuck at 0, so that
no shift pulse reaches the clk_tx tree. The config run already entered
shift mode for 800 scan_clk cycles before a full reset, but the only check
there that needs a register to move was the waiting status record leaving
sts_valid, which is a clk_sys register. An idle clk_tx domain shows nothing
at its ports whether it is clocked or not, so the survivor passed.

2 Fix
=====

The RTL has no scan chains, so a shift pulse clocks every register with its
functional input, and the bank clock gates are open because scan_en is
their test enable. The engine's control registers therefore run on shift
pulses as in mission mode, while gated data registers load at every pulse.
After a reset the engine polls its rings, and a poll leaves on AXI only
after the clk_tx side has written it into the request FIFO and the clk_sys
side has seen the FIFO's write pointer through its synchronizer. The
outcome is now stated in the interface specification, section 13: after
both reset ports are pulsed low while scan_clk is low, axi_arvalid rises
within 32 shift pulses. The address and length are not defined, because the
request FIFO's entries load at every pulse. A reset in shift mode clears
axi_arvalid, so the rise cannot come from a request made before it.

The config run now gives that reset 32 cycles before the end of its shift,
while scan_clk is low, and fails when no read address follows within those
32 pulses. In a stitched netlist the ports show chain contents instead, so
the check is waived there when scan_out 12:0 (the clk_tx chains) has moved
during the shift. The RTL ties scan_out to 0. The testbench also now enters
and leaves test mode in the order of the integration notes, section 7.1:
test_mode rises 7.1 ns after a falling scan_clk edge and scan_en 5 ns
later, and at the end scan_en falls 10 ns after the last rising edge and
test_mode in the next low phase, during the full reset. The quiet point for
shift mode is taken where test_mode rises, so no functional clk_sys edge can
present an address after it. The shift keeps its 800 cycles, so the run's
timing after the reset, and with it the exact frames of the case, is
unchanged (shift mode ends at cycle 30877 before and after).

A copy of the RTL with the scan gate's enable of u_occ_tx held at 0 fails
the run:

::

   cycle 30877: shift mode ends, read address 0 shift pulses after the full reset, clk_tx chains moved 0
   ERROR cycle 30877: no read address within 32 shift pulses of a full reset, so the clk_tx registers saw no scan_clk

The RTL gives the read address on the 21st pulse, also from random start
states with seeds 1, 2 and 3 (``scripts/run_bench.py --seeds 1 2 3 config``).

3 Runs
======

Both columns come from ``signoff run signoff/txe.toml --only
lock,design,bench,coverage,mutants -j 6`` with the default draw, the first on
the clock controller revision (381703b) and the second on this change. A run
time is the wall time that the simulator reports in sign-off's bench check,
on a shared machine.

===============================  ============  ============
Figure                           381703b       this change
===============================  ============  ============
Mutants caught, all              28 of 30      29 of 30
Mutants caught, control          16 of 20      16 of 20
Set aside and redrawn            5, 17, 18     5, 17
Coverage, lines                  98.6%         98.6%
Coverage, branches               97.5%         97.5%
Testbench runs                   12            12
All runs together                34.1 s        28.5 s
Config run                       3.2 s         2.9 s
Longest run (slots)              10.4 s        8.7 s
===============================  ============  ============

Survivor 9 is caught by the config run. Mutant 18, the select of u_occ_tx
held low by ``&shift_history`` stuck at 0, was set aside before as a change
of scan mode alone and is now caught by the same run. The survivors left
are 23 in all modules and 91, 92, 94 and 103 in control logic, the same as
before. Both bars (26 of 30 and 14 of 20) and the coverage of 90% are met.
The lockstep against release 1.0 (``make lockstep``) passes all 12 runs
with no mismatch.

4 Not run
=========

No netlist was simulated with the new section, so sign-off's gatesim check
has not seen it. On the synthesized netlist, which has no chains, the check
is that of the RTL. On the stitched netlist it rests on scan_out 12:0
changing within the 763 shift pulses before the reset, which holds only if
the last 763 registers of some clk_tx chain do not all hold the value of its
last register. The chains are 848 or 849 long, so a shift of at least 886
cycles would make it certain. The model drops the exact timing of one or two
frames after the reset for every length tried from 860 to 896 cycles, so
the shift was kept at 800.
