// ----------------------------------------------------------------------------
// csu_cfg_sync.sv : configuration transfer from APB to core
// ----------------------------------------------------------------------------

module csu_cfg_sync (
  input  logic              pclk,
  input  logic              presetn,
  input  logic              apb_rst_n,
  input  logic              core_ready,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic              apb_ready,

  input  csu_pkg::csu_cfg_t cfg_apb,
  input  logic              cfg_write,
  output logic              cfg_busy,
  output logic              cfg_reloading,

  output csu_pkg::csu_cfg_t cfg,
  output logic              cfg_reload_pending
);

  localparam csu_pkg::csu_cfg_t CFG_RESET = '{
    window_width  : 15'd8,
    delay_offset  : 16'h0100,
    energy_low    : 12'h000,
    energy_high   : 12'hFFF,
    ring_min      : 5'd0,
    policy        : 2'd0,
    idle_cycles   : 16'h0400,
    restart_ticks : 32'h0100_0000
  };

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

  // The APB reset reaches this domain only as this level, which the counters
  // share. It resets to 1, so that a core reset alone does not show the APB
  // logic in reset.
  csu_sync #(
    .STAGES    (2),
    .RESET_VAL (1'b1)
  ) u_apb_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_core_n),
    .d     (presetn),
    .q     (apb_ready)
  );

  // ==========================================================================
  // APB end
  // ==========================================================================

  logic              load_request;
  logic              load_ack;
  logic              load_ack_apb;
  logic              reload_request;
  logic              reload_request_apb;
  logic              reload_seen;
  logic              reload_open;
  logic              write_pending;
  logic              transfer_pending;
  logic              reload_due;
  logic              load_start;
  logic              transfer_clk;
  csu_pkg::csu_cfg_t cfg_transfer;

  // The toggles take three stages against the reset levels' two, so that
  // each end sees the other's reset no later than the toggles it clears, and
  // never takes a cleared toggle for a step of the handshake.
  csu_sync #(
    .STAGES (3)
  ) u_reload_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (reload_request),
    .q     (reload_request_apb)
  );

  csu_sync #(
    .STAGES (3)
  ) u_load_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (load_ack),
    .q     (load_ack_apb)
  );

  assign transfer_pending = load_request != load_ack_apb;
  assign reload_due       = (reload_request_apb != reload_seen) && !transfer_pending;
  assign load_start       = core_ready && (write_pending || reload_due);

  // Either reset clears this end, and the core end asks for a reload after
  // it, so configuration writes stay blocked until that is done. A write
  // starts its transfer one cycle later, once the APB copy holds it.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reload_open   <= 1'b1;
      reload_seen   <= 1'b0;
      write_pending <= 1'b0;
      load_request  <= 1'b0;
    end else if (!core_ready) begin
      reload_open   <= 1'b1;
      reload_seen   <= 1'b0;
      write_pending <= 1'b0;
      load_request  <= 1'b0;
    end else begin
      write_pending <= cfg_write;
      if (load_start) begin
        load_request <= !load_request;
      end
      if (reload_due) begin
        reload_seen <= reload_request_apb;
      end
      if (reload_seen && !transfer_pending) begin
        reload_open <= 1'b0;
      end
    end
  end

  assign cfg_busy      = !core_ready || reload_open || write_pending || transfer_pending;
  assign cfg_reloading = !core_ready || reload_open;

  // Transfer copy. It has no reset because presetn may fall while a core
  // edge loads from it, and it changes only when a transfer starts, after the
  // core end has taken or dropped the one before.
  csu_clock_gate u_transfer_gate (
    .clk       (pclk),
    .enable    (load_start),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    cfg_transfer <= cfg_apb;
  end

  // ==========================================================================
  // Core end
  // ==========================================================================

  logic load_request_core;
  logic load_arrived;
  logic cfg_clk;

  csu_sync #(
    .STAGES (3)
  ) u_load_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_core_n),
    .d     (load_request),
    .q     (load_request_core)
  );

  assign load_arrived = apb_ready && (load_request_core != load_ack);

  // Either reset clears this end, and the reload request rises once the APB
  // reset is over. Any load carries every field, so it ends the reload.
  always_ff @(posedge core_clk or negedge core_rst_core_n) begin
    if (!core_rst_core_n) begin
      cfg_reload_pending <= 1'b1;
      reload_request     <= 1'b0;
      load_ack           <= 1'b0;
    end else if (!apb_ready) begin
      cfg_reload_pending <= 1'b1;
      reload_request     <= 1'b0;
      load_ack           <= 1'b0;
    end else begin
      if (cfg_reload_pending) begin
        reload_request <= 1'b1;
      end
      if (load_arrived) begin
        cfg_reload_pending <= 1'b0;
        load_ack           <= load_request_core;
      end
    end
  end

  // Core copy. Only the core reset clears it, and presetn reaches it through
  // the reload, so the partitions keep a steady idle setting meanwhile.
  csu_clock_gate u_cfg_gate (
    .clk       (core_clk),
    .enable    (load_arrived),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_core_n) begin
    if (!core_rst_core_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= cfg_transfer;
    end
  end

endmodule
