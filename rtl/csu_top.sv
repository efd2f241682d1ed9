// ----------------------------------------------------------------------------
// csu_top.sv : coincidence sorter top level
// ----------------------------------------------------------------------------

module csu_top
  import csu_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          link_clk,
  input  logic          link_rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic [1023:0] mod_data,
  input  logic [31:0]   mod_valid,
  output logic [31:0]   mod_ready,

  output logic [127:0]  coinc_data,
  output logic          coinc_valid,
  input  logic          coinc_ready,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  csu_cfg_t                 cfg;
  logic                     cfg_reload_pending;
  logic [NUM_COUNTERS-1:0]  counter_inc;
  logic [NUM_COUNTERS-1:0]  counter_inc_q;
  logic [3:0]               overflow_add_q;
  logic [1:0]               drop_add_q;
  logic [3:0]               delayed_overflows;

  // ==========================================================================
  // Registers, configuration transfer and counters
  // ==========================================================================

  csu_pkg::csu_cfg_t                   cfg_apb;
  logic                                cfg_write;
  logic                                cfg_busy;
  logic                                cfg_reloading;
  logic                                snapshot_write;
  logic                                snapshot_busy;
  logic                                snapshot_valid;
  logic [csu_pkg::NUM_COUNTERS*32-1:0] snapshot_data;
  logic                                apb_rst_n;
  logic                                core_ready;
  logic                                apb_ready;

  csu_apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .apb_rst_n      (apb_rst_n),
    .core_ready     (core_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_apb        (cfg_apb),
    .cfg_write      (cfg_write),
    .cfg_busy       (cfg_busy),
    .cfg_reloading  (cfg_reloading),
    .snapshot_write (snapshot_write),
    .snapshot_busy  (snapshot_busy),
    .snapshot_valid (snapshot_valid),
    .snapshot_data  (snapshot_data)
  );

  csu_cfg_sync u_cfg_sync (
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_rst_n          (apb_rst_n),
    .core_ready         (core_ready),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .apb_ready          (apb_ready),
    .cfg_apb            (cfg_apb),
    .cfg_write          (cfg_write),
    .cfg_busy           (cfg_busy),
    .cfg_reloading      (cfg_reloading),
    .cfg                (cfg),
    .cfg_reload_pending (cfg_reload_pending)
  );

  csu_counters u_counters (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .core_ready     (core_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_ready      (apb_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .counter_inc    (counter_inc_q),
    .overflow_add   (overflow_add_q),
    .drop_add       (drop_add_q),
    .snapshot_write (snapshot_write),
    .snapshot_busy  (snapshot_busy),
    .snapshot_valid (snapshot_valid),
    .snapshot_data  (snapshot_data)
  );

  // ==========================================================================
  // Core resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic link_run;
  logic flush;

  csu_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // A link reset reaches the core as a synchronous flush of the merge
  csu_sync #(
    .STAGES    (2),
    .RESET_VAL (1'b1)
  ) u_link_reset (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (link_rst_n),
    .q     (link_run)
  );

  assign flush = !link_run;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [63:0] part_data  [4];
  logic [3:0]  part_valid;
  logic [3:0]  part_idle;
  logic [3:0]  part_ready;
  logic [63:0] part_tagged [4];
  logic [15:0] part_scan_out;

  csu_part u_part0 (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .mod_data        (mod_data[255:0]),
    .mod_valid       (mod_valid[7:0]),
    .mod_ready       (mod_ready[7:0]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .str_data        (part_data[0]),
    .str_valid       (part_valid[0]),
    .str_idle        (part_idle[0]),
    .str_ready       (part_ready[0]),
    .cfg_idle_cycles (cfg.idle_cycles),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (part_scan_out[3:0])
  );

  csu_part u_part1 (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .mod_data        (mod_data[511:256]),
    .mod_valid       (mod_valid[15:8]),
    .mod_ready       (mod_ready[15:8]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .str_data        (part_data[1]),
    .str_valid       (part_valid[1]),
    .str_idle        (part_idle[1]),
    .str_ready       (part_ready[1]),
    .cfg_idle_cycles (cfg.idle_cycles),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (part_scan_out[7:4])
  );

  csu_part u_part2 (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .mod_data        (mod_data[767:512]),
    .mod_valid       (mod_valid[23:16]),
    .mod_ready       (mod_ready[23:16]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .str_data        (part_data[2]),
    .str_valid       (part_valid[2]),
    .str_idle        (part_idle[2]),
    .str_ready       (part_ready[2]),
    .cfg_idle_cycles (cfg.idle_cycles),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (part_scan_out[11:8])
  );

  csu_part u_part3 (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .mod_data        (mod_data[1023:768]),
    .mod_valid       (mod_valid[31:24]),
    .mod_ready       (mod_ready[31:24]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .str_data        (part_data[3]),
    .str_valid       (part_valid[3]),
    .str_idle        (part_idle[3]),
    .str_ready       (part_ready[3]),
    .cfg_idle_cycles (cfg.idle_cycles),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (part_scan_out[15:12])
  );

  // Partition number into the module field
  for (genvar p = 0; p < 4; p++) begin : g_tag
    assign part_tagged[p] = {part_data[p][63:8], 2'(p), part_data[p][5:0]};
  end

  // ==========================================================================
  // Top merge
  // ==========================================================================

  logic [63:0] merge_data  [2];
  logic [1:0]  merge_valid;
  logic [1:0]  merge_idle;
  logic [1:0]  merge_ready;
  logic [63:0] strip_data  [2];
  logic [1:0]  strip_valid;
  logic [1:0]  strip_idle;
  logic [1:0]  strip_ready;
  logic [63:0] root_data;
  logic        root_valid;
  logic        root_idle;
  logic        root_ready;
  logic        root_restart;
  logic        late_drop;

  csu_merge_node #(
    .ROOT (1'b0)
  ) u_merge_a (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush         (flush),
    .in0_data      (part_tagged[0]),
    .in0_valid     (part_valid[0]),
    .in0_idle      (part_idle[0]),
    .in0_ready     (part_ready[0]),
    .in1_data      (part_tagged[1]),
    .in1_valid     (part_valid[1]),
    .in1_idle      (part_idle[1]),
    .in1_ready     (part_ready[1]),
    .out_data      (merge_data[0]),
    .out_valid     (merge_valid[0]),
    .out_idle      (merge_idle[0]),
    .out_ready     (merge_ready[0]),
    .restart_ticks (cfg.restart_ticks),
    .out_restart   (),
    .late_drop     ()
  );

  csu_merge_node #(
    .ROOT (1'b0)
  ) u_merge_b (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush         (flush),
    .in0_data      (part_tagged[2]),
    .in0_valid     (part_valid[2]),
    .in0_idle      (part_idle[2]),
    .in0_ready     (part_ready[2]),
    .in1_data      (part_tagged[3]),
    .in1_valid     (part_valid[3]),
    .in1_idle      (part_idle[3]),
    .in1_ready     (part_ready[3]),
    .out_data      (merge_data[1]),
    .out_valid     (merge_valid[1]),
    .out_idle      (merge_idle[1]),
    .out_ready     (merge_ready[1]),
    .restart_ticks (cfg.restart_ticks),
    .out_restart   (),
    .late_drop     ()
  );

  // Strip stages from the two nodes to the root
  for (genvar n = 0; n < 2; n++) begin : g_strip
    csu_stream_stage #(
      .WIDTH (64)
    ) u_stage (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .flush     (flush),
      .in_data   (merge_data[n]),
      .in_valid  (merge_valid[n]),
      .in_idle   (merge_idle[n]),
      .in_ready  (merge_ready[n]),
      .out_data  (strip_data[n]),
      .out_valid (strip_valid[n]),
      .out_idle  (strip_idle[n]),
      .out_ready (strip_ready[n])
    );
  end

  csu_merge_node #(
    .ROOT (1'b1)
  ) u_merge_root (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush         (flush),
    .in0_data      (strip_data[0]),
    .in0_valid     (strip_valid[0]),
    .in0_idle      (strip_idle[0]),
    .in0_ready     (strip_ready[0]),
    .in1_data      (strip_data[1]),
    .in1_valid     (strip_valid[1]),
    .in1_idle      (strip_idle[1]),
    .in1_ready     (strip_ready[1]),
    .out_data      (root_data),
    .out_valid     (root_valid),
    .out_idle      (root_idle),
    .out_ready     (root_ready),
    .restart_ticks (cfg.restart_ticks),
    .out_restart   (root_restart),
    .late_drop     (late_drop)
  );

  // Strip stage from the root to the windows
  logic [64:0] stream_data;
  logic        stream_valid;
  logic        stream_idle;
  logic [1:0]  prompt_take;

  csu_stream_stage #(
    .WIDTH (65)
  ) u_window_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .flush     (flush),
    .in_data   ({root_restart, root_data}),
    .in_valid  (root_valid),
    .in_idle   (root_idle),
    .in_ready  (root_ready),
    .out_data  (stream_data),
    .out_valid (stream_valid),
    .out_idle  (stream_idle),
    .out_ready (prompt_take[0])
  );

  // ==========================================================================
  // Record path admission
  // ==========================================================================

  // The prompt window closes a group with a record only when the resolver
  // has room for its records and the port keeps pace, so each prompt first
  // record leaves in time.
  logic [1:0] prompt_queued;
  logic       prompt_room;
  logic [WINDOW_DEPTH-1:0] prompt_slot_hold;
  logic       prompt_stalled;
  logic       prompt_close_allowed;

  assign prompt_close_allowed = prompt_room && !prompt_stalled;

  // ==========================================================================
  // Prompt window
  // ==========================================================================

  localparam int DEPTH = WINDOW_DEPTH;

  logic copy_wait;
  logic restart_wait;
  logic idle_pending;
  logic delayed_behind;
  logic closing;

  logic [31:0]            prompt_newest_ts;
  logic                   prompt_newest_valid;
  logic                   prompt_entered;
  logic                   energy_reject;
  logic                   restart;
  logic                   prompt_overflow;
  logic                   prompt_multiple;

  logic                   p_snap_close;
  logic [4:0]             p_snap_count;
  logic [DEPTH*64-1:0]    p_snap_data;
  logic [DEPTH*DEPTH-1:0] p_snap_pairs;
  logic [1:0]             p_member;
  logic [1:0]             p_opened;
  logic [127:0]           p_data;
  logic [7:0]             p_slot;
  logic [2*DEPTH-1:0]     p_row;
  logic [1:0]             p_partner;
  logic [7:0]             p_partner_slot;
  logic [127:0]           p_partner_data;
  logic                   p_close;
  logic [1:0]             p_close_pos;
  logic [4:0]             p_close_count;

  csu_window #(
    .DELAYED (1'b0)
  ) u_prompt_window (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .window_width    (cfg.window_width),
    .ring_min        (cfg.ring_min),
    .energy_low      (cfg.energy_low),
    .energy_high     (cfg.energy_high),
    .hold            (cfg_reload_pending || copy_wait || restart_wait || idle_pending),
    .close_allowed   (prompt_close_allowed),
    .slot_hold       (prompt_slot_hold),
    .close_request   (stream_idle),
    .in_valid        ({1'b0, stream_valid}),
    .in_data         ({64'd0, stream_data[63:0]}),
    .in_delayed      (2'b00),
    .in_restart      (stream_data[64]),
    .in_take         (prompt_take),
    .may_close       (),
    .group_open      (),
    .newest_ts       (prompt_newest_ts),
    .newest_valid    (prompt_newest_valid),
    .single_entered  (prompt_entered),
    .energy_reject   (energy_reject),
    .restart_taken   (restart),
    .overflow        (prompt_overflow),
    .multiple_closed (prompt_multiple),
    .snap_close      (p_snap_close),
    .snap_count      (p_snap_count),
    .snap_data       (p_snap_data),
    .snap_pairs      (p_snap_pairs),
    .s1_member       (p_member),
    .s1_opened       (p_opened),
    .s1_data         (p_data),
    .s1_slot         (p_slot),
    .s1_row          (p_row),
    .s1_partner      (p_partner),
    .s1_partner_slot (p_partner_slot),
    .s1_partner_data (p_partner_data),
    .s1_close        (p_close),
    .s1_close_pos    (p_close_pos),
    .s1_close_count  (p_close_count)
  );

  logic         prompt_rec_valid;
  logic [127:0] prompt_rec_data;
  logic         prompt_rec_first;
  logic         prompt_rec_blocked;
  logic         prompt_rec_ready;

  csu_resolve #(
    .DELAYED (1'b0)
  ) u_prompt_resolve (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .policy          (cfg.policy),
    .snap_close      (p_snap_close),
    .snap_count      (p_snap_count),
    .snap_data       (p_snap_data),
    .snap_pairs      (p_snap_pairs),
    .s1_member       (p_member),
    .s1_opened       (p_opened),
    .s1_data         (p_data),
    .s1_slot         (p_slot),
    .s1_row          (p_row),
    .s1_partner      (p_partner),
    .s1_partner_slot (p_partner_slot),
    .s1_partner_data (p_partner_data),
    .s1_close        (p_close),
    .s1_close_pos    (p_close_pos),
    .s1_close_count  (p_close_count),
    .rec_valid       (prompt_rec_valid),
    .rec_data        (prompt_rec_data),
    .rec_first       (prompt_rec_first),
    .rec_blocked     (prompt_rec_blocked),
    .rec_ready       (prompt_rec_ready),
    .rec_queued      (prompt_queued),
    .room            (prompt_room),
    .slot_hold       (prompt_slot_hold)
  );

  // ==========================================================================
  // Delay buffer and prompt copies
  // ==========================================================================

  logic         delay_drop;
  logic [1:0]   delay_count;
  logic [127:0] delay_data;
  logic [1:0]   delay_released;
  logic         delay_more;
  logic [8:0]   delay_write_index;
  logic [8:0]   delay_fill_index;
  logic [1:0]   delay_pop;
  logic         copy_drop;
  logic [1:0]   copy_count;
  logic [127:0] copy_data;
  logic [17:0]  copy_tag;
  logic [1:0]   copy_pop;
  logic         copy_empty;
  logic [4:0]   copy_level;

  // A restart empties both, and its own single is the first new copy. Each
  // prompt copy is tagged with the index its delayed copy takes.
  csu_delay_buffer u_delay_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush         (restart),
    .delay_offset  (cfg.delay_offset),
    .newest_ts     (prompt_newest_ts),
    .newest_valid  (prompt_newest_valid),
    .release_equal (closing),
    .in_valid      (prompt_entered),
    .in_data       (stream_data[63:0]),
    .drop          (delay_drop),
    .write_index   (delay_write_index),
    .head_count    (delay_count),
    .head_data     (delay_data),
    .head_released (delay_released),
    .more          (delay_more),
    .fill_index    (delay_fill_index),
    .pop_count     (delay_pop)
  );

  csu_copy_fifo u_copy_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .flush      (restart),
    .in_valid   (prompt_entered),
    .in_data    (stream_data[63:0]),
    .in_tag     (delay_write_index),
    .drop       (copy_drop),
    .head_count (copy_count),
    .head_data  (copy_data),
    .head_tag   (copy_tag),
    .pop_count  (copy_pop),
    .empty      (copy_empty),
    .level      (copy_level)
  );

  // Delayed records take the output while the prompt-copy FIFO is half full.
  // A copy is written in the cycle its single is taken, and the prompt window
  // stops closing about six cycles after this flag rises (one for the flag,
  // three from a close to its queue, two until a first record is late), so
  // the free half covers the singles it takes meanwhile.
  logic copy_filling;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      copy_filling <= 1'b0;
    end else begin
      copy_filling <= copy_level >= 5'(COPY_FIFO_DEPTH / 2);
    end
  end

  logic [1:0]   lane_valid;
  logic [127:0] lane_data;
  logic [1:0]   lane_delayed;
  logic [1:0]   lane_take;
  logic         merge_quiet;

  // The prompt window waits once the copy FIFO is nearly full while the
  // delayed window leaves a lane untaken or is behind with items not yet
  // entered, and goes on
  // when the FIFO is below half full. A copy is then left out only while the
  // delayed window works through released copies at the delay buffer's
  // read rate.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      copy_wait <= 1'b0;
    end else if ((copy_level >= 5'(COPY_FIFO_DEPTH - 2))
                 && (((lane_valid & ~lane_take) != 2'b00) || delayed_behind)) begin
      copy_wait <= 1'b1;
    end else if (copy_level < 5'(COPY_FIFO_DEPTH / 2)) begin
      copy_wait <= 1'b0;
    end
  end

  csu_delay_merge u_delay_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .flush            (restart),
    .delayed_count    (delay_count),
    .delayed_data     (delay_data),
    .delayed_released (delay_released),
    .delayed_more     (delay_more),
    .delayed_fill     (delay_fill_index),
    .delayed_pop      (delay_pop),
    .prompt_count     (copy_count),
    .prompt_data      (copy_data),
    .prompt_tag       (copy_tag),
    .prompt_pop       (copy_pop),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_delayed     (lane_delayed),
    .lane_take        (lane_take),
    .quiet            (merge_quiet)
  );

  // ==========================================================================
  // Delayed window
  // ==========================================================================

  // At idle and while a restart single waits at the window stage, copies of
  // the newest tick are released too. The restart goes on once the delayed
  // window has taken every copy, closed its groups and sent their records.
  logic         restart_ahead;
  logic         delayed_quiet;
  logic [1:0]   group_drops;
  logic         delayed_close;
  logic         delayed_closed;
  logic         delayed_rec_valid;
  logic [127:0] delayed_rec_data;
  logic         delayed_rec_ready;

  assign restart_ahead = stream_valid && stream_data[64];
  assign closing       = stream_idle || restart_ahead || idle_pending;

  // An idle that finds the delayed window still taking items stays pending
  // until the window has taken them and closed its groups, and the next
  // single waits for that close. Copies that wait for a place while
  // coinc_ready is low then never join the next phase's groups.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      idle_pending <= 1'b0;
    end else if (delayed_closed) begin
      idle_pending <= 1'b0;
    end else if (stream_idle) begin
      idle_pending <= 1'b1;
    end
  end
  assign restart_wait  = restart_ahead && !(delayed_quiet && merge_quiet && copy_empty);

  // The close waits a cycle, so it starts from registers
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      delayed_close <= 1'b0;
    end else begin
      delayed_close <= closing && merge_quiet && copy_empty;
    end
  end

  csu_delayed_groups u_delayed_groups (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .window_width   (cfg.window_width),
    .ring_min       (cfg.ring_min),
    .policy         (cfg.policy),
    .hold           (cfg_reload_pending),
    .close_request  (delayed_close),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_delayed   (lane_delayed),
    .lane_take      (lane_take),
    .fifo_valid     (copy_count != 2'd0),
    .fifo_ts        (copy_data[63:32]),
    .rec_valid      (delayed_rec_valid),
    .rec_data       (delayed_rec_data),
    .rec_ready      (delayed_rec_ready),
    .quiet          (delayed_quiet),
    .behind         (delayed_behind),
    .closed         (delayed_closed),
    .overflow_count (delayed_overflows),
    .drop_count     (group_drops)
  );

  // ==========================================================================
  // Record output
  // ==========================================================================

  csu_record_out u_record_out (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .prompt_valid     (prompt_rec_valid),
    .prompt_data      (prompt_rec_data),
    .prompt_first     (prompt_rec_first),
    .prompt_blocked   (prompt_rec_blocked),
    .prompt_ready     (prompt_rec_ready),
    .prompt_count     (prompt_queued),
    .prompt_stalled   (prompt_stalled),
    .delayed_valid    (delayed_rec_valid),
    .delayed_data     (delayed_rec_data),
    .delayed_first    (1'b0),
    .delayed_ready    (delayed_rec_ready),
    .delayed_count    (),
    .delayed_later    (),
    .delayed_priority (copy_filling),
    .coinc_data       (coinc_data),
    .coinc_valid      (coinc_valid),
    .coinc_ready      (coinc_ready)
  );

  // ==========================================================================
  // Counter increments
  // ==========================================================================

  always_comb begin
    counter_inc                        = '0;
    counter_inc[CNT_SINGLES_IN]        = prompt_entered;
    counter_inc[CNT_ENERGY_REJECTS]    = energy_reject;
    counter_inc[CNT_LATE_SINGLES]      = late_drop;
    counter_inc[CNT_RESTARTS]          = restart;
    counter_inc[CNT_PROMPT_RECORDS]    = prompt_rec_valid && prompt_rec_ready;
    counter_inc[CNT_DELAYED_RECORDS]   = delayed_rec_valid && delayed_rec_ready;
    counter_inc[CNT_MULTIPLES]         = prompt_multiple;
    counter_inc[CNT_WINDOW_OVERFLOWS]  = prompt_overflow;
    counter_inc[CNT_DELAY_DROPS]       = delay_drop;
    counter_inc[CNT_COPY_DROPS]        = copy_drop;
  end

  // The counters stand at the west end of the strip and the record output
  // at the east end, so the increments cross it from registers
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      counter_inc_q  <= '0;
      overflow_add_q <= '0;
      drop_add_q     <= '0;
    end else begin
      counter_inc_q  <= counter_inc;
      overflow_add_q <= delayed_overflows;
      drop_add_q     <= group_drops;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
