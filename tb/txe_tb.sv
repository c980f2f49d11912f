// ----------------------------------------------------------------
// txe_tb.sv : self-checking testbench of the transmit engine
// ----------------------------------------------------------------
`timescale 1ns / 1ps

module txe_tb;

  // ----------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------

  localparam int MEM_WORDS    = 65536;
  localparam int EVT_WORDS    = 16384;
  localparam int REC_MAX      = 2048;
  localparam int FRM_MAX      = 1024;
  localparam int GATE_MAX     = 65536;
  localparam int REGION_MAX   = 1024;
  localparam int HISTORY      = 262144;
  localparam int BURST_MAX    = 64;
  localparam int ERROR_MAX    = 64;
  localparam int STATUS_DEPTH = 8;
  localparam int LEAD_NS      = 77;
  localparam int RELEASE      = 6;
  localparam int DRAIN        = 800;
  localparam int IDLE_CYCLES  = 7;
  localparam int LATE_CYCLES  = 40;
  localparam int SYS_SETTLE   = 16;
  localparam int SHIFT_POLL   = 32;

  localparam logic [63:0] ALL_ONES = '1;

  localparam logic [7:0] OP_WAIT        = 8'h01;
  localparam logic [7:0] OP_PTP_BASE    = 8'h02;
  localparam logic [7:0] OP_PTP_STEP    = 8'h03;
  localparam logic [7:0] OP_STS_MODE    = 8'h04;
  localparam logic [7:0] OP_RESET_TX    = 8'h05;
  localparam logic [7:0] OP_RESET_SYS   = 8'h06;
  localparam logic [7:0] OP_AXI_ERROR   = 8'h07;
  localparam logic [7:0] OP_AXI_LATENCY = 8'h08;
  localparam logic [7:0] OP_TX_MODE     = 8'h09;
  localparam logic [7:0] OP_AXI_STALL   = 8'h0A;
  localparam logic [7:0] OP_MEM_WRITE   = 8'h0B;
  localparam logic [7:0] OP_OUTSTANDING = 8'h0C;
  localparam logic [7:0] OP_LINE_RATE   = 8'h0D;
  localparam logic [7:0] OP_REFILL      = 8'h0F;
  localparam logic [7:0] OP_REGION_ADD  = 8'h10;
  localparam logic [7:0] OP_REGION_DEL  = 8'h11;
  localparam logic [7:0] OP_FULL_RESET  = 8'h12;
  localparam logic [7:0] OP_QUEUES      = 8'h13;
  localparam logic [7:0] OP_CAPTURE     = 8'h14;
  localparam logic [7:0] OP_TX_HOLD     = 8'h15;
  localparam logic [7:0] OP_TX_STALL    = 8'h16;
  localparam logic [7:0] OP_RESET_BEAT  = 8'h17;
  localparam logic [7:0] OP_POLL_BOUND  = 8'h18;
  localparam logic [7:0] OP_END         = 8'hFF;

  localparam int FLAG_EXACT     = 1;
  localparam int FLAG_ORDER     = 2;
  localparam int FLAG_GATE      = 4;
  localparam int FLAG_NOT_EARLY = 8;
  localparam int FLAG_FOLLOW    = 16;
  localparam int FLAG_OPTIONAL  = 32;

  localparam int RECORD_STAMP     = 1;
  localparam int RECORD_UNORDERED = 2;
  localparam int RECORD_OFFSET    = 4;
  localparam int RECORD_POLL      = 8;
  localparam int RECORD_AFTER     = 16;
  localparam int RECORD_MERGE     = 64;
  localparam longint RING_LOW     = 64'h08000;
  localparam longint RING_RESET   = 64'h10000;
  localparam longint RING_STEP    = 64'h01000;
  localparam longint RING_HIGH_ANY = 64'h18000;
  localparam int QUEUE_LIMIT      = 8;
  localparam int OFFSET_MAX       = 64;

  // ----------------------------------------------------------------
  // Ports of the engine
  // ----------------------------------------------------------------

  logic        clk_tx;
  logic        rst_tx_n;
  logic        clk_sys;
  logic        rst_sys_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] sts_data;
  logic        sts_valid;
  logic        sts_ready;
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
    .ptp_time    (ptp_time)
  );

  // ----------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------

  string       test_name;
  real         period_ns;
  longint      period_ps;

  logic [63:0] mem       [MEM_WORDS];
  logic [63:0] evt       [EVT_WORDS];
  logic [63:0] exp_words [2 * REC_MAX + 2];
  logic [63:0] frm_words [4 * FRM_MAX + 4];
  logic [63:0] gate_words[2 * GATE_MAX + 2];

  int          frame_total;
  int          record_total;
  int          gate_total;

  // expected frames
  int          frame_queue  [FRM_MAX];
  int          frame_length [FRM_MAX];
  int          frame_index  [FRM_MAX];
  int          frame_flags  [FRM_MAX];
  longint      frame_buffer [FRM_MAX];
  logic [63:0] frame_launch [FRM_MAX];
  logic [63:0] frame_bound  [FRM_MAX];
  bit          frame_done   [FRM_MAX];
  int          frame_first  [FRM_MAX];
  bit          frame_idle   [FRM_MAX];
  bit          frame_begun  [FRM_MAX];
  int          frame_release[FRM_MAX];
  bit          frame_late   [FRM_MAX];
  int          exact_frames [FRM_MAX];
  int          exact_total;
  longint      frame_offset [FRM_MAX];
  int          queue_frames [QUEUE_LIMIT][FRM_MAX];
  int          queue_frame_count[QUEUE_LIMIT];
  int          queue_frame_next [QUEUE_LIMIT];

  // expected records
  logic [63:0] record_word   [REC_MAX];
  logic [63:0] record_control[REC_MAX];
  int          queue_records [QUEUE_LIMIT][REC_MAX];
  int          queue_record_count[QUEUE_LIMIT];
  int          queue_record_next [QUEUE_LIMIT];
  int          reset_records [REC_MAX];
  int          reset_record_count;
  int          reset_record_next;
  int          records_matched;
  int          frames_matched;

  // gate windows
  int          gate_queue[GATE_MAX];
  logic [63:0] gate_open [GATE_MAX];
  logic [63:0] gate_close[GATE_MAX];

  // read regions
  longint      region_start [REGION_MAX];
  longint      region_end   [REGION_MAX];
  bit          region_active[REGION_MAX];
  bit          region_read  [REGION_MAX];
  int          region_count;

  // ring refills done on status records
  longint      refill_base [QUEUE_LIMIT];
  int          refill_next [QUEUE_LIMIT];
  int          refill_left [QUEUE_LIMIT];

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  int          errors;
  int          first_error_cycle;
  string       first_error;
  int          cycle;
  int          sys_cycle;
  bit          started;
  bit          reset_applied;
  bit          finished;
  int          watchdog;

  longint      ptp_next_ps;
  logic [63:0] ptp_history[HISTORY];
  longint      offset_view;
  longint      offset_value[OFFSET_MAX];
  int          offset_seen [OFFSET_MAX];
  int          offset_count;

  int          resets_done;
  int          poll_interval;
  int          poll_previous;
  int          poll_changed;
  int          last_reset_cycle;
  int          ring_request[longint];
  int          polls_checked;
  int          poll_bound;
  int          poll_bound_from;
  int          polls_bounded;
  int          reset_end_cycle[16];

  // tx_ready held low inside a frame, and a clk_sys reset after one beat
  int          stall_words;
  int          stall_cycles;
  int          stall_left;
  longint      watch_address;
  bit          watch_armed;
  bit          watch_seen;
  bit          beats_held;

  int          sts_mode;
  bit          shift_on;
  bit          shift_ready;
  bit          shift_waiting;
  bit          shift_drained;
  int          shift_poll;
  bit          shift_chains;
  logic [12:0] scan_out_entry;
  bit          capture_on;
  int          capture_words;
  logic [31:0] last_word_data;
  bit          axi_quiet;
  int          tx_mode;
  int          axi_stall;
  int          axi_latency;
  int          expect_outstanding;
  int          queue_count;
  int          tx_hold;
  logic [2:0]  hold_seen;
  longint      ring_high;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  function automatic void fail(string text);
    if (errors < 20 || keep_going) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 0) begin
      first_error = text;
      first_error_cycle = cycle;
    end
    errors++;
  endfunction

  // The image holds the low 512 KB, and every address above it reads its
  // alias there, so that buffers can lie anywhere in the 40-bit space
  function automatic int mem_index(longint address);
    return int'((address >> 3) & longint'(MEM_WORDS - 1));
  endfunction

  function automatic logic [7:0] mem_byte(longint address);
    logic [63:0] word;
    word = mem[mem_index(address)];
    return word[8 * int'(address & 7) +: 8];
  endfunction

  function automatic longint wire_ns(int at_cycle, longint offset);
    return longint'(ptp_history[at_cycle % HISTORY]) + offset;
  endfunction

  // The MAC pads a frame to 60 bytes and appends the FCS
  function automatic longint duration_ns(int length);
    return (longint'((length < 60 ? 60 : length) + 24) * 16 + 4) / 5;
  endfunction

  // tx_ready low cycles after a last word, for a frame of this many bytes
  function automatic int gap_cycles(int length);
    return ((length < 60 ? 60 : length) + 27) / 4 - (length + 3) / 4;
  endfunction

  function automatic int last_word_bytes(logic [3:0] keep);
    return keep[3] ? 4 : keep[2] ? 3 : keep[1] ? 2 : 1;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    period_ns = 12.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    clk_tx = 1'b0;
    #3.0;
    forever #(period_ns / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    clk_sys = 1'b0;
    #1.3;
    forever #5.5555 clk_sys = ~clk_sys;
  end

  initial begin
    scan_clk = 1'b0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  assign scan_in = '0;

  always @(posedge clk_tx) begin
    if (started) cycle <= cycle + 1;
  end

  always @(posedge clk_sys) sys_cycle <= sys_cycle + 1;

  // ----------------------------------------------------------------
  // Loading
  // ----------------------------------------------------------------

  task automatic load_case();
    string path;
    int    q;
    int    i;

    for (i = 0; i < MEM_WORDS; i++) mem[i] = '0;
    for (i = 0; i < EVT_WORDS; i++) evt[i] = ALL_ONES;
    for (i = 0; i < 2 * REC_MAX + 2; i++) exp_words[i] = '0;
    for (i = 0; i < 4 * FRM_MAX + 4; i++) frm_words[i] = '0;
    for (i = 0; i < 2 * GATE_MAX + 2; i++) gate_words[i] = '0;

    path = "tests/cases";
    void'($value$plusargs("cases=%s", path));
    path = {path, "/", test_name};
    $readmemh({path, ".mem"}, mem);
    $readmemh({path, ".evt"}, evt);
    $readmemh({path, ".exp"}, exp_words);
    $readmemh({path, ".frm"}, frm_words);
    $readmemh({path, ".gate"}, gate_words);

    // expected frames
    frame_total = -1;
    for (i = 0; i < FRM_MAX; i++) begin
      if (frm_words[4 * i] == ALL_ONES) begin
        frame_total = i;
        break;
      end
    end
    if (frame_total < 0) begin
      fail("frame list has no end mark");
      frame_total = 0;
    end
    exact_total = 0;
    for (q = 0; q < QUEUE_LIMIT; q++) begin
      queue_frame_count[q] = 0;
      queue_frame_next[q]  = 0;
      queue_record_count[q] = 0;
      queue_record_next[q]  = 0;
      refill_left[q] = 0;
    end
    for (i = 0; i < frame_total; i++) begin
      frame_queue[i]  = int'(frm_words[4 * i][63:56]);
      frame_length[i] = int'(frm_words[4 * i][55:44]);
      frame_index[i]  = int'(frm_words[4 * i][43:35]);
      frame_flags[i]  = int'(frm_words[4 * i][7:0]);
      frame_release[i] = int'(frm_words[4 * i][34:8]);
      frame_buffer[i] = longint'(frm_words[4 * i + 1][39:0]);
      frame_launch[i] = frm_words[4 * i + 2];
      frame_bound[i]  = frm_words[4 * i + 3];
      frame_done[i]   = 1'b0;
      frame_begun[i]  = 1'b0;
      frame_late[i]   = 1'b0;
      frame_dropped[i] = 1'b0;
      if (frame_flags[i] & FLAG_EXACT) begin
        exact_frames[exact_total] = i;
        exact_total++;
      end
      q = frame_queue[i];
      queue_frames[q][queue_frame_count[q]] = i;
      queue_frame_count[q]++;
    end

    // expected records
    record_total = -1;
    reset_record_count = 0;
    reset_record_next = 0;
    for (i = 0; i < REC_MAX; i++) begin
      if (exp_words[2 * i] == ALL_ONES) begin
        record_total = i;
        break;
      end
    end
    if (record_total < 0) begin
      fail("record list has no end mark");
      record_total = 0;
    end
    for (i = 0; i < record_total; i++) begin
      record_skip[i]    = 1'b0;
      record_word[i]    = exp_words[2 * i];
      record_control[i] = exp_words[2 * i + 1];
      if (record_control[i][1]) begin
        reset_records[reset_record_count] = i;
        reset_record_count++;
      end else begin
        q = int'(record_word[i][59:57]);
        queue_records[q][queue_record_count[q]] = i;
        queue_record_count[q]++;
      end
    end

    // gate windows
    gate_total = -1;
    for (i = 0; i < GATE_MAX; i++) begin
      if (gate_words[2 * i] == ALL_ONES) begin
        gate_total = i;
        break;
      end
      gate_queue[i] = int'(gate_words[2 * i][63:56]);
      gate_open[i]  = {8'h00, gate_words[2 * i][55:0]};
      gate_close[i] = gate_words[2 * i + 1];
    end
    if (gate_total < 0) begin
      fail("gate list has no end mark");
      gate_total = 0;
    end

    $display("case %s: %0d frames, %0d records, %0d gate windows", test_name, frame_total,
             record_total, gate_total);
  endtask

  // The case files are generated for the queue count of the top's default
  // parameter, and a case must name no queue beyond it.
  function automatic void check_queues();
    if (queue_count < 4 || queue_count > QUEUE_LIMIT) begin
      fail($sformatf("case gives %0d queues, 4 to %0d expected", queue_count, QUEUE_LIMIT));
      return;
    end
    for (int i = 0; i < frame_total; i++) begin
      if (frame_queue[i] >= queue_count)
        fail($sformatf("expected frame %0d of queue %0d, beyond %0d queues", i, frame_queue[i],
                       queue_count));
    end
    for (int i = 0; i < record_total; i++) begin
      if (!record_control[i][1] && int'(record_word[i][59:57]) >= queue_count)
        fail($sformatf("expected record %016x of a queue beyond %0d queues", record_word[i],
                       queue_count));
    end
    $display("queues %0d", queue_count);
  endfunction

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  int          event_position;
  int          error_count;
  longint      error_address[ERROR_MAX];
  int          error_mode   [ERROR_MAX];

  function automatic longint signed56(logic [55:0] value);
    return longint'({{8{value[55]}}, value});
  endfunction

  // Runs one event that needs no waiting. Returns 0 for WAIT, RESET and END.
  function automatic bit simple_event(logic [7:0] op, logic [55:0] arg);
    int i;
    case (op)
      OP_PTP_BASE:    ptp_next_ps = longint'(arg) * 1000;
      OP_PTP_STEP:    ptp_next_ps = ptp_next_ps + signed56(arg) * 1000;
      OP_STS_MODE:    sts_mode = int'(arg);
      OP_AXI_LATENCY: axi_latency = int'(arg);
      OP_TX_MODE:     tx_mode = int'(arg);
      OP_AXI_STALL:   axi_stall = int'(arg);
      OP_OUTSTANDING: expect_outstanding = int'(arg);
      OP_AXI_ERROR: begin
        if (error_count < ERROR_MAX) begin
          error_address[error_count] = longint'(arg[39:0]);
          error_mode[error_count]    = int'(arg[50:48]);
          error_count++;
        end else begin
          fail($sformatf("more than %0d read errors in the case", ERROR_MAX));
        end
      end
      OP_MEM_WRITE: begin
        mem[int'(arg) % MEM_WORDS] = evt[event_position];
        event_position++;
      end
      OP_REFILL: begin
        i = int'(arg[50:48]);
        refill_base[i] = longint'(arg[39:0]);
        refill_left[i] = int'(evt[event_position]);
        refill_next[i] = event_position + 1;
        event_position += 1 + 2 * refill_left[i];
      end
      OP_REGION_ADD: begin
        if (region_count < REGION_MAX) begin
          region_start[region_count]  = longint'(arg);
          region_end[region_count]    = longint'(evt[event_position]);
          region_active[region_count] = 1'b1;
          region_read[region_count]   = 1'b0;
          region_count++;
        end else begin
          fail($sformatf("more than %0d read regions in the case", REGION_MAX));
        end
        event_position++;
      end
      OP_REGION_DEL: begin
        for (i = 0; i < region_count; i++) begin
          if (region_start[i] == longint'(arg)) region_active[i] = 1'b0;
        end
      end
      OP_LINE_RATE: line_rate_control(int'(arg));
      OP_POLL_BOUND: begin
        if (poll_bound > 0) begin
          $display("cycle %0d: %0d polls within %0d cycles of the one before", cycle, polls_bounded,
                   poll_bound);
          if (polls_bounded == 0) fail("no empty ring slot was polled twice while polls were bounded");
        end
        poll_bound      = int'(arg);
        poll_bound_from = cycle;
        polls_bounded   = 0;
      end
      OP_TX_HOLD:   tx_hold = int'(arg);
      OP_TX_STALL: begin
        stall_cycles = int'(arg[15:0]);
        stall_words  = int'(arg[27:16]);
      end
      OP_QUEUES: begin
        queue_count = int'(arg);
        ring_high   = RING_RESET + RING_STEP * longint'(queue_count);
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic run_events();
    logic [7:0]  op;
    logic [55:0] arg;
    int          limit;
    int          triggers;
    int          capture_from;
    int          capture_to;

    forever begin
      op  = evt[event_position][63:56];
      arg = evt[event_position][55:0];
      event_position++;
      if (simple_event(op, arg)) continue;
      case (op)
        OP_WAIT: begin
          while (cycle < int'(arg)) begin
            @(negedge clk_tx);
            #0.5;
          end
        end
        OP_RESET_TX: begin
          if (arg[16]) begin
            limit = cycle + 30000;
            while (!(in_frame && frame_words >= 2) && cycle < limit) begin
              @(negedge clk_tx);
              #0.5;
            end
            if (!in_frame) fail("no frame was streaming for the clk_tx reset");
          end
          #2.1;
          rst_tx_n = 1'b0;
          last_reset_cycle = cycle + int'(arg[15:0]) + 4;
          $display("cycle %0d: clk_tx reset for %0d cycles", cycle, int'(arg[15:0]));
          repeat (int'(arg[15:0])) @(negedge clk_tx);
          #2.6;
          rst_tx_n = 1'b1;
          for (int r = 0; r < region_count; r++) region_read[r] = 1'b0;
          reset_end_cycle[resets_done % 16] = cycle + 2;
          resets_done++;
        end
        OP_RESET_SYS: begin
          limit = cycle + 30000;
          while (outstanding < int'(arg[23:16]) && cycle < limit) begin
            @(negedge clk_tx);
            #0.5;
          end
          if (outstanding < int'(arg[23:16])) fail("too few bursts outstanding for the clk_sys reset");
          #1.7;
          rst_sys_n = 1'b0;
          last_reset_cycle = cycle + int'(arg[15:0]) + 4;
          $display("cycle %0d: clk_sys reset for %0d cycles with %0d bursts outstanding", cycle,
                   int'(arg[15:0]), outstanding);
          repeat (int'(arg[15:0])) @(negedge clk_sys);
          #2.2;
          rst_sys_n = 1'b1;
          reset_end_cycle[resets_done % 16] = cycle + 2;
          resets_done++;
        end
        OP_RESET_BEAT: begin
          // The beat at the watched address is taken, later beats are held
          // back until the reset, and the reset asserts once that beat has
          // had time to reach the clk_tx side.
          watch_address = longint'(arg[39:0]);
          watch_seen    = 1'b0;
          watch_armed   = 1'b1;
          limit = cycle + 30000;
          while (!watch_seen && cycle < limit) @(negedge clk_sys);
          if (!watch_seen) fail($sformatf("no beat read at %h for the clk_sys reset", watch_address));
          repeat (16) @(negedge clk_sys);
          #1.7;
          rst_sys_n = 1'b0;
          last_reset_cycle = cycle + int'(arg[55:40]) + 4;
          $display("cycle %0d: clk_sys reset for %0d cycles after the beat at %h", cycle,
                   int'(arg[55:40]), watch_address);
          repeat (int'(arg[55:40])) @(negedge clk_sys);
          #2.2;
          rst_sys_n = 1'b1;
          beats_held = 1'b0;
          reset_end_cycle[resets_done % 16] = cycle + 2;
          resets_done++;
        end
        OP_FULL_RESET: begin
          // Shift mode first, if asked for, with every transfer held off. Both
          // resets then assert in test mode, which leaves it during the reset.
          if (arg[31:16] != 0) begin
            // The quiet point is taken where test_mode rises, so that no
            // functional edge can present a read address after it
            limit = cycle + 30000;
            do begin
              @(negedge scan_clk);
              #7.1;
            end while ((outstanding > 0 || in_frame || axi_arvalid) && cycle < limit);
            if (outstanding > 0 || in_frame || axi_arvalid) fail("no quiet point for shift mode");
            axi_quiet = 1'b1;
            test_mode = 1'b1;
            #5.0;
            scan_en  = 1'b1;
            shift_on = 1'b1;
            $display("cycle %0d: shift mode for %0d scan_clk cycles", cycle, int'(arg[31:16]));

            // sts_ready rises only after the five held-back pulses, once the
            // OCCs pass scan_clk. A record that waits then must leave on
            // scan_clk edges, taken in RTL or shifted out of a stitched
            // chain, so sts_valid must fall.
            repeat (8) @(negedge scan_clk);
            shift_waiting = sts_valid;
            shift_drained = 1'b0;
            shift_ready   = 1'b1;
            scan_out_entry = scan_out[12:0];
            shift_chains   = 1'b0;
            repeat (int'(arg[31:16]) - 8 - SHIFT_POLL) begin
              @(negedge scan_clk);
              if (!sts_valid) shift_drained = 1'b1;
              if (scan_out[12:0] != scan_out_entry) shift_chains = 1'b1;
            end
            if (shift_waiting && !shift_drained)
              fail("sts_valid stayed high through shift mode, so the clk_sys registers saw no scan_clk");
            $display("cycle %0d: status record waiting %0d, taken or shifted out %0d", cycle, shift_waiting,
                     shift_drained);

            // Full reset inside shift mode, while scan_clk is low. The RTL has
            // no chains, so the engine restarts on shift pulses and must poll,
            // which takes both trees. A stitched netlist moves its clk_tx
            // chains to scan_out instead.
            #2.1;
            rst_tx_n  = 1'b0;
            rst_sys_n = 1'b0;
            #4.0;
            rst_tx_n  = 1'b1;
            rst_sys_n = 1'b1;
            shift_poll = 0;
            for (int pulse = 1; pulse <= SHIFT_POLL; pulse++) begin
              @(posedge scan_clk);
              // scan_en falls after the last pulse, with no rising edge
              // before test_mode falls
              if (pulse == SHIFT_POLL) begin
                #10.0;
                scan_en = 1'b0;
              end
              @(negedge scan_clk);
              if (axi_arvalid && shift_poll == 0) shift_poll = pulse;
              if (scan_out[12:0] != scan_out_entry) shift_chains = 1'b1;
            end
            $display("cycle %0d: shift mode ends, read address %0d shift pulses after the full reset, clk_tx chains moved %0d",
                     cycle, shift_poll, shift_chains);
            if (shift_poll == 0 && !shift_chains)
              fail($sformatf("no read address within %0d shift pulses of a full reset, so the clk_tx registers saw no scan_clk",
                             SHIFT_POLL));
          end
          #2.1;
          rst_tx_n  = 1'b0;
          rst_sys_n = 1'b0;
          if (shift_on) begin
            #5.0;
            test_mode   = 1'b0;
            shift_on    = 1'b0;
            shift_ready = 1'b0;
            axi_quiet   = 1'b0;
          end
          last_reset_cycle = cycle + int'(arg[15:0]) + 10;
          $display("cycle %0d: full reset for %0d cycles", cycle, int'(arg[15:0]));
          repeat (int'(arg[15:0])) @(negedge clk_tx);
          #1.3;
          rst_sys_n = 1'b1;
          repeat (4) @(negedge clk_tx);
          #2.6;
          rst_tx_n = 1'b1;
          for (int r = 0; r < region_count; r++) region_read[r] = 1'b0;

          // registers back to their reset values
          poll_previous = poll_interval;
          poll_interval = 64;
          poll_changed  = cycle;
          offset_view   = 0;
          if (offset_count < OFFSET_MAX) begin
            offset_value[offset_count] = 0;
            offset_seen[offset_count]  = cycle;
            offset_count++;
          end
        end
        OP_CAPTURE: begin
          // Capture mode in mid-frame with every other transfer held off. Each
          // rising scan_clk edge is a trigger of exactly two clk_tx pulses.
          limit = cycle + 30000;
          while (!(in_frame && frame_words >= 16) && cycle < limit) @(negedge clk_tx);
          if (!in_frame) fail("no frame was streaming for capture mode");
          axi_quiet = 1'b1;
          #0.5;
          capture_on    = 1'b1;
          capture_words = 0;
          @(negedge scan_clk);
          test_mode = 1'b1;
          triggers  = 0;
          repeat (int'(arg[15:0])) begin
            @(posedge scan_clk);
            triggers++;
            if (triggers == 4) capture_from = capture_words;
            if (triggers == int'(arg[15:0]) - 2) capture_to = capture_words;
          end
          @(negedge scan_clk);
          test_mode = 1'b0;
          repeat (16) @(negedge clk_tx);
          #0.5;
          capture_on = 1'b0;
          axi_quiet  = 1'b0;
          $display("cycle %0d: capture mode gave %0d words for %0d triggers", cycle,
                   capture_to - capture_from, int'(arg[15:0]) - 6);
          if (capture_to - capture_from < 2 * (int'(arg[15:0]) - 6) - 2 ||
              capture_to - capture_from > 2 * (int'(arg[15:0]) - 6) + 2)
            fail($sformatf("capture mode gave %0d words for %0d triggers, two pulses each expected",
                           capture_to - capture_from, int'(arg[15:0]) - 6));
        end
        OP_END: begin
          watchdog = int'(arg);
          return;
        end
        default: begin
          fail($sformatf("unknown event %02x", op));
          return;
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------
  // PTP time
  // ----------------------------------------------------------------

  always @(negedge clk_tx) begin
    if (started) begin
      ptp_history[cycle % HISTORY] = ptp_time;
      ptp_next_ps = ptp_next_ps + period_ps;
    end
  end

  always @(negedge clk_tx) begin
    #0.9;
    ptp_time <= 64'(ptp_next_ps / 1000);
  end

  // ----------------------------------------------------------------
  // MAC sink
  // ----------------------------------------------------------------

  int          gap_left;
  int          gap_length;
  int          frame_gap_cycles;
  bit          rule_kept;
  bit          in_frame;
  int          frame_words;
  int          frame_number;
  int          frame_start;
  int          frame_gap;
  int          last_frame;
  int          last_word_cycle;
  bit          offer_open;
  int          offer_start;
  bit          held;
  logic [31:0] held_data;
  logic [3:0]  held_keep;
  logic        held_last;
  int          cut_frames;
  int          frames_started;
  int          stamps_seen;
  int          owed_max;

  int          release_cycles;
  int          release_frames;
  bit          line_on;
  bit          line_seen;
  int          line_words;
  int          line_first;
  int          line_ready;
  int          line_ready_last;
  bit          line_done;
  bit          line_short;
  longint      line_low;
  longint      line_rate;
  int          line_gaps;
  bit          verbose;
  bit          keep_going;

  // frames that a RING_CFG write may drop
  bit          frame_dropped[FRM_MAX];
  bit          record_skip  [REC_MAX];
  int          frames_dropped;

  function automatic void skip_records(int queue);
    while (queue_record_next[queue] < queue_record_count[queue] &&
           record_skip[queue_records[queue][queue_record_next[queue]]])
      queue_record_next[queue]++;
  endfunction

  // A RING_CFG write that meets the release of its queue's head either lets
  // the frame go with its own data and record, or drops it with neither, so
  // such a frame is taken as dropped once its queue shows other work.
  function automatic void drop_optional(int k);
    int queue;
    int r;
    queue = frame_queue[k];
    if (!(frame_flags[k] & FLAG_OPTIONAL) || frame_begun[k] || frame_dropped[k] ||
        queue_frame_next[queue] >= queue_frame_count[queue] || queue_frames[queue][queue_frame_next[queue]] != k)
      return;
    frame_dropped[k] = 1'b1;
    frame_done[k]    = 1'b1;
    frames_matched++;
    frames_dropped++;
    queue_frame_next[queue]++;
    for (int i = 0; i < queue_record_count[queue]; i++) begin
      r = queue_records[queue][i];
      if (record_control[r][0] && int'(record_control[r][63:32]) == k && !record_skip[r]) begin
        record_skip[r] = 1'b1;
        records_matched++;
      end
    end
    skip_records(queue);
    $display("cycle %0d: frame %0d of queue %0d taken as dropped by its ring's move", cycle, k, queue);
  endfunction

  // the next frame of the queue is optional and another frame arrives
  function automatic void optional_frame(int queue);
    int k;
    while (queue_frame_next[queue] < queue_frame_count[queue]) begin
      k = queue_frames[queue][queue_frame_next[queue]];
      if (!(frame_flags[k] & FLAG_OPTIONAL) || tx_data == first_word(k)) break;
      drop_optional(k);
    end
  endfunction

  // the next record of the queue belongs to an optional frame never started
  function automatic void optional_record(int queue);
    int r;
    int k;
    skip_records(queue);
    if (queue_record_next[queue] >= queue_record_count[queue]) return;
    r = queue_records[queue][queue_record_next[queue]];
    k = int'(record_control[r][63:32]);
    if (record_control[r][0] && k >= 0 && k < frame_total && (frame_flags[k] & FLAG_OPTIONAL) && !frame_begun[k])
      drop_optional(k);
  endfunction

  function automatic void line_rate_control(int control);
    if (control & 1) begin
      line_on   = 1'b1;
      line_seen = 1'b0;
    end
    if ((control & 2) && line_on) begin
      line_on = 1'b0;
      if (!line_seen || line_ready_last == 0) begin
        fail("line-rate window saw no word");
      end else begin
        line_rate = longint'(line_words) * 32 * 1000000 / (longint'(line_ready_last) * period_ps);
        line_done = 1'b1;
        $display("line rate: %0d words in %0d ready cycles from cycle %0d", line_words,
                 line_ready_last, line_first);
        $display("FIGURE line_rate_mbps %0d", line_rate);
        // A low rate fails the run at its end, so that every frame is still checked
        if ((control & 4) && line_rate < 2500 && (!line_short || line_rate < line_low)) begin
          line_short = 1'b1;
          line_low   = line_rate;
        end
      end
    end
  endfunction

  function automatic int find_gate(int queue, longint start, longint length);
    for (int i = 0; i < gate_total; i++) begin
      if (gate_queue[i] == queue && longint'(gate_open[i]) <= start + 1 &&
          (gate_close[i] == ALL_ONES || start + length <= longint'(gate_close[i]) + 1) &&
          (gate_close[i] == ALL_ONES || start < longint'(gate_close[i])))
        return i;
    end
    return -1;
  endfunction

  function automatic void frame_checks(int k, int first);
    longint offset;
    longint bound;
    longint start;
    int     count;
    int     c;

    offset = frame_offset[k];
    start  = wire_ns(first, offset);

    if ((frame_flags[k] & FLAG_NOT_EARLY) && first >= RELEASE &&
        wire_ns(first - RELEASE, offset) + LEAD_NS < longint'(frame_launch[k]))
      fail($sformatf("frame %0d (queue %0d) started at wire %0d before its launch time %0d",
                     k, frame_queue[k], start, frame_launch[k]));

    if (frame_flags[k] & FLAG_EXACT) begin
      bound = longint'(frame_bound[k]);
      count = 0;
      for (c = first; c > first - 1000 && c >= 0; c--) begin
        if (wire_ns(c, offset) + LEAD_NS < bound) break;
        count++;
      end
      if (count == 0)
        fail($sformatf("frame %0d (queue %0d) started before it was due", k, frame_queue[k]));
      else begin
        count--;
        if (release_frames == 0) release_cycles = count;
        else if (count != release_cycles)
          fail($sformatf("frame %0d release took %0d cycles, earlier frames %0d", k, count,
                         release_cycles));
        if (count != RELEASE)
          fail($sformatf("frame %0d (queue %0d) first word %0d cycles after it was due at %0d",
                         k, frame_queue[k], count, bound));
        release_frames++;
      end
    end

    // From an idle stream the first word follows the release by exactly 6
    // cycles whatever tx_ready does, so the gate fit holds under random ready too.
    if (((frame_flags[k] & FLAG_GATE) || frame_idle[k]) && gate_total > 0 &&
        find_gate(frame_queue[k], start, duration_ns(frame_length[k])) < 0)
      fail($sformatf("frame %0d (queue %0d, %0d bytes) at wire %0d is outside every open window",
                     k, frame_queue[k], frame_length[k], start));

    // A frame that is due and staged while the one before it streams is
    // offered in the first ready cycle after that frame's gap
    if ((frame_flags[k] & FLAG_FOLLOW) && last_frame != k - 1)
      fail($sformatf("frame %0d (queue %0d) follows frame %0d, frame %0d expected", k, frame_queue[k],
                     last_frame, k - 1));
    else if ((frame_flags[k] & FLAG_FOLLOW) && frame_gap > gap_length + 1)
      fail($sformatf("frame %0d (queue %0d) offered %0d cycles after the last word before it, %0d expected",
                     k, frame_queue[k], frame_gap, gap_length + 1));

    if (frame_flags[k] & FLAG_ORDER) begin
      for (c = 0; c < frame_total; c++) begin
        if ((c < k && !frame_done[c]) || (c > k && frame_done[c])) begin
          fail($sformatf("frame %0d (queue %0d) out of order", k, frame_queue[k]));
          break;
        end
      end
    end
  endfunction

  function automatic logic [31:0] first_word(int k);
    logic [31:0] word;
    for (int b = 0; b < 4; b++)
      word[8 * b +: 8] = b < frame_length[k] ? mem_byte(frame_buffer[k] + b) : tx_data[8 * b +: 8];
    return word;
  endfunction

  function automatic void mac_word();
    int          k;
    int          q;
    int          b;
    int          valid_bytes;
    longint      address;
    logic [3:0]  keep;

    if (!in_frame) begin
      q = int'(tx_data[7:5]);
      optional_frame(q);
      if (queue_frame_next[q] >= queue_frame_count[q]) begin
        fail($sformatf("frame from queue %0d that was not expected", q));
        frame_number = -1;
      end else begin
        frame_number = queue_frames[q][queue_frame_next[q]];
        frame_begun[frame_number] = 1'b1;
      end
      in_frame    = 1'b1;
      frame_words = 0;
      frame_start = offer_start;
      frame_gap   = offer_start - last_word_cycle;
      frames_started++;
      if (verbose)
        $display("cycle %0d: frame %0d of queue %0d starts, offered at %0d, wire %0d, first word %08x",
                 cycle, frame_number, q, offer_start, wire_ns(offer_start, offset_view), tx_data);
    end

    k = frame_number;
    if (k >= 0 && frame_words == 0 && tx_data != first_word(k)) begin
      for (int j = 0; j < queue_frame_next[frame_queue[k]]; j++) begin
        if (tx_data == first_word(queue_frames[frame_queue[k]][j]))
          fail($sformatf("frame %0d of queue %0d sent again where frame %0d was expected",
                         queue_frames[frame_queue[k]][j], frame_queue[k], k));
      end
    end
    if (k >= 0) begin
      valid_bytes = frame_length[k] - 4 * frame_words;
      if (valid_bytes <= 0) begin
        fail($sformatf("frame %0d (queue %0d) longer than %0d bytes", k, frame_queue[k],
                       frame_length[k]));
        k = -1;
        frame_number = -1;
      end else begin
        keep = valid_bytes >= 4 ? 4'b1111 : 4'((1 << valid_bytes) - 1);
        if (tx_keep != keep)
          fail($sformatf("frame %0d word %0d keep %b, expected %b", k, frame_words, tx_keep, keep));
        if (tx_last != (valid_bytes <= 4))
          fail($sformatf("frame %0d word %0d last %b, expected %b", k, frame_words, tx_last,
                         valid_bytes <= 4));
        for (b = 0; b < 4 && b < valid_bytes; b++) begin
          address = frame_buffer[k] + 4 * frame_words + b;
          if (tx_data[8 * b +: 8] != mem_byte(address)) begin
            fail($sformatf("frame %0d (queue %0d) byte %0d is %02x, expected %02x", k,
                           frame_queue[k], 4 * frame_words + b, tx_data[8 * b +: 8],
                           mem_byte(address)));
            break;
          end
        end
      end
    end

    frame_words++;
    last_word_data = tx_data;
    if (tx_last) begin
      frame_gap_cycles = gap_cycles(4 * (frame_words - 1) + last_word_bytes(tx_keep));
      in_frame = 1'b0;
      last_word_cycle = cycle;
      if (k >= 0) begin
        frame_first[k]  = frame_start;
        frame_idle[k]   = frame_gap > gap_length + IDLE_CYCLES;
        frame_offset[k] = offset_view;
        frame_checks(k, frame_start);
        frame_done[k] = 1'b1;
        last_frame = k;
        frames_matched++;
        queue_frame_next[frame_queue[k]]++;
      end
    end
  endfunction

  always @(negedge clk_tx) begin
    bit in_gap;
    bit ready_next;
    if (started) begin
      // ready for the coming edge
      in_gap = gap_left > 0;
      if (stall_words > 0 && in_frame && frame_number >= 0 &&
          (frame_length[frame_number] + 3) / 4 - frame_words == stall_words) begin
        stall_left  = stall_cycles;
        stall_words = 0;
        $display("cycle %0d: tx_ready low for %0d cycles, frame %0d has %0d words left", cycle,
                 stall_cycles, frame_number, (frame_length[frame_number] + 3) / 4 - frame_words);
      end
      if (stall_left > 0) begin
        tx_ready <= 1'b0;
        stall_left--;
        rule_kept = 1'b0;
      end else if (gap_left > 0) begin
        tx_ready <= 1'b0;
        gap_left--;
      end else if (tx_mode == 1) begin
        ready_next = ($urandom % 4) != 0;
        tx_ready <= ready_next;
        if (!ready_next) rule_kept = 1'b0;
      end else begin
        tx_ready <= 1'b1;
      end
      #0.2;

      if (!rst_tx_n) begin
        if (tx_valid) fail("tx_valid while clk_tx is in reset");
        if (in_frame) begin
          $display("cycle %0d: frame %0d cut off after %0d words", cycle, frame_number, frame_words);
          cut_frames++;
          frames_started--;
        end
        in_frame   = 1'b0;
        offer_open = 1'b0;
        held       = 1'b0;
      end else if (shift_on) begin
        // A stitched netlist shows chain contents on tx_ in shift mode
        offer_open = 1'b0;
        held       = 1'b0;
      end else begin
        // In capture mode the engine moves only on its clock pulses, so a word
        // counts as taken when the next one appears.
        if (capture_on) begin
          if (tx_valid && tx_data != last_word_data) begin
            capture_words++;
            mac_word();
            if (tx_last) begin
              gap_left   = frame_gap_cycles;
              gap_length = frame_gap_cycles;
            end
          end
        end else begin
        if (held && !(tx_valid && tx_data == held_data && tx_keep == held_keep &&
                      tx_last == held_last))
          fail("tx word changed or withdrawn before it was taken");
        held = 1'b0;
        if (in_gap && tx_valid && rule_kept)
          fail($sformatf("tx_valid in the %0d gap cycles after a last word", gap_length));
        // Extra low cycles let a frame run into the next one's gap until the
        // engine has once had nothing to offer in a ready cycle
        if (!in_gap && !in_frame && !tx_valid && tx_ready) rule_kept = 1'b1;
        if (in_frame && !tx_valid) fail($sformatf("frame %0d underrun after %0d words", frame_number,
                                                  frame_words));
        if (tx_valid && !in_frame && !offer_open) begin
          offer_open  = 1'b1;
          offer_start = cycle;
        end
        if (line_on && line_seen && tx_ready) begin
          line_ready++;
          if (!tx_valid && verbose && line_gaps < 20) begin
            $display("cycle %0d: ready cycle with no word in the line-rate window", cycle);
            line_gaps++;
          end
        end
        if (tx_valid && tx_ready) begin
          if (line_on) begin
            if (!line_seen) begin
              line_seen  = 1'b1;
              line_words = 0;
              line_first = cycle;
              line_ready = 1;
            end
            line_words++;
            line_ready_last = line_ready;
          end
          offer_open = 1'b0;
          mac_word();
          if (tx_last) begin
            gap_left   = frame_gap_cycles;
            gap_length = frame_gap_cycles;
          end
        end else if (tx_valid) begin
          held      = 1'b1;
          held_data = tx_data;
          held_keep = tx_keep;
          held_last = tx_last;
        end
        end
        // exact frames overdue
        if (cycle > LATE_CYCLES) begin
          for (int i = 0; i < exact_total; i++) begin
            if (!frame_begun[exact_frames[i]] && !frame_late[exact_frames[i]] &&
                cycle > frame_release[exact_frames[i]] + LATE_CYCLES &&
                wire_ns(cycle - LATE_CYCLES, offset_view) + LEAD_NS >=
                longint'(frame_bound[exact_frames[i]])) begin
              frame_late[exact_frames[i]] = 1'b1;
              fail($sformatf("frame %0d (queue %0d) not started %0d cycles after it was due at %0d",
                             exact_frames[i], frame_queue[exact_frames[i]], LATE_CYCLES,
                             frame_bound[exact_frames[i]]));
            end
          end
        end
        if (frames_started - stamps_seen > owed_max) owed_max = frames_started - stamps_seen;
        if (frames_started - stamps_seen > STATUS_DEPTH)
          fail($sformatf("%0d frames started with no record delivered, the status FIFO holds %0d",
                         frames_started - stamps_seen, STATUS_DEPTH));
      end
    end
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  // Every output comes from a register on the rising edge of its clock, so it
  // holds from just after that edge to the next one unless its reset asserts.
  logic [37:0]  tx_outputs;
  logic [118:0] sys_outputs;
  bit           tx_snapshot;
  bit           sys_snapshot;

  always @(posedge clk_tx) begin
    #2.0;
    tx_outputs  = {tx_valid, tx_last, tx_keep, tx_data};
    tx_snapshot = rst_tx_n && !test_mode;
  end

  always @(posedge clk_sys) begin
    #1.5;
    sys_outputs  = {axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_rready, sts_valid, sts_data};
    sys_snapshot = rst_sys_n && !test_mode;
  end

  always @(negedge rst_tx_n) tx_snapshot = 1'b0;
  always @(negedge rst_sys_n) sys_snapshot = 1'b0;
  always @(posedge test_mode) begin
    tx_snapshot  = 1'b0;
    sys_snapshot = 1'b0;
  end

  // In shift mode every register runs on scan_clk
  logic [156:0] scan_outputs;
  bit           scan_snapshot;

  always @(posedge scan_clk) begin
    #2.0;
    scan_outputs  = {tx_valid, tx_last, tx_keep, tx_data, axi_arvalid, axi_arid, axi_araddr, axi_arlen,
                     axi_rready, sts_valid, sts_data};
    scan_snapshot = shift_on && test_mode && scan_en && rst_tx_n && rst_sys_n;
  end

  always @(negedge rst_tx_n or negedge rst_sys_n) scan_snapshot = 1'b0;

  always @(negedge scan_clk) begin
    #0.1;
    if (scan_snapshot && scan_outputs != {tx_valid, tx_last, tx_keep, tx_data, axi_arvalid, axi_arid,
                                          axi_araddr, axi_arlen, axi_rready, sts_valid, sts_data})
      fail("outputs changed away from the rising edge of scan_clk in shift mode");
    #19.0;
    if (scan_snapshot && scan_outputs != {tx_valid, tx_last, tx_keep, tx_data, axi_arvalid, axi_arid,
                                          axi_araddr, axi_arlen, axi_rready, sts_valid, sts_data})
      fail("outputs changed away from the rising edge of scan_clk in shift mode");
  end

  always @(negedge clk_tx) begin
    #0.1;
    if (started && tx_snapshot && tx_outputs != {tx_valid, tx_last, tx_keep, tx_data})
      fail("tx_ outputs changed away from the rising edge of clk_tx");
  end

  always @(negedge clk_sys) begin
    #0.1;
    if (started && sys_snapshot &&
        sys_outputs != {axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_rready, sts_valid, sts_data})
      fail("axi_ or sts_ outputs changed away from the rising edge of clk_sys");
  end

  // ----------------------------------------------------------------
  // Status sink
  // ----------------------------------------------------------------

  bit          sts_held;
  logic [63:0] sts_held_data;

  function automatic void refill(int queue, int index);
    longint address;
    if (refill_left[queue] == 0) return;
    address = refill_base[queue] + 16 * longint'(index);
    mem[mem_index(address)]     = evt[refill_next[queue]];
    mem[mem_index(address + 8)] = evt[refill_next[queue] + 1];
    refill_next[queue] += 2;
    refill_left[queue]--;
  endfunction

  function automatic void check_stamp(logic [63:0] word, int k);
    logic [47:0] stamp;
    bit          match;
    if (k < 0 || k >= frame_total) begin
      fail("timestamp record names no frame");
      return;
    end
    if (!frame_done[k]) begin
      fail($sformatf("timestamp record of frame %0d before its last word", k));
      return;
    end
    if (reset_record_next < resets_done &&
        frame_first[k] > reset_end_cycle[reset_record_next % 16] + 40)
      fail($sformatf("record of frame %0d, sent after a reset, came before the reset record", k));
    // A MAC_OFFSET write is seen only when its record arrives, so a frame
    // that started before that may carry any offset acknowledged since.
    stamp = 48'(wire_ns(frame_first[k], frame_offset[k]));
    match = word[47:0] == stamp;
    for (int i = 0; i < offset_count; i++) begin
      if (offset_seen[i] >= frame_first[k] &&
          word[47:0] == 48'(wire_ns(frame_first[k], offset_value[i])))
        match = 1'b1;
    end
    if (!match)
      fail($sformatf("frame %0d timestamp %0d, expected %0d (wire time of its first word)", k,
                     word[47:0], stamp));
  endfunction

  // Resets of both domains alone that come before the first one's record is
  // written give one record with both bits, which stands for the pair
  function automatic bit reset_merged(logic [63:0] word, int i);
    int j;
    if (!(record_control[i] & RECORD_MERGE) || reset_record_next + 1 >= reset_record_count) return 1'b0;
    j = reset_records[reset_record_next + 1];
    if (word == record_word[i] || word != (record_word[i] | record_word[j])) return 1'b0;
    $display("cycle %0d: reset record %016x stands for %016x and %016x", cycle, word, record_word[i],
             record_word[j]);
    reset_record_next += 2;
    records_matched += 2;
    return 1'b1;
  endfunction

  function automatic void status_record(logic [63:0] word);
    int          kind;
    int          q;
    int          i;
    logic [63:0] expected;
    logic [63:0] control;

    kind = int'(word[63:60]);
    if (verbose) $display("cycle %0d: record %016x", cycle, word);
    if (kind == 6) begin
      if (reset_record_next >= reset_record_count) begin
        fail($sformatf("reset record %016x not expected", word));
        return;
      end
      i = reset_records[reset_record_next];
      if (reset_merged(word, i)) return;
      reset_record_next++;
      if (word != record_word[i])
        fail($sformatf("reset record %016x, expected %016x", word, record_word[i]));
      records_matched++;
      return;
    end

    q = int'(word[59:57]);
    optional_record(q);
    if (queue_record_next[q] >= queue_record_count[q]) begin
      fail($sformatf("record %016x of queue %0d not expected", word, q));
      return;
    end
    i = queue_records[q][queue_record_next[q]];
    queue_record_next[q]++;
    skip_records(q);
    records_matched++;
    expected = record_word[i];
    control  = record_control[i];
    if (word[63:48] != expected[63:48]) begin
      fail($sformatf("record %016x of queue %0d, expected %016x", word, q, expected));
      return;
    end
    if (control[0]) begin
      check_stamp(word, int'(control[63:32]));
      stamps_seen++;
    end else if (word[47:0] != expected[47:0]) begin
      fail($sformatf("record %016x of queue %0d, expected %016x", word, q, expected));
    end
    // A list write held by a pending change is acknowledged only once the
    // change is made, so its record cannot arrive before the change time
    if (control[4] && wire_ns(cycle - 1, offset_view) < signed56(control[63:8]))
      fail($sformatf("record %016x at wire %0d, before the pending change at %0d that it waits for",
                     word, wire_ns(cycle - 1, offset_view), signed56(control[63:8])));
    if (control[3]) begin
      poll_previous = poll_interval;
      poll_interval = control[23:8] == 0 ? 1 : int'(control[23:8]);
      poll_changed  = cycle;
    end
    if (control[2] && offset_count < OFFSET_MAX) begin
      offset_view = signed56(control[63:8]);
      offset_value[offset_count] = offset_view;
      offset_seen[offset_count]  = cycle;
      offset_count++;
    end
    // A failed descriptor fetch completes no descriptor, so nothing is refilled
    if (!(kind == 5 && word[0])) refill(q, int'(word[56:48]));
  endfunction

  always @(negedge clk_sys) begin
    case ((capture_on || (shift_on && !shift_ready)) ? 2 : shift_on ? 0 : sts_mode)
      1: sts_ready <= ($urandom % 2) != 0;
      2: sts_ready <= 1'b0;
      default: sts_ready <= 1'b1;
    endcase
    #0.2;
    if (!rst_sys_n) begin
      if (sts_valid && started) fail("sts_valid while clk_sys is in reset");
      sts_held = 1'b0;
    end else if (shift_on) begin
      // Shift mode moves the records on scan_clk, and a stitched netlist
      // shows chain contents, so nothing on the port is matched here
      sts_held = 1'b0;
    end else if (started) begin
      if (sts_held && !(sts_valid && sts_data == sts_held_data))
        fail("status record changed or withdrawn before it was taken");
      sts_held = 1'b0;
      if (sts_valid && sts_ready) status_record(sts_data);
      else if (sts_valid) begin
        sts_held      = 1'b1;
        sts_held_data = sts_data;
      end
    end
  end

  // sts_data holds while sts_valid is low
  logic [63:0] sts_idle_data;
  bit          sts_idle;
  int          sys_running;

  always @(negedge clk_sys) begin
    #0.3;
    if (!rst_sys_n || test_mode || !reset_applied) begin
      sys_running = 0;
      sts_idle    = 1'b0;
    end else begin
      // the domain leaves its reset a few clk_sys edges after the port
      if (sys_running < SYS_SETTLE) sys_running++;
      else if (sts_idle && !sts_valid && sts_data != sts_idle_data)
        fail($sformatf("sts_data changed from %016x to %016x while sts_valid was low", sts_idle_data,
                       sts_data));
      sts_idle      = !sts_valid;
      sts_idle_data = sts_data;
    end
  end

  // ----------------------------------------------------------------
  // AXI read slave
  // ----------------------------------------------------------------

  longint      burst_address[BURST_MAX];
  int          burst_beats  [BURST_MAX];
  int          burst_ready  [BURST_MAX];
  int          burst_error  [BURST_MAX];
  int          burst_error_beat[BURST_MAX];
  int          burst_head;
  int          burst_tail;
  int          burst_beat;
  int          outstanding;
  int          outstanding_max;
  int          bursts_total;
  bit          ar_held;
  int          ar_presented;
  logic [39:0] ar_held_address;
  logic [7:0]  ar_held_length;
  bit          r_presented;
  bit          empty_seen[longint];

  // A slot that software never wrote holds zero, or after a power-up hold
  // random bits with the phase bit clear
  function automatic bit never_written(longint address);
    logic [63:0] word;
    word = mem[mem_index(address)];
    return word == '0 || (tx_hold > 0 && !word[63] && address >= RING_RESET && address < ring_high);
  endfunction

  function automatic void accept_burst();
    longint start;
    longint stop;
    int     i;
    bit     contained;

    start = longint'(axi_araddr);
    stop  = start + 8 * (longint'(axi_arlen) + 1);
    bursts_total++;
    if (verbose) $display("cycle %0d: read %h, %0d beats", cycle, axi_araddr, int'(axi_arlen) + 1);
    if (axi_arid != 4'h0) fail($sformatf("arid %0d, the engine uses ID 0", axi_arid));
    if (axi_araddr[2:0] != 3'b000) fail($sformatf("read address %h not 8-byte aligned", axi_araddr));
    if (axi_arlen > 8'd15) fail($sformatf("burst of %0d beats", int'(axi_arlen) + 1));
    if ((start >> 12) != ((stop - 1) >> 12))
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", axi_araddr, int'(axi_arlen) + 1));
    // The first read of a ring after the start, a clk_tx reset or a move is a poll
    contained = 1'b0;
    for (i = 0; i < region_count; i++) begin
      if (region_active[i] && region_start[i] <= start && stop <= region_end[i]) begin
        contained = 1'b1;
        if (region_start[i] >= RING_LOW && region_start[i] < RING_HIGH_ANY && !region_read[i] &&
            axi_arlen != 8'd0)
          fail($sformatf("first read of the ring at %h is %0d beats at %h, a poll expected",
                         region_start[i], int'(axi_arlen) + 1, axi_araddr));
        region_read[i] = 1'b1;
      end
    end
    if (!contained)
      fail($sformatf("read of %0d beats at %h outside every ring and frame buffer",
                     int'(axi_arlen) + 1, axi_araddr));

    // A poll reads word 0 alone, which holds the phase bit
    if (start >= RING_LOW && start < ring_high &&
        (start[3:0] != 4'h0 || (axi_arlen[0] != 1'b1 && axi_arlen != 8'd0)))
      fail($sformatf("ring read of %0d beats at %h is neither a poll of word 0 nor whole descriptors",
                     int'(axi_arlen) + 1, axi_araddr));

    // A slot that the engine has read empty is read again as a poll
    if (start >= RING_LOW && start < ring_high && axi_arlen != 8'd0 && empty_seen.exists(start) &&
        never_written(start))
      fail($sformatf("ring slot %h, read empty before, read again as %0d beats instead of a poll",
                     axi_araddr, int'(axi_arlen) + 1));

    // An empty slot is read again only POLL_INTERVAL cycles later, and within
    // the case's bound where it sets one. Only slots never written count,
    // because these are empty in every lap of the cases.
    if (start >= RING_LOW && start < ring_high && never_written(start)) begin
      if (ring_request.exists(start) && ring_request[start] > last_reset_cycle) begin
        int least;
        least = poll_interval;
        if (cycle < poll_changed + 2 * poll_previous + 200 && poll_previous < least) least = poll_previous;
        polls_checked++;
        if (ar_presented - ring_request[start] + 2 < least)
          fail($sformatf("empty ring slot %h read again after %0d cycles, POLL_INTERVAL is %0d",
                         axi_araddr, ar_presented - ring_request[start], least));
        if (poll_bound > 0 && ring_request[start] >= poll_bound_from) begin
          polls_bounded++;
          if (ar_presented - ring_request[start] > poll_bound)
            fail($sformatf("empty ring slot %h read again after %0d cycles, at most %0d expected",
                           axi_araddr, ar_presented - ring_request[start], poll_bound));
        end
      end
      ring_request[start] = ar_presented;
    end

    burst_address[burst_tail % BURST_MAX] = start;
    burst_beats[burst_tail % BURST_MAX]   = int'(axi_arlen) + 1;
    burst_ready[burst_tail % BURST_MAX]   = sys_cycle + axi_latency;
    burst_error[burst_tail % BURST_MAX]   = -1;
    for (i = 0; i < error_count; i++) begin
      if (error_mode[i] >= 0 && start <= error_address[i] && error_address[i] < stop) begin
        burst_error[burst_tail % BURST_MAX] = error_mode[i];
        burst_error_beat[burst_tail % BURST_MAX] = int'((error_address[i] - start) >> 3);
        error_mode[i] = -1;
        $display("cycle %0d: read error %0d injected at %h", cycle, burst_error[burst_tail % BURST_MAX],
                 axi_araddr);
        break;
      end
    end
    burst_tail++;
    outstanding++;
    if (outstanding > outstanding_max) outstanding_max = outstanding;
    if (outstanding > 8) fail($sformatf("%0d bursts outstanding", outstanding));
  endfunction

  always @(negedge clk_sys) begin
    int     slot;
    int     mode;
    longint beat_address;
    if (!rst_sys_n) begin
      burst_head  = burst_tail;
      burst_beat  = 0;
      outstanding = 0;
      ar_held     = 1'b0;
      axi_rvalid  <= 1'b0;
      r_presented = 1'b0;
      axi_arready <= 1'b1;
      #0.2;
      if (axi_arvalid && started) fail("axi_arvalid while clk_sys is in reset");
      if (axi_rready && started) fail("axi_rready while clk_sys is in reset");
    end else begin
      // drive the coming edge
      axi_arready <= (axi_quiet || (axi_stall & 4)) ? 1'b0 : (axi_stall & 1) ? (($urandom % 2) != 0) : 1'b1;
      slot = burst_head % BURST_MAX;
      r_presented = burst_head != burst_tail && burst_ready[slot] <= sys_cycle && !axi_quiet && !beats_held &&
                    !((axi_stall & 2) && ($urandom % 3) == 0);
      if (r_presented) begin
        mode = burst_error[slot];
        axi_rvalid <= 1'b1;
        axi_rdata  <= mem[mem_index(burst_address[slot] + 8 * longint'(burst_beat))];
        axi_rlast  <= burst_beat == burst_beats[slot] - 1;
        axi_rid    <= (mode == 2 && burst_beat == 0) ? 4'h1 : 4'h0;
        if (mode == 0 || (mode == 3 && burst_beat == 0)) axi_rresp <= 2'b10;
        else if (mode == 1 && burst_beat == burst_beats[slot] - 1) axi_rresp <= 2'b11;
        else axi_rresp <= 2'b00;
        // forms 4 to 6 fail the one beat that reads the error address
        if (mode >= 4 && burst_beat == burst_error_beat[slot]) begin
          if (mode == 4) axi_rresp <= 2'b10;
          if (mode == 5) axi_rresp <= 2'b11;
          if (mode == 6) axi_rid <= 4'h1;
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
        axi_rresp  <= 2'b00;
        axi_rid    <= 4'h0;
      end
      #0.2;

      // transfers at the coming edge
      if (ar_held && !shift_on &&
          !(axi_arvalid && axi_araddr == ar_held_address && axi_arlen == ar_held_length))
        fail("read request changed or withdrawn before it was taken");
      // A poll is timed from the cycle its address was first presented,
      // since a read address presented before a clk_tx reset is taken after it
      if (axi_arvalid && !ar_held) ar_presented = cycle;
      ar_held = 1'b0;
      if (started || (reset_applied && axi_arvalid)) begin
        if (axi_arvalid && axi_arready) accept_burst();
        else if (axi_arvalid) begin
          ar_held         = 1'b1;
          ar_held_address = axi_araddr;
          ar_held_length  = axi_arlen;
        end
      end
      if (r_presented && axi_rready) begin
        beat_address = burst_address[slot] + 8 * longint'(burst_beat);
        if (watch_armed && beat_address == watch_address) begin
          watch_armed = 1'b0;
          watch_seen  = 1'b1;
          beats_held  = 1'b1;
        end
        if (beat_address >= RING_LOW && beat_address < ring_high && beat_address[3:0] == 4'h0 &&
            never_written(beat_address))
          empty_seen[beat_address] = 1'b1;
        burst_beat++;
        if (burst_beat == burst_beats[slot]) begin
          // only never-written slots, which are empty in every lap of these cases
          burst_beat = 0;
          burst_head++;
          outstanding--;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    errors = 0;
    cycle = -1;
    sys_cycle = 0;
    started = 1'b0;
    finished = 1'b0;
    reset_applied = 1'b0;
    rst_tx_n = 1'b1;
    rst_sys_n = 1'b1;
    tx_ready = 1'b1;
    sts_ready = 1'b1;
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'b00;
    axi_rlast = 1'b0;
    axi_rid = 4'h0;
    ptp_next_ps = 0;
    ptp_time = '0;
    offset_view = 0;
    offset_count = 0;
    sts_mode = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    shift_on = 1'b0;
    shift_ready = 1'b0;
    shift_waiting = 1'b0;
    shift_drained = 1'b0;
    shift_poll = 0;
    shift_chains = 1'b0;
    capture_on = 1'b0;
    capture_words = 0;
    last_word_data = '0;
    axi_quiet = 1'b0;
    tx_mode = 0;
    axi_stall = 0;
    axi_latency = 4;
    expect_outstanding = 0;
    queue_count = 0;
    tx_hold = 0;
    ring_high = RING_RESET;
    region_count = 0;
    error_count = 0;
    event_position = 0;
    watchdog = 200000;
    burst_head = 0;
    burst_tail = 0;
    burst_beat = 0;
    outstanding = 0;
    outstanding_max = 0;
    first_error = "";
    first_error_cycle = 0;
    frames_matched = 0;
    records_matched = 0;
    gap_left = 0;
    gap_length = 5;
    frame_gap_cycles = 5;
    rule_kept = 1'b1;
    in_frame = 1'b0;
    frame_words = 0;
    frame_number = -1;
    frame_start = 0;
    frame_gap = 0;
    last_frame = -1;
    last_word_cycle = -1000;
    offer_open = 1'b0;
    offer_start = 0;
    held = 1'b0;
    cut_frames = 0;
    frames_dropped = 0;
    frames_started = 0;
    stamps_seen = 0;
    sts_held = 1'b0;
    ar_held = 1'b0;
    r_presented = 1'b0;
    bursts_total = 0;
    line_on = 1'b0;
    line_seen = 1'b0;
    line_words = 0;
    line_first = 0;
    line_ready = 0;
    line_ready_last = 0;
    line_done = 1'b0;
    line_short = 1'b0;
    line_low = 0;
    line_rate = 0;
    release_cycles = 0;
    release_frames = 0;
    owed_max = 0;
    resets_done = 0;
    poll_interval = 64;
    poll_previous = 64;
    polls_checked = 0;
    poll_bound = 0;
    poll_bound_from = 0;
    polls_bounded = 0;
    poll_changed = 0;
    last_reset_cycle = 0;
    stall_words = 0;
    stall_cycles = 0;
    stall_left = 0;
    watch_address = 0;
    watch_armed = 1'b0;
    watch_seen = 1'b0;
    beats_held = 1'b0;

    // The reset ports start high, as the pads drive them at power-up, and
    // fall once the clocks have run for ten clk_tx cycles. By then the
    // clock controllers pass their clocks and the reset synchronizers hold
    // ones, so every reset net inside the block falls and the asynchronous
    // resets act even where the start state is random. A net that is low
    // from time zero gives them no falling edge. No output is judged
    // before the fall.
    repeat (10) @(negedge clk_tx);
    rst_tx_n = 1'b0;
    rst_sys_n = 1'b0;
    reset_applied = 1'b1;

    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    line_gaps = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    load_case();

    // events before the first wait act during reset
    while (evt[event_position][63:56] != OP_WAIT && evt[event_position][63:56] != OP_END) begin
      event_position++;
      if (!simple_event(evt[event_position - 1][63:56], evt[event_position - 1][55:0]))
        fail("event before the first wait needs a running engine");
    end
    check_queues();
    ptp_time = 64'(ptp_next_ps / 1000);

    repeat (12) @(negedge clk_tx);
    #2.3;
    rst_sys_n = 1'b1;
    repeat (3) @(negedge clk_tx);

    // rst_tx_n held with clk_sys running, as at power-up while software
    // clears the phase bits: the engine must read and report nothing
    if (tx_hold > 0) begin
      hold_seen = 0;
      repeat (tx_hold) begin
        @(negedge clk_sys);
        #0.3;
        if (axi_arvalid && !hold_seen[0]) fail("read request while rst_tx_n is held after power-up");
        if (sts_valid && !hold_seen[1]) fail("status record while rst_tx_n is held after power-up");
        if (tx_valid && !hold_seen[2]) fail("tx_valid while rst_tx_n is held after power-up");
        hold_seen |= {tx_valid, sts_valid, axi_arvalid};
      end
      $display("rst_tx_n held for %0d clk_sys cycles after rst_sys_n, reads %0d, records %0d",
               tx_hold, hold_seen[0], hold_seen[1]);
      @(negedge clk_tx);
    end
    #1.9;
    rst_tx_n = 1'b1;
    started = 1'b1;

    run_events();

    // wait for every frame and record, then watch for extra ones
    while (!(frames_matched == frame_total && records_matched == record_total) && cycle < watchdog
           && (errors == 0 || keep_going)) begin
      @(negedge clk_tx);
    end
    repeat (DRAIN) @(negedge clk_tx);
    finish_run();
  end

  always @(negedge clk_tx) begin
    if (started && !finished) begin
      if (cycle >= watchdog + DRAIN) begin
        fail("watchdog");
        finish_run();
      end else if (errors > 0 && cycle > first_error_cycle + 200 && !keep_going) begin
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int q;
    if (finished) return;
    finished = 1'b1;
    if (frames_matched != frame_total)
      fail($sformatf("%0d of %0d frames seen", frames_matched, frame_total));
    if (records_matched != record_total)
      fail($sformatf("%0d of %0d status records seen", records_matched, record_total));
    for (q = 0; q < queue_count; q++) begin
      if (queue_frame_next[q] != queue_frame_count[q])
        fail($sformatf("queue %0d: %0d of %0d frames", q, queue_frame_next[q], queue_frame_count[q]));
      if (queue_record_next[q] != queue_record_count[q])
        fail($sformatf("queue %0d: %0d of %0d records, next expected %016x", q, queue_record_next[q],
                       queue_record_count[q], record_word[queue_records[q][queue_record_next[q]]]));
    end
    if (expect_outstanding > 0 && outstanding_max < expect_outstanding)
      fail($sformatf("at most %0d bursts were outstanding, %0d expected", outstanding_max,
                     expect_outstanding));
    if (line_on) line_rate_control(2);
    if (line_short) fail($sformatf("line rate %0d Mb/s where 2,500 Mb/s is required", line_low));
    if (frame_total > 0 && release_frames == 0) fail("no frame was timed from its launch");
    if (poll_bound > 0) fail("polls still bounded at the end of the run");
    $display("cycles %0d, frames %0d, records %0d, cut-off frames %0d, bursts %0d, most outstanding %0d, most owed %0d, polls timed %0d",
             cycle, frames_matched, records_matched, cut_frames, bursts_total, outstanding_max,
             owed_max, polls_checked);
    if (frames_dropped > 0) $display("frames dropped by a ring move where the case allows it: %0d", frames_dropped);
    $display("FIGURE cycles %0d", cycle);
    if (release_frames > 0) begin
      $display("release timed on %0d frames", release_frames);
      $display("FIGURE release_cycles %0d", release_cycles);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first at cycle %0d: %s", errors, first_error_cycle,
                  first_error);
    $finish;
  endtask

endmodule
