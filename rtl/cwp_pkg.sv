// ---------------------------------------------------------------
// cwp_pkg.sv  Shared sizes, formats and types
// ---------------------------------------------------------------
package cwp_pkg;

  // Sizes
  localparam int CHANNELS   = 8;
  localparam int ASFS       = 512;
  localparam int QUEUES     = 1024;
  localparam int CW_BYTES   = 1776;
  localparam int CW_WORDS   = 222;
  localparam int RING_WORDS = 256;
  localparam int PHY_LATENCY = 5;
  localparam int PB_CREDIT  = 64;
  localparam int PB_RETURN_LIMIT = 128;
  localparam int CLEAR_CYCLES = 256;

  // Descriptor fields
  typedef struct packed {
    logic [2:0]  reserved;
    logic        ecn_capable;
    logic [6:0]  ecn_offset;
    logic [15:0] enq_time;
    logic [10:0] len;
    logic [25:0] ptr;
  } descriptor_t;

  // Decision outcome
  typedef enum logic [1:0] {
    ACTION_NONE   = 2'd0,
    ACTION_SEND   = 2'd1,
    ACTION_MARK   = 2'd2,
    ACTION_DROP   = 2'd3
  } action_t;

  // Register addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_LFSR        = 10'h003;
  localparam logic [9:0] ADDR_STEP_THRESH = 10'h004;
  localparam logic [9:0] ADDR_PI_TARGET   = 10'h005;
  localparam logic [9:0] ADDR_PI_GAIN     = 10'h006;
  localparam logic [9:0] ADDR_COUPLING    = 10'h007;
  localparam logic [9:0] ADDR_LL_WEIGHT   = 10'h008;
  localparam logic [9:0] ADDR_SWEEP_GAP   = 10'h009;
  localparam logic [9:0] ADDR_RAMP_MIN    = 10'h00A;
  localparam logic [9:0] ADDR_MARKS       = 10'h010;
  localparam logic [9:0] ADDR_DROPS       = 10'h011;
  localparam logic [9:0] ADDR_STRAY       = 10'h012;
  localparam logic [9:0] ADDR_LINK_ERRORS = 10'h013;
  localparam logic [9:0] ADDR_RING_WORDS  = 10'h014;
  localparam logic [9:0] ADDR_LOOP_MAX    = 10'h015;
  localparam logic [9:0] ADDR_QSTATE_SEL  = 10'h018;
  localparam logic [9:0] ADDR_QSTATE_LO   = 10'h019;
  localparam logic [9:0] ADDR_QSTATE_HI   = 10'h01A;

  // Register reset values
  localparam logic [31:0] BLOCK_ID         = 32'h4357_00A1;
  localparam logic [31:0] LFSR_RESET       = 32'h6A09_E667;
  localparam logic [15:0] STEP_THRESH_RESET = 16'h0280;
  localparam logic [15:0] PI_TARGET_RESET  = 16'h1900;
  localparam logic [7:0]  ALPHA_RESET      = 8'h01;
  localparam logic [7:0]  BETA_RESET       = 8'h08;
  localparam logic [7:0]  COUPLING_RESET   = 8'h20;
  localparam logic [7:0]  LL_WEIGHT_RESET  = 8'h08;
  localparam logic [15:0] SWEEP_GAP_RESET  = 16'h0400;

endpackage
