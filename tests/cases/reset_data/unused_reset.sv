// Bad input of the reset data check: no register behind the synchronizer
module unused_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [7:0] data,
  output logic [7:0] held,
  output logic ready
);

  logic reset_n;

  mdd_reset_sync u_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  assign ready = reset_n;

  always_ff @(posedge clk) begin
    held <= data;
  end

endmodule
