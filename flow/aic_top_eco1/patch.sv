// Saturated-value count, as cells added to the routed top

// Every input is a net of the top's layout. The layout's flip-flops have only
// an inverted output, so a register's value enters as its QN net (suffix _n).
// The D nets of the read data and error registers enter as read_old and
// error_old, and their flip-flops take read_next and error_next in their place.
module aic_top_eco1_patch (
  input  logic        clk_branch,
  input  logic        clk_free,
  input  logic        scan_en,

  // Output stage
  input  logic        output_rst_n,
  input  logic        valid_2_n,
  input  logic        upper_2_n,
  input  logic        guard_2_n,
  input  logic [15:0] kept_2_n,

  // Register core
  input  logic        core_rst_n,
  input  logic        start_n,
  input  logic [11:0] request_addr_n,
  input  logic [25:0] read_old,
  input  logic        error_old,
  input  logic        error_n,
  output logic [25:0] read_next,
  output logic        error_next
);

  logic        saturate;
  logic        saturated;
  logic        clear;
  logic        saturated_clk;
  logic [25:0] saturated_count;
  logic        select;

  // Strobe a clamped value in the cycle after its FIFO write
  // With every kept bit at 1, rounding up overflows whenever the guard bit is
  // set, whatever the sticky bit.
  assign saturate = !upper_2_n || (!guard_2_n && kept_2_n == '0);

  always_ff @(posedge clk_free) begin
    saturated <= output_rst_n && !valid_2_n && saturate;
  end

  // Count strobes, cleared by a core reset or the START strobe
  assign clear = !core_rst_n || !start_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk_branch),
    .ENA(saturated || clear),
    .SE(scan_en),
    .GCLK(saturated_clk)
  );

  always_ff @(posedge saturated_clk) begin
    saturated_count <= clear ? '0 : saturated_count + 26'd1;
  end

  // Read the count at 0x008, which is mapped from now on
  assign select = request_addr_n == ~12'h008;
  assign read_next = read_old | (select ? saturated_count : '0);
  assign error_next = error_old && !(select && error_n);

endmodule
