// SRAM models for the four-state run

// One read or write port, registered read. The array powers up unknown, and
// an unknown enable or address makes the read data unknown and, where a write
// may happen, the whole array.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= 64'bx;
        end
      end
    end
  end

endmodule

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 128'bx;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= 128'bx;
        end
      end
    end
  end

endmodule
