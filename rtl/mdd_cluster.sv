module mdd_cluster
  import mdd_pkg::*;
(
  input  logic clk_core,
  input  logic clk_mac,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_ring_n,

  input  logic [7:0] rx_tvalid,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic [7:0] rx_tlast,
  input  logic [7:0] rx_tuser,
  output logic [7:0] rx_tready,

  input  logic [63:0] time_now,

  output logic rec0_valid,
  output logic [LINK_RECORD_W-1:0] rec0_data,
  input  logic rec0_credit,
  output logic rec1_valid,
  output logic [LINK_RECORD_W-1:0] rec1_data,
  input  logic rec1_credit,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);
endmodule
