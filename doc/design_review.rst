=====================================
Bissau-TXE transmit engine
=====================================

-------------
Design review
-------------

1 First review
==============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. The table
keeps each finding with its failing case, its severity, the fix now in the
specification and the run or check that covers it.

=====  ============================================================================  ========  =================================================================================  ===============================
ID     Failing case                                                                  Severity  Fix                                                                                Covered by
=====  ============================================================================  ========  =================================================================================  ===============================
DR-1   a frame released at its gate's opening ran over 1 us past the close           serious   latest start per head, and the real start max(T, S) must not pass it               gates
DR-2   gates tested on PTP time sent a frame one MAC offset late                     serious   every time in the hub is wire time, and the gate walks on W                        gates
DR-3   a reset of clk_tx alone lost records and restarted every ring at index 0      serious   status records and ring positions kept, cut-off frame sent again, reset record     reset_tx, reset_sys
DR-4   releases with a full status FIFO left timestamp records without a place       serious   status credits, so release and configuration decode wait for a free place          status_backpressure
DR-5   shift insertion reached 3.99 ns with derate and passed 4.0 ns with the OCC    serious   tree root at C, met4 trunk for scan_clk, sinks within 2.0 mm, shift now 3.68 ns    clock tree script, r15 to r20
DR-6   in shift the derate took most of the 0.6 ns of hold skew between the trees    serious   no chain mixes domains, branches matched, crossing paths repaired for hold         shift-mode hold, r14 and r20
DR-7   swapping the list macros brought back an old list on a base-time change       minor     operational list copied back after each swap, list writes wait for the copy        config
DR-8   tree key T minus offset wrapped below the offset, offset change missed heads  minor     tree orders by T alone, and the release compares T with W                          config
DR-9   line rate counted the start-up cycles and read below 2,500 Mb/s               minor     window from the first accepted word to the last, tx_ready-high cycles only         workload
DR-10  a macro flush with the core edge left a port-1 tie pin unreachable            minor     port-0 faces toward logic, tie faces 30 um from core edges, tie cells in the gaps  floorplan check in CI
=====  ============================================================================  ========  =================================================================================  ===============================

2 Second review
===============

A second review of the plan worked six more cases, and each of them held. The
table keeps them in the same form.

====  =============================================================================  ========  =================================================================================  ===========================
ID    Failing case                                                                   Severity  Fix                                                                                Covered by
====  =============================================================================  ========  =================================================================================  ===========================
R2-1  four staged far-future frames kept a due frame out of the frame buffer         serious   the frame that can start latest gives up its slot and is fetched again later       slots
R2-2  a frame that just fit its window was neither sent nor dropped, its queue hung  serious   eligibility looks ahead by the selection latency and the lead                      gates
R2-3  a reset of clk_tx alone cleared the MAC offset and the gate configuration      serious   registers and gate configuration cleared only by a full reset                      reset_tx
R2-4  random ring memory at power-up was run as descriptors                          serious   rst_tx_n held until the phase bits at the reset ring bases are cleared             desc_errors
R2-5  one backlogged queue reached about 1,670 Mb/s with only its head staged        serious   further cached descriptors of a queue are staged while slots are free              single_queue
R2-6  a reset of clk_sys alone emptied the status FIFO and lost its records          serious   FIFO pointers cleared only by a full reset, read pointer moves on acceptance only  reset_sys
====  =============================================================================  ========  =================================================================================  ===========================

R2-4 is a requirement on the system around the block. It is stated in the
interface specification and in the integration notes. The desc_errors run
keeps to it at power-up over ring memory of random words whose phase bits
alone are cleared, with rst_tx_n held for 300 clk_sys cycles after rst_sys_n.
It checks that no read, record or word leaves the block in that time, and
that afterwards only the descriptors written by the case are run.
