// Central bank scheduler. Every cycle each bank gets at most one op, taken in the
// order wake, event queue head, intake, squash test, except that a test that
// has waited a while goes ahead of intake, and a bank named urgent by the
// squash unit takes its test first. Each half of the banks
// takes at most one retire-kind op and one intake op a cycle, so the retire
// unit sees at most one retire result a cycle from each half and the intake
// unit at most two tickets.
// The grant registers drive the bank SRAM read addresses directly. After reset we
// write zero to every bank word in 128 cycles and only then raise core_ready.
module ksb_bank_sched
  import ksb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clock_gate_test,
  output logic                      core_ready,
  output logic                      core_ready_next,

  input  logic [BANKS-1:0]          intake_valid,
  input  bank_op_t [BANKS-1:0]      intake_op,
  output logic [BANKS-1:0]          intake_gnt,

  input  logic [1:0]                wake_valid,
  input  bank_op_t [1:0]            wake_op,
  output logic [1:0]                wake_gnt,

  input  logic [1:0]                event_valid,
  input  bank_op_t [1:0]            event_op,
  output logic [1:0]                event_ready,

  input  logic [1:0]                test_valid,
  input  bank_op_t [1:0]            test_op,
  output logic [1:0]                test_gnt,

  input  logic                      spare_valid,
  input  bank_op_t                  spare_op,
  output logic                      spare_gnt,
  input  logic [BANKS-1:0]          test_urgent,
  input  logic [BANKS-1:0]          test_ahead,

  output bank_result_t [BANKS-1:0]  bank_result
);

  localparam int EVENT_DEPTH = 2;
  localparam int COUNT_W = $clog2(EVENT_DEPTH + 1);
  localparam int HALF_W = $clog2(HALF_BANKS);
  localparam int OP_W = $bits(bank_op_t);

  // Clearing sweep
  logic  sweep_active_q;
  word_t sweep_word_q;
  logic  core_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active_q <= 1'b1;
      sweep_word_q <= '0;
      core_ready_q <= 1'b0;
    end else if (sweep_active_q) begin
      sweep_word_q <= sweep_word_q + 1'b1;
      if (sweep_word_q == word_t'(WORDS - 1)) begin
        sweep_active_q <= 1'b0;
        core_ready_q <= 1'b1;
      end
    end
  end

  assign core_ready = core_ready_q;
  assign core_ready_next = ~reset & (core_ready_q | (sweep_active_q & (sweep_word_q == word_t'(WORDS - 1))));

  // Event queues
  logic [BANKS-1:0]            queue_valid;
  bank_op_t [BANKS-1:0]        queue_op;
  logic [COUNT_W-1:0]          queue_count [BANKS];
  logic [BANKS-1:0][1:0]       queue_push;
  logic [BANKS-1:0]            queue_pop;
  logic [1:0]                  event_space;
  logic                        same_bank;

  // Lane 1 goes behind lane 0 when both name one bank, so it needs two places.
  always_comb begin
    event_space[0] = queue_count[event_op[0].bank] < COUNT_W'(EVENT_DEPTH);
    event_space[1] = queue_count[event_op[1].bank] < COUNT_W'(EVENT_DEPTH);
    same_bank = event_valid[0] && (event_op[0].bank == event_op[1].bank);
    event_ready[0] = core_ready_q && event_space[0];
    event_ready[1] = core_ready_q && event_space[1];
    if (same_bank) begin
      event_ready[1] = core_ready_q && (queue_count[event_op[1].bank] <= COUNT_W'(EVENT_DEPTH - 2));
    end
  end

  // A retire-kind event op that finds its bank's queue empty is offered to
  // the arbitration in the same cycle, as if it were the queue head, and
  // goes into the queue only when it is not granted. Lane 1 never goes
  // direct at a bank that lane 0 also names.
  logic [BANKS-1:0]            direct_valid;
  logic [BANKS-1:0]            direct_lane;
  logic [BANKS-1:0]            direct_taken;
  logic [BANKS-1:0]            head_valid;
  bank_op_t [BANKS-1:0]        head_op;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      direct_lane[b] = !(event_valid[0] && (event_op[0].bank == bank_t'(b)));
      direct_valid[b] = core_ready_q && (queue_count[b] == '0)
                        && event_valid[direct_lane[b]] && (event_op[direct_lane[b]].bank == bank_t'(b))
                        && is_retire_kind(event_op[direct_lane[b]].kind) && !intake_valid[b];
      head_valid[b] = queue_valid[b] || direct_valid[b];
      head_op[b] = queue_valid[b] ? queue_op[b] : event_op[direct_lane[b]];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_push[b][0] = event_valid[0] && event_ready[0] && (event_op[0].bank == bank_t'(b))
                         && !(direct_taken[b] && !direct_lane[b]);
      queue_push[b][1] = event_valid[1] && event_ready[1] && (event_op[1].bank == bank_t'(b))
                         && !(direct_taken[b] && direct_lane[b]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    ksb_op_queue #(
      .DEPTH(EVENT_DEPTH)
    ) queue (
      .clk(clk),
      .reset(reset),
      .clock_gate_test(clock_gate_test),
      .push(queue_push[b]),
      .push_op(event_op),
      .count(queue_count[b]),
      .head_valid(queue_valid[b]),
      .head_op(queue_op[b]),
      .pop(queue_pop[b])
    );
  end

  // Age of each queue's head and second op, in cycles since its push,
  // saturating. Each half grants its oldest retire-kind head first.
  logic [2:0] head_age [BANKS];
  logic [2:0] second_age [BANKS];

  function automatic logic [2:0] older(logic [2:0] age);
    return (age == 3'd7) ? age : age + 3'd1;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset) begin
        head_age[b] <= '0;
        second_age[b] <= '0;
      end else begin
        if (queue_pop[b]) begin
          head_age[b] <= (queue_count[b] == COUNT_W'(2)) ? older(second_age[b]) : 3'd0;
          second_age[b] <= 3'd0;
        end else begin
          head_age[b] <= (queue_count[b] == '0) ? 3'd0 : older(head_age[b]);
          second_age[b] <= (queue_count[b] == COUNT_W'(2)) ? older(second_age[b]) : 3'd0;
        end
      end
    end
  end

  // Rotating start inside each half
  logic [HALF_W-1:0] rotate_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_q <= '0;
    end else if (rotate_q == HALF_W'(HALF_BANKS - 1)) begin
      rotate_q <= '0;
    end else begin
      rotate_q <= rotate_q + 1'b1;
    end
  end

  function automatic logic [HALF_BANKS-1:0] pick_one(logic [HALF_BANKS-1:0] request,
                                                     logic [HALF_W-1:0] start);
    logic [HALF_BANKS-1:0] pick;
    logic found;
    logic [HALF_W-1:0] index;
    pick = '0;
    found = 1'b0;
    index = start;
    for (int i = 0; i < HALF_BANKS; i++) begin
      if (request[index] && !found) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
      index = (index == HALF_W'(HALF_BANKS - 1)) ? '0 : index + 1'b1;
    end
    return pick;
  endfunction

  // Arbitration
  logic [BANKS-1:0] wake_hit;
  logic [1:0]       wake_retire_half;
  logic [1:0]       event_urgent;
  logic [BANKS-1:0] event_retire_request;
  logic [BANKS-1:0] event_retire_oldest;
  logic [BANKS-1:0] event_retire_pick;
  logic [2:0]       half_oldest [2];
  logic [BANKS-1:0] event_take;
  logic [BANKS-1:0] intake_request;
  logic [BANKS-1:0] intake_take;
  logic [BANKS-1:0] test_hit [2];
  logic [BANKS-1:0] test_take [2];
  logic [BANKS-1:0] spare_take;
  logic [BANKS-1:0] busy;

  // A wake op goes ahead of the event retire ops of its half, unless one of
  // them has waited two cycles at its queue head. Without that, a run of
  // woken quads in one half could hold its event retires for as long as it
  // lasts.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      event_urgent[h] = 1'b0;
      for (int b = h * HALF_BANKS; b < (h + 1) * HALF_BANKS; b++) begin
        if (queue_valid[b] && is_retire_kind(queue_op[b].kind) && (head_age[b] >= 3'd2)) begin
          event_urgent[h] = 1'b1;
        end
      end
    end
  end

  // A bank in test_ahead is struck out of the intake requests, and a bank in
  // test_urgent out of the wake and event requests too, so the test takes it
  // through the usual !busy term. The masks are registers, which keeps them
  // off the arbitration chain, and test_ahead holds every bank of test_urgent.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wake_hit[b] = core_ready_q && wake_valid[b / HALF_BANKS] && (wake_op[b / HALF_BANKS].bank == bank_t'(b))
                    && !event_urgent[b / HALF_BANKS] && !test_urgent[b];
      event_retire_request[b] = head_valid[b] && is_retire_kind(head_op[b].kind) && !wake_hit[b]
                                && !test_urgent[b];
      test_hit[0][b] = test_valid[0] && (test_op[0].bank == bank_t'(b));
      test_hit[1][b] = test_valid[1] && (test_op[1].bank == bank_t'(b));
    end

    for (int h = 0; h < 2; h++) begin
      half_oldest[h] = '0;
      for (int b = h * HALF_BANKS; b < (h + 1) * HALF_BANKS; b++) begin
        if (event_retire_request[b] && queue_valid[b] && (head_age[b] > half_oldest[h])) begin
          half_oldest[h] = head_age[b];
        end
      end
      for (int b = h * HALF_BANKS; b < (h + 1) * HALF_BANKS; b++) begin
        event_retire_oldest[b] = event_retire_request[b]
                                 && ((queue_valid[b] ? head_age[b] : 3'd0) == half_oldest[h]);
      end
      wake_retire_half[h] = (|wake_hit[h*HALF_BANKS +: HALF_BANKS]) && is_retire_kind(wake_op[h].kind);
      event_retire_pick[h*HALF_BANKS +: HALF_BANKS] =
          pick_one(event_retire_oldest[h*HALF_BANKS +: HALF_BANKS], rotate_q)
          & {HALF_BANKS{!wake_retire_half[h]}};
    end

    for (int b = 0; b < BANKS; b++) begin
      event_take[b] = core_ready_q && head_valid[b] && !wake_hit[b] && !test_urgent[b]
                      && (!is_retire_kind(head_op[b].kind) || event_retire_pick[b]);
      intake_request[b] = core_ready_q && intake_valid[b] && !wake_hit[b] && !event_take[b] && !test_ahead[b];
    end

    for (int h = 0; h < 2; h++) begin
      intake_take[h*HALF_BANKS +: HALF_BANKS] = pick_one(intake_request[h*HALF_BANKS +: HALF_BANKS], rotate_q);
    end

    for (int b = 0; b < BANKS; b++) begin
      busy[b] = wake_hit[b] || event_take[b] || intake_take[b];
      test_take[0][b] = core_ready_q && test_hit[0][b] && !busy[b];
      test_take[1][b] = core_ready_q && test_hit[1][b] && !busy[b] && !test_hit[0][b];
      spare_take[b] = core_ready_q && spare_valid && (spare_op.bank == bank_t'(b)) && !busy[b]
                      && !test_hit[0][b] && !test_hit[1][b];
    end
  end

  assign queue_pop = event_take & queue_valid;
  assign direct_taken = event_take & ~queue_valid;
  assign intake_gnt = intake_take;
  assign wake_gnt[0] = |wake_hit[0 +: HALF_BANKS];
  assign wake_gnt[1] = |wake_hit[HALF_BANKS +: HALF_BANKS];
  assign test_gnt[0] = |test_take[0];
  assign test_gnt[1] = |test_take[1];
  assign spare_gnt = |spare_take;

  // Grant registers. The takes at a bank are one-hot, so the op is an AND-OR
  // select rather than a priority chain.
  logic [BANKS-1:0]     grant_valid_q;
  bank_op_t [BANKS-1:0] grant_op_q;
  logic [OP_W-1:0]      grant_next [BANKS];
  logic [BANKS-1:0]     grant_any;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_any[b] = busy[b] || test_take[0][b] || test_take[1][b] || spare_take[b];
      grant_next[b] = ({OP_W{wake_hit[b]}} & OP_W'(wake_op[b / HALF_BANKS]))
                      | ({OP_W{event_take[b]}} & OP_W'(head_op[b]))
                      | ({OP_W{intake_take[b]}} & OP_W'(intake_op[b]))
                      | ({OP_W{test_take[0][b]}} & OP_W'(test_op[0]))
                      | ({OP_W{test_take[1][b]}} & OP_W'(test_op[1]))
                      | ({OP_W{spare_take[b]}} & OP_W'(spare_op));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= grant_any;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic grant_clk;

    ksb_clock_gate grant_gate (
      .clk(clk),
      .enable(grant_any[b] | reset),
      .test_enable(clock_gate_test),
      .gclk(grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      grant_op_q[b] <= bank_op_t'(grant_next[b]);
    end

    ksb_bank bank (
      .clk(clk),
      .reset(reset),
      .clock_gate_test(clock_gate_test),
      .grant_valid(grant_valid_q[b]),
      .grant_op(grant_op_q[b]),
      .sweep_valid(sweep_active_q),
      .sweep_word(sweep_word_q),
      .result(bank_result[b])
    );
  end

endmodule
