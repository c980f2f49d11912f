// ----------------------------------------------------------------
// txe_regs.sv : configuration registers written by descriptors
// ----------------------------------------------------------------
module txe_regs #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // Address class of the configuration descriptor at the head
  input  logic [15:0]                  probe_addr,
  output logic                         probe_known,
  output logic                         probe_gate_list,
  output logic                         probe_ring,
  output logic [2:0]                   probe_ring_queue,

  // Register write
  input  logic                         wr_valid,
  input  logic [15:0]                  wr_addr,
  input  logic [63:0]                  wr_data,

  // Gate list writes and config change, passed to the gate unit
  output logic                         list_wr_valid,
  output logic [7:0]                   list_wr_index,
  output logic [31:0]                  list_wr_data,
  output logic                         change_valid,

  // Register values
  output logic [63:0]                  mac_offset,
  output logic [15:0]                  poll_interval,
  output logic [NUM_QUEUES-1:0][35:0]  ring_base,
  output logic [NUM_QUEUES-1:0][3:0]   ring_log2,
  output logic [63:0]                  admin_base_time,
  output logic [31:0]                  admin_cycle_time,
  output logic [8:0]                   admin_list_length,
  output logic                         gate_enable
);

  // ================================================================
  // Address map
  // ================================================================

  localparam logic [15:0] ADDR_MAC_OFFSET   = 16'h0000;
  localparam logic [15:0] ADDR_POLL         = 16'h0001;
  localparam logic [15:0] ADDR_RING         = 16'h0010;
  localparam logic [15:0] ADDR_BASE_TIME    = 16'h0020;
  localparam logic [15:0] ADDR_CYCLE_TIME   = 16'h0021;
  localparam logic [15:0] ADDR_LIST_LENGTH  = 16'h0022;
  localparam logic [15:0] ADDR_CHANGE       = 16'h0023;
  localparam logic [15:0] ADDR_GATE_ENABLE  = 16'h0024;
  localparam logic [15:0] ADDR_ENTRY        = 16'h0100;

  function automatic logic is_ring(input logic [15:0] addr);
    is_ring = (addr[15:3] == ADDR_RING[15:3]) && ({29'd0, addr[2:0]} < NUM_QUEUES);
  endfunction

  function automatic logic is_entry(input logic [15:0] addr);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] value;
    /* verilator lint_on UNUSEDSIGNAL */
    value    = addr;
    is_entry = (value[15:8] == ADDR_ENTRY[15:8]);
  endfunction

  // Probe decode
  always_comb begin
    probe_ring       = is_ring(probe_addr);
    probe_ring_queue = probe_addr[2:0];
    probe_gate_list  = is_entry(probe_addr) || (probe_addr == ADDR_CHANGE);
    probe_known      = probe_ring || probe_gate_list ||
                       (probe_addr == ADDR_MAC_OFFSET) || (probe_addr == ADDR_POLL) ||
                       (probe_addr == ADDR_BASE_TIME) || (probe_addr == ADDR_CYCLE_TIME) ||
                       (probe_addr == ADDR_LIST_LENGTH) || (probe_addr == ADDR_GATE_ENABLE);
  end

  // ================================================================
  // Registers
  // ================================================================

  // Every clock gate also opens while rst_n is low. A reset that is already
  // low when simulation starts has no falling edge, so the gated flops take
  // it only on a clock edge.
  logic mac_offset_load;
  logic poll_load;
  logic base_time_load;
  logic cycle_time_load;
  logic list_length_load;
  logic mac_offset_clock;
  logic poll_clock;
  logic base_time_clock;
  logic cycle_time_clock;
  logic list_length_clock;

  assign mac_offset_load  = wr_valid && (wr_addr == ADDR_MAC_OFFSET);
  assign poll_load        = wr_valid && (wr_addr == ADDR_POLL);
  assign base_time_load   = wr_valid && (wr_addr == ADDR_BASE_TIME);
  assign cycle_time_load  = wr_valid && (wr_addr == ADDR_CYCLE_TIME);
  assign list_length_load = wr_valid && (wr_addr == ADDR_LIST_LENGTH);

  // MAC offset
  txe_clock_gate u_mac_offset_gate (
    .clk         (clk),
    .enable      (mac_offset_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (mac_offset_clock)
  );

  always_ff @(posedge mac_offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      mac_offset <= '0;
    end else begin
      mac_offset <= wr_data;
    end
  end

  // Poll interval
  txe_clock_gate u_poll_gate (
    .clk         (clk),
    .enable      (poll_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (poll_clock)
  );

  always_ff @(posedge poll_clock or negedge rst_n) begin
    if (!rst_n) begin
      poll_interval <= 16'd64;
    end else begin
      poll_interval <= wr_data[15:0];
    end
  end

  // Administrative base time
  txe_clock_gate u_base_time_gate (
    .clk         (clk),
    .enable      (base_time_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (base_time_clock)
  );

  always_ff @(posedge base_time_clock or negedge rst_n) begin
    if (!rst_n) begin
      admin_base_time <= '0;
    end else begin
      admin_base_time <= wr_data;
    end
  end

  // Administrative cycle time
  txe_clock_gate u_cycle_time_gate (
    .clk         (clk),
    .enable      (cycle_time_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (cycle_time_clock)
  );

  always_ff @(posedge cycle_time_clock or negedge rst_n) begin
    if (!rst_n) begin
      admin_cycle_time <= '0;
    end else begin
      admin_cycle_time <= wr_data[31:0];
    end
  end

  // Administrative list length
  txe_clock_gate u_list_length_gate (
    .clk         (clk),
    .enable      (list_length_load || !rst_n),
    .test_enable (test_enable),
    .gclk        (list_length_clock)
  );

  always_ff @(posedge list_length_clock or negedge rst_n) begin
    if (!rst_n) begin
      admin_list_length <= '0;
    end else begin
      admin_list_length <= wr_data[8:0];
    end
  end

  // Gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else if (wr_valid && (wr_addr == ADDR_GATE_ENABLE)) begin
      gate_enable <= wr_data[0];
    end
  end

  // Ring layout, reset to 4 KB rings from 0x10000. Sizes out of range
  // count as 256, and base bits below the ring size are dropped.
  logic [3:0]  write_log2;
  logic [35:0] write_base;

  assign write_log2 = ((wr_data[51:48] >= 4'd4) && (wr_data[51:48] <= 4'd8)) ? wr_data[51:48] : 4'd8;
  assign write_base = wr_data[39:4] & ~((36'd1 << write_log2) - 36'd1);

  logic [NUM_QUEUES-1:0] ring_load;
  logic [NUM_QUEUES-1:0] ring_clock;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_ring
    assign ring_load[q] = wr_valid && is_ring(wr_addr) && (wr_addr[2:0] == 3'(q));

    txe_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_load[q] || !rst_n),
      .test_enable (test_enable),
      .gclk        (ring_clock[q])
    );

    always_ff @(posedge ring_clock[q] or negedge rst_n) begin
      if (!rst_n) begin
        ring_base[q] <= 36'h0_0000_1000 + 36'(q) * 36'h100;
        ring_log2[q] <= 4'd8;
      end else begin
        ring_base[q] <= write_base;
        ring_log2[q] <= write_log2;
      end
    end
  end

  // ================================================================
  // Gate list strobes
  // ================================================================

  assign list_wr_valid = wr_valid && is_entry(wr_addr);
  assign list_wr_index = wr_addr[7:0];
  assign list_wr_data  = wr_data[31:0];
  assign change_valid  = wr_valid && (wr_addr == ADDR_CHANGE);

endmodule
