module xbar_reg_port (
  // register port on reg_clk
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  // access in the core domain
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_rst_pin_n,
  output logic access_valid,
  output logic access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_ACK
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  reg_state_t reg_state;
  core_state_t core_state;
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_reg;
  logic acknowledge_q;
  logic acknowledge_taken;
  logic core_rst_reg_n;
  logic request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] core_rdata;

  // reg_clk side
  // An acknowledge is taken only while the core reset pin is seen high. One raised just before a
  // core reset is cleared by it, and the core side makes the access again after the reset because
  // request stays high. The old acknowledge leaves acknowledge_reg long before the end of a reset
  // of minimum length is seen, since both synchronisers sample on the same reg_clk edges.
  assign acknowledge_taken = acknowledge_reg & core_rst_reg_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      request <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (csr_req && !acknowledge_reg) begin
            reg_state <= REG_WAIT;
            request <= 1'b1;
          end
        end
        REG_WAIT: begin
          if (acknowledge_taken) begin
            reg_state <= REG_ACK;
            request <= 1'b0;
            acknowledge_q <= 1'b1;
          end
        end
        default: begin
          if (!csr_req) begin
            reg_state <= REG_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_IDLE && csr_req) begin
      request_we <= csr_we;
      request_addr <= csr_addr;
      request_wdata <= csr_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_WAIT && acknowledge_taken) begin
      csr_rdata <= core_rdata;
    end
  end

  assign csr_ack = acknowledge_q;

  xbar_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(request),
    .sync_out(request_core)
  );

  xbar_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_reg)
  );

  // core reset pin seen on reg_clk
  xbar_sync u_core_rst_reg_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .async_in(core_rst_pin_n),
    .sync_out(core_rst_reg_n)
  );

  // core_clk side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            core_state <= CORE_BUSY;
            access_valid <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The access is taken into core_clk registers when the synchronised request is first seen.
  // It has then been stable for at least two core_clk cycles, and the decode sees no reg_clk path.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_core) begin
      access_we <= request_we;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
