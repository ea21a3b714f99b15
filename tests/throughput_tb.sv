// Cycles per segment of the RTL against the throughput budget, with the output drained.
module throughput_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 3.75ns;
  localparam int RESET_EDGES = 4;
  localparam int READY_LIMIT = 300;
  localparam int FRAME_GAP = 400;       // the readout's gap after a frame's words
  localparam int OFFER_LIMIT = 3000;    // cycles one transfer may wait for seg_ready
  localparam int TRAILER_LIMIT = 5000;
  localparam int RECORD_BITS = 47;      // 8-bit default codeword, xq, yq and size
  // Allowance once a frame, none per row: the first row starts the labeler
  // from empty, which the input's skid buffer covers only in part.
  localparam int WARM_UP = 4;

  localparam logic [1:0] BODY = 2'b00;
  localparam logic [1:0] FIRST = 2'b01;
  localparam logic [1:0] LAST = 2'b10;
  localparam logic [1:0] CONFIG = 2'b11;

  // DESIGN PORTS
  logic clk = 1'b0;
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

  always #(HALF_PERIOD) clk = ~clk;

  // RUN SETTINGS
  int seed = 1;
  int mix_frames = 6;
  string selected = "";      // run only the cases whose names start with this
  int unsigned random_state;

  // RESULTS
  int cases = 0;
  int failed_cases = 0;

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // OUTPUT WORDS
  // Every candidate keeps the default code, so each record is 47 bits long
  // and the end-of-records codeword is the byte 0xFF, which no record can
  // start with. The parser only finds each frame's trailer.
  logic pk_valid_s = 1'b0;
  logic [63:0] pk_data_s = '0;
  bit in_frame = 1'b0;
  bit records_done = 1'b0;
  bit stream_bits [$];
  logic [15:0] header_frame;
  int trailers = 0;
  int stray_words = 0;
  int broken_trailers = 0;
  int trailer_records = 0;
  int trailer_dropped = 0;

  always @(negedge clk) begin
    pk_valid_s <= pk_valid;
    pk_data_s <= pk_data;
  end

  task automatic take_word(input logic [63:0] word);
    logic [7:0] shape;
    if (!in_frame) begin
      if (word[63:56] == 8'hA5) begin
        in_frame = 1'b1;
        records_done = 1'b0;
        header_frame = word[55:40];
        stream_bits.delete();
      end else begin
        stray_words++;
      end
    end else if (records_done) begin
      if (word[63:56] == 8'h5A && word[55:40] == header_frame) begin
        trailers++;
        trailer_records = int'(word[39:24]);
        trailer_dropped = int'(word[23:8]);
      end else begin
        broken_trailers++;
      end
      in_frame = 1'b0;
    end else begin
      for (int i = 63; i >= 0; i--) stream_bits.push_back(word[i]);
      while (!records_done && stream_bits.size() >= 8) begin
        for (int i = 0; i < 8; i++) shape[7 - i] = stream_bits[i];
        if (shape == 8'hFF) begin
          records_done = 1'b1;
          stream_bits.delete();
        end else if (stream_bits.size() >= RECORD_BITS) begin
          repeat (RECORD_BITS) void'(stream_bits.pop_front());
        end else begin
          break;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && pk_valid_s === 1'b1 && pk_ready)
      take_word(pk_data_s);
  end

  // FRAME BUILDING
  logic [47:0] transfers [$];
  string frame_note = "";    // the random mix's choices, for the case line

  task automatic add_transfer(input int row, input int segment, input logic [31:0] hits);
    logic [1:0] kind;
    kind = transfers.size() == 0 ? FIRST : BODY;
    transfers.push_back({kind, 9'(row), 5'(segment), hits});
  endtask

  task automatic add_empties(input int row, input int segment, input int count);
    repeat (count) add_transfer(row, segment, 32'h0);
  endtask

  // The frame ends on an empty last transfer that repeats the place of the
  // one before it.
  task automatic close_frame();
    logic [47:0] previous;
    previous = transfers[$];
    transfers.push_back({LAST, previous[45:32], 32'h0});
  endtask

  // Rows of identical segments: segments first_segment onwards with the given
  // hit maps, which alternate between even and odd rows, each segment followed
  // by a number of empty transfers at its place.
  task automatic build_rows(input int first_row, input int rows, input int first_segment,
                            input logic [31:0] even_hits [$], input logic [31:0] odd_hits [$],
                            input int empties);
    transfers.delete();
    frame_note = "";
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int i = 0; i < even_hits.size(); i++) begin
        add_transfer(row, first_segment + i, row % 2 == 0 ? even_hits[i] : odd_hits[i]);
        add_empties(row, first_segment + i, empties);
      end
    end
    close_frame();
  endtask

  task automatic build_uniform(input int segments, input int first_segment, input logic [31:0] hits,
                               input int empties);
    logic [31:0] pattern [$];
    repeat (segments) pattern.push_back(hits);
    build_rows(100, 160, first_segment, pattern, pattern, empties);
  endtask

  // Rows that drop runs at a row change: even rows hold segments 0 to 2, odd
  // rows segment 2 alone, with four runs in each half of segments 0 and 1 and
  // the given hits in segment 2. With four runs in both halves of segment 2,
  // even rows hold 24 runs for the table's 20 entries, so the four runs of
  // segment 2's upper half are dropped, and the odd row's first half lies
  // beside that half. The first transfer opens the frame and the last, with
  // hits, closes it.
  task automatic build_drop_rows(input logic [31:0] third);
    transfers.delete();
    frame_note = "";
    for (int p = 0; p < 40; p++) begin
      add_transfer(100 + 2 * p, 0, 32'h1111_1111);
      add_transfer(100 + 2 * p, 1, 32'h1111_1111);
      add_transfer(100 + 2 * p, 2, third);
      add_transfer(101 + 2 * p, 2, third);
    end
    transfers[$][47:46] = LAST;
  endtask

  // BUDGET
  // Cycles a transfer may hold the input: two for a segment with hits in both
  // halves, one for anything else.
  function automatic int transfer_budget(input logic [47:0] transfer);
    if (transfer[47:46] != CONFIG && transfer[15:0] != '0 && transfer[31:16] != '0)
      return 2;
    return 1;
  endfunction

  function automatic bit has_hits(input logic [47:0] transfer);
    return transfer[47:46] != CONFIG && transfer[31:0] != '0;
  endfunction

  // SEGMENT BUS
  // Called just after a falling edge. seg_valid stays 1 from the first offer
  // to the last transfer taken, and frame_strobe pulses with the first offer.
  task automatic send_frame(output longint first_edge, output longint last_edge, output bit stuck);
    int index;
    int waited;
    longint edges;
    logic ready_seen;
    index = 0;
    waited = 0;
    edges = 0;
    stuck = 1'b0;
    first_edge = 0;
    last_edge = 0;
    seg_valid = 1'b1;
    seg_data = transfers[0];
    frame_strobe = 1'b1;
    while (index < transfers.size()) begin
      ready_seen = seg_ready;
      @(posedge clk);
      edges++;
      if (ready_seen === 1'b1) begin
        if (index == 0) first_edge = edges;
        last_edge = edges;
        index++;
        waited = 0;
      end else if (++waited > OFFER_LIMIT) begin
        stuck = 1'b1;
        break;
      end
      @(negedge clk);
      frame_strobe = 1'b0;
      if (index < transfers.size()) seg_data = transfers[index];
    end
    frame_strobe = 1'b0;
    seg_valid = 1'b0;
    seg_data = '0;
  endtask

  // CASE RUN
  // Sends the frame in transfers, waits for its trailer and the frame gap,
  // and prints one verdict line. A frame that stalls or loses its trailer
  // ends the run, since the frames behind it would no longer be measured.
  // A budget of -1 is the sum of the transfers' budgets; a case with
  // MEASURE_ONLY as its budget is measured and judged only on finishing.
  localparam int MEASURE_ONLY = -2;
  longint last_cycles = 0;

  task automatic run_case(input string name, input int given_budget = -1);
    longint first_edge;
    longint last_edge;
    longint cycles;
    int budget;
    int segments;
    int trailers_before;
    int waited;
    bit stuck;
    bit passed;

    if (selected != "" && name.substr(0, selected.len() - 1) != selected) return;

    budget = 0;
    segments = 0;
    foreach (transfers[i]) begin
      if (i < transfers.size() - 1) budget += transfer_budget(transfers[i]);
      if (has_hits(transfers[i])) segments++;
    end
    if (given_budget != -1) budget = given_budget;

    trailers_before = trailers;
    send_frame(first_edge, last_edge, stuck);
    cycles = last_edge - first_edge;
    last_cycles = cycles;

    waited = 0;
    while (!stuck && trailers == trailers_before && waited < TRAILER_LIMIT) begin
      @(negedge clk);
      waited++;
    end

    cases++;
    passed = !stuck && trailers > trailers_before &&
             (given_budget == MEASURE_ONLY || cycles <= budget + (given_budget == -1 ? WARM_UP : 0));
    if (!passed) failed_cases++;
    if (given_budget == MEASURE_ONLY)
      $display("THROUGHPUT %s %.3f measured %s", name, real'(cycles) / real'(segments), passed ? "pass" : "FAIL");
    else
      $display("THROUGHPUT %s %.3f budget %.3f %s", name, real'(cycles) / real'(segments),
               real'(budget) / real'(segments), passed ? "pass" : "FAIL");
    if (stuck) begin
      $display("  %s: transfer not taken for %0d cycles", name, OFFER_LIMIT);
      finish_run();
      return;
    end
    if (trailers == trailers_before) begin
      $display("  %s: no trailer within %0d cycles of the last transfer", name, TRAILER_LIMIT);
      finish_run();
      return;
    end
    $display("  %s: %0d cycles for %0d transfers, %0d with hits, %s, trailer: %0d records, %0d hits dropped%s",
             name, cycles, transfers.size(), segments,
             given_budget == MEASURE_ONLY ? "no budget" :
             $sformatf("budget %0d + %0d", budget, given_budget == -1 ? WARM_UP : 0),
             trailer_records, trailer_dropped, frame_note);

    repeat (FRAME_GAP) @(negedge clk);
  endtask

  // RANDOM MIX
  // Tracks in fixed columns, at least two apart across the whole run of
  // segments, so that no cluster starts after the first row or closes before
  // the frame end.
  task automatic build_mix();
    int rows;
    int first_row;
    int run_segments;
    int first_segment;
    int tracks;
    int column;
    int tries;
    bit clear;
    int columns [$];
    logic [31:0] pattern [$];

    rows = pick(40, 80);
    first_row = pick(0, 511 - rows);
    run_segments = pick(1, 4);
    first_segment = pick(0, 32 - run_segments);

    for (int half = 0; half < 2 * run_segments; half++) begin
      tracks = pick(1, 3);
      tries = 0;
      while (tracks > 0 && tries < 1000) begin
        tries++;
        column = 16 * half + pick(0, 15);
        clear = 1'b1;
        foreach (columns[i]) if (columns[i] > column - 2 && columns[i] < column + 2) clear = 1'b0;
        if (clear) begin
          columns.push_back(column);
          tracks--;
        end
      end
    end
    repeat (run_segments) pattern.push_back(32'h0);
    foreach (columns[i]) pattern[columns[i] / 32][columns[i] % 32] = 1'b1;

    transfers.delete();
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int i = 0; i < run_segments; i++) begin
        add_transfer(row, first_segment + i, pattern[i]);
        add_empties(row, first_segment + i, pick(0, 5));
      end
    end
    close_frame();
    frame_note = $sformatf(", rows %0d to %0d, segments %0d to %0d, %0d tracks", first_row,
                           first_row + rows - 1, first_segment, first_segment + run_segments - 1,
                           columns.size());
  endtask

  // END
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (stray_words > 0 || broken_trailers > 0) begin
      $display("  %0d words outside a frame, %0d trailers out of place", stray_words, broken_trailers);
      failed_cases++;
    end
    if (failed_cases == 0) begin
      $display("THROUGHPUT PASS");
    end else begin
      $display("THROUGHPUT FAIL");
      $error("%0d of %0d throughput cases over budget or incomplete", failed_cases, cases);
    end
    $finish;
  endtask

  // STIMULUS
  initial begin
    int waited;
    logic [31:0] even_hits [$];
    logic [31:0] odd_hits [$];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", mix_frames));
    void'($value$plusargs("case=%s", selected));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h6F);
    if (random_state == 0) random_state = 1;
    $display("throughput run: seed %0d, %0d mixed frames, warm-up allowance %0d cycles", seed, mix_frames,
             WARM_UP);

    // Reset
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (seg_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (seg_ready !== 1'b1) begin
      $display("  seg_ready still low %0d cycles after reset", READY_LIMIT);
      failed_cases++;
      finish_run();
    end
    repeat (10) @(negedge clk);

    // Rows of one segment
    build_uniform(1, 0, 32'h0001_0001, 0);
    run_case("single_segment");

    // Rows of several segments
    build_uniform(2, 0, 32'h0001_0001, 0);
    run_case("segments_2");
    build_uniform(3, 0, 32'h0001_0001, 0);
    run_case("segments_3");
    build_uniform(4, 0, 32'h0001_0001, 0);
    run_case("segments_4");
    build_uniform(8, 0, 32'h0001_0001, 0);
    run_case("segments_8");
    build_uniform(32, 0, 32'h0001_0001, 0);
    run_case("segments_32");
    build_uniform(32, 0, 32'h1111_1111, 0);
    run_case("segments_32_dense");

    // Empty transfers between segments
    even_hits = '{32'h0001_0001, 32'h0001_0001, 32'h0001_0001};
    build_rows(100, 40, 0, even_hits, even_hits, 5);
    run_case("empty_repeats");

    // Other places and shapes
    build_uniform(1, 31, 32'h0001_0001, 0);
    run_case("segment_31");
    build_uniform(1, 0, 32'h0000_0001, 0);
    run_case("lower_half");
    build_uniform(1, 0, 32'h0001_0000, 0);
    run_case("upper_half");
    even_hits = '{32'h0000_8000};
    odd_hits = '{32'h0001_0000};
    build_rows(100, 160, 0, even_hits, odd_hits, 0);
    run_case("diagonal_alternate");
    build_uniform(1, 0, 32'h0001_8000, 0);
    run_case("diagonal_pair");
    even_hits = '{32'h0001_0001, 32'h0000_0001};
    build_rows(100, 160, 0, even_hits, even_hits, 0);
    run_case("second_lower");

    // Dropped runs at row changes, against the same frame without them: the
    // dropped halves may add their own cycles and nothing else. Every
    // transfer of the frame counts, the last one too.
    begin
      int reference;
      int difference;
      build_drop_rows(32'h0000_1111);
      reference = 0;
      foreach (transfers[i]) reference -= transfer_budget(transfers[i]);
      run_case("drop_reference", MEASURE_ONLY);
      build_drop_rows(32'h1111_1111);
      difference = reference;
      foreach (transfers[i]) difference += transfer_budget(transfers[i]);
      run_case("drop_rows", int'(last_cycles) + difference);
    end

    // Random mix
    for (int frame = 0; frame < mix_frames; frame++) begin
      build_mix();
      run_case($sformatf("mix_%0d_%0d", seed, frame));
    end

    finish_run();
  end

endmodule
