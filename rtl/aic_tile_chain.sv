// Tile running-sum hop

module aic_tile_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [44:0] term,
  input  logic        sum_in_valid,
  input  logic [48:0] sum_in,
  output logic        sum_out_valid,
  output logic [48:0] sum_out
);

  logic sum_clk;

  // Pass the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_out_valid <= 1'b0;
    end else begin
      sum_out_valid <= sum_in_valid;
    end
  end

  // Add the term, one cycle from the previous tile's register to this one
  aic_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_in_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_out <= sum_in + 49'(term);
  end

endmodule
