// ----------------------------------------------------------------------------
// csu_delayed_groups.sv : delayed window with one group per copy
// ----------------------------------------------------------------------------

module csu_delayed_groups
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  output logic         behind,
  output logic         closed,
  output logic [3:0]   overflow_count,
  output logic [1:0]   drop_count
);

  localparam int DEPTH   = WINDOW_DEPTH;
  localparam int PLACES  = DELAYED_GROUPS + 1;
  localparam int ROW     = DEPTH - 1;
  localparam int HISTORY = 8;
  localparam int QUEUE   = 8;
  localparam int COPIES  = 4;

  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Signed difference within the window. Members of one group lie less than
  // 2^18 ticks apart, so their pair tests use 20 bits.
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

  function automatic logic [3:0] place_step(input logic [3:0] index);
    return (index == 4'(PLACES - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Prompt copies waiting, marked while of the newest tick, and the delayed
  // copies waiting in place order, each with the index of the prompt copy it
  // goes before
  logic [63:0]        prompt_data [QUEUE];
  logic [QUEUE-1:0]   prompt_tick;
  logic [3:0]         prompt_read;
  logic [3:0]         prompt_write;
  logic [63:0]        copy_slot   [COPIES];
  logic [COPIES-1:0]  copy_free;
  logic [1:0]         copy_order  [COPIES];
  logic [3:0]         copy_before [COPIES];
  logic [2:0]         copy_count;
  logic [63:0]        copy_data   [2];
  logic [3:0]         tick_first;
  logic [31:0]      tick_ts;
  logic [2:0]       tick_prompts;
  logic [1:0]       tick_copies;
  logic             tick_closed;

  // Prompt copies taken, newest first
  logic [63:0]      history [HISTORY];
  logic [5:0]       taken;

  // Group of prompt copies, as the prompt window forms it
  logic [2:0]       run_size;
  logic             run_best_valid;
  logic [12:0]      run_best_sum;

  // Group places, taken and freed in entry order
  logic [1:0]       state      [PLACES];
  logic [63:0]      copy       [PLACES];
  logic [2:0]       prior      [PLACES];
  logic [2:0]       later      [PLACES];
  logic [5:0]       first      [PLACES];
  logic [ROW-1:0]   pairs      [PLACES];
  logic             best_valid [PLACES];
  logic [12:0]      best_sum   [PLACES];
  logic [2:0]       best_index [PLACES];
  logic             rival_valid[PLACES];
  logic [12:0]      rival_sum  [PLACES];
  logic             rival_tag  [PLACES];
  logic [3:0]       oldest;
  logic [3:0]       newest;
  logic [3:0]       used;

  logic [PLACES-1:0] is_open;

  always_comb begin
    for (int g = 0; g < PLACES; g++) is_open[g] = state[g] == OPEN;
  end

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [63:0] lane   [2];
  logic [31:0] lane_ts[2];
  logic [3:0]  prompt_count;

  assign lane[0]      = lane_data[63:0];
  assign lane[1]      = lane_data[127:64];
  assign lane_ts[0]   = lane[0][63:32];
  assign lane_ts[1]   = lane[1][63:32];
  assign prompt_count = prompt_write - prompt_read;

  // Lane 0, then lane 1 against the tick as lane 0 leaves it. A cycle takes
  // one prompt copy at most, as a step enters no more.
  logic        take_a;
  logic        take_b;
  logic        a_prompt;
  logic        a_same;
  logic        a_new_tick;
  logic        a_place;
  logic        a_drop;
  logic        a_keep;
  logic        b_prompt;
  logic        b_same;
  logic        b_new_tick;
  logic        b_place;
  logic        b_drop;
  logic        b_keep;
  logic [31:0] mid_tick_ts;
  logic [2:0]  mid_tick_prompts;
  logic [1:0]  mid_tick_copies;
  logic        mid_tick_closed;
  logic [3:0]  mid_tick_first;

  always_comb begin
    logic [3:0] prompt_room;
    logic [2:0] copy_room;
    prompt_room = 4'(QUEUE) - prompt_count;
    copy_room   = 3'(COPIES) - copy_count;

    a_prompt   = !lane_delayed[0];
    a_same     = (tick_prompts != 3'd0) && !tick_closed && (lane_ts[0] == tick_ts);
    a_new_tick = a_prompt && !a_same;
    a_place    = !a_prompt && a_same && (tick_prompts <= 3'(STAGE_PROMPTS))
                 && (tick_copies != 2'(STAGE_DELAYED));
    a_drop     = !a_prompt && a_same && !a_place;
    a_keep     = !a_prompt && !a_drop;
    take_a     = lane_valid[0] && !hold
                 && (a_drop || (a_prompt ? (prompt_room != 4'd0) : (copy_room != 3'd0)));

    mid_tick_ts      = a_new_tick ? lane_ts[0] : tick_ts;
    mid_tick_first   = a_new_tick ? prompt_write : tick_first;
    mid_tick_prompts = a_new_tick ? 3'd1
                     : (a_prompt && (tick_prompts != 3'd7)) ? tick_prompts + 3'd1 : tick_prompts;
    mid_tick_copies  = a_new_tick ? 2'd0 : a_place ? tick_copies + 2'd1 : tick_copies;
    mid_tick_closed  = a_new_tick ? 1'b0 : (tick_closed || (!a_prompt && !a_same && (tick_prompts != 3'd0)));

    b_prompt   = !lane_delayed[1];
    b_same     = (mid_tick_prompts != 3'd0) && !mid_tick_closed && (lane_ts[1] == mid_tick_ts);
    b_new_tick = b_prompt && !b_same;
    b_place    = !b_prompt && b_same && (mid_tick_prompts <= 3'(STAGE_PROMPTS))
                 && (mid_tick_copies != 2'(STAGE_DELAYED));
    b_drop     = !b_prompt && b_same && !b_place;
    b_keep     = !b_prompt && !b_drop;
    take_b     = take_a && lane_valid[1] && !(a_prompt && b_prompt) && !(a_place && b_place)
                 && (b_drop || (b_prompt ? (prompt_room != 4'd0)
                                         : (copy_room >= (a_keep ? 3'd2 : 3'd1))));
  end

  assign lane_take = {take_b, take_a};

  // Places of the copies: before the prompt copy of their tick with ordinal
  // r, where r prompt copies of the tick sort before them
  logic [3:0] a_at;
  logic [3:0] b_at;

  always_comb begin
    logic [3:0] less;

    less = '0;
    for (int k = 0; k < QUEUE; k++) begin
      if (prompt_tick[k] && (sort_key(prompt_data[k]) < sort_key(lane[0]))) less = less + 4'd1;
    end
    a_at = a_place ? tick_first + less : prompt_write + 4'(a_prompt);

    less = '0;
    for (int k = 0; k < QUEUE; k++) begin
      if (prompt_tick[k] && !a_new_tick && (sort_key(prompt_data[k]) < sort_key(lane[1]))) less = less + 4'd1;
    end
    if (a_prompt && (sort_key(lane[0]) < sort_key(lane[1]))) less = less + 4'd1;
    b_at = b_place ? mid_tick_first + less : prompt_write + 4'(a_prompt) + 4'(b_prompt);
  end

  // ==========================================================================
  // Step: a prompt copy and a delayed copy in either order, or two delayed
  // copies of which one can gain no member
  // ==========================================================================

  logic [63:0] prompt;
  logic [63:0] second_prompt;
  logic [3:0]  copy_rel [2];
  logic        copy_lead;
  logic        copy_next;
  logic        lane_later;
  logic        prompt_ready;
  logic        room_place;
  logic        room_history;
  logic        crowded;
  logic        step_first;
  logic        step_second;
  logic        prompt_step;
  logic        copy_step;
  logic        copy_first;
  logic [63:0] arrival;
  logic        close_all;

  assign prompt        = prompt_data[0];
  assign copy_data[0]  = copy_slot[copy_order[0]];
  assign copy_data[1]  = copy_slot[copy_order[1]];
  assign second_prompt = prompt_data[1];
  assign copy_rel[0]   = copy_before[0] - prompt_read;
  assign copy_rel[1]   = copy_before[1] - prompt_read;

  // The first copy goes before the first prompt copy, or comes right after it
  assign copy_lead = (copy_count != 3'd0) && (copy_rel[0] == 4'd0);
  assign copy_next = (copy_count != 3'd0) && (copy_rel[0] == 4'd1);

  // A prompt copy of the newest tick waits until a later item shows that its
  // tick is complete
  assign lane_later   = lane_valid[0] && (lane_ts[0] != tick_ts);
  assign crowded      = tick_prompts > 3'(STAGE_PROMPTS);
  assign prompt_ready = (prompt_count != 4'd0)
                     && (!prompt_tick[0] || tick_closed || lane_later || close_request || crowded);
  assign room_place   = used != 4'(PLACES);
  assign room_history = !((state[oldest] == CLOSED) && (6'(taken - first[oldest]) >= 6'(HISTORY - 1)));

  // Next prompt copies after the first and after the second prompt copy
  logic        rest_valid;
  logic [31:0] rest_ts;
  logic        after_first_valid;
  logic [31:0] after_first_ts;
  logic        after_second_valid;
  logic [31:0] after_second_ts;

  // The next prompt copy beyond the queue, from the lanes left untaken and
  // the head of the prompt-copy FIFO a cycle earlier. A newer one is at
  // worst not yet seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= 1'b0;
    end else begin
      rest_valid <= (lane_valid[0] && !lane_delayed[0] && !take_a)
                 || (lane_valid[1] && !lane_delayed[1] && !take_b) || fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    rest_ts <= (lane_valid[0] && !lane_delayed[0] && !take_a) ? lane_ts[0]
             : (lane_valid[1] && !lane_delayed[1] && !take_b) ? lane_ts[1] : fifo_ts;
  end

  always_comb begin
    after_first_valid  = (prompt_count != 4'd0) || rest_valid;
    after_first_ts     = (prompt_count != 4'd0) ? prompt[63:32] : rest_ts;
    after_second_valid = (prompt_count >= 4'd2) || rest_valid;
    after_second_ts    = (prompt_count >= 4'd2) ? second_prompt[63:32] : rest_ts;
  end

  // Two delayed copies in a row take one step when one of them can gain no
  // member, so it needs neither a place nor a record
  logic [1:0] lone;
  logic [1:0] lone_full;
  logic       copy_pair;
  logic       side_full;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic joins;
      joins        = (run_size != 3'd0) && within32(copy_data[k][63:32], history[0][63:32], window_width);
      lone_full[k] = joins && (run_size == 3'(DEPTH - 1));
      lone[k]      = lone_full[k]
                  || (after_first_valid && !within32(after_first_ts, copy_data[k][63:32], window_width));
    end
  end

  always_comb begin
    copy_first  = copy_lead;
    step_first  = !hold && (copy_lead ? room_place : (prompt_ready && room_history));
    copy_pair   = step_first && copy_lead && (copy_count >= 3'd2) && (copy_rel[1] == 4'd0)
               && (lone[0] || lone[1]);
    step_second = copy_pair
               || (step_first && copy_lead && !((copy_count >= 3'd2) && (copy_rel[1] == 4'd0))
                   && prompt_ready && room_history)
               || (step_first && !copy_lead && copy_next && room_place);
    prompt_step = (step_first && !copy_lead) || (step_second && copy_lead && !copy_pair);
    copy_step   = (step_first && copy_lead) || (step_second && !copy_lead);
    arrival     = (copy_pair && lone[0]) ? copy_data[1] : copy_data[0];
    side_full   = copy_pair && (lone[0] ? lone_full[0] : lone_full[1]);
    close_all   = !hold && close_request && (prompt_count == 4'd0) && (copy_count == 3'd0)
               && (lane_valid == 2'b00);
  end

  // The next prompt copy for the open groups, and the one after the step's
  // delayed copy
  logic        next_valid;
  logic [31:0] next_ts;
  logic        following_valid;
  logic [31:0] following_ts;

  // A copy waiting for a place still closes the groups that cannot gain the
  // prompt copy after it, as those may hold every place
  logic copy_waits;

  assign copy_waits      = !hold && copy_lead && !room_place;
  assign next_valid      = after_first_valid;
  assign next_ts         = after_first_ts;
  assign following_valid = (copy_step && !copy_first) ? after_second_valid : next_valid;
  assign following_ts    = (copy_step && !copy_first) ? after_second_ts : next_ts;

  // ==========================================================================
  // Prompt copy: pairs with the newest copies
  // ==========================================================================

  logic           prompt_joins;
  logic [ROW-1:0] row_valid;
  logic [12:0]    row_sum   [ROW];
  logic           scan_valid[ROW];
  logic [12:0]    scan_sum  [ROW];
  logic [2:0]     scan_dist [ROW];

  assign prompt_joins = (run_size != 3'd0) && within32(prompt[63:32], history[0][63:32], window_width);

  // The pair row of the prompt copy that the next step will see, against
  // the history it will see then, and its best pair up to each distance
  // (the earlier member on equal sums), registered for the step
  logic [63:0] row_prompt;
  logic [63:0] row_history [ROW];
  logic        scan_valid_next[ROW];
  logic [12:0] scan_sum_next  [ROW];
  logic [2:0]  scan_dist_next [ROW];

  always_comb begin
    logic [63:0] arriving;
    arriving = (take_a && a_prompt) ? lane[0] : lane[1];
    if (prompt_step) begin
      row_prompt = (prompt_count >= 4'd2) ? prompt_data[1] : arriving;
    end else begin
      row_prompt = (prompt_count != 4'd0) ? prompt_data[0] : arriving;
    end
    for (int t = 0; t < ROW; t++) begin
      row_history[t] = prompt_step ? ((t == 0) ? prompt_data[0] : history[t-1]) : history[t];
    end

    for (int t = 0; t < ROW; t++) begin
      row_valid[t] = pair_ok(row_prompt, row_history[t], window_width, ring_min);
      row_sum[t]   = energy_sum(row_prompt, row_history[t]);
    end
    for (int t = 0; t < ROW; t++) begin
      scan_valid_next[t] = row_valid[t];
      scan_sum_next[t]   = row_sum[t];
      scan_dist_next[t]  = 3'(t);
    end
    for (int span = 1; span < ROW; span = span * 2) begin
      for (int t = ROW - 1; t >= span; t--) begin
        if (!scan_valid_next[t]
            || (scan_valid_next[t-span] && (scan_sum_next[t-span] > scan_sum_next[t]))) begin
          scan_valid_next[t] = scan_valid_next[t-span];
          scan_sum_next[t]   = scan_sum_next[t-span];
          scan_dist_next[t]  = scan_dist_next[t-span];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < ROW; t++) begin
      scan_valid[t] <= scan_valid_next[t];
      scan_sum[t]   <= scan_sum_next[t];
      scan_dist[t]  <= scan_dist_next[t];
    end
  end

  // Group of prompt copies after the step's prompt copy
  logic [2:0]  run_size_next;
  logic        run_best_valid_next;
  logic [12:0] run_best_sum_next;
  logic [2:0]  run_at;

  assign run_at = run_size - 3'd1;

  always_comb begin
    run_size_next       = run_size;
    run_best_valid_next = run_best_valid;
    run_best_sum_next   = run_best_sum;
    if (prompt_step) begin
      if (prompt_joins) begin
        run_size_next = run_size + 3'd1;
        if (scan_valid[run_at] && (!run_best_valid || (scan_sum[run_at] > run_best_sum))) begin
          run_best_valid_next = 1'b1;
          run_best_sum_next   = scan_sum[run_at];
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
  // Delayed copy: its group at its place
  // ==========================================================================

  // A copy after the step's prompt copy sees that copy as the newest
  logic           copy_late;
  logic [2:0]     base_size;
  logic           base_best_valid;
  logic [12:0]    base_best_sum;
  logic [31:0]    base_newest;
  logic [63:0]    near [ROW];
  logic           copy_joins;
  logic [2:0]     copy_prior;
  logic           copy_full;
  logic           copy_reach;
  logic           copy_needs;
  logic           entry_valid;
  logic [12:0]    entry_sum;

  assign copy_late       = copy_step && !copy_first && prompt_step;
  assign base_size       = copy_late ? run_size_next : run_size;
  assign base_best_valid = copy_late ? run_best_valid_next : run_best_valid;
  assign base_best_sum   = copy_late ? run_best_sum_next : run_best_sum;
  assign base_newest     = copy_late ? prompt[63:32] : history[0][63:32];

  always_comb begin
    near[0] = copy_late ? prompt : history[0];
    for (int t = 1; t < ROW; t++) near[t] = copy_late ? history[t-1] : history[t];
  end

  assign copy_joins = (base_size != 3'd0) && within32(arrival[63:32], base_newest, window_width);
  assign copy_prior = copy_joins ? base_size : 3'd0;
  assign copy_full  = copy_prior == 3'(DEPTH - 1);
  assign copy_reach = within32(following_ts, arrival[63:32], window_width);
  assign copy_needs = !copy_full && (!following_valid || copy_reach);

  // Pairs of the prompt copies before it with the delayed copy, the best by
  // a tree
  always_comb begin
    logic        valid_t [8];
    logic [12:0] sum_t   [8];

    for (int t = 0; t < ROW; t++) begin
      valid_t[t] = (3'(t) < copy_prior) && pair_ok(arrival, near[t], window_width, ring_min);
      sum_t[t]   = energy_sum(arrival, near[t]);
    end
    valid_t[ROW] = base_best_valid && copy_joins;
    sum_t[ROW]   = base_best_sum;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int t = 0; t + span < 8; t = t + 2 * span) begin
        if (!valid_t[t] || (valid_t[t+span] && (sum_t[t+span] > sum_t[t]))) begin
          valid_t[t] = valid_t[t+span];
          sum_t[t]   = sum_t[t+span];
        end
      end
    end
    entry_valid = valid_t[0];
    entry_sum   = sum_t[0];
  end

  // ==========================================================================
  // Open groups: gain, close and record choice
  // ==========================================================================

  function automatic logic [ROW-1:0] records_of(input logic [1:0] pol, input logic [3:0] size,
                                               input logic [2:0] ahead, input logic [ROW-1:0] valid,
                                               input logic wins, input logic [2:0] index);
    if ((pol == 2'd1) || ((size == 4'd2) && (ahead == 3'd0))) return valid;
    if ((pol == 2'd2) && (size > 4'd2) && wins) return ROW'(1) << index;
    return '0;
  endfunction

  logic              next_after_newest;
  logic [PLACES-1:0] gains;
  logic [PLACES-1:0] closes;
  logic [PLACES-1:0] fills;
  logic [PLACES-1:0] ends;
  logic [2:0]        later_next     [PLACES];
  logic [ROW-1:0]    pairs_next     [PLACES];
  logic              best_valid_next[PLACES];
  logic [12:0]       best_sum_next  [PLACES];
  logic [2:0]        best_index_next[PLACES];
  logic              rival_valid_next[PLACES];
  logic [12:0]       rival_sum_next [PLACES];
  logic              rival_tag_next [PLACES];

  // Every open group's copy lies at or before the next prompt copy, so it
  // reaches that copy when it lies at or after the copy's time less the
  // width, a carry chain a group
  logic [31:0] reach_from;

  assign next_after_newest = within32(next_ts, history[0][63:32], window_width);
  assign reach_from        = next_ts - 32'(window_width);

  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      logic [31:0] lead;
      logic        reach;
      logic        gain_ok;
      logic        pair_new;
      logic [12:0] sum_new;
      logic [2:0]  prompts;
      logic [2:0]  scan_at;
      logic        tag_new;

      // The newest member is the newest prompt copy once one has joined
      lead     = copy[g][63:32] - reach_from;
      reach    = !lead[31];
      gain_ok  = (later[g] != 3'd0) ? next_after_newest : reach;
      pair_new = reach && ring_ok(prompt[MODULE_MSB:MODULE_LSB], copy[g][MODULE_MSB:MODULE_LSB], ring_min);
      sum_new  = energy_sum(prompt, copy[g]);
      prompts  = prior[g] + later[g];
      scan_at  = prompts - 3'd1;
      tag_new  = scan_dist[scan_at] >= later[g];

      gains[g]  = is_open[g] && prompt_step && gain_ok;
      closes[g] = is_open[g] && (prompt_step || copy_step || copy_waits) && next_valid && !gain_ok;
      fills[g]  = gains[g] && (4'(prior[g]) + 4'(later[g]) == 4'(DEPTH - 2));
      ends[g]   = closes[g] || fills[g] || (is_open[g] && close_all);

      later_next[g]       = later[g];
      pairs_next[g]       = pairs[g];
      best_valid_next[g]  = best_valid[g];
      best_sum_next[g]    = best_sum[g];
      best_index_next[g]  = best_index[g];
      rival_valid_next[g] = rival_valid[g];
      rival_sum_next[g]   = rival_sum[g];
      rival_tag_next[g]   = rival_tag[g];

      if (gains[g]) begin
        later_next[g]           = later[g] + 3'd1;
        pairs_next[g][later[g]] = pair_new;
        if (pair_new && (!best_valid[g] || (sum_new > best_sum[g]))) begin
          best_valid_next[g] = 1'b1;
          best_sum_next[g]   = sum_new;
          best_index_next[g] = later[g];
        end

        // Pairs of the new copy with the group's prompt copies. A pair whose
        // first member stands before the delayed copy wins an equal sum.
        if ((prompts != 3'd0) && scan_valid[scan_at]
            && (!rival_valid[g] || (scan_sum[scan_at] > rival_sum[g])
                || ((scan_sum[scan_at] == rival_sum[g]) && tag_new && !rival_tag[g]))) begin
          rival_valid_next[g] = 1'b1;
          rival_sum_next[g]   = scan_sum[scan_at];
          rival_tag_next[g]   = tag_new;
        end
      end

    end
  end

  // Groups that can gain the copy's next prompt copy. After the step's
  // prompt copy every open group ends with it.
  logic [3:0] gaining;
  logic       copy_drop;
  logic       copy_place;

  always_comb begin
    gaining = '0;
    for (int g = 0; g < PLACES; g++) begin
      gaining = gaining + 4'(copy_late ? (gains[g] && !fills[g]) : (is_open[g] && !closes[g]));
    end
    if (copy_late && following_valid && !within32(following_ts, prompt[63:32], window_width)) begin
      gaining = '0;
    end
  end

  assign copy_drop  = copy_step && copy_needs && (gaining >= 4'(DELAYED_GROUPS));
  assign copy_place = copy_step && copy_needs && !copy_drop;

  // A copy placed before the step's prompt copy gains it at once, since it
  // needed a group only because that copy lies within the window
  logic           fresh_gains;
  logic           fresh_pair;
  logic [12:0]    fresh_sum;
  logic           fresh_fill;
  logic           fresh_rival_valid;
  logic [12:0]    fresh_rival_sum;
  logic [2:0]     fresh_at;

  assign fresh_gains = copy_place && copy_first && prompt_step;
  assign fresh_pair  = ring_ok(prompt[MODULE_MSB:MODULE_LSB], arrival[MODULE_MSB:MODULE_LSB], ring_min);
  assign fresh_sum   = energy_sum(prompt, arrival);
  assign fresh_fill  = fresh_gains && (copy_prior == 3'(DEPTH - 2));
  assign fresh_at    = copy_prior - 3'd1;

  always_comb begin
    fresh_rival_valid = entry_valid;
    fresh_rival_sum   = entry_sum;
    if ((copy_prior != 3'd0) && scan_valid[fresh_at]
        && (!entry_valid || (scan_sum[fresh_at] > entry_sum))) begin
      fresh_rival_valid = 1'b1;
      fresh_rival_sum   = scan_sum[fresh_at];
    end
  end

  // ==========================================================================
  // Record forming, oldest group first
  // ==========================================================================

  // Groups close in the order in which they took their places, so the
  // oldest place sends first. Its records are the pairs that the policy keeps
  // whose first member is the delayed copy.
  logic [3:0]     size;
  logic           wins;
  logic [ROW-1:0] chosen;
  logic [ROW-1:0] sent;
  logic [ROW-1:0] left;
  logic [2:0]     send_bit;
  logic [2:0]     history_at;
  logic [63:0]    partner;
  logic           closed_oldest;
  logic           sending;
  logic           record_move;
  logic           release_oldest;

  assign size = 4'(prior[oldest]) + 4'(later[oldest]) + 4'd1;
  assign wins = best_valid[oldest]
             && (!rival_valid[oldest] || (best_sum[oldest] > rival_sum[oldest])
                 || ((best_sum[oldest] == rival_sum[oldest]) && !rival_tag[oldest]));

  always_comb begin
    if ((policy == 2'd1) || ((size == 4'd2) && (prior[oldest] == 3'd0))) begin
      chosen = pairs[oldest];
    end else if ((policy == 2'd2) && (size > 4'd2) && wins) begin
      chosen = ROW'(1) << best_index[oldest];
    end else begin
      chosen = '0;
    end
    left = chosen & ~sent;

    send_bit = '0;
    for (int t = ROW - 1; t >= 0; t--) begin
      if (left[t]) send_bit = 3'(t);
    end
    history_at = 3'(taken - first[oldest] - 6'(send_bit) - 6'd1);
    partner    = history[history_at];
  end

  assign closed_oldest  = (used != 4'd0) && (state[oldest] == CLOSED);
  assign sending        = closed_oldest && (left != '0);
  assign record_move    = sending && (!rec_valid || rec_ready);
  assign release_oldest = closed_oldest && ((left == '0) || (record_move && ((left & (left - ROW'(1))) == '0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (release_oldest) begin
      sent <= '0;
    end else if (record_move) begin
      sent <= sent | (ROW'(1) << send_bit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (record_move) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  logic record_clk;

  csu_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_move),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    begin
      rec_data <= {copy[oldest],
                   4'd0, 1'b0, size, 5'd0, size > 4'd2, 1'b1,
                   16'(partner[63:32] - copy[oldest][63:32]),
                   partner[31:0]};
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Copies leave the head of their list, and new ones go to their places
  logic [2:0] copy_pops;
  logic [2:0] a_spot;
  logic [2:0] b_spot;
  logic       prompt_write_now;
  logic [2:0] prompt_spot;

  assign copy_pops        = 3'(copy_step) + 3'(copy_pair);
  assign prompt_write_now = (take_a && a_prompt) || (take_b && b_prompt);
  assign prompt_spot      = 3'(prompt_count - 4'(prompt_step));

  always_comb begin
    a_spot = '0;
    b_spot = 3'(take_a && a_keep);
    for (int e = 0; e < COPIES; e++) begin
      if ((3'(e) < copy_count) && (4'(copy_before[e] - prompt_read) <= 4'(a_at - prompt_read))) a_spot = a_spot + 3'd1;
      if ((3'(e) < copy_count) && (4'(copy_before[e] - prompt_read) <= 4'(b_at - prompt_read))) b_spot = b_spot + 3'd1;
    end
    a_spot = a_spot - copy_pops;
    b_spot = b_spot - copy_pops;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_read    <= '0;
      prompt_write   <= '0;
      prompt_tick    <= '0;
      copy_count     <= '0;
      tick_first     <= '0;
      tick_ts        <= '0;
      tick_prompts   <= '0;
      tick_copies    <= '0;
      tick_closed    <= 1'b0;
      taken          <= '0;
      run_size       <= '0;
      run_best_valid <= 1'b0;
      oldest         <= '0;
      newest         <= '0;
      used           <= '0;
      for (int g = 0; g < PLACES; g++) state[g] <= 2'd0;
    end else begin
      logic [QUEUE-1:0] tick_v;

      // Prompt copies in FIFO order, the oldest at entry 0
      tick_v = prompt_step ? (prompt_tick >> 1) : prompt_tick;
      if ((take_a && a_new_tick) || (take_b && b_new_tick)) tick_v = '0;
      if (prompt_write_now) tick_v[prompt_spot] = 1'b1;
      prompt_tick  <= tick_v;
      prompt_read  <= prompt_read + 4'(prompt_step);
      prompt_write <= prompt_write + 4'(prompt_write_now);
      copy_count   <= copy_count - copy_pops + 3'(take_a && a_keep) + 3'(take_b && b_keep);
      if (take_b && b_new_tick) begin
        tick_first <= prompt_write + 4'(take_a && a_prompt);
      end else if (take_a && a_new_tick) begin
        tick_first <= prompt_write;
      end

      // Newest tick with prompt copies
      if (take_b) begin
        tick_ts      <= b_new_tick ? lane_ts[1] : mid_tick_ts;
        tick_prompts <= b_new_tick ? 3'd1
                      : (b_prompt && (mid_tick_prompts != 3'd7)) ? mid_tick_prompts + 3'd1 : mid_tick_prompts;
        tick_copies  <= b_new_tick ? 2'd0 : b_place ? mid_tick_copies + 2'd1 : mid_tick_copies;
        tick_closed  <= b_new_tick ? 1'b0
                      : (mid_tick_closed || (!b_prompt && !b_same && (mid_tick_prompts != 3'd0)));
      end else if (take_a) begin
        tick_ts      <= mid_tick_ts;
        tick_prompts <= mid_tick_prompts;
        tick_copies  <= mid_tick_copies;
        tick_closed  <= mid_tick_closed;
      end else if (close_all) begin
        tick_prompts <= '0;
        tick_copies  <= '0;
        tick_closed  <= 1'b0;
      end

      // Prompt copies and their group
      run_size       <= run_size_next;
      run_best_valid <= run_best_valid_next;
      if (prompt_step) taken <= taken + 6'd1;

      // Places
      for (int g = 0; g < PLACES; g++) begin
        if (ends[g]) begin
          state[g] <= CLOSED;
        end else if (release_oldest && (4'(g) == oldest)) begin
          state[g] <= 2'd0;
        end
      end
      if (copy_place) begin
        state[newest] <= fresh_fill ? CLOSED : OPEN;
        newest        <= place_step(newest);
      end
      if (release_oldest) oldest <= place_step(oldest);
      used <= used + 4'(copy_place) - 4'(release_oldest);
    end
  end

  // Copies stay in their slots, and a short list keeps their order
  logic [1:0] a_slot;
  logic [1:0] b_slot;

  always_comb begin
    logic [COPIES-1:0] rest;
    a_slot = '0;
    for (int e = COPIES - 1; e >= 0; e--) begin
      if (copy_free[e]) a_slot = 2'(e);
    end
    rest = copy_free;
    if (take_a && a_keep) rest[a_slot] = 1'b0;
    b_slot = '0;
    for (int e = COPIES - 1; e >= 0; e--) begin
      if (rest[e]) b_slot = 2'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_free <= '1;
    end else begin
      logic [COPIES-1:0] free_v;
      free_v = copy_free;
      if (take_a && a_keep) free_v[a_slot] = 1'b0;
      if (take_b && b_keep) free_v[b_slot] = 1'b0;
      if (copy_pops != 3'd0) free_v[copy_order[0]] = 1'b1;
      if (copy_pops == 3'd2) free_v[copy_order[1]] = 1'b1;
      copy_free <= free_v;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] order_v [COPIES];
    logic [3:0] place_v [COPIES];

    for (int e = 0; e < COPIES; e++) begin
      order_v[e] = ((e + int'(copy_pops)) < COPIES) ? copy_order[e + int'(copy_pops)] : copy_order[e];
      place_v[e] = ((e + int'(copy_pops)) < COPIES) ? copy_before[e + int'(copy_pops)] : copy_before[e];
    end
    if (take_a && a_keep) begin
      for (int e = COPIES - 1; e > 0; e--) begin
        if (3'(e) > a_spot) begin
          order_v[e] = order_v[e-1];
          place_v[e] = place_v[e-1];
        end
      end
      order_v[a_spot[1:0]] = a_slot;
      place_v[a_spot[1:0]] = a_at;
    end
    if (take_b && b_keep) begin
      for (int e = COPIES - 1; e > 0; e--) begin
        if (3'(e) > b_spot) begin
          order_v[e] = order_v[e-1];
          place_v[e] = place_v[e-1];
        end
      end
      order_v[b_spot[1:0]] = b_slot;
      place_v[b_spot[1:0]] = b_at;
    end
    for (int e = 0; e < COPIES; e++) begin
      copy_order[e]  <= order_v[e];
      copy_before[e] <= place_v[e];
    end

    if (prompt_step && prompt_joins) begin
      run_best_sum <= run_best_sum_next;
    end

    for (int g = 0; g < PLACES; g++) begin
      if (gains[g]) begin
        later[g]       <= later_next[g];
        pairs[g]       <= pairs_next[g];
        best_valid[g]  <= best_valid_next[g];
        best_sum[g]    <= best_sum_next[g];
        best_index[g]  <= best_index_next[g];
        rival_valid[g] <= rival_valid_next[g];
        rival_sum[g]   <= rival_sum_next[g];
        rival_tag[g]   <= rival_tag_next[g];
      end
    end

    if (copy_place) begin
      later[newest]       <= 3'(fresh_gains);
      pairs[newest]       <= ROW'(fresh_gains && fresh_pair);
      best_valid[newest]  <= fresh_gains && fresh_pair;
      best_sum[newest]    <= fresh_sum;
      best_index[newest]  <= '0;
      rival_valid[newest] <= fresh_gains ? fresh_rival_valid : entry_valid;
      rival_sum[newest]   <= fresh_gains ? fresh_rival_sum : entry_sum;
      rival_tag[newest]   <= 1'b1;
    end
  end

  // Prompt copies shift in on their step. A place takes the step's delayed
  // copy whenever it is the next place, so its data need no placement
  // decision; an unplaced copy leaves the place free.
  logic history_clk;

  csu_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (prompt_step),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= prompt;
    for (int t = 1; t < HISTORY; t++) history[t] <= history[t-1];
  end

  for (genvar k = 0; k < QUEUE; k++) begin : g_prompt
    logic prompt_clk;
    logic load;

    assign load = prompt_write_now && (prompt_spot == 3'(k));

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (prompt_step || load),
      .scan_en   (scan_en),
      .gated_clk (prompt_clk)
    );

    always_ff @(posedge prompt_clk) begin
      if (load) begin
        prompt_data[k] <= (take_a && a_prompt) ? lane[0] : lane[1];
      end else begin
        prompt_data[k] <= prompt_data[(k + 1) % QUEUE];
      end
    end
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic copy_clk;
    logic from_a;

    assign from_a = take_a && a_keep && (a_slot == 2'(k));

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (from_a || (take_b && b_keep && (b_slot == 2'(k)))),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_slot[k] <= from_a ? lane[0] : lane[1];
    end
  end

  for (genvar g = 0; g < PLACES; g++) begin : g_place
    logic place_clk;

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy_step && (newest == 4'(g))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      copy[g]  <= arrival;
      prior[g] <= copy_prior;
      first[g] <= taken + 6'(copy_late);
    end
  end

  // ==========================================================================
  // Counts and status
  // ==========================================================================

  always_comb begin
    overflow_count = 4'(copy_step && copy_full) + 4'(fresh_fill) + 4'(side_full);
    for (int g = 0; g < PLACES; g++) overflow_count = overflow_count + 4'(fills[g]);
  end

  assign drop_count = 2'(take_a && a_drop) + 2'(take_b && b_drop) + 2'(copy_drop);
  assign closed     = close_all;
  assign quiet      = (prompt_count == 4'd0) && (copy_count == 3'd0) && (used == 4'd0) && !rec_valid;
  assign behind     = (prompt_count + 4'(copy_count)) >= 4'(QUEUE / 2);

endmodule
