// Slot records in four SRAMs, one per slot group, with read and write arbitration.
// The event stage gets its read port first, then woken retests of the two
// halves, the half that lost last time first, then squash lookups. A squash
// lookup marked urgent goes ahead of the woken retests, in a cycle in which
// the event stage sends no read to its SRAM. A late-z pass
// write goes first at the write port, and an intake record that meets one in
// its group waits in that group's held record and is written at the next free
// cycle, so intake keeps one record a cycle. Reads and pass writes of a held
// slot use the held record.
module ksb_slot_table
  import ksb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic [1:0]          event_read_valid,
  input  slot_t [1:0]         event_read_slot,

  input  logic [1:0]          wake_read_valid,
  input  slot_t [1:0]         wake_read_slot,
  output logic [1:0]          wake_read_gnt,

  input  logic [3:0]          squash_read_valid,
  input  word_t [3:0]         squash_read_index,
  output logic [3:0]          squash_read_gnt,
  input  logic [3:0]          squash_read_urgent,

  output slot_record_t [3:0]  read_data,

  input  logic                pass_write_valid,
  input  slot_t               pass_write_slot,
  input  pixel_mask_t         pass_write_pass,

  input  logic                rec_wr_valid,
  output logic                rec_wr_ready,
  input  slot_t               rec_wr_slot,
  input  slot_record_t        rec_wr_data
);

  logic [3:0] read_enable;
  word_t [3:0] read_addr;
  logic [3:0] write_enable;
  word_t [3:0] write_addr;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;
  logic [3:0][1:0] wake_gnt_group;
  logic wake_first;
  logic wake_first_next;
  slot_record_t pass_record;

  logic [3:0] held_valid;
  word_t [3:0] held_index;
  slot_record_t [3:0] held_record;

  assign rec_wr_ready = ~held_valid[rec_wr_slot[1:0]];

  always_comb begin
    pass_record = '0;
    pass_record.pass = pass_write_pass;
  end

  for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_group
    logic event_hit0;
    logic event_hit1;
    logic [1:0] wake_hit;
    logic wake_pick;
    logic pass_hit;
    logic pass_on_held;
    logic pass_to_sram;
    logic record_hit;
    logic bypass;
    slot_record_t held_merged;
    slot_record_t sram_data;

    assign event_hit0 = event_read_valid[0] & (event_read_slot[0][1:0] == group);
    assign event_hit1 = event_read_valid[1] & (event_read_slot[1][1:0] == group);
    assign wake_hit[0] = wake_read_valid[0] & (wake_read_slot[0][1:0] == group);
    assign wake_hit[1] = wake_read_valid[1] & (wake_read_slot[1][1:0] == group);
    assign wake_pick = wake_hit[wake_first] ? wake_first : ~wake_first;

    // Read arbitration
    always_comb begin
      read_enable[group] = 1'b1;
      wake_gnt_group[group] = '0;
      squash_read_gnt[group] = 1'b0;
      if (event_hit0) begin
        read_addr[group] = event_read_slot[0][8:2];
      end else if (event_hit1) begin
        read_addr[group] = event_read_slot[1][8:2];
      end else if (squash_read_urgent[group]) begin
        read_addr[group] = squash_read_index[group];
        squash_read_gnt[group] = 1'b1;
      end else if (|wake_hit) begin
        read_addr[group] = wake_read_slot[wake_pick][8:2];
        wake_gnt_group[group][wake_pick] = 1'b1;
      end else if (squash_read_valid[group]) begin
        read_addr[group] = squash_read_index[group];
        squash_read_gnt[group] = 1'b1;
      end else begin
        read_addr[group] = '0;
        read_enable[group] = 1'b0;
      end
    end

    // Write sources
    assign pass_hit = pass_write_valid & (pass_write_slot[1:0] == group);
    assign pass_on_held = pass_hit & held_valid[group] & (pass_write_slot[8:2] == held_index[group]);
    assign pass_to_sram = pass_hit & ~pass_on_held;
    assign record_hit = rec_wr_valid & ~held_valid[group] & (rec_wr_slot[1:0] == group);

    always_comb begin
      held_merged = held_record[group];
      if (pass_on_held) begin
        held_merged.pass = pass_write_pass;
      end
    end

    // Write arbitration
    always_comb begin
      write_enable[group] = 1'b1;
      write_mask[group] = '1;
      if (pass_to_sram) begin
        write_addr[group] = pass_write_slot[8:2];
        write_data[group] = pass_record;
        write_mask[group] = RECORD_PASS_MASK;
      end else if (held_valid[group]) begin
        write_addr[group] = held_index[group];
        write_data[group] = held_merged;
      end else begin
        write_enable[group] = record_hit;
        write_addr[group] = rec_wr_slot[8:2];
        write_data[group] = rec_wr_data;
      end
    end

    // Held record
    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid[group] <= 1'b0;
      end else begin
        held_valid[group] <= pass_to_sram & (held_valid[group] | record_hit);
      end
    end

    always_ff @(posedge clk) begin
      if (record_hit & pass_hit) begin
        held_index[group] <= rec_wr_slot[8:2];
        held_record[group] <= rec_wr_data;
      end
    end

    // A read of the held slot takes the held record. The held record can't be
    // replaced at the edge after such a read, so it is good in the cycle after
    // the read, which is the only cycle in which every reader uses read data.
    always_ff @(posedge clk) begin
      if (reset) begin
        bypass <= 1'b0;
      end else if (read_enable[group]) begin
        bypass <= held_valid[group] & (read_addr[group] == held_index[group]);
      end
    end

    sram_1r1w_128x64 sram (
      .clk(clk),
      .read_enable(read_enable[group]),
      .read_addr(read_addr[group]),
      .read_data(sram_data),
      .write_enable(write_enable[group]),
      .write_addr(write_addr[group]),
      .write_data(write_data[group]),
      .write_mask(write_mask[group])
    );

    assign read_data[group] = bypass ? held_record[group] : sram_data;
  end

  always_comb begin
    wake_read_gnt = '0;
    for (int group = 0; group < SLOT_GROUPS; group++) begin
      wake_read_gnt = wake_read_gnt | wake_gnt_group[group];
    end
  end

  // Two woken reads that meet in one SRAM take turns, and so do two that
  // both lost to event reads
  always_comb begin
    case ({wake_read_valid[1] & ~wake_read_gnt[1], wake_read_valid[0] & ~wake_read_gnt[0]})
      2'b01: wake_first_next = 1'b0;
      2'b10: wake_first_next = 1'b1;
      2'b11: wake_first_next = ~wake_first;
      default: wake_first_next = wake_first;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_first <= 1'b0;
    end else begin
      wake_first <= wake_first_next;
    end
  end

endmodule
