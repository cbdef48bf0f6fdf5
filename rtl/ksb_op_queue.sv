// In-order bank op queue with two push lanes, lane 0 the older
module ksb_op_queue
  import ksb_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clock_gate_test,
  input  logic [1:0]                push,
  input  bank_op_t [1:0]            push_op,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                      head_valid,
  output bank_op_t                  head_op,
  input  logic                      pop
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  bank_op_t [DEPTH-1:0] entries;

  // Pointer update
  logic [1:0]       push_count;
  logic [PTR_W-1:0] second_ptr;

  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign second_ptr = write_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      read_ptr <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push_count);
      count <= count + ($clog2(DEPTH+1))'(push_count) - ($clog2(DEPTH+1))'(pop);
    end
  end

  // Entries. Lane 1 writes the place after lane 0 when both push.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic first_hit;
    logic second_hit;
    logic entry_clock;

    assign first_hit = push[0] & (write_ptr == PTR_W'(index));
    assign second_hit = push[1] & ((push[0] ? second_ptr : write_ptr) == PTR_W'(index));

    ksb_clock_gate gate (
      .clk(clk),
      .enable(first_hit | second_hit),
      .test_enable(clock_gate_test),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entries[index] <= second_hit ? push_op[1] : push_op[0];
    end
  end

  assign head_valid = (count != '0);
  assign head_op = entries[read_ptr];

endmodule
