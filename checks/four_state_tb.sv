// Four-state reset check: no control output is unknown once a reset has acted
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real REG_CLK_HALF = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;

  // Each reset synchronizer asserts on the second edge of its clock after
  // the pin falls, so outputs are judged from the third edge on. This is
  // tighter than the interface, which allows 4 clk or 2 reg_clk cycles.
  localparam int CORE_ACT_EDGES = 2;
  localparam int REG_ACT_EDGES = 2;

  localparam int READY_TIMEOUT = 400;
  localparam int ACK_TIMEOUT = 50;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;

  logic        quad_valid = 1'b0;
  logic [95:0] quad_data = '0;
  logic        kill_valid = 1'b0;
  logic [31:0] kill_data = '0;
  logic        rel_ready = 1'b1;
  logic        sq_valid = 1'b0;
  logic [39:0] sq_data = '0;
  logic        cmpl_valid = 1'b0;
  logic [8:0]  cmpl_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  wire         quad_ready;
  wire         quad_slot_valid;
  wire  [8:0]  quad_slot;
  wire         kill_ready;
  wire         rel_valid;
  wire  [31:0] rel_data;
  wire         sq_ready;
  wire         sq_rsp_valid;
  wire  [15:0] sq_rsp_data;
  wire         cmpl_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [8:0]  scan_out;

  ksb dut (
    .clk(clk),
    .rst_n(rst_n),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .quad_slot_valid(quad_slot_valid),
    .quad_slot(quad_slot),
    .kill_valid(kill_valid),
    .kill_ready(kill_ready),
    .kill_data(kill_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .sq_valid(sq_valid),
    .sq_ready(sq_ready),
    .sq_data(sq_data),
    .sq_rsp_valid(sq_rsp_valid),
    .sq_rsp_data(sq_rsp_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_data(cmpl_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // Edge counts since each reset fell
  int core_edges = -1;
  int reg_edges = -1;
  int faults = 0;
  int data_faults = 0;
  int core_samples = 0;
  int reg_samples = 0;

  always @(posedge clk) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_edges >= 0) begin
      reg_edges++;
    end
  end

  function automatic void fault(string kind, string name, string value);
    if (faults + data_faults < REPORT_LIMIT) begin
      $display("%s %s = %s at %.3f ns (clk edge %0d, reg_clk edge %0d)", kind, name, value, $realtime,
               core_edges, reg_edges);
    end
  endfunction

  task automatic check_control(string name, logic value);
    if ($isunknown(value)) begin
      fault("X CONTROL", name, $sformatf("%b", value));
      faults++;
    end
  endtask

  task automatic check_data(string name, logic valid, logic [31:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      fault("X DATA", name, $sformatf("%h", value));
      data_faults++;
    end
  endtask

  task automatic sample;
    if (core_edges > CORE_ACT_EDGES) begin
      core_samples++;
      check_control("quad_ready", quad_ready);
      check_control("quad_slot_valid", quad_slot_valid);
      check_control("kill_ready", kill_ready);
      check_control("rel_valid", rel_valid);
      check_control("sq_ready", sq_ready);
      check_control("sq_rsp_valid", sq_rsp_valid);
      check_control("cmpl_ready", cmpl_ready);
      check_data("quad_slot", quad_slot_valid, {23'd0, quad_slot});
      check_data("rel_data", rel_valid, rel_data);
      check_data("sq_rsp_data", sq_rsp_valid, {16'd0, sq_rsp_data});
    end
    if (reg_edges > REG_ACT_EDGES) begin
      reg_samples++;
      check_control("reg_ack", reg_ack);
      check_data("reg_rdata", reg_ack, reg_rdata);
    end
  endtask

  always @(posedge clk) sample();
  always @(posedge reg_clk) sample();

  // Register read, four-phase
  task automatic read_register(input logic [5:0] address);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $error("no reg_ack for register %0d after %0d reg_clk cycles", address, ACK_TIMEOUT);
      faults++;
    end else begin
      $display("register %0d reads %h", address, reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    int waited;

    // Both resets fall from unknown at time zero. A start with the resets
    // high would let the synchronizers release an unknown core for a cycle.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_edges = 0;
    reg_edges = 0;

    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    waited = 0;
    while (quad_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (quad_ready !== 1'b1) begin
      $error("quad_ready did not rise within %0d cycles of the resets", READY_TIMEOUT);
      faults++;
    end else begin
      $display("quad_ready rose %0d clk cycles after the resets", waited);
    end

    read_register(6'h00);
    read_register(6'h02);
    read_register(6'h03);
    repeat (100) @(negedge clk);

    $display("samples: %0d on core outputs, %0d on reg_ack", core_samples, reg_samples);
    $display("unknown control outputs: %0d, unknown data with valid: %0d", faults, data_faults);
    if (core_samples == 0 || reg_samples == 0) begin
      $error("no samples were taken");
    end else if (faults != 0 || data_faults != 0) begin
      $error("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
