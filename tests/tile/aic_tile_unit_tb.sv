// Tile unit testbench

module aic_tile_unit_tb;

  parameter int LANES = aic_pkg::LANES;

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam longint SLOT_LENGTH = longint'(SLOT_CYCLES);
  localparam longint TERM_LATENCY = longint'(aic_pkg::TERM_LATENCY);
  localparam longint SUM_MASK = (longint'(1) << 49) - 1;

  logic                clk;
  logic                rst_n;
  logic                bc_valid;
  logic                bc_first;
  logic                bc_last;
  logic [16*LANES-1:0] bc_pix;
  logic [6*LANES-1:0]  bc_addr;
  logic                ld_we;
  logic [6:0]          ld_addr;
  logic [15:0]         ld_data;
  logic                sum_in_valid;
  logic [48:0]         sum_in;
  logic                sum_out_valid;
  logic [48:0]         sum_out;
  logic [1:0]          scan_out;

  aic_tile #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_last(bc_last),
    .bc_pix(bc_pix),
    .bc_addr(bc_addr),
    .ld_we(ld_we),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .sum_in_valid(sum_in_valid),
    .sum_in(sum_in),
    .sum_out_valid(sum_out_valid),
    .sum_out(sum_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  initial clk = 1'b0;

  always #5 clk = ~clk;

  // Reference state
  int      coef_re [64];
  int      coef_im [64];
  longint  weight_model;
  longint  cycle;
  longint  schedule_cycle [$];
  longint  schedule_term [$];
  bit      forced [longint];
  longint  current_term;
  bit      term_known;
  logic [48:0] last_sum_out;
  int      errors;
  int      checks;
  int      value_checks;
  int      pixel_mode;
  int      tie_re;
  int      tie_im;
  int      lead_entry;

  localparam int TIE_TARGETS = 14;
  int tie_targets [TIE_TARGETS] = '{64, -64, 192, -192, 63, 65, -63, -65, 0, 254, -254, 191, 193, -128};

  // Round half to even after dropping 7 bits
  function automatic longint round_half_even(longint field);
    longint quotient;
    longint remainder;
    quotient = field >>> 7;
    remainder = field - quotient * 128;
    if (remainder > 64 || (remainder == 64 && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint term_of(longint field_re, longint field_im);
    longint rounded_re;
    longint rounded_im;
    rounded_re = round_half_even(field_re);
    rounded_im = round_half_even(field_im);
    return (rounded_re * rounded_re + rounded_im * rounded_im) * weight_model;
  endfunction

  function automatic int random_byte();
    return int'($signed(8'($urandom)));
  endfunction

  function automatic int extreme_byte();
    return ($urandom_range(0, 1) == 1) ? 127 : -128;
  endfunction

  function automatic logic [48:0] random_sum();
    logic [63:0] value;
    value = {$urandom, $urandom};
    if ($urandom_range(0, 7) == 0) begin
      value = 64'(SUM_MASK) - 64'($urandom_range(0, 1000));
    end
    return value[48:0];
  endfunction

  // Advance one cycle, driving and checking the chain
  task automatic next_cycle();
    bit          expect_valid;
    bit          expect_value;
    logic [48:0] expect_sum;

    while (schedule_cycle.size() > 0 && schedule_cycle[0] <= cycle) begin
      current_term = schedule_term.pop_front();
      void'(schedule_cycle.pop_front());
      term_known = 1'b1;
    end

    sum_in_valid = forced.exists(cycle) || $urandom_range(0, 1) == 1;
    sum_in = random_sum();
    expect_valid = rst_n && sum_in_valid;
    expect_value = rst_n && term_known;
    if (sum_in_valid) begin
      expect_sum = 49'((longint'(sum_in) + current_term) & SUM_MASK);
    end else begin
      expect_sum = last_sum_out;
    end

    @(posedge clk);
    #1;

    checks++;
    if (sum_out_valid !== expect_valid || scan_out !== 2'b00) begin
      errors++;
      $display("tile bench: cycle %0d sum_out_valid %b, expected %b", cycle, sum_out_valid, expect_valid);
    end
    if (expect_value) begin
      value_checks++;
      if (sum_out !== expect_sum) begin
        errors++;
        $display("tile bench: cycle %0d sum_out %h, expected %h", cycle, sum_out, expect_sum);
      end
    end
    last_sum_out = sum_out;
    cycle++;
  endtask

  // Drive junk on the idle broadcast, which the tile must ignore
  task automatic idle(input int cycles);
    repeat (cycles) begin
      bc_valid = 1'b0;
      bc_first = 1'b0;
      bc_last = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        bc_pix[16*l +: 16] = 16'($urandom);
        bc_addr[6*l +: 6] = 6'($urandom);
      end
      ld_we = 1'b0;
      ld_addr = 7'($urandom);
      ld_data = 16'($urandom);
      next_cycle();
    end
  endtask

  task automatic load(input int address, input int data);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    ld_we = 1'b1;
    ld_addr = 7'(address);
    ld_data = 16'(data);
    if (address < 64) begin
      coef_re[address] = int'($signed(ld_data[7:0]));
      coef_im[address] = int'($signed(ld_data[15:8]));
    end else if (address == 64) begin
      weight_model = longint'(ld_data);
    end
    next_cycle();
    ld_we = 1'b0;
  endtask

  // Load every entry and the weight in random order with random gaps
  task automatic load_all(input bit extreme);
    int order [65];
    for (int i = 0; i < 65; i++) begin
      order[i] = i;
    end
    for (int i = 64; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 65; i++) begin
      if (order[i] == 64) begin
        load(64, extreme ? 65535 : int'($urandom_range(0, 65535)));
      end else if (extreme) begin
        load(order[i], ((extreme_byte() & 255) << 8) | (extreme_byte() & 255));
      end else begin
        load(order[i], int'($urandom_range(0, 65535)));
      end
      if ($urandom_range(0, 3) == 0) begin
        load(int'($urandom_range(65, 127)), int'($urandom_range(0, 65535)));
      end
      if ($urandom_range(0, 3) == 0) begin
        idle(int'($urandom_range(1, 2)));
      end
    end
  endtask

  function automatic logic [15:0] slot_pixel(int entry);
    int pixel_re;
    int pixel_im;
    pixel_re = random_byte();
    pixel_im = random_byte();
    if (pixel_mode == 1) begin
      pixel_re = extreme_byte();
      pixel_im = extreme_byte();
    end else if (pixel_mode == 2 && entry == 5) begin
      pixel_re = tie_re / 2;
      pixel_im = tie_im / 2;
    end else if (pixel_mode == 2 && entry == 9) begin
      pixel_re = tie_im - tie_im / 2;
      pixel_im = tie_re / 2 - tie_re;
    end
    return {8'(pixel_im), 8'(pixel_re)};
  endfunction

  // Run one slot with the entries in random order, or abort it early
  task automatic run_slot(input int cycles);
    int     order [64];
    longint field_re;
    longint field_im;
    longint c;

    for (int i = 0; i < 64; i++) begin
      order[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 64; i++) begin
      if (order[i] == lead_entry) begin
        order[i] = order[0];
        order[0] = lead_entry;
      end
    end
    if (pixel_mode == 2) begin
      tie_re = tie_targets[$urandom_range(0, TIE_TARGETS - 1)];
      tie_im = tie_targets[$urandom_range(0, TIE_TARGETS - 1)];
    end

    field_re = 0;
    field_im = 0;
    for (int t = 0; t < cycles; t++) begin
      bc_valid = 1'b1;
      bc_first = t == 0;
      bc_last = t == SLOT_CYCLES - 1;
      ld_we = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        int          entry;
        logic [15:0] pixel;
        int          pixel_re;
        int          pixel_im;
        entry = order[LANES * t + l];
        pixel = slot_pixel(entry);
        pixel_re = int'($signed(pixel[7:0]));
        pixel_im = int'($signed(pixel[15:8]));
        bc_pix[16*l +: 16] = pixel;
        bc_addr[6*l +: 6] = 6'(entry);
        field_re += pixel_re * coef_re[entry] - pixel_im * coef_im[entry];
        field_im += pixel_re * coef_im[entry] + pixel_im * coef_re[entry];
      end
      if (t == SLOT_CYCLES - 1) begin
        c = cycle;
        schedule_cycle.push_back(c + TERM_LATENCY);
        schedule_term.push_back(term_of(field_re, field_im));
        forced[c + TERM_LATENCY - 1] = 1'b1;
        forced[c + TERM_LATENCY] = 1'b1;
        forced[c + TERM_LATENCY + 1] = 1'b1;
        forced[c + TERM_LATENCY + SLOT_LENGTH / 2] = 1'b1;
        forced[c + TERM_LATENCY + SLOT_LENGTH - 1] = 1'b1;
      end
      next_cycle();
    end
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
  endtask

  task automatic reset_tile(input int cycles);
    rst_n = 1'b0;
    term_known = 1'b0;
    schedule_cycle.delete();
    schedule_term.delete();
    forced.delete();
    idle(cycles);
    rst_n = 1'b1;
  endtask

  initial begin
    errors = 0;
    checks = 0;
    value_checks = 0;
    cycle = 0;
    pixel_mode = 0;
    lead_entry = -1;
    current_term = 0;
    last_sum_out = '0;

    $display("tile bench: LANES %0d, slot %0d cycles, term latency %0d", LANES, SLOT_CYCLES, TERM_LATENCY);

    $display("tile bench: reset from a random state");
    reset_tile(20);

    $display("tile bench: load 65 entries");
    load_all(1'b0);

    $display("tile bench: 40 slots back to back");
    repeat (40) begin
      run_slot(SLOT_CYCLES);
    end
    idle(2 * SLOT_CYCLES);

    $display("tile bench: 30 spaced slots");
    repeat (30) begin
      run_slot(SLOT_CYCLES);
      idle(int'($urandom_range(1, 24)));
    end
    idle(2 * SLOT_CYCLES);

    $display("tile bench: partial reload, slot in the next cycle reads the last entry");
    load(64, int'($urandom_range(0, 65535)));
    repeat (10) begin
      lead_entry = int'($urandom_range(0, 63));
      load(lead_entry, int'($urandom_range(0, 65535)));
    end
    run_slot(SLOT_CYCLES);
    lead_entry = -1;
    repeat (9) begin
      run_slot(SLOT_CYCLES);
    end
    idle(2 * SLOT_CYCLES);

    $display("tile bench: extreme values");
    load_all(1'b1);
    pixel_mode = 1;
    repeat (12) begin
      run_slot(SLOT_CYCLES);
    end
    idle(2 * SLOT_CYCLES);

    $display("tile bench: rounding ties");
    for (int e = 0; e < 64; e++) begin
      load(e, (e == 5) ? 'h0001 : (e == 9) ? 'h0100 : 0);
    end
    load(64, int'($urandom_range(1, 65535)));
    pixel_mode = 2;
    repeat (30) begin
      run_slot(SLOT_CYCLES);
    end
    idle(2 * SLOT_CYCLES);

    $display("tile bench: reset in mid-slot, load in the first cycle after it");
    pixel_mode = 0;
    load_all(1'b0);
    run_slot(SLOT_CYCLES);
    run_slot(SLOT_CYCLES / 2);
    reset_tile(16);
    load_all(1'b0);
    repeat (20) begin
      run_slot(SLOT_CYCLES);
    end
    idle(2 * SLOT_CYCLES);

    $display("tile bench: %0d cycles, %0d chain values checked, %0d errors", checks, value_checks, errors);
    if (errors != 0 || value_checks < 1000) begin
      $fatal(1, "tile bench: FAIL");
    end
    $display("tile bench: PASS");
    $finish;
  end

endmodule
