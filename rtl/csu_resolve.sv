// ----------------------------------------------------------------------------
// csu_resolve.sv : multiples policy, best pair and record forming
// ----------------------------------------------------------------------------

module csu_resolve
  import csu_pkg::*;
#(
  parameter bit DELAYED = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [1:0]                           policy,

  input  logic                                 snap_close,
  input  logic [4:0]                           snap_count,
  input  logic [WINDOW_DEPTH*64-1:0]           snap_data,
  input  logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] snap_pairs,

  input  logic [1:0]                           s1_member,
  input  logic [1:0]                           s1_opened,
  input  logic [127:0]                         s1_data,
  input  logic [7:0]                           s1_slot,
  input  logic [2*WINDOW_DEPTH-1:0]            s1_row,
  input  logic [1:0]                           s1_partner,
  input  logic [7:0]                           s1_partner_slot,
  input  logic [127:0]                         s1_partner_data,
  input  logic                                 s1_close,
  input  logic [1:0]                           s1_close_pos,
  input  logic [4:0]                           s1_close_count,

  output logic                                 rec_valid,
  output logic [127:0]                         rec_data,
  output logic                                 rec_first,
  output logic                                 rec_blocked,
  input  logic                                 rec_ready,
  input  logic [1:0]                           rec_queued,

  output logic                                 room,
  output logic [WINDOW_DEPTH-1:0]              slot_hold
);

  localparam int DEPTH = WINDOW_DEPTH;

  localparam logic [1:0] SRC_NONE    = 2'd0;
  localparam logic [1:0] SRC_TRACKER = 2'd1;
  localparam logic [1:0] SRC_BUFFER  = 2'd2;

  function automatic logic [127:0] make_record(
    input logic [63:0] first,
    input logic [15:0] dt,
    input logic [31:0] second,
    input logic [4:0]  members
  );
    logic [15:0] kind;
    kind                              = '0;
    kind[TYPE_DELAYED]                = DELAYED;
    kind[TYPE_MULTIPLE]               = members > 5'd2;
    kind[TYPE_SIZE_MSB:TYPE_SIZE_LSB] = members;
    return {first, kind, dt, second};
  endfunction

  // Lane 1 carries singles in a delayed window only
  logic [1:0] lane_member;
  logic [1:0] lane_opened;

  assign lane_member = s1_member & {DELAYED, 1'b1};
  assign lane_opened = s1_opened & {DELAYED, 1'b1};

  // ==========================================================================
  // Source of the closing group's records
  // ==========================================================================

  logic [1:0] source;
  logic       buffer_close;
  logic       buffer_load;
  logic [1:0] s1_source;

  // Under policy 1 groups of two go through the multiple buffer as well, so
  // that every record of the window leaves from one place in close order
  always_comb begin
    source = SRC_NONE;
    if (policy == 2'd1) begin
      source = SRC_BUFFER;
    end else if ((snap_count == 5'd2) || (policy == 2'd2)) begin
      source = SRC_TRACKER;
    end
  end

  assign buffer_close = snap_close && (source == SRC_BUFFER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_source <= SRC_NONE;
    end else begin
      s1_source <= snap_close ? source : SRC_NONE;
    end
  end

  // ==========================================================================
  // Running best pair (cycle 1)
  // ==========================================================================

  logic        track_valid;
  logic [12:0] track_sum;
  logic [3:0]  track_i;
  logic [63:0] track_first;
  logic [15:0] track_dt;
  logic [31:0] track_second;

  logic [1:0]  cand_valid;
  logic [12:0] cand_sum    [2];
  logic [3:0]  cand_i      [2];
  logic [63:0] cand_first  [2];
  logic [63:0] cand_second [2];
  logic [15:0] cand_dt     [2];

  logic [1:0]  group_0;
  logic [1:0]  group_1;
  logic [1:0]  group_last;
  logic [1:0]  group_close;
  logic        last_closed;
  logic        track_over_0;
  logic        track_over_1;
  logic        cand_0_over_1;

  logic        close_track;
  logic [1:0]  close_cand;
  logic        keep_track;
  logic [1:0]  keep_cand;

  logic        pick_close_track;
  logic [1:0]  pick_close_cand;
  logic        pick_keep_track;
  logic [1:0]  pick_keep_cand;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cand_valid[l]  = lane_member[l] && s1_partner[l];
      cand_first[l]  = s1_partner_data[l*64 +: 64];
      cand_second[l] = s1_data[l*64 +: 64];
      cand_i[l]      = s1_partner_slot[l*4 +: 4];
      cand_sum[l]    = {1'b0, cand_first[l][19:8]} + {1'b0, cand_second[l][19:8]};
      cand_dt[l]     = cand_second[l][47:32] - cand_first[l][47:32];
    end

    // Groups in this cycle: 0 is the open one, each opening lane starts the next
    group_0     = lane_opened[0] ? 2'd1 : 2'd0;
    group_1     = group_0 + (lane_opened[1] ? 2'd1 : 2'd0);
    group_last  = lane_member[1] ? group_1 : (lane_member[0] ? group_0 : 2'd0);
    group_close = (s1_close_pos == 2'd0) ? 2'd0 : ((s1_close_pos == 2'd1) ? group_0 : group_1);
    last_closed = s1_close && (group_close == group_last);

    // Larger sum wins, ties to the lower (i, j)
    track_over_0  = (track_sum > cand_sum[0]) || ((track_sum == cand_sum[0]) && (track_i <= cand_i[0]));
    track_over_1  = (track_sum > cand_sum[1]) || ((track_sum == cand_sum[1]) && (track_i <= cand_i[1]));
    cand_0_over_1 = (cand_sum[0] > cand_sum[1]) || ((cand_sum[0] == cand_sum[1]) && (cand_i[0] <= cand_i[1]));

    close_track   = s1_close && track_valid && (group_close == 2'd0);
    close_cand[0] = s1_close && cand_valid[0] && (group_0 == group_close);
    close_cand[1] = s1_close && cand_valid[1] && (group_1 == group_close);
    keep_track    = !last_closed && track_valid && (group_last == 2'd0);
    keep_cand[0]  = !last_closed && cand_valid[0] && (group_0 == group_last);
    keep_cand[1]  = !last_closed && cand_valid[1] && (group_1 == group_last);

    pick_close_track   = close_track && (!close_cand[0] || track_over_0) && (!close_cand[1] || track_over_1);
    pick_close_cand[0] = close_cand[0] && (!close_track || !track_over_0) && (!close_cand[1] || cand_0_over_1);
    pick_close_cand[1] = close_cand[1] && (!close_track || !track_over_1) && (!close_cand[0] || !cand_0_over_1);
    pick_keep_track    = keep_track && (!keep_cand[0] || track_over_0) && (!keep_cand[1] || track_over_1);
    pick_keep_cand[0]  = keep_cand[0] && (!keep_track || !track_over_0) && (!keep_cand[1] || cand_0_over_1);
    pick_keep_cand[1]  = keep_cand[1] && (!keep_track || !track_over_1) && (!keep_cand[0] || !cand_0_over_1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_sum   <= '0;
      track_i     <= '0;
    end else begin
      track_valid <= pick_keep_track || (|pick_keep_cand);
      if (pick_keep_cand[0]) begin
        track_sum <= cand_sum[0];
        track_i   <= cand_i[0];
      end else if (pick_keep_cand[1]) begin
        track_sum <= cand_sum[1];
        track_i   <= cand_i[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_keep_cand[0]) begin
      track_first  <= cand_first[0];
      track_dt     <= cand_dt[0];
      track_second <= cand_second[0][31:0];
    end else if (pick_keep_cand[1]) begin
      track_first  <= cand_first[1];
      track_dt     <= cand_dt[1];
      track_second <= cand_second[1][31:0];
    end
  end

  // ==========================================================================
  // Closed group (cycle 2)
  // ==========================================================================

  logic        s2_close;
  logic        s2_record;
  logic [4:0]  s2_count;
  logic [63:0] s2_first;
  logic [15:0] s2_dt;
  logic [31:0] s2_second;
  logic        tracker_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_close  <= 1'b0;
      s2_record <= 1'b0;
      s2_count  <= '0;
    end else begin
      s2_close  <= s1_close;
      s2_record <= s1_close && (s1_source == SRC_TRACKER)
                   && (pick_close_track || (|pick_close_cand));
      s2_count  <= s1_close_count;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_close_cand[0]) begin
      s2_first  <= cand_first[0];
      s2_dt     <= cand_dt[0];
      s2_second <= cand_second[0][31:0];
    end else if (pick_close_cand[1]) begin
      s2_first  <= cand_first[1];
      s2_dt     <= cand_dt[1];
      s2_second <= cand_second[1][31:0];
    end else begin
      s2_first  <= track_first;
      s2_dt     <= track_dt;
      s2_second <= track_second;
    end
  end

  assign tracker_record = s2_record;

  // ==========================================================================
  // Multiple buffer
  // ==========================================================================

  // The buffer holds the group whose records are being sent. In the prompt
  // window the closed groups behind it wait as descriptors in a queue, and
  // their members in a short queue for each slot that ends in the window's
  // own entry.
  logic [63:0]      buffer_data  [DEPTH];
  logic [DEPTH-1:0] buffer_pairs [DEPTH];
  logic [4:0]       buffer_count;
  logic             buffer_fresh;
  logic             buffer_active;
  logic             buffer_room;
  logic             first_due;
  logic [DEPTH-1:0] patch_slot;
  logic [DEPTH-1:0] patch_high;
  logic [63:0]      patch_data   [DEPTH];
  logic             patch_live;

  logic             queue_take;
  logic             groups_waiting;
  logic [4:0]       queue_count;
  logic [DEPTH-1:0] queue_pairs  [DEPTH];

  logic [DEPTH-1:0] pairs_now    [DEPTH];
  logic [DEPTH-1:0] pairs_left   [DEPTH];
  logic [DEPTH-1:0] column       [DEPTH];
  logic [DEPTH-1:0] column_any;
  logic [DEPTH-1:0] first_i;
  logic [DEPTH-1:0] column_sel;
  logic [DEPTH-1:0] first_j;
  logic             found;
  logic             pair_valid;
  logic             pair_first;
  logic             pair_blocked;
  logic             pair_taken;
  logic             pair_load;
  logic             pick_ok;

  // Members that joined in the closing cycle come from stage 1. In the
  // prompt window that is only the single that fills it, in the last slot.
  // A group that had to queue takes the patch in its descriptor instead.
  logic       patch_0;
  logic       patch_1;
  logic [3:0] patch_0_slot;

  assign patch_0      = (s1_source == SRC_BUFFER) && (s1_close_pos != 2'd0) && lane_member[0];
  assign patch_1      = (s1_source == SRC_BUFFER) && (s1_close_pos == 2'd2) && lane_member[1];
  assign patch_0_slot = DELAYED ? s1_slot[3:0] : 4'(DEPTH - 1);
  assign patch_live   = DELAYED || buffer_fresh;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      patch_high[k] = patch_1 && (s1_slot[7:4] == 4'(k));
      patch_slot[k] = (patch_0 && (patch_0_slot == 4'(k))) || patch_high[k];
      patch_data[k] = patch_high[k] ? s1_data[127:64] : s1_data[63:0];
      pairs_now[k]  = buffer_pairs[k];
      if (patch_live && patch_high[k]) begin
        pairs_now[k] = s1_row[2*DEPTH-1:DEPTH];
      end else if (patch_live && patch_slot[k]) begin
        pairs_now[k] = s1_row[DEPTH-1:0];
      end
    end
  end

  // Next pair in (i, j) order: lowest i first, then lowest j
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        column[i][j] = (j > i) && pairs_now[j][i];
      end
      column_any[i] = |column[i];
    end

    first_i = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_i[i] = column_any[i];
      for (int k = 0; k < i; k++) begin
        if (column_any[k]) first_i[i] = 1'b0;
      end
    end

    column_sel = '0;
    for (int i = 0; i < DEPTH; i++) begin
      column_sel = column_sel | (column[i] & {DEPTH{first_i[i]}});
    end

    first_j = '0;
    for (int j = 0; j < DEPTH; j++) begin
      first_j[j] = column_sel[j];
      for (int k = 0; k < j; k++) begin
        if (column_sel[k]) first_j[j] = 1'b0;
      end
    end

    found = (|column_any) && (buffer_fresh || buffer_active);
  end

  assign pick_ok    = !pair_valid || (rec_ready && !tracker_record);
  assign pair_taken = pair_valid && rec_ready && !tracker_record;
  assign pair_load  = found && (!pair_valid || pair_taken);

  // Pairs after this cycle's pick
  logic pairs_remain;

  always_comb begin
    pairs_remain = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      pairs_left[j] = pairs_now[j] & ~(pair_load ? first_i & {DEPTH{first_j[j]}} : '0);
      pairs_remain  = pairs_remain || ((pairs_left[j] & DEPTH'((1 << j) - 1)) != '0);
    end
  end

  // At most one pair in the buffer. The patch is not in it in the cycle after
  // a load, when the buffer has no room anyway.
  logic [DEPTH-1:0] held_bits [DEPTH];
  logic [DEPTH-1:0] row_any;
  logic [DEPTH-1:0] row_many;
  logic             one_left;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      held_bits[j] = buffer_pairs[j] & DEPTH'((1 << j) - 1);
      row_any[j]   = |held_bits[j];
      row_many[j]  = (held_bits[j] & (held_bits[j] - DEPTH'(1))) != '0;
    end
    one_left = !(|row_many) && ((row_any & (row_any - DEPTH'(1))) == '0);
  end

  // The buffer takes the next group once no pair is left after this cycle's
  // pick, the oldest queued group if there is one
  assign buffer_room = !buffer_fresh && (!buffer_active || (one_left && pick_ok));
  assign queue_take  = buffer_room && groups_waiting;
  assign buffer_load = buffer_close && buffer_room && !groups_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_fresh  <= 1'b0;
      buffer_active <= 1'b0;
      buffer_count  <= '0;
      first_due     <= 1'b0;
      pair_valid    <= 1'b0;
      pair_first    <= 1'b0;
      pair_blocked  <= 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        buffer_pairs[j] <= '0;
      end
    end else begin
      buffer_fresh <= buffer_load;

      // Size and pairs load in every cycle with room and count only once
      // buffer_fresh follows, which keeps the late close off their select
      if (buffer_room) begin
        buffer_count <= groups_waiting ? queue_count : snap_count;
        for (int j = 0; j < DEPTH; j++) begin
          buffer_pairs[j] <= groups_waiting ? queue_pairs[j] : snap_pairs[j*DEPTH +: DEPTH];
        end
      end else if (buffer_fresh || buffer_active) begin
        for (int j = 0; j < DEPTH; j++) begin
          buffer_pairs[j] <= pairs_left[j];
        end
      end

      if (buffer_fresh || queue_take) begin
        buffer_active <= 1'b1;
      end else if (buffer_room || !found) begin
        buffer_active <= 1'b0;
      end

      if (buffer_load || queue_take) begin
        first_due <= 1'b1;
      end else if (pair_load) begin
        first_due <= 1'b0;
      end

      // A first pair picked later than the cycle after its group's close
      // waited behind earlier records
      if (pair_load) begin
        pair_valid   <= 1'b1;
        pair_first   <= first_due;
        pair_blocked <= first_due && !buffer_fresh;
      end else if (pair_taken) begin
        pair_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Buffer storage
  // ==========================================================================

  // Spare banks of each slot's member queue in the prompt window. They sit
  // where later groups write the window soonest.
  function automatic int spare_banks(input int k);
    case (k)
      0, 1:    return 3;
      2:       return 2;
      3:       return 1;
      default: return 0;
    endcase
  endfunction

  logic [DEPTH-1:0] slot_hold_q;
  logic             first_free;
  logic             queue_room;
  logic [DEPTH-1:0] zero_pairs;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      zero_pairs[j] = (j > 0) && buffer_pairs[j][0];
    end
  end

  if (DELAYED) begin : g_single

    assign first_free     = 1'b1;
    assign queue_room     = buffer_room;
    assign groups_waiting = 1'b0;
    assign queue_count    = '0;
    assign slot_hold_q    = '0;

    always_comb begin
      for (int j = 0; j < DEPTH; j++) begin
        queue_pairs[j] = '0;
      end
    end

    // Bank load through one clock gate a slot
    for (genvar k = 0; k < DEPTH; k++) begin : g_bank
      logic bank_clk;

      csu_clock_gate u_gate (
        .clk       (clk),
        .enable    (buffer_load || patch_slot[k]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk)
      );

      logic [63:0] data_q;

      // A patch always follows its own load by one cycle, so the select can
      // come from a register instead of the late close decision
      always_ff @(posedge bank_clk) begin
        data_q <= patch_slot[k] ? patch_data[k] : snap_data[k*64 +: 64];
      end

      assign buffer_data[k] = data_q;
    end

  end else begin : g_queued

    // ------------------------------------------------------------------------
    // Queued groups
    // ------------------------------------------------------------------------

    localparam int QUEUE = 4;
    localparam int TRI   = DEPTH * (DEPTH - 1) / 2;
    localparam int LAST  = (DEPTH - 1) * (DEPTH - 2) / 2;

    logic [TRI-1:0] queue_tri  [QUEUE];
    logic [4:0]     queue_size [QUEUE];
    logic [1:0]     queue_head;
    logic [1:0]     queue_tail;
    logic [2:0]     queue_fill;
    logic           queue_push;
    logic           s1_queued;
    logic [1:0]     s1_queued_at;
    logic           patch_queued;
    logic [TRI-1:0] snap_tri;

    // Pairs (i, j), i < j, packed by row j
    always_comb begin
      for (int j = 1; j < DEPTH; j++) begin
        for (int i = 0; i < j; i++) begin
          snap_tri[j*(j-1)/2 + i] = snap_pairs[j*DEPTH + i];
        end
      end
    end

    assign queue_push     = buffer_close && !buffer_load;
    assign groups_waiting = queue_fill != 3'd0;
    assign patch_queued   = patch_0 && s1_queued;

    // The row of a filling single follows its group one cycle later, and
    // reaches the buffer directly when the group leaves the queue at once
    always_comb begin
      queue_count = queue_size[queue_head];
      for (int j = 0; j < DEPTH; j++) begin
        queue_pairs[j] = '0;
        for (int i = 0; i < j; i++) begin
          queue_pairs[j][i] = queue_tri[queue_head][j*(j-1)/2 + i];
        end
      end
      if (patch_queued && (queue_fill == 3'd1)) begin
        queue_pairs[DEPTH-1] = s1_row[DEPTH-1:0] & DEPTH'((1 << (DEPTH - 1)) - 1);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head   <= '0;
        queue_tail   <= '0;
        queue_fill   <= '0;
        s1_queued    <= 1'b0;
        s1_queued_at <= '0;
      end else begin
        queue_fill   <= queue_fill + 3'(queue_push) - 3'(queue_take);
        s1_queued    <= queue_push;
        s1_queued_at <= queue_tail;
        if (queue_push) begin
          queue_tail <= queue_tail + 2'd1;
        end
        if (queue_take) begin
          queue_head <= queue_head + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < QUEUE; e++) begin
        if (queue_push && (queue_tail == 2'(e))) begin
          queue_tri[e]  <= snap_tri;
          queue_size[e] <= snap_count;
        end else if (patch_queued && (s1_queued_at == 2'(e))) begin
          queue_tri[e][LAST +: DEPTH-1] <= s1_row[DEPTH-2:0];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Member queues
    // ------------------------------------------------------------------------

    // Slot k of every closed group waits in a queue of its own: the buffer
    // bank at its head, then spare banks, then the window entry itself. A
    // member moves down from the entry while there is room, and the window
    // holds a single that would write an entry before its member has moved.
    // The buffer's group gives a bank back once no pair left needs it.

    logic [DEPTH-1:0] held;
    logic [DEPTH-1:0] involved;
    logic [DEPTH-1:0] release_slot;
    logic [DEPTH-1:0] in_entry;
    logic [DEPTH-1:0] close_member;
    logic [DEPTH-1:0] store;
    logic [DEPTH-1:0] room_slot;
    logic [DEPTH-1:0] full;
    logic [DEPTH-1:0] size_mask;
    logic [DEPTH-1:0] queue_mask;
    logic [2:0]       stored [DEPTH];
    logic [2:0]       tail   [DEPTH];
    logic             filler;

    assign filler = snap_count == 5'(DEPTH);

    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        involved[k] = |(pairs_left[k] & DEPTH'((1 << k) - 1));
        for (int j = k + 1; j < DEPTH; j++) begin
          involved[k] = involved[k] || pairs_left[j][k];
        end
        release_slot[k] = held[k] && !involved[k];
        tail[k]         = stored[k] - 3'(release_slot[k] && (stored[k] != 3'd0));
        room_slot[k]    = tail[k] != 3'(1 + spare_banks(k));
        close_member[k] = buffer_close && (5'(k) < snap_count) && !(filler && (k == DEPTH - 1));
        store[k]        = room_slot[k]
                          && (close_member[k] || (in_entry[k] && !(release_slot[k] && (stored[k] == 3'd0))));
        full[k]         = stored[k] == 3'(1 + spare_banks(k));
        size_mask[k]    = 5'(k) < snap_count;
        queue_mask[k]   = 5'(k) < queue_count;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held     <= '0;
        in_entry <= '0;
        for (int k = 0; k < DEPTH; k++) begin
          stored[k] <= '0;
        end
      end else begin
        if (buffer_load) begin
          held <= size_mask;
        end else if (queue_take) begin
          held <= queue_mask;
        end else begin
          held <= held & ~release_slot;
        end
        for (int k = 0; k < DEPTH; k++) begin
          stored[k]   <= tail[k] + 3'(store[k]);
          in_entry[k] <= (close_member[k] && !room_slot[k])
                         || (buffer_close && filler && (k == DEPTH - 1))
                         || (in_entry[k] && !store[k] && !(release_slot[k] && (stored[k] == 3'd0)));
        end
      end
    end

    assign slot_hold_q = in_entry & full;

    // A group's first slot is written over as it closes, so it needs a bank
    // at once. The buffer's group gives slot 0 back in this cycle when its
    // last pair with member 0 is picked now, which buffer_pairs shows without
    // the pick logic.
    assign first_free = !full[0]
                        || (held[0] && !buffer_fresh
                            && ((zero_pairs & (zero_pairs - DEPTH'(1))) == '0)
                            && ((zero_pairs == '0) || pick_ok));
    assign queue_room = (queue_fill != 3'(QUEUE)) || buffer_room;

    // The spare banks of a slot form a ring that loads from the window entry
    // alone. Only the buffer bank selects, between the entry and the oldest
    // spare, through a registered one-hot pointer.
    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      localparam int SPARE = spare_banks(k);

      logic        refill;
      logic        head_take;
      logic        head_clk;
      logic [63:0] head_q;
      logic [63:0] head_next;

      if (SPARE > 0) begin : g_ring
        logic [SPARE-1:0]       read_at;
        logic [SPARE-1:0]       write_at;
        logic [SPARE-1:0][63:0] spare;
        logic [63:0]            spare_out;

        always_comb begin
          spare_out = '0;
          for (int m = 0; m < SPARE; m++) begin
            spare_out = spare_out | (spare[m] & {64{read_at[m]}});
          end
        end

        for (genvar m = 0; m < SPARE; m++) begin : g_bank
          logic bank_clk;

          csu_clock_gate u_gate (
            .clk       (clk),
            .enable    (store[k] && (tail[k] != 3'd0) && write_at[m]),
            .scan_en   (scan_en),
            .gated_clk (bank_clk)
          );

          // One register a bank, so that each bank keeps its own clock
          logic [63:0] bank_q;

          always_ff @(posedge bank_clk) begin
            bank_q <= snap_data[k*64 +: 64];
          end

          assign spare[m] = bank_q;
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            read_at  <= SPARE'(1);
            write_at <= SPARE'(1);
          end else begin
            for (int m = 0; m < SPARE; m++) begin
              if (store[k] && (tail[k] != 3'd0)) begin
                write_at[m] <= write_at[(m + SPARE - 1) % SPARE];
              end
              if (refill) begin
                read_at[m] <= read_at[(m + SPARE - 1) % SPARE];
              end
            end
          end
        end

        assign refill    = release_slot[k] && (stored[k] > 3'd1);
        assign head_next = refill ? spare_out : snap_data[k*64 +: 64];
      end else begin : g_alone
        assign refill    = 1'b0;
        assign head_next = snap_data[k*64 +: 64];
      end

      assign head_take = refill || (store[k] && (tail[k] == 3'd0));

      csu_clock_gate u_gate (
        .clk       (clk),
        .enable    (head_take),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_q <= head_next;
      end

      assign buffer_data[k] = head_q;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The first slot of a closing group is written over in its closing cycle
    first_slot_room: assert property (@(posedge clk) disable iff (!rst_n)
      buffer_close |-> room_slot[0]);

    queue_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      queue_push |-> (queue_fill != 3'(QUEUE)) || queue_take);

    // A picked member is at the head of its slot queue
    for (genvar k = 0; k < DEPTH; k++) begin : g_check
      member_at_head: assert property (@(posedge clk) disable iff (!rst_n)
        pair_load && (first_i[k] || first_j[k]) && !(patch_live && patch_slot[k])
        |-> held[k] && (stored[k] != 3'd0));
    end

  end

  // ==========================================================================
  // Pair register
  // ==========================================================================

  logic [63:0] select_i;
  logic [47:0] select_j;
  logic        pair_clk;
  logic [63:0] pair_member_i;
  logic [47:0] pair_member_j;
  logic [4:0]  pair_count;

  // The pair register takes the members' data, not their slots, so the next
  // group can load the buffer in the cycle its last pair is picked. Members
  // patched in this cycle are not in their banks yet.
  always_comb begin
    select_i = '0;
    select_j = '0;
    for (int k = 0; k < DEPTH; k++) begin
      select_i = select_i | (buffer_data[k] & {64{first_i[k]}});
      select_j = select_j | (buffer_data[k][47:0] & {48{first_j[k]}});
    end
    if (patch_live && |(patch_slot & first_i)) begin
      select_i = (|(patch_high & first_i)) ? s1_data[127:64] : s1_data[63:0];
    end
    if (patch_live && |(patch_slot & first_j)) begin
      select_j = (|(patch_high & first_j)) ? s1_data[111:64] : s1_data[47:0];
    end
  end

  csu_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_member_i <= select_i;
    pair_member_j <= select_j;
    pair_count    <= buffer_count;
  end

  // ==========================================================================
  // Room for a closing group
  // ==========================================================================

  assign slot_hold = slot_hold_q;

  // A tracker record has no place to wait, so its group needs the buffer
  // idle and room in the queue for every record in flight
  logic tracker_room;

  assign tracker_room = !buffer_fresh && !buffer_active && !pair_valid && !groups_waiting
                        && ((3'(rec_queued) + 3'(s1_close) + 3'(s2_close)) <= 3'd1);
  assign room         = (policy == 2'd1) ? (queue_room && first_free) : tracker_room;

  // ==========================================================================
  // Record out
  // ==========================================================================

  // The tracker's time difference comes from a register, so the two sources
  // share no subtractor behind the select
  logic [15:0] pair_dt;

  assign pair_dt = pair_member_j[47:32] - pair_member_i[47:32];

  always_comb begin
    if (tracker_record) begin
      rec_valid   = 1'b1;
      rec_first   = 1'b1;
      rec_blocked = 1'b0;
      rec_data    = make_record(s2_first, s2_dt, s2_second, s2_count);
    end else begin
      rec_valid   = pair_valid;
      rec_first   = pair_first;
      rec_blocked = pair_blocked;
      rec_data    = make_record(pair_member_i, pair_dt, pair_member_j[31:0], pair_count);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  tracker_room_kept: assert property (@(posedge clk) disable iff (!rst_n)
    tracker_record |-> rec_ready);

  // A load never drops a pair of the group before
  buffer_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    (buffer_load || queue_take) |-> buffer_room && !(buffer_active && pairs_remain));

  record_collision: assert property (@(posedge clk) disable iff (!rst_n)
    tracker_record |-> !pair_valid);

  patch_in_last_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !DELAYED && patch_0 |-> s1_slot[3:0] == 4'(DEPTH - 1));

endmodule
