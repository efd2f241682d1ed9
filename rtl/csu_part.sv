// ----------------------------------------------------------------------------
// csu_part.sv : eight-module partition, capture to merged stream
// ----------------------------------------------------------------------------

module csu_part (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [255:0] mod_data,
  input  logic [7:0]   mod_valid,
  output logic [7:0]   mod_ready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [63:0]  str_data,
  output logic         str_valid,
  output logic         str_idle,
  input  logic         str_ready,
  input  logic [15:0]  cfg_idle_cycles,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         link_rst_sync_n;
  logic         core_rst_sync_n;
  logic         core_ready;
  logic         link_ready;
  logic         flush;

  logic [7:0]   single_valid;
  logic [511:0] single_data;
  logic [7:0]   single_take;

  logic [27:0]  write_gray [2];
  logic [27:0]  read_gray  [2];
  logic [1:0]   sram_write;
  logic [7:0]   sram_write_addr [2];
  logic [63:0]  sram_write_data [2];
  logic [1:0]   sram_read;
  logic [7:0]   sram_read_addr [2];
  logic [63:0]  sram_read_data [2];

  logic [7:0]   head_write;
  logic [127:0] head_write_data;
  logic [7:0]   head_pop;
  logic [7:0]   source_empty;
  logic [63:0]  head_data [8];
  logic [7:0]   head_valid;
  logic [7:0]   head_idle;
  logic [7:0]   head_ready;

  logic [63:0]  leaf_data [14];
  logic [13:0]  leaf_valid;
  logic [13:0]  leaf_idle;
  logic [13:0]  leaf_ready;
  logic [63:0]  node_data [7];
  logic [6:0]   node_valid;
  logic [6:0]   node_idle;
  logic [6:0]   node_ready;

  // Resets
  csu_reset_sync u_link_reset_sync (
    .clk        (link_clk),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (link_rst_sync_n)
  );

  csu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // Each reset also reaches the other domain through a synchronizer on both
  // edges, where it acts as a synchronous clear. The link side thus never
  // drops mod_ready out of step with link_clk.
  csu_sync u_core_ready_sync (
    .clk   (link_clk),
    .rst_n (link_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (core_ready)
  );

  csu_sync u_link_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (link_rst_sync_n),
    .q     (link_ready)
  );

  assign flush = !link_ready;

  // Link capture
  for (genvar m = 0; m < 8; m++) begin : g_link
    csu_link_rx #(
      .MODULE (m)
    ) u_link_rx (
      .link_clk     (link_clk),
      .rst_n        (link_rst_sync_n),
      .scan_en      (scan_en),
      .core_ready   (core_ready),
      .mod_data     (mod_data[32*m +: 32]),
      .mod_valid    (mod_valid[m]),
      .mod_ready    (mod_ready[m]),
      .single_valid (single_valid[m]),
      .single_data  (single_data[64*m +: 64]),
      .single_take  (single_take[m])
    );
  end

  // FIFO pairs
  for (genvar p = 0; p < 2; p++) begin : g_pair
    csu_fifo_write u_fifo_write (
      .link_clk   (link_clk),
      .rst_n      (link_rst_sync_n),
      .core_ready (core_ready),
      .slot_valid (single_valid[4*p +: 4]),
      .slot_data  (single_data[256*p +: 256]),
      .slot_take  (single_take[4*p +: 4]),
      .read_gray  (read_gray[p]),
      .write_gray (write_gray[p]),
      .sram_write (sram_write[p]),
      .sram_addr  (sram_write_addr[p]),
      .sram_data  (sram_write_data[p])
    );

    csu_fifo_read u_fifo_read (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .flush        (flush),
      .write_gray   (write_gray[p]),
      .read_gray    (read_gray[p]),
      .sram_read    (sram_read[p]),
      .sram_addr    (sram_read_addr[p]),
      .sram_data    (sram_read_data[p]),
      .head_write   (head_write[4*p +: 4]),
      .head_data    (head_write_data[64*p +: 64]),
      .head_pop     (head_pop[4*p +: 4]),
      .source_empty (source_empty[4*p +: 4])
    );
  end

  // Macros, low word and high word of each pair
  csu_sram_2p u_sram_0l (
    .a_clk   (link_clk),
    .a_write (sram_write[0]),
    .a_addr  (sram_write_addr[0]),
    .a_data  (sram_write_data[0][31:0]),
    .b_clk   (core_clk),
    .b_read  (sram_read[0]),
    .b_addr  (sram_read_addr[0]),
    .b_data  (sram_read_data[0][31:0])
  );

  csu_sram_2p u_sram_0h (
    .a_clk   (link_clk),
    .a_write (sram_write[0]),
    .a_addr  (sram_write_addr[0]),
    .a_data  (sram_write_data[0][63:32]),
    .b_clk   (core_clk),
    .b_read  (sram_read[0]),
    .b_addr  (sram_read_addr[0]),
    .b_data  (sram_read_data[0][63:32])
  );

  csu_sram_2p u_sram_1l (
    .a_clk   (link_clk),
    .a_write (sram_write[1]),
    .a_addr  (sram_write_addr[1]),
    .a_data  (sram_write_data[1][31:0]),
    .b_clk   (core_clk),
    .b_read  (sram_read[1]),
    .b_addr  (sram_read_addr[1]),
    .b_data  (sram_read_data[1][31:0])
  );

  csu_sram_2p u_sram_1h (
    .a_clk   (link_clk),
    .a_write (sram_write[1]),
    .a_addr  (sram_write_addr[1]),
    .a_data  (sram_write_data[1][63:32]),
    .b_clk   (core_clk),
    .b_read  (sram_read[1]),
    .b_addr  (sram_read_addr[1]),
    .b_data  (sram_read_data[1][63:32])
  );

  // Head queues
  for (genvar m = 0; m < 8; m++) begin : g_head
    csu_head u_head (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .flush        (flush),
      .write        (head_write[m]),
      .write_data   (head_write_data[64*(m/4) +: 64]),
      .source_empty (source_empty[m]),
      .idle_cycles  (cfg_idle_cycles),
      .out_data     (head_data[m]),
      .out_valid    (head_valid[m]),
      .out_idle     (head_idle[m]),
      .out_ready    (head_ready[m]),
      .pop          (head_pop[m])
    );
  end

  // Merge tree
  // Nodes 0 to 3 take the heads, 4 and 5 the pairs, 6 gives the stream.
  // Input 0 of every node carries the lower module numbers.
  for (genvar m = 0; m < 8; m++) begin : g_leaf_head
    assign leaf_data[m]  = head_data[m];
    assign leaf_valid[m] = head_valid[m];
    assign leaf_idle[m]  = head_idle[m];
    assign head_ready[m] = leaf_ready[m];
  end

  for (genvar n = 0; n < 6; n++) begin : g_leaf_node
    assign leaf_data[8+n]  = node_data[n];
    assign leaf_valid[8+n] = node_valid[n];
    assign leaf_idle[8+n]  = node_idle[n];
    assign node_ready[n]   = leaf_ready[8+n];
  end

  assign node_ready[6] = str_ready;

  for (genvar n = 0; n < 7; n++) begin : g_node
    csu_merge_node #(
      .ROOT (1'b0)
    ) u_merge (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .flush         (flush),
      .in0_data      (leaf_data[2*n]),
      .in0_valid     (leaf_valid[2*n]),
      .in0_idle      (leaf_idle[2*n]),
      .in0_ready     (leaf_ready[2*n]),
      .in1_data      (leaf_data[2*n+1]),
      .in1_valid     (leaf_valid[2*n+1]),
      .in1_idle      (leaf_idle[2*n+1]),
      .in1_ready     (leaf_ready[2*n+1]),
      .out_data      (node_data[n]),
      .out_valid     (node_valid[n]),
      .out_idle      (node_idle[n]),
      .out_ready     (node_ready[n]),
      .restart_ticks (32'd0),
      .out_restart   (),
      .late_drop     ()
    );
  end

  assign str_data  = node_data[6];
  assign str_valid = node_valid[6];
  assign str_idle  = node_idle[6];

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
