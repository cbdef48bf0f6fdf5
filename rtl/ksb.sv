// Lough-KSB late-z kill scoreboard
module ksb
  import ksb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [95:0] quad_data,
  output logic        quad_slot_valid,
  output logic [8:0]  quad_slot,

  input  logic        kill_valid,
  output logic        kill_ready,
  input  logic [31:0] kill_data,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [31:0] rel_data,

  input  logic        sq_valid,
  output logic        sq_ready,
  input  logic [39:0] sq_data,
  output logic        sq_rsp_valid,
  output logic [15:0] sq_rsp_data,

  input  logic        cmpl_valid,
  output logic        cmpl_ready,
  input  logic [8:0]  cmpl_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // Resets
  logic core_reset;
  logic core_reset_next;
  logic reg_reset;
  logic reg_reset_next;
  logic reg_reset_core;
  logic clock_gate_test;

  ksb_reset_sync core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset),
    .reset_next(core_reset_next)
  );

  ksb_reset_sync reg_reset_sync (
    .clk(reg_clk),
    .arst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset),
    .reset_next(reg_reset_next)
  );

  // verilator lint_off PINCONNECTEMPTY
  ksb_reset_sync reg_reset_core_sync (
    .clk(clk),
    .arst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset_core),
    .reset_next()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign clock_gate_test = scan_en | test_mode;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Unit connections
  logic                     core_ready;
  logic                     core_ready_next;
  logic                     port_open;
  logic                     intake_enable;

  logic                     intake_quad_ready;
  logic                     intake_slot_valid;
  slot_t                    intake_slot;

  logic                     rec_wr_valid;
  logic                     rec_wr_ready;
  slot_t                    rec_wr_slot;
  slot_record_t             rec_wr_data;

  logic [1:0]               retire_valid;
  slot_t [1:0]              retire_slot;
  tile_t [1:0]              retire_tile;

  logic [BANKS-1:0]         intake_valid;
  bank_op_t [BANKS-1:0]     intake_op;
  logic [BANKS-1:0]         intake_gnt;
  logic [1:0]               wake_valid;
  bank_op_t [1:0]           wake_op;
  logic [1:0]               wake_gnt;
  logic [1:0]               event_valid;
  bank_op_t [1:0]           event_op;
  logic [1:0]               event_ready;
  logic [1:0]               test_valid;
  bank_op_t [1:0]           test_op;
  logic [1:0]               test_gnt;
  logic                     spare_valid;
  bank_op_t                 spare_op;
  logic                     spare_gnt;
  logic [BANKS-1:0]         test_urgent;
  logic [BANKS-1:0]         test_ahead;
  bank_result_t [BANKS-1:0] bank_result;

  logic                     count_quad;
  logic [1:0]               count_retire;
  logic                     count_release;
  logic                     count_latez;
  logic                     count_squash;
  logic                     count_stall;
  logic [1:0]               count_park;
  logic [9:0]               status_in_flight;
  logic [5:0]               status_waiting;
  logic [4:0]               status_tiles;
  logic [4:0]               error_set;

  // Every core ready and valid is closed while the core is in reset or
  // sweeping. The enable has its own flop, loaded with what core_ready and the
  // reset will be after the edge, so the ports stay off the reset net.
  always_ff @(posedge clk) begin
    port_open <= core_ready_next & ~core_reset_next;
  end

  assign quad_ready = intake_quad_ready & port_open;
  assign quad_slot_valid = intake_slot_valid & port_open;
  assign quad_slot = intake_slot;

  // Register port
  ksb_regs regs (
    .clk(clk),
    .core_reset(core_reset),
    .reg_reset_core(reg_reset_core),
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_reset_next(reg_reset_next),
    .clock_gate_test(clock_gate_test),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_ready(core_ready),
    .count_quad(count_quad),
    .count_retire(count_retire),
    .count_release(count_release),
    .count_latez(count_latez),
    .count_squash(count_squash),
    .count_stall(count_stall),
    .count_park(count_park),
    .status_in_flight(status_in_flight),
    .status_waiting(status_waiting),
    .status_tiles(status_tiles),
    .error_set(error_set),
    .intake_enable(intake_enable)
  );

  // Quad intake
  ksb_intake intake (
    .clk(clk),
    .reset(core_reset),
    .clock_gate_test(clock_gate_test),
    .core_ready(core_ready),
    .intake_enable(intake_enable),
    .quad_valid(quad_valid),
    .quad_ready(intake_quad_ready),
    .quad_data(quad_data),
    .quad_slot_valid(intake_slot_valid),
    .quad_slot(intake_slot),
    .rec_wr_valid(rec_wr_valid),
    .rec_wr_ready(rec_wr_ready),
    .rec_wr_slot(rec_wr_slot),
    .rec_wr_data(rec_wr_data),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_tile(retire_tile),
    .intake_valid(intake_valid),
    .intake_op(intake_op),
    .intake_gnt(intake_gnt),
    .bank_result(bank_result),
    .count_quad(count_quad),
    .count_stall(count_stall),
    .status_in_flight(status_in_flight),
    .status_tiles(status_tiles)
  );

  // Banks and their scheduler
  ksb_bank_sched bank_sched (
    .clk(clk),
    .reset(core_reset),
    .clock_gate_test(clock_gate_test),
    .core_ready(core_ready),
    .core_ready_next(core_ready_next),
    .intake_valid(intake_valid),
    .intake_op(intake_op),
    .intake_gnt(intake_gnt),
    .wake_valid(wake_valid),
    .wake_op(wake_op),
    .wake_gnt(wake_gnt),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_ready(event_ready),
    .test_valid(test_valid),
    .test_op(test_op),
    .test_gnt(test_gnt),
    .spare_valid(spare_valid),
    .spare_op(spare_op),
    .spare_gnt(spare_gnt),
    .test_urgent(test_urgent),
    .test_ahead(test_ahead),
    .bank_result(bank_result)
  );

  // Late-z results, completions, squash queries, retire and release
  ksb_events events (
    .clk(clk),
    .reset(core_reset),
    .clock_gate_test(clock_gate_test),
    .port_open(port_open),
    .kill_valid(kill_valid),
    .kill_ready(kill_ready),
    .kill_data(kill_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .sq_valid(sq_valid),
    .sq_ready(sq_ready),
    .sq_data(sq_data),
    .sq_rsp_valid(sq_rsp_valid),
    .sq_rsp_data(sq_rsp_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .rec_wr_valid(rec_wr_valid),
    .rec_wr_ready(rec_wr_ready),
    .rec_wr_slot(rec_wr_slot),
    .rec_wr_data(rec_wr_data),
    .slot_return_valid(quad_slot_valid),
    .slot_return_slot(intake_slot),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_tile(retire_tile),
    .wake_valid(wake_valid),
    .wake_op(wake_op),
    .wake_gnt(wake_gnt),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_ready(event_ready),
    .test_valid(test_valid),
    .test_op(test_op),
    .test_gnt(test_gnt),
    .spare_valid(spare_valid),
    .spare_op(spare_op),
    .spare_gnt(spare_gnt),
    .test_urgent(test_urgent),
    .test_ahead(test_ahead),
    .bank_result(bank_result),
    .count_retire(count_retire),
    .count_release(count_release),
    .count_latez(count_latez),
    .count_squash(count_squash),
    .count_park(count_park),
    .status_waiting(status_waiting),
    .error_set(error_set)
  );

endmodule
