// ----------------------------------------------------------------------------
// csu_record_out.sv : record queues and coincidence output port
// ----------------------------------------------------------------------------

module csu_record_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         prompt_valid,
  input  logic [127:0] prompt_data,
  input  logic         prompt_first,
  input  logic         prompt_blocked,
  output logic         prompt_ready,
  output logic [1:0]   prompt_count,
  output logic         prompt_stalled,

  input  logic         delayed_valid,
  input  logic [127:0] delayed_data,
  input  logic         delayed_first,
  output logic         delayed_ready,
  output logic [2:0]   delayed_count,
  output logic         delayed_later,
  input  logic         delayed_priority,

  output logic [127:0] coinc_data,
  output logic         coinc_valid,
  input  logic         coinc_ready
);

  localparam int PROMPT_DEPTH  = 2;
  localparam int DELAYED_DEPTH = 4;

  // ==========================================================================
  // Record queues
  // ==========================================================================

  logic [1:0]   push;
  logic [1:0]   pop;
  logic [1:0]   push_first;
  logic [1:0]   push_blocked;
  logic         held_before;
  logic [127:0] push_data    [2];
  logic         skid_valid;

  logic [127:0] head_data    [2];
  logic [1:0]   head_valid;
  logic [1:0]   head_first;
  logic [1:0]   head_blocked;
  logic [2:0]   head_wait    [2];
  logic [1:0]   second_valid;
  logic [2:0]   second_wait  [2];
  logic [2:0]   queue_count  [2];
  logic [1:0]   queue_ready;
  logic [1:0]   queue_later;
  logic [1:0]   queue_late;

  assign push_data[0]  = prompt_data;
  assign push_data[1]  = delayed_data;
  assign push_first[0] = prompt_first;
  assign push_first[1] = delayed_first;
  assign push[0]       = prompt_valid && queue_ready[0];
  assign push[1]       = delayed_valid && queue_ready[1];

  // Control bits shift towards the head, data stays in its slot
  for (genvar w = 0; w < 2; w++) begin : g_queue
    localparam int DEPTH = (w == 0) ? PROMPT_DEPTH : DELAYED_DEPTH;
    localparam int SLOTW = $clog2(DEPTH);

    logic [127:0]     data     [DEPTH];
    logic [DEPTH-1:0] first;
    logic [DEPTH-1:0] blocked;
    logic [2:0]       waited   [DEPTH];
    logic [2:0]       count;
    logic [2:0]       count_after_pop;
    logic [SLOTW-1:0] read_slot;
    logic [SLOTW-1:0] write_slot;
    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] earlier_held;
    logic [DEPTH-1:0] late_entry;

    assign count_after_pop = count - {2'b0, pop[w]};
    assign write_slot      = read_slot + SLOTW'(count);

    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        valid[e]      = count > 3'(e);
        late_entry[e] = valid[e] && first[e] && (waited[e] >= 3'd2);
      end
    end

    // An older record of either window that stays queued this cycle
    always_comb begin
      for (int e = 0; e < DEPTH; e++) begin
        earlier_held[e] = skid_valid
                          || (e >= 2)
                          || ((e == 1) && !pop[w])
                          || (head_valid[1-w] && !pop[1-w] && (head_wait[1-w] > waited[e]))
                          || (second_valid[1-w] && (second_wait[1-w] > waited[e]));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count     <= '0;
        read_slot <= '0;
        first     <= '0;
        blocked   <= '0;
        for (int e = 0; e < DEPTH; e++) begin
          waited[e] <= '0;
        end
      end else begin
        count <= count_after_pop + {2'b0, push[w]};
        if (pop[w]) begin
          read_slot <= read_slot + SLOTW'(1);
        end
        for (int e = 0; e < DEPTH; e++) begin
          if (pop[w] && (e + 1 < DEPTH)) begin
            first[e]   <= first[(e + 1) % DEPTH];
            blocked[e] <= blocked[(e + 1) % DEPTH] || earlier_held[(e + 1) % DEPTH];
            waited[e]  <= (waited[(e + 1) % DEPTH] == 3'd7) ? 3'd7 : waited[(e + 1) % DEPTH] + 3'd1;
          end else if (!pop[w]) begin
            blocked[e] <= blocked[e] || earlier_held[e];
            waited[e]  <= (waited[e] == 3'd7) ? 3'd7 : waited[e] + 3'd1;
          end
          if (push[w] && (count_after_pop == 3'(e))) begin
            first[e]   <= push_first[w];
            blocked[e] <= push_blocked[w];
            waited[e]  <= '0;
          end
        end
      end
    end

    // Each slot's bank is loaded through its own clock gate
    // A register of its own per slot, not an array element, since each is
    // written on its own gated clock
    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_data;

      csu_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[w] && (write_slot == SLOTW'(k))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= push_data[w];
      end

      assign data[k] = slot_data;
    end

    assign head_data[w]    = data[read_slot];
    assign head_valid[w]   = valid[0];
    assign head_first[w]   = first[0];
    assign head_blocked[w] = blocked[0];
    assign head_wait[w]    = waited[0];
    assign second_valid[w] = valid[1];
    assign second_wait[w]  = waited[1];
    assign queue_count[w]  = count;
    assign queue_ready[w]  = count != 3'(DEPTH);
    assign queue_later[w]  = |(valid & ~first);
    assign queue_late[w]   = |late_entry;

    // A first record queues behind a later one only when that record stayed
    // queued, which marks the first record as held
    for (genvar e = 1; e < DEPTH; e++) begin : g_order
      record_order: assert property (@(posedge clk) disable iff (!rst_n)
        valid[e] && first[e] && !first[e-1] |-> blocked[e]);
    end
  end

  assign prompt_ready  = queue_ready[0];
  assign delayed_ready = queue_ready[1];
  assign prompt_count  = queue_count[0][1:0];
  assign delayed_count = queue_count[1];
  assign delayed_later = queue_later[1];

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // First records go before later records of a multiple, the older first
  // record before the younger, and later records take turns. A delayed first
  // record that is already past its bound gives way to a prompt first record
  // that can still meet it, so the delayed backlog never delays the prompt.
  // With delayed_priority the delayed head goes before every prompt record
  // except a first record that no earlier record has held, which still has
  // to meet its bound. The prompt window then holds on its late first records
  // while the delayed window drains.
  logic         pick_prompt;
  logic         up_ready;
  logic         send;
  logic         turn_delayed;
  logic [127:0] send_data;
  logic         send_first;
  logic         send_blocked;
  logic [3:0]   send_age;

  always_comb begin
    if (!head_valid[1]) begin
      pick_prompt = 1'b1;
    end else if (!head_valid[0]) begin
      pick_prompt = 1'b0;
    end else if (delayed_priority && (!head_first[0] || head_blocked[0])) begin
      pick_prompt = 1'b0;
    end else if (head_first[0] != head_first[1]) begin
      pick_prompt = head_first[0];
    end else if (head_first[0]) begin
      pick_prompt = (head_wait[0] >= head_wait[1])
                    || ((head_wait[1] >= 3'd2) && (head_wait[0] < 3'd2));
    end else begin
      pick_prompt = !turn_delayed;
    end

    send         = up_ready && (head_valid[0] || head_valid[1]);
    pop[0]       = send && pick_prompt;
    pop[1]       = send && !pick_prompt;
    send_data    = pick_prompt ? head_data[0] : head_data[1];
    send_first   = pick_prompt ? head_first[0] : head_first[1];
    send_blocked = pick_prompt ? head_blocked[0] : head_blocked[1];
    send_age     = {1'b0, pick_prompt ? head_wait[0] : head_wait[1]} + 4'd4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_delayed <= 1'b0;
    end else if (send && !send_first) begin
      turn_delayed <= pick_prompt;
    end
  end

  delayed_priority_kept: assert property (@(posedge clk) disable iff (!rst_n)
    delayed_priority && head_valid[1] && pop[0] |-> head_first[0] && !head_blocked[0]);

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  // coinc_ready reaches only the output register's enable and the skid
  // select. The queues see the skid state, a registered form of it.
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_first;
  logic         out_blocked;
  logic [3:0]   out_age;
  logic [127:0] skid_data;
  logic         skid_first;
  logic         skid_blocked;
  logic [3:0]   skid_age;
  logic         load;

  assign up_ready = !skid_valid;
  assign load     = !out_valid || coinc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_blocked  <= 1'b0;
      out_age      <= '0;
      skid_valid   <= 1'b0;
      skid_first   <= 1'b0;
      skid_blocked <= 1'b0;
      skid_age     <= '0;
    end else begin
      if (load) begin
        out_valid   <= skid_valid || send;
        out_first   <= skid_valid ? skid_first : send_first;
        out_blocked <= skid_valid ? skid_blocked : send_blocked;
        out_age     <= skid_valid ? ((skid_age == 4'd15) ? 4'd15 : skid_age + 4'd1) : send_age;
        skid_valid  <= 1'b0;
      end else begin
        if (out_age != 4'd15) begin
          out_age <= out_age + 4'd1;
        end
        if (send) begin
          skid_valid   <= 1'b1;
          skid_first   <= send_first;
          skid_blocked <= send_blocked;
          skid_age     <= send_age;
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
  // Prompt stall
  // ==========================================================================

  // A prompt first record loads at the latest one cycle after it reaches its
  // queue. The prompt window stops closing while one is later than that or
  // the port held off in the last cycle, so old records never crowd out new
  // ones. Delayed records behind earlier ones do not stop it.
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= coinc_ready;
    end
  end

  assign prompt_stalled = !ready_q || queue_late[0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A record that reaches the queues is marked when an older record stayed
  // queued or in the skid in one of its cycles before it was sent, counted
  // from its close three cycles before it is queued. A prompt first record
  // whose group waited in the multiple buffer's queue comes marked already.
  logic       held;
  logic [1:0] held_past;
  logic [3:0] ready_streak;

  assign held         = skid_valid || ((4'(queue_count[0]) + 4'(queue_count[1])) > {3'd0, send});
  assign held_before  = held || (|held_past);
  assign push_blocked = {held_before, held_before || prompt_blocked};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_past    <= '0;
      ready_streak <= '0;
    end else begin
      held_past <= {held_past[0], held};
      if (!coinc_ready) begin
        ready_streak <= '0;
      end else if (ready_streak != 4'd15) begin
        ready_streak <= ready_streak + 4'd1;
      end
    end
  end

  // A first record leaves within five cycles of the single that closed its
  // group, whenever coinc_ready has been high all that time and no earlier
  // record of either window waited
  first_record_bound: assert property (@(posedge clk) disable iff (!rst_n)
    coinc_valid && coinc_ready && out_first && !out_blocked && (ready_streak >= out_age)
    |-> out_age <= 4'd5);

endmodule
