// ----------------------------------------------------------------
// txe_gate.sv : 802.1Qbv gate list walk on wire time
// ----------------------------------------------------------------
module txe_gate
  import txe_pkg::WALK_STEP_NS;
  import txe_pkg::WALK_SLACK_NS;
  import txe_pkg::WALK_SHARE;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         rst_full_n,

  // Wire time and the earliest start the heads are judged at
  input  logic [63:0]                  wire_time,
  input  logic [63:0]                  wire_step,
  input  logic [63:0]                  wire_ahead,
  input  logic [63:0]                  wire_far,
  input  logic [63:0]                  open_time,

  // Queues whose head holds a frame
  input  logic [NUM_QUEUES-1:0]        head_valid,

  // Administrative values
  input  logic                         gate_enable,
  input  logic [63:0]                  admin_base_time,
  input  logic [31:0]                  admin_cycle_time,
  input  logic [8:0]                   admin_list_length,

  // List writes and config change
  input  logic                         list_wr_valid,
  input  logic [7:0]                   list_wr_index,
  input  logic [31:0]                  list_wr_data,
  input  logic                         change_valid,
  output logic                         busy,

  // Gate list macros
  output logic [1:0]                   ram_cs,
  output logic [1:0]                   ram_we,
  output logic [1:0][7:0]              ram_addr,
  output logic [1:0][31:0]             ram_wdata,
  input  logic [1:0][31:0]             ram_rdata,

  // Window of each queue
  output logic [NUM_QUEUES-1:0]        window_valid,
  output logic [NUM_QUEUES-1:0][63:0]  open_at,
  output logic [NUM_QUEUES-1:0][63:0]  close_at,
  output logic [NUM_QUEUES-1:0]        close_never,
  output logic [NUM_QUEUES-1:0]        window_moved,
  output logic [63:0]                  walk_time,

  // Drop rule
  output logic                         drop_enable,
  output logic [NUM_QUEUES-1:0][15:0]  longest
);

  // ================================================================
  // Configuration kept through a reset of clk_tx alone
  // ================================================================

  logic        oper_sel;
  logic [63:0] oper_base;
  logic [31:0] oper_cycle;
  logic [8:0]  oper_length;
  logic        pend_request;
  logic        pend_valid;
  logic [63:0] pend_time;
  logic [63:0] pend_base;
  logic [31:0] pend_cycle;
  logic [8:0]  pend_length;
  logic        copy_needed;
  logic        longest_valid;
  logic        undo_valid;
  logic [63:0] prev_base;
  logic [31:0] prev_cycle;
  logic [8:0]  prev_length;
  logic        prev_active;
  logic        prev_longest_valid;

  logic        oper_active;
  logic        do_swap;
  logic        do_unswap;
  logic        take_change;
  logic        copy_start;
  logic        change_ahead;
  logic        pend_done;
  logic [63:0] pend_done_time;
  logic        copy_finish;
  logic [NUM_QUEUES-1:0][15:0] longest_final;

  // Walk and change time states, read by the enables below
  typedef enum logic [3:0] {
    WALK_RESYNC,
    WALK_RESYNC_DIV,
    WALK_RESYNC_SET,
    WALK_IDLE,
    WALK_SEEK,
    WALK_READ,
    WALK_WAIT,
    WALK_SEGMENT,
    WALK_EMIT
  } walk_state_t;

  typedef enum logic [1:0] {
    PEND_IDLE,
    PEND_DIV,
    PEND_HOLD
  } pend_state_t;

  walk_state_t walk_state;
  pend_state_t pend_state;
  logic        hit_change;
  logic        div_busy;
  logic        div_done;
  logic        div_owner_walk;
  logic        pend_waiting;
  logic        pend_load;
  logic        pend_time_load;
  logic        oper_load;
  logic        pend_clock;
  logic        pend_time_clock;
  logic        oper_clock;
  logic        longest_clock;

  assign busy        = pend_request || pend_valid || copy_needed;
  assign drop_enable = gate_enable && oper_active && longest_valid;

  // Bank enables. The gates open in every state where a change time or a
  // swap can happen. pend_done and do_swap wait on 64-bit compares, which
  // are too deep for an enable, so they select the load inside the bank.
  assign pend_waiting   = (pend_state == PEND_IDLE) && pend_request && !pend_valid;
  assign pend_load      = change_valid;
  assign pend_time_load = pend_waiting || ((pend_state == PEND_DIV) && div_done && !div_owner_walk);
  assign oper_load      = ((walk_state == WALK_EMIT) && hit_change) ||
                          ((walk_state == WALK_RESYNC) && (pend_valid || undo_valid));

  always_ff @(posedge clk or negedge rst_full_n) begin
    if (!rst_full_n) begin
      oper_sel      <= 1'b0;
      oper_active   <= 1'b0;
      pend_request  <= 1'b0;
      pend_valid    <= 1'b0;
      copy_needed   <= 1'b0;
      longest_valid <= 1'b0;
      undo_valid    <= 1'b0;
    end else begin
      if (change_valid) begin
        pend_request <= 1'b1;
      end
      if (pend_done) begin
        pend_valid <= 1'b1;
      end

      // Until W reaches the time of a change that the walk has taken, the
      // old list stays in its macro and its longest runs stay in force
      if (undo_valid && !change_ahead) begin
        undo_valid <= 1'b0;
      end

      if (do_swap) begin
        oper_sel      <= ~oper_sel;
        // Kept as a register so that no compare of the values reaches the windows
        oper_active   <= (pend_cycle != 32'd0) && (pend_length != 9'd0);
        pend_request  <= 1'b0;
        pend_valid    <= 1'b0;
        copy_needed   <= 1'b1;
        undo_valid    <= take_change;
      end

      // A resync to a W before that time gives the change back to the walk
      if (do_unswap) begin
        oper_sel      <= ~oper_sel;
        oper_active   <= prev_active;
        pend_request  <= 1'b1;
        pend_valid    <= 1'b1;
        copy_needed   <= 1'b0;
        longest_valid <= prev_longest_valid;
        undo_valid    <= 1'b0;
      end

      if (copy_start) begin
        longest_valid <= 1'b0;
      end
      if (copy_finish) begin
        copy_needed   <= 1'b0;
        longest_valid <= 1'b1;
      end
    end
  end

  // Administrative values taken at a change
  txe_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (pend_load),
    .test_enable (test_enable),
    .gclk        (pend_clock)
  );

  always_ff @(posedge pend_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      pend_base   <= '0;
      pend_cycle  <= '0;
      pend_length <= '0;
    end else begin
      pend_base   <= admin_base_time;
      pend_cycle  <= admin_cycle_time;
      pend_length <= admin_list_length;
    end
  end

  // Change time
  txe_clock_gate u_pend_time_gate (
    .clk         (clk),
    .enable      (pend_time_load),
    .test_enable (test_enable),
    .gclk        (pend_time_clock)
  );

  always_ff @(posedge pend_time_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      pend_time <= '0;
    end else if (pend_done) begin
      pend_time <= pend_done_time;
    end
  end

  // Operational values taken at a swap
  txe_clock_gate u_oper_gate (
    .clk         (clk),
    .enable      (oper_load),
    .test_enable (test_enable),
    .gclk        (oper_clock)
  );

  always_ff @(posedge oper_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      oper_base          <= '0;
      oper_cycle         <= '0;
      oper_length        <= '0;
      prev_base          <= '0;
      prev_cycle         <= '0;
      prev_length        <= '0;
      prev_active        <= 1'b0;
      prev_longest_valid <= 1'b0;
    end else if (do_swap) begin
      oper_base          <= pend_base;
      oper_cycle         <= pend_cycle;
      oper_length        <= pend_length;
      prev_base          <= oper_base;
      prev_cycle         <= oper_cycle;
      prev_length        <= oper_length;
      prev_active        <= oper_active;
      prev_longest_valid <= longest_valid;
    end else if (do_unswap) begin
      oper_base          <= prev_base;
      oper_cycle         <= prev_cycle;
      oper_length        <= prev_length;
    end
  end

  // Longest open run of each queue
  txe_clock_gate u_longest_gate (
    .clk         (clk),
    .enable      (copy_finish),
    .test_enable (test_enable),
    .gclk        (longest_clock)
  );

  always_ff @(posedge longest_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      longest <= '0;
    end else begin
      longest <= longest_final;
    end
  end

  // ================================================================
  // Shared serial divider (remainder of 64 by 32 bits)
  // ================================================================

  logic        div_start;
  logic [63:0] div_dividend_in;
  logic [31:0] div_divisor_in;
  logic [6:0]  div_count;
  logic [63:0] div_dividend;
  logic [31:0] div_divisor;
  logic [31:0] div_rem;
  logic [32:0] div_shifted;
  logic [32:0] div_reduced;
  logic        div_load;
  logic        divisor_load;
  logic        div_clock;
  logic        divisor_clock;

  assign div_shifted = {div_rem, div_dividend[63]};
  assign div_reduced = div_shifted - {1'b0, div_divisor};

  // A start needs the walk in resync with a list, or a change waiting for
  // its time. The compares that div_start adds stay inside the banks.
  assign divisor_load = !div_busy && (((walk_state == WALK_RESYNC_DIV) && !div_done) || pend_waiting);
  assign div_load     = div_busy || divisor_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_done <= 1'b0;
    end else begin
      div_done <= 1'b0;
      if (div_start) begin
        div_busy <= 1'b1;
      end else if (div_busy && (div_count == 7'd1)) begin
        div_busy <= 1'b0;
        div_done <= 1'b1;
      end
    end
  end

  // Dividend, remainder and count
  txe_clock_gate u_div_gate (
    .clk         (clk),
    .enable      (div_load),
    .test_enable (test_enable),
    .gclk        (div_clock)
  );

  always_ff @(posedge div_clock or negedge rst_n) begin
    if (!rst_n) begin
      div_count    <= '0;
      div_dividend <= '0;
      div_rem      <= '0;
    end else if (div_start) begin
      div_count    <= 7'd64;
      div_dividend <= div_dividend_in;
      div_rem      <= '0;
    end else if (div_busy) begin
      div_count    <= div_count - 7'd1;
      div_dividend <= {div_dividend[62:0], 1'b0};
      if (!div_reduced[32]) begin
        div_rem <= div_reduced[31:0];
      end else begin
        div_rem <= div_shifted[31:0];
      end
    end
  end

  // Divisor
  txe_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divisor_load),
    .test_enable (test_enable),
    .gclk        (divisor_clock)
  );

  always_ff @(posedge divisor_clock or negedge rst_n) begin
    if (!rst_n) begin
      div_divisor <= '0;
    end else if (div_start) begin
      div_divisor <= div_divisor_in;
    end
  end

  // ================================================================
  // Walk state machine
  // ================================================================

  logic        div_owner_pend_start;
  logic [63:0] walk_pos;
  logic [63:0] front_pos;
  logic [63:0] cycle_start;
  logic [63:0] cycle_end;
  logic [63:0] entry_start;
  logic [7:0]  entry_index;
  logic [7:0]  next_index;
  logic        entry_loaded;
  logic [7:0]  entry_gates;
  logic [23:0] entry_interval;
  logic [63:0] entry_end;
  logic [63:0] step_limit;
  logic [63:0] min_entry;
  logic        min_entry_cycle;
  logic [63:0] min_limit;
  logic        min_limit_change;
  logic [63:0] segment_end;
  logic        hit_cycle;
  logic        hit_entry;
  logic [63:0] resync_time;
  logic        resync_before_base;
  logic        walk_behind;
  logic        front_behind;
  logic        walk_caught;
  logic        walk_ahead;
  logic        walk_room;
  logic        change_passed;
  logic        change_behind;
  logic        resync_needed;
  logic [63:0] step_last;

  logic        stepped_back;
  logic        jumped;
  logic        cycle_moved;
  logic [7:0]  seek_addr;
  logic [1:0]  seek_fill;
  logic        seek_state;
  logic        seek_ready;
  logic        seek_cycle_end;
  logic        seek_step;
  logic        seek_wrap;
  logic [63:0] seek_target;
  logic        fast_step;
  logic        fast_nonempty;
  logic        update;
  logic        update_state;
  logic        update_nonempty;
  // Gate bits of queues that do not exist are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  segment_gates;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        segment_nonempty;
  logic        emit;
  logic        redo_cut;
  logic        change_cut;
  logic        last_entry;
  logic [63:0] walk_step;
  logic        resync_idle;
  logic        resync_divided;
  logic        resync_set;
  logic [63:0] resync_start;
  logic [31:0] resync_back;
  logic [31:0] resync_back_next;
  logic        walk_restart;
  logic        emit_state;
  logic        idle_state;
  logic        walk_read;
  logic        rewind_wanted;
  logic        restore_wanted;
  logic        jump_state;
  logic        do_rewind;
  logic        do_restore;
  logic        position_load;
  logic        front_load;
  logic        cycle_load;
  logic        entry_load;
  logic        index_load;
  logic        read_load;
  logic        min_load;
  logic        segment_load;
  logic        resync_load;
  logic        snap_load;
  logic        position_clock;
  logic        front_clock;
  logic        cycle_clock;
  logic        entry_clock;
  logic        index_clock;
  logic        read_clock;
  logic        min_clock;
  logic        segment_clock;
  logic        resync_clock;
  logic        snap_clock;
  logic        saved_clock;

  // Queues that missed a window, and the place to walk again from
  logic [NUM_QUEUES-1:0] lost;
  logic [NUM_QUEUES-1:0] lost_new;
  logic [NUM_QUEUES-1:0] redo_set;
  logic [NUM_QUEUES-1:0] queue_full;
  logic [NUM_QUEUES-1:0] update_ok;
  logic        redo;
  logic        at_front;
  logic        front_blocked;
  logic        front_full;
  logic        front_follow;
  logic        front_restart;
  logic        front_wait;
  logic        lost_wait;
  logic [NUM_QUEUES-1:0] open_tail;
  logic [4:0]  front_steps;
  logic        front_share;
  logic        pend_safe;
  logic        gates_wait;
  logic        change_here;
  logic        min_change_here;
  logic        reach_front;
  logic        snap_valid;
  logic [63:0] snap_pos;
  logic [63:0] snap_cycle;
  logic [7:0]  snap_index;
  logic [63:0] saved_entry;
  logic [63:0] saved_cycle;
  logic [7:0]  saved_index;

  assign walk_time     = front_pos;
  assign last_entry    = ({1'b0, entry_index} == (oper_length - 9'd1));
  assign next_index    = last_entry ? 8'd0 : (entry_index + 8'd1);
  // A walk that falls behind W was passed by a step forward of W, or by a
  // run of entries too short to walk, and the seek after a resync passes
  // them faster. Right after a restart the front is behind W until the
  // walk reaches it, which is no cause unless W jumped meanwhile.
  assign front_behind  = front_pos < wire_time;
  assign walk_behind   = front_behind && (walk_caught || jumped);
  // The walk never runs more than one step past its look-ahead, so being
  // further ahead means W went back by more than a step
  assign walk_ahead    = front_pos > wire_far;
  assign walk_room     = walk_pos < wire_ahead;
  assign change_ahead  = pend_time > wire_time;
  assign change_passed = pend_valid && !change_ahead;
  assign change_behind = pend_valid && (pend_time < front_pos);
  assign resync_needed = walk_behind || walk_ahead || change_behind || stepped_back;
  assign walk_step     = walk_pos + WALK_STEP_NS;
  assign segment_gates = oper_active ? entry_gates : 8'hFF;
  assign segment_nonempty = (segment_end != walk_pos);
  assign emit_state    = (walk_state == WALK_EMIT);
  assign idle_state    = (walk_state == WALK_IDLE);
  assign seek_state    = (walk_state == WALK_SEEK);

  // After a resync the entries that end before W are passed one a cycle,
  // with a read issued in every cycle and taken two cycles later. A cycle
  // that ends before W is left for the next, and the reads start again. A
  // walk again passes the entries that end before the front in the same
  // way, each as one segment for the queues that it walks for.
  assign seek_target    = redo ? front_pos : wire_time;
  assign seek_ready     = seek_state && (seek_fill == 2'd2);
  assign seek_cycle_end = last_entry || (cycle_end <= entry_end);
  assign seek_step      = seek_ready && !seek_cycle_end && (entry_end <= seek_target);
  assign seek_wrap      = seek_ready && seek_cycle_end && (cycle_end <= seek_target);
  assign fast_step      = redo && (seek_step || seek_wrap);
  assign fast_nonempty  = seek_wrap ? (cycle_end != walk_pos) : (entry_interval != 24'd0);
  assign emit          = emit_state;
  assign update        = emit || fast_step;
  assign update_state  = emit_state || (seek_state && redo);
  assign update_nonempty = emit_state ? segment_nonempty : fast_nonempty;
  // A walk again that reaches a change time stops at the front, and the
  // change is taken only once no queue has windows to find in the old
  // list. Until then the walk waits at the change time, where every
  // window ends anyway.
  assign redo_cut      = redo && !at_front && hit_change;
  assign reach_front   = !redo || redo_cut || (segment_end >= front_pos);
  assign take_change   = emit && hit_change && change_here && !redo_cut && !snap_valid;
  assign do_swap       = take_change || ((walk_state == WALK_RESYNC) && change_passed);
  assign do_unswap     = (walk_state == WALK_RESYNC) && undo_valid && change_ahead;

  assign resync_idle    = (walk_state == WALK_RESYNC) && !change_passed && !oper_active;
  assign resync_divided = (walk_state == WALK_RESYNC_DIV) && div_done && div_owner_walk;
  assign resync_set     = (walk_state == WALK_RESYNC_SET);

  // Walk again from the first missed window once a queue that missed one
  // has room, and go back to the front once every such queue is full
  // again. The open windows of every other queue take the front as their
  // close, so short of its look-ahead the front first steps WALK_SHARE
  // entries after each walk again. While it follows W after a resync or a
  // jump of W, it yields only to a lost queue whose head holds a frame,
  // and only while no head waits in a window that the front closes.
  assign front_restart  = (walk_state == WALK_RESYNC) || (walk_state == WALK_RESYNC_DIV) || resync_set;
  assign front_share    = (front_steps == WALK_SHARE) && (!front_follow || (lost_wait && !front_wait));
  assign rewind_wanted  = !redo && snap_valid && |(lost & ~queue_full) && (front_blocked || front_share);
  assign restore_wanted = redo && ((redo_set & ~lost) == '0);
  assign jump_state     = idle_state && (rewind_wanted || restore_wanted);
  assign do_rewind      = idle_state && !resync_needed && rewind_wanted;
  assign do_restore     = idle_state && !resync_needed && restore_wanted;

  // The cycle start lies resync_back before the kept W: the remainder
  // after the base, the rest of the cycle before it
  always_comb begin
    if (!resync_before_base || (div_rem == 32'd0)) begin
      resync_back_next = div_rem;
    end else begin
      resync_back_next = oper_cycle - div_rem;
    end
  end

  assign resync_start = resync_time - {32'd0, resync_back};

  // The gates leave out change_passed and the compares of resync_needed,
  // which are 64 bits deep, and the banks hold in those cycles.
  assign walk_restart  = ((walk_state == WALK_RESYNC) && !oper_active) || resync_set;
  assign position_load = walk_restart || emit_state || jump_state || seek_state;
  assign front_load    = walk_restart || emit_state || seek_state;
  assign cycle_load    = walk_restart || jump_state || seek_state || (emit_state && (hit_change || hit_cycle));
  assign entry_load    = walk_restart || jump_state || seek_state || (emit_state && (hit_change || hit_cycle || hit_entry));
  assign index_load    = (walk_state == WALK_RESYNC) || jump_state || seek_state ||
                         (emit_state && (hit_change || hit_cycle || hit_entry));
  assign read_load     = (walk_state == WALK_WAIT) || seek_state || (emit_state && (hit_cycle || hit_entry));
  assign min_load      = idle_state;
  assign segment_load  = (walk_state == WALK_SEGMENT);
  assign resync_load   = (walk_state == WALK_RESYNC) || resync_divided;
  assign snap_load     = update_state && !snap_valid;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state   <= WALK_RESYNC;
      cycle_end    <= '0;
      cycle_moved  <= 1'b0;
      seek_addr    <= '0;
      seek_fill    <= '0;
      change_cut   <= 1'b0;
      entry_loaded <= 1'b0;
      step_last    <= '0;
      front_blocked <= 1'b0;
      front_full   <= 1'b0;
      front_follow <= 1'b1;
      front_wait   <= 1'b0;
      lost_wait    <= 1'b0;
      front_steps  <= '0;
      pend_safe    <= 1'b0;

      stepped_back <= 1'b0;
      jumped       <= 1'b0;
      walk_caught  <= 1'b0;
      at_front     <= 1'b0;
    end else begin
      // A segment is computed one cycle after any move of cycle_start
      cycle_end   <= cycle_start + {32'd0, oper_cycle};
      cycle_moved <= cycle_load;
      step_last   <= wire_step;

      at_front    <= walk_pos >= front_pos;

      // The front stands at its look-ahead or at a pending change time.
      // front_pos still holds the old place while the walk restarts.
      front_full    <= ((front_pos + WALK_SLACK_NS) >= wire_ahead) && !front_restart;
      front_blocked <= ((front_pos + WALK_SLACK_NS) >= wire_ahead) || (pend_valid && (pend_time <= front_pos));

      // From a resync or a jump of W forward by more than a step until it
      // first stands at its look-ahead, the front follows W at three cycles
      // an entry
      if (front_restart || (wire_time > step_last)) begin
        front_follow <= 1'b1;
      end else if (front_full) begin
        front_follow <= 1'b0;
      end

      // Heads that wait for the front, and lost queues whose heads wait
      // for a walk again
      front_wait <= |(head_valid & open_tail & ~lost);
      lost_wait  <= |(head_valid & lost & ~queue_full);

      // Entries the front has stepped since the last walk again
      if ((walk_state == WALK_RESYNC) || do_rewind) begin
        front_steps <= '0;
      end else if (!redo && (emit || seek_step || seek_wrap) && !front_share) begin
        front_steps <= front_steps + 5'd1;
      end

      // A pending change time that the front has not passed
      pend_safe   <= pend_valid && (pend_time >= front_pos);

      if (seek_wrap) begin
        seek_addr <= '0;
        seek_fill <= '0;
      end else if (seek_state) begin
        seek_addr <= seek_addr + 8'd1;
        if (seek_fill != 2'd2) begin
          seek_fill <= seek_fill + 2'd1;
        end
      end else begin
        seek_addr <= do_rewind ? snap_index : '0;
        seek_fill <= '0;
      end

      // Any step back of W can bring back windows that were retired. A
      // jump forward of more than a step, W valid again after a reset
      // among them, counts for the walk's place only while it leaves the
      // front behind W.
      if (walk_state == WALK_RESYNC) begin
        stepped_back <= 1'b0;
        jumped       <= 1'b0;
      end else begin
        if (wire_step < step_last) begin
          stepped_back <= 1'b1;
        end
        if (!front_behind) begin
          jumped <= 1'b0;
        end else if (wire_time > step_last) begin
          jumped <= 1'b1;
        end
      end

      // Windows open at a change time end there, and the new list's open
      // afresh at its first segment that takes time
      if ((walk_state == WALK_RESYNC) || take_change) begin
        change_cut <= take_change;
      end else if (emit && segment_nonempty) begin
        change_cut <= 1'b0;
      end

      // The front is caught up once it reaches W after the restart
      if ((walk_state == WALK_RESYNC) || (walk_state == WALK_RESYNC_DIV) || resync_set) begin
        walk_caught <= 1'b0;
      end else if (!front_behind) begin
        walk_caught <= 1'b1;
      end

      case (walk_state)

        // Restart the walk at the cycle that holds W
        WALK_RESYNC: begin
          entry_loaded <= 1'b0;
          if (change_passed || do_unswap) begin
            walk_state <= WALK_RESYNC;
          end else if (!oper_active) begin
            walk_state <= WALK_IDLE;
          end else if (!div_busy && !div_owner_pend_start) begin
            walk_state <= WALK_RESYNC_DIV;
          end
        end

        WALK_RESYNC_DIV: begin
          if (div_done && div_owner_walk) begin
            walk_state <= WALK_RESYNC_SET;
          end
        end

        // The cycle start is taken here. A pending change is left to the
        // walk, which stops at its time.
        WALK_RESYNC_SET: begin
          walk_state <= pend_valid ? WALK_IDLE : WALK_SEEK;
        end

        // The entry that holds W is read again for the walk
        WALK_SEEK: begin
          if (stepped_back || jumped) begin
            walk_state <= WALK_RESYNC;
          end else if (redo && restore_wanted) begin
            walk_state <= WALK_IDLE;
          end else if (seek_ready && !seek_step && !seek_wrap) begin
            walk_state <= WALK_READ;
          end
        end

        // Entry end and limits are taken in every cycle of this state
        WALK_IDLE: begin
          if (resync_needed) begin
            walk_state <= WALK_RESYNC;
          end else if (rewind_wanted) begin
            entry_loaded <= 1'b0;
            walk_state   <= WALK_SEEK;
          end else if (restore_wanted) begin
            entry_loaded <= 1'b0;
            walk_state   <= WALK_READ;
          end else if (oper_active && !entry_loaded) begin
            walk_state <= WALK_READ;
          end else if (walk_room && !cycle_moved) begin
            walk_state <= WALK_SEGMENT;
          end
        end

        // Entry read, data after the next edge
        WALK_READ: begin
          walk_state <= WALK_WAIT;
        end

        WALK_WAIT: begin
          entry_loaded <= 1'b1;
          walk_state   <= WALK_IDLE;
        end

        // The next entry is read here and taken as the segment is emitted
        WALK_SEGMENT: begin
          walk_state <= WALK_EMIT;
        end

        WALK_EMIT: begin
          walk_state <= WALK_IDLE;
          if (take_change || (hit_cycle && !last_entry)) begin
            entry_loaded <= 1'b0;
          end
        end

        default: begin
          walk_state <= WALK_RESYNC;
        end

      endcase
    end
  end

  // Missed windows and the walk again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost       <= '0;
      redo_set   <= '0;
      redo       <= 1'b0;
      snap_valid <= 1'b0;
    end else if (walk_state == WALK_RESYNC) begin
      lost       <= '0;
      redo       <= 1'b0;
      snap_valid <= 1'b0;
    end else if (do_rewind) begin
      redo_set   <= lost;
      lost       <= '0;
      redo       <= 1'b1;
      snap_valid <= 1'b0;
    end else if (do_restore) begin
      redo       <= 1'b0;
    end else if (emit) begin
      lost <= lost | lost_new;
      if (|lost_new) begin
        snap_valid <= 1'b1;
      end
      if (reach_front) begin
        redo <= 1'b0;
      end
    end else if (fast_step) begin
      lost <= lost | lost_new;
      if (|lost_new) begin
        snap_valid <= 1'b1;
      end
    end
  end

  // First missed window, where every queue's windows are still known
  txe_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (test_enable),
    .gclk        (snap_clock)
  );

  // A window opens only at the start of an entry, so walk_pos is also
  // the entry start here
  always_ff @(posedge snap_clock or negedge rst_n) begin
    if (!rst_n) begin
      snap_pos   <= '0;
      snap_cycle <= '0;
      snap_index <= '0;
    end else if (update && (|lost_new)) begin
      snap_pos   <= walk_pos;
      snap_cycle <= cycle_start;
      snap_index <= entry_index;
    end
  end

  // Place of the front while the walk goes again
  txe_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (jump_state),
    .test_enable (test_enable),
    .gclk        (saved_clock)
  );

  always_ff @(posedge saved_clock or negedge rst_n) begin
    if (!rst_n) begin
      saved_entry <= '0;
      saved_cycle <= '0;
      saved_index <= '0;
    end else if (do_rewind) begin
      saved_entry <= entry_start;
      saved_cycle <= cycle_start;
      saved_index <= entry_index;
    end
  end

  // Walk position
  txe_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (test_enable),
    .gclk        (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_pos <= '0;
    end else if (resync_idle) begin
      walk_pos <= wire_time;
    end else if (resync_set) begin
      walk_pos <= resync_start;
    end else if (do_rewind) begin
      walk_pos <= snap_pos;
    end else if (do_restore || (emit && redo_cut)) begin
      walk_pos <= front_pos;
    end else if (seek_wrap) begin
      walk_pos <= cycle_end;
    end else if (seek_step) begin
      walk_pos <= entry_end;
    end else if (emit) begin
      walk_pos <= segment_end;
    end
  end

  // Front of the walk, which every queue outside the walk again has reached
  txe_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (test_enable),
    .gclk        (front_clock)
  );

  always_ff @(posedge front_clock or negedge rst_n) begin
    if (!rst_n) begin
      front_pos <= '0;
    end else if (resync_idle) begin
      front_pos <= wire_time;
    end else if (resync_set) begin
      front_pos <= resync_start;
    end else if (seek_wrap && !redo) begin
      front_pos <= cycle_end;
    end else if (seek_step && !redo) begin
      front_pos <= entry_end;
    end else if (emit && reach_front && !redo_cut) begin
      front_pos <= segment_end;
    end
  end

  // Cycle start
  txe_clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (cycle_load),
    .test_enable (test_enable),
    .gclk        (cycle_clock)
  );

  always_ff @(posedge cycle_clock or negedge rst_n) begin
    if (!rst_n) begin
      cycle_start <= '0;
    end else if (resync_idle) begin
      cycle_start <= wire_time;
    end else if (resync_set) begin
      cycle_start <= resync_start;
    end else if (do_rewind) begin
      cycle_start <= snap_cycle;
    end else if (do_restore) begin
      cycle_start <= saved_cycle;
    end else if (seek_wrap) begin
      cycle_start <= cycle_end;
    end else if (take_change) begin
      cycle_start <= pend_time;
    end else if (emit && hit_cycle) begin
      cycle_start <= cycle_end;
    end
  end

  // Entry start
  txe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (test_enable),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_start <= '0;
    end else if (resync_idle) begin
      entry_start <= wire_time;
    end else if (resync_set) begin
      entry_start <= resync_start;
    end else if (do_rewind) begin
      entry_start <= snap_pos;
    end else if (do_restore) begin
      entry_start <= saved_entry;
    end else if (seek_wrap) begin
      entry_start <= cycle_end;
    end else if (seek_step) begin
      entry_start <= entry_end;
    end else if (take_change) begin
      entry_start <= pend_time;
    end else if (emit && hit_cycle) begin
      entry_start <= cycle_end;
    end else if (emit && hit_entry) begin
      entry_start <= segment_end;
    end
  end

  // Entry index
  txe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_enable),
    .gclk        (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= '0;
    end else if (walk_state == WALK_RESYNC) begin
      entry_index <= '0;
    end else if (do_rewind) begin
      entry_index <= snap_index;
    end else if (do_restore) begin
      entry_index <= saved_index;
    end else if (seek_wrap || take_change || (emit && hit_cycle)) begin
      entry_index <= '0;
    end else if (seek_step || (emit && hit_entry)) begin
      entry_index <= entry_index + 8'd1;
    end
  end

  // Entry read, from WALK_READ, from the seek, or from the read ahead in
  // WALK_SEGMENT
  txe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_gates    <= '0;
      entry_interval <= '0;
    end else begin
      entry_gates    <= ram_rdata[oper_sel][31:24];
      entry_interval <= ram_rdata[oper_sel][23:0];
    end
  end

  // Nearest entry or cycle end, and nearest step or change
  assign entry_end  = last_entry ? cycle_end : (entry_start + {40'd0, entry_interval});
  assign step_limit = (walk_pos > wire_time) ? walk_step : wire_step;

  txe_clock_gate u_min_gate (
    .clk         (clk),
    .enable      (min_load),
    .test_enable (test_enable),
    .gclk        (min_clock)
  );

  always_ff @(posedge min_clock or negedge rst_n) begin
    if (!rst_n) begin
      min_entry        <= '0;
      min_entry_cycle  <= 1'b0;
      min_limit        <= '0;
      min_limit_change <= 1'b0;
      min_change_here  <= 1'b0;
    end else begin
      min_change_here <= pend_valid && (pend_time == walk_pos);
      if (oper_active && (cycle_end <= entry_end)) begin
        min_entry       <= cycle_end;
        min_entry_cycle <= 1'b1;
      end else begin
        min_entry       <= oper_active ? entry_end : step_limit;
        min_entry_cycle <= 1'b0;
      end
      if (pend_valid && (pend_time <= step_limit)) begin
        min_limit        <= pend_time;
        min_limit_change <= 1'b1;
      end else begin
        min_limit        <= step_limit;
        min_limit_change <= 1'b0;
      end
    end
  end

  // Segment end and what it reaches
  txe_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_load),
    .test_enable (test_enable),
    .gclk        (segment_clock)
  );

  always_ff @(posedge segment_clock or negedge rst_n) begin
    if (!rst_n) begin
      segment_end <= '0;
      hit_change  <= 1'b0;
      change_here <= 1'b0;
      hit_cycle   <= 1'b0;
      hit_entry   <= 1'b0;
    end else if ((min_limit < min_entry) || ((min_limit == min_entry) && min_limit_change)) begin
      segment_end <= min_limit;
      hit_change  <= min_limit_change;
      change_here <= min_limit_change && min_change_here;
      hit_cycle   <= 1'b0;
      hit_entry   <= 1'b0;
    end else begin
      segment_end <= min_entry;
      hit_change  <= 1'b0;
      change_here <= 1'b0;
      hit_cycle   <= min_entry_cycle;
      hit_entry   <= !min_entry_cycle && oper_active;
    end
  end

  // Resync time and its side of the base, then the way back to its cycle start
  txe_clock_gate u_resync_gate (
    .clk         (clk),
    .enable      (resync_load),
    .test_enable (test_enable),
    .gclk        (resync_clock)
  );

  always_ff @(posedge resync_clock or negedge rst_n) begin
    if (!rst_n) begin
      resync_time        <= '0;
      resync_before_base <= 1'b0;
      resync_back        <= '0;
    end else if (resync_divided) begin
      resync_back <= resync_back_next;
    end else begin
      resync_time        <= wire_time;
      resync_before_base <= wire_time < oper_base;
    end
  end

  // ================================================================
  // Change time: the first cycle start at or after W
  // ================================================================

  logic [63:0] pend_earliest;
  logic [63:0] pend_later;
  logic        candidate_clock;

  assign div_owner_pend_start = (pend_state == PEND_IDLE) && pend_request && !pend_valid &&
                                !div_busy && (walk_state != WALK_RESYNC) && (walk_state != WALK_RESYNC_DIV) &&
                                (pend_base < wire_time) && (pend_cycle != 32'd0);

  always_comb begin
    div_start       = 1'b0;
    div_dividend_in = '0;
    div_divisor_in  = oper_cycle;
    // The walk divides the W that WALK_RESYNC kept, a cycle later
    if ((walk_state == WALK_RESYNC_DIV) && !div_busy && !div_done) begin
      div_start       = 1'b1;
      div_divisor_in  = oper_cycle;
      if (resync_before_base) begin
        div_dividend_in = oper_base - resync_time;
      end else begin
        div_dividend_in = resync_time - oper_base;
      end
    end else if (div_owner_pend_start) begin
      div_start       = 1'b1;
      div_divisor_in  = pend_cycle;
      div_dividend_in = wire_time - pend_base;
    end
  end

  always_comb begin
    pend_done      = 1'b0;
    pend_done_time = pend_earliest;
    if ((pend_state == PEND_IDLE) && pend_request && !pend_valid) begin
      if (pend_base >= wire_time) begin
        pend_done      = 1'b1;
        pend_done_time = pend_base;
      end else if (pend_cycle == 32'd0) begin
        pend_done      = 1'b1;
        pend_done_time = wire_time;
      end
    end else if ((pend_state == PEND_DIV) && div_done && !div_owner_walk) begin
      pend_done = 1'b1;
      if (div_rem == 32'd0) begin
        pend_done_time = pend_earliest;
      end else begin
        pend_done_time = pend_later - {32'd0, div_rem};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_state     <= PEND_IDLE;
      div_owner_walk <= 1'b0;
    end else begin
      if (div_start) begin
        div_owner_walk <= !div_owner_pend_start;
      end
      case (pend_state)
        PEND_IDLE: begin
          if (div_owner_pend_start) begin
            pend_state <= PEND_DIV;
          end
        end
        PEND_DIV: begin
          if (div_done && !div_owner_walk) begin
            pend_state <= PEND_HOLD;
          end
        end
        default: begin
          pend_state <= PEND_IDLE;
        end
      endcase
    end
  end

  // Candidate change times, loaded as the division starts
  txe_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (pend_waiting),
    .test_enable (test_enable),
    .gclk        (candidate_clock)
  );

  always_ff @(posedge candidate_clock or negedge rst_n) begin
    if (!rst_n) begin
      pend_earliest <= '0;
      pend_later    <= '0;
    end else if (div_owner_pend_start) begin
      pend_earliest <= wire_time;
      pend_later    <= wire_time + {32'd0, pend_cycle};
    end
  end

  // ================================================================
  // Windows of each queue (current and next)
  // ================================================================

  // No window is shown from the write of a change until its time is known
  // and the front has not passed it, where a resync follows
  logic windows_moved;
  logic enable_before;
  logic windows_event;

  assign gates_wait = change_valid || (pend_request && !pend_safe);

  // Every window moves at a swap, a resync, a new change time or a change
  // of the gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_event <= 1'b1;
      enable_before <= 1'b0;
    end else begin
      windows_event <= do_swap || (walk_state == WALK_RESYNC) || pend_done || change_valid;
      enable_before <= gate_enable;
    end
  end

  assign windows_moved = windows_event || (gate_enable != enable_before);

  // While the walk goes again, only the queues that it walks for take
  // its segments, until it is back at the front
  assign update_ok = ~lost & ({NUM_QUEUES{!redo || at_front}} | redo_set);

  // A window is retired once it closes by open_time, 26 ns past the
  // earliest start, where it can serve no frame (the shortest D is 269 ns).
  // Retiring it there rather than at the earliest start lets the window
  // after it be seen in time where the two meet at a change time.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_window
    logic [1:0][63:0] win_open;
    logic [1:0][63:0] win_close;
    logic [1:0]       win_closed;
    logic [1:0]       win_count;
    logic             tail_open;
    logic             tail_ends;
    logic             opens;
    logic             fresh;
    logic             push;
    logic             valid_before;
    logic             first_moved;
    logic             need_push;
    logic             pop;
    logic             behind_front;
    logic [1:0]       count_after_pop;
    logic [1:0][63:0] next_open;
    logic [1:0][63:0] next_close;
    logic [1:0]       next_closed;
    logic [1:0]       next_count;
    logic             first_load;
    logic             second_load;
    logic             first_clock;
    logic             second_clock;

    assign tail_open     = (win_count == 2'd2) ? !win_closed[1] : ((win_count == 2'd1) && !win_closed[0]);
    assign open_tail[q]  = tail_open;
    assign tail_ends     = tail_open && (!segment_gates[q] || change_cut);
    assign opens         = segment_gates[q] && (!tail_open || change_cut);
    assign need_push     = update_nonempty && opens && update_ok[q] && fresh;
    assign push          = update && need_push && !queue_full[q];
    assign queue_full[q] = (win_count == 2'd2);
    assign lost_new[q]   = update && need_push && queue_full[q];
    assign pop           = (win_count != 2'd0) && win_closed[0] && (win_close[0] <= open_time);
    assign count_after_pop = win_count - {1'b0, pop};
    // An open window of a queue that the walk goes again for is known up
    // to walk_pos
    assign behind_front  = redo && redo_set[q];

    always_comb begin
      next_open   = win_open;
      next_close  = win_close;
      next_closed = win_closed;
      next_count  = count_after_pop;

      // Retire the window no frame can use any more
      if (pop) begin
        next_open[0]   = win_open[1];
        next_close[0]  = win_close[1];
        next_closed[0] = win_closed[1];
        next_closed[1] = 1'b0;
      end

      // Close the open window, open a new one, or both at a change
      if (update && update_nonempty && update_ok[q]) begin
        if (tail_ends) begin
          next_close[next_count[0] ^ 1'b1]  = walk_pos;
          next_closed[next_count[0] ^ 1'b1] = 1'b1;
        end
        if (opens && fresh && !queue_full[q]) begin
          next_open[next_count[0]]   = walk_pos;
          next_closed[next_count[0]] = 1'b0;
          next_count                 = next_count + 2'd1;
        end
      end
    end

    // The first window moves on a pop, which waits on a 64-bit compare
    // with open_time, so its gate opens whenever that window is closed. A
    // window is never opened into a full pair, which marks the queue lost.
    // A count of three never occurs, but its term keeps the enable true in
    // every state where the bank loads, so that the bank can be proved
    // register by register.
    assign first_load  = ((win_count != 2'd0) && win_closed[0]) ||
                         (update_state && segment_gates[q] && (win_count == 2'd0)) ||
                         (update_state && !segment_gates[q] && (win_count == 2'd1) && !win_closed[0]) ||
                         (update_state && change_cut);
    assign second_load = (update_state && segment_gates[q] && (win_count == 2'd1) && win_closed[0]) ||
                         (update_state && segment_gates[q] && (win_count == 2'd3)) ||
                         (update_state && !segment_gates[q] && (win_count == 2'd2) && !win_closed[1]) ||
                         (update_state && change_cut);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_closed <= '0;
        win_count  <= '0;
      end else if (walk_state == WALK_RESYNC) begin
        win_count  <= '0;
        win_closed <= '0;
      end else begin
        win_closed <= next_closed;
        win_count  <= next_count;
      end
    end

    // A walk again reaches windows that the queue still holds or has
    // retired, and opens a window only past the close of its last one.
    // walk_pos and the windows hold from the segment to its emit, but for
    // a retire, which leaves the emit nothing to open before the retired
    // close.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= 1'b1;
      end else begin
        fresh <= (win_count == 2'd0) || tail_open ||
                 (walk_pos >= ((win_count == 2'd2) ? win_close[1] : win_close[0]));
      end
    end

    // The first window is replaced by a retire or by a window that opens
    // into an empty queue. A queue that a walk again starts for holds only
    // closed windows, since it was marked lost as a window opened into a
    // full pair, so the walk's position reaches none of its closes.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_before <= 1'b0;
        first_moved  <= 1'b0;
      end else begin
        valid_before <= window_valid[q];
        first_moved  <= pop || (push && (count_after_pop == 2'd0));
      end
    end

    // The outputs of this cycle and of the one before describe the same
    // window unless this is set
    assign window_moved[q] = first_moved || (window_valid[q] != valid_before) || windows_moved;

    // Current window
    txe_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (test_enable),
      .gclk        (first_clock)
    );

    always_ff @(posedge first_clock or negedge rst_n) begin
      if (!rst_n) begin
        win_open[0]  <= '0;
        win_close[0] <= '0;
      end else if (walk_state != WALK_RESYNC) begin
        win_open[0]  <= next_open[0];
        win_close[0] <= next_close[0];
      end
    end

    // Next window, whose gate opens only as a segment is taken
    txe_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (test_enable),
      .gclk        (second_clock)
    );

    always_ff @(posedge second_clock or negedge rst_n) begin
      if (!rst_n) begin
        win_open[1]  <= '0;
        win_close[1] <= '0;
      end else begin
        win_open[1]  <= next_open[1];
        win_close[1] <= next_close[1];
      end
    end

    // Window outputs
    always_comb begin
      if (!gate_enable) begin
        window_valid[q] = 1'b1;
        open_at[q]      = '0;
        close_at[q]     = '0;
        close_never[q]  = 1'b1;
      end else if (!oper_active) begin
        window_valid[q] = (!pend_request || pend_valid) && !change_valid;
        open_at[q]      = '0;
        close_at[q]     = pend_time;
        close_never[q]  = !pend_valid;
      end else begin
        window_valid[q] = (win_count != 2'd0) && !gates_wait;
        open_at[q]      = win_open[0];
        close_at[q]     = win_closed[0] ? win_close[0] : (behind_front ? walk_pos : front_pos);
        close_never[q]  = 1'b0;
      end
    end
  end

  // ================================================================
  // Copy of the operational list into the administrative macro
  // ================================================================

  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_READ,
    COPY_WAIT,
    COPY_WRITE,
    COPY_DONE
  } copy_state_t;

  copy_state_t copy_state;
  logic [7:0]  copy_index;
  logic [31:0] copy_data;
  logic [32:0] copy_elapsed;
  logic        copy_ended;
  logic [NUM_QUEUES-1:0][15:0] run_length;
  logic [NUM_QUEUES-1:0][15:0] first_run;
  logic [NUM_QUEUES-1:0][15:0] best_run;
  logic [NUM_QUEUES-1:0]       in_first;
  logic        copy_effective;
  logic        copy_last;
  logic [32:0] copy_span;
  logic [32:0] copy_left;
  logic [15:0] copy_duration;
  logic        run_step;
  logic [15:0] run_span;
  logic [7:0]  run_gates;
  logic        copy_begin;
  logic        copy_write_effective;
  logic        copy_index_load;
  logic        copy_data_load;
  logic        elapsed_load;
  logic        run_load;
  logic        copy_index_clock;
  logic        copy_data_clock;
  logic        elapsed_clock;
  logic        run_clock;
  logic        span_clock;

  function automatic logic [15:0] saturate16(input logic [32:0] value);
    saturate16 = (value > 33'h0FFFF) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [15:0] max16(input logic [15:0] a, input logic [15:0] b);
    max16 = (a > b) ? a : b;
  endfunction

  assign copy_effective = oper_active && !copy_ended && ({1'b0, copy_index} < oper_length);
  // While the copy is effective the elapsed time is below the cycle time,
  // so comparing the interval with the time left needs no carry
  assign copy_last      = ({1'b0, copy_index} == (oper_length - 9'd1)) ||
                          ({9'd0, copy_data[23:0]} >= copy_left);
  assign copy_span      = copy_last ? copy_left : {9'd0, copy_data[23:0]};
  assign copy_duration  = saturate16(copy_span);
  assign copy_finish    = (copy_state == COPY_DONE) && !run_step;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_longest
    assign longest_final[q] = in_first[q] ? 16'hFFFF :
                              max16(best_run[q], saturate16({17'd0, run_length[q]} + {17'd0, first_run[q]}));
  end

  // A copy starts only outside a swap, and do_swap is too deep for an
  // enable, so the gates that a start opens leave it out.
  assign copy_begin           = (copy_state == COPY_IDLE) && copy_needed && !undo_valid;
  assign copy_start           = copy_begin && !do_swap;
  assign copy_write_effective = (copy_state == COPY_WRITE) && copy_effective;
  assign copy_index_load      = copy_begin || (copy_state == COPY_WRITE);
  assign copy_data_load       = (copy_state == COPY_WAIT);
  assign elapsed_load         = copy_begin || copy_write_effective;
  assign run_load             = copy_begin || run_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_left  <= '0;
      copy_ended <= 1'b0;
      in_first   <= '1;
      run_step   <= 1'b0;
    end else begin
      run_step  <= 1'b0;
      copy_left <= {1'b0, oper_cycle} - copy_elapsed;

      if (run_step) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (!run_gates[q]) begin
            in_first[q] <= 1'b0;
          end
        end
      end

      case (copy_state)
        COPY_IDLE: begin
          if (copy_start) begin
            copy_ended <= 1'b0;
            in_first   <= '1;
            copy_state <= COPY_READ;
          end
        end

        // Read only in cycles the walk leaves free
        COPY_READ: begin
          if (!walk_read) begin
            copy_state <= COPY_WAIT;
          end
        end

        COPY_WAIT: begin
          copy_state <= COPY_WRITE;
        end

        // Write back and take the entry's share of the cycle
        COPY_WRITE: begin
          if (copy_effective) begin
            if (copy_last) begin
              copy_ended <= 1'b1;
            end
            run_step <= (copy_duration != 16'd0);
          end
          copy_state <= (copy_index == 8'hFF) ? COPY_DONE : COPY_READ;
        end

        COPY_DONE: begin
          if (!run_step) begin
            copy_state <= COPY_IDLE;
          end
        end

        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  // Copy index
  txe_clock_gate u_copy_index_gate (
    .clk         (clk),
    .enable      (copy_index_load),
    .test_enable (test_enable),
    .gclk        (copy_index_clock)
  );

  always_ff @(posedge copy_index_clock or negedge rst_n) begin
    if (!rst_n) begin
      copy_index <= '0;
    end else if (copy_start) begin
      copy_index <= '0;
    end else if (copy_state == COPY_WRITE) begin
      copy_index <= copy_index + 8'd1;
    end
  end

  // Copied entry
  txe_clock_gate u_copy_data_gate (
    .clk         (clk),
    .enable      (copy_data_load),
    .test_enable (test_enable),
    .gclk        (copy_data_clock)
  );

  always_ff @(posedge copy_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      copy_data <= '0;
    end else begin
      copy_data <= ram_rdata[oper_sel];
    end
  end

  // Elapsed time in the cycle
  txe_clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (elapsed_load),
    .test_enable (test_enable),
    .gclk        (elapsed_clock)
  );

  always_ff @(posedge elapsed_clock or negedge rst_n) begin
    if (!rst_n) begin
      copy_elapsed <= '0;
    end else if (copy_start) begin
      copy_elapsed <= '0;
    end else if (copy_write_effective) begin
      copy_elapsed <= copy_elapsed + {9'd0, copy_data[23:0]};
    end
  end

  // Open runs of each queue follow one cycle behind the entry
  txe_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (test_enable),
    .gclk        (run_clock)
  );

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
      first_run  <= '0;
      best_run   <= '0;
    end else if (copy_start) begin
      run_length <= '0;
      first_run  <= '0;
      best_run   <= '0;
    end else if (run_step) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (run_gates[q]) begin
          run_length[q] <= saturate16({17'd0, run_length[q]} + {17'd0, run_span});
        end else begin
          best_run[q]   <= max16(best_run[q], run_length[q]);
          run_length[q] <= '0;
          if (in_first[q]) begin
            first_run[q] <= run_length[q];
          end
        end
      end
    end
  end

  // Span and gates of the entry
  txe_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (copy_write_effective),
    .test_enable (test_enable),
    .gclk        (span_clock)
  );

  always_ff @(posedge span_clock or negedge rst_n) begin
    if (!rst_n) begin
      run_span  <= '0;
      run_gates <= '0;
    end else begin
      run_span  <= copy_duration;
      run_gates <= copy_data[31:24];
    end
  end

  // ================================================================
  // Macro ports
  // ================================================================

  logic copy_read;
  logic copy_write;

  assign walk_read  = (walk_state == WALK_READ) || seek_state || ((walk_state == WALK_SEGMENT) && oper_active);
  assign copy_read  = (copy_state == COPY_READ) && !walk_read;
  assign copy_write = (copy_state == COPY_WRITE);

  for (genvar m = 0; m < 2; m++) begin : g_ram
    always_comb begin
      if (oper_sel == 1'(m)) begin
        ram_cs[m]    = walk_read || copy_read;
        ram_we[m]    = 1'b0;
        ram_addr[m]  = (walk_state == WALK_READ) ? entry_index :
                       seek_state ? seek_addr : (walk_read ? next_index : copy_index);
        ram_wdata[m] = '0;
      end else begin
        ram_cs[m]    = copy_write || list_wr_valid;
        ram_we[m]    = copy_write || list_wr_valid;
        ram_addr[m]  = copy_write ? copy_index : list_wr_index;
        ram_wdata[m] = copy_write ? copy_data : list_wr_data;
      end
    end
  end

endmodule
