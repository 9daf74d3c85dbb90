// Window register file and broadcast

module aic_window (
  input  logic                clk,
  input  logic                scan_en,

  // Line-buffer read data
  input  logic [7:0][63:0]    buffer_data,

  // Staging and window loads
  input  logic [7:0]          stage_load,
  input  logic [2:0]          write_row,
  input  logic [7:0]          write_mask,

  // Broadcast
  input  logic                broadcast,
  input  logic [3:0]          phase,
  input  logic [2:0]          row_head,
  input  logic [2:0]          col_head,
  output logic [63:0]         bc_pix,
  output logic [23:0]         bc_addr
);

  // Four lanes read half a window row per cycle
  localparam int LANES = 4;

  logic [7:0]            stage_clk;
  logic [7:0][63:0]      staging;
  logic [7:0][7:0]       entry_clk;
  logic [63:0][15:0]     entry;
  logic                  bc_clk;
  logic [2:0]            prow;

  // Staging register per row
  for (genvar r = 0; r < 8; r++) begin : g_stage
    aic_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[r]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[r])
    );

    logic [63:0] word;

    always_ff @(posedge stage_clk[r]) begin
      word <= buffer_data[r];
    end

    assign staging[r] = word;
  end

  // Window entries
  // Entry (r, c) always loads pixel c mod 4 of its row's staging word, so each
  // entry needs only its own clock gate and no data multiplexer.
  for (genvar r = 0; r < 8; r++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      aic_clock_gate u_gate (
        .clk(clk),
        .enable(write_row == 3'(r) && write_mask[c]),
        .scan_en(scan_en),
        .gated_clk(entry_clk[r][c])
      );

      logic [15:0] pixel;

      always_ff @(posedge entry_clk[r][c]) begin
        pixel <= staging[r][16*(c%4) +: 16];
      end

      assign entry[8*r + c] = pixel;
    end
  end

  // Broadcast registers
  aic_clock_gate u_bc_gate (
    .clk(clk),
    .enable(broadcast),
    .scan_en(scan_en),
    .gated_clk(bc_clk)
  );

  assign prow = phase[3:1];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [1:0] LANE = 2'(l);

    always_ff @(posedge bc_clk) begin
      bc_pix[16*l +: 16] <= entry[{prow, phase[0], LANE}];
      bc_addr[6*l +: 6] <= {prow - row_head, {phase[0], LANE} - col_head};
    end
  end

endmodule
