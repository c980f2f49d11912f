// ----------------------------------------------------------------
// occ_tb.sv : clock controller mode changes on the whole block
// ----------------------------------------------------------------
`timescale 1ps / 1ps

module occ_tb;

  localparam int TX_HIGH   = 6400;
  localparam int TX_LOW    = 6400;
  localparam int SYS_HIGH  = 5556;
  localparam int SYS_LOW   = 5555;
  localparam int SCAN_HIGH = 20000;
  localparam int SCAN_LOW  = 20000;

  localparam int TX_PERIOD   = TX_HIGH + TX_LOW;
  localparam int SYS_PERIOD  = SYS_HIGH + SYS_LOW;
  localparam int SCAN_PERIOD = SCAN_HIGH + SCAN_LOW;

  localparam longint WATCHDOG = 400_000_000;

  // With the layout's delays (TIMED) an output edge may follow its clock
  // port by up to LATENCY, and every phase may be short by the clock's
  // setup uncertainty. LATENCY stays below the shortest functional phase.
  // A reset asserts at any phase of the functional clock and reaches the
  // controllers' registers within the 11.111 ns that the constraints give
  // the reset ports, so one whole functional pulse may still follow it.
  // REACTION is that bound and 1 ns for the enable flop and the gate.
`ifdef TIMED
  localparam bit TIMED       = 1'b1;
  localparam int LATENCY     = 5000;
  localparam int TX_MARGIN   = 380;
  localparam int SYS_MARGIN  = 330;
  localparam int SCAN_MARGIN = 1000;
  localparam int REACTION    = 12111;
