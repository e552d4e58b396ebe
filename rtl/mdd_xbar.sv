// Dictionary crossbar and its four banks. Each cycle every bank takes one
// access: a drain if there is one, else the read that its arbiter grants. The
// access is registered into the bank input register, the macro reads in the
// next cycle, and four cycles after the grant the return crossbar hands the
// bank value and the ordering unit's forwarded value to the engine. After
// reset every bank is written with zero before any grant is given.
module mdd_xbar
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [ENGINES-1:0] rq_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] rq_key,
  input  logic [ENGINES-1:0][TAG_W-1:0] rq_tag,
  input  logic [ENGINES-1:0][OPERAND_W-1:0] rq_slot,
  output logic [ENGINES-1:0] rq_grant,

  output logic [ENGINES-1:0] match_valid,
  output logic [ENGINES-1:0][KEY_W-1:0] match_key,
  output logic [ENGINES-1:0][TAG_W-1:0] match_tag,
  input  logic [ENGINES-1:0][VALUE_W-1:0] fwd_value,
  input  logic [ENGINES-1:0] fwd_hit,

  output logic [ENGINES-1:0] op_valid,
  output logic [ENGINES-1:0][OPERAND_W-1:0] op_slot,
  output logic [ENGINES-1:0][VALUE_W-1:0] op_bank_value,
  output logic [ENGINES-1:0][VALUE_W-1:0] op_fwd_value,
  output logic [ENGINES-1:0] op_fwd_hit,

  input  logic [BANKS-1:0] drain_valid,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,
  input  logic [BANKS-1:0][VALUE_W-1:0] drain_value,
  output logic [BANKS-1:0] drain_grant,

  input  logic [TAGS-1:0] flush_mask,
  input  logic [TAG_W-1:0] head_tag,

  output logic sweep_done
);

  localparam int BANK_W = $clog2(BANKS);

  // Sweep counter
  logic [BANK_ADDR_W-1:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Requests by bank
  logic [ENGINES-1:0] rq_flushed;
  logic [BANKS-1:0][ENGINES-1:0] bank_request;
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [BANKS-1:0] bank_blocked;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      rq_flushed[e] = flush_mask[rq_tag[e]];
      for (int b = 0; b < BANKS; b++) begin
        bank_request[b][e] = rq_valid[e] && (rq_key[e][BANK_W-1:0] == BANK_W'(b));
      end
    end
  end

  assign bank_blocked = drain_valid | {BANKS{!sweep_done}};
  assign drain_grant = drain_valid & {BANKS{sweep_done}};

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    mdd_bank_arbiter u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(bank_request[b]),
      .request_tag(rq_tag),
      .head_tag(head_tag),
      .blocked(bank_blocked[b]),
      .grant(bank_grant[b])
    );
  end

  always_comb begin
    rq_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      rq_grant = rq_grant | bank_grant[b];
    end
  end

  // Bank input registers
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] read_addr;
  logic [BANKS-1:0] in_enable;
  logic [BANKS-1:0] in_write;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] in_addr;
  logic [BANKS-1:0][VALUE_W-1:0] in_wdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = |(bank_grant[b] & ~rq_flushed);
      read_addr[b] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (bank_grant[b][e]) begin
          read_addr[b] = read_addr[b] | rq_key[e][KEY_W-1:BANK_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_enable <= '0;
      in_write <= '0;
    end else begin
      in_enable <= {BANKS{!sweep_done}} | drain_valid | bank_read;
      in_write <= {BANKS{!sweep_done}} | drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!sweep_done) begin
        in_addr[b] <= sweep_addr;
        in_wdata[b] <= '0;
      end else if (drain_valid[b]) begin
        in_addr[b] <= drain_addr[b];
        in_wdata[b] <= drain_value[b];
      end else begin
        in_addr[b] <= read_addr[b];
      end
    end
  end

  // Banks and bank output registers
  logic [BANKS-1:0][VALUE_W-1:0] macro_rdata;
  logic [BANKS-1:0] out_load;
  logic [BANKS-1:0][VALUE_W-1:0] bank_value;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mdd_sram_bank u_bank (
      .clk(clk),
      .enable(in_enable[b]),
      .write(in_write[b]),
      .addr(in_addr[b]),
      .wdata(in_wdata[b]),
      .rdata(macro_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_load <= '0;
    end else begin
      out_load <= in_enable & ~in_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (out_load[b]) begin
        bank_value[b] <= macro_rdata[b];
      end
    end
  end

  // Per-engine read stages
  logic [ENGINES-1:0][OPERAND_W-1:0] match_slot;
  logic [ENGINES-1:0] read_valid;
  logic [ENGINES-1:0][BANK_W-1:0] read_bank;
  logic [ENGINES-1:0][TAG_W-1:0] read_tag;
  logic [ENGINES-1:0][OPERAND_W-1:0] read_slot;
  logic [ENGINES-1:0] return_valid;
  logic [ENGINES-1:0][BANK_W-1:0] return_bank;
  logic [ENGINES-1:0][TAG_W-1:0] return_tag;
  logic [ENGINES-1:0][OPERAND_W-1:0] return_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= '0;
      read_valid <= '0;
      return_valid <= '0;
      op_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        match_valid[e] <= rq_grant[e] && !rq_flushed[e];
        read_valid[e] <= match_valid[e] && !flush_mask[match_tag[e]];
        return_valid[e] <= read_valid[e] && !flush_mask[read_tag[e]];
        op_valid[e] <= return_valid[e] && !flush_mask[return_tag[e]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rq_grant[e]) begin
        match_key[e] <= rq_key[e];
        match_tag[e] <= rq_tag[e];
        match_slot[e] <= rq_slot[e];
      end

      read_bank[e] <= match_key[e][BANK_W-1:0];
      read_tag[e] <= match_tag[e];
      read_slot[e] <= match_slot[e];

      return_bank[e] <= read_bank[e];
      return_tag[e] <= read_tag[e];
      return_slot[e] <= read_slot[e];
    end
  end

  // Return crossbar
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      op_slot[e] <= return_slot[e];
      op_bank_value[e] <= bank_value[return_bank[e]];
      op_fwd_value[e] <= fwd_value[e];
      op_fwd_hit[e] <= fwd_hit[e];
    end
  end

endmodule
