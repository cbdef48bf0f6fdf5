// Per-bank intake op queue that keeps each op until its result, so a stall can resend
module ksb_replay_queue #(
  parameter int DEPTH = 6,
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

  localparam int INDEX_W = $clog2(DEPTH);

  // Pointers are an index and a wrap bit, so DEPTH need not be a power of two
  typedef struct packed {
    logic               wrap;
    logic [INDEX_W-1:0] index;
  } pointer_t;

  function automatic pointer_t advance(pointer_t pointer);
    pointer_t next;
    next = pointer;
    if (pointer.index == INDEX_W'(DEPTH - 1)) begin
      next.index = '0;
      next.wrap = !pointer.wrap;
    end else begin
      next.index = pointer.index + 1'b1;
    end
    return next;
  endfunction

  pointer_t         write_ptr;
  pointer_t         issue_ptr;
  pointer_t         commit_ptr;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      commit_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (commit) begin
        commit_ptr <= advance(commit_ptr);
      end
      if (rewind) begin
        issue_ptr <= commit_ptr;
      end else if (issue) begin
        issue_ptr <= advance(issue_ptr);
      end
    end
  end

  assign full = (write_ptr.index == commit_ptr.index) && (write_ptr.wrap != commit_ptr.wrap);
  assign issue_valid = (issue_ptr != write_ptr);
  assign issue_data = entries[issue_ptr.index];

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    ksb_clock_gate gate (
      .clk(clk),
      .enable(push & (write_ptr.index == INDEX_W'(index))),
      .test_enable(clock_gate_test),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entries[index] <= push_data;
    end
  end

  // Reads past the end of the entries, which synthesis may fill freely
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (issue_ptr.index < INDEX_W'(DEPTH));
      assert (write_ptr.index < INDEX_W'(DEPTH));
      assert (commit_ptr.index < INDEX_W'(DEPTH));
    end
  end

endmodule
