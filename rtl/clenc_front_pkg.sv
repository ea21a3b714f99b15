// Types shared by the labeler and the cluster table.
package clenc_front_pkg;

  // SIZES
  localparam int TAG_BITS = 5;
  localparam int HALF_PIXELS = 16;
  localparam int WINDOW = 18;  // previous-row columns -1 to 16 of a half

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

endpackage
