// Quad intake. An accepted quad finds or takes a tile, takes a slot and enters an
// in-order ring, and its bank op waits in that bank's replay queue. When the ticket
// result comes back the ring entry is complete, and the ring head writes its record
// to the slot table and then returns the slot, so slots leave in acceptance order.
// A stalled op rewinds its bank's queue and moves the bank to a new epoch, so the
// younger ops already sent are dropped at the bank and sent again after the retry.
module ksb_intake
  import ksb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     clock_gate_test,
  input  logic                     core_ready,
  input  logic                     intake_enable,

  input  logic                     quad_valid,
  output logic                     quad_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]              quad_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     quad_slot_valid,
  output slot_t                    quad_slot,

  output logic                     rec_wr_valid,
  input  logic                     rec_wr_ready,
  output slot_t                    rec_wr_slot,
  output slot_record_t             rec_wr_data,

  input  logic [1:0]               retire_valid,
  input  slot_t [1:0]              retire_slot,
  input  tile_t [1:0]              retire_tile,

  output logic [BANKS-1:0]         intake_valid,
  output bank_op_t [BANKS-1:0]     intake_op,
  input  logic [BANKS-1:0]         intake_gnt,
  input  bank_result_t [BANKS-1:0] bank_result,

  output logic                     count_quad,
  output logic                     count_stall,
  output logic [9:0]               status_in_flight,
  output logic [4:0]               status_tiles
);

  localparam int RING = 16;
  localparam int RING_W = $clog2(RING);
  // An intake op keeps its queue place for five cycles, from the push to the
  // registered result, so six places let one bank take a quad every cycle.
  localparam int QUEUE_DEPTH = 6;
  localparam int QUEUE_W = RING_W + WORD_W + 4;
  localparam int QUAD_W = 44;
  localparam int RETRY_W = 6;

  // Input buffer. Two entries let quad_ready come from a register and still
  // take a quad every cycle. The oldest quad always sits in the head
  // register, so the tile lookup and the bank choice start from flops.
  logic              ready_q;
  logic              ready_next;
  logic [QUAD_W-1:0] head_q;
  logic [QUAD_W-1:0] second_q;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              accept;
  logic              proceed;
  logic              head_from_port;
  logic              head_from_second;
  logic              second_from_port;

  assign accept = quad_valid && ready_q;
  assign skid_count_next = skid_count + 2'(accept) - 2'(proceed);

  // ready_q is only high while the buffer holds at most one quad, so a quad
  // arrives at an empty buffer, behind the head, or as the head leaves.
  assign head_from_port = accept && ((skid_count == 2'd0) || proceed);
  assign head_from_second = proceed && (skid_count == 2'd2);
  assign second_from_port = accept && (skid_count == 2'd1) && !proceed;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      skid_count <= '0;
      count_quad <= 1'b0;
    end else begin
      ready_q <= ready_next;
      skid_count <= skid_count_next;
      count_quad <= accept;
    end
  end

  logic second_clk;

  // The head register stays on the free clock, because the tile lookup and
  // the slot choice start from it and a gate would delay its clock.
  always_ff @(posedge clk) begin
    if (head_from_port) begin
      head_q <= quad_data[QUAD_W-1:0];
    end else if (head_from_second) begin
      head_q <= second_q;
    end
  end

  ksb_clock_gate second_gate (
    .clk(clk),
    .enable(second_from_port),
    .test_enable(clock_gate_test),
    .gclk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= quad_data[QUAD_W-1:0];
  end

  assign quad_ready = ready_q;

  // Quad fields
  logic [QUAD_W-1:0] quad;
  logic [11:0]       quad_column;
  logic [11:0]       quad_row;
  pixel_mask_t       coverage;
  logic [15:0]       warp;
  logic [17:0]       tile_tag;
  bank_t             bank;
  logic              no_cover;

  assign quad = head_q;
  assign quad_column = quad[11:0];
  assign quad_row = quad[23:12];
  assign coverage = quad[27:24];
  assign warp = quad[43:28];
  assign tile_tag = {quad_row[11:3], quad_column[11:3]};
  assign bank = bank_of(quad_column[2:0], quad_row[2:0]);
  assign no_cover = (coverage == '0);

  // Tile and slot
  logic  tile_ok;
  tile_t tile;
  logic  slot_ok;
  slot_t slot;

  logic [17:0] offer_tag;
  logic        offer_resident;
  logic [2:0]  idle_at_least;

  assign offer_tag = {quad_data[23:15], quad_data[11:3]};

  ksb_tile_table tile_table (
    .clk(clk),
    .reset(reset),
    .clock_gate_test(clock_gate_test),
    .lookup_tag(tile_tag),
    .lookup_ok(tile_ok),
    .lookup_tile(tile),
    .offer_tag(offer_tag),
    .offer_resident(offer_resident),
    .idle_at_least(idle_at_least),
    .allocate(proceed),
    .retire_valid(retire_valid),
    .retire_tile(retire_tile),
    .busy_tiles(status_tiles)
  );

  ksb_free_slots free_slots (
    .clk(clk),
    .reset(reset),
    .take_half(bank[2]),
    .preferred_group(warp[1:0]),
    .available(slot_ok),
    .take_slot(slot),
    .take(proceed),
    .release_valid(retire_valid),
    .release_slot(retire_slot),
    .in_flight(status_in_flight)
  );

  // Ready for the next cycle. Every quad already taken will hold a slot and
  // may take an idle tile, so the next one is only let in when a slot and an
  // idle tile are left over after all of them. A quad whose half of the
  // slots is full waits at the head of the buffer.
  logic [10:0] slots_claimed;
  logic        slot_room;
  logic [1:0]  quads_ahead;
  logic        tile_room;
  logic        offer_fits;

  assign slots_claimed = 11'(status_in_flight) + 11'(skid_count);
  assign slot_room = accept ? (slots_claimed < 11'(SLOTS - 1)) : (slots_claimed < 11'(SLOTS));
  assign quads_ahead = skid_count + 2'(accept);
  assign tile_room = idle_at_least[quads_ahead];

  // Short of idle tiles, a waiting quad whose tag is resident can still come
  // in, because nothing ahead of it can take that tile away. The sender holds
  // the quad steady while ready is low, so its tag is the next one we see.
  assign offer_fits = quad_valid && !ready_q && offer_resident
                      && ((skid_count == 2'd0)
                          || ((skid_count == 2'd1) && (tile_tag == offer_tag)));

  assign ready_next = core_ready && intake_enable && (skid_count_next < 2'd2)
                      && slot_room && (tile_room || offer_fits);

  // Ring
  logic [RING_W-1:0]  ring_head;
  logic [RING_W-1:0]  ring_tail;
  logic [RING_W:0]    ring_count;
  logic [RING-1:0]    ring_done;
  slot_t              ring_slot [RING];
  tile_t              ring_tile [RING];
  logic [2:0]         ring_x [RING];
  logic [2:0]         ring_y [RING];
  pixel_mask_t        ring_cover [RING];
  logic [15:0]        ring_warp [RING];
  tickets_t           ring_tickets [RING];
  logic               ring_pop;
  logic [BANKS-1:0]   queue_full;

  // The ready rule above admits a quad only when a tile is left for it, so
  // the head quad always finds one. The assertion at the end holds the rule.
  // A slot in its half may not be free, and that comes from the half's
  // count register.
  assign proceed = (skid_count != '0) && (ring_count != (RING_W+1)'(RING))
                   && (no_cover || !queue_full[bank]) && slot_ok;

  // Ticket results, at most one per half of the banks each cycle
  logic [BANKS-1:0]  result_intake_q;
  logic [BANKS-1:0]  result_ok_q;
  logic [BANKS-1:0]  result_retire_q;
  tickets_t          result_tickets_q [BANKS];
  logic [TAG_W-1:0]  result_tag_q [BANKS];
  word_t             result_word_q [BANKS];

  always_ff @(posedge clk) begin
    if (reset) begin
      result_intake_q <= '0;
      result_retire_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        result_intake_q[b] <= bank_result[b].valid && (bank_result[b].kind == OP_INTAKE);
        result_retire_q[b] <= bank_result[b].valid && is_retire_kind(bank_result[b].kind)
                              && bank_result[b].ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      result_ok_q[b] <= bank_result[b].ok;
      result_tickets_q[b] <= bank_result[b].tickets;
      result_tag_q[b] <= bank_result[b].tag;
      result_word_q[b] <= bank_result[b].word;
    end
  end

  logic [BANKS-1:0]  commit;
  logic [BANKS-1:0]  stall;
  logic [BANKS-1:0]  epoch_q;
  logic [1:0]        lane_valid;
  logic [RING_W-1:0] lane_index [2];
  tickets_t          lane_tickets [2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      commit[b] = result_intake_q[b] && result_ok_q[b];
      stall[b] = result_intake_q[b] && !result_ok_q[b] && (result_tag_q[b][TAG_EPOCH_BIT] == epoch_q[b]);
    end
    for (int h = 0; h < 2; h++) begin
      lane_valid[h] = |commit[h*HALF_BANKS +: HALF_BANKS];
      lane_index[h] = '0;
      lane_tickets[h] = '0;
      for (int b = h * HALF_BANKS; b < (h + 1) * HALF_BANKS; b++) begin
        lane_index[h] = lane_index[h] | ({RING_W{commit[b]}} & result_tag_q[b][RING_W-1:0]);
        lane_tickets[h] = lane_tickets[h] | ({4*TICKET_W{commit[b]}} & result_tickets_q[b]);
      end
    end
  end

  // Ring entries
  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic        entry_clk;
    logic        fill_clk;
    logic        fill;
    logic [1:0]  ticket_write;
    logic        done_q;
    slot_t       slot_q;
    tile_t       tile_q;
    logic [2:0]  x_q;
    logic [2:0]  y_q;
    pixel_mask_t cover_q;
    logic [15:0] warp_q;
    tickets_t    tickets_q;

    assign fill = proceed && (ring_tail == RING_W'(i));
    assign ticket_write[0] = lane_valid[0] && (lane_index[0] == RING_W'(i));
    assign ticket_write[1] = lane_valid[1] && (lane_index[1] == RING_W'(i));

    // Quad fields, written once at the fill
    ksb_clock_gate fill_gate (
      .clk(clk),
      .enable(fill),
      .test_enable(clock_gate_test),
      .gclk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      slot_q <= slot;
      tile_q <= tile;
      x_q <= quad_column[2:0];
      y_q <= quad_row[2:0];
      cover_q <= coverage;
      warp_q <= warp;
    end

    // Tickets and done, cleared at the fill and set by the ticket result
    ksb_clock_gate entry_gate (
      .clk(clk),
      .enable(fill | (|ticket_write) | reset),
      .test_enable(clock_gate_test),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (ticket_write[1]) begin
        tickets_q <= lane_tickets[1];
      end else if (ticket_write[0]) begin
        tickets_q <= lane_tickets[0];
      end else if (fill) begin
        tickets_q <= '0;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        done_q <= 1'b0;
      end else begin
        done_q <= !fill || no_cover;
      end
    end

    assign ring_done[i] = done_q;
    assign ring_slot[i] = slot_q;
    assign ring_tile[i] = tile_q;
    assign ring_x[i] = x_q;
    assign ring_y[i] = y_q;
    assign ring_cover[i] = cover_q;
    assign ring_warp[i] = warp_q;
    assign ring_tickets[i] = tickets_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
    end else begin
      ring_head <= ring_head + RING_W'(ring_pop);
      ring_tail <= ring_tail + RING_W'(proceed);
      if (proceed && !ring_pop) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_pop && !proceed) begin
        ring_count <= ring_count - 1'b1;
      end
    end
  end

  // Bank queues
  logic [BANKS-1:0]   hold_q;
  word_t              hold_word_q [BANKS];
  logic [RETRY_W-1:0] retry_timer_q;
  logic               retry_tick;

  assign retry_tick = (retry_timer_q == '1);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               push;
    logic [QUEUE_W-1:0] push_data;
    logic               issue_valid;
    logic [QUEUE_W-1:0] issue_data;

    assign push = proceed && !no_cover && (bank == bank_t'(b));
    assign push_data = {ring_tail, word_of(tile, quad_row[2:0]), coverage};

    ksb_replay_queue #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH(QUEUE_W)
    ) queue (
      .clk(clk),
      .reset(reset),
      .clock_gate_test(clock_gate_test),
      .push(push),
      .push_data(push_data),
      .full(queue_full[b]),
      .issue_valid(issue_valid),
      .issue_data(issue_data),
      .issue(intake_gnt[b]),
      .commit(commit[b]),
      .rewind(stall[b])
    );

    assign intake_valid[b] = issue_valid && !hold_q[b];

    always_comb begin
      intake_op[b] = '0;
      intake_op[b].kind = OP_INTAKE;
      intake_op[b].bank = bank_t'(b);
      intake_op[b].word = issue_data[4 +: WORD_W];
      intake_op[b].coverage = issue_data[3:0];
      intake_op[b].tag[RING_W-1:0] = issue_data[QUEUE_W-1 -: RING_W];
      intake_op[b].tag[TAG_EPOCH_BIT] = epoch_q[b];
    end

    // A held op is sent again after a retire at its word, and every 64 cycles
    // as a fallback.
    always_ff @(posedge clk) begin
      if (reset) begin
        epoch_q[b] <= 1'b0;
        hold_q[b] <= 1'b0;
      end else if (stall[b]) begin
        epoch_q[b] <= ~epoch_q[b];
        hold_q[b] <= 1'b1;
      end else if (retry_tick || (result_retire_q[b] && (result_word_q[b] == hold_word_q[b]))) begin
        hold_q[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stall[b]) begin
        hold_word_q[b] <= result_word_q[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_timer_q <= '0;
    end else begin
      retry_timer_q <= retry_timer_q + 1'b1;
    end
  end

  assign count_stall = |hold_q;

  // Record write, then slot return
  logic         rec_valid_q;
  slot_t        rec_slot_q;
  slot_record_t rec_data_q;
  logic         slot_valid_q;
  slot_t        slot_q;

  assign ring_pop = (ring_count != '0) && ring_done[ring_head] && (!rec_valid_q || rec_wr_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_q <= '0;
    end else begin
      if (ring_pop) begin
        rec_valid_q <= 1'b1;
      end else if (rec_wr_ready) begin
        rec_valid_q <= 1'b0;
      end
      slot_valid_q <= rec_valid_q && rec_wr_ready;
      if (rec_valid_q && rec_wr_ready) begin
        slot_q <= rec_slot_q;
      end
    end
  end

  logic rec_clk;

  ksb_clock_gate rec_gate (
    .clk(clk),
    .enable(ring_pop),
    .test_enable(clock_gate_test),
    .gclk(rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_slot_q <= ring_slot[ring_head];
    rec_data_q <= '0;
    rec_data_q.warp <= ring_warp[ring_head];
    rec_data_q.tickets <= ring_tickets[ring_head];
    rec_data_q.coverage <= ring_cover[ring_head];
    rec_data_q.quad_y <= ring_y[ring_head];
    rec_data_q.quad_x <= ring_x[ring_head];
    rec_data_q.tile <= ring_tile[ring_head];
  end

  assign rec_wr_valid = rec_valid_q;
  assign rec_wr_slot = rec_slot_q;
  assign rec_wr_data = rec_data_q;
  assign quad_slot_valid = slot_valid_q;
  assign quad_slot = slot_q;

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((skid_count == '0) || tile_ok);
      assert (quads_ahead <= 2'd2);
    end
  end

endmodule
