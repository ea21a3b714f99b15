// Cluster finder and adaptive prefix-code encoder for a 1,024 x 512 pixel sensor.
module clenc
  import clenc_pkg::*;
  import clenc_front_pkg::*;
#(
  parameter int CT_ENTRIES = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_strobe,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [47:0] seg_data,
  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [63:0] pk_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCK AND RESET
  logic core_clk;
  logic port_rst_n;
  logic core_rst_n;

  clenc_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_clk(core_clk)
  );

  clenc_reset u_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n)
  );

  // The scan stage of the flow rewires these ports to the chains.
  assign scan_out = '0;

  // INPUT STAGE
  logic init_done;
  logic cmd_valid;
  logic cmd_ready;
  logic [47:0] cmd_data;
  logic [15:0] cmd_frame;
  logic cmd_config;
  logic cmd_close_before;
  logic cmd_open;
  logic cmd_new_row;
  logic cmd_row_end;
  logic cmd_adjacent;
  logic cmd_close_after;

  clenc_input u_input (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .init_done(init_done),
    .frame_strobe(frame_strobe),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_frame(cmd_frame),
    .cmd_config(cmd_config),
    .cmd_close_before(cmd_close_before),
    .cmd_open(cmd_open),
    .cmd_new_row(cmd_new_row),
    .cmd_row_end(cmd_row_end),
    .cmd_adjacent(cmd_adjacent),
    .cmd_close_after(cmd_close_after)
  );

  // LABELER
  logic step_valid;
  step_t step;
  logic [TAG_BITS-1:0] step_current_tag;
  runs_t step_runs;
  logic step_accept;
  logic [HALF_PIXELS-1:0] step_untaken;
  logic [HALF_PIXELS-1:0][TAG_BITS-1:0] half_tags;

  clenc_labeler u_labeler (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_frame(cmd_frame),
    .cmd_config(cmd_config),
    .cmd_close_before(cmd_close_before),
    .cmd_open(cmd_open),
    .cmd_new_row(cmd_new_row),
    .cmd_row_end(cmd_row_end),
    .cmd_adjacent(cmd_adjacent),
    .cmd_close_after(cmd_close_after),
    .step_valid(step_valid),
    .step(step),
    .step_current_tag(step_current_tag),
    .step_runs(step_runs),
    .step_accept(step_accept),
    .step_untaken(step_untaken),
    .half_tags(half_tags)
  );

  // OPEN-CLUSTER TABLE
  logic rec_valid;
  logic rec_ready;
  record_t rec;

  clenc_cluster_table #(
    .CT_ENTRIES(CT_ENTRIES)
  ) u_cluster_table (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .step_valid(step_valid),
    .step(step),
    .step_current_tag(step_current_tag),
    .step_runs(step_runs),
    .step_accept(step_accept),
    .step_untaken(step_untaken),
    .half_tags(half_tags),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec(rec)
  );

  // CENTROID AND SHAPE
  logic shape_valid;
  logic shape_ready;
  logic [1:0] shape_kind;
  logic [46:0] shape_data;

  clenc_centroid u_centroid (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec(rec),
    .out_valid(shape_valid),
    .out_ready(shape_ready),
    .out_kind(shape_kind),
    .out_data(shape_data)
  );

  // CODE SELECT
  logic code_valid;
  logic code_take;
  logic [1:0] code_kind;
  logic [5:0] code_length;
  logic [51:0] code_bits;

  clenc_code_select u_code_select (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .in_valid(shape_valid),
    .in_ready(shape_ready),
    .in_kind(shape_kind),
    .in_data(shape_data),
    .out_valid(code_valid),
    .out_take(code_take),
    .out_kind(code_kind),
    .out_length(code_length),
    .out_bits(code_bits),
    .init_done(init_done)
  );

  // PACKER AND OUTPUT FIFO
`ifdef CLENC_DEEP_FIFO
  localparam int FIFO_DEPTH = 512;  // deep-FIFO derivative
`else
  localparam int FIFO_DEPTH = 256;
`endif

  logic word_valid;
  logic [63:0] word_data;
  logic fifo_space;

  clenc_packer u_packer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .in_valid(code_valid),
    .in_take(code_take),
    .in_kind(code_kind),
    .in_length(code_length),
    .in_bits(code_bits),
    .word_valid(word_valid),
    .word_data(word_data),
    .fifo_space(fifo_space)
  );

  clenc_out_fifo #(
    .DEPTH(FIFO_DEPTH)
  ) u_out_fifo (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .port_rst_n(port_rst_n),
    .in_valid(word_valid),
    .in_data(word_data),
    .in_space(fifo_space),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data)
  );

endmodule
