// ----------------------------------------------------------------------------
// csu_window.sv : sliding coincidence window and pair-valid matrix
// ----------------------------------------------------------------------------

module csu_window
  import csu_pkg::*;
#(
  parameter bit DELAYED = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [14:0]                          window_width,
  input  logic [4:0]                           ring_min,
  input  logic [11:0]                          energy_low,
  input  logic [11:0]                          energy_high,

  input  logic                                 hold,
  input  logic                                 close_allowed,
  input  logic [WINDOW_DEPTH-1:0]              slot_hold,
  input  logic                                 close_request,

  input  logic [1:0]                           in_valid,
  input  logic [127:0]                         in_data,
  input  logic [1:0]                           in_delayed,
  input  logic                                 in_restart,
  output logic [1:0]                           in_take,

  output logic                                 may_close,
  output logic                                 group_open,
  output logic [31:0]                          newest_ts,
  output logic                                 newest_valid,

  output logic                                 single_entered,
  output logic                                 energy_reject,
  output logic                                 restart_taken,
  output logic                                 overflow,
  output logic                                 multiple_closed,

  output logic                                 snap_close,
  output logic [4:0]                           snap_count,
  output logic [WINDOW_DEPTH*64-1:0]           snap_data,
  output logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] snap_pairs,

  output logic [1:0]                           s1_member,
  output logic [1:0]                           s1_opened,
  output logic [127:0]                         s1_data,
  output logic [7:0]                           s1_slot,
  output logic [2*WINDOW_DEPTH-1:0]            s1_row,
  output logic [1:0]                           s1_partner,
  output logic [7:0]                           s1_partner_slot,
  output logic [127:0]                         s1_partner_data,
  output logic                                 s1_close,
  output logic [1:0]                           s1_close_pos,
  output logic [4:0]                           s1_close_count
);

  localparam int DEPTH = WINDOW_DEPTH;

  // ==========================================================================
  // Window entries
  // ==========================================================================

  logic [63:0]      entry_data    [DEPTH];
  logic [DEPTH-1:0] entry_delayed;
  logic [DEPTH-1:0] pair_row      [DEPTH];
  logic [DEPTH-1:0] dom_row       [DEPTH];
  logic [4:0]       count;
  logic             group_pair;

  // Bit i of pair_row[j] marks members i < j as a valid pair, and bit i of
  // dom_row[j] marks member i as having at least the energy of member j

  function automatic logic pair_ok(
    input logic [19:0] later_ts,
    input logic [4:0]  later_module,
    input logic [19:0] earlier_ts,
    input logic [4:0]  earlier_module,
    input logic [14:0] width,
    input logic [4:0]  rmin
  );
    logic [19:0] dt;
    logic [4:0]  dm;
    logic [5:0]  upper;
    // Members of one group lie within 15 window widths of each other, so
    // 20 bits of the difference are exact
    dt    = later_ts - earlier_ts;
    dm    = later_module - earlier_module;
    upper = 6'd32 - {1'b0, rmin};
    return (dt <= {5'd0, width}) && (dm >= rmin) && ({1'b0, dm} <= upper);
  endfunction

  function automatic logic is_far(
    input logic [31:0] later_ts,
    input logic [31:0] earlier_ts,
    input logic [14:0] width
  );
    logic [31:0] diff;
    diff = later_ts - earlier_ts;
    return $signed(diff) > $signed({17'd0, width});
  endfunction

  // ==========================================================================
  // Lane compares
  // ==========================================================================

  logic [63:0]      lane_data [2];
  logic [DEPTH-1:0] lane_pair [2];
  logic [DEPTH-1:0] lane_ge   [2];
  logic             pair_10;
  logic             ge_10;
  logic             energy_ok;
  logic             far_0;
  logic             far_1;

  assign lane_data[0] = in_data[63:0];
  assign lane_data[1] = in_data[127:64];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        lane_pair[l][i] = pair_ok(lane_data[l][51:32], lane_data[l][7:3],
                                  entry_data[i][51:32], entry_data[i][7:3], window_width, ring_min)
                          && (5'(i) < count)
                          && (!DELAYED || (entry_delayed[i] && !in_delayed[l]));
        lane_ge[l][i]   = entry_data[i][19:8] >= lane_data[l][19:8];
      end
    end
    energy_ok = DELAYED || ((lane_data[0][19:8] >= energy_low) && (lane_data[0][19:8] <= energy_high));
    pair_10   = pair_ok(lane_data[1][51:32], lane_data[1][7:3],
                        lane_data[0][51:32], lane_data[0][7:3], window_width, ring_min)
                && (!DELAYED || (in_delayed[0] && !in_delayed[1]));
    ge_10     = lane_data[0][19:8] >= lane_data[1][19:8];
    far_0     = is_far(lane_data[0][63:32], newest_ts, window_width);
    far_1     = is_far(lane_data[1][63:32], lane_data[0][63:32], window_width);
  end

  // ==========================================================================
  // Group rule
  // ==========================================================================

  logic       take_0;
  logic       take_1;
  logic       restart_0;
  logic       enter_0;
  logic       open_0;
  logic       join_0;
  logic       overflow_0;
  logic       open_1;
  logic       join_1;
  logic       overflow_1;
  logic       idle_close;
  logic       close_before;
  logic       close_after_0;
  logic [4:0] count_0;
  logic [4:0] count_0_after;
  logic [4:0] count_1;
  logic [4:0] count_next;
  logic [3:0] slot_0;
  logic [3:0] slot_1;
  logic       close_valid;
  logic [1:0] close_pos;
  logic [4:0] close_count;

  // With close_allowed low lane 0 stops only at a single that would close a
  // group with a valid pair or fill the window. A filling single is held
  // whatever its own pairs, which keeps the lane compares out of in_take.
  logic restarting;
  logic fills;
  logic closes_record;
  logic writes_held;
  logic idle_wait;
  logic idle_seen;

  // An idle close that the record path refuses stays pending, and no single
  // enters until it is taken, so the group closes as it stood at the idle
  assign idle_seen = close_request || idle_wait;

  always_comb begin
    restarting    = !DELAYED && in_restart;
    fills         = energy_ok && !far_0 && !restarting && (count == 5'(DEPTH - 1));
    closes_record = (group_pair && (restarting || (energy_ok && far_0))) || fills;
    writes_held   = slot_hold[count[2:0]] && energy_ok && ((count == 5'd0) || (!far_0 && !restarting));
    take_0        = in_valid[0] && !hold && !idle_wait && !writes_held && (close_allowed || !closes_record);
    take_1        = DELAYED && in_valid[1] && take_0 && (close_allowed || (count == 5'd0));
    restart_0 = take_0 && restarting;
    enter_0   = take_0 && energy_ok;

    open_0        = enter_0 && ((count == 5'd0) || far_0 || restart_0);
    join_0        = enter_0 && !open_0;
    close_before  = (open_0 && (count != 5'd0)) || (restart_0 && !enter_0);
    overflow_0    = join_0 && (count + 5'd1 == 5'(DEPTH));
    count_0       = open_0 ? 5'd1 : (join_0 ? count + 5'd1 : (restart_0 ? 5'd0 : count));
    count_0_after = overflow_0 ? 5'd0 : count_0;

    open_1        = take_1 && ((count_0_after == 5'd0) || far_1);
    join_1        = take_1 && !open_1;
    close_after_0 = open_1 && (count_0_after != 5'd0);
    overflow_1    = join_1 && (count_0_after + 5'd1 == 5'(DEPTH));
    count_1       = open_1 ? 5'd1 : (join_1 ? count_0_after + 5'd1 : count_0_after);
    count_next    = overflow_1 ? 5'd0 : count_1;

    idle_close = !take_0 && idle_seen && (count != 5'd0)
                 && (close_allowed || (count < 5'd2) || !group_pair);

    slot_0 = open_0 ? 4'd0 : count[3:0];
    slot_1 = open_1 ? 4'd0 : count_0_after[3:0];

    // At most one group of two or more closes in a cycle
    close_valid = 1'b0;
    close_pos   = 2'd0;
    close_count = count;
    if ((close_before || idle_close) && (count >= 5'd2)) begin
      close_valid = 1'b1;
      close_pos   = 2'd0;
      close_count = count;
    end else if (overflow_0 || (close_after_0 && (count_0_after >= 5'd2))) begin
      close_valid = 1'b1;
      close_pos   = 2'd1;
      close_count = count_0;
    end else if (overflow_1) begin
      close_valid = 1'b1;
      close_pos   = 2'd2;
      close_count = count_1;
    end
  end

  assign in_take[0] = take_0;
  assign in_take[1] = take_1;

  // ==========================================================================
  // Partner selection for the running best pair
  // ==========================================================================

  logic [DEPTH-1:0] row_0;
  logic [DEPTH-1:0] row_1;
  logic [DEPTH-1:0] ge_1_row;
  logic [DEPTH-1:0] best_0;
  logic [DEPTH-1:0] best_1;
  logic [DEPTH-1:0] s0_at;
  logic [63:0]      partner_0;
  logic [63:0]      partner_1;
  logic [3:0]       partner_slot_0;
  logic [3:0]       partner_slot_1;
  logic             beats;

  // Lane 1 sees lane 0 as the member in slot_0 of its own group
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      row_0[i]       = join_0 && lane_pair[0][i];
      row_1[i]       = join_1 && (open_0 ? ((i == 0) && pair_10)
                                         : (lane_pair[1][i] || ((4'(i) == slot_0) && enter_0 && pair_10)));
      s0_at[i]       = (4'(i) == slot_0) && enter_0;
      ge_1_row[i]    = s0_at[i] ? ge_10 : lane_ge[1][i];
    end

    // Highest energy wins, ties to the lower slot
    for (int i = 0; i < DEPTH; i++) begin
      best_0[i] = row_0[i];
      best_1[i] = row_1[i];
      for (int k = 0; k < DEPTH; k++) begin
        if (k < i) begin
          beats = !dom_row[i][k];
          if (row_0[k] && !beats) best_0[i] = 1'b0;
          beats = s0_at[i] ? !lane_ge[0][k] : !dom_row[i][k];
          if (row_1[k] && !beats) best_1[i] = 1'b0;
        end else if (k > i) begin
          beats = dom_row[k][i];
          if (row_0[k] && !beats) best_0[i] = 1'b0;
          beats = s0_at[k] ? lane_ge[0][i] : dom_row[k][i];
          if (row_1[k] && !beats) best_1[i] = 1'b0;
        end
      end
    end

    partner_0      = '0;
    partner_1      = lane_data[0] & {64{|(best_1 & s0_at)}};
    partner_slot_0 = '0;
    partner_slot_1 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      partner_0      = partner_0 | (entry_data[i] & {64{best_0[i]}});
      partner_1      = partner_1 | (entry_data[i] & {64{best_1[i] && !s0_at[i]}});
      partner_slot_0 = partner_slot_0 | (4'(i) & {4{best_0[i]}});
      partner_slot_1 = partner_slot_1 | (4'(i) & {4{best_1[i]}});
    end
  end

  // ==========================================================================
  // Groups with a valid pair
  // ==========================================================================

  logic pair_after_0;
  logic pair_after_1;
  logic close_record;

  always_comb begin
    pair_after_0 = (open_0 ? 1'b0 : group_pair) || (|row_0);
    pair_after_1 = (open_1 ? 1'b0 : pair_after_0) || (|row_1);
    case (close_pos)
      2'd0:    close_record = close_valid && group_pair;
      2'd1:    close_record = close_valid && pair_after_0;
      default: close_record = close_valid && pair_after_1;
    endcase
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  logic [DEPTH-1:0] slot_write;
  logic [63:0]      slot_wdata    [DEPTH];
  logic [DEPTH-1:0] slot_wdelayed;
  logic [DEPTH-1:0] slot_wpair    [DEPTH];
  logic [DEPTH-1:0] slot_wdom     [DEPTH];
  logic             member_0;
  logic             member_1;

  assign member_0 = open_0 || join_0;
  assign member_1 = open_1 || join_1;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_write[k]    = (member_0 && (slot_0 == 4'(k))) || (member_1 && (slot_1 == 4'(k)));
      slot_wdata[k]    = lane_data[0];
      slot_wdelayed[k] = in_delayed[0];
      slot_wpair[k]    = '0;
      slot_wdom[k]     = '0;
      if (member_1 && (slot_1 == 4'(k))) begin
        slot_wdata[k]    = lane_data[1];
        slot_wdelayed[k] = in_delayed[1];
        for (int i = 0; i < k; i++) begin
          slot_wpair[k][i] = row_1[i];
          slot_wdom[k][i]  = ge_1_row[i];
        end
      end else begin
        for (int i = 0; i < k; i++) begin
          slot_wpair[k][i] = row_0[i];
          slot_wdom[k][i]  = lane_ge[0][i];
        end
      end
    end
  end

  // Each slot's bank is loaded through its own clock gate
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic             slot_clk;
    logic [63:0]      data_q;
    logic             delayed_q;
    logic [DEPTH-1:0] pair_q;
    logic [DEPTH-1:0] dom_q;

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q    <= slot_wdata[k];
      delayed_q <= slot_wdelayed[k];
      pair_q    <= slot_wpair[k];
      dom_q     <= slot_wdom[k];
    end

    assign entry_data[k]    = data_q;
    assign entry_delayed[k] = delayed_q;
    assign pair_row[k]      = pair_q;
    assign dom_row[k]       = dom_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      group_pair   <= 1'b0;
      idle_wait    <= 1'b0;
      newest_ts    <= '0;
      newest_valid <= 1'b0;
    end else begin
      count      <= idle_close ? 5'd0 : count_next;
      idle_wait  <= idle_seen && !take_0 && !idle_close && (count != 5'd0);
      group_pair <= !idle_close && (count_next > 5'd1)
                    && (take_1 ? pair_after_1 : (take_0 ? pair_after_0 : group_pair));
      if (member_1) begin
        newest_ts    <= lane_data[1][63:32];
        newest_valid <= 1'b1;
      end else if (member_0 || restart_0) begin
        newest_ts    <= lane_data[0][63:32];
        newest_valid <= 1'b1;
      end
    end
  end

  assign may_close  = ((count >= 5'd2) && group_pair) || (count == 5'(DEPTH - 1));
  assign group_open = count != 5'd0;

  // ==========================================================================
  // Group snapshot for the multiple buffer
  // ==========================================================================

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      snap_data[j*64 +: 64]       = entry_data[j];
      snap_pairs[j*DEPTH +: DEPTH] = (5'(j) < count) ? pair_row[j] : '0;
    end
  end

  assign snap_close = close_record;
  assign snap_count = close_count;

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_member      <= '0;
      s1_opened      <= '0;
      s1_partner     <= '0;
      s1_close       <= 1'b0;
      s1_close_pos   <= '0;
      s1_close_count <= '0;
      s1_slot        <= '0;
      s1_row         <= '0;
    end else begin
      s1_member      <= {member_1, member_0};
      s1_opened      <= {open_1, open_0};
      s1_partner     <= {|row_1, |row_0};
      s1_close       <= close_record;
      s1_close_pos   <= close_pos;
      s1_close_count <= close_count;
      s1_slot        <= {slot_1, slot_0};
      s1_row         <= {row_1, row_0};
    end
  end

  always_ff @(posedge clk) begin
    s1_data         <= {lane_data[1], lane_data[0]};
    s1_partner_slot <= {partner_slot_1, partner_slot_0};
  end

  // The delayed window takes the partner's data from the entries one cycle
  // late, to keep the partner select out of the lane compares. The entries
  // still hold it then, as a lane 1 partner in slot_0 is lane 0 itself,
  // written there in cycle 0. Only slot 0 can be lost, to a lane 1 that
  // opens the next group, so its earlier content is kept for lane 0.
  if (DELAYED) begin : g_late_partner
    logic [DEPTH-1:0] pick_0;
    logic [DEPTH-1:0] pick_1;
    logic [63:0]      slot_0_before;
    logic [63:0]      late_0;
    logic [63:0]      late_1;

    always_ff @(posedge clk) begin
      pick_0        <= best_0;
      pick_1        <= best_1;
      slot_0_before <= entry_data[0];
    end

    always_comb begin
      late_0 = slot_0_before & {64{pick_0[0]}};
      late_1 = entry_data[0] & {64{pick_1[0]}};
      for (int i = 1; i < DEPTH; i++) begin
        late_0 = late_0 | (entry_data[i] & {64{pick_0[i]}});
        late_1 = late_1 | (entry_data[i] & {64{pick_1[i]}});
      end
    end

    assign s1_partner_data = {late_1, late_0};
  end else begin : g_early_partner
    always_ff @(posedge clk) begin
      s1_partner_data <= {partner_1, partner_0};
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign single_entered  = enter_0;
  assign energy_reject   = take_0 && !energy_ok;
  assign restart_taken   = restart_0;
  assign overflow        = overflow_0 || overflow_1;
  assign multiple_closed = close_valid && (close_count > 5'd2);

endmodule
