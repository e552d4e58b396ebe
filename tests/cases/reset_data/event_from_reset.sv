// Bad input of the reset data check: a drop event and a gated load, both
// computed from the synchronizer output
module event_from_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic valid,
  input  logic last,
  input  logic [7:0] data,
  output logic [3:0] drops,
  output logic [7:0] held
);

  logic reset_n;
  logic open;
  logic gated_clk;

  mdd_reset_sync u_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else if (valid) begin
      open <= !last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n && open) begin
      drops <= drops + 4'd1;
    end
  end

  ICGx1_ASAP7_75t_L u_gate (
    .CLK(clk),
    .ENA(!reset_n && open),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held <= data;
  end

endmodule
