// Reset synchronizer with asynchronous assertion at the pin
module ksb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_next
);

  logic [1:0] clear_n;
  logic [1:0] hold;

  // Only these two flops have an asynchronous clear. The kit has no scan
  // flop with one, so they stay off the chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      clear_n <= '0;
    end else begin
      clear_n <= {clear_n[0], 1'b1};
    end
  end

  // Two plain flops assert and release the reset on a clock edge, so no
  // live register sees the asynchronous edge.
  always_ff @(posedge clk) begin
    hold <= {hold[0], ~clear_n[1]};
  end

  assign reset = test_mode ? ~arst_n : hold[1];
  assign reset_next = test_mode ? ~arst_n : hold[0];

endmodule
