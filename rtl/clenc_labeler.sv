// Labeler: line buffers of previous-row tags and the sequencing of the join stage.
module clenc_labeler
  import clenc_front_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,
  // commands from the input stage
  input  logic                                cmd_valid,
  output logic                                cmd_ready,
  input  logic [47:0]                         cmd_data,
  input  logic [15:0]                         cmd_frame,
  input  logic                                cmd_config,
  input  logic                                cmd_close_before,
  input  logic                                cmd_open,
  input  logic                                cmd_new_row,
  input  logic                                cmd_row_end,
  input  logic                                cmd_adjacent,
  input  logic                                cmd_close_after,
  // join stage towards the cluster table
  output logic                                step_valid,
  output step_t                               step,
  output logic [TAG_BITS-1:0]                 step_current_tag,
  output runs_t                               step_runs,
  input  logic                                step_accept,
  input  logic [HALF_PIXELS-1:0]              step_untaken,
  input  logic [HALF_PIXELS-1:0][TAG_BITS-1:0] half_tags
);

  localparam int JOBS = 8;        // covers the read latency behind one-cycle jobs
  localparam int SLOT_BITS = $clog2(JOBS);
  localparam int TAIL_WORDS = 8;  // halves of a row still unwritten when the next row starts reading
  localparam int SEQUENCE_BITS = 4;  // tells apart the rows between the result register and the queue's tail

  typedef logic [HALF_PIXELS-1:0][TAG_BITS-1:0] word_t;

  typedef struct packed {
    logic configuration;
    logic close_before;
    logic open;
    logic new_row;
    logic row_end;
    logic adjacent;
    logic close_after;
    logic previous_empty;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [15:0] frame;
    logic [47:0] data;
  } job_t;

  // Phases of the head job
  localparam logic [1:0] PHASE_CLOSE_ROW = 2'd0;
  localparam logic [1:0] PHASE_CLOSE_FRAME = 2'd1;
  localparam logic [1:0] PHASE_OPEN = 2'd2;
  localparam logic [1:0] PHASE_MAIN = 2'd3;

  // ROW STORE VALID BITS
  logic [1:0][63:0] word_valid_q;

  // ISSUE STAGE
  logic       issue_second_q;    // the second word of the last job is read this cycle
  logic [SLOT_BITS-1:0] issue_slot_q;
  logic       issue_set_q;
  logic [4:0] issue_segment_q;
  logic [SEQUENCE_BITS-1:0] issue_sequence_q;  // row sequence number of the last job taken
  logic       row_previous_empty_q;
  logic [4:0] outstanding_q;     // filled halves taken and not yet written back

  logic       room;
  logic       take;
  logic       releasing;
  logic       first_of_row;
  logic [SLOT_BITS:0]   job_count_q;
  logic [SLOT_BITS-1:0] job_head_q;
  logic [SLOT_BITS-1:0] job_tail;
  job_t       job_in;
  logic [1:0] filled;            // halves of the command with hits
  logic [1:0] reads;             // previous-row words read for this job
  logic       read_set_in;
  logic [SEQUENCE_BITS-1:0] sequence_now;
  logic       written;

  // The first job of a row makes every later word of the row before it go
  // to the tail, so it waits until those words fit there.
  assign job_tail = job_head_q + job_count_q[SLOT_BITS-1:0];
  assign first_of_row = cmd_new_row & ~cmd_config;
  assign room = (job_count_q != (SLOT_BITS + 1)'(JOBS)) & (~first_of_row | (outstanding_q <= 5'(TAIL_WORDS)));
  assign take = cmd_valid & ~issue_second_q & room;
  assign cmd_ready = take;

  always_comb begin
    job_in.configuration = cmd_config;
    job_in.close_before = cmd_close_before;
    job_in.open = cmd_open;
    job_in.new_row = cmd_new_row;
    job_in.row_end = cmd_row_end;
    job_in.adjacent = cmd_adjacent;
    job_in.close_after = cmd_close_after;
    job_in.previous_empty = cmd_new_row ? ~cmd_adjacent : row_previous_empty_q;
    job_in.sequence_number = first_of_row ? issue_sequence_q + 1'b1 : issue_sequence_q;
    job_in.frame = cmd_frame;
    job_in.data = cmd_data;
  end

  // Only the words that the previous row wrote are read; the others are
  // empty, or still in the tail or the result register.
  assign filled[0] = ~cmd_config & (cmd_data[15:0] != 16'd0);
  assign filled[1] = ~cmd_config & (cmd_data[31:16] != 16'd0);
  assign read_set_in = ~cmd_data[37];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      reads[h] = (filled != 2'b00) & ~job_in.previous_empty & word_valid_q[read_set_in][{cmd_data[36:32], h[0]}];
    end
  end

  assign sequence_now = take ? job_in.sequence_number : issue_sequence_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_second_q <= 1'b0;
      issue_slot_q <= '0;
      issue_set_q <= 1'b0;
      issue_segment_q <= '0;
      issue_sequence_q <= '0;
      row_previous_empty_q <= 1'b1;
      outstanding_q <= '0;
    end else begin
      issue_second_q <= take & (reads == 2'b11);
      outstanding_q <= outstanding_q + (take ? 5'(filled[0]) + 5'(filled[1]) : 5'd0) - 5'(written);
      if (take) begin
        issue_slot_q <= job_tail;
        issue_set_q <= ~cmd_data[37];
        issue_segment_q <= cmd_data[36:32];
        issue_sequence_q <= job_in.sequence_number;
        if (~cmd_config) begin
          row_previous_empty_q <= job_in.previous_empty;
        end
      end
    end
  end

  // READ REQUEST
  logic       read_request;
  logic       read_set;
  logic [5:0] read_address;
  logic [SLOT_BITS-1:0] read_slot;
  logic       read_half;


  assign read_request = issue_second_q | (take & (reads != 2'b00));
  assign read_set = issue_second_q ? issue_set_q : read_set_in;
  assign read_half = issue_second_q | ~reads[0];
  assign read_address = {issue_second_q ? issue_segment_q : cmd_data[36:32], read_half};
  assign read_slot = issue_second_q ? issue_slot_q : job_tail;

  // JOB QUEUE
  job_t  job_q [JOBS];
  logic  word_ready_q [JOBS][2];
  word_t word_q [JOBS][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count_q <= '0;
      job_head_q <= '0;
    end else begin
      job_count_q <= job_count_q + (SLOT_BITS + 1)'(take) - (SLOT_BITS + 1)'(releasing);
      if (releasing) begin
        job_head_q <= job_head_q + 1'b1;
      end
    end
  end

  // The slot gates open on a command that finds a free slot, without the
  // row-start room check of take, so that the enable comes from registers
  // and the input stage's valid.
  logic            job_offered;
  logic [JOBS-1:0] job_enable;

  assign job_offered = cmd_valid & ~issue_second_q & (job_count_q != (SLOT_BITS + 1)'(JOBS));

  for (genvar j = 0; j < JOBS; j++) begin : g_job_slot
    logic job_clock;

    assign job_enable[j] = job_offered & (job_tail == j);

    clenc_clock_gate u_job_gate (
      .clk(clk),
      .enable(job_enable[j]),
      .test_en(test_en),
      .gated_clk(job_clock)
    );

    always_ff @(posedge job_clock or negedge rst_n) begin
      if (!rst_n) begin
        job_q[j] <= '0;
      end else if (take & (job_tail == j)) begin
        job_q[j] <= job_in;
      end
    end
  end

  // Words arrive three edges after their read: the port registers, the macro, then here.
  logic       track_valid_q [2];
  logic [SLOT_BITS-1:0] track_slot_q [2];
  logic       track_half_q [2];
  logic       track_set_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        track_valid_q[s] <= 1'b0;
        track_slot_q[s] <= '0;
        track_half_q[s] <= 1'b0;
        track_set_q[s] <= 1'b0;
      end
    end else begin
      track_valid_q[0] <= read_request;
      track_slot_q[0] <= read_slot;
      track_half_q[0] <= read_half;
      track_set_q[0] <= read_set;
      track_valid_q[1] <= track_valid_q[0];
      track_slot_q[1] <= track_slot_q[0];
      track_half_q[1] <= track_half_q[0];
      track_set_q[1] <= track_set_q[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < JOBS; s++) begin
        for (int h = 0; h < 2; h++) begin
          word_ready_q[s][h] <= 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < JOBS; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (take & (job_tail == s[SLOT_BITS-1:0])) begin
            word_ready_q[s][h] <= ~reads[h];
          end else if (track_valid_q[1] & (track_slot_q[1] == s[SLOT_BITS-1:0]) & (track_half_q[1] == h[0])) begin
            word_ready_q[s][h] <= 1'b1;
          end
        end
      end
    end
  end

  // Macro outputs pass one 2:1 mux into word registers that are clocked only on arrival.
  logic [1:0][127:0] macro_read;
  word_t arriving;

  always_comb begin
    for (int p = 0; p < HALF_PIXELS; p++) begin
      arriving[p] = macro_read[track_set_q[1]][8 * p +: TAG_BITS];
    end
  end

  for (genvar s = 0; s < JOBS; s++) begin : g_word_slot
    for (genvar h = 0; h < 2; h++) begin : g_word_half
      logic word_clock;

      clenc_clock_gate u_word_gate (
        .clk(clk),
        .enable(track_valid_q[1] & (track_slot_q[1] == s) & (track_half_q[1] == h)),
        .test_en(test_en),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
          word_q[s][h] <= '0;
        end else begin
          word_q[s][h] <= arriving;
        end
      end
    end
  end

  // ROW STORE
  // Valid bits, segment edge tags and tail words of both row sets. The result
  // register is forwarded as well, because it is written one edge after the join.
  logic [1:0][31:0]                 edge_first_valid_q;
  logic [1:0][31:0]                 edge_last_valid_q;
  logic [1:0][31:0][TAG_BITS-1:0]   edge_first_q;
  logic [1:0][31:0][TAG_BITS-1:0]   edge_last_q;
  logic [1:0][TAIL_WORDS-1:0]       tail_valid_q;
  logic [1:0][TAIL_WORDS-1:0][5:0]  tail_address_q;
  word_t                            tail_word_q [2][TAIL_WORDS];
  logic [1:0][3:0]                  tail_count_q;

  logic                  result_valid_q;
  logic                  result_set_q;
  logic [5:0]            result_address_q;
  logic [SEQUENCE_BITS-1:0] result_sequence_q;
  word_t                 result_word_q;

  // ASSEMBLY
  job_t   head;
  logic   head_set;
  logic [4:0] head_segment;
  word_t  assembled [2];
  logic [TAG_BITS-1:0] left_edge;
  logic [TAG_BITS-1:0] right_edge;
  logic [1:0][HALF_PIXELS-1:0] assembled_present;  // columns of each assembled word that hold a tag
  logic   left_present;
  logic   right_present;

  // The head job has a register of its own, loaded from the slot behind it
  // or from the command as it leaves, so that the join reads it without the
  // queue's multiplexer. It is clocked only when the head changes, so the
  // late release drives one gate instead of every bit's select: with at
  // most one job queued the new head is the command, else the slot behind.
  job_t   head_q;
  logic   head_clock;

  clenc_clock_gate u_head_gate (
    .clk(clk),
    .enable(releasing | (take & (job_count_q == '0))),
    .test_en(test_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= (job_count_q <= (SLOT_BITS + 1)'(1)) ? job_in : job_q[job_head_q + 1'b1];
    end
  end

  assign head = head_q;
  assign head_set = ~head.data[37];
  assign head_segment = head.data[36:32];

  // STEP REGISTER
  logic       step_valid_q;
  step_t      step_q;
  logic       step_clear_q;      // clear the row set of this step's row when it is taken
  logic [SEQUENCE_BITS-1:0] step_sequence_q;

  // ROW ABOVE IN THE STEP REGISTER
  // A half of the row above that is still being joined reaches the result
  // register one edge after it is taken, and the first step of that row
  // clears its set only as it is taken. The head's steps are built anyway:
  // the columns of that half are left empty and are filled from the result
  // register a cycle later, and behind a clearing step the rest of the set
  // reads as empty.
  logic above;
  logic above_half;
  logic above_clear;
  logic from_left;
  logic from_lower;
  logic from_upper;
  logic from_right;

  assign above = step_valid_q & (step_sequence_q + 1'b1 == head.sequence_number) & ~head.previous_empty;
  assign above_half = above & (step_q.kind == STEP_HALF);
  assign above_clear = above & step_clear_q;
  assign from_left = above_half & (head_segment != 5'd0) & (step_q.half == {head_segment - 5'd1, 1'b1});
  assign from_lower = above_half & (step_q.half == {head_segment, 1'b0});
  assign from_upper = above_half & (step_q.half == {head_segment, 1'b1});
  assign from_right = above_half & (head_segment != 5'd31) & (step_q.half == {head_segment + 5'd1, 1'b0});

  // COLUMN PRESENCE
  // The runs read only whether a previous-row column holds a tag. Each word
  // is reduced to one bit a column before the look-up's late selects (the
  // stored words after their early slot select), so that those selects drive
  // 16 presence bits beside the tags and the runs wait for no OR of tags.
  word_t                  stored_word [2];
  logic [HALF_PIXELS-1:0] stored_present [2];
  logic [HALF_PIXELS-1:0] result_present;
  logic [HALF_PIXELS-1:0] tail_present [2][TAIL_WORDS];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      stored_word[h] = word_q[job_head_q][h];
    end
    for (int p = 0; p < HALF_PIXELS; p++) begin
      result_present[p] = result_word_q[p] != '0;
      for (int h = 0; h < 2; h++) begin
        stored_present[h][p] = stored_word[h][p] != '0;
      end
      for (int t = 0; t < 2; t++) begin
        for (int e = 0; e < TAIL_WORDS; e++) begin
          tail_present[t][e][p] = tail_word_q[t][e][p] != '0;
        end
      end
    end
  end

  // Both row sets are looked up and the head's set is chosen last, so that
  // the set bit of the head drives a few selects instead of every word bit.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [5:0] address;
      logic       tail_hit;
      word_t      tail_data;
      logic [HALF_PIXELS-1:0] tail_columns;
      logic       result_hit;
      logic       stored;
      address = {head_segment, h[0]};
      tail_hit = 1'b0;
      tail_data = '0;
      tail_columns = '0;
      for (int t = 0; t < 2; t++) begin
        for (int e = 0; e < TAIL_WORDS; e++) begin
          logic chosen;
          chosen = tail_valid_q[t][e] & (tail_address_q[t][e] == address) & (head_set == t[0]);
          tail_hit = tail_hit | chosen;
          tail_data = tail_data | ({$bits(word_t){chosen}} & tail_word_q[t][e]);
          tail_columns = tail_columns | ({HALF_PIXELS{chosen}} & tail_present[t][e]);
        end
      end
      result_hit = result_valid_q & (result_address_q == address) & (result_set_q == head_set);
      stored = head_set ? word_valid_q[1][address] : word_valid_q[0][address];
      if (head.previous_empty | above_clear | (h == 0 ? from_lower : from_upper)) begin
        assembled[h] = '0;
        assembled_present[h] = '0;
      end else if (result_hit) begin
        assembled[h] = result_word_q;
        assembled_present[h] = result_present;
      end else if (tail_hit) begin
        assembled[h] = tail_data;
        assembled_present[h] = tail_columns;
      end else if (stored) begin
        assembled[h] = stored_word[h];
        assembled_present[h] = stored_present[h];
      end else begin
        assembled[h] = '0;
        assembled_present[h] = '0;
      end
    end
  end

  always_comb begin
    logic [1:0]                last_valid;
    logic [1:0]                first_valid;
    logic [1:0][TAG_BITS-1:0]  last_tag;
    logic [1:0][TAG_BITS-1:0]  first_tag;
    logic [1:0]                last_tagged;
    logic [1:0]                first_tagged;
    for (int t = 0; t < 2; t++) begin
      last_valid[t] = edge_last_valid_q[t][head_segment - 5'd1];
      first_valid[t] = edge_first_valid_q[t][head_segment + 5'd1];
    end

    // The tag selects cover only the segments that have that neighbour, so
    // the last tags of segment 31 and the first tags of segment 0 stay
    // unread and synthesis drops their registers, as with an indexed select.
    for (int t = 0; t < 2; t++) begin
      last_tag[t] = '0;
      first_tag[t] = '0;
      for (int segment = 0; segment < 31; segment++) begin
        last_tag[t] = last_tag[t] | ({TAG_BITS{head_segment == 5'(segment + 1)}} & edge_last_q[t][segment]);
        first_tag[t] = first_tag[t] | ({TAG_BITS{head_segment == 5'(segment)}} & edge_first_q[t][segment + 1]);
      end
      last_tagged[t] = last_tag[t] != '0;
      first_tagged[t] = first_tag[t] != '0;
    end

    left_edge = '0;
    right_edge = '0;
    left_present = 1'b0;
    right_present = 1'b0;
    if (~head.previous_empty & ~above_clear & ~from_left & (head_segment != 5'd0)) begin
      if (result_valid_q & (result_set_q == head_set) & (result_address_q == {head_segment - 5'd1, 1'b1})) begin
        left_edge = result_word_q[HALF_PIXELS - 1];
        left_present = result_present[HALF_PIXELS - 1];
      end else if (last_valid[head_set]) begin
        left_edge = last_tag[head_set];
        left_present = last_tagged[head_set];
      end
    end
    if (~head.previous_empty & ~above_clear & ~from_right & (head_segment != 5'd31)) begin
      if (result_valid_q & (result_set_q == head_set) & (result_address_q == {head_segment + 5'd1, 1'b0})) begin
        right_edge = result_word_q[0];
        right_present = result_present[0];
      end else if (first_valid[head_set]) begin
        right_edge = first_tag[head_set];
        right_present = first_tagged[head_set];
      end
    end
  end

  // SEQUENCER
  // The head job gives its event steps and its main step (first half with
  // hits, empty segment or configuration); it leaves the queue with the main
  // step, and the rest (second half, closing events) waits in the rest
  // register. A half without hits takes no step. The main step of a row's
  // first job also ends the row before it.

  logic       rest_second_q;
  step_t      rest_step_q;
  logic [1:0] rest_close_q;      // closing steps still due: row end, then frame end
  logic [8:0] rest_row_q;
  logic [SEQUENCE_BITS-1:0] rest_sequence_q;
  logic [2:0] rest_fill_q;       // columns of the rest step to fill from the result register

  logic [1:0] phase_q;
  logic [1:0] phase;
  logic       load;
  logic       next_valid;
  step_t      next_step;
  logic       next_clear;
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic       from_rest;
  logic [1:0] head_filled;
  step_t      first_step;
  step_t      second_step;
  step_t      rest_step;
  logic [WINDOW-1:0] next_present;  // columns of the next step's tags that hold one
  logic [WINDOW-1:0] first_present;
  logic [WINDOW-1:0] second_present;
  logic [WINDOW-1:0] rest_present;

  // Columns filled from the result register: previous-row column -1, 0 to 15, 16
  logic [2:0]        step_fill_q;
  logic [WINDOW-1:0] step_held_q;  // filled columns that take a tag, one register each
  logic [2:0]        next_fill;
  logic [2:0]        first_fill;
  logic [2:0]        second_fill;
  logic [WINDOW-1:0] next_held;  // such columns that will hold a tag
  logic [WINDOW-1:0] first_held;
  logic [WINDOW-1:0] second_held;

  runs_t      step_runs_q;
  runs_t      next_runs;
  word_t      word_done;

  assign load = ~step_valid_q | step_accept;

  always_comb begin
    if (head.close_before & (phase_q <= PHASE_CLOSE_ROW)) begin
      phase = PHASE_CLOSE_ROW;
    end else if (head.close_before & (phase_q <= PHASE_CLOSE_FRAME)) begin
      phase = PHASE_CLOSE_FRAME;
    end else if (head.open & (phase_q <= PHASE_OPEN)) begin
      phase = PHASE_OPEN;
    end else begin
      phase = PHASE_MAIN;
    end
  end

  assign head_filled[0] = head.data[15:0] != 16'd0;
  assign head_filled[1] = head.data[31:16] != 16'd0;

  // A hit of the half in the step register holds a tag unless the table
  // drops its run as it takes the half, so the kept hits stand for the tags
  // in the runs and a dropped run's columns count as empty.
  logic [HALF_PIXELS-1:0] kept;

  assign kept = step_q.hits & ~step_untaken;
  assign first_fill = {from_upper, from_lower, from_left};
  assign second_fill = {from_right, from_upper, from_lower};
  assign first_held = {from_upper & kept[0], {HALF_PIXELS{from_lower}} & kept, from_left & kept[HALF_PIXELS - 1]};
  assign second_held = {from_right & kept[0], {HALF_PIXELS{from_upper}} & kept, from_lower & kept[HALF_PIXELS - 1]};

  always_comb begin
    first_step.kind = STEP_HALF;
    first_step.row_end = 1'b0;
    first_step.gap = 1'b0;
    first_step.row = head.data[45:37];
    first_step.half = {head_segment, 1'b0};
    first_step.hits = head.data[15:0];
    first_step.tags = {assembled[1][0], assembled[0], left_edge};
    first_step.payload = '0;
    second_step.kind = STEP_HALF;
    second_step.row_end = 1'b0;
    second_step.gap = 1'b0;
    second_step.row = head.data[45:37];
    second_step.half = {head_segment, 1'b1};
    second_step.hits = head.data[31:16];
    second_step.tags = {right_edge, assembled[1], assembled[0][HALF_PIXELS - 1]};
    second_step.payload = '0;
  end

  assign first_present = {assembled_present[1][0], assembled_present[0], left_present};
  assign second_present = {right_present, assembled_present[1], assembled_present[0][HALF_PIXELS - 1]};

  always_comb begin
    rest_step = rest_step_q;
    rest_step.tags[0] = rest_step_q.tags[0] | ({TAG_BITS{rest_fill_q[0]}} & result_word_q[HALF_PIXELS - 1]);
    for (int p = 0; p < HALF_PIXELS; p++) begin
      rest_step.tags[p + 1] = rest_step_q.tags[p + 1] | ({TAG_BITS{rest_fill_q[1]}} & result_word_q[p]);
    end
    rest_step.tags[WINDOW - 1] = rest_step_q.tags[WINDOW - 1] | ({TAG_BITS{rest_fill_q[2]}} & result_word_q[0]);
    for (int j = 0; j < WINDOW; j++) begin
      rest_present[j] = rest_step_q.tags[j] != '0;
    end
    rest_present[0] = rest_present[0] | (rest_fill_q[0] & result_present[HALF_PIXELS - 1]);
    rest_present[HALF_PIXELS:1] = rest_present[HALF_PIXELS:1] | ({HALF_PIXELS{rest_fill_q[1]}} & result_present);
    rest_present[WINDOW - 1] = rest_present[WINDOW - 1] | (rest_fill_q[2] & result_present[0]);
  end

  always_comb begin
    from_rest = rest_second_q | (rest_close_q != 2'd0);
    next_step = head_filled[0] ? first_step : second_step;
    next_present = head_filled[0] ? first_present : second_present;
    next_fill = 3'd0;
    next_held = '0;
    next_clear = 1'b0;
    next_sequence = head.sequence_number;
    next_valid = 1'b0;
    if (rest_second_q) begin
      next_valid = 1'b1;
      next_step = rest_step;
      next_present = rest_present;
      next_sequence = rest_sequence_q;
    end else if (rest_close_q != 2'd0) begin
      next_valid = 1'b1;
      next_step.kind = (rest_close_q == 2'd2) ? STEP_ROW_END : STEP_FRAME_END;
      next_step.gap = 1'b1;
      next_step.row = rest_row_q;
      next_step.hits = '0;
      next_step.tags = '0;
      next_present = '0;
      next_sequence = rest_sequence_q;
    end else if (job_count_q != 3'd0) begin
      next_valid = 1'b1;
      case (phase)
        PHASE_CLOSE_ROW: begin
          next_step.kind = STEP_ROW_END;
          next_step.gap = 1'b1;
        end
        PHASE_CLOSE_FRAME: begin
          next_step.kind = STEP_FRAME_END;
        end
        PHASE_OPEN: begin
          next_step.kind = STEP_FRAME_START;
          next_step.payload = {30'd0, head.frame};
        end
        default: begin
          next_step.row_end = head.row_end;
          next_step.gap = ~head.adjacent;
          if (head.configuration) begin
            next_step.kind = STEP_CONFIG;
            next_step.payload = {head.data[31:0], head.data[45:32]};
          end else if (head_filled == 2'b00) begin
            next_step.kind = STEP_EMPTY;
            next_step.half = {head_segment, 1'b1};
            next_clear = head.new_row;
          end else begin
            next_valid = word_ready_q[job_head_q][0] & word_ready_q[job_head_q][1];
            next_clear = head.new_row;
            next_fill = head_filled[0] ? first_fill : second_fill;
            next_held = head_filled[0] ? first_held : second_held;
          end
        end
      endcase
      if (phase != PHASE_MAIN | head.configuration | (head_filled == 2'b00)) begin
        next_step.hits = '0;
        next_step.tags = '0;
        next_present = '0;
      end
    end
  end

  assign releasing = load & next_valid & ~from_rest & (phase == PHASE_MAIN);

  // The step registers are clocked only when a step is loaded, which keeps
  // the take enable off their data inputs.
  logic step_clock;

  clenc_clock_gate u_step_gate (
    .clk(clk),
    .enable(load),
    .test_en(test_en),
    .gated_clk(step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      step_runs_q <= '0;
      step_clear_q <= 1'b0;
      step_sequence_q <= '0;
      step_fill_q <= '0;
      step_held_q <= '0;
    end else begin
      step_q <= next_step;
      step_runs_q <= next_runs;
      step_clear_q <= next_clear;
      step_sequence_q <= next_sequence;
      step_fill_q <= next_fill;
      step_held_q <= next_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      phase_q <= PHASE_CLOSE_ROW;
      rest_second_q <= 1'b0;
      rest_close_q <= '0;
    end else if (load) begin
      step_valid_q <= next_valid;
      if (next_valid) begin
        if (rest_second_q) begin
          rest_second_q <= 1'b0;
        end else if (rest_close_q != 2'd0) begin
          rest_close_q <= rest_close_q - 2'd1;
        end else if (phase == PHASE_MAIN) begin
          phase_q <= PHASE_CLOSE_ROW;
          rest_second_q <= ~head.configuration & (head_filled == 2'b11);
          rest_close_q <= head.close_after ? 2'd2 : 2'd0;
        end else begin
          phase_q <= phase + 2'd1;
        end
      end
    end
  end

  // The rest gate opens on every valid step, loaded or not, because load
  // carries the table's late accept.
  logic rest_enable;
  logic rest_clock;

  assign rest_enable = next_valid;

  clenc_clock_gate u_rest_gate (
    .clk(clk),
    .enable(rest_enable),
    .test_en(test_en),
    .gated_clk(rest_clock)
  );

  always_ff @(posedge rest_clock or negedge rst_n) begin
    if (!rst_n) begin
      rest_step_q <= '0;
      rest_row_q <= '0;
      rest_sequence_q <= '0;
      rest_fill_q <= '0;
    end else if (releasing) begin
      rest_step_q <= second_step;
      rest_row_q <= head.data[45:37];
      rest_sequence_q <= head.sequence_number;
      rest_fill_q <= second_fill;
    end
  end

  assign step_valid = step_valid_q;
  assign step_runs = step_runs_q;

  always_comb begin
    step = step_q;
    step.tags[0] = step_q.tags[0] | ({TAG_BITS{step_held_q[0]}} & result_word_q[HALF_PIXELS - 1]);
    for (int p = 0; p < HALF_PIXELS; p++) begin
      step.tags[p + 1] = step_q.tags[p + 1] | ({TAG_BITS{step_held_q[p + 1]}} & result_word_q[p]);
    end
    step.tags[WINDOW - 1] = step_q.tags[WINDOW - 1] | ({TAG_BITS{step_held_q[WINDOW - 1]}} & result_word_q[0]);
  end

  // RUNS
  // The runs of the next step are split and checked against its tags as it is
  // loaded, so that the table takes the whole half in one cycle. The columns
  // that hold a tag are one net, which both the runs and the table read, so
  // that a later revision can take columns out of the join at one place.
  (* keep *) logic [WINDOW-1:0] next_tag_present;

  assign next_tag_present = next_present | next_held;

  clenc_half_runs u_runs (
    .hits(next_step.hits),
    .tag_present(next_tag_present),
    .runs(next_runs)
  );

  assign word_done = half_tags;

  // CURRENT-ROW NEIGHBOUR
  // Tag of the last pixel of the previous half, when that half was the last
  // one taken in this row. An empty transfer changes nothing, except as the
  // first of its row.
  logic                 last_valid_q;
  logic [SEQUENCE_BITS-1:0] last_sequence_q;
  logic [5:0]           last_half_q;
  logic [TAG_BITS-1:0]  last_tag_q;
  logic                 taken;

  assign taken = step_valid_q & step_accept;
  assign step_current_tag = (step_q.hits[0] & last_valid_q & (last_sequence_q == step_sequence_q) & (last_half_q + 6'd1 == step_q.half)) ? last_tag_q : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      last_sequence_q <= '0;
      last_half_q <= '0;
      last_tag_q <= '0;
    end else if (taken & (step_q.kind == STEP_HALF)) begin
      last_valid_q <= 1'b1;
      last_sequence_q <= step_sequence_q;
      last_half_q <= step_q.half;
      last_tag_q <= word_done[HALF_PIXELS - 1];
    end else if (taken & (step_q.kind == STEP_EMPTY) & step_clear_q) begin
      last_valid_q <= 1'b0;
    end
  end

  // RESULT AND WRITE-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_set_q <= 1'b0;
      result_address_q <= '0;
      result_sequence_q <= '0;
      result_word_q <= '0;
    end else begin
      result_valid_q <= taken & (step_q.kind == STEP_HALF);
      if (taken & (step_q.kind == STEP_HALF)) begin
        result_set_q <= step_q.row[0];
        result_address_q <= step_q.half;
        result_sequence_q <= step_sequence_q;
        result_word_q <= word_done;
      end
    end
  end

  // A word of a row whose next row has started reading is kept in the tail
  // instead, because the reads own the port from then on. Every half taken
  // has hits, so every result is written.
  logic divert;
  logic write_request;
  logic tail_push;
  logic clear;
  logic clear_set;

  assign divert = result_sequence_q != sequence_now;
  assign write_request = result_valid_q & ~divert;
  assign tail_push = result_valid_q & divert;
  assign written = result_valid_q;
  assign clear = taken & step_clear_q;
  assign clear_set = step_q.row[0];

  // The valid bank of a set opens on any result for the set, and on a clearing
  // step of the set before the table has accepted it.
  logic [1:0] valid_enable;

  for (genvar s = 0; s < 2; s++) begin : g_valid_set
    logic valid_clock;

    assign valid_enable[s] = (step_valid_q & step_clear_q & (clear_set == s)) | (result_valid_q & (result_set_q == s));

    clenc_clock_gate u_valid_gate (
      .clk(clk),
      .enable(valid_enable[s]),
      .test_en(test_en),
      .gated_clk(valid_clock)
    );

    always_ff @(posedge valid_clock or negedge rst_n) begin
      if (!rst_n) begin
        word_valid_q[s] <= '0;
        edge_first_valid_q[s] <= '0;
        edge_last_valid_q[s] <= '0;
        tail_valid_q[s] <= '0;
        tail_count_q[s] <= '0;
      end else if (clear & (clear_set == s)) begin
        word_valid_q[s] <= '0;
        edge_first_valid_q[s] <= '0;
        edge_last_valid_q[s] <= '0;
        tail_valid_q[s] <= '0;
        tail_count_q[s] <= '0;
      end else begin
        if (write_request & (result_set_q == s)) begin
          word_valid_q[s][result_address_q] <= 1'b1;
        end
        if (result_valid_q & (result_set_q == s) & ~result_address_q[0]) begin
          edge_first_valid_q[s][result_address_q[5:1]] <= 1'b1;
        end
        if (result_valid_q & (result_set_q == s) & result_address_q[0]) begin
          edge_last_valid_q[s][result_address_q[5:1]] <= 1'b1;
        end
        if (tail_push & (result_set_q == s)) begin
          tail_valid_q[s][tail_count_q[s]] <= 1'b1;
          tail_count_q[s] <= tail_count_q[s] + 4'd1;
        end
      end
    end
  end

  // EDGE TAGS
  // One gate for each set, first or last tag, and upper or lower 16 segments.
  logic [1:0][1:0][1:0] edge_enable;  // set, last, upper

  for (genvar s = 0; s < 2; s++) begin : g_edge_set
    for (genvar upper = 0; upper < 2; upper++) begin : g_edge_range
      logic first_clock;
      logic last_clock;

      assign edge_enable[s][0][upper] = result_valid_q & (result_set_q == s) & ~result_address_q[0] & (result_address_q[5] == upper);
      assign edge_enable[s][1][upper] = result_valid_q & (result_set_q == s) & result_address_q[0] & (result_address_q[5] == upper);

      clenc_clock_gate u_first_gate (
        .clk(clk),
        .enable(edge_enable[s][0][upper]),
        .test_en(test_en),
        .gated_clk(first_clock)
      );

      clenc_clock_gate u_last_gate (
        .clk(clk),
        .enable(edge_enable[s][1][upper]),
        .test_en(test_en),
        .gated_clk(last_clock)
      );

      for (genvar segment = 16 * upper; segment < 16 * upper + 16; segment++) begin : g_segment
        always_ff @(posedge first_clock or negedge rst_n) begin
          if (!rst_n) begin
            edge_first_q[s][segment] <= '0;
          end else if (result_valid_q & (result_set_q == s) & ~result_address_q[0] & (result_address_q[5:1] == segment)) begin
            edge_first_q[s][segment] <= result_word_q[0];
          end
        end

        always_ff @(posedge last_clock or negedge rst_n) begin
          if (!rst_n) begin
            edge_last_q[s][segment] <= '0;
          end else if (result_valid_q & (result_set_q == s) & result_address_q[0] & (result_address_q[5:1] == segment)) begin
            edge_last_q[s][segment] <= result_word_q[HALF_PIXELS - 1];
          end
        end
      end
    end
  end

  // TAIL WORDS
  // A result can go to the tail only when its row differs from the sequence
  // of the last job taken or from that of a new row offered now. The gates
  // take this wider term, so that the enable does not wait for take.
  logic tail_possible;
  logic [1:0][TAIL_WORDS-1:0] tail_enable;

  assign tail_possible = result_valid_q & ((result_sequence_q != issue_sequence_q) | (cmd_valid & first_of_row));

  for (genvar s = 0; s < 2; s++) begin : g_tail_set
    for (genvar e = 0; e < TAIL_WORDS; e++) begin : g_tail_word
      logic tail_clock;

      assign tail_enable[s][e] = tail_possible & (result_set_q == s) & (tail_count_q[s] == e);

      clenc_clock_gate u_tail_gate (
        .clk(clk),
        .enable(tail_enable[s][e]),
        .test_en(test_en),
        .gated_clk(tail_clock)
      );

      always_ff @(posedge tail_clock or negedge rst_n) begin
        if (!rst_n) begin
          tail_address_q[s][e] <= '0;
          tail_word_q[s][e] <= '0;
        end else if (tail_push & (result_set_q == s) & (tail_count_q[s] == e)) begin
          tail_address_q[s][e] <= result_address_q;
          tail_word_q[s][e] <= result_word_q;
        end
      end
    end
  end

  // MACRO PORTS
  logic [1:0]       port_enable_q;
  logic [1:0]       port_read_q;
  logic [1:0]       port_write_q;
  logic [1:0][5:0]  port_address_q;
  word_t            port_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= '0;
      port_read_q <= '0;
      port_write_q <= '0;
      port_address_q <= '0;
      port_data_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic reading;
        logic writing;
        reading = read_request & (read_set == s[0]);
        writing = write_request & (result_set_q == s[0]);
        port_enable_q[s] <= reading | writing;
        port_read_q[s] <= reading;
        port_write_q[s] <= writing;
        if (reading) begin
          port_address_q[s] <= read_address;
        end else if (writing) begin
          port_address_q[s] <= result_address_q;
        end
      end
      if (write_request) begin
        port_data_q <= result_word_q;
      end
    end
  end

  logic [127:0] port_bits;

  always_comb begin
    port_bits = '0;
    for (int p = 0; p < HALF_PIXELS; p++) begin
      port_bits[8 * p +: TAG_BITS] = port_data_q[p];
    end
  end

  clenc_sram_64x64 u_lb_a0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable_q[0]),
    .read(port_read_q[0]),
    .write(port_write_q[0]),
    .address(port_address_q[0]),
    .write_data(port_bits[63:0]),
    .read_data(macro_read[0][63:0])
  );

  clenc_sram_64x64 u_lb_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable_q[0]),
    .read(port_read_q[0]),
    .write(port_write_q[0]),
    .address(port_address_q[0]),
    .write_data(port_bits[127:64]),
    .read_data(macro_read[0][127:64])
  );

  clenc_sram_64x64 u_lb_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable_q[1]),
    .read(port_read_q[1]),
    .write(port_write_q[1]),
    .address(port_address_q[1]),
    .write_data(port_bits[63:0]),
    .read_data(macro_read[1][63:0])
  );

  clenc_sram_64x64 u_lb_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable_q[1]),
    .read(port_read_q[1]),
    .write(port_write_q[1]),
    .address(port_address_q[1]),
    .write_data(port_bits[127:64]),
    .read_data(macro_read[1][127:64])
  );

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
      assert (!(read_request & write_request & (read_set == result_set_q)));
      assert (!(tail_push & (tail_count_q[result_set_q] == TAIL_WORDS[3:0])));

      // Columns filled from the result register count only where a tag
      // arrives, and a filled column that takes none has none to take
      assert (!(step_valid_q & step_fill_q[0] & step_runs_q.tag_present[0]) || (step.tags[0] != '0));
      for (int j = 1; j <= HALF_PIXELS; j++) begin
        assert (!(step_valid_q & step_fill_q[1] & step_runs_q.tag_present[j]) || (step.tags[j] != '0));
      end
      assert (!(step_valid_q & step_fill_q[2] & step_runs_q.tag_present[WINDOW - 1]) || (step.tags[WINDOW - 1] != '0));
      assert (!(step_valid_q & step_fill_q[0] & ~step_held_q[0]) || (result_word_q[HALF_PIXELS - 1] == '0));
      for (int p = 0; p < HALF_PIXELS; p++) begin
        assert (!(step_valid_q & step_fill_q[1] & ~step_held_q[p + 1]) || (result_word_q[p] == '0));
      end
      assert (!(step_valid_q & step_fill_q[2] & ~step_held_q[WINDOW - 1]) || (result_word_q[0] == '0));

      // The head register holds the head slot's job
      assert ((job_count_q == '0) || (head_q == job_q[job_head_q]));

      // Gate enables cover every load and clear of their banks
      for (int j = 0; j < JOBS; j++) begin
        assert (!(take & (job_tail == j)) || job_enable[j]);
      end
      assert (!(load & next_valid) || rest_enable);
      for (int s = 0; s < 2; s++) begin
        assert (!((clear & (clear_set == s)) | (result_valid_q & (result_set_q == s))) || valid_enable[s]);
        for (int e = 0; e < TAIL_WORDS; e++) begin
          assert (!(tail_push & (result_set_q == s) & (tail_count_q[s] == e)) || tail_enable[s][e]);
        end
        for (int upper = 0; upper < 2; upper++) begin
          assert (!(result_valid_q & (result_set_q == s) & ~result_address_q[0] & (result_address_q[5] == upper)) || edge_enable[s][0][upper]);
          assert (!(result_valid_q & (result_set_q == s) & result_address_q[0] & (result_address_q[5] == upper)) || edge_enable[s][1][upper]);
        end
      end
    end
  end
`endif

endmodule
