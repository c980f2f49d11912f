// ----------------------------------------------------------------
// status_hold.sv : held status record never meets a full FIFO
// ----------------------------------------------------------------
module status_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_sys_n,
  input logic        want_release,
  input logic [2:0]  release_queue,
  input logic        done_valid,
  input logic [63:0] done_record,
  input logic        heads_request,
  input logic [63:0] heads_record,
  input logic        desc_request,
  input logic [63:0] desc_record,
  input logic        desc_waiting,
  input logic [3:0]  seen,
  input logic        closed,
  input logic        sts_ready
);

  logic [3:0]  count;
  logic        fifo_ready;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        credit_release;
  logic        release_valid;
  logic [3:0]  owed;
  logic        heads_grant;
  logic        desc_grant;
  logic        record_room;
  logic        rd_ready;
  logic        sts_valid;
  logic [63:0] sts_data;

  // rst_n stands for the synchronized clk_tx reset
  txe_status #(.NUM_QUEUES(4), .DEPTH(8)) u_status (
    .clk_tx         (clk),
    .rst_tx_n       (rst_n),
    .rst_full_n     (rst_n),
    .clk_sys        (clk),
    .rst_sys_n      (rst_sys_n),
    .test_enable    (1'b0),
    .fifo_count     (count),
    .fifo_ready     (fifo_ready),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .release_valid  (release_valid),
    .release_queue  (release_queue),
    .credit_release (credit_release),
    .owed           (owed),
    .done_valid     (done_valid),
    .done_record    (done_record),
    .heads_request  (heads_request),
    .heads_record   (heads_record),
    .heads_grant    (heads_grant),
    .desc_request   (desc_request),
    .desc_record    (desc_record),
    .desc_grant     (desc_grant),
    .desc_waiting   (desc_waiting),
    .record_room    (record_room),
    .rd_valid       (1'b0),
    .rd_data        (64'd0),
    .rd_ready       (rd_ready),
    .sts_valid      (sts_valid),
    .sts_data       (sts_data),
    .sts_ready      (sts_ready)
  );

  // FIFO write side
  // The count rises with each write and falls by any number of reads seen
  // from the other clock. The side closes only in the flush of a full
  // reset, which begins with rst_n low, and a closed side is empty.
  assign fifo_ready = !closed && (count != 4'd8);

  always_ff @(posedge clk) begin
    if (closed) count <= '0;
    else count <= count + {3'd0, fifo_valid && fifo_ready} - seen;
  end

  logic closed_before = 1'b1;
  always_ff @(posedge clk) closed_before <= closed;

  always @* assume (seen <= count);
  always @* if (closed && !closed_before) assume (!rst_n);

  // Release stage
  // A release takes a credit and never follows one in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) release_valid <= 1'b0;
    else release_valid <= want_release && credit_release && !release_valid;
  end

  // A transmit record comes only for a released frame whose record is
  // owed, and never while the one before it is still held
  always @* assume (!done_valid || ((u_status.transmit_owed != 0) && !u_status.transmit_held));

  // Start in reset with the write side closed
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n && closed);

  // A held record of either kind finds the FIFO ready. A release and a
  // record that share the last place show as the release's own record
  // left waiting, so the transmit record is checked too.
  always @* if (rst_n) assert (!(u_status.other_held && !u_status.transmit_held && !fifo_ready));
  always @* if (rst_n) assert (!(u_status.transmit_held && !fifo_ready));

endmodule
