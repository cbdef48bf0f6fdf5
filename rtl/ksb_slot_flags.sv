// Per-slot event flags, one row of sixteen slots behind each clock gate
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

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_enable;
    logic row_clock;

    assign row_enable = reset
      | (in_flight_set & (in_flight_slot[8:4] == 5'(row)))
      | (latez_set & (latez_set_slot[8:4] == 5'(row)))
      | (completed_set & (completed_set_slot[8:4] == 5'(row)))
      | (retire_clear[0] & (retire_clear_slot[0][8:4] == 5'(row)))
      | (retire_clear[1] & (retire_clear_slot[1][8:4] == 5'(row)));

    ksb_clock_gate gate (
      .clk(clk),
      .enable(row_enable),
      .test_enable(clock_gate_test),
      .gclk(row_clock)
    );

    logic [15:0] row_in_flight;
    logic [15:0] row_latez_done;
    logic [15:0] row_completed;

    assign in_flight[row*16+:16] = row_in_flight;
    assign latez_done[row*16+:16] = row_latez_done;
    assign completed[row*16+:16] = row_completed;

    for (genvar column = 0; column < 16; column++) begin : g_slot
      localparam slot_t SLOT = slot_t'(row * 16 + column);
      logic clear;

      // A retire clears all three flags. A slot is only returned again after
      // its retire has reached intake, so a set and a clear never meet.
      assign clear = (retire_clear[0] & (retire_clear_slot[0] == SLOT))
                   | (retire_clear[1] & (retire_clear_slot[1] == SLOT));

      always_ff @(posedge row_clock) begin
        if (reset) begin
          row_in_flight[column] <= 1'b0;
          row_latez_done[column] <= 1'b0;
          row_completed[column] <= 1'b0;
        end else begin
          if (clear) begin
            row_in_flight[column] <= 1'b0;
            row_latez_done[column] <= 1'b0;
            row_completed[column] <= 1'b0;
          end
          if (in_flight_set & (in_flight_slot == SLOT)) begin
            row_in_flight[column] <= 1'b1;
          end
          if (latez_set & (latez_set_slot == SLOT)) begin
            row_latez_done[column] <= 1'b1;
          end
          if (completed_set & (completed_set_slot == SLOT)) begin
            row_completed[column] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
