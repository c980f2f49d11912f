// ----------------------------------------------------------------
// txe_stream.sv : frame buffer row reads and MAC stream output
// ----------------------------------------------------------------
module txe_stream
  import txe_pkg::REC_TIMESTAMP;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_full_n,
  input  logic                         test_enable,

  // Release and the released head
  input  logic                         release_valid,
  input  logic [2:0]                   release_queue,
  input  logic [NUM_QUEUES-1:0][3:0]   head_handle,
  input  logic [NUM_QUEUES-1:0][4:0]   head_page,
  input  logic [NUM_QUEUES-1:0][11:0]  head_length,
  input  logic [NUM_QUEUES-1:0][7:0]   head_index,
  input  logic [47:0]                  stamp_time,
  output logic                         busy,

  // Pages of the frame in progress
  output logic [3:0]                   page_handle,
  output logic [4:0]                   page_current,
  input  logic [4:0]                   page_next,
  output logic                         page_free_valid,
  output logic [4:0]                   page_free_page,

  // Staging writes
  output logic                         read_now,
  input  logic                         write_valid,
  input  logic [8:0]                   write_row,
  input  logic [127:0]                 write_data,

  // Frame buffer macros
  output logic [3:0]                   fb_cs,
  output logic [3:0]                   fb_we,
  output logic [3:0][8:0]              fb_addr,
  output logic [3:0][31:0]             fb_wdata,
  input  logic [3:0][31:0]             fb_rdata,

  // MAC stream
  output logic [31:0]                  tx_data,
  output logic [3:0]                   tx_keep,
  output logic                         tx_last,
  output logic                         tx_valid,
  input  logic                         tx_ready,

  // End of frame
  output logic                         done_valid,
  output logic [3:0]                   done_handle,
  output logic [2:0]                   done_queue,
  output logic [63:0]                  done_record
);

  // ================================================================
  // Frame in progress
  // ================================================================

  logic [2:0]  frame_queue;
  logic [7:0]  frame_index;
  logic [7:0]  frame_rows;
  logic [1:0]  frame_last_word;
  logic [3:0]  frame_last_keep;
  logic [7:0]  read_next;
  logic        read_active;
  logic [47:0] first_time;
  logic        first_pending;
  logic        accept;
  logic [11:0] start_length;
  logic [3:0]  start_handle;
  logic [4:0]  start_page;
  logic [7:0]  start_index;
  logic [7:0]  start_rows;

  assign accept = tx_valid && tx_ready;

  always_comb begin
    start_length = '0;
    start_handle = '0;
    start_page   = '0;
    start_index  = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (release_queue == 3'(q)) begin
        start_length = head_length[q];
        start_handle = head_handle[q];
        start_page   = head_page[q];
        start_index  = head_index[q];
      end
    end
  end

  assign start_rows = 8'((start_length + 12'd15) >> 4);

  // ================================================================
  // Row reads, limited by room in the output buffer
  // ================================================================

  // A row is read at most every fourth cycle, which leaves staging two
  // of every four cycles for its one row per two beats
  logic        read_request;
  logic        read_cs;
  logic [8:0]  read_addr;
  logic [1:0]  read_spacing;
  logic [1:0]  buffer_count;
  logic [1:0]  inflight_count;
  logic [1:0]  request_pipe;
  logic [1:0]  last_pipe;
  logic        request_last;
  logic        request_page_end;
  logic        buffer_push;
  logic        buffer_pop;
  logic        frame_clock;
  logic        row_load;
  logic        row_clock;

  assign read_request     = read_active && (read_spacing == 2'd0) &&
                            (({1'b0, buffer_count} + {1'b0, inflight_count}) < 3'd2);
  assign request_last     = (read_next == (frame_rows - 8'd1));
  assign request_page_end = request_last || (read_next[3:0] == 4'd15);

  // Read control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      page_current    <= '0;
      read_cs         <= 1'b0;
      read_spacing    <= '0;
      page_free_valid <= 1'b0;
    end else begin
      read_cs         <= 1'b0;
      page_free_valid <= 1'b0;
      if (read_spacing != 2'd0) begin
        read_spacing <= read_spacing - 2'd1;
      end

      // First row goes out the cycle after release
      if (release_valid) begin
        busy            <= 1'b1;
        page_current    <= start_page;
        read_cs         <= 1'b1;
        read_spacing    <= 2'd3;
        page_free_valid <= (start_rows == 8'd1);
      end else if (read_request) begin
        read_cs         <= 1'b1;
        read_spacing    <= 2'd3;
        page_free_valid <= request_page_end;
        if (read_next[3:0] == 4'd15) begin
          page_current <= page_next;
        end
      end

      if (accept && tx_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Frame fields, loaded at release
  txe_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (release_valid),
    .test_enable (test_enable),
    .gclk        (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      page_handle     <= '0;
      frame_queue     <= '0;
      frame_index     <= '0;
      frame_rows      <= '0;
      frame_last_word <= '0;
      frame_last_keep <= '0;
    end else begin
      page_handle     <= start_handle;
      frame_queue     <= release_queue;
      frame_index     <= start_index;
      frame_rows      <= start_rows;
      frame_last_word <= 2'((start_length - 12'd1) >> 2);
      frame_last_keep <= (start_length[1:0] == 2'd0) ? 4'b1111 :
                         (start_length[1:0] == 2'd1) ? 4'b0001 :
                         (start_length[1:0] == 2'd2) ? 4'b0011 : 4'b0111;
    end
  end

  // Row address and page release, loaded at each row read
  assign row_load = release_valid || read_request;

  txe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_enable),
    .gclk        (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_addr      <= '0;
      read_next      <= '0;
      read_active    <= 1'b0;
      page_free_page <= '0;
    end else if (release_valid) begin
      read_addr      <= {start_page, 4'd0};
      read_next      <= 8'd1;
      read_active    <= (start_rows > 8'd1);
      page_free_page <= start_page;
    end else begin
      read_addr      <= {page_current, read_next[3:0]};
      read_next      <= read_next + 8'd1;
      read_active    <= !request_last;
      page_free_page <= page_current;
    end
  end

  assign read_now = read_cs;

  // Data returns two edges after the address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pipe <= '0;
      last_pipe    <= '0;
    end else begin
      request_pipe <= {request_pipe[0], release_valid || read_request};
      last_pipe    <= {last_pipe[0], release_valid ? (start_rows == 8'd1) : request_last};
    end
  end

  assign inflight_count = {1'b0, request_pipe[0]} + {1'b0, request_pipe[1]};

  // ================================================================
  // Output buffer of two rows and output register
  // ================================================================

  // Packed, so that each row is a register of its own on its own gated clock
  logic [1:0][127:0] buffer_data;
  logic [1:0]        buffer_load;
  logic [1:0]        buffer_clock;
  logic [1:0]        buffer_last;
  logic              buffer_head;
  logic              buffer_tail;
  logic [1:0]        word_pointer;
  logic [1:0]        word_final;
  logic              word_last;

  assign buffer_push = request_pipe[1];
  assign buffer_pop  = (buffer_count != 2'd0) && (!tx_valid || tx_ready);
  assign word_final  = buffer_last[buffer_head] ? frame_last_word : 2'd3;
  assign word_last   = (word_pointer == word_final);

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    assign buffer_load[entry] = buffer_push && (buffer_tail == 1'(entry));

    txe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[entry]),
      .test_enable (test_enable),
      .gclk        (buffer_clock[entry])
    );

    always_ff @(posedge buffer_clock[entry]) begin
      buffer_data[entry] <= fb_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_last  <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      buffer_count <= '0;
      word_pointer <= '0;
    end else begin
      if (buffer_push) begin
        buffer_last[buffer_tail] <= last_pipe[1];
        buffer_tail              <= !buffer_tail;
      end
      if (buffer_pop) begin
        word_pointer <= word_last ? 2'd0 : word_pointer + 2'd1;
        if (word_last) begin
          buffer_head <= !buffer_head;
        end
      end
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop && word_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_keep  <= '0;
      tx_last  <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      tx_valid <= buffer_count != 2'd0;
      tx_data  <= buffer_data[buffer_head][32 * word_pointer +: 32];
      tx_last  <= buffer_last[buffer_head] && word_last;
      tx_keep  <= (buffer_last[buffer_head] && word_last) ? frame_last_keep : 4'b1111;
    end
  end

  // ================================================================
  // Timestamp of the first word and the frame record
  // ================================================================

  logic first_load;
  logic first_clock;
  logic done_load;
  logic done_clock;

  // stamp_time runs one cycle ahead of W, so in the cycle after tx_valid
  // rises it holds the wire time of the edge that put the word out

  assign first_load = tx_valid && first_pending && !release_valid;
  assign done_load  = accept && tx_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else begin
      if (release_valid) begin
        first_pending <= 1'b1;
      end else if (tx_valid && first_pending) begin
        first_pending <= 1'b0;
      end
    end
  end

  // The record of a frame whose last word was taken is kept over a reset
  // of clk_tx alone, since the frame is not sent again
  always_ff @(posedge clk or negedge rst_full_n) begin
    if (!rst_full_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_load;
    end
  end

  // Time of the first word
  txe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_enable),
    .gclk        (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_time <= '0;
    end else begin
      first_time <= stamp_time;
    end
  end

  // Frame record
  txe_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_load),
    .test_enable (test_enable),
    .gclk        (done_clock)
  );

  always_ff @(posedge done_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      done_handle <= '0;
      done_queue  <= '0;
      done_record <= '0;
    end else begin
      done_handle <= page_handle;
      done_queue  <= frame_queue;
      done_record <= {REC_TIMESTAMP, frame_queue, 1'b0, frame_index,
                      first_pending ? stamp_time : first_time};
    end
  end

  // ================================================================
  // Macro ports, a read takes all four macros
  // ================================================================

  for (genvar m = 0; m < 4; m++) begin : g_fb
    assign fb_cs[m]    = read_cs || write_valid;
    assign fb_we[m]    = write_valid;
    assign fb_addr[m]  = read_cs ? read_addr : write_row;
    assign fb_wdata[m] = write_data[32 * m +: 32];
  end

endmodule
