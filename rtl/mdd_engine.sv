// Template engine. Key issue walks each message's fields through the
// descriptor copy, sends the keys that need a dictionary value and queues
// every field, up to 16 fields and 8 reads ahead of execution. Execution
// takes one field a cycle from the queue head: the first stage parses its
// bytes, the second applies the operator, writes the dictionary and builds
// the record. The engine holds two messages, one in each slot, and a
// message's slot is fixed by its tag.
module mdd_engine
  import mdd_pkg::*;
#(
  parameter int ENGINE_ID = 0
)
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  message_t msg,
  input  logic msg_valid,
  output logic msg_ready,

  input  logic [63:0] byte_data,
  input  logic [3:0] byte_count,
  input  logic byte_end,
  input  logic [TAG_W-1:0] byte_tag,
  input  logic byte_valid,
  output logic byte_ready,

  output logic rq_valid,
  output logic [KEY_W-1:0] rq_key,
  output logic [TAG_W-1:0] rq_tag,
  output logic [OPERAND_W-1:0] rq_slot,
  input  logic rq_grant,

  input  logic op_valid,
  input  logic [OPERAND_W-1:0] op_slot,
  input  logic [VALUE_W-1:0] op_bank_value,
  input  logic [VALUE_W-1:0] op_fwd_value,
  input  logic op_fwd_hit,

  output logic wr_valid,
  output logic [KEY_W-1:0] wr_key,
  output logic [VALUE_W-1:0] wr_value,
  output logic [TAG_W-1:0] wr_tag,
  input  logic wr_ready,

  output logic done_valid,
  output logic [TAG_W-1:0] done_tag,
  output record_t done_record,
  output logic [1:0] access_left,

  input  logic [TAGS-1:0] flush_mask,

  input  logic desc_we,
  input  logic desc_re,
  input  logic [DESC_ADDR_W-1:0] desc_addr,
  input  logic [DESC_W-1:0] desc_wdata,
  output logic [DESC_W-1:0] desc_rdata,
  output logic desc_rvalid
);

  localparam int FQ_DEPTH = 16;
  localparam int OPERANDS = 8;
  localparam int OPERAND_PTR_W = $clog2(OPERANDS);
  localparam int BYTE_DEPTH = 18;

  typedef struct packed {
    logic slot;
    logic [1:0] op;
    logic [1:0] kind;
    logic [KEY_W-1:0] key;
    logic [1:0] record_slot;
    logic present;
    logic last;
    logic end_check;
    logic reads;
    logic writes;
  } field_t;

  function automatic logic [TAG_W-1:0] slot_tag(input logic slot);
    return slot ? TAG_W'(ENGINE_ID + ENGINES) : TAG_W'(ENGINE_ID);
  endfunction

  function automatic logic tag_slot(input logic [TAG_W-1:0] tag);
    return tag >= TAG_W'(ENGINES);
  endfunction

  // Messages
  message_t message [2];
  logic [1:0] message_valid;
  logic [1:0] message_issued;
  logic old_slot;
  logic [1:0] drop;
  logic drop_any;
  logic msg_take;
  logic msg_slot;
  logic discard_active;
  logic discard_slot;
  logic finish;
  logic finish_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drop[s] = message_valid[s] && flush_mask[slot_tag(1'(s))];
    end
  end

  assign drop_any = |drop;

  // A finished message can still be flushed while its leftover bytes are
  // being thrown away, and the prefix pass will not send the rest of them.
  logic [1:0] byte_drop;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      byte_drop[s] = drop[s] || (discard_active && discard_slot == 1'(s) && flush_mask[slot_tag(1'(s))]);
    end
  end

  assign msg_ready = !(&message_valid) && !discard_active;
  assign msg_slot = tag_slot(msg.tag);
  assign msg_take = msg_valid && msg_ready && !flush_mask[msg.tag];

  always_ff @(posedge clk) begin
    if (msg_take) begin
      message[msg_slot] <= msg;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      message_valid <= '0;
      old_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (drop[s] || (finish && finish_slot == 1'(s))) begin
          message_valid[s] <= 1'b0;
        end
      end
      if (msg_take) begin
        message_valid[msg_slot] <= 1'b1;
      end
      if (msg_take && message_valid == '0) begin
        old_slot <= msg_slot;
      end else if (finish) begin
        old_slot <= !finish_slot;
      end
    end
  end

  // Descriptor copy; the ring takes the port over the engine
  logic ring_access;
  logic desc_enable;
  logic [DESC_ADDR_W-1:0] read_addr;
  logic [DESC_W-1:0] desc_data;
  logic a_go;

  assign ring_access = desc_we || desc_re;
  assign desc_enable = ring_access || a_go;

  mdd_sram_descriptor u_descriptors (
    .clk(clk),
    .enable(desc_enable),
    .write(desc_we),
    .addr(ring_access ? desc_addr : read_addr),
    .wdata(desc_wdata),
    .rdata(desc_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_rvalid <= 1'b0;
    end else begin
      desc_rvalid <= desc_re;
    end
  end

  assign desc_rdata = desc_data;

  // Field count of each template, set by the latest descriptor write with
  // the last bit, so that issue knows the last field when it sends the
  // address. A count of 32 is held as zero. The table has no reset: like the
  // macro it keeps its contents through a core reset.
  logic [FIELD_W-1:0] field_count [TEMPLATES];

  always_ff @(posedge clk) begin
    if (desc_we && desc_wdata[16]) begin
      field_count[desc_addr[DESC_ADDR_W-1:FIELD_W]] <= desc_addr[FIELD_W-1:0] + 1'b1;
    end
  end

  // Issue, address stage
  logic a_slot;
  logic [FIELD_W-1:0] a_field;
  logic [FIELD_W-1:0] a_field_next;
  logic [6:0] a_template;
  logic [31:0] a_presence;
  logic a_pseudo;
  logic a_active;
  logic a_last;
  logic [FQ_DEPTH-1:0] fq_valid;
  logic fq_room;
  logic b_valid;
  logic c_valid;
  logic c_stall;
  logic rewind;

  assign a_template = message[a_slot].template_id;
  assign a_presence = message[a_slot].presence;
  assign a_pseudo = message[a_slot].packet_error || (a_template[6:3] != '0);
  assign a_active = message_valid[a_slot] && !message_issued[a_slot];
  assign read_addr = {a_template[2:0], a_field};
  assign a_field_next = a_field + 1'b1;
  assign a_last = a_pseudo || (a_field_next == field_count[a_template[2:0]]);

  always_comb begin
    case ({b_valid, c_valid})
      2'b00: fq_room = !fq_valid[FQ_DEPTH-1];
      2'b11: fq_room = !fq_valid[FQ_DEPTH-3];
      default: fq_room = !fq_valid[FQ_DEPTH-2];
    endcase
  end

  assign a_go = a_active && !ring_access && fq_room && !c_stall && !drop_any;

  // Descriptor stage
  logic b_slot;
  logic [FIELD_W-1:0] b_field;
  logic b_last;
  logic b_present;
  logic b_pseudo;

  assign rewind = c_stall && b_valid && !drop[b_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_go;
    end
  end

  always_ff @(posedge clk) begin
    if (a_go) begin
      b_slot <= a_slot;
      b_field <= a_field;
      b_last <= a_last;
      b_present <= a_presence[a_field];
      b_pseudo <= a_pseudo;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_slot <= 1'b0;
      a_field <= '0;
      message_issued <= '0;
    end else begin
      if (msg_take) begin
        message_issued[msg_slot] <= 1'b0;
      end
      if (msg_take && message_valid == '0) begin
        a_slot <= msg_slot;
        a_field <= '0;
      end else if (drop[old_slot]) begin
        a_field <= '0;
      end else if (rewind) begin
        a_slot <= b_slot;
        a_field <= b_field;
        message_issued[b_slot] <= 1'b0;
      end else if (drop[!old_slot] && !(a_slot == old_slot && !message_issued[old_slot])) begin
        a_slot <= !old_slot;
        a_field <= '0;
      end else if (a_go) begin
        if (a_last) begin
          message_issued[a_slot] <= 1'b1;
          a_slot <= !a_slot;
          a_field <= '0;
        end else begin
          a_field <= a_field_next;
        end
      end
    end
  end

  // Decision stage
  descriptor_t desc_word;
  logic [1:0] c_op;
  logic [1:0] c_kind;
  logic [KEY_W-1:0] c_key;
  logic [1:0] c_record_slot;
  logic c_slot;
  logic c_last;
  logic c_present;
  logic c_pseudo;
  logic c_reads;
  logic c_writes;
  logic c_hold;
  logic c_fire;
  logic skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else if (!c_stall) begin
      c_valid <= b_valid && !drop[b_slot];
    end else if (drop[c_slot]) begin
      c_valid <= 1'b0;
    end
  end

  assign desc_word = desc_data;

  always_ff @(posedge clk) begin
    if (!c_stall) begin
      c_op <= desc_word.op;
      c_kind <= desc_word.kind;
      c_key <= desc_word.key;
      c_record_slot <= desc_word.slot;
      c_slot <= b_slot;
      c_last <= b_last;
      c_present <= b_present;
      c_pseudo <= b_pseudo;
    end
  end

  always_comb begin
    c_reads = 1'b0;
    c_writes = 1'b0;
    if (!c_pseudo) begin
      case (c_op)
        OP_COPY: begin
          c_reads = !c_present && (c_record_slot != SLOT_NONE);
          c_writes = c_present;
        end
        OP_INCREMENT: begin
          c_reads = !c_present;
          c_writes = 1'b1;
        end
        OP_DELTA: begin
          c_reads = 1'b1;
          c_writes = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Hold rule: an earlier field of the same message that writes this key
  // must reach the pending-update buffer before the key is read.
  field_t fq_entry [FQ_DEPTH];
  logic [FQ_DEPTH-1:0] fq_conflict;
  logic x2_busy;
  logic x2_slot;
  logic x2_writes;
  logic [KEY_W-1:0] x2_key;
  logic operands_full;

  always_comb begin
    for (int i = 0; i < FQ_DEPTH; i++) begin
      fq_conflict[i] = fq_valid[i] && (fq_entry[i].slot == c_slot) && fq_entry[i].writes && (fq_entry[i].key == c_key);
    end
  end

  assign c_hold = c_reads && ((|fq_conflict) || (x2_busy && x2_slot == c_slot && x2_writes && x2_key == c_key));
  assign c_stall = c_valid && (drop_any || c_hold || (c_reads && (skid_valid || operands_full)));
  assign c_fire = c_valid && !c_stall;

  // Request register with one entry of skid, so that the grant never
  // reaches the issue stall
  logic [OPERAND_PTR_W-1:0] operand_alloc;
  logic rq_message;
  logic [OPERAND_PTR_W-1:0] rq_operand;
  logic [KEY_W-1:0] skid_key;
  logic [OPERAND_PTR_W-1:0] skid_operand;
  logic skid_message;
  logic rq_keep;
  logic skid_keep;
  logic rq_push;

  assign rq_keep = rq_valid && !rq_grant && !drop[rq_message];
  assign skid_keep = skid_valid && !drop[skid_message];
  assign rq_push = c_fire && c_reads;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      rq_valid <= rq_keep || skid_keep || rq_push;
      skid_valid <= rq_keep && (skid_keep || rq_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rq_keep) begin
      if (skid_keep) begin
        rq_key <= skid_key;
        rq_operand <= skid_operand;
        rq_message <= skid_message;
      end else begin
        rq_key <= c_key;
        rq_operand <= operand_alloc;
        rq_message <= c_slot;
      end
    end
    if (rq_push) begin
      skid_key <= c_key;
      skid_operand <= operand_alloc;
      skid_message <= c_slot;
    end
  end

  assign rq_tag = slot_tag(rq_message);
  assign rq_slot = OPERAND_W'(rq_operand);

  // Field queue, a shift register with its head in entry 0
  field_t c_entry;
  field_t head;
  logic head_valid;
  field_t fq_behind [FQ_DEPTH];
  logic [FQ_DEPTH:0] fq_filled;
  logic [FQ_DEPTH:0] fq_valid_behind;
  logic [FQ_DEPTH-1:0] fq_kept;
  logic [FQ_DEPTH:0] fq_write_at;
  logic [FQ_DEPTH-1:0] fq_next_valid;
  logic fq_pop;

  always_comb begin
    c_entry.slot = c_slot;
    c_entry.op = c_op;
    c_entry.kind = (c_op == OP_DELTA) ? TYPE_INT : c_kind;
    c_entry.key = c_key;
    c_entry.record_slot = c_pseudo ? SLOT_NONE : c_record_slot;
    c_entry.present = c_present && !c_pseudo;
    c_entry.last = c_last;
    c_entry.end_check = c_last && !message[c_slot].packet_error;
    c_entry.reads = c_reads;
    c_entry.writes = c_writes;
  end

  assign fq_filled = {fq_valid, 1'b1};
  assign fq_valid_behind = {1'b0, fq_valid};

  always_comb begin
    for (int i = 0; i < FQ_DEPTH; i++) begin
      fq_kept[i] = fq_valid[i] && !drop[fq_entry[i].slot];
      fq_write_at[i] = c_fire && !fq_valid[i] && fq_filled[i];
    end
    fq_write_at[FQ_DEPTH] = 1'b0;
    for (int i = 0; i < FQ_DEPTH; i++) begin
      if (fq_pop) begin
        fq_next_valid[i] = fq_valid_behind[i+1] || fq_write_at[i+1];
      end else begin
        fq_next_valid[i] = fq_valid[i] || fq_write_at[i];
      end
    end
    for (int i = 0; i < FQ_DEPTH; i++) begin
      fq_behind[i] = fq_entry[(i + 1) % FQ_DEPTH];
    end
  end

  // A flush never pushes or pops, and the dropped fields are always the
  // younger message's, at the tail.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fq_valid <= '0;
    end else if (drop_any) begin
      fq_valid <= fq_kept;
    end else begin
      fq_valid <= fq_next_valid;
    end
  end

  for (genvar i = 0; i < FQ_DEPTH; i++) begin : g_field
    logic gated_clk;
    logic shift;

    assign shift = fq_pop && fq_valid_behind[i+1];

    mdd_clock_gate u_gate (
      .clk(clk),
      .enable(fq_pop || fq_write_at[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    field_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= shift ? fq_behind[i] : c_entry;
    end

    assign fq_entry[i] = stored;
  end

  assign head = fq_entry[0];
  assign head_valid = fq_valid[0];

  // Dictionary accesses still ahead of each message: fields not yet issued,
  // in the issue stages, queued with a read or a write, or a write in the
  // operator stage. A queued read has had its forward match once it leaves
  // the queue, because it leaves only with its operand.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      access_left[s] = message_valid[s]
                       && (!message_issued[s] || (b_valid && b_slot == 1'(s)) || (c_valid && c_slot == 1'(s))
                           || (x2_busy && x2_writes && x2_slot == 1'(s)));
      for (int i = 0; i < FQ_DEPTH; i++) begin
        access_left[s] |= fq_valid[i] && (fq_entry[i].slot == 1'(s)) && (fq_entry[i].reads || fq_entry[i].writes);
      end
    end
  end

  // Operand slots are handed out in issue order to the fields that read, and
  // freed in the same order as those fields leave the queue head.
  logic [OPERAND_PTR_W-1:0] operand_head;
  logic [OPERAND_PTR_W:0] operand_used;
  logic [OPERAND_PTR_W:0] operand_used_pushed;
  logic [OPERANDS-1:0] operand_live;
  logic [OPERANDS-1:0] operand_kept;
  logic [OPERAND_PTR_W:0] operand_kept_count;
  logic [OPERANDS-1:0] operand_message;
  logic [OPERANDS-1:0] operand_ready;
  logic [VALUE_W-1:0] operand [OPERANDS];
  logic [VALUE_W-1:0] operand_in;
  logic [OPERAND_PTR_W-1:0] op_index;
  logic op_take;
  logic operand_free;
  logic head_ready;

  assign operands_full = operand_used[OPERAND_PTR_W];
  assign operand_used_pushed = operand_used + (OPERAND_PTR_W + 1)'(rq_push);
  assign operand_free = fq_pop && head.reads;
  assign op_index = op_slot[OPERAND_PTR_W-1:0];
  assign op_take = op_valid && !drop[operand_message[op_index]];

  always_comb begin
    operand_kept_count = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      logic [OPERAND_PTR_W-1:0] distance;
      distance = OPERAND_PTR_W'(i) - operand_head;
      operand_live[i] = {1'b0, distance} < operand_used;
      operand_kept[i] = operand_live[i] && !drop[operand_message[i]];
      operand_kept_count = operand_kept_count + (OPERAND_PTR_W + 1)'(operand_kept[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_head <= '0;
      operand_alloc <= '0;
      operand_used <= '0;
    end else if (drop_any) begin
      operand_alloc <= operand_head + OPERAND_PTR_W'(operand_kept_count);
      operand_used <= operand_kept_count;
    end else begin
      if (operand_free) begin
        operand_head <= operand_head + 1'b1;
      end
      if (rq_push) begin
        operand_alloc <= operand_alloc + 1'b1;
      end
      operand_used <= operand_free ? operand_used_pushed - 1'b1 : operand_used_pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_ready <= '0;
    end else begin
      if (op_take) begin
        operand_ready[op_index] <= 1'b1;
      end
      if (rq_push) begin
        operand_ready[operand_alloc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rq_push) begin
      operand_message[operand_alloc] <= c_slot;
    end
  end

  assign operand_in = op_fwd_hit ? op_fwd_value : op_bank_value;

  for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
    logic gated_clk;

    mdd_clock_gate u_gate (
      .clk(clk),
      .enable(op_take && op_index == OPERAND_PTR_W'(i)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [VALUE_W-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= operand_in;
    end

    assign operand[i] = stored;
  end

  assign head_ready = !head.reads || operand_ready[operand_head];

  // Byte window
  logic byte_take;
  logic byte_slot;
  logic [1:0] end_received;
  logic [10:0] advance_take;
  logic [9:0][7:0] window_data;
  logic [10:0] window_valid;
  logic [10:0] window_slot;

  assign byte_slot = tag_slot(byte_tag);
  assign byte_take = byte_valid && byte_ready && !flush_mask[byte_tag];

  mdd_engine_bytes #(
    .DEPTH(BYTE_DEPTH)
  ) u_bytes (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(byte_take),
    .in_data(byte_data),
    .in_count(byte_count),
    .in_slot(byte_slot),
    .in_ready(byte_ready),
    .advance_take(advance_take),
    .drop(byte_drop),
    .window_data(window_data),
    .window_valid(window_valid),
    .window_slot(window_slot)
  );

  // Execution, parse stage
  logic parse_ready;
  logic [10:0] parse_take;
  logic leftover;
  logic [VALUE_W-1:0] parse_value;
  logic parse_error;
  logic x2_accept;

  mdd_engine_parse u_parse (
    .present(head.present),
    .kind(head.kind),
    .end_check(head.end_check),
    .message_slot(head.slot),
    .end_received(end_received[head.slot]),
    .window_data(window_data),
    .window_valid(window_valid),
    .window_slot(window_slot),
    .ready(parse_ready),
    .take(parse_take),
    .leftover(leftover),
    .value(parse_value),
    .format_error(parse_error)
  );

  assign fq_pop = head_valid && head_ready && parse_ready
                  && x2_accept && !drop_any && !discard_active;

  // Leftover bytes of a finished message are thrown away before the next
  // message parses, and no message is taken meanwhile, so that the slot's
  // next message cannot put bytes behind them.
  logic [9:0] discard_byte;
  logic [10:0] discard_take;
  logic discard_step;
  logic discard_end;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      discard_byte[j] = window_valid[j] && (window_slot[j] == discard_slot);
    end
    for (int j = 0; j <= 10; j++) begin
      discard_take[j] = (j == 10) || !discard_byte[j];
      for (int i = 0; i < j; i++) begin
        discard_take[j] = discard_take[j] && discard_byte[i];
      end
    end
  end

  assign discard_step = discard_active && !(|byte_drop);
  assign discard_end = discard_step && end_received[discard_slot] && !discard_take[10];

  always_comb begin
    if (fq_pop) begin
      advance_take = parse_take;
    end else if (discard_step) begin
      advance_take = discard_take;
    end else begin
      advance_take = 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_active <= 1'b0;
      discard_slot <= 1'b0;
    end else if (discard_active) begin
      if (byte_drop[discard_slot] || discard_end) begin
        discard_active <= 1'b0;
      end
    end else if (fq_pop && leftover) begin
      discard_active <= 1'b1;
      discard_slot <= head.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_received <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (byte_drop[s] || (fq_pop && head.end_check && !leftover && head.slot == 1'(s))
            || (discard_end && discard_slot == 1'(s))) begin
          end_received[s] <= 1'b0;
        end
      end
      if (byte_take && byte_end) begin
        end_received[byte_slot] <= 1'b1;
      end
    end
  end

  // Execution, operator stage
  logic record_message;

  mdd_engine_exec #(
    .ENGINE_ID(ENGINE_ID)
  ) u_exec (
    .clk(clk),
    .reset_n(reset_n),
    .load(fq_pop),
    .load_slot(head.slot),
    .load_op(head.op),
    .load_key(head.key),
    .load_record_slot(head.record_slot),
    .load_present(head.present),
    .load_writes(head.writes),
    .load_last(head.last),
    .load_error(parse_error),
    .load_value(parse_value),
    .load_operand(operand[operand_head]),
    .accept(x2_accept),
    .busy(x2_busy),
    .busy_slot(x2_slot),
    .busy_writes(x2_writes),
    .busy_key(x2_key),
    .record_message(record_message),
    .message_last(message[record_message].last),
    .message_header_error(message[record_message].header_error),
    .message_packet_error(message[record_message].packet_error),
    .message_code(message[record_message].packet_code),
    .message_template(message[record_message].template_id),
    .message_index(message[record_message].index),
    .message_length(message[record_message].length),
    .drop(drop),
    .clear_record(drop[old_slot]),
    .finish(finish),
    .finish_slot(finish_slot),
    .wr_valid(wr_valid),
    .wr_key(wr_key),
    .wr_value(wr_value),
    .wr_tag(wr_tag),
    .wr_ready(wr_ready),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_record(done_record)
  );

endmodule
