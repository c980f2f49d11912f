// ----------------------------------------------------------------
// scan_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------
`timescale 1ns / 1ps

module scan_tb;

  // ----------------------------------------------------------------
  // Sizes and clocks
  // ----------------------------------------------------------------

  localparam int  CHAINS      = 16;
  localparam int  WARMUP      = 16;
  localparam int  COMPARE     = 1024;
  localparam int  MIN_COMPARE = 256;
  localparam int  READS       = 32;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TX_PERIOD   = 12.8;
  localparam real SYS_PERIOD  = 11.111;

  logic              clk_tx    = 1'b0;
  logic              clk_sys   = 1'b0;
  logic              scan_clk  = 1'b0;
  logic              rst_tx_n  = 1'b1;
  logic              rst_sys_n = 1'b1;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional clocks run throughout, because each clock controller
  // hands its output to scan_clk only after its functional side has
  // acknowledged the shift request
  always #(TX_PERIOD / 2) clk_tx = !clk_tx;
  always #(SYS_PERIOD / 2) clk_sys = !clk_sys;

  // ----------------------------------------------------------------
  // Design, functional inputs held low
  // ----------------------------------------------------------------

  txe dut (
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_rid     (4'h0),
    .axi_rdata   (64'h0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .sts_data    (),
    .sts_valid   (),
    .sts_ready   (1'b0),
    .tx_data     (),
    .tx_keep     (),
    .tx_last     (),
    .tx_valid    (),
    .tx_ready    (1'b0),
    .ptp_time    (64'h0)
  );

  // ----------------------------------------------------------------
  // Chain table and streams
  // ----------------------------------------------------------------

  int    expected_length [CHAINS];
  string chain_clock     [CHAINS];
  logic  stimulus        [CHAINS][];
  logic  response        [CHAINS][];
  int    misread         [CHAINS];
  int    shifts;
  int    read_edge;
  int    input_faults;

  initial begin
    int longest;
    longest      = 0;
    input_faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = -1;
        input_faults++;
      end
      if (!$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), chain_clock[chain])) begin
        chain_clock[chain] = "unknown";
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    shifts = longest + COMPARE;
  end

  // Pseudo-random stream of one chain, seeded by its number
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ----------------------------------------------------------------
  // Flop contents in the last shifts
  // ----------------------------------------------------------------

  // After each of the last READS edges, the flop listed at a position
  // must hold the bit shifted in that many edges earlier, which holds
  // the list to the netlist
  function automatic void record_position(int chain, int position, logic value);
    if (value !== stimulus[chain][read_edge - position]) begin
      misread[chain]++;
    end
  endfunction

  `include "scan_positions.svh"

  // ----------------------------------------------------------------
  // Shift cycle
  // ----------------------------------------------------------------

  // scan_in changes and scan_out is sampled in the middle of the low
  // phase, so every sample is the chain's last flop before the edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    #(SCAN_PERIOD / 4);
    seen    = scan_out;
    scan_in = bits;
    #(SCAN_PERIOD / 4);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    logic [31:0]       state [CHAINS];
    int                failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      misread[chain]  = 0;
      stimulus[chain] = new[shifts];
      response[chain] = new[shifts];
      state[chain]    = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int t = 0; t < shifts; t++) begin
        state[chain]       = next_state(state[chain]);
        stimulus[chain][t] = state[chain][16];
      end
    end

    // Mission mode first, so that both clock controllers leave reset
    // state through their test_mode clear rather than through rst_n
    repeat (16) @(posedge clk_sys);
    #1;
    test_mode = 1'b1;
    scan_en   = 1'b1;

    // The controllers pass scan_clk from about the sixth edge on
    repeat (WARMUP) shift('0, seen);

    for (int t = 0; t < shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = stimulus[chain][t];
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][t] = seen[chain];
      end
      if (t >= shifts - READS) begin
        read_edge = t;
        read_positions();
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) begin
        failed++;
      end
    end

    if (failed == 0 && input_faults == 0) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // ----------------------------------------------------------------
  // Chain check
  // ----------------------------------------------------------------

  // The measured length is the smallest delay at which the whole response
  // after it equals the stimulus, over at least MIN_COMPARE shifts
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= shifts - MIN_COMPARE; delay++) begin
      int t;
      for (t = delay; t < shifts; t++) begin
        if (response[chain][t] !== stimulus[chain][t - delay]) begin
          break;
        end
      end
      if (t == shifts) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic bit check_chain(int chain);
    int    length;
    int    measured;
    int    compared;
    int    mismatches;
    int    unknown;
    int    rises;
    int    falls;
    bit    pass;
    string measured_text;
    string clock_text;

    length     = expected_length[chain];
    measured   = measured_length(chain);
    compared   = 0;
    mismatches = 0;
    unknown    = 0;
    rises      = 0;
    falls      = 0;

    if (length > 0 && length <= shifts - MIN_COMPARE) begin
      for (int t = length; t < shifts; t++) begin
        compared++;
        if ($isunknown(response[chain][t])) begin
          unknown++;
        end
        if (response[chain][t] !== stimulus[chain][t - length]) begin
          mismatches++;
        end
        if (t > length && stimulus[chain][t - length] && !stimulus[chain][t - length - 1]) begin
          rises++;
        end
        if (t > length && !stimulus[chain][t - length] && stimulus[chain][t - length - 1]) begin
          falls++;
        end
      end
    end

    pass = length > 0 && measured == length && compared >= MIN_COMPARE && mismatches == 0 && unknown == 0
           && rises > 0 && falls > 0 && misread[chain] == 0;
    measured_text = measured < 0 ? "none" : $sformatf("%0d", measured);
    clock_text    = chain_clock[chain];
    while (clock_text.len() < 8) begin
      clock_text = {clock_text, " "};
    end

    $display("chain %2d  %s  length %4d  measured %4s  compared %4d  rises %3d  falls %3d  mismatches %4d  unknown %4d  misread %4d  %s",
             chain, clock_text, length, measured_text, compared, rises, falls, mismatches, unknown, misread[chain],
             pass ? "PASS" : "FAIL");
    if (length <= 0) begin
      $display("chain %2d  no length given", chain);
    end
    return pass;
  endfunction

endmodule
