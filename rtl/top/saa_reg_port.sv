// Register port, reg_clk side

module saa_reg_port
  import saa_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      core_reset_n,

  // host port
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_addr,
  input  logic [REG_DATA_BITS-1:0]  reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_BITS-1:0]  reg_rdata,

  // handshake with the core side
  output logic                      request,
  output logic                      request_write,
  output logic [REG_ADDR_BITS-1:0]  request_addr,
  output logic [REG_DATA_BITS-1:0]  request_wdata,
  input  logic                      acknowledge,
  input  logic [REG_DATA_BITS-1:0]  response_data,

  // core status
  input  logic                      core_ready
);

  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_STATUS = REG_ADDR_BITS'(1);
  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = {24'h5AA000, 8'(NUM_BINS)};

  logic                      acknowledge_sync;
  logic                      core_ready_sync;
  logic                      idle;
  logic                      local_access;
  logic                      status_clear;
  logic                      core_reset_flag;
  logic [REG_DATA_BITS-1:0]  local_data;

  // synchronize the acknowledge
  saa_sync u_acknowledge_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // Synchronize the ready level without a reset: a register port reset
  // alone must not show the core as not ready, and a core reset reaches
  // it only through core_ready, a register that changes at core_clk
  // edges, so read data never samples the core reset between edges.
  saa_sync u_ready_sync (
    .clock   (reg_clk),
    .reset_n (1'b1),
    .d       (core_ready),
    .q       (core_ready_sync)
  );

  // decode ID and STATUS, which are answered here
  assign idle = !request && !reg_ack;
  assign local_access = reg_addr[REG_ADDR_BITS-1:1] == '0;
  assign status_clear = idle && reg_req && reg_write && reg_addr == ADDRESS_STATUS && reg_wdata[0];
  assign local_data = reg_addr[0] ? REG_DATA_BITS'({core_ready_sync, core_reset_flag}) : ID_VALUE;

  // keep the sticky core reset bit, setting ahead of a clear
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (!core_reset_n) begin
      core_reset_flag <= 1'b1;
    end else if (status_clear) begin
      core_reset_flag <= 1'b0;
    end
  end

  // hold the access while it crosses
  always_ff @(posedge reg_clk) begin
    if (idle && reg_req && !local_access) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // run the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (idle && reg_req && local_access) begin
      reg_ack <= 1'b1;
      reg_rdata <= local_data;
    end else if (idle && reg_req) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= response_data;
    end else if (reg_ack && !reg_req && !acknowledge_sync) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule
