// Shifts a random pattern through every scan chain of a netlist and measures each chain's length.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int SHORTEST_MATCH = 64; // output bits that must agree for a length to count

  // DESIGN PORTS
  // Shift mode with the functional clock held and rst_n low, so that any
  // path from the functional reset into the chains would show.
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
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // SETTINGS
  int expected_length [CHAINS];
  int pattern_bits = 512;           // bits checked after the longest chain has filled
  int cycles;
  int errors = 0;

  // RECORDS
  // Bit n of a chain's input is applied before rising edge n + 1, and bit n
  // of its output is read after rising edge n, so a chain of L flops gives
  // output bit n equal to input bit n - L.
  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  logic [31:0] random_state [CHAINS];

  function automatic logic next_bit(input int chain);
    logic [31:0] state;
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[0];
  endfunction

  // The first delay at which the rest of the output repeats the input,
  // with every bit known, or 0 where none does.
  function automatic int measured_length(input int chain);
    for (int delay = 1; delay <= cycles - SHORTEST_MATCH; delay++) begin
      bit agrees;
      agrees = 1'b1;
      for (int index = delay; index <= cycles && agrees; index++) begin
        if (shifted_out[chain][index] !== shifted_in[chain][index - delay])
          agrees = 1'b0;
      end
      if (agrees)
        return delay;
    end
    return 0;
  endfunction

  // SHIFT
  initial begin
    int longest;
    int length;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("SCAN ERROR: no +length%0d given", chain);
        expected_length[chain] = 0;
        errors++;
      end
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
      random_state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    void'($value$plusargs("pattern=%d", pattern_bits));
    cycles = longest + pattern_bits;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    for (int index = 0; index <= cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][index] = scan_out[chain];
        shifted_in[chain][index] = next_bit(chain);
        scan_in[chain] = shifted_in[chain][index];
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    // CHECKS
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain);
      if (length == 0) begin
        $display("SCAN FAIL chain %0d: the pattern never came back (expected after %0d cycles)",
                 chain, expected_length[chain]);
        errors++;
      end else if (length != expected_length[chain]) begin
        $display("SCAN FAIL chain %0d: pattern back after %0d cycles, expected %0d",
                 chain, length, expected_length[chain]);
        errors++;
      end else begin
        $display("SCAN OK chain %0d: pattern back after %0d cycles", chain, length);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
