// Scoreboard bank: one SRAM word per quad position and the per-pixel ticket rules.
// The scheduler's grant register drives our SRAM read address, and we register the
// op at the edge where the SRAM takes that address. In the next cycle the read word,
// or a newer copy from the result or write-back register, passes the rules into the
// result register, which drives the SRAM write port and the result broadcast.
// The bypass selects are formed a cycle ahead from registered addresses, so the only
// single-cycle loop is result register -> rules -> result register.
module ksb_bank
  import ksb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         clock_gate_test,
  input  logic         grant_valid,
  input  bank_op_t     grant_op,
  input  logic         sweep_valid,
  input  word_t        sweep_word,
  output bank_result_t result
);

  localparam int LANE_W = 16;

  // Op stage
  logic     op_clk;
  logic     op_valid_q;
  // The bank number is implied here
  // verilator lint_off UNUSEDSIGNAL
  bank_op_t op_q;
  // verilator lint_on UNUSEDSIGNAL
  logic     select_result_q;
  logic     select_written_q;

  ksb_clock_gate op_gate (
    .clk(clk),
    .enable(grant_valid | reset),
    .test_enable(clock_gate_test),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_q <= grant_op;
  end

  // Result and write-back stages
  logic         result_clk;
  logic         written_clk;
  logic         result_valid_q;
  logic         result_write_q;
  logic [63:0]  result_word_q;
  bank_result_t result_q;
  logic [63:0]  written_word_q;

  // Bypass selects, one cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid_q <= 1'b0;
      select_result_q <= 1'b0;
      select_written_q <= 1'b0;
    end else begin
      op_valid_q <= grant_valid;
      select_result_q <= op_valid_q && (op_q.word == grant_op.word);
      select_written_q <= result_valid_q && (result_q.word == grant_op.word);
    end
  end

  // SRAM
  logic [63:0] read_data;
  logic        write_enable;
  word_t       write_addr;
  logic [63:0] write_data;

  assign write_enable = sweep_valid | (result_valid_q & result_write_q);
  assign write_addr = sweep_valid ? sweep_word : result_q.word;
  assign write_data = sweep_valid ? 64'd0 : result_word_q;

  sram_1r1w_128x64 sram (
    .clk(clk),
    .read_enable(grant_valid),
    .read_addr(grant_op.word),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_mask({64{1'b1}})
  );

  // Newest copy of the word
  logic [63:0] in_word;

  always_comb begin
    if (select_result_q) begin
      in_word = result_word_q;
    end else if (select_written_q) begin
      in_word = written_word_q;
    end else begin
      in_word = read_data;
    end
  end

  // Op decode
  logic epoch_q;
  logic is_intake;
  logic is_kill;
  logic is_retire;
  logic intake_current;

  assign is_intake = (op_q.kind == OP_INTAKE);
  assign is_kill = (op_q.kind == OP_KILL) || (op_q.kind == OP_KILL_RETIRE);
  assign is_retire = is_retire_kind(op_q.kind);
  assign intake_current = (op_q.tag[TAG_EPOCH_BIT] == epoch_q);

  // Per-pixel tests
  logic [3:0] head [4];
  logic [3:0] tail [4];
  logic [3:0] kill_ticket [4];
  logic [3:0] kill_valid;
  logic [3:0] ticket [4];
  logic [3:0] pending [4];
  logic [3:0] ticket_age [4];
  logic [3:0] kill_age [4];
  logic [3:0] full;
  logic [3:0] dead;
  logic [3:0] kill_wins;
  logic [3:0] at_head;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head[p] = in_word[LANE_W*p +: 4];
      tail[p] = in_word[LANE_W*p+4 +: 4];
      kill_ticket[p] = in_word[LANE_W*p+8 +: 4];
      kill_valid[p] = in_word[LANE_W*p+12];
      ticket[p] = op_q.tickets[4*p +: 4];
      pending[p] = tail[p] - head[p];
      ticket_age[p] = ticket[p] - head[p];
      kill_age[p] = kill_ticket[p] - head[p];
      full[p] = op_q.coverage[p] && (pending[p] == 4'd15);
      dead[p] = kill_valid[p] && (ticket_age[p] < kill_age[p]);
      kill_wins[p] = is_kill && op_q.kill[p] && (ticket_age[p] < pending[p])
                     && (!kill_valid[p] || (ticket_age[p] > kill_age[p]));
      at_head[p] = !op_q.coverage[p] || (ticket[p] == head[p]);
    end
  end

  // Op outcome
  logic intake_ok;
  logic intake_stall;
  logic retire_ok;
  logic [1:0] wait_pixel;

  assign intake_ok = is_intake && intake_current && !(|full);
  assign intake_stall = is_intake && intake_current && (|full);
  assign retire_ok = is_retire && (&at_head);

  // Lowest covered pixel not at head, the key of a quad that must wait
  always_comb begin
    wait_pixel = '0;
    for (int p = 3; p >= 0; p--) begin
      if (!at_head[p]) begin
        wait_pixel = 2'(p);
      end
    end
  end

  // New word
  logic [3:0] new_head [4];
  logic [3:0] new_tail [4];
  logic [3:0] new_kill [4];
  logic [3:0] new_kill_valid;
  logic [3:0] new_ticket [4];
  logic [63:0] out_word;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      new_kill[p] = kill_wins[p] ? ticket[p] : kill_ticket[p];
      new_head[p] = (retire_ok && op_q.coverage[p]) ? head[p] + 4'd1 : head[p];
      new_kill_valid[p] = (kill_wins[p] || kill_valid[p])
                          && !(retire_ok && op_q.coverage[p] && (new_kill[p] == ticket[p]));
      new_tail[p] = (intake_ok && op_q.coverage[p]) ? tail[p] + 4'd1 : tail[p];
      new_ticket[p] = (intake_ok && op_q.coverage[p]) ? tail[p] : 4'd0;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      out_word[LANE_W*p +: 4] = new_head[p];
      out_word[LANE_W*p+4 +: 4] = new_tail[p];
      out_word[LANE_W*p+8 +: 4] = new_kill[p];
      out_word[LANE_W*p+12] = new_kill_valid[p];
      out_word[LANE_W*p+13 +: 3] = 3'd0;
    end
  end

  // Result
  bank_result_t result_next;
  logic         write_next;

  always_comb begin
    result_next.valid = 1'b1;
    result_next.kind = op_q.kind;
    result_next.ok = is_intake ? intake_ok : (is_retire ? retire_ok : 1'b1);
    result_next.tickets = {new_head[3], new_head[2], new_head[1], new_head[0]};
    if (is_intake) begin
      result_next.tickets = {new_ticket[3], new_ticket[2], new_ticket[1], new_ticket[0]};
    end
    result_next.live = op_q.coverage & ~dead;
    result_next.wait_pixel = wait_pixel;
    result_next.wait_ticket = ticket[wait_pixel];
    result_next.word = op_q.word;
    result_next.slot = op_q.slot;
    result_next.tag = op_q.tag;
  end

  assign write_next = intake_ok || is_kill || retire_ok;

  ksb_clock_gate result_gate (
    .clk(clk),
    .enable(op_valid_q | reset),
    .test_enable(clock_gate_test),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word_q <= out_word;
    result_q <= result_next;
    result_write_q <= write_next;
  end

  ksb_clock_gate written_gate (
    .clk(clk),
    .enable(result_valid_q | reset),
    .test_enable(clock_gate_test),
    .gclk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_word_q <= result_word_q;
  end

  // A stalled intake op moves the bank to the next epoch, so every older-epoch
  // intake op behind it is dropped until the intake unit sends them again.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_q <= 1'b0;
      epoch_q <= 1'b0;
    end else begin
      result_valid_q <= op_valid_q;
      if (op_valid_q && intake_stall) begin
        epoch_q <= ~epoch_q;
      end
    end
  end

  always_comb begin
    result = result_q;
    result.valid = result_valid_q;
  end

endmodule
