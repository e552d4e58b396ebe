// Rotating-priority grant for one dictionary bank: the engine after the last
// one granted comes first. A blocked cycle (the bank is draining or sweeping)
// grants nobody and leaves the pointer where it was. The tags are ports for
// the oldest-first stepping and are not used here.
module mdd_bank_arbiter
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [ENGINES-1:0] request,
  input  logic [ENGINES-1:0][TAG_W-1:0] request_tag,
  input  logic [TAG_W-1:0] head_tag,
  input  logic blocked,
  output logic [ENGINES-1:0] grant
);

  logic [ENGINE_W-1:0] last;
  logic [ENGINES-1:0] after_last;
  logic [ENGINES-1:0] upper;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] first;
  logic [ENGINE_W-1:0] first_index;

  // Engines above the pointer
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      after_last[e] = (e > int'(last));
    end
  end

  // Lowest request above the pointer, else the lowest request
  always_comb begin
    upper = request & after_last;
    candidates = (|upper) ? upper : request;
    first = candidates & ~(candidates - 1'b1);
  end

  always_comb begin
    first_index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (first[e]) begin
        first_index = ENGINE_W'(e);
      end
    end
  end

  assign grant = blocked ? '0 : first;

  // Engine 0 comes first after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= ENGINE_W'(ENGINES - 1);
    end else if (|grant) begin
      last <= first_index;
    end
  end

endmodule
