// Message header parser of the prefix pass. A job enters with the read of
// the two words that hold its start; two cycles later the length is decoded
// and the next message start goes back to the sequencer, and two more stages
// mask bytes past the body, scan the presence map and pick the template ID.
// Pseudo-message jobs for failed or empty packets pass through unchanged.
module mdd_prefix_header
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic kill,

  input  logic job_valid,
  input  logic job_pseudo,
  input  logic [1:0] job_code,
  input  logic [2:0] job_lane,
  input  logic [PACKET_BYTES_W-1:0] job_avail,
  input  logic [PACKET_BYTES_W-1:0] job_offset,
  input  logic [8:0] job_index,
  input  logic [3:0] job_packet,

  input  logic [127:0] rd_data,

  output logic step_valid,
  output logic step_last,
  output logic [PACKET_BYTES_W-1:0] step_offset,

  output logic [2:0] busy_count,

  output logic result_valid,
  output message_t result_msg,
  output logic [3:0] result_packet,
  output logic [PACKET_BYTES_W-1:0] result_offset,
  output logic [PACKET_BYTES_W-1:0] result_field_offset
);

  typedef struct packed {
    logic pseudo;
    logic [1:0] code;
    logic [PACKET_BYTES_W-1:0] avail;
    logic [PACKET_BYTES_W-1:0] offset;
    logic [8:0] index;
    logic [3:0] packet;
  } job_t;

  // Read latency
  logic [1:0] wait_valid;
  logic [1:0][2:0] wait_lane;
  job_t [1:0] wait_job;

  always_ff @(posedge clk) begin
    if (!reset_n || kill) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[0], job_valid};
    end
  end

  always_ff @(posedge clk) begin
    wait_lane[0] <= job_lane;
    wait_lane[1] <= wait_lane[0];
    wait_job[0] <= '{job_pseudo, job_code, job_avail, job_offset, job_index, job_packet};
    wait_job[1] <= wait_job[0];
  end

  // Stage 1: window and length
  job_t job1;
  logic [7:0][7:0] window;
  logic [7:0] length_low;
  logic two_bytes;
  logic length_error;
  logic [13:0] length;
  logic [14:0] body_end;

  assign job1 = wait_job[1];

  always_comb begin
    window = 64'(rd_data >> {wait_lane[1], 3'd0});
    two_bytes = !window[0][7];
    length_low = window[1];
    length_error = 1'b0;
    if (job1.avail < 12'd2) begin
      length_low = 8'h80;
    end
    if (two_bytes) begin
      length = {window[0][6:0], length_low[6:0]};
      length_error = !length_low[7] || (job1.avail < 12'd2);
    end else begin
      length = {7'd0, window[0][6:0]};
    end
    body_end = 15'(length) + 15'(two_bytes) + 15'd1;
    step_valid = wait_valid[1] && !job1.pseudo && !kill;

    // Next start and packet end, with one adder after the length
    if (two_bytes) begin
      step_last = (15'(length) + 15'd2 >= 15'(job1.avail));
      step_offset = job1.offset + 12'd2 + length[PACKET_BYTES_W-1:0];
    end else begin
      step_last = (15'(length) + 15'd1 >= 15'(job1.avail));
      step_offset = job1.offset + 12'd1 + length[PACKET_BYTES_W-1:0];
    end
  end

  logic valid2;
  job_t job2;
  logic [7:0][7:0] window2;
  logic two_bytes2;
  logic length_error2;
  logic [13:0] length2;
  logic [14:0] body_end2;
  logic last2;

  always_ff @(posedge clk) begin
    if (!reset_n || kill) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= wait_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    job2 <= job1;
    window2 <= window;
    two_bytes2 <= two_bytes;
    length_error2 <= length_error;
    length2 <= length;
    body_end2 <= body_end;
    last2 <= step_last;
  end

  // Stage 2: cut the body at L bytes or the packet end
  logic [PACKET_BYTES_W-1:0] limit;
  logic [7:0] beyond;
  logic [7:0][7:0] masked;

  always_comb begin
    limit = job2.avail;
    if (body_end2 < 15'(job2.avail)) begin
      limit = body_end2[PACKET_BYTES_W-1:0];
    end
    for (int j = 0; j < 8; j++) begin
      beyond[j] = (12'(j) >= limit) && (j >= 1 + int'(two_bytes2));
      masked[j] = beyond[j] ? 8'h80 : window2[j];
    end
  end

  logic valid3;
  logic pseudo3;
  logic [1:0] code3;
  logic [PACKET_BYTES_W-1:0] offset3;
  logic [8:0] index3;
  logic [3:0] packet3;
  logic [7:0][7:0] masked3;
  logic [7:0] beyond3;
  logic two_bytes3;
  logic length_error3;
  logic [13:0] length3;
  logic [PACKET_BYTES_W-1:0] limit3;
  logic last3;

  always_ff @(posedge clk) begin
    if (!reset_n || kill) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    pseudo3 <= job2.pseudo;
    code3 <= job2.code;
    offset3 <= job2.offset;
    index3 <= job2.index;
    packet3 <= job2.packet;
    masked3 <= masked;
    beyond3 <= beyond;
    two_bytes3 <= two_bytes2;
    length_error3 <= length_error2;
    length3 <= length2;
    limit3 <= limit;
    last3 <= last2;
  end

  // Stage 3: presence map, template ID, field bytes
  logic [5:0][7:0] body;
  logic [5:0] body_beyond;
  logic [2:0] map_bytes;
  logic map_error;
  logic [34:0] map;
  logic [7:0] template_byte;
  logic [3:0] header_bytes;
  logic read_beyond;
  logic [PACKET_BYTES_W-1:0] field_bytes;
  message_t msg;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      body[k] = two_bytes3 ? masked3[k+2] : masked3[k+1];
      body_beyond[k] = two_bytes3 ? beyond3[k+2] : beyond3[k+1];
    end

    map_bytes = 3'd5;
    map_error = 1'b1;
    for (int k = 4; k >= 0; k--) begin
      if (body[k][7]) begin
        map_bytes = 3'(k + 1);
        map_error = 1'b0;
      end
    end

    map = '0;
    for (int k = 0; k < 5; k++) begin
      if (k < int'(map_bytes)) begin
        map[34-7*k -: 7] = body[k][6:0];
      end
    end

    template_byte = body[map_bytes];
    read_beyond = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (k <= int'(map_bytes) && body_beyond[k]) begin
        read_beyond = 1'b1;
      end
    end

    header_bytes = 4'(map_bytes) + 4'(two_bytes3) + 4'd2;
    field_bytes = '0;
    if (limit3 > 12'(header_bytes)) begin
      field_bytes = limit3 - 12'(header_bytes);
    end

    msg = '0;
    msg.last = last3;
    msg.index = index3;
    if (pseudo3) begin
      msg.packet_error = 1'b1;
      msg.packet_code = code3;
      msg.last = 1'b1;
    end else begin
      msg.header_error = length_error3 || map_error || !template_byte[7] || read_beyond;
      msg.template_id = template_byte[6:0];
      for (int i = 0; i < 32; i++) begin
        msg.presence[i] = map[34-i];
      end
      msg.length = length3;
      msg.field_bytes = field_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || kill) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    result_msg <= msg;
    result_packet <= packet3;
    result_offset <= offset3;
    result_field_offset <= offset3 + 12'(header_bytes);
  end

  assign busy_count = 3'(wait_valid[0]) + 3'(wait_valid[1]) + 3'(valid2) + 3'(valid3)
                      + 3'(result_valid);

endmodule
