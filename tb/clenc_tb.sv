module clenc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int SECTIONS = 16;
  localparam int READY_LIMIT = 270;
  localparam int HELD_WAIT = 400;
  localparam int BURST_CYCLES = 16;
  localparam int BURST_STALL = 320;
  localparam int BURST_BLOCKED = 300;
  localparam int STREAM_FILL = 64;
  localparam int STREAM_WAIT = 400;
  localparam int ERROR_LIMIT = 10;
  localparam logic [51:0] STIM_EMPTY = {4'hE, 48'hFFFF_FFFF_FFFF};
  localparam logic [67:0] EXPECT_EMPTY = {4'hE, 64'hFFFF_FFFF_FFFF_FFFF};
  localparam logic [67:0] EXPECT_END = {4'hF, 64'h0};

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
  string test_name = "workload";
  string case_dir = "tests/cases";
  real period_ns = 7.5;
  int seed = 1;
  int gap_pct = 0;       // chance of an idle gap before an offer
  int gap_max = 6;
  int frame_gap = 0;     // idle cycles ahead of a frame's first transfer
  int stall_pct = 0;     // chance of pk_ready low in a cycle
  int long_stall = 0;    // longest pk_ready stall, 0 for none
  int long_rate = 2;     // long stalls per thousand cycles
  longint max_cycles = 400000;
  bit trace = 1'b0;      // print every word taken
  bit stream_resets = 1'b0;  // every fourth reset lands while words stream out

  // CASE FILES
  logic [51:0] stimulus [STIM_DEPTH];
  logic [67:0] expected [EXPECT_DEPTH];
  int stim_lines = 0;
  int expect_total = 0;
  int section_end [SECTIONS];

  // SHARED STATE
  int errors = 0;
  int unsigned rng_state = 32'h1234_5678;
  logic judging = 1'b0;          // set after the first reset has acted
  logic first_reset_done = 1'b0;
  logic seg_taken = 1'b0;
  int held_edges = 0;
  int pk_streak = 0;             // words taken on successive edges
  int expect_index = 0;
  int section = 0;

  // MONITOR STATE
  longint cycle = 0;
  int idle_edges = 0;
  int idle_limit;
  int low_edges = 0;
  bit seg_fire;
  bit pk_fire;
  bit quiet_after_reset = 1'b0;
  bit ready_wait_active = 1'b0;
  int ready_wait = 0;
  int ready_wait_max = 0;
  int words_checked = 0;
  int transfers_taken = 0;

  // BURST STATE
  int ready_low_edges = 0;
  int blocked_edges = 0;
  bit burst_armed = 1'b0;
  int burst_words = 0;
  int bursts = 0;
  int burst_fewest = 0;

  // THROUGHPUT STATE
  bit frame_open = 1'b0;
  longint frame_start = 0;
  longint frame_last = 0;
  longint frame_segments = 0;
  longint body_cycles = 0;
  longint body_segments = 0;
  real slowest_frame = 0.0;  // cycles per segment of the slowest frame

  // ERRORS AND END
  // After ERROR_LIMIT errors the run goes on quietly, so that it still ends
  // with its figures.
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR in cycle %0d: %s", cycle, message);
  endtask

  // The simulator may finish the current time step after $finish, so the
  // verdict is printed once.
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // OUTPUT CAPTURE
  // Outputs are taken mid-cycle, so every check at the rising edge sees
  // exactly the values the design samples there.
  logic seg_ready_s = 1'b0;
  logic pk_valid_s = 1'b0;
  logic [63:0] pk_data_s = '0;
  logic [63:0] pk_data_last = '0;  // pk_data_s one cycle earlier

  always @(negedge clk) begin
    seg_ready_s <= seg_ready;
    pk_valid_s <= pk_valid;
    pk_data_s <= pk_data;
    pk_data_last <= pk_data_s;
    judging <= first_reset_done;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (judging && (seg_ready !== seg_ready_s || pk_valid !== pk_valid_s || pk_data !== pk_data_s))
      fail("an output changed away from the rising edge of clk");
  end

  // PK_READY PATTERN
  int force_left = 0;            // cycles of pk_ready held at 0
  int high_left = 0;             // cycles of pk_ready held at 1
  int stall_left = 0;
  int burst_left = 0;

  task automatic update_ready();
    if (high_left > 0) begin
      pk_ready = 1'b1;
      high_left--;
    end else if (force_left > 0) begin
      pk_ready = 1'b0;
      force_left--;
    end else if (stall_left > 0) begin
      pk_ready = 1'b0;
      stall_left--;
      if (stall_left == 0) burst_left = BURST_CYCLES;
    end else if (burst_left > 0) begin
      pk_ready = 1'b1;
      burst_left--;
    end else if (long_stall > 0 && next_random() % 1000 < long_rate) begin
      pk_ready = 1'b0;
      stall_left = long_stall / 2 + next_random() % (long_stall / 2 + 1);
    end else begin
      pk_ready = !chance(stall_pct);
    end
  endtask

  task automatic tick();
    @(negedge clk);
    update_ready();
  endtask

  // SEGMENT DRIVER
  int resets_done = 0;
  int held_resets = 0;
  int early_offers = 0;
  int streamed_resets = 0;

  task automatic idle_gap();
    seg_valid = 1'b0;
    frame_strobe = 1'b0;
    repeat (1 + next_random() % gap_max) begin
      seg_data = 48'({next_random(), next_random()});
      tick();
    end
  endtask

  // The readout leaves a frame gap for the code choice of the frame before.
  task automatic frame_pause();
    seg_valid = 1'b0;
    frame_strobe = 1'b0;
    repeat (frame_gap) begin
      seg_data = 48'({next_random(), next_random()});
      tick();
    end
  endtask

  task automatic offer(input logic [51:0] line);
    seg_valid = 1'b1;
    seg_data = line[47:0];
    frame_strobe = line[48] && !line[50];
    tick();
    frame_strobe = 1'b0;
    while (!seg_taken) tick();
  endtask

  // Every second reset holds pk_ready at 0 from a few transfers ahead until a
  // word waits, and offers the next transfer while rst_n is low. A transfer
  // taken in those two edges is lost with the traffic in flight, so it is
  // offered again after release.
  task automatic reset_block(input logic [51:0] line);
    bit hold;
    bit early;
    int goal;
    hold = resets_done % 2 == 1;
    if (resets_done == 0) begin
      // Power-on: rst_n has been low since time 0.
      tick();
      tick();
      rst_n = 1'b1;
      resets_done++;
      release_strobe(line);
      return;
    end
    early = hold && !line[48];
    seg_valid = 1'b0;
    frame_strobe = 1'b0;
    if (hold) begin
      force_left = HELD_WAIT;
      pk_ready = 1'b0;
      while (force_left > 0 && held_edges < 2) tick();
      if (held_edges >= 2) held_resets++;
      force_left = 3;
    end else if (stream_resets && resets_done % 4 == 0) begin
      // Words pile up behind pk_ready = 0 and then leave at one per cycle, so
      // the reset lands on a full-rate stream with the FIFO read side busy.
      force_left = STREAM_FILL;
      pk_ready = 1'b0;
      while (force_left > 0) tick();
      goal = 2 + int'(next_random() % 4);
      high_left = STREAM_WAIT;
      while (high_left > 0 && pk_streak < goal) tick();
      if (pk_streak >= goal) streamed_resets++;
      high_left = 3;
    end
    rst_n = 1'b0;
    if (early) begin
      seg_valid = 1'b1;
      seg_data = line[47:0];
      early_offers++;
    end
    tick();
    tick();
    rst_n = 1'b1;
    resets_done++;
    release_strobe(line);
  endtask

  // Control bit 2 pulses frame_strobe at the first edge with rst_n high, or at
  // the second with bit 0, where the block must not count it. The offer of the
  // line waits until the pulse is over.
  task automatic release_strobe(input logic [51:0] line);
    if (!line[50]) return;
    if (line[48]) tick();
    frame_strobe = 1'b1;
    tick();
    frame_strobe = 1'b0;
  endtask

  function automatic bit reset_ahead(input int line);
    for (int next = line + 1; next <= line + 6 && next < stim_lines; next++)
      if (stimulus[next][49]) return 1'b1;
    return 1'b0;
  endfunction

  // CASE LOADING
  task automatic load_case(output bit loaded);
    string stim_path;
    string expect_path;
    int last_section;
    stim_path = {case_dir, "/", test_name, ".stim"};
    expect_path = {case_dir, "/", test_name, ".exp"};
    for (int i = 0; i < STIM_DEPTH; i++) stimulus[i] = STIM_EMPTY;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = EXPECT_EMPTY;
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expected);

    stim_lines = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stimulus[i][51:48] == 4'hF) begin
        stim_lines = i;
        break;
      end
      if (stimulus[i][51:48] > 4'h7 || (stimulus[i][50] && !stimulus[i][49])) break;
    end
    loaded = 1'b0;
    if (stim_lines <= 0) begin
      fail($sformatf("%s is missing, unterminated or empty", stim_path));
      return;
    end
    if (!stimulus[0][49]) begin
      fail($sformatf("%s must open with a reset", stim_path));
      return;
    end

    expect_total = -1;
    last_section = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i] == EXPECT_END) begin
        expect_total = i;
        break;
      end
      if (int'(expected[i][67:64]) < last_section || expected[i] == EXPECT_EMPTY) break;
      last_section = int'(expected[i][67:64]);
    end
    if (expect_total < 0) begin
      fail($sformatf("%s is missing, unterminated or out of section order", expect_path));
      return;
    end
    for (int s = 0; s < SECTIONS; s++) begin
      section_end[s] = expect_total;
      for (int i = 0; i < expect_total; i++) begin
        if (int'(expected[i][67:64]) > s) begin
          section_end[s] = i;
          break;
        end
      end
    end
    $display("case %s: %0d transfers, %0d expected words", test_name, stim_lines, expect_total);
    loaded = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin
    bit loaded;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("frame_gap=%d", frame_gap));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("long=%d", long_stall));
    void'($value$plusargs("long_rate=%d", long_rate));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    stream_resets = $test$plusargs("stream_resets");
    if (gap_max < 1) gap_max = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h6F);
    if (rng_state == 0) rng_state = 1;
    $display("run test=%s seed=%0d gap=%0d stall=%0d long=%0d period %0.3f ns",
             test_name, seed, gap_pct, stall_pct, long_stall, period_ns);
    load_case(loaded);
    if (!loaded) begin
      finish_run();
    end else begin
      fork
        forever #(period_ns / 2.0) clk = ~clk;
        forever #20.0 scan_clk = ~scan_clk;
      join_none

      for (int line = 0; line < stim_lines; line++) begin
        if (stimulus[line][49])
          reset_block(stimulus[line]);
        else if (gap_pct > 0 && chance(gap_pct))
          idle_gap();
        if (frame_gap > 0 && stimulus[line][47:46] == 2'b01)
          frame_pause();
        if (resets_done % 2 == 1 && reset_ahead(line)) force_left = 64;
        offer(stimulus[line]);
      end
      seg_valid = 1'b0;
      seg_data = '0;

      // Drain the last section, then look for words beyond it.
      while (expect_index < expect_total) tick();
      repeat (600) tick();
      report_run();
      finish_run();
    end
  end

  // WORD CHECK
  task automatic check_word();
    if (trace) $display("WORD %0x%016h", section, pk_data_s);
    if (expect_index >= section_end[section]) begin
      fail($sformatf("extra word %016h in section %0d after %0d words", pk_data_s, section,
                     words_checked));
      return;
    end
    if (pk_data_s !== expected[expect_index][63:0]) begin
      fail($sformatf("expected word %0d (section %0d): got %016h, expected %016h",
                     expect_index, section, pk_data_s, expected[expect_index][63:0]));
    end
    expect_index++;
    words_checked++;
  endtask

  // THROUGHPUT
  task automatic close_frame_body();
    body_cycles += frame_last - frame_start;
    body_segments += frame_segments;
    if (frame_segments > 0 && real'(frame_last - frame_start) / real'(frame_segments) > slowest_frame)
      slowest_frame = real'(frame_last - frame_start) / real'(frame_segments);
    frame_open = 1'b0;
  endtask

  task automatic count_transfer();
    bit hit;
    hit = seg_data[31:0] != 32'h0;
    case (seg_data[47:46])
      2'b01: begin
        if (frame_open) close_frame_body();
        frame_open = 1'b1;
        frame_start = cycle;
        frame_segments = longint'(hit);
      end
      2'b00: begin
        if (!frame_open) begin
          frame_open = 1'b1;
          frame_start = cycle;
          frame_segments = 0;
        end
        frame_segments += longint'(hit);
      end
      2'b10: begin
        if (!frame_open) begin
          frame_start = cycle;
          frame_segments = 0;
        end
        frame_segments += longint'(hit);
        frame_last = cycle;
        close_frame_body();
      end
      default: ;
    endcase
    if (frame_open) frame_last = cycle;
  endtask

  always @(posedge clk) begin
    cycle++;
    seg_fire = seg_valid && seg_ready_s;
    pk_fire = pk_valid_s && pk_ready;
    seg_taken = seg_fire;
    held_edges = pk_valid_s && !pk_ready ? held_edges + 1 : 0;
    pk_streak = pk_fire ? pk_streak + 1 : 0;

    // Words
    if (first_reset_done && pk_fire) check_word();
    if (first_reset_done && quiet_after_reset && pk_valid_s)
      fail("a word appeared after reset before any transfer was taken");
    if (seg_fire && rst_n) begin
      quiet_after_reset = 1'b0;
      transfers_taken++;
      if (first_reset_done) count_transfer();
    end

    // Reset release and seg_ready
    if (rst_n && low_edges > 0) begin
      ready_wait_active = 1'b1;
      ready_wait = 0;
    end else if (ready_wait_active) begin
      ready_wait++;
      if (seg_ready_s === 1'b1) begin
        ready_wait_active = 1'b0;
        if (ready_wait > ready_wait_max) ready_wait_max = ready_wait;
      end else if (ready_wait > READY_LIMIT + 1 && first_reset_done) begin
        fail($sformatf("seg_ready still low %0d cycles after reset release", ready_wait));
        ready_wait_active = 1'b0;
      end
    end
    low_edges = rst_n ? 0 : low_edges + 1;

    // Section change at the second low edge of rst_n
    if (low_edges == 2) begin
      section++;
      if (section >= SECTIONS) begin
        fail("more resets than the expected file has sections");
        finish_run();
      end
      expect_index = section_end[section - 1];
      first_reset_done = 1'b1;
      quiet_after_reset = 1'b1;
      frame_open = 1'b0;
      burst_armed = 1'b0;
    end

    // Burst after a long stall
    if (burst_armed) begin
      if (pk_fire) begin
        burst_words++;
      end else begin
        burst_armed = 1'b0;
        if (burst_fewest == 0 || burst_words < burst_fewest) burst_fewest = burst_words;
        if (burst_words < 2)
          fail($sformatf("only %0d words in the burst after a long stall", burst_words));
      end
    end else if (pk_ready && ready_low_edges >= BURST_STALL && blocked_edges >= BURST_BLOCKED
                 && pk_valid_s && section_end[section] - expect_index >= 2 && judging) begin
      burst_armed = 1'b1;
      bursts++;
      burst_words = int'(pk_fire);
    end
    ready_low_edges = pk_ready ? 0 : ready_low_edges + 1;
    blocked_edges = seg_valid && !seg_ready_s && rst_n ? blocked_edges + 1 : 0;

    // Watchdogs
    if (seg_fire || pk_fire || !(seg_valid || expect_index < expect_total)) idle_edges = 0;
    else idle_edges++;
    idle_limit = 3000 + 2 * long_stall;
    if (idle_edges > idle_limit) begin
      fail($sformatf("no transfer on either bus for %0d cycles", idle_edges));
      report_run();
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      report_run();
      finish_run();
    end
  end

  // HANDSHAKE ASSERTIONS
  // pk_valid may fall only at a reset, and pk_data may change only once it has.
  // Between words pk_data keeps the last word sent, and the reset clears it.
  a_idle_data: assert property (@(posedge clk) disable iff (!judging)
      !pk_valid_s && rst_n && $past(rst_n) && $past(rst_n, 2) |-> pk_data_s == $past(pk_data_s))
    else fail($sformatf("pk_data changed from %016h to %016h with no word", $past(pk_data_s), pk_data_s));

  a_word_held: assert property (@(posedge clk) disable iff (!judging)
      pk_valid_s && !pk_ready |=> pk_valid_s ? pk_data_s == $past(pk_data_s) : !$past(rst_n))
    else fail($sformatf("held word %016h became %016h with pk_valid %b", pk_data_last, pk_data_s,
                        pk_valid_s));

  a_reset_quiet: assert property (@(posedge clk) disable iff (!judging)
      !$past(rst_n, 2) |-> !seg_ready_s && !pk_valid_s)
    else fail("seg_ready or pk_valid high while the block is in reset");

  a_known: assert property (@(posedge clk) disable iff (!judging)
      !$isunknown({seg_ready_s, pk_valid_s}))
    else fail("seg_ready or pk_valid unknown");

  a_source_stable: assert property (@(posedge clk) disable iff (!judging)
      seg_valid && !seg_ready_s |=> !rst_n || (seg_valid && seg_data == $past(seg_data)))
    else fail("bench changed seg_data under an offered transfer");

  // SUMMARY
  task automatic report_run();
    real rate;
    if (expect_index != expect_total)
      fail($sformatf("%0d of %0d expected words arrived", expect_index, expect_total));
    if (transfers_taken < stim_lines)
      fail($sformatf("%0d of %0d transfers taken", transfers_taken, stim_lines));
    $display("checked %0d words in %0d sections over %0d cycles", words_checked, section, cycle);
    $display("%0d resets, %0d on a held word, %0d with the next transfer offered in reset",
             resets_done, held_resets, early_offers);
    if (stream_resets)
      $display("%0d resets while words streamed out", streamed_resets);
    $display("longest wait for seg_ready after reset: %0d cycles", ready_wait_max);
    if (bursts > 0)
      $display("%0d bursts after long stalls, fewest words %0d", bursts, burst_fewest);
    if (test_name == "workload" || test_name == "dense") begin
      if (body_segments == 0) begin
        fail("no frame body to measure");
      end else begin
        rate = real'(body_cycles) / real'(body_segments);
        if (test_name == "dense")
          $display("FIGURE cycles_per_segment_dense %.3f", slowest_frame);
        else
          $display("FIGURE cycles_per_segment %.3f", rate);
      end
    end
  endtask

endmodule
