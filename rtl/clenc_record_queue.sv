// Record queue between the cluster table and the back end.
module clenc_record_queue
  import clenc_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    test_en,
  input  logic    push,
  input  record_t push_record,
  output logic    full,
  output logic    rec_valid,
  input  logic    rec_ready,
  output record_t rec
);

  localparam int DEPTH = 2;

  record_t    slot_q [DEPTH];
  logic       head_q;
  logic [1:0] count_q;
  logic       pop;
  logic       tail;

  assign full = count_q == 2'(DEPTH);
  assign rec_valid = count_q != 2'd0;
  assign rec = slot_q[head_q];
  assign pop = rec_valid & rec_ready;
  assign tail = head_q ^ count_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head_q <= ~head_q;
      end
    end
  end

  logic [DEPTH-1:0] slot_enable;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clock;

    assign slot_enable[i] = push & (tail == i);

    clenc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_enable[i]),
      .test_en(test_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_q[i] <= '0;
      end else if (push & (tail == i)) begin
        slot_q[i] <= push_record;
      end
    end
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !test_en) begin
      assert (!(push & full));
      for (int i = 0; i < DEPTH; i++) begin
        assert (!(push & (tail == i)) || slot_enable[i]);
      end
    end
  end
`endif

endmodule
