// ----------------------------------------------------------------------------
// csu_counters.sv : event counters with snapshot read
// ----------------------------------------------------------------------------

module csu_counters (
  input  logic                                pclk,
  input  logic                                apb_rst_n,
  input  logic                                core_ready,
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                apb_ready,
  input  logic                                test_mode,
  input  logic                                scan_en,

  input  logic [csu_pkg::NUM_COUNTERS-1:0]    counter_inc,
  input  logic [3:0]                          overflow_add,
  input  logic [1:0]                          drop_add,

  input  logic                                snapshot_write,
  output logic                                snapshot_busy,
  output logic                                snapshot_valid,
  output logic [csu_pkg::NUM_COUNTERS*32-1:0] snapshot_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_core_n;

  csu_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_core_n)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [csu_pkg::NUM_COUNTERS-1:0][31:0] count;

  always_ff @(posedge core_clk or negedge core_rst_core_n) begin
    if (!core_rst_core_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < csu_pkg::NUM_COUNTERS; i++) begin
        if (counter_inc[i]) begin
          count[i] <= count[i] + 32'd1;
        end
      end

      // Several delayed groups can close or be left out in one cycle
      if (overflow_add != 4'd0) begin
        count[csu_pkg::CNT_DELAYED_OVERFLOWS] <= count[csu_pkg::CNT_DELAYED_OVERFLOWS] + 32'(overflow_add);
      end
      if (drop_add != 2'd0) begin
        count[csu_pkg::CNT_GROUP_DROPS] <= count[csu_pkg::CNT_GROUP_DROPS] + 32'(drop_add);
      end
    end
  end

  // ==========================================================================
  // Snapshot, core end
  // ==========================================================================

  logic                                snapshot_request;
  logic                                snapshot_request_core;
  logic                                snapshot_ack;
  logic                                snapshot_due;
  logic                                snapshot_core_clk;
  logic [csu_pkg::NUM_COUNTERS*32-1:0] snapshot_core;

  // The toggles take three stages against the reset levels' two, so that
  // each end sees the other's reset no later than the toggle it clears.
  csu_sync #(
    .STAGES (3)
  ) u_snapshot_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_core_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_due = apb_ready && (snapshot_request_core != snapshot_ack);

  // Either reset clears this end
  always_ff @(posedge core_clk or negedge core_rst_core_n) begin
    if (!core_rst_core_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= apb_ready && snapshot_request_core;
    end
  end

  // Every counter in the same cycle
  csu_clock_gate u_snapshot_core_gate (
    .clk       (core_clk),
    .enable    (snapshot_due),
    .scan_en   (scan_en),
    .gated_clk (snapshot_core_clk)
  );

  // No reset, so that a core reset cannot change the bank while the APB end
  // copies it. Reads go to zero through snapshot_valid instead.
  always_ff @(posedge snapshot_core_clk) begin
    snapshot_core <= count;
  end

  // ==========================================================================
  // Snapshot, APB end
  // ==========================================================================

  logic snapshot_ack_apb;
  logic snapshot_taken;
  logic copy_due;
  logic snapshot_apb_clk;

  csu_sync #(
    .STAGES (3)
  ) u_snapshot_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_apb)
  );

  assign copy_due      = core_ready && (snapshot_ack_apb != snapshot_taken);
  assign snapshot_busy = !core_ready || (snapshot_request != snapshot_taken);

  // Either reset clears this end. The counters read 0 from a reset until the
  // first snapshot after it completes.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_taken   <= 1'b0;
      snapshot_valid   <= 1'b0;
    end else if (!core_ready) begin
      snapshot_request <= 1'b0;
      snapshot_taken   <= 1'b0;
      snapshot_valid   <= 1'b0;
    end else begin
      if (snapshot_write && !snapshot_busy) begin
        snapshot_request <= !snapshot_request;
      end
      if (copy_due) begin
        snapshot_valid <= 1'b1;
      end
      snapshot_taken <= snapshot_ack_apb;
    end
  end

  // Read copy, held between snapshots. A second bank in pclk lets the read
  // multiplexer select among pclk registers only, so no logic lies between
  // the core flops and their capture in the APB domain.
  csu_clock_gate u_snapshot_apb_gate (
    .clk       (pclk),
    .enable    (copy_due),
    .scan_en   (scan_en),
    .gated_clk (snapshot_apb_clk)
  );

  always_ff @(posedge snapshot_apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_data <= '0;
    end else begin
      snapshot_data <= snapshot_core;
    end
  end

endmodule
