// Open-cluster table: joins each run to its clusters and sends the record stream.
module clenc_cluster_table
  import clenc_pkg::*;
  import clenc_front_pkg::*;
#(
  parameter int CT_ENTRIES = 28
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  // join stage
  input  logic                   step_valid,
  input  step_t                  step,
  input  logic [TAG_BITS-1:0]    step_current_tag,  // current-row neighbour of this run, 0 if none
  input  logic                   run_valid,
  input  logic [WINDOW-1:0]      run_window,
  input  logic [3:0]             run_first,
  input  logic [3:0]             run_last,
  output logic                   step_accept,
  output logic [TAG_BITS-1:0]    run_tag,
  // record stream
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output record_t                rec
);

  localparam int E = CT_ENTRIES;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] ALIAS = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;  // closed, record not yet queued

  function automatic logic [E-1:0] one_hot(input logic [4:0] index);
    for (int e = 0; e < E; e++) begin
      one_hot[e] = index == 5'(e);
    end
  endfunction

  function automatic logic [4:0] encode(input logic [E-1:0] bits);
    encode = '0;
    for (int e = 0; e < E; e++) begin
      if (bits[e]) begin
        encode = encode | 5'(e);
      end
    end
  endfunction

  function automatic logic [E-1:0] lowest(input logic [E-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < E; e++) begin
      lowest[e] = bits[e] & ~seen;
      seen = seen | bits[e];
    end
  endfunction

  // ENTRY STATE
  logic [1:0]          state_q [E];
  logic [4:0]          target_q [E];     // the entry itself while open, the survivor while an alias
  logic [E-1:0]        extended_q;
  logic [E-1:0]        young_q;          // alias made in the current row
  logic [E-1:0]        pending_q;        // alias whose figures are not yet moved to its survivor
  logic [E-1:0]        close_extended_q; // closed in a row that extended it
  logic [E-1:0][E-1:0] older_q;          // older_q[i][j], i < j: entry i was started before entry j

  logic [E-1:0]        open;
  logic [E-1:0]        free;
  logic [E-1:0]        aliased;
  logic [E-1:0]        closed;
  logic [E-1:0][E-1:0] leads;            // leads[e][t]: entry e resolves to entry t

  always_comb begin
    for (int e = 0; e < E; e++) begin
      open[e] = state_q[e] == OPEN;
      free[e] = state_q[e] == FREE;
      aliased[e] = state_q[e] == ALIAS;
      closed[e] = state_q[e] == CLOSED;
      leads[e] = one_hot(target_q[e]);
    end
  end

  // RESOLUTION
  // The previous-row tags of the window name entries, which lead to open
  // entries through their aliases; the current-row neighbour is open already.
  logic [E-1:0] named;
  logic [E-1:0] current;
  logic [E-1:0] touched;

  always_comb begin
    named = '0;
    for (int j = 0; j < WINDOW; j++) begin
      if (run_window[j] & (step.tags[j] != 5'd0) & (step.tags[j] <= 5'(E))) begin
        named = named | one_hot(step.tags[j] - 5'd1);
      end
    end
    current = '0;
    if ((step_current_tag != 5'd0) & (step_current_tag <= 5'(E))) begin
      current = one_hot(step_current_tag - 5'd1);
    end
    touched = current & open;
    for (int e = 0; e < E; e++) begin
      if (named[e]) begin
        touched = touched | (leads[e] & open);
      end
    end
  end

  // SURVIVOR
  // Entries are started in raster order of their seeds, so the earliest seed
  // is the oldest entry.
  logic [E-1:0] survivor;
  logic [4:0]   survivor_index;
  logic [E-1:0] absorbed;

  always_comb begin
    for (int i = 0; i < E; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < E; j++) begin
        if (j < i) begin
          beaten = beaten | (touched[j] & older_q[j][i]);
        end else if (j > i) begin
          beaten = beaten | (touched[j] & ~older_q[i][j]);
        end
      end
      survivor[i] = touched[i] & ~beaten;
    end
    survivor_index = encode(survivor);
    absorbed = touched & ~survivor;
  end

  // ROW END
  // The first step of a row carries the end of the row before it. The end is
  // taken with the step's first run, so the run allocates from the entries as
  // they stand after it: freed aliases are free, and closing entries wait for
  // their records like closed ones.
  logic         row_end_done_q;  // taken, while the step's run waits for an entry
  logic         closed_any;
  logic         pending_any;
  logic         hold_valid_q;
  logic         row_end_due;
  logic         row_end_ready;
  logic [E-1:0] closing;
  logic [E-1:0] freeing;
  logic [E-1:0] free_after;
  logic [E-1:0] closed_after;
  logic [E-1:0] drained;           // the entry whose record is queued this cycle is free for a new run

  assign closed_any = closed != '0;
  assign pending_any = pending_q != '0;
  assign row_end_due = (step.kind == STEP_ROW_END) | (step.row_end & ~row_end_done_q);
  assign row_end_ready = ~closed_any & ~pending_any & ~hold_valid_q;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      closing[e] = open[e] & (step.gap | ~extended_q[e]);
      freeing[e] = aliased[e] & (step.gap | ~young_q[e]);
    end
    free_after = row_end_due ? (free | freeing) : (free | drained);
    closed_after = row_end_due ? (closed | closing) : (closed & ~drained);
  end

  // NEW CLUSTER
  // A new run takes the lowest free entry. If the lowest entry that will be
  // free is still waiting for its record, the run waits instead; the test on
  // the raw tags keeps this early in the cycle.
  logic         starts;
  logic [E-1:0] allocated;
  logic         dropped;
  logic         wait_for_entry;
  logic [E-1:0] first_available;

  assign starts = run_valid & (touched == '0);
  assign allocated = starts ? lowest(free_after) : '0;
  assign dropped = starts & (free_after == '0);

  // The dropped-hit count takes a run from its raw tags, which is the same
  // for every stream in order and keeps the count off the join path.
  logic drop_count;
  assign drop_count = (named == '0) & (current == '0) & (free_after == '0);
  assign first_available = lowest(free_after | closed_after);
  assign wait_for_entry = run_valid & (named == '0) & (current == '0) & ((first_available & closed_after) != '0);
  assign run_tag = (touched != '0) ? survivor_index + 5'd1 : ((allocated != '0) ? encode(allocated) + 5'd1 : 5'd0);

  // STEP CONTROL
  logic    queue_full;
  logic    take_run;
  logic    take_half;
  logic    take_row_end;
  logic    take_token;
  record_t token;

  always_comb begin
    case (step.kind)
      STEP_HALF: begin
        step_accept = ~wait_for_entry & (~row_end_due | row_end_ready);
      end
      STEP_EMPTY: begin
        step_accept = ~row_end_due | row_end_ready;
      end
      STEP_ROW_END: begin
        step_accept = row_end_ready;
      end
      default: begin
        step_accept = ~closed_any & ~queue_full;
      end
    endcase
  end

  assign take_half = step_valid & step_accept & (step.kind == STEP_HALF) & run_valid;
  assign take_run = take_half & ~dropped;
  assign take_row_end = step_valid & row_end_due & row_end_ready;
  assign take_token = step_valid & step_accept & ((step.kind == STEP_FRAME_START) | (step.kind == STEP_FRAME_END) | (step.kind == STEP_CONFIG));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_done_q <= 1'b0;
    end else if (step_valid & step_accept) begin
      row_end_done_q <= 1'b0;
    end else if (take_row_end) begin
      row_end_done_q <= 1'b1;
    end
  end

  // FRAME FIGURES
  logic [15:0] frame_q;
  logic [15:0] dropped_q;
  logic [8:0]  row_q;
  logic [8:0]  end_row_q;
  logic [4:0]  run_count;
  logic [16:0] dropped_sum;
  logic        drop_add_q;     // a dropped run, added one cycle late
  logic [4:0]  drop_amount_q;

  // A frame end comes two steps after the last half at the earliest, so the
  // late add is always in the count that it reads.
  assign run_count = {1'b0, run_last} - {1'b0, run_first} + 5'd1;
  assign dropped_sum = {1'b0, dropped_q} + {12'd0, drop_amount_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      dropped_q <= '0;
      row_q <= '0;
      end_row_q <= '0;
      drop_add_q <= 1'b0;
      drop_amount_q <= '0;
    end else begin
      drop_add_q <= take_half & drop_count;
      drop_amount_q <= run_count;
      if (take_token & (step.kind == STEP_FRAME_START)) begin
        frame_q <= step.payload[15:0];
        dropped_q <= '0;
      end else if (drop_add_q) begin
        dropped_q <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      end
      if (step_valid & step_accept & ((step.kind == STEP_HALF) | (step.kind == STEP_EMPTY))) begin
        row_q <= step.row;
      end
      if (take_row_end) begin
        end_row_q <= row_q;
      end
    end
  end

  always_comb begin
    token.kind = REC_CONFIG;
    token.payload = '0;
    case (step.kind)
      STEP_FRAME_START: begin
        token.kind = REC_FRAME_START;
        token.payload[15:0] = step.payload[15:0];
      end
      STEP_FRAME_END: begin
        token.kind = REC_FRAME_END;
        token.payload[31:0] = {dropped_q, frame_q};
      end
      default: begin
        token.payload[45:0] = step.payload;
      end
    endcase
  end

  // ENTRY STATE UPDATE
  logic [E-1:0] fetched;
  logic [E-1:0] redirected;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      redirected[e] = (leads[e] & absorbed) != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < E; e++) begin
        state_q[e] <= FREE;
        target_q[e] <= 5'(e);
      end
      extended_q <= '0;
      young_q <= '0;
      pending_q <= '0;
      close_extended_q <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        if (take_row_end) begin
          extended_q[e] <= 1'b0;
          young_q[e] <= 1'b0;
          if (closing[e]) begin
            state_q[e] <= CLOSED;
            close_extended_q[e] <= extended_q[e];
          end else if (freeing[e]) begin
            state_q[e] <= FREE;
          end
        end
        if (drained[e]) begin
          state_q[e] <= FREE;
        end
        if (take_run) begin
          if (allocated[e]) begin
            state_q[e] <= OPEN;
            target_q[e] <= 5'(e);
            extended_q[e] <= 1'b1;
          end else if (open[e] | aliased[e]) begin
            if (redirected[e]) begin
              target_q[e] <= survivor_index;
            end
            if (open[e] & absorbed[e]) begin
              state_q[e] <= ALIAS;
              young_q[e] <= 1'b1;
              pending_q[e] <= 1'b1;
            end
            if (survivor[e]) begin
              extended_q[e] <= 1'b1;
            end
          end
        end
        if (fetched[e]) begin
          pending_q[e] <= 1'b0;
        end
      end
    end
  end

  // Only the pairs i < j are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= '0;
    end else if (take_run) begin
      for (int i = 0; i < E; i++) begin
        for (int j = i + 1; j < E; j++) begin
          if (allocated[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (allocated[i]) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // FIGURES STAGE
  // The figures of a run are computed during its join and added to its entry
  // in the next cycle, through the one read port of the entries.
  logic [4:0]  count;
  logic [8:0]  span;
  logic [10:0] count_half;
  logic [14:0] column_sum;

  assign count = run_count;
  assign span = ({5'd0, run_first} + {5'd0, run_last}) * {4'd0, count};
  assign count_half = count * step.half;
  assign column_sum = {count_half, 4'd0} + {7'd0, span[8:1]};

  logic        figure_valid_q;
  logic [4:0]  figure_entry_q;
  logic        figure_fresh_q;
  logic [4:0]  figure_count_q;
  logic [14:0] figure_column_sum_q;
  logic [9:0]  figure_low_q;
  logic [9:0]  figure_high_q;
  logic [8:0]  figure_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      figure_valid_q <= 1'b0;
      figure_entry_q <= '0;
      figure_fresh_q <= 1'b0;
      figure_count_q <= '0;
      figure_column_sum_q <= '0;
      figure_low_q <= '0;
      figure_high_q <= '0;
      figure_row_q <= '0;
    end else begin
      figure_valid_q <= take_run;
      if (step_valid & run_valid) begin
        figure_entry_q <= run_tag - 5'd1;
        figure_fresh_q <= allocated != '0;
        figure_count_q <= count;
        figure_column_sum_q <= column_sum;
        figure_low_q <= {step.half, run_first};
        figure_high_q <= {step.half, run_last};
        figure_row_q <= step.row;
      end
    end
  end

  // READ PORT
  // In order of precedence: the figures of a run, the move of held alias
  // figures to the survivor, and the fetch of a pending alias into the hold
  // register. Closed entries drain through a port of their own.
  logic [19:0] size [E];
  logic [28:0] sum_x [E];
  logic [27:0] sum_y [E];
  logic [9:0]  x_min [E];
  logic [9:0]  x_max [E];
  logic [8:0]  y_min [E];

  logic [4:0]  hold_source_q;
  logic [19:0] hold_size_q;
  logic [28:0] hold_sum_x_q;
  logic [27:0] hold_sum_y_q;
  logic [9:0]  hold_x_min_q;
  logic [9:0]  hold_x_max_q;
  logic        candidate_valid_q;
  logic [4:0]  candidate_q;
  logic [4:0]  move_target_q;     // survivor of the held alias, one cycle behind
  logic        drain_valid_q;
  logic [4:0]  drain_index_q;     // lowest closed entry
  logic [E-1:0] drain_select_q;   // the same entry, decoded

  logic        move;
  logic        drain;
  logic        fetch;
  logic [4:0]  move_target;
  logic [4:0]  drain_index;

  // A move may still use the survivor of the cycle before a merge: that entry
  // can't be fetched before the move has landed in it.
  assign move_target = move_target_q;
  logic [4:0]  read_index;
  logic [4:0]  write_index;
  logic        write;
  logic        load;

  assign move = ~figure_valid_q & hold_valid_q;
  assign drain = drain_valid_q & ~queue_full;
  assign fetch = ~figure_valid_q & ~move & ~hold_valid_q & candidate_valid_q & pending_q[candidate_q];
  assign drain_index = drain_index_q;
  assign read_index = figure_valid_q ? figure_entry_q : (move ? move_target : candidate_q);
  assign write = figure_valid_q | move;
  assign write_index = figure_valid_q ? figure_entry_q : move_target;
  assign load = figure_valid_q & figure_fresh_q;
  assign drained = drain ? drain_select_q : '0;
  assign fetched = fetch ? one_hot(candidate_q) : '0;

  // The entry read is forwarded from the write register, which lands one
  // cycle after its sum so that the wide write bus starts at a register.
  logic [19:0] read_size;
  logic [28:0] read_sum_x;
  logic [27:0] read_sum_y;
  logic [9:0]  read_x_min;
  logic [9:0]  read_x_max;
  logic [8:0]  read_y_min;
  logic        forward;

  logic        write_q;
  logic [4:0]  write_index_q;
  logic [19:0] write_size_q;
  logic [28:0] write_sum_x_q;
  logic [27:0] write_sum_y_q;
  logic [9:0]  write_x_min_q;
  logic [9:0]  write_x_max_q;
  logic [8:0]  write_y_min_q;

  assign forward = write_q & (write_index_q == read_index);
  assign read_size = forward ? write_size_q : size[read_index];
  assign read_sum_x = forward ? write_sum_x_q : sum_x[read_index];
  assign read_sum_y = forward ? write_sum_y_q : sum_y[read_index];
  assign read_x_min = forward ? write_x_min_q : x_min[read_index];
  assign read_x_max = forward ? write_x_max_q : x_max[read_index];
  assign read_y_min = forward ? write_y_min_q : y_min[read_index];

  logic [9:0]  low;
  logic [9:0]  high;
  logic [13:0] row_sum;

  // The row sum is formed here, beside the entry read, to keep it off the join.
  assign row_sum = figure_count_q * figure_row_q;

  assign low = figure_valid_q ? figure_low_q : hold_x_min_q;
  assign high = figure_valid_q ? figure_high_q : hold_x_max_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_index_q <= '0;
      write_size_q <= '0;
      write_sum_x_q <= '0;
      write_sum_y_q <= '0;
      write_x_min_q <= '0;
      write_x_max_q <= '0;
      write_y_min_q <= '0;
    end else begin
      write_q <= write;
      if (write) begin
        write_index_q <= write_index;
        write_size_q <= (load ? 20'd0 : read_size) + (figure_valid_q ? {15'd0, figure_count_q} : hold_size_q);
        write_sum_x_q <= (load ? 29'd0 : read_sum_x) + (figure_valid_q ? {14'd0, figure_column_sum_q} : hold_sum_x_q);
        write_sum_y_q <= (load ? 28'd0 : read_sum_y) + (figure_valid_q ? {14'd0, row_sum} : hold_sum_y_q);
        write_x_min_q <= (load | (low < read_x_min)) ? low : read_x_min;
        write_x_max_q <= (load | (high > read_x_max)) ? high : read_x_max;
        write_y_min_q <= load ? figure_row_q : read_y_min;
      end
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_entry
    clenc_cluster_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .write(write_q & (write_index_q == 5'(e))),
      .write_size(write_size_q),
      .write_sum_x(write_sum_x_q),
      .write_sum_y(write_sum_y_q),
      .write_x_min(write_x_min_q),
      .write_x_max(write_x_max_q),
      .write_y_min(write_y_min_q),
      .size(size[e]),
      .sum_x(sum_x[e]),
      .sum_y(sum_y[e]),
      .x_min(x_min[e]),
      .x_max(x_max[e]),
      .y_min(y_min[e])
    );
  end

  // HOLD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_source_q <= '0;
      move_target_q <= '0;
      hold_size_q <= '0;
      hold_sum_x_q <= '0;
      hold_sum_y_q <= '0;
      hold_x_min_q <= '0;
      hold_x_max_q <= '0;
    end else begin
      move_target_q <= fetch ? target_q[candidate_q] : target_q[hold_source_q];
      if (fetch) begin
        hold_valid_q <= 1'b1;
        hold_source_q <= candidate_q;
        hold_size_q <= read_size;
        hold_sum_x_q <= read_sum_x;
        hold_sum_y_q <= read_sum_y;
        hold_x_min_q <= read_x_min;
        hold_x_max_q <= read_x_max;
      end else if (move) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  // Closed entries appear only at a row end, which waits until none is left,
  // so the lowest one can be found a cycle ahead without breaking entry order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_index_q <= '0;
      drain_select_q <= '0;
    end else if (take_row_end) begin
      drain_valid_q <= closing != '0;
      drain_index_q <= encode(lowest(closing));
      drain_select_q <= lowest(closing);
    end else begin
      drain_valid_q <= (closed & ~drained) != '0;
      drain_index_q <= encode(lowest(closed & ~drained));
      drain_select_q <= lowest(closed & ~drained);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_q <= '0;
    end else begin
      candidate_valid_q <= pending_any;
      candidate_q <= encode(lowest(pending_q));
    end
  end

  // DRAIN PORT
  logic [19:0] drain_size;
  logic [28:0] drain_sum_x;
  logic [27:0] drain_sum_y;
  logic [9:0]  drain_x_min;
  logic [9:0]  drain_x_max;
  logic [8:0]  drain_y_min;
  logic        drain_forward;

  assign drain_forward = write_q & (write_index_q == drain_index);
  assign drain_size = drain_forward ? write_size_q : size[drain_index];
  assign drain_sum_x = drain_forward ? write_sum_x_q : sum_x[drain_index];
  assign drain_sum_y = drain_forward ? write_sum_y_q : sum_y[drain_index];
  assign drain_x_min = drain_forward ? write_x_min_q : x_min[drain_index];
  assign drain_x_max = drain_forward ? write_x_max_q : x_max[drain_index];
  assign drain_y_min = drain_forward ? write_y_min_q : y_min[drain_index];

  // RECORDS
  cluster_t figures;
  record_t  cluster_record;

  always_comb begin
    figures.size = (drain_size > 20'hFFFF) ? 16'hFFFF : drain_size[15:0];
    figures.sum_x = (drain_sum_x > 29'h3FF_FFFF) ? 26'h3FF_FFFF : drain_sum_x[25:0];
    figures.sum_y = (drain_sum_y > 28'h1FF_FFFF) ? 25'h1FF_FFFF : drain_sum_y[24:0];
    figures.x_min = drain_x_min;
    figures.x_max = drain_x_max;
    figures.y_min = drain_y_min;
    figures.y_max = close_extended_q[drain_index] ? end_row_q : end_row_q - 9'd1;
    cluster_record.kind = REC_CLUSTER;
    cluster_record.payload = figures;
  end

  clenc_record_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(drain | take_token),
    .push_record(drain ? cluster_record : token),
    .full(queue_full),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec(rec)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain & take_token));
      assert (!(drop_add_q & take_token & (step.kind != STEP_CONFIG)));
      assert (!(figure_valid_q & figure_fresh_q & ~free[figure_entry_q] & ~open[figure_entry_q]));
    end
  end

endmodule
