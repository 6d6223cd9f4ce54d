// Update stage of the merge unit, holding the vertex table.
module dvf_merge_table
  import dvf_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clear,
  input  logic [NUM_LANES-1:0]                  group_valid,
  input  logic [NUM_LANES-1:0][12:0]            group_x,
  input  logic [NUM_LANES-1:0][12:0]            group_y,
  input  logic [NUM_LANES-1:0][12:0]            group_z,
  input  logic [NUM_LANES-1:0][11:0]            group_score,
  input  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  table_match,
  input  logic [NUM_LANES-1:0][NUM_LANES-1:0]   lane_match,
  input  logic [NUM_LANES-1:0][NUM_LANES-1:0]   previous_match,
  input  logic [NUM_LANES-1:0]                  pending_match,
  output logic [TABLE_SIZE-1:0]                 entry_valid,
  output logic [TABLE_SIZE-1:0][12:0]           entry_x,
  output logic [TABLE_SIZE-1:0][12:0]           entry_y,
  output logic [TABLE_SIZE-1:0][12:0]           entry_z,
  output logic [TABLE_SIZE-1:0][11:0]           entry_score,
  output logic [TABLE_SIZE-1:0][5:0]            entry_mult,
  output logic [12:0]                           pending_x,
  output logic [12:0]                           pending_y,
  output logic [12:0]                           pending_z
);

  localparam int LAST = NUM_LANES - 1;
  localparam int SECOND = NUM_LANES > 1 ? 1 : 0;
  localparam int AHEAD = NUM_LANES > 1 ? LAST - 1 : 0;     // lane ahead of the last one
  localparam int INDEX_BITS = $clog2(TABLE_SIZE);
  localparam int ITEMS = 2 * NUM_LANES - 1;
  localparam int SUBSETS = 1 << NUM_LANES;
  localparam int RANK_BITS = $clog2(NUM_LANES + 1);
  localparam logic [11:0] SCORE_MAX = 12'd4095;
  localparam logic [5:0] MULT_MAX = 6'd63;

  // TABLE STATE
  logic [TABLE_SIZE-1:0][11:0]           entry_peak;
  logic [TABLE_SIZE-1:0][NUM_LANES-1:0]  moved_by;        // position taken from that lane of the last group
  logic [TABLE_SIZE-1:0]                 moved_pending;   // position taken from the pending candidate
  logic                                  pending_valid;   // pending candidate still to be tested for eviction
  logic [TABLE_SIZE-1:0]                 pending_entry;   // entry that takes the pending position and peak
  logic [11:0]                           pending_score;

  // ORDER OF THE STORED SCORES
  logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] score_above;     // [i][j], i < j: score i > score j
  logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] evict_before;    // [i][j]: i is evicted before j
  logic [TABLE_SIZE-1:0][RANK_BITS-1:0]  rank;            // entries below, up to NUM_LANES
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  lowest;          // [r]: valid entry of rank r from the bottom
  logic                                  lowest_seen;
  logic [TABLE_SIZE-1:0]                 pending_first;   // pending score at the lowest entry goes before it

  // SCORE TESTS
  logic [TABLE_SIZE-1:0]                 pending_above;   // pending score > entry score
  logic [TABLE_SIZE-1:0]                 pending_below;   // pending score < entry score
  logic [TABLE_SIZE-1:0]                 beats_entry;     // lane 0 score > entry score
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]  above_peak;      // lane score > entry peak
  logic [NUM_LANES-1:0][NUM_LANES-1:0]   above_lane;      // [k][j]: lane k score > lane j score
  logic [NUM_LANES-1:0]                  above_pending;   // lane score > pending score

  // PENDING EVICTION
  logic                                  evict_pending;
  logic [TABLE_SIZE-1:0]                 victim;
  logic [TABLE_SIZE-1:0]                 late_write;      // entry written from the pending candidate

  // SUMS OF EVERY SUBSET OF THE GROUP
  // A fold adds the candidate score, and saturation commutes with sums of positive scores, so every
  // result is one of these sums, prepared from registers ahead of the decisions.
  logic [TABLE_SIZE-1:0][SUBSETS-1:0][11:0]           stored_sum;   // stored score plus the subset
  logic [SUBSETS-1:0][11:0]                           pending_sum;  // pending score plus the subset
  logic [NUM_LANES-1:0][SUBSETS-1:0][11:0]            lane_sum;     // lane score plus the subset
  logic [TABLE_SIZE-1:0][NUM_LANES:0][5:0]            stored_mult;  // stored multiplicity plus a count

  // FOLD OF THE GROUP, LANE BY LANE
  logic [TABLE_SIZE-1:0]                              base_pending; // score restarted from the pending one
  logic [TABLE_SIZE-1:0][NUM_LANES-1:0]               base_lane;    // score restarted from that lane
  logic [TABLE_SIZE-1:0][NUM_LANES-1:0]               added;        // lanes folded in since the restart
  logic [TABLE_SIZE-1:0]                              valid_run;
  logic [TABLE_SIZE-1:0][12:0]                        x_run;
  logic [TABLE_SIZE-1:0][12:0]                        y_run;
  logic [TABLE_SIZE-1:0][12:0]                        z_run;
  logic [TABLE_SIZE-1:0][11:0]                        score_run;
  logic [TABLE_SIZE-1:0][11:0]                        peak_run;
  logic [TABLE_SIZE-1:0][5:0]                         mult_run;
  logic [TABLE_SIZE-1:0][NUM_LANES-1:0]               source_run;   // position taken from that lane now
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               settled;      // match against the table as stored
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               match;
  logic [TABLE_SIZE-1:0]                              last_base;    // last lane before the lane ahead acts
  logic [3:0][TABLE_SIZE-1:0]                         last_mover;   // entry that the lane ahead may change
  logic [3:0][TABLE_SIZE-1:0]                         last_choice;  // last lane's earliest match by case
  logic [3:0]                                         last_found;
  logic [3:0]                                         last_case;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               earliest_match;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               free;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               lowest_now;
  logic [NUM_LANES-1:0]                               beats_lowest;
  logic [NUM_LANES-1:0]                               fold;
  logic [NUM_LANES-1:0]                               create;
  logic [NUM_LANES-1:0]                               evict;
  logic [NUM_LANES-1:0]                               renew;
  logic                                               defer;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               target;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               created;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               over_peak;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0]               take_position;
  logic [NUM_LANES-1:0][ITEMS-1:0][TABLE_SIZE-1:0]    item_entry;
  logic [NUM_LANES-1:0][ITEMS-1:0][11:0]              item_score;
  logic [NUM_LANES-1:0][ITEMS-1:0][INDEX_BITS-1:0]    item_index;
  logic [NUM_LANES-1:0][ITEMS-1:0]                    item_lowest;

  function automatic logic [11:0] subset_sum(input logic [11:0] base, input int subset,
                                             input logic [NUM_LANES-1:0][11:0] scores);
    logic [12+NUM_LANES-1:0] sum;
    sum = {{NUM_LANES{1'b0}}, base};
    for (int k = 0; k < NUM_LANES; k++) begin
      if (subset[k]) begin
        sum = sum + {{NUM_LANES{1'b0}}, scores[k]};
      end
    end
    return |sum[12+NUM_LANES-1:12] ? SCORE_MAX : sum[11:0];
  endfunction

  function automatic logic [5:0] add_mult(input logic [5:0] base, input logic [1:0] count);
    logic [6:0] sum;
    sum = {1'b0, base} + {5'd0, count};
    return sum > {1'b0, MULT_MAX} ? MULT_MAX : sum[5:0];
  endfunction

  function automatic int count_ones(input logic [NUM_LANES-1:0] lanes);
    int count;
    count = 0;
    for (int k = 0; k < NUM_LANES; k++) begin
      count = count + int'(lanes[k]);
    end
    return count;
  endfunction

  function automatic logic [TABLE_SIZE-1:0][11:0] current_scores(
      input logic [TABLE_SIZE-1:0]                  from_pending,
      input logic [TABLE_SIZE-1:0][NUM_LANES-1:0]   from_lane,
      input logic [TABLE_SIZE-1:0][NUM_LANES-1:0]   lanes_added,
      input logic [TABLE_SIZE-1:0][SUBSETS-1:0][11:0] stored_sums,
      input logic [SUBSETS-1:0][11:0]               pending_sums,
      input logic [NUM_LANES-1:0][SUBSETS-1:0][11:0] lane_sums);
    logic [TABLE_SIZE-1:0][11:0] scores;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      scores[e] = stored_sums[e][lanes_added[e]];
      if (from_pending[e]) begin
        scores[e] = pending_sums[lanes_added[e]];
      end
      for (int r = 0; r < NUM_LANES; r++) begin
        if (from_lane[e][r]) begin
          scores[e] = lane_sums[r][lanes_added[e]];
        end
      end
    end
    return scores;
  endfunction

  function automatic logic [TABLE_SIZE-1:0] lowest_one(input logic [TABLE_SIZE-1:0] entries);
    logic [TABLE_SIZE-1:0] one;
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      one[e] = entries[e] & !seen;
      seen = seen | entries[e];
    end
    return one;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [TABLE_SIZE-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (one_hot[e]) begin
        index = index | INDEX_BITS'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [11:0] select_score(input logic [TABLE_SIZE-1:0] one_hot,
                                               input logic [TABLE_SIZE-1:0][11:0] scores);
    logic [11:0] value;
    value = '0;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (one_hot[e]) begin
        value = value | scores[e];
      end
    end
    return value;
  endfunction

  // SCORE ORDER
  // Every pair is compared afresh each cycle from the stored scores, so that no correction for the last
  // group lies in front of the eviction decisions.
  always_comb begin
    score_above = '0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      for (int j = i + 1; j < TABLE_SIZE; j++) begin
        score_above[i][j] = entry_score[i] > entry_score[j];
      end
    end

    for (int i = 0; i < TABLE_SIZE; i++) begin
      for (int j = 0; j < TABLE_SIZE; j++) begin
        if (i < j) begin
          evict_before[i][j] = !score_above[i][j];
        end else if (i > j) begin
          evict_before[i][j] = score_above[j][i];
        end else begin
          evict_before[i][j] = 1'b0;
        end
      end
    end

    // rank of each entry from the bottom, counted up to NUM_LANES
    for (int i = 0; i < TABLE_SIZE; i++) begin
      rank[i] = '0;
      for (int j = 0; j < TABLE_SIZE; j++) begin
        if (j != i && entry_valid[j] && evict_before[j][i] && rank[i] < RANK_BITS'(NUM_LANES)) begin
          rank[i] = rank[i] + 1'b1;
        end
      end
      for (int r = 0; r < NUM_LANES; r++) begin
        lowest[r][i] = entry_valid[i] && rank[i] == RANK_BITS'(r);
      end
    end

    // the pending score, placed at the lowest entry, against every entry with the index as tie break
    lowest_seen = 1'b0;
    for (int j = 0; j < TABLE_SIZE; j++) begin
      pending_first[j] = pending_below[j] | (!pending_above[j] & !pending_below[j] & lowest_seen);
      lowest_seen = lowest_seen | lowest[0][j];
    end
  end

  // SCORE TESTS
  always_comb begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      pending_above[e] = pending_score > entry_score[e];
      pending_below[e] = pending_score < entry_score[e];
      beats_entry[e] = group_score[0] > entry_score[e];
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      for (int e = 0; e < TABLE_SIZE; e++) begin
        above_peak[k][e] = group_score[k] > entry_peak[e];
      end
      for (int j = 0; j < NUM_LANES; j++) begin
        above_lane[k][j] = group_score[k] > group_score[j];
      end
      above_pending[k] = group_score[k] > pending_score;
    end
  end

  // PENDING CANDIDATE
  // The last lane of a group defers its eviction by one cycle. It is then the first candidate in order,
  // and its victim is simply the lowest stored entry. The position and peak that the last lane gives an
  // entry are written one cycle late in the same way, to keep that wide write out of the fold chain.
  always_comb begin
    evict_pending = pending_valid & |(pending_above & entry_valid);
    victim = evict_pending ? lowest[0] : '0;
    late_write = victim | pending_entry;
  end

  // SUBSET SUMS
  always_comb begin
    for (int m = 0; m < SUBSETS; m++) begin
      for (int e = 0; e < TABLE_SIZE; e++) begin
        stored_sum[e][m] = subset_sum(entry_score[e], m, group_score);
      end
      pending_sum[m] = subset_sum(pending_score, m, group_score);
      for (int r = 0; r < NUM_LANES; r++) begin
        // after a restart from lane r only later lanes can add to it
        if ((m & ((2 << r) - 1)) == 0) begin
          lane_sum[r][m] = subset_sum(group_score[r], m, group_score);
        end else begin
          lane_sum[r][m] = '0;
        end
      end
    end
    for (int e = 0; e < TABLE_SIZE; e++) begin
      for (int c = 0; c <= NUM_LANES; c++) begin
        stored_mult[e][c] = add_mult(entry_mult[e], 2'(c));
      end
    end
  end

  // MATCHES AGAINST THE STORED TABLE
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      for (int e = 0; e < TABLE_SIZE; e++) begin
        if (|moved_by[e]) begin
          settled[k][e] = |(moved_by[e] & previous_match[k]);
        end else if (moved_pending[e]) begin
          settled[k][e] = pending_match[k];
        end else begin
          settled[k][e] = table_match[k][e];
        end
        settled[k][e] = settled[k][e] & entry_valid[e] & group_valid[k];
      end
    end
  end

  // FOLD
  always_comb begin
    valid_run = entry_valid;
    x_run = entry_x;
    y_run = entry_y;
    z_run = entry_z;
    peak_run = entry_peak;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (late_write[e]) begin
        x_run[e] = pending_x;
        y_run[e] = pending_y;
        z_run[e] = pending_z;
        peak_run[e] = pending_score;
      end
    end
    base_pending = victim;
    base_lane = '0;
    added = '0;
    source_run = '0;
    last_base = '0;
    last_mover = '0;
    last_case = 4'b0001;
    last_choice = '0;
    last_found = '0;
    target = '0;
    take_position = '0;
    renew = '0;
    created = '0;
    defer = 1'b0;

    for (int k = 0; k < NUM_LANES; k++) begin
      // match against the entries as this lane sees them
      for (int e = 0; e < TABLE_SIZE; e++) begin
        if (|source_run[e]) begin
          match[k][e] = group_valid[k] & |(source_run[e] & lane_match[k]);
        end else if (victim[e]) begin
          match[k][e] = group_valid[k] & previous_match[k][LAST];
        end else begin
          match[k][e] = settled[k][e];
        end
      end

      // The last lane is prepared for each entry that the lane ahead of it may change, so that only a
      // final choice waits for that lane's decision.
      if (NUM_LANES > 1 && k == AHEAD) begin
        for (int e = 0; e < TABLE_SIZE; e++) begin
          if (|source_run[e]) begin
            last_base[e] = group_valid[LAST] & |(source_run[e] & lane_match[LAST]);
          end else if (victim[e]) begin
            last_base[e] = group_valid[LAST] & previous_match[LAST][LAST];
          end else begin
            last_base[e] = settled[LAST][e];
          end
        end
      end

      if (k == LAST && NUM_LANES > 1) begin
        for (int c = 0; c < 4; c++) begin
          logic [TABLE_SIZE-1:0] candidates;
          candidates = last_base & ~last_mover[c];
          if (group_valid[LAST] && lane_match[LAST][AHEAD]) begin
            candidates = candidates | last_mover[c];
          end
          last_choice[c] = lowest_one(candidates);
          last_found[c] = |candidates;
        end
        earliest_match[k] = '0;
        fold[k] = 1'b0;
        for (int c = 0; c < 4; c++) begin
          if (last_case[c]) begin
            earliest_match[k] = last_choice[c];
            fold[k] = last_found[c];
          end
        end
      end else begin
        earliest_match[k] = lowest_one(match[k]);
        fold[k] = |match[k];
      end

      free[k] = ~valid_run & {valid_run[TABLE_SIZE-2:0], 1'b1};

      // lowest entry after the pending eviction and the earlier lanes
      lowest_now[k] = '0;
      beats_lowest[k] = 1'b0;
      if (k == 0 && k != LAST) begin
        // lane 0 reads the stored order and the pending score, without selecting values
        if (!evict_pending) begin
          lowest_now[k] = lowest[0];
          beats_lowest[k] = |(lowest[0] & beats_entry);
        end else if (|(lowest[SECOND] & pending_first)) begin
          lowest_now[k] = lowest[0];
          beats_lowest[k] = above_pending[0];
        end else begin
          lowest_now[k] = lowest[SECOND];
          beats_lowest[k] = |(lowest[SECOND] & beats_entry);
        end
      end else if (k != LAST) begin
        // a middle lane compares the scores of the few entries that can be lowest
        score_run = current_scores(base_pending, base_lane, added, stored_sum, pending_sum, lane_sum);
        for (int a = 0; a < ITEMS; a++) begin
          if (a < NUM_LANES) begin
            item_entry[k][a] = lowest[a];
          end else if (a - NUM_LANES < k) begin
            item_entry[k][a] = created[a - NUM_LANES];
          end else begin
            item_entry[k][a] = '0;
          end
          item_score[k][a] = select_score(item_entry[k][a], score_run);
          item_index[k][a] = encode(item_entry[k][a]);
        end
        for (int a = 0; a < ITEMS; a++) begin
          item_lowest[k][a] = |item_entry[k][a];
          for (int b = 0; b < ITEMS; b++) begin
            if (b != a && |item_entry[k][b]) begin
              if (item_score[k][b] < item_score[k][a]
                  || (item_score[k][b] == item_score[k][a] && item_index[k][b] < item_index[k][a])) begin
                item_lowest[k][a] = 1'b0;
              end
            end
          end
          if (item_lowest[k][a]) begin
            lowest_now[k] = lowest_now[k] | item_entry[k][a];
            beats_lowest[k] = beats_lowest[k] | (group_score[k] > item_score[k][a]);
          end
        end
      end

      // decision
      create[k] = group_valid[k] & !fold[k] & !valid_run[TABLE_SIZE-1];
      evict[k] = group_valid[k] & !fold[k] & valid_run[TABLE_SIZE-1] & beats_lowest[k] & (k != LAST);
      if (k == LAST) begin
        defer = group_valid[k] & !fold[k] & valid_run[TABLE_SIZE-1];
      end
      renew[k] = create[k] | evict[k];
      target[k] = fold[k] ? earliest_match[k] : create[k] ? free[k] : evict[k] ? lowest_now[k] : '0;
      created[k] = create[k] ? free[k] : '0;

      // peak of each entry as this lane sees it
      for (int e = 0; e < TABLE_SIZE; e++) begin
        over_peak[k][e] = late_write[e] ? above_pending[k] : above_peak[k][e];
        for (int j = 0; j < k; j++) begin
          if (target[j][e]) begin
            over_peak[k][e] = renew[j] ? above_lane[k][j] : over_peak[k][e] & above_lane[k][j];
          end
        end
        take_position[k][e] = target[k][e] & (renew[k] | over_peak[k][e]);
      end

      if (NUM_LANES > 1 && k == AHEAD) begin
        last_mover[0] = '0;
        last_mover[1] = earliest_match[k];
        last_mover[2] = free[k];
        last_mover[3] = lowest_now[k];
        last_case[1] = fold[k] & |(earliest_match[k] & over_peak[k]);
        last_case[2] = create[k];
        last_case[3] = evict[k];
        last_case[0] = !(last_case[1] | last_case[2] | last_case[3]);
      end

      // apply
      valid_run = valid_run | created[k];
      for (int e = 0; e < TABLE_SIZE; e++) begin
        if (target[k][e] && renew[k]) begin
          base_pending[e] = 1'b0;
          base_lane[e] = '0;
          base_lane[e][k] = 1'b1;
          added[e] = '0;
        end else if (target[k][e]) begin
          added[e][k] = 1'b1;
        end
        if (take_position[k][e]) begin
          source_run[e] = '0;
          source_run[e][k] = 1'b1;
        end
        if (take_position[k][e] && k != LAST) begin
          x_run[e] = group_x[k];
          y_run[e] = group_y[k];
          z_run[e] = group_z[k];
          peak_run[e] = group_score[k];
        end
      end
    end

    // final scores and multiplicities
    score_run = current_scores(base_pending, base_lane, added, stored_sum, pending_sum, lane_sum);
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (base_pending[e] || |base_lane[e]) begin
        mult_run[e] = 6'(1 + count_ones(added[e]));
      end else begin
        mult_run[e] = stored_mult[e][count_ones(added[e])];
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
      moved_by <= '0;
      moved_pending <= '0;
      pending_valid <= 1'b0;
      pending_entry <= '0;
    end else begin
      entry_valid <= valid_run;
      moved_by <= source_run;
      moved_pending <= late_write;
      pending_valid <= defer;
      pending_entry <= take_position[LAST];
    end
  end

  // TABLE REGISTERS
  always_ff @(posedge clk) begin
    entry_x <= x_run;
    entry_y <= y_run;
    entry_z <= z_run;
    entry_score <= score_run;
    entry_peak <= peak_run;
    entry_mult <= mult_run;
    pending_x <= group_x[LAST];
    pending_y <= group_y[LAST];
    pending_z <= group_z[LAST];
    pending_score <= group_score[LAST];
  end

endmodule
