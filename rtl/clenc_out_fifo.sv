// Output FIFO of 256 words in two memories, with a flop skid ahead of the output register.
module clenc_out_fifo (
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

  localparam int SKID_DEPTH = 4;    // covers the three-cycle read loop at one word per cycle
  localparam int SPACE_LIMIT = 252; // leaves room for the words the packer has in flight

  // WRITE SIDE
  // The packer's word register drives the write port directly.
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic read_enable;
  logic [63:0] read_data;
  logic [8:0] fill;                 // words written and not yet read
  logic [8:0] fill_next;
  logic issue;

  clenc_sram_2p_256x32 u_fifo_lo (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0]),
    .write_enable(in_valid),
    .write_address(write_address),
    .write_data(in_data[31:0])
  );

  clenc_sram_2p_256x32 u_fifo_hi (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:32]),
    .write_enable(in_valid),
    .write_address(write_address),
    .write_data(in_data[63:32])
  );

  assign fill_next = fill + 9'(in_valid) - 9'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      fill <= '0;
      in_space <= 1'b0;
    end else begin
      if (in_valid)
        write_address <= write_address + 8'd1;
      fill <= fill_next;
      in_space <= fill_next <= 9'(SPACE_LIMIT);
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
  assign issue = fill != 9'd0 && reserved < 3'(SKID_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 8'hFF;
      arrive <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue)
        read_address <= read_address + 8'd1;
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
  // Simulation only. From a random start the internal reset can begin
  // released, so the checks wait until it has been applied once.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Gate enables cover every load of the skid
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int slot = 0; slot < SKID_DEPTH; slot++) begin
        assert (!(arrive && skid_write == 2'(slot)) || skid_enable[slot]);
      end
    end
  end
`endif

endmodule
