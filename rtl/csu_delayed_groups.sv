// ----------------------------------------------------------------------------
// csu_delayed_groups.sv : delayed window with one group per copy
// ----------------------------------------------------------------------------

module csu_delayed_groups
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [14:0]  window_width,
  input  logic [4:0]   ring_min,
  input  logic [1:0]   policy,

  input  logic         hold,
  input  logic         close_request,

  input  logic [1:0]   lane_valid,
  input  logic [127:0] lane_data,
  input  logic [1:0]   lane_delayed,
  output logic [1:0]   lane_take,

  input  logic         fifo_valid,
  input  logic [31:0]  fifo_ts,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,

  output logic         quiet,
  output logic [3:0]   overflow_count,
  output logic         group_drop
);

  localparam int DEPTH   = WINDOW_DEPTH;
  localparam int PLACES  = DELAYED_GROUPS + 1;
  localparam int ROW     = DEPTH - 1;
  localparam int HISTORY = 16;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Signed difference within the window. Members of one group lie less than
  // 2^18 ticks apart, so their tests use 20 bits.
  function automatic logic within32(input logic [31:0] later, input logic [31:0] earlier,
                                    input logic [14:0] width);
    logic [31:0] diff;
    diff = later - earlier;
    return diff[31] || ((diff[30:15] == '0) && (diff[14:0] <= width));
  endfunction

  function automatic logic within20(input logic [19:0] later, input logic [19:0] earlier,
                                    input logic [14:0] width);
    logic [19:0] diff;
    diff = later - earlier;
    return diff[19] || ((diff[18:15] == '0) && (diff[14:0] <= width));
  endfunction

  function automatic logic ring_ok(input logic [4:0] a, input logic [4:0] b, input logic [4:0] rmin);
    logic [4:0] diff;
    logic [4:0] ring;
    diff = a - b;
    ring = (diff > 5'd16) ? 5'(5'd0 - diff) : diff;
    return ring >= rmin;
  endfunction

  function automatic logic pair_ok(input logic [63:0] later, input logic [63:0] earlier,
                                   input logic [14:0] width, input logic [4:0] rmin);
    return within20(later[51:32], earlier[51:32], width)
        && ring_ok(later[MODULE_MSB:MODULE_LSB], earlier[MODULE_MSB:MODULE_LSB], rmin);
  endfunction

  function automatic logic [12:0] energy_sum(input logic [63:0] a, input logic [63:0] b);
    return 13'(a[ENERGY_MSB:ENERGY_LSB]) + 13'(b[ENERGY_MSB:ENERGY_LSB]);
  endfunction

  function automatic logic [16:0] sort_key(input logic [63:0] single);
    return {single[MODULE_MSB:MODULE_LSB], single[31:20]};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Prompt copies taken, newest first
  logic [63:0]      history [HISTORY];
  logic [5:0]       taken;

  // Group of prompt copies, as the prompt window forms it
  logic [2:0]       run_size;
  logic             run_best_valid;
  logic [12:0]      run_best_sum;

  // Prompt copies of the newest tick and the delayed copies placed among them
  logic [63:0]      stage_prompt  [STAGE_PROMPTS];
  logic [2:0]       stage_count;
  logic [63:0]      stage_copy    [STAGE_DELAYED];
  logic [2:0]       stage_rank    [STAGE_DELAYED];
  logic [1:0]       stage_copies;
  logic             stage_crowded;
  logic             flushing;
  logic [2:0]       flush_index;
  logic [STAGE_DELAYED-1:0] flush_done;

  // Group places
  logic [1:0]       state     [PLACES];
  logic [63:0]      copy      [PLACES];
  logic [2:0]       prior    [PLACES];
  logic [2:0]       later     [PLACES];
  logic [5:0]       first     [PLACES];
  logic [ROW-1:0]   pairs     [PLACES];
  logic             best_valid[PLACES];
  logic [12:0]      best_sum  [PLACES];
  logic [2:0]       best_index[PLACES];
  logic             rival_valid[PLACES];
  logic [12:0]      rival_sum [PLACES];
  logic             rival_tag [PLACES];
  logic [4:0]       entry     [PLACES];
  logic [5:0]       closed_at [PLACES];
  logic [ROW-1:0]   send      [PLACES];
  logic [3:0]       members   [PLACES];
  logic [4:0]       entries;

  // ==========================================================================
  // Lanes and stage
  // ==========================================================================

  logic [63:0] lane       [2];
  logic [1:0]  lane_prompt;
  logic [1:0]  lane_copy;
  logic [31:0] stage_tick;
  logic        staged;
  logic        lane0_same;

  assign lane[0]     = lane_data[63:0];
  assign lane[1]     = lane_data[127:64];
  assign lane_prompt = lane_valid & ~lane_delayed;
  assign lane_copy   = lane_valid & lane_delayed;
  assign staged      = stage_count != 3'd0;
  assign stage_tick  = stage_prompt[0][63:32];
  assign lane0_same  = staged && (lane[0][63:32] == stage_tick);

  logic [PLACES-1:0] is_free;
  logic [PLACES-1:0] is_open;
  logic [PLACES-1:0] is_wait;
  logic              place_free;
  logic              history_full;

  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      is_free[g] = state[g] == FREE;
      is_open[g] = state[g] == OPEN;
      is_wait[g] = state[g] == WAIT;
    end
  end

  // A copy waits while no place is free. A place is kept spare beyond the
  // limit, so every place taken means a closed group whose records drain.
  assign place_free = is_free != '0;

  // A prompt copy waits while a closed group still needs the oldest copy
  always_comb begin
    history_full = 1'b0;
    for (int g = 0; g < PLACES; g++) begin
      if (is_wait[g] && (6'(taken - first[g]) >= 6'(HISTORY))) history_full = 1'b1;
    end
  end

  // Step of this cycle: an optional prompt copy, then an optional delayed copy
  logic        step_prompt;
  logic [63:0] step_prompt_data;
  logic        step_copy;
  logic [63:0] step_copy_data;
  logic        next_valid;
  logic [31:0] next_ts;
  logic        after_valid;
  logic [31:0] after_ts;
  logic        copy_next_valid;
  logic [31:0] copy_next_ts;
  logic        flush_start;
  logic        flush_end;
  logic        stage_load;
  logic [63:0] stage_load_data;
  logic        stage_append;
  logic        stage_shift;
  logic        stage_place;
  logic        stage_drop;
  logic [2:0]  place_rank;
  logic [2:0]  flush_index_next;
  logic [STAGE_DELAYED-1:0] flush_done_next;
  logic        close_all;

  // Staged copies by place, arrival order among equal places
  logic [STAGE_DELAYED-1:0] copy_at_index;
  logic [STAGE_DELAYED-1:0] copy_after_index;
  logic [1:0]  copy_at_pick;
  logic [1:0]  copy_after_pick;

  always_comb begin
    for (int c = 0; c < STAGE_DELAYED; c++) begin
      copy_at_index[c]    = (c < int'(stage_copies)) && !flush_done[c] && (stage_rank[c] == flush_index);
      copy_after_index[c] = (c < int'(stage_copies)) && !flush_done[c] && (stage_rank[c] == flush_index + 3'd1);
    end
    copy_at_pick    = copy_at_index[0] ? 2'd0 : copy_at_index[1] ? 2'd1 : 2'd2;
    copy_after_pick = copy_after_index[0] ? 2'd0 : copy_after_index[1] ? 2'd1 : 2'd2;
  end

  // Place among the staged prompt copies of the copy in lane 0
  always_comb begin
    place_rank = '0;
    for (int s = 0; s < STAGE_PROMPTS; s++) begin
      if ((s < int'(stage_count)) && (sort_key(stage_prompt[s]) < sort_key(lane[0]))) begin
        place_rank = place_rank + 3'd1;
      end
    end
  end

  logic        flush_active;
  logic        flush_prompt_left;
  logic        lane0_later;
  logic        step_stall;

  assign flush_active      = flushing || (staged && ((lane_valid[0] && !lane0_same) || close_request));
  assign flush_prompt_left = flush_index < stage_count;
  assign lane0_later       = lane_valid[0] && !lane0_same;

  always_comb begin
    step_prompt      = 1'b0;
    step_prompt_data = stage_prompt[0];
    step_copy        = 1'b0;
    step_copy_data   = lane[0];
    flush_start      = 1'b0;
    flush_end        = 1'b0;
    flush_index_next = flush_index;
    flush_done_next  = flush_done;
    stage_load       = 1'b0;
    stage_load_data  = lane[0];
    stage_append     = 1'b0;
    stage_shift      = 1'b0;
    stage_place      = 1'b0;
    stage_drop       = 1'b0;
    lane_take        = 2'b00;
    close_all        = 1'b0;

    if (hold) begin
      // Configuration reload pending
    end else if (flush_active) begin
      flush_start = !flushing;
      if (copy_at_index != '0) begin
        step_copy                     = 1'b1;
        step_copy_data                = stage_copy[copy_at_pick];
        flush_done_next[copy_at_pick] = 1'b1;
      end else if (flush_prompt_left) begin
        step_prompt      = 1'b1;
        step_prompt_data = stage_prompt[flush_index];
        flush_index_next = flush_index + 3'd1;
        if (copy_after_index != '0) begin
          step_copy                       = 1'b1;
          step_copy_data                  = stage_copy[copy_after_pick];
          flush_done_next[copy_after_pick] = 1'b1;
        end else if ((flush_index + 3'd1 == stage_count) && lane0_later && lane_delayed[0]) begin
          // A later copy with no prompt copy of its tick follows at once
          step_copy      = 1'b1;
          step_copy_data = lane[0];
          lane_take[0]   = 1'b1;
        end
      end

      // Done once every staged item has entered
      flush_end = !(flush_index_next < stage_count)
               && ((flush_done_next | ~((STAGE_DELAYED)'((1 << stage_copies) - 1))) == '1);
      if (flush_end && lane0_later) begin
        if (lane_take[0] && lane_prompt[1]) begin
          lane_take[1]    = 1'b1;
          stage_load      = 1'b1;
          stage_load_data = lane[1];
        end else if (!lane_take[0] && lane_prompt[0]) begin
          lane_take[0] = 1'b1;
          stage_load   = 1'b1;
        end
      end
    end else if (lane_prompt[0]) begin
      lane_take[0] = 1'b1;
      if (!staged) begin
        stage_load = 1'b1;
      end else if (stage_count == 3'(STAGE_PROMPTS)) begin
        // A fifth prompt copy of one tick: the oldest enters now
        step_prompt      = 1'b1;
        step_prompt_data = stage_prompt[0];
        stage_shift      = 1'b1;
      end else begin
        stage_append = 1'b1;
      end
    end else if (lane_copy[0]) begin
      lane_take[0] = 1'b1;
      if (staged) begin
        stage_place = !stage_crowded && (stage_copies != 2'(STAGE_DELAYED));
        stage_drop  = !stage_place;
      end else begin
        step_copy = 1'b1;
        if (lane_prompt[1]) begin
          lane_take[1]    = 1'b1;
          stage_load      = 1'b1;
          stage_load_data = lane[1];
        end
      end
    end else if (close_request) begin
      close_all = 1'b1;
    end

    // A step waits for a free place or for room in the history
    step_stall = (step_copy && !place_free) || (step_prompt && history_full);
    if (step_stall) begin
      step_prompt     = 1'b0;
      step_copy       = 1'b0;
      flush_start     = 1'b0;
      flush_end       = 1'b0;
      stage_load      = 1'b0;
      stage_append    = 1'b0;
      stage_shift     = 1'b0;
      lane_take       = 2'b00;
      flush_index_next = flush_index;
      flush_done_next  = flush_done;
    end
  end

  // Next prompt copy at the step, and the one later the step's prompt copy
  always_comb begin
    logic        rest_valid;
    logic [31:0] rest_ts;

    // Prompt copies beyond the stage, past the lanes taken this cycle
    if (lane_prompt[0] && !lane_take[0]) begin
      rest_valid = 1'b1;
      rest_ts    = lane[0][63:32];
    end else if (lane_prompt[1] && !lane_take[1]) begin
      rest_valid = 1'b1;
      rest_ts    = lane[1][63:32];
    end else if (lane_take[1]) begin
      rest_valid = fifo_valid;
      rest_ts    = fifo_ts;
    end else if (lane_prompt[1]) begin
      rest_valid = 1'b1;
      rest_ts    = lane[1][63:32];
    end else begin
      rest_valid = fifo_valid;
      rest_ts    = fifo_ts;
    end
    if (stage_load) begin
      rest_valid = 1'b1;
      rest_ts    = stage_load_data[63:32];
    end

    // First prompt copy not yet entered
    if (step_prompt) begin
      next_valid = 1'b1;
      next_ts    = step_prompt_data[63:32];
    end else if (flush_active && flush_prompt_left) begin
      next_valid = 1'b1;
      next_ts    = stage_prompt[flush_index][63:32];
    end else if (staged && !flush_active) begin
      next_valid = 1'b1;
      next_ts    = stage_prompt[0][63:32];
    end else begin
      next_valid = rest_valid;
      next_ts    = rest_ts;
    end

    // Next prompt copy later the step's prompt copy
    if (flush_active && (flush_index_next < stage_count)) begin
      after_valid = 1'b1;
      after_ts    = stage_prompt[flush_index_next][63:32];
    end else if (stage_shift) begin
      after_valid = 1'b1;
      after_ts    = stage_prompt[1][63:32];
    end else begin
      after_valid = rest_valid;
      after_ts    = rest_ts;
    end

    copy_next_valid = step_prompt ? after_valid : next_valid;
    copy_next_ts    = step_prompt ? after_ts : next_ts;
  end

  // ==========================================================================
  // Prompt copy: pairs with the newest copies
  // ==========================================================================

  logic [63:0]    prompt;
  logic           prompt_joins;
  logic [ROW-1:0] row_valid;
  logic [12:0]    row_sum   [ROW];
  logic           scan_valid[ROW];
  logic [12:0]    scan_sum  [ROW];
  logic [2:0]     scan_dist [ROW];

  assign prompt       = step_prompt_data;
  assign prompt_joins = (run_size != 3'd0) && within32(prompt[63:32], history[0][63:32], window_width);

  always_comb begin
    for (int t = 0; t < ROW; t++) begin
      row_valid[t] = pair_ok(prompt, history[t], window_width, ring_min);
      row_sum[t]   = energy_sum(prompt, history[t]);
    end

    // Best pair up to each distance, the earlier member on equal sums
    scan_valid[0] = row_valid[0];
    scan_sum[0]   = row_sum[0];
    scan_dist[0]  = 3'd0;
    for (int t = 1; t < ROW; t++) begin
      if (row_valid[t] && (!scan_valid[t-1] || (row_sum[t] >= scan_sum[t-1]))) begin
        scan_valid[t] = 1'b1;
        scan_sum[t]   = row_sum[t];
        scan_dist[t]  = 3'(t);
      end else begin
        scan_valid[t] = scan_valid[t-1];
        scan_sum[t]   = scan_sum[t-1];
        scan_dist[t]  = scan_dist[t-1];
      end
    end
  end

  // Group of prompt copies later this cycle's prompt copy
  logic [2:0]  run_size_next;
  logic        run_best_valid_next;
  logic [12:0] run_best_sum_next;
  logic [31:0] newest_next;

  always_comb begin
    run_size_next       = run_size;
    run_best_valid_next = run_best_valid;
    run_best_sum_next   = run_best_sum;
    newest_next         = history[0][63:32];
    if (step_prompt) begin
      newest_next = prompt[63:32];
      if (prompt_joins) begin
        run_size_next = run_size + 3'd1;
        if (scan_valid[run_size - 3'd1]
            && (!run_best_valid || (scan_sum[run_size - 3'd1] > run_best_sum))) begin
          run_best_valid_next = 1'b1;
          run_best_sum_next   = scan_sum[run_size - 3'd1];
        end
        if (run_size == 3'(DEPTH - 1)) begin
          run_size_next       = 3'd0;
          run_best_valid_next = 1'b0;
        end
      end else begin
        run_size_next       = 3'd1;
        run_best_valid_next = 1'b0;
      end
    end
    if (close_all) begin
      run_size_next       = 3'd0;
      run_best_valid_next = 1'b0;
    end
  end

  // ==========================================================================
  // Open groups: gain, close and record choice
  // ==========================================================================

  logic              next_after_newest;
  logic [PLACES-1:0] gains;
  logic [PLACES-1:0] closes;
  logic [PLACES-1:0] fills;
  logic [PLACES-1:0] keeps;
  logic [ROW-1:0]    pairs_next     [PLACES];
  logic [2:0]        later_next     [PLACES];
  logic              best_valid_next[PLACES];
  logic [12:0]       best_sum_next  [PLACES];
  logic [2:0]        best_index_next[PLACES];
  logic              rival_valid_next[PLACES];
  logic [12:0]       rival_sum_next [PLACES];
  logic              rival_tag_next [PLACES];
  logic [ROW-1:0]    send_next      [PLACES];

  assign next_after_newest = within32(next_ts, history[0][63:32], window_width);

  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      logic        reach;
      logic        gain_ok;
      logic        pair_new;
      logic [12:0] sum_new;
      logic [2:0]  prompts;
      logic [2:0]  scan_at;
      logic        wins;
      logic        tag_new;
      logic [3:0]  size;

      // The newest member is the newest prompt copy once one has joined
      reach    = within32(next_ts, copy[g][63:32], window_width);
      gain_ok  = (later[g] != 3'd0) ? next_after_newest : reach;
      pair_new = reach && ring_ok(prompt[MODULE_MSB:MODULE_LSB], copy[g][MODULE_MSB:MODULE_LSB], ring_min);
      sum_new  = energy_sum(prompt, copy[g]);
      prompts  = prior[g] + later[g];
      scan_at  = prompts - 3'd1;

      gains[g]            = is_open[g] && step_prompt && gain_ok;
      closes[g]           = is_open[g] && next_valid && !gain_ok;
      fills[g]            = gains[g] && (4'(prior[g]) + 4'(later[g]) == 4'(DEPTH - 2));
      pairs_next[g]       = pairs[g];
      later_next[g]       = later[g];
      best_valid_next[g]  = best_valid[g];
      best_sum_next[g]    = best_sum[g];
      best_index_next[g]  = best_index[g];
      rival_valid_next[g] = rival_valid[g];
      rival_sum_next[g]   = rival_sum[g];
      rival_tag_next[g]   = rival_tag[g];

      if (gains[g]) begin
        later_next[g]             = later[g] + 3'd1;
        pairs_next[g][later[g]]   = pair_new;
        if (pair_new && (!best_valid[g] || (sum_new > best_sum[g]))) begin
          best_valid_next[g] = 1'b1;
          best_sum_next[g]   = sum_new;
          best_index_next[g] = later[g];
        end

        // Pairs of the new copy with the group's prompt copies, tagged when
        // the first member stands prior the delayed copy, which then wins
        // an equal sum
        tag_new = scan_dist[scan_at] >= later[g];
        if ((prompts != 3'd0) && scan_valid[scan_at]
            && (!rival_valid[g] || (scan_sum[scan_at] > rival_sum[g])
                || ((scan_sum[scan_at] == rival_sum[g]) && tag_new && !rival_tag[g]))) begin
          rival_valid_next[g] = 1'b1;
          rival_sum_next[g]   = scan_sum[scan_at];
          rival_tag_next[g]   = tag_new;
        end
      end

      // Records at the close: the pairs that the policy keeps whose first
      // member is the delayed copy
      size = 4'(prior[g]) + 4'(later_next[g]) + 4'd1;
      wins = best_valid_next[g]
          && (!rival_valid_next[g] || (best_sum_next[g] > rival_sum_next[g])
              || ((best_sum_next[g] == rival_sum_next[g]) && !rival_tag_next[g]));
      if ((policy == 2'd1) || ((size == 4'd2) && (prior[g] == 3'd0))) begin
        send_next[g] = pairs_next[g];
      end else if ((policy == 2'd2) && (size > 4'd2) && wins) begin
        send_next[g] = ROW'(1) << best_index_next[g];
      end else begin
        send_next[g] = '0;
      end

      keeps[g] = is_open[g] && !closes[g] && !fills[g] && !close_all;
    end
  end

  // ==========================================================================
  // Delayed copy: its group at the end of the sequence
  // ==========================================================================

  logic [63:0]    arrival;
  logic [63:0]    near    [ROW];
  logic           copy_joins;
  logic [2:0]     copy_prior;
  logic           copy_full;
  logic           copy_needs;
  logic [3:0]     gaining;
  logic           copy_drop;
  logic           copy_place;
  logic           entry_valid;
  logic [12:0]    entry_sum;
  logic [PLACES-1:0] open_next;

  assign arrival = step_copy_data;

  // Prompt copies just prior the delayed copy, newest first
  always_comb begin
    near[0] = step_prompt ? prompt : history[0];
    for (int t = 1; t < ROW; t++) near[t] = step_prompt ? history[t-1] : history[t];
  end

  assign copy_joins  = (run_size_next != 3'd0) && within32(arrival[63:32], newest_next, window_width);
  assign copy_prior = copy_joins ? run_size_next : 3'd0;
  assign copy_full   = copy_prior == 3'(DEPTH - 1);
  assign copy_needs  = !copy_full && (!copy_next_valid || within32(copy_next_ts, arrival[63:32], window_width));

  // Groups that can gain the next prompt copy. After a prompt copy this
  // cycle every open group ends with it.
  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      open_next[g] = step_prompt ? (gains[g] && !fills[g]) : (is_open[g] && !closes[g]);
    end
    gaining = '0;
    for (int g = 0; g < PLACES; g++) gaining = gaining + 4'(open_next[g]);
    if (step_prompt && copy_next_valid && !within32(copy_next_ts, prompt[63:32], window_width)) begin
      gaining = '0;
    end
  end

  assign copy_drop  = step_copy && !copy_full && copy_needs && (gaining >= 4'(DELAYED_GROUPS));
  assign copy_place = step_copy && copy_needs && !copy_drop;

  // Pairs of the prompt copies prior it with the delayed copy
  always_comb begin
    entry_valid = run_best_valid_next && copy_joins;
    entry_sum   = run_best_sum_next;
    for (int t = 0; t < ROW; t++) begin
      logic [12:0] sum_t;
      sum_t = energy_sum(arrival, near[t]);
      if ((3'(t) < copy_prior) && pair_ok(arrival, near[t], window_width, ring_min)
          && (!entry_valid || (sum_t > entry_sum))) begin
        entry_valid = 1'b1;
        entry_sum   = sum_t;
      end
    end
  end

  logic [PLACES-1:0] new_place;

  always_comb begin
    new_place = '0;
    for (int g = PLACES - 1; g >= 0; g--) begin
      if (is_free[g]) new_place = PLACES'(1) << g;
    end
    if (!copy_place) new_place = '0;
  end

  // ==========================================================================
  // Record forming
  // ==========================================================================

  // Closed groups leave by close point, then by entry
  logic [PLACES-1:0] sender;
  logic [9:0]        sender_key;
  logic [3:0]        sender_index;
  logic              sending;
  logic [2:0]        send_bit;
  logic [ROW-1:0]    send_left;
  logic [3:0]        history_at;
  logic [63:0]       partner;
  logic              record_move;

  always_comb begin
    sender_key   = '0;
    sender_index = '0;
    sending      = 1'b0;
    for (int g = 0; g < PLACES; g++) begin
      logic [9:0] key;
      key = {5'(taken - closed_at[g]), 5'(entries - entry[g])};
      if (is_wait[g] && (!sending || (key > sender_key))) begin
        sending      = 1'b1;
        sender_key   = key;
        sender_index = 4'(g);
      end
    end
    sender = sending ? (PLACES'(1) << sender_index) : '0;

    send_bit = '0;
    for (int t = ROW - 1; t >= 0; t--) begin
      if (send[sender_index][t]) send_bit = 3'(t);
    end
    send_left            = send[sender_index];
    send_left[send_bit]  = 1'b0;
    history_at           = 4'(taken - first[sender_index] - 6'(send_bit) - 6'd1);
    partner              = history[history_at];
  end

  assign record_move = sending && (!rec_valid || rec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (record_move) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_move) begin
      rec_data <= {copy[sender_index],
                   4'd0, 5'(members[sender_index]), 5'd0, members[sender_index] > 4'd2, 1'b1,
                   16'(partner[63:32] - copy[sender_index][63:32]),
                   partner[31:0]};
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken          <= '0;
      run_size       <= '0;
      run_best_valid <= 1'b0;
      stage_count    <= '0;
      stage_copies   <= '0;
      stage_crowded  <= 1'b0;
      flushing       <= 1'b0;
      flush_index    <= '0;
      flush_done     <= '0;
      entries        <= '0;
      for (int g = 0; g < PLACES; g++) state[g] <= FREE;
    end else begin
      run_size       <= run_size_next;
      run_best_valid <= run_best_valid_next;
      if (step_prompt) taken <= taken + 6'd1;

      // Stage
      if (flush_start || flushing) begin
        flushing    <= !flush_end;
        flush_index <= flush_end ? 3'd0 : flush_index_next;
        flush_done  <= flush_end ? '0 : flush_done_next;
      end
      if (flush_end) begin
        stage_count   <= 3'd0;
        stage_copies  <= '0;
        stage_crowded <= 1'b0;
      end
      if (stage_load) begin
        stage_count   <= 3'd1;
        stage_copies  <= '0;
        stage_crowded <= 1'b0;
      end else if (stage_append) begin
        stage_count <= stage_count + 3'd1;
      end else if (stage_shift) begin
        stage_crowded <= 1'b1;
      end else if (stage_place) begin
        stage_copies <= stage_copies + 2'd1;
      end

      // Places
      if (copy_place) entries <= entries + 5'd1;
      for (int g = 0; g < PLACES; g++) begin
        if (is_open[g] && !keeps[g]) begin
          state[g] <= (send_next[g] != '0) ? WAIT : FREE;
        end else if (sender[g] && record_move && (send_left == '0)) begin
          state[g] <= FREE;
        end else if (new_place[g]) begin
          state[g] <= OPEN;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_prompt) begin
      history[0] <= prompt;
      for (int t = 1; t < HISTORY; t++) history[t] <= history[t-1];
    end
    if (step_prompt && prompt_joins) begin
      run_best_sum <= run_best_sum_next;
    end
    if (stage_load) begin
      stage_prompt[0] <= stage_load_data;
    end else if (stage_append) begin
      stage_prompt[stage_count[1:0]] <= lane[0];
    end else if (stage_shift) begin
      for (int s = 0; s < STAGE_PROMPTS - 1; s++) stage_prompt[s] <= stage_prompt[s+1];
      stage_prompt[STAGE_PROMPTS-1] <= lane[0];
    end
    if (stage_place) begin
      stage_copy[stage_copies] <= lane[0];
      stage_rank[stage_copies] <= place_rank;
    end

    for (int g = 0; g < PLACES; g++) begin
      if (new_place[g]) begin
        copy[g]        <= arrival;
        prior[g]      <= copy_prior;
        later[g]       <= '0;
        first[g]       <= taken + 6'(step_prompt);
        pairs[g]       <= '0;
        best_valid[g]  <= 1'b0;
        rival_valid[g] <= entry_valid;
        rival_sum[g]   <= entry_sum;
        rival_tag[g]   <= 1'b1;
        entry[g]       <= entries;
      end else if (gains[g]) begin
        later[g]       <= later_next[g];
        pairs[g]       <= pairs_next[g];
        best_valid[g]  <= best_valid_next[g];
        best_sum[g]    <= best_sum_next[g];
        best_index[g]  <= best_index_next[g];
        rival_valid[g] <= rival_valid_next[g];
        rival_sum[g]   <= rival_sum_next[g];
        rival_tag[g]   <= rival_tag_next[g];
      end
      if (is_open[g] && !keeps[g]) begin
        send[g]      <= send_next[g];
        members[g]   <= 4'(prior[g]) + 4'(later_next[g]) + 4'd1;
        closed_at[g] <= taken;
      end else if (sender[g] && record_move) begin
        send[g] <= send_left;
      end
    end
  end

  // ==========================================================================
  // Counts and status
  // ==========================================================================

  always_comb begin
    overflow_count = 4'(copy_full && step_copy);
    for (int g = 0; g < PLACES; g++) overflow_count = overflow_count + 4'(fills[g]);
  end

  assign group_drop = copy_drop || stage_drop;
  assign quiet      = !staged && (is_free == '1) && !rec_valid;

endmodule
