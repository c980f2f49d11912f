// ----------------------------------------------------------------
// four_state_tb.sv : control outputs known from reset onwards
// ----------------------------------------------------------------
`timescale 1ps / 1ps

module four_state_tb;

  localparam int TX_HIGH   = 6400;
  localparam int TX_LOW    = 6400;
  localparam int SYS_HIGH  = 5556;
  localparam int SYS_LOW   = 5555;
  localparam int TX_PERIOD  = TX_HIGH + TX_LOW;
  localparam int SYS_PERIOD = SYS_HIGH + SYS_LOW;

  localparam int     MEMORY_WORDS = 65536;
  localparam longint PTP_BASE_PS  = 64'd1_000_000_000;
  localparam longint WATCHDOG     = 2_000_000_000;

  // ================================================================
  // Block ports
  // ================================================================

  logic clk_tx;
  logic clk_sys;
  logic rst_tx_n;
  logic rst_sys_n;

  logic [15:0] scan_out;
  logic [3:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic        axi_rlast;
  logic [63:0] sts_data;
  logic        sts_valid;
  logic [31:0] tx_data;
  logic [3:0]  tx_keep;
  logic        tx_last;
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] ptp_time;

  txe dut (
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rid     (4'h0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (2'b00),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .sts_data    (sts_data),
    .sts_valid   (sts_valid),
    .sts_ready   (1'b1),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .ptp_time    (ptp_time)
  );

  // ================================================================
  // Random draws
  // ================================================================

  int seed;
  int state;
  int tx_phase;
  int sys_phase;

  function automatic int draw(int low, int high);
    return low + int'($unsigned($random(state)) % (high - low + 1));
  endfunction

  // ================================================================
  // Clocks and PTP time
  // ================================================================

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

  longint ptp_ps;

  always @(posedge clk_tx) begin
    ptp_ps   = ptp_ps + TX_PERIOD;
    ptp_time <= 64'(ptp_ps / 1000);
  end

  // ================================================================
  // Memory behind the read port
  // ================================================================

  // Every burst is answered in order from the memory image, one beat per
  // cycle from the cycle after its address. The slave is reset with
  // rst_sys_n and then drops every burst it holds.
  logic [63:0] memory [MEMORY_WORDS];
  logic [39:0] burst_addresses [$];
  int          burst_lengths [$];
  int          beat;
  int          bursts;

  always @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      burst_addresses.delete();
      burst_lengths.delete();
      beat = 0;
      axi_rvalid <= 1'b0;
      axi_rlast  <= 1'b0;
      axi_rdata  <= '0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          void'(burst_addresses.pop_front());
          void'(burst_lengths.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (axi_arvalid === 1'b1 && !$isunknown({axi_araddr, axi_arlen})) begin
        burst_addresses.push_back(axi_araddr);
        burst_lengths.push_back(int'(axi_arlen));
        bursts++;
      end
      if (burst_addresses.size() > 0) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= memory[int'((burst_addresses[0] >> 3) + beat) % MEMORY_WORDS];
        axi_rlast  <= beat == burst_lengths[0];
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
      end
    end
  end

  // ================================================================
  // MAC and status sink
  // ================================================================

  // The MAC holds tx_ready low for five cycles after each last word
  int gap;
  int frames;
  int records;

  always @(posedge clk_tx) begin
    if (tx_valid === 1'b1 && tx_ready && tx_last === 1'b1) begin
      gap = 5;
      frames++;
    end else if (gap > 0) begin
      gap--;
    end
    tx_ready <= gap == 0;
  end

  always @(posedge clk_sys) begin
    if (sts_valid === 1'b1) records++;
  end

  // ================================================================
  // Checks
  // ================================================================

  logic armed;
  int   errors;
  int   errors_in_reset;
  int   tx_samples;
  int   sys_samples;

  function automatic void flag(string text);
    errors++;
    if (rst_tx_n !== 1'b1 || rst_sys_n !== 1'b1) errors_in_reset++;
    if (errors <= 20) $display("error at %0d ps: %s", $time, text);
  endfunction

  // Control outputs of each domain, and the payload that must be known
  // while its valid is high
  wire [5:0]  tx_control  = {tx_valid, tx_last, tx_keep};
  wire [22:0] sys_control = {axi_arvalid, axi_rready, sts_valid, axi_arid, scan_out};

  function automatic void check_tx(string when);
    if ($isunknown(tx_control)) begin
      flag($sformatf("%s: tx_valid %b tx_last %b tx_keep %b", when, tx_valid, tx_last, tx_keep));
    end
    if (tx_valid === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_keep[lane] && $isunknown(tx_data[8 * lane +: 8])) flag($sformatf("%s: tx_data %h", when, tx_data));
      end
    end
    if (rst_tx_n === 1'b0 && tx_valid !== 1'b0) flag($sformatf("%s: tx_valid not low in reset", when));
  endfunction

  function automatic void check_sys(string when);
    if ($isunknown(sys_control)) begin
      flag($sformatf("%s: axi_arvalid %b axi_rready %b sts_valid %b axi_arid %b scan_out %b",
                     when, axi_arvalid, axi_rready, sts_valid, axi_arid, scan_out));
    end
    if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arlen})) begin
      flag($sformatf("%s: axi_araddr %h axi_arlen %h", when, axi_araddr, axi_arlen));
    end
    if (sts_valid === 1'b1 && $isunknown(sts_data)) flag($sformatf("%s: sts_data %h", when, sts_data));
    if (rst_sys_n === 1'b0 && {axi_arvalid, axi_rready, sts_valid} !== 3'b000) begin
      flag($sformatf("%s: axi_arvalid %b axi_rready %b sts_valid %b, not low in reset", when, axi_arvalid, axi_rready,
                     sts_valid));
    end
  endfunction

  // Sampled at every edge of the port clocks, which run on through reset,
  // and at every change in between
  always @(posedge clk_tx) begin
    if (armed) begin
      check_tx("clk_tx edge");
      tx_samples++;
    end
  end

  always @(posedge clk_sys) begin
    if (armed) begin
      check_sys("clk_sys edge");
      sys_samples++;
    end
  end

  always @(tx_control) begin
    if (armed && $isunknown(tx_control)) check_tx("change");
  end

  always @(sys_control) begin
    if (armed && $isunknown(sys_control)) check_sys("change");
  end

  // ================================================================
  // Reset steps
  // ================================================================

  // Resets assert and release at any phase of either clock

  task automatic wait_tx_cycles(int cycles);
    repeat (cycles) @(posedge clk_tx);
    #(draw(500, TX_PERIOD - 500));
  endtask

  // Both ports low together, rst_sys_n released first and rst_tx_n some
  // cycles later, as at power-up
  task automatic full_reset(int cycles);
    rst_tx_n  = 1'b0;
    rst_sys_n = 1'b0;
    wait_tx_cycles(cycles);
    rst_sys_n = 1'b1;
    wait_tx_cycles(draw(4, 20));
    rst_tx_n = 1'b1;
  endtask

  task automatic tx_reset(int cycles);
    rst_tx_n = 1'b0;
    wait_tx_cycles(cycles);
    rst_tx_n = 1'b1;
  endtask

  task automatic sys_reset(int cycles);
    rst_sys_n = 1'b0;
    repeat (cycles) @(posedge clk_sys);
    #(draw(500, SYS_PERIOD - 500));
    rst_sys_n = 1'b1;
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  string memory_file;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("memory=%s", memory_file)) memory_file = "tests/cases/workload.mem";
    state     = seed;
    tx_phase  = draw(0, TX_PERIOD - 1);
    sys_phase = draw(0, SYS_PERIOD - 1);
    $display("seed %0d: clk_tx phase %0d ps, clk_sys phase %0d ps, memory %s", seed, tx_phase, sys_phase,
             memory_file);

    for (int word = 0; word < MEMORY_WORDS; word++) memory[word] = '0;
    $readmemh(memory_file, memory);

    clk_tx    = 1'b0;
    clk_sys   = 1'b0;
    ptp_ps    = PTP_BASE_PS;
    ptp_time  = 64'(PTP_BASE_PS / 1000);
    tx_ready  = 1'b1;
    rst_tx_n  = 1'b0;
    rst_sys_n = 1'b0;
    armed     = 1'b0;

    fork
      run_tx_clock();
      run_sys_clock();
    join_none

    // A reset reaches the output flops through the reset synchronizer's
    // flops, and each takes 1 ns in the cell models
    #10000;
    armed = 1'b1;
    check_tx("after reset assertion");
    check_sys("after reset assertion");

    full_reset(draw(10, 30));
    wait_tx_cycles(3000);
    $display("after power-up: %0d frames, %0d bursts, %0d status records", frames, bursts, records);

    // Each domain alone, in mid-traffic
    tx_reset(draw(4, 10));
    wait_tx_cycles(1500);
    $display("after clk_tx reset: %0d frames, %0d bursts, %0d status records", frames, bursts, records);
    sys_reset(draw(4, 10));
    wait_tx_cycles(1500);
    $display("after clk_sys reset: %0d frames, %0d bursts, %0d status records", frames, bursts, records);

    full_reset(draw(10, 30));
    wait_tx_cycles(1000);
    $display("after full reset: %0d frames, %0d bursts, %0d status records", frames, bursts, records);

    // A stretch with no traffic proves nothing about the outputs in use
    if (frames == 0 || bursts == 0 || records == 0) flag("no traffic on one of the streams");

    $display("samples: %0d at clk_tx edges, %0d at clk_sys edges", tx_samples, sys_samples);
    if (errors == 0) begin
      $display("FOUR-STATE PASS seed %0d", seed);
      $finish;
    end else begin
      $display("FOUR-STATE FAIL seed %0d, %0d errors, %0d of them with a reset asserted", seed, errors,
               errors_in_reset);
      $fatal(1, "unknown control outputs");
    end
  end

  initial begin
    #(WATCHDOG);
    $display("FOUR-STATE FAIL seed %0d: watchdog", seed);
    $fatal(1, "watchdog");
  end

endmodule
