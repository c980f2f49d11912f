// ----------------------------------------------------------------
// occ_monitor.sv : pulse and runt checks on one clock controller
// ----------------------------------------------------------------
`timescale 1ps / 1ps

module occ_monitor #(
  parameter string NAME        = "occ",
  parameter int    FUNC_HIGH   = 6400,
  parameter int    FUNC_LOW    = 6400,
  parameter int    SCAN_HIGH   = 20000,
  parameter int    SCAN_LOW    = 20000,
  parameter int    LATENCY     = 0,
  parameter int    FUNC_MARGIN = 1,
  parameter int    SCAN_MARGIN = 1,
  parameter int    REACTION    = 2000
) (
  input logic clk_out,
  input logic func_gate_input,
  input logic func_latched,
  input logic scan_latched,
  input logic clk_func,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic rst_n,
  input int   func_phase,
  input int   scan_phase,
  input logic armed
);

  // Without cell delays (LATENCY 0) the clock path has no delay, so every
  // edge of the output lies on an edge of the clock it came from, and the
  // margins are 1 ps. With delays, an output edge follows its clock's edge
  // by at most LATENCY, and each phase may differ from the clock's by its
  // margin. The mode and reset checks then count from the source edge.
  localparam int FUNC_PERIOD = FUNC_HIGH + FUNC_LOW;
  localparam int SCAN_PERIOD = SCAN_HIGH + SCAN_LOW;
  localparam bit TIMED       = LATENCY > 0;

  // REACTION covers the way from rst_n to the enable flop. Without delays
  // it is two flops of the cell models at 1 ns each (the reset
  // synchronizer, then the enable flop). The gate takes the cleared enable
  // at the first falling functional edge after that, so every functional
  // edge up to that falling edge still passes whole.

  initial begin
    if (TIMED && (LATENCY >= FUNC_HIGH || LATENCY >= FUNC_LOW)) begin
      $fatal(1, "%s: a latency of %0d ps does not fit in a functional phase", NAME, LATENCY);
    end
  end

  // The select needs five scan_clk edges with scan_en high before the
  // first shift pulse passes
  localparam int SHIFT_HOLD = 5;

  int errors;
  int flagged;

  // ================================================================
  // Error report
  // ================================================================

  function automatic void flag(string text);
    errors++;
    flagged++;
    if (flagged <= 20) begin
      $display("%s: error at %0d ps: %s", NAME, $time, text);
    end
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic bit on_grid(longint at, int phase, int period, int offset);
    return (at - phase - offset) % period == 0;
  endfunction

  // ================================================================
  // Capture and shift windows
  // ================================================================

  // A capture window opens at the first trigger of a group and closes at
  // the first shift pulse, at the next group's trigger or when test_mode
  // falls. Its pulses may run on past the first shift edges.
  bit     capture_open;
  int     capture_triggers;
  int     capture_pulses;
  longint capture_rises[$];
  longint capture_opened_at;
  longint capture_wait_min = 64'h7fff_ffff;
  longint capture_wait_max;
  int     captures;
  int     double_captures;
  int     triggers;
  int     capture_pulse_total;

  bit     shift_open;
  int     shift_edges;
  int     shift_pulses;
  int     shift_windows;
  int     shift_pulse_total;

  // ================================================================
  // Mode tracking
  // ================================================================

  longint test_rise_time;
  longint test_fall_time;
  longint reset_rise_time;
  longint reset_fall_time;

  int test_entries;
  int exits_from_shift;
  int exits_from_capture;
  int shift_to_capture;
  int capture_to_shift;
  int resets_in_mission;
  int releases_in_mission;
  int resets_in_test;
  int releases_in_test;

  initial begin
    test_rise_time  = 0;
    test_fall_time  = 0;
    reset_rise_time = 64'h7fff_ffff_ffff;
  end

  always @(posedge test_mode) begin
    if (armed) begin
      test_rise_time = $time;
      test_entries++;
      if (scan_clk !== 1'b0) flag("test_mode rose while scan_clk was high");
      if (scan_en !== 1'b0) flag("test_mode rose with scan_en high");
    end
  end

  always @(negedge test_mode) begin
    if (armed) begin
      test_fall_time = $time;
      if (scan_clk !== 1'b0) flag("test_mode fell while scan_clk was high");
      if (shift_open) begin
        exits_from_shift++;
        close_shift();
      end else begin
        exits_from_capture++;
      end
      if (capture_open) close_capture();
    end
  end

  // scan_en stays low in mission mode (specification, section 5.4)
  always @(scan_en or test_mode) begin
    if (armed && test_mode === 1'b0 && scan_en !== 1'b0) flag("scan_en high in mission mode");
  end

  always @(negedge rst_n) begin
    reset_fall_time = $time;
    reset_stopped   = 0;
    if (armed) begin
      if (test_mode) resets_in_test++;
      else resets_in_mission++;
    end
  end

  // The gate takes a reset at a falling functional edge, and so does the
  // power-up reset, so the output is judged only from the first falling
  // edge after the checks are armed
  bit     reset_stopped;
  longint reset_stop_time;
  bit     judged;

  always @(negedge clk_func) begin
    if (rst_n !== 1'b1 && !reset_stopped && $time > reset_fall_time + REACTION) begin
      reset_stopped   = 1;
      reset_stop_time = $time;
    end
    if (armed && !judged) judged <= #(LATENCY + 1) 1'b1;
  end

  always @(posedge rst_n) begin
    reset_rise_time = $time;
    if (armed) begin
      if (test_mode) releases_in_test++;
      else releases_in_mission++;
    end
  end

  // Window checks
  task automatic close_capture();
    int expected;
    expected = 2 * capture_triggers;
    if (capture_pulses != expected) begin
      flag($sformatf("%0d functional pulses after %0d trigger(s), %0d expected",
                     capture_pulses, capture_triggers, expected));
    end
    for (int pair = 0; 2 * pair + 1 < capture_rises.size(); pair++) begin
      if (capture_rises[2 * pair + 1] - capture_rises[2 * pair] > FUNC_PERIOD + FUNC_MARGIN
          || capture_rises[2 * pair + 1] - capture_rises[2 * pair] < FUNC_PERIOD - FUNC_MARGIN) begin
        flag($sformatf("capture pulses %0d ps apart, not on consecutive functional edges",
                       capture_rises[2 * pair + 1] - capture_rises[2 * pair]));
      end
    end
    if (capture_rises.size() > 0) begin
      capture_wait_min = smaller(capture_wait_min, capture_rises[$] - capture_opened_at);
      capture_wait_max = larger(capture_wait_max, capture_rises[$] - capture_opened_at);
    end
    captures++;
    if (capture_triggers > 1) double_captures++;
    capture_pulse_total += capture_pulses;
    capture_open = 0;
  endtask

  task automatic close_shift();
    int expected;
    expected = shift_edges > SHIFT_HOLD ? shift_edges - SHIFT_HOLD : 0;
    if (shift_pulses != expected) begin
      flag($sformatf("%0d shift pulses over %0d shift edges, %0d expected",
                     shift_pulses, shift_edges, expected));
    end
    shift_windows++;
    shift_pulse_total += shift_pulses;
    shift_open = 0;
  endtask

  always @(posedge scan_clk) begin
    if (armed && test_mode === 1'b1) begin
      if (scan_en === 1'b0) begin
        triggers++;
        if (capture_open && shift_open) close_capture();
        if (shift_open) begin
          shift_to_capture++;
          close_shift();
        end
        if (!capture_open) begin
          capture_open      = 1;
          capture_opened_at = $time;
          capture_triggers  = 0;
          capture_pulses    = 0;
          capture_rises.delete();
        end
        capture_triggers++;
      end else if (scan_en === 1'b1) begin
        if (!shift_open) begin
          if (capture_open) capture_to_shift++;
          shift_open   = 1;
          shift_edges  = 0;
          shift_pulses = 0;
        end
        shift_edges++;
      end else begin
        flag("scan_en unknown at a scan_clk edge");
      end
    end
  end

  // ================================================================
  // Mission mode
  // ================================================================

  // Every functional edge passes from the fourth edge after test_mode
  // falls and from the fourth edge after rst_n rises (two synchronizer
  // stages, the enable flop, the gate latch). With delays the count starts
  // LATENCY later, since the change reaches the synchronizer late.
  int mission_edges;
  int mission_pulses;

  function automatic bit steady(longint at);
    return test_mode === 1'b0 && rst_n === 1'b1
        && at >= test_fall_time + LATENCY + 4 * FUNC_PERIOD
        && at >= reset_rise_time + LATENCY + 4 * FUNC_PERIOD;
  endfunction

  // Source edges and the levels at them, for the runs with delays.
  // Edges from closing_at on are not counted, so that every counted
  // edge's pulse has ended when the counts are compared.
  longint closing_at = 64'h7fff_ffff_ffff;
  longint func_rise_at;
  longint func_fall_at;
  longint scan_rise_at;
  longint scan_fall_at;
  bit     func_rise_steady;
  bit     func_rise_test;
  bit     func_rise_reset;
  bit     scan_rise_shift;

  always @(posedge clk_func) begin
    func_rise_at     = $time;
    func_rise_steady = steady($time);
    func_rise_test   = test_mode === 1'b1;
    func_rise_reset  = rst_n !== 1'b1;
    if (armed && func_rise_steady && $time < closing_at) mission_edges++;
  end

  always @(negedge clk_func) func_fall_at = $time;

  always @(posedge scan_clk) begin
    scan_rise_at    = $time;
    scan_rise_shift = test_mode === 1'b1 && scan_en === 1'b1;
  end

  always @(negedge scan_clk) scan_fall_at = $time;

  // ================================================================
  // Output edges
  // ================================================================

  logic   last_value;
  bit     rise_seen;
  bit     fall_seen;
  longint rise_time;
  longint fall_time;
  bit     from_func;
  bit     from_scan;
  longint low_needed;
  int     low_margin;

  longint func_high_min = 64'h7fff_ffff;
  longint func_high_max;
  longint func_low_min  = 64'h7fff_ffff;
  longint scan_high_min = 64'h7fff_ffff;
  longint scan_high_max;
  longint scan_low_min  = 64'h7fff_ffff;

  longint func_latency_min = 64'h7fff_ffff;
  longint func_latency_max;
  longint scan_latency_min = 64'h7fff_ffff;
  longint scan_latency_max;

  // With delays an output rise can follow edges of both clocks within
  // LATENCY, as when a capture pulse runs on past the first shift edges.
  // Such a pulse is told by its fall, so the rise only keeps its
  // candidates and the levels at their edges.
  bit     rise_on_func;
  bit     rise_on_scan;
  longint rise_func_at;
  longint rise_scan_at;
  bit     rise_func_steady;
  bit     rise_func_test;
  bit     rise_func_reset;
  bit     rise_scan_shift;

  // A rising edge on both grids at once is taken as the clock that the
  // mode selects. With delays the checks take the levels at the source
  // edge, because the output follows it by up to LATENCY.
  task automatic pulse_started(longint now);
    longint source;
    bit     in_reset;
    bit     in_test;
    bit     counted;
    bit     shifting;
    source   = !TIMED ? now : from_func ? rise_func_at : rise_scan_at;
    in_reset = TIMED ? rise_func_reset : rst_n !== 1'b1;
    in_test  = TIMED ? rise_func_test : test_mode === 1'b1;
    counted  = TIMED ? rise_func_steady && source < closing_at : steady(now);
    shifting = TIMED ? rise_scan_shift : test_mode && scan_en;
    if (from_func) begin
      if (in_reset && reset_stopped && source > reset_stop_time) begin
        flag("functional pulse while rst_n is asserted");
      end
      if (capture_open) begin
        capture_pulses++;
        capture_rises.push_back(now);
      end else if (in_test) begin
        // A rise of test_mode in this very time step may not be recorded
        // yet, and then the pulse starts with it
        if ((test_rise_time > test_fall_time) && (source > test_rise_time + 3 * FUNC_PERIOD)) begin
          flag("functional pulse in test mode with no trigger");
        end
      end else if (counted) begin
        mission_pulses++;
      end
    end else if (from_scan) begin
      if (capture_open) close_capture();
      if (shift_open && shifting) shift_pulses++;
      else flag("scan_clk pulse outside shift");
    end
  endtask

  // Low phase before the pulse that rose at the given time. Without
  // delays a low phase next to a scan pulse must be a whole scan_clk
  // phase. With delays the two branches' latencies differ, so only a low
  // phase between two scan pulses is held to that, and every other to
  // the functional half period less its margin.
  task automatic low_phase_seen(longint at);
    if (TIMED) low_needed = from_scan && low_needed == SCAN_LOW ? SCAN_LOW : FUNC_LOW;
    else low_needed = larger(low_needed, from_func ? FUNC_LOW : from_scan ? SCAN_LOW : 0);
    low_margin = low_needed == SCAN_LOW ? SCAN_MARGIN : FUNC_MARGIN;
    if (fall_seen && at - fall_time < low_needed - low_margin) begin
      flag($sformatf("low phase of %0d ps, %0d ps needed", at - fall_time, low_needed - low_margin));
    end
    if (fall_seen && from_func) func_low_min = smaller(func_low_min, at - fall_time);
    if (fall_seen && from_scan) scan_low_min = smaller(scan_low_min, at - fall_time);
  endtask

  task automatic edge_seen(logic value);
    longint now;
    longint high;
    bit     whole_func;
    bit     whole_scan;
    now = $time;

    if (value !== 1'b0 && value !== 1'b1) begin
      flag("clock output unknown");
      return;
    end
    if (value === last_value) begin
      flag("zero-width pulse");
      return;
    end

    if (value && TIMED) begin
      rise_time        = now;
      rise_seen        = 1;
      rise_on_func     = now - func_rise_at <= LATENCY;
      rise_on_scan     = now - scan_rise_at <= LATENCY;
      rise_func_at     = func_rise_at;
      rise_scan_at     = scan_rise_at;
      rise_func_steady = func_rise_steady;
      rise_func_test   = func_rise_test;
      rise_func_reset  = func_rise_reset;
      rise_scan_shift  = scan_rise_shift;
      if (!rise_on_func && !rise_on_scan) flag("rising edge on no clock edge");
    end else if (value) begin
      from_func = clk_func === 1'b1 && on_grid(now, func_phase, FUNC_PERIOD, 0);
      from_scan = scan_clk === 1'b1 && on_grid(now, scan_phase, SCAN_PERIOD, 0);
      from_func = from_func && (!from_scan || !test_mode || !shift_open);
      from_scan = from_scan && !from_func;
      rise_time = now;
      rise_seen = 1;
      if (!from_func && !from_scan) flag("rising edge on no clock edge");
      low_phase_seen(now);
      pulse_started(now);
    end else if (!rise_seen) begin
      // A pulse that began before the checks started is not judged
      fall_time = now;
      fall_seen = 1;
    end else begin
      high = now - rise_time;
      if (TIMED) begin
        whole_func = rise_on_func && now - func_fall_at <= LATENCY;
        whole_scan = rise_on_scan && now - scan_fall_at <= LATENCY;
        whole_func = whole_func && high >= FUNC_HIGH - FUNC_MARGIN && high <= FUNC_HIGH + FUNC_MARGIN;
        whole_scan = whole_scan && high >= SCAN_HIGH - SCAN_MARGIN && high <= SCAN_HIGH + SCAN_MARGIN;
        if (whole_func || whole_scan) begin
          from_func = whole_func;
        end else begin
          from_func = rise_on_func && (!rise_on_scan || !test_mode || !shift_open);
        end
        from_scan = rise_on_scan && !from_func;
        if (from_func) begin
          func_latency_min = smaller(func_latency_min, rise_time - rise_func_at);
          func_latency_max = larger(func_latency_max, rise_time - rise_func_at);
        end
        if (from_scan) begin
          scan_latency_min = smaller(scan_latency_min, rise_time - rise_scan_at);
          scan_latency_max = larger(scan_latency_max, rise_time - rise_scan_at);
        end
        low_phase_seen(rise_time);
        pulse_started(rise_time);
      end else begin
        whole_func = from_func && clk_func === 1'b0 && on_grid(now, func_phase, FUNC_PERIOD, FUNC_HIGH)
                     && high >= FUNC_HIGH - FUNC_MARGIN && high <= FUNC_HIGH + FUNC_MARGIN;
        whole_scan = from_scan && scan_clk === 1'b0 && on_grid(now, scan_phase, SCAN_PERIOD, SCAN_HIGH)
                     && high >= SCAN_HIGH - SCAN_MARGIN && high <= SCAN_HIGH + SCAN_MARGIN;
      end
      if (whole_func) begin
        func_high_min = smaller(func_high_min, high);
        func_high_max = larger(func_high_max, high);
        low_needed    = FUNC_LOW;
      end else if (whole_scan) begin
        scan_high_min = smaller(scan_high_min, high);
        scan_high_max = larger(scan_high_max, high);
        low_needed    = SCAN_LOW;
      end else begin
        flag($sformatf("high phase of %0d ps is not a whole clock pulse", high));
        low_needed = SCAN_LOW;
      end
      fall_time = now;
      fall_seen = 1;
    end
  endtask

  always @(clk_out) begin
    if (judged) edge_seen(clk_out);
    last_value = clk_out;
  end

  // ================================================================
  // Branch handover
  // ================================================================

  // The output is the OR of the two gated branches, so their latched
  // enables must never be high together. A branch opens only while the
  // output is low, and each rising output edge comes from exactly one
  // open branch, so no handover can add an edge.
  int     handovers;
  int     overlaps;
  longint handover_gap_min = 64'h7fff_ffff_ffff;
  longint func_closed_at;
  longint scan_closed_at;
  bit     func_closed_seen;
  bit     scan_closed_seen;

  always @(posedge func_latched or posedge scan_latched) begin
    if (judged) begin
      assert (!(func_latched === 1'b1 && scan_latched === 1'b1))
        else begin
          overlaps++;
          flag("functional and scan enables latched high together");
        end
      assert (clk_out === 1'b0)
        else flag("a branch opened while the output was high");
      if (func_latched === 1'b1 && scan_latched === 1'b0 && scan_closed_seen) begin
        handovers++;
        handover_gap_min = smaller(handover_gap_min, $time - scan_closed_at);
        scan_closed_seen = 0;
      end
      if (scan_latched === 1'b1 && func_latched === 1'b0 && func_closed_seen) begin
        handovers++;
        handover_gap_min = smaller(handover_gap_min, $time - func_closed_at);
        func_closed_seen = 0;
      end
    end
  end

  always @(negedge func_latched) begin
    func_closed_at   = $time;
    func_closed_seen = 1;
  end

  always @(negedge scan_latched) begin
    scan_closed_at   = $time;
    scan_closed_seen = 1;
  end

  always @(posedge clk_out) begin
    if (judged) begin
      assert ((func_latched ^ scan_latched) === 1'b1)
        else flag("rising output edge without exactly one open branch");
    end
  end

  // ================================================================
  // Functional gate input
  // ================================================================

  // The functional latch follows its input while clk_func is low, so its
  // output may change only just after a falling edge, when a reset or
  // capture change taken at that edge passes, or on a test_mode change.
  // An input that changes later in the low phase can fall in the latch's
  // setup time as it closes and cut a pulse short. The settling time is
  // the negative edge flop and the latch without delays, and LATENCY with
  // them.
  localparam int GATE_SETTLE = TIMED ? LATENCY : 2000;

  longint test_change_time;
  longint gate_change_max;

  always @(test_mode) test_change_time = $time;

  function automatic longint since_fall(longint at);
    return ((at - func_phase - FUNC_HIGH) % FUNC_PERIOD + FUNC_PERIOD) % FUNC_PERIOD;
  endfunction

  always @(func_latched) begin
    if (judged && $time - test_change_time > REACTION) begin
      gate_change_max = larger(gate_change_max, since_fall($time));
      if (since_fall($time) > GATE_SETTLE) begin
        flag($sformatf("functional gate enable changed %0d ps after a falling clk_func edge", since_fall($time)));
      end
    end
  end

  // The latch input itself may change only in the same settling time
  // after a falling clk_func edge, with no exception for test_mode. An
  // input that changes at another phase has a source not timed to the
  // falling edge, and at some phase of that source it changes as the
  // latch closes, which cuts a pulse that a simulation without delays
  // cannot show. With delays the kit's setup and hold checks on the latch
  // judge the same input, so this check runs only without them. Its
  // errors are printed apart from the others, so that a faulty input
  // that fails it at every edge still shows the other checks' first
  // errors.
  longint gate_input_max;
  int     gate_input_changes;
  int     gate_input_late;

  always @(func_gate_input) begin
    if (judged && !TIMED) begin
      gate_input_changes++;
      gate_input_max = larger(gate_input_max, since_fall($time));
      if (since_fall($time) > GATE_SETTLE) begin
        errors++;
        gate_input_late++;
        if (gate_input_late <= 10) begin
          $display("%s: error at %0d ps: functional gate latch input changed %0d ps after a falling clk_func edge, clk_func %b, test_mode %b",
                   NAME, $time, since_fall($time), clk_func, test_mode);
        end
      end
    end
  end

  // ================================================================
  // Summary
  // ================================================================

  task automatic finish_checks();
    if (TIMED) begin
      closing_at = $time;
      #(FUNC_HIGH + 2 * LATENCY);
    end
    if (shift_open) close_shift();
    if (capture_open) close_capture();
    if (mission_pulses != mission_edges) begin
      flag($sformatf("%0d of %0d functional edges passed in mission mode", mission_pulses, mission_edges));
    end

    // Every mode change must have been seen
    if (test_entries == 0)        flag("not covered: func to shift");
    if (shift_to_capture == 0)    flag("not covered: shift to capture");
    if (capture_to_shift == 0)    flag("not covered: capture to shift");
    if (exits_from_shift == 0)    flag("not covered: test_mode fall from shift");
    if (exits_from_capture == 0)  flag("not covered: test_mode fall after capture");
    if (double_captures == 0)     flag("not covered: two triggers in one capture");
    if (resets_in_mission == 0)   flag("not covered: reset asserted in mission mode");
    if (releases_in_mission == 0) flag("not covered: reset released in mission mode");
    if (resets_in_test == 0)      flag("not covered: reset asserted in test mode");
    if (releases_in_test == 0)    flag("not covered: reset released in test mode");
    if (mission_edges < 100)      flag("not covered: fewer than 100 mission edges");
    if (handovers == 0)           flag("not covered: branch handover");

    $display("%s: captures %0d (%0d with two triggers), triggers %0d, capture pulses %0d",
             NAME, captures, double_captures, triggers, capture_pulse_total);
    $display("%s: last capture pulse %0d to %0d ps after the first trigger",
             NAME, capture_wait_min, capture_wait_max);
    $display("%s: functional high %0d to %0d ps, low from %0d ps (half periods %0d, %0d ps)",
             NAME, func_high_min, func_high_max, func_low_min, FUNC_HIGH, FUNC_LOW);
    $display("%s: shift windows %0d, shift pulses %0d, high %0d to %0d ps, low from %0d ps",
             NAME, shift_windows, shift_pulse_total, scan_high_min, scan_high_max, scan_low_min);
    $display("%s: mission edges %0d, passed %0d", NAME, mission_edges, mission_pulses);
    $display("%s: branch handovers %0d, both enables low for at least %0d ps, both high %0d times",
             NAME, handovers, handover_gap_min, overlaps);
    $display("%s: functional gate enable changed up to %0d ps after a falling edge, %0d ps allowed",
             NAME, gate_change_max, GATE_SETTLE);
    if (!TIMED) begin
      $display("%s: functional gate latch input changed %0d times, up to %0d ps after a falling edge, %0d later than %0d ps",
               NAME, gate_input_changes, gate_input_max, gate_input_late, GATE_SETTLE);
    end
    if (TIMED) begin
      $display("%s: latency from the functional clock %0d to %0d ps, from scan_clk %0d to %0d ps",
               NAME, func_latency_min, func_latency_max, scan_latency_min, scan_latency_max);
    end
    $display("%s: func to shift %0d, shift to capture %0d, capture to shift %0d, test_mode fall from shift %0d, after capture %0d",
             NAME, test_entries, shift_to_capture, capture_to_shift, exits_from_shift, exits_from_capture);
    $display("%s: rst_n asserted %0d and released %0d in mission, asserted %0d and released %0d in test",
             NAME, resets_in_mission, releases_in_mission, resets_in_test, releases_in_test);
    $display("%s: %s, %0d errors", NAME, errors == 0 ? "PASS" : "FAIL", errors);
  endtask

endmodule
