// Late-z link: input buffer, decode and kill op forming
module ksb_kill
  import ksb_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_open,
  input  logic         link_refuse,

  input  logic         kill_valid,
  output logic         kill_ready,
  input  logic [31:0]  kill_data,
  output logic         count_latez,

  input  logic         slot_return_valid,
  input  slot_t        slot_return_slot,

  output logic         latez_valid,
  output slot_t        latez_slot,
  output pixel_mask_t  latez_pass,
  output logic         latez_opaque,
  output logic         latez_stale,
  input  logic         latez_take,
  output logic [1:0]   latez_count,
  output logic         latez_push,

  input  pixel_mask_t  op_coverage,
  input  pixel_mask_t  op_pass,
  input  logic         op_opaque,
  input  logic         op_retire,
  output op_kind_e     kill_kind,
  output pixel_mask_t  kill_mask,
  output logic         kill_op_needed
);

  logic [13:0] head;

  ksb_link_buffer #(
    .WIDTH(14)
  ) link (
    .clk(clk),
    .reset(reset),
    .enable(port_open),
    .refuse(link_refuse),
    .in_valid(kill_valid),
    .in_ready(kill_ready),
    .in_data(kill_data[13:0]),
    .out_valid(latez_valid),
    .out_data(head),
    .out_stale(latez_stale),
    .out_take(latez_take),
    .return_valid(slot_return_valid),
    .return_slot(slot_return_slot),
    .fill(latez_count)
  );

  assign latez_push = kill_valid & kill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_latez <= 1'b0;
    end else begin
      count_latez <= kill_valid & kill_ready;
    end
  end

  // Decode
  assign latez_slot = head[8:0];
  assign latez_pass = head[12:9];
  assign latez_opaque = head[13];

  // Kill op
  assign kill_mask = op_coverage & op_pass & {4{op_opaque}};
  assign kill_kind = op_retire ? OP_KILL_RETIRE : OP_KILL;

  // A first late-z result that kills nothing needs no bank op.
  assign kill_op_needed = op_retire | (kill_mask != 4'd0);

endmodule
