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

3 Review of the first sign-off run
==================================

The first whole sign-off of the frozen RTL (run r20) was reviewed against
the requirements in the same way. Its findings changed the frame buffer,
the MAC contract and the flow after RTL freeze. The table keeps them in the
same form.

====  ========================================================================================  ========  ===========================================================================================  ===================================
ID    Failing case                                                                              Severity  Fix                                                                                          Covered by
====  ========================================================================================  ========  ===========================================================================================  ===================================
F3-1  workload at 2,052 Mb/s, since a long frame after short ones starves four one-frame slots  serious   paged frame buffer: the four macros as one 128-bit memory in 32 pages with 16 frame entries  workload, long_after_short, model
F3-2  a 1-byte frame passed the fit of a 100 ns window, and the padded frame took 268.8 ns      serious   the MAC pads to 60 bytes and appends the FCS, D counts both, MAC model in every run          gates, every run
F3-3  at 5 to 7 queues, 21 to 23 per-queue array reads passed the end                           moderate  per-queue reads compare the queue number with each queue that exists                         synth_reads, bench at 5 to 8 queues
F3-4  the power-up rule R2-4 was recorded as untestable                                         moderate  rst_tx_n held over random ring memory with cleared phase bits                                desc_errors
F3-5  shift skew rested on a fixed 0.13 ns aim from one run                                     moderate  branch trimmed on the routed layout at the slow corner's own extraction                      ECO stage, clock tree script
F3-6  global route ended with 5 edges over capacity by one track                                moderate  room for wires in placement, density limit at the gate list corner nearest C                 global route of each layout
F3-7  the flow had no ECO stage                                                                 moderate  scripted ECO stage on the routed layout before fill and GDS                                  ECO stage of each layout
F3-8  no timing triage script                                                                   minor     script groups sign-off's worst paths by clock and by start and end unit                      triage bad cases in CI
====  ========================================================================================  ========  ===========================================================================================  ===================================

4 Review of the paged frame buffer
==================================

The paged frame buffer was reviewed before its RTL was final, by working
concrete cases through the specification and the interface specification.
Nine faults were shown, and the table keeps them in the same form.

====  ========================================================================================  ========  ======================================================================================================================  ================
ID    Failing case                                                                              Severity  Fix                                                                                                                     Covered by
====  ========================================================================================  ========  ======================================================================================================================  ================
R3-1  due heads held by closed gates kept every page from a frame on an open gate               serious   a start counts the first window that can still serve the head, and only a head within 512 ns of its start is protected  gates
R3-2  a staged head that turned due during its displacement could be released from freed pages  serious   a displacement masks the queue first and frees the entry a cycle later, only if it is still staged                      slots
R3-3  a due look-ahead frame could not take space from frames that start 1 ms later             serious   look-ahead frames displace later frames of other queues that start over 512 ns after the due time                       slots
R3-4  a far head that could not fit blocked all look-ahead, so a due queue drained              serious   such a head stands aside, and look-ahead frames that start before it are taken                                          slots
R3-5  the staging bound left out about 20 cycles and gave no fetch latency                      moderate  fetch latency A defined, the engine's cycles tabled, A at most 53 cycles                                                single_queue
R3-6  the short-frame threshold did not follow from a 14-cycle loop                             minor     with the padding MAC every frame takes 21 cycles or more, so no short-frame gap                                         single_queue
R3-7  the specification still listed 2,052 Mb/s as a miss                                       minor     figures of the paged buffer with their runs                                                                             none, a document
R3-8  a clk_sys reset could leave half a row that a new frame completed                         minor     beat writer emptied and nothing requested while clk_sys is in reset                                                     reset_sys
R3-9  "stream free" was undefined, and release while streaming was not what is built            minor     stream free defined, every frame starts from an empty output buffer                                                     backpressure
====  ========================================================================================  ========  ======================================================================================================================  ================

5 Review of the hand-off
========================

The hand-off of run r20 was reviewed as chip integration would use it. The
table keeps its findings in the same form.

