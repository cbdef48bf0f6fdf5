// Lough-KSB top-level testbench
module ksb_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ksb_ref_model_pkg::*;

  localparam int MAX_CYCLES = 60000;

  // Squash response under other traffic, in cycles from acceptance. A record
  // read or a test waits at most 8 cycles for its SRAM or bank and is taken
  // in the cycle after. The stream cases put five lanes in one SRAM and one
  // bank, so with every wait taken in full, one after the other, the bound is
  // an unhindered one-lane query (8 cycles) plus 5 x 9 for the reads and
  // 5 x 9 for the tests.
  localparam int SQUASH_WAIT_BOUND = 8 + 5 * 9 + 5 * 9;

  // The same bound for one query with its four lanes at one bank
  localparam int SQUASH_FOUR_LANE_BOUND = 8 + 4 * 9 + 4 * 9;

  // Second event to rel_valid on the direct path, in bench cycles
  localparam int DIRECT_LATENCY = 6;

  // Messages on each link in the case with a lookup waiting at each SRAM
  localparam int LOOKUP_STREAM = 32;

  // Rounds of the squash_rate case with quads beside a bank's intake stream,
  // and the stream quads offered in each
  localparam int BESIDE_ROUNDS = 32;
  localparam int BESIDE_STREAM_QUADS = 264;

  // Core states seen from the ports
  localparam int CORE_UNKNOWN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_SWEEP = 2;
  localparam int CORE_RUN = 3;

  // Intake streams
  localparam int STREAM_NONE = 0;
  localparam int STREAM_PEAK = 1;
  localparam int STREAM_RANDOM = 2;
  localparam int STREAM_WORD = 3;
  localparam int STREAM_MIXED = 4;
  localparam int STREAM_LINKS = 5;
  localparam int STREAM_BANK = 6;

  // rel_ready patterns, where 1 to 3 toggle it every 1, 2 or 3 cycles
  localparam int RELEASE_PLAIN = 0;
  localparam int RELEASE_RANDOM = 4;
  localparam int RELEASE_PATTERNS = 5;

  typedef struct {
    int id;
    int due;
    bit [95:0] data;
  } link_item_t;

  // Ports
  logic clk;
  logic rst_n;
  logic quad_valid;
  logic quad_ready;
  logic [95:0] quad_data;
  logic quad_slot_valid;
  logic [8:0] quad_slot;
  logic kill_valid;
  logic kill_ready;
  logic [31:0] kill_data;
  logic rel_valid;
  logic rel_ready;
  logic [31:0] rel_data;
  logic sq_valid;
  logic sq_ready;
  logic [39:0] sq_data;
  logic sq_rsp_valid;
  logic [15:0] sq_rsp_data;
  logic cmpl_valid;
  logic cmpl_ready;
  logic [8:0] cmpl_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  ksb dut (
    .clk(clk),
    .rst_n(rst_n),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .quad_slot_valid(quad_slot_valid),
    .quad_slot(quad_slot),
    .kill_valid(kill_valid),
    .kill_ready(kill_ready),
    .kill_data(kill_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .sq_valid(sq_valid),
    .sq_ready(sq_ready),
    .sq_data(sq_data),
    .sq_rsp_valid(sq_rsp_valid),
    .sq_rsp_data(sq_rsp_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "peak_workload";
  int seed = 1;
  real period_ns = 1.111;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.3;
  int run_limit = MAX_CYCLES;

  // Every variable starts known, because gate-level runs fill uninitialised ones at random
  ksb_ref_model model;
  int cycle = 0;
  int reg_cycle = 0;

  // Clocks
  initial begin
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns - period_ns / 2.0) clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1;
      #(reg_period_ns / 2.0) reg_clk = 0;
    end
  end

  // Link queues and settings
  link_item_t intake_queue[$];
  link_item_t kill_queue[$];
  link_item_t complete_queue[$];
  link_item_t squash_queue[$];
  int quad_percent = 100;
  int kill_percent = 100;
  int complete_percent = 100;
  int squash_percent = 100;
  int release_percent = 100;
  int release_force = -1;
  int release_pattern = RELEASE_PLAIN;
  int release_pattern_fixed = NONE;
  int release_duty = 50;
  int backpressure_count = 0;
  int squash_random_percent = 0;
  bit idle_noise = 0;
  bit keep_intake_in_reset = 0;

  // Stream state
  int stream_kind = STREAM_NONE;
  int stream_left = 0;
  int stream_count = 0;
  int stream_positions[$];
  int stream_max_delay = 20;
  int stream_opaque_percent = 60;
  int stream_zero_cover_percent = 5;
  int stream_next_due = 0;
  int stream_mode = 0;
  int stream_ids[$];
  int stream_base_y = 0;
  int stream_group = NONE;

  // Quads at their own words beside the bank stream, queries over the stream,
  // and event messages paced at one a cycle
  int beside_positions[$];
  int beside_count = 0;
  int beside_ids[$];
  bit stream_queries = 0;
  int paced_ids[$];
  bit paced_latez[$];
  int paced_next = 0;
  int paced_refused = 0;

  // Squash-rate options: warps with two quads in each slot group, and both event links busy
  bit squash_paired = 0;
  bit squash_events = 0;
  int latez_accepts[$];
  int complete_accepts[$];

  // Core state from the ports
  int core_state = CORE_UNKNOWN;
  int reset_fall_cycle = 0;
  int reset_rise_cycle = 0;
  int ready_cycle = 0;
  int intake_ready_cycle = 0;
  bit release_pending = 0;
  bit [31:0] release_held = 0;
  int release_offer = 0;
  int progress_cycle = 0;
  int watchdog_limit = 3000;
  bit watchdog_hold = 0;
  int squash_accepts[$];
  int squash_responses[$];
  int transfers_total = 0;
  int intake_refused = 0;

  // Register agent state
  bit reg_busy = 0;
  bit reg_lock = 0;
  bit reg_reset_hit = 0;
  bit core_reset_hit = 0;
  bit reg_state_known = 0;
  bit reg_ack_previous = 0;
  bit reg_req_previous = 0;
  bit [31:0] reg_rdata_previous = 0;
  int reg_timeouts = 0;
  int reg_reset_cycles = 0;

  // Slot groups against warp places. A warp is a run of up to four
  // consecutive quads with one warp[15:2], as the streams form them, and only
  // warps of two or more quads are counted.
  function automatic void slot_group_summary();
    int quads = 0;
    int fallback = 0;
    int warps = 0;
    int skewed = 0;
    int members = 0;
    bit [13:0] key = 0;
    bit [3:0] groups = 0;
    bit shared = 0;
    for (int id = 0; id < model.quads.size(); id++) begin
      ksb_quad q = model.quads[id];
      bit [1:0] group;
      if (q.slot == NONE) continue;
      group = 2'(q.slot);
      quads++;
      if (group != q.warp[1:0]) fallback++;
      if (members == 0 || members == 4 || q.warp[15:2] != key) begin
        if (members > 1) begin
          warps++;
          if (shared) skewed++;
        end
        members = 0;
        key = q.warp[15:2];
        groups = 0;
        shared = 0;
      end
      members++;
      if (groups[group]) shared = 1;
      groups[group] = 1;
    end
    if (members > 1) begin
      warps++;
      if (shared) skewed++;
    end
    $display("INFO slot_fallback quads %0d of %0d, warps with two slots in one SRAM %0d of %0d",
             fallback, quads, skewed, warps);
  endfunction

  function automatic void finish_run();
    slot_group_summary();
    if (model.errors == 0 && reg_timeouts == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", model.errors + reg_timeouts);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void abort_run(string message);
    model.fail(message);
    $display("run %s stopped at cycle %0d", test_name, cycle);
    finish_run();
  endfunction

  // Queue helpers
  function automatic void insert_by_due(ref link_item_t queue[$], input link_item_t item);
    int at = queue.size();
    while (at > 0 && queue[at - 1].due > item.due) at--;
    queue.insert(at, item);
  endfunction

  function automatic bit [95:0] quad_word(int id);
    ksb_quad q = model.quads[id];
    bit [95:0] data;
    data = {$urandom, $urandom, $urandom};
    data[11:0] = q.qx;
    data[23:12] = q.qy;
    data[27:24] = q.coverage;
    data[43:28] = q.warp;
    return data;
  endfunction

  function automatic int add_quad(int qx, int qy, bit [3:0] coverage, bit [15:0] warp, int due = 0);
    link_item_t item;
    int id = model.new_quad(qx[11:0], qy[11:0], coverage, warp);
    item.id = id;
    item.due = due;
    item.data = quad_word(id);
    intake_queue.push_back(item);
    return id;
  endfunction

  function automatic void plan_events(int id, int latez_delay, int complete_delay, bit [3:0] pass, bit opaque);
    model.quads[id].latez_delay = latez_delay;
    model.quads[id].complete_delay = complete_delay;
    model.quads[id].plan_pass = pass;
    model.quads[id].plan_opaque = opaque;
  endfunction

  function automatic void queue_latez(int id, bit [3:0] pass, bit opaque, int delay = 0);
    link_item_t item;
    item.id = id;
    item.due = cycle + delay;
    item.data = {$urandom, $urandom, $urandom};
    item.data[8:0] = model.quads[id].slot;
    item.data[12:9] = pass;
    item.data[13] = opaque;
    model.quads[id].latez_sent = 1;
    insert_by_due(kill_queue, item);
  endfunction

  function automatic void queue_complete(int id, int delay = 0);
    link_item_t item;
    item.id = id;
    item.due = cycle + delay;
    item.data = {$urandom, $urandom, $urandom};
    item.data[8:0] = model.quads[id].slot;
    model.quads[id].complete_sent = 1;
    insert_by_due(complete_queue, item);
  endfunction

  function automatic void queue_raw_latez(int slot, bit [3:0] pass, bit opaque);
    link_item_t item;
    item.id = NONE;
    item.due = cycle;
    item.data = {$urandom, $urandom, $urandom};
    item.data[8:0] = slot;
    item.data[12:9] = pass;
    item.data[13] = opaque;
    insert_by_due(kill_queue, item);
  endfunction

  function automatic void queue_raw_complete(int slot);
    link_item_t item;
    item.id = NONE;
    item.due = cycle;
    item.data = {$urandom, $urandom, $urandom};
    item.data[8:0] = slot;
    insert_by_due(complete_queue, item);
  endfunction

  function automatic void queue_query(bit [39:0] data);
    link_item_t item;
    item.id = NONE;
    item.due = cycle;
    item.data = {56'b0, data};
    squash_queue.push_back(item);
  endfunction

  function automatic bit [9:0] lane(int id);
    return {1'b1, model.quads[id].slot[8:0]};
  endfunction

  function automatic void flush_links();
    intake_queue.delete();
    kill_queue.delete();
    complete_queue.delete();
    squash_queue.delete();
    stream_left = 0;
    release_pending = 0;
  endfunction

  // Intake streams
  function automatic void stream_next();
    int id;
    int position;
    int qx;
    int qy;
    bit [3:0] coverage;
    int k = stream_count++;
    stream_left--;
    case (stream_kind)
      STREAM_PEAK: begin
        int tile = (k / 64) % 24;
        qx = (tile % 6) * 8 + k % 8;
        qy = (tile / 6) * 8 + (k % 64) / 8;
        id = add_quad(qx, qy, 4'hF, {k[15:2], k[1:0]});
        plan_events(id, 1 + (k % 2) * 2, 3 - (k % 2) * 2, 4'hF, 1);
      end
      STREAM_LINKS: begin
        int tile = (k / 64) % 24;
        bit completion_last = (k / 4) % 2 == 0;
        qx = (tile % 6) * 8 + k % 8;
        qy = stream_base_y + (tile / 6) * 8 + (k % 64) / 8;
        id = add_quad(qx, qy, 4'hF, {k[15:2], k[1:0]});
        plan_events(id, completion_last ? 2 : 30, completion_last ? 30 : 2, 4'hF, 1);
        stream_ids.push_back(id);
      end
      STREAM_BANK: begin
        int position = stream_positions[k % stream_positions.size()];
        bit [1:0] place = stream_group == NONE ? k[1:0] : stream_group[1:0];
        // Mode 2: one quad in six at a word of its own with both events, the rest with none.
        // The draw stays inside the mode's branch, so the other modes keep their random sequence.
        if (stream_mode == 2) begin
          if ($urandom % 6 == 0) begin
            int j = beside_count++;
            position = beside_positions[j % beside_positions.size()];
            id = add_quad(position & 'hfff, position >> 12, 4'b0001 << ((j / beside_positions.size()) % 4),
                          {k[13:0], place});
            plan_events(id, $urandom % 5, $urandom % 5, 4'hF, 1);
            beside_ids.push_back(id);
          end else begin
            id = add_quad(position & 'hfff, position >> 12, 4'b0001 << ((k / stream_positions.size()) % 4),
                          {k[13:0], place});
            stream_ids.push_back(id);
          end
        end else begin
          id = add_quad(position & 'hfff, position >> 12, 4'b0001 << (k % 4), {k[13:0], place});
          if (stream_mode == 0) begin
            plan_events(id, 4 + $urandom % 5, $urandom % 3, 4'hF, $urandom % 10 < 7);
          end else begin
            // Both events read the record, so the two links meet at one SRAM, a conflict that
            // the release bound does not count
            plan_events(id, $urandom % 3, 4 + $urandom % 5, 4'hF, 1);
            model.quads[id].unbounded = 1;
          end
        end
      end
      STREAM_MIXED: begin
        int gap = stream_mode == 0 ? 2 : 3;
        stream_next_due = stream_next_due + gap > cycle ? stream_next_due + gap : cycle;
        id = add_quad(stream_positions[0] & 'hfff, stream_positions[0] >> 12, 4'b0001 << (k % 4),
                      k[15:0], stream_next_due);
        if (stream_mode == 0) plan_events(id, 2, 1, 4'hF, 0);
        else plan_events(id, 0, 2, 4'b0001 << (k % 4), 1);
      end
      default: begin
        position = stream_positions[$urandom % stream_positions.size()];
        qx = position & 'hfff;
        qy = position >> 12;
        coverage = ($urandom % 100 < stream_zero_cover_percent) ? 4'h0 : 4'($urandom % 15 + 1);
        id = add_quad(qx, qy, coverage, 16'($urandom));
        if ($urandom % 2)
          plan_events(id, $urandom % (stream_max_delay + 1), $urandom % (stream_max_delay + 1),
                      4'($urandom), $urandom % 100 < stream_opaque_percent);
        else
          plan_events(id, $urandom % 3, $urandom % 3, 4'($urandom), $urandom % 100 < stream_opaque_percent);
      end
    endcase
  endfunction

  // Random squash query over quads that have not completed
  function automatic void random_query();
    bit [39:0] data = 40'($urandom) << 8 ^ 40'($urandom);
    for (int l = 0; l < 4; l++) begin
      data[10 * l + 9] = 0;
      if ($urandom % 100 < 85)
        for (int attempt = 0; attempt < 6; attempt++) begin
          int slot = $urandom % SLOTS;
          int owner = model.slot_owner[slot];
          if (owner != NONE && model.quads[owner].completed == NONE && !model.quads[owner].complete_sent) begin
            data[10 * l +: 10] = {1'b1, slot[8:0]};
            break;
          end
        end
    end
    queue_query(data);
  endfunction

  // Query of four different quads of the stream that hold their slots and have not completed
  function automatic void stream_query();
    int candidates[$];
    bit [39:0] data = 0;
    foreach (stream_ids[i]) begin
      ksb_quad q = model.quads[stream_ids[i]];
      if (q.returned != NONE && q.retired == NONE && !q.complete_sent) candidates.push_back(stream_ids[i]);
    end
    if (candidates.size() < 4) return;
    for (int l = 0; l < 4; l++) begin
      int pick = l + $urandom % (candidates.size() - l);
      int id = candidates[pick];
      candidates[pick] = candidates[l];
      data[10 * l +: 10] = lane(id);
    end
    queue_query(data);
  endfunction

  // Output checks for the reset windows
  function automatic bit any_ready();
    return quad_ready === 1'b1 || kill_ready === 1'b1 || cmpl_ready === 1'b1 || sq_ready === 1'b1;
  endfunction

  function automatic bit any_core_output();
    return quad_ready !== 1'b0 || kill_ready !== 1'b0 || cmpl_ready !== 1'b0 || sq_ready !== 1'b0 ||
           quad_slot_valid !== 1'b0 || sq_rsp_valid !== 1'b0 || rel_valid !== 1'b0;
  endfunction

  function automatic void check_unknown();
    if ($isunknown({quad_ready, kill_ready, cmpl_ready, sq_ready, quad_slot_valid, sq_rsp_valid, rel_valid}))
      model.fail("control output unknown after reset");
    if (quad_slot_valid === 1'b1 && $isunknown(quad_slot)) model.fail("quad_slot unknown while valid");
    if (sq_rsp_valid === 1'b1 && $isunknown(sq_rsp_data)) model.fail("sq_rsp_data unknown while valid");
    if (rel_valid === 1'b1 && $isunknown(rel_data)) model.fail("rel_data unknown while valid");
  endfunction

  // Resets from the ports
  always @(negedge rst_n) begin
    core_state = CORE_RESET;
    reset_fall_cycle = cycle;
    model.core_reset_fall(cycle);
    if (reg_busy) core_reset_hit = 1;
    if (!keep_intake_in_reset) flush_links();

    // The links start again empty, so an offer held across the reset must not reach the block after it
    if (!keep_intake_in_reset) quad_valid <= 0;
    kill_valid <= 0;
    cmpl_valid <= 0;
    sq_valid <= 0;
    release_pending = 0;
    stream_left = keep_intake_in_reset ? stream_left : 0;
  end

  always @(posedge rst_n) begin
    if (core_state == CORE_RESET) begin
      core_state = CORE_SWEEP;
      reset_rise_cycle = cycle;
    end
  end

  // Core monitor, scoreboard calls and link drivers
  always @(posedge clk) begin
    bit quad_go;
    bit kill_go;
    bit complete_go;
    bit squash_go;
    bit release_go;
    bit running;
    bit busy;
    int returned_id;
    ksb_quad returned_quad;

    cycle++;
    model.open_cycle(cycle);
    if (cycle > run_limit) abort_run($sformatf("watchdog: run limit of %0d cycles", run_limit));

    quad_go = quad_valid === 1'b1 && quad_ready === 1'b1;
    kill_go = kill_valid === 1'b1 && kill_ready === 1'b1;
    complete_go = cmpl_valid === 1'b1 && cmpl_ready === 1'b1;
    squash_go = sq_valid === 1'b1 && sq_ready === 1'b1;
    release_go = rel_valid === 1'b1 && rel_ready === 1'b1;

    // Reset windows
    if (core_state == CORE_RESET && cycle - reset_fall_cycle > 4 && any_core_output())
      model.fail("core ready or valid high more than 4 cycles into rst_n");
    if (core_state == CORE_SWEEP) begin
      if (any_ready()) begin
        if (cycle - reset_rise_cycle < 128)
          model.fail($sformatf("ready high %0d cycles after rst_n rose, before the 128-cycle sweep",
                               cycle - reset_rise_cycle));
        core_state = CORE_RUN;
        ready_cycle = cycle;
        intake_ready_cycle = NONE;
        model.core_ready(cycle);
      end else if (quad_slot_valid !== 1'b0 || sq_rsp_valid !== 1'b0 || rel_valid !== 1'b0) begin
        model.fail("valid output during the clearing sweep");
      end
    end
    running = core_state == CORE_RUN;
    if (running && intake_ready_cycle == NONE && quad_ready === 1'b1) intake_ready_cycle = cycle;
    if (core_state != CORE_UNKNOWN && (core_state != CORE_RESET || cycle - reset_fall_cycle > 4))
      check_unknown();

    // Transfers into the block
    if ((quad_go && intake_queue.size() == 0) || (kill_go && kill_queue.size() == 0) ||
        (complete_go && complete_queue.size() == 0) || (squash_go && squash_queue.size() == 0))
      abort_run("transfer on a link with nothing offered");
    if (quad_go) begin
      if (running) model.on_accept(intake_queue[0].id, cycle);
      void'(intake_queue.pop_front());
    end
    // An event of the bench's own quads goes out only after the cycle of its slot return
    if (running && kill_go && kill_queue[0].id != NONE && model.quads[kill_queue[0].id].returned == NONE)
      model.fail($sformatf("late-z result of %s accepted before its slot return", model.describe(kill_queue[0].id)));
    if (running && complete_go && complete_queue[0].id != NONE && model.quads[complete_queue[0].id].returned == NONE)
      model.fail($sformatf("completion of %s accepted before its slot return", model.describe(complete_queue[0].id)));
    if (kill_go) begin
      if (running) model.on_latez(kill_queue[0].data[31:0], cycle);
      if (squash_events) latez_accepts.push_back(cycle);
      void'(kill_queue.pop_front());
    end
    if (complete_go) begin
      if (running) model.on_complete(complete_queue[0].data[8:0], cycle);
      if (squash_events) complete_accepts.push_back(cycle);
      void'(complete_queue.pop_front());
    end
    if (squash_go) begin
      if (running) begin
        model.on_query(squash_queue[0].data[39:0], cycle);
        squash_accepts.push_back(cycle);
      end
      void'(squash_queue.pop_front());
    end

    // Releases
    if (running) begin
      if (release_pending && rel_valid !== 1'b1)
        model.fail("rel_valid dropped before its transfer");
      if (rel_valid === 1'b1) begin
        if (!release_pending) begin
          release_offer = cycle;
          release_held = rel_data;
          progress_cycle = cycle;
        end else if (rel_data !== release_held) begin
          model.fail($sformatf("rel_data changed from %h to %h before its transfer", release_held, rel_data));
          release_held = rel_data;
        end
        release_pending = !release_go;
        model.offer_slot = release_go ? NONE : rel_data[8:0];
        model.offer_cycle = release_offer;
        if (release_go) model.on_release(rel_data, release_offer, cycle);
      end else begin
        release_pending = 0;
        model.offer_slot = NONE;
      end

      // Slot returns and squash responses
      if (quad_slot_valid === 1'b1) begin
        returned_id = model.pending_return.size() ? model.pending_return[0] : NONE;
        model.on_return(quad_slot, cycle);
        progress_cycle = cycle;
        if (returned_id != NONE) begin
          returned_quad = model.quads[returned_id];
          if (returned_quad.latez_delay != NONE)
            queue_latez(returned_id, returned_quad.plan_pass, returned_quad.plan_opaque, returned_quad.latez_delay);
          if (returned_quad.complete_delay != NONE)
            queue_complete(returned_id, returned_quad.complete_delay);
        end
      end
      if (sq_rsp_valid === 1'b1) begin
        model.on_response(sq_rsp_data, cycle);
        squash_responses.push_back(cycle);
        progress_cycle = cycle;
      end
    end

    if (quad_valid === 1'b1 && quad_ready !== 1'b1) intake_refused++;
    if (paced_ids.size() && ((kill_valid === 1'b1 && kill_ready !== 1'b1) || (cmpl_valid === 1'b1 && cmpl_ready !== 1'b1)))
      paced_refused++;
    if (quad_go || kill_go || complete_go || squash_go || release_go) begin
      progress_cycle = cycle;
      transfers_total++;
    end
    model.tick(cycle, quad_go || kill_go || complete_go || squash_go || release_go,
               running && model.pending_return.size() != 0 && model.intake_may_stall());

    // Watchdog
    busy = intake_queue.size() || kill_queue.size() || complete_queue.size() || squash_queue.size() ||
           model.pending_return.size() || model.queries.size() || release_pending;
    if (running && busy && !watchdog_hold && cycle - progress_cycle > watchdog_limit)
      abort_run($sformatf("watchdog: no transfer for %0d cycles with work outstanding (intake %0d, late-z %0d, completions %0d, queries %0d, slots owed %0d)",
                          watchdog_limit, intake_queue.size(), kill_queue.size(), complete_queue.size(),
                          squash_queue.size(), model.pending_return.size()));
    if (model.errors >= model.error_limit) abort_run("too many mismatches");

    // Streams
    while (stream_left > 0 && intake_queue.size() < 6) stream_next();
    if (running && squash_random_percent > 0 && squash_queue.size() == 0 && $urandom % 100 < squash_random_percent)
      random_query();
    if (running && stream_queries && squash_queue.size() == 0) stream_query();

    // The next paced message goes out in the cycle its predecessor is accepted, so the links
    // carry exactly one message a cycle between them
    if (running && paced_next < paced_ids.size() && kill_queue.size() == 0 && complete_queue.size() == 0) begin
      if (paced_latez[paced_next]) queue_latez(paced_ids[paced_next], 4'hF, 1);
      else queue_complete(paced_ids[paced_next]);
      paced_next++;
    end

    // Drivers
    if (!(quad_valid === 1'b1 && !quad_go)) begin
      if (intake_queue.size() && intake_queue[0].due <= cycle && $urandom % 100 < quad_percent) begin
        quad_valid <= 1;
        quad_data <= intake_queue[0].data;
      end else begin
        quad_valid <= 0;
        if (idle_noise) quad_data <= {$urandom, $urandom, $urandom};
      end
    end
    if (!(kill_valid === 1'b1 && !kill_go)) begin
      if (kill_queue.size() && kill_queue[0].due <= cycle && $urandom % 100 < kill_percent) begin
        kill_valid <= 1;
        kill_data <= kill_queue[0].data[31:0];
      end else begin
        kill_valid <= 0;
        if (idle_noise) kill_data <= $urandom;
      end
    end
    if (!(cmpl_valid === 1'b1 && !complete_go)) begin
      if (complete_queue.size() && complete_queue[0].due <= cycle && $urandom % 100 < complete_percent) begin
        cmpl_valid <= 1;
        cmpl_data <= complete_queue[0].data[8:0];
      end else begin
        cmpl_valid <= 0;
        if (idle_noise) cmpl_data <= 9'($urandom);
      end
    end
    if (!(sq_valid === 1'b1 && !squash_go)) begin
      if (squash_queue.size() && squash_queue[0].due <= cycle && $urandom % 100 < squash_percent) begin
        sq_valid <= 1;
        sq_data <= squash_queue[0].data[39:0];
      end else begin
        sq_valid <= 0;
        if (idle_noise) sq_data <= {$urandom, $urandom};
      end
    end
    case (release_pattern)
      RELEASE_PLAIN:
        if (release_force >= 0) rel_ready <= release_force[0];
        else rel_ready <= $urandom % 100 < release_percent;
      RELEASE_RANDOM: rel_ready <= $urandom % 100 < release_duty;
      default: rel_ready <= (cycle / release_pattern) % 2 == 0;
    endcase
  end

  // Register port monitor
  always @(negedge reg_rst_n) begin
    if (reg_busy) reg_reset_hit = 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reg_rst_n === 1'b0) begin
      reg_reset_cycles++;

      // reg_ack may still be high at the first two edges, while the reset synchronizer asserts
      if (reg_reset_cycles > 2) begin
        reg_state_known = 1;
        if (reg_ack !== 1'b0)
          model.fail($sformatf("reg_ack high at edge %0d of reg_clk after reg_rst_n fell", reg_reset_cycles));
      end
      reg_ack_previous = 0;
    end else if (reg_state_known) begin
      if ($isunknown(reg_ack)) model.fail("reg_ack unknown after reset");
      if (reg_ack === 1'b1 && !reg_ack_previous && reg_req !== 1'b1)
        model.fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && reg_ack_previous && reg_req_previous)
        model.fail("reg_ack fell while the request was still high");
      if (reg_ack === 1'b1 && reg_ack_previous && reg_rdata !== reg_rdata_previous)
        model.fail("reg_rdata changed while reg_ack was high");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) model.fail("reg_rdata unknown while reg_ack is high");
      reg_ack_previous = reg_ack === 1'b1;
    end
    if (reg_rst_n === 1'b1) reg_reset_cycles = 0;
    reg_req_previous = reg_req === 1'b1;
    reg_rdata_previous = reg_rdata;
  end

  // One access on the register port; `done` is 0 when a register-port reset cut it
  task automatic reg_access(input bit write, input int address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    int request_cycle;
    int waited;
    bit overlap;
    done = 0;
    rdata = 0;
    while (reg_lock) @(negedge reg_clk);
    reg_lock = 1;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0) @(negedge reg_clk);
    reg_addr = address[5:0];
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1;
    reg_busy = 1;
    reg_reset_hit = 0;
    core_reset_hit = core_state != CORE_RUN;
    request_cycle = cycle;
    if (write && address == REG_CONTROL) model.control_write_started();

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_hit) break;
      if (reg_ack === 1'b1) break;
      if (core_state == CORE_RUN) waited++;
      if (waited > 300) begin
        model.fail($sformatf("register access to %0d not answered in 300 cycles of reg_clk", address));
        reg_timeouts++;
        break;
      end
    end

    if (reg_reset_hit) begin
      if (write) model.on_write(address, wdata, request_cycle, FOREVER, 0);
    end else if (reg_ack === 1'b1) begin
      overlap = core_reset_hit;
      rdata = reg_rdata;
      if (overlap && core_state != CORE_RUN && request_cycle > reset_fall_cycle)
        model.fail("register access made during a core reset answered before the sweep ended");
      if (write) model.on_write(address, wdata, request_cycle, cycle, !overlap);
      else model.check_read(address, rdata, request_cycle, cycle, overlap);
      done = 1;
    end

    @(negedge reg_clk);
    reg_req = 0;
    reg_busy = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < 300) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 300) begin
      model.fail("reg_ack stayed high after the request fell");
      reg_timeouts++;
    end
    reg_lock = 0;
  endtask

  task automatic reg_read(input int address, output bit [31:0] value);
    bit done;
    reg_access(0, address, 0, value, done);
  endtask

  task automatic reg_write_word(input int address, input bit [31:0] value);
    bit [31:0] unused;
    bit done;
    reg_access(1, address, value, unused, done);
  endtask

  task automatic reg_check(input int address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= REG_PARK_COUNT; address++) reg_check(address);
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_returned(int id);
    while (model.quads[id].returned == NONE) @(negedge clk);
  endtask

  task automatic wait_released(int id);
    while (model.quads[id].retired == NONE) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    while (core_state != CORE_RUN) @(negedge clk);
  endtask

  task automatic wait_links_empty();
    while (intake_queue.size() || kill_queue.size() || complete_queue.size() || squash_queue.size() ||
           model.pending_return.size() || model.queries.size() || stream_left > 0)
      @(negedge clk);
  endtask

  // No transfer on any link for `count` cycles
  task automatic wait_quiet(int count);
    wait_links_empty();
    while (cycle - model.last_transfer < count) @(negedge clk);
  endtask

  // Give every quad its missing events and wait until nothing is left to release
  task automatic drain(bit audit = 1);
    int settled = 0;
    release_force = 1;
    if (release_pattern_fixed == NONE) release_pattern = RELEASE_PLAIN;
    while (settled < 24) begin
      wait_cycles(8);
      for (int id = model.first_id; id < model.quads.size(); id++) begin
        ksb_quad q = model.quads[id];
        if (q.returned == NONE || q.retired != NONE) continue;
        if (!q.latez_sent && q.latez == NONE) queue_latez(id, q.coverage, $urandom % 2);
        if (!q.complete_sent && q.completed == NONE) queue_complete(id, $urandom % 4);
      end
      if (intake_queue.size() || kill_queue.size() || complete_queue.size() || squash_queue.size() ||
          model.pending_return.size() || model.queries.size() || stream_left > 0 || release_pending ||
          model.must_release(cycle) != 0)
        settled = 0;
      else
        settled += 8;
    end
    if (audit) model.audit(cycle);
  endtask

  // Core reset for `length` cycles of clk, with the readies waited for
  task automatic core_reset(int length, bit wait_ready = 1);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
    if (wait_ready) wait_core_ready();
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1;
  endtask

  // Power-up: both resets from an unknown state
  task automatic power_up();
    rst_n = 1;
    reg_rst_n = 1;
    #(2.0 * period_ns);
    rst_n = 0;
    reg_rst_n = 0;
    repeat (6) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    reg_rst_n = 1;
    wait_core_ready();
  endtask

  function automatic int position_of(int qx, int qy);
    return (qy << 12) | qx;
  endfunction

  function automatic int per_kcycle(int count, int cycles);
    if (cycles <= 0) return 0;
    return (1000 * count + cycles / 2) / cycles;
  endfunction

  // Scenario helpers
  int next_position = 0;

  function automatic int fresh_position();
    int k = next_position++;
    int tile = (k / 64) % 8;
    return position_of((tile % 4) * 8 + k % 8, (tile / 4) * 8 + (k % 64) / 8);
  endfunction

  function automatic int add_quad_at(int position, bit [3:0] coverage);
    return add_quad(position & 'hfff, position >> 12, coverage, 16'($urandom));
  endfunction

  task automatic wait_returned_within(int id, int limit);
    int start = cycle;
    while (model.quads[id].returned == NONE) begin
      @(negedge clk);
      if (cycle - start > limit) abort_run($sformatf("watchdog: %s not returned in %0d cycles", model.describe(id), limit));
    end
  endtask

  task automatic wait_released_within(int id, int limit);
    int start = cycle;
    while (model.quads[id].retired == NONE) begin
      @(negedge clk);
      if (cycle - start > limit) abort_run($sformatf("watchdog: %s not released in %0d cycles", model.describe(id), limit));
    end
  endtask

  task automatic expect_field(int address, int low_bit, int width, int expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (((value >> low_bit) & ((1 << width) - 1)) != expected)
      model.fail($sformatf("%s reads %0d, expected %0d", name, (value >> low_bit) & ((1 << width) - 1), expected));
  endtask

  // Four blockers in one tile with `count` waiting quads behind them
  task automatic fill_reorder_buffer(int tile_qx, int tile_qy, int count, output int blockers[4]);
    int left = count;
    int last;
    for (int b = 0; b < 4; b++) begin
      int position = position_of(tile_qx + b, tile_qy);
      int followers = left > 14 ? 14 : left;
      left -= followers;
      blockers[b] = add_quad_at(position, 4'hF);
      plan_events(blockers[b], 0, NONE, 4'hF, 0);
      for (int f = 0; f < followers; f++) begin
        last = add_quad_at(position, 4'hF);
        plan_events(last, $urandom % 3, $urandom % 3, 4'hF, 0);
      end
    end
    wait_returned_within(last, 2000);
    wait_cycles(60);
  endtask

  task automatic release_blockers(int blockers[4]);
    for (int b = 0; b < 4; b++) queue_complete(blockers[b], b);
    for (int b = 0; b < 4; b++) wait_released_within(blockers[b], 2000);
  endtask

  // Second events at two a cycle, switching between the halves of the banks every eight
  // cycles, so one half still works off its backlog while the other fills up. The low half
  // gets only banks 0 and 1, so two of its banks have retire ops waiting at once. Nothing
  // passes depth, so the retires are silent and the release link does not limit them.
  task automatic half_burst();
    int low[$];
    int high[$];
    for (int k = 0; k < 256; k++) begin
      int x = k % 32;
      int y = k / 32;
      int bank = (x + 2 * (y % 4)) % 8;
      if (bank < 2 && low.size() < 64) low.push_back(add_quad(x, y, 4'hF, 16'(k)));
      else if (bank >= 4 && high.size() < 64) high.push_back(add_quad(x, y, 4'hF, 16'(k)));
    end
    wait_returned_within(high[high.size() - 1], 1000);
    wait_returned_within(low[low.size() - 1], 1000);
    for (int i = 0; i < 64; i++) begin
      if (i % 2) begin
        queue_latez(low[i], 4'h0, 0);
        queue_latez(high[i], 4'h0, 0);
      end else begin
        queue_complete(low[i]);
        queue_complete(high[i]);
      end
    end
    wait_quiet(20);
    for (int t = 0; t < 64; t++) begin
      int pair = (t / 16) * 8 + t % 8;
      if ((t / 8) % 2) begin
        queue_latez(high[2 * pair], 4'h0, 0, t);
        queue_complete(high[2 * pair + 1], t);
      end else begin
        queue_latez(low[2 * pair], 4'h0, 0, t);
        queue_complete(low[2 * pair + 1], t);
      end
    end
    wait_links_empty();
    drain();
    wait_cycles(20);
    expect_field(REG_STATUS, 1, 10, 0, "STATUS quads in flight");
    reg_check(REG_RETIRE_COUNT);
  endtask

  // Sustained intake and retire over all banks
  task automatic test_peak_workload();
    int first = model.quads.size();
    int start;
    int stop;
    int accepted = 0;
    int released = 0;
    int refused_at_start;
    release_force = 1;
    stream_kind = STREAM_PEAK;
    stream_count = 0;
    stream_left = 9000;
    wait_cycles(400);
    start = cycle;
    refused_at_start = intake_refused;
    fork
      wait_cycles(8000);
      repeat (3) begin
        wait_cycles(1500);
        reg_check(REG_QUAD_COUNT);
        reg_check(REG_RELEASE_COUNT);
        reg_check(REG_STATUS);
      end
    join
    stop = start + 8000;
    $display("peak window: quad_ready low in %0d of %0d cycles with a quad offered",
             intake_refused - refused_at_start, stop - start);
    drain();
    for (int id = first; id < model.quads.size(); id++) begin
      ksb_quad q = model.quads[id];
      if (q.accepted >= start && q.accepted < stop) accepted++;
      if (q.released && q.retired >= start && q.retired < stop) released++;
    end
    half_burst();
    $display("FIGURE intake_per_kcycle %0d", per_kcycle(accepted, stop - start));
    $display("FIGURE retire_per_kcycle %0d", per_kcycle(released, stop - start));
    $display("FIGURE steady_start_ns %0d", $rtoi(start * period_ns));
    $display("FIGURE steady_end_ns %0d", $rtoi(stop * period_ns));
  endtask

  // Dead pixels in lane 1, with each query answered before the next one goes in, so every
  // query is the oldest when its tests issue. Sixteen queries use every query entry twice.
  task automatic dead_lane_queries();
    int older[2];
    int younger[2];
    bit [3:0] pixels[2] = '{4'b0001, 4'b1000};

    foreach (older[i]) begin
      older[i] = add_quad(96 + 8 * i, 64 + 5 * i, pixels[i] | 4'b0110, 16'(i));
      younger[i] = add_quad(96 + 8 * i, 64 + 5 * i, pixels[i], 16'(4 + i));
    end
    wait_returned_within(younger[1], 500);
    foreach (younger[i]) queue_latez(younger[i], pixels[i], 1);
    wait_quiet(40);

    for (int n = 0; n < 16; n++) begin
      queue_query({lane(younger[n % 2]), lane(older[(n + 1) % 2]), lane(older[(n / 8) % 2]), lane(older[n % 2])});
      wait_links_empty();
      wait_cycles(2);
    end
    drain(0);
  endtask

  // Squash queries over warps of 2x2, 1x4 and 4x1 quads
  task automatic test_squash_rate();
    int warp_quads[96][4];
    int occluders[96];
    int first_accept;
    int count = 600;
    int warps = squash_events || squash_paired ? 24 : 96;
    int paired = 0;
    int start;
    int stop;
    string suffix = {squash_paired ? "_paired" : "", squash_events ? "_events" : ""};
    int offsets[3][4][2] = '{'{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}},
                             '{'{0, 0}, '{1, 0}, '{2, 0}, '{3, 0}},
                             '{'{0, 0}, '{0, 1}, '{0, 2}, '{0, 3}}};
    release_force = 1;
    dead_lane_queries();
    for (int w = 0; w < warps; w++) begin
      int shape = w % 3;
      int i = w / 3;
      int j = i % 16;
      int tile_qx = (shape * 2 + i / 16) * 8;
      int base_x;
      int base_y;
      case (shape)
        0: begin base_x = 2 * (j % 4); base_y = 2 * (j / 4); end
        1: begin base_x = 4 * (j % 2); base_y = j / 2; end
        default: begin base_x = j % 8; base_y = 4 * (j / 8); end
      endcase
      for (int place = 0; place < 4; place++)
        warp_quads[w][place] = add_quad(tile_qx + base_x + offsets[shape][place][0],
                                        8 + base_y + offsets[shape][place][1],
                                        4'($urandom % 15 + 1),
                                        {14'(w), squash_paired ? 2'(place & 2) : 2'(place)});
    end
    for (int w = 0; w < warps; w++) begin
      ksb_quad q = model.quads[warp_quads[w][$urandom % 4]];
      occluders[w] = add_quad(q.qx, q.qy, 4'($urandom % 15 + 1), {14'(200 + w), 2'(w % 4)});
    end
    wait_returned_within(occluders[warps - 1], 4000);
    for (int w = 0; w < warps && squash_paired; w++) begin
      int in_group[4] = '{0, 0, 0, 0};
      for (int place = 0; place < 4; place++) in_group[model.quads[warp_quads[w][place]].slot % 4]++;
      paired += in_group[0] == 2 && in_group[2] == 2;
    end
    if (squash_paired) $display("squash rate: %0d of %0d warps have two quads in each of slot groups 0 and 2", paired, warps);
    for (int w = 0; w < warps; w++) begin
      queue_latez(occluders[w], 4'($urandom), 1);
      if (w % 3 == 0) queue_latez(warp_quads[w][w % 4], 4'($urandom), 0);
    end
    wait_quiet(40);

    // The event stream runs in its own rows of tiles, clear of the warps
    if (squash_events) begin
      stream_ids.delete();
      stream_kind = STREAM_LINKS;
      stream_count = 0;
      stream_base_y = 64;
      stream_left = 4000;
      wait_cycles(300);
    end

    first_accept = squash_accepts.size();
    for (int n = 0; n < count; n++) begin
      int w = (n * 7) % warps;
      bit [39:0] data = 0;
      for (int l = 0; l < 4; l++) data[10 * l +: 10] = lane(warp_quads[w][(l + n) % 4]);
      if (n % 5 == 4) data[10 * (n % 4) + 9] = 0;
      queue_query(data);
    end
    while (squash_queue.size() || sq_valid === 1'b1) @(negedge clk);
    start = squash_accepts[first_accept];
    stop = squash_accepts[first_accept + count - 1];
    $display("FIGURE squash_per_kcycle%s %0d", suffix, per_kcycle(count - 1, stop - start));
    if (squash_events) begin
      int latez = 0;
      int completions = 0;
      foreach (latez_accepts[i]) latez += latez_accepts[i] >= start && latez_accepts[i] < stop;
      foreach (complete_accepts[i]) completions += complete_accepts[i] >= start && complete_accepts[i] < stop;
      $display("FIGURE latez_per_kcycle%s %0d", suffix, per_kcycle(latez, stop - start));
      $display("FIGURE completion_per_kcycle%s %0d", suffix, per_kcycle(completions, stop - start));
      stream_left = 0;
      wait_links_empty();
      stream_base_y = 0;
    end

    squash_random_percent = 30;
    drain();
    squash_random_percent = 0;

    if (!squash_paired && !squash_events) begin
      int worst = 0;
      squash_under_stream(0, worst);
      squash_under_stream(1, worst);
      $display("FIGURE squash_wait_max %0d", worst);
      squash_beside_intake(BESIDE_ROUNDS);
      squash_beside_events();
      squash_beside_group_stream();
      squash_beside_event_stream();
    end
  endtask

  // Five heads at bank 1 whose warps wait for the answer, with younger quads
  // waiting behind them, and two queries for the heads while a stream keeps
  // bank 1 busy in every cycle. The stream offers a quad every cycle at one
  // position of bank 1, covering one pixel each in turn. With one_group set
  // the stream and the heads take slot group 2, every stream quad reads its
  // record for both events, and a second position at bank 5 adds to the
  // reads, so the lookups meet event reads in every cycle at one SRAM.
  task automatic squash_under_stream(bit one_group, inout int worst);
    int heads[5];
    int last[5];
    int first_stream;
    int first_accept;
    int first_response;
    int stream_end = 0;
    int offsets[5][2] = '{'{1, 0}, '{7, 1}, '{5, 2}, '{3, 3}, '{1, 4}};
    string name = one_group ? "one group" : "one bank";
    release_force = 1;
    for (int h = 0; h < 5; h++) begin
      int qx = 64 + offsets[h][0];
      int qy = 16 + offsets[h][1];
      heads[h] = add_quad(qx, qy, 4'hF, {14'(300 + h), one_group ? 2'd2 : 2'(h)});
      for (int f = 0; f < 14; f++) begin
        last[h] = add_quad(qx, qy, 4'hF, {14'(320 + 14 * h + f), one_group ? 2'(3 + f % 3) : 2'(f)});
        plan_events(last[h], $urandom % 60, $urandom % 60, 4'($urandom), $urandom % 4 == 0);
      end
    end
    wait_returned_within(last[4], 2000);
    wait_quiet(40);

    first_stream = model.quads.size();
    stream_positions.delete();
    stream_positions.push_back(position_of(81, 16));
    if (one_group) stream_positions.push_back(position_of(85, 16));
    stream_group = one_group ? 2 : NONE;
    stream_mode = one_group ? 1 : 0;
    stream_kind = STREAM_BANK;
    stream_count = 0;
    stream_left = 1200;
    wait_cycles(300);

    first_accept = squash_accepts.size();
    first_response = squash_responses.size();
    queue_query({lane(heads[3]), lane(heads[2]), lane(heads[1]), lane(heads[0])});
    queue_query({30'b0, lane(heads[4])});
    wait_links_empty();
    stream_group = NONE;
    stream_mode = 0;

    for (int id = first_stream; id < model.quads.size(); id++)
      if (model.quads[id].accepted > stream_end) stream_end = model.quads[id].accepted;
    for (int n = 0; n < 2; n++) begin
      int accepted = squash_accepts[first_accept + n];
      int latency = squash_responses[first_response + n] - accepted;
      $display("squash under stream, %s: query %0d accepted %0d, answered after %0d cycles, stream ends %0d",
               name, n, accepted, latency, stream_end);
      if (latency > worst) worst = latency;
      if (stream_end < accepted + SQUASH_WAIT_BOUND)
        model.fail($sformatf("squash under stream, %s: stream ended in cycle %0d, before the bound ran out", name, stream_end));
      if (latency > SQUASH_WAIT_BOUND)
        model.fail($sformatf("squash under stream, %s: query %0d answered after %0d cycles, bound %0d",
                             name, n, latency, SQUASH_WAIT_BOUND));
    end

    // One head at a time, because the woken quads of one half retire one a cycle
    for (int h = 0; h < 5; h++) begin
      queue_latez(heads[h], 4'hF, 0);
      queue_complete(heads[h]);
      wait_released_within(last[h], 2000);
    end
    drain();
  endtask

  function automatic int bank_column(int bank, int row);
    return (bank + 16 - 2 * row) % 8;
  endfunction

  // Releases of `ids` that the conflict rule holds to the bound
  function automatic void bounded_releases(int ids[$], output int checked, output int worst, output int at_bound);
    checked = 0;
    worst = 0;
    at_bound = 0;
    foreach (ids[i]) begin
      ksb_quad q = model.quads[ids[i]];
      if (!q.released || q.uncertain || q.queued || q.unbounded) continue;
      checked++;
      if (q.latency > worst) worst = q.latency;
      if (q.latency == LATENCY_BOUND) at_bound++;
    end
  endfunction

  // Quads at their own words of bank 4 get both events beside a stream at
  // the eight words of bank 4 in four tiles. The stream gets no events, so
  // the bank has an intake op waiting in every cycle, and queries over the
  // stream keep a test waiting there until its age lets it take the bank.
  // Each round ends the stream well inside the 256 slots of half 1 and
  // releases its quads before the next one starts.
  task automatic squash_beside_intake(int rounds);
    int first_accept = squash_accepts.size();
    int checked;
    int worst;
    int at_bound;
    release_force = 1;
    stream_positions.delete();
    beside_positions.delete();
    for (int tile = 0; tile < 4; tile++)
      for (int row = 0; row < 8; row++)
        stream_positions.push_back(position_of(128 + 8 * tile + bank_column(4, row), 32 + row));
    for (int tile = 0; tile < 8; tile++)
      for (int row = 0; row < 8; row++)
        beside_positions.push_back(position_of(128 + 8 * tile + bank_column(4, row), 48 + row));
    beside_ids.delete();
    beside_count = 0;

    for (int round = 0; round < rounds; round++) begin
      stream_ids.delete();
      stream_group = NONE;
      stream_mode = 2;
      stream_kind = STREAM_BANK;
      stream_count = 0;
      stream_left = BESIDE_STREAM_QUADS;
      stream_queries = 1;
      while (stream_left > 0 || intake_queue.size()) @(negedge clk);
      stream_queries = 0;
      wait_links_empty();

      // Both events of each stream quad in one cycle, in acceptance order, so each is one retire op
      foreach (stream_ids[i]) begin
        queue_latez(stream_ids[i], 4'hF, 0, i);
        queue_complete(stream_ids[i], i);
      end
      foreach (stream_ids[i]) wait_released_within(stream_ids[i], 2000);
      wait_links_empty();
    end
    stream_mode = 0;
    stream_ids.delete();
    drain();

    bounded_releases(beside_ids, checked, worst, at_bound);
    $display("squash beside intake: %0d releases checked, worst %0d cycles, %0d at %0d, %0d queries",
             checked, worst, at_bound, LATENCY_BOUND, squash_accepts.size() - first_accept);
  endtask

  // Both events of 240 quads at bank 4 in one cycle, one quad a cycle, with
  // 15 quads at each of 16 words taken in turn so that every quad is at head
  // when its events come. The late-z results are translucent, so each quad
  // is one retire op and the bank has an event op in every cycle. One query
  // names four heads at bank 4 whose warps wait, in the middle of the burst.
  task automatic squash_beside_events();
    int burst[$];
    int heads[4];
    int first_accept;
    int first_response;
    int accepted;
    int answered;
    int latency;
    int busy = 0;
    int burst_first = FOREVER;
    int burst_last = 0;
    release_force = 1;
    for (int f = 0; f < 15; f++)
      for (int w = 0; w < 16; w++)
        burst.push_back(add_quad(160 + 8 * (w / 8) + bank_column(4, w % 8), 64 + w % 8, 4'hF,
                                 {14'(16 * f + w), 2'(w)}));
    for (int h = 0; h < 4; h++)
      heads[h] = add_quad(176 + bank_column(4, 2 * h), 64 + 2 * h, 4'hF, {14'(400 + h), 2'(h)});
    wait_returned_within(heads[3], 2000);
    wait_quiet(40);

    foreach (burst[i]) begin
      queue_latez(burst[i], 4'hF, 0, i);
      queue_complete(burst[i], i);
    end
    wait_cycles(40);
    first_accept = squash_accepts.size();
    first_response = squash_responses.size();
    queue_query({lane(heads[3]), lane(heads[2]), lane(heads[1]), lane(heads[0])});
    while (squash_responses.size() == first_response) @(negedge clk);
    wait_links_empty();

    accepted = squash_accepts[first_accept];
    answered = squash_responses[first_response];
    latency = answered - accepted;
    foreach (burst[i]) begin
      int later = model.quads[burst[i]].later;
      if (later < burst_first) burst_first = later;
      if (later > burst_last) burst_last = later;
      if (later >= accepted && later < answered) busy++;
    end
    $display("squash beside events: query accepted %0d, answered after %0d cycles, second events at bank 4 in %0d of them, burst %0d to %0d",
             accepted, latency, busy, burst_first, burst_last);
    if (burst_last < accepted + SQUASH_FOUR_LANE_BOUND)
      model.fail($sformatf("squash beside events: burst ended in cycle %0d, before the bound ran out", burst_last));
    if (latency > SQUASH_FOUR_LANE_BOUND)
      model.fail($sformatf("squash beside events: query answered after %0d cycles, bound %0d", latency,
                           SQUASH_FOUR_LANE_BOUND));

    foreach (heads[h]) begin
      queue_latez(heads[h], 4'hF, 0);
      queue_complete(heads[h]);
    end
    drain();
  endtask

  // Completions of `stream` first, then its late-z results one a cycle in
  // acceptance order, so each late-z result is its quad's second event.
  // Every write_every-th result is opaque and passes, the rest pass nothing
  // and retire silently, so each release starts from its own late-z result.
  // Queries over `queried` are offered whenever sq_ready is high while the
  // results go in.
  task automatic events_beside_queries(string name, int stream[$], int queried[$], int complete_gap,
                                       int write_every);
    int first_accept;
    int first_response;
    int saved_limit = model.error_limit;
    int refused = 0;
    int checked;
    int worst;
    int at_bound;
    int over = 0;
    int query_worst = 0;

    foreach (stream[i]) queue_complete(stream[i], complete_gap * i);
    wait_quiet(40);

    // Raise the mismatch limit for the case, so that a failing block still reaches the summary
    model.error_limit = model.errors + 20 + stream.size() / write_every;
    first_accept = squash_accepts.size();
    first_response = squash_responses.size();
    stream_ids = queried;
    foreach (stream[i]) queue_latez(stream[i], i % write_every == 0 ? 4'hF : 4'h0, 1, i);
    stream_queries = 1;
    do begin
      @(negedge clk);
      if (kill_valid === 1'b1 && kill_ready !== 1'b1) refused++;
    end while (kill_queue.size() != 0);
    stream_queries = 0;
    wait_links_empty();
    stream_ids.delete();

    // Releases
    bounded_releases(stream, checked, worst, at_bound);
    foreach (stream[i]) begin
      ksb_quad q = model.quads[stream[i]];
      if (q.released && !q.uncertain && !q.queued && !q.unbounded && q.latency > LATENCY_BOUND) over++;
    end

    // Queries, each from its acceptance or the previous response, whichever is later, since
    // no lane of an older query is ahead of its lanes from then on
    if (squash_accepts.size() == first_accept) model.fail($sformatf("%s: no query accepted", name));
    for (int n = 0; first_response + n < squash_responses.size(); n++) begin
      int turn = squash_accepts[first_accept + n];
      int latency;
      if (n > 0 && squash_responses[first_response + n - 1] > turn) turn = squash_responses[first_response + n - 1];
      latency = squash_responses[first_response + n] - turn;
      if (latency > query_worst) query_worst = latency;
      if (latency > SQUASH_FOUR_LANE_BOUND)
        model.fail($sformatf("%s: query accepted in cycle %0d answered %0d cycles after its turn in cycle %0d, bound %0d",
                             name, squash_accepts[first_accept + n], latency, turn, SQUASH_FOUR_LANE_BOUND));
    end

    $display("%s: %0d releases checked, worst %0d cycles, %0d at %0d, %0d over, %0d queries, worst %0d cycles from its turn, late-z results in cycles %0d to %0d, kill_ready low in %0d cycles",
             name, checked, worst, at_bound, LATENCY_BOUND, over, squash_responses.size() - first_response,
             query_worst, model.quads[stream[0]].latez, model.quads[stream[stream.size() - 1]].latez, refused);
    model.error_limit = saved_limit;
  endtask

  // 256 quads at the 64 words of bank 6 in eight tiles, each covering its
  // own pixel, so every quad is at head and the quads fill the 256 slots of
  // half 1. The last 16 are only queried, four in each slot group. The other
  // 240 get their late-z results one a cycle, which keeps bank 6 busy in
  // every cycle, while the queries keep a test waiting there.
  task automatic squash_beside_event_stream();
    int stream[$];
    int queried[$];
    release_force = 1;
    for (int p = 0; p < 4; p++)
      for (int tile = 0; tile < 8; tile++)
        for (int row = 0; row < 8; row++) begin
          int k = 64 * p + 8 * tile + row;
          int id = add_quad(8 * tile + bank_column(6, row), 80 + row, 4'b0001 << p, {14'(k), 2'(k)});
          if (k < 240) stream.push_back(id);
          else queried.push_back(id);
        end
    wait_returned_within(queried[15], 2000);
    wait_quiet(40);
    events_beside_queries("squash beside event stream", stream, queried, 2, 8);
    drain();
  endtask

  // 128 quads of slot group 1 at their own positions in two tiles, which
  // walk the eight banks, so slot-table SRAM 1 reads a record for every
  // late-z result. The last eight are only queried, so every lookup waits
  // at that SRAM.
  task automatic squash_beside_group_stream();
    int stream[$];
    int queried[$];
    int outside = 0;
    release_force = 1;
    for (int k = 0; k < 128; k++) begin
      int id = add_quad(64 + 8 * (k / 64) + k % 8, 96 + (k % 64) / 8, 4'hF, {14'(k), 2'd1});
      if (k < 120) stream.push_back(id);
      else queried.push_back(id);
    end
    wait_returned_within(queried[7], 2000);
    foreach (stream[i]) outside += model.quads[stream[i]].slot % 4 != 1;
    foreach (queried[i]) outside += model.quads[queried[i]].slot % 4 != 1;
    if (outside != 0) model.fail($sformatf("squash beside group stream: %0d quads outside slot group 1", outside));
    wait_quiet(40);
    events_beside_queries("squash beside group stream", stream, queried, 1, 4);
    drain();
  endtask

  function automatic int span_of(int ids[$], bit releases);
    int low = FOREVER;
    int high = 0;
    foreach (ids[i]) begin
      int at = releases ? model.quads[ids[i]].retired : model.quads[ids[i]].returned;
      if (at < low) low = at;
      if (at > high) high = at;
    end
    return high - low;
  endfunction

  // Updates of one word from accepts, late-z results that come first, and retires in [start, stop)
  function automatic int word_updates(int first, int start, int stop);
    int updates = 0;
    for (int id = first; id < model.quads.size(); id++) begin
      ksb_quad q = model.quads[id];
      if (q.accepted >= start && q.accepted < stop) updates++;
      if (q.latez >= start && q.latez < stop && q.latez < q.completed) updates++;
      if (q.released && q.retired >= start && q.retired < stop) updates++;
    end
    return updates;
  endfunction

  // One word under a steady stream, measured after it settles
  task automatic same_word_phase(int position, int mode, string name, inout int lowest);
    int first = model.quads.size();
    int start;
    int stop;
    int rate;
    stream_positions.delete();
    stream_positions.push_back(position);
    stream_kind = STREAM_MIXED;
    stream_mode = mode;
    stream_count = 0;
    stream_next_due = cycle;
    stream_left = 400;
    wait_cycles(100);
    start = cycle;
    wait_cycles(600);
    stop = cycle;
    rate = per_kcycle(word_updates(first, start, stop), stop - start);
    $display("same word %s: %0d updates per kcycle", name, rate);
    if (rate < lowest) lowest = rate;
    wait_links_empty();
    drain();
  endtask

  // Back-to-back updates of one scoreboard word, below 15 pending at every pixel
  task automatic test_same_word();
    int position = position_of(3, 2);
    int ids[$];
    int rate;
    int lowest = FOREVER;
    int burst;
    int stalled;
    bit [31:0] value;
    release_force = 1;

    // Intake and retire interleaved, then all three updates interleaved
    same_word_phase(position, 0, "intake and retire", lowest);
    same_word_phase(position, 1, "intake, late-z and retire", lowest);

    // Completions first, then a burst of late-z results: one kill and retire each
    for (int i = 0; i < 48; i++) ids.push_back(add_quad_at(position, 4'b0001 << (i % 4)));
    wait_returned_within(ids[47], 2000);
    foreach (ids[i]) queue_complete(ids[i]);
    wait_quiet(20);
    foreach (ids[i]) queue_latez(ids[i], 4'hF, 0);
    wait_released_within(ids[47], 2000);
    rate = per_kcycle(47, span_of(ids, 1));
    $display("same word kill and retire: %0d updates per kcycle", rate);
    if (rate < lowest) lowest = rate;

    // Late-z results first, then a burst of completions: one retire each
    foreach (ids[i]) ids[i] = add_quad_at(position, 4'b0001 << (i % 4));
    wait_returned_within(ids[47], 2000);
    foreach (ids[i]) queue_latez(ids[i], 4'hF, 0);
    wait_quiet(20);
    foreach (ids[i]) queue_complete(ids[i]);
    wait_released_within(ids[47], 2000);
    rate = per_kcycle(47, span_of(ids, 1));
    $display("same word retire: %0d updates per kcycle", rate);
    if (rate < lowest) lowest = rate;
    drain();

    // A burst past 15 pending waits at the pixel and resumes after a retire there
    ids.delete();
    for (int i = 0; i < 18; i++) ids.push_back(add_quad_at(position, 4'b0001));
    watchdog_hold = 1;
    wait_returned_within(ids[14], 1000);
    wait_cycles(100);
    for (int i = 15; i < 18; i++)
      if (model.quads[ids[i]].returned != NONE)
        model.fail($sformatf("%s got its ticket with 15 quads pending at its pixel", model.describe(ids[i])));
    reg_read(REG_STALL_COUNT, value);
    if (value == 0) model.fail("STALL_COUNT is 0 with an intake waiting at a full pixel");
    watchdog_hold = 0;
    for (int i = 0; i < 3; i++) begin
      queue_latez(ids[i], 4'hF, 0);
      queue_complete(ids[i]);
      wait_returned_within(ids[15 + i], 1000);
    end
    for (int i = 3; i < 18; i++) begin
      queue_latez(ids[i], 4'hF, i % 3 == 0);
      queue_complete(ids[i], i % 4);
    end
    wait_released_within(ids[17], 2000);
    drain();

    // One intake held back at a full pixel in every bank
    for (int b = 0; b < 8; b++) begin
      ids.delete();
      for (int i = 0; i < 16; i++) ids.push_back(add_quad(b, 4, 4'b0001 << (b % 4), 16'($urandom)));
      watchdog_hold = 1;
      wait_returned_within(ids[14], 1000);
      wait_cycles(40);
      if (model.quads[ids[15]].returned != NONE)
        model.fail($sformatf("%s got its ticket with 15 quads pending at its pixel", model.describe(ids[15])));
      watchdog_hold = 0;
      queue_latez(ids[0], 4'hF, 0);
      queue_complete(ids[0]);
      wait_returned_within(ids[15], 1000);
      for (int i = 1; i < 16; i++) begin
        queue_latez(ids[i], 4'hF, i % 5 == 0);
        queue_complete(ids[i], i % 3);
      end
    end
    drain();

    $display("FIGURE same_word_per_kcycle %0d", lowest);
  endtask

  // Kill of a younger quad K on an older quad Q behind a stalled event stage
  // The filler counts and the two-cycle spacing are exact. With releases held, the filler retires
  // use up the event stage's retire contexts, so K's result still sits in the late-z buffer when
  // Q's completion is accepted after it (or with it) and the stage starts again.
  task automatic kill_behind_stalled_stage(bit same_cycle);
    int fillers = same_cycle ? 7 : 10;
    int filler[$];
    int x;
    int q;
    int k;
    int at;

    // Fillers along row 0, then X, Q and K
    for (int i = 0; i < fillers; i++) filler.push_back(add_quad(i, 0, 4'hF, 16'h0000, cycle + 2 * i));
    x = add_quad(0, 8, 4'hF, 16'h0000, cycle + 2 * fillers);
    q = add_quad(0, 4, 4'b0011, 16'h0001, cycle + 2 * fillers + 2);
    k = add_quad(0, 4, 4'b0001, 16'h0000, cycle + 2 * fillers + 4);
    wait_returned_within(k, 500);
    wait_cycles(8);

    // Filler completions and Q's translucent result
    foreach (filler[i]) queue_complete(filler[i], 2 * i);
    queue_latez(q, 4'b0011, 0, 2 * fillers);
    wait_cycles(2 * fillers + 11);

    // Releases held while the event stage fills up
    release_force = 0;
    if (!same_cycle) begin
      foreach (filler[i]) queue_latez(filler[i], 4'hF, 0, 2 * i + 1);
      queue_latez(x, 4'hF, 0, 2 * fillers + 1);
      queue_latez(k, 4'b0001, 1, 2 * fillers + 3);
      at = 2 * fillers + 5;
      queue_complete(q, at);
    end else begin
      queue_complete(k, 1);
      foreach (filler[i]) queue_latez(filler[i], 4'hF, 0, 2 * i + 3);
      at = 2 * fillers + 12;
      queue_latez(k, 4'b0001, 1, at);
      queue_complete(q, at);
      queue_latez(x, 4'hF, 0, at + 2);
    end
    wait_cycles(at + 21);
    if (same_cycle && model.quads[k].latez != model.quads[q].completed)
      $display("note: late-z result of K in cycle %0d and completion of Q in cycle %0d, not in one cycle",
               model.quads[k].latez, model.quads[q].completed);
    release_force = 1;

    // K and X finish
    wait_cycles(40);
    if (!same_cycle) queue_complete(k);
    queue_complete(x, 2);
    wait_released_within(x, 500);
    drain(0);
  endtask

  // Quads ahead retire in pairs, one in each half of the banks and in one cycle, and wake
  // buffered quads behind them. Each word's field is taken by a quad at another pixel that
  // stays behind a blocker, so the waiter can only be woken by the retire of the quad ahead.
  // Squash queries run meanwhile.
  task automatic paired_wake(bit high_first);
    int low_positions[$];
    int high_positions[$];
    int low_ahead[$];
    int high_ahead[$];
    int low_waiter[$];
    int high_waiter[$];
    int order[$];
    int witnesses[4];
    int blockers[$];
    int field;
    bit [39:0] data;

    for (int k = 0; k < 64; k++) begin
      int x = k % 8;
      int y = k / 8;
      if ((x + 2 * (y % 4)) % 8 < 4) low_positions.push_back(position_of(48 + x, 16 + y));
      else high_positions.push_back(position_of(48 + x, 16 + y));
    end

    // Ahead, field holder and buffered waiter at each position
    for (int i = 0; i < 8; i++) begin
      low_ahead.push_back(add_quad_at(low_positions[i], 4'hF));
      blockers.push_back(add_quad_at(low_positions[i], 4'b0001));
      plan_events(blockers[2 * i], 0, NONE, 4'hF, 0);
      field = add_quad_at(low_positions[i], 4'b0001);
      plan_events(field, 0, 1, 4'hF, 0);
      low_waiter.push_back(add_quad_at(low_positions[i], 4'b1110));
      high_ahead.push_back(add_quad_at(high_positions[i], 4'hF));
      blockers.push_back(add_quad_at(high_positions[i], 4'b0001));
      plan_events(blockers[2 * i + 1], 0, NONE, 4'hF, 0);
      field = add_quad_at(high_positions[i], 4'b0001);
      plan_events(field, 1, 0, 4'hF, 0);
      high_waiter.push_back(add_quad_at(high_positions[i], 4'b1110));
    end
    for (int w = 0; w < 4; w++) witnesses[w] = add_quad(56 + w, 16, 4'b1011, {14'(w), 2'(w)});
    wait_returned_within(witnesses[3], 1000);
    wait_cycles(10);

    // First events, then the waiters' completions one at a time
    for (int i = 0; i < 8; i++) begin
      queue_complete(low_ahead[i]);
      queue_latez(high_ahead[i], 4'hF, 0);
      queue_latez(low_waiter[i], 4'hF, 0);
      queue_latez(high_waiter[i], 4'hF, 0);
      if (high_first) begin
        order.push_back(high_waiter[i]);
        order.push_back(low_waiter[i]);
      end else begin
        order.push_back(low_waiter[i]);
        order.push_back(high_waiter[i]);
      end
    end
    wait_quiet(20);
    foreach (order[i]) begin
      queue_complete(order[i], 3 * i);
      model.quads[order[i]].measure = MEASURE_BOUND;
    end
    wait_quiet(20);

    // Queries over the witnesses in all four slot groups
    for (int n = 0; n < 48; n++) begin
      data = 0;
      for (int l = 0; l < 4; l++) data[10 * l +: 10] = lane(witnesses[(l + n) % 4]);
      queue_query(data);
    end

    // Both second events of a pair in one cycle, on the late-z and completion links
    for (int i = 0; i < 8; i++) begin
      queue_latez(low_ahead[i], 4'hF, 0, 6 + 4 * i);
      queue_complete(high_ahead[i], 6 + 4 * i);
    end
    foreach (order[i]) wait_released_within(order[i], 500);
    wait_links_empty();

    // Blockers apart, so the field holders are retested one at a time
    foreach (blockers[i]) queue_complete(blockers[i], 6 * i);
    wait_links_empty();
    drain(0);
  endtask

  function automatic int bank_at(int position);
    return ((position & 'h7) + 2 * ((position >> 12) & 'h7)) % 8;
  endfunction

  function automatic int fresh_position_at(int bank);
    int position;
    do position = fresh_position(); while (bank_at(position) != bank);
    return position;
  endfunction

  // Second events straight from the record at every bank, with the first
  // event long done and nothing else in flight. The release is offered a
  // fixed number of cycles after the second event, so a retire op that took
  // the bank's event queue instead of the direct grant shows as one more.
  task automatic direct_latency();
    int id;
    for (int bank = 0; bank < 8; bank++)
      for (int order = 0; order < 3; order++) begin
        id = add_quad_at(fresh_position_at(bank), 4'($urandom % 15 + 1));
        wait_returned_within(id, 500);
        wait_cycles(12);
        if (order == 0) queue_latez(id, 4'hF, $urandom % 2);
        else queue_complete(id);
        wait_quiet(16);
        model.quads[id].exact_latency = DIRECT_LATENCY;
        model.quads[id].measure = MEASURE_BOUND;
        if (order == 0) queue_complete(id);
        else queue_latez(id, 4'hF, order == 2);
        wait_released_within(id, 500);
        $display("direct latency bank %0d order %0d: %0d", bank, order, model.quads[id].latency);
        wait_cycles(4);
      end
  endtask

  // Completions at head that read SRAM 1 and opaque first late-z results that
  // read SRAM 2 arrive one a cycle on each link, each pair in one cycle, while
  // a one-lane query waits at each SRAM. The lookup at SRAM 1 takes its port
  // first and holds the completion head back for a cycle, which leaves that
  // completion ahead of the late-z head. The lookup at SRAM 2 then holds back
  // only the late-z head, since the completions ahead of it have no late-z
  // result to wait for, so every release comes at most one cycle after the
  // direct path. With first_group 2 the lookup at SRAM 2 goes first instead.
  task automatic lookups_beside_links(int first_group, int lag);
    int completions[$];
    int results[$];
    int low[$];
    int high[$];
    int others[$];
    int witness[2];
    int worst = 0;
    int at_worst = 0;
    int groups_missed = 0;
    release_force = 1;
    for (int qy = 80; qy < 88; qy++)
      for (int qx = 192; qx < 224; qx++) begin
        int position = position_of(qx, qy);
        int bank = bank_at(position);
        if (bank % 4 >= 2) others.push_back(position);
        else if (bank < 4) low.push_back(position);
        else high.push_back(position);
      end
    for (int i = 0; i < LOOKUP_STREAM; i++) begin
      int position = (i % 2 == 1) ? high[i / 2] : low[i / 2];
      completions.push_back(add_quad(position & 'hfff, position >> 12, 4'hF, {14'(i), 2'd1}));
      results.push_back(add_quad(others[i] & 'hfff, others[i] >> 12, 4'hF, {14'(i), 2'd2}));
    end
    for (int w = 0; w < 2; w++)
      witness[w] = add_quad(others[LOOKUP_STREAM + w] & 'hfff, others[LOOKUP_STREAM + w] >> 12, 4'hF,
                            {14'(LOOKUP_STREAM + w), 2'(w + 1)});
    wait_returned_within(witness[1], 1000);
    foreach (completions[i]) begin
      groups_missed += model.quads[completions[i]].slot % 4 != 1;
      groups_missed += model.quads[results[i]].slot % 4 != 2;
    end
    for (int w = 0; w < 2; w++) groups_missed += model.quads[witness[w]].slot % 4 != w + 1;
    if (groups_missed != 0)
      model.fail($sformatf("lookups beside links: %0d quads outside their slot group", groups_missed));
    foreach (completions[i]) queue_latez(completions[i], 4'hF, 0, i);
    wait_quiet(20);

    foreach (completions[i]) begin
      queue_complete(completions[i], i);
      queue_latez(results[i], 4'hF, 1, i);
    end
    wait_cycles(8);
    queue_query({30'b0, lane(witness[first_group - 1])});
    wait_cycles(lag);
    queue_query({30'b0, lane(witness[2 - first_group])});
    foreach (completions[i]) wait_released_within(completions[i], 500);

    foreach (completions[i]) begin
      ksb_quad q = model.quads[completions[i]];
      int delay = q.offered - q.completed;
      if (delay > worst) begin
        worst = delay;
        at_worst = 0;
      end
      if (delay == worst) at_worst++;
      if (delay > DIRECT_LATENCY + 1)
        model.fail($sformatf("lookups beside links: release of %s offered %0d cycles after its completion in cycle %0d, expected at most %0d",
                             model.describe(q.id), delay, q.completed, DIRECT_LATENCY + 1));
    end
    $display("lookups beside links, SRAM %0d first, lag %0d: worst release %0d cycles after its completion (%0d of %0d)",
             first_group, lag, worst, at_worst, completions.size());
    drain(0);
  endtask

  // A completion that reads SRAM 1 follows two that read SRAM 2 on its link,
  // among opaque first late-z results that read SRAM 2 one a cycle, while a
  // one-lane query waits at SRAM 2. In cycles from the first offer: the query
  // is accepted in cycle 0, so its lookup waits from cycle 1 and claims the
  // SRAM in cycle 9, and the completions come in cycles 3, 5 and 6. The first
  // loses its read to the late-z result accepted with it and holds the next
  // late-z head, so the second finds two late-z results ahead and then loses
  // its read to the second of them. The checked completion thus reaches the
  // head in cycle 9, older than every buffered late-z result. The lookup holds
  // back the late-z head there but not the completion, which leaves after two
  // cycles of waiting and releases at DIRECT_LATENCY + 2. The two completions
  // ahead release as well, so the release just ahead sets the checked quad's
  // start.
  task automatic completion_beside_held_latez();
    int cells[$];
    int results[$];
    int ahead[2];
    int checked;
    int witness;
    int delay;
    int groups_missed = 0;
    release_force = 1;
    for (int qy = 88; qy < 96; qy++)
      for (int qx = 192; qx < 224; qx++)
        if (bank_at(position_of(qx, qy)) < 4) cells.push_back(position_of(qx, qy));
    for (int i = 0; i < 16; i++)
      results.push_back(add_quad(cells[i] & 'hfff, cells[i] >> 12, 4'hF, {14'(i), 2'd2}));

    // Banks 4 to 7, one quad each
    for (int i = 0; i < 2; i++) ahead[i] = add_quad(196 + i, 88, 4'hF, {14'(16 + i), 2'd2});
    checked = add_quad(198, 88, 4'hF, {14'(18), 2'd1});
    witness = add_quad(199, 88, 4'hF, {14'(19), 2'd2});
    wait_returned_within(witness, 1000);
    foreach (results[i]) groups_missed += model.quads[results[i]].slot % 4 != 2;
    foreach (ahead[i]) groups_missed += model.quads[ahead[i]].slot % 4 != 2;
    groups_missed += model.quads[checked].slot % 4 != 1;
    groups_missed += model.quads[witness].slot % 4 != 2;
    if (groups_missed != 0)
      model.fail($sformatf("completion beside a held late-z result: %0d quads outside their slot group", groups_missed));
    foreach (ahead[i]) queue_latez(ahead[i], 4'hF, 0, i);
    queue_latez(checked, 4'hF, 0, 2);
    wait_quiet(20);

    foreach (results[i]) queue_latez(results[i], 4'hF, 1, 1 + i);
    queue_query({30'b0, lane(witness)});
    queue_complete(ahead[0], 4);
    queue_complete(ahead[1], 6);
    queue_complete(checked, 7);
    wait_released_within(checked, 500);
    delay = model.quads[checked].offered - model.quads[checked].completed;
    if (delay != DIRECT_LATENCY + 2)
      model.fail($sformatf("completion beside a held late-z result: release of %s offered %0d cycles after its completion in cycle %0d, expected %0d",
                           model.describe(checked), delay, model.quads[checked].completed, DIRECT_LATENCY + 2));
    $display("completion beside a held late-z result: release %0d cycles after its completion", delay);
    drain(0);
  endtask

  // Release latency in every way a quad reaches head
  task automatic test_release_latency();
    int blockers[4];
    int id;
    int other;
    int younger;
    int blocker;
    int followers[$];
    int position;
    release_force = 1;
    kill_behind_stalled_stage(0);

    // Both events, either order, gap 0 to 8
    for (int order = 0; order < 2; order++)
      for (int gap = 0; gap <= 8; gap++) begin
        id = add_quad_at(fresh_position(), 4'($urandom % 15 + 1));
        model.quads[id].measure = MEASURE_BOUND;
        wait_returned_within(id, 500);
        wait_cycles(12);
        if (order == 0) begin
          queue_latez(id, 4'hF, $urandom % 2);
          wait_cycles(gap);
          queue_complete(id);
        end else begin
          queue_complete(id);
          wait_cycles(gap);
          queue_latez(id, 4'hF, $urandom % 2);
        end
        wait_released_within(id, 500);
        wait_cycles(4);
      end

    // Late-z second at head, then a younger quad at the same pixels keeps its writes
    for (int same_cycle = 0; same_cycle < 2; same_cycle++) begin
      position = fresh_position();
      id = add_quad_at(position, 4'hF);
      younger = add_quad_at(position, 4'hF);
      model.quads[id].measure = MEASURE_BOUND;
      model.quads[younger].measure = MEASURE_BOUND;
      wait_returned_within(younger, 500);
      queue_complete(id);
      if (!same_cycle) wait_cycles(6);
      queue_latez(id, 4'hF, 1);
      wait_released_within(id, 500);
      wait_cycles(6);
      queue_latez(younger, 4'hF, 1);
      queue_complete(younger);
      wait_released_within(younger, 500);
    end

    // Silent retires queued behind a held release, then a release behind
    // them. Its start is the older release's acceptance once rel_ready rises.
    release_force = 0;
    blocker = add_quad_at(fresh_position(), 4'hF);
    followers.delete();
    for (int i = 0; i < 8; i++) followers.push_back(add_quad_at(fresh_position(), 4'hF));
    id = add_quad_at(fresh_position(), 4'hF);
    wait_returned_within(id, 500);
    wait_cycles(4);
    queue_complete(blocker);
    queue_latez(blocker, 4'hF, 0, 2);
    foreach (followers[i]) begin
      if (i < 4) begin
        queue_latez(followers[i], 4'h0, 0, 4 + i);
        queue_complete(followers[i], 10 + i);
      end else begin
        queue_complete(followers[i], 4 + i);
        queue_latez(followers[i], 4'h0, 0, 10 + i);
      end
    end
    queue_complete(id, 20);
    queue_latez(id, 4'hF, 0, 22);
    model.quads[id].measure = MEASURE_BOUND;
    wait_cycles(60);
    release_force = 1;
    wait_released_within(id, 500);
    $display("silent retires behind a held release: latency %0d", model.quads[id].latency);
    wait_cycles(4);

    // Woken from the reorder buffer
    position = fresh_position();
    blocker = add_quad_at(position, 4'b0001);
    id = add_quad_at(position, 4'b0001);
    wait_returned_within(id, 500);
    queue_latez(blocker, 4'hF, 0);
    queue_latez(id, 4'hF, 0);
    queue_complete(id);
    wait_cycles(20);
    model.quads[id].measure = MEASURE_BOUND;
    queue_complete(blocker);
    wait_released_within(id, 500);

    position = fresh_position();
    blocker = add_quad_at(position, 4'hF);
    followers.delete();
    for (int p = 0; p < 4; p++) followers.push_back(add_quad_at(position, 4'b0001 << p));
    wait_returned_within(followers[3], 500);
    queue_latez(blocker, 4'hF, 0);
    foreach (followers[i]) begin
      queue_latez(followers[i], 4'hF, 0);
      queue_complete(followers[i], i);
      model.quads[followers[i]].measure = MEASURE_BOUND;
    end
    wait_cycles(20);
    queue_complete(blocker);
    foreach (followers[i]) wait_released_within(followers[i], 500);

    position = fresh_position();
    blocker = add_quad_at(position, 4'b0001);
    other = add_quad_at(position, 4'b0010);
    id = add_quad_at(position, 4'b0011);
    wait_returned_within(id, 500);
    queue_latez(blocker, 4'hF, 0);
    queue_latez(other, 4'hF, 0);
    queue_latez(id, 4'hF, 0);
    queue_complete(id);
    model.quads[id].measure = MEASURE_BOUND;
    wait_cycles(20);
    queue_complete(blocker);
    wait_cycles(20);
    queue_complete(other);
    wait_released_within(id, 500);

    // Completions in reverse ticket order at one word
    for (int full = 0; full < 2; full++) begin
      position = fresh_position();
      followers.delete();
      for (int i = 0; i < 15; i++) followers.push_back(add_quad_at(position, full ? 4'hF : 4'b0001));
      wait_returned_within(followers[14], 500);
      foreach (followers[i]) begin
        queue_latez(followers[i], 4'hF, 0);
        model.quads[followers[i]].measure = MEASURE_BOUND;
      end
      wait_quiet(10);
      for (int i = 14; i >= 1; i--) queue_complete(followers[i], 14 - i);
      wait_cycles(40);
      queue_complete(followers[0]);
      wait_released_within(followers[14], 1000);
    end
    drain(0);

    paired_wake(0);
    paired_wake(1);

    // 47 quads waiting, so at most one free entry can cache a record
    fill_reorder_buffer(32, 0, 47, blockers);
    id = add_quad_at(fresh_position(), 4'hF);
    other = add_quad_at(fresh_position(), 4'hF);
    wait_returned_within(other, 500);
    model.quads[id].measure = MEASURE_BOUND;
    model.quads[other].measure = MEASURE_BOUND;
    queue_latez(id, 4'hF, 0);
    queue_latez(other, 4'hF, 0);
    queue_complete(id, 4);
    queue_complete(other, 8);
    wait_released_within(id, 500);
    wait_released_within(other, 500);
    release_blockers(blockers);
    drain(0);

    // A full buffer sends the next waiting quad to its word's field
    fill_reorder_buffer(32, 0, 53, blockers);
    position = fresh_position();
    blocker = add_quad_at(position, 4'b0001);
    id = add_quad_at(position, 4'b0001);
    wait_returned_within(id, 500);
    queue_latez(blocker, 4'hF, 0);
    queue_latez(id, 4'hF, 0);
    queue_complete(id);
    wait_cycles(40);
    release_blockers(blockers);
    wait_quiet(40);
    model.quads[id].measure = MEASURE_BOUND;
    queue_complete(blocker);
    wait_released_within(id, 1000);
    drain(0);

    // Beyond the buffer and the field: released while the buffer is still full
    fill_reorder_buffer(32, 0, 53, blockers);
    position = fresh_position();
    blocker = add_quad_at(position, 4'hF);
    followers.delete();
    for (int i = 0; i < 5; i++) followers.push_back(add_quad_at(position, 4'b0001 << (i % 4)));
    wait_returned_within(followers[4], 500);
    queue_latez(blocker, 4'hF, 0);
    foreach (followers[i]) begin
      queue_latez(followers[i], 4'hF, 0);
      queue_complete(followers[i], i);
      model.quads[followers[i]].measure = MEASURE_PARKED;
    end
    wait_cycles(60);
    queue_complete(blocker);
    foreach (followers[i]) wait_released_within(followers[i], 5000);
    release_blockers(blockers);
    drain();

    // Blocker's completion, then the waiter's field retest, behind a stream
    // of late-z reads at their slot-table SRAM
    slot_read_starve(0);
    slot_read_starve(1);

    // Loads at the slot limit
    parked_rows(0, 34, 15, MEASURE_PARKED);
    full_slot_load(0);
    full_slot_load(1);
    direct_latency();
    for (int lag = 1; lag <= 3; lag++) lookups_beside_links(1, lag);
    lookups_beside_links(2, 1);
    completion_beside_held_latez();

    if (model.latency_count == 0 || model.parked_latency_count == 0)
      model.fail("release latency run measured no release");
    if (model.latency_skipped != 0)
      model.fail($sformatf("%0d directed latency samples lost behind an older silent quad", model.latency_skipped));
    $display("release latency: %0d directed samples, worst %0d, %0d parked samples, %0d queued", model.latency_count,
             model.latency_max, model.parked_latency_count, model.latency_queued);
    $display("FIGURE release_latency_max %0d",
             model.latency_max > model.checked_max ? model.latency_max : model.checked_max);
    $display("FIGURE parked_release_latency_max %0d", model.parked_latency_max);
  endtask

  // Chains of `length` quads over nearly every slot: a blocker with only its late-z result
  // and waiters behind it that get their events in random order, so waiting quads are
  // retested all over the slot range while the blockers sit at head, and a blocker retested
  // by mistake would release before its completion. The first `offset` quads are fillers that
  // move the blockers to other slots. Neighbouring chains go to opposite halves of the banks,
  // so neither half runs out of slots first.
  task automatic parked_rows(int offset, int chains = 169, int length = 3, int measure = MEASURE_NONE);
    int blockers[$];
    int waiters[$];
    int fillers[$];
    int order[$];
    for (int k = 0; k < offset; k++) begin
      fillers.push_back(add_quad(100 + k, 40, 4'hF, 16'(k)));
      plan_events(fillers[k], 0, NONE, 4'hF, 0);
    end
    for (int chain = 0; chain < chains; chain++) begin
      int qx = 64 + 8 * (chain / 64) + (chain % 8) / 2 + 4 * (chain % 2);
      int qy = 32 + (chain % 64) / 8;
      int k = offset + length * chain;
      blockers.push_back(add_quad(qx, qy, 4'hF, 16'(k)));
      plan_events(blockers[chain], 0, NONE, 4'hF, 0);
      for (int i = 1; i < length; i++) begin
        int id = add_quad(qx, qy, 4'hF, 16'(k + i));
        model.quads[id].measure = measure;
        waiters.push_back(id);
      end
    end
    wait_returned_within(waiters[waiters.size() - 1], 4000);
    order = waiters;
    order.shuffle();
    foreach (order[i]) begin
      queue_latez(order[i], 4'hF, 0, i);
      queue_complete(order[i], i);
    end
    wait_links_empty();
    wait_cycles(PARK_SETTLE + 200);
    foreach (blockers[i]) queue_complete(blockers[i], i / 2);
    foreach (fillers[i]) queue_complete(fillers[i]);
    foreach (waiters[i]) wait_released_within(waiters[i], 20000);
    drain();
    load_summary($sformatf("%0d chains of %0d after %0d fillers", chains, length, offset), waiters);
  endtask

  // Releases of one load: how many the bound applied to and the worst of those
  function automatic void load_summary(string name, int ids[$]);
    int released = 0;
    int checked = 0;
    int queued = 0;
    int uncertain = 0;
    int worst = 0;
    int worst_queued = 0;
    foreach (ids[i]) begin
      ksb_quad q = model.quads[ids[i]];
      if (!q.released) continue;
      released++;
      if (q.uncertain) begin
        uncertain++;
      end else if (q.queued) begin
        queued++;
        if (q.latency > worst_queued) worst_queued = q.latency;
      end else begin
        checked++;
        if (q.latency > worst) worst = q.latency;
      end
    end
    $display("load %s: %0d quads, %0d releases, checked %0d (worst %0d), queued %0d (worst %0d), uncertain %0d",
             name, ids.size(), released, checked, worst, queued, worst_queued, uncertain);
  endfunction

  // Every slot in flight: a full-coverage quad and three single-pixel quads at each of 128
  // positions, 64 in each half of the banks, then all 1024 events in random order at up to
  // one a cycle on each link
  task automatic full_slot_load(bit back_pressure);
    int ids[$];
    int events[$];
    for (int k = 0; k < 128; k++) begin
      int position = position_of(96 + 8 * (k / 64) + k % 8, 40 + (k % 64) / 8);
      int pixel = $urandom % 4;
      ids.push_back(add_quad_at(position, 4'hF));
      for (int i = 0; i < 3; i++) ids.push_back(add_quad_at(position, 4'b0001 << ((pixel + i) % 4)));
    end
    foreach (ids[i]) model.quads[ids[i]].measure = MEASURE_BOUND;
    wait_returned_within(ids[ids.size() - 1], 4000);
    if (model.holders != SLOTS) model.fail($sformatf("full slot load has %0d quads in flight", model.holders));

    foreach (ids[i]) begin
      events.push_back(2 * ids[i]);
      events.push_back(2 * ids[i] + 1);
    end
    events.shuffle();
    if (back_pressure) begin
      release_force = -1;
      release_percent = 50;
    end
    foreach (events[i])
      if (events[i] % 2) queue_latez(events[i] / 2, 4'hF, $urandom % 2, i / 2);
      else queue_complete(events[i] / 2, i / 2);
    foreach (ids[i]) wait_released_within(ids[i], 5000);
    release_force = 1;
    drain(0);
    load_summary(back_pressure ? "all slots, rel_ready random" : "all slots, rel_ready high", ids);
  endtask

  // Full buffer, fields and the parked vector under load
  // The same parking load three times, each from a core reset, with the
  // counters written to different starting values: every counter must move
  // by the same amount in each run. The parked count is known only as a
  // floor, so this is what holds its incrementer to the carries it must
  // make. The load parks one quad at a time (ten parks on the RTL at
  // freeze), so the count steps by one: from 32'hFFFF_FFF8 it carries
  // through every bit, and from 8 through the low four.
  task automatic counter_replay();
    bit [31:0] offsets[3] = '{32'h0000_0000, 32'hFFFF_FFF8, 32'h0000_0008};
    bit [31:0] counts[3][7];
    for (int run = 0; run < 3; run++) begin
      int blockers[$];
      int waiters[$];
      int start;
      core_reset(8);
      start = cycle;
      for (int address = REG_QUAD_COUNT; address <= REG_PARK_COUNT; address++)
        reg_write_word(address, offsets[run]);
      if (cycle > start + 1500) model.fail("counter writes took longer than the replay allows");
      while (cycle < start + 1500) @(negedge clk);
      // Four words with a blocker each and 53 quads behind them: four take
      // the fields, 48 the reorder buffer and one the parked vector, where
      // the sweeper retests it alone, one park at a time.
      for (int b = 0; b < 4; b++) begin
        int followers = b < 3 ? 14 : 11;
        blockers.push_back(add_quad(80 + b, 48, 4'hF, 16'(64 * b)));
        plan_events(blockers[b], 0, NONE, 4'hF, 0);
        for (int f = 0; f < followers; f++) begin
          int id = add_quad(80 + b, 48, 4'hF, 16'(64 * b + f + 1));
          plan_events(id, f % 3, (f + 1) % 3, 4'hF, 0);
          waiters.push_back(id);
        end
      end
      wait_returned_within(waiters[waiters.size() - 1], 4000);
      wait_links_empty();
      wait_cycles(2 * PARK_SETTLE);
      foreach (blockers[i]) queue_complete(blockers[i], i);
      foreach (waiters[i]) wait_released_within(waiters[i], 20000);
      wait_quiet(40);
      for (int address = REG_QUAD_COUNT; address <= REG_PARK_COUNT; address++)
        reg_read(address, counts[run][address - REG_QUAD_COUNT]);
    end
    for (int i = 0; i < 7; i++) begin
      bit [31:0] first = counts[0][i] - offsets[0];
      for (int run = 1; run < 3; run++) begin
        bit [31:0] moved = counts[run][i] - offsets[run];
        if (moved != first)
          model.fail($sformatf("counter %0d moved by %0d from %h and by %0d from %h under the same load",
                               REG_QUAD_COUNT + i, first, offsets[0], moved, offsets[run]));
      end
    end
    $display("counter replay: parked count moved by %0d in each run", counts[0][6] - offsets[0]);
  endtask

  task automatic test_parking();
    int blockers[4];
    int bank_blockers[5];
    int parked[$];
    int first_accept;
    int first_response;
    int count = 200;
    int worst = 0;
    int worst_latency = 0;
    bit [31:0] value;
    release_force = 1;
    fill_reorder_buffer(32, 0, 53, blockers);

    // A quad goes to its field while the quad ahead of it retires
    for (int offset = -2; offset <= 3; offset++) begin
      int position = fresh_position();
      int ahead = add_quad_at(position, 4'b0001);
      int behind = add_quad_at(position, 4'b0001);
      wait_returned_within(behind, 500);
      queue_latez(ahead, 4'hF, 0);
      queue_latez(behind, 4'hF, 0);
      wait_cycles(10);
      model.quads[behind].measure = MEASURE_PARKED;
      if (offset >= 0) begin
        queue_complete(ahead);
        queue_complete(behind, offset);
      end else begin
        queue_complete(behind);
        queue_complete(ahead, -offset);
      end
      wait_released_within(behind, 5000);
    end

    // Many parked quads at bank 1 while squash queries need that bank
    for (int k = 0; k < 5; k++) begin
      int position = position_of(8 * (k + 1) + 1, 16);
      bank_blockers[k] = add_quad_at(position, 4'b0001);
      plan_events(bank_blockers[k], 0, NONE, 4'hF, 0);
      for (int f = 0; f < 4; f++) begin
        int id = add_quad_at(position, 4'b0001);
        plan_events(id, 0, 1, 4'hF, 0);
        model.quads[id].measure = MEASURE_PARKED;
        parked.push_back(id);
      end
    end
    wait_returned_within(parked[19], 1000);
    wait_cycles(PARK_SETTLE + 40);
    reg_read(REG_PARK_COUNT, value);
    if (value == 0) model.fail("PARK_COUNT is 0 with quads waiting beyond the buffer and the fields");

    first_accept = squash_accepts.size();
    first_response = squash_responses.size();
    for (int n = 0; n < count; n++) begin
      bit [39:0] data = 0;
      data[9:0] = lane(bank_blockers[n % 5]);
      for (int l = 1; l < 4; l++) data[10 * l +: 10] = lane(blockers[(n + l) % 4]);
      queue_query(data);
    end
    wait_links_empty();
    for (int n = 0; n < count; n++) begin
      int latency = squash_responses[first_response + n] - squash_accepts[first_accept + n];
      if (latency > worst) worst = latency;
    end
    if (worst > 100) model.fail($sformatf("squash response took %0d cycles while parked quads were retested", worst));
    $display("squash while sweeping: worst response %0d cycles", worst);
    $display("FIGURE squash_sweep_per_kcycle %0d",
             per_kcycle(count - 1, squash_accepts[first_accept + count - 1] - squash_accepts[first_accept]));

    // Drain the buffer, then the parked quads
    release_blockers(blockers);
    wait_quiet(20);
    for (int k = 0; k < 5; k++) queue_complete(bank_blockers[k], k);
    foreach (parked[i]) wait_released_within(parked[i], 10000);
    foreach (parked[i])
      if (model.quads[parked[i]].latency > worst_latency) worst_latency = model.quads[parked[i]].latency;
    $display("parked quads released, worst latency %0d cycles", worst_latency);
    drain();

    for (int offset = 0; offset < 3; offset++) parked_rows(offset, 169, 3, MEASURE_PARKED);
    counter_replay();
  endtask

  // At each bank in turn, an intake op stalls at a pixel with 15 pending and
  // five younger ops for the bank fill its replay queue behind it. The held op
  // is resent after a retire at its word. A second stall follows 8 ops later,
  // two places further on, so wherever the first held op sits, one of the two
  // holds keeps the queue full while it wraps from its last place to its
  // first two.
  task automatic replay_wrap();
    int blockers[2][$];
    int stalled[2];
    int younger[$];
    int ids[$];
    release_force = 1;
    for (int bank = 0; bank < 8; bank++) begin
      int base_x = 40 + 8 * (bank % 2);
      int base_y = 8;
      int words[8];
      for (int row = 0; row < 8; row++)
        words[row] = position_of(base_x + (bank - 2 * row + 16) % 8, base_y + row);
      younger.delete();
      for (int s = 0; s < 2; s++) begin
        blockers[s].delete();
        for (int i = 0; i < 15; i++) blockers[s].push_back(add_quad_at(words[s], 4'hF));
      end
      wait_returned_within(blockers[1][14], 1000);
      watchdog_hold = 1;
      for (int s = 0; s < 2; s++) begin
        stalled[s] = add_quad_at(words[s], 4'hF);
        for (int i = 0; i < (s == 0 ? 7 : 5); i++)
          younger.push_back(add_quad_at(words[2 + younger.size() % 6], 4'($urandom % 15 + 1)));
      end
      for (int s = 0; s < 2; s++) begin
        wait_cycles(24);
        if (model.quads[stalled[s]].returned != NONE)
          model.fail($sformatf("bank %0d: quad at a pixel with 15 pending got its slot", bank));
        queue_latez(blockers[s][0], 4'hF, 0);
        queue_complete(blockers[s][0]);
        wait_returned_within(stalled[s], 1000);
      end
      wait_returned_within(younger[younger.size() - 1], 1000);
      watchdog_hold = 0;
      ids = younger;
      for (int s = 0; s < 2; s++) ids = {ids, blockers[s][1:14], stalled[s]};
      foreach (ids[i]) begin
        queue_latez(ids[i], 4'($urandom), $urandom % 2, 3 * i);
        queue_complete(ids[i], 3 * i + i % 3);
      end
      foreach (ids[i]) wait_released_within(ids[i], 2000);
    end
    drain();
  endtask

  // A pixel at 15 pending quads with younger quads at its word and bank
  task automatic test_pixel_limit();
    int position = position_of(0, 0);
    int pending[$];
    int stalled;
    int beside;
    int others[3];
    bit [31:0] value;
    release_force = 1;
    kill_behind_stalled_stage(1);
    for (int i = 0; i < 15; i++) pending.push_back(add_quad_at(position, 4'b0001));
    stalled = add_quad_at(position, 4'b0011);
    beside = add_quad_at(position, 4'b0010);
    others[0] = add_quad(6, 1, 4'hF, 16'($urandom));
    others[1] = add_quad(8, 0, 4'hF, 16'($urandom));
    others[2] = add_quad(1, 0, 4'hF, 16'($urandom));
    plan_events(stalled, 0, 1, 4'hF, 1);
    plan_events(beside, 1, 0, 4'hF, 1);
    foreach (others[i]) plan_events(others[i], 0, 2, 4'hF, 1);
    watchdog_hold = 1;
    wait_returned_within(pending[14], 500);
    wait_cycles(200);
    reg_read(REG_STALL_COUNT, value);
    if (value == 0) model.fail("STALL_COUNT is 0 while a quad waits at a pixel with 15 pending");
    if (model.quads[stalled].returned != NONE) model.fail("quad at a pixel with 15 pending got its slot");
    watchdog_hold = 0;
    queue_latez(pending[0], 4'b0001, 0);
    queue_complete(pending[0]);
    wait_returned_within(others[2], 1000);
    pending.shuffle();
    foreach (pending[i]) begin
      if (pending[i] == model.quads[pending[i]].id && model.quads[pending[i]].latez_sent) continue;
      queue_latez(pending[i], 4'($urandom), $urandom % 2, $urandom % 20);
      queue_complete(pending[i], $urandom % 20);
    end
    drain(0);

    // Ticket wrap and stalls at one bank under backpressure
    stream_positions.delete();
    stream_positions.push_back(position_of(0, 0));
    stream_positions.push_back(position_of(0, 0));
    stream_positions.push_back(position_of(6, 1));
    stream_positions.push_back(position_of(8, 0));
    stream_positions.push_back(position_of(14, 1));
    stream_kind = STREAM_WORD;
    stream_max_delay = 30;
    stream_opaque_percent = 50;
    quad_percent = 80;
    kill_percent = 80;
    complete_percent = 80;
    release_force = -1;
    release_percent = 70;
    squash_random_percent = 10;
    stream_left = 600;
    wait_links_empty();
    squash_random_percent = 0;
    quad_percent = 100;
    kill_percent = 100;
    complete_percent = 100;
    drain();
    replay_wrap();
  endtask

  // Every slot but the blockers' waits in the key table, then a core reset
  // clears the table with all those entries held. The blockers ask for slots
  // of `group` first. After the reset the drivers make the same requests in
  // the same order, which in this block gives them the blockers' slots again
  // (the run prints the count), so every slot that waited now holds a quad at
  // head without its events while the heads at the old keys' words step
  // through every old ticket. An entry that survived the reset would retest
  // such a quad and retire it before its events. Calls with groups 0 and 1
  // make every slot wait once.
  task automatic key_table_reset(bit [1:0] group);
    int words[$];
    int lone[$];
    int ids[$];
    int drivers[$];
    int blockers[$];
    int count[2];
    int next[2];
    int same = 0;
    release_force = 1;
    core_reset(16);

    // 18 words in each half of the banks, in the tile at the origin
    count = '{0, 0};
    for (int k = 0; k < 64; k++) begin
      int position = position_of(k % 8, k / 8);
      int half = bank_at(position) / 4;
      if (count[half] < 18) begin
        words.push_back(position);
        count[half]++;
      end else begin
        lone.push_back(position);
      end
    end
    for (int t = 1; t < 8; t++)
      for (int k = 0; k < 64; k++) lone.push_back(position_of(8 * t + k % 8, k / 8));

    // A blocker at each word, then 238 waiters in each half
    watchdog_hold = 1;
    foreach (words[w]) blockers.push_back(add_quad(words[w] & 'hfff, words[w] >> 12, 4'hF, {14'(w), group}));
    next = '{0, 0};
    for (int k = 0; k < 476; k++) begin
      int half = k % 2;
      int w;
      do w = next[half]++ % 36; while (bank_at(words[w]) / 4 != half);
      ids.push_back(add_quad_at(words[w], 4'hF));
      plan_events(ids[k], 0, 1, 4'hF, 0);
    end
    wait_returned_within(ids[475], 4000);
    wait_quiet(40);
    expect_field(REG_STATUS, 1, 10, 512, "STATUS quads in flight");
    expect_field(REG_STATUS, 11, 6, 63, "STATUS waiting quads");
    core_reset(16);

    // Drivers at the key words take the blockers' slots, lone quads all others
    ids.delete();
    foreach (words[w]) drivers.push_back(add_quad(words[w] & 'hfff, words[w] >> 12, 4'hF, {14'(w), group}));
    foreach (lone[i]) ids.push_back(add_quad_at(lone[i], 4'hF));
    for (int round = 1; round < 14; round++)
      foreach (words[w]) drivers.push_back(add_quad(words[w] & 'hfff, words[w] >> 12, 4'hF, {14'(w), group}));
    foreach (drivers[i]) if (i >= 36) plan_events(drivers[i], 0, 1, 4'hF, 0);
    wait_returned_within(ids[ids.size() - 1], 4000);
    foreach (blockers[w]) begin
      same += model.quads[blockers[w]].slot == model.quads[drivers[w]].slot;
      queue_latez(drivers[w], 4'hF, 0);
      queue_complete(drivers[w], 1);
    end
    $display("key table reset, group %0d: %0d of 36 drivers took their blocker's slot", group, same);
    foreach (drivers[i]) wait_released_within(drivers[i], 4000);
    wait_cycles(20);
    expect_field(REG_STATUS, 1, 10, 476, "STATUS quads in flight");
    foreach (ids[i]) begin
      queue_latez(ids[i], 4'hF, 0, i / 2);
      queue_complete(ids[i], i / 2);
    end
    foreach (ids[i]) wait_released_within(ids[i], 4000);
    watchdog_hold = 0;
    drain();
  endtask

  // All 512 slots, slot groups and tile thrash
  task automatic test_capacity();
    int ids[$];
    int extra;
    int freed;
    int blockers[16];
    int late[$];
    bit [31:0] value;
    release_force = 1;
    watchdog_hold = 1;
    for (int k = 0; k < 512; k++) begin
      int tile = k / 32;
      ids.push_back(add_quad(8 * (tile % 8) + k % 8, 8 * (tile / 8) + (k % 32) / 8,
                             4'($urandom % 15 + 1), {14'(k), 2'b00}));
    end
    extra = add_quad(1, 1, 4'hF, 16'h0000);
    wait_returned_within(ids[511], 4000);
    wait_cycles(200);
    if (model.quads[extra].accepted != NONE) model.fail("quad accepted with all 512 slots in flight");
    reg_check(REG_STATUS);
    expect_field(REG_STATUS, 1, 10, 512, "STATUS quads in flight");
    expect_field(REG_STATUS, 17, 5, 16, "STATUS busy tiles");

    // Free 32 slots of group 1
    freed = 0;
    foreach (ids[i])
      if (freed < 32 && model.quads[ids[i]].slot % 4 == 1) begin
        queue_latez(ids[i], 4'hF, 0);
        queue_complete(ids[i]);
        freed++;
      end
    wait_returned_within(extra, 2000);

    // Free 10 slots of group 0: the next quads of group 0 must take them
    freed = 0;
    foreach (ids[i])
      if (freed < 10 && model.quads[ids[i]].slot % 4 == 0) begin
        queue_latez(ids[i], 4'hF, 0);
        queue_complete(ids[i]);
        freed++;
        late.push_back(ids[i]);
      end
    foreach (late[i]) wait_released_within(late[i], 2000);
    wait_cycles(40);
    late.delete();
    for (int k = 0; k < 4; k++) late.push_back(add_quad(2, 2, 4'hF, {14'(600 + k), 2'b00}));
    wait_returned_within(late[3], 2000);
    foreach (late[i])
      if (model.quads[late[i]].slot % 4 != 0)
        model.fail($sformatf("quad %0d of group 0 got slot %0d with group 0 slots free", late[i], model.quads[late[i]].slot));
    watchdog_hold = 0;
    drain(0);

    // Tile thrash: 16 busy tiles, then a stream over 32 other tags
    watchdog_hold = 1;
    for (int t = 0; t < 16; t++) blockers[t] = add_quad(8 * (t % 8), 8 * (t / 8), 4'hF, 16'($urandom));
    stream_positions.delete();
    for (int t = 16; t < 48; t++) begin
      stream_positions.push_back(position_of(8 * (t % 8) + 3, 8 * (t / 8) + 5));
      stream_positions.push_back(position_of(8 * (t % 8) + 4, 8 * (t / 8) + 2));
    end
    stream_kind = STREAM_WORD;
    stream_max_delay = 4;
    stream_opaque_percent = 50;
    stream_left = 200;
    wait_cycles(200);
    expect_field(REG_STATUS, 17, 5, 16, "STATUS busy tiles");
    for (int t = 0; t < 16; t++) begin
      queue_latez(blockers[t], 4'hF, 0);
      queue_complete(blockers[t]);
      wait_cycles(t == 0 ? 400 : 60);
    end
    watchdog_hold = 0;
    wait_links_empty();
    drain();

    // Every slot in both event orders: all 512 slots with the completions
    // first and the late-z results 40 cycles later, then all 512 again the
    // other way round, so each slot's flags hold a first event for a while.
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      watchdog_hold = 1;
      for (int k = 0; k < 512; k++) begin
        int tile = k / 32;
        ids.push_back(add_quad(8 * (tile % 8) + k % 8, 8 * (tile / 8) + (k % 32) / 8,
                               4'($urandom % 15 + 1), 16'($urandom)));
      end
      wait_returned_within(ids[511], 4000);
      expect_field(REG_STATUS, 1, 10, 512, "STATUS quads in flight");
      foreach (ids[i]) begin
        if (round == 0) queue_complete(ids[i]);
        else queue_latez(ids[i], 4'($urandom), $urandom % 2);
      end
      wait_quiet(40);
      foreach (ids[i]) begin
        if (round == 0) queue_latez(ids[i], 4'($urandom), $urandom % 2);
        else queue_complete(ids[i]);
      end
      foreach (ids[i]) wait_released_within(ids[i], 4000);
      watchdog_hold = 0;
      drain();
    end

    // A late-z result for every free slot must leave no trace: all 512
    // slots then take new quads whose events come in order.
    for (int slot = 0; slot < SLOTS; slot++) queue_raw_latez(slot, 4'hF, 1);
    wait_quiet(40);
    ids.delete();
    watchdog_hold = 1;
    for (int k = 0; k < 512; k++) begin
      int tile = k / 32;
      ids.push_back(add_quad(8 * (tile % 8) + k % 8, 8 * (tile / 8) + (k % 32) / 8,
                             4'($urandom % 15 + 1), 16'($urandom)));
    end
    wait_returned_within(ids[511], 4000);
    foreach (ids[i]) begin
      queue_latez(ids[i], 4'($urandom), $urandom % 2);
      queue_complete(ids[i], 2);
    end
    foreach (ids[i]) wait_released_within(ids[i], 4000);
    watchdog_hold = 0;
    drain();
    key_table_reset(0);
    key_table_reset(1);
  endtask

  // Kill against retire order at one pixel
  task automatic kill_order_cases();
    for (int offset = -3; offset <= 3; offset++) begin
      int position = fresh_position();
      int older = add_quad_at(position, 4'hF);
      int younger = add_quad_at(position, 4'hF);
      wait_returned_within(younger, 500);
      queue_latez(older, 4'hF, 0);
      wait_cycles(10);
      if (offset >= 0) begin
        queue_latez(younger, 4'($urandom % 15 + 1), 1);
        queue_complete(older, offset);
      end else begin
        queue_complete(older);
        queue_latez(younger, 4'($urandom % 15 + 1), 1, -offset);
      end
      wait_cycles(20);
      queue_complete(younger);
      wait_released_within(younger, 500);
    end
    drain(0);
  endtask

  // Two retire results in one cycle while the release queue holds the second one.
  // Late-z results go second on lane 0 and completions second on lane 1, one a cycle each,
  // so the per-half retire limit holds some ops back and results of different contexts
  // leave the banks together. Each round draws its own bank spread, gaps, rel_ready duty
  // and share of silent retires. Neighbouring pass masks always differ.
  task automatic paired_releases(int rounds);
    int pool[8][$];
    int used[8] = '{default: 0};
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 32; qx++)
        pool[(qx + 2 * (qy % 4)) % 8].push_back(position_of(qx, qy));

    for (int round = 0; round < rounds; round++) begin
      int late[24];
      int early[24];
      bit [3:0] previous = 0;
      int late_spread = $urandom % 4;
      int early_spread = $urandom % 4;
      int late_gap = $urandom % 3;
      int early_gap = $urandom % 3;
      bit silent = $urandom % 2;

      for (int i = 0; i < 24; i++) begin
        int bank;
        int position;
        case (late_spread)
          0: bank = $urandom % 8;
          1: bank = (i % 2) ? 4 + $urandom % 4 : $urandom % 4;
          2: bank = ($urandom % 4 == 0) ? $urandom % 4 : 4 + $urandom % 4;
          default: bank = ($urandom % 4 == 0) ? 4 + $urandom % 4 : $urandom % 4;
        endcase
        position = pool[bank][used[bank]++ % 32];
        late[i] = add_quad(position & 'hfff, position >> 12, 4'hF, 16'(4 * i));
        case (early_spread)
          0: bank = $urandom % 8;
          2: bank = $urandom % 4;
          default: bank = 4 + $urandom % 4;
        endcase
        position = pool[bank][used[bank]++ % 32];
        early[i] = add_quad(position & 'hfff, position >> 12, 4'hF, 16'(4 * i + 2));
      end
      wait_returned_within(early[23], 1000);

      // First events
      for (int i = 0; i < 24; i++) begin
        queue_complete(late[i]);
        queue_latez(early[i], (silent && $urandom % 2) ? 4'h0 : 4'($urandom % 15 + 1), 0);
      end
      wait_quiet(20);

      // Second events at full rate
      release_force = -1;
      release_percent = 10 + 10 * ($urandom % 9);
      for (int i = 0; i < 24; i++) begin
        bit [3:0] pass;
        do pass = 4'($urandom % 15 + 1); while (pass == previous);
        previous = pass;
        if (silent && $urandom % 3 == 0) pass = 0;
        queue_latez(late[i], pass, 0, i + $urandom % (late_gap + 1));
        queue_complete(early[i], i + $urandom % (early_gap + 1));
      end
      wait_links_empty();
      drain(0);
    end
    model.audit(cycle);
  endtask

  // Random traffic with backpressure on every link
  task automatic test_random();
    bit heavy = seed % 2 == 0;
    int registers[6] = '{REG_QUAD_COUNT, REG_RETIRE_COUNT, REG_RELEASE_COUNT, REG_LATEZ_COUNT, REG_SQUASH_COUNT, REG_STATUS};
    paired_releases(100);
    kill_order_cases();

    stream_positions.delete();
    for (int k = 0; k < (heavy ? 64 : 128); k++) stream_positions.push_back(position_of(k % 16, k / 16));
    for (int k = 0; k < 24; k++) stream_positions.push_back(position_of(8 * ($urandom % 40) + $urandom % 8, 64 + $urandom % 64));
    stream_kind = STREAM_RANDOM;
    stream_max_delay = heavy ? 60 : 25;
    stream_opaque_percent = heavy ? 80 : 60;
    stream_zero_cover_percent = 5;
    quad_percent = heavy ? 95 : 85;
    kill_percent = 85;
    complete_percent = 85;
    squash_percent = 90;
    release_force = -1;
    release_percent = heavy ? 35 : 75;
    squash_random_percent = 15;
    idle_noise = 1;
    stream_left = heavy ? 2000 : 2500;
    fork
      wait_links_empty();
      repeat (12) begin
        wait_cycles(200 + $urandom % 200);
        reg_check(registers[$urandom % 6]);
      end
    join
    squash_random_percent = 0;
    quad_percent = 100;
    kill_percent = 100;
    complete_percent = 100;
    squash_percent = 100;
    drain();
  endtask

  // Messages that wait in a link buffer while their slot goes to a new quad
  // Fillers hold every slot of a group but one, so a quad of that group and half takes the one
  // left. A full release queue behind rel_ready low holds the event links while a message for
  // that slot waits, and the new quad takes the slot before the links drain.
  int stale_flood[$];
  int stale_flood_at[$];
  int stale_home;

  function automatic void half_positions(int half, int tile_qx, int tile_qy, ref int positions[$]);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        if ((x + 2 * y) % 8 / 4 == half) positions.push_back(position_of(tile_qx + x, tile_qy + y));
  endfunction

  function automatic int free_slot_of(int half, int group);
    int found = NONE;
    for (int s = half * SLOTS / 2 + group; s < (half + 1) * SLOTS / 2; s += 4)
      if (model.slot_owner[s] == NONE) begin
        if (found != NONE) abort_run($sformatf("slot group %0d of half %0d has more than one free slot", group, half));
        found = s;
      end
    if (found == NONE) abort_run($sformatf("slot group %0d of half %0d is full", group, half));
    return found;
  endfunction

  function automatic bit definite_error(int index, int at);
    foreach (model.error_events[i])
      if (model.error_events[i].index == index && model.error_events[i].at == at && model.error_events[i].definite)
        return 1;
    return 0;
  endfunction

  // A quad of the group's half that must take the group's free slot
  task automatic add_owner(int half, int group, int slot, output int id);
    int position = stale_home;
    id = add_quad(position & 'hfff, position >> 12, 4'hF, {14'($urandom), 2'(group)});
    wait_returned_within(id, 500);
    if (model.quads[id].slot != slot)
      abort_run($sformatf("%s did not take slot %0d, the one free slot of its group", model.describe(id), slot));
  endtask

  // Releasing quads of the other half, with their first events on one link
  task automatic flood_setup(int half, bit latez_first);
    stale_flood.delete();
    foreach (stale_flood_at[i]) stale_flood.push_back(add_quad_at(stale_flood_at[i], 4'hF));
    wait_returned_within(stale_flood[stale_flood.size() - 1], 1000);
    foreach (stale_flood[i]) begin
      if (model.quads[stale_flood[i]].slot / (SLOTS / 2) == half)
        abort_run($sformatf("%s is in the half of the fillers", model.describe(stale_flood[i])));
      if (latez_first) queue_latez(stale_flood[i], 4'hF, 0, i);
      else queue_complete(stale_flood[i], i);
    end
    wait_quiet(20);
  endtask

  // rel_ready low, then the second events at full rate until that link stays closed
  task automatic flood_hold(bit latez_first);
    int closed = 0;
    int start;
    release_force = 0;
    wait_cycles(2);
    foreach (stale_flood[i]) begin
      if (latez_first) queue_complete(stale_flood[i], i);
      else queue_latez(stale_flood[i], 4'hF, 0, i);
    end
    start = cycle;
    while (closed < 8 && cycle - start < 400) begin
      @(negedge clk);
      if (latez_first ? (cmpl_ready === 1'b0 && complete_queue.size() != 0) : (kill_ready === 1'b0 && kill_queue.size() != 0))
        closed++;
      else
        closed = 0;
    end
    if (closed < 8) $display("note: link of the second events still open after %0d cycles of rel_ready low", cycle - start);
  endtask

  // Links open again, and every flood quad released
  task automatic flood_release();
    release_force = 1;
    wait_links_empty();
    foreach (stale_flood[i]) wait_released_within(stale_flood[i], 1000);
    wait_quiet(20);
  endtask

  // New owner's own events 40 cycles apart, then its release and ERROR
  task automatic owner_finish(int id, bit latez_first, bit [3:0] pass, int error_mask, int error_expected, string name);
    bit [31:0] value;
    queue_latez(id, pass, 0, latez_first ? 0 : 40);
    queue_complete(id, latez_first ? 40 : 0);
    wait_released_within(id, 500);
    if (!model.quads[id].released || model.quads[id].offered <= model.quads[id].later)
      model.fail($sformatf("%s: %s released in cycle %0d, its own events in %0d and %0d", name, model.describe(id),
                           model.quads[id].offered, model.quads[id].latez, model.quads[id].completed));
    if (model.quads[id].write_mask != pass)
      model.fail($sformatf("%s: %s wrote %b, its own pass is %b", name, model.describe(id), model.quads[id].write_mask, pass));
    wait_quiet(20);
    reg_read(REG_ERROR, value);
    if ((value & error_mask) != error_expected)
      model.fail($sformatf("%s: ERROR reads %h, expected %h in bits %h", name, value, error_expected, error_mask));
    reg_write_word(REG_ERROR, 'h1F);
    $display("INFO %s: slot %0d, ERROR %h, released in cycle %0d writing %b", name, model.quads[id].slot, value,
             model.quads[id].offered, model.quads[id].write_mask);
  endtask

  // A late-z result or completion for a free slot, and a new quad offered `offset` cycles after it
  task automatic stale_free_slot(int half, int group, bit latez_message, int offset, bit latez_first);
    int slot = free_slot_of(half, group);
    string name;
    string history;
    int at;
    int id;
    if (latez_message) name = $sformatf("stale late-z result offset %0d", offset);
    else name = $sformatf("stale completion offset %0d", offset);
    if (model.slot_freed[slot] == NEVER) history = "never used";
    else history = "freed by a release";

    // The other link carries the flood's second events
    flood_setup(half, latez_message);
    flood_hold(latez_message);
    if (latez_message) queue_raw_latez(slot, 4'b1010, 1);
    else queue_raw_complete(slot);
    while (latez_message ? kill_queue.size() != 0 : complete_queue.size() != 0) @(negedge clk);
    at = cycle;
    if (!definite_error(latez_message ? 0 : 2, at)) abort_run($sformatf("%s: its error is not definite", name));

    wait_cycles(offset);
    add_owner(half, group, slot, id);
    $display("INFO %s: slot %0d %s, message accepted in cycle %0d, slot returned in cycle %0d", name, slot,
             history, at, model.quads[id].returned);
    wait_cycles(10);
    flood_release();
    owner_finish(id, latez_first, 4'b0101, 'h1F, latez_message ? 'h1 : 'h4, name);
  endtask

  // A second late-z result of a quad whose release is accepted while the result waits
  task automatic stale_second_latez(int half, int group);
    string name = "stale second late-z result";
    int slot = free_slot_of(half, group);
    int old_owner;
    int id;
    int start;
    int at;
    add_owner(half, group, slot, old_owner);
    queue_latez(old_owner, 4'b0110, 0);
    flood_setup(half, 1);

    // The old owner's release is offered first, the flood's behind it
    release_force = 0;
    wait_cycles(2);
    queue_complete(old_owner);
    start = cycle;
    while (!(release_pending && int'(release_held[8:0]) == slot)) begin
      @(negedge clk);
      if (cycle - start > 200) abort_run($sformatf("%s: release of %s not offered", name, model.describe(old_owner)));
    end
    flood_hold(1);
    queue_raw_latez(slot, 4'b1001, 1);
    while (kill_queue.size() != 0) @(negedge clk);
    at = cycle;
    if (!definite_error(0, at)) abort_run($sformatf("%s: its error is not definite", name));

    // One cycle of rel_ready takes the old owner's release
    release_force = 1;
    @(negedge clk);
    release_force = 0;
    wait_cycles(2);
    if (model.quads[old_owner].retired == NONE) abort_run($sformatf("%s: release of %s not taken", name, model.describe(old_owner)));
    wait_cycles(20);
    add_owner(half, group, slot, id);
    $display("INFO %s: slot %0d, result accepted in cycle %0d, old release taken in cycle %0d, slot returned in cycle %0d",
             name, slot, at, model.quads[old_owner].retired, model.quads[id].returned);
    wait_cycles(10);
    flood_release();

    // With its release offered, the old owner had retired when the result was accepted
    owner_finish(id, 0, 4'b0101, 'h1F, 'h1, name);
  endtask

  // A squash lane accepted in the cycle its slot is returned names the slot's earlier owner.
  // The driver offers the query in the cycle before the return that a first quad's return delay
  // predicts.
  task automatic stale_query(int half, int group);
    int slot = free_slot_of(half, group);
    int delay = NONE;
    int id;
    int accepted;
    link_item_t item;
    bit [31:0] value;
    for (int attempt = 0; attempt < 4; attempt++) begin
      id = add_quad(stale_home & 'hfff, stale_home >> 12, 4'hF, {14'($urandom), 2'(group)});
      while (model.quads[id].accepted == NONE) @(negedge clk);
      if (delay != NONE) begin
        item.id = NONE;
        item.due = model.quads[id].accepted + delay - 1;
        item.data = {86'b0, 1'b1, slot[8:0]};
        squash_queue.push_back(item);
      end
      wait_returned_within(id, 500);
      if (model.quads[id].slot != slot)
        abort_run($sformatf("%s did not take slot %0d, the one free slot of its group", model.describe(id), slot));
      if (delay != NONE) begin
        while (squash_accepts.size() == 0 || squash_accepts[squash_accepts.size() - 1] < model.quads[id].accepted)
          @(negedge clk);
        accepted = squash_accepts[squash_accepts.size() - 1];
        wait_quiet(20);
        if (accepted == model.quads[id].returned) begin
          reg_read(REG_ERROR, value);
          if (value[4] !== 1'b1) model.fail($sformatf("stale query: ERROR reads %h, bit 4 clear", value));
          reg_write_word(REG_ERROR, 'h1F);
          $display("INFO stale query: slot %0d returned and queried in cycle %0d, ERROR %h", slot, accepted, value);
          owner_finish(id, 1, 4'b0011, 'h1F, 'h0, "stale query owner");
          return;
        end
      end
      delay = model.quads[id].returned - model.quads[id].accepted;
      owner_finish(id, 1, 4'b0011, 'h1F, 'h0, "stale query owner");
      wait_cycles(20);
    end
    model.fail("stale query: no query accepted in the cycle of its slot return");
  endtask

  task automatic stale_messages();
    int used[2][4];
    int half = NONE;
    int groups[2];
    int filler_at[$];
    int fillers[$];

    // A half with two groups that no quad has used since the reset
    for (int s = 0; s < SLOTS; s++)
      if (model.slot_owner[s] != NONE || model.slot_freed[s] != NEVER) used[s / (SLOTS / 2)][s % 4]++;
    for (int h = 0; h < 2 && half == NONE; h++) begin
      int clean = 0;
      for (int g = 0; g < 4; g++)
        if (used[h][g] == 0 && clean < 2) groups[clean++] = g;
      if (clean == 2) half = h;
    end
    if (half == NONE) abort_run("no half with two unused slot groups");

    half_positions(half, 1024, 1024, filler_at);
    half_positions(1 - half, 1040, 1024, stale_flood_at);
    half_positions(1 - half, 1048, 1024, stale_flood_at);
    begin
      int home[$];
      half_positions(half, 1032, 1024, home);
      stale_home = home[0];
    end

    // Fillers without coverage, which hold their slots and no pixel
    reg_write_word(REG_ERROR, 'h1F);
    for (int g = 0; g < 2; g++)
      for (int i = 0; i < SLOTS / 8 - 1; i++) begin
        int position = filler_at[i % filler_at.size()];
        fillers.push_back(add_quad(position & 'hfff, position >> 12, 4'h0, {14'($urandom), 2'(groups[g])}));
      end
    wait_returned_within(fillers[fillers.size() - 1], 1000);
    wait_quiet(20);

    stale_free_slot(half, groups[0], 0, 0, 1);
    stale_free_slot(half, groups[0], 0, 60, 0);
    stale_free_slot(half, groups[0], 0, 150, 1);
    stale_free_slot(half, groups[1], 1, 150, 0);
    stale_free_slot(half, groups[1], 1, 0, 1);
    stale_free_slot(half, groups[1], 1, 60, 0);
    stale_second_latez(half, groups[1]);
    stale_query(half, groups[0]);
    drain();
  endtask

  // Messages that break no rule but name the wrong slot
  task automatic test_errors();
    int position = fresh_position();
    int older;
    int first;
    int second;
    int gone;
    int free_slot;
    bit [39:0] data;
    bit [31:0] value;
    release_force = 1;
    older = add_quad_at(position, 4'hF);
    first = add_quad_at(position, 4'hF);
    second = add_quad_at(fresh_position(), 4'hF);
    gone = add_quad_at(fresh_position(), 4'hF);
    plan_events(gone, 0, 0, 4'hF, 0);
    wait_returned_within(gone, 500);
    wait_released_within(gone, 500);
    queue_latez(older, 4'hF, 0);
    queue_latez(first, 4'b0011, 0);
    queue_complete(second);
    wait_quiet(40);
    for (int s = SLOTS - 1; s >= 0; s--)
      if (model.slot_owner[s] == NONE && model.slot_freed[s] == NEVER) begin
        free_slot = s;
        break;
      end
    expect_field(REG_ERROR, 0, 32, 0, "ERROR");

    // Late-z for a free slot, and for a retired one
    queue_raw_latez(free_slot, 4'hF, 1);
    wait_quiet(40);
    expect_field(REG_ERROR, 0, 32, 1, "ERROR");
    reg_write_word(REG_ERROR, 1);
    expect_field(REG_ERROR, 0, 32, 0, "ERROR");
    queue_raw_latez(model.quads[gone].slot, 4'hF, 1);
    wait_quiet(40);
    expect_field(REG_ERROR, 0, 32, 1, "ERROR");

    // Second late-z, opaque over the older quad, must be ignored
    queue_latez(first, 4'hF, 1);
    wait_quiet(40);
    expect_field(REG_ERROR, 0, 32, 3, "ERROR");

    // Completion for a free slot and a second completion
    queue_raw_complete(free_slot);
    queue_complete(second);
    wait_quiet(40);
    expect_field(REG_ERROR, 0, 32, 'hF, "ERROR");

    // Squash lanes: a live quad, a free slot, unused lanes with stray slot bits
    data = {$urandom, $urandom};
    data[9:0] = lane(first);
    data[19:10] = {1'b1, 9'(free_slot)};
    data[29] = 0;
    data[39] = 0;
    queue_query(data);
    queue_query({$urandom, $urandom} & 40'h7F_DFF7_FDFF);
    wait_quiet(40);
    expect_field(REG_ERROR, 0, 32, 'h1F, "ERROR");

    // Writes elsewhere leave the flags set
    reg_write_word(REG_CONTROL, 'h1F);
    reg_write_word(REG_SQUASH_COUNT, 'h1F);
    reg_write_word(40, 'h1F);
    expect_field(REG_ERROR, 0, 32, 'h1F, "ERROR");

    // Clear some bits, then the rest
    reg_write_word(REG_ERROR, 'h5);
    expect_field(REG_ERROR, 0, 32, 'h1A, "ERROR");
    reg_write_word(REG_ERROR, 'hFFFF_FFFF);
    expect_field(REG_ERROR, 0, 32, 0, "ERROR");

    // The older quad writes all its pixels, the first quad keeps its own pass mask
    queue_complete(older);
    queue_complete(first);
    queue_latez(second, 4'hF, 0);
    wait_released_within(first, 500);
    if (model.quads[older].write_mask != 4'hF) model.fail("ignored late-z result killed an older quad");
    if (model.quads[first].write_mask != 4'b0011) model.fail("second late-z result replaced the pass mask");
    drain();
    reg_check(REG_ERROR);
    stale_messages();
  endtask

  // Every register
  task automatic test_registers();
    bit [31:0] value;
    int ids[$];
    read_all_registers();
    for (int address = 11; address < 64; address += 13) reg_check(address);
    reg_check(63);

    // Read-only and unused registers ignore writes
    reg_write_word(REG_ID, 'h1234_5678);
    reg_write_word(REG_STATUS, 'hFFFF_FFFF);
    reg_write_word(20, 'hFFFF_FFFF);
    reg_write_word(63, 'hFFFF_FFFF);
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(20);
    reg_check(63);

    // Intake held off by CONTROL
    reg_write_word(REG_CONTROL, 0);
    reg_check(REG_CONTROL);
    watchdog_hold = 1;
    for (int i = 0; i < 8; i++) begin
      ids.push_back(add_quad_at(fresh_position(), 4'hF));
      plan_events(ids[i], 1, 2, 4'hF, 1);
    end
    wait_cycles(300);
    if (model.quads[ids[0]].accepted != NONE) model.fail("quad accepted with intake disabled");
    reg_check(REG_QUAD_COUNT);
    reg_write_word(REG_CONTROL, 'hFFFF_FFFF);
    reg_check(REG_CONTROL);
    watchdog_hold = 0;
    wait_returned_within(ids[7], 1000);
    wait_quiet(40);
    read_all_registers();

    // Counters hold written values
    for (int address = REG_QUAD_COUNT; address <= REG_PARK_COUNT; address++)
      reg_write_word(address, 32'h1234_5670 + address);
    for (int address = REG_QUAD_COUNT; address <= REG_PARK_COUNT; address++) reg_check(address);

    // Counters written while they count, and wrap
    reg_write_word(REG_QUAD_COUNT, 'hFFFF_FFF0);
    reg_write_word(REG_SQUASH_COUNT, 0);
    stream_positions.delete();
    for (int k = 0; k < 64; k++) stream_positions.push_back(position_of(k % 8 + 16, k / 8));
    stream_kind = STREAM_RANDOM;
    stream_max_delay = 10;
    squash_random_percent = 40;
    release_force = -1;
    release_percent = 80;
    stream_left = 600;
    for (int i = 0; i < 4; i++) begin
      reg_write_word(REG_QUAD_COUNT, 1000 * i);
      reg_check(REG_QUAD_COUNT);
      reg_write_word(REG_LATEZ_COUNT, 7);
      reg_check(REG_LATEZ_COUNT);
      reg_check(REG_RETIRE_COUNT);
      reg_check(REG_SQUASH_COUNT);
      reg_write_word(REG_RELEASE_COUNT, 'hFFFF_FFFE);
      reg_check(REG_RELEASE_COUNT);
      reg_check(REG_STATUS);
    end
    wait_links_empty();
    squash_random_percent = 0;
    drain();
    read_all_registers();
  endtask

  // Resets alone, together and against register transfers
  task automatic random_traffic(int count);
    stream_positions.delete();
    for (int k = 0; k < 96; k++) stream_positions.push_back(position_of(k % 12, k / 12));
    stream_kind = STREAM_RANDOM;
    stream_max_delay = 15;
    quad_percent = 90;
    kill_percent = 90;
    complete_percent = 90;
    release_force = -1;
    release_percent = 70;
    squash_random_percent = 10;
    stream_left = count;
  endtask

  task automatic access_after_core_reset();
    int ids[4];
    bit [31:0] value;
    bit done;
    quad_percent = 100;
    for (int i = 0; i < 4; i++) begin
      ids[i] = add_quad_at(fresh_position(), 4'hF);
      plan_events(ids[i], 0, 1, 4'hF, 1);
    end
    reg_access(0, REG_QUAD_COUNT, 0, value, done);
    if (!done) model.fail("access after the core reset was not answered");
    if (model.quads[ids[0]].accepted != intake_ready_cycle)
      model.fail($sformatf("first quad after reset accepted in cycle %0d, quad_ready first high in cycle %0d",
                           model.quads[ids[0]].accepted, intake_ready_cycle));
    wait_released_within(ids[3], 1000);
  endtask

  // A write raised while reg_rst_n is low is never taken. The request is dropped again before
  // the reset ends, because a request still high then would be a new access.
  task automatic request_in_reg_reset();
    reg_write_word(REG_QUAD_COUNT, 'h0000_1000);
    while (reg_lock) @(negedge reg_clk);
    reg_lock = 1;
    @(negedge reg_clk);
    reg_rst_n = 0;
    @(negedge reg_clk);
    reg_addr = REG_QUAD_COUNT;
    reg_write = 1;
    reg_wdata = 'hDEAD_0000;
    reg_req = 1;
    repeat (2) @(negedge reg_clk);
    reg_req = 0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_lock = 0;
    reg_check(REG_QUAD_COUNT);
  endtask

  // From idle, rst_n falls away from any clk edge. The internal reset asserts at the second
  // edge, so the running logic still drives the readies after the first one and the port
  // enable closes them at the second. The pin stays low for the minimum of 8 cycles.
  task automatic ready_fall_edge();
    bit [3:0] readies;
    wait_quiet(40);
    @(negedge clk);
    readies = {quad_ready, kill_ready, cmpl_ready, sq_ready};
    if (readies !== 4'hF) model.fail($sformatf("readies %b while idle before the reset, expected 1111", readies));
    rst_n = 0;

    @(negedge clk);
    readies = {quad_ready, kill_ready, cmpl_ready, sq_ready};
    if (readies !== 4'hF)
      model.fail($sformatf("readies %b after the first clk edge with rst_n low, expected 1111 until the internal reset asserts",
                           readies));

    @(negedge clk);
    readies = {quad_ready, kill_ready, cmpl_ready, sq_ready};
    if (readies !== 4'h0)
      model.fail($sformatf("readies %b after the second clk edge with rst_n low, expected 0000", readies));

    wait_cycles(6);
    rst_n = 1;
    wait_core_ready();
  endtask

  // Next backpressure pattern, held from the traffic before a reset until the drain after it
  function automatic void next_backpressure();
    release_pattern = release_pattern_fixed != NONE ? release_pattern_fixed : backpressure_count % 4 + 1;
    release_duty = 20 + $urandom % 61;
    backpressure_count++;
  endfunction

  task automatic test_resets();
    bit [31:0] value;
    bit done;
    int phase;

    next_backpressure();
    ready_fall_edge();

    // Core reset alone in traffic, at its minimum length
    for (int round = 0; round < 3; round++) begin
      next_backpressure();
      random_traffic(100000);
      wait_cycles(150 + $urandom % 150);
      fork
        core_reset(8, 0);
        begin
          @(negedge rst_n);
          wait_cycles(1);
          stream_left = 0;
          @(posedge rst_n);
          access_after_core_reset();
        end
      join
      drain();
      reg_check(REG_QUAD_COUNT);
      reg_check(REG_ERROR);
    end

    // Register-port reset alone, in each cycle of a transfer, with traffic running
    random_traffic(100000);
    for (phase = 0; phase < 14; phase++) begin
      next_backpressure();
      fork
        reg_access(phase % 2, phase % 2 ? REG_LATEZ_COUNT : REG_QUAD_COUNT, 100 * phase, value, done);
        begin
          @(posedge reg_req);
          repeat (phase) @(negedge reg_clk);
          reg_reset(4);
        end
      join
      reg_access(0, REG_ID, 0, value, done);
      if (!done) model.fail("access after the register-port reset was not answered");
      reg_write_word(REG_LATEZ_COUNT, phase);
      reg_check(REG_LATEZ_COUNT);
      reg_check(REG_QUAD_COUNT);
    end
    stream_left = 0;
    drain();
    next_backpressure();
    request_in_reg_reset();
    reg_write_word(REG_QUAD_COUNT, 0);

    // Core reset in each cycle of a transfer
    for (phase = 0; phase < 14; phase += 1) begin
      next_backpressure();
      random_traffic(100000);
      wait_cycles(100);
      fork
        begin
          reg_access(phase % 3 == 0, REG_CONTROL, 1, value, done);
          if (!done) model.fail("access cut by a core reset");
        end
        begin
          @(posedge reg_req);
          repeat (phase) @(negedge reg_clk);
          stream_left = 0;
          core_reset(8);
        end
      join
      wait_core_ready();
      reg_check(REG_CONTROL);
      reg_check(REG_QUAD_COUNT);
    end
    drain();

    // Both resets together and overlapping, from traffic
    for (int round = 0; round < 4; round++) begin
      next_backpressure();
      random_traffic(100000);
      wait_cycles(120);
      stream_left = 0;
      fork
        begin
          if (round == 1) repeat (2) @(negedge reg_clk);
          core_reset(round == 3 ? 40 : 8, 0);
        end
        begin
          if (round == 2) repeat (40) @(negedge clk);
          reg_reset(4);
        end
      join
      fork
        begin
          reg_access(0, REG_STATUS, 0, value, done);
          if (!done) model.fail("access after both resets was not answered");
        end
        access_after_core_reset();
      join
      drain();
      read_all_registers();
    end

    // Random queries would keep the links from ever going quiet at the end of the run
    squash_random_percent = 0;
  endtask


  // The newest even warp of the stream whose completions are all still to come, or the one
  // before it, so that a query names quads that have not completed
  function automatic bit [39:0] links_query(int which);
    int found = 0;
    for (int w = stream_ids.size() / 4 - 1; w >= 0 && w >= stream_ids.size() / 4 - 16; w--) begin
      bit open = w % 2 == 0;
      for (int l = 0; l < 4 && open; l++) begin
        ksb_quad q = model.quads[stream_ids[4 * w + l]];
        open = q.returned != NONE && q.completed == NONE;
      end
      if (!open) continue;
      if (found++ == which) begin
        bit [39:0] data = 0;
        for (int l = 0; l < 4; l++) data[10 * l +: 10] = lane(stream_ids[4 * w + l]);
        return data;
      end
    end
    return 0;
  endfunction

  // Every link busy at once: a quad offered every cycle, an opaque late-z result and a
  // completion for each, retires over all banks with rel_ready high, and a squash query
  // offered every second cycle
  task automatic test_all_links();
    int first = model.quads.size();
    int window = 4000;
    int start;
    int stop;
    int accepted = 0;
    int released = 0;
    int queries = 0;
    int empty_queries = 0;
    int refused_at_start;
    release_force = 1;
    stream_ids.delete();
    stream_kind = STREAM_LINKS;
    stream_count = 0;
    stream_left = window + 800;
    wait_cycles(300);
    start = cycle;
    stop = start + window;
    refused_at_start = intake_refused;
    for (int n = 0; n < window / 2; n++) begin
      bit [39:0] data = links_query(n % 2);
      if (data == 0) empty_queries++;
      queue_query(data);
      wait_cycles(2);
    end
    $display("all-links window: quad_ready low in %0d of %0d cycles with a quad offered, %0d queries with no open warp",
             intake_refused - refused_at_start, window, empty_queries);
    $display("all-links window: %0d queries still waiting at the end", squash_queue.size());
    stream_left = 0;
    wait_links_empty();
    drain();
    for (int id = first; id < model.quads.size(); id++) begin
      ksb_quad q = model.quads[id];
      if (q.accepted >= start && q.accepted < stop) accepted++;
      if (q.released && q.retired >= start && q.retired < stop) released++;
    end
    foreach (squash_accepts[i]) if (squash_accepts[i] >= start && squash_accepts[i] < stop) queries++;
    $display("FIGURE intake_per_kcycle_all_links %0d", per_kcycle(accepted, window));
    $display("FIGURE retire_per_kcycle_all_links %0d", per_kcycle(released, window));
    $display("FIGURE squash_per_kcycle_all_links %0d", per_kcycle(queries, window));
  endtask

  // Eight quads woken in one cycle at two words, seven of them silent
  task automatic test_wake_burst();
    int a[2];
    int b[2][4];
    int position[2];
    int worst = 0;
    release_force = 1;
    for (int variant = 0; variant < 8; variant++) begin
      int low_x = (8 - 2 * (variant % 4)) % 8;
      position[0] = position_of(48 + low_x, 16 + variant);
      position[1] = position_of(48 + (low_x + 4) % 8, 16 + variant);
      for (int w = 0; w < 2; w++) begin
        a[w] = add_quad_at(position[w], 4'hF);
        for (int p = 0; p < 4; p++) b[w][p] = add_quad_at(position[w], 4'(1 << p));
      end
      wait_returned_within(b[1][3], 1000);
      wait_cycles(10);
      queue_complete(a[0]);
      queue_latez(a[1], 4'hF, 0);
      for (int w = 0; w < 2; w++)
        for (int p = 0; p < 4; p++) begin
          queue_complete(b[w][p], 2 + 4 * w + p);
          queue_latez(b[w][p], (4 * w + p == variant) ? 4'(1 << p) : 4'h0, 0, 2 + 4 * w + p);
          model.quads[b[w][p]].measure = MEASURE_BOUND;
        end
      wait_quiet(20);
      queue_latez(a[0], 4'hF, 0, 4);
      queue_complete(a[1], 4);
      wait_released_within(b[variant / 4][variant % 4], 500);
      $display("wake burst variant %0d: releasing waiter latency %0d", variant, model.quads[b[variant / 4][variant % 4]].latency);
      if (model.quads[b[variant / 4][variant % 4]].latency > worst) worst = model.quads[b[variant / 4][variant % 4]].latency;
      wait_links_empty();
      drain(0);
    end
    $display("wake burst worst %0d", worst);
    $display("FIGURE wake_burst_latency_max %0d", worst);
  endtask

  // Wake burst with every waiter in slot group 0
  task automatic test_wake_one_group();
    int a[2];
    int b[2][4];
    int position[2];
    int worst = 0;
    release_force = 1;
    for (int variant = 0; variant < 8; variant++) begin
      int low_x = (8 - 2 * (variant % 4)) % 8;
      position[0] = position_of(48 + low_x, 16 + variant);
      position[1] = position_of(48 + (low_x + 4) % 8, 16 + variant);
      for (int w = 0; w < 2; w++) begin
        a[w] = add_quad(position[w] & 'hfff, position[w] >> 12, 4'hF, {14'($urandom), 2'b01});
        for (int p = 0; p < 4; p++) b[w][p] = add_quad(position[w] & 'hfff, position[w] >> 12, 4'(1 << p), {14'($urandom), 2'b00});
      end
      wait_returned_within(b[1][3], 1000);
      wait_cycles(10);
      queue_complete(a[0]);
      queue_latez(a[1], 4'hF, 0);
      for (int w = 0; w < 2; w++)
        for (int p = 0; p < 4; p++) begin
          queue_complete(b[w][p], 2 + 4 * w + p);
          queue_latez(b[w][p], (4 * w + p == variant) ? 4'(1 << p) : 4'h0, 0, 2 + 4 * w + p);
          model.quads[b[w][p]].measure = MEASURE_BOUND;
        end
      wait_quiet(20);
      queue_latez(a[0], 4'hF, 0, 4);
      queue_complete(a[1], 4);
      wait_released_within(b[variant / 4][variant % 4], 500);
      $display("group0 variant %0d: slots %0d %0d %0d %0d / %0d %0d %0d %0d latency %0d", variant,
               model.quads[b[0][0]].slot, model.quads[b[0][1]].slot, model.quads[b[0][2]].slot, model.quads[b[0][3]].slot,
               model.quads[b[1][0]].slot, model.quads[b[1][1]].slot, model.quads[b[1][2]].slot, model.quads[b[1][3]].slot,
               model.quads[b[variant / 4][variant % 4]].latency);
      if (model.quads[b[variant / 4][variant % 4]].latency > worst) worst = model.quads[b[variant / 4][variant % 4]].latency;
      wait_links_empty();
      drain(0);
    end
    $display("group0 worst %0d", worst);
  endtask

  // Silent chains in half 0 keep its wake port busy while an unrelated
  // quad X of half 0 has both events
  task automatic test_silent_chains();
    int heads[$];
    int chain[$];
    int x;
    int positions[$];
    int n = 0;
    release_force = 1;
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++)
        if ((qx + 2 * qy) % 8 < 4) positions.push_back(position_of(qx, qy));
    for (int w = 0; w < 16; w++) begin
      heads.push_back(add_quad_at(positions[w], 4'hF));
      for (int k = 0; k < 13; k++) chain.push_back(add_quad_at(positions[w], 4'hF));
    end
    x = add_quad_at(positions[20], 4'hF);
    wait_returned_within(x, 2000);
    wait_quiet(10);
    foreach (chain[i]) begin
      queue_latez(chain[i], 4'h0, 0, i / 2);
      queue_complete(chain[i], i / 2);
    end
    wait_quiet(20);
    $display("cascade: waiting quads after setup, start");
    foreach (heads[i]) begin
      queue_latez(heads[i], 4'hF, 0, i);
      queue_complete(heads[i], i);
    end
    queue_latez(x, 4'hF, 0, 40);
    queue_complete(x, 40);
    model.quads[x].measure = MEASURE_BOUND;
    wait_released_within(x, 2000);
    $display("cascade: X slot %0d latency %0d", model.quads[x].slot, model.quads[x].latency);
    wait_links_empty();
    drain(0);
  endtask

  // Rel_ready low with one release offered while silent retires fill
  // the silent queue, then X, at head, has its second event
  task automatic test_silent_stall();
    int silent[$];
    int w0;
    int x;
    int k = 0;
    release_force = 1;
    for (int qy = 0; qy < 16; qy++)
      for (int qx = 0; qx < 8; qx += 2) begin
        if (k < 26) silent.push_back(add_quad_at(position_of(qx + 16 * (k % 2), qy), 4'hF));
        k++;
      end
    w0 = add_quad_at(position_of(40, 40), 4'hF);
    x = add_quad_at(position_of(41, 40), 4'hF);
    wait_returned_within(x, 2000);
    wait_quiet(10);
    foreach (silent[i]) begin
      if (i % 2) queue_latez(silent[i], 4'h0, 0, i);
      else queue_complete(silent[i], i);
    end
    queue_latez(x, 4'hF, 0, 0);
    wait_quiet(20);
    release_force = 0;
    queue_latez(w0, 4'hF, 0, 0);
    queue_complete(w0, 0);
    wait_cycles(20);
    foreach (silent[i]) begin
      if (i % 2) queue_complete(silent[i], i / 2);
      else queue_latez(silent[i], 4'h0, 0, i / 2);
    end
    queue_complete(x, $ceil(silent.size() / 2) + 1);
    model.quads[x].measure = MEASURE_BOUND;
    wait_cycles(120);
    $display("silent stall: X completed %0d, rel_ready high at %0d", model.quads[x].completed, cycle);
    release_force = 1;
    wait_released_within(x, 2000);
    $display("silent stall: X slot %0d latency %0d", model.quads[x].slot, model.quads[x].latency);
    wait_links_empty();
    drain(0);
  endtask

  // Sixteen quads woken in half 0 within four cycles, one writing
  task automatic test_wake_sixteen();
    int a[4];
    int b[4][4];
    int worst = 0;
    release_force = 1;
    for (int variant = 0; variant < 16; variant++) begin
      for (int w = 0; w < 4; w++) begin
        int pos = position_of(64 + 8 * (variant % 4) + w, 32 + 2 * (variant / 4));
        // banks (qx + 2 qy) mod 8 = w, so all four words sit in half 0
        a[w] = add_quad_at(pos, 4'hF);
        for (int p = 0; p < 4; p++) b[w][p] = add_quad_at(pos, 4'(1 << p));
      end
      wait_returned_within(b[3][3], 1000);
      wait_cycles(10);
      for (int w = 0; w < 4; w++) begin
        queue_latez(a[w], 4'h0, 0);
        for (int p = 0; p < 4; p++) begin
          queue_complete(b[w][p], 2 + 4 * w + p);
          queue_latez(b[w][p], (4 * w + p == variant) ? 4'(1 << p) : 4'h0, 0, 2 + 4 * w + p);
          model.quads[b[w][p]].measure = MEASURE_BOUND;
        end
      end
      wait_quiet(20);
      for (int w = 0; w < 4; w++) queue_complete(a[w], w);
      wait_released_within(b[variant / 4][variant % 4], 500);
      $display("wake16 variant %0d: latency %0d", variant, model.quads[b[variant / 4][variant % 4]].latency);
      if (model.quads[b[variant / 4][variant % 4]].latency > worst) worst = model.quads[b[variant / 4][variant % 4]].latency;
      wait_links_empty();
      drain(0);
    end
    $display("wake16 worst %0d", worst);
  endtask

  // Group-0 wake burst while opaque late-z results of other group-0
  // quads read the same slot-table SRAM every cycle
  task automatic test_one_group_events();
    int a[2];
    int b[2][4];
    int other[$];
    int position[2];
    int worst = 0;
    release_force = 1;
    for (int variant = 0; variant < 8; variant++) begin
      int low_x = (8 - 2 * (variant % 4)) % 8;
      position[0] = position_of(48 + low_x, 16 + variant);
      position[1] = position_of(48 + (low_x + 4) % 8, 16 + variant);
      other.delete();
      for (int w = 0; w < 2; w++) begin
        a[w] = add_quad(position[w] & 'hfff, position[w] >> 12, 4'hF, {14'($urandom), 2'b01});
        for (int p = 0; p < 4; p++) b[w][p] = add_quad(position[w] & 'hfff, position[w] >> 12, 4'(1 << p), {14'($urandom), 2'b00});
      end
      for (int k = 0; k < 24; k++) other.push_back(add_quad(100 + k, 100 + variant, 4'hF, {14'($urandom), 2'b00}));
      wait_returned_within(other[23], 1000);
      wait_cycles(10);
      queue_complete(a[0]);
      queue_latez(a[1], 4'hF, 0);
      for (int w = 0; w < 2; w++)
        for (int p = 0; p < 4; p++) begin
          queue_complete(b[w][p], 2 + 4 * w + p);
          queue_latez(b[w][p], (4 * w + p == variant) ? 4'(1 << p) : 4'h0, 0, 2 + 4 * w + p);
          model.quads[b[w][p]].measure = MEASURE_BOUND;
        end
      wait_quiet(20);
      queue_latez(a[0], 4'hF, 0, 4);
      queue_complete(a[1], 4);
      foreach (other[k]) queue_latez(other[k], 4'hF, 1, 4 + k);
      wait_released_within(b[variant / 4][variant % 4], 500);
      $display("group0 events variant %0d: latency %0d", variant, model.quads[b[variant / 4][variant % 4]].latency);
      if (model.quads[b[variant / 4][variant % 4]].latency > worst) worst = model.quads[b[variant / 4][variant % 4]].latency;
      wait_links_empty();
      drain(0);
    end
    $display("group0 events worst %0d", worst);
  endtask

  // Silent chains at eight words of bank 0 keep its wake port busy
  // while a squash query names a live quad of bank 0
  task automatic test_bank0_squash();
    int heads[$];
    int chain[$];
    int target;
    int first_query;
    release_force = 1;
    for (int qy = 0; qy < 8; qy++) begin
      int qx = (8 - (2 * qy) % 8) % 8;
      heads.push_back(add_quad_at(position_of(qx, qy), 4'hF));
      for (int k = 0; k < 13; k++) chain.push_back(add_quad_at(position_of(qx, qy), 4'hF));
    end
    target = add_quad_at(position_of(8, 0), 4'hF);
    wait_returned_within(target, 2000);
    wait_quiet(10);
    foreach (chain[i]) begin
      queue_latez(chain[i], 4'h0, 0, i / 2);
      queue_complete(chain[i], i / 2);
    end
    queue_latez(target, 4'hF, 0, 0);
    wait_quiet(20);
    foreach (heads[i]) begin
      queue_latez(heads[i], 4'h0, 0, i);
      queue_complete(heads[i], i);
    end
    wait_cycles(30);
    first_query = squash_accepts.size();
    queue_query({30'b0, lane(target)});
    wait_links_empty();
    wait_cycles(300);
    $display("bank0 squash: query accepted %0d, answered %0d", squash_accepts[first_query], squash_responses[first_query]);
    drain(0);
  endtask

  // One bank op message a cycle at bank 4 for 240 quads at head, each at
  // its own pixel, alternating an opaque late-z result that passes with the
  // completion of the quad 16 places earlier. All the quads are in before
  // the messages start, so no intake op reaches the bank, and queries over
  // the same quads are offered back to back. A quad's kill op has been
  // applied long before its completion comes, so the two never merge into
  // one op and every message costs the bank a cycle (+dense_lag=0 sends the
  // completion right after its own late-z result instead).
  task automatic test_squash_dense_bank();
    int first_accept;
    int first_response;
    int checked;
    int worst;
    int at_bound;
    int queued = 0;
    int query_worst = 0;
    int stream_first;
    int stream_last;
    int lag = 16;
    void'($value$plusargs("dense_lag=%d", lag));
    release_force = 1;
    stream_ids.delete();
    for (int p = 0; p < 4; p++)
      for (int tile = 0; tile < 8; tile++)
        for (int row = 0; row < 8; row++)
          if (stream_ids.size() < 240)
            stream_ids.push_back(add_quad(8 * tile + bank_column(4, row), row, 4'b0001 << p,
                                          {14'(stream_ids.size()), 2'(row)}));
    wait_returned_within(stream_ids[stream_ids.size() - 1], 2000);
    wait_quiet(40);

    paced_ids.delete();
    paced_latez.delete();
    for (int i = 0; i < stream_ids.size() + lag; i++) begin
      if (i < stream_ids.size()) begin
        paced_ids.push_back(stream_ids[i]);
        paced_latez.push_back(1);
      end
      if (i >= lag) begin
        paced_ids.push_back(stream_ids[i - lag]);
        paced_latez.push_back(0);
      end
    end
    first_accept = squash_accepts.size();
    first_response = squash_responses.size();
    paced_next = 0;
    paced_refused = 0;
    stream_queries = 1;
    while (paced_next < paced_ids.size() || kill_queue.size() || complete_queue.size()) @(negedge clk);
    stream_queries = 0;
    wait_links_empty();
    paced_ids.delete();
    paced_latez.delete();

    stream_first = model.quads[stream_ids[0]].latez;
    stream_last = model.quads[stream_ids[stream_ids.size() - 1]].completed;
    bounded_releases(stream_ids, checked, worst, at_bound);
    foreach (stream_ids[i]) queued += model.quads[stream_ids[i]].queued;
    for (int n = 0; first_response + n < squash_responses.size(); n++) begin
      int latency = squash_responses[first_response + n] - squash_accepts[first_accept + n];
      if (latency > query_worst) query_worst = latency;
    end
    $display("squash dense bank: %0d messages in cycles %0d to %0d, %0d cycles refused, completions %0d behind, %0d queries, worst answered after %0d cycles",
             2 * stream_ids.size(), stream_first, stream_last, paced_refused, lag, squash_responses.size() - first_response, query_worst);
    $display("squash dense bank: %0d releases checked, worst %0d cycles, %0d at %0d, %0d queued behind others",
             checked, worst, at_bound, LATENCY_BOUND, queued);
    drain();
  endtask

  // Core reset in the middle of a wake cascade, with the key table
  // holding about 200 quads, then the cascade again at the same words
  task automatic test_reset_chains();
    for (int round = 0; round < 2; round++) begin
      int heads[$];
      int chain[$];
      int positions[$];
      release_force = 1;
      for (int qy = 0; qy < 8; qy++)
        for (int qx = 0; qx < 8; qx++)
          if ((qx + 2 * qy) % 8 < 4) positions.push_back(position_of(qx, qy));
      for (int w = 0; w < 16; w++) begin
        heads.push_back(add_quad_at(positions[w], 4'hF));
        for (int k = 0; k < 13; k++) chain.push_back(add_quad_at(positions[w], 4'hF));
      end
      wait_returned_within(chain[chain.size() - 1], 2000);
      wait_quiet(10);
      foreach (chain[i]) begin
        queue_latez(chain[i], (i % 3 == 0) ? 4'hF : 4'h0, i % 2, i / 2);
        queue_complete(chain[i], i / 2);
      end
      wait_quiet(20);
      foreach (heads[i]) begin
        queue_latez(heads[i], 4'hF, 0, i);
        queue_complete(heads[i], i);
      end
      if (round == 0) begin
        wait_cycles(40 + $urandom % 20);
        $display("reset cascade: core reset at %0d", cycle);
        fork
          core_reset(8, 0);
          begin
            @(negedge rst_n);
            wait_cycles(1);
            stream_left = 0;
            @(posedge rst_n);
            access_after_core_reset();
          end
        join
      end
      drain();
      reg_check(REG_QUAD_COUNT);
      reg_check(REG_ERROR);
    end
  endtask

  // 65 quads of warp group 0 in half 0, none completed
  task automatic test_group_fallback();
    int ids[$];
    release_force = 1;
    for (int k = 0; k < 65; k++) ids.push_back(add_quad(k % 4, 4 * ((k / 4) % 2), 4'hF, {14'($urandom), 2'b00}));
    wait_returned_within(ids[64], 2000);
    $display("fallback: quad 64 slot %0d (group %0d, half %0d), quad 63 slot %0d", model.quads[ids[64]].slot,
             model.quads[ids[64]].slot % 4, model.quads[ids[64]].slot / 256, model.quads[ids[63]].slot);
    drain(0);
  endtask

  // Blocker in group blocker_group, waiter in a group-0 field, and late-z
  // reads of group 0 in every cycle
  task automatic slot_read_starve(bit [1:0] blocker_group);
    int blocker;
    int waiter;
    int stream[$];
    release_force = 1;
    blocker = add_quad(48, 16, 4'hF, {14'd1, blocker_group});
    waiter = add_quad(48, 16, 4'hF, 16'h0008);
    for (int k = 0; k < 64; k++) begin
      int p = fresh_position();
      stream.push_back(add_quad(p & 'hfff, p >> 12, 4'hF, {14'(k + 16), 2'b00}));
    end
    wait_returned_within(stream[63], 2000);
    wait_cycles(10);
    queue_latez(blocker, 4'hF, 0);
    queue_complete(waiter);
    queue_latez(waiter, 4'hF, 0, 1);
    model.quads[waiter].measure = MEASURE_BOUND;
    wait_quiet(20);
    foreach (stream[k]) queue_latez(stream[k], 4'hF, 1, k);
    queue_complete(blocker, 4);
    wait_released_within(waiter, 1000);
    $display("slot read starve: waiter slot %0d latency %0d", model.quads[waiter].slot, model.quads[waiter].latency);
    wait_links_empty();
    drain(0);
  endtask


  // Main
  initial begin
    int value;
    model = new(MAX_CYCLES);
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("paired=%d", value)) squash_paired = value != 0;
    if ($value$plusargs("events=%d", value)) squash_events = value != 0;
    if ($value$plusargs("release_pattern=%d", value)) begin
      if (value < 0 || value >= RELEASE_PATTERNS) abort_run($sformatf("release_pattern %0d out of range", value));
      release_pattern_fixed = value;
      release_pattern = value;
    end
    void'($urandom(seed));
    reg_phase_ns = 1.0 + (seed % 7) * 1.13;

    quad_valid = 0;
    kill_valid = 0;
    cmpl_valid = 0;
    sq_valid = 0;
    rel_ready = 1;
    quad_data = 0;
    kill_data = 0;
    cmpl_data = 0;
    sq_data = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    $display("run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "peak_workload": begin
        // Every link busy, after the power window
        test_peak_workload();
        test_all_links();
      end
      "squash_rate": test_squash_rate();
      "same_word": test_same_word();
      "release_latency": test_release_latency();
      "parking": test_parking();
      "pixel_limit": test_pixel_limit();
      "capacity": test_capacity();
      "random": test_random();
      "errors": test_errors();
      "registers": test_registers();
      "resets": test_resets();
      "all_links": test_all_links();
      "wake_burst": test_wake_burst();
      "wake_one_group": test_wake_one_group();
      "silent_chains": test_silent_chains();
      "group_fallback": test_group_fallback();
      "reset_chains": test_reset_chains();
      "bank0_squash": test_bank0_squash();
      "one_group_events": test_one_group_events();
      "wake_sixteen": test_wake_sixteen();
      "silent_stall": test_silent_stall();
      "squash_dense_bank": test_squash_dense_bank();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(64);
    read_all_registers();
    $display("release latency checked on %0d of %0d releases, worst %0d cycles", model.checked_count,
             model.releases, model.checked_max);
    $display("release from completion at head: %0d of %0d over %0d cycles, worst %0d",
             model.from_completion_over, model.from_completion_count, LATENCY_BOUND, model.from_completion_max);
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d quads, %0d releases, %0d silent retires, %0d squash responses, %0d cycles",
             test_name, model.quads.size(), model.releases, model.silent_retires, squash_responses.size(), cycle);
    finish_run();
  end

endmodule
