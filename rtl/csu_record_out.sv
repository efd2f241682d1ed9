// ----------------------------------------------------------------------------
// csu_record_out.sv : record queues and coincidence output port
// ----------------------------------------------------------------------------

module csu_record_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prompt_valid,
  input  logic [127:0] prompt_data,
  input  logic         prompt_first,
  output logic         prompt_ready,
  output logic [1:0]   prompt_count,
  output logic         prompt_later,

  input  logic         delayed_valid,
  input  logic [127:0] delayed_data,
  input  logic         delayed_first,
  output logic         delayed_ready,
  output logic [1:0]   delayed_count,
  output logic         delayed_later,
  output logic         stalled,

  output logic [127:0] coinc_data,
  output logic         coinc_valid,
  input  logic         coinc_ready
);

  // ==========================================================================
  // Record queues, two entries a window
  // ==========================================================================

  logic [127:0] queue_data  [2][2];
  logic [1:0]   queue_first [2];
  logic [2:0]   queue_wait  [2][2];
  logic [1:0]   queue_count [2];

  logic [1:0]   push;
  logic [1:0]   pop;
  logic [127:0] push_data   [2];
  logic [1:0]   push_first;

  assign push_data[0]  = prompt_data;
  assign push_data[1]  = delayed_data;
  assign push_first[0] = prompt_first;
  assign push_first[1] = delayed_first;
  assign prompt_ready  = queue_count[0] != 2'd2;
  assign delayed_ready = queue_count[1] != 2'd2;
  assign push[0]       = prompt_valid && prompt_ready;
  assign push[1]       = delayed_valid && delayed_ready;

  for (genvar w = 0; w < 2; w++) begin : g_queue
    logic [1:0] count_after_pop;

    assign count_after_pop = queue_count[w] - {1'b0, pop[w]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[w]   <= '0;
        queue_first[w]   <= '0;
        queue_wait[w][0] <= '0;
        queue_wait[w][1] <= '0;
      end else begin
        queue_count[w] <= count_after_pop + {1'b0, push[w]};
        for (int e = 0; e < 2; e++) begin
          if (queue_wait[w][e] != 3'd7) begin
            queue_wait[w][e] <= queue_wait[w][e] + 3'd1;
          end
        end
        if (pop[w]) begin
          queue_first[w][0] <= queue_first[w][1];
          queue_wait[w][0]  <= (queue_wait[w][1] == 3'd7) ? 3'd7 : queue_wait[w][1] + 3'd1;
        end
        if (push[w]) begin
          queue_first[w][count_after_pop[0]] <= push_first[w];
          queue_wait[w][count_after_pop[0]]  <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop[w]) begin
        queue_data[w][0] <= queue_data[w][1];
      end
      if (push[w]) begin
        queue_data[w][count_after_pop[0]] <= push_data[w];
      end
    end
  end

  assign prompt_count   = queue_count[0];
  assign delayed_count  = queue_count[1];
  assign prompt_later   = ((queue_count[0] != 2'd0) && !queue_first[0][0])
                        || ((queue_count[0] == 2'd2) && !queue_first[0][1]);
  assign delayed_later  = ((queue_count[1] != 2'd0) && !queue_first[1][0])
                        || ((queue_count[1] == 2'd2) && !queue_first[1][1]);

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // First records go before later records of a multiple, the older first
  // record before the younger, and later records take turns.
  logic         head_valid [2];
  logic         head_first [2];
  logic         pick_prompt;
  logic         up_ready;
  logic         send;
  logic         turn_delayed;
  logic [127:0] send_data;
  logic         send_first;
  logic [3:0]   send_age;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      head_valid[w] = queue_count[w] != 2'd0;
      head_first[w] = queue_first[w][0];
    end

    if (!head_valid[1]) begin
      pick_prompt = 1'b1;
    end else if (!head_valid[0]) begin
      pick_prompt = 1'b0;
    end else if (head_first[0] != head_first[1]) begin
      pick_prompt = head_first[0];
    end else if (head_first[0]) begin
      pick_prompt = queue_wait[0][0] >= queue_wait[1][0];
    end else begin
      pick_prompt = !turn_delayed;
    end

    send       = up_ready && (head_valid[0] || head_valid[1]);
    pop[0]     = send && pick_prompt;
    pop[1]     = send && !pick_prompt;
    send_data  = pick_prompt ? queue_data[0][0] : queue_data[1][0];
    send_first = pick_prompt ? head_first[0] : head_first[1];
    send_age   = {1'b0, pick_prompt ? queue_wait[0][0] : queue_wait[1][0]} + 4'd4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_delayed <= 1'b0;
    end else if (send && !send_first) begin
      turn_delayed <= pick_prompt;
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  // coinc_ready reaches only the output register's enable and the skid
  // select. The queues see the skid state, a registered form of it.
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_first;
  logic [3:0]   out_age;
  logic [127:0] skid_data;
  logic         skid_valid;
  logic         skid_first;
  logic [3:0]   skid_age;
  logic         load;

  assign up_ready = !skid_valid;
  assign load     = !out_valid || coinc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_age    <= '0;
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_age   <= '0;
    end else begin
      if (load) begin
        out_valid  <= skid_valid || send;
        out_first  <= skid_valid ? skid_first : send_first;
        out_age    <= skid_valid ? ((skid_age == 4'd15) ? 4'd15 : skid_age + 4'd1) : send_age;
        skid_valid <= 1'b0;
      end else begin
        if (out_age != 4'd15) begin
          out_age <= out_age + 4'd1;
        end
        if (send) begin
          skid_valid <= 1'b1;
          skid_first <= send_first;
          skid_age   <= send_age;
        end
      end
      if (skid_valid && !load && (skid_age != 4'd15)) begin
        skid_age <= skid_age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : send_data;
    end
    if (!load && send) begin
      skid_data <= send_data;
    end
  end

  assign coinc_data  = out_data;
  assign coinc_valid = out_valid;

  // ==========================================================================
  // Port stall
  // ==========================================================================

  // A first record loads at the latest one cycle after it reaches its queue.
  // Windows stop closing while one is later than that or the port held off
  // in the last cycle, so old records never crowd out new ones.
  logic ready_q;
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= coinc_ready;
    end
  end

  always_comb begin
    late = 1'b0;
    for (int w = 0; w < 2; w++) begin
      for (int e = 0; e < 2; e++) begin
        if ((queue_count[w] > 2'(e)) && queue_first[w][e] && (queue_wait[w][e] >= 3'd2)) begin
          late = 1'b1;
        end
      end
    end
  end

  assign stalled = !ready_q || late;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [3:0] ready_streak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_streak <= '0;
    end else if (!coinc_ready) begin
      ready_streak <= '0;
    end else if (ready_streak != 4'd15) begin
      ready_streak <= ready_streak + 4'd1;
    end
  end

  // A first record leaves within five cycles of the single that closed its
  // group, whenever coinc_ready has been high all that time
  first_record_bound: assert property (@(posedge clk) disable iff (!rst_n)
    coinc_valid && coinc_ready && out_first && (ready_streak >= out_age) |-> out_age <= 4'd5);

  // A window closes no group while its own later records wait, so a first
  // record never queues behind one
  prompt_order: assert property (@(posedge clk) disable iff (!rst_n)
    (queue_count[0] == 2'd2) && queue_first[0][1] |-> queue_first[0][0]);

  delayed_order: assert property (@(posedge clk) disable iff (!rst_n)
    (queue_count[1] == 2'd2) && queue_first[1][1] |-> queue_first[1][0]);

endmodule
