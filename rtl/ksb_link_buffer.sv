// Two-entry input buffer behind a valid/ready link with a registered ready
module ksb_link_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             refuse,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_stale,
  input  logic             out_take,
  input  logic             return_valid,
  input  logic [8:0]       return_slot,
  output logic [1:0]       fill
);

  logic [1:0] fill_next;
  logic ready_q;
  logic push;
  logic pop;
  logic [WIDTH-1:0] second;
  logic second_stale;
  logic in_returned;
  logic head_returned;
  logic second_returned;

  // The ready register says there is room and no refusal is asked for. The
  // enable is low in reset and during the sweep, which keeps the link closed
  // while the logic behind it is cleared.
  assign in_ready = ready_q & enable;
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
      ready_q <= (fill_next != 2'd2) & ~refuse;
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

  // Stale entries
  // An entry whose slot (data[8:0]) is returned while it waits, or in the
  // cycle it is pushed, was accepted for the slot's earlier owner. It is
  // marked so that the stage behind does not apply it to the new quad.
  assign in_returned = return_valid & (in_data[8:0] == return_slot);
  assign head_returned = return_valid & (out_data[8:0] == return_slot);
  assign second_returned = return_valid & (second[8:0] == return_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_stale <= 1'b0;
      second_stale <= 1'b0;
    end else begin
      if (pop & (fill == 2'd2)) begin
        out_stale <= second_stale | second_returned;
      end else if (push & ((fill == 2'd0) | (pop & (fill == 2'd1)))) begin
        out_stale <= in_returned;
      end else begin
        out_stale <= out_stale | head_returned;
      end
      if (push & (((fill == 2'd1) & ~pop) | ((fill == 2'd2) & pop))) begin
        second_stale <= in_returned;
      end else begin
        second_stale <= second_stale | second_returned;
      end
    end
  end

endmodule
