.. ----------------------------------------------------------------
.. r14_first_signoff.rst : first routed layout and whole sign-off
.. ----------------------------------------------------------------

=====================================
First routed layout and sign-off
=====================================

1 Run
=====

Run r14 is the first layout taken to GDS (commit 9102242) and the first
whole ``signoff run signoff/txe.toml`` on it, with every check in func,
shift and capture at the slow, typical and fast corners. The flow took
2 min 13 s from synthesis to GDS, and the sign-off 35 minutes on 6 jobs.
Its verdict was SIGNOFF FAIL, with 21 checks passed.

The drc and lvs checks read the GDS late in the run, after the next flow
run (r15) had already replaced the layout files, so their single failing
item belongs to both layouts. Every other check read r14's files.

2 Report lines
==============

The failing items, as the report gave them:

::

   FAIL  gatesim      final/test=config: outputs changed away from the rising edge of scan_clk in shift mode
   FAIL  crossings    reset/rst_tx_n: rst_sys_n to u_occ_sys.func_enable: stage 1 of 2 must feed one
                      flip-flop of its own clock and nothing else (and 7 more registers)
   FAIL  drc, lvs     gds/wires: met1 to met5 fill missing from the GDS (layers 36/28 ... 59/28)
   FAIL  slack        recovery/shift and capture/ss: -0.020 ns, rst_tx_n to u_release.offset_fit[20]/RESET_B
                      hold/shift/ff: -0.063 ns, u_sts_fifo.rd_gray[3] to u_rd_gray_sync.meta[3]/D, 17 ends
   FAIL  clocks       tree/func, shift, capture: clk_sys, clk_tx drive 14 registers with no tree between
                      port_skew/shift/ss: 2.93 ns, u_occ_tx.trigger_toggle/CLK at 1.36 ns, mean 4.28 ns
   FAIL  electrical   port_buffers: clk_sys, clk_tx meet logic with no buffer
   OPEN  goals        bench_line_rate_mbps: 2052 (at least 2500), listed
   ERROR record       runs/signoff.csv has no row for txe

Routing had no violation and no antenna fault, IR drop was 0.59% (10.6 mV),
power 105 mW on the workload, and setup met in every mode at every corner
except the 20 ps recovery miss.

3 Diagnosis and fixes
=====================

The flow repaired timing in the functional mode alone. Shift mode times the
paths between the two trees (FIFO Gray pointers into their synchronizers)
with hold checks, as DR-6 foresaw, and capture mode passes the resets to
the registers directly, so neither mode's misses were seen by repair. Repair
after the tree and at global route now loads shift and capture scenes at
both corners beside the functional ones.

The clock pins drove the clock controllers' registers without a buffer,
which both the electrical and the clocks check refuse. Each functional
clock pin now gets a clkbuf_16. The controllers' scan-side registers sample
scan_en on scan_clk ahead of their own gates, about 3 ns before the
registers behind the trees; they are listed as registers clocked apart.

The flow's GDS merge used the platform's layer map, which has no fill
layers, so the fill of the database never reached the GDS. A run-time copy
of the map now puts it on the kit's fill layers.

The shift-mode gatesim failure and the crossings failure are design faults
of the clock controllers. They are described in record r16, which gives
the RTL changes.

4 Clock trees
=============

The clock tree script read the signoff run's extracted parasitics. In shift
the slow corner gave 4.645 ns of insertion and 0.888 ns of skew over both
trees, over the 4.0 ns and 0.6 ns targets. The scan_clk branch had been
matched on placement estimates, which put a 0.39 ns delay cell on the clk_tx
side; after routing the clk_tx side was the later one by 0.49 ns. The
functional trees met both targets (clk_tx 3.43 ns and 0.45 ns at the slow
corner).

=========================  =========  ======  ======================================
Run                        Insertion  Skew    Change
=========================  =========  ======  ======================================
r14, shift, slow           4.645 ns   0.888   branch matched at the tree, 0.8 mm stages
r15, shift, slow           3.703 ns   0.504   matched on global routes, 1.2 mm stages
=========================  =========  ======  ======================================

The r15 figures are from the flow's own extraction, read for both corners.

5 Paths between the trees in shift (DR-6)
=========================================

Shift-mode hold at the fast corner missed on 17 endpoints, all of them
first stages of the FIFOs' Gray-pointer synchronizers fed from the other
tree. The report listed the five worst:

=====================================  ===========================================  =========
Start                                  End                                          Slack
=====================================  ===========================================  =========
u_sts_fifo.rd_gray[3]                  u_sts_fifo.u_rd_gray_sync.meta[3]/D          -0.063 ns
u_req_fifo.rd_gray[2]                  u_req_fifo.u_rd_gray_sync.meta[2]/D          -0.058 ns
u_req_fifo.rd_gray[1]                  u_req_fifo.u_rd_gray_sync.meta[1]/D          -0.058 ns
u_data_fifo.wr_gray[3]                 u_data_fifo.u_wr_gray_sync.meta[3]/D         -0.053 ns
u_data_fifo.wr_gray[2]                 u_data_fifo.u_wr_gray_sync.meta[2]/D         -0.050 ns
=====================================  ===========================================  =========

From run r15 on, repair sees the shift scenes and pads these paths, and
shift-mode hold passes at every corner.
