// Register port, reg_clk side

module aic_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        request_level,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        ack_level,
  input  logic        busy_level,
  input  logic [31:0] read_hold
);

  logic ack_sync;
  logic busy_sync;
  logic releasing;
  logic port_ready;
  logic capture;
  logic complete;
  logic hold_clk;
  logic rdata_clk;

  // Synchronize the core's levels
  aic_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .async_in(ack_level),
    .sync_out(ack_sync)
  );

  aic_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(reg_clk),
    .async_in(busy_level),
    .sync_out(busy_sync)
  );

  // Take a request only when the core holds none
  // After a reset of this port the core may still be busy with a request that
  // the port has forgotten, so busy must be low as well as acknowledge.
  assign port_ready = rst_n && !request_level && !releasing && !ack_sync && !busy_sync;
  assign capture = port_ready && reg_req;
  assign complete = request_level && ack_sync;

  aic_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
    hold_write <= reg_we;
  end

  // Four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      releasing <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete;
      if (capture) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete) begin
        releasing <= 1'b1;
      end else if (!ack_sync) begin
        releasing <= 1'b0;
      end
    end
  end

  // Sample the core's read data once its acknowledge has risen
  aic_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(rst_n && complete),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_hold;
  end

endmodule
