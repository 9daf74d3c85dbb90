// Tile multiply lane

module aic_tile_lane (
  input  logic               clk,
  input  logic               scan_en,

  // Operands, S1
  input  logic               operand_enable,
  input  logic [15:0]        pixel,
  input  logic [15:0]        coef,

  // Products, S2
  input  logic               product_enable,
  output logic signed [16:0] product_re,
  output logic signed [16:0] product_im
);

  logic               operand_clk;
  logic               product_clk;
  logic signed [7:0]  pixel_re;
  logic signed [7:0]  pixel_im;
  logic signed [7:0]  coef_re;
  logic signed [7:0]  coef_im;
  logic signed [15:0] product_ac;
  logic signed [15:0] product_bd;
  logic signed [15:0] product_ad;
  logic signed [15:0] product_bc;

  // Register the operands
  aic_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    pixel_re <= pixel[7:0];
    pixel_im <= pixel[15:8];
    coef_re <= coef[7:0];
    coef_im <= coef[15:8];
  end

  // Form the real products
  aic_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ac <= pixel_re * coef_re;
    product_bd <= pixel_im * coef_im;
    product_ad <= pixel_re * coef_im;
    product_bc <= pixel_im * coef_re;
  end

  // Combine into the complex product
  assign product_re = 17'(product_ac) - 17'(product_bd);
  assign product_im = 17'(product_ad) + 17'(product_bc);

endmodule
