// ----------------------------------------------------------------
// txe.sv : launch-time transmit engine top level
// ----------------------------------------------------------------
module txe #(
  parameter int NUM_QUEUES = 4
) (
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // AXI4 read master
  output logic [3:0]  axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // Status stream
  output logic [63:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready,

  // MAC stream
  output logic [31:0] tx_data,
  output logic [3:0]  tx_keep,
  output logic        tx_last,
  output logic        tx_valid,
  input  logic        tx_ready,

  // PTP time
  input  logic [63:0] ptp_time
);

  // ================================================================
  // Clocks and resets
  // ================================================================

  logic clk_tx_root;
  logic clk_sys_root;
  logic rst_tx_sync_n;
  logic rst_sys_sync_n;
  logic rst_full_tx_n;
  logic rst_full_sys_n;
  logic rst_full_in_n;
  logic tx_alive;
  logic tx_alive_sys;
  logic tx_in_reset;
  logic sys_alive;
  logic sys_alive_tx;
  logic sys_in_reset;

  txe_occ u_occ_tx (
    .clk_func  (clk_tx),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_tx_n),
    .clk_out   (clk_tx_root)
  );

  txe_occ u_occ_sys (
    .clk_func  (clk_sys),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_sys_n),
    .clk_out   (clk_sys_root)
  );

  txe_reset_sync u_rst_tx (
    .clk       (clk_tx_root),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tx_sync_n)
  );

  txe_reset_sync u_rst_sys (
    .clk       (clk_sys_root),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sys_sync_n)
  );

  // Full reset: both domains in reset at once. It can assert only while
  // rst_tx_n is low, so no running clk_tx register sees it arrive.
  assign rst_full_in_n = rst_tx_n | rst_sys_n;

  txe_reset_sync u_rst_full_tx (
    .clk       (clk_tx_root),
    .rst_in_n  (rst_full_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_full_tx_n)
  );

  txe_reset_sync u_rst_full_sys (
    .clk       (clk_sys_root),
    .rst_in_n  (rst_full_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_full_sys_n)
  );

  // Reset state of clk_tx seen in clk_sys
  txe_sync u_tx_state_sync (
    .clk   (clk_sys_root),
    .rst_n (rst_sys_sync_n),
    .d     (tx_alive),
    .q     (tx_alive_sys)
  );

  assign tx_in_reset = !tx_alive_sys;

  // Reset state of clk_sys seen in clk_tx, both its assertion and its release
  txe_sync u_sys_state_sync (
    .clk   (clk_tx_root),
    .rst_n (rst_tx_sync_n),
    .d     (sys_alive),
    .q     (sys_alive_tx)
  );

  assign sys_in_reset = !sys_alive_tx;

  // ================================================================
  // Fabric side
  // ================================================================

  logic        req_wr_valid;
  logic        req_wr_ready;
  logic [63:0] req_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  req_wr_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        req_rd_valid;
  logic        req_rd_ready;
  logic [63:0] req_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  req_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        data_wr_valid;
  logic        data_wr_ready;
  logic [73:0] data_wr_data;
  logic [4:0]  data_wr_count;
  logic        data_rd_valid;
  logic        data_rd_ready;
  logic [73:0] data_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  data_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sts_wr_valid;
  logic        sts_wr_ready;
  logic [63:0] sts_wr_data;
  logic [3:0]  sts_wr_count;
  logic        sts_rd_valid;
  logic        sts_rd_ready;
  logic [63:0] sts_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  sts_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_fetch #(.NUM_QUEUES(NUM_QUEUES), .DATA_DEPTH(16)) u_fetch (
    .test_enable (scan_en),
    .clk         (clk_sys_root),
    .rst_n       (rst_sys_sync_n),
    .rst_full_n  (rst_full_sys_n),
    .tx_in_reset (tx_in_reset),
    .sys_alive   (sys_alive),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .req_valid   (req_rd_valid),
    .req_ready   (req_rd_ready),
    .req_data    (req_rd_data),
    .data_valid  (data_wr_valid),
    .data_ready  (data_wr_ready),
    .data_word   (data_wr_data),
    .data_count  (data_wr_count)
  );

  // Ring updates queued before a reset of clk_tx alone must still reach the
  // fetch unit's ring copy, so the write side is cleared only by a full reset
  txe_cdc_fifo #(.WIDTH(64), .DEPTH(8)) u_req_fifo (
    .test_enable (scan_en),
    .wr_clk   (clk_tx_root),
    .wr_rst_n (rst_full_tx_n),
    .wr_valid (req_wr_valid),
    .wr_ready (req_wr_ready),
    .wr_data  (req_wr_data),
    .wr_count (req_wr_count),
    .rd_clk   (clk_sys_root),
    .rd_rst_n (rst_sys_sync_n),
    .rd_valid (req_rd_valid),
    .rd_ready (req_rd_ready),
    .rd_data  (req_rd_data),
    .rd_count (req_rd_count)
  );

  txe_cdc_fifo #(.WIDTH(74), .DEPTH(16)) u_data_fifo (
    .test_enable (scan_en),
    .wr_clk   (clk_sys_root),
    .wr_rst_n (rst_sys_sync_n),
    .wr_valid (data_wr_valid),
    .wr_ready (data_wr_ready),
    .wr_data  (data_wr_data),
    .wr_count (data_wr_count),
    .rd_clk   (clk_tx_root),
    .rd_rst_n (rst_tx_sync_n),
    .rd_valid (data_rd_valid),
    .rd_ready (data_rd_ready),
    .rd_data  (data_rd_data),
    .rd_count (data_rd_count)
  );

  // Status records survive a reset of one domain alone
  txe_cdc_fifo #(.WIDTH(64), .DEPTH(8)) u_sts_fifo (
    .test_enable (scan_en),
    .wr_clk   (clk_tx_root),
    .wr_rst_n (rst_full_tx_n),
    .wr_valid (sts_wr_valid),
    .wr_ready (sts_wr_ready),
    .wr_data  (sts_wr_data),
    .wr_count (sts_wr_count),
    .rd_clk   (clk_sys_root),
    .rd_rst_n (rst_full_sys_n),
    .rd_valid (sts_rd_valid),
    .rd_ready (sts_rd_ready),
    .rd_data  (sts_rd_data),
    .rd_count (sts_rd_count)
  );

  // ================================================================
  // Memories
  // ================================================================

  logic [1:0]       desc_ram_cs;
  logic [1:0]       desc_ram_we;
  logic [7:0]       desc_ram_addr;
  logic [1:0][31:0] desc_ram_wdata;
  logic [1:0][31:0] desc_ram_rdata;
  logic [1:0]       gcl_ram_cs;
  logic [1:0]       gcl_ram_we;
  logic [1:0][7:0]  gcl_ram_addr;
  logic [1:0][31:0] gcl_ram_wdata;
  logic [1:0][31:0] gcl_ram_rdata;
  logic [3:0]       fb_ram_cs;
  logic [3:0]       fb_ram_we;
  logic [3:0][8:0]  fb_ram_addr;
  logic [3:0][31:0] fb_ram_wdata;
  logic [3:0][31:0] fb_ram_rdata;

  txe_sram_256x32 u_desc_ram0 (
    .clk   (clk_tx_root),
    .cs    (desc_ram_cs[0]),
    .we    (desc_ram_we[0]),
    .wmask (4'hF),
    .addr  (desc_ram_addr),
    .wdata (desc_ram_wdata[0]),
    .rdata (desc_ram_rdata[0])
  );

  txe_sram_256x32 u_desc_ram1 (
    .clk   (clk_tx_root),
    .cs    (desc_ram_cs[1]),
    .we    (desc_ram_we[1]),
    .wmask (4'hF),
    .addr  (desc_ram_addr),
    .wdata (desc_ram_wdata[1]),
    .rdata (desc_ram_rdata[1])
  );

  txe_sram_256x32 u_gcl_ram0 (
    .clk   (clk_tx_root),
    .cs    (gcl_ram_cs[0]),
    .we    (gcl_ram_we[0]),
    .wmask (4'hF),
    .addr  (gcl_ram_addr[0]),
    .wdata (gcl_ram_wdata[0]),
    .rdata (gcl_ram_rdata[0])
  );

  txe_sram_256x32 u_gcl_ram1 (
    .clk   (clk_tx_root),
    .cs    (gcl_ram_cs[1]),
    .we    (gcl_ram_we[1]),
    .wmask (4'hF),
    .addr  (gcl_ram_addr[1]),
    .wdata (gcl_ram_wdata[1]),
    .rdata (gcl_ram_rdata[1])
  );

  txe_sram_512x32 u_fb_ram0 (
    .clk   (clk_tx_root),
    .cs    (fb_ram_cs[0]),
    .we    (fb_ram_we[0]),
    .wmask (4'hF),
    .addr  (fb_ram_addr[0]),
    .wdata (fb_ram_wdata[0]),
    .rdata (fb_ram_rdata[0])
  );

  txe_sram_512x32 u_fb_ram1 (
    .clk   (clk_tx_root),
    .cs    (fb_ram_cs[1]),
    .we    (fb_ram_we[1]),
    .wmask (4'hF),
    .addr  (fb_ram_addr[1]),
    .wdata (fb_ram_wdata[1]),
    .rdata (fb_ram_rdata[1])
  );

  txe_sram_512x32 u_fb_ram2 (
    .clk   (clk_tx_root),
    .cs    (fb_ram_cs[2]),
    .we    (fb_ram_we[2]),
    .wmask (4'hF),
    .addr  (fb_ram_addr[2]),
    .wdata (fb_ram_wdata[2]),
    .rdata (fb_ram_rdata[2])
  );

  txe_sram_512x32 u_fb_ram3 (
    .clk   (clk_tx_root),
    .cs    (fb_ram_cs[3]),
    .we    (fb_ram_we[3]),
    .wmask (4'hF),
    .addr  (fb_ram_addr[3]),
    .wdata (fb_ram_wdata[3]),
    .rdata (fb_ram_rdata[3])
  );

  // ================================================================
  // Line clock units
  // ================================================================

  // Registers
  logic [15:0]                  probe_addr;
  logic                         probe_known;
  logic                         probe_gate_list;
  logic                         probe_ring;
  logic [2:0]                   probe_ring_queue;
  logic                         cfg_wr_valid;
  logic [15:0]                  cfg_wr_addr;
  logic [63:0]                  cfg_wr_data;
  logic                         list_wr_valid;
  logic [7:0]                   list_wr_index;
  logic [31:0]                  list_wr_data;
  logic                         change_valid;
  logic [63:0]                  mac_offset;
  logic [15:0]                  poll_interval;
  logic [NUM_QUEUES-1:0][35:0]  ring_base;
  logic [NUM_QUEUES-1:0][3:0]   ring_log2;
  logic [63:0]                  admin_base_time;
  logic [31:0]                  admin_cycle_time;
  logic [8:0]                   admin_list_length;
  logic                         gate_enable;

  // Gate
  logic                         gate_busy;
  logic [NUM_QUEUES-1:0]        window_valid;
  logic [NUM_QUEUES-1:0][63:0]  open_at;
  logic [NUM_QUEUES-1:0][63:0]  close_at;
  logic [NUM_QUEUES-1:0]        window_moved;
  logic [NUM_QUEUES-1:0]        close_never;
  logic [63:0]                  walk_time;
  logic                         drop_enable;
  logic [NUM_QUEUES-1:0][15:0]  longest;

  // Heads and tree
  logic                         load_valid;
  logic [2:0]                   load_queue;
  logic [1:0]                   load_word;
  logic [31:0]                  load_data;
  logic [NUM_QUEUES-1:0]        head_valid;
  logic [NUM_QUEUES-1:0][7:0]   head_index;
  logic [NUM_QUEUES-1:0][63:0]  launch_time;
  logic [NUM_QUEUES-1:0][11:0]  head_length;
  logic [NUM_QUEUES-1:0][12:0]  stream_duration;
  logic [NUM_QUEUES-1:0][4:0]   line_gap;
  logic [NUM_QUEUES-1:0][63:0]  latest_start;
  logic [NUM_QUEUES-1:0]        latest_never;
  logic [NUM_QUEUES-1:0]        eligible;
  logic [NUM_QUEUES-1:0]        window_fit;
  logic                         finish_request;
  logic [63:0]                  finish_record;
  logic                         finish_grant;
  logic [2:0]                   finish_queue;
  logic                         winner_valid;
  logic [2:0]                   winner_queue;
  logic [63:0]                  winner_time;
  logic [63:0]                  winner_open;
  logic [63:0]                  winner_latest;
  logic                         winner_never;
  logic [12:0]                  winner_duration;
  logic [4:0]                   winner_gap;

  // Release and stream
  logic [63:0]                  wire_time;
  logic [63:0]                  wire_step;
  logic [63:0]                  wire_ahead;
  logic [63:0]                  wire_far;
  logic [63:0]                  due_time;
  logic [47:0]                  stamp_time;
  logic [63:0]                  fit_time;
  logic [63:0]                  open_time;
  logic                         release_valid;
  logic [2:0]                   release_queue;
  logic [NUM_QUEUES-1:0]        release_mask;
  logic                         displace_valid;
  logic [2:0]                   displace_queue;
  logic                         stream_busy;
  logic                         credit_release;
  logic                         done_valid;
  logic [3:0]                   done_handle;
  logic [2:0]                   done_queue;
  logic [63:0]                  done_record;

  // Descriptors and staging
  logic [NUM_QUEUES-1:0]        owed;
  logic [NUM_QUEUES-1:0]        hold;
  logic [NUM_QUEUES-1:0]        flush;
  logic [NUM_QUEUES-1:0]        dispatch;
  logic [NUM_QUEUES-1:0][4:0]   pending_count;
  logic [NUM_QUEUES-1:0][7:0]   dispatch_index;
  logic                         link_up;
  logic                         rec_request;
  logic [63:0]                  rec_record;
  logic                         rec_grant;
  logic                         rec_room;
  logic                         rec_waiting;
  logic                         pf_read_request;
  logic [2:0]                   pf_read_queue;
  logic [3:0]                   pf_read_entry;
  logic                         pf_read_grant;
  logic                         pf_read_valid;
  logic [63:0]                  read_word0;
  logic [63:0]                  read_word1;
  logic                         pf_fetch_valid;
  logic [63:0]                  pf_fetch_word;
  logic                         pf_fetch_ready;
  logic                         beat_valid;
  logic                         beat_ready;
  logic [63:0]                  beat_data;
  logic [3:0]                   beat_handle;
  logic                         beat_last;
  logic                         beat_error;
  logic [NUM_QUEUES-1:0]        head_staged;
  logic [NUM_QUEUES-1:0]        head_due;
  logic [NUM_QUEUES-1:0]        head_failed;
  logic [NUM_QUEUES-1:0][3:0]   head_handle;
  logic [NUM_QUEUES-1:0][4:0]   head_page;
  logic [3:0]                   page_handle;
  logic [4:0]                   page_current;
  logic [4:0]                   page_next;
  logic                         page_free_valid;
  logic [4:0]                   page_free_page;
  logic                         stream_read;
  logic                         write_valid;
  logic [8:0]                   write_row;
  logic [127:0]                 write_data;

  txe_regs #(.NUM_QUEUES(NUM_QUEUES)) u_regs (
    .test_enable       (scan_en),
    .clk               (clk_tx_root),
    .rst_n             (rst_full_tx_n),
    .probe_addr        (probe_addr),
    .probe_known       (probe_known),
    .probe_gate_list   (probe_gate_list),
    .probe_ring        (probe_ring),
    .probe_ring_queue  (probe_ring_queue),
    .wr_valid          (cfg_wr_valid),
    .wr_addr           (cfg_wr_addr),
    .wr_data           (cfg_wr_data),
    .list_wr_valid     (list_wr_valid),
    .list_wr_index     (list_wr_index),
    .list_wr_data      (list_wr_data),
    .change_valid      (change_valid),
    .mac_offset        (mac_offset),
    .poll_interval     (poll_interval),
    .ring_base         (ring_base),
    .ring_log2         (ring_log2),
    .admin_base_time   (admin_base_time),
    .admin_cycle_time  (admin_cycle_time),
    .admin_list_length (admin_list_length),
    .gate_enable       (gate_enable)
  );

  txe_desc #(.NUM_QUEUES(NUM_QUEUES)) u_desc (
    .test_enable      (scan_en),
    .clk              (clk_tx_root),
    .rst_n            (rst_tx_sync_n),
    .rst_full_n       (rst_full_tx_n),
    .sys_in_reset     (sys_in_reset),
    .ring_base        (ring_base),
    .ring_log2        (ring_log2),
    .poll_interval    (poll_interval),
    .probe_addr       (probe_addr),
    .probe_known      (probe_known),
    .probe_gate_list  (probe_gate_list),
    .probe_ring       (probe_ring),
    .probe_ring_queue (probe_ring_queue),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .gate_busy        (gate_busy),
    .req_valid        (req_wr_valid),
    .req_ready        (req_wr_ready),
    .req_data         (req_wr_data),
    .data_valid       (data_rd_valid),
    .data_ready       (data_rd_ready),
    .data_word        (data_rd_data),
    .ram_cs           (desc_ram_cs),
    .ram_we           (desc_ram_we),
    .ram_addr         (desc_ram_addr),
    .ram_wdata        (desc_ram_wdata),
    .ram_rdata        (desc_ram_rdata),
    .pf_read_request  (pf_read_request),
    .pf_read_queue    (pf_read_queue),
    .pf_read_entry    (pf_read_entry),
    .pf_read_grant    (pf_read_grant),
    .pf_read_valid    (pf_read_valid),
    .read_word0       (read_word0),
    .read_word1       (read_word1),
    .pf_fetch_valid   (pf_fetch_valid),
    .pf_fetch_word    (pf_fetch_word),
    .pf_fetch_ready   (pf_fetch_ready),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_handle      (beat_handle),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .link_up          (link_up),
    .tx_alive         (tx_alive),
    .flush            (flush),
    .dispatch         (dispatch),
    .pending_count    (pending_count),
    .dispatch_index   (dispatch_index),
    .head_valid       (head_valid),
    .head_due         (head_due),
    .load_valid       (load_valid),
    .load_queue       (load_queue),
    .load_word        (load_word),
    .load_data        (load_data),
    .hold             (hold),
    .done_valid       (done_valid),
    .done_queue       (done_queue),
    .finish_valid     (finish_grant),
    .finish_queue     (finish_queue),
    .owed             (owed),
    .rec_request      (rec_request),
    .rec_record       (rec_record),
    .rec_grant        (rec_grant),
    .rec_room         (rec_room),
    .rec_waiting      (rec_waiting)
  );

  txe_gate #(.NUM_QUEUES(NUM_QUEUES)) u_gate (
    .test_enable       (scan_en),
    .clk               (clk_tx_root),
    .rst_n             (rst_tx_sync_n),
    .rst_full_n        (rst_full_tx_n),
    .wire_time         (wire_time),
    .wire_step         (wire_step),
    .wire_ahead        (wire_ahead),
    .wire_far          (wire_far),
    .open_time         (open_time),
    .head_valid        (head_valid),
    .gate_enable       (gate_enable),
    .admin_base_time   (admin_base_time),
    .admin_cycle_time  (admin_cycle_time),
    .admin_list_length (admin_list_length),
    .list_wr_valid     (list_wr_valid),
    .list_wr_index     (list_wr_index),
    .list_wr_data      (list_wr_data),
    .change_valid      (change_valid),
    .busy              (gate_busy),
    .ram_cs            (gcl_ram_cs),
    .ram_we            (gcl_ram_we),
    .ram_addr          (gcl_ram_addr),
    .ram_wdata         (gcl_ram_wdata),
    .ram_rdata         (gcl_ram_rdata),
    .window_valid      (window_valid),
    .open_at           (open_at),
    .close_at          (close_at),
    .close_never       (close_never),
    .window_moved      (window_moved),
    .walk_time         (walk_time),
    .drop_enable       (drop_enable),
    .longest           (longest)
  );

  txe_heads #(.NUM_QUEUES(NUM_QUEUES)) u_heads (
    .test_enable     (scan_en),
    .clk             (clk_tx_root),
    .rst_n           (rst_tx_sync_n),
    .load_valid      (load_valid),
    .load_queue      (load_queue),
    .load_word       (load_word),
    .load_data       (load_data),
    .head_staged     (head_staged),
    .head_failed     (head_failed),
    .window_valid    (window_valid),
    .open_at         (open_at),
    .close_at        (close_at),
    .close_never     (close_never),
    .drop_enable     (drop_enable),
    .longest         (longest),
    .fit_time        (fit_time),
    .open_time       (open_time),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .release_mask    (release_mask),
    .hold            (hold),
    .flush           (flush),
    .owed            (owed),
    .finish_request  (finish_request),
    .finish_record   (finish_record),
    .finish_grant    (finish_grant),
    .finish_queue    (finish_queue),
    .head_valid      (head_valid),
    .head_index      (head_index),
    .launch_time     (launch_time),
    .head_length     (head_length),
    .stream_duration (stream_duration),
    .line_gap        (line_gap),
    .latest_start    (latest_start),
    .latest_never    (latest_never),
    .window_fit      (window_fit),
    .eligible        (eligible)
  );

  txe_select #(.NUM_QUEUES(NUM_QUEUES)) u_select (
    .test_enable     (scan_en),
    .clk             (clk_tx_root),
    .rst_n           (rst_tx_sync_n),
    .eligible        (eligible),
    .launch_time     (launch_time),
    .window_valid    (window_valid),
    .window_moved    (window_moved),
    .open_at         (open_at),
    .latest_start    (latest_start),
    .latest_never    (latest_never),
    .stream_duration (stream_duration),
    .line_gap        (line_gap),
    .winner_valid    (winner_valid),
    .winner_queue    (winner_queue),
    .winner_time     (winner_time),
    .winner_open     (winner_open),
    .winner_latest   (winner_latest),
    .winner_never    (winner_never),
    .winner_duration (winner_duration),
    .winner_gap      (winner_gap)
  );

  txe_release #(.NUM_QUEUES(NUM_QUEUES)) u_release (
    .test_enable     (scan_en),
    .clk             (clk_tx_root),
    .rst_n           (rst_tx_sync_n),
    .ptp_time        (ptp_time),
    .mac_offset      (mac_offset),
    .winner_valid    (winner_valid),
    .winner_queue    (winner_queue),
    .winner_time     (winner_time),
    .winner_open     (winner_open),
    .winner_latest   (winner_latest),
    .winner_never    (winner_never),
    .winner_duration (winner_duration),
    .winner_gap      (winner_gap),
    .hold            (hold),
    .stream_busy     (stream_busy),
    .credit          (credit_release),
    .displace_valid  (displace_valid),
    .displace_queue  (displace_queue),
    .wire_time       (wire_time),
    .wire_step       (wire_step),
    .wire_ahead      (wire_ahead),
    .wire_far        (wire_far),
    .due_time        (due_time),
    .stamp_time      (stamp_time),
    .fit_time        (fit_time),
    .open_time       (open_time),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .release_mask    (release_mask)
  );

  txe_prefetch #(.NUM_QUEUES(NUM_QUEUES)) u_prefetch (
    .test_enable      (scan_en),
    .clk              (clk_tx_root),
    .rst_n            (rst_tx_sync_n),
    .link_up          (link_up),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .launch_time      (launch_time),
    .release_valid    (release_valid),
    .release_queue    (release_queue),
    .finish_valid     (finish_grant),
    .finish_queue     (finish_queue),
    .done_valid       (done_valid),
    .done_handle      (done_handle),
    .flush            (flush),
    .dispatch         (dispatch),
    .pending_count    (pending_count),
    .dispatch_index   (dispatch_index),
    .ring_log2        (ring_log2),
    .read_request     (pf_read_request),
    .read_queue       (pf_read_queue),
    .read_entry       (pf_read_entry),
    .read_grant       (pf_read_grant),
    .read_valid       (pf_read_valid),
    .read_word0       (read_word0),
    .read_word1       (read_word1),
    .fetch_valid      (pf_fetch_valid),
    .fetch_word       (pf_fetch_word),
    .fetch_ready      (pf_fetch_ready),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_handle      (beat_handle),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .window_valid     (window_valid),
    .open_at          (open_at),
    .close_at         (close_at),
    .window_fit       (window_fit),
    .walk_time        (walk_time),
    .due_time         (due_time),
    .displace_valid   (displace_valid),
    .displace_queue   (displace_queue),
    .head_staged      (head_staged),
    .head_due         (head_due),
    .head_failed      (head_failed),
    .head_handle      (head_handle),
    .head_page        (head_page),
    .stream_handle    (page_handle),
    .stream_page      (page_current),
    .stream_next_page (page_next),
    .page_free_valid  (page_free_valid),
    .page_free_page   (page_free_page),
    .stream_read      (stream_read),
    .write_valid      (write_valid),
    .write_row        (write_row),
    .write_data       (write_data)
  );

  txe_stream #(.NUM_QUEUES(NUM_QUEUES)) u_stream (
    .test_enable     (scan_en),
    .clk             (clk_tx_root),
    .rst_n           (rst_tx_sync_n),
    .rst_full_n      (rst_full_tx_n),
    .release_valid   (release_valid),
    .release_queue   (release_queue),
    .head_handle     (head_handle),
    .head_page       (head_page),
    .head_length     (head_length),
    .head_index      (head_index),
    .stamp_time      (stamp_time),
    .busy            (stream_busy),
    .page_handle     (page_handle),
    .page_current    (page_current),
    .page_next       (page_next),
    .page_free_valid (page_free_valid),
    .page_free_page  (page_free_page),
    .read_now        (stream_read),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_data      (write_data),
    .fb_cs           (fb_ram_cs),
    .fb_we           (fb_ram_we),
    .fb_addr         (fb_ram_addr),
    .fb_wdata        (fb_ram_wdata),
    .fb_rdata        (fb_ram_rdata),
    .tx_data         (tx_data),
    .tx_keep         (tx_keep),
    .tx_last         (tx_last),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .done_valid      (done_valid),
    .done_handle     (done_handle),
    .done_queue      (done_queue),
    .done_record     (done_record)
  );

  txe_status #(.NUM_QUEUES(NUM_QUEUES), .DEPTH(8)) u_status (
    .test_enable    (scan_en),
    .clk_tx         (clk_tx_root),
    .rst_tx_n       (rst_tx_sync_n),
    .rst_full_n     (rst_full_tx_n),
    .clk_sys        (clk_sys_root),
    .rst_sys_n      (rst_sys_sync_n),
    .fifo_count     (sts_wr_count),
    .fifo_ready     (sts_wr_ready),
    .fifo_valid     (sts_wr_valid),
    .fifo_data      (sts_wr_data),
    .release_valid  (release_valid),
    .release_queue  (release_queue),
    .credit_release (credit_release),
    .owed           (owed),
    .done_valid     (done_valid),
    .done_record    (done_record),
    .heads_request  (finish_request),
    .heads_record   (finish_record),
    .heads_grant    (finish_grant),
    .desc_request   (rec_request),
    .desc_record    (rec_record),
    .desc_grant     (rec_grant),
    .desc_waiting   (rec_waiting),
    .record_room    (rec_room),
    .rd_valid       (sts_rd_valid),
    .rd_data        (sts_rd_data),
    .rd_ready       (sts_rd_ready),
    .sts_valid      (sts_valid),
    .sts_data       (sts_data),
    .sts_ready      (sts_ready)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
