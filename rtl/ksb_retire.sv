// Event stage, retire ops, waiting quads and write release.
// Late-z results and completions meet in one stage that owns the per-slot
// flags, so the second event of a quad is found exactly once. It reads the
// record and sends OP_KILL, OP_KILL_RETIRE or OP_RETIRE on two in-order
// lanes. Every retire-kind op holds a context (its quad, pass mask and warp)
// until its result, and a context whose release waits for rel_ready is held
// until the release register takes it, so a full release path stalls new
// retire ops rather than dropping a release. A quad that fails its head test
// waits in the key table until a retire at its word makes its key pixel head.
module ksb_retire
  import ksb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     clock_gate_test,
  input  logic                     port_open,

  input  logic                     latez_valid,
  input  slot_t                    latez_slot,
  input  pixel_mask_t              latez_pass,
  input  logic                     latez_opaque,
  input  logic                     latez_stale,
  output logic                     latez_take,
  input  logic [1:0]               latez_count,
  input  logic                     latez_push,

  output pixel_mask_t              kill_coverage,
  output pixel_mask_t              kill_pass,
  output logic                     kill_opaque,
  output logic                     kill_retire,
  input  op_kind_e                 kill_kind,
  input  pixel_mask_t              kill_mask,
  input  logic                     kill_op_needed,

  input  logic                     cmpl_valid,
  output logic                     cmpl_ready,
  input  logic [8:0]               cmpl_data,

  input  logic                     slot_return_valid,
  input  slot_t                    slot_return_slot,
  output logic [SLOTS-1:0]         in_flight,

  output logic [1:0]               event_read_valid,
  output slot_t [1:0]              event_read_slot,
  output logic                     pass_write_valid,
  output slot_t                    pass_write_slot,
  output pixel_mask_t              pass_write_pass,
  output logic [1:0]               wake_read_valid,
  output slot_t [1:0]              wake_read_slot,
  input  logic [1:0]               wake_read_gnt,
  input  logic [3:0]               squash_read_urgent,
  input  logic                     link_refuse,
  input  slot_record_t [3:0]       read_data,

  output logic [1:0]               wake_valid,
  output bank_op_t [1:0]           wake_op,
  input  logic [1:0]               wake_gnt,
  output logic [1:0]               event_valid,
  output bank_op_t [1:0]           event_op,
  input  logic [1:0]               event_ready,
  input  bank_result_t [BANKS-1:0] bank_result,

  output logic                     rel_valid,
  input  logic                     rel_ready,
  output logic [31:0]              rel_data,

  output logic [1:0]               retire_valid,
  output slot_t [1:0]              retire_slot,
  output tile_t [1:0]              retire_tile,

  output logic [1:0]               count_retire,
  output logic                     count_release,
  output logic [1:0]               count_park,
  output logic [5:0]               status_waiting,
  output logic [3:0]               error_event
);

  // Context partition: six for each lane and four for each wake port. A
  // wake op holds its context for four cycles, so a wake port needs four to
  // issue one op a cycle.
  localparam int CONTEXTS = 20;
  localparam int CONTEXT_W = 5;
  localparam int LANE0_FIRST = 0;
  localparam int LANE1_FIRST = 6;
  localparam int WAKE0_FIRST = 12;
  localparam int WAKE1_FIRST = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_W = 5;
  localparam int SILENT_DEPTH = 64;
  localparam int SILENT_W = 6;

  typedef struct packed {
    tile_t tile;
    logic [31:0] data;
  } release_entry_t;

  typedef struct packed {
    logic [1:0] valid;
    op_kind_e kind0;
    pixel_mask_t kill0;
    waiting_quad_t quad0;
    waiting_quad_t quad1;
  } event_pair_t;

  // ---------------------------------------------------------------------------
  // Event stage

  logic cmpl_head_valid;
  slot_t cmpl_slot;
  logic cmpl_stale;
  logic [1:0] cmpl_count;
  logic cmpl_due;
  logic cmpl_take;
  logic [2:0] latez_flags;
  logic [2:0] cmpl_flags;
  logic latez_ok;
  logic cmpl_ok;
  logic same_slot;
  logic merge;
  logic latez_second;
  logic latez_read;
  logic cmpl_second;
  logic conflict;
  logic cmpl_lost;
  logic latez_hold;
  logic latez_lookup_hold;
  logic cmpl_lookup_hold;
  logic latez_stop;
  logic wake_waited;
  logic [1:0] wake_event_group;
  logic stage_go;
  logic stage_take;

  logic [1:0] read_valid_q;
  logic read_fresh;
  slot_t [1:0] read_slot_q;
  pixel_mask_t read_pass;
  logic read_opaque;
  logic read_retire;
  slot_record_t [1:0] hold;
  slot_record_t [1:0] record;
  logic read_move;

  logic [1:0] retire_clear;
  slot_t [1:0] retire_clear_slot;

  ksb_link_buffer #(
    .WIDTH(9)
  ) cmpl_link (
    .clk(clk),
    .reset(reset),
    .enable(port_open),
    .refuse(link_refuse),
    .in_valid(cmpl_valid),
    .in_ready(cmpl_ready),
    .in_data(cmpl_data),
    .out_valid(cmpl_head_valid),
    .out_data(cmpl_slot),
    .out_stale(cmpl_stale),
    .out_take(cmpl_take),
    .return_valid(slot_return_valid),
    .return_slot(slot_return_slot),
    .fill(cmpl_count)
  );

  // Acceptance order across the two links. Each buffered completion counts
  // the late-z results still buffered that were accepted in its cycle or
  // before. An older late-z head leaves when the stage takes events, so a
  // completion may go along with it, but must wait while a second older
  // late-z result is behind the head. Otherwise its retire could reach the
  // bank before that result's kill.
  logic [1:0] latez_after;
  logic [1:0][1:0] latez_ahead;
  logic [1:0][1:0] latez_ahead_next;

  assign latez_after = latez_count + 2'(latez_push) - 2'(latez_take);

  always_comb begin
    latez_ahead_next = latez_ahead;
    if (cmpl_take) begin
      latez_ahead_next[0] = latez_ahead[1];
    end
    for (int i = 0; i < 2; i++) begin
      if (latez_take && (latez_ahead_next[i] != 2'd0)) begin
        latez_ahead_next[i] = latez_ahead_next[i] - 2'd1;
      end
    end
    if (cmpl_valid & cmpl_ready) begin
      latez_ahead_next[1'(cmpl_count - 2'(cmpl_take))] = latez_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      latez_ahead <= '0;
    end else begin
      latez_ahead <= latez_ahead_next;
    end
  end

  assign cmpl_due = cmpl_head_valid & ~latez_ahead[0][1];

  ksb_slot_flags flags (
    .clk(clk),
    .reset(reset),
    .clock_gate_test(clock_gate_test),
    .in_flight_set(slot_return_valid),
    .in_flight_slot(slot_return_slot),
    .latez_set(latez_take & latez_ok),
    .latez_set_slot(latez_slot),
    .completed_set(cmpl_take & cmpl_ok),
    .completed_set_slot(cmpl_slot),
    .retire_clear(retire_clear),
    .retire_clear_slot(retire_clear_slot),
    .latez_lookup_slot(latez_slot),
    .latez_lookup(latez_flags),
    .completed_lookup_slot(cmpl_slot),
    .completed_lookup(cmpl_flags),
    .in_flight(in_flight)
  );

  // Flags are {completed, latez_done, in_flight}. A late-z result and a
  // completion of one slot in one cycle merge into one OP_KILL_RETIRE. A
  // stale head was accepted before its slot went to the quad that holds it
  // now, so it is never applied.
  assign latez_ok = latez_valid & latez_flags[0] & ~latez_flags[1] & ~latez_stale;
  assign cmpl_ok = cmpl_due & cmpl_flags[0] & ~cmpl_flags[2] & ~cmpl_stale;
  assign same_slot = latez_slot == cmpl_slot;
  assign merge = latez_ok & cmpl_ok & same_slot & ~latez_stop;
  assign latez_second = latez_ok & (latez_flags[2] | merge);
  assign latez_read = latez_ok & (latez_second | (latez_opaque & (latez_pass != 4'd0)));
  assign cmpl_second = cmpl_ok & ~merge & cmpl_flags[1];
  assign conflict = latez_read & cmpl_second & (latez_slot[1:0] == cmpl_slot[1:0]);

  // Shared read port
  // Both event reads and the woken retests read the slot-table SRAMs. To
  // keep every wait to one cycle, a completion that lost its SRAM to a
  // younger late-z read holds the late-z head for the next cycle, and a woken
  // retest that lost its SRAM to an event read holds the event stage for the
  // next cycle. A completion keeps its claim through a cycle in which it is
  // held. The holds come from registers, so the take signals stay clear of
  // the flag lookups.
  always_ff @(posedge clk) begin
    if (reset) begin
      cmpl_lost <= 1'b0;
      wake_waited <= 1'b0;
    end else begin
      if (stage_take & ~cmpl_lookup_hold) begin
        cmpl_lost <= conflict & ~latez_stop;
      end
      wake_waited <= |(wake_read_valid & ~wake_read_gnt & wake_event_group);
    end
  end

  assign latez_hold = cmpl_lost & (latez_ahead[0] == 2'd0);

  // A squash lookup that has waited too long at its SRAM holds back only the
  // link head whose slot is in that SRAM, so the other link's event goes on.
  // A completion still never passes an older late-z result that is held.
  assign latez_lookup_hold = latez_valid & squash_read_urgent[latez_slot[1:0]];
  assign cmpl_lookup_hold = (cmpl_head_valid & squash_read_urgent[cmpl_slot[1:0]])
                            | (latez_lookup_hold & (latez_ahead[0] != 2'd0));
  assign latez_stop = latez_hold | latez_lookup_hold;

  assign stage_go = ~(|read_valid_q) | read_move;
  assign stage_take = stage_go & ~wake_waited;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      wake_event_group[h] = (event_read_valid[0] & (event_read_slot[0][1:0] == wake_read_slot[h][1:0]))
                            | (event_read_valid[1] & (event_read_slot[1][1:0] == wake_read_slot[h][1:0]));
    end
  end
  assign latez_take = latez_valid & stage_take & ~latez_stop;
  assign cmpl_take = cmpl_due & stage_take & ~cmpl_lookup_hold & (~conflict | latez_stop);

  assign event_read_valid[0] = stage_take & ~latez_stop & latez_read;
  assign event_read_slot[0] = latez_slot;
  assign event_read_valid[1] = cmpl_take & cmpl_second;
  assign event_read_slot[1] = cmpl_slot;

  // Every accepted late-z result writes its pass mask, so a later record read
  // (the completion or a retest) sees it.
  assign pass_write_valid = latez_take & latez_ok;
  assign pass_write_slot = latez_slot;
  assign pass_write_pass = latez_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= '0;
    end else begin
      error_event[0] <= latez_take & (~latez_flags[0] | latez_stale);
      error_event[1] <= latez_take & latez_flags[0] & latez_flags[1] & ~latez_stale;
      error_event[2] <= cmpl_take & (~cmpl_flags[0] | cmpl_stale);
      error_event[3] <= cmpl_take & cmpl_flags[0] & cmpl_flags[2] & ~cmpl_stale;
    end
  end

  // ---------------------------------------------------------------------------
  // Record read

  logic pairs_room;
  event_pair_t pair_in;
  event_pair_t push_entry;
  event_pair_t issue;
  logic issue_from_queue;
  logic pair_push;

  assign read_move = (|read_valid_q) & pairs_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= '0;
      read_fresh <= 1'b0;
    end else begin
      if (stage_go) begin
        read_valid_q <= event_read_valid;
      end
      read_fresh <= stage_go & (|event_read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_go) begin
      read_slot_q <= event_read_slot;
      read_pass <= latez_pass;
      read_opaque <= latez_opaque;
      read_retire <= latez_second;
    end
  end

  // The SRAM output is only good in the cycle after the read, so a stalled
  // pair keeps its records here.
  always_ff @(posedge clk) begin
    if (read_fresh & ~read_move) begin
      hold[0] <= read_data[read_slot_q[0][1:0]];
      hold[1] <= read_data[read_slot_q[1][1:0]];
    end
  end

  assign record[0] = read_fresh ? read_data[read_slot_q[0][1:0]] : hold[0];
  assign record[1] = read_fresh ? read_data[read_slot_q[1][1:0]] : hold[1];

  assign kill_coverage = record[0].coverage;
  assign kill_pass = read_pass;
  assign kill_opaque = read_opaque;
  assign kill_retire = read_retire;

  always_comb begin
    pair_in.valid[0] = read_valid_q[0] & kill_op_needed;
    pair_in.valid[1] = read_valid_q[1];
    pair_in.kind0 = kill_kind;
    pair_in.kill0 = kill_mask;
    pair_in.quad0 = waiting_quad_of(read_slot_q[0], record[0]);
    pair_in.quad0.pass = read_pass;
    pair_in.quad1 = waiting_quad_of(read_slot_q[1], record[1]);
  end

  // ---------------------------------------------------------------------------
  // Issue of event pairs

  event_pair_t [1:0] pairs;
  logic [1:0] pair_count;
  logic [1:0] pair_count_next;
  logic pair_pop;
  logic [1:0] lane_accept;
  logic [1:0] head_left;
  logic [CONTEXTS-1:0] context_busy;
  waiting_quad_t [CONTEXTS-1:0] context_quad;
  logic [CONTEXT_W-1:0] lane0_context;
  logic [CONTEXT_W-1:0] lane1_context;
  logic [1:0][CONTEXT_W-1:0] wake_context;
  logic lane0_free;
  logic lane1_free;
  logic [1:0] wake_free;
  waiting_quad_t [1:0] wake_quad;
  logic silent_room;
  logic release_room;

  // Free contexts
  always_comb begin
    lane0_free = 1'b0;
    lane1_free = 1'b0;
    wake_free = '0;
    lane0_context = CONTEXT_W'(LANE0_FIRST);
    lane1_context = CONTEXT_W'(LANE1_FIRST);
    wake_context[0] = CONTEXT_W'(WAKE0_FIRST);
    wake_context[1] = CONTEXT_W'(WAKE1_FIRST);
    for (int c = LANE1_FIRST - 1; c >= LANE0_FIRST; c--) begin
      if (!context_busy[c]) begin
        lane0_free = 1'b1;
        lane0_context = CONTEXT_W'(c);
      end
    end
    for (int c = WAKE0_FIRST - 1; c >= LANE1_FIRST; c--) begin
      if (!context_busy[c]) begin
        lane1_free = 1'b1;
        lane1_context = CONTEXT_W'(c);
      end
    end
    for (int c = WAKE1_FIRST - 1; c >= WAKE0_FIRST; c--) begin
      if (!context_busy[c]) begin
        wake_free[0] = 1'b1;
        wake_context[0] = CONTEXT_W'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= WAKE1_FIRST; c--) begin
      if (!context_busy[c]) begin
        wake_free[1] = 1'b1;
        wake_context[1] = CONTEXT_W'(c);
      end
    end
    lane0_free = lane0_free & silent_room & release_room;
    lane1_free = lane1_free & silent_room & release_room;
    wake_free = wake_free & {2{silent_room & release_room}};
  end

  // A pair goes to the scheduler straight from the record read when no older
  // pair waits, and only what is left over is queued. The scheduler keeps
  // lane 0 ahead of lane 1 when both name one bank.
  assign issue_from_queue = pair_count != 2'd0;

  always_comb begin
    issue = issue_from_queue ? pairs[0] : pair_in;
    if (!issue_from_queue) begin
      issue.valid = pair_in.valid & {2{read_move}};
    end
  end

  assign event_valid[0] = issue.valid[0] & ((issue.kind0 == OP_KILL) | lane0_free);
  // Lane 1 never goes ahead of a lane-0 op that waits for a context. The
  // scheduler already holds it back behind a lane-0 op it can't queue at the
  // same bank.
  assign event_valid[1] = issue.valid[1] & lane1_free & (~issue.valid[0] | event_valid[0]);

  always_comb begin
    event_op[0].kind = issue.kind0;
    event_op[0].bank = issue.quad0.bank;
    event_op[0].word = issue.quad0.word;
    event_op[0].coverage = issue.quad0.coverage;
    event_op[0].tickets = issue.quad0.tickets;
    event_op[0].kill = issue.kill0;
    event_op[0].slot = issue.quad0.slot;
    event_op[0].tag = TAG_W'(lane0_context);
    event_op[1] = retire_op_of(issue.quad1, TAG_W'(lane1_context));
  end

  assign lane_accept = event_valid & event_ready;
  assign head_left = issue.valid & ~lane_accept;

  always_comb begin
    push_entry = pair_in;
    if (issue_from_queue) begin
      pair_pop = head_left == 2'b00;
      pair_push = read_move & (|pair_in.valid);
    end else begin
      pair_pop = 1'b0;
      pair_push = |head_left;
      push_entry.valid = head_left;
    end
  end

  always_comb begin
    pair_count_next = pair_count;
    if (pair_push & ~pair_pop) begin
      pair_count_next = pair_count + 2'd1;
    end else if (pair_pop & ~pair_push) begin
      pair_count_next = pair_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_count_next;
    end
  end

  assign pairs_room = pair_count != 2'd2;

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      pairs[0] <= (pair_count == 2'd2) ? pairs[1] : push_entry;
    end else if (!issue_from_queue) begin
      pairs[0] <= push_entry;
    end else begin
      pairs[0].valid <= head_left;
    end
    if (pair_push & (((pair_count == 2'd1) & ~pair_pop) | ((pair_count == 2'd2) & pair_pop))) begin
      pairs[1] <= push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting quads

  logic [1:0] key_pick_valid;
  slot_t [1:0] key_pick_slot;
  logic [1:0] key_pick_take;
  logic [SLOT_W:0] key_waiting;
  logic [1:0] wake_pop;

  // Each half of the key table has its own wake path: a record read, a
  // two-place wake queue and a wake port into its half of the banks. The
  // record goes to the wake port in the cycle it leaves the SRAM when the
  // queue is empty, and waits in the queue otherwise. A read is only sent
  // while the queue is sure to have room for its record, because the SRAM
  // output is good for one cycle only.
  for (genvar half = 0; half < 2; half++) begin : g_wake
    logic reading;
    slot_t reading_slot;
    waiting_quad_t read_quad;
    waiting_quad_t [1:0] queue;
    logic [1:0] count;
    logic [1:0] count_after;
    logic direct;

    assign wake_pop[half] = wake_valid[half] & wake_gnt[half];
    assign count_after = count + 2'(reading) - 2'(wake_pop[half]);
    assign wake_read_valid[half] = key_pick_valid[half] & (count_after < 2'd2);
    assign wake_read_slot[half] = key_pick_slot[half];
    assign key_pick_take[half] = wake_read_valid[half] & wake_read_gnt[half];

    always_ff @(posedge clk) begin
      if (reset) begin
        reading <= 1'b0;
        count <= '0;
      end else begin
        reading <= key_pick_take[half];
        count <= count_after;
      end
    end

    always_ff @(posedge clk) begin
      if (key_pick_take[half]) begin
        reading_slot <= key_pick_slot[half];
      end
    end

    assign read_quad = waiting_quad_of(reading_slot, read_data[reading_slot[1:0]]);
    assign direct = reading & (count == 2'd0);

    always_ff @(posedge clk) begin
      if (wake_pop[half]) begin
        queue[0] <= (count == 2'd2) ? queue[1] : read_quad;
      end else if (reading && (count == 2'd0)) begin
        queue[0] <= read_quad;
      end
      if (reading && (count_after == 2'd2)) begin
        queue[1] <= read_quad;
      end
    end

    assign wake_quad[half] = direct ? read_quad : queue[0];
    assign wake_valid[half] = (reading | (count != 2'd0)) & wake_free[half];
    assign wake_op[half] = retire_op_of(wake_quad[half], TAG_W'(wake_context[half]));
  end

  // ---------------------------------------------------------------------------
  // Retire results

  logic [1:0] result_valid;
  bank_t [1:0] result_bank;
  bank_result_t [1:0] result;
  waiting_quad_t [1:0] result_quad;
  logic [1:0] result_ok;
  pixel_mask_t [1:0] result_write;
  logic [1:0] result_release;
  logic [1:0] insert_valid;

  // The scheduler grants at most one retire-kind op a cycle in each half of
  // the banks, and lane h carries the result of half h.
  always_comb begin
    result_valid = '0;
    result_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_result[b].valid && is_retire_kind(bank_result[b].kind)) begin
        result_valid[b / HALF_BANKS] = 1'b1;
        result_bank[b / HALF_BANKS] = bank_t'(b);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      result[r] = bank_result[result_bank[r]];
      result_quad[r] = context_quad[result[r].tag[CONTEXT_W-1:0]];
      result_ok[r] = result_valid[r] & result[r].ok;
      result_write[r] = result[r].live & result_quad[r].pass;
      result_release[r] = result_ok[r] & (result_write[r] != 4'd0);
      insert_valid[r] = result_valid[r] & ~result[r].ok;
      retire_clear[r] = result_ok[r];
      retire_clear_slot[r] = result[r].slot;
    end
  end

  wait_key_t [1:0] insert_key;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      insert_key[r].bank = result_bank[r];
      insert_key[r].word = result[r].word;
      insert_key[r].pixel = result[r].wait_pixel;
      insert_key[r].ticket = result[r].wait_ticket;
    end
  end

  ksb_key_table key_table (
    .clk(clk),
    .reset(reset),
    .clock_gate_test(clock_gate_test),
    .insert_valid(insert_valid),
    .insert_slot({result[1].slot, result[0].slot}),
    .insert_key(insert_key),
    .check_valid(result_ok),
    .check_bank(result_bank),
    .check_word({result[1].word, result[0].word}),
    .check_heads({result[1].tickets, result[0].tickets}),
    .pick_valid(key_pick_valid),
    .pick_slot(key_pick_slot),
    .pick_take(key_pick_take),
    .waiting(key_waiting)
  );

  assign status_waiting = (key_waiting > (SLOT_W + 1)'(63)) ? 6'd63 : key_waiting[5:0];

  // ---------------------------------------------------------------------------
  // Release

  logic release_valid_q;
  logic release_accept;
  logic release_free;
  logic release_clear;
  logic release_load;
  logic [1:0] result_silent;
  release_entry_t fifo_entry [QUEUE_DEPTH];
  release_entry_t [1:0] release_push;
  release_entry_t incoming_first;
  release_entry_t load_entry;
  release_entry_t head_stay;
  release_entry_t head_pop;
  release_entry_t head_q;
  logic [QUEUE_W:0] fifo_read;
  logic [QUEUE_W:0] fifo_write;
  logic [QUEUE_W:0] fifo_count;
  logic [QUEUE_W:0] next_read;
  logic fifo_empty;
  logic incoming;
  tile_t release_tile;
  logic [6:0] release_in;
  logic [6:0] release_out;

  assign release_accept = release_valid_q & rel_ready;
  assign release_free = ~release_valid_q | rel_ready;
  assign fifo_empty = fifo_read == fifo_write;
  assign fifo_count = fifo_write - fifo_read;
  assign next_read = fifo_read + (QUEUE_W + 1)'(1);

  // Every op in flight may end as a release, so new ops wait while the
  // queue could not take them all.
  assign release_room = fifo_count < (QUEUE_W + 1)'(QUEUE_DEPTH - CONTEXTS);

  // A silent retire frees its slot at once only with no release queued or
  // in the release register. A release accepted in the same cycle still
  // counts, so that rel_ready stays out of the silent path.
  assign release_clear = fifo_empty & ~release_valid_q;

  // Releases leave in result order. Results of one cycle come from
  // different banks, so they share no pixel. Silent retires never enter this
  // queue, so a release is never held up by them at the release register.
  // The queue keeps each release's own data, so a held release holds no
  // retire context.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      result_silent[r] = result_ok[r] & ~result_release[r];
      release_push[r].tile = result_quad[r].word[6:3];
      release_push[r].data = {3'd0, result_quad[r].warp, result_write[r], result_quad[r].slot};
    end
    incoming = |result_release;
    incoming_first = result_release[0] ? release_push[0] : release_push[1];
  end

  // Every release is written into the queue, and the release register takes
  // the oldest entry, straight from the result when the queue is empty. The
  // head of the queue is read a cycle ahead into head_q, so rel_ready only
  // selects whether the release register and the read pointer move. The
  // path from rel_ready was the worst of the block when it also chose
  // between the queue and the results.
  assign load_entry = fifo_empty ? incoming_first : head_q;
  assign release_load = release_free & (~fifo_empty | incoming);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      if (release_load) begin
        fifo_read <= next_read;
      end
      fifo_write <= fifo_write + (QUEUE_W + 1)'(result_release[0]) + (QUEUE_W + 1)'(result_release[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (result_release[0]) begin
      fifo_entry[fifo_write[QUEUE_W-1:0]] <= release_push[0];
    end
    if (result_release[1]) begin
      fifo_entry[result_release[0] ? fifo_write[QUEUE_W-1:0] + QUEUE_W'(1) : fifo_write[QUEUE_W-1:0]] <= release_push[1];
    end
  end

  // Queue head after this edge, without and with a load
  always_comb begin
    head_stay = fifo_empty ? incoming_first : head_q;
    if (fifo_count > (QUEUE_W + 1)'(1)) begin
      head_pop = fifo_entry[next_read[QUEUE_W-1:0]];
    end else if (fifo_count == (QUEUE_W + 1)'(1)) begin
      head_pop = incoming_first;
    end else begin
      head_pop = release_push[1];
    end
  end

  always_ff @(posedge clk) begin
    head_q <= release_load ? head_pop : head_stay;
  end

  // Releases taken and accepted, for the silent queue
  always_ff @(posedge clk) begin
    if (reset) begin
      release_in <= '0;
      release_out <= '0;
    end else begin
      release_in <= release_in + 7'(result_release[0]) + 7'(result_release[1]);
      release_out <= release_out + 7'(release_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid_q <= 1'b0;
    end else if (release_load) begin
      release_valid_q <= 1'b1;
    end else if (release_accept) begin
      release_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      rel_data <= load_entry.data;
      release_tile <= load_entry.tile;
    end
  end

  assign rel_valid = release_valid_q & port_open;

  // Accepted release, freed a cycle later
  // The slot of an accepted release is freed from a copy taken at the
  // accepting edge, which keeps rel_ready off the slot-free lanes.
  logic accepted_q;
  slot_t accepted_slot_q;
  tile_t accepted_tile_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= release_accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_slot_q <= rel_data[8:0];
    accepted_tile_q <= release_tile;
  end

  // Silent queue
  // A silent retire behind a release that is not yet accepted waits here
  // with its slot and tile, and frees its slot only once every release taken
  // before it has been accepted. Freeing it earlier would let intake reuse
  // the slot before an older quad at a shared pixel has released. Each entry
  // carries the count of releases taken before it. Its context is free at
  // once, so silent retires never hold up the retire ops behind them.
  slot_t silent_slot [SILENT_DEPTH];
  tile_t silent_tile [SILENT_DEPTH];
  logic [6:0] silent_mark [SILENT_DEPTH];
  logic [SILENT_W:0] silent_read;
  logic [SILENT_W:0] silent_write;
  logic silent_empty;
  logic [1:0] silent_due;
  logic [1:0] silent_pop;
  logic [1:0] silent_push;
  logic [1:0] silent_direct;
  logic [1:0] silent_lanes;
  slot_t silent_head_slot [2];
  tile_t silent_head_tile [2];

  assign silent_empty = silent_read == silent_write;

  // Every op in flight may end as a silent retire, so new ops wait while the
  // queue could not take them all.
  logic [SILENT_W:0] silent_count;

  assign silent_count = silent_write - silent_read;
  assign silent_room = silent_count < (SILENT_W + 1)'(SILENT_DEPTH - CONTEXTS);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [SILENT_W:0] index;
      logic [6:0] behind;
      index = silent_read + (SILENT_W + 1)'(i);
      behind = release_out - silent_mark[index[SILENT_W-1:0]];
      silent_head_slot[i] = silent_slot[index[SILENT_W-1:0]];
      silent_head_tile[i] = silent_tile[index[SILENT_W-1:0]];
      silent_due[i] = (index != silent_write) & ~behind[6];
    end
    if (!silent_due[0]) begin
      silent_due[1] = 1'b0;
    end
  end

  // A release accepted in the last cycle frees its slot on the first lane,
  // and silent retires use what is left, queued ones first.
  always_comb begin
    silent_lanes = accepted_q ? 2'd1 : 2'd2;
    silent_pop = '0;
    if (silent_due[0]) begin
      silent_pop[0] = 1'b1;
    end
    if (silent_due[1] && (silent_lanes == 2'd2)) begin
      silent_pop[1] = 1'b1;
    end
    silent_direct = '0;
    if (silent_empty & release_clear) begin
      silent_direct[0] = result_silent[0];
      silent_direct[1] = result_silent[1] & ((silent_lanes == 2'd2) | ~result_silent[0]);
    end
    silent_push = result_silent & ~silent_direct;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      silent_read <= '0;
      silent_write <= '0;
    end else begin
      silent_read <= silent_read + (SILENT_W + 1)'(silent_pop[0]) + (SILENT_W + 1)'(silent_pop[1]);
      silent_write <= silent_write + (SILENT_W + 1)'(silent_push[0]) + (SILENT_W + 1)'(silent_push[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (silent_push[0]) begin
      silent_slot[silent_write[SILENT_W-1:0]] <= result[0].slot;
      silent_tile[silent_write[SILENT_W-1:0]] <= result[0].word[6:3];
      silent_mark[silent_write[SILENT_W-1:0]] <= release_in;
    end
    if (silent_push[1]) begin
      silent_slot[silent_push[0] ? silent_write[SILENT_W-1:0] + SILENT_W'(1) : silent_write[SILENT_W-1:0]] <= result[1].slot;
      silent_tile[silent_push[0] ? silent_write[SILENT_W-1:0] + SILENT_W'(1) : silent_write[SILENT_W-1:0]] <= result[1].word[6:3];
      silent_mark[silent_push[0] ? silent_write[SILENT_W-1:0] + SILENT_W'(1) : silent_write[SILENT_W-1:0]] <= release_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Contexts

  logic [CONTEXTS-1:0] context_take;
  logic [CONTEXTS-1:0] context_done;

  always_comb begin
    context_take = '0;
    context_done = '0;
    if (lane_accept[0] && (issue.kind0 != OP_KILL)) begin
      context_take[lane0_context] = 1'b1;
    end
    if (lane_accept[1]) begin
      context_take[lane1_context] = 1'b1;
    end
    for (int h = 0; h < 2; h++) begin
      if (wake_pop[h]) begin
        context_take[wake_context[h]] = 1'b1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (result_valid[r]) begin
        context_done[result[r].tag[CONTEXT_W-1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_busy <= '0;
    end else begin
      context_busy <= (context_busy | context_take) & ~context_done;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic context_clock;
    waiting_quad_t stored_quad;

    assign context_quad[c] = stored_quad;

    ksb_clock_gate gate (
      .clk(clk),
      .enable(reset | context_take[c]),
      .test_enable(clock_gate_test),
      .gclk(context_clock)
    );

    always_ff @(posedge context_clock) begin
      if (context_take[c]) begin
        if ((c >= LANE0_FIRST) && (c < LANE1_FIRST)) begin
          stored_quad <= issue.quad0;
        end else if ((c >= LANE1_FIRST) && (c < WAKE0_FIRST)) begin
          stored_quad <= issue.quad1;
        end else if ((c >= WAKE0_FIRST) && (c < WAKE1_FIRST)) begin
          stored_quad <= wake_quad[0];
        end else begin
          stored_quad <= wake_quad[1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot free, counters

  // Two slots and tiles are freed a cycle. A release accepted in the last
  // cycle goes first, then queued silent retires, then silent retires with
  // no release outstanding ahead of them, which free at once.
  logic [1:0] free_valid;
  slot_t [1:0] free_slot;
  tile_t [1:0] free_tile;
  logic [3:0] free_count;
  slot_t [3:0] free_from_slot;
  tile_t [3:0] free_from_tile;
  logic [3:0] free_from;

  always_comb begin
    free_from = {silent_direct, silent_pop};
    free_from_slot[0] = silent_head_slot[0];
    free_from_tile[0] = silent_head_tile[0];
    free_from_slot[1] = silent_head_slot[1];
    free_from_tile[1] = silent_head_tile[1];
    free_from_slot[2] = result[0].slot;
    free_from_tile[2] = result[0].word[6:3];
    free_from_slot[3] = result[1].slot;
    free_from_tile[3] = result[1].word[6:3];

    free_valid = '0;
    free_slot = '0;
    free_tile = '0;
    free_count = '0;
    if (accepted_q) begin
      free_valid[0] = 1'b1;
      free_slot[0] = accepted_slot_q;
      free_tile[0] = accepted_tile_q;
      free_count = 4'd1;
    end
    for (int i = 0; i < 4; i++) begin
      if (free_from[i]) begin
        free_valid[free_count[0]] = 1'b1;
        free_slot[free_count[0]] = free_from_slot[i];
        free_tile[free_count[0]] = free_from_tile[i];
        free_count = free_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= '0;
      count_retire <= '0;
      count_park <= '0;
      count_release <= 1'b0;
    end else begin
      retire_valid <= free_valid;
      count_retire <= result_ok;
      count_release <= release_accept;
      for (int r = 0; r < 2; r++) begin
        count_park[r] <= insert_valid[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= free_slot;
    retire_tile <= free_tile;
  end

  // Checks
  logic [3:0] retire_results;

  always_comb begin
    retire_results = '0;
    for (int b = 0; b < BANKS; b++) begin
      retire_results = retire_results + 4'(bank_result[b].valid & is_retire_kind(bank_result[b].kind));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (retire_results <= 4'd2);
      assert (free_count <= 4'd2);
    end
  end

endmodule
