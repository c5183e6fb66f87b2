// Register port, core_clk side

module saa_reg_core
  import saa_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      reg_rst_n,
  input  logic                      core_rst_n,

  // handshake with the reg_clk side
  input  logic                      request,
  input  logic                      request_write,
  input  logic [REG_ADDR_BITS-1:0]  request_addr,
  input  logic [REG_DATA_BITS-1:0]  request_wdata,
  output logic                      acknowledge,
  output logic [REG_DATA_BITS-1:0]  response_data,

  // requests to the front
  output logic                      cfg_valid,
  output logic                      cfg_write,
  output logic [REG_ADDR_BITS-1:0]  cfg_addr,
  output logic [REG_DATA_BITS-1:0]  cfg_wdata,
  input  logic                      cfg_ack,
  input  logic [REG_DATA_BITS-1:0]  cfg_rdata,
  input  logic                      cfg_ready,

  // registers of the top
  input  logic                      init_done,
  input  logic [31:0]               windows_closed,
  input  logic [$clog2(EGRESS_CREDITS + 1)-1:0] credit_count,
  input  logic                      draining,
  output logic                      core_ready
);

  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_WINDOWS = REG_ADDR_BITS'(2);
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_EGRESS = REG_ADDR_BITS'(3);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_WAIT
  } phase_t;

  phase_t                    phase;
  logic                      request_sync;
  logic                      front_ack;
  logic                      front_ready;
  logic [REG_DATA_BITS-1:0]  front_rdata;
  logic                      ready_late;
  logic                      local_access;
  logic [31:0]               windows_copy;
  logic                      draining_copy;
  logic [$clog2(EGRESS_CREDITS + 1)-1:0] credit_copy;
  logic [REG_DATA_BITS-1:0]  local_data;

  // synchronize the request level
  saa_sync u_request_sync (
    .clock   (core_clk),
    .reset_n (reg_rst_n),
    .d       (request),
    .q       (request_sync)
  );

  // Register the front's answer. The answer registers are not reset, so
  // that an answer that the front gave before a core reset still arrives.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      front_ready <= 1'b0;
    end else begin
      front_ready <= cfg_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    front_ack <= cfg_ack;
    front_rdata <= cfg_rdata;
  end

  // mark the core ready once the front and the window stores are set up
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= front_ready && init_done;
    end
  end

  // The synchronized core reset asserts between clock edges, so nothing
  // below reads it: the state and answer registers read only registers.
  // core_ready falls at the first or the second edge after the reset
  // asserts, and ready_late one edge after it. An access waiting for the
  // front starts again only once ready_late is low, when any answer that
  // the front gave before its reset has reached front_ack. This needs the
  // synchronized reset low for three edges or more, so that a request sent
  // on the stale core_ready meets the front still in reset; saa_reset_sync
  // gives at least four.
  always_ff @(posedge core_clk) begin
    ready_late <= core_ready;
  end

  // Copy the registers answered here every cycle. A read takes the copy of
  // the edge before, so it sees a value from before the core reset even
  // when core_ready falls an edge after those registers are reset.
  always_ff @(posedge core_clk) begin
    windows_copy <= windows_closed;
    draining_copy <= draining;
    credit_copy <= credit_count;
  end

  // decode the registers answered here
  assign local_access = cfg_addr == ADDRESS_WINDOWS || cfg_addr == ADDRESS_EGRESS;
  assign local_data = cfg_addr[0] ? REG_DATA_BITS'({draining_copy, 3'd0, credit_copy}) : windows_copy;

  // take the held access when the request arrives
  always_ff @(posedge core_clk) begin
    if (phase == PHASE_IDLE && !acknowledge && request_sync) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  // Perform the access once the core is ready. A core reset while the
  // front owes its answer undoes the first attempt, so it starts again.
  // A local read needs core_ready, which is low from the second edge after
  // the reset asserts; the copy it reads is a cycle older than that.
  always_ff @(posedge core_clk) begin
    if (!reg_rst_n) begin
      phase <= PHASE_IDLE;
      cfg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (acknowledge && !request_sync) begin
            acknowledge <= 1'b0;
          end else if (!acknowledge && request_sync) begin
            phase <= PHASE_START;
          end
        end
        PHASE_START: begin
          if (core_ready && local_access) begin
            acknowledge <= 1'b1;
            phase <= PHASE_IDLE;
          end else if (core_ready) begin
            cfg_valid <= 1'b1;
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (front_ack) begin
            acknowledge <= 1'b1;
            phase <= PHASE_IDLE;
          end else if (!ready_late) begin
            phase <= PHASE_START;
          end
        end
        default: begin
          // not reachable: start again from idle
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // hold the read data for the reg_clk side
  always_ff @(posedge core_clk) begin
    if (phase == PHASE_START && core_ready && local_access) begin
      response_data <= local_data;
    end else if (phase == PHASE_WAIT && front_ack) begin
      response_data <= front_rdata;
    end
  end

endmodule
