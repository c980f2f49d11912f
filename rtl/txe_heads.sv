// ----------------------------------------------------------------
// txe_heads.sv : head registers, latest start and eligibility
// ----------------------------------------------------------------
module txe_heads
  import txe_pkg::FIT_MARGIN_NS;
  import txe_pkg::REC_GATE_DROP;
  import txe_pkg::REC_AXI_ERROR;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // Head load, one 32-bit word a cycle
  input  logic                         load_valid,
  input  logic [2:0]                   load_queue,
  input  logic [1:0]                   load_word,
  input  logic [31:0]                  load_data,

  // Staging state of each head
  input  logic [NUM_QUEUES-1:0]        head_staged,
  input  logic [NUM_QUEUES-1:0]        head_failed,

  // Gate windows
  input  logic [NUM_QUEUES-1:0]        window_valid,
  input  logic [NUM_QUEUES-1:0][63:0]  open_at,
  input  logic [NUM_QUEUES-1:0][63:0]  close_at,
  input  logic [NUM_QUEUES-1:0]        close_never,
  input  logic                         drop_enable,
  input  logic [NUM_QUEUES-1:0][15:0]  longest,

  // Predicted start times
  input  logic [63:0]                  fit_time,
  input  logic [63:0]                  open_time,

  // Release and ring hold
  input  logic                         release_valid,
  input  logic [2:0]                   release_queue,
  input  logic [NUM_QUEUES-1:0]        release_mask,
  input  logic [NUM_QUEUES-1:0]        hold,
  input  logic [NUM_QUEUES-1:0]        flush,

  // Record of a head that ends without transmission
  input  logic [NUM_QUEUES-1:0]        owed,
  output logic                         finish_request,
  output logic [63:0]                  finish_record,
  input  logic                         finish_grant,
  output logic [2:0]                   finish_queue,

  // Head state
  output logic [NUM_QUEUES-1:0]        head_valid,
  output logic [NUM_QUEUES-1:0][7:0]   head_index,
  output logic [NUM_QUEUES-1:0][63:0]  launch_time,
  output logic [NUM_QUEUES-1:0][11:0]  head_length,
  output logic [NUM_QUEUES-1:0][12:0]  stream_duration,
  output logic [NUM_QUEUES-1:0][4:0]   line_gap,
  output logic [NUM_QUEUES-1:0][63:0]  latest_start,
  output logic [NUM_QUEUES-1:0]        latest_never,
  output logic [NUM_QUEUES-1:0]        window_fit,
  output logic [NUM_QUEUES-1:0]        eligible
);

  // ================================================================
  // Duration at head load: ceil(bytes * 16 / 5) ns
  // ================================================================

  // The MAC pads a frame to 60 bytes and adds the FCS, preamble, start
  // delimiter and gap, 24 bytes past the padded length. The stream time
  // counts those bytes in whole words, up to the next frame's first word,
  // and the line gap is the part of them after the frame's last word.
  localparam logic [11:0] MIN_FRAME_BYTES = 12'd60;
  localparam logic [15:0] MAC_ADDED_BYTES = 16'd24;

  // floor(x / 5) = (x * 52429) >> 18 holds for every x below 81920
  function automatic logic [12:0] wire_duration(input logic [15:0] scaled);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0] quotient;
    logic [15:0] back;
    product  = {18'd0, scaled} * 34'd52429;
    quotient = product[30:18];
    back     = {quotient, 2'b00} + {3'd0, quotient};
    wire_duration = (back == scaled) ? quotient : (quotient + 13'd1);
  endfunction

  logic [31:0] load_time_low;
  logic        calc_valid;
  logic [2:0]  calc_queue;
  logic [11:0] calc_length;
  logic [7:0]  calc_index;
  logic [15:0] calc_frame_scaled;
  logic [15:0] calc_stream_scaled;
  logic [4:0]  calc_gap;
  logic [12:0] frame_duration_new;
  logic [12:0] stream_duration_new;
  logic [11:0] load_length;
  logic [11:0] load_padded;
  logic [15:0] load_line_bytes;
  logic [15:0] load_stream_bytes;
  logic [9:0]  load_words;
  logic [4:0]  load_gap;

  assign load_length       = load_data[11:0];
  assign load_padded       = (load_length < MIN_FRAME_BYTES) ? MIN_FRAME_BYTES : load_length;
  assign load_line_bytes   = {4'd0, load_padded} + MAC_ADDED_BYTES;
  assign load_stream_bytes = (load_line_bytes + 16'd3) & 16'hFFFC;
  assign load_words        = 10'(({4'd0, load_length} + 16'd3) >> 2);
  assign load_gap          = 5'(load_stream_bytes[11:2] - load_words);

  logic time_load;
  logic calc_load;
  logic time_clock;
  logic calc_clock;

  assign time_load = load_valid && (load_word == 2'd0);
  assign calc_load = load_valid && (load_word == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_valid <= 1'b0;
    end else begin
      calc_valid <= calc_load;
    end
  end

  // Low time word
  txe_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_load),
    .test_enable (test_enable),
    .gclk        (time_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_time_low <= '0;
    end else begin
      load_time_low <= load_data;
    end
  end

  // Length word
  txe_clock_gate u_calc_gate (
    .clk         (clk),
    .enable      (calc_load),
    .test_enable (test_enable),
    .gclk        (calc_clock)
  );

  always_ff @(posedge calc_clock or negedge rst_n) begin
    if (!rst_n) begin
      calc_queue         <= '0;
      calc_length        <= '0;
      calc_index         <= '0;
      calc_frame_scaled  <= '0;
      calc_stream_scaled <= '0;
      calc_gap           <= '0;
    end else begin
      calc_queue         <= load_queue;
      calc_length        <= load_length;
      calc_index         <= load_data[19:12];
      calc_frame_scaled  <= load_line_bytes << 4;
      calc_stream_scaled <= load_stream_bytes << 4;
      calc_gap           <= load_gap;
    end
  end

  assign frame_duration_new  = wire_duration(calc_frame_scaled);
  assign stream_duration_new = wire_duration(calc_stream_scaled);

  // ================================================================
  // Drop and error finish
  // ================================================================

  logic [NUM_QUEUES-1:0]      droppable;
  logic [NUM_QUEUES-1:0]      finish_candidate;
  logic [NUM_QUEUES-1:0][2:0] quiet_count;
  logic [2:0]                 pick;
  logic                       pick_found;
  logic                       pick_failed;
  logic [7:0]                 pick_index;

  always_comb begin
    pick        = '0;
    pick_found  = 1'b0;
    pick_failed = 1'b0;
    pick_index  = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (finish_candidate[q]) begin
        pick        = 3'(q);
        pick_found  = 1'b1;
        pick_failed = head_failed[q];
        pick_index  = head_index[q];
      end
    end
  end

  assign finish_request = pick_found;
  assign finish_queue   = pick;
  assign finish_record  = {(pick_failed ? REC_AXI_ERROR : REC_GATE_DROP), pick, 1'b0, pick_index, 48'd0};

  // ================================================================
  // Head registers
  // ================================================================

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_head
    logic [12:0] frame_duration;
    logic        released;
    logic        finished;
    logic [16:0] needed;
    logic        fits;

    logic        launch_load;
    logic        head_load;
    logic        launch_clock;
    logic        head_clock;

    assign released    = release_valid && (release_queue == 3'(q));
    assign finished    = finish_grant && (pick == 3'(q));
    assign needed      = {4'd0, frame_duration} + {1'b0, FIT_MARGIN_NS};
    assign fits        = latest_never[q] || ((launch_time[q] <= latest_start[q]) && (fit_time <= latest_start[q]));
    assign launch_load = load_valid && (load_queue == 3'(q)) && (load_word == 2'd1);
    assign head_load   = calc_valid && (calc_queue == 3'(q));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[q] <= 1'b0;
      end else if (head_load) begin
        head_valid[q] <= 1'b1;
      end else if (released || finished || flush[q]) begin
        head_valid[q] <= 1'b0;
      end
    end

    // Launch time
    txe_clock_gate u_launch_gate (
      .clk         (clk),
      .enable      (launch_load),
      .test_enable (test_enable),
      .gclk        (launch_clock)
    );

    always_ff @(posedge launch_clock or negedge rst_n) begin
      if (!rst_n) begin
        launch_time[q] <= '0;
      end else begin
        launch_time[q] <= {load_data, load_time_low};
      end
    end

    // Frame figures
    txe_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gclk        (head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        head_index[q]      <= '0;
        head_length[q]     <= '0;
        frame_duration     <= '0;
        stream_duration[q] <= '0;
        line_gap[q]        <= '0;
      end else begin
        head_index[q]      <= calc_index;
        head_length[q]     <= calc_length;
        frame_duration     <= frame_duration_new;
        stream_duration[q] <= stream_duration_new;
        line_gap[q]        <= calc_gap;
      end
    end

    // Latest start and eligibility
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        latest_start[q] <= '0;
        latest_never[q] <= 1'b0;
        window_fit[q]   <= 1'b0;
        droppable[q]    <= 1'b0;
        eligible[q]     <= 1'b0;
        quiet_count[q]  <= '0;
      end else begin
        latest_start[q] <= close_at[q] - {51'd0, frame_duration};
        latest_never[q] <= close_never[q];
        window_fit[q]   <= fits;
        droppable[q]    <= head_valid[q] && drop_enable && (needed > {1'b0, longest[q]});
        eligible[q]     <= head_valid[q] && head_staged[q] && !head_failed[q] && !droppable[q] &&
                           !release_mask[q] && !hold[q] && window_valid[q] &&
                           (open_at[q] <= open_time) && fits;
        if (eligible[q]) begin
          quiet_count[q] <= '0;
        end else if (quiet_count[q] != 3'd7) begin
          quiet_count[q] <= quiet_count[q] + 3'd1;
        end
      end
    end

    // A head leaves without transmission only after the tree has forgotten it
    assign finish_candidate[q] = head_valid[q] && (droppable[q] || head_failed[q]) && !eligible[q] &&
                                 (quiet_count[q] >= 3'd6) && !owed[q] && !hold[q] && !release_mask[q];
  end

endmodule
