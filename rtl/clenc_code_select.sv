// Shape counts, code look-up and the choice of the serving code in each frame gap.
module clenc_code_select
  import clenc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_kind,
  input  logic [46:0] in_data,      // cluster {shape, xq, yq, size}, else payload[45:0]
  output logic out_valid,
  input  logic out_take,
  output logic [1:0] out_kind,
  output logic [5:0] out_length,    // bits to pack
  output logic [51:0] out_bits,     // record from bit 51 down, or the frame-end code, frame, dropped and refused
  output logic init_done
);

  localparam int QUEUE_DEPTH = 5;   // tokens in flight plus one, for one token per cycle
  localparam int COST_BITS = 44;

  typedef enum logic [2:0] {
    INIT,
    RUN,
    DRAIN,
    SWEEP,
    FINISH,
    CHOOSE
  } state_t;

  state_t state;
  state_t state_next;
  logic [7:0] sweep_address;
  logic [1:0] candidate;
  logic [1:0] serving;

  // INPUT
  logic accept;
  logic [7:0] in_shape;
  logic queue_token;
  logic frame_end_taken;
  logic config_taken;

  assign accept = in_valid && in_ready;
  assign in_shape = in_data[46:39];
  assign queue_token = accept && in_kind != REC_CONFIG;
  assign frame_end_taken = accept && in_kind == REC_FRAME_END;
  assign config_taken = accept && in_kind == REC_CONFIG;

  // CONFIGURATION
  logic [3:0] eligible;
  logic [7:0] refused;
  logic entry_write;
  logic [1:0] entry_candidate;
  logic [7:0] entry_shape;
  logic [15:0] entry_value;

  clenc_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(config_taken),
    .address(in_data[13:0]),
    .data(in_data[29:14]),
    .frame_end(frame_end_taken),
    .serving(serving),
    .eligible(eligible),
    .refused(refused),
    .entry_write(entry_write),
    .entry_candidate(entry_candidate),
    .entry_shape(entry_shape),
    .entry_value(entry_value)
  );

  // TOKEN STAGES
  logic stage1_valid;
  logic [1:0] stage1_kind;
  logic [39:0] stage1_data;
  logic stage2_valid;
  logic [1:0] stage2_kind;
  logic [39:0] stage2_data;
  logic [7:0] stage2_address;
  logic stage3_valid;
  logic [1:0] stage3_kind;
  logic [39:0] stage3_data;
  logic [7:0] stage3_address;
  logic stage1_cluster;
  logic stage2_cluster;
  logic stage3_cluster;
  logic [39:0] stage1_data_next;

  assign stage1_cluster = stage1_valid && stage1_kind == REC_CLUSTER;
  assign stage2_cluster = stage2_valid && stage2_kind == REC_CLUSTER;
  assign stage3_cluster = stage3_valid && stage3_kind == REC_CLUSTER;

  always_comb begin
    case (in_kind)
      REC_CLUSTER:
        stage1_data_next = {1'b0, in_data[38:0]};
      REC_FRAME_END:
        stage1_data_next = {in_data[15:0], in_data[31:16], refused};
      default:
        stage1_data_next = {22'd0, serving, in_data[15:0]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= queue_token;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_kind <= '0;
      stage1_data <= '0;
    end else if (queue_token) begin
      stage1_kind <= in_kind;
      stage1_data <= stage1_data_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_kind <= '0;
      stage2_data <= '0;
      stage3_kind <= '0;
      stage3_data <= '0;
    end else begin
      stage2_kind <= stage1_kind;
      stage2_data <= stage1_data;
      stage3_kind <= stage2_kind;
      stage3_data <= stage2_data;
    end
  end

  // SHAPE COUNTS
  // A cluster reads its count in stage 1, holds it in stage 3 and writes the
  // increment one cycle later. A cluster of the same shape up to three cycles
  // behind reads before that write lands, so it takes the newer value from the
  // pipeline instead. At three cycles its read would fall on the edge of the
  // write, which the macro leaves undefined, so that read is not issued.
  logic count_read_enable;
  logic [7:0] count_read_address;
  logic [31:0] count_read_data;
  logic count_write_enable;
  logic [7:0] count_write_address;
  logic [31:0] count_write_data;
  logic [31:0] previous_write_data;
  logic [31:0] count_value;
  logic [31:0] count_increment;
  logic [31:0] count_forward;
  logic match_newest;
  logic match_middle;
  logic match_oldest;
  logic sweep_read;
  logic sweep_data;
  logic sweep_value;
  logic sweep_product;

  clenc_sram_2p_256x32 u_count (
    .clk(clk),
    .read_enable(count_read_enable),
    .read_address(count_read_address),
    .read_data(count_read_data),
    .write_enable(count_write_enable),
    .write_address(count_write_address),
    .write_data(count_write_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read_enable <= 1'b0;
      count_read_address <= '0;
    end else if (state == SWEEP) begin
      count_read_enable <= 1'b1;
      count_read_address <= sweep_address;
    end else if (accept && in_kind == REC_CLUSTER) begin
      count_read_enable <= !(stage3_cluster && stage3_address == in_shape);
      count_read_address <= in_shape;
    end else begin
      count_read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_address <= '0;
      stage3_address <= '0;
      match_newest <= 1'b0;
      match_middle <= 1'b0;
      match_oldest <= 1'b0;
    end else begin
      stage2_address <= count_read_address;
      stage3_address <= stage2_address;
      match_newest <= stage1_cluster && stage2_cluster && count_read_address == stage2_address;
      match_middle <= stage1_cluster && stage3_cluster && count_read_address == stage3_address;
      match_oldest <= stage1_cluster && count_write_enable && count_read_address == count_write_address;
    end
  end

  assign count_increment = (&count_value) ? count_value : count_value + 32'd1;

  always_comb begin
    if (match_newest)
      count_forward = count_increment;
    else if (match_middle)
      count_forward = count_write_data;
    else
      count_forward = previous_write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_value <= '0;
    else if (match_newest || match_middle || match_oldest)
      count_value <= count_forward;
    else
      count_value <= count_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write_enable <= 1'b0;
      count_write_address <= '0;
      count_write_data <= '0;
    end else if (state == INIT) begin
      count_write_enable <= 1'b1;
      count_write_address <= sweep_address;
      count_write_data <= '0;
    end else if (stage3_cluster) begin
      count_write_enable <= 1'b1;
      count_write_address <= stage3_address;
      count_write_data <= count_increment;
    end else if (sweep_value) begin
      count_write_enable <= 1'b1;
      count_write_address <= stage3_address;
      count_write_data <= count_value >> 1;
    end else begin
      count_write_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_write_data <= '0;
    else
      previous_write_data <= count_write_data;
  end

  // CODE TABLE
  // Candidate k sits in bits 16k+15 to 16k. Every token uses the port in its own
  // stage-1 cycle, so look-ups and accepted writes never meet.
  logic codes_enable;
  logic codes_read;
  logic codes_write;
  logic [7:0] codes_address;
  logic [15:0] codes_entry;
  logic [3:0] codes_lanes;
  logic [63:0] codes_read_data;
  logic [63:0] codes_word;
  logic [63:0] codes_mask;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_mask
    assign codes_mask[16*lane +: 16] = {16{codes_lanes[lane]}};
  end

  clenc_sram_256x64 u_codes (
    .clk(clk),
    .enable(codes_enable),
    .read_enable(codes_read),
    .write_enable(codes_write),
    .address(codes_address),
    .write_data({4{codes_entry}}),
    .write_mask(codes_mask),
    .read_data(codes_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codes_enable <= 1'b0;
      codes_read <= 1'b0;
      codes_write <= 1'b0;
      codes_address <= '0;
      codes_entry <= '0;
      codes_lanes <= '0;
    end else if (state == INIT) begin
      codes_enable <= 1'b1;
      codes_read <= 1'b0;
      codes_write <= 1'b1;
      codes_address <= sweep_address;
      codes_entry <= {4'd8, 4'd0, sweep_address};
      codes_lanes <= 4'b1111;
    end else if (state == SWEEP || (accept && in_kind == REC_CLUSTER)) begin
      codes_enable <= 1'b1;
      codes_read <= 1'b1;
      codes_write <= 1'b0;
      codes_address <= (state == SWEEP) ? sweep_address : in_shape;
    end else if (frame_end_taken) begin
      codes_enable <= 1'b1;
      codes_read <= 1'b1;
      codes_write <= 1'b0;
      codes_address <= 8'd255;
    end else if (entry_write) begin
      codes_enable <= 1'b1;
      codes_read <= 1'b0;
      codes_write <= 1'b1;
      codes_address <= entry_shape;
      codes_entry <= entry_value;
      codes_lanes <= 4'b0001 << entry_candidate;
    end else begin
      codes_enable <= 1'b0;
      codes_read <= 1'b0;
      codes_write <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      codes_word <= '0;
    else
      codes_word <= codes_read_data;
  end

  // COSTING
  // Each shape's products are registered before they are added, to keep the
  // multiply and the wide add in separate cycles.
  logic [COST_BITS-1:0] cost [4];
  logic [35:0] product [4];
  logic [COST_BITS-1:0] best_cost;
  logic [1:0] best_candidate;
  logic best_found;
  logic take_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      sweep_data <= 1'b0;
      sweep_value <= 1'b0;
      sweep_product <= 1'b0;
    end else begin
      sweep_read <= state == SWEEP;
      sweep_data <= sweep_read;
      sweep_value <= sweep_data;
      sweep_product <= sweep_value;
    end
  end

  // The cost gate also opens in DRAIN, where the costs clear.
  logic product_enable;
  logic product_clock;
  logic cost_enable;
  logic cost_clock;

  assign product_enable = sweep_value;
  assign cost_enable = sweep_product || state == DRAIN;

  clenc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_en(test_en),
    .gated_clk(product_clock)
  );

  clenc_clock_gate u_cost_gate (
    .clk(clk),
    .enable(cost_enable),
    .test_en(test_en),
    .gated_clk(cost_clock)
  );

  for (genvar index = 0; index < 4; index++) begin : gen_cost
    always_ff @(posedge product_clock or negedge rst_n) begin
      if (!rst_n)
        product[index] <= '0;
      else if (sweep_value)
        product[index] <= count_value * codes_word[16*index+12 +: 4];
    end

    always_ff @(posedge cost_clock or negedge rst_n) begin
      if (!rst_n)
        cost[index] <= '0;
      else if (state == DRAIN)
        cost[index] <= '0;
      else if (sweep_product)
        cost[index] <= cost[index] + COST_BITS'(product[index]);
    end
  end

  // Candidates are taken in index order and only a strictly lower cost wins,
  // so a tie goes to the lower index.
  assign take_candidate = eligible[candidate] && (!best_found || cost[candidate] < best_cost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_cost <= '0;
      best_candidate <= '0;
      best_found <= 1'b0;
      serving <= '0;
    end else if (state == FINISH) begin
      best_found <= 1'b0;
    end else if (state == CHOOSE) begin
      if (take_candidate) begin
        best_cost <= cost[candidate];
        best_candidate <= candidate;
        best_found <= 1'b1;
      end
      if (candidate == 2'd3)
        serving <= take_candidate ? candidate : best_candidate;
    end
  end

  // SEQUENCE
  logic increments_pending;
  logic sweep_busy;

  assign increments_pending = stage1_cluster || stage2_cluster || stage3_cluster || count_write_enable;
  assign sweep_busy = sweep_read || sweep_data || sweep_value || sweep_product;

  always_comb begin
    state_next = state;
    case (state)
      INIT:
        if (sweep_address == 8'd255)
          state_next = RUN;
      RUN:
        if (frame_end_taken)
          state_next = DRAIN;
      DRAIN:
        if (!increments_pending)
          state_next = SWEEP;
      SWEEP:
        if (sweep_address == 8'd255)
          state_next = FINISH;
      FINISH:
        if (!sweep_busy)
          state_next = CHOOSE;
      CHOOSE:
        if (candidate == 2'd3)
          state_next = RUN;
      default:
        state_next = INIT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
      sweep_address <= '0;
      candidate <= '0;
      init_done <= 1'b0;
    end else begin
      state <= state_next;
      if (state == INIT || state == SWEEP)
        sweep_address <= sweep_address + 8'd1;
      if (state == CHOOSE)
        candidate <= candidate + 2'd1;
      if (state == INIT && state_next == RUN)
        init_done <= 1'b1;
    end
  end

  // RECORD ALIGNMENT
  // The code entry's length is known only here, so the record is shifted to the
  // top of the word before it is queued, and the packer needs a single shifter.
  logic [15:0] lane_entry;
  logic [3:0] code_length;
  logic [63:0] shift_source;
  logic [63:0] aligned;
  logic [1:0] aligned_kind;
  logic [5:0] aligned_length;
  logic [51:0] aligned_bits;

  assign lane_entry = codes_word[16*serving +: 16];
  assign code_length = lane_entry[15:12];
  assign aligned_kind = stage3_kind;

  always_comb begin
    if (stage3_kind == REC_CLUSTER)
      shift_source = {lane_entry[11:0], stage3_data[38:0], 13'd0};
    else
      shift_source = {lane_entry[11:0], 52'd0};
    aligned = shift_source << (4'd12 - code_length);
    case (stage3_kind)
      REC_CLUSTER: begin
        aligned_length = 6'd39 + 6'(code_length);
        aligned_bits = aligned[63:12];
      end
      REC_FRAME_END: begin
        aligned_length = 6'(code_length);
        aligned_bits = {aligned[63:52], stage3_data};
      end
      default: begin
        aligned_length = 6'd0;
        aligned_bits = {12'd0, stage3_data};
      end
    endcase
  end

  // OUTPUT QUEUE
  logic [1:0] queue_kind [QUEUE_DEPTH];
  logic [5:0] queue_length [QUEUE_DEPTH];
  logic [51:0] queue_bits [QUEUE_DEPTH];
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [2:0] queue_count;
  logic dequeue;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;

  assign out_valid = queue_count != 3'd0;
  assign dequeue = out_valid && out_take;

  // The head is picked by comparison, so a slot number past the end reads as zero.
  always_comb begin
    out_kind = '0;
    out_length = '0;
    out_bits = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_slot == 3'(slot)) begin
        out_kind = queue_kind[slot];
        out_length = queue_length[slot];
        out_bits = queue_bits[slot];
      end
    end
  end

  logic [QUEUE_DEPTH-1:0] queue_enable;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_queue
    logic queue_clock;

    assign queue_enable[slot] = stage3_valid && write_slot == 3'(slot);

    clenc_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_enable[slot]),
      .test_en(test_en),
      .gated_clk(queue_clock)
    );

    always_ff @(posedge queue_clock or negedge rst_n) begin
      if (!rst_n) begin
        queue_kind[slot] <= '0;
        queue_length[slot] <= '0;
        queue_bits[slot] <= '0;
      end else if (stage3_valid && write_slot == 3'(slot)) begin
        queue_kind[slot] <= aligned_kind;
        queue_length[slot] <= aligned_length;
        queue_bits[slot] <= aligned_bits;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
    end else begin
      if (stage3_valid)
        write_slot <= (write_slot == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_slot + 3'd1;
      if (dequeue)
        read_slot <= (read_slot == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_slot + 3'd1;
      queue_count <= queue_count + 3'(stage3_valid) - 3'(dequeue);
    end
  end

  // Ready is a register. It allows a token only if the queue keeps a place for
  // it after every token already in the stages has arrived.
  assign occupancy = queue_count + 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid);
  assign occupancy_next = occupancy + 3'(queue_token) - 3'(dequeue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= state_next == RUN && occupancy_next < 3'(QUEUE_DEPTH);
  end

  // CHECKS
  // Simulation only. A random start can begin with the internal reset
  // released, and a scan shift leaves any contents, so the checks wait for
  // a reset after either.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (test_en) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Gate enables cover every load and clear of their banks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !test_en) begin
      assert (!sweep_value || product_enable);
      assert (!(sweep_product || state == DRAIN) || cost_enable);
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        assert (!(stage3_valid && write_slot == 3'(slot)) || queue_enable[slot]);
      end
    end
  end
`endif

endmodule
