// Tile field accumulator

module aic_tile_field #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               scan_en,

  // Lane sum, S3
  input  logic               sum_enable,
  input  logic signed [16:0] product_re [LANES],
  input  logic signed [16:0] product_im [LANES],

  // Field, S4
  input  logic               field_enable,
  input  logic               first,
  output logic signed [22:0] field_re,
  output logic signed [22:0] field_im
);

  localparam int SUM_WIDTH = 17 + $clog2(LANES);

  logic                        sum_clk;
  logic                        field_clk;
  logic signed [SUM_WIDTH-1:0] lane_sum_re;
  logic signed [SUM_WIDTH-1:0] lane_sum_im;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  // Sum the lanes
  always_comb begin
    lane_sum_re = '0;
    lane_sum_im = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_re = lane_sum_re + SUM_WIDTH'(product_re[l]);
      lane_sum_im = lane_sum_im + SUM_WIDTH'(product_im[l]);
    end
  end

  aic_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= lane_sum_re;
    sum_im <= lane_sum_im;
  end

  // Accumulate, restarting on the first cycle of a slot
  aic_clock_gate u_field_gate (
    .clk(clk),
    .enable(field_enable),
    .scan_en(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_re <= (first ? 23'sd0 : field_re) + 23'(sum_re);
    field_im <= (first ? 23'sd0 : field_im) + 23'(sum_im);
  end

endmodule
