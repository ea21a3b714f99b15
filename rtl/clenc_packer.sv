// Packs headers, records and trailers into 64-bit words from bit 63 down.
module clenc_packer
  import clenc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic in_valid,
  output logic in_take,
  input  logic [1:0] in_kind,
  input  logic [5:0] in_length,
  input  logic [51:0] in_bits,
  output logic word_valid,
  output logic [63:0] word_data,
  input  logic fifo_space
);

  localparam logic [7:0] HEADER_MARK = 8'hA5;
  localparam logic [7:0] TRAILER_MARK = 8'h5A;

  // A frame end takes up to three cycles: the end-of-records code with its padding,
  // the rest of a code that crossed into a new word, and the trailer.
  typedef enum logic [1:0] {
    CODE,
    SPILL,
    TRAILER
  } step_t;

  logic [5:0] pointer;              // bits already used in the open word
  logic [63:0] word;
  step_t step;
  logic [15:0] records;

  // PACKING
  logic [63:0] aligned;
  logic [127:0] shifted;
  logic [6:0] sum;
  logic [63:0] merged;

  always_comb begin
    if (in_kind == REC_FRAME_END)
      aligned = {in_bits[51:40], 52'd0};
    else
      aligned = {in_bits, 12'd0};
  end

  assign shifted = {aligned, 64'd0} >> pointer;
  assign sum = {1'b0, pointer} + {1'b0, in_length};
  assign merged = word | shifted[127:64];

  // STEP CONTROL
  logic active;
  logic is_cluster;
  logic is_start;
  logic is_end;
  logic spill;
  logic word_update;
  logic emit;
  logic [63:0] emit_data;
  logic [63:0] word_next;
  logic [5:0] pointer_next;

  assign active = in_valid && fifo_space;
  assign is_cluster = in_kind == REC_CLUSTER;
  assign is_start = in_kind == REC_FRAME_START;
  assign is_end = in_kind == REC_FRAME_END;
  assign spill = sum[6] && sum[5:0] != 6'd0;
  assign in_take = active && (!is_end || step == TRAILER);
  assign word_update = active && (is_cluster || (is_end && step != TRAILER));
  assign emit = active && (is_start || is_end || sum[6]);

  always_comb begin
    emit_data = merged;
    word_next = sum[6] ? shifted[63:0] : merged;
    pointer_next = sum[5:0];
    if (is_start) begin
      emit_data = {HEADER_MARK, in_bits[15:0], in_bits[17:16], 38'd0};
    end else if (is_end) begin
      case (step)
        CODE: begin
          word_next = spill ? shifted[63:0] : 64'd0;
          pointer_next = spill ? sum[5:0] : 6'd0;
        end
        SPILL: begin
          emit_data = word;
          word_next = 64'd0;
          pointer_next = 6'd0;
        end
        default: begin
          emit_data = {TRAILER_MARK, in_bits[39:24], records, in_bits[23:0]};
        end
      endcase
    end
  end

  // WORD REGISTER
  logic word_clock;

  clenc_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_update),
    .test_en(test_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      pointer <= '0;
    end else begin
      word <= word_next;
      pointer <= pointer_next;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= CODE;
      records <= '0;
    end else if (active) begin
      if (is_start)
        records <= '0;
      else if (is_cluster && records != 16'hFFFF)
        records <= records + 16'd1;
      if (is_end) begin
        case (step)
          CODE:
            step <= spill ? SPILL : TRAILER;
          SPILL:
            step <= TRAILER;
          default:
            step <= CODE;
        endcase
      end
    end
  end

  // OUTPUT WORD
  logic emit_clock;

  clenc_clock_gate u_emit_gate (
    .clk(clk),
    .enable(emit),
    .test_en(test_en),
    .gated_clk(emit_clock)
  );

  always_ff @(posedge emit_clock or negedge rst_n) begin
    if (!rst_n)
      word_data <= '0;
    else
      word_data <= emit_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= emit;
  end

endmodule
