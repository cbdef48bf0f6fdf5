// Record read for a waiting slot that has no copy of its record, one at a time
module ksb_retest
  import ksb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                source_valid,
  input  slot_t               source_slot,

  output logic                read_valid,
  output slot_t               read_slot,
  input  logic                read_gnt,
  input  slot_record_t [3:0]  read_data,

  output logic                op_valid,
  output waiting_quad_t       op_quad,
  input  logic                op_take
);

  logic reading;
  slot_t slot;

  assign read_valid = source_valid & ~reading & ~op_valid;
  assign read_slot = source_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      reading <= read_valid & read_gnt;
      if (reading) begin
        op_valid <= 1'b1;
      end else if (op_take) begin
        op_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & read_gnt) begin
      slot <= source_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      op_quad <= waiting_quad_of(slot, read_data[slot[1:0]]);
    end
  end

endmodule
