// ============================================================================
// sqm_pkg.sv : shared sizes and address map
// ============================================================================
package sqm_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int N_ENGINES      = 6;
  localparam int N_CONTEXTS     = 2 * N_ENGINES;
  localparam int N_LANES        = 4;
  localparam int N_CHAINS       = 21;

  // ---------------------------------------------------------------- reset values
  localparam logic [7:0] ALIGN_WORD_RESET   = 8'hB5;
  localparam logic [9:0] ALIGN_PERIOD_RESET = 10'd256;
  localparam logic [4:0] W_CHIPS_RESET      = 5'd20;

  // ---------------------------------------------------------------- address map
  localparam logic [15:0] GLOBAL_BASE   = 16'h0000;
  localparam logic [15:0] CONTEXT_BASE  = 16'h1000;
  localparam logic [15:0] ENGINE_WINDOW = 16'h4000;
  localparam logic [15:0] STATE_WINDOW  = 16'h8000;

  // ---------------------------------------------------------------- sample broadcast
  typedef struct packed {
    logic       tick;
    logic       period_start;
    logic       l1_valid;
    logic       l2_valid;
    logic [3:0] l1_i;
    logic [3:0] l1_q;
    logic [3:0] l2_i;
    logic [3:0] l2_q;
  } sample_t;

endpackage
