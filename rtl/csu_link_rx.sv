// ----------------------------------------------------------------------------
// csu_link_rx.sv : two-beat module link capture
// ----------------------------------------------------------------------------

module csu_link_rx #(
  parameter int MODULE = 0
) (
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [31:0] mod_data,
  input  logic        mod_valid,
  output logic        mod_ready,
  output logic        single_valid,
  output logic [63:0] single_data,
  input  logic        single_take
);

  localparam logic [2:0] MODULE_NUMBER = 3'(MODULE);

  logic        phase;
  logic [31:0] held_time;
  logic [31:0] held_rest;
  logic        beat;
  logic        full_next;
  logic        first_beat;
  logic        second_beat;
  logic        first_clk;
  logic        second_clk;

  assign beat = mod_valid && mod_ready;

  // Beat phase and held single
  // The core reset only holds mod_ready low here. Beat phase and held single
  // survive it, because the sender keeps its own framing through a core reset.
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 1'b0;
      single_valid <= 1'b0;
    end else begin
      if (beat) begin
        phase <= !phase;
      end
      single_valid <= full_next;
    end
  end

  always_comb begin
    full_next = single_valid && !single_take;
    if (second_beat) begin
      full_next = 1'b1;
    end
  end

  // Captured beats
  assign first_beat  = beat && !phase;
  assign second_beat = beat && phase;

  csu_clock_gate u_first_gate (
    .clk       (link_clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  csu_clock_gate u_second_gate (
    .clk       (link_clk),
    .enable    (second_beat),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // The timestamp beat goes straight into the held single. It can't arrive
  // while the single is still held, since mod_ready is low until the take.
  always_ff @(posedge first_clk) begin
    held_time <= mod_data;
  end

  always_ff @(posedge second_clk) begin
    held_rest <= {mod_data[31:8], 2'b00, MODULE_NUMBER, mod_data[2:0]};
  end

  assign single_data = {held_time, held_rest};

  // Registered ready
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_ready <= 1'b0;
    end else begin
      mod_ready <= core_ready && !full_next;
    end
  end

endmodule
