// Record buffer between one partition and its link merge. Records enter from
// the partition's registered outputs and leave when the merge pops them. The
// partition is granted one credit for each entry once start is high, then one
// for each record popped, as a pulse a cycle on the registered rec_credit.
module mdd_record_fifo
  import mdd_pkg::*;
#(
  parameter int DEPTH = 2                // power of two
)
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic start,

  input  logic rec_valid,
  input  logic [RECORD_W-1:0] rec_data,
  output logic rec_credit,

  output logic head_valid,
  output logic [RECORD_W-1:0] head_record,
  input  logic pop
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] owed;
  logic write;
  logic take;
  logic grant;
  logic [DEPTH-1:0][RECORD_W-1:0] entry_record;

  // A record beyond the credits given is dropped rather than overwriting
  assign write = rec_valid && (count != COUNT_W'(DEPTH));
  assign head_valid = (count != '0);
  assign take = pop && head_valid;

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(take);
    end
  end

  // Credits owed to the partition
  assign grant = start && (owed != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= COUNT_W'(DEPTH);
      rec_credit <= 1'b0;
    end else begin
      owed <= owed - COUNT_W'(grant) + COUNT_W'(take);
      rec_credit <= grant;
    end
  end

  // Gated storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_clk;
    logic [RECORD_W-1:0] record;

    mdd_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_ptr == PTR_W'(i))),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      record <= rec_data;
    end

    assign entry_record[i] = record;
  end

  assign head_record = entry_record[read_ptr];

endmodule
