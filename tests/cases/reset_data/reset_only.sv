// Good input of the reset data check: registers that reset, hold or copy
// the synchronizer output, and an event computed from the copy
module reset_only (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic valid,
  input  logic last,
  input  logic [7:0] data,
  output logic [3:0] drops,
  output logic [7:0] held,
  output logic [7:0] cleared
);

  logic reset_n;
  logic reset_q;
  logic open;
  logic gated_clk;

  mdd_reset_sync u_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
    if (!reset_n) begin
      open <= 1'b0;
    end else if (valid) begin
      open <= !last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q && open) begin
      drops <= drops + 4'd1;
    end
    if (valid && reset_n) begin
      held <= data;
    end
  end

  ICGx1_ASAP7_75t_L u_gate (
    .CLK(clk),
    .ENA(valid || !reset_n),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    cleared <= reset_n ? data : 8'd0;
  end

endmodule
