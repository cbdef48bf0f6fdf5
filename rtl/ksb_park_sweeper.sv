// Parked slots and their round-robin sweeper.
// A slot lands here when the reorder buffer and its word's field are both
// taken. The sweeper keeps a slot pointer and offers the next parked slot at
// or after it, so every parked slot is retested within one pass. When the
// sweeper has made no progress for AGE_LIMIT cycles it asks for priority.
module ksb_park_sweeper
  import ksb_pkg::*;
#(
  parameter int AGE_LIMIT = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         clock_gate_test,

  input  logic [1:0]   park_set,
  input  slot_t [1:0]  park_slot,

  output logic         pick_valid,
  output slot_t        pick_slot,
  input  logic         pick_take,

  input  logic         busy,
  input  logic         progress,
  output logic         urgent
);

  localparam int ROWS = SLOTS / 16;

  logic [SLOTS-1:0] parked;
  slot_t pointer;
  logic [15:0] row_bits;
  logic [15:0] masked;
  logic [3:0] column;
  logic [6:0] age;

  // Next parked slot at or after the pointer, within the pointer's row
  assign row_bits = parked[pointer[8:4]*16+:16];
  assign masked = row_bits & ~((16'd1 << pointer[3:0]) - 16'd1);

  always_comb begin
    column = '0;
    for (int c = 15; c >= 0; c--) begin
      if (masked[c]) begin
        column = 4'(c);
      end
    end
  end

  assign pick_valid = masked != 16'd0;
  assign pick_slot = {pointer[8:4], column};

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (pick_take) begin
      pointer <= pick_slot + 9'd1;
    end else if (!pick_valid && (parked != '0)) begin
      pointer <= {pointer[8:4] + 5'd1, 4'd0};
    end
  end

  // Parked vector
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_enable;
    logic row_clock;

    assign row_enable = reset
      | (park_set[0] & (park_slot[0][8:4] == 5'(row)))
      | (park_set[1] & (park_slot[1][8:4] == 5'(row)))
      | (pick_take & (pointer[8:4] == 5'(row)));

    ksb_clock_gate gate (
      .clk(clk),
      .enable(row_enable),
      .test_enable(clock_gate_test),
      .gclk(row_clock)
    );

    logic [15:0] row_parked;

    assign parked[row*16+:16] = row_parked;

    for (genvar column_index = 0; column_index < 16; column_index++) begin : g_slot
      localparam slot_t SLOT = slot_t'(row * 16 + column_index);

      always_ff @(posedge row_clock) begin
        if (reset) begin
          row_parked[column_index] <= 1'b0;
        end else if ((park_set[0] & (park_slot[0] == SLOT)) | (park_set[1] & (park_slot[1] == SLOT))) begin
          row_parked[column_index] <= 1'b1;
        end else if (pick_take & (pick_slot == SLOT)) begin
          row_parked[column_index] <= 1'b0;
        end
      end
    end
  end

  // Age of the oldest pending sweep step
  always_ff @(posedge clk) begin
    if (reset | progress | ~(busy | pick_valid)) begin
      age <= '0;
    end else if (!urgent) begin
      age <= age + 7'd1;
    end
  end

  assign urgent = age >= 7'(AGE_LIMIT);

endmodule
