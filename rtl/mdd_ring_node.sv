// One node of the register ring. Every byte is registered at the input pin,
// modified and registered again at the output pin, so each node delays the
// ring by two clk_ring cycles. A frame addressed to this node is taken
// whenever the core side is able, back to back; its write or read is handed
// to clk_core by a request toggle with the address and data held here, and
// the core side answers with an acknowledge toggle and held read data. The
// round trip is shorter than a frame, so an access has always completed before
// the next one launches (Specification, Ring node).
module mdd_ring_node
  import mdd_pkg::*;
#(
  parameter bit TAKE_BROADCAST = 1'b1
)
(
  input  logic clk_ring,
  input  logic ring_reset_n,
  input  logic clk_core,
  input  logic core_reset_n,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  input  logic core_able,

  output logic access_valid,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  logic req_toggle;
  logic ack_toggle;
  logic [15:0] addr_hold;
  logic [31:0] wdata_hold;
  logic write_hold;
  logic [31:0] core_rdata;

  // Core state seen from the ring. These synchronizers take no ring reset
  // because a ring reset must not look like a dropped core access and pull
  // the request toggle back while the core is still working on it.
  logic able_sync;
  logic ack_sync;
  logic ack_late;

  mdd_sync u_able_sync (
    .clk(clk_ring),
    .reset_n(1'b1),
    .d(core_able),
    .q(able_sync)
  );

  mdd_sync u_ack_sync (
    .clk(clk_ring),
    .reset_n(1'b1),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // The acknowledge is looked at one ring cycle later than core_able. A core
  // reset pulls both down at the same core edge, and the extra stage makes
  // sure that the drop is seen first and is never taken for a completed read.
  always_ff @(posedge clk_ring) begin
    ack_late <= ack_sync;
  end

  // Input pin register and byte position. After a ring reset the node
  // waits for a byte with ring_in_frame low, so that the rest of a frame cut
  // by the reset is dropped instead of being counted as a new frame.
  logic [7:0] in_data;
  logic in_frame;
  logic [2:0] position;
  logic resync;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      in_data <= '0;
      in_frame <= 1'b0;
      position <= '0;
      resync <= 1'b1;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame && !resync;
      position <= (ring_in_frame && in_frame) ? position + 1'b1 : '0;
      resync <= resync && ring_in_frame;
    end
  end

  // Frame decode
  logic busy;
  logic launch;
  logic hop_zero;
  logic take;
  logic [1:0] take_op;
  logic fetch_valid;
  logic posted_valid;
  logic [31:0] posted_data;
  logic [1:0] opcode;
  logic broadcast_write;
  logic addressed;
  logic able;
  logic [7:0] fetch_byte;
  logic [7:0] out_next;

  assign opcode = in_data[1:0];
  assign broadcast_write = in_data[RING_BROADCAST_BIT] && (opcode == RING_WRITE);
  assign addressed = hop_zero || (TAKE_BROADCAST && broadcast_write);
  assign able = able_sync;

  always_comb begin
    fetch_byte = '0;
    for (int b = 0; b < 4; b++) begin
      if (fetch_valid && (position == 3'(b + 4))) begin
        fetch_byte = posted_data[8 * (3 - b) +: 8];
      end
    end
  end

  always_comb begin
    out_next = in_data;
    if (in_frame) begin
      if (position == 3'd0) begin
        out_next = in_data - 1'b1;
      end else if (position == 3'd1) begin
        if (addressed && able) begin
          out_next[RING_DONE_BIT] = 1'b1;
          if (opcode == RING_FETCH) begin
            out_next[RING_VALID_BIT] = posted_valid;
          end
        end else if (addressed && broadcast_write) begin
          out_next[RING_MISSED_BIT] = 1'b1;
        end
      end else if (position[2] && take && (take_op == RING_FETCH)) begin
        out_next = fetch_byte;
      end
    end
  end

  // Output pin register
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_next;
      ring_out_frame <= in_frame;
    end
  end

  // Taken frame
  logic access_op;
  logic complete;
  logic pending_read;
  logic read_taken;
  logic fetch_taken;

  assign access_op = (take_op == RING_WRITE) || (take_op == RING_READ);
  assign complete = busy && able_sync && (ack_late == req_toggle);
  assign read_taken = in_frame && (position == 3'd1) && addressed && able && (opcode == RING_READ);
  assign fetch_taken = in_frame && (position == 3'd1) && addressed && able && (opcode == RING_FETCH);

  always_ff @(posedge clk_ring) begin
    if (in_frame && (position == 3'd0)) begin
      hop_zero <= (in_data == 8'd0);
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      take <= 1'b0;
      launch <= 1'b0;
    end else begin
      launch <= 1'b0;
      if (!in_frame || (position == 3'd0)) begin
        take <= 1'b0;
      end else if (position == 3'd1) begin
        take <= addressed && able;
      end else if ((position == 3'd7) && take && access_op) begin
        launch <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (in_frame && (position == 3'd1)) begin
      take_op <= opcode;
      fetch_valid <= posted_valid;
    end

    // The held access changes only from byte 2 of the next taken frame on,
    // which gives the core side two ring cycles to capture it.
    if (in_frame && (position == 3'd7) && take && access_op) begin
      write_hold <= (take_op == RING_WRITE);
    end

    if (in_frame && take && access_op) begin
      case (position)
        3'd2: addr_hold[15:8] <= in_data;
        3'd3: addr_hold[7:0] <= in_data;
        default: ;
      endcase
    end

    if (in_frame && take && (take_op == RING_WRITE)) begin
      case (position)
        3'd4: wdata_hold[31:24] <= in_data;
        3'd5: wdata_hold[23:16] <= in_data;
        3'd6: wdata_hold[15:8] <= in_data;
        3'd7: wdata_hold[7:0] <= in_data;
        default: ;
      endcase
    end
  end

  // Posted read data. A newly taken read withdraws the posted result and that
  // of an older read still in flight, so a fetch never returns a result older
  // than the latest read taken before it.
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      posted_valid <= 1'b0;
      pending_read <= 1'b0;
    end else begin
      if (launch && able_sync) begin
        pending_read <= !write_hold;
      end else if (complete || !able_sync || read_taken) begin
        pending_read <= 1'b0;
      end

      if (read_taken) begin
        posted_valid <= 1'b0;
      end else if (complete && pending_read) begin
        posted_valid <= 1'b1;
      end else if (fetch_taken) begin
        posted_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (complete && pending_read) begin
      posted_data <= core_rdata;
    end
  end

  // Request toggle. It keeps its value through a ring reset so that an
  // access already handed over is finished by the core and not repeated; it
  // returns to zero whenever the core side is not able, which also covers
  // power-up because the core is then in reset. A launch is handed over even
  // if the ring reset asserts in its cycle: launch was set only at an edge
  // that did not see the reset, and both registers here must follow that one
  // sample rather than the synchronizer output, which can fall just before
  // the edge and reach one of them and not the other.
  always_ff @(posedge clk_ring) begin
    if (!able_sync) begin
      req_toggle <= 1'b0;
      busy <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  // A launch while the previous access is still out would toggle the request
  // twice before the core side sees it. The round-trip bound rules that out,
  // and this check catches a clock ratio that breaks it. The check waits for
  // the node's first ring reset, because a simulation that starts from a
  // random state would otherwise judge the power-up values; it is left out
  // of synthesis.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset_seen && ring_reset_n && launch && able_sync) begin
      round_trip: assert (!busy || complete);
    end
  end
`endif

  // Core side
  logic req_sync;
  logic req_seen;
  logic core_busy;
  logic start;

  mdd_sync u_req_sync (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .d(req_toggle),
    .q(req_sync)
  );

  assign start = core_able && !core_busy && (req_sync != req_seen);

  // While the core is not able every request is absorbed without an access
  // and the acknowledge is held at zero, so both toggles are back at their
  // reset values by the time core_able rises again.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      core_busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      if (!core_able) begin
        req_seen <= req_sync;
        ack_toggle <= 1'b0;
        core_busy <= 1'b0;
      end else if (start) begin
        req_seen <= req_sync;
        core_busy <= 1'b1;
      end else if (core_busy && access_done) begin
        ack_toggle <= req_seen;
        core_busy <= 1'b0;
      end
    end
  end

  // Held access, captured once the toggle has crossed
  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= write_hold;
      access_addr <= addr_hold;
      access_wdata <= wdata_hold;
    end
    if (core_busy && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
