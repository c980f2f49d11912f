// ----------------------------------------------------------------
// txe_pkg.sv : shared constants of the transmit engine
// ----------------------------------------------------------------
package txe_pkg;

  // ================================================================
  // Wire time margins (ns)
  // ================================================================

  // Release to first word is six cycles of 12.8 ns, rounded up
  localparam logic [63:0] LEAD_NS         = 64'd77;

  // Heads are judged at the wire time the release stage will see when
  // their result reaches it, six cycles later
  localparam logic [63:0] FIT_AHEAD_NS    = 64'd77;
  localparam logic [63:0] OPEN_SLACK_NS   = 64'd26;

  // A window serves a frame only when it is one step of W longer than D
  localparam logic [15:0] FIT_MARGIN_NS   = 16'd13;

  // A staged head keeps its frame buffer space once it is due
  localparam logic [63:0] DISPLACE_NS     = 64'd77;

  // Frames are staged only this far ahead of their start. The frame
  // buffer streams out whole in 26.2 us, so staging earlier gains nothing.
  localparam logic [63:0] STAGE_AHEAD_NS  = 64'd32768;

  localparam logic [63:0] WALK_AHEAD_NS   = 64'd8192;
  localparam logic [63:0] WALK_STEP_NS    = 64'd4096;

  // A walk again starts once the front is this close to its look-ahead.
  // The front then still covers the longest frame's D and the lead.
  localparam logic [63:0] WALK_SLACK_NS   = 64'd1024;

  // Short of its look-ahead the front steps this many entries between
  // walks again. A walk again of up to three entries for each of them
  // keeps the front ahead of W with entries of 77 ns.
  localparam logic [4:0]  WALK_SHARE      = 5'd16;

  // ================================================================
  // Status record kinds
  // ================================================================

  localparam logic [3:0] REC_TIMESTAMP  = 4'd1;
  localparam logic [3:0] REC_CONFIG_ACK = 4'd2;
  localparam logic [3:0] REC_DESC_ERROR = 4'd3;
  localparam logic [3:0] REC_GATE_DROP  = 4'd4;
  localparam logic [3:0] REC_AXI_ERROR  = 4'd5;
  localparam logic [3:0] REC_RESET      = 4'd6;
  localparam logic [3:0] REC_CONFIG_ERR = 4'd7;

  // ================================================================
  // Request and data FIFO kinds
  // ================================================================

  localparam logic [1:0] REQ_DESC       = 2'd0;
  localparam logic [1:0] REQ_FRAME      = 2'd1;
  localparam logic [1:0] REQ_RING       = 2'd2;

  localparam logic [1:0] DATA_DESC      = 2'd0;
  localparam logic [1:0] DATA_FRAME     = 2'd1;
  localparam logic [1:0] DATA_RESTORE   = 2'd2;
  localparam logic [1:0] DATA_ERROR     = 2'd3;

  // ================================================================
  // Frame buffer
  // ================================================================

  localparam int         FRAME_ENTRIES  = 16;
  localparam int         FRAME_PAGES    = 32;

  localparam logic [2:0] FRAME_FREE     = 3'd0;
  localparam logic [2:0] FRAME_RESERVED = 3'd1;
  localparam logic [2:0] FRAME_FETCH    = 3'd2;
  localparam logic [2:0] FRAME_STAGED   = 3'd3;
  localparam logic [2:0] FRAME_FAILED   = 3'd4;
  localparam logic [2:0] FRAME_STREAM   = 3'd5;
  localparam logic [2:0] FRAME_DISCARD  = 3'd6;

endpackage
