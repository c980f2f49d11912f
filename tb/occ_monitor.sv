// ----------------------------------------------------------------
// occ_monitor.sv : pulse and runt checks on one clock controller
// ----------------------------------------------------------------
`timescale 1ps / 1ps

module occ_monitor #(
  parameter string NAME      = "occ",
  parameter int    FUNC_HIGH = 6400,
  parameter int    FUNC_LOW  = 6400,
  parameter int    SCAN_HIGH = 20000,
  parameter int    SCAN_LOW  = 20000
) (
  input logic clk_out,
  input logic clk_func,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic rst_n,
  input int   func_phase,
  input int   scan_phase,
  input logic armed
);

  // Edges are compared with the clock grids to the picosecond. The clock
  // path through the cell models has no delay, so every edge of the
  // output lies on an edge of the clock it came from.
  localparam int TOLERANCE   = 1;
  localparam int FUNC_PERIOD = FUNC_HIGH + FUNC_LOW;
  localparam int SCAN_PERIOD = SCAN_HIGH + SCAN_LOW;

  // The flops of the cell models may switch 1 ns after their clock or
  // reset, and the reset reaches the gate enable through two of them (the
  // reset synchronizer, then the enable flop), so a functional edge up to
  // 2 ns after rst_n falls still passes whole
  localparam int REACTION = 2000;

  // The select needs five scan_clk edges with scan_en high before the
  // first shift pulse passes
  localparam int SHIFT_HOLD = 5;

  int errors;

  // ================================================================
  // Error report
  // ================================================================

  function automatic void flag(string text);
    errors++;
    if (errors <= 20) begin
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
      if (scan_en !== 1'b1) flag("test_mode rose with scan_en low");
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

  always @(negedge rst_n) begin
    reset_fall_time = $time;
    if (armed) begin
      if (test_mode) resets_in_test++;
      else resets_in_mission++;
    end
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
      if (capture_rises[2 * pair + 1] - capture_rises[2 * pair] > FUNC_PERIOD + TOLERANCE
          || capture_rises[2 * pair + 1] - capture_rises[2 * pair] < FUNC_PERIOD - TOLERANCE) begin
        flag($sformatf("capture pulses %0d ps apart, not on consecutive functional edges",
                       capture_rises[2 * pair + 1] - capture_rises[2 * pair]));
      end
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
          capture_open     = 1;
          capture_triggers = 0;
          capture_pulses   = 0;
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
  // stages, the enable flop, the gate latch)
  int mission_edges;
  int mission_pulses;

  function automatic bit steady(longint at);
    return test_mode === 1'b0 && rst_n === 1'b1
        && at >= test_fall_time + 4 * FUNC_PERIOD
        && at >= reset_rise_time + 4 * FUNC_PERIOD;
  endfunction

  always @(posedge clk_func) begin
    if (armed && steady($time)) mission_edges++;
  end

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

  longint func_high_min = 64'h7fff_ffff;
  longint func_high_max;
  longint func_low_min  = 64'h7fff_ffff;
  longint scan_high_min = 64'h7fff_ffff;
  longint scan_high_max;
  longint scan_low_min  = 64'h7fff_ffff;

  // A rising edge on both grids at once is taken as the clock that the
  // mode selects
  task automatic pulse_started(longint now);
    if (from_func) begin
      if (rst_n !== 1'b1 && now > reset_fall_time + REACTION) begin
        flag("functional pulse while rst_n is asserted");
      end
      if (capture_open) begin
        capture_pulses++;
        capture_rises.push_back(now);
      end else if (test_mode) begin
        if (now > test_rise_time + 3 * FUNC_PERIOD) begin
          flag("functional pulse in test mode with no trigger");
        end
      end else if (steady(now)) begin
        mission_pulses++;
      end
    end else if (from_scan) begin
      if (capture_open) close_capture();
      if (shift_open && test_mode && scan_en) shift_pulses++;
      else flag("scan_clk pulse outside shift");
    end
  endtask

  task automatic edge_seen(logic value);
    longint now;
    longint high;
    bit     on_func;
    bit     on_scan;
    now = $time;

    if (value !== 1'b0 && value !== 1'b1) begin
      flag("clock output unknown");
      return;
    end
    if (value === last_value) begin
      flag("zero-width pulse");
      return;
    end

    if (value) begin
      on_func   = clk_func === 1'b1 && on_grid(now, func_phase, FUNC_PERIOD, 0);
      on_scan   = scan_clk === 1'b1 && on_grid(now, scan_phase, SCAN_PERIOD, 0);
      from_func = on_func && (!on_scan || !test_mode || !shift_open);
      from_scan = on_scan && !from_func;
      rise_time = now;
      rise_seen = 1;
      if (!from_func && !from_scan) flag("rising edge on no clock edge");
      low_needed = larger(low_needed, from_func ? FUNC_LOW : from_scan ? SCAN_LOW : 0);
      if (fall_seen && now - fall_time < low_needed - TOLERANCE) begin
        flag($sformatf("low phase of %0d ps, %0d ps needed", now - fall_time, low_needed));
      end
      if (fall_seen && from_func) func_low_min = smaller(func_low_min, now - fall_time);
      if (fall_seen && from_scan) scan_low_min = smaller(scan_low_min, now - fall_time);
      pulse_started(now);
    end else if (!rise_seen) begin
      // A pulse that began before the checks started is not judged
      fall_time = now;
      fall_seen = 1;
    end else begin
      high = now - rise_time;
      if (from_func && clk_func === 1'b0 && on_grid(now, func_phase, FUNC_PERIOD, FUNC_HIGH)
          && high >= FUNC_HIGH - TOLERANCE && high <= FUNC_HIGH + TOLERANCE) begin
        func_high_min = smaller(func_high_min, high);
        func_high_max = larger(func_high_max, high);
        low_needed    = FUNC_LOW;
      end else if (from_scan && scan_clk === 1'b0 && on_grid(now, scan_phase, SCAN_PERIOD, SCAN_HIGH)
                   && high >= SCAN_HIGH - TOLERANCE && high <= SCAN_HIGH + TOLERANCE) begin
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
    if (armed) edge_seen(clk_out);
    last_value = clk_out;
  end

  // ================================================================
  // Summary
  // ================================================================

  task automatic finish_checks();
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

    $display("%s: captures %0d (%0d with two triggers), triggers %0d, capture pulses %0d",
             NAME, captures, double_captures, triggers, capture_pulse_total);
    $display("%s: functional high %0d to %0d ps, low from %0d ps (half periods %0d, %0d ps)",
             NAME, func_high_min, func_high_max, func_low_min, FUNC_HIGH, FUNC_LOW);
    $display("%s: shift windows %0d, shift pulses %0d, high %0d to %0d ps, low from %0d ps",
             NAME, shift_windows, shift_pulse_total, scan_high_min, scan_high_max, scan_low_min);
    $display("%s: mission edges %0d, passed %0d", NAME, mission_edges, mission_pulses);
    $display("%s: func to shift %0d, shift to capture %0d, capture to shift %0d, test_mode fall from shift %0d, after capture %0d",
             NAME, test_entries, shift_to_capture, capture_to_shift, exits_from_shift, exits_from_capture);
    $display("%s: rst_n asserted %0d and released %0d in mission, asserted %0d and released %0d in test",
             NAME, resets_in_mission, releases_in_mission, resets_in_test, releases_in_test);
    $display("%s: %s, %0d errors", NAME, errors == 0 ? "PASS" : "FAIL", errors);
  endtask

endmodule
