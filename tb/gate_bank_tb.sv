// ----------------------------------------------------------------
// gate_bank_tb.sv : gated bank clocks through capture and mode changes
// ----------------------------------------------------------------
`timescale 1ps / 1ps

module gate_bank_tb;

  localparam int TX_HIGH   = 6400;
  localparam int TX_LOW    = 6400;
  localparam int SYS_HIGH  = 5556;
  localparam int SYS_LOW   = 5555;
  localparam int SCAN_HIGH = 20000;
  localparam int SCAN_LOW  = 20000;

  localparam int TX_PERIOD   = TX_HIGH + TX_LOW;
  localparam int SYS_PERIOD  = SYS_HIGH + SYS_LOW;
  localparam int SCAN_PERIOD = SCAN_HIGH + SCAN_LOW;

  localparam longint WATCHDOG = 600_000_000;

  // A runt is a phase at a bank register shorter than the clock's half
  // period less its setup uncertainty, which is all that the timing
  // budget lets a phase lose. The same limits hold the clock controller
  // outputs. A functional pulse passed by a gate must also keep the high
  // phase of the controller pulse it came from within SKEW_OF_PHASE, the
  // difference in rise and fall delay that a tree and a gate copy add.
  localparam int TX_MIN_HIGH   = TX_HIGH - 380;
  localparam int TX_MIN_LOW    = TX_LOW - 380;
  localparam int SYS_MIN_HIGH  = SYS_HIGH - 330;
  localparam int SYS_MIN_LOW   = SYS_LOW - 330;
  localparam int SCAN_MIN_HIGH = SCAN_HIGH - 1000;
  localparam int SKEW_OF_PHASE = 300;

  // Controller output edges follow their clock port by at most
  // OCC_LATENCY, and a register's clock edge follows the controller
  // output by at most TREE_LATENCY. Both stay below the shortest
  // functional phase, so an edge always belongs to the last pulse.
  localparam int OCC_LATENCY  = 5000;
  localparam int TREE_LATENCY = 5000;

  // Every gate cell clocked from a clock controller is watched through
  // one copy, the one with the most registers, and all of that copy's
  // registers. Every watched clock pin slows the whole simulation, so the
  // other copies are left to the timing check reports. The capture states
  // come from a generated list, each set so that a group of banks has its
  // enable true at the first capture pulse, and from the hand-made state 0
  // below. Every enable comes from the design's own logic and no net is
  // forced.
  //
  // State 0 and the banks whose enables and values it was made for:
  //
  //   u_status.u_transmit_gate  clk_tx   done_valid, a flop that falls
  //                                      after the first pulse
  //   u_sts_fifo entries        clk_tx   write pointer and room, with the
  //                                      FIFO's write valid as hold mux
  //   u_status.u_stream_gate    clk_sys  sts_valid, which rises at the
  //                                      first pulse, and the read count
  //   u_fetch.u_beat_gate       clk_sys  rready and the axi_rvalid port
  //   u_data_fifo entries       clk_sys  write pointer and room; 20 to 26
  //                                      copies each, 425 to 652 um apart
  //
  // The status FIFO is written at entry 5 and read at entry 2, and the
  // data FIFO is empty with both pointers at 9.
  localparam int STATUS_WRITE = 5;
  localparam int STATUS_READ  = 2;
  localparam int DATA_POINTER = 9;

  // ================================================================
  // Block and ports
  // ================================================================

  logic        clk_tx;
  logic        clk_sys;
  logic        scan_clk;
  logic        rst_tx_n;
  logic        rst_sys_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic        axi_rvalid;
  logic        axi_arready;
  logic        sts_ready;
  logic        tx_ready;
  logic [63:0] axi_rdata;
  logic [3:0]  axi_rid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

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

  // In state 0 no read is accepted and no stream or status word is
  // taken, so that the FIFO pointers of the loaded state stay where they
  // were put. A generated state sets the four handshake inputs itself.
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
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .sts_data    (sts_data),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .ptp_time    (64'h0)
  );

  // ================================================================
  // Bank, copy and chain tables
  // ================================================================

  string  bank_name     [];
  int     bank_domain   [];
  bit     bank_always   [];
  int     bank_copies   [][$];
  int     bank_registers[][$];
  string  copy_name     [];
  int     copy_bank     [];
  string  register_name [];
  int     register_bit  [];
  int     register_copy [];
  int     flop_chain    [string];
  int     flop_position [string];
  int     chain_length  [16];
  string  chain_flop    [16][];
  bit [3:0] state_ports     [int];
  string    state_predicted [int];

  // ================================================================
  // Error report
  // ================================================================

  int errors;

  function automatic void flag(string text);
    errors++;
    if (errors <= 40) $display("error at %0d ps: %s", $time, text);
  endfunction

  int bank_errors [];

  function automatic void bank_flag(int bank, string text);
    bank_errors[bank]++;
    flag(text);
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // ================================================================
  // Windows and expected controller pulses
  // ================================================================

  // Domain 0 is clk_tx and domain 1 clk_sys. In mission mode every port
  // edge from the fourth after test_mode falls gives one controller
  // pulse. In test mode a shift window gives one pulse per scan_clk edge
  // from the sixth, a capture window two per trigger, and idle time none.
  typedef enum int {MISSION, IDLE, SHIFT, CAPTURE} window_t;

  window_t window;
  bit      armed;

  // Copies and registers are watched edge by edge, but for most of each
  // load (see load_state)
  bit      watching;
  int      watched_from [2];
  longint  idle_from;
  longint  steady_from;
  int      shift_edges;
  int      triggers;

  int      occ_count      [2];
  longint  occ_rise_at    [2];
  longint  occ_fall_at    [2];
  longint  occ_high       [2][8];
  int      window_pulses  [2];
  longint  port_edges     [2][$];
  int      mission_edges  [2];
  int      mission_passed [2];

  task automatic port_rise(int domain);
    if (armed && window == MISSION && $time >= steady_from) begin
      if (port_edges[domain].size() > 0) begin
        flag($sformatf("%s: port edge at %0d ps gave no controller pulse",
                       domain ? "clk_sys" : "clk_tx", port_edges[domain][0]));
        port_edges[domain].delete();
      end
      port_edges[domain].push_back($time);
      mission_edges[domain]++;
    end
  endtask

  always @(posedge clk_tx) port_rise(0);
  always @(posedge clk_sys) port_rise(1);

  task automatic occ_edge(int domain, logic value);
    if (value === 1'b1) begin
      if (armed && watching && occ_count[domain] > watched_from[domain]) pulse_done(domain);
      copies_clocked[domain]  = 0;
      registers_owed[domain]  = 0;
      registers_taken[domain] = 0;
      occ_count[domain]++;
      occ_rise_at[domain] = $time;
      window_pulses[domain]++;
      if (armed && window == MISSION && port_edges[domain].size() > 0
          && $time - port_edges[domain][0] <= OCC_LATENCY) begin
        void'(port_edges[domain].pop_front());
        mission_passed[domain]++;
      end else if (armed && window == MISSION && $time >= steady_from + OCC_LATENCY) begin
        flag($sformatf("%s: controller pulse with no port edge", domain ? "clk_sys" : "clk_tx"));
      end
      if (armed && window == IDLE && $time > idle_from) begin
        flag($sformatf("%s: controller pulse in test mode with no trigger or shift", domain ? "clk_sys" : "clk_tx"));
      end
    end else if (value === 1'b0) begin
      occ_fall_at[domain] = $time;
      occ_high[domain][occ_count[domain] % 8] = $time - occ_rise_at[domain];
    end else if (armed) begin
      flag($sformatf("%s controller output unknown", domain ? "clk_sys" : "clk_tx"));
    end
  endtask

  always @(dut.\u_occ_tx.clk_out ) occ_edge(0, dut.\u_occ_tx.clk_out );
  always @(dut.\u_occ_sys.clk_out ) occ_edge(1, dut.\u_occ_sys.clk_out );

  task automatic close_window();
    for (int domain = 0; domain < 2; domain++) begin
      string clock;
      clock = domain ? "clk_sys" : "clk_tx";
      if (window == SHIFT && window_pulses[domain] != shift_edges - 5) begin
        flag($sformatf("%s: %0d shift pulses for %0d scan_clk edges", clock, window_pulses[domain], shift_edges));
      end
      if (window == CAPTURE && window_pulses[domain] != 2 * triggers) begin
        flag($sformatf("%s: %0d capture pulses for %0d triggers", clock, window_pulses[domain], triggers));
      end
      window_pulses[domain] = 0;
      port_edges[domain].delete();
    end
    shift_edges = 0;
    triggers    = 0;
  endtask

  task automatic open_window(window_t next);
    close_window();
    window = next;
  endtask

  // ================================================================
  // Gate copies and registers
  // ================================================================

  // A copy samples its bank's enable (the net that the design's logic
  // drives, ahead of the buffers to the copies' GATE pins) and scan_en at
  // its rising clock edge, when the latch closes. The copy's registers
  // must then take that pulse exactly when either was true, each as one
  // edge within TREE_LATENCY of the controller output and with whole
  // phases.
  int     copy_pulse    [];
  bit     copy_open     [];
  int     copy_hits     [];
  int     copy_size     [];
  string  copy_pattern  [];
  int     domain_copies [2];

  // Edges of the last pulse, counted so that a pulse is searched copy by
  // copy only when a count is short
  int     copies_clocked   [2];
  int     registers_owed   [2];
  int     registers_taken  [2];
  int     register_pulse  [];
  longint register_rise_at [];
  longint register_fall_at [];
  int     register_edges  [];
  bit     register_high   [];

  longint tree_latency_min [2];
  longint tree_latency_max [2];
  longint func_high_min    [2];
  longint func_high_max    [2];
  longint func_low_min     [2];
  longint scan_high_min    [2];
  longint phase_change_max [2];
  int     register_pulses  [2];

  function automatic int copy_domain(int copy);
    return bank_domain[copy_bank[copy]];
  endfunction

  function automatic string register_key(int register);
    if (register_bit[register] < 0) return register_name[register];
    return $sformatf("%s[%0d]", register_name[register], register_bit[register]);
  endfunction

  task automatic copy_clock(int copy, logic value);
    int    domain;
    logic  enable;
    domain = copy_domain(copy);
    if (value !== 1'b1) return;
    if (armed && $time - occ_rise_at[domain] > TREE_LATENCY) begin
      bank_flag(copy_bank[copy], $sformatf("%s: clock edge with no controller pulse", copy_name[copy]));
    end
    if (armed && copy_pulse[copy] == occ_count[domain]) begin
      bank_flag(copy_bank[copy], $sformatf("%s: two clock edges for one controller pulse", copy_name[copy]));
    end
    enable = copy_enable(copy);
    if (armed && enable !== 1'b0 && enable !== 1'b1 && scan_en !== 1'b1) begin
      bank_flag(copy_bank[copy], $sformatf("%s: enable unknown", copy_name[copy]));
    end
    if (copy_pulse[copy] != occ_count[domain]) copies_clocked[domain]++;
    copy_pulse[copy] = occ_count[domain];
    copy_open[copy]  = enable === 1'b1 || scan_en === 1'b1;
    copy_hits[copy]  = 0;
    if (copy_open[copy]) registers_owed[domain] += copy_size[copy];
    if (window == CAPTURE) copy_pattern[copy] = {copy_pattern[copy], enable === 1'b1 ? "1" : "0"};
  endtask

  task automatic register_clock(int register, logic value);
    int     copy;
    int     domain;
    int     pulse;
    longint high;
    longint low;
    copy   = register_copy[register];
    domain = copy_domain(copy);
    pulse  = occ_count[domain];

    if (value !== 1'b0 && value !== 1'b1) begin
      if (armed) bank_flag(copy_bank[copy], $sformatf("%s: clock unknown", register_key(register)));
      return;
    end
    if (value === register_high[register]) return;
    register_high[register] = value;

    if (value) begin
      if (armed) begin
        if ($time - occ_rise_at[domain] > TREE_LATENCY || pulse == 0) begin
          bank_flag(copy_bank[copy], $sformatf("%s: clock edge with no controller pulse", register_key(register)));
        end else if (copy_pulse[copy] != pulse) begin
          bank_flag(copy_bank[copy], $sformatf("%s: clock edge before its copy's edge", register_key(register)));
        end else if (!copy_open[copy]) begin
          bank_flag(copy_bank[copy], $sformatf("%s: clock edge through a closed gate (pulse %0d)", register_key(register), pulse));
        end
        if (register_pulse[register] == pulse) bank_flag(copy_bank[copy], $sformatf("%s: two clock edges for one pulse", register_key(register)));
        low = $time - register_fall_at[register];
        if (low < (domain ? SYS_MIN_LOW : TX_MIN_LOW)) bank_flag(copy_bank[copy], $sformatf("%s: low phase of %0d ps", register_key(register), low));
        func_low_min[domain] = smaller(func_low_min[domain], low);
        tree_latency_min[domain] = smaller(tree_latency_min[domain], $time - occ_rise_at[domain]);
        tree_latency_max[domain] = larger(tree_latency_max[domain], $time - occ_rise_at[domain]);
        if (window == CAPTURE) register_edges[register]++;
        register_pulses[domain]++;
      end
      if (copy_pulse[copy] == pulse) begin
        copy_hits[copy]++;
        if (copy_open[copy] && register_pulse[register] != pulse) registers_taken[domain]++;
      end
      register_pulse[register]   = pulse;
      register_rise_at[register] = $time;
    end else begin
      high = $time - register_rise_at[register];
      if (armed && register_pulse[register] == pulse) begin
        longint source;
        longint change;
        source = occ_high[domain][pulse % 8];
        change = high > source ? high - source : source - high;
        phase_change_max[domain] = larger(phase_change_max[domain], change);
        if (source > SCAN_HIGH / 2) begin
          scan_high_min[domain] = smaller(scan_high_min[domain], high);
          if (high < SCAN_MIN_HIGH) bank_flag(copy_bank[copy], $sformatf("%s: scan pulse of %0d ps", register_key(register), high));
        end else begin
          func_high_min[domain] = smaller(func_high_min[domain], high);
          func_high_max[domain] = larger(func_high_max[domain], high);
          if (high < (domain ? SYS_MIN_HIGH : TX_MIN_HIGH)) bank_flag(copy_bank[copy], $sformatf("%s: high phase of %0d ps", register_key(register), high));
        end
        if (change > SKEW_OF_PHASE) bank_flag(copy_bank[copy], $sformatf("%s: high phase of %0d ps from a controller pulse of %0d ps",
                                                   register_key(register), high, source));
      end
      register_fall_at[register] = $time;
    end
  endtask

  // Every register of an open copy took the last pulse; runs at the next
  // controller pulse, when every edge of the last one has arrived
  task automatic pulse_done(int domain);
    int clocked;
    int owed;
    int taken;
    clocked = copies_clocked[domain];
    owed    = registers_owed[domain];
    taken   = registers_taken[domain];
    if (clocked == domain_copies[domain] && owed == taken) return;
    for (int copy = 0; copy < copy_pulse.size(); copy++) begin
      if (copy_domain(copy) != domain) continue;
      if (copy_pulse[copy] != occ_count[domain]) begin
        if (occ_count[domain] > 0) bank_flag(copy_bank[copy], $sformatf("%s: no clock edge for controller pulse %0d",
                                                  copy_name[copy], occ_count[domain]));
      end else if (copy_open[copy] && copy_hits[copy] != copy_size[copy]) begin
        for (int register = 0; register < register_copy.size(); register++) begin
          if (register_copy[register] == copy && register_pulse[register] != occ_count[domain]) begin
            bank_flag(copy_bank[copy], $sformatf("%s: clock edge lost at pulse %0d", register_key(register), occ_count[domain]));
          end
        end
      end
    end
  endtask

  // ================================================================
  // Loaded state
  // ================================================================

  logic   state_bits [string];
  int     state;
  int     seed;
  int     shares;
  int     generated;
  logic [63:0] first_rdata;
  logic [63:0] second_rdata;

  `include "gate_banks.svh"

  function automatic int draw(int low, int high);
    return low + int'($unsigned($random(state)) % (high - low + 1));
  endfunction

  function automatic void set_bits(string name, int width, logic [1023:0] value);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      state_bits[$sformatf("%s[%0d]", name, bit_index)] = value[bit_index];
    end
  endfunction

  function automatic void set_random(string name, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      state_bits[$sformatf("%s[%0d]", name, bit_index)] = draw(0, 1);
    end
  endfunction

  function automatic logic [7:0] gray(int value);
    return value ^ (value >> 1);
  endfunction

  // Every flop not named here is loaded with 0, which leaves the FIFO
  // handshakes open and every request of the other units low
  function automatic void capture_state();
    state_bits.delete();

    // Transmit record: done_valid loads it at the first pulse only
    state_bits["u_stream.done_valid"] = 1'b1;
    set_random("u_stream.done_record", 64);
    set_random("u_status.transmit_hold", 64);

    // Status FIFO write side on clk_tx: entry 5 opens at both pulses and
    // is written at the second, once transmit_held has risen
    set_random("u_sts_fifo.storage", 512);
    set_bits("u_sts_fifo.wr_binary", 4, STATUS_WRITE);
    set_bits("u_sts_fifo.wr_gray", 4, gray(STATUS_WRITE));
    set_bits("u_sts_fifo.u_rd_gray_sync.meta", 4, gray(STATUS_READ));
    set_bits("u_sts_fifo.u_rd_gray_sync.stable", 4, gray(STATUS_READ));
    set_bits("u_sts_fifo.rd_binary_seen", 4, STATUS_READ);

    // Status FIFO read side on clk_sys: entry 2 is shown at the first
    // pulse, after which sts_valid closes the stream gate
    set_bits("u_sts_fifo.rd_binary", 4, STATUS_READ);
    set_bits("u_sts_fifo.rd_gray", 4, gray(STATUS_READ));
    set_bits("u_sts_fifo.u_wr_gray_sync.meta", 4, gray(STATUS_WRITE));
    set_bits("u_sts_fifo.u_wr_gray_sync.stable", 4, gray(STATUS_WRITE));
    set_bits("u_sts_fifo.wr_binary_seen", 4, STATUS_WRITE);
    set_random("u_status.sts_data", 64);

    // Read beat: rready and axi_rvalid open its gate at both pulses
    state_bits["u_fetch.rready"] = 1'b1;
    set_random("u_fetch.beat_data", 64);
    set_random("u_fetch.beat_id", 4);
    state_bits["u_fetch.beat_refused"]    = draw(0, 1);
    state_bits["u_fetch.beat_burst_last"] = draw(0, 1);

    // Data FIFO empty at entry 9, which stays open with no write
    set_random("u_data_fifo.storage", 16 * 74);
    set_bits("u_data_fifo.wr_binary", 5, DATA_POINTER);
    set_bits("u_data_fifo.wr_gray", 5, gray(DATA_POINTER));
    set_bits("u_data_fifo.u_rd_gray_sync.meta", 5, gray(DATA_POINTER));
    set_bits("u_data_fifo.u_rd_gray_sync.stable", 5, gray(DATA_POINTER));
    set_bits("u_data_fifo.rd_binary_seen", 5, DATA_POINTER);
    set_bits("u_data_fifo.rd_binary", 5, DATA_POINTER);
    set_bits("u_data_fifo.rd_gray", 5, gray(DATA_POINTER));
    set_bits("u_data_fifo.u_wr_gray_sync.meta", 5, gray(DATA_POINTER));
    set_bits("u_data_fifo.u_wr_gray_sync.stable", 5, gray(DATA_POINTER));
    set_bits("u_data_fifo.wr_binary_seen", 5, DATA_POINTER);

    foreach (state_bits[name]) begin
      if (!flop_chain.exists(name)) flag($sformatf("%s is in no chain", name));
    end
  endfunction

  // A generated state sets the listed flops and leaves every other at 0
  function automatic void generated_state(int number);
    state_bits.delete();
    set_state_flops(number);
    foreach (state_bits[name]) begin
      if (!flop_chain.exists(name)) flag($sformatf("%s of state %0d is in no chain", name, number));
    end
  endfunction

  // Banks whose enables and values state 0 was made for
  function automatic bit made_for_state0(int bank);
    string name;
    name = bank_name[bank];
    return name == "u_status.u_transmit_gate" || name == "u_status.u_stream_gate" || name == "u_fetch.u_beat_gate"
        || name.substr(0, 16) == "u_sts_fifo.g_entr" || name.substr(0, 17) == "u_data_fifo.g_entr";
  endfunction

  // Value after the capture, from the loaded state and the AXI read
  // ports, as the RTL gives it
  function automatic logic expected_value(int register);
    string name;
    int    index;
    name  = register_name[register];
    index = register_bit[register];
    if (name == "u_status.transmit_hold") return state_bits[$sformatf("u_stream.done_record[%0d]", index)];
    if (name == "u_sts_fifo.storage" && index / 64 == STATUS_WRITE) begin
      return state_bits[$sformatf("u_stream.done_record[%0d]", index % 64)];
    end
    if (name == "u_status.sts_data") return state_bits[$sformatf("u_sts_fifo.storage[%0d]", STATUS_READ * 64 + index)];
    if (name == "u_fetch.beat_data") return second_rdata[index];
    if (name == "u_fetch.beat_id") return axi_rid[index];
    if (name == "u_fetch.beat_refused") return axi_rresp[1];
    if (name == "u_fetch.beat_burst_last") return axi_rlast;
    return state_bits[register_key(register)];
  endfunction

  // Enables at the two pulses, in the order of the pulses, with ? where
  // the state does not decide it. A generated state decides the first
  // pulse of every bank, and state 0 both pulses of the banks it was made
  // for. An always-enabled gate is open at both.
  function automatic string expected_pattern(int bank, int number);
    string name;
    string first;
    name = bank_name[bank];
    if (bank_always[bank]) return "11";
    if (number > 0) begin
      first = state_predicted[number].substr(bank, bank);
      return first == "x" ? "??" : {first, "?"};
    end
    if (!made_for_state0(bank)) return "??";
    if (name == "u_status.u_transmit_gate") return "10";
    if (name == "u_status.u_stream_gate") return "10";
    if (name == "u_fetch.u_beat_gate") return "11";
    if (name == $sformatf("u_sts_fifo.g_entry[%0d].u_entry_gate", STATUS_WRITE)) return "11";
    if (name == $sformatf("u_data_fifo.g_entry[%0d].u_entry_gate", DATA_POINTER)) return "11";
    return "00";
  endfunction

  // ================================================================
  // Clocks
  // ================================================================

  int   tx_phase;
  int   sys_phase;
  int   scan_phase;
  logic scan_run;

  // The netlist takes about 9 ns at the slow corner to settle from its
  // unknown start, and an edge inside that misses setup at bank gates. The
  // functional clocks start one period late, on the same grid, to avoid it.
  task automatic run_tx_clock();
    #(TX_PERIOD + tx_phase);
    forever begin
      clk_tx = 1'b1;
      #(TX_HIGH);
      clk_tx = 1'b0;
      #(TX_LOW);
    end
  endtask

  task automatic run_sys_clock();
    #(SYS_PERIOD + sys_phase);
    forever begin
      clk_sys = 1'b1;
      #(SYS_HIGH);
      clk_sys = 1'b0;
      #(SYS_LOW);
    end
  endtask

  // scan_clk keeps its grid while stopped
  task automatic run_scan_clock();
    #(scan_phase);
    forever begin
      if (scan_run) scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(SCAN_LOW);
    end
  endtask

  always @(posedge scan_clk) begin
    if (test_mode === 1'b1 && scan_en === 1'b1) begin
      if (window != SHIFT) open_window(SHIFT);
      shift_edges++;
    end else if (test_mode === 1'b1 && scan_en === 1'b0) begin
      if (window != CAPTURE) open_window(CAPTURE);
      triggers++;
    end
  end

  // ================================================================
  // Stimulus steps
  // ================================================================

  // Waits to a point from first to last ps after a rising edge of the
  // scan_clk grid
  task automatic to_scan_offset(int first, int last);
    longint offset;
    offset = ($time - scan_phase) % SCAN_PERIOD;
    #((draw(first, last) - offset + SCAN_PERIOD) % SCAN_PERIOD);
  endtask

  // Test pins change while scan_clk is stopped and the gates see no
  // clock, so scan_en never changes at a gate while its clock runs.
  // test_mode keeps 7 ns from the scan_clk grid, as the clock controller
  // needs.
  task automatic record_enables(string change);
    int open [2];
    string names;
    open  = '{0, 0};
    names = "";
    for (int bank = 0; bank < bank_name.size(); bank++) begin
      if (!bank_always[bank] && copy_enable(bank_copies[bank][0]) === 1'b1) begin
        open[bank_domain[bank]]++;
        names = {names, " ", bank_name[bank]};
      end
    end
    $display("%s with enable true:%s", change, names);
    if (open[0] == 0) flag($sformatf("no clk_tx bank enable true at %s", change));
    if (open[1] == 0) flag($sformatf("no clk_sys bank enable true at %s", change));
  endtask

  task automatic enter_test();
    scan_run = 1'b0;
    to_scan_offset(SCAN_HIGH + 7000, SCAN_PERIOD - 7000);
    record_enables("test_mode rise");
    test_mode = 1'b1;
    open_window(IDLE);
    idle_from = $time + 3 * TX_PERIOD;
    #(draw(4 * TX_PERIOD, 8 * TX_PERIOD));
    to_scan_offset(5000, 20000);
    scan_en = 1'b1;
  endtask

  // Loads the capture state through every chain. The first five edges
  // are held back by the clock controllers, so the bit for position p
  // goes in p edges before the last.
  // Copies and registers are watched over the last WATCHED_SHIFT edges
  // only, since every register takes every shift edge and a whole load
  // watched edge by edge would take most of the run time. The load as a
  // whole is checked by the loaded values.
  localparam int WATCHED_SHIFT = 16;

  task automatic load_state();
    int longest;
    longest = 0;
    foreach (chain_length[chain]) longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    scan_run = 1'b1;
    watching = 1'b0;
    for (int edge_index = -5; edge_index < longest; edge_index++) begin
      @(posedge scan_clk);
      if (edge_index == longest - WATCHED_SHIFT - 1) begin
        fork
          begin
            #(SCAN_HIGH + 5000);
            watching     = 1'b1;
            watched_from = occ_count;
          end
        join_none
      end
      #(10000);
      for (int chain = 0; chain < 16; chain++) begin
        int position;
        position = longest - 2 - edge_index;
        if (position >= 0 && position < chain_length[chain]) begin
          string name;
          name = chain_flop[chain][position];
          scan_in[chain] = state_bits.exists(name) ? state_bits[name] : 1'b0;
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end
    scan_run = 1'b0;
  endtask

  task automatic check_loaded();
    int wrong;
    wrong = 0;
    for (int register = 0; register < register_name.size(); register++) begin
      logic intended;
      intended = state_bits.exists(register_key(register)) ? state_bits[register_key(register)] : 1'b0;
      if (register_value(register) !== intended) begin
        wrong++;
        if (wrong <= 5) flag($sformatf("%s loaded as %b", register_key(register), register_value(register)));
      end
    end
    $display("load: %0d of %0d bank registers as intended", register_name.size() - wrong, register_name.size());
    if (wrong > 0) flag($sformatf("%0d bank registers not loaded as intended", wrong));
  endtask

  // The handshake inputs take the state's levels while scan_clk is
  // stopped, ahead of the trigger. The AXI read data changes after the
  // first capture pulse of clk_sys, at the next falling port edge, inside
  // its input budget.
  task automatic capture(int number);
    int start;
    bit [3:0] ports;
    ports = number > 0 ? state_ports[number] : 4'b0100;
    {axi_arready, axi_rvalid, sts_ready, tx_ready} = ports;
    to_scan_offset(5000, 20000);
    scan_en = 1'b0;
    for (int copy = 0; copy < copy_pattern.size(); copy++) copy_pattern[copy] = "";
    for (int register = 0; register < register_edges.size(); register++) register_edges[register] = 0;
    axi_rdata = first_rdata;
    start     = occ_count[1];
    scan_run  = 1'b1;
    @(posedge scan_clk);
    scan_run = 1'b0;
    wait (occ_count[1] == start + 1);
    @(negedge clk_sys);
    axi_rdata = second_rdata;
    #(draw(3 * SCAN_PERIOD, 5 * SCAN_PERIOD));
    open_window(IDLE);
    check_capture(number);
    {axi_arready, axi_rvalid, sts_ready, tx_ready} = 4'b0000;
  endtask

  // Pulses taken and values, bank by bank. Registers that took no edge
  // must hold the loaded value, and in state 0 the banks it was made for
  // must hold the values that the RTL gives.
  task automatic check_capture(int number);
    for (int bank = 0; bank < bank_name.size(); bank++) begin
      string  patterns [string];
      string  pattern;
      string  intended;
      int     fewest;
      int     most;
      int     wrong;
      int     expected;
      fewest   = 99;
      most     = 0;
      wrong    = 0;
      intended = expected_pattern(bank, number);
      foreach (bank_copies[bank][index]) begin
        int copy;
        copy = bank_copies[bank][index];
        patterns[copy_pattern[copy]] = copy_pattern[copy];
      end
      pattern  = copy_pattern[bank_copies[bank][0]];
      expected = 0;
      for (int index = 0; index < pattern.len(); index++) expected += pattern[index] == "1";
      foreach (patterns[seen]) begin
        bit differs;
        differs = seen.len() != 2;
        for (int index = 0; index < 2 && !differs; index++) begin
          differs = intended[index] != "?" && seen[index] != intended[index];
        end
        if (differs) begin
          bank_flag(bank, $sformatf("%s: enables %s at the capture pulses of state %0d, %s intended", bank_name[bank],
                                    seen, number, intended));
        end
      end
      if (patterns.size() != 1) bank_flag(bank, $sformatf("%s: copies saw %0d enable patterns", bank_name[bank], patterns.size()));
      foreach (bank_registers[bank][index]) begin
        int   register;
        logic value;
        register = bank_registers[bank][index];
        fewest   = register_edges[register] < fewest ? register_edges[register] : fewest;
        most     = register_edges[register] > most ? register_edges[register] : most;
        if (register_edges[register] != expected) begin
          bank_flag(bank, $sformatf("%s: %0d capture edges, %0d expected", register_key(register), register_edges[register], expected));
        end
        if (number == 0 && made_for_state0(bank)) begin
          value = expected_value(register);
        end else if (register_edges[register] == 0) begin
          value = state_bits.exists(register_key(register)) ? state_bits[register_key(register)] : 1'b0;
        end else begin
          continue;
        end
        if (register_value(register) !== value) begin
          wrong++;
          if (wrong <= 3) bank_flag(bank, $sformatf("%s: %b after the capture of state %0d, %b expected", register_key(register),
                                         register_value(register), number, value));
        end
      end
      $display("capture %2d %-45s %s %s  enables %s of %s  registers %3d  edges %0d to %0d of %0d  values wrong %0d",
               number, bank_name[bank], bank_domain[bank] ? "clk_sys" : "clk_tx ", bank_always[bank] ? "always" : "bank  ",
               pattern, intended, bank_registers[bank].size(), fewest, most, expected, wrong);
      if (pattern.len() == 2 && (pattern[0] == "1" || pattern[1] == "1")) seen_open[bank] = 1'b1;
      if (pattern.len() == 2 && (pattern[0] == "0" || pattern[1] == "0")) seen_closed[bank] = 1'b1;
    end
    captures++;
  endtask

  bit seen_open   [];
  bit seen_closed [];
  int captures;

  // Leaves test mode after a capture, with scan_en low, so that the
  // enables alone decide the first functional pulses
  task automatic exit_after_capture();
    axi_rvalid = 1'b0;
    to_scan_offset(SCAN_HIGH + 7000, SCAN_PERIOD - 7000);
    record_enables("test_mode fall after capture");
    steady_from = $time + OCC_LATENCY + 4 * TX_PERIOD;
    test_mode   = 1'b0;
    open_window(MISSION);
  endtask

  // Leaves test mode right after the last shift edge, with scan_clk
  // stopped. scan_en falls first, while test_mode is still high, and no
  // scan_clk edge comes before test_mode falls, so the controllers leave
  // from shift.
  task automatic exit_from_shift();
    axi_rvalid = 1'b0;
    scan_en    = 1'b0;
    to_scan_offset(SCAN_HIGH + 7000, SCAN_HIGH + 9000);
    record_enables("test_mode fall from shift");
    steady_from = $time + OCC_LATENCY + 4 * TX_PERIOD;
    test_mode   = 1'b0;
    open_window(MISSION);
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shares=%d", shares)) shares = 1;
    if (!$value$plusargs("generated=%d", generated)) generated = 1;
    state = seed;

    bank_name      = new[BANKS];
    bank_errors    = new[BANKS];
    bank_domain    = new[BANKS];
    bank_always    = new[BANKS];
    bank_copies    = new[BANKS];
    bank_registers = new[BANKS];
    seen_open      = new[BANKS];
    seen_closed    = new[BANKS];
    copy_name     = new[COPIES];
    copy_bank     = new[COPIES];
    register_name = new[REGISTERS];
    register_bit  = new[REGISTERS];
    register_copy = new[REGISTERS];
    describe_banks();
    describe_chains();
    describe_states();
    foreach (copy_bank[copy]) begin
      bank_copies[copy_bank[copy]].push_back(copy);
      domain_copies[bank_domain[copy_bank[copy]]]++;
    end
    foreach (register_copy[register]) bank_registers[copy_bank[register_copy[register]]].push_back(register);
    foreach (chain_length[chain]) chain_flop[chain] = new[chain_length[chain]];
    foreach (flop_chain[name]) chain_flop[flop_chain[name]][flop_position[name]] = name;

    copy_pulse   = new[copy_name.size()];
    copy_open    = new[copy_name.size()];
    copy_hits    = new[copy_name.size()];
    copy_size    = new[copy_name.size()];
    copy_pattern = new[copy_name.size()];
    register_pulse   = new[register_name.size()];
    register_rise_at = new[register_name.size()];
    register_fall_at = new[register_name.size()];
    register_edges   = new[register_name.size()];
    register_high    = new[register_name.size()];
    foreach (register_copy[register]) copy_size[register_copy[register]]++;
    for (int domain = 0; domain < 2; domain++) begin
      tree_latency_min[domain] = 64'h7fff_ffff;
      func_high_min[domain]    = 64'h7fff_ffff;
      func_low_min[domain]     = 64'h7fff_ffff;
      scan_high_min[domain]    = 64'h7fff_ffff;
    end

    tx_phase   = draw(0, TX_PERIOD - 1);
    sys_phase  = draw(0, SYS_PERIOD - 1);
    scan_phase = draw(0, SCAN_PERIOD - 1);
    $display("seed %0d: clk_tx phase %0d ps, clk_sys phase %0d ps, scan_clk phase %0d ps",
             seed, tx_phase, sys_phase, scan_phase);
    $display("banks %0d, gate copies %0d, registers %0d", bank_name.size(), copy_name.size(), register_name.size());

    clk_tx     = 1'b0;
    clk_sys    = 1'b0;
    scan_clk   = 1'b0;
    scan_run   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    rst_tx_n   = 1'b0;
    rst_sys_n  = 1'b0;
    axi_rvalid = 1'b0;
    axi_arready = 1'b0;
    sts_ready  = 1'b0;
    tx_ready   = 1'b0;
    axi_rdata  = '0;
    axi_rid    = draw(0, 15);
    axi_rresp  = draw(0, 3);
    axi_rlast  = draw(0, 1);
    window     = MISSION;
    armed      = 1'b0;
    watching   = 1'b1;

    fork
      run_tx_clock();
      run_sys_clock();
      run_scan_clock();
    join_none

    // Power-up reset, then mission mode
    #(draw(100_000, 200_000));
    rst_tx_n = 1'b1;
    #(draw(500, 50_000));
    rst_sys_n = 1'b1;
    #(10 * TX_PERIOD);
    steady_from = $time;
    armed = 1'b1;
    #(draw(30, 50) * TX_PERIOD);

    // The generated states of this seed's share, then state 0. Even seeds
    // leave test mode after its capture, odd seeds from shift with state 0
    // loaded again.
    first_rdata  = {$random(state), $random(state)};
    second_rdata = {$random(state), $random(state)};
    enter_test();
    for (int number = 1; number <= STATES; number++) begin
      if (!generated || (number - 1) % shares != (seed - 1) % shares) continue;
      generated_state(number);
      load_state();
      check_loaded();
      capture(number);
      to_scan_offset(5000, 20000);
      scan_en = 1'b1;
    end
    capture_state();
    load_state();
    check_loaded();
    capture(0);
    if (seed % 2 == 0) begin
      exit_after_capture();
    end else begin
      to_scan_offset(5000, 20000);
      scan_en = 1'b1;
      capture_state();
      load_state();
      exit_from_shift();
    end
    #(draw(40, 60) * TX_PERIOD);

    // The last pulse of each domain is checked once its edges have
    // arrived, ahead of the next pulse
    fork
      begin
        @(posedge dut.\u_occ_tx.clk_out );
        #(TREE_LATENCY);
        pulse_done(0);
      end
      begin
        @(posedge dut.\u_occ_sys.clk_out );
        #(TREE_LATENCY);
        pulse_done(1);
      end
    join
    armed = 1'b0;

    // Results
    for (int domain = 0; domain < 2; domain++) begin
      string clock;
      clock = domain ? "clk_sys" : "clk_tx";
      if (mission_passed[domain] != mission_edges[domain] - port_edges[domain].size()) begin
        flag($sformatf("%s: %0d of %0d mission edges passed", clock, mission_passed[domain], mission_edges[domain]));
      end
      $display("%s: register edges %0d, mission edges %0d passed %0d, register latency %0d to %0d ps",
               clock, register_pulses[domain], mission_edges[domain], mission_passed[domain],
               tree_latency_min[domain], tree_latency_max[domain]);
      $display("%s: functional high %0d to %0d ps, low from %0d ps, scan high from %0d ps, phase change up to %0d ps",
               clock, func_high_min[domain], func_high_max[domain], func_low_min[domain], scan_high_min[domain],
               phase_change_max[domain]);
    end
    begin
      int open_count;
      int closed_count;
      open_count   = 0;
      closed_count = 0;
      foreach (seen_open[bank]) begin
        open_count   += seen_open[bank];
        closed_count += seen_closed[bank];
      end
      $display("captures %0d: enables seen true at %0d and false at %0d of %0d gates", captures, open_count,
               closed_count, bank_name.size());
    end
    for (int bank = 0; bank < bank_name.size(); bank++) begin
      if (bank_errors[bank] > 0) $display("%s: %0d errors", bank_name[bank], bank_errors[bank]);
    end
    if (errors == 0) begin
      $display("GATE BANK PASS seed %0d", seed);
      $finish;
    end else begin
      $display("GATE BANK FAIL seed %0d: %0d errors", seed, errors);
      $fatal(1, "gated bank checks failed");
    end
  end

  initial begin
    #(WATCHDOG);
    $display("GATE BANK FAIL seed %0d: watchdog", seed);
    $fatal(1, "watchdog");
  end

endmodule
