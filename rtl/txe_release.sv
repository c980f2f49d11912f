// ----------------------------------------------------------------
// txe_release.sv : wire time registers and release compare
// ----------------------------------------------------------------
module txe_release
  import txe_pkg::LEAD_NS;
  import txe_pkg::FIT_AHEAD_NS;
  import txe_pkg::OPEN_SLACK_NS;
  import txe_pkg::DISPLACE_NS;
  import txe_pkg::WALK_AHEAD_NS;
  import txe_pkg::WALK_STEP_NS;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [63:0]            ptp_time,
  input  logic [63:0]            mac_offset,

  // Tree winner
  input  logic                   winner_valid,
  input  logic [2:0]             winner_queue,
  input  logic [63:0]            winner_time,
  input  logic [63:0]            winner_open,
  input  logic [63:0]            winner_latest,
  input  logic                   winner_never,
  input  logic [12:0]            winner_duration,
  input  logic [4:0]             winner_gap,

  // Conditions
  input  logic [NUM_QUEUES-1:0]  hold,
  input  logic                   stream_busy,
  input  logic                   credit,
  input  logic                   displace_valid,
  input  logic [2:0]             displace_queue,

  // Wire times
  output logic [63:0]            wire_time,
  output logic [63:0]            wire_step,
  output logic [63:0]            wire_ahead,
  output logic [63:0]            wire_far,
  output logic [63:0]            due_time,
  output logic [47:0]            stamp_time,
  output logic [63:0]            fit_time,
  output logic [63:0]            open_time,

  // Release
  output logic                   release_valid,
  output logic [2:0]             release_queue,
  output logic [NUM_QUEUES-1:0]  release_mask
);

  // ================================================================
  // PTP sample and wire time
  // ================================================================

  localparam logic [63:0] FIT_LEAD_NS  = LEAD_NS + FIT_AHEAD_NS;
  localparam logic [63:0] OPEN_LEAD_NS = LEAD_NS + FIT_AHEAD_NS + OPEN_SLACK_NS;

  logic [63:0] ptp_sample;
  logic [63:0] offset_lead;
  logic [63:0] offset_fit;
  logic [63:0] offset_open;
  logic [63:0] stream_end;
  logic [63:0] stream_open;
  logic [63:0] start_time;
  logic [63:0] start_fit;
  logic [63:0] start_open;
  logic [63:0] wire_next;
  logic        line_busy;

  assign wire_next  = ptp_sample + mac_offset;
  assign stamp_time = wire_next[47:0];

  // The walk constants are multiples of 4096, so the low twelve bits of
  // each walk sum equal those of wire_time. Only the upper bits are
  // registered, and the low bits are taken from wire_time.
  localparam int          WALK_LOW    = 12;
  localparam logic [63:0] WALK_FAR_NS = WALK_AHEAD_NS + WALK_STEP_NS;

  logic [63:WALK_LOW]  step_next;
  logic [63:WALK_LOW]  ahead_next;
  logic [63:WALK_LOW]  far_next;
  logic [63:WALK_LOW]  step_upper;
  logic [63:WALK_LOW]  ahead_upper;
  logic [63:WALK_LOW]  far_upper;

  assign step_next  = wire_next[63:WALK_LOW] + WALK_STEP_NS[63:WALK_LOW];
  assign ahead_next = wire_next[63:WALK_LOW] + WALK_AHEAD_NS[63:WALK_LOW];
  assign far_next   = wire_next[63:WALK_LOW] + WALK_FAR_NS[63:WALK_LOW];

  assign wire_step  = {step_upper,  wire_time[WALK_LOW-1:0]};
  assign wire_ahead = {ahead_upper, wire_time[WALK_LOW-1:0]};
  assign wire_far   = {far_upper,   wire_time[WALK_LOW-1:0]};

  // Wire time and the sums that its compares need
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_sample  <= '0;
      wire_time   <= '0;
      step_upper  <= WALK_STEP_NS[63:WALK_LOW];
      ahead_upper <= WALK_AHEAD_NS[63:WALK_LOW];
      far_upper   <= WALK_FAR_NS[63:WALK_LOW];
      due_time    <= DISPLACE_NS;
    end else begin
      ptp_sample  <= ptp_time;
      wire_time   <= wire_next;
      step_upper  <= step_next;
      ahead_upper <= ahead_next;
      far_upper   <= far_next;
      due_time    <= wire_next + DISPLACE_NS;
    end
  end

  // Start times. The fit and open sums are kept beside start_time, with
  // their offsets registered like offset_lead, so they equal start_time
  // plus a constant in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_lead <= LEAD_NS;
      offset_fit  <= FIT_LEAD_NS;
      offset_open <= OPEN_LEAD_NS;
      start_time  <= '0;
      start_fit   <= FIT_AHEAD_NS;
      start_open  <= FIT_AHEAD_NS + OPEN_SLACK_NS;
      fit_time    <= '0;
      open_time   <= '0;
    end else begin
      offset_lead <= mac_offset + LEAD_NS;
      offset_fit  <= mac_offset + FIT_LEAD_NS;
      offset_open <= mac_offset + OPEN_LEAD_NS;
      start_time  <= ptp_sample + offset_lead;
      start_fit   <= ptp_sample + offset_fit;
      start_open  <= ptp_sample + offset_open;
      if (!line_busy || (start_fit >= stream_end)) begin
        fit_time  <= start_fit;
        open_time <= start_open;
      end else begin
        fit_time  <= stream_end;
        open_time <= stream_open;
      end
    end
  end

  // ================================================================
  // Release compare, all inputs registered
  // ================================================================

  logic        winner_masked;
  logic        release_ready;
  logic        release_next;
  logic        stream_clock;
  logic [NUM_QUEUES-1:0][2:0] mask_count;
  logic [4:0]  line_count;

  assign line_busy = stream_busy || (line_count != 5'd0);

  // The winner's queue number has three bits, so it is compared with each
  // queue that exists
  always_comb begin
    winner_masked = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (winner_queue == 3'(q)) begin
        winner_masked = hold[q] || release_mask[q];
      end
    end
  end

  assign release_ready = winner_valid && !winner_masked && !line_busy && !release_valid && credit;
  assign release_next  = release_ready &&
                         (start_time >= winner_time) &&
                         (start_time >= winner_open) &&
                         (winner_never || (start_time <= winner_latest));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      line_count    <= '0;
    end else begin
      release_valid <= release_next;

      // The MAC holds tx_ready low for the line gap after the last word.
      // The count runs from the end of the stream and stops 5 cycles short,
      // because a release reaches tx_valid that much later, so the next
      // first word is offered in the first cycle with tx_ready high again.
      if (release_next) begin
        line_count <= winner_gap - 5'd5;
      end else if (!stream_busy && !release_valid && (line_count != 5'd0)) begin
        line_count <= line_count - 5'd1;
      end
    end
  end

  // Released frame. The gate opens on every condition of the release but
  // the three time compares, which are too deep for a gate enable, so the
  // bank still holds its value when a compare fails. The gate also opens
  // while rst_n is low, because a reset that is already low when simulation
  // starts has no falling edge and reaches gated flops only on a clock edge.
  txe_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (release_ready || !rst_n),
    .test_enable (test_enable),
    .gclk        (stream_clock)
  );

  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      release_queue <= '0;
      stream_end    <= '0;
      stream_open   <= OPEN_SLACK_NS;
    end else if (release_next) begin
      release_queue <= winner_queue;
      stream_end    <= start_time + {51'd0, winner_duration};
      stream_open   <= start_time + {51'd0, winner_duration} + OPEN_SLACK_NS;
    end
  end

  // A released queue is held out until its next head has passed the tree,
  // and a queue whose frame lost its slot until the tree has seen it
  // unstaged. A ring write drops the queue's head in the last cycle of its
  // hold, while the tree can still name that head as the winner, so the
  // mask also runs on from the hold.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_mask
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_count[q] <= '0;
      end else if ((release_next && (winner_queue == 3'(q))) ||
                   (displace_valid && (displace_queue == 3'(q))) || hold[q]) begin
        mask_count[q] <= 3'd7;
      end else if (mask_count[q] != 3'd0) begin
        mask_count[q] <= mask_count[q] - 3'd1;
      end
    end
    assign release_mask[q] = (mask_count[q] != 3'd0);
  end

endmodule
