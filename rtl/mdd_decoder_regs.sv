// Partition registers behind the ring node: descriptors, ID and counters.
module mdd_decoder_regs
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  output logic desc_we,
  output logic desc_re,
  output logic [DESC_ADDR_W-1:0] desc_addr,
  output logic [DESC_W-1:0] desc_wdata,
  input  logic [DESC_W-1:0] desc_rdata,
  input  logic desc_rvalid,

  input  logic [31:0] count_packets,
  input  logic [31:0] count_records,
  input  logic [31:0] count_errors,
  input  logic [31:0] count_replays
);

  // Address decode
  logic is_descriptor;
  logic [31:0] register_value;

  assign is_descriptor = (access_addr[15:DESC_ADDR_W] == '0);

  always_comb begin
    case (access_addr)
      16'h0100: register_value = DECODER_ID;
      16'h0101: register_value = count_packets;
      16'h0102: register_value = count_records;
      16'h0103: register_value = count_errors;
      16'h0104: register_value = count_replays;
      default: register_value = '0;
    endcase
  end

  // Descriptor strobes and completion
  logic desc_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_we <= 1'b0;
      desc_re <= 1'b0;
      desc_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      desc_we <= access_valid && is_descriptor && access_write;
      desc_re <= access_valid && is_descriptor && !access_write;
      access_done <= (access_valid && !(is_descriptor && !access_write)) || (desc_wait && desc_rvalid);
      if (access_valid && is_descriptor && !access_write) begin
        desc_wait <= 1'b1;
      end else if (desc_rvalid) begin
        desc_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      desc_addr <= access_addr[DESC_ADDR_W-1:0];
      desc_wdata <= access_wdata;
    end

    if (access_valid && !is_descriptor) begin
      access_rdata <= register_value;
    end else if (desc_wait && desc_rvalid) begin
      access_rdata <= desc_rdata;
    end
  end

endmodule
