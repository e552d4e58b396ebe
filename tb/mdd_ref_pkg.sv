// Reference model of the decoder partition and the cluster links
package mdd_ref_pkg;

  typedef logic [7:0] byte_q_t[$];
  typedef logic [189:0] ref_record_t;
  typedef ref_record_t ref_record_q_t[$];

  localparam int MAX_PACKET_BEATS = 256;

  // Descriptor word
  function automatic logic [31:0] descriptor(input logic [1:0] op, input logic [1:0] kind,
                                             input int key, input logic [1:0] slot,
                                             input logic last);
    logic [31:0] word;
    word = '0;
    word[1:0] = op;
    word[3:2] = kind;
    word[13:4] = key[9:0];
    word[15:14] = slot;
    word[16] = last;
    return word;
  endfunction

  // Stop-bit encoders
  function automatic void put_unsigned(ref byte_q_t bytes, input logic [63:0] value,
                                       input int min_groups = 1);
    int groups;
    groups = 1;
    while (groups < 10 && (value >> (7 * groups)) != 0) begin
      groups++;
    end
    if (groups < min_groups) begin
      groups = min_groups;
    end
    for (int g = groups - 1; g >= 0; g--) begin
      logic [7:0] b;
      b = {1'b0, 7'((value >> (7 * g)) & 64'h7F)};
      if (g == 0) begin
        b[7] = 1'b1;
      end
      bytes.push_back(b);
    end
  endfunction

  function automatic void put_signed(ref byte_q_t bytes, input logic [63:0] value);
    int groups;
    logic [63:0] upper;
    groups = 10;
    for (int n = 1; n <= 9; n++) begin
      upper = $signed(value) >>> (7 * n - 1);
      if (upper == '0 || upper == '1) begin
        groups = n;
        break;
      end
    end
    for (int g = groups - 1; g >= 0; g--) begin
      logic [7:0] b;
      b = {1'b0, 7'((value >> (7 * g)) & 64'h7F)};
      if (g == 9) begin
        b[6:1] = {6{value[63]}};
      end
      if (g == 0) begin
        b[7] = 1'b1;
      end
      bytes.push_back(b);
    end
  endfunction

  function automatic void put_ascii(ref byte_q_t bytes, input string text);
    for (int k = 0; k < text.len(); k++) begin
      logic [7:0] b;
      b = text[k] & 8'h7F;
      if (k == text.len() - 1) begin
        b[7] = 1'b1;
      end
      bytes.push_back(b);
    end
  endfunction

  // Presence map bytes for fields 0 to 34; field i is bit i of present
  function automatic void put_presence(ref byte_q_t bytes, input logic [34:0] present,
                                       input int map_bytes);
    for (int g = 0; g < map_bytes; g++) begin
      logic [7:0] b;
      b = 8'h00;
      for (int j = 0; j < 7; j++) begin
        b[6 - j] = present[7 * g + j];
      end
      if (g == map_bytes - 1) begin
        b[7] = 1'b1;
      end
      bytes.push_back(b);
    end
  endfunction

  // Whole message: length, presence map, template ID and field bytes
  function automatic void put_message(ref byte_q_t packet, input int template_id,
                                      input logic [34:0] present, input byte_q_t fields,
                                      input int map_bytes = 4);
    byte_q_t body;
    put_presence(body, present, map_bytes);
    put_unsigned(body, 64'(template_id));
    foreach (fields[i]) begin
      body.push_back(fields[i]);
    end
    put_unsigned(packet, 64'(body.size()));
    foreach (body[i]) begin
      packet.push_back(body[i]);
    end
  endfunction

  function automatic ref_record_t error_record(input logic [1:0] code);
    ref_record_t word;
    word = '0;
    word[189] = 1'b1;
    word[188] = 1'b1;
    word[187:186] = code;
    return word;
  endfunction

  // Link stamps
  localparam int STAMP_BOUND = 16;

  // Empty when a packet's receive time is allowed. The time register at the
  // pin only makes a stamp older, so the bound is the pkt_start delay alone.
  function automatic string stamp_fault(input logic [63:0] stamp, input logic [63:0] first_beat,
                                        input logic [63:0] previous);
    if (stamp < first_beat) begin
      return "before the first beat";
    end
    if (stamp > first_beat + 64'(STAMP_BOUND)) begin
      return $sformatf("more than %0d core cycles after the first beat", STAMP_BOUND);
    end
    if (stamp < previous) begin
      return "older than the feed's previous packet";
    end
    return "";
  endfunction

  function automatic string record_text(input ref_record_t word);
    return $sformatf("last=%0d err=%0d code=%0d tmpl=%0d idx=%0d len=%0d A=%h B=%h C=%h",
                     word[189], word[188], word[187:186], word[185:183], word[182:174],
                     word[173:160], word[159:96], word[95:32], word[31:0]);
  endfunction

  // In-order decoder of one partition
  class mdd_ref_decoder;
    logic [63:0] dictionary[1024];
    logic [31:0] descriptors[256];
    int template_length[8];
    int messages;
    int format_errors;

    local byte_q_t data;
    local int cursor;
    local int body_end;
    local bit error;

    function new();
      foreach (descriptors[i]) begin
        descriptors[i] = '0;
      end
      foreach (template_length[t]) begin
        template_length[t] = 32;
      end
      clear_dictionary();
    endfunction

    // A template ends at its most recently written descriptor with last set
    function void write_descriptor(input int addr, input logic [31:0] word);
      descriptors[addr] = word;
      if (word[16]) begin
        template_length[addr / 32] = addr % 32 + 1;
      end
    endfunction

    function void clear_dictionary();
      foreach (dictionary[k]) begin
        dictionary[k] = '0;
      end
    endfunction

    local function logic [7:0] next_byte();
      logic [7:0] b;
      if (cursor < body_end) begin
        b = data[cursor];
      end else begin
        b = 8'h80;
        error = 1'b1;
      end
      cursor++;
      return b;
    endfunction

    local function logic [63:0] read_integer(input bit as_signed);
      logic [69:0] joined;
      logic [63:0] value;
      logic [7:0] b;
      logic top;
      int groups;
      joined = '0;
      groups = 0;
      top = 1'b0;
      do begin
        b = next_byte();
        if (groups == 0) begin
          top = b[6];
        end
        joined = {joined[62:0], b[6:0]};
        groups++;
      end while (!b[7] && groups < 10);
      if (!b[7]) begin
        error = 1'b1;
      end
      value = joined[63:0];
      if (as_signed && top && groups < 10 && 7 * groups < 64) begin
        value = value | ~((64'd1 << (7 * groups)) - 64'd1);
      end
      return value;
    endfunction

    local function logic [63:0] read_ascii();
      logic [63:0] value;
      logic [7:0] b;
      int count;
      value = '0;
      count = 0;
      do begin
        b = next_byte();
        if (count < 8) begin
          value[8 * count +: 8] = {1'b0, b[6:0]};
        end
        count++;
      end while (!b[7] && count < 10);
      if (!b[7]) begin
        error = 1'b1;
      end
      return value;
    endfunction

    // Records of one packet as it is taken at the ingress
    function void decode_packet(input byte_q_t packet, input int beats, input bit user,
                                ref ref_record_q_t records);
      int position;
      int index;
      if (user) begin
        records.push_back(error_record(2'd1));
        return;
      end
      if (beats > MAX_PACKET_BEATS) begin
        records.push_back(error_record(2'd2));
        return;
      end
      if (packet.size() == 0) begin
        records.push_back(error_record(2'd3));
        return;
      end
      data = packet;
      position = 0;
      index = 0;
      while (position < data.size()) begin
        ref_record_t word;
        logic [7:0] first;
        logic [7:0] second;
        logic [13:0] length;
        logic [34:0] map;
        logic [7:0] id_byte;
        logic [63:0] slot_a;
        logic [63:0] slot_b;
        logic [31:0] slot_c;
        int next;
        int groups;

        // Header
        error = 1'b0;
        cursor = position;
        body_end = data.size();
        first = next_byte();
        if (first[7]) begin
          length = {7'd0, first[6:0]};
        end else begin
          second = next_byte();
          length = {first[6:0], second[6:0]};
          if (!second[7]) begin
            error = 1'b1;
          end
        end
        next = cursor + int'(length);
        body_end = (next < data.size()) ? next : data.size();

        map = '0;
        groups = 0;
        do begin
          first = next_byte();
          map[34 - 7 * groups -: 7] = first[6:0];
          groups++;
        end while (!first[7] && groups < 5);
        if (!first[7]) begin
          error = 1'b1;
        end
        id_byte = next_byte();
        if (!id_byte[7]) begin
          error = 1'b1;
        end

        // Fields
        slot_a = '0;
        slot_b = '0;
        slot_c = '0;
        if (id_byte[6:0] >= 7'd8) begin
          error = 1'b1;
        end else begin
          for (int i = 0; i < template_length[id_byte[2:0]]; i++) begin
            logic [31:0] desc;
            logic present;
            logic [63:0] decoded;
            logic [63:0] value;
            int key;
            desc = descriptors[32 * int'(id_byte[2:0]) + i];
            present = map[34 - i];
            key = int'(desc[13:4]);
            decoded = '0;
            if (present) begin
              if (desc[1:0] == 2'd3 || desc[3:2] == 2'd1) begin
                decoded = read_integer(1'b1);
              end else if (desc[3:2] == 2'd2) begin
                decoded = read_ascii();
              end else begin
                decoded = read_integer(1'b0);
              end
            end
            case (desc[1:0])
              2'd0: value = decoded;
              2'd1: begin
                value = present ? decoded : dictionary[key];
                dictionary[key] = value;
              end
              2'd2: begin
                value = present ? decoded : dictionary[key] + 64'd1;
                dictionary[key] = value;
              end
              default: begin
                value = present ? dictionary[key] + decoded : dictionary[key];
                dictionary[key] = value;
              end
            endcase
            case (desc[15:14])
              2'd0: slot_a = value;
              2'd1: slot_b = value;
              2'd2: slot_c = value[31:0];
              default: ;
            endcase
          end
        end
        if (cursor < body_end) begin
          error = 1'b1;
        end

        // Record
        word = '0;
        word[189] = (next >= data.size());
        word[188] = error;
        word[185:183] = id_byte[2:0];
        word[182:174] = 9'(index);
        word[173:160] = length;
        word[159:96] = slot_a;
        word[95:32] = slot_b;
        word[31:0] = slot_c;
        records.push_back(word);
        messages++;
        if (error) begin
          format_errors++;
        end
        position = next;
        index++;
      end
    endfunction
  endclass

  // Hand-computed cases from the Interface document
  function automatic int check_bytes(input string name, input byte_q_t got, input byte_q_t want);
    if (got.size() != want.size()) begin
      $display("MODEL CHECK %s: %0d bytes, expected %0d", name, got.size(), want.size());
      return 1;
    end
    foreach (want[i]) begin
      if (got[i] !== want[i]) begin
        $display("MODEL CHECK %s: byte %0d is %h, expected %h", name, i, got[i], want[i]);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int check_record(input string name, input ref_record_t got,
                                      input ref_record_t want);
    if (got !== want) begin
      $display("MODEL CHECK %s: got      %s", name, record_text(got));
      $display("MODEL CHECK %s: expected %s", name, record_text(want));
      return 1;
    end
    return 0;
  endfunction

  function automatic int check_stamp(input string name, input logic [63:0] stamp,
                                     input logic [63:0] first_beat, input logic [63:0] previous,
                                     input bit faulty);
    string fault;
    fault = stamp_fault(stamp, first_beat, previous);
    if ((fault != "") != faulty) begin
      $display("MODEL CHECK %s: '%s'", name, fault);
      return 1;
    end
    return 0;
  endfunction

  function automatic ref_record_t message_record(input logic last, input logic error,
                                                 input int template_id, input int index,
                                                 input int length, input logic [63:0] slot_a,
                                                 input logic [63:0] slot_b,
                                                 input logic [31:0] slot_c);
    ref_record_t word;
    word = '0;
    word[189] = last;
    word[188] = error;
    word[185:183] = 3'(template_id);
    word[182:174] = 9'(index);
    word[173:160] = 14'(length);
    word[159:96] = slot_a;
    word[95:32] = slot_b;
    word[31:0] = slot_c;
    return word;
  endfunction

  function automatic int model_self_test();
    mdd_ref_decoder model;
    byte_q_t bytes;
    byte_q_t fields;
    ref_record_q_t records;
    int failures;
    failures = 0;
    model = new();

    // Encoders
    bytes = {};
    put_unsigned(bytes, 64'd5);
    put_unsigned(bytes, 64'd128);
    put_unsigned(bytes, 64'd16383);
    failures += check_bytes("unsigned", bytes, '{8'h85, 8'h01, 8'h80, 8'h7F, 8'hFF});
    bytes = {};
    put_signed(bytes, -64'sd1);
    put_signed(bytes, 64'd64);
    put_signed(bytes, -64'sd8192);
    put_signed(bytes, 64'd63);
    failures += check_bytes("signed", bytes, '{8'hFF, 8'h00, 8'hC0, 8'h40, 8'h80, 8'hBF});
    bytes = {};
    put_signed(bytes, 64'h8000_0000_0000_0000);
    failures += check_bytes("signed min", bytes,
                            '{8'h7F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h80});
    bytes = {};
    put_ascii(bytes, "ABC");
    failures += check_bytes("ascii", bytes, '{8'h41, 8'h42, 8'hC3});

    // Example message of the Interface document: field 21 alone, template 0
    for (int i = 0; i < 22; i++) begin
      model.write_descriptor(i, descriptor(2'd0, 2'd2, i, (i == 21) ? 2'd0 : 2'd3, i == 21));
    end
    bytes = {};
    fields = {};
    put_ascii(fields, "ABCDEFGH");
    put_message(bytes, 0, 35'd1 << 21, fields, 4);
    failures += check_bytes("example", bytes,
                            '{8'h8D, 8'h00, 8'h00, 8'h00, 8'hC0, 8'h80,
                              8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'hC8});
    records = {};
    model.decode_packet(bytes, 2, 1'b0, records);
    failures += check_record("example", records[0],
                             message_record(1, 0, 0, 0, 13, 64'h4847_4645_4443_4241, 0, 0));

    // Types: unsigned, signed, ASCII with more than eight characters
    model.write_descriptor(32, descriptor(2'd0, 2'd0, 0, 2'd0, 1'b0));
    model.write_descriptor(33, descriptor(2'd0, 2'd1, 0, 2'd1, 1'b0));
    model.write_descriptor(34, descriptor(2'd0, 2'd2, 0, 2'd2, 1'b1));
    bytes = '{8'h8F, 8'hF0, 8'h81,
              8'h01, 8'h80,
              8'h40, 8'h80,
              8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66, 8'h67, 8'h68, 8'hE9};
    records = {};
    model.decode_packet(bytes, 2, 1'b0, records);
    failures += check_record("types", records[0],
                             message_record(1, 0, 1, 0, 15, 64'd128, 64'hFFFF_FFFF_FFFF_E000,
                                            32'h6463_6261));

    // Operators present then absent on keys 7 to 10
    model.write_descriptor(64, descriptor(2'd1, 2'd0, 7, 2'd0, 1'b0));
    model.write_descriptor(65, descriptor(2'd2, 2'd0, 8, 2'd1, 1'b0));
    model.write_descriptor(66, descriptor(2'd3, 2'd0, 9, 2'd2, 1'b0));
    model.write_descriptor(67, descriptor(2'd0, 2'd0, 10, 2'd3, 1'b1));
    bytes = '{8'h86, 8'hF8, 8'h82, 8'h8A, 8'h94, 8'hFD, 8'h83,
              8'h82, 8'h80, 8'h82,
              8'h83, 8'h90, 8'h82, 8'h85};
    records = {};
    model.decode_packet(bytes, 2, 1'b0, records);
    failures += check_record("operators present", records[0],
                             message_record(0, 0, 2, 0, 6, 64'd10, 64'd20, 32'hFFFF_FFFD));
    failures += check_record("operators absent", records[1],
                             message_record(0, 0, 2, 1, 2, 64'd10, 64'd21, 32'hFFFF_FFFD));
    failures += check_record("delta present", records[2],
                             message_record(1, 0, 2, 2, 3, 64'd10, 64'd22, 32'h0000_0002));

    // Same key twice in one message: copy present then delta absent
    model.write_descriptor(96, descriptor(2'd1, 2'd0, 11, 2'd0, 1'b0));
    model.write_descriptor(97, descriptor(2'd3, 2'd0, 11, 2'd1, 1'b1));
    bytes = '{8'h83, 8'hC0, 8'h83, 8'hAA};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("same key", records[0],
                             message_record(1, 0, 3, 0, 3, 64'd42, 64'd42, 0));

    // Overrun: the field reads past the body
    bytes = '{8'h82, 8'hC0, 8'h83, 8'h81};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("overrun", records[0],
                             message_record(0, 1, 3, 0, 2, 64'd0, 64'd0, 0));
    failures += check_record("overrun next", records[1],
                             message_record(1, 1, 0, 1, 1, 64'd0, 64'd0, 0));

    // Underrun: a byte left after the last field
    bytes = '{8'h84, 8'hC0, 8'h83, 8'h85, 8'h99};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("underrun", records[0],
                             message_record(1, 1, 3, 0, 4, 64'd5, 64'd5, 0));

    // Template ID 9 and a template ID without stop bit
    bytes = '{8'h83, 8'hC0, 8'h89, 8'h81};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("template 9", records[0], message_record(1, 1, 1, 0, 3, 0, 0, 0));
    bytes = '{8'h83, 8'hC0, 8'h03, 8'h81};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("template stop bit", records[0],
                             message_record(1, 1, 3, 0, 3, 64'd1, 64'd1, 0));

    // Length without stop bit: two bytes give L = 3
    bytes = '{8'h00, 8'h03, 8'hC0, 8'h83, 8'h82};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("length stop bit", records[0],
                             message_record(1, 1, 3, 0, 3, 64'd2, 64'd2, 0));

    // Presence map without stop bit in five bytes
    bytes = '{8'h87, 8'h40, 8'h00, 8'h00, 8'h00, 8'h00, 8'h83, 8'h87};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("presence stop bit", records[0],
                             message_record(1, 1, 3, 0, 7, 64'd7, 64'd7, 0));

    // Field without stop bit in ten bytes, then a message cut by the packet end
    bytes = '{8'h8E, 8'hF0, 8'h81, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01,
              8'h01, 8'h01, 8'h86, 8'h90, 8'hE0};
    records = {};
    model.decode_packet(bytes, 2, 1'b0, records);
    failures += check_record("ten bytes", records[0],
                             message_record(0, 1, 1, 0, 14, 64'h8102_0408_1020_4081, 64'd6, 32'h10));
    failures += check_record("cut by packet", records[1],
                             message_record(1, 1, 0, 1, 96, 0, 0, 0));

    // Length follows the most recent write of a descriptor with last set
    model.write_descriptor(128, descriptor(2'd0, 2'd0, 0, 2'd0, 1'b0));
    model.write_descriptor(129, descriptor(2'd0, 2'd0, 0, 2'd1, 1'b0));
    model.write_descriptor(130, descriptor(2'd0, 2'd0, 0, 2'd2, 1'b1));
    model.write_descriptor(129, descriptor(2'd0, 2'd0, 0, 2'd1, 1'b1));
    bytes = '{8'h85, 8'hF0, 8'h84, 8'h81, 8'h82, 8'h83};
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("shortened", records[0], message_record(1, 1, 4, 0, 5, 1, 2, 0));
    model.write_descriptor(130, descriptor(2'd0, 2'd0, 0, 2'd2, 1'b1));
    records = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("lengthened", records[0], message_record(1, 0, 4, 0, 5, 1, 2, 3));

    // Packet outcomes
    records = {};
    model.decode_packet(bytes, 2, 1'b1, records);
    model.decode_packet(bytes, 257, 1'b0, records);
    bytes = {};
    model.decode_packet(bytes, 1, 1'b0, records);
    failures += check_record("dropped", records[0], error_record(2'd1));
    failures += check_record("oversize", records[1], error_record(2'd2));
    failures += check_record("empty", records[2], error_record(2'd3));

    // Stamp rules
    failures += check_stamp("stamp at first beat", 64'd100, 64'd100, 64'd90, 1'b0);
    failures += check_stamp("stamp at bound", 64'd116, 64'd100, 64'd116, 1'b0);
    failures += check_stamp("stamp early", 64'd99, 64'd100, 64'd90, 1'b1);
    failures += check_stamp("stamp late", 64'd117, 64'd100, 64'd90, 1'b1);
    failures += check_stamp("stamp falls", 64'd105, 64'd100, 64'd106, 1'b1);
    return failures;
  endfunction

endpackage
