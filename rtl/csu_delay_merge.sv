// ----------------------------------------------------------------------------
// csu_delay_merge.sv : two oldest of delayed and prompt copies
// ----------------------------------------------------------------------------

module csu_delay_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic [1:0]   delayed_count,
  input  logic [127:0] delayed_data,
  input  logic [1:0]   delayed_released,
  input  logic         delayed_more,
  input  logic [8:0]   delayed_fill,
  output logic [1:0]   delayed_pop,

  input  logic [1:0]   prompt_count,
  input  logic [127:0] prompt_data,
  input  logic [17:0]  prompt_tag,
  output logic [1:0]   prompt_pop,

  output logic [1:0]   lane_valid,
  output logic [127:0] lane_data,
  output logic [1:0]   lane_delayed,
  input  logic [1:0]   lane_take,

  output logic         quiet
);

  logic [63:0] delayed_head [2];
  logic [63:0] prompt_head  [2];

  assign delayed_head[0] = delayed_data[63:0];
  assign delayed_head[1] = delayed_data[127:64];
  assign prompt_head[0]  = prompt_data[63:0];
  assign prompt_head[1]  = prompt_data[127:64];

  // A prompt copy goes first on equal timestamps, so the delayed window
  // sees every prompt copy of a tick before its delayed copies
  function automatic logic earlier(input logic [31:0] a_ts, input logic [31:0] b_ts);
    logic [31:0] diff;
    diff = a_ts - b_ts;
    return diff[31];
  endfunction

  // Tags lie between 8 behind and 256 ahead of the fill index, so the 9-bit
  // tag - index - 1 is below 256 exactly when the copy at index was written
  // before the tagged prompt copy
  function automatic logic written_before(input logic [8:0] index, input logic [8:0] tag);
    logic [8:0] diff;
    diff = tag + ~index;
    return diff < 9'd256;
  endfunction

  // ==========================================================================
  // Picks
  // ==========================================================================

  // A delayed copy that is not yet in the head queue could be older than a
  // prompt copy only if it was written before that prompt copy entered, so
  // a prompt copy waits only for copies older than its tag.
  logic        d0_ready;
  logic        d1_ready;
  logic        d0_unseen;
  logic        d1_unseen;
  logic        d0_blocked;
  logic        d1_blocked;
  logic        p1_blocked;
  logic        d0_first_p0;
  logic        d1_first_p0;
  logic        d0_first_p1;
  logic        p0_ready;
  logic        p1_ready;

  logic        pick_a_valid;
  logic        pick_a_delayed;
  logic [63:0] pick_a_data;
  logic        pick_b_valid;
  logic        pick_b_delayed;
  logic [63:0] pick_b_data;

  always_comb begin
    d0_ready    = (delayed_count != 2'd0) && delayed_released[0];
    d1_ready    = (delayed_count == 2'd2) && delayed_released[1];
    d0_unseen   = (delayed_count == 2'd0) && delayed_more;
    d1_unseen   = (delayed_count == 2'd1) && delayed_more;
    d0_blocked  = d0_unseen && written_before(delayed_fill, prompt_tag[8:0]);
    d1_blocked  = d1_unseen && written_before(delayed_fill, prompt_tag[8:0]);
    p1_blocked  = d0_unseen && written_before(delayed_fill, prompt_tag[17:9]);
    p0_ready    = prompt_count != 2'd0;
    p1_ready    = prompt_count == 2'd2;
    d0_first_p0 = earlier(delayed_head[0][63:32], prompt_head[0][63:32]);
    d1_first_p0 = earlier(delayed_head[1][63:32], prompt_head[0][63:32]);
    d0_first_p1 = earlier(delayed_head[0][63:32], prompt_head[1][63:32]);

    pick_a_valid   = 1'b0;
    pick_a_delayed = 1'b0;
    pick_a_data    = prompt_head[0];
    pick_b_valid   = 1'b0;
    pick_b_delayed = 1'b0;
    pick_b_data    = prompt_head[1];

    if (d0_ready && (!p0_ready || d0_first_p0)) begin
      pick_a_valid   = 1'b1;
      pick_a_delayed = 1'b1;
      pick_a_data    = delayed_head[0];
      if (d1_ready && (!p0_ready || d1_first_p0)) begin
        pick_b_valid   = 1'b1;
        pick_b_delayed = 1'b1;
        pick_b_data    = delayed_head[1];
      end else if (p0_ready && !d1_blocked) begin
        pick_b_valid = 1'b1;
        pick_b_data  = prompt_head[0];
      end
    end else if (p0_ready && !d0_blocked) begin
      pick_a_valid = 1'b1;
      pick_a_data  = prompt_head[0];
      if (d0_ready && (!p1_ready || d0_first_p1)) begin
        pick_b_valid   = 1'b1;
        pick_b_delayed = 1'b1;
        pick_b_data    = delayed_head[0];
      end else if (p1_ready && !p1_blocked) begin
        pick_b_valid = 1'b1;
        pick_b_data  = prompt_head[1];
      end
    end
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic        keep_0;
  logic        keep_1;
  logic        fill_0;
  logic        fill_1;
  logic        use_a;
  logic        use_b;

  // Lanes left over stay in order ahead of new picks
  always_comb begin
    keep_0 = lane_valid[0] && !lane_take[0];
    keep_1 = lane_valid[1] && !lane_take[1];
    fill_0 = !keep_0;
    fill_1 = !(keep_0 && keep_1);
    use_a  = pick_a_valid && (fill_1 || fill_0);
    use_b  = pick_b_valid && fill_0 && fill_1 && !keep_1;

    delayed_pop = 2'({1'b0, use_a && pick_a_delayed}) + 2'({1'b0, use_b && pick_b_delayed});
    prompt_pop  = 2'({1'b0, use_a && !pick_a_delayed}) + 2'({1'b0, use_b && !pick_b_delayed});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid   <= '0;
      lane_delayed <= '0;
    end else if (flush) begin
      lane_valid   <= '0;
      lane_delayed <= '0;
    end else if (keep_0) begin
      lane_valid[1]   <= keep_1 || use_a;
      lane_delayed[1] <= keep_1 ? lane_delayed[1] : pick_a_delayed;
    end else if (keep_1) begin
      lane_valid      <= {use_a, 1'b1};
      lane_delayed    <= {pick_a_delayed, lane_delayed[1]};
    end else begin
      lane_valid      <= {use_b, use_a};
      lane_delayed    <= {pick_b_delayed, pick_a_delayed};
    end
  end

  always_ff @(posedge clk) begin
    if (keep_0) begin
      if (!keep_1) begin
        lane_data[127:64] <= pick_a_data;
      end
    end else if (keep_1) begin
      lane_data <= {pick_a_data, lane_data[127:64]};
    end else begin
      lane_data <= {pick_b_data, pick_a_data};
    end
  end

  assign quiet = (lane_valid == 2'b00) && (prompt_count == 2'd0) && !d0_ready && !d0_unseen;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No prompt copy passes an unseen delayed copy written before it
  prompt_after_unseen: assert property (@(posedge clk) disable iff (!rst_n || flush)
    d0_unseen && (prompt_pop != 2'd0)
    |-> !written_before(delayed_fill, prompt_tag[8:0])
        && ((prompt_pop == 2'd1) || !written_before(delayed_fill, prompt_tag[17:9])));

  prompt_after_head: assert property (@(posedge clk) disable iff (!rst_n || flush)
    d1_unseen && (delayed_pop == 2'd1) && (prompt_pop == 2'd1) && pick_a_delayed
    |-> !written_before(delayed_fill, prompt_tag[8:0]));

endmodule
