// ============================================================================
// gemm_pkg.sv -- engine parameters and shared types
// ============================================================================

package gemm_pkg;

  // Array size
  localparam int K           = 8;
  localparam int SLICES_BEAT = 8 / K;
  localparam int SLICE_W     = 64 * K;
  localparam int LANE_OP_W   = 2 * 8 * K;
  localparam int CONTEXTS    = 4;

  // Formats
  localparam logic FMT_E4M3 = 1'b0;
  localparam logic FMT_E5M2 = 1'b1;

  // Tile control bits
  localparam int CTRL_W     = 6;
  localparam int CTRL_VALID = 0;
  localparam int CTRL_BLOCK = 1;
  localparam int CTRL_FIRST = 2;
  localparam int CTRL_LAST  = 3;
  localparam int CTRL_AFMT  = 4;
  localparam int CTRL_BFMT  = 5;

  // Command opcodes
  localparam logic [7:0] OP_WRITE_REG  = 8'h01;
  localparam logic [7:0] OP_READ_REG   = 8'h02;
  localparam logic [7:0] OP_WRITE_HIST = 8'h03;
  localparam logic [7:0] OP_READ_HIST  = 8'h04;
  localparam logic [7:0] OP_RUN        = 8'h05;
  localparam logic [7:0] OP_SYNC       = 8'h06;

  // Response kinds
  localparam logic [7:0] RSP_REG_DATA  = 8'h01;
  localparam logic [7:0] RSP_HIST_DATA = 8'h02;
  localparam logic [7:0] RSP_JOB_DONE  = 8'h03;
  localparam logic [7:0] RSP_SYNC_DONE = 8'h04;
  localparam logic [7:0] RSP_ERROR     = 8'h0E;

  // Error codes
  localparam logic [7:0] ERR_BAD_OPCODE   = 8'd1;
  localparam logic [7:0] ERR_BAD_REGISTER = 8'd2;
  localparam logic [7:0] ERR_BAD_LENGTH   = 8'd3;
  localparam logic [7:0] ERR_REFUSED_RUN  = 8'd4;

  // Register indices
  localparam logic [7:0] REG_FORMAT     = 8'h00;
  localparam logic [7:0] REG_SCALE_A    = 8'h01;
  localparam logic [7:0] REG_SCALE_B    = 8'h02;
  localparam logic [7:0] REG_STEPS      = 8'h03;
  localparam logic [7:0] REG_PAIRS      = 8'h04;
  localparam logic [7:0] REG_TENSOR     = 8'h05;
  localparam logic [7:0] REG_ROW_BASE   = 8'h06;
  localparam logic [7:0] REG_ROW_STRIDE = 8'h07;
  localparam logic [7:0] REG_COL_BASE   = 8'h08;
  localparam logic [7:0] REG_COL_STRIDE = 8'h09;
  localparam logic [7:0] REG_HIST_STATE = 8'h10;
  localparam logic [7:0] REG_INFO       = 8'h20;

  // Bank ports
  localparam int BANKS       = 8;
  localparam int BANK_ADDR_W = 12;
  localparam int QUEUE_DEPTH = 8;

  // Pair descriptor, from the feeders to the output path
  typedef struct packed {
    logic [1:0]        ctx;
    logic              last_pair;
    logic              out_fmt;
    logic signed [8:0] scale_sum;
    logic signed [7:0] so;
    logic [1:0][11:0]  row_addr;
    logic [1:0][11:0]  col_addr;
  } pair_desc_t;

  // Started job, from the control unit to the feeders
  typedef struct packed {
    logic [1:0]        ctx;
    logic [11:0]       steps;
    logic [15:0]       pairs;
    logic              a_fmt;
    logic              b_fmt;
    logic              out_fmt;
    logic signed [8:0] scale_sum;
    logic signed [7:0] so;
    logic [11:0]       row_base;
    logic [11:0]       row_stride;
    logic [11:0]       col_base;
    logic [11:0]       col_stride;
  } job_t;

endpackage
