// Register port on reg_clk, a four-phase request towards the core domain.
module fmc_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        hold_write,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // CORE LEVELS
  logic ready_seen;
  logic busy_seen;
  logic ack_seen;

  fmc_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  fmc_sync u_busy_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  fmc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // HANDSHAKE
  logic start;

  assign start = reg_req & ~reg_ack & ~request_level & ready_seen & ~busy_seen & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (request_level && ack_seen) begin
      request_level <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= core_rdata;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The hold registers have no reset: after a register-port reset the core may still be reading them.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

endmodule
