// Second execution stage: operator, dictionary write, record assembly
module mdd_engine_exec
  import mdd_pkg::*;
#(
  parameter int ENGINE_ID = 0
)
(
  input  logic clk,
  input  logic reset_n,

  input  logic load,
  input  logic load_slot,
  input  logic [1:0] load_op,
  input  logic [KEY_W-1:0] load_key,
  input  logic [1:0] load_record_slot,
  input  logic load_present,
  input  logic load_writes,
  input  logic load_last,
  input  logic load_error,
  input  logic [VALUE_W-1:0] load_value,
  input  logic [VALUE_W-1:0] load_operand,
  output logic accept,

  output logic busy,
  output logic busy_slot,
  output logic busy_writes,
  output logic [KEY_W-1:0] busy_key,

  output logic record_message,
  input  logic message_last,
  input  logic message_header_error,
  input  logic message_packet_error,
  input  logic [1:0] message_code,
  input  logic [6:0] message_template,
  input  logic [8:0] message_index,
  input  logic [13:0] message_length,
  input  logic [1:0] drop,
  input  logic clear_record,
  output logic finish,
  output logic finish_slot,

  output logic wr_valid,
  output logic [KEY_W-1:0] wr_key,
  output logic [VALUE_W-1:0] wr_value,
  output logic [TAG_W-1:0] wr_tag,
  input  logic wr_ready,

  output logic done_valid,
  output logic [TAG_W-1:0] done_tag,
  output record_t done_record
);

  // Stage register
  logic valid;
  logic slot;
  logic [1:0] op;
  logic [KEY_W-1:0] key;
  logic [1:0] record_slot;
  logic present;
  logic writes;
  logic last;
  logic error;
  logic [VALUE_W-1:0] decoded;
  logic [VALUE_W-1:0] operand;

  logic fire;
  logic killed;

  assign killed = valid && drop[slot];
  assign fire = valid && !killed && (!writes || wr_ready);
  assign accept = !valid || fire;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (fire || killed) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot <= load_slot;
      op <= load_op;
      key <= load_key;
      record_slot <= load_record_slot;
      present <= load_present;
      writes <= load_writes;
      last <= load_last;
      error <= load_error;
      decoded <= load_value;
      operand <= load_operand;
    end
  end

  assign busy = valid;
  assign busy_slot = slot;
  assign busy_writes = writes;
  assign busy_key = key;

  // Operator, with one adder for increment and delta. The decoded value of
  // an absent field is zero.
  logic [VALUE_W-1:0] sum;
  logic [VALUE_W-1:0] result;

  assign sum = operand + ((op == OP_DELTA) ? decoded : 64'd1);

  always_comb begin
    case (op)
      OP_COPY: result = present ? decoded : operand;
      OP_INCREMENT: result = present ? decoded : sum;
      OP_DELTA: result = sum;
      default: result = decoded;
    endcase
  end

  // Record of the message in execution. The finished record is handed over
  // from these registers in the cycle of done_valid, so the next message's
  // first field starts from zero in that cycle.
  logic [VALUE_W-1:0] slot_a;
  logic [VALUE_W-1:0] slot_b;
  logic [31:0] slot_c;
  logic format_error;
  logic [VALUE_W-1:0] next_a;
  logic [VALUE_W-1:0] next_b;
  logic [31:0] next_c;
  logic next_error;

  always_comb begin
    next_a = done_valid ? '0 : slot_a;
    next_b = done_valid ? '0 : slot_b;
    next_c = done_valid ? '0 : slot_c;
    next_error = !done_valid && format_error;
    if (fire) begin
      case (record_slot)
        SLOT_A: next_a = result;
        SLOT_B: next_b = result;
        SLOT_C: next_c = result[31:0];
        default: ;
      endcase
      next_error = next_error || error;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_record) begin
      slot_a <= '0;
      slot_b <= '0;
      slot_c <= '0;
      format_error <= 1'b0;
    end else if (fire || done_valid) begin
      slot_a <= next_a;
      slot_b <= next_b;
      slot_c <= next_c;
      format_error <= next_error;
    end
  end

  assign finish = fire && last;
  assign finish_slot = slot;

  // Message tag of each slot
  logic [TAG_W-1:0] tag;

  assign tag = slot ? TAG_W'(ENGINE_ID + ENGINES) : TAG_W'(ENGINE_ID);

  // Dictionary write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= fire && writes;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && writes) begin
      wr_key <= key;
      wr_value <= result;
      wr_tag <= tag;
    end
  end

  // Finished record
  logic done_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= fire && last;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && last) begin
      done_slot <= slot;
    end
  end

  assign done_tag = done_slot ? TAG_W'(ENGINE_ID + ENGINES) : TAG_W'(ENGINE_ID);
  assign record_message = done_slot;

  always_comb begin
    done_record = '0;
    done_record.last = message_last;
    if (message_packet_error) begin
      done_record.last = 1'b1;
      done_record.error = 1'b1;
      done_record.code = message_code;
    end else begin
      done_record.error = message_header_error || (message_template[6:3] != '0) || format_error;
      done_record.code = ERR_FORMAT;
      done_record.template_id = message_template[2:0];
      done_record.index = message_index;
      done_record.length = message_length;
      done_record.slot_a = slot_a;
      done_record.slot_b = slot_b;
      done_record.slot_c = slot_c;
    end
  end

endmodule
