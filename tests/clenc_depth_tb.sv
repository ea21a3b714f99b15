module clenc_depth_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int STIM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 16384;
  localparam int READY_LIMIT = 270;
  localparam int BLOCKED_CYCLES = 600;   // input refused this long counts as back-pressure
  localparam int QUIET_CYCLES = 600;     // no word for this long ends a drain
  localparam int FLOW_TRANSFERS = 40;
  localparam int IDLE_LIMIT = 4000;
  localparam int ERROR_LIMIT = 10;
  localparam logic [51:0] STIM_END = {4'hF, 48'h0};
  localparam logic [51:0] STIM_EMPTY = {4'hE, 48'hFFFF_FFFF_FFFF};
  localparam logic [67:0] EXPECT_END = {4'hF, 64'h0};
  localparam logic [67:0] EXPECT_EMPTY = {4'hE, 64'hFFFF_FFFF_FFFF_FFFF};
  localparam logic [31:0] COUNT_END = 32'hFFFF_FFFF;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic frame_strobe = 1'b0;
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [47:0] seg_data = '0;
  logic pk_valid;
  logic pk_ready = 1'b0;
  logic [63:0] pk_data;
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

  // RUN SETTINGS
  string data_dir = "tests/depth";
  real period_ns = 7.5;
  int depth = 0;             // words the output FIFO must hold
  int min_stalls = 5;
  int min_passes = 4;        // words through the FIFO, in multiples of its depth
  int seed = 1;
  int stall_pct = 30;        // chance of pk_ready low between stalls
  longint max_cycles = 120000;

  // CASE FILES
  logic [51:0] stimulus [STIM_DEPTH];
  logic [67:0] expected [EXPECT_DEPTH];
  logic [31:0] due [STIM_DEPTH];         // complete words after each transfer
  int stim_lines = 0;
  int expect_total = 0;

  // SHARED STATE
  int errors = 0;
  int unsigned rng_state = 32'h1234_5678;
  logic judging = 1'b0;
  longint cycle = 0;
  int taken = 0;             // transfers accepted
  int delivered = 0;         // words taken at pk_*
  bit want = 1'b0;           // the source has a transfer to give
  bit random_ready = 1'b0;
  bit holding = 1'b0;        // pk_ready held low on purpose
  int blocked_run = 0;
  int quiet_run = 0;
  int idle_edges = 0;

  // STALL RESULTS
  int stalls = 0;
  int fewest_held = 0;
  int most_held = 0;

  // ERRORS AND END
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR in cycle %0d: %s", cycle, message);
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("depth bench failed with %0d errors", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // OUTPUT CAPTURE
  // Outputs are taken mid-cycle, so the checks at the rising edge see the
  // values that the design samples there.
  logic seg_ready_s = 1'b0;
  logic pk_valid_s = 1'b0;
  logic [63:0] pk_data_s = '0;

  always @(negedge clk) begin
    seg_ready_s <= seg_ready;
    pk_valid_s <= pk_valid;
    pk_data_s <= pk_data;
  end

  // SOURCE AND SINK
  // The source offers a transfer only in a cycle in which seg_ready is
  // already 1, which the interface allows because seg_ready does not depend
  // on seg_valid. An offer is therefore never left pending, and once the
  // input is refused the block has had no input since its last transfer.
  task automatic drive();
    if (want && taken < stim_lines && seg_ready === 1'b1 && rst_n) begin
      seg_valid = 1'b1;
      seg_data = stimulus[taken][47:0];
      frame_strobe = stimulus[taken][48];
    end else begin
      seg_valid = 1'b0;
      frame_strobe = 1'b0;
      seg_data = 48'({next_random(), next_random()});
    end
    if (random_ready) pk_ready = next_random() % 100 >= stall_pct;
  endtask

  task automatic tick();
    @(negedge clk);
    drive();
  endtask

  task automatic stop_input();
    want = 1'b0;
    seg_valid = 1'b0;
    frame_strobe = 1'b0;
  endtask

  // CASE LOADING
  task automatic load_files(output bit loaded);
    string stim_path;
    string expect_path;
    string due_path;
    int due_lines;
    stim_path = {data_dir, "/depth.stim"};
    expect_path = {data_dir, "/depth.exp"};
    due_path = {data_dir, "/depth.count"};
    for (int i = 0; i < STIM_DEPTH; i++) stimulus[i] = STIM_EMPTY;
    for (int i = 0; i < STIM_DEPTH; i++) due[i] = COUNT_END - 1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = EXPECT_EMPTY;
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expected);
    $readmemh(due_path, due);
    loaded = 1'b0;

    stim_lines = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stimulus[i] == STIM_END) begin
        stim_lines = i;
        break;
      end
      if (stimulus[i][51:48] > 4'h3) break;
      if (i > 0 && stimulus[i][49]) break;
    end
    if (stim_lines <= 0 || !stimulus[0][49]) begin
      fail($sformatf("%s is missing, unterminated, or has a reset other than its first line", stim_path));
      return;
    end

    expect_total = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i] == EXPECT_END) begin
        expect_total = i;
        break;
      end
      if (expected[i] == EXPECT_EMPTY || expected[i][67:64] != expected[0][67:64]) break;
    end
    if (expect_total <= 0) begin
      fail($sformatf("%s is missing, unterminated or holds more than one section", expect_path));
      return;
    end

    due_lines = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (due[i] == COUNT_END) begin
        due_lines = i;
        break;
      end
      if (due[i] > 32'(expect_total) || (i > 0 && due[i] < due[i - 1])) break;
    end
    if (due_lines != stim_lines || due[stim_lines - 1] != 32'(expect_total)) begin
      fail($sformatf("%s does not count %0d transfers up to %0d words", due_path, stim_lines,
                     expect_total));
      return;
    end
    $display("stream: %0d transfers, %0d expected words", stim_lines, expect_total);
    loaded = 1'b1;
  endtask

  function automatic int due_after(input int transfers);
    return transfers == 0 ? 0 : int'(due[transfers - 1]);
  endfunction

  // MONITOR
  bit seg_fire;
  bit pk_fire;

  always @(posedge clk) begin
    cycle++;
    seg_fire = seg_valid && seg_ready_s;
    pk_fire = pk_valid_s && pk_ready;

    if (seg_fire && rst_n) taken++;

    if (judging && pk_fire) begin
      if (delivered >= expect_total)
        fail($sformatf("extra word %016h after %0d words", pk_data_s, delivered));
      else if (pk_data_s !== expected[delivered][63:0])
        fail($sformatf("word %0d: got %016h, expected %016h", delivered, pk_data_s,
                       expected[delivered][63:0]));
      delivered++;
    end

    blocked_run = want && taken < stim_lines && !seg_ready_s ? blocked_run + 1 : 0;
    quiet_run = pk_valid_s ? 0 : quiet_run + 1;

    // Watchdogs
    if (seg_fire || pk_fire || holding || !judging) idle_edges = 0;
    else idle_edges++;
    if (idle_edges > IDLE_LIMIT) begin
      fail($sformatf("no transfer on either bus for %0d cycles", idle_edges));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // HANDSHAKE ASSERTIONS
  a_word_held: assert property (@(posedge clk) disable iff (!judging)
      pk_valid_s && !pk_ready |=> pk_valid_s && pk_data_s == $past(pk_data_s))
    else fail("a word waiting at pk_* changed or was withdrawn");

  a_known: assert property (@(posedge clk) disable iff (!judging)
      !$isunknown({seg_ready_s, pk_valid_s}))
    else fail("seg_ready or pk_valid unknown");

  // RESET
  task automatic reset_block();
    int wait_cycles;
    repeat (3) tick();
    rst_n = 1'b1;
    judging = 1'b1;
    wait_cycles = 0;
    while (seg_ready_s !== 1'b1 && wait_cycles <= READY_LIMIT + 2) begin
      tick();
      wait_cycles++;
    end
    if (seg_ready_s !== 1'b1)
      fail($sformatf("seg_ready still low %0d cycles after reset release", wait_cycles));
  endtask

  // PHASES
  // Between stalls pk_ready is random and the source gives a few transfers.
  task automatic flow_phase();
    int goal;
    goal = taken + FLOW_TRANSFERS;
    want = 1'b1;
    random_ready = 1'b1;
    while (taken < goal && taken < stim_lines) tick();
    random_ready = 1'b0;
  endtask

  // pk_ready stays low and the source gives transfers as fast as they are
  // taken, until the input has been refused for BLOCKED_CYCLES. The words
  // held are those that leave once pk_ready rises with no further input, and
  // the model's due count says how many that must be. A drain ends once no
  // word has come for QUIET_CYCLES, which outlasts a code choice.
  task automatic stall_phase(output bit complete);
    int taken_before;
    int sent_before;
    int owed;
    int held;
    longint refused_from;
    longint drain_start;
    complete = 1'b0;
    pk_ready = 1'b0;
    holding = 1'b1;
    taken_before = taken;
    want = 1'b1;
    do tick(); while (blocked_run < BLOCKED_CYCLES && taken < stim_lines);
    holding = 1'b0;
    if (blocked_run < BLOCKED_CYCLES) begin
      $display("stall %0d: the stream ended before the input was refused", stalls + 1);
      return;
    end
    stop_input();
    refused_from = cycle - BLOCKED_CYCLES;
    sent_before = delivered;
    owed = due_after(taken) - delivered;

    drain_start = cycle;
    pk_ready = 1'b1;
    quiet_run = 0;
    while (quiet_run < QUIET_CYCLES) tick();
    held = delivered - sent_before;
    stalls++;
    complete = 1'b1;

    $display("stall %0d: input refused from cycle %0d after %0d transfers (%0d in this stall), %0d words held, %0d due",
             stalls, refused_from, taken, taken - taken_before, held, owed);
    if (held != owed)
      fail($sformatf("stall %0d: %0d words left the block with no further input, where %0d were due",
                     stalls, held, owed));
    if (held < depth)
      fail($sformatf("stall %0d: input refused with %0d words held, fewer than the depth of %0d",
                     stalls, held, depth));
    if (stalls == 1 || held < fewest_held) fewest_held = held;
    if (held > most_held) most_held = held;
  endtask

  // MAIN SEQUENCE
  initial begin
    bit loaded;
    bit complete;
    void'($value$plusargs("data=%s", data_dir));
    void'($value$plusargs("depth=%d", depth));
    void'($value$plusargs("stalls=%d", min_stalls));
    void'($value$plusargs("passes=%d", min_passes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h6F);
    if (rng_state == 0) rng_state = 1;
    $display("run depth=%0d stalls=%0d passes=%0d seed=%0d period %0.3f ns", depth, min_stalls,
             min_passes, seed, period_ns);

    if (depth <= 0) begin
      fail("no +depth=N given");
      finish_run();
    end
    load_files(loaded);
    if (!loaded) finish_run();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #20.0 scan_clk = ~scan_clk;
    join_none

    reset_block();
    while (taken < stim_lines) begin
      flow_phase();
      if (taken < stim_lines) stall_phase(complete);
    end

    // Drain the rest, then look for words beyond it.
    stop_input();
    pk_ready = 1'b1;
    while (delivered < expect_total && idle_edges < IDLE_LIMIT) tick();
    repeat (QUIET_CYCLES) tick();
    report_run();
    finish_run();
  end

  // SUMMARY
  task automatic report_run();
    if (delivered != expect_total)
      fail($sformatf("%0d of %0d expected words arrived", delivered, expect_total));
    if (stalls < min_stalls)
      fail($sformatf("%0d stalls reached back-pressure, fewer than %0d", stalls, min_stalls));
    if (delivered < min_passes * depth)
      fail($sformatf("%0d words are fewer than %0d passes through %0d words", delivered, min_passes,
                     depth));
    $display("checked %0d words over %0d cycles, %0d stalls, %0.1f passes through the depth",
             delivered, cycle, stalls, real'(delivered) / real'(depth));
    if (stalls > 0) begin
      $display("words held at back-pressure: fewest %0d, most %0d, depth %0d", fewest_held, most_held,
               depth);
      $display("FIGURE words_held_at_backpressure %0d", fewest_held);
    end
  endtask

endmodule
