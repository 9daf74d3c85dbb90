// Tile weighted power

module aic_tile_power (
  input  logic               clk,
  input  logic               scan_en,
  input  logic signed [22:0] field_re,
  input  logic signed [22:0] field_im,
  input  logic [1:0][15:0]   weight,
  input  logic [5:0]         stage_load,
  input  logic               term_load,
  output logic [44:0]        term
);

  logic [5:0]            stage_clk;
  logic                  term_clk;
  logic signed [15:0]    rounded_re;
  logic signed [15:0]    rounded_im;
  logic [15:0]           high_square_re;
  logic [15:0]           high_square_im;
  logic signed [15:0]    cross_re;
  logic signed [15:0]    cross_im;
  logic [15:0]           low_square_re;
  logic [15:0]           low_square_im;
  logic [28:0]           square_re;
  logic [28:0]           square_im;
  logic [28:0]           power;
  logic [31:0]           power_bytes;
  logic [3:0][1:0][15:0] piece;
  logic [36:0]           weighted_low;
  logic [36:0]           weighted_high;

  // Drop 7 bits, round half to even
  function automatic logic signed [15:0] round_field(input logic signed [22:0] field);
    logic round_up;
    round_up = field[6] & ((|field[5:0]) | field[7]);
    return field[22:7] + 16'(round_up);
  endfunction

  // Gate each stage by its load strobe
  for (genvar s = 0; s < 6; s++) begin : g_stage_gate
    aic_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[s]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  aic_clock_gate u_term_gate (
    .clk(clk),
    .enable(term_load),
    .scan_en(scan_en),
    .gated_clk(term_clk)
  );

  // Round both parts
  always_ff @(posedge stage_clk[0]) begin
    rounded_re <= round_field(field_re);
    rounded_im <= round_field(field_im);
  end

  // Split into byte products, r^2 = h^2 2^16 + 2 h l 2^8 + l^2 with h signed and l unsigned
  always_ff @(posedge stage_clk[1]) begin
    high_square_re <= $signed(rounded_re[15:8]) * $signed(rounded_re[15:8]);
    high_square_im <= $signed(rounded_im[15:8]) * $signed(rounded_im[15:8]);
    cross_re <= $signed(rounded_re[15:8]) * $signed({1'b0, rounded_re[7:0]});
    cross_im <= $signed(rounded_im[15:8]) * $signed({1'b0, rounded_im[7:0]});
    low_square_re <= rounded_re[7:0] * rounded_re[7:0];
    low_square_im <= rounded_im[7:0] * rounded_im[7:0];
  end

  // Sum the square of each part
  // A rounded part is at most 2^14 in magnitude, so its square fits 29 bits
  // and is formed modulo 2^29, where the negative cross term wraps back.
  always_ff @(posedge stage_clk[2]) begin
    square_re <= (29'(high_square_re) << 16) + (29'(cross_re) << 9) + 29'(low_square_re);
    square_im <= (29'(high_square_im) << 16) + (29'(cross_im) << 9) + 29'(low_square_im);
  end

  // Add the parts, at most 534,777,856
  always_ff @(posedge stage_clk[3]) begin
    power <= square_re + square_im;
  end

  // Multiply each power byte by each weight byte
  assign power_bytes = 32'(power);

  for (genvar i = 0; i < 4; i++) begin : g_power_byte
    for (genvar j = 0; j < 2; j++) begin : g_weight_byte
      always_ff @(posedge stage_clk[4]) begin
        piece[i][j] <= power_bytes[8*i +: 8] * weight[i/2][8*j +: 8];
      end
    end
  end

  // Sum the pieces of each weight byte
  always_ff @(posedge stage_clk[5]) begin
    weighted_low <= 37'({piece[2][0], piece[0][0]}) + (37'({piece[3][0], piece[1][0]}) << 8);
    weighted_high <= 37'({piece[2][1], piece[0][1]}) + (37'({piece[3][1], piece[1][1]}) << 8);
  end

  // Sum both weight bytes into the term
  always_ff @(posedge term_clk) begin
    term <= 45'(weighted_low) + (45'(weighted_high) << 8);
  end

endmodule
