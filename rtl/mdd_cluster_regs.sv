// Cluster registers behind the top's ring node: identity and link counters
module mdd_cluster_regs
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

  input  logic link0_sent,
  input  logic link1_sent
);

  // Link counters
  logic [31:0] link0_count;
  logic [31:0] link1_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link0_count <= '0;
      link1_count <= '0;
    end else begin
      link0_count <= link0_count + 32'(link0_sent);
      link1_count <= link1_count + 32'(link1_sent);
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      16'h0000: read_value = CLUSTER_ID;
      16'h0001: read_value = link0_count;
      16'h0002: read_value = link1_count;
      default: read_value = '0;
    endcase
  end

  // Accesses complete in one cycle; writes have no target
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      access_rdata <= read_value;
    end
  end

endmodule
