// ----------------------------------------------------------------------------
// csu_delay_buffer.sv : delay FIFO over two SRAM macros
// ----------------------------------------------------------------------------

module csu_delay_buffer
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic [15:0]  delay_offset,
  input  logic [31:0]  newest_ts,
  input  logic         newest_valid,
  input  logic         release_equal,

  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         drop,
  output logic [8:0]   write_index,

  output logic [1:0]   head_count,
  output logic [127:0] head_data,
  output logic [1:0]   head_released,
  output logic         more,
  output logic [8:0]   fill_index,
  input  logic [1:0]   pop_count
);

  localparam int QUEUE_DEPTH = 8;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [8:0]  write_ptr;
  logic [8:0]  written_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  release_ptr;
  logic        accept;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  // The window never waits for the buffer: a copy that finds it full is
  // skipped and counted. Copies in the head queue count as held, so the
  // buffer holds 256 copies in all.
  assign accept = in_valid && (flush || ((write_ptr - release_ptr) != 9'd256));
  assign drop   = in_valid && !accept;

  // Index that a copy written in this cycle takes, also when it is dropped
  assign write_index = flush ? 9'd0 : write_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      written_ptr <= '0;
      write_valid <= 1'b0;
      write_addr  <= '0;
    end else if (flush) begin
      write_ptr   <= {8'd0, accept};
      written_ptr <= '0;
      write_valid <= accept;
      write_addr  <= '0;
    end else begin
      write_ptr   <= write_ptr + {8'd0, accept};
      write_valid <= accept;
      write_addr  <= write_ptr[7:0];
      written_ptr <= written_ptr + {8'd0, write_valid};
    end
  end

  // Copies carry the shifted timestamp from the moment they are written
  always_ff @(posedge clk) begin
    write_data <= {in_data[63:32] + {16'd0, delay_offset}, in_data[31:0]};
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic        read_issue;
  logic [31:0] read_lo;
  logic [31:0] read_hi;

  csu_sram_2p u_sram_lo (
    .a_clk   (clk),
    .a_write (write_valid),
    .a_addr  (write_addr),
    .a_data  (write_data[31:0]),
    .b_clk   (clk),
    .b_read  (read_issue),
    .b_addr  (read_ptr[7:0]),
    .b_data  (read_lo)
  );

  csu_sram_2p u_sram_hi (
    .a_clk   (clk),
    .a_write (write_valid),
    .a_addr  (write_addr),
    .a_data  (write_data[63:32]),
    .b_clk   (clk),
    .b_read  (read_issue),
    .b_addr  (read_ptr[7:0]),
    .b_data  (read_hi)
  );

  // ==========================================================================
  // Read side and head queue
  // ==========================================================================

  logic              issued;
  logic              pin_valid;
  logic [63:0]       pin_data;
  logic [63:0]       queue_data [QUEUE_DEPTH];
  logic [2:0]        queue_head;
  logic [3:0]        queue_count;
  logic [3:0]        in_flight;
  logic [2:0]        queue_tail;
  logic [8:0]        fill_ptr;

  assign in_flight  = {3'd0, issued} + {3'd0, pin_valid};
  assign read_issue = !flush && (written_ptr != read_ptr)
                      && ((queue_count + in_flight) < 4'(QUEUE_DEPTH));
  assign queue_tail = queue_head + queue_count[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr    <= '0;
      release_ptr <= '0;
      issued      <= 1'b0;
      pin_valid   <= 1'b0;
      queue_head  <= '0;
      queue_count <= '0;
      fill_ptr    <= '0;
    end else if (flush) begin
      read_ptr    <= '0;
      release_ptr <= '0;
      issued      <= 1'b0;
      pin_valid   <= 1'b0;
      queue_head  <= '0;
      queue_count <= '0;
      fill_ptr    <= '0;
    end else begin
      read_ptr    <= read_ptr + {8'd0, read_issue};
      release_ptr <= release_ptr + {7'd0, pop_count};
      issued      <= read_issue;
      pin_valid   <= issued;
      queue_head  <= queue_head + {1'b0, pop_count};
      queue_count <= queue_count - {2'd0, pop_count} + {3'd0, pin_valid};
      fill_ptr    <= fill_ptr + {8'd0, pin_valid};
    end
  end

  // Macro read data is registered at the pins, with no logic in front
  always_ff @(posedge clk) begin
    pin_data <= {read_hi, read_lo};
    if (pin_valid) begin
      queue_data[queue_tail] <= pin_data;
    end
  end

  // ==========================================================================
  // Heads and release
  // ==========================================================================

  logic [63:0] head [2];
  logic [31:0] due  [2];

  always_comb begin
    head[0] = queue_data[queue_head];
    head[1] = queue_data[queue_head + 3'd1];
    for (int n = 0; n < 2; n++) begin
      due[n]           = newest_ts - head[n][63:32];
      head_released[n] = newest_valid && !due[n][31] && ((due[n] != '0) || release_equal);
    end
  end

  assign head_count = (queue_count > 4'd1) ? 2'd2 : queue_count[1:0];
  assign head_data  = {head[1], head[0]};
  assign more       = (write_ptr != read_ptr) || issued || pin_valid;

  // Oldest copy not yet in the head queue
  assign fill_index = fill_ptr;

  fill_count: assert property (@(posedge clk) disable iff (!rst_n)
    fill_ptr == release_ptr + 9'(queue_count));

endmodule
