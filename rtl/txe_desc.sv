// ----------------------------------------------------------------
// txe_desc.sv : descriptor rings, cache and head dispatch
// ----------------------------------------------------------------
module txe_desc
  import txe_pkg::REC_CONFIG_ACK;
  import txe_pkg::REC_CONFIG_ERR;
  import txe_pkg::REC_DESC_ERROR;
  import txe_pkg::REC_RESET;
  import txe_pkg::REC_AXI_ERROR;
  import txe_pkg::REQ_DESC;
  import txe_pkg::REQ_RING;
  import txe_pkg::DATA_DESC;
  import txe_pkg::DATA_FRAME;
  import txe_pkg::DATA_RESTORE;
  import txe_pkg::DATA_ERROR;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         rst_full_n,
  input  logic                         sys_in_reset,

  // Registers
  input  logic [NUM_QUEUES-1:0][35:0]  ring_base,
  input  logic [NUM_QUEUES-1:0][3:0]   ring_log2,
  input  logic [15:0]                  poll_interval,
  output logic [15:0]                  probe_addr,
  input  logic                         probe_known,
  input  logic                         probe_gate_list,
  input  logic                         probe_ring,
  input  logic [2:0]                   probe_ring_queue,
  output logic                         cfg_wr_valid,
  output logic [15:0]                  cfg_wr_addr,
  output logic [63:0]                  cfg_wr_data,
  input  logic                         gate_busy,

  // Request FIFO
  output logic                         req_valid,
  input  logic                         req_ready,
  output logic [63:0]                  req_data,

  // Data FIFO
  input  logic                         data_valid,
  output logic                         data_ready,
  input  logic [73:0]                  data_word,

  // Descriptor cache macros (word 0, word 1)
  output logic [1:0]                   ram_cs,
  output logic [1:0]                   ram_we,
  output logic [7:0]                   ram_addr,
  output logic [1:0][31:0]             ram_wdata,
  input  logic [1:0][31:0]             ram_rdata,

  // Prefetch
  input  logic                         pf_read_request,
  input  logic [2:0]                   pf_read_queue,
  input  logic [3:0]                   pf_read_entry,
  output logic                         pf_read_grant,
  output logic                         pf_read_valid,
  output logic [63:0]                  read_word0,
  output logic [63:0]                  read_word1,
  input  logic                         pf_fetch_valid,
  input  logic [63:0]                  pf_fetch_word,
  output logic                         pf_fetch_ready,
  output logic                         beat_valid,
  input  logic                         beat_ready,
  output logic [63:0]                  beat_data,
  output logic [3:0]                   beat_handle,
  output logic                         beat_last,
  output logic                         beat_error,
  output logic                         link_up,
  output logic                         tx_alive,
  output logic [NUM_QUEUES-1:0]        flush,
  output logic [NUM_QUEUES-1:0]        dispatch,
  output logic [NUM_QUEUES-1:0][4:0]   pending_count,
  output logic [NUM_QUEUES-1:0][7:0]   dispatch_index,

  // Heads
  input  logic [NUM_QUEUES-1:0]        head_valid,
  input  logic [NUM_QUEUES-1:0]        head_due,
  output logic                         load_valid,
  output logic [2:0]                   load_queue,
  output logic [1:0]                   load_word,
  output logic [31:0]                  load_data,
  output logic [NUM_QUEUES-1:0]        hold,

  // Completions
  input  logic                         done_valid,
  input  logic [2:0]                   done_queue,
  input  logic                         finish_valid,
  input  logic [2:0]                   finish_queue,

  // Records
  input  logic [NUM_QUEUES-1:0]        owed,
  output logic                         rec_request,
  output logic [63:0]                  rec_record,
  input  logic                         rec_grant,
  input  logic                         rec_room,
  output logic                         rec_waiting
);

  localparam int QUEUE_WIDTH = (NUM_QUEUES > 1) ? $clog2(NUM_QUEUES) : 1;

  // ================================================================
  // Reads by queue number
  // ================================================================

  // Queue numbers are three bits wide and can pass the last queue at five to
  // seven queues, so each read compares the number with every queue that exists
  function automatic logic queue_flag(input logic [NUM_QUEUES-1:0] flags, input logic [2:0] queue);
    queue_flag = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_flag = flags[q];
      end
    end
  endfunction

  function automatic logic [7:0] queue_index(input logic [NUM_QUEUES-1:0][7:0] indexes, input logic [2:0] queue);
    queue_index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_index = indexes[q];
      end
    end
  endfunction

  function automatic logic [8:0] queue_position(input logic [NUM_QUEUES-1:0][8:0] positions, input logic [2:0] queue);
    queue_position = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_position = positions[q];
      end
    end
  endfunction

  function automatic logic [3:0] queue_log2(input logic [NUM_QUEUES-1:0][3:0] sizes, input logic [2:0] queue);
    queue_log2 = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_log2 = sizes[q];
      end
    end
  endfunction

  // ================================================================
  // Ring position
  // ================================================================

  function automatic logic [8:0] ring_next(input logic [8:0] position, input logic [3:0] log2);
    logic [8:0] size;
    size = 9'd1 << log2;
    if ({1'b0, position[7:0]} == (size - 9'd1)) begin
      ring_next = {~position[8], 8'd0};
    end else begin
      ring_next = {position[8], position[7:0] + 8'd1};
    end
  endfunction

  // ================================================================
  // Head dispatch state
  // ================================================================

  typedef enum logic [3:0] {
    DS_SCAN,
    DS_RESET,
    DS_READ,
    DS_WAIT,
    DS_DECODE,
    DS_LOAD,
    DS_SETTLE,
    DS_ERROR,
    DS_CONFIG,
    DS_HOLD,
    DS_EXECUTE,
    DS_FAULT,
    DS_PRE_READ,
    DS_PRE_WAIT
  } ds_state_t;

  ds_state_t   ds_state;
  logic [2:0]  ds_pointer;
  logic [2:0]  ds_queue;
  logic [7:0]  ds_index;
  logic [1:0]  ds_count;
  // Queue bits above the queue count are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  ds_target;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ds_ring;

  // Reserved descriptor fields are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ds_word0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] ds_word1;
  logic        write_busy;

  // Next descriptor of a queue whose head is loaded, read ahead
  logic        pre_valid;
  logic [2:0]  pre_queue;
  logic [7:0]  pre_index;
  logic [63:0] pre_word0;
  logic [63:0] pre_word1;

  // ================================================================
  // Start after a reset
  // ================================================================

  // cold is kept through a reset of clk_tx alone, so the first link-up
  // after such a reset waits for the ring restore words from clk_sys. A
  // restore cut off by a clk_sys reset is waited for again at the next
  // link-up, since the fetch unit sends its restore words after its own
  // reset as well.
  logic                  cold;
  logic                  tx_fresh;
  logic                  link_seen;
  logic                  restore_wait;
  logic [NUM_QUEUES-1:0] restore_seen;
  logic                  startup_sync;
  logic                  reset_record;
  logic [1:0]            reset_record_bits;
  logic                  link_rise;
  logic                  fetch_enable;
  logic [NUM_QUEUES-1:0] dirty;

  // Every clk_tx consumer of the clk_sys reset takes it from link_up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= !sys_in_reset;
    end
  end

  assign link_rise    = link_up && !link_seen;
  assign fetch_enable = link_up && link_seen && !restore_wait && !startup_sync;

  // Sampled by clk_sys to learn that this domain is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_alive <= 1'b0;
    end else begin
      tx_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_full_n) begin
    if (!rst_full_n) begin
      cold <= 1'b1;
    end else if (link_rise) begin
      cold <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_fresh  <= 1'b1;
      link_seen <= 1'b0;
    end else begin
      if (!link_up) begin
        link_seen <= 1'b0;
      end else if (link_rise) begin
        link_seen <= 1'b1;
        tx_fresh  <= 1'b0;
      end
    end
  end

  // A reset record not yet written is kept over a reset of clk_tx alone, so
  // that resets of both domains before it give one record with both bits
  logic reset_record_taken;

  assign reset_record_taken = rec_grant && (ds_state == DS_RESET);

  always_ff @(posedge clk or negedge rst_full_n) begin
    if (!rst_full_n) begin
      reset_record      <= 1'b0;
      reset_record_bits <= '0;
    end else if (link_rise && !cold) begin
      reset_record      <= 1'b1;
      reset_record_bits <= {!tx_fresh, tx_fresh} | ((reset_record && !reset_record_taken) ? reset_record_bits : 2'b00);
    end else if (reset_record_taken) begin
      reset_record <= 1'b0;
    end
  end

  // ================================================================
  // Ring positions: completed, dispatched and fetched
  // ================================================================

  // Each queue's slice of these has its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [NUM_QUEUES-1:0][8:0]  complete_position;
  logic [NUM_QUEUES-1:0][8:0]  dispatch_position;
  logic [NUM_QUEUES-1:0][8:0]  fetch_position;
  logic [NUM_QUEUES-1:0][7:0]  fault_index;
  logic [NUM_QUEUES-1:0][8:0]  empty_position;
  /* verilator lint_on MULTIDRIVEN */
  logic [NUM_QUEUES-1:0]       empty_known;
  logic [NUM_QUEUES-1:0][4:0]  cached_count;
  logic [NUM_QUEUES-1:0]       desc_pending;
  logic [NUM_QUEUES-1:0]       desc_discard;
  logic [NUM_QUEUES-1:0]       streak;
  logic [NUM_QUEUES-1:0][15:0] poll_timer;
  logic [NUM_QUEUES-1:0]       ring_failed;
  logic [NUM_QUEUES-1:0]       fault_owed;
  logic [7:0]                  fault_position;

  // Events on the ring positions
  logic [NUM_QUEUES-1:0] complete_event;
  logic [NUM_QUEUES-1:0] dispatch_event;
  logic [NUM_QUEUES-1:0] fetch_event;
  logic [NUM_QUEUES-1:0] request_event;
  logic [NUM_QUEUES-1:0] request_end;
  logic [NUM_QUEUES-1:0] poll_event;
  logic [NUM_QUEUES-1:0] empty_event;
  logic [NUM_QUEUES-1:0] empty_clear;
  logic [NUM_QUEUES-1:0] streak_event;
  logic [NUM_QUEUES-1:0] restore_event;
  logic [NUM_QUEUES-1:0] dirty_clear;
  logic [NUM_QUEUES-1:0] fault_event;
  logic [NUM_QUEUES-1:0] fault_clear;
  logic [NUM_QUEUES-1:0] complete_load;
  logic [NUM_QUEUES-1:0] dispatch_load;
  logic [NUM_QUEUES-1:0] fetch_load;
  logic [NUM_QUEUES-1:0] complete_clock;
  logic [NUM_QUEUES-1:0] dispatch_clock;
  logic [NUM_QUEUES-1:0] fetch_clock;
  logic [NUM_QUEUES-1:0] fault_clock;
  logic [NUM_QUEUES-1:0] empty_clock;

  // Every clock gate also opens while its reset is low. A reset that is already
  // low when simulation starts has no falling edge, so the gated flops take
  // it only on a clock edge.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_ring
    assign dispatch_index[q] = dispatch_position[q][7:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cached_count[q]      <= '0;
        pending_count[q]     <= '0;
        desc_pending[q]      <= 1'b0;
        desc_discard[q]      <= 1'b0;
        streak[q]            <= 1'b0;
        poll_timer[q]        <= '0;
        ring_failed[q]       <= 1'b0;
        fault_owed[q]        <= 1'b0;
      end else begin
        // Counts
        cached_count[q]  <= cached_count[q] + {4'd0, fetch_event[q]} - {4'd0, complete_event[q]};
        pending_count[q] <= pending_count[q] + {4'd0, fetch_event[q]} - {4'd0, dispatch_event[q]};

        // Fetch request bookkeeping
        if (request_event[q]) begin
          desc_pending[q] <= 1'b1;
        end else if (request_end[q]) begin
          desc_pending[q] <= 1'b0;
          desc_discard[q] <= 1'b0;
        end
        if (poll_event[q]) begin
          poll_timer[q] <= (poll_interval == 16'd0) ? 16'd1 : poll_interval;
          streak[q]     <= 1'b0;
        end else if (poll_timer[q] != 16'd0) begin
          poll_timer[q] <= poll_timer[q] - 16'd1;
        end
        if (streak_event[q]) begin
          streak[q] <= 1'b1;
        end

        // A failed descriptor fetch stops the ring and owes one record
        if (fault_event[q]) begin
          ring_failed[q] <= 1'b1;
          fault_owed[q]  <= 1'b1;
        end else if (fault_clear[q]) begin
          fault_owed[q] <= 1'b0;
        end

        // A fetch cut off by a clk_sys reset may have read on into slots
        // that are not valid yet, so the ring polls again
        if (!link_up) begin
          desc_pending[q] <= 1'b0;
          desc_discard[q] <= 1'b0;
          if (desc_pending[q]) begin
            streak[q] <= 1'b0;
          end
        end

        // Ring restart by configuration, index 0 and phase 1
        if (flush[q]) begin
          cached_count[q]      <= '0;
          pending_count[q]     <= '0;
          desc_discard[q]      <= (desc_pending[q] && !request_end[q]) || request_event[q];
          streak[q]            <= 1'b0;
          poll_timer[q]        <= '0;
          ring_failed[q]       <= 1'b0;
        end

        // Restore from the clk_sys copy
        if (restore_event[q]) begin
          cached_count[q]      <= '0;
          pending_count[q]     <= '0;
        end
      end
    end

    // The completed position and its pending ring update are kept over a
    // reset of clk_tx alone. The record is already in the status FIFO, which
    // that reset keeps, while the update can still wait behind fetch
    // requests for a place in the request FIFO.
    always_ff @(posedge clk or negedge rst_full_n) begin
      if (!rst_full_n) begin
        dirty[q] <= 1'b0;
      end else begin
        if (complete_event[q] || flush[q]) begin
          dirty[q] <= 1'b1;
        end else if (dirty_clear[q]) begin
          dirty[q] <= 1'b0;
        end

        // A link-up after a clk_sys reset resends every ring
        if (link_rise && !(tx_fresh && !cold)) begin
          dirty[q] <= 1'b1;
        end
      end
    end

    // Positions, restarted ahead of a step. A restore word is taken through
    // the data FIFO's read mux, too deep for a gate enable, so the gates stay
    // open for the whole restore wait and the positions hold in its cycles
    // without a restore word.
    assign complete_load[q] = complete_event[q] || flush[q];
    assign dispatch_load[q] = dispatch_event[q] || flush[q] || restore_wait;
    assign fetch_load[q]    = fetch_event[q] || flush[q] || restore_wait;

    txe_clock_gate u_complete_gate (
      .clk         (clk),
      .enable      (complete_load[q] || !rst_full_n),
      .test_enable (test_enable),
      .gclk        (complete_clock[q])
    );

    txe_clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      (dispatch_load[q] || !rst_n),
      .test_enable (test_enable),
      .gclk        (dispatch_clock[q])
    );

    txe_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_load[q] || !rst_n),
      .test_enable (test_enable),
      .gclk        (fetch_clock[q])
    );

    always_ff @(posedge complete_clock[q] or negedge rst_full_n) begin
      if (!rst_full_n) begin
        complete_position[q] <= 9'h100;
      end else if (flush[q]) begin
        complete_position[q] <= 9'h100;
      end else if (complete_event[q]) begin
        complete_position[q] <= ring_next(complete_position[q], ring_log2[q]);
      end
    end

    always_ff @(posedge dispatch_clock[q] or negedge rst_n) begin
      if (!rst_n) begin
        dispatch_position[q] <= 9'h100;
      end else if (restore_event[q]) begin
        dispatch_position[q] <= complete_position[q];
      end else if (flush[q]) begin
        dispatch_position[q] <= 9'h100;
      end else if (dispatch_event[q]) begin
        dispatch_position[q] <= ring_next(dispatch_position[q], ring_log2[q]);
      end
    end

    always_ff @(posedge fetch_clock[q] or negedge rst_n) begin
      if (!rst_n) begin
        fetch_position[q] <= 9'h100;
      end else if (restore_event[q]) begin
        fetch_position[q] <= complete_position[q];
      end else if (flush[q]) begin
        fetch_position[q] <= 9'h100;
      end else if (fetch_event[q]) begin
        fetch_position[q] <= ring_next(fetch_position[q], ring_log2[q]);
      end
    end

    // Index of a failed fetch. The fetch position moves only in the second
    // cycle of a descriptor's cache write, so the index is taken from the
    // position that the beats have reached.
    txe_clock_gate u_fault_gate (
      .clk         (clk),
      .enable      (fault_event[q] || !rst_n),
      .test_enable (test_enable),
      .gclk        (fault_clock[q])
    );

    always_ff @(posedge fault_clock[q] or negedge rst_n) begin
      if (!rst_n) begin
        fault_index[q] <= '0;
      end else begin
        fault_index[q] <= fault_position;
      end
    end
  end

  // ================================================================
  // Request FIFO: ring updates, frame fetches, descriptor fetches
  // ================================================================

  logic [4:0]            track_count;
  logic [15:0]           track_kind;
  logic [15:0][2:0]      track_queue;
  logic [3:0]            track_head;
  logic [3:0]            track_tail;
  logic                  track_push;
  logic                  track_push_frame;
  logic [2:0]            track_push_queue;
  logic                  track_pop;
  logic                  track_room;
  logic                  track_frame;
  logic [2:0]            track_q;

  assign track_room  = (track_count < 5'd15);
  assign track_frame = track_kind[track_head];
  assign track_q     = track_queue[track_head];

  // Ring update pick
  logic [2:0] dirty_pick;
  logic       dirty_found;

  always_comb begin
    dirty_pick  = '0;
    dirty_found = 1'b0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (dirty[q]) begin
        dirty_pick  = 3'(q);
        dirty_found = 1'b1;
      end
    end
  end

  // Descriptor fetch pick, rotating
  logic [2:0] fetch_pointer;
  logic [2:0] fetch_pick;
  logic       fetch_found;

  always_comb begin
    fetch_pick  = '0;
    fetch_found = 1'b0;
    for (int n = 7; n >= 0; n--) begin
      logic [2:0] q;
      q = fetch_pointer + 3'(n);
      if ({29'd0, q} < NUM_QUEUES) begin
        if (!queue_flag(desc_pending, q) && (poll_timer[q] == 16'd0) && (cached_count[q] < 5'd16) &&
            !queue_flag(flush, q) && !queue_flag(ring_failed, q)) begin
          fetch_pick  = q;
          fetch_found = 1'b1;
        end
      end
    end
  end

  // Request size: one descriptor while polling, else up to eight
  logic [35:0] pick_base;
  logic [3:0]  pick_log2;
  logic [7:0]  pick_position;
  logic [4:0]  pick_cached;
  logic        pick_streak;
  logic        pick_empty;
  logic [8:0]  pick_to_end;
  logic [4:0]  pick_room;
  logic [4:0]  pick_count;
  logic [39:0] pick_address;
  logic [11:0] pick_bytes;

  always_comb begin
    pick_base     = '0;
    pick_log2     = '0;
    pick_position = '0;
    pick_cached   = '0;
    pick_streak   = 1'b0;
    pick_empty    = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (fetch_pick == 3'(q)) begin
        pick_base     = ring_base[q];
        pick_log2     = ring_log2[q];
        pick_position = fetch_position[q][7:0];
        pick_cached   = cached_count[q];
        pick_streak   = streak[q];
        pick_empty    = empty_known[q] && (empty_position[q] == fetch_position[q]);
      end
    end
    pick_to_end  = (9'd1 << pick_log2) - {1'b0, pick_position};
    pick_room    = 5'd16 - pick_cached;
    pick_count   = 5'd8;
    if (pick_room < pick_count) begin
      pick_count = pick_room;
    end
    if (pick_to_end < {4'd0, pick_count}) begin
      pick_count = pick_to_end[4:0];
    end
    pick_address = {pick_base, 4'd0} + {28'd0, pick_position, 4'd0};

    // A poll reads word 0 alone, enough to see the phase bit
    pick_bytes   = (pick_streak && !pick_empty) ? {3'd0, pick_count, 4'd0} : 12'd8;
  end

  // Ring update word of the dirty pick
  logic [63:0] ring_word;

  always_comb begin
    ring_word = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (dirty_pick == 3'(q)) begin
        ring_word = {REQ_RING, 7'd0, 3'(q), ring_log2[q], complete_position[q][7:0],
                     complete_position[q][8], 3'd0, ring_base[q]};
      end
    end
  end

  // The descriptor fetch is picked a cycle ahead, to keep the pick off the
  // request FIFO's write. It is not picked while a cache write is moving the
  // fetch position, and a queue that has since started a fetch is skipped.
  // A fetch sent as its ring restarts is discarded like one in flight.
  logic        desc_next_valid;
  logic [2:0]  desc_next_queue;
  logic [63:0] desc_next_word;
  logic        desc_next_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_next_valid <= 1'b0;
      desc_next_queue <= '0;
      desc_next_word  <= '0;
    end else begin
      desc_next_valid <= fetch_found && fetch_enable && !write_busy;
      desc_next_queue <= fetch_pick;
      desc_next_word  <= {REQ_DESC, 3'd0, pick_position[3:0], fetch_pick, pick_bytes, pick_address};
    end
  end

  assign desc_next_live = desc_next_valid && !queue_flag(desc_pending, desc_next_queue);

  logic req_ring;
  logic req_frame;
  logic req_desc;

  assign req_ring  = link_up && link_seen && !restore_wait && dirty_found;
  assign req_frame = !req_ring && fetch_enable && track_room && pf_fetch_valid;
  assign req_desc  = !req_ring && !req_frame && fetch_enable && track_room && desc_next_live &&
                     (ds_state != DS_HOLD) && !write_busy;
  assign req_valid = req_ring || req_frame || req_desc;
  assign req_data  = req_ring  ? ring_word :
                     req_frame ? pf_fetch_word :
                     desc_next_word;

  assign pf_fetch_ready   = req_frame && req_ready;
  assign track_push       = (req_frame || req_desc) && req_ready;
  assign track_push_frame = req_frame;
  assign track_push_queue = req_frame ? pf_fetch_word[54:52] : desc_next_queue;

  always_comb begin
    dirty_clear   = '0;
    request_event = '0;
    if (req_ring && req_ready) begin
      dirty_clear[QUEUE_WIDTH'(dirty_pick)] = 1'b1;
    end
    if (req_desc && req_ready) begin
      request_event[QUEUE_WIDTH'(desc_next_queue)] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_sync  <= 1'b0;
      fetch_pointer <= '0;
    end else begin
      if (link_rise) begin
        startup_sync <= 1'b1;
      end else if (!dirty_found && !restore_wait) begin
        startup_sync <= 1'b0;
      end
      if (req_desc && req_ready) begin
        fetch_pointer <= desc_next_queue + 3'd1;
      end
    end
  end

  // Requests in flight, in the order their data returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_count <= '0;
      track_head  <= '0;
      track_tail  <= '0;
    end else if (!link_up) begin
      track_count <= '0;
      track_head  <= '0;
      track_tail  <= '0;
    end else begin
      if (track_push) begin
        track_tail <= track_tail + 4'd1;
      end
      if (track_pop) begin
        track_head <= track_head + 4'd1;
      end
      track_count <= track_count + {4'd0, track_push} - {4'd0, track_pop};
    end
  end

  // An entry holds only four flops, so the whole table shares one gate
  logic track_load;
  logic track_clock;

  assign track_load = link_up && track_push;

  txe_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (track_clock)
  );

  always_ff @(posedge track_clock or negedge rst_n) begin
    if (!rst_n) begin
      track_kind  <= '0;
      track_queue <= '0;
    end else begin
      track_kind[track_tail]  <= track_push_frame;
      track_queue[track_tail] <= track_push_queue;
    end
  end

  // ================================================================
  // Data FIFO dispatch
  // ================================================================

  logic [1:0]  data_kind;
  logic [2:0]  data_queue;
  logic        data_last;
  logic        data_take;

  // Descriptor write state
  logic        cur_open;
  logic [2:0]  cur_queue;
  logic [8:0]  cur_position;
  logic        cur_stop;
  logic        cur_missed;
  logic        cur_odd;
  logic [63:0] word0_hold;
  logic        word0_ok;
  logic        write_high;
  logic [2:0]  write_queue;
  logic [3:0]  write_entry;
  logic [63:0] write_word0;
  logic [63:0] write_word1;
  logic        desc_beat_ready;
  logic        word0_phase_ok;

  assign data_kind  = data_word[73:72];
  assign data_queue = data_word[71:69];
  assign data_last  = data_word[68];

  // A request's first beat takes its state straight from the ring
  logic [2:0]  eff_queue;
  logic [8:0]  eff_position;
  logic        eff_stop;
  logic        eff_missed;
  logic        eff_odd;

  assign eff_queue       = cur_open ? cur_queue : track_q;
  assign eff_position    = cur_open ? cur_position : queue_position(fetch_position, track_q);
  assign fault_position  = eff_position[7:0];
  assign eff_stop        = cur_open ? cur_stop : queue_flag(desc_discard, track_q);
  assign eff_missed      = cur_open && cur_missed;
  assign eff_odd         = cur_open && cur_odd;
  assign desc_beat_ready = (cur_open || (track_count != 5'd0)) && (!eff_odd || !write_busy || write_high);

  always_comb begin
    beat_valid = 1'b0;
    beat_error = 1'b0;
    data_ready = 1'b0;
    case (data_kind)
      DATA_DESC: begin
        data_ready = desc_beat_ready || (track_count == 5'd0);
      end
      DATA_FRAME: begin
        beat_valid = data_valid;
        data_ready = beat_ready || (track_count == 5'd0);
      end
      DATA_RESTORE: begin
        data_ready = 1'b1;
      end
      default: begin
        if (track_frame && (track_count != 5'd0)) begin
          beat_valid = data_valid;
          beat_error = 1'b1;
          data_ready = beat_ready;
        end else begin
          data_ready = 1'b1;
        end
      end
    endcase
    if (!link_up) begin
      beat_valid = 1'b0;
      data_ready = 1'b0;
    end
  end

  assign beat_data = data_word[63:0];
  assign beat_handle = data_word[67:64];
  assign beat_last = data_last;
  assign data_take = data_valid && data_ready;
  assign track_pop = data_take && (track_count != 5'd0) &&
                     ((data_kind == DATA_ERROR) || (((data_kind == DATA_DESC) || (data_kind == DATA_FRAME)) && data_last));

  // Restore words
  always_comb begin
    restore_event = '0;
    if (data_take && (data_kind == DATA_RESTORE) && restore_wait && ({29'd0, data_queue} < NUM_QUEUES)) begin
      restore_event[QUEUE_WIDTH'(data_queue)] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_wait <= 1'b0;
      restore_seen <= '0;
    end else begin
      if (link_rise) begin
        restore_wait <= (tx_fresh || restore_wait) && !cold;
        restore_seen <= '0;
      end else if (restore_wait) begin
        restore_seen <= restore_seen | restore_event;
        if ((restore_seen | restore_event) == {NUM_QUEUES{1'b1}}) begin
          restore_wait <= 1'b0;
        end
      end
    end
  end

  // Descriptor beats: phase check on word 0, cache write after word 1
  always_comb begin
    fetch_event  = '0;
    request_end  = '0;
    poll_event   = '0;
    empty_event  = '0;
    streak_event = '0;
    fault_event  = '0;
    if (write_busy && write_high && !queue_flag(flush, write_queue)) begin
      fetch_event[QUEUE_WIDTH'(write_queue)] = 1'b1;
    end
    if (data_take && (data_kind == DATA_DESC) && data_last && (track_count != 5'd0)) begin
      request_end[QUEUE_WIDTH'(eff_queue)] = 1'b1;
      if (!queue_flag(desc_discard, eff_queue)) begin
        poll_event[QUEUE_WIDTH'(eff_queue)]   = eff_missed || (!eff_odd && !word0_phase_ok);
        empty_event[QUEUE_WIDTH'(eff_queue)]  = eff_missed || (!eff_odd && !word0_phase_ok);
        streak_event[QUEUE_WIDTH'(eff_queue)] = !(eff_missed || (!eff_odd && !word0_phase_ok));
      end
    end
    if (data_take && (data_kind == DATA_ERROR) && !track_frame && (track_count != 5'd0)) begin
      request_end[QUEUE_WIDTH'(track_q)] = 1'b1;
      poll_event[QUEUE_WIDTH'(track_q)]  = 1'b1;
      fault_event[QUEUE_WIDTH'(track_q)] = !queue_flag(desc_discard, track_q) && !queue_flag(flush, track_q);
    end
  end

  assign word0_phase_ok = (data_word[63] == eff_position[8]) && !eff_stop && !queue_flag(desc_discard, eff_queue) &&
                          !queue_flag(flush, eff_queue);

  // The slot last read not valid is kept over a reset of clk_tx alone as
  // well. The refetch from the completed position must poll again when it
  // reaches that slot, instead of fetching it whole behind a valid streak.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_empty
    assign empty_clear[q] = (fetch_event[q] && (fetch_position[q] == empty_position[q])) ||
                            (streak_event[q] && (eff_position == empty_position[q]));

    always_ff @(posedge clk or negedge rst_full_n) begin
      if (!rst_full_n) begin
        empty_known[q] <= 1'b0;
      end else if (flush[q]) begin
        empty_known[q] <= 1'b0;
      end else if (empty_event[q]) begin
        empty_known[q] <= 1'b1;
      end else if (empty_clear[q]) begin
        empty_known[q] <= 1'b0;
      end
    end

    txe_clock_gate u_empty_gate (
      .clk         (clk),
      .enable      (empty_event[q] || !rst_full_n),
      .test_enable (test_enable),
      .gclk        (empty_clock[q])
    );

    always_ff @(posedge empty_clock[q] or negedge rst_full_n) begin
      if (!rst_full_n) begin
        empty_position[q] <= '0;
      end else begin
        empty_position[q] <= eff_position;
      end
    end
  end

  logic desc_take;
  logic word0_load;
  logic write_start;
  logic current_clock;
  logic word0_clock;
  logic write_clock;

  assign desc_take   = data_take && (data_kind == DATA_DESC) && (track_count != 5'd0);
  assign word0_load  = desc_take && !eff_odd;
  assign write_start = desc_take && eff_odd && word0_ok && !eff_stop && !queue_flag(flush, eff_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_open   <= 1'b0;
      cur_stop   <= 1'b0;
      write_busy <= 1'b0;
      write_high <= 1'b0;
    end else begin
      if (write_busy) begin
        write_high <= !write_high;
        if (write_high) begin
          write_busy <= 1'b0;
        end
      end

      if (!link_up) begin
        cur_open <= 1'b0;
      end else if (data_take && (data_kind == DATA_ERROR) && !track_frame) begin
        cur_open <= 1'b0;
      end else if (desc_take) begin
        cur_open <= !data_last;
        cur_stop <= eff_stop;
        if (!eff_odd && !word0_phase_ok) begin
          cur_stop <= 1'b1;
        end
      end
      if (write_start) begin
        write_busy <= 1'b1;
        write_high <= 1'b0;
      end
      if (cur_open && queue_flag(flush, cur_queue)) begin
        cur_stop <= 1'b1;
      end
    end
  end

  // Beat state of the descriptor in progress
  txe_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (desc_take || !rst_n),
    .test_enable (test_enable),
    .gclk        (current_clock)
  );

  always_ff @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      cur_queue    <= '0;
      cur_position <= '0;
      cur_missed   <= 1'b0;
      cur_odd      <= 1'b0;
    end else begin
      cur_queue    <= eff_queue;
      cur_position <= eff_position;
      cur_missed   <= eff_missed;
      cur_odd      <= !eff_odd;
      if (!eff_odd) begin
        if (!word0_phase_ok) begin
          cur_missed <= eff_missed || (!eff_stop && !queue_flag(desc_discard, eff_queue));
        end
      end else if (word0_ok && !eff_stop && !queue_flag(flush, eff_queue)) begin
        cur_position <= ring_next(eff_position, queue_log2(ring_log2, eff_queue));
      end
    end
  end

  // Word 0, kept for the cache write
  txe_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (word0_clock)
  );

  always_ff @(posedge word0_clock or negedge rst_n) begin
    if (!rst_n) begin
      word0_hold <= '0;
      word0_ok   <= 1'b0;
    end else begin
      word0_hold <= data_word[63:0];
      word0_ok   <= word0_phase_ok;
    end
  end

  // Cache write of both words
  txe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_start || !rst_n),
    .test_enable (test_enable),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_queue <= '0;
      write_entry <= '0;
      write_word0 <= '0;
      write_word1 <= '0;
    end else begin
      write_queue <= eff_queue;
      write_entry <= eff_position[3:0];
      write_word0 <= word0_hold;
      write_word1 <= data_word[63:0];
    end
  end

  // ================================================================
  // Descriptor cache port: writes first, then reads
  // ================================================================

  logic        job_active;
  logic        job_own;
  logic [2:0]  job_queue;
  logic [3:0]  job_entry;
  logic        job_half;
  logic        job_issue;
  logic [1:0]  capture_pipe;
  logic        capture_own;
  logic        own_read_request;
  logic        own_read_grant;
  logic        job_cancel;
  logic        own_read_valid;
  logic [2:0]  own_read_queue;
  logic [3:0]  own_read_entry;

  assign job_issue      = job_active && !write_busy;
  assign own_read_grant = own_read_request && !job_active;
  assign pf_read_grant  = pf_read_request && !job_active && !own_read_request;

  always_comb begin
    ram_cs    = '0;
    ram_we    = '0;
    ram_addr  = '0;
    ram_wdata = '0;
    if (write_busy) begin
      ram_cs       = 2'b11;
      ram_we       = 2'b11;
      ram_addr     = {write_queue, write_entry, write_high};
      ram_wdata[0] = write_high ? write_word0[63:32] : write_word0[31:0];
      ram_wdata[1] = write_high ? write_word1[63:32] : write_word1[31:0];
    end else if (job_issue) begin
      ram_cs   = 2'b11;
      ram_addr = {job_queue, job_entry, job_half};
    end
  end

  logic job_load;
  logic job_clock;
  logic read_low_clock;
  logic read_high_clock;

  assign job_load = own_read_grant || pf_read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active     <= 1'b0;
      job_half       <= 1'b0;
      capture_pipe   <= '0;
      capture_own    <= 1'b0;
      own_read_valid <= 1'b0;
      pf_read_valid  <= 1'b0;
    end else begin
      own_read_valid <= 1'b0;
      pf_read_valid  <= 1'b0;

      if (job_load) begin
        job_active <= 1'b1;
        job_half   <= 1'b0;
      end else if (job_cancel) begin
        job_active <= 1'b0;
      end else if (job_issue) begin
        job_half <= 1'b1;
        if (job_half) begin
          job_active <= 1'b0;
        end
      end

      // Read data is taken one edge after the macro registers the address
      capture_pipe <= {job_issue && job_half, job_issue && !job_half};
      if (job_issue) begin
        capture_own <= job_own;
      end
      if (capture_pipe[1]) begin
        own_read_valid <= capture_own;
        pf_read_valid  <= !capture_own;
      end
    end
  end

  // Read job
  txe_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (job_clock)
  );

  always_ff @(posedge job_clock or negedge rst_n) begin
    if (!rst_n) begin
      job_own   <= 1'b0;
      job_queue <= '0;
      job_entry <= '0;
    end else begin
      job_own   <= own_read_grant;
      job_queue <= own_read_grant ? own_read_queue : pf_read_queue;
      job_entry <= own_read_grant ? own_read_entry : pf_read_entry;
    end
  end

  // Read data, low and high halves
  txe_clock_gate u_read_low_gate (
    .clk         (clk),
    .enable      (capture_pipe[0] || !rst_n),
    .test_enable (test_enable),
    .gclk        (read_low_clock)
  );

  txe_clock_gate u_read_high_gate (
    .clk         (clk),
    .enable      (capture_pipe[1] || !rst_n),
    .test_enable (test_enable),
    .gclk        (read_high_clock)
  );

  always_ff @(posedge read_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_word0[31:0] <= '0;
      read_word1[31:0] <= '0;
    end else begin
      read_word0[31:0] <= ram_rdata[0];
      read_word1[31:0] <= ram_rdata[1];
    end
  end

  always_ff @(posedge read_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_word0[63:32] <= '0;
      read_word1[63:32] <= '0;
    end else begin
      read_word0[63:32] <= ram_rdata[0];
      read_word1[63:32] <= ram_rdata[1];
    end
  end

  // ================================================================
  // Head dispatch and configuration
  // ================================================================

  // Rings whose gate list write waits for the pending change
  logic [NUM_QUEUES-1:0] config_wait;

  // Rings parked with a record that waits for an owed record or a place.
  // A parked RING_CFG write keeps holding its target queue.
  logic [NUM_QUEUES-1:0]      record_wait;
  logic [NUM_QUEUES-1:0]      record_hold;
  logic [NUM_QUEUES-1:0][2:0] record_target;
  logic [NUM_QUEUES-1:0]      record_clear;
  logic [NUM_QUEUES-1:0]      record_ready;
  logic                       record_park;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_record
    assign record_clear[q] = !owed[q] && !(record_hold[q] && queue_flag(owed, record_target[q]));
    assign record_ready[q] = !record_wait[q] || (record_clear[q] && rec_room);
  end

  assign rec_waiting = |(record_wait & record_clear);

  // Queue whose next descriptor can be dispatched. The queue whose next
  // descriptor is read ahead goes first, because that is kept for a due
  // head and its load is the shortest. Like the read-ahead pick below, this
  // is used only in DS_SCAN, DS_READ and DS_WAIT, where no ring is flushed,
  // so the flush is left out to keep the record grant off its path.
  logic [2:0]            ds_pick;
  logic                  ds_found;
  logic [NUM_QUEUES-1:0] ds_ready;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_ready
    assign ds_ready[q] = (pending_count[q] != 5'd0) && !head_valid[q] && !config_wait[q] && record_ready[q];
  end

  always_comb begin
    ds_pick  = '0;
    ds_found = 1'b0;
    for (int n = 7; n >= 0; n--) begin
      logic [2:0] q;
      q = ds_pointer + 3'(n);
      if ({29'd0, q} < NUM_QUEUES) begin
        if (ds_ready[q]) begin
          ds_pick  = q;
          ds_found = 1'b1;
        end
      end
    end
    if (pre_valid && queue_flag(ds_ready, pre_queue)) begin
      ds_pick = pre_queue;
    end
  end

  // Ring with a failed fetch once its earlier descriptors are done. A
  // descriptor in its cache write is not yet counted as cached.
  logic [2:0]  fault_pick;
  logic        fault_found;

  always_comb begin
    fault_pick  = '0;
    fault_found = 1'b0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (fault_owed[q] && (cached_count[q] == 5'd0) && !head_valid[q] && record_ready[q] &&
          !(write_busy && (write_queue == 3'(q)))) begin
        fault_pick  = 3'(q);
        fault_found = 1'b1;
      end
    end
  end

  always_comb begin
    fault_clear = '0;
    if ((ds_state == DS_FAULT) && rec_grant) begin
      fault_clear[QUEUE_WIDTH'(ds_queue)] = 1'b1;
    end
  end

  // Queue whose next descriptor can be read ahead, one with a due head
  // first. A due head's queue takes over a read-ahead held for a queue
  // whose head is not due, since only a due head is released soon.
  logic [2:0]  pre_pick;
  logic        pre_found;
  logic        pre_due;
  logic [2:0]  pre_due_pick;
  logic [2:0]  pre_any_pick;
  logic        pre_any_found;
  logic        pre_swap;
  logic        pre_hit;

  always_comb begin
    pre_due_pick  = '0;
    pre_due       = 1'b0;
    pre_any_pick  = '0;
    pre_any_found = 1'b0;
    for (int n = 7; n >= 0; n--) begin
      logic [2:0] q;
      q = ds_pointer + 3'(n);
      if ({29'd0, q} < NUM_QUEUES) begin
        if ((pending_count[q] != 5'd0) && queue_flag(head_valid, q)) begin
          pre_any_pick  = q;
          pre_any_found = 1'b1;
          if (queue_flag(head_due, q)) begin
            pre_due_pick = q;
            pre_due      = 1'b1;
          end
        end
      end
    end
    pre_pick  = pre_due ? pre_due_pick : pre_any_pick;
    pre_found = pre_any_found;
  end

  assign pre_swap = pre_valid && pre_due && !queue_flag(head_due, pre_queue) && (pre_pick != pre_queue);

  assign pre_hit = pre_valid && (pre_queue == ds_pick) && (pre_index == queue_index(dispatch_index, ds_pick));

  logic        ds_transmit_ok;
  logic [11:0] ds_length;
  logic [2:0]  ds_type;

  assign ds_length      = ds_word0[51:40];
  assign ds_type        = ds_word0[58:56];
  assign ds_transmit_ok = (ds_type == 3'd0) && (ds_length != 12'd0) && (ds_length <= 12'd2048) &&
                          (ds_word0[2:0] == 3'd0);

  assign own_read_request = (ds_state == DS_READ) || (ds_state == DS_PRE_READ);
  assign own_read_queue   = (ds_state == DS_PRE_READ) ? pre_queue : ds_queue;
  assign own_read_entry   = (ds_state == DS_PRE_READ) ? queue_index(dispatch_index, pre_queue)[3:0] : ds_index[3:0];
  assign probe_addr       = ds_word0[15:0];

  // Record of the descriptor at the head
  always_comb begin
    rec_request = 1'b0;
    rec_record  = '0;
    case (ds_state)
      DS_RESET: begin
        rec_request = 1'b1;
        rec_record  = {REC_RESET, 3'd0, 9'd0, 46'd0, reset_record_bits};
      end
      DS_ERROR: begin
        rec_request = !queue_flag(owed, ds_queue);
        rec_record  = {REC_DESC_ERROR, ds_queue, 1'b0, ds_index, 48'd0};
      end
      DS_FAULT: begin
        rec_request = !queue_flag(owed, ds_queue);
        rec_record  = {REC_AXI_ERROR, ds_queue, 1'b0, ds_index, 47'd0, 1'b1};
      end
      DS_EXECUTE: begin
        rec_request = !queue_flag(owed, ds_queue) && !(ds_ring && queue_flag(owed, ds_target));
        rec_record  = {(probe_known ? REC_CONFIG_ACK : REC_CONFIG_ERR), ds_queue, 1'b0, ds_index,
                       32'd0, probe_addr};
      end
      default: begin
        rec_request = 1'b0;
      end
    endcase
  end

  // A record that waits for its ring's frame or for a place parks the ring,
  // and the scan goes on loading the other heads. A record that has a place
  // but no grant yet, behind another record, waits here.
  assign record_park = ((ds_state == DS_ERROR) || (ds_state == DS_FAULT) || (ds_state == DS_EXECUTE)) &&
                       !rec_grant && (!rec_request || !rec_room);

  assign cfg_wr_valid = (ds_state == DS_EXECUTE) && rec_grant && probe_known;
  assign cfg_wr_addr  = probe_addr;
  assign cfg_wr_data  = ds_word1;

  always_comb begin
    hold = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (record_hold[q]) begin
        hold[QUEUE_WIDTH'(record_target[q])] = 1'b1;
      end
    end
    if (((ds_state == DS_HOLD) || (ds_state == DS_EXECUTE)) && ds_ring) begin
      hold[QUEUE_WIDTH'(ds_target)] = 1'b1;
    end
  end

  always_comb begin
    flush = '0;
    if ((ds_state == DS_EXECUTE) && rec_grant && ds_ring) begin
      flush[QUEUE_WIDTH'(ds_target)] = 1'b1;
    end
  end

  // Load words: launch time low, launch time high, length and index
  always_comb begin
    load_valid = (ds_state == DS_LOAD);
    load_queue = ds_queue;
    load_word  = ds_count;
    case (ds_count)
      2'd0:    load_data = ds_word1[31:0];
      2'd1:    load_data = ds_word1[63:32];
      default: load_data = {12'd0, ds_index, ds_length};
    endcase
  end

  // A head is dispatched with its first load word, so that the look-ahead
  // moves on while the head registers still fill
  always_comb begin
    dispatch       = '0;
    dispatch_event = '0;
    if ((ds_state == DS_LOAD) && (ds_count == 2'd0)) begin
      dispatch[QUEUE_WIDTH'(ds_queue)]       = 1'b1;
      dispatch_event[QUEUE_WIDTH'(ds_queue)] = 1'b1;
    end
    if (((ds_state == DS_ERROR) || (ds_state == DS_EXECUTE)) && rec_grant) begin
      dispatch_event[QUEUE_WIDTH'(ds_queue)] = 1'b1;
    end
  end

  always_comb begin
    complete_event = '0;
    if (done_valid && ({29'd0, done_queue} < NUM_QUEUES)) begin
      complete_event[QUEUE_WIDTH'(done_queue)] = 1'b1;
    end
    if (finish_valid && ({29'd0, finish_queue} < NUM_QUEUES)) begin
      complete_event[QUEUE_WIDTH'(finish_queue)] = 1'b1;
    end
    if (((ds_state == DS_ERROR) || (ds_state == DS_EXECUTE)) && rec_grant) begin
      complete_event[QUEUE_WIDTH'(ds_queue)] = 1'b1;
    end
  end

  // The parked descriptor is read again from the cache once the copy ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_wait <= '0;
    end else if (!link_up || !gate_busy) begin
      config_wait <= '0;
    end else begin
      config_wait <= config_wait & ~flush;
      if ((ds_state == DS_CONFIG) && !probe_ring && probe_gate_list) begin
        config_wait[QUEUE_WIDTH'(ds_queue)] <= 1'b1;
      end
    end
  end

  // A parked ring stays parked while it is read again, so that its place
  // stays reserved, until its record is written or a head is loaded
  logic record_leave;

  assign record_leave = (((ds_state == DS_ERROR) || (ds_state == DS_FAULT) || (ds_state == DS_EXECUTE)) &&
                         rec_grant) || (ds_state == DS_LOAD) ||
                        ((ds_state == DS_CONFIG) && !probe_ring && probe_gate_list && gate_busy);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_park
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_wait[q]   <= 1'b0;
        record_hold[q]   <= 1'b0;
        record_target[q] <= '0;
      end else if (!link_up || flush[q] || restore_event[q]) begin
        record_wait[q] <= 1'b0;
        record_hold[q] <= 1'b0;
      end else if (ds_queue == 3'(q)) begin
        if (record_park) begin
          record_wait[q] <= 1'b1;
          if ((ds_state == DS_EXECUTE) && ds_ring) begin
            record_hold[q]   <= 1'b1;
            record_target[q] <= ds_target;
          end
        end else if (record_leave) begin
          record_wait[q] <= 1'b0;
          record_hold[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else if (!link_up || (|restore_event) || queue_flag(flush, pre_queue)) begin
      pre_valid <= 1'b0;
    end else if ((ds_state == DS_PRE_WAIT) && own_read_valid) begin
      pre_valid <= 1'b1;
    end else if ((ds_state == DS_SCAN) && link_seen && !restore_wait && ds_found && !reset_record &&
                 !fault_found && (ds_pick == pre_queue)) begin
      pre_valid <= 1'b0;
    end else if ((ds_state == DS_SCAN) && pre_swap) begin
      pre_valid <= 1'b0;
    end
  end

  // Loads of the head descriptor and the read-ahead
  logic scan_ready;
  logic pre_ready;
  logic ds_pick_load;
  logic ds_word_load;
  logic pre_index_load;
  logic pre_word_load;
  logic ds_pick_clock;
  logic ds_word_clock;
  logic pre_index_clock;
  logic pre_word_clock;

  // The pick takes the read-ahead queue whenever that queue is ready, so a
  // hit is tested on the read-ahead queue itself, which keeps the word load
  // off the rotating pick.
  assign scan_ready     = (ds_state == DS_SCAN) && link_seen && !reset_record && !restore_wait;
  assign pre_ready      = pre_valid && queue_flag(ds_ready, pre_queue) &&
                          (pre_index == queue_index(dispatch_index, pre_queue));
  assign ds_pick_load   = scan_ready && (fault_found || ds_found);
  assign ds_word_load   = (scan_ready && !fault_found && pre_ready) ||
                          ((ds_state == DS_WAIT) && own_read_valid);
  assign pre_index_load = (ds_state == DS_PRE_READ);
  assign pre_word_load  = (ds_state == DS_PRE_WAIT) && own_read_valid;

  // A head read that waits for the cache port, behind descriptor writes or
  // a prefetch read, gives way to a queue whose next head is read ahead.
  // Its job is dropped before the high half is issued, so no read data
  // comes back for it, and the queue is picked again later.
  logic read_abort;

  assign read_abort = pre_ready && (pre_queue != ds_queue) &&
                      (((ds_state == DS_READ) && !own_read_grant) ||
                       ((ds_state == DS_WAIT) && job_active && job_own && write_busy));
  assign job_cancel = read_abort && (ds_state == DS_WAIT);

  txe_clock_gate u_ds_pick_gate (
    .clk         (clk),
    .enable      (ds_pick_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (ds_pick_clock)
  );

  txe_clock_gate u_ds_word_gate (
    .clk         (clk),
    .enable      (ds_word_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (ds_word_clock)
  );

  txe_clock_gate u_pre_index_gate (
    .clk         (clk),
    .enable      (pre_index_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (pre_index_clock)
  );

  txe_clock_gate u_pre_word_gate (
    .clk         (clk),
    .enable      (pre_word_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (pre_word_clock)
  );

  always_ff @(posedge ds_pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      ds_queue <= '0;
      ds_index <= '0;
    end else if (fault_found) begin
      ds_queue <= fault_pick;
      ds_index <= queue_index(fault_index, fault_pick);
    end else begin
      ds_queue <= ds_pick;
      ds_index <= queue_index(dispatch_index, ds_pick);
    end
  end

  always_ff @(posedge ds_word_clock or negedge rst_n) begin
    if (!rst_n) begin
      ds_word0 <= '0;
      ds_word1 <= '0;
    end else if (ds_state == DS_SCAN) begin
      ds_word0 <= pre_word0;
      ds_word1 <= pre_word1;
    end else begin
      ds_word0 <= read_word0;
      ds_word1 <= read_word1;
    end
  end

  always_ff @(posedge pre_index_clock or negedge rst_n) begin
    if (!rst_n) begin
      pre_index <= '0;
    end else begin
      pre_index <= queue_index(dispatch_index, pre_queue);
    end
  end

  always_ff @(posedge pre_word_clock or negedge rst_n) begin
    if (!rst_n) begin
      pre_word0 <= '0;
      pre_word1 <= '0;
    end else begin
      pre_word0 <= read_word0;
      pre_word1 <= read_word1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_state   <= DS_SCAN;
      ds_pointer <= '0;
      ds_count   <= '0;
      ds_target  <= '0;
      ds_ring    <= 1'b0;
      pre_queue  <= '0;
    end else begin
      case (ds_state)
        DS_SCAN: begin
          ds_count <= '0;
          if (reset_record && link_seen) begin
            ds_state <= DS_RESET;
          end else if (link_seen && !restore_wait && fault_found) begin
            ds_state <= DS_FAULT;
          end else if (link_seen && !restore_wait && ds_found) begin
            ds_pointer <= ds_pick + 3'd1;
            ds_state   <= DS_READ;
            if (pre_hit) begin
              ds_state <= DS_DECODE;
            end
          end else if (link_seen && !restore_wait && pre_found && (!pre_valid || pre_swap)) begin
            pre_queue <= pre_pick;
            ds_state  <= DS_PRE_READ;
          end
        end

        // The queue's head stays loaded, so its dispatch index holds still
        DS_PRE_READ: begin
          if (own_read_grant) begin
            ds_state <= DS_PRE_WAIT;
          end
        end

        DS_PRE_WAIT: begin
          if (own_read_valid) begin
            ds_state <= DS_SCAN;
          end
        end

        DS_RESET: begin
          if (rec_grant) begin
            ds_state <= DS_SCAN;
          end
        end

        DS_FAULT: begin
          if (rec_grant || record_park) begin
            ds_state <= DS_SCAN;
          end
        end

        DS_READ: begin
          if (own_read_grant) begin
            ds_state <= DS_WAIT;
          end else if (read_abort) begin
            ds_state <= DS_SCAN;
          end
        end

        DS_WAIT: begin
          if (own_read_valid) begin
            ds_state <= DS_DECODE;
          end else if (read_abort) begin
            ds_state <= DS_SCAN;
          end
        end

        DS_DECODE: begin
          if (ds_type == 3'd1) begin
            ds_state <= DS_CONFIG;
          end else if (ds_transmit_ok) begin
            ds_state <= DS_LOAD;
          end else begin
            ds_state <= DS_ERROR;
          end
        end

        DS_LOAD: begin
          ds_count <= ds_count + 2'd1;
          if (ds_count == 2'd2) begin
            ds_count <= '0;
            ds_state <= DS_SETTLE;
          end
        end

        // The head register is valid two edges after its last word
        DS_SETTLE: begin
          ds_count <= ds_count + 2'd1;
          if (ds_count == 2'd2) begin
            ds_state <= DS_SCAN;
          end
        end

        DS_ERROR: begin
          if (rec_grant || record_park) begin
            ds_state <= DS_SCAN;
          end
        end

        // Gate list writes wait for the list copy, ring writes hold the ring.
        // A waiting write parks its ring and the scan goes on with the others.
        DS_CONFIG: begin
          ds_ring   <= probe_ring;
          ds_target <= probe_ring_queue;
          ds_count  <= '0;
          if (probe_ring) begin
            ds_state <= DS_HOLD;
          end else if (!(probe_gate_list && gate_busy)) begin
            ds_state <= DS_EXECUTE;
          end else begin
            ds_state <= DS_SCAN;
          end
        end

        // Let a release in flight on the ring's queue show as owed
        DS_HOLD: begin
          ds_count <= ds_count + 2'd1;
          if (ds_count == 2'd2) begin
            ds_state <= DS_EXECUTE;
          end
        end

        DS_EXECUTE: begin
          if (rec_grant || record_park) begin
            ds_state <= DS_SCAN;
          end
        end

        default: begin
          ds_state <= DS_SCAN;
        end
      endcase
    end
  end

endmodule
