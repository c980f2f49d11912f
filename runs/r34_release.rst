.. ----------------------------------------------------------------
.. r34_release.rst : sign-off run of release 1.0
.. ----------------------------------------------------------------

=====================================
Sign-off run of release 1.0
=====================================

1 Run
=====

Run r34 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit 9f07068 (tag v1.0), with the locked limits beside it, on this
machine. It built the level from synthesis to GDS in 437 s at five threads,
wrote the feed points, ran ``signoff run signoff/txe.toml`` with every check
in 2,361 s, and then the project's own checks. Its layout is byte for byte
that of a trial of the same inputs at five threads, which shows that the
flow repeats at a fixed thread count.

Sign-off's verdict:

::

   PASS  slack        66 of 66 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 1569 s
   PASS  lvs          11 of 11 items passed, 1826 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txe: 30 passed; not applicable: frozen, levels, faults, record

2 Figures
=========

The table gives the worst slack of each mode and corner, on sign-off's own
extraction with the 5% derate and the setup uncertainties.

=======  ===============  =========  =========  =========
Mode     Check            ss         tt         ff
=======  ===============  =========  =========  =========
func     setup            +0.769 ns  +2.869 ns  +3.620 ns
func     hold             +0.484 ns  +0.238 ns  +0.139 ns
shift    setup            +4.081 ns  +7.197 ns  +8.523 ns
shift    hold             +0.508 ns  +0.241 ns  +0.129 ns
capture  setup            +0.769 ns  +2.869 ns  +3.620 ns
capture  hold             +0.606 ns  +0.271 ns  +0.139 ns
=======  ===============  =========  =========  =========

Static drop is 0.57% (10.2 mV) at 117 mW of workload power, the DRC and
router report no violation, LVS passes 11 of 11 items, coverage is 98.26%
of lines and 97.08% of branches, and the mutants check caught 29 of 30 and
16 of 20 control mutants. Synthesis gave 55,551 cells (12,950 registers),
placement 69,954 with taps, trees and repair, and the floorplan script
48.16% of the L core.

The ECO stage sized two clk_tx tree cells up and made no trim move, since
the clk_sys window already lay centred in the clk_tx window:

::

   [INFO FLW-0975] eco insertion: clkbuf_1_0_0_u_occ_tx_clk_out from clkinv_8 to clkinv_16, latest clk_tx arrival 3.852 ns
   [INFO FLW-0975] eco insertion: clkbuf_0_u_occ_tx_clk_out from clkinv_8 to clkinv_16, latest clk_tx arrival 3.821 ns
   [INFO FLW-0972] eco trim before: clk_tx 3.314 to 3.821 ns, clk_sys 3.367 to 3.755 ns, centres +0.006 ns apart, skew 0.507 ns
   [INFO FLW-0982] eco: 2 cells new, resized or moved, 3 nets to route again

The global route ended with one gcell edge over by one track, beside C
where the tx_data wires leave for the notch wall, and detailed routing left
no violation. It stays listed in signoff/pending.

3 Own checks
============

Every step of ``make signoff`` passed, 14 of 14, in 62 minutes in all. The
table gives each step with its time.

=======================  ==============
Step                     Result
=======================  ==============
layout                   pass (437 s)
feed_points              pass (1 s)
signoff                  pass (2361 s)
equivalence              pass (73 s)
scan_shift               pass (27 s)
clock_controllers        pass (38 s)
clock_controllers_timed  pass (96 s)
four_state               pass (14 s)
clock_trees              pass (234 s)
clock_trees_bad          pass (26 s)
timing_triage            pass (1 s)
timing_triage_bad        pass (1 s)
handoff                  pass (289 s)
handoff_bad              pass (133 s)
=======================  ==============

The clock tree script, on sign-off's extraction of each corner, read the
figures of the table below. Every row passes.

