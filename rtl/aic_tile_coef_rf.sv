// Tile coefficient register file

module aic_tile_coef_rf #(
  parameter int READ_PORTS = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // Write port
  input  logic                    write_enable,
  input  logic [5:0]              write_addr,
  input  logic [15:0]             write_data,

  // Read ports
  input  logic                    read_enable,
  input  logic [6*READ_PORTS-1:0] read_addr,
  output logic [15:0]             read_data [READ_PORTS]
);

  localparam int ENTRIES = 64;

  // Each read port keeps one address register per 4-bit slice of its data, so
  // that no address bit drives more than 128 selection inputs. The keep
  // attribute stops synthesis from merging the copies back into one register.
  localparam int SLICE_WIDTH = 4;
  localparam int SLICES = 16 / SLICE_WIDTH;

  logic [ENTRIES-1:0]                     entry_clk;
  logic [ENTRIES-1:0][15:0]               entry;
  logic [SLICES-1:0][ENTRIES*SLICE_WIDTH-1:0] column;
  logic                                   addr_clk;
  logic [READ_PORTS-1:0][SLICES-1:0][5:0] addr_copy;

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    aic_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable && write_addr == 6'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [15:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // Register the read addresses
  aic_clock_gate u_addr_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(addr_clk)
  );

  // Gather each data slice of all entries into one vector
  for (genvar s = 0; s < SLICES; s++) begin : g_column
    for (genvar e = 0; e < ENTRIES; e++) begin : g_column_entry
      assign column[s][SLICE_WIDTH*e +: SLICE_WIDTH] = entry[e][SLICE_WIDTH*s +: SLICE_WIDTH];
    end
  end

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_port
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      (* keep *)
      always_ff @(posedge addr_clk) begin
        addr_copy[p][s] <= read_addr[6*p +: 6];
      end

      // Select one slice of the addressed entry
      assign read_data[p][SLICE_WIDTH*s +: SLICE_WIDTH] = column[s][SLICE_WIDTH*addr_copy[p][s] +: SLICE_WIDTH];
    end
  end

endmodule
