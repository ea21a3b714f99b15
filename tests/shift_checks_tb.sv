// Shifts the scan chains in the middle of traffic and checks that a functional reset brings the block back.
module shift_checks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 3.75ns;
  localparam realtime SCAN_HALF_PERIOD = 20ns;
  localparam realtime SETTLE = 10ns;   // between steps of the mode change
  localparam int POWER_ON_EDGES = 4;
  localparam int READY_LIMIT = 300;
  localparam int WORD_WAIT = 600;      // after the known frame's last transfer
  localparam int OFFER_LIMIT = 2000;

  localparam logic [1:0] BODY = 2'b00;
  localparam logic [1:0] FIRST = 2'b01;
  localparam logic [1:0] LAST = 2'b10;
  localparam logic [1:0] CONFIG = 2'b11;

  // DESIGN PORTS
  wire clk;
  logic rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [47:0] seg_data = '0;
  logic pk_valid;
  logic pk_ready = 1'b1;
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

  // CLOCKS
  // clk follows a free-running phase while clock_on is 1. It is stopped just
  // after a falling edge and restarted on a falling edge of the phase, so it
  // neither glitches nor loses its period. scan_clk is driven by the shift
  // task alone.
  logic clock_phase = 1'b0;
  bit clock_on = 1'b1;

  always #(HALF_PERIOD) clock_phase = ~clock_phase;
  assign clk = clock_on & clock_phase;

  // RUN SETTINGS
  int seed = 1;
  int runs = 40;
  int unsigned random_state;

  // RESULTS
  int errors = 0;
  int moving_runs = 0;

  task automatic fail(input string message);
    errors++;
    $display("SHIFT ERROR: %s", message);
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Each run draws from its own start, so that its settings do not depend on
  // how the block answered in the runs before it.
  function automatic int unsigned start_state(input int run);
    int unsigned state;
    state = 32'h2545_F491 ^ ((seed * 1000 + run) * 32'h9E37_79B9);
    return state == 0 ? 1 : state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // OUTPUT CAPTURE
  logic pk_valid_s = 1'b0;
  logic [63:0] pk_data_s = '0;
  bit capturing = 1'b0;
  logic [63:0] words [$];

  always @(negedge clk) begin
    pk_valid_s <= pk_valid;
    pk_data_s <= pk_data;
  end

  always @(posedge clk) begin
    if (capturing && pk_valid_s === 1'b1 && pk_ready)
      words.push_back(pk_data_s);
  end

  // SEGMENT BUS
  // Called just after a falling edge; returns just after the falling edge
  // that follows the edge taking the transfer.
  task automatic send(input logic [1:0] kind, input int row, input int segment, input logic [31:0] hits,
                      input bit strobe);
    logic ready_seen;
    int waited;
    seg_valid = 1'b1;
    seg_data = {kind, 9'(row), 5'(segment), hits};
    frame_strobe = strobe;
    waited = 0;
    forever begin
      ready_seen = seg_ready;
      @(negedge clk);
      frame_strobe = 1'b0;
      if (ready_seen === 1'b1) break;
      if (++waited > OFFER_LIMIT) begin
        fail($sformatf("transfer %012h not taken in %0d cycles", seg_data, OFFER_LIMIT));
        break;
      end
    end
    seg_valid = 1'b0;
  endtask

  // KNOWN FRAME
  // Two runs that merge in the second row, two diagonal joins, an empty
  // repeat and a skipped row, with the output drained.
  task automatic known_frame();
    pk_ready = 1'b1;
    send(FIRST, 20, 4, 32'h0000_0F0F, 1'b1);
    send(BODY, 21, 4, 32'h0000_0FFF, 1'b0);
    send(BODY, 21, 5, 32'h8000_0001, 1'b0);
    send(BODY, 22, 5, 32'h4000_0002, 1'b0);
    send(BODY, 22, 5, 32'h0000_0000, 1'b0);
    send(BODY, 24, 0, 32'h0000_0003, 1'b0);
    send(LAST, 24, 0, 32'h0000_0000, 1'b0);
    repeat (WORD_WAIT) @(negedge clk);
  endtask

  function automatic bit same_words(input logic [63:0] got [$], input logic [63:0] expected [$]);
    if (got.size() != expected.size()) return 1'b0;
    foreach (got[i]) if (got[i] !== expected[i]) return 1'b0;
    return 1'b1;
  endfunction

  // RESET
  // Called while clk is low; rst_n is low for the given number of rising
  // edges. Capture starts at the release, since a word may still be taken at
  // the first edge with rst_n low.
  task automatic functional_reset(input int edges);
    int waited;
    capturing = 1'b0;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    words.delete();
    capturing = 1'b1;
    waited = 0;
    while (seg_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (seg_ready !== 1'b1) fail($sformatf("seg_ready still low %0d cycles after reset", READY_LIMIT));
  endtask

  // TRAFFIC
  // A random frame in progress: transfers in increasing row and segment order
  // with gaps, configuration packets now and then, and output stalls. It
  // stops at a random falling edge, possibly with a transfer still offered.
  task automatic traffic();
    int cycles;
    int row;
    int segment;
    bit offered;
    bit opened;
    logic ready_seen;

    cycles = pick(20, 400);
    row = pick(0, 400);
    segment = pick(0, 31);
    offered = 1'b0;
    opened = 1'b0;
    repeat (cycles) begin
      if (!offered && chance(70)) begin
        offered = 1'b1;
        if (opened && chance(5)) begin
          seg_data = {CONFIG, 14'(pick(0, 2) == 0 ? pick(0, 1) : 16'h0400 + pick(0, 1023)), next_random()};
        end else begin
          if (opened) begin
            segment += pick(0, 3);
            if (segment > 31) begin
              segment = pick(0, 7);
              row += pick(1, 2);
            end
          end
          seg_data = {opened ? BODY : FIRST, 9'(row), 5'(segment), chance(20) ? 32'h0 : next_random() & next_random()};
          frame_strobe = !opened;
          opened = 1'b1;
        end
      end
      seg_valid = offered;
      pk_ready = !chance(30);
      ready_seen = seg_ready;
      @(negedge clk);
      frame_strobe = 1'b0;
      if (offered && ready_seen === 1'b1) offered = 1'b0;
    end
  endtask

  // SHIFT
  // Called just after a falling edge. The functional inputs either change at
  // random in each scan cycle or stay as the traffic left them.
  task automatic shift(input int cycles, input bit moving);
    clock_on = 1'b0;
    #(SETTLE) scan_mode = 1'b1;
    #(SETTLE) scan_en = 1'b1;
    repeat (cycles) begin
      #(SETTLE);
      scan_in = 8'(next_random());
      if (moving) begin
        if (chance(50)) seg_valid = next_random() % 2;
        if (chance(50)) seg_data = 48'({next_random(), next_random()});
        if (chance(20)) frame_strobe = next_random() % 2;
        if (chance(50)) pk_ready = next_random() % 2;
      end
      #(SCAN_HALF_PERIOD - SETTLE) scan_clk = 1'b1;
      #(SCAN_HALF_PERIOD) scan_clk = 1'b0;
    end
    #(SETTLE) scan_en = 1'b0;
    #(SETTLE) scan_mode = 1'b0;
    #(SETTLE);
  endtask

  // RUNS
  initial begin
    logic [63:0] reference [$];
    int shift_cycles;
    int reset_edges;
    int idle_edges;
    bit moving;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("runs=%d", runs));
    $display("shift checks: seed %0d, %0d shift runs", seed, runs);

    // Reference words after the power-on reset
    random_state = start_state(0);
    @(negedge clk);
    functional_reset(POWER_ON_EDGES);
    known_frame();
    capturing = 1'b0;
    reference = words;
    if (reference.size() < 2) fail($sformatf("the known frame gave %0d words", reference.size()));

    for (int run = 0; run < runs; run++) begin
      random_state = start_state(run + 1);
      shift_cycles = pick(50, 350);
      moving = chance(50);
      reset_edges = pick(2, 5);
      idle_edges = pick(0, 2);
      moving_runs += moving;

      $display("SHIFT RUN %0d: %0d scan cycles, inputs %s, reset %0d cycles", run, shift_cycles,
               moving ? "moving" : "quiet", reset_edges);
      traffic();
      $display("  shift between times %0t and %0t", $realtime,
               $realtime + 3 * SETTLE + shift_cycles * 2 * SCAN_HALF_PERIOD);
      shift(shift_cycles, moving);

      // The block may run a few edges on its shifted contents before the
      // reset, with the inputs quiet.
      seg_valid = 1'b0;
      seg_data = '0;
      frame_strobe = 1'b0;
      pk_ready = 1'b1;
      @(negedge clock_phase);
      clock_on = 1'b1;
      repeat (idle_edges) @(negedge clk);
      functional_reset(reset_edges);
      known_frame();
      capturing = 1'b0;
      if (!same_words(words, reference)) begin
        fail($sformatf("run %0d: the known frame gave %0d words, %0d expected", run, words.size(),
                       reference.size()));
        for (int i = 0; i < words.size() || i < reference.size(); i++) begin
          if (i >= words.size() || i >= reference.size() || words[i] !== reference[i])
            $display("  word %0d: %016h, expected %016h", i, i < words.size() ? words[i] : 'x,
                     i < reference.size() ? reference[i] : 'x);
        end
      end
    end

    // RESULT
    // A design assertion that fires is reported by the simulator itself and
    // makes the run exit non-zero; this line covers the bench's own checks.
    if (errors == 0) begin
      $display("SHIFT CHECKS PASS: %0d shift runs, %0d with moving inputs, %0d known words after every reset",
               runs, moving_runs, reference.size());
    end else begin
      $display("SHIFT CHECKS FAIL: %0d errors in %0d shift runs", errors, runs);
      $error("shift checks failed");
    end
    $finish;
  end

endmodule
