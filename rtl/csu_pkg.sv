// ----------------------------------------------------------------------------
// csu_pkg.sv : shared sizes and field positions
// ----------------------------------------------------------------------------

package csu_pkg;

  // Sizing
  localparam int WINDOW_DEPTH    = 8;
  localparam int HEAD_DEPTH      = 4;
  localparam int FIFO_DEPTH      = 64;
  localparam int PTR_DELAY       = 16;
  localparam int COPY_FIFO_DEPTH = 16;
  localparam int DELAY_DEPTH     = 256;
  localparam int DELAYED_GROUPS  = 9;
  localparam int STAGE_PROMPTS   = 4;
  localparam int STAGE_DELAYED   = 3;

  // Single fields
  localparam int TS_MSB     = 63;
  localparam int TS_LSB     = 32;
  localparam int ENERGY_MSB = 19;
  localparam int ENERGY_LSB = 8;
  localparam int MODULE_MSB = 7;
  localparam int MODULE_LSB = 3;

  // Record type bits
  localparam int TYPE_DELAYED  = 0;
  localparam int TYPE_MULTIPLE = 1;
  localparam int TYPE_SIZE_LSB = 7;
  localparam int TYPE_SIZE_MSB = 11;

  // Counters, in register-map order
  localparam int CNT_SINGLES_IN        = 0;
  localparam int CNT_ENERGY_REJECTS    = 1;
  localparam int CNT_LATE_SINGLES      = 2;
  localparam int CNT_RESTARTS          = 3;
  localparam int CNT_PROMPT_RECORDS    = 4;
  localparam int CNT_DELAYED_RECORDS   = 5;
  localparam int CNT_MULTIPLES         = 6;
  localparam int CNT_WINDOW_OVERFLOWS  = 7;
  localparam int CNT_DELAYED_OVERFLOWS = 8;
  localparam int CNT_DELAY_DROPS       = 9;
  localparam int CNT_COPY_DROPS        = 10;
  localparam int CNT_GROUP_DROPS       = 11;
  localparam int NUM_COUNTERS          = 12;

  // Core configuration, as carried from the APB registers
  typedef struct packed {
    logic [14:0] window_width;
    logic [15:0] delay_offset;
    logic [11:0] energy_low;
    logic [11:0] energy_high;
    logic [4:0]  ring_min;
    logic [1:0]  policy;
    logic [15:0] idle_cycles;
    logic [31:0] restart_ticks;
  } csu_cfg_t;

endpackage
