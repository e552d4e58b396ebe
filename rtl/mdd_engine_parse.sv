// Stop-bit parse of one field from the head of the byte window. The stop
// position is kept one-hot throughout, because ready and the advance count
// close the byte loop and an encode-then-select would lengthen it.
module mdd_engine_parse
  import mdd_pkg::*;
(
  input  logic present,
  input  logic [1:0] kind,
  input  logic end_check,
  input  logic message_slot,
  input  logic end_received,

  input  logic [9:0][7:0] window_data,
  input  logic [10:0] window_valid,
  input  logic [10:0] window_slot,

  output logic ready,
  output logic [10:0] take,
  output logic leftover,
  output logic [VALUE_W-1:0] value,
  output logic format_error
);

  // Bytes of this message
  logic [10:0] mine;

  always_comb begin
    for (int j = 0; j <= 10; j++) begin
      mine[j] = window_valid[j] && (window_slot[j] == message_slot);
    end
  end

  // A byte that is not this message's ends the field as 8'h80 once the
  // message end is in, and stalls the field until then.
  logic [9:0] terminal;
  logic [9:0] first;
  logic found;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      terminal[j] = mine[j] ? window_data[j][7] : 1'b1;
    end
    for (int j = 0; j < 10; j++) begin
      first[j] = terminal[j];
      for (int i = 0; i < j; i++) begin
        first[j] = first[j] && !terminal[i];
      end
    end
    found = |terminal;
  end

  // Bytes taken, one-hot. A byte past the message end is read but not taken.
  logic beyond;
  logic [10:0] field_take;
  logic next_mine;

  always_comb begin
    beyond = |(first & ~mine[9:0]);
    field_take = '0;
    for (int j = 0; j < 10; j++) begin
      field_take[j] = field_take[j] || (first[j] && !mine[j]);
      field_take[j+1] = first[j] && mine[j];
    end
    field_take[10] = field_take[10] || !found;
    next_mine = |(field_take & mine);
  end

  // Groups joined and right-aligned
  logic [69:0] joined;
  logic [69:0] aligned;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      joined[69-7*j -: 7] = mine[j] ? window_data[j][6:0] : 7'd0;
    end
  end

  always_comb begin
    aligned = '0;
    for (int k = 0; k < 10; k++) begin
      if (first[k] || (k == 9 && !found)) begin
        aligned = aligned | (joined >> (7 * (9 - k)));
      end
    end
  end

  // Sign extension from the top group bit
  logic [VALUE_W-1:0] sign_fill;

  always_comb begin
    sign_fill = '0;
    for (int k = 0; k < 9; k++) begin
      if (first[k]) begin
        sign_fill = ~((64'd1 << (7 * (k + 1))) - 64'd1);
      end
    end
  end

  // ASCII characters up to the stop byte
  logic [9:0] taken;
  logic [VALUE_W-1:0] text;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      taken[j] = !found;
      for (int k = j; k < 10; k++) begin
        taken[j] = taken[j] || first[k];
      end
    end
    for (int j = 0; j < 8; j++) begin
      text[8*j +: 8] = (taken[j] && mine[j]) ? {1'b0, window_data[j][6:0]} : 8'd0;
    end
  end

  logic [VALUE_W-1:0] decoded;

  always_comb begin
    case (kind)
      TYPE_INT: decoded = aligned[63:0] | (joined[69] ? sign_fill : '0);
      TYPE_ASCII: decoded = text;
      default: decoded = aligned[63:0];
    endcase
  end

  // Leftover bytes after the last field. A byte of the message past the
  // field settles the check at once, because a long message may not fit in
  // the queue until its end arrives.
  always_comb begin
    take = present ? field_take : 11'd1;
    leftover = end_check && (present ? next_mine : mine[0]);
    ready = 1'b1;
    if (present && beyond && !end_received) begin
      ready = 1'b0;
    end
    if (end_check && !end_received && !leftover) begin
      ready = 1'b0;
    end
  end

  assign value = present ? decoded : '0;
  assign format_error = (present && (beyond || !found)) || leftover;

endmodule
