// ----------------------------------------------------------------
// txe_select.sv : earliest eligible launch time tree
// ----------------------------------------------------------------
module txe_select #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_QUEUES-1:0]        eligible,
  input  logic [NUM_QUEUES-1:0][63:0]  launch_time,

  // Winner window, taken after the tree
  input  logic [NUM_QUEUES-1:0]        window_valid,
  input  logic [NUM_QUEUES-1:0]        window_moved,
  input  logic [NUM_QUEUES-1:0][63:0]  open_at,
  input  logic [NUM_QUEUES-1:0][63:0]  latest_start,
  input  logic [NUM_QUEUES-1:0]        latest_never,
  input  logic [NUM_QUEUES-1:0][12:0]  stream_duration,
  input  logic [NUM_QUEUES-1:0][4:0]   line_gap,

  output logic                         winner_valid,
  output logic [2:0]                   winner_queue,
  output logic [63:0]                  winner_time,
  output logic [63:0]                  winner_open,
  output logic [63:0]                  winner_latest,
  output logic                         winner_never,
  output logic [12:0]                  winner_duration,
  output logic [4:0]                   winner_gap
);

  // Lanes padded to eight
  logic [7:0]       lane_valid;
  logic [7:0][63:0] lane_time;

  always_comb begin
    lane_valid = '0;
    lane_time  = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      lane_valid[q] = eligible[q];
      lane_time[q]  = launch_time[q];
    end
  end

  // ================================================================
  // Three compare levels, ties to the higher queue
  // ================================================================

  logic [3:0]       level1_valid;
  logic [3:0][63:0] level1_time;
  logic [3:0][2:0]  level1_queue;
  logic [1:0]       level2_valid;
  logic [1:0][63:0] level2_time;
  logic [1:0][2:0]  level2_queue;
  logic             level3_valid;
  logic [63:0]      level3_time;
  logic [2:0]       level3_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= '0;
      level1_time  <= '0;
      level1_queue <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (lane_valid[2*n+1] && (!lane_valid[2*n] || (lane_time[2*n+1] <= lane_time[2*n]))) begin
          level1_valid[n] <= 1'b1;
          level1_time[n]  <= lane_time[2*n+1];
          level1_queue[n] <= 3'(2*n+1);
        end else begin
          level1_valid[n] <= lane_valid[2*n];
          level1_time[n]  <= lane_time[2*n];
          level1_queue[n] <= 3'(2*n);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_valid <= '0;
      level2_time  <= '0;
      level2_queue <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (level1_valid[2*n+1] && (!level1_valid[2*n] || (level1_time[2*n+1] <= level1_time[2*n]))) begin
          level2_valid[n] <= 1'b1;
          level2_time[n]  <= level1_time[2*n+1];
          level2_queue[n] <= level1_queue[2*n+1];
        end else begin
          level2_valid[n] <= level1_valid[2*n];
          level2_time[n]  <= level1_time[2*n];
          level2_queue[n] <= level1_queue[2*n];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level3_valid <= 1'b0;
      level3_time  <= '0;
      level3_queue <= '0;
    end else if (level2_valid[1] && (!level2_valid[0] || (level2_time[1] <= level2_time[0]))) begin
      level3_valid <= 1'b1;
      level3_time  <= level2_time[1];
      level3_queue <= level2_queue[1];
    end else begin
      level3_valid <= level2_valid[0];
      level3_time  <= level2_time[0];
      level3_queue <= level2_queue[0];
    end
  end

  // ================================================================
  // Winner register with its window
  // ================================================================

  // The tree's queue number has three bits, so the window is taken by
  // comparing it with each queue that exists. The latest start was formed
  // from the close of the cycle before, so the winner stands only where
  // its window did not move in between.
  logic        level3_window;
  logic [63:0] level3_open;
  logic [63:0] level3_latest;
  logic        level3_never;
  logic [12:0] level3_duration;
  logic [4:0]  level3_gap;

  always_comb begin
    level3_window   = 1'b0;
    level3_open     = '0;
    level3_latest   = '0;
    level3_never    = 1'b0;
    level3_duration = '0;
    level3_gap      = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (level3_queue == 3'(q)) begin
        level3_window   = window_valid[q] && !window_moved[q];
        level3_open     = open_at[q];
        level3_latest   = latest_start[q];
        level3_never    = latest_never[q];
        level3_duration = stream_duration[q];
        level3_gap      = line_gap[q];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid    <= 1'b0;
      winner_queue    <= '0;
      winner_time     <= '0;
      winner_open     <= '0;
      winner_latest   <= '0;
      winner_never    <= 1'b0;
      winner_duration <= '0;
      winner_gap      <= '0;
    end else begin
      winner_valid    <= level3_valid && level3_window && ({29'd0, level3_queue} < NUM_QUEUES);
      winner_queue    <= level3_queue;
      winner_time     <= level3_time;
      winner_open     <= level3_open;
      winner_latest   <= level3_latest;
      winner_never    <= level3_never;
      winner_duration <= level3_duration;
      winner_gap      <= level3_gap;
    end
  end

endmodule
