// ============================================================================
// hrc_pkg.sv : shared types and sizes of Ouse-HRC
// ============================================================================

package hrc_pkg;

  // ---------------------------------------------------------------------------
  // Frame geometry
  // ---------------------------------------------------------------------------
  localparam int BEATS_PER_ROW = 1024;
  localparam int LINES         = 8;
  localparam int WINDOW_ROWS   = 9;
  localparam int WINDOW_BEATS  = 5;

  // ---------------------------------------------------------------------------
  // Configuration fields
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] thr_r;
    logic [11:0] thr_g;
    logic [11:0] thr_b;
    logic [11:0] height;
    logic [4:0]  decay;
    logic [4:0]  desat;
    logic [1:0]  phase;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    thr_r:  12'd4095,
    thr_g:  12'd4095,
    thr_b:  12'd4095,
    height: 12'd3072,
    decay:  5'd2,
    desat:  5'd16,
    phase:  2'd0
  };

  // ---------------------------------------------------------------------------
  // Output descriptor of a window event
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       out_valid;
    logic       out_sof;
    logic       out_last;
    logic       out_odd;
    logic       out_top;
    logic [9:0] out_col;
    logic [1:0] phase;
    logic [4:0] decay;
    logic [4:0] desat;
  } event_t;

  // ---------------------------------------------------------------------------
  // Pipeline depths in pix_clk cycles
  // ---------------------------------------------------------------------------
  localparam int SEARCH_LATENCY    = 2;
  localparam int WEIGHT_LATENCY    = 6;
  localparam int PROPAGATE_LATENCY = 2;
  localparam int RATIO_READ_AHEAD  = 2;

  // ---------------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------------
  localparam int MAX_DIRECTIONS = 12;

  // ---------------------------------------------------------------------------
  // Beat descriptors after the window
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       sof;
    logic       last;
    logic       odd;
    logic       top;
    logic [9:0] col;
    logic [1:0] phase;
    logic [4:0] decay;
    logic [4:0] desat;
  } beat_t;

  typedef struct packed {
    logic       sof;
    logic       last;
    logic       odd;
    logic [1:0] phase;
    logic [4:0] desat;
  } tail_t;

  // ---------------------------------------------------------------------------
  // Pixels, quads and ratios
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        flag;
    logic [11:0] value;
  } pixel_t;

  // Search grid: quad rows q-2 to q+2 (half quads in the outer two) by
  // quads x-3 to x+4 of quad 0 of the output beat. An unclipped whole quad
  // gives both ratios, an unclipped half quad only its own, with the other
  // field 0.
  localparam int GRID_ROWS    = 5;
  localparam int GRID_COLUMNS = 8;
  localparam int GRID_CENTER_ROW = 2;
  localparam int GRID_CENTER_QUAD = 3;

  typedef struct packed {
    logic       has_rg;
    logic       has_bg;
    logic [7:0] rg;
    logic [7:0] bg;
  } candidate_t;

  typedef struct packed {
    logic [7:0] lr;
    logic [7:0] lg;
    logic [7:0] lb;
    logic       cr;
    logic       cg;
    logic       cb;
    logic [7:0] rg;
    logic [7:0] bg;
  } quad_t;

  typedef struct packed {
    logic [4:0] weight_rg;
    logic [4:0] weight_bg;
    logic [7:0] rg;
    logic [7:0] bg;
  } vote_t;

  typedef struct packed {
    logic [7:0] rg;
    logic [7:0] bg;
    logic [4:0] conf;
  } state_t;

  typedef struct packed {
    logic [5:0] gain;
    logic [4:0] gradient;
    logic [4:0] conf;
    logic [7:0] bg;
    logic [7:0] rg;
  } ratio_word_t;

  // ---------------------------------------------------------------------------
  // Ingress stream word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        last;
    logic [1:0]  user;
    logic [47:0] data;
  } stream_t;

endpackage
