// Output FIFO in two two-port memories, with a flop skid ahead of the output register.
module clenc_out_fifo #(
  parameter int DEPTH = 256         // words, 256 or 512
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic port_rst_n,          // synchronous clear of pk_valid alone
  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic in_space,
  output logic pk_valid,
  input  logic pk_ready,
  output logic [63:0] pk_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = ADDRESS_BITS + 1;
  localparam int SKID_DEPTH = 4;    // covers the three-cycle read loop at one word per cycle
  localparam int SPACE_LIMIT = DEPTH - 4; // leaves room for the words the packer has in flight

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic read_enable;
  logic [63:0] read_data;
  logic [FILL_BITS-1:0] fill;       // words written and not yet read
  logic [FILL_BITS-1:0] fill_next;
  logic issue;

  // MEMORIES
  // The macros do not arbitrate between their ports. A read of the address
  // that port B writes at the same edge returns undefined data, so the read
  // side never issues one. The blocks keep the names u_fifo_lo and u_fifo_hi,
  // by which the floorplan finds the macros.
  if (DEPTH == 512) begin : u_fifo_lo
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(read_enable), .A_WEN(1'b0), .A_REN(read_enable),
      .A_ADDR(read_address), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(read_data[31:0]), .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(in_valid), .B_WEN(in_valid), .B_REN(1'b0),
      .B_ADDR(write_address), .B_DIN(in_data[31:0]), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR(9'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end else begin : u_fifo_lo
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(read_enable), .A_WEN(1'b0), .A_REN(read_enable),
      .A_ADDR(read_address), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(read_data[31:0]), .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(in_valid), .B_WEN(in_valid), .B_REN(1'b0),
      .B_ADDR(write_address), .B_DIN(in_data[31:0]), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR(8'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end

  if (DEPTH == 512) begin : u_fifo_hi
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(read_enable), .A_WEN(1'b0), .A_REN(read_enable),
      .A_ADDR(read_address), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(read_data[63:32]), .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(in_valid), .B_WEN(in_valid), .B_REN(1'b0),
      .B_ADDR(write_address), .B_DIN(in_data[63:32]), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR(9'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end else begin : u_fifo_hi
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(read_enable), .A_WEN(1'b0), .A_REN(read_enable),
      .A_ADDR(read_address), .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(read_data[63:32]), .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(in_valid), .B_WEN(in_valid), .B_REN(1'b0),
      .B_ADDR(write_address), .B_DIN(in_data[63:32]), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR(8'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end

  // WRITE SIDE
  // The packer's word register drives the write port directly.
  assign fill_next = fill + FILL_BITS'(in_valid) - FILL_BITS'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      fill <= '0;
      in_space <= 1'b0;
    end else begin
      if (in_valid)
        write_address <= write_address + ADDRESS_BITS'(1);
      fill <= fill_next;
      in_space <= fill_next <= FILL_BITS'(SPACE_LIMIT);
    end
  end

  // READ SIDE
  // A read is issued only for a word whose write has already landed, and only
  // while the skid keeps a place for every read in flight, so the ports never
  // meet on one address and the skid never overflows.
  logic arrive;
  logic [63:0] skid [SKID_DEPTH];
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [2:0] skid_count;
  logic [2:0] reserved;

  assign reserved = skid_count + 3'(read_enable) + 3'(arrive);
  assign issue = fill != '0 && reserved < 3'(SKID_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '1;
      arrive <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue)
        read_address <= read_address + ADDRESS_BITS'(1);
      arrive <= read_enable;
    end
  end

  logic [SKID_DEPTH-1:0] skid_enable;

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : gen_skid
    logic skid_clock;

    assign skid_enable[slot] = arrive && skid_write == 2'(slot);

    clenc_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_enable[slot]),
      .test_en(test_en),
      .gated_clk(skid_clock)
    );

    always_ff @(posedge skid_clock or negedge rst_n) begin
      if (!rst_n)
        skid[slot] <= '0;
      else if (arrive && skid_write == 2'(slot))
        skid[slot] <= read_data;
    end
  end

  // OUTPUT REGISTER
  // pk_ready reaches only the load enable of this stage and the skid's read side.
  logic load;
  logic pop;

  assign load = !pk_valid || pk_ready;
  assign pop = load && skid_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (arrive)
        skid_write <= skid_write + 2'd1;
      if (pop)
        skid_read <= skid_read + 2'd1;
      skid_count <= skid_count + 3'(arrive) - 3'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pk_data <= '0;
    else if (pop)
      pk_data <= skid[skid_read];
  end

  // pk_valid has no asynchronous clear. It falls at the first reset edge, one
  // edge before the clear reaches the rest of the block.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      pk_valid <= 1'b0;
    else if (load)
      pk_valid <= skid_count != 3'd0;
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

  // Depth with a memory
  initial assert (DEPTH == 256 || DEPTH == 512);

  // Gate enables cover every load of the skid
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !test_en) begin
      for (int slot = 0; slot < SKID_DEPTH; slot++) begin
        assert (!(arrive && skid_write == 2'(slot)) || skid_enable[slot]);
      end
    end
  end
`endif

endmodule
