// ----------------------------------------------------------------------------
// csu_apb_regs.sv : APB slave and register map
// ----------------------------------------------------------------------------

module csu_apb_regs (
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                core_rst_n,
  input  logic                                test_mode,
  output logic                                apb_rst_n,
  output logic                                core_ready,

  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  output csu_pkg::csu_cfg_t                   cfg_apb,
  output logic                                cfg_write,
  input  logic                                cfg_busy,
  input  logic                                cfg_reloading,

  output logic                                snapshot_write,
  input  logic                                snapshot_busy,
  input  logic                                snapshot_valid,
  input  logic [csu_pkg::NUM_COUNTERS*32-1:0] snapshot_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_WINDOW   = 12'h004;
  localparam logic [11:0] ADDR_DELAY    = 12'h008;
  localparam logic [11:0] ADDR_ENERGY   = 12'h00C;
  localparam logic [11:0] ADDR_SELECT   = 12'h010;
  localparam logic [11:0] ADDR_IDLE     = 12'h014;
  localparam logic [11:0] ADDR_RESTART  = 12'h018;
  localparam logic [11:0] ADDR_STATUS   = 12'h01C;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h020;
  localparam logic [11:0] ADDR_COUNTER  = 12'h040;

  localparam logic [31:0] ID_VALUE      = 32'h4353_0002;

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

  csu_reset_sync u_apb_rst_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // The core reset reaches this domain only as this level, which the
  // configuration transfer and the counters share. It resets to 1, so that
  // an APB reset alone does not show the core in reset.
  csu_sync #(
    .STAGES    (2),
    .RESET_VAL (1'b1)
  ) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [3:0]  counter_index;
  logic        setup;
  logic        access;
  logic        cfg_hit;
  logic        counter_hit;
  logic        snapshot_hit;
  logic        core_hit;
  logic        cfg_blocked;
  logic        core_blocked;
  logic        error;
  logic [31:0] read_value;

  assign setup  = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;

  assign cfg_hit = (apb_paddr == ADDR_WINDOW)
                || (apb_paddr == ADDR_DELAY)
                || (apb_paddr == ADDR_ENERGY)
                || (apb_paddr == ADDR_SELECT)
                || (apb_paddr == ADDR_IDLE)
                || (apb_paddr == ADDR_RESTART);

  // Counters on consecutive words from ADDR_COUNTER
  assign counter_index = apb_paddr[5:2];
  assign counter_hit   = (apb_paddr[11:6] == ADDR_COUNTER[11:6])
                      && (apb_paddr[1:0] == 2'd0)
                      && (counter_index < 4'(csu_pkg::NUM_COUNTERS));

  assign snapshot_hit = apb_paddr == ADDR_SNAPSHOT;
  assign core_hit     = counter_hit || snapshot_hit;

  // Access rules
  assign cfg_blocked  = !core_ready || cfg_busy;
  assign core_blocked = !core_ready || cfg_reloading || snapshot_busy;

  assign error = (cfg_hit && apb_pwrite && cfg_blocked)
              || (core_hit && core_blocked);

  // Read multiplexer
  always_comb begin
    case (apb_paddr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_WINDOW:  read_value = {17'd0, cfg_apb.window_width};
      ADDR_DELAY:   read_value = {16'd0, cfg_apb.delay_offset};
      ADDR_ENERGY:  read_value = {4'd0, cfg_apb.energy_high, 4'd0, cfg_apb.energy_low};
      ADDR_SELECT:  read_value = {22'd0, cfg_apb.policy, 3'd0, cfg_apb.ring_min};
      ADDR_IDLE:    read_value = {16'd0, cfg_apb.idle_cycles};
      ADDR_RESTART: read_value = cfg_apb.restart_ticks;
      ADDR_STATUS:  read_value = {29'd0, snapshot_busy, cfg_busy, !core_ready};
      default:      read_value = 32'd0;
    endcase
    for (int i = 0; i < csu_pkg::NUM_COUNTERS; i++) begin
      if (counter_hit && (counter_index == 4'(i))) begin
        read_value = snapshot_valid ? snapshot_data[32*i +: 32] : 32'd0;
      end
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Read data and the error are decided in the setup phase, so that no path
  // runs from an APB input to an APB output within one pclk cycle. The error
  // resets to 1, so an access whose setup phase falls in the reset is
  // refused and has no effect.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b1;
    end else begin
      if (setup && !apb_pwrite) begin
        apb_prdata <= error ? 32'd0 : read_value;
      end
      apb_pslverr <= setup && error;
    end
  end

  assign apb_pready = 1'b1;

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic write_accepted;

  assign write_accepted = access && apb_pwrite && !apb_pslverr;
  assign cfg_write      = write_accepted && cfg_hit;
  assign snapshot_write = write_accepted && snapshot_hit;

  // Configuration copy
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_apb <= CFG_RESET;
    end else if (cfg_write) begin
      case (apb_paddr)
        ADDR_WINDOW: begin
          cfg_apb.window_width <= apb_pwdata[14:0];
        end
        ADDR_DELAY: begin
          cfg_apb.delay_offset <= apb_pwdata[15:0];
        end
        ADDR_ENERGY: begin
          cfg_apb.energy_low  <= apb_pwdata[11:0];
          cfg_apb.energy_high <= apb_pwdata[27:16];
        end
        ADDR_SELECT: begin
          cfg_apb.ring_min <= apb_pwdata[4:0];
          cfg_apb.policy   <= apb_pwdata[9:8];
        end
        ADDR_IDLE: begin
          cfg_apb.idle_cycles <= apb_pwdata[15:0];
        end
        ADDR_RESTART: begin
          cfg_apb.restart_ticks <= apb_pwdata;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
