// Squash queries: four record lookups and four dead tests per query.
// Up to eight queries are held at once. Each lane reads its record on any
// idle slot-table port, sends an OP_TEST through one of three test ports and
// collects its live mask from the bank results by tag. The third port is the
// scheduler's spare port, at the lowest priority. A record read or a test
// that has waited READ_WAIT_LIMIT or TEST_WAIT_LIMIT cycles is marked urgent
// and goes ahead of the other traffic at its SRAM or bank in the next cycle.
// A test that has waited TEST_AHEAD_LIMIT cycles already goes ahead of intake.
// The oldest query answers once all its lanes are done, so responses leave
// in query order.
module ksb_squash
  import ksb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                clock_gate_test,
  input  logic                port_open,

  input  logic                sq_valid,
  output logic                sq_ready,
  input  logic [39:0]         sq_data,
  output logic                sq_rsp_valid,
  output logic [15:0]         sq_rsp_data,

  input  logic                slot_return_valid,
  input  slot_t               slot_return_slot,
  input  logic [SLOTS-1:0]    in_flight,

  output logic [3:0]          read_valid,
  output word_t [3:0]         read_index,
  input  logic [3:0]          read_gnt,
  input  slot_record_t [3:0]  read_data,
  output logic [3:0]          read_urgent,

  output logic [2:0]          test_valid,
  output bank_op_t [2:0]      test_op,
  input  logic [2:0]          test_gnt,
  output logic [BANKS-1:0]    test_urgent,
  output logic [BANKS-1:0]    test_ahead,
  output logic                link_refuse,

  input  bank_result_t [BANKS-1:0] bank_result,

  output logic                count_squash,
  output logic                error_squash
);

  localparam int QUERY_W = 3;
  localparam int QUERIES = 1 << QUERY_W;
  localparam int TEST_PORTS = 3;
  localparam int TEST_WINDOW = 4;
  localparam int CANDIDATES = 4 * TEST_WINDOW;
  localparam int READ_WAIT_LIMIT = 8;
  localparam int TEST_WAIT_LIMIT = 8;
  localparam int TEST_AHEAD_LIMIT = 2;
  localparam int READ_REFUSE_AT = 6;
  localparam int TEST_REFUSE_AT = 4;
  localparam int READ_WAIT_W = $clog2(READ_WAIT_LIMIT + 1);
  localparam int TEST_WAIT_W = $clog2(TEST_WAIT_LIMIT + 1);

  typedef enum logic [2:0] {
    LANE_DONE = 3'd0,
    LANE_READ = 3'd1,
    LANE_WAIT = 3'd2,
    LANE_TEST = 3'd3,
    LANE_RESULT = 3'd4
  } lane_state_e;

  typedef struct packed {
    slot_t slot;
    bank_t bank;
    word_t word;
    pixel_mask_t coverage;
    tickets_t tickets;
    pixel_mask_t live;
  } lane_t;

  logic [QUERIES-1:0] query_valid;
  lane_state_e [QUERIES-1:0][3:0] lane_state;
  lane_t [QUERIES-1:0][3:0] lane;
  lane_state_e [QUERIES-1:0][3:0] lane_state_next;

  logic [QUERY_W-1:0] head;
  logic [QUERIES-1:0] head_hot;
  logic [QUERY_W-1:0] tail;
  logic [QUERY_W:0] used;
  logic [QUERY_W:0] used_next;
  logic ready_q;
  logic accept;
  logic respond;
  logic fresh_valid;
  logic [QUERY_W-1:0] fresh_query;
  logic [3:0] fresh_live;
  logic [3:0] fresh_error;
  logic [3:0] fresh_returned;

  logic [3:0] grant_valid;
  logic [3:0] read_cancel;
  logic [3:0][QUERY_W-1:0] grant_query;
  logic [3:0][1:0] grant_lane;
  logic [3:0] read_pick_valid;
  logic [3:0][QUERY_W-1:0] read_pick_query;
  logic [3:0][1:0] read_pick_lane;
  logic [TEST_PORTS-1:0] test_pick_valid;
  logic [TEST_PORTS-1:0][CANDIDATES-1:0] pick_hot;
  logic [CANDIDATES-1:0] candidate_ready;
  bank_op_t [CANDIDATES-1:0] candidate_op;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] same_bank;
  logic [TEST_PORTS-1:0] port_valid;
  bank_op_t [TEST_PORTS-1:0] port_op;
  logic [TEST_PORTS-1:0] port_free;
  logic [TEST_PORTS-1:0] port_load;
  logic [TEST_PORTS-1:0] port_move;
  logic [TEST_PORTS-1:0][1:0] port_source;
  logic [TEST_PORTS-1:0][TEST_PORTS-1:0] pick_clash;
  logic [CANDIDATES-1:0][TEST_PORTS-1:0] candidate_clash;
  logic [QUERIES-1:0][3:0] in_port;
  bank_op_t [TEST_PORTS-1:0] pick_op;
  logic head_done;
  logic [QUERIES-1:0][3:0] result_hit;
  pixel_mask_t [QUERIES-1:0][3:0] result_live;

  // Link
  assign sq_ready = ready_q & port_open;
  assign accept = sq_valid & sq_ready;
  assign used_next = used + (QUERY_W+1)'(accept) - (QUERY_W+1)'(respond);

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      ready_q <= 1'b0;
      head <= '0;
      head_hot <= QUERIES'(1);
      tail <= '0;
      count_squash <= 1'b0;
    end else begin
      used <= used_next;
      ready_q <= used_next != (QUERY_W+1)'(QUERIES);
      count_squash <= accept;
      if (accept) begin
        tail <= tail + 1'b1;
      end
      if (respond) begin
        head <= head + 1'b1;
        head_hot <= {head_hot[QUERIES-2:0], head_hot[QUERIES-1]};
      end
    end
  end

  // Slot check of the newest query
  // The flags are read a cycle after acceptance, when a slot returned in the
  // acceptance cycle already shows in flight for its new quad. Such a lane
  // named the slot's earlier owner, so it is taken as not in flight.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fresh_live[l] = in_flight[lane[fresh_query][l].slot] & ~fresh_returned[l];
      fresh_error[l] = fresh_valid & (lane_state[fresh_query][l] == LANE_READ) & ~fresh_live[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_valid <= 1'b0;
      error_squash <= 1'b0;
    end else begin
      fresh_valid <= accept;
      error_squash <= |fresh_error;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fresh_query <= tail;
      for (int l = 0; l < 4; l++) begin
        fresh_returned[l] <= slot_return_valid & (sq_data[10*l+:9] == slot_return_slot);
      end
    end
  end

  // Record reads, oldest query first. The search runs in place from the head
  // up and then from the bottom, so no lane is rotated. A lane of the newest
  // query may be read before its slot check is known. One that fails the
  // check drops its read at the grant register, which keeps the flag lookup
  // off the read address.
  function automatic logic [4*QUERIES-1:0] first_lane(logic [4*QUERIES-1:0] request);
    logic [4*QUERIES-1:0] first;
    for (int i = 0; i < 4 * QUERIES; i++) begin
      first[i] = request[i] & ~(|(request & (4*QUERIES)'((64'd1 << i) - 1)));
    end
    return first;
  endfunction

  always_comb begin
    logic [4*QUERIES-1:0] from_head;
    for (int q = 0; q < QUERIES; q++) begin
      from_head[4*q+:4] = {4{|(head_hot & QUERIES'((2 << q) - 1))}};
    end

    for (int group = 0; group < 4; group++) begin
      logic [4*QUERIES-1:0] request;
      logic [4*QUERIES-1:0] upper;
      logic [4*QUERIES-1:0] hot;
      for (int q = 0; q < QUERIES; q++) begin
        for (int l = 0; l < 4; l++) begin
          request[4*q+l] = query_valid[q] && (lane_state[q][l] == LANE_READ)
                           && (lane[q][l].slot[1:0] == 2'(group));
        end
      end
      upper = request & from_head;
      hot = (|upper) ? first_lane(upper) : first_lane(request);

      read_pick_valid[group] = |request;
      read_pick_query[group] = '0;
      read_pick_lane[group] = '0;
      read_index[group] = '0;
      for (int q = 0; q < QUERIES; q++) begin
        for (int l = 0; l < 4; l++) begin
          if (hot[4*q+l]) begin
            read_pick_query[group] = read_pick_query[group] | QUERY_W'(q);
            read_pick_lane[group] = read_pick_lane[group] | 2'(l);
            read_index[group] = read_index[group] | lane[q][l].slot[8:2];
          end
        end
      end
    end
  end

  assign read_valid = read_pick_valid;

  // Read ages
  // A read that has waited READ_WAIT_LIMIT cycles at its SRAM takes the port
  // ahead of event reads and woken retests in the next cycle. The event stage
  // holds back only a link head whose slot is in that SRAM, so events for the
  // other SRAMs go on. The pick of a group changes only at its grant, so the
  // age belongs to one lane.
  logic [3:0][READ_WAIT_W-1:0] read_wait;
  logic [3:0][READ_WAIT_W-1:0] read_wait_next;
  logic [3:0] read_urgent_next;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      read_wait_next[group] = '0;
      read_urgent_next[group] = 1'b0;
      if (read_valid[group] & ~read_gnt[group]) begin
        read_wait_next[group] = (read_wait[group] == READ_WAIT_W'(READ_WAIT_LIMIT)) ? read_wait[group]
                                                                                    : read_wait[group] + 1'b1;
        read_urgent_next[group] = read_wait[group] >= READ_WAIT_W'(READ_WAIT_LIMIT - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait <= '0;
      read_urgent <= '0;
    end else begin
      read_wait <= read_wait_next;
      read_urgent <= read_urgent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= read_valid & read_gnt & ~read_cancel;
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      read_cancel[group] = (read_pick_query[group] == fresh_query) & fresh_error[read_pick_lane[group]];
    end
  end

  always_ff @(posedge clk) begin
    grant_query <= read_pick_query;
    grant_lane <= read_pick_lane;
  end

  // Dead tests, oldest lanes first. The scheduler takes one op a bank, so
  // the picks name different banks. Only the four oldest queries are looked
  // at, found through a one-hot copy of the head. Each pick is the first
  // candidate left after the earlier picks and their banks are struck out,
  // which keeps the chain to three short steps.
  always_comb begin
    for (int k = 0; k < TEST_WINDOW; k++) begin
      for (int l = 0; l < 4; l++) begin
        candidate_ready[4*k+l] = 1'b0;
        candidate_op[4*k+l] = '0;
        for (int q = 0; q < QUERIES; q++) begin
          bank_op_t op;
          op.kind = OP_TEST;
          op.bank = lane[q][l].bank;
          op.word = lane[q][l].word;
          op.coverage = lane[q][l].coverage;
          op.tickets = lane[q][l].tickets;
          op.kill = '0;
          op.slot = lane[q][l].slot;
          op.tag = TAG_W'({QUERY_W'(q), 2'(l)});
          if (head_hot[(q + QUERIES - k) % QUERIES]) begin
            candidate_ready[4*k+l] = candidate_ready[4*k+l]
                                     | (query_valid[q] & (lane_state[q][l] == LANE_TEST) & ~in_port[q][l]);
            candidate_op[4*k+l] = candidate_op[4*k+l] | op;
          end
        end
      end
    end

    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        same_bank[i][j] = candidate_op[i].bank == candidate_op[j].bank;
      end
      for (int port = 0; port < TEST_PORTS; port++) begin
        candidate_clash[i][port] = port_valid[port] && (port_op[port].bank == candidate_op[i].bank);
      end
    end
  end

  // A lane stays in LANE_TEST while a port holds it
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      for (int l = 0; l < 4; l++) begin
        in_port[q][l] = 1'b0;
        for (int port = 0; port < TEST_PORTS; port++) begin
          in_port[q][l] = in_port[q][l] | (port_valid[port] && (port_op[port].tag[4:0] == {QUERY_W'(q), 2'(l)}));
        end
      end
    end
  end

  function automatic logic [CANDIDATES-1:0] first_of(logic [CANDIDATES-1:0] request);
    logic [CANDIDATES-1:0] first;
    for (int i = 0; i < CANDIDATES; i++) begin
      first[i] = request[i] & ~(|(request & CANDIDATES'((1 << i) - 1)));
    end
    return first;
  endfunction

  always_comb begin
    logic [CANDIDATES-1:0] left;
    left = candidate_ready;
    for (int pick = 0; pick < TEST_PORTS; pick++) begin
      pick_hot[pick] = first_of(left);
      test_pick_valid[pick] = |left;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (|(pick_hot[pick] & same_bank[i])) begin
          left[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int pick = 0; pick < TEST_PORTS; pick++) begin
      pick_op[pick] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        pick_op[pick] = pick_op[pick] | ({$bits(bank_op_t){pick_hot[pick][i]}} & candidate_op[i]);
      end
    end
  end

  // Test ports. Each port holds its op until the scheduler grants it, and a
  // port that is idle or granted loads the next pick, so the requests come
  // straight from registers. The third port gives way at any bank that the
  // other two name, so its op moves to a free test port rather than wait.
  // The grants arrive late in the cycle, so the port plan is worked out for
  // each of the eight grant values from the registers and the picks, and the
  // grants only select one.
  localparam int PLANS = 1 << TEST_PORTS;

  logic [PLANS-1:0][TEST_PORTS-1:0] plan_free;
  logic [PLANS-1:0][TEST_PORTS-1:0] plan_load;
  logic [PLANS-1:0][TEST_PORTS-1:0] plan_move;
  logic [PLANS-1:0][TEST_PORTS-1:0][1:0] plan_source;

  always_comb begin
    for (int g = 0; g < PLANS; g++) begin
      logic [TEST_PORTS-1:0] gnt;
      logic [TEST_PORTS-1:0] free;
      logic [TEST_PORTS-1:0] move;
      logic [TEST_PORTS-1:0] load;
      logic [TEST_PORTS-1:0][1:0] source;
      logic [TEST_PORTS-1:0] usable;
      logic [TEST_PORTS-1:0] taken;

      gnt = TEST_PORTS'(g);
      free = ~port_valid | gnt;
      move = '0;
      if (port_valid[2] && !gnt[2]) begin
        if (free[0]) begin
          move[0] = 1'b1;
        end else if (free[1]) begin
          move[1] = 1'b1;
        end
      end
      if (|move) begin
        free[2] = 1'b1;
      end

      // A pick at the bank of a port that is not granted waits
      for (int pick = 0; pick < TEST_PORTS; pick++) begin
        usable[pick] = test_pick_valid[pick] && !(|(pick_clash[pick] & ~gnt));
      end

      taken = '0;
      load = '0;
      source = '0;
      for (int port = 0; port < TEST_PORTS; port++) begin
        for (int pick = 0; pick < TEST_PORTS; pick++) begin
          if (free[port] && !move[port] && !load[port] && usable[pick] && !taken[pick]) begin
            load[port] = 1'b1;
            source[port] = 2'(pick);
            taken[pick] = 1'b1;
          end
        end
      end

      plan_free[g] = free;
      plan_move[g] = move;
      plan_load[g] = load;
      plan_source[g] = source;
    end
  end

  assign port_free = plan_free[test_gnt];
  assign port_move = plan_move[test_gnt];
  assign port_load = plan_load[test_gnt];
  assign port_source = plan_source[test_gnt];

  always_comb begin
    for (int pick = 0; pick < TEST_PORTS; pick++) begin
      pick_clash[pick] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        pick_clash[pick] = pick_clash[pick] | ({TEST_PORTS{pick_hot[pick][i]}} & candidate_clash[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
    end else begin
      for (int port = 0; port < TEST_PORTS; port++) begin
        if (port_free[port]) begin
          port_valid[port] <= port_load[port] | port_move[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < TEST_PORTS; port++) begin
      if (port_move[port]) begin
        port_op[port] <= port_op[2];
      end else if (port_load[port]) begin
        port_op[port] <= pick_op[port_source[port]];
      end
    end
  end

  assign test_valid = port_valid;
  assign test_op = port_op;

  // Port ages
  // Each port counts the cycles its op has waited for a grant, and the count
  // moves with the op from the spare port. At TEST_AHEAD_LIMIT the op's bank
  // is set in test_ahead and the scheduler holds that bank's intake op. At
  // TEST_WAIT_LIMIT the bank is also set in test_urgent and the scheduler
  // keeps every other op off it in the next cycle. Intake is not on any
  // release path, so most tests are served from its cycles, and an urgent
  // test can only come from a bank that event and wake ops have kept busy for
  // the cycles in between. Both masks are registers, and the ports name
  // different banks, so the test is the only one there.
  logic [TEST_PORTS-1:0][TEST_WAIT_W-1:0] port_wait;
  logic [TEST_PORTS-1:0][TEST_WAIT_W-1:0] port_wait_aged;
  logic [TEST_PORTS-1:0][TEST_WAIT_W-1:0] port_wait_next;
  logic [TEST_PORTS-1:0] port_due;
  logic [TEST_PORTS-1:0] port_late;
  logic [BANKS-1:0] test_urgent_next;
  logic [BANKS-1:0] test_ahead_next;

  always_comb begin
    for (int port = 0; port < TEST_PORTS; port++) begin
      port_wait_aged[port] = (port_wait[port] == TEST_WAIT_W'(TEST_WAIT_LIMIT)) ? port_wait[port]
                                                                               : port_wait[port] + 1'b1;
      port_due[port] = port_wait[port] >= TEST_WAIT_W'(TEST_WAIT_LIMIT - 1);
      port_late[port] = port_wait[port] >= TEST_WAIT_W'(TEST_AHEAD_LIMIT - 1);
    end

    test_urgent_next = '0;
    test_ahead_next = '0;
    for (int port = 0; port < TEST_PORTS; port++) begin
      if (port_move[port]) begin
        port_wait_next[port] = port_wait_aged[2];
        if (port_due[2]) begin
          test_urgent_next[port_op[2].bank] = 1'b1;
        end
        if (port_late[2]) begin
          test_ahead_next[port_op[2].bank] = 1'b1;
        end
      end else if (port_free[port]) begin
        port_wait_next[port] = '0;
      end else begin
        port_wait_next[port] = port_wait_aged[port];
        if (port_due[port]) begin
          test_urgent_next[port_op[port].bank] = 1'b1;
        end
        if (port_late[port]) begin
          test_ahead_next[port_op[port].bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_wait <= '0;
      test_urgent <= '0;
      test_ahead <= '0;
    end else begin
      port_wait <= port_wait_next;
      test_urgent <= test_urgent_next;
      test_ahead <= test_ahead_next;
    end
  end

  // Link refusal
  // A lookup or test that is near its age limit closes the late-z and
  // completion links for one cycle. The gap that leaves in the event stream
  // reaches the event stage two cycles later, in the cycle that a lookup's
  // limit would claim, and the bank three or four cycles later, at or before
  // a test's claim, so the lookup or test takes the gap and not a cycle of
  // an accepted event.
  always_comb begin
    link_refuse = 1'b0;
    for (int group = 0; group < 4; group++) begin
      if (read_wait[group] == READ_WAIT_W'(READ_REFUSE_AT)) begin
        link_refuse = 1'b1;
      end
    end
    for (int port = 0; port < TEST_PORTS; port++) begin
      if (port_wait[port] == TEST_WAIT_W'(TEST_REFUSE_AT)) begin
        link_refuse = 1'b1;
      end
    end
  end

  // Test results by tag
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      for (int l = 0; l < 4; l++) begin
        result_hit[q][l] = 1'b0;
        result_live[q][l] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_result[b].valid && (bank_result[b].kind == OP_TEST)
              && (bank_result[b].tag == TAG_W'({QUERY_W'(q), 2'(l)}))) begin
            result_hit[q][l] = lane_state[q][l] == LANE_RESULT;
            result_live[q][l] = bank_result[b].live;
          end
        end
      end
    end
  end

  // Lane state
  always_comb begin
    lane_state_next = lane_state;

    for (int group = 0; group < 4; group++) begin
      if (read_valid[group] && read_gnt[group]) begin
        lane_state_next[read_pick_query[group]][read_pick_lane[group]] = LANE_WAIT;
      end
      if (grant_valid[group]) begin
        lane_state_next[grant_query[group]][grant_lane[group]] = LANE_TEST;
      end
    end

    for (int port = 0; port < TEST_PORTS; port++) begin
      if (port_valid[port] && test_gnt[port]) begin
        lane_state_next[port_op[port].tag[4:2]][port_op[port].tag[1:0]] = LANE_RESULT;
      end
    end

    if (fresh_valid) begin
      for (int l = 0; l < 4; l++) begin
        if (fresh_error[l]) begin
          lane_state_next[fresh_query][l] = LANE_DONE;
        end
      end
    end

    for (int q = 0; q < QUERIES; q++) begin
      for (int l = 0; l < 4; l++) begin
        if (result_hit[q][l]) begin
          lane_state_next[q][l] = LANE_DONE;
        end
      end
    end

    if (accept) begin
      for (int l = 0; l < 4; l++) begin
        lane_state_next[tail][l] = sq_data[10*l+9] ? LANE_READ : LANE_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_state <= '0;
    end else begin
      lane_state <= lane_state_next;
    end
  end

  // Record fields as read by each group
  bank_t [3:0] group_bank;
  word_t [3:0] group_word;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_bank[group] = bank_of(read_data[group].quad_x, read_data[group].quad_y);
      group_word[group] = word_of(read_data[group].tile, read_data[group].quad_y);
    end
  end

  // Lane registers. The slot is loaded when the query is accepted, the
  // record fields at the read grant and the live mask at the result, each
  // field group behind its own gate.
  for (genvar q = 0; q < QUERIES; q++) begin : g_query
    logic fill;
    logic slot_clock;

    assign fill = accept & (tail == QUERY_W'(q));

    ksb_clock_gate slot_gate (
      .clk(clk),
      .enable(fill),
      .test_enable(clock_gate_test),
      .gclk(slot_clock)
    );

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [3:0] grant_hit;
      logic fresh_hit;
      logic record_clock;
      logic live_clock;
      slot_t slot;
      bank_t bank;
      word_t word;
      pixel_mask_t coverage;
      tickets_t tickets;
      pixel_mask_t live;

      assign lane[q][l] = '{slot: slot, bank: bank, word: word, coverage: coverage, tickets: tickets, live: live};

      always_ff @(posedge slot_clock) begin
        slot <= sq_data[10*l+:9];
      end

      always_comb begin
        for (int group = 0; group < 4; group++) begin
          grant_hit[group] = grant_valid[group] & (grant_query[group] == QUERY_W'(q))
                             & (grant_lane[group] == 2'(l));
        end
      end

      ksb_clock_gate record_gate (
        .clk(clk),
        .enable(|grant_hit),
        .test_enable(clock_gate_test),
        .gclk(record_clock)
      );

      // The gate is open only for a grant, so group 0 needs no test. The
      // last group granted wins.
      always_ff @(posedge record_clock) begin
        bank <= group_bank[0];
        word <= group_word[0];
        coverage <= read_data[0].coverage;
        tickets <= read_data[0].tickets;
        for (int group = 1; group < 4; group++) begin
          if (grant_hit[group]) begin
            bank <= group_bank[group];
            word <= group_word[group];
            coverage <= read_data[group].coverage;
            tickets <= read_data[group].tickets;
          end
        end
      end

      assign fresh_hit = fresh_valid & (fresh_query == QUERY_W'(q)) & fresh_error[l];

      ksb_clock_gate live_gate (
        .clk(clk),
        .enable(fill | fresh_hit | result_hit[q][l]),
        .test_enable(clock_gate_test),
        .gclk(live_clock)
      );

      // A new query and a slot check clear the mask
      always_ff @(posedge live_clock) begin
        live <= (result_hit[q][l] & ~fill) ? result_live[q][l] : 4'b0;
      end
    end
  end

  // Response in query order, in the cycle the last result of the oldest query arrives
  always_comb begin
    head_done = query_valid[head];
    for (int l = 0; l < 4; l++) begin
      if ((lane_state[head][l] != LANE_DONE) && !result_hit[head][l]) begin
        head_done = 1'b0;
      end
    end
  end

  assign respond = head_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_valid <= '0;
    end else begin
      if (accept) begin
        query_valid[tail] <= 1'b1;
      end
      if (respond) begin
        query_valid[head] <= 1'b0;
      end
    end
  end

  logic response_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      for (int l = 0; l < 4; l++) begin
        sq_rsp_data[4*l+:4] <= result_hit[head][l] ? result_live[head][l] : lane[head][l].live;
      end
    end
  end

  assign sq_rsp_valid = response_valid & port_open;

  // Reads past the end of a table, which synthesis may fill freely
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int port = 0; port < TEST_PORTS; port++) begin
        assert (!port_load[port] || port_move[port] || (port_source[port] < 2'(TEST_PORTS)));
      end
    end
  end

endmodule
