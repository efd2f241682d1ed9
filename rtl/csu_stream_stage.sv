// ----------------------------------------------------------------------------
// csu_stream_stage.sv : strip register stage with registered ready
// ----------------------------------------------------------------------------

module csu_stream_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  input  logic             in_idle,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  output logic             out_idle,
  input  logic             out_ready
);

  logic [WIDTH-1:0] main_data;
  logic             main_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             idle_q;
  logic             push;
  logic             load;

  // Upstream sees only the skid state, so its ready is a register
  assign in_ready = !skid_valid;
  assign push     = in_valid && in_ready;
  assign load     = !main_valid || out_ready;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      idle_q     <= 1'b0;
    end else if (flush) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      idle_q     <= 1'b0;
    end else begin
      idle_q <= in_idle;
      if (load) begin
        main_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!load && push) begin
      skid_data <= in_data;
    end
  end

  assign out_data  = main_data;
  assign out_valid = main_valid;
  assign out_idle  = idle_q && !main_valid && !skid_valid;

endmodule
