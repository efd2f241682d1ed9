// ----------------------------------------------------------------------------
// csu_head.sv : per-module head queue and idle timer
// ----------------------------------------------------------------------------

module csu_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        source_empty,
  input  logic [15:0] idle_cycles,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_idle,
  input  logic        out_ready,
  output logic        pop
);

  localparam int RING = csu_pkg::HEAD_DEPTH - 1;

  logic [63:0] ring [RING];
  logic [63:0] ring_data;
  logic [1:0]  ring_count;
  logic [1:0]  ring_read;
  logic [1:0]  ring_write;
  logic        head_load;
  logic        head_clk;
  logic        to_head;
  logic        to_ring;
  logic        from_ring;
  logic [15:0] idle_count;
  logic        empty;

  // The head register is the queue output. The other entries form a ring
  // that is written only from the read data, so no entry shifts.
  assign pop       = out_valid && out_ready;
  assign head_load = pop || !out_valid;
  assign from_ring = head_load && (ring_count != 2'd0);
  assign to_head   = write && head_load && (ring_count == 2'd0);
  assign to_ring   = write && !to_head;

  // Head register
  csu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_ring || to_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_comb begin
    ring_data = ring[0];
    for (int i = 1; i < RING; i++) begin
      if (ring_read == 2'(i)) begin
        ring_data = ring[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    out_data <= from_ring ? ring_data : write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= from_ring || to_head || (out_valid && !out_ready);
    end
  end

  // Ring entries
  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic        ring_clk;
    logic [63:0] stored;

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (to_ring && (ring_write == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      stored <= write_data;
    end

    assign ring[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= 2'd0;
      ring_read  <= 2'd0;
      ring_write <= 2'd0;
    end else if (flush) begin
      ring_count <= 2'd0;
      ring_read  <= 2'd0;
      ring_write <= 2'd0;
    end else begin
      ring_count <= ring_count + {1'b0, to_ring} - {1'b0, from_ring};
      if (from_ring) begin
        ring_read <= (ring_read == 2'(RING - 1)) ? 2'd0 : ring_read + 2'd1;
      end
      if (to_ring) begin
        ring_write <= (ring_write == 2'(RING - 1)) ? 2'd0 : ring_write + 2'd1;
      end
    end
  end

  // The read scheduler's credit keeps the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(to_ring && ring_count == 2'(RING) && !from_ring));

  // Idle timer
  assign empty = source_empty && !out_valid && !write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
      out_idle   <= 1'b0;
    end else if (flush || !empty) begin
      idle_count <= 16'd0;
      out_idle   <= 1'b0;
    end else begin
      // Count on past the setting, so that a larger idle_cycles written
      // later still sees how long the module has been empty
      if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
      out_idle <= idle_count >= idle_cycles;
    end
  end

endmodule
