// Types shared by the labeler and the cluster table.
package clenc_front_pkg;

  // SIZES
  localparam int TAG_BITS = 5;
  localparam int HALF_PIXELS = 16;
  localparam int WINDOW = 18;  // previous-row columns -1 to 16 of a half
  localparam int RUNS = 8;     // most runs in a half
  localparam int RUN_BITS = 3;

  // STEP KINDS
  localparam logic [2:0] STEP_HALF = 3'd0;
  localparam logic [2:0] STEP_EMPTY = 3'd1;
  localparam logic [2:0] STEP_ROW_END = 3'd2;
  localparam logic [2:0] STEP_FRAME_START = 3'd3;
  localparam logic [2:0] STEP_FRAME_END = 3'd4;
  localparam logic [2:0] STEP_CONFIG = 3'd5;

  // One step of the join stage: a half segment, or an event of the stream.
  typedef struct packed {
    logic [2:0] kind;
    logic row_end;                           // the row before this step ends first
    logic gap;                               // the row end closes every cluster
    logic [8:0] row;
    logic [5:0] half;                        // segment and half
    logic [HALF_PIXELS-1:0] hits;
    logic [WINDOW-1:0][TAG_BITS-1:0] tags;   // index 0 is column -1
    logic [45:0] payload;                    // configuration data and address, or frame number
  } step_t;

  // The runs of a half, registered with its step.
  typedef struct packed {
    logic [RUNS-1:0][WINDOW-1:0] window;                 // previous-row columns of each run
    logic [HALF_PIXELS-1:0][RUN_BITS-1:0] pixel_run;     // run of each hit pixel
    logic [RUNS-1:0] untagged;                           // the run exists and its window holds no tag
    logic [WINDOW-1:0] tag_present;                      // previous-row columns that count for the join
  } runs_t;

  // Figures of an open cluster, kept at the record widths.
  typedef struct packed {
    logic [clenc_pkg::SIZE_BITS-1:0] size;
    logic [clenc_pkg::SUM_X_BITS-1:0] sum_x;
    logic [clenc_pkg::SUM_Y_BITS-1:0] sum_y;
    logic [clenc_pkg::COL_BITS-1:0] x_min;
    logic [clenc_pkg::COL_BITS-1:0] x_max;
    logic [clenc_pkg::ROW_BITS-1:0] y_min;
  } figures_t;

endpackage
