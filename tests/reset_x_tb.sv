// Checks that no control output of the RTL is unknown once reset has been sampled, from an unknown start.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 3.75ns;
  localparam int RESET_EDGES = 2;       // the shortest reset the specification allows
  localparam int READY_LIMIT = 300;
  localparam int FRAME_GAP = 300;
  localparam int DRAIN_CYCLES = 600;
  localparam int FEWEST_WORDS = 4;      // two headers and two trailers
  localparam int REPORT_LIMIT = 10;

  // DESIGN PORTS
  // Every input is known from time 0, so an unknown output can only come from
  // the start state of a register or memory.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [47:0] seg_data = '0;
  logic pk_valid;
  logic pk_ready = 1'b0;
  logic [63:0] pk_data;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  clenc dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame_strobe(frame_strobe),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // MONITOR
  // Outputs change only at rising edges, so each is read at the falling edge
  // in between, from the first edge after rst_n is sampled low onwards.
  int cycle = 0;
  int low_edges = 0;
  int unknowns = 0;
  int checked = 0;
  int words = 0;
  bit start_unknown = 1'b0;             // shows that the simulator started from X
  logic [31:0] stall_state = 32'h2545_F491;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0 && low_edges < RESET_EDGES)
      low_edges++;
  end

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("RESET X: %s is %s in cycle %0d", name, value, cycle);
  endtask

  always @(negedge clk) begin
    // Output stalls: pk_ready low in about one cycle of four.
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 17);
    stall_state = stall_state ^ (stall_state << 5);
    pk_ready = stall_state[1:0] != 2'd0;

    if (low_edges < RESET_EDGES && $isunknown({seg_ready, pk_valid}))
      start_unknown = 1'b1;

    if (low_edges >= RESET_EDGES) begin
      checked++;
      if ($isunknown(seg_ready))
        report_unknown("seg_ready", $sformatf("%b", seg_ready));
      if ($isunknown(pk_valid))
        report_unknown("pk_valid", $sformatf("%b", pk_valid));
      if (pk_valid === 1'b1 && $isunknown(pk_data))
        report_unknown("pk_data", $sformatf("%h", pk_data));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
      if (pk_valid === 1'b1 && pk_ready)
        words++;
    end
  end

  // SEGMENT BUS
  // Called just after a falling edge; returns after the edge that takes the word.
  task automatic send(input logic [1:0] kind, input logic [13:0] place, input logic [31:0] hits);
    seg_valid = 1'b1;
    seg_data = {kind, place, hits};
    while (seg_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    seg_valid = 1'b0;
  endtask

  function automatic logic [13:0] segment(input int row, input int column_block);
    return {9'(row), 5'(column_block)};
  endfunction

  task automatic pulse_frame_strobe();
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // STIMULUS
  initial begin
    int waited;

    // Reset for exactly the shortest time allowed.
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (seg_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (seg_ready !== 1'b1)
      $display("RESET ERROR: seg_ready still low %0d cycles after reset", READY_LIMIT);
    idle(40);

    // One frame with joins, a refused and an accepted code write, and a commit.
    pulse_frame_strobe();
    send(2'b01, segment(10, 2), 32'h0000_0F00);
    send(2'b00, segment(10, 3), 32'h8000_0001);
    send(2'b00, segment(11, 2), 32'h0000_1F80);
    send(2'b11, 14'h0405, 32'h0000_5005);
    send(2'b11, 14'h0505, 32'h0000_3005);
    send(2'b11, 14'h0001, 32'h0000_0002);
    send(2'b00, segment(12, 3), 32'hC000_0003);
    send(2'b00, segment(12, 3), 32'h0000_0000);
    send(2'b10, segment(14, 31), 32'h8000_0000);
    idle(FRAME_GAP);

    // A second frame that opens with a body transfer and ends on an empty last one.
    pulse_frame_strobe();
    send(2'b00, segment(0, 0), 32'h0000_0001);
    send(2'b00, segment(1, 0), 32'h0000_0003);
    send(2'b10, segment(1, 0), 32'h0000_0000);

    idle(DRAIN_CYCLES);

    // RESULT
    if (!start_unknown)
      $display("RESET ERROR: the outputs were known before reset, so the start state was not unknown");
    if (start_unknown && unknowns == 0 && words >= FEWEST_WORDS && seg_ready === 1'b1) begin
      $display("RESET X PASS: %0d cycles checked, %0d words taken", checked, words);
    end else begin
      $display("RESET X FAIL: %0d unknown outputs, %0d words taken in %0d cycles checked",
               unknowns, words, checked);
      $error("reset X check failed");
    end
    $finish;
  end

endmodule
