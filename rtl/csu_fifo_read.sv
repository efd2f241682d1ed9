// ----------------------------------------------------------------------------
// csu_fifo_read.sv : read scheduler and pointers of one FIFO pair
// ----------------------------------------------------------------------------

module csu_fifo_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [27:0] write_gray,
  output logic [27:0] read_gray,
  output logic        sram_read,
  output logic [7:0]  sram_addr,
  input  logic [63:0] sram_data,
  output logic [3:0]  head_write,
  output logic [63:0] head_data,
  input  logic [3:0]  head_pop,
  output logic [3:0]  source_empty
);

  localparam int DELAY = csu_pkg::PTR_DELAY;

  logic [27:0] write_gray_sync;
  logic [6:0]  write_now  [4];
  logic [6:0]  write_seen [4];
  logic [6:0]  read_bin   [4];
  logic [2:0]  credit     [4];
  logic [3:0]  eligible;
  logic [3:0]  issue;
  logic        issue_any;
  logic [1:0]  pick;
  logic [1:0]  pick_low;
  logic [1:0]  pick_high;
  logic [3:0]  request_stage;
  logic [3:0]  access_stage;

  // Write pointer synchronizers
  for (genvar i = 0; i < 28; i++) begin : g_write_sync
    csu_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_module
    logic [6:0]       gray;
    logic [6:0]       decoded;
    logic             step;
    logic [DELAY-1:0] steps;

    assign gray = write_gray_sync[7*m +: 7];

    always_comb begin
      for (int b = 0; b < 7; b++) begin
        decoded[b] = ^(gray >> b);
      end
    end

    assign step = decoded != write_now[m];

    // Undelayed and delayed write pointers
    // A module writes at most one single every two link cycles, so the
    // synchronized pointer moves by at most one a core cycle. The delay line
    // therefore carries one step bit a cycle instead of the whole pointer.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_now[m]  <= 7'd0;
        steps         <= '0;
        write_seen[m] <= 7'd0;
      end else if (flush) begin
        write_now[m]  <= 7'd0;
        steps         <= '0;
        write_seen[m] <= 7'd0;
      end else begin
        write_now[m]  <= decoded;
        steps         <= {steps[DELAY-2:0], step};
        write_seen[m] <= write_seen[m] + {6'd0, steps[DELAY-1]};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || flush)
      step |-> decoded == write_now[m] + 7'd1);

    // Read pointer and credit
    // The credit counts the head entries plus the reads in flight.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bin[m]          <= 7'd0;
        read_gray[7*m +: 7]  <= 7'd0;
        credit[m]            <= 3'd0;
      end else if (flush) begin
        read_bin[m]          <= 7'd0;
        read_gray[7*m +: 7]  <= 7'd0;
        credit[m]            <= 3'd0;
      end else begin
        read_bin[m]          <= read_bin[m] + {6'd0, issue[m]};
        read_gray[7*m +: 7]  <= read_bin[m] ^ (read_bin[m] >> 1);
        credit[m]            <= credit[m] + {2'd0, issue[m]} - {2'd0, head_pop[m]};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || flush)
      credit[m] <= 3'd4);

    assign eligible[m]     = (write_seen[m] != read_bin[m]) && ((credit[m] != 3'd4) || head_pop[m]);
    assign source_empty[m] = (write_now[m] == read_bin[m]) && (credit[m] == 3'd0);
  end

  // Least credit first, lower module on a tie
  assign pick_low  = (eligible[0] && (!eligible[1] || credit[0] <= credit[1])) ? 2'd0 : 2'd1;
  assign pick_high = (eligible[2] && (!eligible[3] || credit[2] <= credit[3])) ? 2'd2 : 2'd3;

  always_comb begin
    if (eligible[pick_low] && (!eligible[pick_high] || credit[pick_low] <= credit[pick_high])) begin
      pick = pick_low;
    end else begin
      pick = pick_high;
    end
  end

  assign issue_any = |eligible;

  always_comb begin
    issue = 4'b0000;
    issue[pick] = issue_any;
  end

  // Read request, macro access and data stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read     <= 1'b0;
      sram_addr     <= 8'd0;
      request_stage <= 4'b0000;
      access_stage  <= 4'b0000;
      head_write    <= 4'b0000;
    end else if (flush) begin
      sram_read     <= 1'b0;
      sram_addr     <= 8'd0;
      request_stage <= 4'b0000;
      access_stage  <= 4'b0000;
      head_write    <= 4'b0000;
    end else begin
      sram_read     <= issue_any;
      sram_addr     <= {pick, read_bin[pick][5:0]};
      request_stage <= issue;
      access_stage  <= request_stage;
      head_write    <= access_stage;
    end
  end

  // Read data register at the macro pins
  // Nothing may stand between the macro outputs and this register, because
  // the macro takes 5.3 ns of the cycle at the slow corner.
  always_ff @(posedge clk) begin
    head_data <= sram_data;
  end

endmodule
