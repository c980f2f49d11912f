// ----------------------------------------------------------------
// txe_fetch.sv : AXI4 read master for descriptors and frames
// ----------------------------------------------------------------
module txe_fetch
  import txe_pkg::REQ_DESC;
  import txe_pkg::REQ_FRAME;
  import txe_pkg::REQ_RING;
  import txe_pkg::DATA_DESC;
  import txe_pkg::DATA_FRAME;
  import txe_pkg::DATA_RESTORE;
  import txe_pkg::DATA_ERROR;
#(
  parameter int NUM_QUEUES      = 8,
  parameter int DATA_DEPTH      = 16,
  parameter int MAX_OUTSTANDING = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_full_n,
  input  logic                          test_enable,
  input  logic                          tx_in_reset,
  output logic                          sys_alive,

  // Request FIFO, read side
  input  logic                          req_valid,
  output logic                          req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Data FIFO, write side
  output logic                          data_valid,
  input  logic                          data_ready,
  output logic [73:0]                   data_word,
  input  logic [$clog2(DATA_DEPTH):0]   data_count,

  // AXI4 read address channel
  output logic [3:0]                    axi_arid,
  output logic [39:0]                   axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic                          axi_arvalid,
  input  logic                          axi_arready,

  // AXI4 read data channel
  input  logic [3:0]                    axi_rid,
  input  logic [63:0]                   axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          axi_rlast,
  input  logic                          axi_rvalid,
  output logic                          axi_rready
);

  localparam int TRACK_WIDTH = $clog2(MAX_OUTSTANDING);
  localparam int COUNT_WIDTH = $clog2(DATA_DEPTH) + 1;
  localparam int QUEUE_WIDTH = (NUM_QUEUES > 1) ? $clog2(NUM_QUEUES) : 1;

  // ================================================================
  // Signals
  // ================================================================

  // Ring copy, each queue on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [NUM_QUEUES-1:0][3:0]  ring_log2;
  logic [NUM_QUEUES-1:0][7:0]  ring_index;
  logic [NUM_QUEUES-1:0]       ring_phase;
  logic [NUM_QUEUES-1:0][35:0] ring_base;
  /* verilator lint_on MULTIDRIVEN */
  logic [NUM_QUEUES-1:0]       ring_load;
  logic [NUM_QUEUES-1:0]       ring_clock;

  // Request intake
  logic [1:0]  req_kind;
  logic        req_fetch;
  logic        req_take;
  logic        req_start;
  logic [12:0] req_beats;

  // Reset epoch of clk_tx and ring restore
  logic [1:0]             settle_count;
  logic                   tx_seen_up;
  logic                   tx_epoch;
  logic                   sys_fresh;
  logic                   restore_active;
  logic [QUEUE_WIDTH-1:0] restore_queue;
  logic                   restore_write;
  logic                   restore_last;
  logic [63:0]            restore_data;

  // Request being split into bursts
  logic        split_valid;
  logic        split_frame;
  logic [2:0]  split_queue;
  logic [3:0]  split_handle;
  logic [39:0] split_addr;
  logic [9:0]  split_beats;
  logic [9:0]  start_beats;
  logic [4:0]  burst_beats;
  logic        burst_final;

  // Next burst, ready for the address channel
  logic        next_valid;
  logic        next_frame;
  logic [2:0]  next_queue;
  logic [3:0]  next_handle;
  logic        next_final;
  logic [39:0] next_addr;
  logic [3:0]  next_len;
  logic        next_ready;
  logic        next_take;
  logic        split_step;

  // Address channel
  logic        ar_valid;
  logic [39:0] ar_addr;
  logic [3:0]  ar_len;
  logic        ar_load;

  // Bursts in flight, in the order their data returns
  /* verilator lint_off MULTIDRIVEN */
  logic [MAX_OUTSTANDING-1:0]      track_frame;
  logic [MAX_OUTSTANDING-1:0][2:0] track_queue;
  logic [MAX_OUTSTANDING-1:0][3:0] track_handle;
  logic [MAX_OUTSTANDING-1:0]      track_final;
  /* verilator lint_on MULTIDRIVEN */
  logic [MAX_OUTSTANDING-1:0]      track_load;
  logic [MAX_OUTSTANDING-1:0]      track_clock;
  logic [MAX_OUTSTANDING-1:0]      track_stale;
  logic [TRACK_WIDTH-1:0]          track_head;
  logic [TRACK_WIDTH-1:0]          track_tail;
  logic [TRACK_WIDTH:0]            track_count;
  logic                            track_push;
  logic                            track_pop;

  // Read data channel
  logic                   rready;
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic                   beat_refused;
  logic [3:0]             beat_id;
  logic                   beat_burst_last;
  logic [COUNT_WIDTH+1:0] fill;
  logic                   beat_known;
  logic                   beat_error;
  logic                   beat_stale;
  logic                   beat_request_last;
  logic                   failing;
  logic                   beat_write;
  logic                   error_write;

  // ================================================================
  // Request intake
  // ================================================================

  assign req_kind  = req_data[63:62];
  assign req_fetch = (req_kind == REQ_DESC) || (req_kind == REQ_FRAME);
  assign req_beats = ({1'b0, req_data[51:40]} + 13'd7) >> 3;

  // Ring updates are always taken. Fetch requests are taken and dropped
  // during a clk_tx reset epoch, and otherwise wait for the splitter.
  always_comb begin
    req_take = 1'b0;
    if (req_valid) begin
      if (!req_fetch) begin
        req_take = 1'b1;
      end else if (tx_epoch || tx_in_reset) begin
        req_take = 1'b1;
      end else if (!split_valid) begin
        req_take = 1'b1;
      end
    end
  end

  assign req_ready = req_take;
  assign req_start = req_take && req_fetch && !tx_epoch && !tx_in_reset;

  // ================================================================
  // Ring copy
  // ================================================================

  // Kept over a reset of clk_sys alone, like the clk_tx side's positions
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_ring
    assign ring_load[q] = req_take && (req_kind == REQ_RING) && (req_data[54:52] == 3'(q));

    txe_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_load[q]),
      .test_enable (test_enable),
      .gclk        (ring_clock[q])
    );

    always_ff @(posedge ring_clock[q] or negedge rst_full_n) begin
      if (!rst_full_n) begin
        ring_log2[q]  <= 4'd8;
        ring_index[q] <= 8'd0;
        ring_phase[q] <= 1'b1;
        ring_base[q]  <= 36'h1000 + 36'(q) * 36'h100;
      end else begin
        ring_log2[q]  <= req_data[51:48];
        ring_index[q] <= req_data[47:40];
        ring_phase[q] <= req_data[39];
        ring_base[q]  <= req_data[35:0];
      end
    end
  end

  // ================================================================
  // Reset epoch of clk_tx and ring restore
  // ================================================================

  // Only a reset of clk_tx alone starts an epoch. tx_in_reset is first
  // trusted three cycles after this domain's own reset, when its
  // synchronizer holds a sampled value, and clk_tx must then have been
  // seen running. A clk_tx reset that overlaps this one is a full reset,
  // after which the clk_tx side expects no restore.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      tx_seen_up   <= 1'b0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 1'b1;
    end else if (!tx_in_reset) begin
      tx_seen_up <= 1'b1;
    end
  end

  // The epoch runs from the first cycle tx_in_reset is seen until the
  // last restore word is written. No burst is issued in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_epoch      <= 1'b0;
      restore_queue <= '0;
    end else if (tx_in_reset && tx_seen_up) begin
      tx_epoch      <= 1'b1;
      restore_queue <= '0;
    end else if (restore_write) begin
      restore_queue <= restore_queue + 1'b1;
      if (restore_last) begin
        tx_epoch <= 1'b0;
      end
    end
  end

  // The restore words are also sent once after this domain's own reset.
  // A clk_tx side whose restore was cut off by that reset waits for them,
  // and any other clk_tx side drops them. Bursts wait, but fetch requests
  // are not dropped, since none of them is older than this reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_fresh <= 1'b1;
    end else if (restore_write && restore_last) begin
      sys_fresh <= 1'b0;
    end
  end

  // Sampled by clk_tx to learn that this domain is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_alive <= 1'b0;
    end else begin
      sys_alive <= 1'b1;
    end
  end

  assign restore_active = (tx_epoch || sys_fresh) && !tx_in_reset;
  assign restore_last   = restore_queue == QUEUE_WIDTH'(NUM_QUEUES - 1);
  assign restore_write  = restore_active && data_ready;

  always_comb begin
    restore_data = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (restore_queue == QUEUE_WIDTH'(q)) begin
        restore_data = {REQ_RING, 7'd0, 3'(q), ring_log2[q], ring_index[q], ring_phase[q], 3'd0, ring_base[q]};
      end
    end
  end

  // ================================================================
  // Burst splitter
  // ================================================================

  // Beats of the next burst: at most 16, and none past a 4 KB boundary
  function automatic logic [4:0] burst_size(input logic [9:0] beats, input logic [8:0] offset);
    logic [9:0] boundary;
    boundary   = 10'd512 - {1'b0, offset};
    burst_size = 5'd16;
    if (beats < 10'(burst_size)) begin
      burst_size = 5'(beats);
    end
    if (boundary < 10'(burst_size)) begin
      burst_size = 5'(boundary);
    end
  endfunction

  // The request ends with this burst when its beats fit both limits
  function automatic logic burst_ends(input logic [9:0] beats, input logic [8:0] offset);
    burst_ends = (beats <= 10'd16) && (beats <= (10'd512 - {1'b0, offset}));
  endfunction

  // A request of zero bytes still reads one beat, so its fetch ends
  assign start_beats = (req_beats == 13'd0) ? 10'd1 : req_beats[9:0];
  assign split_step  = split_valid && !next_valid && !tx_epoch && !sys_fresh && !tx_in_reset;

  // The burst is registered from the splitter's state. A step loads the
  // next-burst register, which holds it for at least one cycle, so steps
  // never come in consecutive cycles and this register is current again
  // before the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_beats <= '0;
      burst_final <= 1'b0;
    end else if (req_start) begin
      burst_beats <= burst_size(start_beats, req_data[11:3]);
      burst_final <= burst_ends(start_beats, req_data[11:3]);
    end else begin
      burst_beats <= burst_size(split_beats, split_addr[11:3]);
      burst_final <= burst_ends(split_beats, split_addr[11:3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (tx_in_reset) begin
      split_valid <= 1'b0;
    end else if (req_start) begin
      split_valid <= 1'b1;
    end else if (split_step && burst_final) begin
      split_valid <= 1'b0;
    end
  end

  // Request fields
  logic request_clock;

  txe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_start),
    .test_enable (test_enable),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      split_frame  <= 1'b0;
      split_queue  <= '0;
      split_handle <= '0;
    end else begin
      split_frame  <= req_kind == REQ_FRAME;
      split_queue  <= req_data[54:52];
      split_handle <= req_data[58:55];
    end
  end

  // Address and beats still to split
  logic split_load;
  logic split_clock;

  assign split_load = req_start || split_step;

  txe_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_load),
    .test_enable (test_enable),
    .gclk        (split_clock)
  );

  always_ff @(posedge split_clock or negedge rst_n) begin
    if (!rst_n) begin
      split_addr  <= '0;
      split_beats <= '0;
    end else if (req_start) begin
      split_addr  <= {req_data[39:3], 3'd0};
      split_beats <= start_beats;
    end else begin
      split_addr  <= split_addr + {32'd0, burst_beats, 3'd0};
      split_beats <= split_beats - 10'(burst_beats);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (tx_in_reset) begin
      next_valid <= 1'b0;
    end else if (split_step) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  // Next burst
  logic next_clock;

  txe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (split_step),
    .test_enable (test_enable),
    .gclk        (next_clock)
  );

  always_ff @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_frame  <= 1'b0;
      next_queue  <= '0;
      next_handle <= '0;
      next_final  <= 1'b0;
      next_addr   <= '0;
      next_len    <= '0;
    end else begin
      next_frame  <= split_frame;
      next_queue  <= split_queue;
      next_handle <= split_handle;
      next_final  <= burst_final;
      next_addr   <= split_addr;
      next_len    <= 4'(burst_beats - 5'd1);
    end
  end

  // ================================================================
  // Address channel
  // ================================================================

  // A burst is tracked from the cycle it enters the address register,
  // so the count bounds the bursts outstanding on AXI.
  assign next_ready = next_valid && !tx_in_reset && (track_count < (TRACK_WIDTH+1)'(MAX_OUTSTANDING));
  assign next_take  = next_ready && (!ar_valid || axi_arready);
  assign ar_load    = next_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // The address register and the tracker entries are gated on next_ready,
  // without axi_arready, because that port path has too little slack for
  // a gate whose clock arrives early. ar_load and track_push hold them in
  // the cycles in which the gate opens and the address channel stalls.
  logic address_clock;

  txe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (next_ready),
    .test_enable (test_enable),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      ar_addr <= '0;
      ar_len  <= '0;
    end else if (ar_load) begin
      ar_addr <= next_addr;
      ar_len  <= next_len;
    end
  end

  assign axi_arid    = 4'd0;
  assign axi_araddr  = ar_addr;
  assign axi_arlen   = {4'd0, ar_len};
  assign axi_arvalid = ar_valid;

  // ================================================================
  // Bursts in flight
  // ================================================================
  assign track_push = ar_load;
  assign track_pop  = beat_valid && beat_burst_last && (track_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_head  <= '0;
      track_tail  <= '0;
      track_count <= '0;
    end else begin
      if (track_push) begin
        track_tail <= track_tail + 1'b1;
      end
      if (track_pop) begin
        track_head <= track_head + 1'b1;
      end
      if (track_push && !track_pop) begin
        track_count <= track_count + 1'b1;
      end else if (track_pop && !track_push) begin
        track_count <= track_count - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < MAX_OUTSTANDING; i++) begin : g_track
    assign track_load[i] = next_ready && (track_tail == TRACK_WIDTH'(i));

    txe_clock_gate u_track_gate (
      .clk         (clk),
      .enable      (track_load[i]),
      .test_enable (test_enable),
      .gclk        (track_clock[i])
    );

    always_ff @(posedge track_clock[i]) begin
      if (track_push) begin
        track_frame[i]  <= next_frame;
        track_queue[i]  <= next_queue;
        track_handle[i] <= next_handle;
        track_final[i]  <= next_final;
      end
    end
  end

  // Every burst in flight when clk_tx is reset is stale, and its data
  // is taken and dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_stale <= '0;
    end else begin
      for (int i = 0; i < MAX_OUTSTANDING; i++) begin
        if (tx_in_reset) begin
          track_stale[i] <= 1'b1;
        end else if (track_push && (track_tail == TRACK_WIDTH'(i))) begin
          track_stale[i] <= 1'b0;
        end
      end
    end
  end

  // ================================================================
  // Read data channel
  // ================================================================

  // rready is raised only while the data FIFO has room for one more beat
  // beside the beat in the register and the one that may be arriving.
  // Every accepted beat then finds room, so the write never waits.
  assign fill = (COUNT_WIDTH+2)'(data_count) + (COUNT_WIDTH+2)'(beat_valid) + (COUNT_WIDTH+2)'(rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready <= 1'b0;
    end else begin
      rready <= fill < (COUNT_WIDTH+2)'(DATA_DEPTH);
    end
  end

  assign axi_rready = rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && rready;
    end
  end

  // Beat register
  logic beat_load;
  logic beat_clock;

  assign beat_load = axi_rvalid && rready;

  txe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data       <= axi_rdata;
    beat_refused    <= axi_rresp[1];
    beat_id         <= axi_rid;
    beat_burst_last <= axi_rlast;
  end

  // Beat disposition
  assign beat_known        = beat_valid && (track_count != '0);
  assign beat_error        = beat_refused || (beat_id != 4'd0);
  assign beat_stale        = track_stale[track_head] || tx_in_reset;
  assign beat_request_last = beat_burst_last && track_final[track_head];
  assign beat_write        = beat_known && !beat_stale && !failing && !beat_error;
  assign error_write       = beat_known && !beat_stale && (failing || beat_error) && beat_request_last;

  // A failed fetch drops its remaining beats and ends with one error word.
  // A reset of clk_tx alone drops the bursts not yet issued, so the last
  // beat of a fetch that it cuts off may never come. The failure is
  // dropped with the fetch, or it would end the next fetch of any ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failing <= 1'b0;
    end else if (tx_in_reset) begin
      failing <= 1'b0;
    end else if (beat_known) begin
      if (beat_request_last) begin
        failing <= 1'b0;
      end else if (beat_error && !beat_stale) begin
        failing <= 1'b1;
      end
    end
  end

  // ================================================================
  // Data FIFO write
  // ================================================================
  always_comb begin
    data_valid = 1'b0;
    data_word  = '0;
    if (restore_active) begin
      data_valid = 1'b1;
      data_word  = {DATA_RESTORE, 3'(restore_queue), 1'b1, 4'd0, restore_data};
    end else if (error_write) begin
      data_valid = 1'b1;
      data_word  = {DATA_ERROR, track_queue[track_head], 1'b1, track_handle[track_head], 64'd0};
    end else if (beat_write) begin
      data_valid = 1'b1;
      data_word  = {track_frame[track_head] ? DATA_FRAME : DATA_DESC, track_queue[track_head],
                    beat_request_last, track_handle[track_head], beat_data};
    end
  end

endmodule
