// ----------------------------------------------------------------------------
// csu_fifo_write.sv : write arbiter and pointers of one FIFO pair
// ----------------------------------------------------------------------------

module csu_fifo_write (
  input  logic         link_clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic [3:0]   slot_valid,
  input  logic [255:0] slot_data,
  output logic [3:0]   slot_take,
  input  logic [27:0]  read_gray,
  output logic [27:0]  write_gray,
  output logic         sram_write,
  output logic [7:0]   sram_addr,
  output logic [63:0]  sram_data
);

  logic [6:0]  write_bin [4];
  logic [6:0]  read_bin  [4];
  logic [27:0] read_gray_sync;
  logic [6:0]  used      [4];
  logic [3:0]  full;
  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  last;
  logic [1:0]  grant_index;
  logic [63:0] grant_data;

  // Read pointer synchronizers
  for (genvar i = 0; i < 28; i++) begin : g_read_sync
    csu_sync u_sync (
      .clk   (link_clk),
      .rst_n (rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // Gray to binary, registered
  // The decoded read pointer lags by one cycle more, which only makes the
  // full test more cautious.
  for (genvar m = 0; m < 4; m++) begin : g_read_bin
    logic [6:0] gray;
    logic [6:0] decoded;

    assign gray = read_gray_sync[7*m +: 7];

    always_comb begin
      for (int b = 0; b < 7; b++) begin
        decoded[b] = ^(gray >> b);
      end
    end

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bin[m] <= 7'd0;
      end else begin
        read_bin[m] <= decoded;
      end
    end

    assign used[m]    = write_bin[m] - read_bin[m];
    assign full[m]    = used[m][6];
    assign request[m] = slot_valid[m] && !full[m] && core_ready;
  end

  // Round robin after the last grant
  always_comb begin
    grant = 4'b0000;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(last + 2'(k) + 2'd1)]) begin
        grant = 4'b0000;
        grant[2'(last + 2'(k) + 2'd1)] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_index = 2'd0;
    grant_data  = 64'd0;
    for (int m = 0; m < 4; m++) begin
      if (grant[m]) begin
        grant_index = 2'(m);
      end
      grant_data = grant_data | ({64{grant[m]}} & slot_data[64*m +: 64]);
    end
  end

  assign slot_take = grant;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (|grant) begin
      last <= grant_index;
    end
  end

  // Write pointers
  // The Gray copy follows the binary pointer one cycle later, in the cycle
  // the macro takes the write, so the core never sees an entry before it is
  // written.
  for (genvar m = 0; m < 4; m++) begin : g_pointer
    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_bin[m]         <= 7'd0;
        write_gray[7*m +: 7] <= 7'd0;
      end else if (!core_ready) begin
        write_bin[m]         <= 7'd0;
        write_gray[7*m +: 7] <= 7'd0;
      end else begin
        write_bin[m]         <= write_bin[m] + {6'd0, grant[m]};
        write_gray[7*m +: 7] <= write_bin[m] ^ (write_bin[m] >> 1);
      end
    end

    // Never more than 64 entries, even against the delayed read pointer
    assert property (@(posedge link_clk) disable iff (!rst_n || !core_ready)
      used[m] <= 7'd64);
  end

  // Macro write register
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= |grant;
    end
  end

  always_ff @(posedge link_clk) begin
    if (|grant) begin
      sram_addr <= {grant_index, write_bin[grant_index][5:0]};
      sram_data <= grant_data;
    end
  end

endmodule
