// ----------------------------------------------------------------
// txe_cdc_fifo.sv : Gray-pointer asynchronous FIFO in flip-flops
// ----------------------------------------------------------------
module txe_cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [$clog2(DEPTH):0]   wr_count,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     test_enable,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [WIDTH-1:0]         rd_data,
  output logic [$clog2(DEPTH):0]   rd_count
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  function automatic logic [PTR_WIDTH-1:0] gray_to_binary(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    gray_to_binary = binary;
  endfunction

  // Write side signals
  logic                 wr_request;
  logic                 wr_acknowledge;
  logic                 rd_request_seen;
  logic                 rd_acknowledge_seen;
  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_binary_next;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] rd_gray_synced;
  logic [PTR_WIDTH-1:0] rd_binary_seen;
  logic                 wr_open;
  logic                 wr_push;
  logic [DEPTH-1:0]     entry_load;
  logic [DEPTH-1:0]     entry_clock;
  // Packed, so that each entry is a register of its own on its own gated
  // clock and not one memory with a write port per entry
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Read side signals
  logic                 rd_request;
  logic                 rd_acknowledge;
  logic                 wr_request_seen;
  logic                 wr_acknowledge_seen;
  logic [PTR_WIDTH-1:0] rd_binary;
  logic [PTR_WIDTH-1:0] rd_binary_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] wr_gray_synced;
  logic [PTR_WIDTH-1:0] wr_binary_seen;
  logic                 rd_open;
  logic                 rd_pop;

  // A reset of either side flushes both sides through a four-phase handshake.
  // The side that was reset holds its request until the other side has
  // acknowledged it, so a short reset is never missed, and each side
  // stays closed with its pointer at zero until the other side has dropped
  // its acknowledge. The pointer a side sees from the other side passes one
  // register more than the handshake bits, so the other side's pointer jump
  // at its reset always arrives after the request that closes this side.

  // ================================================================
  // Write side
  // ================================================================

  // Flush handshake
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request     <= 1'b1;
      wr_acknowledge <= 1'b0;
    end else begin
      if (rd_acknowledge_seen) begin
        wr_request <= 1'b0;
      end
      wr_acknowledge <= rd_request_seen;
    end
  end

  assign wr_open = !wr_request && !wr_acknowledge && !rd_request_seen && !rd_acknowledge_seen;

  // Occupancy and push. A closed side counts zero, since a flush empties
  // the FIFO. Full is found by comparing the pointers rather than the
  // count, which keeps the subtractor off the entry gates' enables.
  assign wr_count = wr_open ? wr_binary - rd_binary_seen : '0;
  assign wr_ready = wr_open && ((wr_binary ^ rd_binary_seen) != PTR_WIDTH'(DEPTH));
  assign wr_push  = wr_valid && wr_ready;

  // Write pointer
  always_comb begin
    wr_binary_next = wr_binary;
    if (!wr_open) begin
      wr_binary_next = '0;
    end else if (wr_push) begin
      wr_binary_next = wr_binary + 1'b1;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one clock gate per entry. wr_valid comes late from the
  // writer's logic, so the gate opens for the entry under the write pointer
  // whenever the FIFO has room, and wr_valid stays as a hold mux.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_load[entry] = wr_ready && (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry));

    txe_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (entry_load[entry]),
      .test_enable (test_enable),
      .gclk        (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      if (wr_valid) begin
        storage[entry] <= wr_data;
      end
    end
  end

  // Read side state seen in the write clock
  txe_sync #(.WIDTH(PTR_WIDTH)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  txe_sync #(.WIDTH(2)) u_rd_handshake_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_request, rd_acknowledge}),
    .q     ({rd_request_seen, rd_acknowledge_seen})
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_binary_seen <= '0;
    end else begin
      rd_binary_seen <= gray_to_binary(rd_gray_synced);
    end
  end

  // ================================================================
  // Read side
  // ================================================================

  // Flush handshake
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request     <= 1'b1;
      rd_acknowledge <= 1'b0;
    end else begin
      if (wr_acknowledge_seen) begin
        rd_request <= 1'b0;
      end
      rd_acknowledge <= wr_request_seen;
    end
  end

  assign rd_open = !rd_request && !rd_acknowledge && !wr_request_seen && !wr_acknowledge_seen;

  // Occupancy and pop
  assign rd_count = rd_open ? wr_binary_seen - rd_binary : '0;
  assign rd_valid = rd_open && (rd_count != '0);
  assign rd_pop   = rd_valid && rd_ready;
  assign rd_data  = storage[rd_binary[ADDR_WIDTH-1:0]];

  // Read pointer
  always_comb begin
    rd_binary_next = rd_binary;
    if (!rd_open) begin
      rd_binary_next = '0;
    end else if (rd_pop) begin
      rd_binary_next = rd_binary + 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Write side state seen in the read clock
  txe_sync #(.WIDTH(PTR_WIDTH)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  txe_sync #(.WIDTH(2)) u_wr_handshake_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_request, wr_acknowledge}),
    .q     ({wr_request_seen, wr_acknowledge_seen})
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_binary_seen <= '0;
    end else begin
      wr_binary_seen <= gray_to_binary(wr_gray_synced);
    end
  end

endmodule