====  ========================================================================  ========  =========================================================================  ===============================
ID    Failing case                                                              Severity  Fix                                                                        Covered by
====  ========================================================================  ========  =========================================================================  ===============================
H4-1  hand-off constraints sourced a Tcl file of the sign-off installation      serious   each mode's constraints written from a timing session, self-contained      handoff_check
H4-2  Liberty views for func only, from the flow's nominal extraction           serious   a view per mode at three corners, each from its own corner's extraction    handoff_check
H4-3  one nominal SPEF                                                          moderate  one SPEF per corner with sign-off's RC rules                               handoff_check
H4-4  the abstract was a rectangle that kept the notch open only by its shapes  moderate  L outline as OVERLAP shapes, obstructions over the L only, pins cut out    handoff_check
H4-5  the hand-off had never been read back                                     moderate  a fresh timing session per mode and corner compared with sign-off's slack  handoff_check and its bad cases
H4-6  the clock controller simulation had no cell delays                        minor     the routed netlist simulated with the slow and fast corners' delays        occ_timed_sim
====  ========================================================================  ========  =========================================================================  ===============================

6 Review of the clock gating
============================

The gating plan of release 1.1 (specification, sections 5.4, 9.4 and 10.1)
was reviewed from the requirements and the specification alone, with
figures recomputed from the kit's Liberty. The table keeps the findings.

====  ========================================================================  ========  =========================================================================  ===============================
ID    Failing case                                                              Severity  Fix                                                                        Covered by
====  ========================================================================  ========  =========================================================================  ===============================
G1    a gate stage of 0.52 to 0.65 ns at the slow corner pushes shift           serious   gate copies per cluster of registers, placed at the cluster and driving    make clock_trees, runs r35 to
      insertion past 4.0 ns, where release 1.0 had 0.139 ns left                          it directly (1.1); the controller toward the centre of the rows (1.2);     r47, r51, r56 to r67, r80 to
                                                                                          every register behind one gate cell of 20 to 36 fF and the controllers'    r99
                                                                                          latch and NAND gates (1.3): 3.559 ns and 0.526 ns in shift, run r99
G2    the tree balance assumed 0.3 to 0.4 ns for a gate copy, the Liberty       moderate  copies limited by register count and span, insertion and skew measured     make clock_trees, sign-off
      gives 0.52 to 0.78 ns, and registers behind a gate get a slower clock               at the register clock pins through the gates in every mode and corner,     slack
                                                                                          clock-to-output timed with the real slews by sign-off
G3    a gate opened on a reset that its bank's flops do not carry would load    moderate  none needed: every gate opens only on the reset of its own flops (the      reset_tx run, lockstep
      the bank (u_regs on a clk_tx reset alone)                                           full reset for u_regs); the specification now says so
G4    the workload runs no gate list, so the current-window banks of u_gate     minor     their duty in the gates and config runs is given beside the saving; the    sign-off power (workload)
      (37 to 57% duty with lists active) save less than the plan counts, and              power figure is sign-off's own on the workload, gates and copies
      the gate copies' own power was left out                                             included, and the saving total was corrected to 35.3 mW
====  ========================================================================  ========  =========================================================================  ===============================

The review worked the cases below as well. Each is given with what covers
it; where no run covers a case, the table says so.

==============================================  ==========================================================  ====================================
Case                                            Result                                                      Covered by
==============================================  ==========================================================  ====================================
Enable timing at a gate whose clock arrives     the enable has one gate stage less than a data path into    sign-off slack (gating checks timed)
one stage before its registers, slow corner,    the bank; met in func and capture (worst figures in the     and ``make gate_checks``, run r51
func and capture                                release record)
Hold at the gate enables, fast corner           met (worst figures in the release record)                   sign-off slack and ``make
                                                                                                            gate_checks``, run r51
Shift insertion with a gate stage               G1: 3.559 ns in release 1.3 (4.127 ns in release 1.2)       ``make clock_trees``, run r99
The two capture pulses through a gated bank     the latch is open between the pulses, so the first pulse's  ``make gate_bank_timed_sim`` on
                                                enable decides the second, as at full rate (specification,  run r67's layout (record of the
                                                section 5.4); with the layout's delays, the registers of    gated bank simulation)
                                                one copy of each of the 160 bank gates took two, one or no
                                                edges as the enable gave them, over 22 capture states in
                                                which every enable was seen true and false, at both
                                                corners
A reset while an enable is true                 the reset clears the flops at once; the 40 gates on reset   bench runs reset_tx and reset_sys,
                                                registers also open in reset (G3)                           lockstep against release 1.0
