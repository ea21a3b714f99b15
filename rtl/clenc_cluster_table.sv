// Open-cluster table: joins each half to its clusters and sends the record stream.
module clenc_cluster_table
  import clenc_pkg::*;
  import clenc_front_pkg::*;
#(
  parameter int CT_ENTRIES = 28,
  parameter int BANKS = 4  // update ports, a power of two
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_en,
  // join stage
  input  logic                                 step_valid,
  input  step_t                                step,
  input  logic [TAG_BITS-1:0]                  step_current_tag,  // current-row neighbour of run 0, 0 if none
  input  runs_t                                step_runs,
  output logic                                 step_accept,
  output logic [HALF_PIXELS-1:0]               step_untaken, // hits of the half whose runs find no entry
  output logic [HALF_PIXELS-1:0][TAG_BITS-1:0] half_tags,
  // record stream
  output logic                                 rec_valid,
  input  logic                                 rec_ready,
  output record_t                              rec
);

  localparam int E = CT_ENTRIES;
  localparam int BANK_BITS = $clog2(BANKS);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] ALIAS = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;  // closed, record not yet queued

  // An index beyond the entries, such as tag 0 less one, selects nothing.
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

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [E-1:0] bits);
    tag_of = '0;
    for (int e = 0; e < E; e++) begin
      if (bits[e]) begin
        tag_of = tag_of | TAG_BITS'(e + 1);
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

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [4:0] index);
    bank_of = index[BANK_BITS-1:0];
  endfunction

  function automatic logic [3:0] first_index(input logic [15:0] bits);
    logic [7:0] byte_bits;
    logic [3:0] nibble;
    logic [1:0] pair;
    first_index[3] = bits[7:0] == '0;
    byte_bits = first_index[3] ? bits[15:8] : bits[7:0];
    first_index[2] = byte_bits[3:0] == '0;
    nibble = first_index[2] ? byte_bits[7:4] : byte_bits[3:0];
    first_index[1] = nibble[1:0] == '0;
    pair = first_index[1] ? nibble[3:2] : nibble[1:0];
    first_index[0] = ~pair[0];
  endfunction

  function automatic logic [3:0] last_index(input logic [15:0] bits);
    logic [7:0] byte_bits;
    logic [3:0] nibble;
    logic [1:0] pair;
    last_index[3] = bits[15:8] != '0;
    byte_bits = last_index[3] ? bits[15:8] : bits[7:0];
    last_index[2] = byte_bits[7:4] != '0;
    nibble = last_index[2] ? byte_bits[7:4] : byte_bits[3:0];
    last_index[1] = nibble[3:2] != '0;
    pair = last_index[1] ? nibble[3:2] : nibble[1:0];
    last_index[0] = pair[1];
  endfunction

  // Pairwise tree, so that the test stays a few gates deep.
  function automatic logic two_or_more(input logic [E-1:0] bits);
    logic [31:0] any;
    logic [31:0] many;
    any = 32'(bits);
    many = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        many[k] = many[2 * k] | many[2 * k + 1] | (any[2 * k] & any[2 * k + 1]);
        any[k] = any[2 * k] | any[2 * k + 1];
      end
    end
    two_or_more = many[0];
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

  always_comb begin
    for (int e = 0; e < E; e++) begin
      open[e] = state_q[e] == OPEN;
      free[e] = state_q[e] == FREE;
      aliased[e] = state_q[e] == ALIAS;
      closed[e] = state_q[e] == CLOSED;
    end
  end

  logic [E-1:0][4:0] targets;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      targets[e] = target_q[e];
    end
  end

  function automatic logic [4:0] target_of(input logic [E-1:0][4:0] leads, input logic [4:0] index);
    target_of = '0;
    for (int e = 0; e < E; e++) begin
      target_of = target_of | ({5{index == 5'(e)}} & leads[e]);
    end
  endfunction

  function automatic logic bit_of(input logic [E-1:0] bits, input logic [4:0] index);
    bit_of = (bits & one_hot(index)) != '0;
  endfunction

  // RESOLUTION
  // Every tag of the previous row and the current-row neighbour name an open
  // entry or an alias, and an alias always points at an open entry, so one
  // look-up of the target gives the open entry. The look-up gives it as a
  // tag, which the sets decode and the tags take as it is.
  logic [E-1:0][TAG_BITS-1:0] lead_tags;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      lead_tags[e] = (targets[e] < 5'(E)) ? TAG_BITS'(targets[e]) + TAG_BITS'(1) : '0;
    end
  end

  function automatic logic [TAG_BITS-1:0] lead_tag(input logic [E-1:0][TAG_BITS-1:0] leads,
                                                   input logic [TAG_BITS-1:0] tag, input logic present);
    lead_tag = '0;
    for (int e = 0; e < E; e++) begin
      lead_tag = lead_tag | ({TAG_BITS{tag == TAG_BITS'(e + 1)}} & leads[e]);
    end
    if (!present) begin
      lead_tag = '0;
    end
  endfunction

  function automatic logic [E-1:0] entries_of(input logic [TAG_BITS-1:0] tag);
    for (int e = 0; e < E; e++) begin
      entries_of[e] = tag == TAG_BITS'(e + 1);
    end
  endfunction

  logic [TAG_BITS-1:0] column_tag [WINDOW];
  logic [E-1:0] resolved [WINDOW];
  logic [TAG_BITS-1:0] neighbour_tag;
  logic [E-1:0] neighbour;
  logic         neighbour_named;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      column_tag[j] = lead_tag(lead_tags, step.tags[j], step_runs.tag_present[j]);
      resolved[j] = entries_of(column_tag[j]);
    end
    neighbour_tag = lead_tag(lead_tags, step_current_tag, 1'b1);
    neighbour = entries_of(neighbour_tag);
    neighbour_named = step_current_tag != '0;
  end

  // SETS
  // Run i starts at pixel 2i or later, so its window starts at index 2i.
  logic [RUNS-1:0][E-1:0] set;
  logic [RUNS-1:0]        multiple;
  logic [RUNS-1:0]        first_multiple;
  logic [E-1:0]           joined;
  logic [E-1:0]           merge_set;

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      set[i] = '0;
      for (int j = 2 * i; j < WINDOW; j++) begin
        set[i] = set[i] | ({E{step_runs.window[i][j]}} & resolved[j]);
      end
    end
    set[0] = set[0] | neighbour;
    joined = '0;
    for (int i = 0; i < RUNS; i++) begin
      multiple[i] = two_or_more(set[i]);
      joined = joined | set[i];
    end
    first_multiple = multiple & ~(multiple - RUNS'(1));
    merge_set = '0;
    for (int i = 0; i < RUNS; i++) begin
      merge_set = merge_set | ({E{first_multiple[i]}} & set[i]);
    end
  end

  // ROW END
  // The first step of a row carries the end of the row before it. The end may
  // be taken with the half: its new runs then choose among the entries as
  // they stand after it, freed aliases free and closing entries waiting for
  // their records like closed ones.
  logic         row_end_done_q;  // taken, while the half waits
  logic         closed_any;
  logic         pending_any;
  logic         row_end_due;
  logic         row_end_ready;
  logic [E-1:0] closing;
  logic [E-1:0] freeing;

  assign closed_any = closed != '0;
  assign pending_any = pending_q != '0;
  assign row_end_due = (step.kind == STEP_ROW_END) | (step.row_end & ~row_end_done_q);
  assign row_end_ready = ~closed_any & ~pending_any;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      closing[e] = open[e] & (step.gap | ~extended_q[e]);
      freeing[e] = aliased[e] & (step.gap | ~young_q[e]);
    end
  end

  // NEW CLUSTERS
  // The k-th new run from the left takes the k-th lowest free or closed
  // entry, and waits while that entry is still closed. The choice comes from
  // registered state alone and stays off the path of the sets.
  logic [E-1:0]                   candidates;
  logic [E-1:0]                   waiting;
  logic [4:0]                     position [E];
  logic [E-1:0]                   kth [RUNS];
  logic [RUNS-1:0][TAG_BITS-1:0]  kth_tag;
  logic [RUNS-1:0]                kth_waiting;
  logic [RUNS-1:0]                new_run;
  logic [RUNS-1:0][RUN_BITS-1:0]  new_rank;
  logic [RUNS-1:0][TAG_BITS-1:0]  chosen_tag;
  logic [3:0]                     new_count;
  logic [E-1:0]                   allocated;
  logic                           wait_for_entry;

  assign candidates = free | closed | (row_end_due ? (freeing | closing) : '0);
  assign waiting = closed | (row_end_due ? closing : '0);

  always_comb begin
    for (int e = 0; e < E; e++) begin
      position[e] = 5'($countones(candidates & E'((64'd1 << e) - 1)));
    end
    for (int k = 0; k < RUNS; k++) begin
      for (int e = 0; e < E; e++) begin
        kth[k][e] = candidates[e] & (position[e] == 5'(k));
      end
      kth_tag[k] = tag_of(kth[k]);
      kth_waiting[k] = (kth[k] & waiting) != '0;
    end
  end

  always_comb begin
    wait_for_entry = 1'b0;
    for (int i = 0; i < RUNS; i++) begin
      new_run[i] = step_runs.untagged[i] & ((i != 0) | ~neighbour_named);
    end
    for (int i = 0; i < RUNS; i++) begin
      new_rank[i] = RUN_BITS'($countones(new_run & RUNS'((32'd1 << i) - 1)));
      chosen_tag[i] = new_run[i] ? kth_tag[new_rank[i]] : '0;
      wait_for_entry = wait_for_entry | (new_run[i] & kth_waiting[new_rank[i]]);
    end
    new_count = 4'($countones(new_run));
    for (int e = 0; e < E; e++) begin
      allocated[e] = candidates[e] & (position[e] < 5'(new_count));
    end
  end

  // TAGS
  // Pixel p belongs to run p / 2 at most. A dropped run leaves its pixels at 0.
  // A half is taken only while each run's set holds at most one entry, and
  // then every tag in the run's window and the neighbour's give that entry,
  // so the run's tag is the OR of theirs, without the set's encoding.
  logic [RUNS-1:0][TAG_BITS-1:0] run_tag;
  logic [RUNS-1:0]               dropped_run;
  logic [HALF_PIXELS-1:0]        untaken;

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      run_tag[i] = chosen_tag[i] | ((i == 0) ? neighbour_tag : '0);
      for (int j = 2 * i; j < WINDOW; j++) begin
        run_tag[i] = run_tag[i] | ({TAG_BITS{step_runs.window[i][j]}} & column_tag[j]);
      end
      dropped_run[i] = new_run[i] & (chosen_tag[i] == '0);
    end
    for (int p = 0; p < HALF_PIXELS; p++) begin
      half_tags[p] = '0;
      untaken[p] = 1'b0;
      for (int i = 0; i <= p / 2; i++) begin
        logic in_run;
        in_run = step.hits[p] & (step_runs.pixel_run[p] == RUN_BITS'(i));
        half_tags[p] = half_tags[p] | ({TAG_BITS{in_run}} & run_tag[i]);
        untaken[p] = untaken[p] | (in_run & dropped_run[i]);
      end
    end
  end

  assign step_untaken = untaken;

  // STEP CONTROL
  // A half whose sets all hold at most one entry is taken. Otherwise the set
  // of the leftmost run with more is merged in the next cycle, and the half
  // is resolved again in the cycle after.
  logic    merge_valid_q;
  logic    update_left;  // shares of the last half taken still wait after this cycle
  logic    multiple_any;
  logic    queue_full;
  logic    take_half;
  logic    take_merge;
  logic    take_row_end;
  logic    take_token;
  record_t token;

  assign multiple_any = multiple != '0;

  always_comb begin
    case (step.kind)
      STEP_HALF: begin
        step_accept = ~merge_valid_q & ~update_left & ~multiple_any & ~wait_for_entry & (~row_end_due | row_end_ready);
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

  assign take_half = step_valid & step_accept & (step.kind == STEP_HALF);
  assign take_merge = step_valid & (step.kind == STEP_HALF) & ~merge_valid_q & multiple_any & (~row_end_due | row_end_ready);
  assign take_row_end = step_valid & row_end_due & row_end_ready;
  assign take_token = step_valid & ~closed_any & ~queue_full
                    & ((step.kind == STEP_FRAME_START) | (step.kind == STEP_FRAME_END) | (step.kind == STEP_CONFIG));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_done_q <= 1'b0;
    end else if (step_valid & step_accept) begin
      row_end_done_q <= 1'b0;
    end else if (take_row_end) begin
      row_end_done_q <= 1'b1;
    end
  end

  // MERGE
  // Entries are started in raster order of their seeds, so the earliest seed
  // is the oldest entry.
  logic [E-1:0] merge_set_q;
  logic [E-1:0] survivor;
  logic [4:0]   survivor_index;
  logic [E-1:0] absorbed;
  logic [E-1:0] redirected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      merge_set_q <= '0;
    end else begin
      merge_valid_q <= take_merge;
      merge_set_q <= merge_set;
    end
  end

  always_comb begin
    for (int i = 0; i < E; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < E; j++) begin
        if (j < i) begin
          beaten = beaten | (merge_set_q[j] & older_q[j][i]);
        end else if (j > i) begin
          beaten = beaten | (merge_set_q[j] & ~older_q[i][j]);
        end
      end
      survivor[i] = merge_set_q[i] & ~beaten;
    end
    survivor_index = encode(survivor);
    absorbed = merge_valid_q ? (merge_set_q & ~survivor) : '0;
    for (int e = 0; e < E; e++) begin
      redirected[e] = bit_of(absorbed, target_q[e]);
    end
  end

  // FRAME FIGURES
  logic [15:0] frame_q;
  logic [15:0] dropped_q;
  logic [8:0]  row_q;
  logic [8:0]  end_row_q;
  logic [4:0]  drop_amount;
  logic [16:0] dropped_sum;
  logic        drop_add;
  logic        drop_valid_q;
  logic [HALF_PIXELS-1:0] untaken_q;  // hits of dropped runs

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid_q <= 1'b0;
      untaken_q <= '0;
    end else begin
      drop_valid_q <= take_half;
      untaken_q <= untaken;
    end
  end

  // The pixels of dropped runs are counted a cycle after their half. A frame
  // end comes two steps after the last half at the earliest, so it always
  // reads the count with them.
  assign drop_add = drop_valid_q & (untaken_q != '0);
  assign drop_amount = 5'($countones(untaken_q));
  assign dropped_sum = {1'b0, dropped_q} + {12'd0, drop_amount};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      dropped_q <= '0;
      row_q <= '0;
      end_row_q <= '0;
    end else begin
      if (take_token & (step.kind == STEP_FRAME_START)) begin
        frame_q <= step.payload[15:0];
        dropped_q <= '0;
      end else if (drop_add) begin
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

  // UPDATE STAGE
  // The tags of a half taken wait here, pixel by pixel. In every cycle each
  // bank takes the leftmost waiting tag of its bank and issues the share of
  // all the pixels that carry it, so the runs of one entry go together. The
  // next half is taken only in the cycle that issues the last share.
  logic [HALF_PIXELS-1:0]               waiting_q;
  logic [HALF_PIXELS-1:0][TAG_BITS-1:0] update_tags_q;
  logic [E-1:0]                         fresh_q;        // entries started by the half
  logic [8:0]                           update_row_q;
  logic [5:0]                           update_half_q;

  logic [BANKS-1:0][HALF_PIXELS-1:0]    share;
  logic [BANKS-1:0][4:0]                share_entry;
  logic [BANKS-1:0]                     share_valid;
  logic [HALF_PIXELS-1:0]               issued;

  always_comb begin
    issued = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [HALF_PIXELS-1:0] in_bank;
      logic [HALF_PIXELS-1:0] leftmost;
      logic [TAG_BITS-1:0]    tag;
      for (int p = 0; p < HALF_PIXELS; p++) begin
        in_bank[p] = waiting_q[p] & (bank_of(5'(update_tags_q[p] - TAG_BITS'(1))) == BANK_BITS'(b));
      end
      leftmost = in_bank & ~(in_bank - HALF_PIXELS'(1));
      tag = '0;
      for (int p = 0; p < HALF_PIXELS; p++) begin
        tag = tag | ({TAG_BITS{leftmost[p]}} & update_tags_q[p]);
      end
      for (int p = 0; p < HALF_PIXELS; p++) begin
        share[b][p] = in_bank[p] & (update_tags_q[p] == tag);
      end
      share_entry[b] = 5'(tag - TAG_BITS'(1));
      share_valid[b] = in_bank != '0;
      issued = issued | share[b];
    end
  end

  assign update_left = (waiting_q & ~issued) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else if (take_half) begin
      for (int p = 0; p < HALF_PIXELS; p++) begin
        waiting_q[p] <= half_tags[p] != '0;
      end
    end else begin
      waiting_q <= waiting_q & ~issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tags_q <= '0;
      fresh_q <= '0;
      update_row_q <= '0;
      update_half_q <= '0;
    end else if (take_half) begin
      update_tags_q <= half_tags;
      fresh_q <= allocated;
      update_row_q <= step.row;
      update_half_q <= step.half;
    end
  end

  // The shares are registered with their entries, row and half, and added in
  // the next cycle.
  logic [BANKS-1:0][HALF_PIXELS-1:0] share_q;
  logic [BANKS-1:0][4:0]             share_entry_q;
  logic [BANKS-1:0]                  share_valid_q;
  logic [BANKS-1:0]                  share_fresh_q;
  logic [8:0]                        share_row_q;
  logic [5:0]                        share_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_q <= '0;
      share_entry_q <= '0;
      share_valid_q <= '0;
      share_fresh_q <= '0;
      share_row_q <= '0;
      share_half_q <= '0;
    end else begin
      share_q <= share;
      share_entry_q <= share_entry;
      share_valid_q <= share_valid;
      for (int b = 0; b < BANKS; b++) begin
        share_fresh_q[b] <= bit_of(fresh_q, share_entry[b]);
      end
      share_row_q <= update_row_q;
      share_half_q <= update_half_q;
    end
  end

  function automatic logic waiting_entry(input logic [4:0] index);
    waiting_entry = 1'b0;
    for (int p = 0; p < HALF_PIXELS; p++) begin
      waiting_entry = waiting_entry | (waiting_q[p] & (update_tags_q[p] == TAG_BITS'(index + 5'd1)));
    end
  endfunction

  function automatic logic [BANKS-1:0] adding_entry(input logic [4:0] index);
    for (int b = 0; b < BANKS; b++) begin
      adding_entry[b] = share_valid_q[b] & (share_entry_q[b] == index);
    end
  endfunction

  // READ PORT
  // One port serves the drain of closed entries into the record queue and,
  // when no record is drained, the move of a pending alias's figures to its
  // survivor. An entry is read only once no share of it waits. A drain may
  // read an entry while its port adds a share, and then takes the port's
  // sum, but a move waits for the sum to be written.
  figures_t     figures [E];
  figures_t     read_figures;

  logic         drain_valid_q;
  logic [4:0]   drain_index_q;     // lowest closed entry
  logic         candidate_valid_q;
  logic [4:0]   candidate_q;       // lowest pending alias

  logic         drain;
  logic         move;
  logic [4:0]   move_target;
  logic [E-1:0] drained;
  logic [E-1:0] moved;
  logic [4:0]   read_index;

  // A gap can close an entry whose shares are not yet added. A move also
  // needs the survivor's port, and waits while any record is due.
  assign drain = drain_valid_q & ~queue_full & ~waiting_entry(drain_index_q);
  assign move_target = target_of(targets, candidate_q);
  assign move = ~drain_valid_q & candidate_valid_q & bit_of(pending_q, candidate_q)
              & ~waiting_entry(candidate_q) & (adding_entry(candidate_q) == '0)
              & ~share_valid_q[bank_of(move_target)];
  assign drained = drain ? one_hot(drain_index_q) : '0;
  assign moved = move ? one_hot(candidate_q) : '0;
  assign read_index = drain_valid_q ? drain_index_q : candidate_q;

  always_comb begin
    read_figures = '0;
    for (int e = 0; e < E; e++) begin
      read_figures = read_figures | ({$bits(figures_t){read_index == 5'(e)}} & figures[e]);
    end
  end

  // BANK PORTS
  // Entry e belongs to bank e mod BANKS. Without a share a port adds the
  // alias on the read port, and the move only gates the write, so that it
  // stays off the adders. The sums saturate at the record widths as they are
  // added.
  figures_t     next_figures [BANKS];
  logic [4:0]   port_entry [BANKS];
  logic [E-1:0] write;

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic                fresh;
    logic [4:0]          count;
    logic [6:0]          index_sum;
    logic [10:0]         half_count;
    logic [14:0]         column_sum;
    figures_t            base;
    figures_t            operand;
    logic [SIZE_BITS:0]  size_sum;
    logic [SUM_X_BITS:0] sum_x_sum;
    logic [SUM_Y_BITS:0] sum_y_sum;

    assign port_entry[b] = share_valid_q[b] ? share_entry_q[b] : move_target;
    assign fresh = share_valid_q[b] & share_fresh_q[b];

    always_comb begin
      base = '0;
      for (int e = b; e < E; e += BANKS) begin
        base = base | ({$bits(figures_t){port_entry[b] == 5'(e)}} & figures[e]);
      end
    end

    // The pixel indices are summed bit by bit, as counts of the pixels whose
    // index has that bit set.
    assign count = 5'($countones(share_q[b]));
    assign index_sum = {4'($countones(share_q[b] & 16'hFF00)), 3'd0} + {1'b0, 4'($countones(share_q[b] & 16'hF0F0)), 2'd0}
                     + {2'd0, 4'($countones(share_q[b] & 16'hCCCC)), 1'b0} + {3'd0, 4'($countones(share_q[b] & 16'hAAAA))};
    assign half_count = 11'(share_half_q) * 11'(count);
    assign column_sum = {half_count, 4'd0} + 15'(index_sum);

    always_comb begin
      if (share_valid_q[b]) begin
        operand.size = SIZE_BITS'(count);
        operand.sum_x = SUM_X_BITS'(column_sum);
        operand.sum_y = SUM_Y_BITS'(14'(share_row_q) * 14'(count));
        operand.x_min = {share_half_q, first_index(share_q[b])};
        operand.x_max = {share_half_q, last_index(share_q[b])};
        operand.y_min = share_row_q;
      end else begin
        operand = read_figures;
      end
    end

    // A fresh entry loads its first share.
    assign size_sum = {1'b0, base.size & {SIZE_BITS{~fresh}}} + {1'b0, operand.size};
    assign sum_x_sum = {1'b0, base.sum_x & {SUM_X_BITS{~fresh}}} + {1'b0, operand.sum_x};
    assign sum_y_sum = {1'b0, base.sum_y & {SUM_Y_BITS{~fresh}}} + {1'b0, operand.sum_y};

    always_comb begin
      next_figures[b].size = size_sum[SIZE_BITS] ? '1 : size_sum[SIZE_BITS-1:0];
      next_figures[b].sum_x = sum_x_sum[SUM_X_BITS] ? '1 : sum_x_sum[SUM_X_BITS-1:0];
      next_figures[b].sum_y = sum_y_sum[SUM_Y_BITS] ? '1 : sum_y_sum[SUM_Y_BITS-1:0];
      next_figures[b].x_min = (fresh | (operand.x_min < base.x_min)) ? operand.x_min : base.x_min;
      next_figures[b].x_max = (fresh | (operand.x_max > base.x_max)) ? operand.x_max : base.x_max;
      next_figures[b].y_min = fresh ? operand.y_min : base.y_min;
    end
  end

  // Without a share, a port's entry is the survivor of the move.
  always_comb begin
    for (int e = 0; e < E; e++) begin
      write[e] = (share_valid_q[e % BANKS] | move) & (port_entry[e % BANKS] == 5'(e));
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_entry
    clenc_cluster_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .write(write[e]),
      .next(next_figures[e % BANKS]),
      .figures(figures[e])
    );
  end

  // Closed entries appear only at a row end, which waits until none is left,
  // so the lowest one can be found a cycle ahead without breaking entry order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_index_q <= '0;
    end else if (take_row_end) begin
      drain_valid_q <= closing != '0;
      drain_index_q <= encode(lowest(closing));
    end else begin
      drain_valid_q <= (closed & ~drained) != '0;
      drain_index_q <= encode(lowest(closed & ~drained));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_q <= '0;
    end else begin
      candidate_valid_q <= (pending_q & ~moved) != '0;
      candidate_q <= encode(lowest(pending_q & ~moved));
    end
  end

  // ENTRY STATE UPDATE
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
        if (redirected[e]) begin
          target_q[e] <= survivor_index;
        end
        if (absorbed[e]) begin
          state_q[e] <= ALIAS;
          young_q[e] <= 1'b1;
          pending_q[e] <= 1'b1;
        end
        if (take_half) begin
          if (allocated[e]) begin
            state_q[e] <= OPEN;
            target_q[e] <= 5'(e);
            extended_q[e] <= 1'b1;
          end else if (joined[e]) begin
            extended_q[e] <= 1'b1;
          end
        end
        if (moved[e]) begin
          pending_q[e] <= 1'b0;
        end
      end
    end
  end

  // An entry started now is younger than every other, and of the entries
  // started in one half the lower is older, since its run lies further left.
  // Only the pairs i < j are kept.
  // The gate opens for a half that could be taken and has a new run by its
  // registered runs and neighbour, which holds every half that allocates. The
  // exact term, take_half with an entry allocated, comes late through the sets.
  logic older_enable;
  logic older_clock;

  assign older_enable = step_valid & (step.kind == STEP_HALF) & ~merge_valid_q & ~update_left
                      & (~row_end_due | row_end_ready) & (new_run != '0);

  clenc_clock_gate u_older_gate (
    .clk(clk),
    .enable(older_enable),
    .test_en(test_en),
    .gated_clk(older_clock)
  );

  always_ff @(posedge older_clock or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= '0;
    end else if (take_half) begin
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

  // RECORDS
  // A closed entry's current row is the row that ended when it closed.
  cluster_t         cluster;
  record_t          cluster_record;
  logic [BANKS-1:0] forward;
  figures_t         drain_figures;

  assign forward = adding_entry(drain_index_q);

  always_comb begin
    drain_figures = read_figures;
    for (int b = 0; b < BANKS; b++) begin
      if (forward[b]) begin
        drain_figures = next_figures[b];
      end
    end
  end

  always_comb begin
    cluster.size = drain_figures.size;
    cluster.sum_x = drain_figures.sum_x;
    cluster.sum_y = drain_figures.sum_y;
    cluster.x_min = drain_figures.x_min;
    cluster.x_max = drain_figures.x_max;
    cluster.y_min = drain_figures.y_min;
    cluster.y_max = bit_of(close_extended_q, drain_index_q) ? end_row_q : end_row_q - 9'd1;
    cluster_record.kind = REC_CLUSTER;
    cluster_record.payload = cluster;
  end

  clenc_record_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(drain | take_token),
    .push_record(drain ? cluster_record : token),
    .full(queue_full),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec(rec)
  );

  // CHECKS
  logic [E-1:0] started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= '0;
    end else begin
      started_q <= take_half ? allocated : '0;
    end
  end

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
      assert (!(drain & take_token));
      assert (!(drop_add & (drop_amount != '0) & take_token & (step.kind != STEP_CONFIG)));
      assert (!(take_half & multiple_any));
      for (int i = 0; i < RUNS; i++) begin
        // A taken half's run tags are those of its sets
        assert (!take_half || (run_tag[i] == (tag_of(set[i]) | chosen_tag[i])));
      end
      assert (!(take_half & ((allocated & waiting) != '0)));
      assert (!(take_half & update_left));
      assert (!(merge_valid_q & take_row_end));
      assert (!(merge_valid_q & ((merge_set_q & ~open) != '0)));
      assert (!(merge_valid_q & ~two_or_more(merge_set_q)));
      assert (!(move & ~bit_of(open, move_target)));
      assert ((write & free) == '0);
      assert ((write & moved) == '0);
      assert (!(take_half & (allocated != '0)) || older_enable);
      for (int e = 0; e < E; e++) begin
        assert (!(aliased[e] & ~bit_of(open, target_q[e])));
      end
      for (int k = 0; k < RUNS; k++) begin
        assert ($onehot0(kth[k]));
      end
      // The entries started by the half taken last are younger than every
      // other open entry, and among themselves the lower is older.
      for (int i = 0; i < E; i++) begin
        for (int j = i + 1; j < E; j++) begin
          assert (!(started_q[j] & open[i] & ~older_q[i][j]));
          assert (!(started_q[i] & open[j] & ~started_q[j] & older_q[i][j]));
        end
      end
    end
  end
`endif

endmodule
