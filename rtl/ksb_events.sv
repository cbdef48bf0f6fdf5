// Event side of the block: late-z, completions, retire, release and squash
module ksb_events
  import ksb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     clock_gate_test,
  input  logic                     port_open,

  input  logic                     kill_valid,
  output logic                     kill_ready,
  input  logic [31:0]              kill_data,
  input  logic                     cmpl_valid,
  output logic                     cmpl_ready,
  input  logic [8:0]               cmpl_data,
  input  logic                     sq_valid,
  output logic                     sq_ready,
  input  logic [39:0]              sq_data,
  output logic                     sq_rsp_valid,
  output logic [15:0]              sq_rsp_data,
  output logic                     rel_valid,
  input  logic                     rel_ready,
  output logic [31:0]              rel_data,

  input  logic                     rec_wr_valid,
  output logic                     rec_wr_ready,
  input  slot_t                    rec_wr_slot,
  input  slot_record_t             rec_wr_data,
  input  logic                     slot_return_valid,
  input  slot_t                    slot_return_slot,
  output logic [1:0]               retire_valid,
  output slot_t [1:0]              retire_slot,
  output tile_t [1:0]              retire_tile,

  output logic [1:0]               wake_valid,
  output bank_op_t [1:0]           wake_op,
  input  logic [1:0]               wake_gnt,
  output logic [1:0]               event_valid,
  output bank_op_t [1:0]           event_op,
  input  logic [1:0]               event_ready,
  output logic [1:0]               test_valid,
  output bank_op_t [1:0]           test_op,
  input  logic [1:0]               test_gnt,
  output logic                     spare_valid,
  output bank_op_t                 spare_op,
  input  logic                     spare_gnt,
  output logic [BANKS-1:0]         test_urgent,
  output logic [BANKS-1:0]         test_ahead,
  input  bank_result_t [BANKS-1:0] bank_result,

  output logic [1:0]               count_retire,
  output logic                     count_release,
  output logic                     count_latez,
  output logic                     count_squash,
  output logic [1:0]               count_park,
  output logic [5:0]               status_waiting,
  output logic [4:0]               error_set
);

  logic latez_valid;
  slot_t latez_slot;
  pixel_mask_t latez_pass;
  logic latez_opaque;
  logic latez_stale;
  logic latez_take;
  logic [1:0] latez_count;
  logic latez_push;
  pixel_mask_t kill_coverage;
  pixel_mask_t kill_pass;
  logic kill_opaque;
  logic kill_retire;
  op_kind_e kill_kind;
  pixel_mask_t kill_mask;
  logic kill_op_needed;

  logic [SLOTS-1:0] in_flight;
  logic [1:0] event_read_valid;
  slot_t [1:0] event_read_slot;
  logic pass_write_valid;
  slot_t pass_write_slot;
  pixel_mask_t pass_write_pass;
  logic [1:0] wake_read_valid;
  slot_t [1:0] wake_read_slot;
  logic [1:0] wake_read_gnt;
  logic [3:0] squash_read_valid;
  word_t [3:0] squash_read_index;
  logic [3:0] squash_read_gnt;
  logic [3:0] squash_read_urgent;
  logic link_refuse;
  slot_record_t [3:0] read_data;
  logic [3:0] error_event;
  logic error_squash;
  logic [2:0] squash_test_valid;
  bank_op_t [2:0] squash_test_op;
  logic [2:0] squash_test_gnt;

  ksb_kill kill (
    .clk(clk),
    .reset(reset),
    .port_open(port_open),
    .link_refuse(link_refuse),
    .kill_valid(kill_valid),
    .kill_ready(kill_ready),
    .kill_data(kill_data),
    .count_latez(count_latez),
    .slot_return_valid(slot_return_valid),
    .slot_return_slot(slot_return_slot),
    .latez_valid(latez_valid),
    .latez_slot(latez_slot),
    .latez_pass(latez_pass),
    .latez_opaque(latez_opaque),
    .latez_stale(latez_stale),
    .latez_take(latez_take),
    .latez_count(latez_count),
    .latez_push(latez_push),
    .op_coverage(kill_coverage),
    .op_pass(kill_pass),
    .op_opaque(kill_opaque),
    .op_retire(kill_retire),
    .kill_kind(kill_kind),
    .kill_mask(kill_mask),
    .kill_op_needed(kill_op_needed)
  );

  ksb_retire retire (
    .clk(clk),
    .reset(reset),
    .clock_gate_test(clock_gate_test),
    .port_open(port_open),
    .latez_valid(latez_valid),
    .latez_slot(latez_slot),
    .latez_pass(latez_pass),
    .latez_opaque(latez_opaque),
    .latez_stale(latez_stale),
    .latez_take(latez_take),
    .latez_count(latez_count),
    .latez_push(latez_push),
    .kill_coverage(kill_coverage),
    .kill_pass(kill_pass),
    .kill_opaque(kill_opaque),
    .kill_retire(kill_retire),
    .kill_kind(kill_kind),
    .kill_mask(kill_mask),
    .kill_op_needed(kill_op_needed),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .slot_return_valid(slot_return_valid),
    .slot_return_slot(slot_return_slot),
    .in_flight(in_flight),
    .event_read_valid(event_read_valid),
    .event_read_slot(event_read_slot),
    .pass_write_valid(pass_write_valid),
    .pass_write_slot(pass_write_slot),
    .pass_write_pass(pass_write_pass),
    .wake_read_valid(wake_read_valid),
    .wake_read_slot(wake_read_slot),
    .wake_read_gnt(wake_read_gnt),
    .squash_read_urgent(squash_read_urgent),
    .link_refuse(link_refuse),
    .read_data(read_data),
    .wake_valid(wake_valid),
    .wake_op(wake_op),
    .wake_gnt(wake_gnt),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_ready(event_ready),
    .bank_result(bank_result),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_tile(retire_tile),
    .count_retire(count_retire),
    .count_release(count_release),
    .count_park(count_park),
    .status_waiting(status_waiting),
    .error_event(error_event)
  );

  ksb_squash squash (
    .clk(clk),
    .reset(reset),
    .clock_gate_test(clock_gate_test),
    .port_open(port_open),
    .sq_valid(sq_valid),
    .sq_ready(sq_ready),
    .sq_data(sq_data),
    .sq_rsp_valid(sq_rsp_valid),
    .sq_rsp_data(sq_rsp_data),
    .slot_return_valid(slot_return_valid),
    .slot_return_slot(slot_return_slot),
    .in_flight(in_flight),
    .read_valid(squash_read_valid),
    .read_index(squash_read_index),
    .read_gnt(squash_read_gnt),
    .read_data(read_data),
    .read_urgent(squash_read_urgent),
    .test_valid(squash_test_valid),
    .test_op(squash_test_op),
    .test_gnt(squash_test_gnt),
    .test_urgent(test_urgent),
    .test_ahead(test_ahead),
    .link_refuse(link_refuse),
    .bank_result(bank_result),
    .count_squash(count_squash),
    .error_squash(error_squash)
  );

  ksb_slot_table slot_table (
    .clk(clk),
    .reset(reset),
    .event_read_valid(event_read_valid),
    .event_read_slot(event_read_slot),
    .wake_read_valid(wake_read_valid),
    .wake_read_slot(wake_read_slot),
    .wake_read_gnt(wake_read_gnt),
    .squash_read_valid(squash_read_valid),
    .squash_read_index(squash_read_index),
    .squash_read_gnt(squash_read_gnt),
    .squash_read_urgent(squash_read_urgent),
    .read_data(read_data),
    .pass_write_valid(pass_write_valid),
    .pass_write_slot(pass_write_slot),
    .pass_write_pass(pass_write_pass),
    .rec_wr_valid(rec_wr_valid),
    .rec_wr_ready(rec_wr_ready),
    .rec_wr_slot(rec_wr_slot),
    .rec_wr_data(rec_wr_data)
  );

  // Squash tests on the two test ports and the spare port
  assign test_valid = squash_test_valid[1:0];
  assign test_op = squash_test_op[1:0];
  assign spare_valid = squash_test_valid[2];
  assign spare_op = squash_test_op[2];
  assign squash_test_gnt = {spare_gnt, test_gnt};

  assign error_set = {error_squash, error_event};

endmodule
