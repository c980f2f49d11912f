// ----------------------------------------------------------------
// txe_status.sv : status credits, records and stream output
// ----------------------------------------------------------------
module txe_status #(
  parameter int NUM_QUEUES = 8,
  parameter int DEPTH      = 8
) (
  input  logic                   clk_tx,
  input  logic                   rst_tx_n,
  input  logic                   rst_full_n,
  input  logic                   clk_sys,
  input  logic                   rst_sys_n,
  input  logic                   test_enable,

  // Status FIFO write side
  input  logic [$clog2(DEPTH):0] fifo_count,
  input  logic                   fifo_ready,
  output logic                   fifo_valid,
  output logic [63:0]            fifo_data,

  // Transmit credit
  input  logic                   release_valid,
  input  logic [2:0]             release_queue,
  output logic                   credit_release,
  output logic [NUM_QUEUES-1:0]  owed,

  // Transmit records
  input  logic                   done_valid,
  input  logic [63:0]            done_record,

  // Records granted on request
  input  logic                   heads_request,
  input  logic [63:0]            heads_record,
  output logic                   heads_grant,
  input  logic                   desc_request,
  input  logic [63:0]            desc_record,
  output logic                   desc_grant,
  input  logic                   desc_waiting,
  output logic                   record_room,

  // Status FIFO read side
  input  logic                   rd_valid,
  input  logic [63:0]            rd_data,
  output logic                   rd_ready,

  // Status stream
  output logic                   sts_valid,
  output logic [63:0]            sts_data,
  input  logic                   sts_ready
);

  // ================================================================
  // Credits: FIFO entries less records owed
  // ================================================================

  logic [4:0]  transmit_owed;
  logic [4:0]  transmit_sending;
  logic        transmit_held;
  logic [63:0] transmit_hold;
  logic        other_held;
  logic [63:0] other_hold;
  logic [5:0]  used;
  logic        write_transmit;
  logic        write_other;
  logic        other_free;
  logic        other_want;
  logic        other_load;

  assign used = 6'(fifo_count) + {1'b0, transmit_owed} + {5'd0, other_held} + {5'd0, release_valid};

  // A release and a granted record each take one place. A release decided
  // now is counted only from the next cycle, so the last place goes to a
  // record that asks for it, or to a parked descriptor's record that waits
  // only for a place, and the release waits.
  assign other_want     = heads_request || desc_request || desc_waiting;
  assign record_room    = fifo_ready && (used < 6'(DEPTH));
  assign credit_release = record_room && !((used == 6'(DEPTH - 1)) && other_want);
  assign other_free     = record_room && !other_held;
  assign heads_grant    = other_free && heads_request;
  assign desc_grant     = other_free && desc_request && !heads_request;

  // ================================================================
  // Holding registers and FIFO write
  // ================================================================

  assign write_transmit = transmit_held && fifo_ready;
  assign write_other    = other_held && fifo_ready && !transmit_held;
  assign fifo_valid     = transmit_held || other_held;
  assign fifo_data      = transmit_held ? transmit_hold : other_hold;
  assign other_load     = heads_grant || desc_grant;

  // A released frame owes its record while it is sent and while the record
  // is held
  assign transmit_owed = transmit_sending + {4'd0, transmit_held};

  // A frame record kept over a reset of clk_tx alone finds this count cleared
  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      transmit_sending <= '0;
    end else begin
      transmit_sending <= transmit_sending + {4'd0, release_valid} - {4'd0, done_valid && (transmit_sending != '0)};
    end
  end

  // A held record is kept over a reset of clk_tx alone and written after
  // it, like the records already in the FIFO. Its ring position has moved
  // past the descriptor, which is then not run again.
  always_ff @(posedge clk_tx or negedge rst_full_n) begin
    if (!rst_full_n) begin
      transmit_held <= 1'b0;
      other_held    <= 1'b0;
    end else begin
      if (done_valid) begin
        transmit_held <= 1'b1;
      end else if (write_transmit) begin
        transmit_held <= 1'b0;
      end

      if (other_load) begin
        other_held <= 1'b1;
      end else if (write_other) begin
        other_held <= 1'b0;
      end
    end
  end

  // Every clock gate also opens while the reset of its domain is low. A
  // reset that is already low when simulation starts has no falling edge,
  // so the gated flops take it only on a clock edge.

  // Transmit record
  logic transmit_clock;

  txe_clock_gate u_transmit_gate (
    .clk         (clk_tx),
    .enable      (done_valid || !rst_full_n),
    .test_enable (test_enable),
    .gclk        (transmit_clock)
  );

  always_ff @(posedge transmit_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      transmit_hold <= '0;
    end else begin
      transmit_hold <= done_record;
    end
  end

  // Granted record
  logic other_clock;

  txe_clock_gate u_other_gate (
    .clk         (clk_tx),
    .enable      (other_load || !rst_full_n),
    .test_enable (test_enable),
    .gclk        (other_clock)
  );

  always_ff @(posedge other_clock or negedge rst_full_n) begin
    if (!rst_full_n) begin
      other_hold <= '0;
    end else if (heads_grant) begin
      other_hold <= heads_record;
    end else begin
      other_hold <= desc_record;
    end
  end

  // A queue owes a record from its release until that record is in the FIFO
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_owed
    always_ff @(posedge clk_tx or negedge rst_tx_n) begin
      if (!rst_tx_n) begin
        owed[q] <= 1'b0;
      end else if (release_valid && (release_queue == 3'(q))) begin
        owed[q] <= 1'b1;
      end else if (write_transmit && (transmit_hold[59:57] == 3'(q))) begin
        owed[q] <= 1'b0;
      end
    end
  end

  // ================================================================
  // Stream output in clk_sys
  // ================================================================

  // The FIFO entry is popped only when the port takes it, so a record
  // shown but not taken before a clk_sys reset is shown again after it.
  assign rd_ready = sts_valid && sts_ready;

  logic stream_load;
  logic stream_clock;

  assign stream_load = !sts_valid && rd_valid;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      sts_valid <= 1'b0;
    end else if (sts_valid) begin
      if (sts_ready) begin
        sts_valid <= 1'b0;
      end
    end else if (rd_valid) begin
      sts_valid <= 1'b1;
    end
  end

  txe_clock_gate u_stream_gate (
    .clk         (clk_sys),
    .enable      (stream_load || !rst_sys_n),
    .test_enable (test_enable),
    .gclk        (stream_clock)
  );

  always_ff @(posedge stream_clock or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      sts_data <= '0;
    end else begin
      sts_data <= rd_data;
    end
  end

endmodule