`else
  localparam bit TIMED       = 1'b0;
  localparam int LATENCY     = 0;
  localparam int TX_MARGIN   = 1;
  localparam int SYS_MARGIN  = 1;
  localparam int SCAN_MARGIN = 1;
  localparam int REACTION    = 2000;
`endif

  // With delays the test pins keep to the tester's timing. scan_en
  // changes from 5 to 20 ns after a rising scan_clk edge (its port budget
  // is 20 ns), and test_mode at least 7 ns away from both scan_clk edges,
  // because it reaches the clk_sys controller 6 ns after its pin at the
  // slow corner. The checks start once the power-up reset has reached
  // the clock gates.
  localparam int SCAN_EN_FIRST = TIMED ? 5000 : 500;
  localparam int SCAN_EN_LAST  = TIMED ? 20000 : SCAN_PERIOD - 500;
  localparam int TEST_GUARD    = TIMED ? 7000 : 500;
  localparam int ARM_TIME      = TIMED ? 20000 : 2000;

  // ================================================================
  // Block and idle ports
  // ================================================================

  logic clk_tx;
  logic clk_sys;
  logic scan_clk;
  logic rst_tx_n;
  logic rst_sys_n;
  logic test_mode;
  logic scan_en;

  logic [15:0] scan_out;
  logic [3:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_rready;
  logic [63:0] sts_data;
  logic        sts_valid;
  logic [31:0] tx_data;
  logic [3:0]  tx_keep;
  logic        tx_last;
  logic        tx_valid;

  txe dut (
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rid     (4'h0),
    .axi_rdata   (64'h0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .sts_data    (sts_data),
    .sts_valid   (sts_valid),
    .sts_ready   (1'b1),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .tx_valid    (tx_valid),
    .tx_ready    (1'b1),
    .ptp_time    (64'h0)
  );

  // ================================================================
  // Monitors on both controller outputs
  // ================================================================

  int   tx_phase;
  int   sys_phase;
  int   scan_phase;
  logic armed;

  occ_monitor #(
    .NAME        ("occ_tx"),
    .FUNC_HIGH   (TX_HIGH),
    .FUNC_LOW    (TX_LOW),
    .SCAN_HIGH   (SCAN_HIGH),
    .SCAN_LOW    (SCAN_LOW),
    .LATENCY     (LATENCY),
    .FUNC_MARGIN (TX_MARGIN),
    .SCAN_MARGIN (SCAN_MARGIN),
    .REACTION    (REACTION)
  ) tx_monitor (
`ifdef NETLIST
    .clk_out         (dut.\u_occ_tx.clk_out ),
    .func_gate_input (dut.\u_occ_tx.u_func_latch.u_cell .D),
    .func_latched    (dut.\u_occ_tx.u_func_latch.u_cell .Q),
    .scan_latched    (dut.\u_occ_tx.u_scan_latch.u_cell .Q),
`else
    .clk_out         (dut.u_occ_tx.clk_out),
    .func_gate_input (dut.u_occ_tx.func_enable_fall),
    .func_latched    (dut.u_occ_tx.func_latched),
    .scan_latched    (dut.u_occ_tx.scan_latched),
`endif
    .clk_func   (clk_tx),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_tx_n),
    .func_phase (tx_phase),
    .scan_phase (scan_phase),
    .armed      (armed)
  );

  occ_monitor #(
    .NAME        ("occ_sys"),
    .FUNC_HIGH   (SYS_HIGH),
    .FUNC_LOW    (SYS_LOW),
    .SCAN_HIGH   (SCAN_HIGH),
    .SCAN_LOW    (SCAN_LOW),
    .LATENCY     (LATENCY),
    .FUNC_MARGIN (SYS_MARGIN),
    .SCAN_MARGIN (SCAN_MARGIN),
    .REACTION    (REACTION)
  ) sys_monitor (
`ifdef NETLIST
    .clk_out         (dut.\u_occ_sys.clk_out ),
    .func_gate_input (dut.\u_occ_sys.u_func_latch.u_cell .D),
    .func_latched    (dut.\u_occ_sys.u_func_latch.u_cell .Q),
    .scan_latched    (dut.\u_occ_sys.u_scan_latch.u_cell .Q),
`else
    .clk_out         (dut.u_occ_sys.clk_out),
    .func_gate_input (dut.u_occ_sys.func_enable_fall),
    .func_latched    (dut.u_occ_sys.func_latched),
    .scan_latched    (dut.u_occ_sys.scan_latched),
`endif
    .clk_func   (clk_sys),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_sys_n),
    .func_phase (sys_phase),
    .scan_phase (scan_phase),
    .armed      (armed)
  );

  // ================================================================
  // Scan branch closing after test_mode falls
  // ================================================================

  // The scan branch's latched enable falls at once when test_mode falls
  // from shift, and its delay from the pin sets how far test_mode must
  // stay from the scan_clk edges
`ifdef TIMED
  longint test_fall_at;
  longint tx_close_delay;
  longint sys_close_delay;

  always @(negedge test_mode) test_fall_at = $time;

  always @(negedge dut.\u_occ_tx.u_scan_latch.u_cell .Q) begin
    if (!test_mode && $time - test_fall_at < SCAN_LOW) begin
      tx_close_delay = tx_close_delay > $time - test_fall_at ? tx_close_delay : $time - test_fall_at;
    end
  end

  always @(negedge dut.\u_occ_sys.u_scan_latch.u_cell .Q) begin
    if (!test_mode && $time - test_fall_at < SCAN_LOW) begin
      sys_close_delay = sys_close_delay > $time - test_fall_at ? sys_close_delay : $time - test_fall_at;
    end
  end
`endif

  // ================================================================
  // Random draws
  // ================================================================

  int seed;
  int state;
  int load_count;
  int load_errors;

  function automatic int draw(int low, int high);
    return low + int'($unsigned($random(state)) % (high - low + 1));
  endfunction

  // The FIFO loads draw from a stream of their own, so that the pin and
  // clock stimulus of a seed stays the same with and without them
  int load_state;

  function automatic int draw_load(int low, int high);
    return low + int'($unsigned($random(load_state)) % (high - low + 1));
  endfunction

  // The swept resets come last and draw from a stream of their own, so
  // that every seed runs its earlier stimulus as before they were added
  int sweep_state;

  function automatic int draw_sweep(int low, int high);
    return low + int'($unsigned($random(sweep_state)) % (high - low + 1));
  endfunction

  // ================================================================
  // FIFO pointers in the loaded states
  // ================================================================

  // A test program must load each clock-crossing FIFO as mission mode
  // leaves it, with both sides open and every copy of a pointer at or one
  // step behind the register it copies. Otherwise a capture pulse of one
  // domain can write the entry under a valid read of the other and change
  // a bank gate's enable at any phase of that domain's pulse. The chains
  // are 849 flops long and each shift here moves them by a few places, so
  // the last shift edge takes these registers from the testbench, as if
  // the pattern had placed the values in the chains. The bad case
  // (+skip_fifo_load) leaves them to the shift.
  typedef struct packed {
    logic [4:0] wr_binary;
    logic [4:0] wr_gray;
    logic [4:0] wr_meta;
    logic [4:0] wr_stable;
    logic [4:0] wr_seen;
    logic [4:0] rd_binary;
    logic [4:0] rd_gray;
    logic [4:0] rd_meta;
    logic [4:0] rd_stable;
    logic [4:0] rd_seen;
  } fifo_pointers_t;

`ifdef TIMED
  `include "fifo_pointers.svh"

  function automatic logic [4:0] gray(int value);
    return 5'(value ^ (value >> 1));
  endfunction

  // From the write side's copy of the read pointer up to the write
  // pointer, each register is at or one step past the one before it,
  // the occupancy fills the rest, and the span stays within the depth
  task automatic draw_fifo_pointers();
    for (int fifo = 0; fifo < FIFO_COUNT; fifo++) begin
      int depth;
      int step [8];
      int value [8];
      int used;
      depth = FIFO_DEPTH[fifo];
      used  = 0;
      for (int place = 1; place < 8; place++) begin
        if (place == 4) continue;
        step[place] = draw_load(0, 1);
        used += step[place];
      end
      step[4]  = draw_load(0, depth - used);
      value[0] = draw_load(0, 2 * depth - 1);
      for (int place = 1; place < 8; place++) value[place] = (value[place - 1] + step[place]) % (2 * depth);
      fifo_load[fifo].rd_seen   = 5'(value[0]);
      fifo_load[fifo].rd_stable = gray(value[1]);
      fifo_load[fifo].rd_meta   = gray(value[2]);
      fifo_load[fifo].rd_binary = 5'(value[3]);
      fifo_load[fifo].rd_gray   = gray(value[3]);
      fifo_load[fifo].wr_seen   = 5'(value[4]);
      fifo_load[fifo].wr_stable = gray(value[5]);
      fifo_load[fifo].wr_meta   = gray(value[6]);
      fifo_load[fifo].wr_binary = 5'(value[7]);
      fifo_load[fifo].wr_gray   = gray(value[7]);
      if (load_count < 3) begin
        $display("%s load at %0d ps: read %0d, write %0d, copies of read %0d %0d %0d, of write %0d %0d %0d",
                 FIFO_NAME[fifo], $time, value[3], value[7], value[2], value[1], value[0],
                 value[6], value[5], value[4]);
      end
    end
    load_count++;
  endtask
`endif

  // ================================================================
  // Clocks
  // ================================================================

  // scan_clk keeps its grid while stopped, so that a stop only drops
  // pulses, as a tester does between shift and capture
  logic scan_run;
  int   scan_edges;

  task automatic run_tx_clock();
    #(tx_phase);
    forever begin
      clk_tx = 1'b1;
      #(TX_HIGH);
      clk_tx = 1'b0;
      #(TX_LOW);
    end
  endtask

  task automatic run_sys_clock();
    #(sys_phase);
    forever begin
      clk_sys = 1'b1;
      #(SYS_HIGH);
      clk_sys = 1'b0;
      #(SYS_LOW);
    end
  endtask

  task automatic run_scan_clock();
    #(scan_phase);
    forever begin
      if (scan_run) begin
        scan_edges++;
        scan_clk = 1'b1;
      end
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(SCAN_LOW);
    end
  endtask

  // ================================================================
  // Stimulus steps
  // ================================================================

  // Changes land at least 0.5 ns away from the edges of the clock they
  // are timed to, and at any phase of the other clocks

  task automatic wait_tx_cycles(int cycles);
    repeat (cycles) @(posedge clk_tx);
    #(draw(500, TX_PERIOD - 500));
  endtask

  // Waits to a point from first to last ps after a rising edge of the
  // scan_clk grid, whether scan_clk runs or not
  task automatic to_scan_offset(int first, int last);
    longint offset;
    longint target;
    offset = ($time - scan_phase) % SCAN_PERIOD;
    target = draw(first, last);
    #((target - offset + SCAN_PERIOD) % SCAN_PERIOD);
  endtask

  task automatic in_scan_low_phase();
    if (TIMED) begin
      to_scan_offset(SCAN_HIGH + TEST_GUARD, SCAN_PERIOD - TEST_GUARD);
    end else if (scan_run) begin
      @(negedge scan_clk);
      #(draw(500, SCAN_LOW - 500));
    end else begin
      #(draw(500, SCAN_PERIOD - 500));
      if (scan_clk) begin
        @(negedge scan_clk);
        #(draw(500, SCAN_LOW - 500));
      end
    end
  endtask

  task automatic pulse_tx_reset(int cycles);
    @(posedge clk_tx);
    #(draw(500, TX_PERIOD - 500));
    rst_tx_n = 1'b0;
    repeat (cycles) @(posedge clk_tx);
    #(draw(500, TX_PERIOD - 500));
    rst_tx_n = 1'b1;
  endtask

  task automatic pulse_sys_reset(int cycles);
    @(posedge clk_sys);
    #(draw(500, SYS_PERIOD - 500));
    rst_sys_n = 1'b0;
    repeat (cycles) @(posedge clk_sys);
    #(draw(500, SYS_PERIOD - 500));
    rst_sys_n = 1'b1;
  endtask

  // Both ports low together, released in either order
  task automatic pulse_both_resets(int cycles);
    #(draw(500, TX_PERIOD));
    rst_tx_n = 1'b0;
    #(draw(0, 3000));
    rst_sys_n = 1'b0;
    repeat (cycles) @(posedge clk_tx);
    #(draw(500, TX_PERIOD - 500));
    if (draw(0, 1)) rst_tx_n = 1'b1;
    else rst_sys_n = 1'b1;
    #(draw(500, 4 * TX_PERIOD));
    rst_tx_n  = 1'b1;
    rst_sys_n = 1'b1;
  endtask

  // Both ports low together for at least 8 clk_tx cycles, rst_sys_n
  // released first, as at power-up
  task automatic full_reset();
    #(draw(500, TX_PERIOD));
    rst_tx_n  = 1'b0;
    rst_sys_n = 1'b0;
    repeat (draw(8, 12)) @(posedge clk_tx);
    #(draw(500, TX_PERIOD - 500));
    rst_sys_n = 1'b1;
    #(draw(500, 4 * TX_PERIOD));
    rst_tx_n = 1'b1;
  endtask

  // ================================================================
  // Resets of one domain alone at swept phases
  // ================================================================

  // Each series asserts one reset port alone at SWEEP_PHASES points
  // spread over the period of one clock, from its rising edge at the pin.
  // The seed shifts the points by a fraction of their spacing, so that
  // SWEEP_SEEDS seeds step through each period in 50 ps (clk_tx) and
  // 43 ps (clk_sys). The window in which a reset can cut a pulse is under
  // a nanosecond wide, and a random phase seldom lands in it.
  localparam int SWEEP_PHASES = 16;
  localparam int SWEEP_SEEDS  = 16;

  int swept_count [2][2];

  task automatic sweep_reset(bit sys_port, bit against_sys);
    int period;
    int point;
    int phase;
    period = against_sys ? SYS_PERIOD : TX_PERIOD;
    for (int step = 0; step < SWEEP_PHASES; step++) begin
      point = step * SWEEP_SEEDS + seed % SWEEP_SEEDS;
      phase = 1 + point * (period - 2) / (SWEEP_PHASES * SWEEP_SEEDS);
      if (against_sys) @(posedge clk_sys);
      else @(posedge clk_tx);
      #(phase);
      if (sys_port) rst_sys_n = 1'b0;
      else rst_tx_n = 1'b0;
      swept_count[sys_port][against_sys]++;
      $display("swept reset at %0d ps: %s alone, %0d ps after a rising %s edge", $time,
               sys_port ? "rst_sys_n" : "rst_tx_n", phase, against_sys ? "clk_sys" : "clk_tx");

      // Released at any phase, and asserted again once its controller has
      // passed pulses for a few cycles
      if (sys_port) begin
        repeat (draw_sweep(2, 4)) @(posedge clk_sys);
        #(draw_sweep(500, SYS_PERIOD - 500));
        rst_sys_n = 1'b1;
        repeat (draw_sweep(7, 9)) @(posedge clk_sys);
      end else begin
        repeat (draw_sweep(2, 4)) @(posedge clk_tx);
        #(draw_sweep(500, TX_PERIOD - 500));
        rst_tx_n = 1'b1;
        repeat (draw_sweep(7, 9)) @(posedge clk_tx);
      end
    end
  endtask

  task automatic swept_resets();
    sweep_reset(1'b0, 1'b0);
    sweep_reset(1'b0, 1'b1);
    sweep_reset(1'b1, 1'b1);
    sweep_reset(1'b1, 1'b0);
    repeat (draw_sweep(10, 20)) @(posedge clk_tx);
  endtask

  // ================================================================
  // test_mode rising at swept phases
  // ================================================================

  // Each series raises test_mode in mission mode at SWEEP_PHASES points
  // over the period of one clock, stepped by the seed as the resets are,
  // with scan_clk stopped low and scan_en low. test_mode stays high until
  // both functional branches have stopped, and falls at any phase.
  int swept_test_count [2];

  task automatic sweep_test_mode(bit against_sys);
    int period;
    int point;
    int phase;
    period = against_sys ? SYS_PERIOD : TX_PERIOD;
    for (int step = 0; step < SWEEP_PHASES; step++) begin
      point = step * SWEEP_SEEDS + seed % SWEEP_SEEDS;
      phase = 1 + point * (period - 2) / (SWEEP_PHASES * SWEEP_SEEDS);
      if (against_sys) @(posedge clk_sys);
      else @(posedge clk_tx);
      #(phase);
      test_mode = 1'b1;
      swept_test_count[against_sys]++;
      $display("swept test_mode rise at %0d ps: %0d ps after a rising %s edge", $time, phase,
               against_sys ? "clk_sys" : "clk_tx");
      repeat (draw_sweep(6, 8)) @(posedge clk_tx);
      #(draw_sweep(500, TX_PERIOD - 500));
      test_mode = 1'b0;
      repeat (draw_sweep(8, 10)) @(posedge clk_tx);
    end
  endtask

  task automatic swept_test_mode();
    scan_run = 1'b0;
    if (scan_clk) @(negedge scan_clk);
    repeat (draw_sweep(4, 8)) @(posedge clk_tx);
    sweep_test_mode(1'b0);
    sweep_test_mode(1'b1);
    repeat (draw_sweep(10, 20)) @(posedge clk_tx);
  endtask

  task automatic mission_resets();
    pulse_tx_reset(draw(2, 8));
    wait_tx_cycles(draw(10, 20));
    pulse_sys_reset(draw(2, 8));
    wait_tx_cycles(draw(10, 20));
    pulse_both_resets(draw(2, 8));
    wait_tx_cycles(draw(10, 20));
  endtask

  // test_mode rises with scan_en low while scan_clk is held low, and
  // scan_en rises once the functional branches have stopped, before
  // scan_clk runs again
  task automatic enter_test();
    scan_run = 1'b0;
    in_scan_low_phase();
    test_mode = 1'b1;
    #(draw(2 * TX_PERIOD, 3 * SCAN_PERIOD));
    scan_en = 1'b1;
    #(draw(500, 3 * SCAN_PERIOD));
    scan_run = 1'b1;
  endtask

  // Shift for a number of scan_clk edges, with a reset (0 clk_tx, 1
  // clk_sys, 2 both) after the shift pulses have started. The step ends
  // just after a shift edge. In test mode the resets reach the registers
  // without a synchronizer, so the tester changes them only with scan_clk
  // stopped (shift constraints), and scan_clk starts again two periods
  // after the last change.
  task automatic shift(int edges, int reset_kind);
    int target;
    scan_run = 1'b1;
    target   = scan_edges + edges;
    if (reset_kind >= 0) begin
      repeat (7) @(posedge scan_clk);
      @(negedge scan_clk);
      scan_run = 1'b0;
      #(draw(500, SCAN_PERIOD - 500));
      case (reset_kind)
        0: pulse_tx_reset(draw(1, 3));
        1: pulse_sys_reset(draw(1, 3));
        default: pulse_both_resets(draw(1, 2));
      endcase
      #(2 * SCAN_PERIOD);
      to_scan_offset(SCAN_HIGH + 500, SCAN_PERIOD - 500);
      scan_run = 1'b1;
    end
    while (scan_edges < target - 1) @(posedge scan_clk);
`ifdef TIMED
    @(negedge scan_clk);
    draw_fifo_pointers();
    if (!$test$plusargs("skip_fifo_load")) hold_fifo_pointers();
    @(posedge scan_clk);
    fork
      begin
        int wrong;
        @(negedge scan_clk);
        free_fifo_pointers();
        wrong = wrong_fifo_pointers();
        if (wrong != 0) begin
          $display("FIFO load at %0d ps: %0d registers missed their values", $time, wrong);
          load_errors++;
        end
      end
    join_none
`else
    @(posedge scan_clk);
`endif
  endtask

  // Called just after the last shift edge. scan_en falls within that
  // cycle and the next edges are triggers. scan_clk then stops until the
  // capture pulses have ended (the sixth functional edge after the last
  // trigger), because scan_en reaches every bank gate's test enable and
  // a rise ahead of a capture pulse would open every bank for it.
  task automatic capture(int count, int idle_cycles);
    int target;
    #(draw(SCAN_EN_FIRST, SCAN_EN_LAST));
    scan_en = 1'b0;
    target  = scan_edges + count;
    wait (scan_edges == target);
    scan_run = 1'b0;
    #((2 + idle_cycles) * SCAN_PERIOD + draw(SCAN_EN_FIRST, SCAN_EN_LAST));
    scan_en  = 1'b1;
    scan_run = 1'b1;
  endtask

  // Leave test mode from shift, right after a shift edge. scan_en falls
  // in the high phase and test_mode in the low phase of the same scan_clk
  // cycle, so no trigger comes between the last shift edge and the exit.
  task automatic exit_from_shift();
    #(draw(SCAN_EN_FIRST, SCAN_HIGH - 500));
    scan_en = 1'b0;
    in_scan_low_phase();
    test_mode = 1'b0;
    #(draw(500, 2 * SCAN_PERIOD));
    if (draw(0, 1)) scan_run = 1'b0;
  endtask

  // Leave test mode after a capture, once scan_clk has stopped and the
  // pulses have ended
  task automatic exit_from_capture(int count);
    int target;
    #(draw(SCAN_EN_FIRST, SCAN_EN_LAST));
    scan_en = 1'b0;
    target  = scan_edges + count;
    wait (scan_edges == target);
    scan_run = 1'b0;
    #(draw(3 * SCAN_PERIOD, 5 * SCAN_PERIOD));
    in_scan_low_phase();
    test_mode = 1'b0;
    #(draw(500, 2 * SCAN_PERIOD));
    if (draw(0, 1)) scan_run = 1'b1;
  endtask

  // Test pin and reset changes, for the timing check reports
  always @(rst_tx_n or rst_sys_n or test_mode or scan_en or armed) begin
    if (armed) $display("pins at %0d ps: rst_tx_n %b rst_sys_n %b test_mode %b scan_en %b",
                        $time, rst_tx_n, rst_sys_n, test_mode, scan_en);
  end

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state       = seed;
    load_state  = seed + 1_000_003;
    sweep_state = seed + 2_000_003;

    // Independent phases of the three clocks
    tx_phase   = draw(0, TX_PERIOD - 1);
    sys_phase  = draw(0, SYS_PERIOD - 1);
    scan_phase = draw(0, SCAN_PERIOD - 1);
    $display("seed %0d: clk_tx phase %0d ps, clk_sys phase %0d ps, scan_clk phase %0d ps",
             seed, tx_phase, sys_phase, scan_phase);

    clk_tx     = 1'b0;
    clk_sys    = 1'b0;
    scan_clk   = 1'b0;
    scan_edges = 0;
    scan_run   = draw(0, 1);
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    rst_tx_n   = 1'b0;
    rst_sys_n  = 1'b0;
    armed      = 1'b0;

    fork
      run_tx_clock();
      run_sys_clock();
      run_scan_clock();
    join_none

    // Power-up reset, released in either order. The checks start once
    // the reset has passed the two flops between rst_n and the gate.
    #(ARM_TIME);
    armed = 1'b1;
    #(draw(100_000, 200_000));
    if (draw(0, 1)) begin
      pulse_sys_reset(0);
      pulse_tx_reset(0);
    end else begin
      rst_tx_n = 1'b1;
      #(draw(500, 100_000));
      rst_sys_n = 1'b1;
    end
    rst_tx_n  = 1'b1;
    rst_sys_n = 1'b1;
    wait_tx_cycles(draw(20, 40));

    // Two rounds, one leaving test mode from shift and one after a capture
    for (int round = 0; round < 2; round++) begin
      bit leave_from_shift;
      leave_from_shift = round == (seed % 2);

      mission_resets();

      // The rule's bad case raises scan_en ahead of test_mode
      #(draw(500, 10 * TX_PERIOD));
      if ($test$plusargs("mission_scan_en")) begin
        scan_en = 1'b1;
        #(draw(500, 5 * TX_PERIOD));
      end
      enter_test();
      shift(draw(6, 10), -1);

      // The last loop has two triggers and a reset of both domains in
      // its shift, so that every run covers them
      for (int loop = draw(3, 5); loop > 0; loop--) begin
        capture(loop == 1 || draw(0, 3) == 0 ? 2 : 1, draw(0, 2));
        if (loop == 1) shift(draw(9, 12), 2);
        else if (draw(0, 2) == 0) shift(draw(9, 12), draw(0, 2));
        else shift(draw(6, 12), -1);
      end

      if (leave_from_shift) begin
        exit_from_shift();
      end else begin
        capture(draw(0, 3) == 0 ? 2 : 1, draw(0, 1));
        shift(draw(6, 9), -1);
        exit_from_capture(draw(0, 3) == 0 ? 2 : 1);
      end

      // The scan test leaves every register as its last pattern left it,
      // and a reset of one domain alone keeps the configuration and the
      // status FIFO pointers, so mission mode starts with a full reset
      full_reset();
      wait_tx_cycles(draw(30, 60));
    end

    swept_resets();
    swept_test_mode();

    // Results
    tx_monitor.finish_checks();
    sys_monitor.finish_checks();
    $display("resets of one domain alone: rst_tx_n %0d against clk_tx and %0d against clk_sys, rst_sys_n %0d against clk_sys and %0d against clk_tx",
             swept_count[0][0], swept_count[0][1], swept_count[1][1], swept_count[1][0]);
    $display("test_mode rises at swept phases: %0d against clk_tx, %0d against clk_sys",
             swept_test_count[0], swept_test_count[1]);
`ifdef TIMED
    $display("scan enable low after test_mode falls: occ_tx %0d ps, occ_sys %0d ps", tx_close_delay, sys_close_delay);
`endif
`ifdef TIMED
    $display("FIFO loads: %0d, %0d with registers off their values", load_count, load_errors);
`endif
    if (tx_monitor.errors + sys_monitor.errors + load_errors == 0) begin
      $display("OCC PASS seed %0d", seed);
      $finish;
    end else begin
      $display("OCC FAIL seed %0d", seed);
      $fatal(1, "clock controller checks failed");
    end
  end

  initial begin
    #(WATCHDOG);
    $display("OCC FAIL seed %0d: watchdog", seed);
    $fatal(1, "watchdog");
  end

endmodule
