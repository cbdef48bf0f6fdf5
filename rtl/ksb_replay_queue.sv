// Per-bank intake op queue that keeps each op until its result, so a stall can resend
module ksb_replay_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clock_gate_test,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             issue_valid,
  output logic [WIDTH-1:0] issue_data,
  input  logic             issue,
  input  logic             commit,
  input  logic             rewind
);

  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] issue_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [WIDTH-1:0] entries [DEPTH];
  logic             entries_clk;

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      commit_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      commit_ptr <= commit_ptr + PTR_W'(commit);
      if (rewind) begin
        issue_ptr <= commit_ptr;
      end else begin
        issue_ptr <= issue_ptr + PTR_W'(issue);
      end
    end
  end

  assign full = (write_ptr - commit_ptr) == PTR_W'(DEPTH);
  assign issue_valid = (issue_ptr != write_ptr);
  assign issue_data = entries[issue_ptr[PTR_W-2:0]];

  // Entries
  ksb_clock_gate entries_gate (
    .clk(clk),
    .enable(push | reset),
    .test_enable(clock_gate_test),
    .gclk(entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    if (push) begin
      entries[write_ptr[PTR_W-2:0]] <= push_data;
    end
  end

endmodule
