// Reference model of the block's transactions at its ports, used as the scoreboard
package ksb_ref_model_pkg;

  localparam int SLOTS = 512;
  localparam int NONE = -1;
  localparam int NEVER = -1000000;
  localparam int FOREVER = 2000000000;

  // A slot freed this many cycles ago must be seen as free by the allocator
  localparam int FREE_LAG = 16;

  // Counters, flags and status may trail the port event by this many cycles
  localparam int COUNT_LAG = 8;

  // A quad whose second event is this old has had its first head test
  localparam int PARK_SETTLE = 256;
  localparam int BUFFER_ENTRIES = 48;

  // Bank queues ahead of a quad at its start
  localparam int QUEUE_WINDOW = 40;
  localparam int QUEUE_LIMIT = 1;
  localparam int BANK_OP_HISTORY = 1024;

  // Register numbers
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_ERROR = 3;
  localparam int REG_QUAD_COUNT = 4;
  localparam int REG_RETIRE_COUNT = 5;
  localparam int REG_RELEASE_COUNT = 6;
  localparam int REG_LATEZ_COUNT = 7;
  localparam int REG_SQUASH_COUNT = 8;
  localparam int REG_STALL_COUNT = 9;
  localparam int REG_PARK_COUNT = 10;
  localparam bit [31:0] ID_VALUE = 32'h4B53_4201;

  // Latency classes
  localparam int MEASURE_NONE = 0;
  localparam int MEASURE_BOUND = 1;
  localparam int MEASURE_PARKED = 2;
  localparam int LATENCY_BOUND = 8;

  class ksb_quad;
    int id;
    bit [11:0] qx;
    bit [11:0] qy;
    bit [3:0] coverage;
    bit [15:0] warp;
    int accepted = NONE;
    int returned = NONE;
    int slot = NONE;
    int latez = NONE;
    bit [3:0] pass;
    bit opaque;
    int completed = NONE;
    int offered = NONE;
    int retired = NONE;
    bit released;
    bit silent;
    bit [3:0] write_mask;
    int latency = NONE;
    int start = NONE;
    bit uncertain;
    bit queued;
    bit [3:0] kill_mask[$];
    int kill_cycle[$];

    // Plan for the bench: event delays after the slot return, NONE for a manual event
    int latez_delay = NONE;
    int complete_delay = NONE;
    bit [3:0] plan_pass;
    bit plan_opaque;
    int measure = MEASURE_NONE;
    int exact_latency = NONE;
    int position;
    int tag;
    bit both;
    int later = NONE;
    bit latez_sent;
    bit complete_sent;
    bit unbounded;

  endclass

  // A second event, or an opaque late-z result with a passing covered pixel
  class ksb_bank_op;
    int at;
    int bank;
    int id;
    bit second;
  endclass

  class ksb_event_window;
    int counter;
    int low;
    int high;
    bit optional;
  endclass

  class ksb_error_event;
    int index;
    int at;
    bit definite;
  endclass

  class ksb_query;
    bit [39:0] data;
    int accepted;
    int cutoff;
    int owner[4];
    bit free[4];
  endclass

  class ksb_ref_model;
    ksb_quad quads[$];
    int first_id;
    int cycle;
    int errors;
    int error_limit = 20;
    bit verbose;

    // Quads in flight per screen position, oldest first
    int members[int][$];
    int pending_return[$];
    int slot_owner[SLOTS];
    int slot_freed[SLOTS];
    int slot_reusable[SLOTS];
    int slot_last_owner[SLOTS];
    int silent_waiting[$];
    int silent_drain = NEVER;
    int holders;
    int last_release_at[int];
    int possible_pending[int];

    // Release latency bookkeeping: per-pixel retire history and per-cycle conditions
    int silent_frontier[int];
    bit pixel_uncertain[int];
    int release_accepted_last = NEVER;
    int both_quads[$];
    ksb_bank_op bank_ops[$];

    // Squash queries between acceptance and response
    ksb_query queries[$];

    // Release on the link but not yet taken
    int offer_slot = NONE;
    int offer_cycle;

    // Quiet-link tracking for the squash rule
    int last_transfer = NEVER;
    int settle_cutoff = NEVER;

    // Register model
    ksb_event_window counter_events[$];
    bit [31:0] counter_base[11];
    int counter_write_low[11];
    int counter_write_high[11];
    bit counter_unknown[11];
    ksb_error_event error_events[$];
    int error_clear_low[5];
    int error_clear_high[5];
    bit error_unknown[5];
    bit control_value;
    bit control_unknown;
    int intake_off_since = NONE;
    int core_reset_low = NEVER;
    int core_reset_high = NEVER;
    int stall_cycles[];
    int max_cycles;

    // Figures and statistics
    int latency_max = 0;
    int parked_latency_max = 0;
    int latency_count = 0;
    int parked_latency_count = 0;
    int latency_skipped = 0;
    int latency_queued = 0;
    int checked_max = 0;
    int checked_count = 0;
    int from_completion_count = 0;
    int from_completion_over = 0;
    int from_completion_max = 0;
    int releases = 0;
    int silent_retires = 0;

    function new(int max_cycles);
      this.max_cycles = max_cycles;
      errors = 0;
      cycle = 0;
      stall_cycles = new[max_cycles + 2];
      foreach (stall_cycles[i]) stall_cycles[i] = 0;
      for (int i = 0; i < 11; i++) counter_unknown[i] = 0;
      control_value = 1;
      reset_state(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function string describe(int id);
      ksb_quad q = quads[id];
      return $sformatf("quad %0d (slot %0d at %0d,%0d coverage %b)", id, q.slot, q.qx, q.qy, q.coverage);
    endfunction

    function string history(int id);
      ksb_quad q = quads[id];
      string text = $sformatf("%s accepted %0d returned %0d late-z %0d (pass %b opaque %0d) completion %0d",
                              describe(id), q.accepted, q.returned, q.latez, q.pass, q.opaque, q.completed);
      foreach (q.kill_mask[i]) text = {text, $sformatf(", killed %b in %0d", q.kill_mask[i], q.kill_cycle[i])};
      return text;
    endfunction

    // Quads created by the bench
    function int new_quad(bit [11:0] qx, bit [11:0] qy, bit [3:0] coverage, bit [15:0] warp);
      ksb_quad q = new;
      q.id = quads.size();
      q.qx = qx;
      q.qy = qy;
      q.coverage = coverage;
      q.warp = warp;
      q.position = {qy, qx};
      q.tag = {qy[11:3], qx[11:3]};
      quads.push_back(q);
      return q.id;
    endfunction

    // Core reset clears every transaction in flight
    function void reset_state(int now);
      first_id = quads.size();
      members.delete();
      pending_return.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_owner[s] = NONE;
        slot_freed[s] = NEVER;
        slot_reusable[s] = NEVER;
        slot_last_owner[s] = NONE;
      end
      silent_waiting.delete();
      silent_drain = NEVER;
      holders = 0;
      last_release_at.delete();
      possible_pending.delete();
      silent_frontier.delete();
      pixel_uncertain.delete();
      release_accepted_last = NEVER;
      both_quads.delete();
      bank_ops.delete();
      queries.delete();
      last_transfer = now;
      settle_cutoff = NEVER;
    endfunction

    function void core_reset_fall(int now);
      reset_state(now);
      core_reset_low = now;
      core_reset_high = FOREVER;
      counter_events.delete();
      error_events.delete();
      for (int i = 0; i < 11; i++) begin
        counter_base[i] = 0;
        counter_write_low[i] = now;
        counter_write_high[i] = FOREVER;
        counter_unknown[i] = 0;
      end
      for (int b = 0; b < 5; b++) begin
        error_clear_low[b] = now;
        error_clear_high[b] = FOREVER;
        error_unknown[b] = 0;
      end
      control_value = 1;
      control_unknown = 0;
      intake_off_since = NONE;
    endfunction

    // Readies rose: the clearing sweep is over
    function void core_ready(int now);
      core_reset_high = now;
      for (int i = 0; i < 11; i++)
        if (counter_write_high[i] == FOREVER) counter_write_high[i] = now;
      for (int b = 0; b < 5; b++)
        if (error_clear_high[b] == FOREVER) error_clear_high[b] = now;
    endfunction

    function void count_event(int index, int low, int high, bit optional);
      ksb_event_window event_window = new;
      event_window.counter = index;
      event_window.low = low;
      event_window.high = high;
      event_window.optional = optional;
      counter_events.push_back(event_window);
    endfunction

    function void error_event(int bit_index, int now, bit definite);
      ksb_error_event error = new;
      error.index = bit_index;
      error.at = now;
      error.definite = definite;
      error_events.push_back(error);
    endfunction

    // Per-cycle bookkeeping, before and after the cycle's transfers
    function void open_cycle(int now);
      cycle = now;
    endfunction

    function void tick(int now, bit transfer, bit stall_possible);
      cycle = now;
      if (transfer)
        last_transfer = now;
      else if (now - last_transfer >= 32)
        settle_cutoff = last_transfer;
      resolve_silent(now);
      free_silent_slots(now);
      if (now <= max_cycles)
        stall_cycles[now + 1] = stall_cycles[now] + (stall_possible ? 1 : 0);
    endfunction

    // Bank ops and the queues they make
    function int bank_of(ksb_quad q);
      return (int'(q.qx[2:0]) + 2 * int'(q.qy[2:0])) % 8;
    endfunction

    function void note_bank_op(ksb_quad q, int now, bit second);
      ksb_bank_op op = new;
      op.at = now;
      op.bank = bank_of(q);
      op.id = q.id;
      op.second = second;
      bank_ops.push_back(op);
      while (bank_ops[0].at < now - BANK_OP_HISTORY) void'(bank_ops.pop_front());
    endfunction

    // Ops of other quads still queued at `at`, either the second events of the quad's half
    // or every bank op at its bank. Each queue is served at one op a cycle from acceptance.
    function int queued_at(ksb_quad q, bit by_half, int at);
      int bank = bank_of(q);
      int level = 0;
      int last = NEVER;
      int times[$];
      foreach (bank_ops[i]) begin
        ksb_bank_op op = bank_ops[i];
        if (op.at > at || op.at <= at - QUEUE_WINDOW || op.id == q.id) continue;
        if (by_half ? (op.second && op.bank / 4 == bank / 4) : op.bank == bank)
          times.push_back(op.at);
      end
      times.sort();
      foreach (times[i]) begin
        if (last != NEVER) level = level - (times[i] - last);
        if (level < 0) level = 0;
        level++;
        last = times[i];
      end
      if (last != NEVER) level = level - (at - last);
      return level < 0 ? 0 : level;
    endfunction

    // The bound does not hold while more than one op is queued ahead in either count
    function bit queued_behind(ksb_quad q, int start);
      return queued_at(q, 1, start) > QUEUE_LIMIT || queued_at(q, 0, start) > QUEUE_LIMIT;
    endfunction

    function bit at_head(ksb_quad q);
      if (!members.exists(q.position)) return 1;
      foreach (members[q.position][i]) begin
        ksb_quad older = quads[members[q.position][i]];
        if (older.id < q.id && (older.coverage & q.coverage) != 0) return 0;
      end
      return 1;
    endfunction

    // Start cycle from the retire history at the quad's pixels
    function int start_of(ksb_quad q, bit on_link, output bit uncertain);
      int start = q.later;
      uncertain = 0;
      for (int p = 0; p < 4; p++)
        if (q.coverage[p]) begin
          int key = q.position * 4 + p;
          if (last_release_at.exists(key) && last_release_at[key] > start) start = last_release_at[key];
          if (silent_frontier.exists(key) && silent_frontier[key] > start) start = silent_frontier[key];
          if (pixel_uncertain.exists(key) && pixel_uncertain[key]) uncertain = 1;
        end
      if (on_link && release_accepted_last > start) start = release_accepted_last;
      return start;
    endfunction

    // A silent quad at head has retired by its start plus the bound
    function void resolve_silent(int now);
      int kept[$];
      foreach (both_quads[i]) begin
        ksb_quad q = quads[both_quads[i]];
        bit uncertain;
        if (q.retired != NONE || q.id < first_id) continue;
        if (at_head(q) && (q.coverage & q.pass & ~mandatory_kills(q, q.later)) == 0 &&
            start_of(q, 0, uncertain) + LATENCY_BOUND <= now)
          retire_quad(q, now, 1, now);
        else
          kept.push_back(q.id);
      end
      both_quads = kept;
    endfunction

    // Silent slots in the order they retired. The block frees such a slot only after every
    // release taken ahead of it has been accepted, and at one a cycle at worst, since an
    // accepted release can hold the other free lane.
    function bit release_owed_before(int retired);
      foreach (members[key])
        foreach (members[key][i]) begin
          ksb_quad r = quads[members[key][i]];
          if (r.both && r.later < retired && (r.coverage & r.pass & ~mandatory_kills(r, r.later)) != 0)
            return 1;
        end
      return 0;
    endfunction

    function void free_silent_slots(int now);
      while (silent_waiting.size() != 0) begin
        ksb_quad s = quads[silent_waiting[0]];
        if (release_owed_before(s.retired)) break;
        silent_drain = (silent_drain > now ? silent_drain : now) + 1;
        if (slot_owner[s.slot] == NONE && slot_last_owner[s.slot] == s.id) slot_reusable[s.slot] = silent_drain;
        void'(silent_waiting.pop_front());
      end
    endfunction

    function void add_both(int id);
      int at = both_quads.size();
      while (at > 0 && both_quads[at - 1] > id) at--;
      both_quads.insert(at, id);
    endfunction

    function bit intake_may_stall();
      foreach (pending_return[i]) begin
        ksb_quad q = quads[pending_return[i]];
        for (int p = 0; p < 4; p++)
          if (q.coverage[p] && possible_pending.exists(q.position * 4 + p) &&
              possible_pending[q.position * 4 + p] >= 16)
            return 1;
      end
      return 0;
    endfunction

    // Kills on a quad: those that must act and those that may
    function bit [3:0] mandatory_kills(ksb_quad q, int last_cycle);
      bit [3:0] mask = 0;
      foreach (q.kill_mask[i])
        if (q.kill_cycle[i] <= last_cycle) mask |= q.kill_mask[i];
      return mask;
    endfunction

    function bit [15:0] reachable_unions(ksb_quad q, int from_cycle, int to_cycle);
      bit [15:0] reach = 16'h0001;
      foreach (q.kill_mask[i])
        if (q.kill_cycle[i] > from_cycle && q.kill_cycle[i] < to_cycle)
          for (int u = 0; u < 16; u++)
            if (reach[u]) reach[u | q.kill_mask[i]] = 1;
      return reach;
    endfunction

    function bit [3:0] optional_kills(ksb_quad q, int from_cycle, int to_cycle);
      bit [3:0] mask = 0;
      foreach (q.kill_mask[i])
        if (q.kill_cycle[i] > from_cycle && q.kill_cycle[i] < to_cycle) mask |= q.kill_mask[i];
      return mask;
    endfunction

    function void remove_member(ksb_quad q);
      int key = q.position;
      for (int i = 0; i < members[key].size(); i++)
        if (members[key][i] == q.id) begin
          members[key].delete(i);
          break;
        end
      if (members[key].size() == 0) members.delete(key);
      for (int p = 0; p < 4; p++)
        if (q.coverage[p]) possible_pending[key * 4 + p]--;
    endfunction

    function void retire_quad(ksb_quad q, int now, bit silent, int high);
      q.retired = now;
      q.silent = silent;

      // A silent retire moves the pixels' frontier; if its own bound may not hold, younger quads are not judged
      if (silent) begin
        bit uncertain;
        q.start = start_of(q, 0, uncertain);
        q.uncertain = uncertain || queued_behind(q, q.start);
        for (int p = 0; p < 4; p++)
          if (q.coverage[p]) begin
            int key = q.position * 4 + p;
            if (!silent_frontier.exists(key) || silent_frontier[key] < q.start + LATENCY_BOUND)
              silent_frontier[key] = q.start + LATENCY_BOUND;
            if (q.uncertain) pixel_uncertain[key] = 1;
          end
      end

      remove_member(q);
      if (q.slot != NONE && slot_owner[q.slot] == q.id) begin
        slot_owner[q.slot] = NONE;
        slot_freed[q.slot] = now;
        slot_reusable[q.slot] = now;
        slot_last_owner[q.slot] = q.id;
        if (silent && (silent_waiting.size() != 0 || release_owed_before(now))) begin
          slot_reusable[q.slot] = FOREVER;
          silent_waiting.push_back(q.id);
        end
      end
      holders--;
      count_event(REG_RETIRE_COUNT, q.later + 1, high, 0);
      if (silent) silent_retires++;
    endfunction

    // A quad that has not released must have retired silently by `bound`, after every older quad
    function bit infer_retired(int id, int bound, output int blocker);
      ksb_quad q = quads[id];
      int key = q.position;
      blocker = NONE;
      if (q.retired != NONE) return 1;
      if (q.accepted == NONE || !q.both || q.later >= bound) begin
        blocker = id;
        return 0;
      end
      if ((q.coverage & q.pass & ~mandatory_kills(q, q.later) &
           ~optional_kills(q, q.later, bound)) != 0) begin
        blocker = id;
        return 0;
      end
      if (!older_retired(q, bound, blocker)) return 0;
      retire_quad(q, cycle, 1, cycle);
      return 1;
    endfunction

    function bit older_retired(ksb_quad q, int bound, output int blocker);
      int key = q.position;
      int older[$];
      blocker = NONE;
      if (!members.exists(key)) return 1;
      foreach (members[key][i])
        if (members[key][i] < q.id && (quads[members[key][i]].coverage & q.coverage) != 0)
          older.push_back(members[key][i]);
      foreach (older[i])
        if (!infer_retired(older[i], bound, blocker)) return 0;
      return 1;
    endfunction

    // Quads that surely still hold their slot: an event missing, or a write still owed
    function int definite_holders();
      int count = 0;
      foreach (members[key])
        foreach (members[key][i]) begin
          ksb_quad q = quads[members[key][i]];
          bit holds;
          if (q.accepted == NONE) continue;
          holds = !q.both || (q.coverage & q.pass & ~mandatory_kills(q, q.later) &
                              ~optional_kills(q, q.later, FOREVER)) != 0;
          count = count + holds;
        end
      return count;
    endfunction

    // Quads that surely waited for head at `at` since a second event after `after`
    function int definite_waiting(int at, int after);
      int count = 0;
      foreach (members[key]) begin
        bit [3:0] blocked;
        blocked = 0;
        foreach (members[key][i]) begin
          ksb_quad q = quads[members[key][i]];
          bit complete;
          complete = q.latez != NONE && q.latez <= at && q.completed != NONE && q.completed <= at;
          if (q.accepted == NONE || q.accepted > at) continue;
          if (complete && (q.coverage & blocked) != 0) begin
            if (q.later > after && q.later <= at - PARK_SETTLE) count++;
            blocked |= q.coverage;
          end else if (!complete) begin
            blocked |= q.coverage;
          end
        end
      end
      return count;
    endfunction

    // Quad intake
    function void on_accept(int id, int now);
      ksb_quad q = quads[id];
      int key = q.position;
      if (holders >= SLOTS) begin
        int certain = definite_holders();
        if (certain >= SLOTS)
          fail($sformatf("%s accepted while %0d quads hold their slots", describe(id), certain));
      end
      if (intake_off_since != NONE && now > intake_off_since)
        fail($sformatf("%s accepted while CONTROL.intake_enable is 0", describe(id)));
      q.accepted = now;
      pending_return.push_back(id);
      members[key].push_back(id);
      for (int p = 0; p < 4; p++)
        if (q.coverage[p]) begin
          if (!possible_pending.exists(key * 4 + p)) possible_pending[key * 4 + p] = 0;
          possible_pending[key * 4 + p]++;
        end
      holders++;
      count_event(REG_QUAD_COUNT, now, now + COUNT_LAG, 0);
    endfunction

    // Slot return
    function void on_return(int slot, int now);
      ksb_quad q;
      int id;
      int blocker;
      int group;
      int free_slots;
      if (pending_return.size() == 0) begin
        fail($sformatf("slot %0d returned with no accepted quad waiting for its slot", slot));
        return;
      end
      id = pending_return.pop_front();
      q = quads[id];
      q.returned = now;
      q.slot = slot;

      // Previous owner gone, and its release taken
      if (slot_owner[slot] != NONE) begin
        int previous = slot_owner[slot];
        if (!infer_retired(previous, now, blocker)) begin
          if (offer_slot == slot)
            fail($sformatf("slot %0d returned for quad %0d while the release of %s, offered in cycle %0d, is not yet taken",
                           slot, id, describe(previous), offer_cycle));
          else
            fail($sformatf("slot %0d returned for quad %0d while %s is still in flight, held by %s",
                           slot, id, history(previous), history(blocker)));
        end
      end

      // Slot group rule
      group = slot % 4;
      if (group != q.warp[1:0]) begin
        free_slots = 0;
        for (int s = q.warp[1:0]; s < SLOTS; s += 4)
          if (s / (SLOTS / 2) == slot / (SLOTS / 2) && slot_owner[s] == NONE && slot_reusable[s] <= q.accepted - FREE_LAG) free_slots++;
        if (free_slots > 0)
          fail($sformatf("quad %0d with warp %h got slot %0d of group %0d while group %0d had %0d free slots",
                         id, q.warp, slot, group, q.warp[1:0], free_slots));
      end

      // At most 15 tickets pending at a pixel
      for (int p = 0; p < 4; p++)
        if (q.coverage[p]) begin
          int open = 0;
          foreach (members[q.position][i]) begin
            ksb_quad older = quads[members[q.position][i]];
            if (older.id < id && older.coverage[p] && !older.both) open++;
          end
          if (open >= 15)
            fail($sformatf("%s got its ticket at pixel %0d behind %0d pending quads", describe(id), p, open));
        end

      check_tiles(q);

      // A query accepted in this cycle still names the slot's earlier owner
      foreach (queries[i])
        if (queries[i].accepted == now)
          for (int lane = 0; lane < 4; lane++)
            if (queries[i].data[10 * lane + 9] && queries[i].data[10 * lane +: 9] == slot &&
                queries[i].owner[lane] == NONE)
              queries[i].free[lane] = 1;

      slot_owner[slot] = id;
    endfunction

    // A tag needs a tile with no pending quad
    function void check_tiles(ksb_quad q);
      int tags[int];
      int busy[int];
      foreach (members[key]) tags[((key >> 15) << 9) | ((key >> 3) & 'h1ff)] = 1;
      if (tags.num() <= 16) return;
      foreach (members[key])
        foreach (members[key][i]) begin
          ksb_quad other = quads[members[key][i]];
          if (other.returned != NONE && other.returned < q.accepted && !other.both &&
              other.tag != q.tag)
            busy[other.tag] = 1;
        end
      if (busy.num() >= 16)
        fail($sformatf("%s started while 16 other tiles held pending quads", describe(q.id)));
    endfunction

    // Late-z results
    function void on_latez(bit [31:0] data, int now);
      int slot = data[8:0];
      int owner = slot_owner[slot];
      ksb_quad q;
      if (owner == NONE) begin
        error_event(0, now, slot_freed[slot] <= now - FREE_LAG && pending_return.size() == 0);
        count_event(REG_LATEZ_COUNT, now, now + COUNT_LAG, 0);
        return;
      end
      q = quads[owner];
      if (q.latez != NONE) begin
        if (offer_slot == slot) begin
          // Its release is offered, so the quad has retired
          error_event(0, now, 1);
        end else if (q.completed == NONE) begin
          error_event(1, now, 1);
        end else begin
          error_event(0, now, 0);
          error_event(1, now, 0);
        end
        count_event(REG_LATEZ_COUNT, now, now + COUNT_LAG, 0);
        return;
      end
      q.latez = now;
      q.pass = data[12:9];
      q.opaque = data[13];
      count_event(REG_LATEZ_COUNT, now, now + COUNT_LAG, 0);
      if (q.completed != NONE) begin
        q.both = 1;
        q.later = now;
        add_both(q.id);
        note_bank_op(q, now, 1);
      end else if (q.opaque && (q.coverage & q.pass) != 0) begin
        note_bank_op(q, now, 0);
      end

      // Kill older quads at the pixels that passed
      if (q.opaque && (q.coverage & q.pass) != 0) begin
        bit [3:0] mask = q.coverage & q.pass;
        foreach (members[q.position][i]) begin
          ksb_quad older = quads[members[q.position][i]];
          if (older.id < q.id && (older.coverage & mask) != 0) begin
            older.kill_mask.push_back(older.coverage & mask);
            older.kill_cycle.push_back(now);
          end
        end
      end
    endfunction

    // Completions
    function void on_complete(bit [8:0] slot, int now);
      int owner = slot_owner[slot];
      ksb_quad q;
      if (owner == NONE) begin
        error_event(2, now, slot_freed[slot] <= now - FREE_LAG && pending_return.size() == 0);
        return;
      end
      q = quads[owner];
      if (q.completed != NONE) begin
        if (offer_slot == slot) begin
          error_event(2, now, 1);
        end else if (q.latez == NONE) begin
          error_event(3, now, 1);
        end else begin
          error_event(2, now, 0);
          error_event(3, now, 0);
        end
        return;
      end
      q.completed = now;
      if (q.latez != NONE) begin
        q.both = 1;
        q.later = now;
        add_both(q.id);
        note_bank_op(q, now, 1);
      end
    endfunction

    // Squash queries
    function void on_query(bit [39:0] data, int now);
      ksb_query query = new;
      for (int lane = 0; lane < 4; lane++) begin
        int slot = data[10 * lane +: 9];
        query.owner[lane] = slot_owner[slot];
        query.free[lane] = slot_owner[slot] == NONE && slot_freed[slot] <= now - FREE_LAG &&
                           pending_return.size() == 0;
      end
      query.data = data;
      query.accepted = now;
      query.cutoff = settle_cutoff;
      queries.push_back(query);
      count_event(REG_SQUASH_COUNT, now, now + COUNT_LAG, 0);
    endfunction

    function void on_response(bit [15:0] live, int now);
      ksb_query query;
      bit [39:0] data;
      int accepted;
      int cutoff;
      if (queries.size() == 0) begin
        fail($sformatf("squash response %h with no query outstanding", live));
        return;
      end
      query = queries.pop_front();
      data = query.data;
      accepted = query.accepted;
      cutoff = query.cutoff;
      for (int lane = 0; lane < 4; lane++) begin
        bit [3:0] seen = live[4 * lane +: 4];
        if (!data[10 * lane + 9]) begin
          if (seen != 0)
            fail($sformatf("squash lane %0d unused but live mask %b (query of cycle %0d)", lane, seen, accepted));
        end else if (query.owner[lane] == NONE) begin
          if (query.free[lane]) begin
            if (seen != 0)
              fail($sformatf("squash lane %0d names free slot %0d but live mask %b", lane, data[10 * lane +: 9], seen));
            error_event(4, accepted, 1);
          end else begin
            error_event(4, accepted, 0);
          end
        end else begin
          ksb_quad q = quads[query.owner[lane]];
          if (q.completed != NONE && q.completed < now) begin
            error_event(4, accepted, 0);
          end else begin
            bit [3:0] must = mandatory_kills(q, cutoff);
            bit [15:0] reach = reachable_unions(q, cutoff, now);
            bit ok = 0;
            for (int u = 0; u < 16; u++)
              if (reach[u] && ((q.coverage & ~must & ~u[3:0]) == seen)) ok = 1;
            if (!ok)
              fail($sformatf("squash lane %0d for %s: live %b, allowed coverage %b minus kills %b and any of the later ones %b (query of cycle %0d)",
                             lane, describe(q.id), seen, q.coverage, must, optional_kills(q, cutoff, now), accepted));
          end
        end
      end
    endfunction

    // Write releases
    function void on_release(bit [31:0] data, int offered, int now);
      int slot = data[8:0];
      bit [3:0] write = data[12:9];
      int owner = slot_owner[slot];
      ksb_quad q;
      bit [3:0] base;
      bit [3:0] must;
      bit [15:0] reach;
      bit ok;
      int blocker;
      if (data[31:29] != 0) fail($sformatf("release %h drives reserved bits", data));
      if (write == 0) fail($sformatf("release of slot %0d with an empty write mask", slot));
      if (owner == NONE) begin
        fail($sformatf("release of slot %0d, which is not in flight", slot));
        return;
      end
      q = quads[owner];
      q.offered = offered;
      if (!q.both || q.later >= offered) begin
        fail($sformatf("release of %s offered in cycle %0d before both its events (late-z %0d, completion %0d)",
                       describe(owner), offered, q.latez, q.completed));
        return;
      end
      if (data[28:13] != q.warp)
        fail($sformatf("release of %s carries warp %h, expected %h", describe(owner), data[28:13], q.warp));

      // Per-pixel order
      if (!older_retired(q, offered, blocker))
        fail($sformatf("release of %s offered in cycle %0d before older %s (late-z %0d, completion %0d)",
                       describe(owner), offered, describe(blocker), quads[blocker].latez, quads[blocker].completed));

      // Write mask
      base = q.coverage & q.pass;
      must = mandatory_kills(q, q.later);
      reach = reachable_unions(q, q.later, offered);
      ok = 0;
      for (int u = 0; u < 16; u++)
        if (reach[u] && ((base & ~must & ~u[3:0]) == write)) ok = 1;
      if (!ok)
        fail($sformatf("release of %s writes %b, allowed coverage&pass %b minus kills %b and any of the later ones %b",
                       describe(owner), write, base, must, optional_kills(q, q.later, offered)));

      // Latency from the start cycle to the offer
      q.start = start_of(q, 1, q.uncertain);
      q.latency = offered - q.start;
      q.queued = queued_behind(q, q.start);
      if (!q.uncertain && !q.queued && !q.unbounded) begin
        if (q.latency > LATENCY_BOUND)
          fail($sformatf("release of %s offered in cycle %0d took %0d cycles from its start in cycle %0d (second event %0d), bound is %0d",
                         describe(owner), offered, q.latency, q.start, q.later, LATENCY_BOUND));
        if (q.latency > checked_max) checked_max = q.latency;
        checked_count = checked_count + 1;
      end
      // The requirements' own measure, with no conflict rule and no wait for the
      // release ahead: from the completion of a quad whose late-z result came
      // first and which was at head when the completion was accepted
      if (q.latez != NONE && q.latez <= q.completed && q.later == q.completed) begin
        bit head_uncertain;
        int from_completion;
        if (start_of(q, 0, head_uncertain) == q.completed && !head_uncertain) begin
          from_completion = offered - q.completed;
          from_completion_count++;
          if (from_completion > LATENCY_BOUND) begin
            from_completion_over++;
            if (from_completion_over <= 20)
              $display("INFO release of %s offered in cycle %0d, %0d cycles after its completion (late-z %0d, interface start %0d)",
                       describe(q.id), offered, from_completion, q.latez, q.start);
          end
          if (from_completion > from_completion_max) from_completion_max = from_completion;
        end
      end
      if (q.exact_latency != NONE && q.latency != q.exact_latency)
        fail($sformatf("release of %s took %0d cycles from its second event in cycle %0d, expected exactly %0d",
                       describe(owner), q.latency, q.later, q.exact_latency));
      if (q.measure != MEASURE_NONE) begin
        if (q.uncertain) begin
          latency_skipped++;
        end else if (q.queued) begin
          latency_queued++;
        end else if (q.measure == MEASURE_BOUND) begin
          latency_count++;
          if (q.latency > latency_max) latency_max = q.latency;
          if (q.latency > LATENCY_BOUND)
            fail($sformatf("release of %s took %0d cycles in a directed case, bound is %0d", describe(owner), q.latency, LATENCY_BOUND));
        end else begin
          parked_latency_count++;
          if (q.latency > parked_latency_max) parked_latency_max = q.latency;
        end
      end

      for (int p = 0; p < 4; p++)
        if (q.coverage[p]) begin
          last_release_at[q.position * 4 + p] = now;
          pixel_uncertain[q.position * 4 + p] = 0;
        end
      release_accepted_last = now;
      q.released = 1;
      q.write_mask = write;
      releases++;
      retire_quad(q, now, 0, offered);
      count_event(REG_RELEASE_COUNT, offered, now + COUNT_LAG, 0);
    endfunction

    // Every quad still in flight must be able to have retired silently
    function void audit(int now);
      int blocker;
      int keys[$];
      if (pending_return.size() != 0)
        fail($sformatf("%0d accepted quads never got their slot, first %s", pending_return.size(),
                       describe(pending_return[0])));
      if (queries.size() != 0)
        fail($sformatf("%0d squash queries never answered", queries.size()));
      foreach (members[key]) keys.push_back(key);
      foreach (keys[k])
        while (members.exists(keys[k])) begin
          int id = members[keys[k]][0];
          if (!infer_retired(id, now, blocker)) begin
            fail($sformatf("%s never released (late-z %0d, completion %0d)", describe(blocker),
                           quads[blocker].latez, quads[blocker].completed));
            remove_member(quads[blocker]);
            quads[blocker].retired = now;
          end
        end
    endfunction

    // Quads that must still release
    function int must_release(int now);
      int count = 0;
      foreach (members[key])
        foreach (members[key][i]) begin
          ksb_quad q = quads[members[key][i]];
          if (!q.both ||
              (q.coverage & q.pass & ~mandatory_kills(q, q.later) & ~optional_kills(q, q.later, now)) != 0)
            count++;
        end
      return count;
    endfunction

    // Register writes
    function void on_write(int address, bit [31:0] data, int low, int high, bit certain);
      if (address == REG_CONTROL) begin
        control_value = data[0];
        control_unknown = !certain;
        intake_off_since = (certain && !data[0]) ? high : NONE;
      end else if (address == REG_ERROR) begin
        for (int b = 0; b < 5; b++)
          if (data[b]) begin
            error_clear_low[b] = low;
            error_clear_high[b] = high;
            error_unknown[b] = !certain;
          end
      end else if (address >= REG_QUAD_COUNT && address <= REG_PARK_COUNT) begin
        counter_base[address] = data;
        counter_write_low[address] = low;
        counter_write_high[address] = high;
        counter_unknown[address] = !certain;
      end
    endfunction

    // A CONTROL write is on its way: intake may come back on
    function void control_write_started();
      intake_off_since = NONE;
    endfunction

    function bit counter_in_range(bit [31:0] value, longint low, longint high);
      bit [31:0] offset = value - low[31:0];
      return offset <= high - low;
    endfunction

    function void check_counter(int address, bit [31:0] value, int low, int high, string name);
      longint definite = 0;
      longint possible = 0;
      int written_low = counter_write_low[address];
      int written_high = counter_write_high[address];
      if (counter_unknown[address]) return;
      if (address == REG_RETIRE_COUNT) begin
        foreach (counter_events[i]) begin
          ksb_event_window w = counter_events[i];
          if (w.counter != address) continue;
          if (w.low > written_high && w.high + COUNT_LAG <= low) definite++;
          if (w.high + COUNT_LAG > written_low && w.low <= high) possible++;
        end
        for (int id = first_id; id < quads.size(); id++)
          if (quads[id].accepted != NONE && quads[id].retired == NONE && quads[id].both &&
              quads[id].later < high)
            possible++;
      end else if (address == REG_STALL_COUNT) begin
        int from = written_low - COUNT_LAG < 0 ? 0 : written_low - COUNT_LAG;
        int to = high > max_cycles ? max_cycles : high;
        possible = stall_cycles[to] - stall_cycles[from];
      end else if (address == REG_PARK_COUNT) begin
        // Quads can be counted again on every retest, so only the floor is known
        definite = definite_waiting(low, written_high) - BUFFER_ENTRIES;
        if (definite < 0) definite = 0;
        possible = definite + 'h7FFF_FFFF;
      end else begin
        foreach (counter_events[i]) begin
          ksb_event_window w = counter_events[i];
          if (w.counter != address) continue;
          if (!w.optional && w.low > written_high && w.high <= low) definite++;
          if (w.high > written_low && w.low <= high) possible++;
        end
      end
      if (!counter_in_range(value, counter_base[address] + definite, counter_base[address] + possible))
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value,
                       counter_base[address] + definite, counter_base[address] + possible));
    endfunction

    function void check_status(bit [31:0] value, int low, int high);
      int in_flight_low = 0;
      int in_flight_high = 0;
      int waiting_possible = 0;
      int tiles_low[int];
      int tiles_high[int];
      int in_flight;
      int waiting;
      int tiles;
      if (value[0] !== 1) fail($sformatf("STATUS %h: ready is 0 after the sweep", value));
      if (value[31:22] != 0) fail($sformatf("STATUS %h drives reserved bits", value));
      for (int id = first_id; id < quads.size(); id++) begin
        ksb_quad q = quads[id];
        int gone = q.released ? q.offered : q.retired;
        if (q.accepted == NONE) continue;
        if (q.accepted + COUNT_LAG <= low && !(q.latez != NONE && q.latez <= high && q.completed != NONE && q.completed <= high)) begin
          in_flight_low++;
          if (q.returned != NONE) tiles_low[q.tag] = 1;
        end
        if (q.accepted <= high && !(gone != NONE && gone + COUNT_LAG <= low)) begin
          in_flight_high++;
          tiles_high[q.tag] = 1;
          if (q.both && q.later <= high) waiting_possible++;
        end
      end
      in_flight = value[10:1];
      waiting = value[16:11];
      tiles = value[21:17];
      if (in_flight < in_flight_low || in_flight > in_flight_high)
        fail($sformatf("STATUS quads in flight %0d, expected %0d to %0d", in_flight, in_flight_low, in_flight_high));
      if (waiting > waiting_possible)
        fail($sformatf("STATUS waiting quads %0d, at most %0d can wait", waiting, waiting_possible));
      if (tiles < tiles_low.num() || tiles > tiles_high.num())
        fail($sformatf("STATUS busy tiles %0d, expected %0d to %0d", tiles, tiles_low.num(), tiles_high.num()));
    endfunction

    function void check_error(bit [31:0] value, int low, int high);
      if (value[31:5] != 0) fail($sformatf("ERROR %h drives reserved bits", value));
      for (int b = 0; b < 5; b++) begin
        bit definite = 0;
        bit possible = 0;
        if (error_unknown[b]) continue;
        foreach (error_events[i]) begin
          int at = error_events[i].at;
          if (error_events[i].index != b) continue;
          if (error_events[i].definite && at > error_clear_high[b] && at + COUNT_LAG <= low) definite = 1;
          if (at + COUNT_LAG > error_clear_low[b] && at <= high) possible = 1;
        end
        if (definite && !value[b]) fail($sformatf("ERROR bit %0d is 0 after its error", b));
        if (!possible && value[b]) fail($sformatf("ERROR bit %0d is 1 with no error to set it", b));
      end
    endfunction

    // Register reads; `low` and `high` bound the core cycle of the access
    function void check_read(int address, bit [31:0] value, int low, int high, bit reset_overlap);
      if (address == REG_ID) begin
        if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
        return;
      end
      if (address > REG_PARK_COUNT) begin
        if (value != 0) fail($sformatf("unused register %0d reads %h", address, value));
        return;
      end
      if (reset_overlap) return;
      case (address)
        REG_CONTROL:
          if (!control_unknown && value != {31'b0, control_value})
            fail($sformatf("CONTROL reads %h, expected %h", value, control_value));
        REG_STATUS: check_status(value, low, high);
        REG_ERROR: check_error(value, low, high);
        REG_QUAD_COUNT: check_counter(address, value, low, high, "QUAD_COUNT");
        REG_RETIRE_COUNT: check_counter(address, value, low, high, "RETIRE_COUNT");
        REG_RELEASE_COUNT: check_counter(address, value, low, high, "RELEASE_COUNT");
        REG_LATEZ_COUNT: check_counter(address, value, low, high, "LATEZ_COUNT");
        REG_SQUASH_COUNT: check_counter(address, value, low, high, "SQUASH_COUNT");
        REG_STALL_COUNT: check_counter(address, value, low, high, "STALL_COUNT");
        REG_PARK_COUNT: check_counter(address, value, low, high, "PARK_COUNT");
        default: ;
      endcase
    endfunction

  endclass

endpackage
