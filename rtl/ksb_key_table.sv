// Quads that failed their head test, one entry per slot. An entry holds a
// 16-bit key: the quad's bank and word, the lowest covered pixel that was not
// at head, and the quad's ticket there. Every successful retire is checked
// against the keys in the cycle of its result, and an entry whose ticket is
// now the head at its pixel is marked woken. At each pixel only one pending
// quad holds the head ticket, so a retire wakes at most four entries. A slot
// belongs to the half of the banks that holds its quad (slot bit 8), so each
// half of the table sees only the retire results of its own half. Woken
// entries leave one a cycle from each half, in slot order from a rotating
// start, for a full retest from their record.
module ksb_key_table
  import ksb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                clock_gate_test,

  input  logic [1:0]          insert_valid,
  input  slot_t [1:0]         insert_slot,
  input  wait_key_t [1:0]     insert_key,

  input  logic [1:0]          check_valid,
  input  bank_t [1:0]         check_bank,
  input  word_t [1:0]         check_word,
  input  tickets_t [1:0]      check_heads,

  output logic [1:0]          pick_valid,
  output slot_t [1:0]         pick_slot,
  input  logic [1:0]          pick_take,

  output logic [SLOT_W:0]     waiting
);

  localparam int ROWS = SLOTS / 32;

  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] woken;
  logic [1:0][ROWS-1:0] taken_row;
  logic [1:0][15:0] taken_column;
  logic [1:0] taken_valid;

  // Each half picks its lowest woken slot in the first row at or after its
  // start row. The entry taken in the last cycle clears at this edge, so it
  // is masked here. The take is registered one-hot to keep the pick out of
  // the entries' gates.
  for (genvar half = 0; half < 2; half++) begin : g_pick
    logic [SLOTS/2-1:0] eligible;
    logic [ROWS-1:0] row_woken;
    logic [ROWS-1:0] row_after;
    logic [ROWS-1:0] row_first;
    logic [ROWS-1:0] row_first_after;
    logic [ROWS-1:0] row_pick;
    logic [3:0] start_row;
    logic [3:0] pick_row;
    logic [15:0] pick_bits;
    logic [15:0] column_pick;
    logic [3:0] pick_column;

    always_comb begin
      for (int slot = 0; slot < SLOTS / 2; slot++) begin
        eligible[slot] = woken[half*(SLOTS/2) + slot]
                         & ~(taken_valid[half] & taken_row[half][slot / 16] & taken_column[half][slot % 16]);
      end
      for (int row = 0; row < ROWS; row++) begin
        row_woken[row] = eligible[row*16+:16] != 16'd0;
        row_after[row] = row_woken[row] & (4'(row) >= start_row);
      end
      row_first = row_woken & ~(row_woken - 1'b1);
      row_first_after = row_after & ~(row_after - 1'b1);
      row_pick = (row_after != '0) ? row_first_after : row_first;
      pick_row = '0;
      pick_bits = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (row_pick[row]) begin
          pick_row = pick_row | 4'(row);
        end
        pick_bits = pick_bits | (eligible[row*16+:16] & {16{row_pick[row]}});
      end
      column_pick = pick_bits & ~(pick_bits - 1'b1);
      pick_column = '0;
      for (int column = 0; column < 16; column++) begin
        if (column_pick[column]) begin
          pick_column = pick_column | 4'(column);
        end
      end
    end

    assign pick_valid[half] = row_woken != '0;
    assign pick_slot[half] = {1'(half), pick_row, pick_column};

    always_ff @(posedge clk) begin
      if (reset) begin
        start_row <= '0;
        taken_valid[half] <= 1'b0;
      end else begin
        taken_valid[half] <= pick_take[half];
        if (pick_take[half]) begin
          start_row <= pick_row + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pick_take[half]) begin
        taken_row[half] <= row_pick;
        taken_column[half] <= column_pick;
      end
    end
  end

  // Broadcast heads by pixel
  logic [3:0] check_head [2][4];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 4; p++) begin
        check_head[h][p] = check_heads[h][4*p+:4];
      end
    end
  end

  // Entries
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    localparam slot_t SLOT = slot_t'(slot);
    localparam int HALF = slot / (SLOTS / 2);

    logic insert_hit;
    logic take_hit;
    logic check_hit;
    logic state_clock;
    logic key_clock;
    wait_key_t key;

    assign insert_hit = insert_valid[HALF] & (insert_slot[HALF] == SLOT);
    assign take_hit = taken_valid[HALF] & taken_row[HALF][(slot % (SLOTS / 2)) / 16] & taken_column[HALF][slot % 16];
    assign check_hit = check_valid[HALF] & held[slot] & ~woken[slot]
      & (check_bank[HALF] == key.bank)
      & (check_word[HALF] == key.word)
      & (check_head[HALF][key.pixel] == key.ticket);

    ksb_clock_gate state_gate (
      .clk(clk),
      .enable(reset | insert_hit | take_hit | check_hit),
      .test_enable(clock_gate_test),
      .gclk(state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (reset) begin
        held[slot] <= 1'b0;
        woken[slot] <= 1'b0;
      end else begin
        held[slot] <= insert_hit | check_hit;
        woken[slot] <= check_hit;
      end
    end

    ksb_clock_gate key_gate (
      .clk(clk),
      .enable(insert_hit),
      .test_enable(clock_gate_test),
      .gclk(key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= insert_key[HALF];
    end
  end

  // Entries in use
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + (SLOT_W + 1)'(insert_valid[0]) + (SLOT_W + 1)'(insert_valid[1])
                 - (SLOT_W + 1)'(pick_take[0]) - (SLOT_W + 1)'(pick_take[1]);
    end
  end

  // Each half sees one retire result a cycle, so an insert and a broadcast
  // never meet in one half, and a slot's half is its quad's half.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int h = 0; h < 2; h++) begin
        assert (!(insert_valid[h] && check_valid[h]));
        assert (!insert_valid[h] || ((insert_slot[h][8] == h) && (insert_key[h].bank[2] == h)));
        assert (!(insert_valid[h] && held[insert_slot[h]]));
      end
    end
  end

endmodule
