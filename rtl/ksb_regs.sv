// Register port. An access crosses from reg_clk to clk as a four-phase
// handshake. The register side holds the request, address and write data in
// its own flops, the core side performs the access in one clk cycle and
// answers with an acknowledge and the read data, and the register side
// captures both. The core side of the handshake runs on the register-port
// reset, so a core reset neither drops nor repeats an access in flight.
module ksb_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_reset_core,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_reset_next,
  input  logic        clock_gate_test,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_ready,
  input  logic        count_quad,
  input  logic [1:0]  count_retire,
  input  logic        count_release,
  input  logic        count_latez,
  input  logic        count_squash,
  input  logic        count_stall,
  input  logic [1:0]  count_park,
  input  logic [9:0]  status_in_flight,
  input  logic [5:0]  status_waiting,
  input  logic [4:0]  status_tiles,
  input  logic [4:0]  error_set,
  output logic        intake_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4B53_4201;
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERROR = 6'h03;
  localparam logic [5:0] ADDR_COUNTER = 6'h04;
  localparam int COUNTERS = 7;

  // Register side handshake
  logic request;
  logic acknowledge;
  logic core_ack_seen;
  logic launch;
  logic capture;

  assign launch = reg_req & ~request & ~acknowledge & ~core_ack_seen;
  assign capture = request & core_ack_seen;

  // The request follows reg_req, so an access that the master gives up
  // before its acknowledge is dropped.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request <= launch | (request & reg_req & ~core_ack_seen);
      acknowledge <= acknowledge ? reg_req : capture;
    end
  end

  // Access held for the core
  logic        bus_clk;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;

  ksb_clock_gate bus_gate (
    .clk(reg_clk),
    .enable(launch),
    .test_enable(clock_gate_test),
    .gclk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Read data for the master
  logic        read_clk;
  logic [31:0] read_data;
  logic [31:0] core_read_data;

  ksb_clock_gate read_gate (
    .clk(reg_clk),
    .enable(capture),
    .test_enable(clock_gate_test),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= core_read_data;
  end

  // Port enable in its own flop, off the reset net
  logic reg_open;

  always_ff @(posedge reg_clk) begin
    reg_open <= ~reg_reset_next;
  end

  assign reg_ack = acknowledge & reg_open;
  assign reg_rdata = read_data & {32{reg_ack}};

  // Crossings
  logic core_request;
  logic core_ack;

  ksb_sync #(.WIDTH(1)) request_sync (
    .clk(clk),
    .d(request),
    .q(core_request)
  );

  ksb_sync #(.WIDTH(1)) ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(core_ack_seen)
  );

  // Core side handshake
  logic access;
  logic write_access;

  assign access = core_request & ~core_ack & core_ready & ~core_reset & ~reg_reset_core;
  assign write_access = access & access_write;

  always_ff @(posedge clk) begin
    if (reg_reset_core) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_ack ? core_request : access;
    end
  end

  // Control and error flags
  logic       flags_clk;
  logic       flags_enable;
  logic       control_write;
  logic       error_write;
  logic       control;
  logic [4:0] error;
  logic [4:0] error_clear;

  assign control_write = write_access & (access_addr == ADDR_CONTROL);
  assign error_write = write_access & (access_addr == ADDR_ERROR);
  assign error_clear = error_write ? access_wdata[4:0] : 5'b0;
  assign flags_enable = core_reset | control_write | error_write | (|error_set);

  ksb_clock_gate flags_gate (
    .clk(clk),
    .enable(flags_enable),
    .test_enable(clock_gate_test),
    .gclk(flags_clk)
  );

  // A flag raised in the cycle of its write-1-to-clear stays set, to avoid
  // losing that event.
  always_ff @(posedge flags_clk) begin
    if (core_reset) begin
      control <= 1'b1;
      error <= 5'b0;
    end else begin
      if (control_write) begin
        control <= access_wdata[0];
      end
      error <= (error & ~error_clear) | error_set;
    end
  end

  assign intake_enable = control;

  // Event counters
  logic [1:0]  count_step [COUNTERS];
  logic [31:0] counter_value [COUNTERS];

  assign count_step[0] = {1'b0, count_quad};
  assign count_step[1] = {1'b0, count_retire[0]} + {1'b0, count_retire[1]};
  assign count_step[2] = {1'b0, count_release};
  assign count_step[3] = {1'b0, count_latez};
  assign count_step[4] = {1'b0, count_squash};
  assign count_step[5] = {1'b0, count_stall};
  assign count_step[6] = {1'b0, count_park[0]} + {1'b0, count_park[1]};

  for (genvar index = 0; index < COUNTERS; index++) begin : counters
    logic        counter_write;
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;
    logic [31:0] ones_from_0;
    logic [31:0] ones_from_1;
    logic [31:0] count_plus_1;
    logic [31:0] count_plus_2;

    // Incrementers with each carry an AND of the bits below it, so that the
    // depth grows with log2 of the width rather than with the width
    assign ones_from_0[0] = 1'b1;
    assign ones_from_1[0] = 1'b0;
    assign ones_from_1[1] = 1'b1;
    for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : carries
      assign ones_from_0[bit_index] = &count[bit_index-1:0];
      if (bit_index > 1) begin : upper
        assign ones_from_1[bit_index] = &count[bit_index-1:1];
      end
    end
    assign count_plus_1 = count ^ ones_from_0;
    assign count_plus_2 = count ^ ones_from_1;

    assign counter_write = write_access & (access_addr == ADDR_COUNTER + 6'(index));
    assign counter_enable = core_reset | counter_write | (|count_step[index]);

    ksb_clock_gate gate (
      .clk(clk),
      .enable(counter_enable),
      .test_enable(clock_gate_test),
      .gclk(counter_clk)
    );

    // A write wins over the count of its own cycle. The gate is shut when
    // the step is zero, so a count takes one step or two.
    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        count <= 32'b0;
      end else if (counter_write) begin
        count <= access_wdata;
      end else if (count_step[index][1]) begin
        count <= count_plus_2;
      end else begin
        count <= count_plus_1;
      end
    end

    assign counter_value[index] = count;
  end

  // Read
  logic        read_clk_core;
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'b0, control};
      ADDR_STATUS: read_value = {10'b0, status_tiles, status_waiting, status_in_flight, core_ready};
      ADDR_ERROR: read_value = {27'b0, error};
      6'h04: read_value = counter_value[0];
      6'h05: read_value = counter_value[1];
      6'h06: read_value = counter_value[2];
      6'h07: read_value = counter_value[3];
      6'h08: read_value = counter_value[4];
      6'h09: read_value = counter_value[5];
      6'h0A: read_value = counter_value[6];
      default: read_value = 32'b0;
    endcase
  end

  ksb_clock_gate read_core_gate (
    .clk(clk),
    .enable(access),
    .test_enable(clock_gate_test),
    .gclk(read_clk_core)
  );

  always_ff @(posedge read_clk_core) begin
    core_read_data <= read_value;
  end

endmodule