A test_mode change while an enable is true      test_mode changes only with scan_clk and the OCC output     ``make gate_bank_timed_sim`` on
                                                low, when every latch is open; with the layout's delays,    run r67's layout (record of the
                                                every clock edge at the 1,041 registers of one copy of      gated bank simulation)
                                                each of the 160 bank gates matched one controller pulse,
                                                with no runt, lost or extra edge, across test_mode rising
                                                and falling with an enable true in each domain, at both
                                                corners
A gated FIFO side at a crossing                 each entry is written on its gated clock at the edge of     sign-off crossings (qualified FIFO
                                                the ungated write pointer, and read two synchronizer        words) and the storage's
                                                stages later                                                set_max_delay in sign-off slack
Hold between gated and ungated registers at     met                                                         sign-off slack, hold at ff, every
the fast corner                                                                                             mode, run r51
==============================================  ==========================================================  ====================================


7 Review of release 1.3
=======================

The work of release 1.3 on the clock structure and the verification of the
gated block turned up the findings in the table. Each is given with the
run or check that found it, and those that stay open are listed in the
README.

====  ========================================================================  ========  =========================================================================  ===============================
ID    Failing case                                                              Severity  Fix                                                                        Covered by
====  ========================================================================  ========  =========================================================================  ===============================
V1    a capture state that leaves a clock-crossing FIFO entry open for writing  serious   the integration notes (section 7.1) give the register values a pattern     ``make occ_timed_sim``; open:
      under a valid read lets the writing domain's capture pulse change a                 must load, or the 18 gates whose banks must be masked; the controller      10 misses at one ring gate at
      reading bank gate's enable at any phase of that domain's pulse (8 missed            testbench loads every FIFO within that rule                                seed 11 after an unknown pop
      setup checks at the u_fetch ring 0 gate, seed 14)                                                                                                              request, not traced
V2    a queue whose gate is open in every entry gets the gate walk's position   moderate  none in this release: the RTL is unchanged                                 ``make bench_misses`` (run
      as its window close, so a 2,048-byte head cannot take a later head's                                                                                           open_gate), which fails
      space while another long frame streams, and misses its follow
V3    the branch match of shift has one delay cell of about 0.37 ns, so which   moderate  the shift budget (specification, section 9.4) allows for the cell on the   ``make clock_trees``
      side it delays depends on the placement                                             clk_tx side; a finer match is not made
V4    the timer carries a controller's enable latch arrival through the NAND    minor     the clock tree script cuts the pins that a latch drives and reports their  ``make clock_trees`` (four pins
      behind it into the tree, which read as a clock arrival 1.1 ns late                  count; release 1.2's figures are unchanged by the cut                      cut)
====  ========================================================================  ========  =========================================================================  ===============================

8 Review of release 1.4
=======================

Release 1.4 changes the architecture of the head dispatcher and the gate
walk, and the clock controllers' enable path. The table gives the failing
cases that simulation and reasoning found in release 1.3, the fix of
release 1.4 and the run that covers it.

====  ========================================================================  ========  =========================================================================  ===============================
ID    Failing case                                                              Severity  Fix                                                                        Covered by
====  ========================================================================  ========  =========================================================================  ===============================
W1    a descriptor whose record waits for an owed frame or a status place       serious   the ring is parked and other heads load; a record needs one free place     runs dispatch_gap,
      stops the head dispatcher, so other queues' heads are neither loaded                as a release does, and a release gives way at the last place               dispatch_order, dispatch_credit
      nor released
W2    a RING_CFG flush leaves the dropped head as the comparator tree's winner  serious   the queue is masked after a flush as after a release                       run ring_cfg_race
      for a few cycles, and a release then sends another frame's data
W3    an error beat right behind the last good beat of a descriptor fetch       moderate  the index comes from the position the beats have reached                   run fetch_fault_index
      names a descriptor already run in the kind-5 record
W4    resets of one domain alone lose ring positions and run descriptors        serious   completed positions, pending ring updates, unwritten records and the last  runs reset_pairs,
      twice                                                                               slot read not valid are kept over a reset of one domain alone               reset_tx_positions
W5    the gate walk takes 7 cycles an entry, stalls on a queue with two stored  serious   3 cycles an entry, a queue that needs a third window is walked again       runs gate_pace, gate_step,
      windows, acts on steps only at rest and keeps old windows past a change             later, any step back resyncs, windows end at a change time                 gate_pairs, gate_back,
                                                                                                                                                                     gate_change
