// Dungun-AIC tile

module aic_tile #(
  parameter int LANES = aic_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  // Broadcast
  input  logic                bc_valid,
  input  logic                bc_first,
  input  logic                bc_last,
  input  logic [16*LANES-1:0] bc_pix,
  input  logic [6*LANES-1:0]  bc_addr,

  // Load
  input  logic                ld_we,
  input  logic [6:0]          ld_addr,
  input  logic [15:0]         ld_data,

  // Running sum
  input  logic                sum_in_valid,
  input  logic [48:0]         sum_in,
  output logic                sum_out_valid,
  output logic [48:0]         sum_out,

  // Scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  // Bit k of slot_done is high in cycle c + 1 + k, where c is the cycle of
  // bc_last. The field is complete in cycle c + 5, and the term register loads
  // at the end of cycle c + TERM_LATENCY - 1.
  localparam int DONE_STAGES = aic_pkg::TERM_LATENCY - 1;
  localparam int FIELD_DONE = 4;
  localparam int POWER_STAGES = 6;
  localparam int TERM_LOAD = aic_pkg::TERM_LATENCY - 2;

  logic                   valid_s0;
  logic                   valid_s1;
  logic                   valid_s2;
  logic                   valid_s3;
  logic                   first_s0;
  logic                   first_s1;
  logic                   first_s2;
  logic                   first_s3;
  logic [DONE_STAGES-1:0] slot_done;
  logic                   bc_clk;
  logic [LANES-1:0][15:0] pixel_s0;
  logic [15:0]            coef_read [LANES];
  logic signed [16:0]     product_re [LANES];
  logic signed [16:0]     product_im [LANES];
  logic signed [22:0]     field_re;
  logic signed [22:0]     field_im;
  logic                   load_we;
  logic                   load_clk;
  logic [6:0]             load_addr;
  logic [15:0]            load_data;
  logic                   weight_clk;
  logic [1:0][15:0]       weight;
  logic [44:0]            term;

  // The power pipeline must end before the term register loads
  if (FIELD_DONE + POWER_STAGES > TERM_LOAD) begin : g_latency_check
    $error("power pipeline is longer than TERM_LATENCY allows");
  end

  // Pipe the slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      first_s0 <= 1'b0;
      first_s1 <= 1'b0;
      first_s2 <= 1'b0;
      first_s3 <= 1'b0;
      slot_done <= '0;
    end else begin
      valid_s0 <= bc_valid;
      valid_s1 <= valid_s0;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      first_s0 <= bc_first;
      first_s1 <= first_s0;
      first_s2 <= first_s1;
      first_s3 <= first_s2;
      slot_done <= {slot_done[DONE_STAGES-2:0], bc_last};
    end
  end

  // Register the broadcast pixels
  aic_clock_gate u_bc_gate (
    .clk(clk),
    .enable(bc_valid),
    .scan_en(scan_en),
    .gated_clk(bc_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_pixel
    always_ff @(posedge bc_clk) begin
      pixel_s0[l] <= bc_pix[16*l +: 16];
    end
  end

  // Register the load inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_we <= 1'b0;
    end else begin
      load_we <= ld_we;
    end
  end

  aic_clock_gate u_load_gate (
    .clk(clk),
    .enable(ld_we),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_addr <= ld_addr;
    load_data <= ld_data;
  end

  // Store the coefficients
  aic_tile_coef_rf #(
    .READ_PORTS(LANES)
  ) u_coef_rf (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(load_we && !load_addr[6]),
    .write_addr(load_addr[5:0]),
    .write_data(load_data),
    .read_enable(bc_valid),
    .read_addr(bc_addr),
    .read_data(coef_read)
  );

  // Store the weight
  aic_clock_gate u_weight_gate (
    .clk(clk),
    .enable(load_we && load_addr == 7'(aic_pkg::WEIGHT_ENTRY)),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  // Two copies of the weight each feed half of the weight products, which
  // halves their fanout. The keep attribute stops synthesis from merging them.
  for (genvar k = 0; k < 2; k++) begin : g_weight
    (* keep *)
    always_ff @(posedge weight_clk) begin
      weight[k] <= load_data;
    end
  end

  // Multiply in the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    aic_tile_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .operand_enable(valid_s0),
      .pixel(pixel_s0[l]),
      .coef(coef_read[l]),
      .product_enable(valid_s1),
      .product_re(product_re[l]),
      .product_im(product_im[l])
    );
  end

  // Accumulate the field
  aic_tile_field #(
    .LANES(LANES)
  ) u_field (
    .clk(clk),
    .scan_en(scan_en),
    .sum_enable(valid_s2),
    .product_re(product_re),
    .product_im(product_im),
    .field_enable(valid_s3),
    .first(first_s3),
    .field_re(field_re),
    .field_im(field_im)
  );

  // Form the term
  aic_tile_power u_power (
    .clk(clk),
    .scan_en(scan_en),
    .field_re(field_re),
    .field_im(field_im),
    .weight(weight),
    .stage_load(slot_done[FIELD_DONE +: POWER_STAGES]),
    .term_load(slot_done[TERM_LOAD]),
    .term(term)
  );

  // Add the term to the running sum
  aic_tile_chain u_chain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .term(term),
    .sum_in_valid(sum_in_valid),
    .sum_in(sum_in),
    .sum_out_valid(sum_out_valid),
    .sum_out(sum_out)
  );

  // Tie off scan, since the chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
