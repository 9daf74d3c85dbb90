// Register map and core side of the register port

module aic_reg_core (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Crossing from the register port
  input  logic               request_level,
  input  logic [11:0]        hold_addr,
  input  logic [31:0]        hold_wdata,
  input  logic               hold_write,
  output logic               ack_level,
  output logic               busy_level,
  output logic [31:0]        read_hold,

  // Swath control
  output logic               start,
  output logic               running,
  input  logic               loading,
  input  logic               swath_end,
  output logic [10:0]        width,
  output logic [15:0]        height,
  output logic [5:0]         shift,
  output logic [1:0]         kernel_set,

  // Bank access
  output logic               bank_request,
  output logic               bank_select,
  output logic               bank_write,
  output logic [7:0]         bank_word,
  output logic [127:0]       bank_wdata,
  input  logic               bank_grant,
  input  logic               bank_done,
  input  logic [1:0][127:0]  bank_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    BANK,
    BANK_WAIT,
    DONE
  } state_t;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] ERROR = 12'h002;
  localparam logic [11:0] WIDTH = 12'h004;
  localparam logic [11:0] HEIGHT = 12'h005;
  localparam logic [11:0] SHIFT = 12'h006;
  localparam logic [11:0] KERNEL_SET = 12'h007;

  state_t       state;
  logic         request_sync;
  logic         capture;
  logic         request_clk;
  logic [11:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         request_write;
  logic         is_bank;
  logic [1:0]   part;
  logic         staging_write;
  logic         register_access;
  logic         register_write;
  logic         register_read;
  logic         mapped;
  logic         width_legal;
  logic         height_legal;
  logic         shift_legal;
  logic         set_legal;
  logic         width_write;
  logic         height_write;
  logic         shift_write;
  logic         set_write;
  logic         start_request;
  logic         start_accept;
  logic [5:0]   error;
  logic [5:0]   error_set;
  logic [5:0]   error_clear;
  logic         width_set;
  logic         height_set;
  logic         width_clk;
  logic         height_clk;
  logic         shift_clk;
  logic         set_clk;
  logic [31:0]  register_value;
  logic [127:0] bank_value;
  logic         read_load;
  logic         read_clk;
  logic [2:0]   staging_clk;
  logic [95:0]  staging;

  // Synchronize the request level
  aic_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  // Copy the held request once its level has risen
  assign capture = rst_n && state == IDLE && request_sync;

  aic_clock_gate u_request_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= hold_addr;
    request_wdata <= hold_wdata;
    request_write <= hold_write;
  end

  // Decode the request
  assign is_bank = request_addr[11];
  assign part = request_addr[1:0];
  assign staging_write = request_write && part != 2'd3;
  assign register_access = state == ACCESS && !is_bank;
  assign register_write = register_access && request_write;
  assign register_read = register_access && !request_write;
  assign mapped = is_bank || (request_addr <= KERNEL_SET && request_addr != 12'h003);

  // Check written values on all 32 bits
  assign width_legal = request_wdata[31:11] == '0 && !request_wdata[0] && request_wdata[10:0] >= 11'd16 && request_wdata[10:0] <= 11'd1024;
  assign height_legal = request_wdata[31:16] == '0 && request_wdata[15:0] >= 16'd8;
  assign shift_legal = request_wdata[31:6] == '0;
  assign set_legal = request_wdata[31:2] == '0;

  // Take legal writes and start requests
  assign width_write = register_write && request_addr == WIDTH && width_legal;
  assign height_write = register_write && request_addr == HEIGHT && height_legal;
  assign shift_write = register_write && request_addr == SHIFT && shift_legal;
  assign set_write = register_write && request_addr == KERNEL_SET && set_legal;
  assign start_request = register_write && request_addr == CONTROL && request_wdata[0];
  assign start_accept = start_request && !running && width_set && height_set;

  // Error bits
  assign error_set[0] = register_write && request_addr == WIDTH && !width_legal;
  assign error_set[1] = register_write && request_addr == HEIGHT && !height_legal;
  assign error_set[2] = register_write && request_addr == SHIFT && !shift_legal;
  assign error_set[3] = register_write && request_addr == KERNEL_SET && !set_legal;
  assign error_set[4] = start_request && !start_accept;
  assign error_set[5] = register_access && !mapped;
  assign error_clear = register_write && request_addr == ERROR ? request_wdata[5:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Settings
  aic_clock_gate u_width_gate (
    .clk(clk),
    .enable(width_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(width_clk)
  );

  aic_clock_gate u_height_gate (
    .clk(clk),
    .enable(height_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(height_clk)
  );

  aic_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  aic_clock_gate u_set_gate (
    .clk(clk),
    .enable(set_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(set_clk)
  );

  always_ff @(posedge width_clk) begin
    if (!rst_n) begin
      width <= '0;
    end else begin
      width <= request_wdata[10:0];
    end
  end

  always_ff @(posedge height_clk) begin
    if (!rst_n) begin
      height <= '0;
    end else begin
      height <= request_wdata[15:0];
    end
  end

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= request_wdata[5:0];
    end
  end

  always_ff @(posedge set_clk) begin
    if (!rst_n) begin
      kernel_set <= '0;
    end else begin
      kernel_set <= request_wdata[1:0];
    end
  end

  // Status and start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_set <= 1'b0;
      height_set <= 1'b0;
      running <= 1'b0;
      start <= 1'b0;
    end else begin
      if (width_write) begin
        width_set <= 1'b1;
      end
      if (height_write) begin
        height_set <= 1'b1;
      end
      if (start_accept) begin
        running <= 1'b1;
      end else if (swath_end) begin
        running <= 1'b0;
      end
      start <= start_accept;
    end
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
      busy_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
            busy_level <= 1'b1;
          end
        end
        ACCESS: begin
          if (is_bank) begin
            state <= BANK;
          end else begin
            state <= DONE;
            ack_level <= 1'b1;
          end
        end
        BANK: begin
          if (!loading && staging_write) begin
            state <= DONE;
            ack_level <= 1'b1;
          end else if (bank_grant) begin
            state <= BANK_WAIT;
          end
        end
        BANK_WAIT: begin
          if (bank_done) begin
            state <= DONE;
            ack_level <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            ack_level <= 1'b0;
            busy_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Bank staging register and access
  for (genvar p = 0; p < 3; p++) begin : g_staging
    aic_clock_gate u_gate (
      .clk(clk),
      .enable(rst_n && state == BANK && !loading && request_write && part == 2'(p)),
      .scan_en(scan_en),
      .gated_clk(staging_clk[p])
    );

    logic [31:0] value;

    always_ff @(posedge staging_clk[p]) begin
      value <= request_wdata;
    end

    assign staging[32*p +: 32] = value;
  end

  assign bank_request = state == BANK && !staging_write;
  assign bank_select = request_addr[10];
  assign bank_write = request_write;
  assign bank_word = request_addr[9:2];
  assign bank_wdata = {request_wdata, staging};

  // Read data
  always_comb begin
    case (request_addr)
      STATUS: register_value = {28'd0, height_set, width_set, loading, running};
      ERROR: register_value = {26'd0, error};
      WIDTH: register_value = {21'd0, width};
      HEIGHT: register_value = {16'd0, height};
      SHIFT: register_value = {26'd0, shift};
      KERNEL_SET: register_value = {30'd0, kernel_set};
      default: register_value = '0;
    endcase
  end

  assign bank_value = bank_rdata[bank_select];
  assign read_load = rst_n && (register_read || (state == BANK_WAIT && bank_done && !request_write));

  aic_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= state == BANK_WAIT ? bank_value[32*part +: 32] : register_value;
  end

endmodule
