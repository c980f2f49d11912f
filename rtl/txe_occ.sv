// ----------------------------------------------------------------
// txe_occ.sv : on-chip clock controller for one fast clock
// ----------------------------------------------------------------
module txe_occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  // Scan clock side
  logic [4:0] shift_history;
  logic       trigger_toggle;
  logic       scan_select;
  logic       select;
  logic       func_released_seen;
  logic       scan_gate_enable;
  logic       scan_latched;
  logic       scan_gated_n;

  // Functional clock side
  logic       func_rst_n;
  logic       test_mode_seen;
  logic [1:0] test_mode_held;
  logic       shift_seen;
  logic       scan_select_seen;
  logic       trigger_seen;
  logic       trigger_before;
  logic       trigger_event;
  logic [2:0] pulses_left;
  logic       func_enable;
  logic       func_enable_cut;
  logic       func_enable_fall;
  logic       func_enable_next;
  logic [2:0] pulses_next;
  logic       func_released;
  logic       func_latched;
  logic       func_gated_n;

  // ================================================================
  // Scan clock side
  // ================================================================

  // test_mode low clears this side and closes the scan branch, so the
  // functional branch runs alone in mission mode without any scan_clk
  // edge. test_mode may therefore change only while scan_clk is low.

  // Shift request history and capture triggers
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      shift_history  <= '0;
      trigger_toggle <= 1'b0;
    end else begin
      shift_history  <= {shift_history[3:0], scan_en};
      trigger_toggle <= trigger_toggle ^ !scan_en;
    end
  end

  txe_sync u_released_sync (
    .clk   (scan_clk),
    .rst_n (test_mode),
    .d     (func_released),
    .q     (func_released_seen)
  );

  // The select rises on the falling edge after five rising edges with
  // scan_en high. The functional side has acknowledged by then if the
  // last trigger came at least one scan_clk period earlier and clk_func
  // is faster than about 60 MHz, so the first shift pulse is always the
  // sixth rising edge. The select falls on the falling edge after a
  // trigger, while both branches are low.
  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_select <= 1'b0;
    end else begin
      scan_select <= &shift_history && func_released_seen;
    end
  end

  // test_mode closes the scan branch through the open latch at once,
  // ahead of the select register's reset, or a scan_clk edge just after
  // test_mode falls would still pass
  assign select           = scan_select && test_mode;
  assign scan_gate_enable = scan_en && select;

  // Scan branch gate
  txe_clock_latch u_scan_latch (
    .clk (scan_clk),
    .d   (scan_gate_enable),
    .q   (scan_latched)
  );

  txe_clock_nand u_scan_nand (
    .clk    (scan_clk),
    .enable (scan_latched),
    .gclk_n (scan_gated_n)
  );

  // ================================================================
  // Functional clock side
  // ================================================================

  // Mode inputs, kept out of reset so that a reset never opens this
  // branch while the scan branch is selected
  txe_sync #(.WIDTH(4)) u_mode_sync (
    .clk   (clk_func),
    .rst_n (1'b1),
    .d     ({test_mode, shift_history[0], scan_select, trigger_toggle}),
    .q     ({test_mode_seen, shift_seen, scan_select_seen, trigger_seen})
  );

  // The reset releases this side two clk_func edges after the port
  txe_reset_sync u_func_reset (
    .clk       (clk_func),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (func_rst_n)
  );

  always_ff @(posedge clk_func) begin
    trigger_before <= trigger_seen;
    test_mode_held <= {test_mode_held[0], test_mode_seen};
  end

  assign trigger_event = trigger_seen != trigger_before;

  // Capture pulse count, two for every trigger
  always_comb begin
    pulses_next = pulses_left;
    if (trigger_event) begin
      pulses_next = pulses_next + 3'd2;
    end
    if (func_enable_next) begin
      pulses_next = pulses_next - 3'd1;
    end
  end

  always_ff @(posedge clk_func or negedge func_rst_n) begin
    if (!func_rst_n) begin
      pulses_left <= '0;
    end else if (!test_mode_seen) begin
      pulses_left <= '0;
    end else begin
      pulses_left <= pulses_next;
    end
  end

  // Gate enable and release
  // In mission mode the select is already forced low by test_mode
  always_comb begin
    func_enable_next = 1'b0;
    if (!test_mode_seen) begin
      func_enable_next = 1'b1;
    end else if (!scan_select_seen && pulses_left != '0) begin
      func_enable_next = 1'b1;
    end
  end

  // The enable is cleared while rst_n is low and set again on the third
  // clk_func edge after it rises
  always_ff @(posedge clk_func or negedge func_rst_n) begin
    if (!func_rst_n) begin
      func_enable <= 1'b0;
    end else begin
      func_enable <= func_enable_next;
    end
  end

  // A rising test_mode cuts the enable ahead of its synchronized copy,
  // which takes three or four functional edges to stop the branch. The
  // cut holds until test_mode_held[1], two edges past that copy, by which
  // func_enable has fallen too.
  assign func_enable_cut = func_enable && (!test_mode || test_mode_held[1]);

  // The reset clears func_enable, and test_mode cuts it, at any phase of
  // clk_func. Taken at the falling edge, the enable changes the latch
  // input only just after the latch opens, with the low phase left for a
  // metastable value to settle, so neither changes it as the latch
  // closes. The branch then stops from the first or second falling edge
  // after the change, and at most one whole pulse begins after it. A
  // change that func_enable makes at a rising edge still gates the next
  // one.
  always_ff @(negedge clk_func) begin
    func_enable_fall <= func_enable_cut;
  end

  always_ff @(posedge clk_func) begin
    func_released <= shift_seen && !func_enable && !func_enable_next && !trigger_event;
  end

  // Functional branch gate
  txe_clock_latch u_func_latch (
    .clk (clk_func),
    .d   (func_enable_fall),
    .q   (func_latched)
  );

  txe_clock_nand u_func_nand (
    .clk    (clk_func),
    .enable (func_latched),
    .gclk_n (func_gated_n)
  );

  // ================================================================
  // Output
  // ================================================================

  // The output is the OR of the two gated clocks and has no select,
  // so the two latched enables must never be high together. The
  // handshake keeps them apart. scan_select rises only once
  // func_released has crossed to scan_clk, and func_released is set only
  // while the functional gate is closed and owes no pulse. The
  // functional gate opens again only after a trigger and once
  // scan_select_seen is low, and scan_select has fallen by then, on the
  // falling scan_clk edge after the trigger. A low test_mode closes the
  // scan branch at once, and the functional gate opens only after the
  // mode synchronizer. This rests on the clk_func rate that the first
  // shift pulse needs (above). Each latch changes only while its own
  // clock is low, so no handover puts an edge on clk_out.
  txe_clock_merge u_merge (
    .clk0_n  (func_gated_n),
    .clk1_n  (scan_gated_n),
    .clk_out (clk_out)
  );

endmodule
