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
  logic [AT-1:0]      lag    [PLACES];
  logic [3:0]         used;

  // The oldest, newest and judged places, one-hot
  logic [PLACES-1:0]  oldest_hot;
  logic [PLACES-1:0]  newest_hot;
  logic [PLACES-1:0]  judge_hot;
  logic [PLACES-1:0]  is_open;
  logic [PLACES-1:0]  is_closed;

  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      is_open[g]   = state[g] == OPEN;
      is_closed[g] = state[g] == CLOSED;
    end
  end

  // Fields of the judged and the oldest place
  logic [2:0]     judge_prior;
  logic [2:0]     judge_later;
  logic [AT-1:0]  judge_lag;
  logic [AT-1:0]  lag_next [PLACES];
  logic [ROW-1:0] judge_row;
  logic [11:0]    judge_energy;
  logic [1:0]     oldest_state;
  logic [2:0]     oldest_prior;
  logic [2:0]     oldest_later;
  logic [AT-1:0]  oldest_lag;
  logic [ROW-1:0] oldest_chosen;
  logic [63:0]    oldest_copy;

  always_comb begin
    judge_prior   = '0;
    judge_later   = '0;
    judge_row     = '0;
    judge_energy  = '0;
    oldest_state  = '0;
    oldest_prior  = '0;
    oldest_later  = '0;
    oldest_lag    = '0;
    oldest_chosen = '0;
    oldest_copy   = '0;
    for (int g = 0; g < PLACES; g++) begin
      judge_prior   = judge_prior   | (prior[g] & {3{judge_hot[g]}});
      judge_later   = judge_later   | (later[g] & {3{judge_hot[g]}});
      judge_row     = judge_row     | (pairs[g] & {ROW{judge_hot[g]}});
      judge_energy  = judge_energy  | (copy[g][ENERGY_MSB:ENERGY_LSB] & {12{judge_hot[g]}});
      oldest_state  = oldest_state  | (state[g] & {2{oldest_hot[g]}});
      oldest_prior  = oldest_prior  | (prior[g] & {3{oldest_hot[g]}});
      oldest_later  = oldest_later  | (later[g] & {3{oldest_hot[g]}});
      oldest_lag    = oldest_lag    | (lag[g] & {AT{oldest_hot[g]}});
      oldest_chosen = oldest_chosen | (chosen[g] & {ROW{oldest_hot[g]}});
      oldest_copy   = oldest_copy   | (copy[g] & {64{oldest_hot[g]}});
    end
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // The window keeps its own copy of the configuration and of hold, a cycle
  // late, because the core copy lies far across the strip. Hold also ends a
  // cycle late, so the first step after a reload sees the new copy.
  logic        holding;
  logic [14:0] width;
  logic [4:0]  cfg_ring_min;
  logic [1:0]  cfg_policy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding      <= 1'b1;
      width        <= '0;
      cfg_ring_min <= '0;
      cfg_policy   <= '0;
    end else begin
      holding      <= hold;
      width        <= window_width;
      cfg_ring_min <= ring_min;
      cfg_policy   <= policy;
    end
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
    take_a     = lane_valid[0] && !holding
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
  always_comb begin
    logic [PLACES-1:0] open_full;
    logic [PLACES-1:0] closed_full;

    for (int g = 0; g < PLACES; g++) begin
      open_full[g]   = state[g][1] && (4'(taken - start[g] - 4'(prior[g])) >= 4'(HISTORY));
      closed_full[g] = (state[g] == CLOSED) && (4'(taken - start[g]) >= 4'(HISTORY));
    end
    room_history = ((open_full & oldest_hot) == '0) && ((closed_full & judge_hot) == '0);
  end

  // Next prompt copies after the first and after the second prompt copy.
  // They are registered from the queue's next state, since every place
  // compares with them.
  logic        after_first_valid;
  logic [31:0] after_first_ts;
  logic        after_second_valid;
  logic [31:0] after_second_ts;

  // The next prompt copy beyond the queue, from the lanes left untaken and
  // the head of the prompt-copy FIFO a cycle earlier. A newer one is at
  // worst not yet seen.
  logic        rest_valid;
  logic [31:0] rest_ts;
  logic        prompt_write_now;
  logic [2:0]  prompt_spot;
  logic [3:0]  count_next;

  assign prompt_write_now = (take_a && a_prompt) || (take_b && b_prompt);
  assign prompt_spot      = 3'(prompt_count - 4'(prompt_step));
  logic [31:0] head_next [2];

  always_comb begin
    rest_valid = (lane_valid[0] && !lane_delayed[0] && !take_a)
              || (lane_valid[1] && !lane_delayed[1] && !take_b) || fifo_valid;
    rest_ts    = (lane_valid[0] && !lane_delayed[0] && !take_a) ? lane_ts[0]
               : (lane_valid[1] && !lane_delayed[1] && !take_b) ? lane_ts[1] : fifo_ts;
    count_next = prompt_count - 4'(prompt_step) + 4'(prompt_write_now);
    for (int k = 0; k < 2; k++) begin
      if (prompt_write_now && (prompt_spot == 3'(k))) begin
        head_next[k] = (take_a && a_prompt) ? lane_ts[0] : lane_ts[1];
      end else if (prompt_step) begin
        head_next[k] = prompt_data[k+1][63:32];
      end else begin
        head_next[k] = prompt_data[k][63:32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_first_valid  <= 1'b0;
      after_second_valid <= 1'b0;
    end else begin
      after_first_valid  <= (count_next != 4'd0) || rest_valid;
      after_second_valid <= (count_next >= 4'd2) || rest_valid;
    end
  end

  always_ff @(posedge clk) begin
    after_first_ts  <= (count_next != 4'd0) ? head_next[0] : rest_ts;
    after_second_ts <= (count_next >= 4'd2) ? head_next[1] : rest_ts;
  end

  // Two delayed copies in a row take one step when one of them can gain no
  // member, so it needs neither a place nor a record
  logic [1:0] near_newest;
  logic [1:0] reach_first;
  logic [1:0] lone;
  logic [1:0] lone_full;
  logic       copy_pair;
  logic       copy_second;
  logic       side_full;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      near_newest[k] = within32(copy_data[k][63:32], newest_ts, width);
      reach_first[k] = within32(after_first_ts, copy_data[k][63:32], width);
      lone_full[k]   = near_newest[k] && (run_size == 3'(DEPTH - 1));
      lone[k]        = lone_full[k] || (after_first_valid && !reach_first[k]);
    end
  end

  always_comb begin
    copy_first  = copy_lead;
    step_first  = !holding && (copy_lead ? room_place : (prompt_ready && room_history));
    copy_pair   = step_first && copy_lead && (copy_count >= 3'd2) && (copy_rel[1] == 4'd0)
               && (lone[0] || lone[1]);
    step_second = copy_pair
               || (step_first && copy_lead && !((copy_count >= 3'd2) && (copy_rel[1] == 4'd0))
                   && prompt_ready && room_history)
               || (step_first && !copy_lead && copy_next && room_place);
    prompt_step = (step_first && !copy_lead) || (step_second && copy_lead && !copy_pair);
    copy_step   = (step_first && copy_lead) || (step_second && !copy_lead);
    copy_second = copy_pair && lone[0];
    arrival     = copy_second ? copy_data[1] : copy_data[0];
    side_full   = copy_pair && (lone[0] ? lone_full[0] : lone_full[1]);
    close_all   = !holding && close_request && (prompt_count == 4'd0) && (copy_count == 3'd0)
               && (lane_valid == 2'b00);
  end

  // The next prompt copy for the open groups
  logic        next_valid;
  logic [31:0] next_ts;

  // A copy waiting for a place still closes the groups that cannot gain the
  // prompt copy after it, as those may hold every place
  logic copy_waits;

  assign copy_waits = !holding && copy_lead && !room_place;
  assign next_valid = after_first_valid;
  assign next_ts    = after_first_ts;

  // ==========================================================================
  // Prompt copy: its group and its pairs with the copies before it
  // ==========================================================================

  logic            prompt_joins;
  logic [SPAN-1:0] prompt_links;
  logic [2:0]      run_size_next;
  logic [2:0]      late_size;

  assign prompt_joins = (run_size != 3'd0) && within32(prompt[63:32], newest_ts, width);
  assign late_size    = !prompt_joins ? 3'd1 : (run_size == 3'(DEPTH - 1)) ? 3'd0 : run_size + 3'd1;

  always_comb begin
    logic [19:0] floor;
    floor = prompt[51:32] - 20'(width);
    for (int t = 0; t < SPAN; t++) begin
      prompt_links[t] = reaches(history[t][51:32], floor)
                     && ring_ok(prompt[MODULE_MSB:MODULE_LSB], history[t][MODULE_MSB:MODULE_LSB], cfg_ring_min);
    end
  end

  always_comb begin
    run_size_next = run_size;
    if (prompt_step) run_size_next = late_size;
    if (close_all) run_size_next = 3'd0;
  end

  // ==========================================================================
  // Delayed copy: its group at its place
  // ==========================================================================

  // The step's copy is the first copy, before or after the step's prompt
  // copy, or the second copy of a pair. Each choice is tested from registers
  // alone, and the step's decisions only pick the results, so that the places
  // see them soon after the step.
  localparam int EARLY  = 0;
  localparam int LATE   = 1;
  localparam int SECOND = 2;

  logic           copy_late;
  logic           near_prompt;
  logic           reach_second;
  logic           lead_valid;
  logic           lead_reach;
  logic [2:0]     choice;
  logic [2:0]     choice_prior [3];
  logic [2:0]     choice_needs;
  logic [2:0]     choice_fresh;
  logic [ROW-1:0] choice_pairs [3];

  // A copy after the step's prompt copy sees that copy as the newest
  assign copy_late    = copy_step && !copy_first && prompt_step;
  assign near_prompt  = within32(copy_data[0][63:32], prompt[63:32], width);
  assign reach_second = within32(after_second_ts, copy_data[0][63:32], width);
  assign lead_valid   = copy_lead ? after_first_valid : after_second_valid;
  assign lead_reach   = copy_lead ? reach_first[0] : reach_second;

  assign choice[EARLY]  = !copy_second && !copy_late;
  assign choice[LATE]   = copy_late;
  assign choice[SECOND] = copy_second;

  always_comb begin
    choice_prior[EARLY]  = ((run_size != 3'd0) && near_newest[0]) ? run_size : 3'd0;
    choice_prior[LATE]   = ((late_size != 3'd0) && near_prompt) ? late_size : 3'd0;
    choice_prior[SECOND] = ((run_size != 3'd0) && near_newest[1]) ? run_size : 3'd0;
    choice_needs[EARLY]  = (choice_prior[EARLY] != 3'(DEPTH - 1)) && (!lead_valid || lead_reach);
    choice_needs[LATE]   = (choice_prior[LATE] != 3'(DEPTH - 1)) && (!lead_valid || lead_reach);
    choice_needs[SECOND] = (choice_prior[SECOND] != 3'(DEPTH - 1)) && (!after_first_valid || reach_first[1]);
    choice_fresh[EARLY]  = ring_ok(prompt[MODULE_MSB:MODULE_LSB], copy_data[0][MODULE_MSB:MODULE_LSB], cfg_ring_min);
    choice_fresh[LATE]   = choice_fresh[EARLY];
    choice_fresh[SECOND] = ring_ok(prompt[MODULE_MSB:MODULE_LSB], copy_data[1][MODULE_MSB:MODULE_LSB], cfg_ring_min);
  end

  // Pairs of the prompt copies before it with the copy, the newest first
  always_comb begin
    logic [ROW:0]   first_ok;
    logic [ROW-1:0] second_ok;
    logic [19:0]    first_floor;
    logic [19:0]    second_floor;

    first_floor  = copy_data[0][51:32] - 20'(width);
    second_floor = copy_data[1][51:32] - 20'(width);
    for (int t = 0; t <= ROW; t++) begin
      logic [51:0] seen;
      seen = (t == 0) ? prompt[51:0] : history[t-1];
      first_ok[t] = reaches(seen[51:32], first_floor)
                 && ring_ok(copy_data[0][MODULE_MSB:MODULE_LSB], seen[MODULE_MSB:MODULE_LSB], cfg_ring_min);
    end
    for (int t = 0; t < ROW; t++) begin
      second_ok[t] = reaches(history[t][51:32], second_floor)
                  && ring_ok(copy_data[1][MODULE_MSB:MODULE_LSB], history[t][MODULE_MSB:MODULE_LSB], cfg_ring_min);
    end
    for (int t = 0; t < ROW; t++) begin
      choice_pairs[EARLY][t]  = first_ok[t+1] && (3'(t) < choice_prior[EARLY]);
      choice_pairs[LATE][t]   = first_ok[t] && (3'(t) < choice_prior[LATE]);
      choice_pairs[SECOND][t] = second_ok[t] && (3'(t) < choice_prior[SECOND]);
    end
  end

  logic [2:0]     copy_prior;
  logic           copy_full;
  logic           copy_needs;
  logic [ROW-1:0] entry_pairs;
  logic           entry_fresh;

  always_comb begin
    copy_prior  = '0;
    copy_needs  = 1'b0;
    entry_pairs = '0;
    entry_fresh = 1'b0;
    for (int c = 0; c < 3; c++) begin
      copy_prior  = copy_prior | (choice_prior[c] & {3{choice[c]}});
      copy_needs  = copy_needs | (choice_needs[c] && choice[c]);
      entry_pairs = entry_pairs | (choice_pairs[c] & {ROW{choice[c]}});
      entry_fresh = entry_fresh | (choice_fresh[c] && choice[c]);
    end
  end

  assign copy_full = copy_prior == 3'(DEPTH - 1);

  // ==========================================================================
  // Open groups: gain and close
  // ==========================================================================

  logic              next_after_newest;
  logic [PLACES-1:0] gains;
  logic [PLACES-1:0] closes;
  logic [PLACES-1:0] fills;
  logic [PLACES-1:0] ends;
  logic [PLACES-1:0] pair_new;
  logic [PLACES-1:0] stay_early;
  logic [PLACES-1:0] stay_late;

  assign next_after_newest = within32(next_ts, newest_ts, width);

  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      logic reach;
      logic gain_ok;
      logic last_room;

      // The newest member is the newest prompt copy once one has joined
      reach         = within32(next_ts, copy[g][63:32], width);
      gain_ok       = (later[g] != 3'd0) ? next_after_newest : reach;
      last_room     = 4'(prior[g]) + 4'(later[g]) == 4'(DEPTH - 2);
      pair_new[g]   = reach && ring_ok(prompt[MODULE_MSB:MODULE_LSB], copy[g][MODULE_MSB:MODULE_LSB], cfg_ring_min);
      gains[g]      = is_open[g] && prompt_step && gain_ok;
      closes[g]     = is_open[g] && (prompt_step || copy_step || copy_waits) && next_valid && !gain_ok;
      fills[g]      = gains[g] && last_room;
      ends[g]       = closes[g] || fills[g] || (is_open[g] && close_all);
      stay_early[g] = is_open[g] && !(next_valid && !gain_ok);
      stay_late[g]  = is_open[g] && gain_ok && !last_room;
    end
  end

  // Groups that can gain the copy's next prompt copy, counted for either
  // choice of the copy's turn. After the step's prompt copy every open group
  // ends with it.
  logic [3:0] early_gaining;
  logic [3:0] late_gaining;
  logic       late_cut;
  logic       crowded_early;
  logic       crowded_late;
  logic       copy_drop;
  logic       copy_place;

  always_comb begin
    early_gaining = '0;
    late_gaining  = '0;
    for (int g = 0; g < PLACES; g++) begin
      early_gaining = early_gaining + 4'(stay_early[g]);
      late_gaining  = late_gaining + 4'(stay_late[g]);
    end
  end

  assign late_cut      = after_second_valid && !within32(after_second_ts, prompt[63:32], width);
  assign crowded_early = early_gaining >= 4'(DELAYED_GROUPS);
  assign crowded_late  = !late_cut && (late_gaining >= 4'(DELAYED_GROUPS));
  assign copy_drop     = copy_step && copy_needs && (copy_late ? crowded_late : crowded_early);
  assign copy_place    = copy_step && copy_needs && !(copy_late ? crowded_late : crowded_early);

  // A copy placed before the step's prompt copy gains it at once, since it
  // needed a group only because that copy lies within the window
  logic fresh_gains;
  logic fresh_fill;
  logic fresh_pair;

  assign fresh_gains = copy_place && copy_first && prompt_step;
  assign fresh_fill  = fresh_gains && (copy_prior == 3'(DEPTH - 2));
  assign fresh_pair  = entry_fresh;

  // ==========================================================================
  // Closed groups: record choice, in entry order
  // ==========================================================================

  // The judged group's newest member stands in the history at judge_lag, and
  // entry t of the window lies t prompt copies before it. The copy comes
  // after the entries t < later and before the rest of the group.
  logic            judge_go;
  logic [2:0]      judge_after_count;
  logic [2:0]      judge_count;
  logic [ROW-1:0]  judge_pairs;
  logic [ROW-1:0]  judge_after;
  logic [ROW-1:0]  judge_before;
  logic [11:0]     member_energy [ROW];
  logic [SPAN-1:0] member_links  [ROW];

  assign judge_go          = (is_closed & judge_hot) != '0;
  assign judge_after_count = judge_later;
  assign judge_count       = judge_prior + judge_later;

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
      judge_pairs[t]   = judge_row[t] && (3'(t) < judge_count);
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

  assign judge_direct = (cfg_policy == 2'd1) || ((judge_count == 3'd1) && (judge_prior == 3'd0));
  assign judge_chosen = judge_direct ? (judge_pairs & judge_after) : '0;

  logic            assess_valid;
  logic [PLACES-1:0] assess_hot;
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
    assess_hot         <= judge_hot;
    assess_direct      <= judge_direct;
    assess_chosen      <= judge_chosen;
    assess_before      <= judge_pairs & judge_before;
    assess_after_count <= judge_after_count;
    assess_count       <= judge_count;
    assess_best_valid  <= judge_best_valid;
    assess_best        <= judge_best;
    assess_best_energy <= judge_best_energy;
    assess_copy_energy <= judge_energy;
    assess_energy      <= member_energy;
    assess_links       <= member_links;
  end

  // The copy's best pair wins unless another pair has a larger sum, or an
  // equal one with its first member before the copy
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
      for (int gap = 0; later_at + gap + 1 < ROW; gap++) begin
        logic [12:0] sum;
        logic        ahead;
        logic        above;
        ahead = 3'(later_at + gap + 1) >= assess_after_count;
        sum   = 13'(assess_energy[later_at]) + 13'(assess_energy[later_at + gap + 1]);
        above = ahead ? (sum >= bound) : (sum > bound);
        if ((3'(later_at + gap + 1) < assess_count) && assess_links[later_at][gap] && above) beaten = 1'b1;
      end
    end

    if (assess_direct) begin
      chosen_next = assess_chosen;
    end else if ((cfg_policy == 2'd2) && (assess_count > 3'd1) && assess_best_valid && !beaten) begin
      chosen_next = ROW'(1) << assess_best;
    end else begin
      chosen_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < PLACES; g++) begin
      if (assess_valid && assess_hot[g]) chosen[g] <= chosen_next;
    end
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
  assign bypass = assess_valid && ((assess_hot & oldest_hot) != '0) && (chosen_next == '0);
  assign size   = 4'(oldest_prior) + 4'(oldest_later) + 4'd1;

  always_comb begin
    left = oldest_chosen & ~sent;
    send_bit = '0;
    for (int t = 0; t < ROW; t++) begin
      if (left[t]) send_bit = 3'(t);
    end
    history_at = AT'(oldest_lag + AT'(send_bit));
    partner    = history[history_at];
  end

  assign ready_oldest   = (used != 4'd0) && (oldest_state == READY);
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
  assign rec_data  = {oldest_copy,
                      4'd0, 1'b0, size, 5'd0, size > 4'd2, 1'b1,
                      16'(partner[47:32] - oldest_copy[47:32]),
                      partner[31:0]};

  // ==========================================================================
  // Registers
  // ==========================================================================

  // New copies go to their places in the list, and then the step's copies
  // leave its head. The step comes last, in the final shift.
  logic [2:0] copy_pops;
  logic [2:0] a_spot;
  logic [2:0] b_spot;

  assign copy_pops        = 3'(copy_step) + 3'(copy_pair);

  always_comb begin
    a_spot = '0;
    b_spot = 3'(take_a && a_keep);
    for (int e = 0; e < COPIES; e++) begin
      if ((3'(e) < copy_count) && (4'(copy_before[e] - prompt_read) <= 4'(a_at - prompt_read))) a_spot = a_spot + 3'd1;
      if ((3'(e) < copy_count) && (4'(copy_before[e] - prompt_read) <= 4'(b_at - prompt_read))) b_spot = b_spot + 3'd1;
    end
  end

  // Each place counts the prompt copies taken since its newest member. The
  // judged place's count is also kept apart, from the next state, as the
  // member search starts from it.
  always_comb begin
    for (int g = 0; g < PLACES; g++) begin
      if (copy_place && newest_hot[g]) begin
        lag_next[g] = AT'(prompt_step && !copy_late && !fresh_gains);
      end else begin
        lag_next[g] = lag[g] + AT'(prompt_step && !gains[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [PLACES-1:0] hot_v;
    logic [AT-1:0]     lag_v;

    hot_v = judge_go ? {judge_hot[PLACES-2:0], judge_hot[PLACES-1]} : judge_hot;
    lag_v = '0;
    for (int g = 0; g < PLACES; g++) lag_v = lag_v | (lag_next[g] & {AT{hot_v[g]}});
    judge_lag <= lag_v;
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
      oldest_hot     <= PLACES'(1);
      judge_hot      <= PLACES'(1);
      newest_hot     <= PLACES'(1);
      used           <= '0;
      prompt_count   <= '0;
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
      prompt_count <= count_next;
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
        end else if (release_oldest && oldest_hot[g]) begin
          state[g] <= 2'd0;
        end else if (assess_valid && assess_hot[g]) begin
          state[g] <= READY;
        end
        if (copy_place && newest_hot[g]) state[g] <= fresh_fill ? CLOSED : OPEN;
      end
      if (copy_place) newest_hot <= {newest_hot[PLACES-2:0], newest_hot[PLACES-1]};
      if (release_oldest) oldest_hot <= {oldest_hot[PLACES-2:0], oldest_hot[PLACES-1]};
      if (judge_go) judge_hot <= {judge_hot[PLACES-2:0], judge_hot[PLACES-1]};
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

    order_v = copy_order;
    place_v = copy_before;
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
      copy_order[e]  <= ((e + int'(copy_pops)) < COPIES) ? order_v[e + int'(copy_pops)] : order_v[e];
      copy_before[e] <= ((e + int'(copy_pops)) < COPIES) ? place_v[e + int'(copy_pops)] : place_v[e];
    end

    for (int g = 0; g < PLACES; g++) begin
      if (copy_place && newest_hot[g]) begin
        later[g] <= 3'(fresh_gains);
        pairs[g] <= fresh_gains ? {entry_pairs[ROW-2:0], fresh_pair} : entry_pairs;
      end else if (gains[g]) begin
        later[g] <= later[g] + 3'd1;
        pairs[g] <= {pairs[g][ROW-2:0], pair_new[g]};
      end
      lag[g] <= lag_next[g];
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

    logic [63:0] data_q;

    always_ff @(posedge prompt_clk) begin
      if (load) begin
        data_q <= (take_a && a_prompt) ? lane[0] : lane[1];
      end else begin
        data_q <= prompt_data[(k + 1) % QUEUE];
      end
    end

    assign prompt_data[k] = data_q;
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

    logic [63:0] slot_q;

    always_ff @(posedge copy_clk) begin
      slot_q <= from_a ? lane[0] : lane[1];
    end

    assign copy_slot[k] = slot_q;
  end


  for (genvar g = 0; g < PLACES; g++) begin : g_place
    logic place_clk;

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy_step && newest_hot[g]),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    logic [63:0] copy_q;
    logic [2:0]  prior_q;
    logic [3:0]  start_q;

    always_ff @(posedge place_clk) begin
      copy_q  <= arrival;
      prior_q <= copy_prior;
      start_q <= taken + 4'(copy_late) - 4'(copy_prior);
    end

    assign copy[g]  = copy_q;
    assign prior[g] = prior_q;
    assign start[g] = start_q;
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
