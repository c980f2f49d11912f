// ----------------------------------------------------------------
// txe_prefetch.sv : frame entries, page table and frame staging
// ----------------------------------------------------------------
module txe_prefetch
  import txe_pkg::REQ_FRAME;
  import txe_pkg::STAGE_AHEAD_NS;
  import txe_pkg::FRAME_ENTRIES;
  import txe_pkg::FRAME_PAGES;
  import txe_pkg::FRAME_FREE;
  import txe_pkg::FRAME_RESERVED;
  import txe_pkg::FRAME_FETCH;
  import txe_pkg::FRAME_STAGED;
  import txe_pkg::FRAME_FAILED;
  import txe_pkg::FRAME_STREAM;
  import txe_pkg::FRAME_DISCARD;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         link_up,

  // Heads
  input  logic [NUM_QUEUES-1:0]        head_valid,
  input  logic [NUM_QUEUES-1:0][7:0]   head_index,
  input  logic [NUM_QUEUES-1:0][63:0]  launch_time,
  input  logic                         release_valid,
  input  logic [2:0]                   release_queue,
  input  logic                         finish_valid,
  input  logic [2:0]                   finish_queue,
  input  logic                         done_valid,
  input  logic [3:0]                   done_handle,

  // Rings
  input  logic [NUM_QUEUES-1:0]        flush,
  input  logic [NUM_QUEUES-1:0]        dispatch,
  input  logic [NUM_QUEUES-1:0][4:0]   pending_count,
  input  logic [NUM_QUEUES-1:0][7:0]   dispatch_index,
  input  logic [NUM_QUEUES-1:0][3:0]   ring_log2,

  // Descriptor cache reads
  output logic                         read_request,
  output logic [2:0]                   read_queue,
  output logic [3:0]                   read_entry,
  input  logic                         read_grant,
  input  logic                         read_valid,
  input  logic [63:0]                  read_word0,
  input  logic [63:0]                  read_word1,

  // Frame fetch requests
  output logic                         fetch_valid,
  output logic [63:0]                  fetch_word,
  input  logic                         fetch_ready,

  // Frame beats
  input  logic                         beat_valid,
  output logic                         beat_ready,
  input  logic [63:0]                  beat_data,
  input  logic [3:0]                   beat_handle,
  input  logic                         beat_last,
  input  logic                         beat_error,

  // Gate and time
  input  logic [NUM_QUEUES-1:0]        window_valid,
  input  logic [NUM_QUEUES-1:0][63:0]  open_at,
  input  logic [NUM_QUEUES-1:0][63:0]  close_at,
  input  logic [NUM_QUEUES-1:0]        window_fit,
  input  logic [63:0]                  walk_time,
  input  logic [63:0]                  due_time,

  // Staged frame given up
  output logic                         displace_valid,
  output logic [2:0]                   displace_queue,

  // Staging state of each head
  output logic [NUM_QUEUES-1:0]        head_staged,
  output logic [NUM_QUEUES-1:0]        head_due,
  output logic [NUM_QUEUES-1:0]        head_failed,
  output logic [NUM_QUEUES-1:0][3:0]   head_handle,
  output logic [NUM_QUEUES-1:0][4:0]   head_page,

  // Pages of the frame that streams
  input  logic [3:0]                   stream_handle,
  input  logic [4:0]                   stream_page,
  output logic [4:0]                   stream_next_page,
  input  logic                         page_free_valid,
  input  logic [4:0]                   page_free_page,

  // Row writes, in cycles without a stream read
  input  logic                         stream_read,
  output logic                         write_valid,
  output logic [8:0]                   write_row,
  output logic [127:0]                 write_data
);

  localparam logic [1:0] LOOKAHEAD = 2'd3;

  // A staged head is kept while it starts within this margin of the due
  // time. It spans the victim search and the release mask after it.
  localparam logic [63:0] KEEP_AHEAD_NS = 64'd512;

  // ================================================================
  // Per-queue lookups, in range for every queue count
  // ================================================================

  function automatic logic queue_bit(input logic [NUM_QUEUES-1:0] values, input logic [2:0] queue);
    queue_bit = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_bit = values[q];
      end
    end
  endfunction

  function automatic logic [7:0] queue_byte(input logic [NUM_QUEUES-1:0][7:0] values, input logic [2:0] queue);
    queue_byte = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_byte = values[q];
      end
    end
  endfunction

  function automatic logic [3:0] queue_nibble(input logic [NUM_QUEUES-1:0][3:0] values, input logic [2:0] queue);
    queue_nibble = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_nibble = values[q];
      end
    end
  endfunction

  function automatic logic [1:0] queue_pair(input logic [NUM_QUEUES-1:0][1:0] values, input logic [2:0] queue);
    queue_pair = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_pair = values[q];
      end
    end
  endfunction

  // Earliest opening of a queue's gate that can still serve its head. A
  // window that the head no longer fits opens again no earlier than its
  // close, and a queue with no known window no earlier than the walk.
  function automatic logic [63:0] gate_bound(input logic [2:0] queue);
    gate_bound = walk_time;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if ((queue == 3'(q)) && window_valid[q]) begin
        gate_bound = window_fit[q] ? open_at[q] : close_at[q];
      end
    end
  endfunction

  function automatic logic [63:0] queue_time(input logic [NUM_QUEUES-1:0][63:0] values, input logic [2:0] queue);
    queue_time = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 3'(q)) begin
        queue_time = values[q];
      end
    end
  endfunction

  function automatic logic [7:0] ring_wrap(input logic [7:0] index, input logic [3:0] log2);
    logic [7:0] mask;
    mask      = 8'((9'd1 << log2) - 9'd1);
    ring_wrap = index & mask;
  endfunction

  function automatic logic [63:0] max64(input logic [63:0] a, input logic [63:0] b);
    max64 = (a > b) ? a : b;
  endfunction


  // ================================================================
  // Frame entries and page table
  // ================================================================

  logic [FRAME_ENTRIES-1:0][2:0]  entry_state;
  logic [FRAME_ENTRIES-1:0][4:0]  entry_first;

  // Each entry is loaded on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [FRAME_ENTRIES-1:0][2:0]  entry_queue;
  logic [FRAME_ENTRIES-1:0][7:0]  entry_index;
  logic [FRAME_ENTRIES-1:0][63:0] entry_time;
  /* verilator lint_on MULTIDRIVEN */

  logic [FRAME_ENTRIES-1:0][2:0]  entry_next;
  logic [FRAME_ENTRIES-1:0]       entry_drop;
  logic [FRAME_ENTRIES-1:0]       entry_head;

  logic [FRAME_PAGES-1:0]         page_used;
  logic [FRAME_PAGES-1:0][3:0]    page_owner;
  logic [5:0]                     free_pages;

  // Lowest used page above a given one that belongs to a given entry
  function automatic logic [4:0] next_owned(input logic [FRAME_PAGES-1:0] used,
                                            input logic [FRAME_PAGES-1:0][3:0] owner,
                                            input logic [3:0] handle,
                                            input logic [4:0] page);
    next_owned = '0;
    for (int p = FRAME_PAGES - 1; p >= 0; p--) begin
      if (used[p] && (owner[p] == handle) && (5'(p) > page)) begin
        next_owned = 5'(p);
      end
    end
  endfunction

  // A frame is the head of its queue when its ring index is the head's
  for (genvar e = 0; e < FRAME_ENTRIES; e++) begin : g_entry_head
    assign entry_head[e] = (entry_state[e] != FRAME_FREE) && (entry_state[e] != FRAME_DISCARD) &&
                           queue_bit(head_valid, entry_queue[e]) &&
                           (entry_index[e] == queue_byte(head_index, entry_queue[e]));
  end

  logic [NUM_QUEUES-1:0] head_unstaged;
  logic [NUM_QUEUES-1:0] head_near;

  // A head is flagged staged in the cycle its last row is written, a cycle
  // before its entry shows STAGED, to take that cycle off the release path
  logic [FRAME_ENTRIES-1:0] entry_ending;
  logic [63:0]           stage_limit;
  logic [63:0]           keep_time;

  // Staging horizon, and the heads that lie within it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_limit <= STAGE_AHEAD_NS;
      keep_time   <= KEEP_AHEAD_NS;
      head_near   <= '0;
      head_due    <= '0;
    end else begin
      stage_limit <= due_time + STAGE_AHEAD_NS;
      keep_time   <= due_time + KEEP_AHEAD_NS;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        head_near[q] <= (launch_time[q] <= stage_limit);
        head_due[q]  <= (launch_time[q] <= due_time);
      end
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_match
    logic [FRAME_ENTRIES-1:0] match;
    for (genvar e = 0; e < FRAME_ENTRIES; e++) begin : g_entry
      assign match[e] = entry_head[e] && (entry_queue[e] == 3'(q));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_staged[q]   <= 1'b0;
        head_failed[q]   <= 1'b0;
        head_handle[q]   <= '0;
        head_page[q]     <= '0;
        head_unstaged[q] <= 1'b0;
      end else begin
        head_staged[q] <= 1'b0;
        head_failed[q] <= 1'b0;
        head_handle[q] <= '0;
        head_page[q]   <= '0;
        for (int e = 0; e < FRAME_ENTRIES; e++) begin
          if (match[e]) begin
            head_staged[q] <= (entry_state[e] == FRAME_STAGED) || entry_ending[e];
            head_failed[q] <= (entry_state[e] == FRAME_FAILED);
            head_handle[q] <= 4'(e);
            head_page[q]   <= entry_first[e];
          end
        end
        head_unstaged[q] <= head_valid[q] && head_near[q] && (match == '0) && !flush[q];
      end
    end
  end

  logic [3:0] free_entry;
  logic       free_entry_found;
  logic [4:0] free_page;
  logic       free_page_found;

  always_comb begin
    free_entry       = '0;
    free_entry_found = 1'b0;
    for (int e = FRAME_ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == FRAME_FREE) begin
        free_entry       = 4'(e);
        free_entry_found = 1'b1;
      end
    end
  end

  always_comb begin
    free_page       = '0;
    free_page_found = 1'b0;
    for (int p = FRAME_PAGES - 1; p >= 0; p--) begin
      if (!page_used[p]) begin
        free_page       = 5'(p);
        free_page_found = 1'b1;
      end
    end
  end

  // ================================================================
  // Staging decisions
  // ================================================================

  typedef enum logic [3:0] {
    PF_SCAN,
    PF_PICK,
    PF_READ,
    PF_WAIT,
    PF_CHECK,
    PF_FIT,
    PF_VICTIM,
    PF_DECIDE,
    PF_EVICT,
    PF_SETTLE,
    PF_ALLOC,
    PF_REQUEST
  } pf_state_t;

  pf_state_t   pf_state;
  logic [2:0]  scan_pointer;
  logic [2:0]  cand_queue;
  logic [7:0]  cand_index;
  logic        cand_head;
  logic        cand_near;
  logic        cand_abort;
  // Reserved descriptor fields are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cand_word0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] cand_time;
  logic [63:0] cand_key;
  logic        cand_known;
  logic [3:0]  cand_pages;
  logic [3:0]  cand_handle;
  logic        cand_early;
  logic [63:0] cand_lead;
  logic [2:0]  gate_queue;
  logic [63:0] gate_time;
  logic [63:0] cand_bound;
  logic [3:0]  alloc_count;
  logic [4:0]  cand_first;
  logic [NUM_QUEUES-1:0][1:0] lookahead;
  logic [NUM_QUEUES-1:0]      consider;

  // Pick of an unstaged head, else of a queue with look-ahead room
  logic [NUM_QUEUES-1:0] ahead_room;
  logic [NUM_QUEUES-1:0] ahead_ready;
  logic [2:0]            head_pick;
  logic                  head_pick_found;
  logic [2:0]            ahead_pick;
  logic                  ahead_pick_found;

  // A queue whose next look-ahead frame lies beyond the horizon is left
  // out until its head moves on or the retry count comes round
  logic [NUM_QUEUES-1:0] ahead_defer;
  logic [7:0]            retry_count;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_room
    assign ahead_room[q] = (lookahead[q] < LOOKAHEAD) && ({3'd0, lookahead[q]} < pending_count[q]) && !flush[q] &&
                           !ahead_defer[q];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_count <= '0;
      ahead_defer <= '0;
    end else begin
      retry_count <= retry_count + 8'd1;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (flush[q] || dispatch[q] || (retry_count == 8'd0) || !link_up) begin
          ahead_defer[q] <= 1'b0;
        end else if ((pf_state == PF_FIT) && !cand_head && !cand_near && (cand_queue == 3'(q))) begin
          ahead_defer[q] <= 1'b1;
        end
      end
    end
  end

  // The pick runs on last cycle's room, and the picked queue is checked
  // again before its descriptor is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_ready <= '0;
    end else begin
      ahead_ready <= ahead_room;
    end
  end

  function automatic logic [3:0] rotate_pick(input logic [NUM_QUEUES-1:0] want, input logic [2:0] from);
    logic [2:0] first;
    logic       first_found;
    logic [2:0] after;
    logic       after_found;
    first       = '0;
    first_found = 1'b0;
    after       = '0;
    after_found = 1'b0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (want[q]) begin
        first       = 3'(q);
        first_found = 1'b1;
        if (3'(q) >= from) begin
          after       = 3'(q);
          after_found = 1'b1;
        end
      end
    end
    rotate_pick = after_found ? {1'b1, after} : {first_found, first};
  endfunction

  // Due heads are staged first, since frame data returns in request order
  logic [3:0] due_pick;
  logic [3:0] any_pick;

  // A frame that neither fit nor found a victim stands aside with its
  // queue until it would fit, a frame that starts later than it is staged,
  // its queue's head leaves or the retry count comes round. Meanwhile other
  // frames are taken only if they start before it. The bit is kept when
  // the frame itself becomes the head, so it is not tried again at once.
  logic [NUM_QUEUES-1:0] head_yield;
  logic [63:0]           yield_key;
  logic [3:0]            yield_pages;
  logic                  yield_set;
  logic                  yield_wait;
  logic [NUM_QUEUES-1:0] head_leave;
  logic                  yield_clear;
  logic                  yield_room;
  logic                  late_staged_seen;
  logic                  staged_any;

  assign due_pick = rotate_pick(head_unstaged & head_due & ~head_yield, scan_pointer);
  assign any_pick = rotate_pick(head_unstaged & ~head_yield, scan_pointer);
  assign {head_pick_found, head_pick} = due_pick[3] ? due_pick : any_pick;

  // Look-ahead goes to the queue with the fewest frames past its head, so
  // that frames are staged about in the order in which they are sent
  logic [2:0][3:0] ahead_level;

  for (genvar level = 0; level < 3; level++) begin : g_level
    logic [NUM_QUEUES-1:0] want;
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
      assign want[q] = ahead_ready[q] && !head_yield[q] && (lookahead[q] == 2'(level));
    end
    assign ahead_level[level] = rotate_pick(want, scan_pointer);
  end

  assign {ahead_pick_found, ahead_pick} = ahead_level[0][3] ? ahead_level[0] :
                                          ahead_level[1][3] ? ahead_level[1] : ahead_level[2];

  logic        cand_valid_frame;
  logic        cand_still_head;
  logic        cand_live;
  logic        cand_drop;
  logic [11:0] cand_length;
  logic        cand_reserved;
  logic        cand_has_entry;
  logic        take_ready;
  logic        take_early;
  logic        take_entry;
  logic        alloc_take;
  logic        request_take;

  assign cand_length      = cand_word0[51:40];
  assign cand_valid_frame = (cand_word0[58:56] == 3'd0) && (cand_length != 12'd0) &&
                            (cand_length <= 12'd2048) && (cand_word0[2:0] == 3'd0);
  assign cand_still_head  = !cand_head ||
                            (queue_bit(head_unstaged, cand_queue) && (queue_byte(head_index, cand_queue) == cand_index));
  assign cand_reserved    = (entry_state[cand_handle] == FRAME_RESERVED);
  assign cand_lead        = (!cand_head && queue_bit(head_valid, cand_queue)) ? queue_time(launch_time, cand_queue) : '0;

  // A look-ahead frame can already be staged after its queue was rewound
  always_comb begin
    cand_has_entry = 1'b0;
    for (int e = 0; e < FRAME_ENTRIES; e++) begin
      if ((entry_state[e] != FRAME_FREE) && (entry_state[e] != FRAME_DISCARD) &&
          (entry_queue[e] == cand_queue) && (entry_index[e] == cand_index)) begin
        cand_has_entry = 1'b1;
      end
    end
  end

  assign cand_early   = (head_yield == '0) || (cand_key < yield_key);
  assign take_ready   = (pf_state == PF_FIT) && !cand_abort && cand_live && (cand_head || cand_near) && free_entry_found &&
                        ({2'd0, cand_pages} <= free_pages);
  assign take_early   = cand_head || cand_early;
  assign take_entry   = take_ready && take_early;
  assign alloc_take   = (pf_state == PF_ALLOC) && cand_reserved && !cand_abort && free_page_found;

  // A candidate given up while its pages are reserved frees its entry
  assign cand_drop    = ((pf_state == PF_ALLOC) || (pf_state == PF_REQUEST)) && cand_abort;
  assign request_take = fetch_valid && fetch_ready;

  assign read_request = (pf_state == PF_READ);
  assign read_queue   = cand_queue;
  assign read_entry   = cand_index[3:0];

  assign fetch_valid = (pf_state == PF_REQUEST) && cand_reserved && !cand_abort && link_up;
  assign fetch_word  = {REQ_FRAME, 3'd0, cand_handle, cand_queue, cand_length, cand_word0[39:0]};

  // Displacement search, one entry per cycle in three steps: its times
  // are registered, compared with the candidate's, and the comparison is
  // weighed against the best so far, to keep the 64-bit compares apart.
  logic [4:0]  victim_scan;
  logic        victim_found;
  logic [3:0]  victim_handle;
  logic        victim_head;
  logic [63:0] victim_key;
  logic        probe_valid;
  logic [3:0]  probe_handle;
  logic        probe_own;
  logic        probe_head;
  logic [63:0] probe_time;
  logic [7:0]  probe_index;
  logic        weigh_valid;
  logic [3:0]  weigh_handle;
  logic        weigh_head;
  logic        weigh_own;
  logic        weigh_later;
  logic        weigh_not_due;
  logic [7:0]  weigh_index;
  logic [63:0] weigh_key;
  logic        weigh_take;
  logic [7:0]  victim_index;
  logic        victim_ready;
  logic        displace_take;
  logic [3:0]  release_handle;

  // Gate bound of the entry under search, else of the candidate's queue.
  // The candidate's queue is fixed from PF_PICK on, so cand_bound holds its
  // earliest start by PF_CHECK, with the gate unit's outputs a register
  // away from the compares there.
  assign gate_queue = (pf_state == PF_VICTIM) ? entry_queue[victim_scan[3:0]] : cand_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_time  <= '0;
      cand_bound <= '0;
    end else begin
      gate_time  <= gate_bound(gate_queue);
      cand_bound <= max64(gate_time, cand_lead);
    end
  end

  // A head takes later frames and the look-ahead of its own queue. A
  // look-ahead frame takes only later frames of other queues that are not
  // about to start, since displacing among due frames only adds fetches.
  assign weigh_take = weigh_valid && (!victim_found || (weigh_key > victim_key)) &&
                      ((cand_head && !weigh_head && weigh_own) ||
                       (cand_known && weigh_later &&
                        (cand_head ? (!weigh_head || weigh_not_due) : (!weigh_own && weigh_not_due))));

  assign victim_ready   = victim_found && !cand_abort && (entry_state[victim_handle] == FRAME_STAGED) &&
                          (victim_head || !entry_head[victim_handle]);
  assign release_handle = queue_nibble(head_handle, release_queue);

  // The victim's queue is masked a cycle before its entry is freed, so a
  // release decided before the mask acts reaches the entry first and the
  // displacement is dropped
  assign displace_take  = (pf_state == PF_EVICT) && victim_ready &&
                          !(release_valid && (release_handle == victim_handle));
  assign displace_queue = entry_queue[victim_handle];

  // Only a displaced head holds its queue back from release, until the
  // tree has seen it unstaged
  assign displace_valid = victim_head && (((pf_state == PF_DECIDE) && victim_ready) || displace_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid   <= 1'b0;
      probe_handle  <= '0;
      probe_own     <= 1'b0;
      probe_head    <= 1'b0;
      probe_time    <= '0;
      probe_index   <= '0;
      weigh_valid   <= 1'b0;
      weigh_handle  <= '0;
      weigh_head    <= 1'b0;
      weigh_own     <= 1'b0;
      weigh_later   <= 1'b0;
      weigh_not_due <= 1'b0;
      weigh_index   <= '0;
      weigh_key     <= '0;
    end else begin
      probe_valid   <= (pf_state == PF_VICTIM) && !victim_scan[4] &&
                       (entry_state[victim_scan[3:0]] == FRAME_STAGED);
      probe_handle  <= victim_scan[3:0];
      probe_own     <= (entry_queue[victim_scan[3:0]] == cand_queue);
      probe_head    <= entry_head[victim_scan[3:0]];
      probe_time    <= entry_time[victim_scan[3:0]];
      probe_index   <= entry_index[victim_scan[3:0]];
      weigh_valid   <= probe_valid;
      weigh_handle  <= probe_handle;
      weigh_head    <= probe_head;
      weigh_own     <= probe_own;
      weigh_later   <= (probe_time > cand_key) || (gate_time > cand_key);
      weigh_not_due <= (probe_time > keep_time) || (gate_time > keep_time);
      weigh_index   <= probe_index;
      weigh_key     <= max64(probe_time, gate_time);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_state      <= PF_SCAN;
      scan_pointer  <= '0;
      cand_queue    <= '0;
      cand_head     <= 1'b0;
      cand_abort    <= 1'b0;
      cand_handle   <= '0;
      alloc_count   <= '0;
      victim_scan   <= '0;
      cand_first    <= '0;
    end else begin
      // A finish of the candidate's queue may concern the candidate itself,
      // whose entry would then never be freed, so the candidate is given up
      if (queue_bit(flush, cand_queue) || !link_up || (finish_valid && (finish_queue == cand_queue))) begin
        cand_abort <= 1'b1;
      end

      case (pf_state)
        PF_SCAN: begin
          cand_abort <= 1'b0;
          if (link_up && head_pick_found) begin
            cand_queue   <= head_pick;
            cand_head    <= 1'b1;
            scan_pointer <= head_pick + 3'd1;
            pf_state     <= PF_PICK;
          end else if (link_up && ahead_pick_found && ((free_entry_found && (free_pages != 6'd0)) || staged_any)) begin
            cand_queue   <= ahead_pick;
            cand_head    <= 1'b0;
            scan_pointer <= ahead_pick + 3'd1;
            pf_state     <= PF_PICK;
          end
        end

        PF_PICK: begin
          if (cand_head ? queue_bit(head_unstaged, cand_queue) : queue_bit(ahead_room, cand_queue)) begin
            pf_state <= PF_READ;
          end else begin
            pf_state <= PF_SCAN;
          end
        end

        PF_READ: begin
          if (read_grant) begin
            pf_state <= PF_WAIT;
          end
        end

        PF_WAIT: begin
          if (read_valid) begin
            pf_state <= PF_CHECK;
          end
        end

        // Skip what is not a frame
        PF_CHECK: begin
          if (cand_abort || !cand_still_head || !cand_valid_frame || (!cand_head && cand_has_entry)) begin
            pf_state <= PF_SCAN;
          end else begin
            pf_state <= PF_FIT;
          end
        end

        PF_FIT: begin
          victim_scan <= '0;
          alloc_count <= '0;
          if (take_entry) begin
            cand_handle <= free_entry;
            pf_state    <= PF_ALLOC;
          end else if (!cand_abort && cand_live && (cand_head || (cand_near && cand_early && cand_known))) begin
            pf_state <= PF_VICTIM;
          end else begin
            pf_state <= PF_SCAN;
          end
        end

        PF_VICTIM: begin
          victim_scan <= victim_scan + 5'd1;
          if (victim_scan == 5'd17) begin
            pf_state <= PF_DECIDE;
          end
        end

        PF_DECIDE: begin
          victim_scan <= '0;
          if (victim_ready) begin
            pf_state <= PF_EVICT;
          end else begin
            pf_state <= PF_SCAN;
          end
        end

        PF_EVICT: begin
          pf_state <= PF_SETTLE;
        end

        // The displaced entry's pages are freed a cycle after it leaves
        // STAGED and counted a cycle after that, so the fit waits two cycles
        PF_SETTLE: begin
          victim_scan <= victim_scan + 5'd1;
          if (victim_scan[0]) begin
            pf_state <= PF_FIT;
          end
        end

        // One page per cycle, the count was checked with nothing else taking pages
        PF_ALLOC: begin
          if (!cand_reserved || cand_abort) begin
            pf_state <= PF_SCAN;
          end else if (alloc_take) begin
            alloc_count <= alloc_count + 4'd1;
            if ((alloc_count == 4'd0) || (free_page < cand_first)) begin
              cand_first <= free_page;
            end
            if (alloc_count + 4'd1 == cand_pages) begin
              pf_state <= PF_REQUEST;
            end
          end
        end

        PF_REQUEST: begin
          if (!cand_reserved || cand_abort || request_take) begin
            pf_state <= PF_SCAN;
          end
        end

        default: begin
          pf_state <= PF_SCAN;
        end
      endcase
    end
  end

  // ================================================================
  // Candidate and victim registers
  // ================================================================

  logic index_load;
  logic word_load;
  logic check_load;
  logic victim_load;
  logic index_clock;
  logic word_clock;
  logic check_clock;
  logic victim_clock;

  assign index_load  = (pf_state == PF_PICK);
  assign word_load   = (pf_state == PF_WAIT) && read_valid;
  assign check_load  = (pf_state == PF_CHECK);
  assign victim_load = (pf_state == PF_FIT) || ((pf_state == PF_VICTIM) && weigh_valid);

  // Ring index of the candidate
  txe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_enable),
    .gclk        (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      cand_index <= '0;
    end else begin
      cand_index <= cand_head ? queue_byte(head_index, cand_queue) :
                    ring_wrap(queue_byte(dispatch_index, cand_queue) + {6'd0, queue_pair(lookahead, cand_queue)},
                              queue_nibble(ring_log2, cand_queue));
    end
  end

  // Descriptor words
  txe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      cand_word0 <= '0;
      cand_time  <= '0;
    end else begin
      cand_word0 <= read_word0;
      cand_time  <= read_word1;
    end
  end

  // Key and page count. A frame past the head never starts before the head.
  txe_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (test_enable),
    .gclk        (check_clock)
  );

  always_ff @(posedge check_clock or negedge rst_n) begin
    if (!rst_n) begin
      cand_key   <= '0;
      cand_known <= 1'b0;
      cand_pages <= '0;
      cand_live  <= 1'b0;
      cand_near  <= 1'b0;
    end else begin
      cand_key   <= max64(cand_time, cand_bound);
      cand_known <= queue_bit(window_valid, cand_queue);
      cand_pages <= 4'((cand_length + 12'd255) >> 8);
      cand_live  <= cand_still_head;
      cand_near  <= (cand_time <= stage_limit);
    end
  end

  // Staged frame that can start latest among those the head may take. The
  // 64-bit compare with the best so far is kept out of the gate's enable,
  // so weigh_take still holds the bank in the cycles it is clocked.
  txe_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (test_enable),
    .gclk        (victim_clock)
  );

  always_ff @(posedge victim_clock or negedge rst_n) begin
    if (!rst_n) begin
      victim_found  <= 1'b0;
      victim_handle <= '0;
      victim_head   <= 1'b0;
      victim_index  <= '0;
      victim_key    <= '0;
    end else if (pf_state == PF_FIT) begin
      victim_found <= 1'b0;
      victim_key   <= '0;
    end else if (weigh_take) begin
      victim_found  <= 1'b1;
      victim_handle <= weigh_handle;
      victim_head   <= weigh_head;
      victim_index  <= weigh_index;
      victim_key    <= weigh_key;
    end
  end

  // Frames standing aside
  assign yield_set   = (pf_state == PF_DECIDE) && !victim_ready && !cand_abort && cand_live;
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_leave
    assign head_leave[q] = (release_valid && (release_queue == 3'(q))) || (finish_valid && (finish_queue == 3'(q)));
  end

  assign yield_wait  = (pf_state == PF_FIT) && !take_entry && !cand_head && !cand_abort && cand_near && !cand_early;
  assign yield_room  = free_entry_found && ({2'd0, yield_pages} <= free_pages);
  assign yield_clear = yield_room || late_staged_seen || (retry_count == 8'd0) || !link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_yield <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (yield_clear || flush[q] || head_leave[q]) begin
          head_yield[q] <= 1'b0;
        end else if ((yield_set || yield_wait) && (cand_queue == 3'(q))) begin
          head_yield[q] <= 1'b1;
        end
      end
    end
  end

  // Earliest key and fewest pages among the frames standing aside. The
  // gate opens in every PF_DECIDE cycle, and the victim check and the
  // 64-bit key compare hold the bank inside it.
  logic yield_load;
  logic yield_clock;

  assign yield_load = (pf_state == PF_DECIDE);

  txe_clock_gate u_yield_gate (
    .clk         (clk),
    .enable      (yield_load),
    .test_enable (test_enable),
    .gclk        (yield_clock)
  );

  always_ff @(posedge yield_clock or negedge rst_n) begin
    if (!rst_n) begin
      yield_key   <= '0;
      yield_pages <= '0;
    end else begin
      if (yield_set && ((head_yield == '0) || (cand_key < yield_key))) begin
        yield_key <= cand_key;
      end
      if (yield_set && ((head_yield == '0) || (cand_pages < yield_pages))) begin
        yield_pages <= cand_pages;
      end
    end
  end

  // A look-ahead candidate is done with once it is skipped or requested
  always_comb begin
    consider = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!cand_head && !cand_abort && (cand_queue == 3'(q))) begin
        if ((pf_state == PF_CHECK) && (!cand_valid_frame || cand_has_entry)) begin
          consider[q] = 1'b1;
        end
        if (request_take) begin
          consider[q] = 1'b1;
        end
      end
    end
  end

  // Look-ahead position of each queue, counted from its next undispatched
  // descriptor, so it is rebased when that descriptor is dispatched. A
  // displaced look-ahead frame moves the position back to itself, and the
  // frames past it that are still staged are then passed over.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_lookahead
    logic [7:0] past;
    logic [7:0] victim_past;
    logic [1:0] target;

    assign past        = ring_wrap(cand_index + 8'd1 - dispatch_index[q], ring_log2[q]);
    assign victim_past = ring_wrap(victim_index - dispatch_index[q], ring_log2[q]);

    always_comb begin
      target = lookahead[q];
      if (consider[q]) begin
        target = (past > 8'd3) ? 2'd3 : past[1:0];
      end else if (displace_take && (displace_queue == 3'(q)) && !victim_head &&
                   (victim_past < {6'd0, lookahead[q]})) begin
        target = victim_past[1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookahead[q] <= '0;
      end else if (flush[q] || !link_up) begin
        lookahead[q] <= '0;
      end else if (dispatch[q] && (target != 2'd0)) begin
        lookahead[q] <= target - 2'd1;
      end else begin
        lookahead[q] <= target;
      end
    end
  end

  // ================================================================
  // Beat writer, two beats make a row
  // ================================================================

  // Two row registers: one collects beats while the other waits for a
  // cycle without a stream read
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][127:0] row_data;
  logic [1:0][8:0]   row_addr;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0][3:0]   row_handle;
  logic [1:0]        row_full;
  logic [1:0]        row_last;
  logic [1:0]        row_error;
  logic              fill_pointer;
  logic              drain_pointer;

  logic              frame_open;
  logic              frame_high;
  logic [3:0]        frame_handle;
  logic [4:0]        frame_page;
  logic [4:0]        frame_next_page;
  logic [6:0]        frame_row;
  logic              beat_take;
  logic [4:0]        beat_page;
  logic              row_done;

  assign beat_ready = link_up && !row_full[fill_pointer];
  assign beat_take  = beat_valid && beat_ready;
  assign beat_page  = frame_open ? frame_page : entry_first[beat_handle];
  assign row_done   = beat_take && !beat_error && (frame_high || beat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open      <= 1'b0;
      frame_high      <= 1'b0;
      frame_next_page <= '0;
      fill_pointer    <= 1'b0;
    end else if (!link_up) begin
      frame_open   <= 1'b0;
      frame_high   <= 1'b0;
      fill_pointer <= 1'b0;
    end else begin
      frame_next_page <= next_owned(page_used, page_owner, frame_handle, frame_page);
      if (beat_take) begin
        if (beat_error || beat_last) begin
          frame_open <= 1'b0;
          frame_high <= 1'b0;
        end else begin
          frame_open <= 1'b1;
          frame_high <= !frame_high;
        end
        if (beat_error || row_done) begin
          fill_pointer <= !fill_pointer;
        end
      end
    end
  end

  // Frame position, loaded by the first beat of a frame and by each row
  logic frame_load;
  logic frame_clock;

  assign frame_load = beat_take && (!frame_open || row_done);

  txe_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gclk        (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_handle <= '0;
      frame_page   <= '0;
      frame_row    <= '0;
    end else if (!frame_open) begin
      frame_handle <= beat_handle;
      frame_page   <= beat_page;
      frame_row    <= '0;
    end else begin
      frame_row <= frame_row + 7'd1;
      if (frame_row[3:0] == 4'd15) begin
        frame_page <= frame_next_page;
      end
    end
  end

  logic       drain_valid;
  logic       drain_end;
  logic [3:0] fill_handle;
  logic [1:0] row_write;

  assign drain_valid = row_full[drain_pointer] && !stream_read;
  assign drain_end   = drain_valid && row_last[drain_pointer];
  assign fill_handle = frame_open ? frame_handle : beat_handle;

  // The write enable comes from a register that follows the row's entry
  // state a cycle late, to keep the macro inputs short. A row written in
  // the cycle after its entry left FETCH still lands in pages that the
  // entry owns, since pages are freed a cycle after the state changes.
  assign write_valid = drain_valid && row_write[drain_pointer];
  assign write_row   = row_addr[drain_pointer];
  assign write_data  = row_data[drain_pointer];

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic fill_here;
    logic low_load;
    logic high_load;
    logic low_clock;
    logic high_clock;

    assign fill_here = beat_take && (fill_pointer == 1'(r));
    assign low_load  = fill_here && !frame_high;
    assign high_load = fill_here && frame_high;

    // Low beat and row address
    txe_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (test_enable),
      .gclk        (low_clock)
    );

    always_ff @(posedge low_clock) begin
      row_data[r][63:0] <= beat_data;
    end

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_addr[r] <= '0;
      end else begin
        row_addr[r] <= {beat_page, frame_open ? frame_row[3:0] : 4'd0};
      end
    end

    // High beat
    txe_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (test_enable),
      .gclk        (high_clock)
    );

    always_ff @(posedge high_clock) begin
      row_data[r][127:64] <= beat_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_full[r]   <= 1'b0;
        row_handle[r] <= '0;
        row_last[r]   <= 1'b0;
        row_error[r]  <= 1'b0;
        row_write[r]  <= 1'b0;
      end else if (!link_up) begin
        row_full[r]  <= 1'b0;
        row_write[r] <= 1'b0;
      end else begin
        if (fill_here) begin
          row_write[r] <= !beat_error && (entry_state[fill_handle] == FRAME_FETCH);
        end else begin
          row_write[r] <= !row_error[r] && (entry_state[row_handle[r]] == FRAME_FETCH);
        end
        if (drain_valid && (drain_pointer == 1'(r))) begin
          row_full[r] <= 1'b0;
        end
        if (fill_here) begin
          row_handle[r] <= fill_handle;
          row_error[r]  <= beat_error;
          row_last[r]   <= beat_last || beat_error;
          row_full[r]   <= beat_error || beat_last || frame_high;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pointer <= 1'b0;
    end else if (!link_up) begin
      drain_pointer <= 1'b0;
    end else if (drain_valid) begin
      drain_pointer <= !drain_pointer;
    end
  end

  // ================================================================
  // Entry state
  // ================================================================

  logic [3:0]               drain_handle;
  logic [FRAME_ENTRIES-1:0] entry_load;
  logic [FRAME_ENTRIES-1:0] entry_clock;
  logic [FRAME_ENTRIES-1:0] entry_late;
  logic [FRAME_ENTRIES-1:0] late_staged;
  logic [FRAME_ENTRIES-1:0] entry_staged;

  assign drain_handle = row_handle[drain_pointer];

  for (genvar e = 0; e < FRAME_ENTRIES; e++) begin : g_state
    logic flushed;
    logic finished;
    logic ended;

    assign flushed  = queue_bit(flush, entry_queue[e]);
    assign finished = finish_valid && entry_head[e] && (entry_queue[e] == finish_queue);
    assign ended    = drain_end && (drain_handle == 4'(e));

    always_comb begin
      entry_next[e] = entry_state[e];
      case (entry_state[e])
        FRAME_FREE: begin
          if (take_entry && (free_entry == 4'(e))) begin
            entry_next[e] = FRAME_RESERVED;
          end
        end
        FRAME_RESERVED: begin
          if (request_take && (cand_handle == 4'(e))) begin
            entry_next[e] = (flushed || finished) ? FRAME_DISCARD : FRAME_FETCH;
          end else if (!link_up || flushed || finished || (cand_drop && (cand_handle == 4'(e)))) begin
            entry_next[e] = FRAME_FREE;
          end
        end
        FRAME_FETCH: begin
          if (!link_up) begin
            entry_next[e] = FRAME_FREE;
          end else if (ended) begin
            entry_next[e] = flushed ? FRAME_FREE : row_error[drain_pointer] ? FRAME_FAILED : FRAME_STAGED;
          end else if (flushed || finished) begin
            entry_next[e] = FRAME_DISCARD;
          end
        end
        FRAME_STAGED: begin
          if (flushed || finished) begin
            entry_next[e] = FRAME_FREE;
          end else if (release_valid && (release_handle == 4'(e))) begin
            entry_next[e] = FRAME_STREAM;
          end else if (displace_take && (victim_handle == 4'(e))) begin
            entry_next[e] = FRAME_FREE;
          end
        end
        FRAME_FAILED: begin
          if (flushed || finished) begin
            entry_next[e] = FRAME_FREE;
          end
        end
        FRAME_STREAM: begin
          if (done_valid && (done_handle == 4'(e))) begin
            entry_next[e] = FRAME_FREE;
          end
        end
        FRAME_DISCARD: begin
          if (!link_up || ended) begin
            entry_next[e] = FRAME_FREE;
          end
        end
        default: begin
          entry_next[e] = FRAME_FREE;
        end
      endcase
    end

    assign late_staged[e]  = entry_late[e] && (entry_state[e] == FRAME_FETCH) && (entry_next[e] == FRAME_STAGED);

    // The flush is left out to keep the flag off the record credit path. A
    // flushed queue is held and loses its head, so the flag cannot release it.
    assign entry_ending[e] = (entry_state[e] == FRAME_FETCH) && link_up && ended && !row_error[drain_pointer];
    assign entry_staged[e] = (entry_state[e] == FRAME_STAGED);

    // Pages of an entry in a state without pages are freed a cycle after
    // it enters that state, which keeps the late events off the page table
    assign entry_drop[e] = (entry_state[e] == FRAME_FREE) || (entry_state[e] == FRAME_FAILED) ||
                           (entry_state[e] == FRAME_DISCARD);

    // Frame taken into the entry. The yield key compare of a look-ahead
    // frame is kept out of the gate's enable, so take_early still holds
    // the entry in the cycles it is clocked.
    assign entry_load[e] = take_ready && (free_entry == 4'(e));

    txe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_enable),
      .gclk        (entry_clock[e])
    );

    // The start at the take is read only while the entry is staged, so it
    // needs no reset. A frame taken with no head standing aside, or later
    // than the earliest one that does, may be a victim for it once staged.
    always_ff @(posedge entry_clock[e]) begin
      if (take_early) begin
        entry_time[e] <= cand_key;
        entry_late[e] <= (head_yield == '0) || (cand_key > yield_key);
      end
    end

    always_ff @(posedge entry_clock[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_queue[e] <= '0;
        entry_index[e] <= '0;
      end else if (take_early) begin
        entry_queue[e] <= cand_queue;
        entry_index[e] <= cand_index;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state[e] <= FRAME_FREE;
        entry_first[e] <= '0;
      end else begin
        entry_state[e] <= entry_next[e];
        if ((pf_state == PF_REQUEST) && (cand_handle == 4'(e))) begin
          entry_first[e] <= cand_first;
        end
      end
    end
  end

  // ================================================================
  // Page table
  // ================================================================

  for (genvar p = 0; p < FRAME_PAGES; p++) begin : g_page
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        page_used[p]  <= 1'b0;
        page_owner[p] <= '0;
      end else if (alloc_take && (free_page == 5'(p))) begin
        page_used[p]  <= 1'b1;
        page_owner[p] <= cand_handle;
      end else if (entry_drop[page_owner[p]] || (page_free_valid && (page_free_page == 5'(p)))) begin
        page_used[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_staged_seen <= 1'b0;
      staged_any       <= 1'b0;
    end else begin
      late_staged_seen <= |late_staged;
      staged_any       <= |entry_staged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pages       <= 6'(FRAME_PAGES);
      stream_next_page <= '0;
    end else begin
      free_pages       <= 6'($countones(~page_used));
      stream_next_page <= next_owned(page_used, page_owner, stream_handle, stream_page);
    end
  end

endmodule
