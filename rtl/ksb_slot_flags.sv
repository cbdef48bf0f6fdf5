// Per-slot event flags, each behind its own clock gate
module ksb_slot_flags
  import ksb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              clock_gate_test,

  input  logic              in_flight_set,
  input  slot_t             in_flight_slot,
  input  logic              latez_set,
  input  slot_t             latez_set_slot,
  input  logic              completed_set,
  input  slot_t             completed_set_slot,
  input  logic [1:0]        retire_clear,
  input  slot_t [1:0]       retire_clear_slot,

  input  slot_t             latez_lookup_slot,
  output logic [2:0]        latez_lookup,
  input  slot_t             completed_lookup_slot,
  output logic [2:0]        completed_lookup,

  output logic [SLOTS-1:0]  in_flight
);

  localparam int ROWS = SLOTS / 16;

  logic [SLOTS-1:0] latez_done;
  logic [SLOTS-1:0] completed;

  // Lookups as {completed, latez_done, in_flight}
  assign latez_lookup = {completed[latez_lookup_slot], latez_done[latez_lookup_slot], in_flight[latez_lookup_slot]};
  assign completed_lookup = {completed[completed_lookup_slot], latez_done[completed_lookup_slot], in_flight[completed_lookup_slot]};

  // Sets qualified with the reset once, ahead of the slot decode
  logic in_flight_load;
  logic latez_load;
  logic completed_load;

  assign in_flight_load = in_flight_set & ~reset;
  assign latez_load = latez_set & ~reset;
  assign completed_load = completed_set & ~reset;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [15:0] row_in_flight;
    logic [15:0] row_latez_done;
    logic [15:0] row_completed;

    assign in_flight[row*16+:16] = row_in_flight;
    assign latez_done[row*16+:16] = row_latez_done;
    assign completed[row*16+:16] = row_completed;

    for (genvar column = 0; column < 16; column++) begin : g_slot
      localparam slot_t SLOT = slot_t'(row * 16 + column);
      logic clear;
      logic in_flight_hit;
      logic latez_hit;
      logic completed_hit;
      logic in_flight_clock;
      logic latez_clock;
      logic completed_clock;

      // A retire clears all three flags. A slot is only returned again after
      // its retire has reached intake, so a set and a clear never meet.
      assign clear = (retire_clear[0] & (retire_clear_slot[0] == SLOT))
                   | (retire_clear[1] & (retire_clear_slot[1] == SLOT));
      assign in_flight_hit = in_flight_load & (in_flight_slot == SLOT);
      assign latez_hit = latez_load & (latez_set_slot == SLOT);
      assign completed_hit = completed_load & (completed_set_slot == SLOT);

      // One gate a flag, open for its set, the clear and the reset. A set
      // wins over a clear, and the reset over both.
      ksb_clock_gate in_flight_gate (
        .clk(clk),
        .enable(reset | clear | in_flight_hit),
        .test_enable(clock_gate_test),
        .gclk(in_flight_clock)
      );

      ksb_clock_gate latez_gate (
        .clk(clk),
        .enable(reset | clear | latez_hit),
        .test_enable(clock_gate_test),
        .gclk(latez_clock)
      );

      ksb_clock_gate completed_gate (
        .clk(clk),
        .enable(reset | clear | completed_hit),
        .test_enable(clock_gate_test),
        .gclk(completed_clock)
      );

      always_ff @(posedge in_flight_clock) begin
        row_in_flight[column] <= in_flight_hit;
      end

      always_ff @(posedge latez_clock) begin
        row_latez_done[column] <= latez_hit;
      end

      always_ff @(posedge completed_clock) begin
        row_completed[column] <= completed_hit;
      end
    end
  end

endmodule
