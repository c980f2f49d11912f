.. ----------------------------------------------------------------
.. occ_reset_sweep.rst : controller simulation with swept resets of one domain
.. ----------------------------------------------------------------

=====================================
Resets of one domain alone
=====================================

1 Change
========

Each controller takes its own domain's reset port, so a reset of either
domain alone can clear the functional enable as the gate's latch closes.
The timed controller simulation asserted resets at random phases, and a
window well under a nanosecond wide was seldom hit. Every run of the
controller testbench now ends with four series of 16 resets of one domain
alone: rst_tx_n against clk_tx and against clk_sys, and rst_sys_n against
clk_sys and against clk_tx. Each series spreads its assertions over the
period of its reference clock, and the seed offsets them, so that seeds 1
to 16 step each period in 50 ps (clk_tx) and 43 ps (clk_sys). The series
draw from a random stream of their own and follow the earlier stimulus,
which every seed runs as before.

The rule on missed checks at clock gates excused a miss within 12.111 ns
after a change of any reset port or test pin, on the gates of both
domains. It now excuses a miss only on the gates of the domain whose own
reset port changed, or after a test pin, within 11.111 ns. That is the
reset ports' max delay in the constraints, which times each port to the
synchronizers that it feeds. A list of the domain of each gate cell is
written from the routed netlist.

2 Runs
======

The runs are of main's RTL (commit 9fe9bf0), synthesized and laid out
with the layout flow at 4 threads, so the layout is not that of release
1.3. Its delay files were written on parasitics that the ECO stage's
extraction took from the final DEF, because no sign-off run was made.
Seeds 1 to 16 ran at the slow and the fast corner, first with the
testbench and rule of main and then with the new ones.

The table gives the failing runs, the short pulses on the controller
outputs and the missed checks at clock gates, before and after the change,
and on the mended controller of section 4.

==========================================  ==============  ==============  ==============
Figure                                      Before          After           Mended
==========================================  ==============  ==============  ==============
Runs failing, slow corner                   7 of 16         14 of 16        1 of 16
Runs failing, fast corner                   2 of 16         9 of 16         0 of 16
Short pulses, earlier stimulus              10              10              1
Short pulses, swept resets, slow corner     none run        28              0
Short pulses, swept resets, fast corner     none run        9               0
Misses at the controllers' latches          2               4               0
Gate misses excused                         1,089           2,909           3,918
Gate misses unexplained                     19              19              7
==========================================  ==============  ==============  ==============

At the slow corner rst_tx_n alone cut a clk_tx pulse to 186 to 486 ps at
7 of its 256 phases (5,850 to 6,150 ps after a clk_tx edge), 7.1 to
7.4 ns after the assertion. rst_sys_n alone cut a clk_sys pulse to 130 to
477 ps at 9 of 256 phases (7,942 to 8,289 ps after a clk_sys edge), 3.3 to
3.7 ns after it. At the fast corner the pulses were 45 to 167 ps wide, 1.0
to 2.4 ns after the assertion. The series against the other clock, whose
phase to the own clock is random, gave 16 pulses more over both corners.
The monitor reports each as follows (slow corner, seed 2).

::

   swept reset at 17644387 ps: rst_sys_n alone, 6499 ps after a rising clk_tx edge
   occ_sys: error at 17648021 ps: rising output edge without exactly one open branch
   occ_sys: error at 17648211 ps: high phase of 190 ps is not a whole clock pulse

The ten short pulses of the earlier stimulus came after full resets, after
resets of one domain alone and, in slow corner seed 9, 3.1 ns after
test_mode rose in mission mode (461 ps on clk_tx).

The excused misses came at most 7,835 ps after their own domain's reset
port changed (slow corner, clk_tx gates), and none followed the other
domain's reset alone. The 19 unexplained misses are the same under the old
and the new rule: 13 at u_data_fifo.g_entry[7].u_entry_gate (slow corner,
seed 2) 60 ns after test_mode fell and before the full reset that follows,
and 6 at u_fetch.g_ring[0].u_ring_gate (fast corner, seed 4) in capture,
136 ns after scan_en fell. Neither follows a reset.

3 Bad cases
===========

The faulty netlist fails at both corners in both controllers. With every
gate read as the other domain's, 1,934 misses after one domain's reset
alone show as unexplained, and with no reaction time the misses after
resets show too. Without the FIFO loads seed 14 fails the check of the
loaded values, but on this layout it misses no check at a gate without a
reset or test pin ahead, with the old rule as well, and neither does any
of seeds 1 to 17. The target therefore stops there on this layout even
with a passing design. Without delays the controller simulation passes
its 68 runs with the new stimulus, and its faulty netlists and scan_en in
mission mode still fail.

4 Mended controller
===================

The controller mend of commit 6ccf689, in which the gate takes the
functional enable through a flop on the falling clk_func edge, was laid
out the same way as a trial. The ECO stage stopped when it tried to
disconnect the input of the dont_touch buffer clk_tx_root_local_buf, so
the simulation ran on the routed netlist ahead of the ECO stage, with
delays on the parasitics that the ECO stage extracted.

No swept reset cut a pulse, and no check was missed at a controller's
latch. One run failed (slow corner, seed 4): test_mode rising in mission
mode cut a clk_tx pulse to 501 ps, 4.9 ns after the pin. main's RTL shows
the same in slow corner seed 9 (461 ps, 3.1 ns after test_mode rose),
because the test_mode cut of the functional enable still reaches the
latch at any phase of clk_func. The excused misses came at most 9,524 ps
after their own domain's reset, and none followed the other domain's
reset alone. The 7 unexplained misses lie at
u_prefetch.g_row[0].u_low_gate (slow corner, seed 9) in capture, 128 ns
after scan_en fell, and follow no reset. Neither the faulty netlist nor
the case without FIFO loads was run on this trial.