::

   Mode     Corner Clock      Sinks Macros Left out Insertion Insertion   Skew Spread  Result
   func     slow   clk_tx     11039      8       25     3.128     3.618  0.490  0.158  pass
   func     slow   clk_sys     1867      0       17     1.997     2.244  0.247  0.034  pass
   func     fast   clk_tx     11039      8       25     1.210     1.402  0.192  0.065  pass
   func     fast   clk_sys     1867      0       17     0.758     0.855  0.097  0.017  pass
   shift    slow   scan_clk   12906      8       26     3.348     3.861  0.513  0.158  pass
   shift    fast   scan_clk   12906      8       26     1.266     1.492  0.227  0.093  pass

The hand-off read-back compared 72 slacks of 9 mode and corner cases with
sign-off's within 5 ps, and 36 port slacks through the timing views with
flat timing within 10 ps. On run r30's layout one of the latter had read
29 ps apart (hold from the inputs in shift at the slow corner), so that
margin is observed, not bounded.

4 Timing triage
===============

The rows below are those of setup at the slow corner and hold at the fast
one, from ``make triage`` on this run. The worst clk_tx setup paths lie in
the prefetch unit, the release stage and the gate unit, all with about
0.77 ns to spare.

::

   Worst paths of build/signoff/txe/timing: 315 paths in 18 reports.

   Worst slack by path group.

   =======  ============  =====  ============  =====  ========  =======
   Mode     Corner        Check  Path group    Paths  Worst ns  Failing
   =======  ============  =====  ============  =====  ========  =======
   func     ss_100C_1v60  setup  asynchronous      5    +6.981        0
   func     ss_100C_1v60  setup  clk_sys           5    +1.357        0
   func     ss_100C_1v60  setup  clk_tx            5    +0.769        0
   func     ss_100C_1v60  setup  path delay        5    +2.191        0
   shift    ss_100C_1v60  setup  clk_sys           5    +8.038        0
   shift    ss_100C_1v60  setup  clk_tx            5    +8.869        0
   shift    ss_100C_1v60  setup  path delay        5    +4.081        0
   shift    ss_100C_1v60  setup  scan_clk          5   +11.301        0
   capture  ss_100C_1v60  setup  clk_sys           5    +1.357        0
   capture  ss_100C_1v60  setup  clk_tx            5    +0.769        0
   capture  ss_100C_1v60  setup  path delay        5    +2.191        0
   capture  ss_100C_1v60  setup  scan_clk          5   +16.823        0
   func     ff_n40C_1v95  hold   asynchronous      5    +0.148        0
   func     ff_n40C_1v95  hold   clk_sys           5    +0.139        0
   func     ff_n40C_1v95  hold   clk_tx            5    +0.147        0
   shift    ff_n40C_1v95  hold   clk_sys           5    +0.160        0
   shift    ff_n40C_1v95  hold   clk_tx            5    +0.157        0
   shift    ff_n40C_1v95  hold   scan_clk          5    +0.129        0
   capture  ff_n40C_1v95  hold   clk_sys           5    +0.139        0
   capture  ff_n40C_1v95  hold   clk_tx            5    +0.147        0
   capture  ff_n40C_1v95  hold   scan_clk          5    +0.164        0
   =======  ============  =====  ============  =====  ========  =======

   Unit pairs by worst slack, at most 8 a report. A unit is the top-level
   instance that a path starts or ends in, or its port.

   =======  ============  =====  ================  ===============  ====================  =====  ========
   Mode     Corner        Check  Start unit        End unit         Clocks                Paths  Worst ns
   =======  ============  =====  ================  ===============  ====================  =====  ========
   func     ss_100C_1v60  setup  u_prefetch        u_prefetch       clk_tx to clk_tx          1    +0.769
   func     ss_100C_1v60  setup  u_release         u_release        clk_tx to clk_tx          1    +0.774
   func     ss_100C_1v60  setup  u_release         u_desc           clk_tx to clk_tx          2    +0.778
   func     ss_100C_1v60  setup  u_gate            u_gate           clk_tx to clk_tx          1    +0.790
   func     ss_100C_1v60  setup  port axi_arready  u_fetch          clk_sys to clk_sys        5    +1.357
   func     ss_100C_1v60  setup  u_data_fifo       u_prefetch       clk_sys to clk_tx         5    +2.191
   func     ss_100C_1v60  setup  u_rst_sys         u_fetch          clk_sys to clk_sys        1    +6.981
   func     ss_100C_1v60  setup  u_rst_sys         u_req_fifo       clk_sys to clk_sys        3    +6.986
   shift    ss_100C_1v60  setup  port rst_tx_n     u_regs           none to scan_clk          5    +4.081
   shift    ss_100C_1v60  setup  u_occ_sys         u_occ_sys        clk_sys to clk_sys        5    +8.038
   shift    ss_100C_1v60  setup  u_occ_tx          u_occ_tx         clk_tx to clk_tx          5    +8.869
   shift    ss_100C_1v60  setup  port scan_en      u_stream         scan_clk to scan_clk      4   +11.301
   shift    ss_100C_1v60  setup  port scan_en      u_release        scan_clk to scan_clk      1   +11.303
   capture  ss_100C_1v60  setup  u_prefetch        u_prefetch       clk_tx to clk_tx          1    +0.769
   capture  ss_100C_1v60  setup  u_release         u_release        clk_tx to clk_tx          1    +0.774
   capture  ss_100C_1v60  setup  u_release         u_desc           clk_tx to clk_tx          2    +0.778
   capture  ss_100C_1v60  setup  u_gate            u_gate           clk_tx to clk_tx          1    +0.790
   capture  ss_100C_1v60  setup  port axi_arready  u_fetch          clk_sys to clk_sys        5    +1.357
   capture  ss_100C_1v60  setup  u_data_fifo       u_prefetch       clk_sys to clk_tx         5    +2.191
   capture  ss_100C_1v60  setup  u_occ_tx          u_occ_tx         scan_clk to scan_clk      3   +16.823
   capture  ss_100C_1v60  setup  u_occ_sys         u_occ_sys        scan_clk to scan_clk      2   +16.916
   func     ff_n40C_1v95  hold   port axi_rresp    u_fetch          clk_sys to clk_sys        1    +0.139
   func     ff_n40C_1v95  hold   port axi_rdata    u_fetch          clk_sys to clk_sys        4    +0.140
   func     ff_n40C_1v95  hold   u_select          u_select         clk_tx to clk_tx          3    +0.147
   func     ff_n40C_1v95  hold   u_rst_full_sys    u_sts_fifo       clk_sys to clk_sys        4    +0.148
   func     ff_n40C_1v95  hold   u_prefetch        u_prefetch       clk_tx to clk_tx          2    +0.149
   func     ff_n40C_1v95  hold   u_rst_sys         u_status         clk_sys to clk_sys        1    +0.151
   shift    ff_n40C_1v95  hold   u_req_fifo        u_req_fifo       scan_clk to scan_clk      1    +0.129
   shift    ff_n40C_1v95  hold   port axi_rresp    u_fetch          scan_clk to scan_clk      1    +0.138
   shift    ff_n40C_1v95  hold   port axi_rdata    u_fetch          scan_clk to scan_clk      3    +0.139
   shift    ff_n40C_1v95  hold   u_occ_tx          u_occ_tx         clk_tx to clk_tx          5    +0.157
   shift    ff_n40C_1v95  hold   u_occ_sys         u_occ_sys        clk_sys to clk_sys        5    +0.160
   capture  ff_n40C_1v95  hold   port axi_rresp    u_fetch          clk_sys to clk_sys        1    +0.139
   capture  ff_n40C_1v95  hold   port axi_rdata    u_fetch          clk_sys to clk_sys        4    +0.140
   capture  ff_n40C_1v95  hold   u_select          u_select         clk_tx to clk_tx          3    +0.147
   capture  ff_n40C_1v95  hold   u_prefetch        u_prefetch       clk_tx to clk_tx          2    +0.149
   capture  ff_n40C_1v95  hold   u_occ_sys         u_occ_sys        scan_clk to scan_clk      4    +0.164
   capture  ff_n40C_1v95  hold   u_occ_tx          u_occ_tx         scan_clk to scan_clk      1    +0.192
   =======  ============  =====  ================  ===============  ====================  =====  ========
