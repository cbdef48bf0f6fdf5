// Two-entry input buffer behind a valid/ready link with a registered ready
module ksb_link_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic [1:0]       fill
);

  logic [1:0] fill_next;
  logic ready_q;
  logic push;
  logic pop;
  logic [WIDTH-1:0] second;

  // The ready register only says there is room. Gating it with the reset and
  // the sweep keeps the link closed while the logic behind it is cleared.
  assign in_ready = ready_q & enable & ~reset;
  assign push = in_valid & in_ready;
  assign out_valid = fill != 2'd0;
  assign pop = out_valid & out_take;

  always_comb begin
    fill_next = fill;
    if (push & ~pop) begin
      fill_next = fill + 2'd1;
    end else if (pop & ~push) begin
      fill_next = fill - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      fill <= fill_next;
      ready_q <= fill_next != 2'd2;
    end
  end

  // Head and second entry
  always_ff @(posedge clk) begin
    if (pop & (fill == 2'd2)) begin
      out_data <= second;
    end else if (push & ((fill == 2'd0) | (pop & (fill == 2'd1)))) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push & (((fill == 2'd1) & ~pop) | ((fill == 2'd2) & pop))) begin
      second <= in_data;
    end
  end

endmodule
