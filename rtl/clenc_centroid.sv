// Quarter-pixel centroid and shape index of each cluster, with other tokens passed in order.
module clenc_centroid
  import clenc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic rec_valid,
  output logic rec_ready,
  input  record_t rec,
  output logic out_valid,
  input  logic out_ready,
  output logic [1:0] out_kind,
  output logic [46:0] out_data    // cluster {shape, xq, yq, size}, else payload[45:0]
);

  localparam int BITS = 12;          // quotient bits of either divider
  localparam int STAGES = 1 + BITS / 2;   // a seed stage, then two quotient bits a stage

  // One radix-4 step. The remainder is compared with n, 2n and 3n at once, so a stage
  // holds a single subtraction in depth. It returns the quotient digit and the new remainder.
  function automatic logic [17:0] divide_step(input logic [15:0] remainder, input logic [1:0] dividend_bits,
                                              input logic [15:0] divisor);
    logic [18:0] trial;
    logic [18:0] minus_one;
    logic [18:0] minus_two;
    logic [18:0] minus_three;
    trial = {1'b0, remainder, dividend_bits};
    minus_one = trial - {3'b000, divisor};
    minus_two = trial - {2'b00, divisor, 1'b0};
    minus_three = trial - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    if (!minus_three[18])
      return {2'd3, minus_three[15:0]};
    if (!minus_two[18])
      return {2'd2, minus_two[15:0]};
    if (!minus_one[18])
      return {2'd1, minus_one[15:0]};
    return {2'd0, trial[15:0]};
  endfunction

  function automatic logic [7:0] shape_of(input cluster_t cluster);
    logic [2:0] size_class;
    logic [9:0] width;
    logic [8:0] height;
    logic [2:0] width_class;
    logic [1:0] height_class;
    size_class = 3'd0;
    for (int position = 1; position < 8; position++) begin
      if ((cluster.size >> position) != 16'd0)
        size_class = 3'(position);
    end
    width = cluster.x_max - cluster.x_min;
    height = cluster.y_max - cluster.y_min;
    width_class = (width > 10'd7) ? 3'd7 : width[2:0];
    height_class = (height > 9'd3) ? 2'd3 : height[1:0];
    if ({size_class, width_class, height_class} == 8'd255)
      return 8'd254;
    return {size_class, width_class, height_class};
  endfunction

  // TOKEN FLOW
  logic advance;
  logic [STAGES-1:0] valid;         // the last stage is the output register
  logic [STAGES-1:0] valid_in;

  assign advance = !valid[STAGES-1] || out_ready;
  assign rec_ready = advance;
  assign out_valid = valid[STAGES-1];
  assign valid_in = {valid[STAGES-2:0], rec_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (advance)
      valid <= valid_in;
  end

  // STAGE INPUTS
  cluster_t cluster;
  logic [STAGES-1:0][1:0] kind_in;
  logic [STAGES-1:0][15:0] divisor_in;
  logic [STAGES-1:0][15:0] remainder_x_in;
  logic [STAGES-1:0][15:0] remainder_y_in;
  logic [STAGES-1:0][BITS-1:0] digits_x_in;    // dividend bits still to use, then quotient bits
  logic [STAGES-1:0][BITS-1:0] digits_y_in;
  logic [STAGES-1:0] overflow_x_in;
  logic [STAGES-1:0] overflow_y_in;
  logic [STAGES-1:0][7:0] shape_in;
  logic [STAGES-1:0] stage_clock;

  assign cluster = rec.payload;
  assign kind_in[0] = rec.kind;

  // The high sum bits seed the remainder. The y divider starts one bit higher, so
  // that both run 12 steps. A quotient above the clamp shows as a high part of the
  // dividend not below the divisor.
  always_comb begin
    if (rec.kind == REC_CLUSTER) begin
      divisor_in[0] = cluster.size;
      remainder_x_in[0] = cluster.sum_x[25:10];
      remainder_y_in[0] = {1'b0, cluster.sum_y[24:10]};
    end else begin
      divisor_in[0] = rec.payload[15:0];
      remainder_x_in[0] = rec.payload[31:16];
      remainder_y_in[0] = {2'b00, rec.payload[45:32]};
    end
  end

  assign digits_x_in[0] = {cluster.sum_x[9:0], 2'b00};
  assign digits_y_in[0] = {cluster.sum_y[9:0], 2'b00};
  assign overflow_x_in[0] = cluster.sum_x[25:10] >= cluster.size;
  assign overflow_y_in[0] = cluster.sum_y[24:9] >= cluster.size;
  assign shape_in[0] = shape_of(cluster);

  // DIVIDER STAGES
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic is_cluster;
    logic [15:0] remainder_x_next;
    logic [15:0] remainder_y_next;
    logic [BITS-1:0] digits_x_next;
    logic [BITS-1:0] digits_y_next;

    assign is_cluster = kind_in[stage] == REC_CLUSTER;

    if (stage == 0) begin : gen_seed
      assign remainder_x_next = remainder_x_in[stage];
      assign remainder_y_next = remainder_y_in[stage];
      assign digits_x_next = digits_x_in[stage];
      assign digits_y_next = digits_y_in[stage];
    end else begin : gen_step
      logic [17:0] result_x;
      logic [17:0] result_y;

      assign result_x = divide_step(remainder_x_in[stage], digits_x_in[stage][BITS-1 -: 2], divisor_in[stage]);
      assign result_y = divide_step(remainder_y_in[stage], digits_y_in[stage][BITS-1 -: 2], divisor_in[stage]);
      assign remainder_x_next = is_cluster ? result_x[15:0] : remainder_x_in[stage];
      assign remainder_y_next = is_cluster ? result_y[15:0] : remainder_y_in[stage];
      assign digits_x_next = {digits_x_in[stage][BITS-3:0], result_x[17:16]};
      assign digits_y_next = {digits_y_in[stage][BITS-3:0], result_y[17:16]};
    end

    clenc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(advance && valid_in[stage]),
      .test_en(test_en),
      .gated_clk(stage_clock[stage])
    );

    if (stage < STAGES - 1) begin : gen_register
      logic [1:0] kind;
      logic [15:0] divisor;
      logic [15:0] remainder_x;
      logic [15:0] remainder_y;
      logic [BITS-1:0] digits_x;
      logic [BITS-1:0] digits_y;
      logic overflow_x;
      logic overflow_y;
      logic [7:0] shape;

      always_ff @(posedge stage_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          kind <= '0;
          divisor <= '0;
          remainder_x <= '0;
          remainder_y <= '0;
          digits_x <= '0;
          digits_y <= '0;
          overflow_x <= 1'b0;
          overflow_y <= 1'b0;
          shape <= '0;
        end else begin
          kind <= kind_in[stage];
          divisor <= divisor_in[stage];
          remainder_x <= remainder_x_next;
          remainder_y <= remainder_y_next;
          digits_x <= digits_x_next;
          digits_y <= digits_y_next;
          overflow_x <= overflow_x_in[stage];
          overflow_y <= overflow_y_in[stage];
          shape <= shape_in[stage];
        end
      end

      assign kind_in[stage+1] = kind;
      assign divisor_in[stage+1] = divisor;
      assign remainder_x_in[stage+1] = remainder_x;
      assign remainder_y_in[stage+1] = remainder_y;
      assign digits_x_in[stage+1] = digits_x;
      assign digits_y_in[stage+1] = digits_y;
      assign overflow_x_in[stage+1] = overflow_x;
      assign overflow_y_in[stage+1] = overflow_y;
      assign shape_in[stage+1] = shape;
    end else begin : gen_output
      logic [11:0] xq;
      logic [10:0] yq;
      logic [46:0] data_next;

      assign xq = digits_x_next | {12{overflow_x_in[stage]}};
      assign yq = digits_y_next[10:0] | {11{overflow_y_in[stage]}};

      always_comb begin
        if (is_cluster)
          data_next = {shape_in[stage], xq, yq, divisor_in[stage]};
        else
          data_next = {1'b0, remainder_y_in[stage][13:0], remainder_x_in[stage], divisor_in[stage]};
      end

      always_ff @(posedge stage_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          out_kind <= '0;
          out_data <= '0;
        end else begin
          out_kind <= kind_in[stage];
          out_data <= data_next;
        end
      end
    end
  end

endmodule
