module clenc_depth_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int STIM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 16384;
  localparam int SWEEP_CYCLES = 256;     // start-up sweep, one shape a cycle
  localparam int READY_LIMIT = 270;
  localparam int RESET_CYCLES = 4;       // rst_n low, twice the minimum
  localparam int BLOCKED_CYCLES = 600;   // input refused this long counts as back-pressure
  localparam int QUIET_CYCLES = 600;     // no word for this long ends a drain
  localparam int FLOW_TRANSFERS = 40;
  localparam int LEAD_WORDS = 32;        // a stall point is chosen up to this far ahead
  localparam int IDLE_LIMIT = 4000;
  localparam int ERROR_LIMIT = 10;
  localparam logic [51:0] STIM_END = {4'hF, 48'h0};
  localparam logic [51:0] STIM_EMPTY = {4'hE, 48'hFFFF_FFFF_FFFF};
  localparam logic [67:0] EXPECT_END = {4'hF, 64'h0};
  localparam logic [67:0] EXPECT_EMPTY = {4'hE, 64'hFFFF_FFFF_FFFF_FFFF};
  localparam logic [31:0] COUNT_END = 32'hFFFF_FFFF;

  // WORD MARKS
  localparam logic [3:0] MARK_HEADER = 4'h0;
  localparam logic [3:0] MARK_RECORD = 4'h1;
  localparam logic [3:0] MARK_SPLIT = 4'h2;     // a record continues into the next word
  localparam logic [3:0] MARK_END_CODE = 4'h3;  // holds the end of the frame's records
  localparam logic [3:0] MARK_TRAILER = 4'h4;
  localparam logic [3:0] MARK_END = 4'hF;
  localparam logic [3:0] MARK_EMPTY = 4'hE;

  // STALL KINDS
  localparam int KIND_RECORD = 0;
  localparam int KIND_FRAME_END = 1;
  localparam int KINDS = 2;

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
  string place = "both";     // stall points: both, record or frame_end
  real period_ns = 7.5;
  int depth = 0;             // words the output FIFO must hold
  int min_stalls = 5;
  int min_passes = 4;        // words through the FIFO, in multiples of its depth
  int wraps = 2;             // words made after the first back-pressure, in multiples of the depth
  int strobe_edges = 2;      // frame_strobe pulses after each reset release
  int seed = 1;
  int stall_pct = 30;        // chance of pk_ready low between stalls
  bit reset_full = 1'b0;
  longint max_cycles = 120000;

  // CASE FILES
  logic [51:0] stimulus [STIM_DEPTH];
  logic [67:0] expected [EXPECT_DEPTH];
  logic [31:0] due [STIM_DEPTH];         // complete words after each transfer
  logic [3:0] marks [EXPECT_DEPTH];
  int stim_lines = 0;
  int expect_total = 0;
  int frames = 0;

  // SHARED STATE
  int errors = 0;
  int unsigned rng_state = 32'h1234_5678;
  logic judging = 1'b0;
  longint cycle = 0;
  int taken = 0;             // transfers accepted in this stream
  int delivered = 0;         // words of this stream taken at pk_*
  int words_checked = 0;     // words of every stream
  bit want = 1'b0;           // the source has a transfer to give
  bit random_ready = 1'b0;
  bit holding = 1'b0;        // pk_ready held low on purpose
  bit strobe_noise = 1'b0;   // frame_strobe pulsed with no transfer
  int stop_after = -1;       // pk_ready falls once this word has been taken
  int blocked_run = 0;
  int quiet_run = 0;
  int idle_edges = 0;

  // STREAM STATE
  int streams = 0;
  int stream_refusals = 0;
  int first_made = -1;       // words made by the first back-pressure of the stream
  int first_delivered = 0;

  // STALL RESULTS
  int stalls = 0;
  int fewest_held = 0;
  int most_held = 0;
  int placed_kind = KIND_RECORD;
  int next_kind = KIND_RECORD;
  int kind_stalls [KINDS] = '{0, 0};
  bit kind_allowed [KINDS] = '{1'b1, 1'b1};
  int full_resets = 0;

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
      frame_strobe = strobe_noise;
      seg_data = 48'({next_random(), next_random()});
    end
    if (random_ready) pk_ready = next_random() % 100 >= stall_pct;
    if (stop_after >= 0 && delivered > stop_after) pk_ready = 1'b0;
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
    string mark_path;
    int due_lines;
    int trailers;
    int splits;
    stim_path = {data_dir, "/depth.stim"};
    expect_path = {data_dir, "/depth.exp"};
    due_path = {data_dir, "/depth.count"};
    mark_path = {data_dir, "/depth.mark"};
    for (int i = 0; i < STIM_DEPTH; i++) stimulus[i] = STIM_EMPTY;
    for (int i = 0; i < STIM_DEPTH; i++) due[i] = COUNT_END - 1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = EXPECT_EMPTY;
    for (int i = 0; i < EXPECT_DEPTH; i++) marks[i] = MARK_EMPTY;
    $readmemh(stim_path, stimulus);
    $readmemh(expect_path, expected);
    $readmemh(due_path, due);
    $readmemh(mark_path, marks);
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

    // Marks against the words they describe
    frames = 0;
    trailers = 0;
    splits = 0;
    for (int i = 0; i < expect_total; i++) begin
      case (marks[i])
        MARK_HEADER: if (expected[i][63:56] == 8'hA5) frames++; else break;
        MARK_TRAILER: if (expected[i][63:56] == 8'h5A && i > 0 && marks[i - 1] == MARK_END_CODE) trailers++;
                      else break;
        MARK_END_CODE: if (marks[i + 1] != MARK_TRAILER) break;
        MARK_SPLIT: splits++;
        MARK_RECORD: ;
        default: break;
      endcase
    end
    if (marks[expect_total] != MARK_END || frames == 0 || trailers != frames || splits == 0) begin
      fail($sformatf("%s does not mark the %0d words (%0d headers, %0d trailers, %0d split records)",
                     mark_path, expect_total, frames, trailers, splits));
      return;
    end
    $display("stream: %0d transfers, %0d expected words, %0d frames, %0d words with a split record",
             stim_lines, expect_total, frames, splits);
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

    // A word needs every transfer that completes it.
    if (judging && pk_valid_s && delivered >= due_after(taken))
      fail($sformatf("word %0d offered after %0d transfers, which complete %0d words", delivered,
                     taken, due_after(taken)));

    if (seg_fire && rst_n) taken++;

    if (judging && pk_fire) begin
      if (delivered >= expect_total)
        fail($sformatf("extra word %016h after %0d words", pk_data_s, delivered));
      else if (pk_data_s !== expected[delivered][63:0])
        fail($sformatf("word %0d: got %016h, expected %016h", delivered, pk_data_s,
                       expected[delivered][63:0]));
      delivered++;
      words_checked++;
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
  // A reset may withdraw a waiting word, so the hold check pauses with rst_n low.
  a_word_held: assert property (@(posedge clk) disable iff (!judging || !rst_n)
      pk_valid_s && !pk_ready |=> pk_valid_s && pk_data_s == $past(pk_data_s))
    else fail("a word waiting at pk_* changed or was withdrawn");

  a_known: assert property (@(posedge clk) disable iff (!judging)
      !$isunknown({seg_ready_s, pk_valid_s}))
    else fail("seg_ready or pk_valid unknown");

  // RESET
  task automatic restart_stream();
    streams++;
    taken = 0;
    delivered = 0;
    stream_refusals = 0;
    first_made = -1;
    first_delivered = 0;
  endtask

  // Arguments: pk_ready during the reset, and whether the output FIFO is full.
  // Ports are read at the falling edge, half a cycle after they change.
  task automatic apply_reset(input bit ready_in_reset, input bit full);
    int old_words;
    int release_edges;
    int rise;
    logic [63:0] waiting;
    bit reported;
    string label;
    if (full) label = $sformatf("reset %0d with the FIFO full", full_resets + 1);
    else label = "power-up reset";
    if (full && pk_valid !== 1'b1) fail($sformatf("%s: no word waits at the output", label));
    waiting = pk_data;
    old_words = delivered;
    stop_input();
    random_ready = 1'b0;
    stop_after = -1;
    holding = 1'b1;
    pk_ready = ready_in_reset;
    rst_n = 1'b0;
    strobe_noise = 1'b1;
    frame_strobe = 1'b1;

    // Words may still be taken at the edge that samples rst_n low and at the
    // next one, and the monitor checks them in order.
    tick();
    if (full && !ready_in_reset && pk_valid === 1'b1 && pk_data !== waiting)
      fail($sformatf("%s: the waiting word changed at the first reset edge", label));
    tick();
    old_words = delivered - old_words;
    restart_stream();
    judging = 1'b1;

    // Outputs cleared from the second edge on
    reported = 1'b0;
    for (int edges = 2; edges <= RESET_CYCLES; edges++) begin
      if (!reported && (pk_valid !== 1'b0 || seg_ready !== 1'b0 || pk_data !== '0)) begin
        fail($sformatf("%s: %0d edges with rst_n low leave pk_valid %b, seg_ready %b, pk_data %016h",
                       label, edges, pk_valid, seg_ready, pk_data));
        reported = 1'b1;
      end
      if (edges < RESET_CYCLES) tick();
    end

    // Start-up sweep. frame_strobe pulses at the first edges after the release
    // must not count, so the next stream's frame numbers start at 0.
    rst_n = 1'b1;
    rise = 0;
    for (release_edges = 1; release_edges <= READY_LIMIT + 2; release_edges++) begin
      tick();
      if (release_edges >= strobe_edges) begin
        strobe_noise = 1'b0;
        frame_strobe = 1'b0;
      end
      if (!reported && (pk_valid !== 1'b0 || pk_data !== '0)) begin
        fail($sformatf("%s: a stale word at pk_* %0d edges after the release (pk_valid %b, pk_data %016h)",
                       label, release_edges, pk_valid, pk_data));
        reported = 1'b1;
      end
      if (seg_ready === 1'b1) begin
        rise = release_edges;
        break;
      end
    end
    if (rise == 0 || rise < SWEEP_CYCLES || rise > READY_LIMIT)
      fail($sformatf("%s: seg_ready rose %0d edges after the release, outside %0d to %0d", label, rise,
                     SWEEP_CYCLES, READY_LIMIT));

    // With pk_ready high and no input, nothing may come out.
    pk_ready = 1'b1;
    for (int edges = 0; edges < QUIET_CYCLES; edges++) begin
      tick();
      if (!reported && (pk_valid !== 1'b0 || pk_data !== '0)) begin
        fail($sformatf("%s: a stale word at pk_* %0d edges after seg_ready rose (pk_valid %b, pk_data %016h)",
                       label, edges + 1, pk_valid, pk_data));
        reported = 1'b1;
      end
    end
    holding = 1'b0;
    if (full) begin
      full_resets++;
      if (ready_in_reset) label = {label, ", pk_ready high"};
      else label = {label, ", pk_ready low"};
      $display("%s: %0d words taken at the reset edges, seg_ready after %0d edges, no word in %0d cycles",
               label, old_words, rise, QUIET_CYCLES);
    end
  endtask

  // PHASES
  function automatic int find_mark(input int kind, input int from);
    logic [3:0] wanted;
    wanted = kind == KIND_RECORD ? MARK_SPLIT : MARK_END_CODE;
    for (int i = from; i < expect_total - 1; i++)
      if (marks[i] == wanted) return i;
    return -1;
  endfunction

  // Between stalls pk_ready is random and the source gives a few transfers.
  // Then a stall point is chosen a little ahead, and pk_ready falls once that
  // word has been taken: after a word from which a record continues, or after
  // the word that ends a frame's records, so that the trailer waits.
  task automatic flow_phase(output bit placed);
    int goal;
    int target;
    goal = taken + FLOW_TRANSFERS;
    want = 1'b1;
    random_ready = 1'b1;
    placed = 1'b0;
    while (taken < goal && taken < stim_lines) tick();

    target = -1;
    for (int attempt = 0; attempt < KINDS && target < 0; attempt++) begin
      placed_kind = next_kind;
      next_kind = (next_kind + 1) % KINDS;
      if (kind_allowed[placed_kind])
        target = find_mark(placed_kind, delivered + int'(next_random() % LEAD_WORDS));
    end
    if (target >= 0) begin
      stop_after = target;
      while (delivered <= target && taken < stim_lines) tick();
      placed = delivered > target;
    end
    random_ready = 1'b0;
    if (!placed) stop_after = -1;
  endtask

  // pk_ready stays low and the source gives transfers as fast as they are
  // taken, until the input has been refused for BLOCKED_CYCLES. The words
  // held are those that leave once pk_ready rises with no further input, and
  // the model's due count says how many that must be. A drain ends once no
  // word has come for QUIET_CYCLES, which outlasts a code choice. Without a
  // drain the stall ends at the refusal, with the FIFO full.
  task automatic stall_phase(input bit drain, output bit refused);
    int taken_before;
    int sent_before;
    int owed;
    int held;
    int point;
    longint refused_from;
    string where;
    refused = 1'b0;
    pk_ready = 1'b0;
    holding = 1'b1;
    taken_before = taken;
    point = stop_after;
    want = 1'b1;
    do tick(); while (blocked_run < BLOCKED_CYCLES && taken < stim_lines);
    if (blocked_run < BLOCKED_CYCLES) begin
      $display("stall %0d: the stream ended before the input was refused", stalls + 1);
      holding = 1'b0;
      return;
    end
    stop_input();
    refused = 1'b1;
    refused_from = cycle - BLOCKED_CYCLES;
    sent_before = delivered;
    owed = due_after(taken) - delivered;
    stream_refusals++;
    if (stream_refusals == 1) begin
      first_made = due_after(taken);
      first_delivered = delivered;
    end
    if (placed_kind == KIND_RECORD) where = "mid-record";
    else where = "at a frame end";
    if (delivered != point + 1)
      fail($sformatf("stall %s: %0d words taken, where pk_ready fell after word %0d", where, delivered,
                     point));
    if (pk_valid !== 1'b1 || pk_data !== expected[delivered][63:0])
      fail($sformatf("stall %s: word %0d is not waiting at pk_* (pk_valid %b, pk_data %016h)", where,
                     delivered, pk_valid, pk_data));
    if (!drain) begin
      $display("back-pressure %s after word %0d (stream %0d), input refused from cycle %0d after %0d transfers, %0d words due",
               where, point, streams, refused_from, taken, owed);
      return;
    end

    holding = 1'b0;
    stop_after = -1;
    pk_ready = 1'b1;
    quiet_run = 0;
    while (quiet_run < QUIET_CYCLES) tick();
    held = delivered - sent_before;
    stalls++;
    kind_stalls[placed_kind]++;

    $display("stall %0d %s after word %0d: input refused from cycle %0d after %0d transfers (%0d in this stall), %0d words held, %0d due",
             stalls, where, point, refused_from, taken, taken - taken_before, held, owed);
    if (held != owed)
      fail($sformatf("stall %0d: %0d words left the block with no further input, where %0d were due",
                     stalls, held, owed));
    if (held < depth)
      fail($sformatf("stall %0d: input refused with %0d words held, fewer than the depth of %0d",
                     stalls, held, depth));
    if (stalls == 1 || held < fewest_held) fewest_held = held;
    if (held > most_held) most_held = held;
  endtask

  // Argument: the back-pressure at which the stream stops with the FIFO full,
  // or 0 to send the whole stream and drain it.
  task automatic run_stream(input int stop_at);
    bit placed;
    bit refused;
    while (taken < stim_lines) begin
      flow_phase(placed);
      if (taken >= stim_lines || !placed) continue;
      stall_phase(stop_at == 0 || stream_refusals + 1 < stop_at, refused);
      if (refused && stop_at != 0 && stream_refusals == stop_at) return;
    end
    if (stop_at != 0) begin
      fail($sformatf("stream %0d ended before back-pressure %0d", streams, stop_at));
      return;
    end

    // Drain the rest, then look for words beyond it.
    stop_input();
    stop_after = -1;
    pk_ready = 1'b1;
    while (delivered < expect_total && idle_edges < IDLE_LIMIT) tick();
    repeat (QUIET_CYCLES) tick();
  endtask

  // MAIN SEQUENCE
  initial begin
    bit loaded;
    void'($value$plusargs("data=%s", data_dir));
    void'($value$plusargs("place=%s", place));
    void'($value$plusargs("depth=%d", depth));
    void'($value$plusargs("stalls=%d", min_stalls));
    void'($value$plusargs("passes=%d", min_passes));
    void'($value$plusargs("wraps=%d", wraps));
    void'($value$plusargs("strobe_edges=%d", strobe_edges));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    reset_full = $test$plusargs("reset_full");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h6F);
    if (rng_state == 0) rng_state = 1;
    $display("run depth=%0d stalls=%0d passes=%0d wraps=%0d place=%s seed=%0d reset_full=%0d period %0.3f ns",
             depth, min_stalls, min_passes, wraps, place, seed, reset_full, period_ns);

    if (depth <= 0) begin
      fail("no +depth=N given");
      finish_run();
    end
    if (place == "record") kind_allowed[KIND_FRAME_END] = 1'b0;
    else if (place == "frame_end") kind_allowed[KIND_RECORD] = 1'b0;
    else if (place != "both") begin
      fail($sformatf("+place=%s is none of both, record and frame_end", place));
      finish_run();
    end
    load_files(loaded);
    if (!loaded) finish_run();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #20.0 scan_clk = ~scan_clk;
    join_none

    apply_reset(1'b1, 1'b0);
    if (reset_full) begin
      run_stream(1);
      apply_reset(1'b0, 1'b1);
      run_stream(2);
      apply_reset(1'b1, 1'b1);
    end
    run_stream(0);
    report_run();
    finish_run();
  end

  // SUMMARY
  task automatic report_run();
    int made_after;
    if (delivered != expect_total)
      fail($sformatf("%0d of %0d expected words arrived", delivered, expect_total));
    if (stalls < min_stalls)
      fail($sformatf("%0d stalls reached back-pressure, fewer than %0d", stalls, min_stalls));
    if (delivered < min_passes * depth)
      fail($sformatf("%0d words are fewer than %0d passes through %0d words", delivered, min_passes,
                     depth));
    if (kind_stalls[KIND_RECORD] == 0) fail("no stall started in the middle of a record");
    if (kind_stalls[KIND_FRAME_END] == 0) fail("no stall started at a frame end");
    if (reset_full && full_resets != 2)
      fail($sformatf("%0d of 2 resets with the FIFO full ran", full_resets));

    $display("checked %0d words over %0d cycles in %0d streams, %0d stalls, %0d resets with the FIFO full",
             words_checked, cycle, streams, stalls, full_resets);
    $display("stalls placed: %0d mid-record, %0d at a frame end", kind_stalls[KIND_RECORD],
             kind_stalls[KIND_FRAME_END]);
    if (first_made < 0) begin
      fail("the last stream never reached back-pressure");
    end else begin
      made_after = expect_total - first_made;
      $display("words passed in the last stream: %0d, of which %0d taken and %0d made after its first back-pressure (%0d passes through the depth)",
               delivered, delivered - first_delivered, made_after, made_after / depth);
      if (made_after < wraps * depth)
        fail($sformatf("%0d words made after the first back-pressure, fewer than %0d times the depth of %0d",
                       made_after, wraps, depth));
      $display("FIGURE words_after_first_backpressure %0d", made_after);
    end
    $display("FIGURE stalls_mid_record %0d", kind_stalls[KIND_RECORD]);
    $display("FIGURE stalls_at_frame_end %0d", kind_stalls[KIND_FRAME_END]);
    if (reset_full) $display("FIGURE resets_with_fifo_full %0d", full_resets);
    if (stalls > 0) begin
      $display("words held at back-pressure: fewest %0d, most %0d, depth %0d", fewest_held, most_held,
               depth);
      $display("FIGURE words_held_at_backpressure %0d", fewest_held);
    end
  endtask

endmodule
