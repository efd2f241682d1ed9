// ----------------------------------------------------------------------------
// csu_merge_node.sv : two-input time-ordered merge
// ----------------------------------------------------------------------------

module csu_merge_node #(
  parameter bit ROOT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [63:0] in0_data,
  input  logic        in0_valid,
  input  logic        in0_idle,
  output logic        in0_ready,
  input  logic [63:0] in1_data,
  input  logic        in1_valid,
  input  logic        in1_idle,
  output logic        in1_ready,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_idle,
  input  logic        out_ready,
  input  logic [31:0] restart_ticks,
  output logic        out_restart,
  output logic        late_drop
);

  logic [63:0] in_data  [2];
  logic [1:0]  in_valid;
  logic [1:0]  in_ready;
  logic [1:0]  push;
  logic [63:0] first    [2];
  logic [63:0] second   [2];
  logic [1:0]  has_first;
  logic [1:0]  has_second;
  logic [1:0]  has_first_next;
  logic [1:0]  has_second_next;
  logic [1:0]  take;
  logic        zero_wins;
  logic        out_free;
  logic        any_take;
  logic        drop;
  logic        emit;
  logic        restart;
  logic        out_valid_next;
  logic [63:0] chosen;

  assign in_data[0]  = in0_data;
  assign in_data[1]  = in1_data;
  assign in_valid[0] = in0_valid;
  assign in_valid[1] = in1_valid;
  assign in0_ready   = in_ready[0];
  assign in1_ready   = in_ready[1];
  assign push        = in_valid & in_ready;

  // Two candidates an input
  // The node compares the first candidates while the second ones wait, so a
  // pop never has to reach back to the sender in the same cycle.
  for (genvar k = 0; k < 2; k++) begin : g_input
    always_comb begin
      has_first_next[k]  = has_first[k];
      has_second_next[k] = has_second[k];
      if (take[k]) begin
        has_first_next[k]  = has_second[k] || push[k];
        has_second_next[k] = has_second[k] && push[k];
      end else if (push[k]) begin
        has_first_next[k]  = 1'b1;
        has_second_next[k] = has_first[k];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        has_first[k]  <= 1'b0;
        has_second[k] <= 1'b0;
        in_ready[k]   <= 1'b0;
      end else if (flush) begin
        has_first[k]  <= 1'b0;
        has_second[k] <= 1'b0;
        in_ready[k]   <= 1'b1;
      end else begin
        has_first[k]  <= has_first_next[k];
        has_second[k] <= has_second_next[k];
        in_ready[k]   <= !has_second_next[k];
      end
    end

    always_ff @(posedge clk) begin
      if (take[k]) begin
        first[k] <= has_second[k] ? second[k] : in_data[k];
      end else if (push[k] && !has_first[k]) begin
        first[k] <= in_data[k];
      end
      if (push[k] && (take[k] ? has_second[k] : has_first[k])) begin
        second[k] <= in_data[k];
      end
    end
  end

  // Decision
  // Equal timestamps go to input 0. An input without a candidate blocks the
  // node unless its sender is idle.
  assign zero_wins = !($signed(first[1][63:32] - first[0][63:32]) < 0);
  assign out_free   = !out_valid || out_ready;

  always_comb begin
    take = 2'b00;
    if (out_free) begin
      if (has_first[0] && has_first[1]) begin
        take[0] = zero_wins;
        take[1] = !zero_wins;
      end else if (has_first[0]) begin
        take[0] = in1_idle;
      end else if (has_first[1]) begin
        take[1] = in0_idle;
      end
    end
  end

  assign any_take = |take;
  assign chosen   = take[1] ? first[1] : first[0];

  // Output register
  assign emit           = any_take && !drop;
  assign out_valid_next = emit || (out_valid && !out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_idle    <= 1'b0;
      out_restart <= 1'b0;
      late_drop   <= 1'b0;
    end else if (flush) begin
      out_valid   <= 1'b0;
      out_idle    <= 1'b0;
      out_restart <= 1'b0;
      late_drop   <= 1'b0;
    end else begin
      out_valid   <= out_valid_next;
      out_idle    <= in0_idle && in1_idle && !(|has_first_next) && !out_valid_next;
      out_restart <= emit ? restart : (out_restart && !out_ready);
      late_drop   <= any_take && drop;
    end
  end

  // A dropped single may load the data register, since the valid bit stays low
  always_ff @(posedge clk) begin
    if (any_take) begin
      out_data <= chosen;
    end
  end

  // Reference and late-single drop
  if (ROOT) begin : g_root
    logic [31:0] reference;
    logic        reference_valid;
    logic        restart_armed;
    logic [1:0]  older;
    logic [1:0]  far;

    // Both candidates are classified in parallel with the merge compare.
    // The test against restart_ticks uses reference - ts - restart_ticks - 1
    // in one three-input sum to keep the two carry chains out of series.
    for (genvar k = 0; k < 2; k++) begin : g_class
      logic [31:0] timestamp;
      logic [2:0]  excess;

      assign timestamp = first[k][63:32];
      assign excess    = 3'(({3'b000, reference} + ~{3'b000, timestamp} + ~{3'b000, restart_ticks} + 35'd1) >> 32);
      assign older[k]  = $signed(timestamp - reference) < 0;
      assign far[k]    = (reference < timestamp) ? (excess == 3'b111) : !excess[2];
    end

    assign drop    = reference_valid && older[take[1]] && !far[take[1]];
    assign restart = reference_valid ? (older[take[1]] && far[take[1]]) : restart_armed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reference       <= 32'd0;
        reference_valid <= 1'b0;
        restart_armed   <= 1'b0;
      end else if (flush) begin
        reference       <= 32'd0;
        reference_valid <= 1'b0;
        restart_armed   <= 1'b1;
      end else if (emit) begin
        reference       <= chosen[63:32];
        reference_valid <= 1'b1;
        restart_armed   <= 1'b0;
      end
    end

    // Time order against the last single passed
    assert property (@(posedge clk) disable iff (!rst_n || flush)
      (emit && reference_valid && !restart) |-> !($signed(chosen[63:32] - reference) < 0));
  end else begin : g_plain
    assign drop    = 1'b0;
    assign restart = 1'b0;
  end

endmodule
