// Squash queries: four record lookups and four dead tests per query.
// Up to eight queries are held at once. Each lane reads its record on any
// idle slot-table port, sends an OP_TEST through one of three test ports and
// collects its live mask from the bank results by tag. The third port shares
// the parked-retest port, which the sweeper seldom uses. The oldest query
// answers once all its lanes are done, so responses leave in query order.
module ksb_squash
  import ksb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                core_ready,

  input  logic                sq_valid,
  output logic                sq_ready,
  input  logic [39:0]         sq_data,
  output logic                sq_rsp_valid,
  output logic [15:0]         sq_rsp_data,

  input  logic [SLOTS-1:0]    in_flight,

  output logic [3:0]          read_valid,
  output word_t [3:0]         read_index,
  input  logic [3:0]          read_gnt,
  input  slot_record_t [3:0]  read_data,

  output logic [2:0]          test_valid,
  output bank_op_t [2:0]      test_op,
  input  logic [2:0]          test_gnt,

  input  bank_result_t [BANKS-1:0] bank_result,

  output logic                count_squash,
  output logic                error_squash
);

  localparam int QUERY_W = 3;
  localparam int QUERIES = 1 << QUERY_W;
  localparam int TEST_PORTS = 3;
  localparam int TEST_WINDOW = 4;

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
  lane_t [QUERIES-1:0][3:0] lane_next;

  logic [QUERY_W-1:0] head;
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

  logic [3:0] grant_valid;
  logic [3:0][QUERY_W-1:0] grant_query;
  logic [3:0][1:0] grant_lane;
  logic [3:0] read_pick_valid;
  logic [3:0][QUERY_W-1:0] read_pick_query;
  logic [3:0][1:0] read_pick_lane;
  logic [TEST_PORTS-1:0] test_pick_valid;
  logic [TEST_PORTS-1:0][QUERY_W-1:0] test_pick_query;
  logic [TEST_PORTS-1:0][1:0] test_pick_lane;
  logic head_done;
  logic [QUERIES-1:0][3:0] result_hit;
  pixel_mask_t [QUERIES-1:0][3:0] result_live;

  // Link
  assign sq_ready = ready_q & core_ready & ~reset;
  assign accept = sq_valid & sq_ready;
  assign used_next = used + (QUERY_W+1)'(accept) - (QUERY_W+1)'(respond);

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      ready_q <= 1'b0;
      head <= '0;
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
      end
    end
  end

  // Slot check of the newest query
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fresh_live[l] = in_flight[lane[fresh_query][l].slot];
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
    end
  end

  // Record reads, oldest query first
  always_comb begin
    read_pick_valid = '0;
    read_pick_query = '0;
    read_pick_lane = '0;
    for (int group = 0; group < 4; group++) begin
      for (int k = 0; k < QUERIES; k++) begin
        for (int l = 0; l < 4; l++) begin
          logic [QUERY_W-1:0] q;
          q = head + QUERY_W'(k);
          if (!read_pick_valid[group] && query_valid[q] && (lane_state[q][l] == LANE_READ)
              && (lane[q][l].slot[1:0] == 2'(group))
              && !(fresh_valid && (fresh_query == q) && !fresh_live[l])) begin
            read_pick_valid[group] = 1'b1;
            read_pick_query[group] = q;
            read_pick_lane[group] = 2'(l);
          end
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      read_valid[group] = read_pick_valid[group];
      read_index[group] = lane[read_pick_query[group]][read_pick_lane[group]].slot[8:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= read_valid & read_gnt;
    end
  end

  always_ff @(posedge clk) begin
    grant_query <= read_pick_query;
    grant_lane <= read_pick_lane;
  end

  // Dead tests, oldest lanes first. The scheduler takes one op a bank, so
  // the ports are given lanes at different banks. Only the four oldest
  // queries are looked at, to keep the pick chain short.
  always_comb begin
    logic [BANKS-1:0] bank_used;
    test_pick_valid = '0;
    test_pick_query = '0;
    test_pick_lane = '0;
    bank_used = '0;
    for (int k = 0; k < TEST_WINDOW; k++) begin
      for (int l = 0; l < 4; l++) begin
        logic [QUERY_W-1:0] q;
        logic placed;
        q = head + QUERY_W'(k);
        placed = 1'b0;
        if (query_valid[q] && (lane_state[q][l] == LANE_TEST) && !bank_used[lane[q][l].bank]) begin
          for (int port = 0; port < TEST_PORTS; port++) begin
            if (!placed && !test_pick_valid[port]) begin
              placed = 1'b1;
              test_pick_valid[port] = 1'b1;
              test_pick_query[port] = q;
              test_pick_lane[port] = 2'(l);
              bank_used[lane[q][l].bank] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < TEST_PORTS; port++) begin
      test_valid[port] = test_pick_valid[port];
      test_op[port].kind = OP_TEST;
      test_op[port].bank = lane[test_pick_query[port]][test_pick_lane[port]].bank;
      test_op[port].word = lane[test_pick_query[port]][test_pick_lane[port]].word;
      test_op[port].coverage = lane[test_pick_query[port]][test_pick_lane[port]].coverage;
      test_op[port].tickets = lane[test_pick_query[port]][test_pick_lane[port]].tickets;
      test_op[port].kill = '0;
      test_op[port].slot = lane[test_pick_query[port]][test_pick_lane[port]].slot;
      test_op[port].tag = TAG_W'({test_pick_query[port], test_pick_lane[port]});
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

  // Lane updates
  always_comb begin
    lane_state_next = lane_state;
    lane_next = lane;

    if (fresh_valid) begin
      for (int l = 0; l < 4; l++) begin
        if (fresh_error[l]) begin
          lane_state_next[fresh_query][l] = LANE_DONE;
          lane_next[fresh_query][l].live = '0;
        end
      end
    end

    for (int group = 0; group < 4; group++) begin
      if (read_valid[group] && read_gnt[group]) begin
        lane_state_next[read_pick_query[group]][read_pick_lane[group]] = LANE_WAIT;
      end
      if (grant_valid[group]) begin
        lane_state_next[grant_query[group]][grant_lane[group]] = LANE_TEST;
        lane_next[grant_query[group]][grant_lane[group]].bank = bank_of(read_data[group].quad_x, read_data[group].quad_y);
        lane_next[grant_query[group]][grant_lane[group]].word = word_of(read_data[group].tile, read_data[group].quad_y);
        lane_next[grant_query[group]][grant_lane[group]].coverage = read_data[group].coverage;
        lane_next[grant_query[group]][grant_lane[group]].tickets = read_data[group].tickets;
      end
    end

    for (int port = 0; port < TEST_PORTS; port++) begin
      if (test_valid[port] && test_gnt[port]) begin
        lane_state_next[test_pick_query[port]][test_pick_lane[port]] = LANE_RESULT;
      end
    end

    for (int q = 0; q < QUERIES; q++) begin
      for (int l = 0; l < 4; l++) begin
        if (result_hit[q][l]) begin
          lane_state_next[q][l] = LANE_DONE;
          lane_next[q][l].live = result_live[q][l];
        end
      end
    end

    if (accept) begin
      for (int l = 0; l < 4; l++) begin
        lane_state_next[tail][l] = sq_data[10*l+9] ? LANE_READ : LANE_DONE;
        lane_next[tail][l].slot = sq_data[10*l+:9];
        lane_next[tail][l].live = '0;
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

  always_ff @(posedge clk) begin
    lane <= lane_next;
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

  assign sq_rsp_valid = response_valid & ~reset;

endmodule
