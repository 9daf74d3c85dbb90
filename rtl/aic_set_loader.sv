// Kernel-set loader

module aic_set_loader (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Swath
  input  logic                swath_start,
  input  logic [1:0]          kernel_set,
  output logic                loading,

  // Register-port bank access
  input  logic                bank_request,
  input  logic                bank_select,
  input  logic                bank_write,
  input  logic [7:0]          bank_word,
  output logic                bank_grant,
  output logic                bank_done,

  // Bank SRAM pins
  output logic [1:0]          bank_ce,
  output logic                bank_we,
  output logic [7:0]          bank_addr,
  input  logic [1:0][127:0]   bank_rdata,

  // Load bus
  output logic [11:0]         ld_we,
  output logic [6:0]          ld_addr,
  output logic [15:0]         ld_data
);

  localparam logic [5:0] WEIGHT_WORD = 6'd48;
  localparam logic [2:0] LAST_WEIGHT = 3'd5;

  logic         issuing;
  logic         issue_bank;
  logic [5:0]   issue_word;
  logic [2:0]   issue_entry;
  logic         issue_last_entry;
  logic         issue_final;
  logic         addr_clk;
  logic         read_valid;
  logic         read_bank;
  logic [5:0]   read_word;
  logic [2:0]   read_entry;
  logic         read_final;
  logic         data_valid;
  logic         data_bank;
  logic [5:0]   data_word;
  logic [2:0]   data_entry;
  logic         data_final;
  logic         data_weight;
  logic [3:0]   data_tile;
  logic [127:0] data_row;
  logic         load_clk;
  logic         load_final;
  logic         access_sram;
  logic         access_data;

  // Walk the set: both banks, 48 kernel rows and the weight word each
  // Every row word is read once per coefficient, which saves a 128-bit hold
  // register for the eight coefficients of the word.
  assign issue_last_entry = issue_word == WEIGHT_WORD ? issue_entry == LAST_WEIGHT : issue_entry == 3'd7;
  assign issue_final = issue_bank && issue_word == WEIGHT_WORD && issue_last_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_bank <= 1'b0;
      issue_word <= '0;
      issue_entry <= '0;
    end else if (swath_start) begin
      issuing <= 1'b1;
      issue_bank <= 1'b0;
      issue_word <= '0;
      issue_entry <= '0;
    end else if (issuing) begin
      if (issue_last_entry) begin
        issue_entry <= '0;
        if (issue_word == WEIGHT_WORD) begin
          issue_word <= '0;
          issue_bank <= 1'b1;
          if (issue_bank) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_word <= issue_word + 6'd1;
        end
      end else begin
        issue_entry <= issue_entry + 3'd1;
      end
    end
  end

  // Drive the bank pins from registers
  // The register port reaches a bank only between set copies.
  assign bank_grant = bank_request && !loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end else if (issuing) begin
      bank_ce <= issue_bank ? 2'b10 : 2'b01;
      bank_we <= 1'b0;
    end else if (bank_grant) begin
      bank_ce <= bank_select ? 2'b10 : 2'b01;
      bank_we <= bank_write;
    end else begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end
  end

  aic_clock_gate u_addr_gate (
    .clk(clk),
    .enable(issuing || bank_grant),
    .scan_en(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    bank_addr <= issuing ? {kernel_set, issue_word} : bank_word;
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      access_sram <= 1'b0;
      access_data <= 1'b0;
    end else begin
      read_valid <= issuing;
      data_valid <= read_valid;
      access_sram <= bank_grant;
      access_data <= access_sram;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= issue_bank;
    read_word <= issue_word;
    read_entry <= issue_entry;
    read_final <= issue_final;
    data_bank <= read_bank;
    data_word <= read_word;
    data_entry <= read_entry;
    data_final <= read_final;
  end

  assign bank_done = access_data;

  // Load one entry a cycle
  assign data_weight = data_word == WEIGHT_WORD;
  assign data_tile = 4'(data_bank ? 6 : 0) + (data_weight ? {1'b0, data_entry} : {1'b0, data_word[5:3]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_we <= '0;
      load_final <= 1'b0;
    end else begin
      ld_we <= data_valid ? 12'(1) << data_tile : '0;
      load_final <= data_valid && data_final;
    end
  end

  aic_clock_gate u_load_gate (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  assign data_row = data_bank ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge load_clk) begin
    ld_addr <= data_weight ? 7'(aic_pkg::WEIGHT_ENTRY) : {1'b0, data_word[2:0], data_entry};
    ld_data <= data_row[16*data_entry +: 16];
  end

  // Hold LOADING until the last entry is on the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (swath_start) begin
      loading <= 1'b1;
    end else if (load_final) begin
      loading <= 1'b0;
    end
  end

endmodule
