// Segment bus input stage: port registers, skid buffer, frame and row tracking.
module clenc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        init_done,
  input  logic        frame_strobe,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [47:0] seg_data,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [47:0] cmd_data,
  output logic [15:0] cmd_frame,
  output logic        cmd_config,
  output logic        cmd_close_before,
  output logic        cmd_open,
  output logic        cmd_new_row,
  output logic        cmd_row_end,
  output logic        cmd_adjacent,
  output logic        cmd_close_after
);

  // PORT REGISTERS
  logic        valid_q;
  logic [47:0] data_q;
  logic        strobe_q;
  logic        ready_q;
  logic        ready_seen_q;  // seg_ready as sampled with valid_q

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
      strobe_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q <= seg_valid;
      data_q <= seg_data;
      strobe_q <= frame_strobe;
      ready_seen_q <= ready_q;
    end
  end

  // FRAME COUNTER
  logic [15:0] frame_count_q;
  logic [15:0] frame_sample;

  assign frame_sample = frame_count_q + {15'd0, strobe_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_sample;
    end
  end

  // SKID BUFFER
  logic        took;
  logic        pop;
  logic [1:0]  count_q;
  logic [47:0] buffer_data_q [2];
  logic [15:0] buffer_frame_q [2];
  logic [1:0]  items;
  logic [1:0]  left;
  logic        ready_next;

  assign took = valid_q & ready_seen_q;
  assign cmd_valid = (count_q != 2'd0) | took;
  assign pop = cmd_valid & cmd_ready;
  assign cmd_data = (count_q != 2'd0) ? buffer_data_q[0] : data_q;
  assign cmd_frame = (count_q != 2'd0) ? buffer_frame_q[0] : frame_sample;

  assign items = count_q + {1'b0, took};
  assign left = items - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      buffer_data_q[0] <= '0;
      buffer_data_q[1] <= '0;
      buffer_frame_q[0] <= '0;
      buffer_frame_q[1] <= '0;
    end else begin
      count_q <= left;
      if (pop) begin
        if (count_q == 2'd2) begin
          buffer_data_q[0] <= buffer_data_q[1];
          buffer_frame_q[0] <= buffer_frame_q[1];
        end else begin
          buffer_data_q[0] <= data_q;
          buffer_frame_q[0] <= frame_sample;
        end
        buffer_data_q[1] <= data_q;
        buffer_frame_q[1] <= frame_sample;
      end else if (count_q == 2'd0) begin
        buffer_data_q[0] <= data_q;
        buffer_frame_q[0] <= frame_sample;
      end else if (count_q == 2'd1) begin
        buffer_data_q[1] <= data_q;
        buffer_frame_q[1] <= frame_sample;
      end
    end
  end

  // Ready is registered, so it must leave room for the transfer that may land at
  // the next edge and for the one after it.
  assign ready_next = init_done & ({1'b0, left} + {2'd0, ready_q} <= 3'd1);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign seg_ready = ready_q;

  // FRAME AND ROW TRACKING
  logic       frame_open_q;
  logic [8:0] last_row_q;
  logic [1:0] kind;
  logic [8:0] row;
  logic       same_row;
  logic       next_row;

  assign kind = cmd_data[47:46];
  assign row = cmd_data[45:37];
  assign same_row = row == last_row_q;
  assign next_row = (row == last_row_q + 9'd1) & (last_row_q != 9'd511);

  assign cmd_config = kind == 2'd3;
  assign cmd_close_before = (kind == 2'd1) & frame_open_q;
  assign cmd_open = ~cmd_config & ((kind == 2'd1) | ~frame_open_q);
  assign cmd_new_row = ~cmd_config & (cmd_open | ~same_row);
  assign cmd_row_end = ~cmd_config & ~cmd_open & ~same_row;
  assign cmd_adjacent = cmd_row_end & next_row;
  assign cmd_close_after = kind == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      last_row_q <= '0;
    end else if (pop & ~cmd_config) begin
      frame_open_q <= ~cmd_close_after;
      last_row_q <= row;
    end
  end

endmodule
