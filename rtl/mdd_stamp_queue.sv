// Receive times of one feed's open packets. A push stores the time register
// when the feed's pkt_start reaches the cluster, and a pop drops the head once
// the packet's last record has left on its link. A push into a full queue is
// dropped and leaves the stored stamps alone; it cannot happen while the
// partition keeps its packet limit. The head leaves through registers that
// follow the read pointer a cycle later, so a head change shows at the
// outputs two edges after head_change and the merge waits for that.
module mdd_stamp_queue
  import mdd_pkg::*;
#(
  parameter int DEPTH = 8                // power of two
)
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic push,
  input  logic [63:0] push_stamp,
  input  logic pop,

  output logic head_valid,
  output logic [63:0] head_stamp,
  output logic head_change
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic full;
  logic occupied;
  logic write;
  logic take;
  logic [DEPTH-1:0][63:0] entry_stamp;

  assign full = (count == COUNT_W'(DEPTH));
  assign occupied = (count != '0);
  assign write = push && !full;
  assign take = pop && occupied;

  // The head moves on a pop, or when a push lands in an empty queue
  assign head_change = take || (write && !occupied);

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

  // Gated storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_clk;
    logic [63:0] stamp;

    mdd_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_ptr == PTR_W'(i))),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      stamp <= push_stamp;
    end

    assign entry_stamp[i] = stamp;
  end

  // Head registers
  // They load one cycle after a head change, from the entry that the read
  // pointer names by then. The valid follows every cycle, so it moves with
  // the stamp.
  logic head_change_q;
  logic head_valid_q;
  logic [63:0] head_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_change_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      head_change_q <= head_change;
      head_valid_q <= occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (head_change_q) begin
      head_q <= entry_stamp[read_ptr];
    end
  end

  assign head_stamp = head_q;
  assign head_valid = head_valid_q;

endmodule
