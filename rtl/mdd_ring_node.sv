module mdd_ring_node
  import mdd_pkg::*;
#(
  parameter bit TAKE_BROADCAST = 1'b1
)
(
  input  logic clk_ring,
  input  logic ring_reset_n,
  input  logic clk_core,
  input  logic core_reset_n,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  input  logic core_able,

  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);
endmodule
