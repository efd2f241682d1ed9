// ----------------------------------------------------------------------------
// csu_copy_fifo.sv : prompt-copy FIFO with two heads
// ----------------------------------------------------------------------------

module csu_copy_fifo
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [8:0]   in_tag,
  output logic         drop,

  output logic [1:0]   head_count,
  output logic [127:0] head_data,
  output logic [17:0]  head_tag,
  input  logic [1:0]   pop_count,
  output logic         empty,
  output logic [$clog2(COPY_FIFO_DEPTH):0] level
);

  localparam int DEPTH  = COPY_FIFO_DEPTH;
  localparam int ADDR_W = $clog2(DEPTH);

  logic [63:0]     entry_data [DEPTH];
  logic [8:0]      entry_tag  [DEPTH];
  logic [ADDR_W:0] write_ptr;
  logic [ADDR_W:0] read_ptr;
  logic [ADDR_W:0] count;
  logic [ADDR_W-1:0] write_at;
  logic            write;

  // A copy that finds the FIFO full is left out and counted
  assign count    = write_ptr - read_ptr;
  assign write    = in_valid && (flush || (count != (ADDR_W+1)'(DEPTH)));
  assign drop     = in_valid && !write;
  assign write_at = flush ? '0 : write_ptr[ADDR_W-1:0];

  logic [72:0] written;
  assign written = {in_tag, in_data};

  // Each entry is loaded through one clock gate for every seven or eight
  // registers. A gate then drives its registers with no tree below it, so
  // the entries' clock stays on the main tree's leaves.
  localparam int ENTRY_W = 73;
  localparam int GATES   = (ENTRY_W + 7) / 8;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic               enable;
    logic [ENTRY_W-1:0] entry_q;

    assign enable = write && (write_at == ADDR_W'(k));

    for (genvar g = 0; g < GATES; g++) begin : g_group
      localparam int LOW  = g * ENTRY_W / GATES;
      localparam int HIGH = (g + 1) * ENTRY_W / GATES - 1;
      logic              group_clk;
      logic [HIGH-LOW:0] group_q;

      csu_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_q <= written[HIGH:LOW];
      end

      assign entry_q[HIGH:LOW] = group_q;
    end

    assign entry_data[k] = entry_q[63:0];
    assign entry_tag[k]  = entry_q[72:64];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (flush) begin
      write_ptr <= {{ADDR_W{1'b0}}, write};
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr + {{ADDR_W{1'b0}}, write};
      read_ptr  <= read_ptr + (ADDR_W+1)'(pop_count);
    end
  end

  // Heads
  // The two heads are registers, so the delayed merge starts from them.
  // After a pop of p copies they take the copies p and p + 1 of the queue:
  // the old heads, the two entries behind them, or the copy written now.
  logic [72:0] head_q [2];
  logic [72:0] behind [2];
  logic [1:0]  popped;

  assign popped = flush ? 2'd0 : pop_count;

  for (genvar k = 0; k < 2; k++) begin : g_behind
    logic [ADDR_W-1:0] at;
    assign at        = read_ptr[ADDR_W-1:0] + ADDR_W'(k + 2);
    assign behind[k] = {entry_tag[at], entry_data[at]};
  end

  function automatic logic [72:0] queue_item(input logic [2:0] index);
    case (index)
      3'd0:    return head_q[0];
      3'd1:    return head_q[1];
      3'd2:    return behind[0];
      default: return behind[1];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] index;
      index = 3'(popped) + 3'(k);
      if (flush || ((ADDR_W+1)'(index) >= count)) begin
        head_q[k] <= written;
      end else begin
        head_q[k] <= queue_item(index);
      end
    end
  end

  assign head_count = (count > (ADDR_W+1)'(1)) ? 2'd2 : count[1:0];
  assign head_data  = {head_q[1][63:0], head_q[0][63:0]};
  assign head_tag   = {head_q[1][72:64], head_q[0][72:64]};
  assign empty      = count == '0;
  assign level      = count;

endmodule
