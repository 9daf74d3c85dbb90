// Four-state reset testbench

`timescale 1ps / 1ps

module four_state_tb;

  // Clocks and reset lengths
  localparam int CLK_PERIOD = 943;
  localparam int REG_CLK_PERIOD = 4000;
  localparam int REG_CLK_PHASE = 1300;
`ifdef LEVEL_TOP
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_REG = 4;
  localparam int PORT_RESET_CLK = 32;
  localparam int PORT_RESET_REG = 8;
`else
  localparam int TILE_RESET_CLK = 16;
`endif
  parameter int IDLE_CYCLES = 500;

  logic clk;
  int clk_cycle = 0;

  // Core clock, low first
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

`ifdef LEVEL_TOP
  logic reg_clk;
  int reg_cycle = 0;

  // Register-port clock, out of phase with the core clock
  initial begin
    reg_clk = 1'b0;
    #REG_CLK_PHASE;
    forever begin
      #(REG_CLK_PERIOD / 2) reg_clk = 1'b1;
      #(REG_CLK_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  string clk_phase = "reset";
  string reg_phase = "reset";
  logic pix_ready;
  logic img_valid;
  logic [15:0] img_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [26:0] scan_out;

  // Data inputs are X, since no valid qualifies them
  aic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_data(32'bx),
    .img_valid(img_valid),
    .img_ready(1'b1),
    .img_data(img_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'bx),
    .reg_addr(12'bx),
    .reg_wdata(32'bx),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(27'bx),
    .scan_out(scan_out)
  );

  // Release each reset after its minimum length in both clocks
  initial begin
    wait (clk_cycle >= CORE_RESET_CLK && reg_cycle >= CORE_RESET_REG);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    clk_phase = "idle";
    $display("release rst_n clk=%0d reg_clk=%0d", clk_cycle, reg_cycle);
  end

  initial begin
    wait (reg_cycle >= PORT_RESET_REG && clk_cycle >= PORT_RESET_CLK);
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    reg_phase = "idle";
    $display("release reg_rst_n clk=%0d reg_clk=%0d", clk_cycle, reg_cycle);
  end

  // Sample the outputs once a cycle of their clock, and at every change
  always @(negedge clk) begin
    $display("sample clk %0d %s pix_ready=%b img_valid=%b img_data=%b scan_out=%b",
             clk_cycle, clk_phase, pix_ready, img_valid, img_data, scan_out);
  end

  always @(pix_ready, img_valid, img_data, scan_out) begin
    $display("change clk %0d %s pix_ready=%b img_valid=%b img_data=%b scan_out=%b",
             clk_cycle, clk_phase, pix_ready, img_valid, img_data, scan_out);
  end

  always @(negedge reg_clk) begin
    $display("sample reg_clk %0d %s reg_ack=%b reg_rdata=%b",
             reg_cycle, reg_phase, reg_ack, reg_rdata);
  end

  always @(reg_ack, reg_rdata) begin
    $display("change reg_clk %0d %s reg_ack=%b reg_rdata=%b",
             reg_cycle, reg_phase, reg_ack, reg_rdata);
  end

  // Run idle after the later release
  initial begin
    wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    $display("done clk=%0d reg_clk=%0d", clk_cycle, reg_cycle);
    $finish;
  end
`else
  logic rst_n = 1'b0;
  string clk_phase = "reset";
  logic control = 1'bx;
  logic sum_out_valid;
  logic [48:0] sum_out;
  logic [1:0] scan_out;

  // The control inputs are X until the release, since the top's own flops
  // driving them may still be unknown early in its reset.
  aic_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(control),
    .bc_first(control),
    .bc_last(control),
    .bc_pix(64'bx),
    .bc_addr(24'bx),
    .ld_we(control),
    .ld_addr(7'bx),
    .ld_data(16'bx),
    .sum_in_valid(control),
    .sum_in(49'bx),
    .sum_out_valid(sum_out_valid),
    .sum_out(sum_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'bx),
    .scan_out(scan_out)
  );

  // Release the reset after the tile's minimum length
  initial begin
    wait (clk_cycle >= TILE_RESET_CLK);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    clk_phase = "idle";
    control = 1'b0;
    $display("release rst_n clk=%0d", clk_cycle);
  end

  // Sample the outputs once a cycle, and at every change
  always @(negedge clk) begin
    $display("sample clk %0d %s sum_out_valid=%b sum_out=%b scan_out=%b",
             clk_cycle, clk_phase, sum_out_valid, sum_out, scan_out);
  end

  always @(sum_out_valid, sum_out, scan_out) begin
    $display("change clk %0d %s sum_out_valid=%b sum_out=%b scan_out=%b",
             clk_cycle, clk_phase, sum_out_valid, sum_out, scan_out);
  end

  // Run idle after the release
  initial begin
    wait (rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    $display("done clk=%0d", clk_cycle);
    $finish;
  end
`endif

endmodule
