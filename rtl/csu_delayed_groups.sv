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
  output logic [3:0]   overflow_count,
  output logic [1:0]   drop_count,
  output logic         closed
);

  localparam int DEPTH   = WINDOW_DEPTH;
  localparam int PLACES  = DELAYED_GROUPS + 1;
  localparam int ROW     = DEPTH - 1;
  localparam int SPAN    = DEPTH - 2;
  localparam int HISTORY = 12;
  localparam int AT      = $clog2(HISTORY);
  localparam int QUEUE   = 5;
  localparam int COPIES  = 3;

  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] READY  = 2'd3;

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Times of one phase lie less than 2^31 ticks apart, so the window test
  // needs only the sign of the slack
  function automatic logic within32(input logic [31:0] later, input logic [31:0] earlier,
                                    input logic [14:0] width);
    logic [31:0] slack;
    slack = earlier + 32'(width) - later;
    return !slack[31];
  endfunction

  function automatic logic ring_ok(input logic [4:0] a, input logic [4:0] b, input logic [4:0] rmin);
    logic [4:0] diff;
    diff = a - b;
    return (diff >= rmin) && ({1'b0, diff} <= 6'd32 - {1'b0, rmin});
  endfunction

  // Time test of two members of one group, as a bound that the earlier
  // member must reach
  function automatic logic reaches(input logic [19:0] earlier, input logic [19:0] floor);
    logic [19:0] diff;
    diff = earlier - floor;
    return !diff[19];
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
  logic [31:0]        tick_ts;
  logic [2:0]         tick_prompts;
  logic [1:0]         tick_copies;
  logic               tick_closed;

  // Prompt copies taken, newest first, each with its pairs with the copies
  // before it, and the upper time bits of the newest
  logic [51:0]        history [HISTORY];
  logic [SPAN-1:0]    links   [HISTORY];
  logic [31:20]       newest_high;
  logic [31:0]        newest_ts;
  logic [3:0]         taken;

  // Group of prompt copies, as the prompt window forms it
  logic [2:0]         run_size;

  // Group places, taken and freed in entry order
  logic [1:0]         state  [PLACES];
  logic [63:0]        copy   [PLACES];
  logic [2:0]         prior  [PLACES];
  logic [2:0]         later  [PLACES];
  logic [3:0]         start  [PLACES];
  logic [ROW-1:0]     pairs  [PLACES];
  logic [ROW-1:0]     chosen [PLACES];
  logic [3:0]         oldest;
  logic [3:0]         newest;
  logic [3:0]         judge;
  logic [3:0]         used;

  logic [PLACES-1:0]  is_open;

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

  assign newest_ts = {newest_high, history[0][51:32]};

  // The history keeps every member that a closed group still reads. A judged
  // group reads only its later members, an unjudged one all of them.
  assign room_history = !(state[oldest][1] && (4'(taken - start[oldest] - 4'(prior[oldest])) >= 4'(HISTORY)))
                     && !((state[judge] == CLOSED) && (4'(taken - start[judge]) >= 4'(HISTORY)));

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
      joins        = (run_size != 3'd0) && within32(copy_data[k][63:32], newest_ts, window_width);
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
  // Prompt copy: its group and its pairs with the copies before it
  // ==========================================================================

  logic            prompt_joins;
  logic [SPAN-1:0] prompt_links;
  logic [2:0]      run_size_next;

  assign prompt_joins = (run_size != 3'd0) && within32(prompt[63:32], newest_ts, window_width);

  always_comb begin
    logic [19:0] floor;
    floor = prompt[51:32] - 20'(window_width);
    for (int t = 0; t < SPAN; t++) begin
      prompt_links[t] = reaches(history[t][51:32], floor)
                     && ring_ok(prompt[MODULE_MSB:MODULE_LSB], history[t][MODULE_MSB:MODULE_LSB], ring_min);
    end
  end

  always_comb begin
    run_size_next = run_size;
    if (prompt_step) begin
      if (!prompt_joins) begin
        run_size_next = 3'd1;
      end else if (run_size == 3'(DEPTH - 1)) begin
        run_size_next = 3'd0;
      end else begin
        run_size_next = run_size + 3'd1;
      end
    end
    if (close_all) run_size_next = 3'd0;
  end

  // ==========================================================================
  // Delayed copy: its group at its place
  // ==========================================================================

  // A copy after the step's prompt copy sees that copy as the newest
  logic        copy_late;
  logic [2:0]  base_size;
  logic [31:0] base_newest;
  logic        copy_joins;
  logic [2:0]  copy_prior;
  logic        copy_full;
  logic        copy_reach;
  logic        copy_needs;

  assign copy_late   = copy_step && !copy_first && prompt_step;
  assign base_size   = copy_late ? run_size_next : run_size;
  assign base_newest = copy_late ? prompt[63:32] : newest_ts;
  assign copy_joins  = (base_size != 3'd0) && within32(arrival[63:32], base_newest, window_width);
  assign copy_prior  = copy_joins ? base_size : 3'd0;
  assign copy_full   = copy_prior == 3'(DEPTH - 1);
  assign copy_reach  = within32(following_ts, arrival[63:32], window_width);
  assign copy_needs  = !copy_full && (!following_valid || copy_reach);

  // Pairs of the prompt copies before it with the copy, the newest first
  logic [ROW-1:0] entry_pairs;

  always_comb begin
    logic [ROW:0]   seen_ok;
    logic [ROW-1:0] near_ok;
    logic [19:0]    floor;
    floor = arrival[51:32] - 20'(window_width);
    for (int t = 0; t <= ROW; t++) begin
      logic [51:0] seen;
      seen = (t == 0) ? prompt[51:0] : history[t-1];
      seen_ok[t] = reaches(seen[51:32], floor)
                && ring_ok(arrival[MODULE_MSB:MODULE_LSB], seen[MODULE_MSB:MODULE_LSB], ring_min);
    end
    for (int t = 0; t < ROW; t++) near_ok[t] = copy_late ? seen_ok[t] : seen_ok[t+1];
    for (int t = 0; t < ROW; t++) entry_pairs[t] = near_ok[t] && (3'(t) < copy_prior);
  end

  // ==========================================================================
  // Open groups: gain and close
  // ==========================================================================

  logic              next_after_newest;
  logic [PLACES-1:0] gains;
  logic [PLACES-1:0] closes;
  logic [PLACES-1:0] fills;
  logic [PLACES-1:0] ends;
  logic [PLACES-1:0] pair_new;

  assign next_after_newest = within32(next_ts, newest_ts, window_width);

  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      logic reach;
      logic gain_ok;

      // The newest member is the newest prompt copy once one has joined
      reach       = within32(next_ts, copy[g][63:32], window_width);
      gain_ok     = (later[g] != 3'd0) ? next_after_newest : reach;
      pair_new[g] = reach && ring_ok(prompt[MODULE_MSB:MODULE_LSB], copy[g][MODULE_MSB:MODULE_LSB], ring_min);
      gains[g]    = is_open[g] && prompt_step && gain_ok;
      closes[g]   = is_open[g] && (prompt_step || copy_step || copy_waits) && next_valid && !gain_ok;
      fills[g]    = gains[g] && (4'(prior[g]) + 4'(later[g]) == 4'(DEPTH - 2));
      ends[g]     = closes[g] || fills[g] || (is_open[g] && close_all);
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
  logic fresh_gains;
  logic fresh_fill;
  logic fresh_pair;

  assign fresh_gains = copy_place && copy_first && prompt_step;
  assign fresh_fill  = fresh_gains && (copy_prior == 3'(DEPTH - 2));
  assign fresh_pair  = ring_ok(prompt[MODULE_MSB:MODULE_LSB], arrival[MODULE_MSB:MODULE_LSB], ring_min);

  // ==========================================================================
  // Closed groups: record choice, in entry order
  // ==========================================================================

  // The judged group's newest member stands in the history at judge_lag, and
  // entry t of the window lies t prompt copies before it. The copy comes
  // after the entries t < later and before the rest of the group.
  logic            judge_go;
  logic [AT-1:0]   judge_lag;
  logic [2:0]      judge_after_count;
  logic [2:0]      judge_count;
  logic [ROW-1:0]  judge_pairs;
  logic [ROW-1:0]  judge_after;
  logic [ROW-1:0]  judge_before;
  logic [11:0]     member_energy [ROW];
  logic [SPAN-1:0] member_links  [ROW];

  assign judge_go          = state[judge] == CLOSED;
  assign judge_after_count = later[judge];
  assign judge_count       = prior[judge] + later[judge];
  assign judge_lag         = AT'(taken - start[judge] - 4'(judge_count));

  always_comb begin
    logic [11+SPAN:0] window [HISTORY];
    logic [11+SPAN:0] moved  [HISTORY];

    for (int h = 0; h < HISTORY; h++) begin
      window[h] = {links[h], history[h][ENERGY_MSB:ENERGY_LSB]};
    end
    for (int bit_at = AT - 1; bit_at >= 0; bit_at--) begin
      for (int h = 0; h < HISTORY; h++) begin
        moved[h] = (judge_lag[bit_at] && (h + (1 << bit_at) < HISTORY)) ? window[h + (1 << bit_at)] : window[h];
      end
      window = moved;
    end
    for (int t = 0; t < ROW; t++) begin
      member_energy[t] = window[t][11:0];
      member_links[t]  = window[t][11+SPAN:12];
      judge_after[t]   = 3'(t) < judge_after_count;
      judge_before[t]  = !judge_after[t] && (3'(t) < judge_count);
      judge_pairs[t]   = pairs[judge][t] && (3'(t) < judge_count);
    end
  end

  // Best pair of the copy with a later member, the earlier on equal energy
  logic           judge_best_valid;
  logic [2:0]     judge_best;
  logic [11:0]    judge_best_energy;

  always_comb begin
    logic        valid_t  [8];
    logic [11:0] energy_t [8];
    logic [2:0]  index_t  [8];

    for (int t = 0; t < ROW; t++) begin
      valid_t[t]  = judge_pairs[t] && judge_after[t];
      energy_t[t] = member_energy[t];
      index_t[t]  = 3'(t);
    end
    valid_t[ROW]  = 1'b0;
    energy_t[ROW] = '0;
    index_t[ROW]  = '0;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int t = 0; t + span < 8; t = t + 2 * span) begin
        if (!valid_t[t] || (valid_t[t+span] && (energy_t[t+span] >= energy_t[t]))) begin
          valid_t[t]  = valid_t[t+span];
          energy_t[t] = energy_t[t+span];
          index_t[t]  = index_t[t+span];
        end
      end
    end
    judge_best_valid  = valid_t[0];
    judge_best_energy = energy_t[0];
    judge_best        = index_t[0];
  end

  // Policy 1 and a group of two take the copy's pairs as they stand
  logic           judge_direct;
  logic [ROW-1:0] judge_chosen;

  assign judge_direct = (policy == 2'd1) || ((judge_count == 3'd1) && (prior[judge] == 3'd0));
  assign judge_chosen = judge_direct ? (judge_pairs & judge_after) : '0;

  logic            assess_valid;
  logic [3:0]      assess_place;
  logic            assess_direct;
  logic [ROW-1:0]  assess_chosen;
  logic [ROW-1:0]  assess_before;
  logic [2:0]      assess_after_count;
  logic [2:0]      assess_count;
  logic            assess_best_valid;
  logic [2:0]      assess_best;
  logic [11:0]     assess_best_energy;
  logic [11:0]     assess_copy_energy;
  logic [11:0]     assess_energy [ROW];
  logic [SPAN-1:0] assess_links  [ROW];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assess_valid <= 1'b0;
    end else begin
      assess_valid <= judge_go;
    end
  end

  logic assess_clk;

  csu_clock_gate u_assess_gate (
    .clk       (clk),
    .enable    (judge_go),
    .scan_en   (scan_en),
    .gated_clk (assess_clk)
  );

  always_ff @(posedge assess_clk) begin
    assess_place       <= judge;
    assess_direct      <= judge_direct;
    assess_chosen      <= judge_chosen;
    assess_before      <= judge_pairs & judge_before;
    assess_after_count <= judge_after_count;
    assess_count       <= judge_count;
    assess_best_valid  <= judge_best_valid;
    assess_best        <= judge_best;
    assess_best_energy <= judge_best_energy;
    assess_copy_energy <= copy[judge][ENERGY_MSB:ENERGY_LSB];
    assess_energy      <= member_energy;
    assess_links       <= member_links;
  end

  // The copy's best pair wins unless another pair has a larger sum, or an
  // equal one with its first member before the copy. Each pair of prompt
  // members is compared with the best sum less its later member's energy.
  logic           beaten;
  logic [ROW-1:0] chosen_next;

  always_comb begin
    logic [12:0] bound;

    bound  = 13'(assess_copy_energy) + 13'(assess_best_energy);
    beaten = 1'b0;
    for (int t = 0; t < ROW; t++) begin
      if (assess_before[t] && (assess_energy[t] >= assess_best_energy)) beaten = 1'b1;
    end
    for (int later_at = 0; later_at < ROW - 1; later_at++) begin
      logic [13:0] limit;
      limit = 14'(bound) - 14'(assess_energy[later_at]);
      for (int gap = 0; later_at + gap + 1 < ROW; gap++) begin
        logic [13:0] diff;
        logic        ahead;
        ahead = 3'(later_at + gap + 1) >= assess_after_count;
        diff  = 14'(assess_energy[later_at + gap + 1]) + ~limit + 14'(ahead);
        if ((3'(later_at + gap + 1) < assess_count) && assess_links[later_at][gap] && !diff[13]) beaten = 1'b1;
      end
    end

    if (assess_direct) begin
      chosen_next = assess_chosen;
    end else if ((policy == 2'd2) && (assess_count > 3'd1) && assess_best_valid && !beaten) begin
      chosen_next = ROW'(1) << assess_best;
    end else begin
      chosen_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (assess_valid) chosen[assess_place] <= chosen_next;
  end

  // ==========================================================================
  // Record forming, oldest group first
  // ==========================================================================

  logic [3:0]     size;
  logic [ROW-1:0] sent;
  logic [ROW-1:0] left;
  logic [2:0]     send_bit;
  logic [AT-1:0]  history_at;
  logic [51:0]    partner;
  logic           ready_oldest;
  logic           bypass;
  logic           sending;
  logic           record_move;
  logic           release_oldest;

  // A group judged while it is the oldest leaves at once when it has no record
  assign bypass = assess_valid && (assess_place == oldest) && (chosen_next == '0);
  assign size   = 4'(prior[oldest]) + 4'(later[oldest]) + 4'd1;

  always_comb begin
    left = chosen[oldest] & ~sent;
    send_bit = '0;
    for (int t = 0; t < ROW; t++) begin
      if (left[t]) send_bit = 3'(t);
    end
    history_at = AT'(taken - start[oldest] - 4'(prior[oldest]) - 4'(later[oldest]) + 4'(send_bit));
    partner    = history[history_at];
  end

  assign ready_oldest   = (used != 4'd0) && (state[oldest] == READY);
  assign sending        = ready_oldest && (left != '0);
  assign record_move    = sending && rec_ready;
  assign release_oldest = bypass || (ready_oldest && ((left == '0) || (record_move && ((left & (left - ROW'(1))) == '0))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (release_oldest) begin
      sent <= '0;
    end else if (record_move) begin
      sent <= sent | (ROW'(1) << send_bit);
    end
  end

  // The record stands on the port until it is taken, as the oldest place and
  // its sent bits change only then
  assign rec_valid = sending;
  assign rec_data  = {copy[oldest],
                      4'd0, 1'b0, size, 5'd0, size > 4'd2, 1'b1,
                      16'(partner[47:32] - copy[oldest][47:32]),
                      partner[31:0]};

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
      oldest         <= '0;
      judge          <= '0;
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
      if (prompt_step) taken <= taken + 4'd1;

      // Places
      for (int g = 0; g < PLACES; g++) begin
        if (ends[g]) begin
          state[g] <= CLOSED;
        end else if (release_oldest && (4'(g) == oldest)) begin
          state[g] <= 2'd0;
        end else if (assess_valid && (4'(g) == assess_place)) begin
          state[g] <= READY;
        end
      end
      if (copy_place) begin
        state[newest] <= fresh_fill ? CLOSED : OPEN;
        newest        <= place_step(newest);
      end
      if (release_oldest) oldest <= place_step(oldest);
      if (judge_go) judge <= place_step(judge);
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

    for (int g = 0; g < PLACES; g++) begin
      if (gains[g]) begin
        later[g] <= later[g] + 3'd1;
        pairs[g] <= {pairs[g][ROW-2:0], pair_new[g]};
      end
    end
    if (copy_place) begin
      later[newest] <= 3'(fresh_gains);
      pairs[newest] <= fresh_gains ? {entry_pairs[ROW-2:0], fresh_pair} : entry_pairs;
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
    history[0]  <= prompt[51:0];
    links[0]    <= prompt_links;
    newest_high <= prompt[63:52];
    for (int t = 1; t < HISTORY; t++) begin
      history[t] <= history[t-1];
      links[t]   <= links[t-1];
    end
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
      start[g] <= taken + 4'(copy_late) - 4'(copy_prior);
    end
  end

  // ==========================================================================
  // Counts and status
  // ==========================================================================

  // The counts leave through registers, a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
      drop_count     <= '0;
    end else begin
      logic [3:0] overflows;
      overflows = 4'(copy_step && copy_full) + 4'(fresh_fill) + 4'(side_full);
      for (int g = 0; g < PLACES; g++) overflows = overflows + 4'(fills[g]);
      overflow_count <= overflows;
      drop_count     <= 2'(take_a && a_drop) + 2'(take_b && b_drop) + 2'(copy_drop);
    end
  end

  assign quiet      = (prompt_count == 4'd0) && (copy_count == 3'd0) && (used == 4'd0) && !rec_valid;
  // Offered lanes count as items not yet entered, so the prompt window waits
  // before the prompt-copy FIFO fills behind a run of released copies
  assign behind     = (prompt_count + 4'(copy_count) + 4'(lane_valid[0]) + 4'(lane_valid[1])) >= 4'd4;

  assign closed = close_all;

endmodule
