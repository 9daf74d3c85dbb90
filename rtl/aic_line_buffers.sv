// Line-buffer controller

module aic_line_buffers (
  // Window loader read
  input  logic                read_valid,
  input  logic [2:0]          read_row,
  input  logic [7:0]          read_word,

  // Input stage write
  input  logic                write_request,
  input  logic [2:0]          write_buffer,
  input  logic [7:0]          write_word,
  input  logic [63:0]         write_data,
  output logic                write_grant,

  // SRAM pins
  output logic [7:0]          sram_ce,
  output logic [7:0]          sram_we,
  output logic [7:0][7:0]     sram_addr,
  output logic [63:0]         sram_wdata
);

  logic [7:0] read_hit;
  logic [7:0] write_hit;

  // Give the window read priority over the input write
  assign write_grant = write_request && !(read_valid && read_row == write_buffer);

  for (genvar b = 0; b < 8; b++) begin : g_port
    assign read_hit[b] = read_valid && read_row == 3'(b);
    assign write_hit[b] = write_grant && write_buffer == 3'(b);
    assign sram_ce[b] = read_hit[b] || write_hit[b];
    assign sram_we[b] = write_hit[b];
    assign sram_addr[b] = read_hit[b] ? read_word : write_word;
  end

  assign sram_wdata = write_data;

endmodule
