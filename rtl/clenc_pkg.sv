// Shared widths and the record stream between the cluster table and the back end.
package clenc_pkg;

  // RECORD STREAM KINDS
  localparam logic [1:0] REC_CLUSTER = 2'd0;
  localparam logic [1:0] REC_FRAME_START = 2'd1;
  localparam logic [1:0] REC_FRAME_END = 2'd2;
  localparam logic [1:0] REC_CONFIG = 2'd3;

  // CLUSTER FIGURES
  localparam int SIZE_BITS = 16;
  localparam int SUM_X_BITS = 26;
  localparam int SUM_Y_BITS = 25;
  localparam int COL_BITS = 10;
  localparam int ROW_BITS = 9;

  typedef struct packed {
    logic [SIZE_BITS-1:0] size;
    logic [SUM_X_BITS-1:0] sum_x;
    logic [SUM_Y_BITS-1:0] sum_y;
    logic [COL_BITS-1:0] x_min;
    logic [COL_BITS-1:0] x_max;
    logic [ROW_BITS-1:0] y_min;
    logic [ROW_BITS-1:0] y_max;
  } cluster_t;

  localparam int PAYLOAD_BITS = $bits(cluster_t);

  // Frame start: payload[15:0] frame number.
  // Frame end: payload[15:0] frame number, payload[31:16] dropped hits.
  // Configuration: payload[13:0] address, payload[45:14] data.
  typedef struct packed {
    logic [1:0] kind;
    logic [PAYLOAD_BITS-1:0] payload;
  } record_t;

  // CONFIGURATION ADDRESSES
  localparam logic [13:0] ADDR_CTRL = 14'h0000;
  localparam logic [13:0] ADDR_COMMIT = 14'h0001;
  localparam logic [13:0] ADDR_CODE_BASE = 14'h0400;

endpackage