W6    a head read stalled at the cache port holds back the queue whose next     moderate  the stalled read gives way to the queue with the read-ahead                run next_head
      head is already read ahead
W7    a reset asserted near a clock edge cuts the controller's pulse short      serious   the enable reaches the gate's latch through a flop on the falling edge,    ``make occ_timed_sim``; open:
                                                                                          and so does test_mode's cut of it                                          the controller testbench's
                                                                                                                                                                     latch input check
W8    the clk_tx side takes rst_sys_n's assertion without a synchronizer        serious   one sys_in_reset synchronizer feeds every clk_tx consumer                  ``make sys_reset_check``
====  ========================================================================  ========  =========================================================================  ===============================


9 Review of release 1.5
=======================

Release 1.5 changes how the gate walk shares its time between its front
and a walk again, and what the release compare takes from the windows. The
table gives the failing cases that simulation found in release 1.4, the
fix of release 1.5 and the run that covers it.

====  ========================================================================  ========  =========================================================================  ===============================
ID    Failing case                                                              Severity  Fix                                                                        Covered by
====  ========================================================================  ========  =========================================================================  ===============================
X1    with several queues that change their gates in every entry, the walk      serious   a walk again waits until the front is within 1,024 ns of its look-ahead,   run gate_behind
      again takes the walk's time and the front stays near W, so frames in a              passes the entries behind the front at one a cycle, opens windows only
      long window start late or never                                                     past a queue's last close and gives its open windows walk_pos as their
                                                                                          close
X2    a queue marked lost in the segment that takes a config change is walked   serious   the change is taken in a step of its own at the change time, so a queue    run gate_change_lost
      again under the new list from the old list's cycle start                            lost before it is walked again under the old list
X3    the release compare takes a window's opening and latest start from        serious   a tree winner counts only where its queue's window is shown and did not    run gate_mixed
      different windows while a queue is walked again                                     move between the cycles that the two values come from
X4    frames are released across a change time while it is computed             serious   no window is shown from the write of CONFIG_CHANGE until the change time   run gate_computing
                                                                                          is known and the front has not passed it
X5    a failed fetch cut off by a reset of clk_tx alone turns the last beat of  serious   the failed-fetch flag clears while clk_tx is reset alone                   run fetch_fault_reset
      the next fetch of any ring into an error
X6    a rising test_mode changes the functional latch's input at any phase,     serious   test_mode cuts the enable ahead of the falling-edge flop                   the controller testbench's
      which gave a 129 to 439 ps pulse                                                                                                                               latch input check, ``make
                                                                                                                                                                     occ_timed_sim``
====  ========================================================================  ========  =========================================================================  ===============================


10 Review of release 1.6
========================

Release 1.6 changes when the gate walk's front yields to a walk again and
what a PTP step back does to a change that the walk has taken. The table
gives the failing cases that simulation found in release 1.5 and in the
RTL after it, the fix of release 1.6 and the run that covers it
(``make bench_extra`` at four and eight queues).

====  ========================================================================  ========  =========================================================================  ===============================
ID    Failing case                                                              Severity  Fix                                                                        Covered by
====  ========================================================================  ========  =========================================================================  ===============================
Y1    with queues marked lost in the first entries after a change taken with a  serious   short of its look-ahead and of a pending change time, the front steps 16   run gate_lost_pace
      short lead, a walk again waits until the front nears its look-ahead, so             entries after each walk again, which then starts once a lost queue has
      a frame of a lost queue starts up to 512 ns after its window opens                  room
Y2    a forward jump of W that needs no resync leaves a flag set, so the next   serious   a forward jump counts for a resync only while it leaves the front behind   run gate_jump_walk
      walk again resyncs the walk and a frame is released across a change time            W
Y3    after a PTP step back to before a change time that the walk has taken,    serious   the old list's values are kept until W reaches the change time, a resync   run gate_step_change
      the new list's gates act at once                                                    to a W before it gives the change back, and the copy starts only then
Y4    after a PTP step, the walks again of Y1 keep the front from gaining on    serious   from a resync or a jump of W until the front first nears its look-ahead,   run gate_step_follow
      W, so frames in a window that the front closes start up to 11.4 us late             it yields only to a lost queue whose head holds a frame, and only while
                                                                                          no head waits in a window that the front closes
====  ========================================================================  ========  =========================================================================  ===============================
