// Reorder buffer of 48 quads that failed their head test.
// Each successful retire returns its word's new heads, and an entry is woken
// only when its own tickets equal those heads at every covered pixel. One
// woken entry a cycle moves into the wake register and leaves the buffer, so
// the op needs no record read.
module ksb_reorder_buffer
  import ksb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clock_gate_test,

  input  logic [1:0]           insert_valid,
  input  waiting_quad_t [1:0]  insert_quad,
  output logic [1:0]           insert_accept,

  input  logic [1:0]           check_valid,
  input  bank_t [1:0]          check_bank,
  input  word_t [1:0]          check_word,
  input  tickets_t [1:0]       check_heads,

  output logic                 wake_valid,
  output waiting_quad_t        wake_quad,
  input  logic                 wake_take,

  output logic [5:0]           waiting
);

  logic [ROB_ENTRIES-1:0] entry_valid;
  logic [ROB_ENTRIES-1:0] entry_woken;
  waiting_quad_t [ROB_ENTRIES-1:0] entry;
  logic [ROB_ENTRIES-1:0] match;
  logic [ROB_ENTRIES-1:0] insert_hit0;
  logic [ROB_ENTRIES-1:0] insert_hit1;
  logic [ROB_ENTRIES-1:0] pick_hit;
  logic first_free_found;
  logic second_free_found;
  logic [5:0] first_free;
  logic [5:0] second_free;
  logic pick_found;
  logic [5:0] pick;
  logic load;
  logic [ROB_ENTRIES-1:0] valid_next;
  logic [5:0] count_next;

  // Free entries
  always_comb begin
    first_free_found = 1'b0;
    second_free_found = 1'b0;
    first_free = '0;
    second_free = '0;
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      if (!entry_valid[e]) begin
        if (!first_free_found) begin
          first_free_found = 1'b1;
          first_free = 6'(e);
        end else if (!second_free_found) begin
          second_free_found = 1'b1;
          second_free = 6'(e);
        end
      end
    end
  end

  always_comb begin
    insert_accept[0] = insert_valid[0] & first_free_found;
    insert_accept[1] = insert_valid[1] & (insert_valid[0] ? second_free_found : first_free_found);
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      insert_hit0[e] = insert_accept[0] & (first_free == 6'(e));
      insert_hit1[e] = insert_accept[1] & ((insert_valid[0] ? second_free : first_free) == 6'(e));
    end
  end

  // Wake-up by head tickets
  always_comb begin
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      match[e] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        logic equal;
        equal = check_valid[r] & (entry[e].bank == check_bank[r]) & (entry[e].word == check_word[r]);
        for (int p = 0; p < 4; p++) begin
          if (entry[e].coverage[p] && (entry[e].tickets[4*p+:4] != check_heads[r][4*p+:4])) begin
            equal = 1'b0;
          end
        end
        match[e] = match[e] | (entry_valid[e] & equal);
      end
    end
  end

  // Pick one woken entry
  always_comb begin
    pick_found = 1'b0;
    pick = '0;
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      if (!pick_found && entry_valid[e] && entry_woken[e]) begin
        pick_found = 1'b1;
        pick = 6'(e);
      end
    end
  end

  assign load = pick_found & (~wake_valid | wake_take);

  always_comb begin
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      pick_hit[e] = load & (pick == 6'(e));
    end
  end

  assign valid_next = (entry_valid & ~pick_hit) | insert_hit0 | insert_hit1;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_woken <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_woken <= (entry_woken | match) & ~pick_hit & ~insert_hit0 & ~insert_hit1;
    end
  end

  // Entry contents
  for (genvar e = 0; e < ROB_ENTRIES; e++) begin : g_entry
    logic entry_clock;
    waiting_quad_t stored;

    assign entry[e] = stored;

    ksb_clock_gate gate (
      .clk(clk),
      .enable(reset | insert_hit0[e] | insert_hit1[e]),
      .test_enable(clock_gate_test),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (insert_hit0[e]) begin
        stored <= insert_quad[0];
      end else if (insert_hit1[e]) begin
        stored <= insert_quad[1];
      end
    end
  end

  // Wake register
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_valid <= 1'b0;
    end else if (load) begin
      wake_valid <= 1'b1;
    end else if (wake_take) begin
      wake_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wake_quad <= entry[pick];
    end
  end

  // Occupancy, counted rather than summed over the entries
  assign count_next = waiting + 6'(insert_accept[0]) + 6'(insert_accept[1]) - 6'(load);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= count_next;
    end
  end

endmodule
