// Dungun-AIC top testbench

`timescale 1ns / 1ps

module aic_top_tb;

  // Vector memory sizes
  localparam int SCRIPT_DEPTH = 4096;
  localparam int SWATH_DEPTH = 1 + 4 * 128;
  localparam int BEAT_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;

  // Script operations
  localparam logic [3:0] OP_WRITE = 4'h0;
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_START = 4'h2;
  localparam logic [3:0] OP_WAIT_END = 4'h3;
  localparam logic [3:0] OP_FLOW = 4'h4;
  localparam logic [3:0] OP_WAIT = 4'h5;
  localparam logic [3:0] OP_SPECIAL = 4'h6;
  localparam logic [3:0] OP_MISSING = 4'hE;
  localparam logic [3:0] OP_END = 4'hF;

  // Special sequences
  localparam int SP_CORE_READ_SWEEP = 1;
  localparam int SP_CORE_RESET_SWATH = 2;
  localparam int SP_START_THROUGH_RESET = 3;
  localparam int SP_PORT_RESET_HELD_WRITE = 4;
  localparam int SP_READ_EITHER = 5;
  localparam int SP_PORT_RESET_SWEEP = 6;
  localparam int SP_BOTH_RESET = 7;
  localparam int SP_MEASURE = 8;
  localparam int SP_RELEASE_SWEEP = 9;
  localparam int SP_ROOM_RESET = 10;
  localparam int SP_ROOM_START = 11;
  localparam int SP_LAST_SLOT = 12;

  // Flow modes
  localparam int IMG_HIGH = 0;
  localparam int IMG_TOGGLE = 1;
  localparam int IMG_RANDOM = 2;
  localparam int IMG_SPARSE = 3;
  localparam int IMG_LOW = 4;
  localparam int PIX_HIGH = 0;
  localparam int PIX_RANDOM = 1;
  localparam int PIX_TOGGLE = 2;
  localparam int PIX_SPARSE = 3;
  localparam int PIX_TRICKLE = 4;

  // Registers
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] WIDTH = 12'h004;

  // Minimum reset lengths
  localparam longint CORE_RESET_CLK = 32;
  localparam longint CORE_RESET_REG = 4;
  localparam longint PORT_RESET_CLK = 32;
  localparam longint PORT_RESET_REG = 8;

  // Cycles after a reset falls before the port behind it must be quiet
  localparam int CORE_MARGIN = 6;
  localparam int PORT_MARGIN = 4;

  localparam int SLOT = 16;

  // Output FIFO entries, and values held counting the output register
  localparam int FIFO_DEPTH = 4;
  localparam int CAPACITY = FIFO_DEPTH + 1;

  // Latency bounds of the interface, with img_ready held high
  localparam longint PIXEL_LATENCY = 64;
  localparam longint START_LATENCY = 820;

  // Cycles from a START's acknowledge to a core reset during the set copy
  localparam int COPY_RESET_DELAY = 16;

  // The set copy loads one entry a cycle, the 390 of bank 0 first, so entry 44
  // of tile 10 is load 690 of the copy, 664 after entry 26 of tile 0
  localparam int LATE_COPY_RESET_DELAY = COPY_RESET_DELAY + 664;

  localparam longint REG_TIMEOUT = 1000;
  localparam longint STALL_LIMIT = 5000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [31:0] pix_data = '0;
  logic img_valid;
  logic img_ready = 1'b0;
  logic [15:0] img_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [26:0] scan_in = '0;
  logic [26:0] scan_out;

  aic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .img_valid(img_valid),
    .img_ready(img_ready),
    .img_data(img_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name;
  int seed = 1;
  int phase_ps = 0;
  int timeout_us = 150;
  real period_ns = 0.943;
  real reg_period_ns = 4.0;

  // Vectors
  logic [111:0] script_mem [SCRIPT_DEPTH];
  logic [31:0] swath_mem [SWATH_DEPTH];
  logic [31:0] beat_mem [BEAT_DEPTH];
  logic [15:0] expect_mem [EXPECT_DEPTH];
  int start_swath [SCRIPT_DEPTH];
  int swath_count;

  // Bench state
  int errors = 0;
  bit checks_on = 1'b0;
  longint clk_cycle = 0;
  longint reg_cycle = 0;

  // Error reporting
  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    if (errors >= 8) begin
      finish_bench();
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks
  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  task automatic run_core_clock();
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  endtask

  task automatic run_reg_clock();
    real edge_time;
    edge_time = phase_ps / 1000.0;
    forever begin
      edge_time += reg_period_ns / 2.0;
      #(edge_time - $realtime);
      reg_clk = ~reg_clk;
    end
  endtask

  // Streams
  int img_mode = IMG_HIGH;
  int pix_mode = PIX_HIGH;
  bit preoffer = 1'b0;

  bit pix_armed = 1'b0;
  bit pix_closed = 1'b1;
  int beat_base = 0;
  int beat_count = 0;
  int beat_index = 0;
  int next_beat_base = -1;

  bit out_armed = 1'b0;
  int out_swath = 0;
  int out_width = 0;
  int out_base = 0;
  int out_count = 0;
  int out_index = 0;
  bit full_flow = 1'b0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  longint min_gap = 0;
  longint max_gap = 0;
  longint take_gap = 0;
  real last_cycles_per_pixel = 0.0;
  bit hold_pending = 1'b0;
  logic [15:0] hold_data = '0;

  longint beat_cycle [BEAT_DEPTH];
  longint start_ack_cycle = 0;
  bit img_held = 1'b0;

  bit core_margin = 1'b0;
  bit core_quiet = 1'b0;
  bit port_margin = 1'b0;
  bit port_quiet = 1'b0;

  // Pixel stream source and checks
  always @(posedge clk) begin
    bit offer;
    if (checks_on && !core_margin) begin
      if (pix_ready && core_quiet) begin
        fail("pix_ready high after a core reset and before a START");
      end else if (pix_ready && pix_closed) begin
        fail("pix_ready high while no swath is running");
      end
      if (pix_valid && pix_ready) begin
        if (!pix_armed) begin
          fail("pixel beat taken while no swath is running");
        end else begin
          beat_cycle[beat_index] = clk_cycle;
          beat_index++;
          if (beat_index == beat_count) begin
            pix_armed = 1'b0;
            pix_closed = 1'b1;
          end
        end
      end
    end

    case (pix_mode)
      PIX_RANDOM: offer = ($urandom % 4) != 0;
      PIX_TOGGLE: offer = !pix_valid;
      PIX_SPARSE: offer = ($urandom % 4) == 0;
      PIX_TRICKLE: offer = ($urandom % 32) == 0;
      default: offer = 1'b1;
    endcase
    if (pix_armed) begin
      pix_valid <= offer;
      pix_data <= beat_mem[beat_base + beat_index];
    end else if (preoffer && next_beat_base >= 0) begin
      pix_valid <= 1'b1;
      pix_data <= beat_mem[next_beat_base];
    end else begin
      pix_valid <= 1'b0;
      pix_data <= $urandom;
    end
  end

  // Check the latency of the value now taken
  // The bound counts from the beat that completes the window after this one,
  // because the block fills that window while it computes this value.
  function automatic void check_latency();
    int next;
    int column;
    int beat;
    longint due;
    next = out_index + 1 < out_count ? out_index + 1 : out_index;
    column = (next % (out_width - 7) + 7) | 3;
    if (column > out_width - 1) column = out_width - 1;
    beat = (next / (out_width - 7) + 7) * (out_width / 2) + column / 2;
    if (pix_armed && beat >= beat_index) return;
    due = beat_cycle[beat] + PIXEL_LATENCY;
    if (out_index > 0 && last_cycle + SLOT > due) due = last_cycle + SLOT;
    if (start_ack_cycle + START_LATENCY > due) due = start_ack_cycle + START_LATENCY;
    if (clk_cycle > due) begin
      fail($sformatf("swath %0d value %0d (x %0d, y %0d) left %0d cycles late", out_swath, out_index,
                     out_index % (out_width - 7), out_index / (out_width - 7), clk_cycle - due));
    end
  endfunction

  // Intensity stream sink and checks
  always @(posedge clk) begin
    longint gap;
    logic [15:0] expected;
    if (checks_on && !core_margin) begin
      if (img_valid && core_quiet) begin
        fail("img_valid high after a core reset and before a START");
      end
      if (hold_pending && (!img_valid || img_data !== hold_data)) begin
        fail($sformatf("img_data or img_valid changed while img_ready was low (%04h to %04h, valid %b)",
                       hold_data, img_data, img_valid));
      end
      if (img_valid && img_ready) begin
        if (!out_armed || out_index >= out_count) begin
          fail($sformatf("intensity %04h taken while no value is due", img_data));
        end else begin
          if (img_held) check_latency();
          expected = expect_mem[out_base + out_index];
          if (img_data !== expected) begin
            fail($sformatf("swath %0d value %0d (x %0d, y %0d): got %04h, expected %04h", out_swath, out_index,
                           out_index % (out_width - 7), out_index / (out_width - 7), img_data, expected));
          end
          if (out_index == 0) begin
            first_cycle = clk_cycle;
            take_gap = 0;
          end else begin
            gap = clk_cycle - last_cycle;
            take_gap = gap;
            if (out_index == 1 || gap < min_gap) min_gap = gap;
            if (out_index == 1 || gap > max_gap) max_gap = gap;
          end
          last_cycle = clk_cycle;
          out_index++;
        end
      end
      if (out_armed && (img_mode != IMG_HIGH || pix_mode != PIX_HIGH)) begin
        full_flow = 1'b0;
      end
      if (out_armed && img_mode != IMG_HIGH) begin
        img_held = 1'b0;
      end
    end
    hold_pending = checks_on && !core_margin && img_valid && !img_ready;
    hold_data = img_data;

    case (img_mode)
      IMG_TOGGLE: img_ready <= !img_ready;
      IMG_RANDOM: img_ready <= ($urandom % 2) == 0;
      IMG_SPARSE: img_ready <= ($urandom % 4) == 0;
      IMG_LOW: img_ready <= 1'b0;
      default: img_ready <= 1'b1;
    endcase
  end

  // Register port checks
  bit ack_last = 1'b0;
  logic ack_sample = 1'b0;
  logic [31:0] rdata_sample = '0;
  event reg_edge;

  // Sample the port in an always block, because a task resumed by the clock edge may see the values after it.
  always @(posedge reg_clk) begin
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    if (checks_on && !port_margin && reg_ack) begin
      if (ack_last) begin
        fail("reg_ack high for more than one cycle");
      end
      if (port_quiet) begin
        fail("reg_ack while no request is due after a register-port reset");
      end else if (!reg_req) begin
        fail("reg_ack without a request");
      end
    end
    ack_last = reg_ack;
    -> reg_edge;
  end

  // Register host
  localparam int RAISE_AT_EDGE = 0;
  localparam int RAISE_NOW = 1;

  int raise_mode = RAISE_AT_EDGE;
  realtime last_ack_time = -1.0;
  bit host_abandon = 1'b0;
  bit host_acked = 1'b0;
  logic [31:0] host_rdata = '0;
  longint request_clk = 0;
  longint request_reg = 0;
  realtime ack_time = 0.0;
  int read_clk_cycles = 24;
  int read_reg_cycles = 6;

  task automatic reg_access(input bit we, input logic [11:0] address, input logic [31:0] wdata);
    longint limit;
    string kind;
    kind = we ? "write" : "read";
    host_abandon = 1'b0;
    host_acked = 1'b0;
    if (raise_mode == RAISE_NOW) begin
      raise_mode = RAISE_AT_EDGE;
      reg_req = 1'b1;
      reg_we = we;
      reg_addr = address;
      reg_wdata = wdata;
    end else begin
      if ($realtime != last_ack_time) @(reg_edge);
      reg_req <= 1'b1;
      reg_we <= we;
      reg_addr <= address;
      reg_wdata <= wdata;
    end
    port_quiet = 1'b0;
    request_clk = clk_cycle;
    request_reg = reg_cycle;
    limit = reg_cycle + REG_TIMEOUT;
    forever begin
      @(reg_edge);
      if (host_abandon) return;
      if (ack_sample && !port_margin) break;
      if (reg_cycle > limit) begin
        fail($sformatf("no reg_ack for the %s of %03h", kind, address));
        finish_bench();
      end
    end
    host_rdata = rdata_sample;
    host_acked = 1'b1;
    ack_time = $realtime;
    last_ack_time = $realtime;
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_access(1'b1, address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0);
    data = host_rdata;
  endtask

  // Resets
  realtime core_release_time = 0.0;
  bit core_low = 1'b0;
  int core_pulses = 0;

  task automatic drop_swath();
    pix_armed = 1'b0;
    pix_closed = 1'b0;
    out_armed = 1'b0;
    hold_pending = 1'b0;
  endtask

  task automatic quiet_after(input bit core);
    if (core) begin
      repeat (CORE_MARGIN) @(posedge clk);
      core_margin = 1'b0;
      core_quiet = 1'b1;
    end else begin
      repeat (PORT_MARGIN) @(posedge reg_clk);
      port_margin = 1'b0;
      port_quiet = 1'b1;
    end
  endtask

  // Hold one reset for its minimum, in edges of both clocks and in time
  task automatic hold_reset(input bit core, input longint clk_start, input longint reg_start, input realtime start);
    longint clk_need;
    longint reg_need;
    real time_need;
    clk_need = core ? CORE_RESET_CLK : PORT_RESET_CLK;
    reg_need = core ? CORE_RESET_REG : PORT_RESET_REG;
    time_need = clk_need * period_ns;
    if (reg_need * reg_period_ns > time_need) time_need = reg_need * reg_period_ns;
    while (clk_cycle - clk_start < clk_need || reg_cycle - reg_start < reg_need) begin
      @(posedge clk or posedge reg_clk);
      #0.1;
    end
    if ($realtime < start + time_need) #(start + time_need - $realtime);
    if (core) begin
      rst_n = 1'b1;
      core_low = 1'b0;
      core_release_time = $realtime;
      core_pulses++;
    end else begin
      reg_rst_n = 1'b1;
    end
  endtask

  // Pulse either reset or both at their minimum lengths
  task automatic reset_pulse(input bit core, input bit port);
    longint clk_start;
    longint reg_start;
    realtime start;
    clk_start = clk_cycle;
    reg_start = reg_cycle;
    start = $realtime;
    if (core) begin
      rst_n = 1'b0;
      core_low = 1'b1;
      core_margin = 1'b1;
      core_quiet = 1'b0;
      drop_swath();
      fork
        quiet_after(1'b1);
      join_none
    end
    if (port) begin
      reg_rst_n = 1'b0;
      port_margin = 1'b1;
      host_abandon = 1'b1;
      reg_req = 1'b0;
      fork
        quiet_after(1'b0);
      join_none
    end
    fork
      if (core) hold_reset(1'b1, clk_start, reg_start, start);
      if (port) hold_reset(1'b0, clk_start, reg_start, start);
    join
  endtask

  // Swaths
  int swath_width [SWATH_DEPTH];
  int swath_height [SWATH_DEPTH];
  int swath_beat_base [SWATH_DEPTH];
  int swath_expect_base [SWATH_DEPTH];

  function automatic int following_swath(input int pc);
    for (int next = pc + 1; next < SCRIPT_DEPTH; next++) begin
      if (start_swath[next] >= 0) return start_swath[next];
      if (script_mem[next][111:108] == OP_END) return -1;
    end
    return -1;
  endfunction

  task automatic arm_swath(input int index, input int pc);
    int next;
    beat_base = swath_beat_base[index];
    beat_count = swath_width[index] * swath_height[index] / 2;
    beat_index = 0;
    out_swath = index;
    out_width = swath_width[index];
    out_base = swath_expect_base[index];
    out_count = (swath_width[index] - 7) * (swath_height[index] - 7);
    out_index = 0;
    full_flow = img_mode == IMG_HIGH && pix_mode == PIX_HIGH;
    img_held = img_mode == IMG_HIGH;
    start_ack_cycle = clk_cycle;
    next = following_swath(pc);
    next_beat_base = next >= 0 ? swath_beat_base[next] : -1;
    core_quiet = 1'b0;
    pix_closed = 1'b0;
    pix_armed = 1'b1;
    out_armed = 1'b1;
  endtask

  task automatic wait_swath_end();
    longint begin_cycle;
    longint progress_cycle;
    int seen_values;
    int seen_beats;
    begin_cycle = clk_cycle;
    progress_cycle = clk_cycle;
    seen_values = out_index;
    seen_beats = beat_index;
    while (out_armed && out_index < out_count) begin
      @(posedge clk);
      if (out_index != seen_values || beat_index != seen_beats || img_mode == IMG_LOW) begin
        progress_cycle = clk_cycle;
        seen_values = out_index;
        seen_beats = beat_index;
      end
      if (clk_cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("swath %0d stalled: %0d of %0d values and %0d of %0d pixel beats after %0d cycles", out_swath,
                       out_index, out_count, pix_armed ? beat_index : beat_count, beat_count, clk_cycle - begin_cycle));
        finish_bench();
      end
    end
    if (!out_armed) begin
      fail($sformatf("swath %0d was dropped before its end", out_swath));
      return;
    end
    @(posedge clk);
    close_swath();
  endtask

  task automatic close_swath();
    string flow_note;
    if (pix_armed) begin
      fail($sformatf("swath %0d: last value given before the last pixel beat", out_swath));
    end
    out_armed = 1'b0;
    if (out_count > 1) begin
      last_cycles_per_pixel = real'(last_cycle - first_cycle) / real'(out_count - 1);
    end
    flow_note = full_flow ? ", full flow" : "";
    if (img_held) flow_note = {flow_note, ", latency checked"};
    progress($sformatf("swath %0d done: %0d x %0d, %0d values, gaps %0d to %0d cycles%s", out_swath,
                       swath_width[out_swath], swath_height[out_swath], out_count, min_gap, max_gap,
                       flow_note));
    if (full_flow && out_count > 1 && (min_gap != longint'(SLOT) || max_gap != longint'(SLOT))) begin
      fail($sformatf("swath %0d: values %0d to %0d cycles apart under full flow, expected %0d", out_swath,
                     min_gap, max_gap, SLOT));
    end
  endtask

  // Internal probes
  // Compile them only with AIC_PROBES, for runs on the RTL. The sign-off bench
  // must stay at the ports, and a netlist has none of these names.
  localparam int ROOM_RISE_RESET = 0;
  localparam int ROOM_FALL_RESET = 1;
  localparam int ROOM_RISE_START = 2;

  longint swath_end_cycle = 0;
  int last_slot_runs = 0;
  int copy_reset_runs = 0;
  int late_copy_resets = 0;

`ifdef AIC_PROBES
  logic probe_room = 1'b0;
  int room_age = 0;
  bit fifo_over = 1'b0;
  longint slot_start_cycle = -1;
  longint swath_start_cycle = -1;
  string release_note = "";
  int room_hits [3] = '{0, 0, 0};
  longint last_slot_cycle = -1;
  longint last_slot_gap = 0;
  bit last_slot_alone = 1'b0;
  int last_slot_hits = 0;

  function automatic int fifo_count();
    return int'(3'(dut.u_output_stage.write_pointer - dut.u_output_stage.read_pointer));
  endfunction

  always @(posedge clk) begin
    int stored;
    int held;
    if (checks_on && dut.u_output_stage.rst_n === 1'b1) begin
      stored = fifo_count();
      held = stored + int'(img_valid);
      if (stored > FIFO_DEPTH || held > CAPACITY) begin
        if (!fifo_over) begin
          fail($sformatf("output FIFO overflow: %0d values in the FIFO and %0d with the output register, at most %0d and %0d",
                         stored, held, FIFO_DEPTH, CAPACITY));
        end
        fifo_over = 1'b1;
      end else begin
        fifo_over = 1'b0;
      end
      if (dut.u_sequencer.slot_start === 1'b1) begin
        if (dut.u_sequencer.last_issued === 1'b1) begin
          last_slot_cycle = clk_cycle;
          last_slot_gap = slot_start_cycle >= 0 ? clk_cycle - slot_start_cycle : -1;
          last_slot_alone = dut.u_output_stage.reserved == 4'd1 && dut.u_output_stage.take === 1'b1;
          if (last_slot_alone) last_slot_hits++;
        end
        if (slot_start_cycle >= 0 && clk_cycle - slot_start_cycle < longint'(SLOT)) begin
          fail($sformatf("two slot starts %0d cycles apart, fewer than %0d", clk_cycle - slot_start_cycle, SLOT));
        end
        slot_start_cycle = clk_cycle;
      end
      if (dut.u_sequencer.swath_start === 1'b1) begin
        swath_start_cycle = clk_cycle;
      end
    end else begin
      slot_start_cycle = -1;
    end
    room_age = dut.u_output_stage.room === probe_room ? room_age + 1 : 1;
    probe_room = dut.u_output_stage.room;
  end

  // Require a full FIFO at the release and note the slot phase
  function automatic void probe_full();
    int held;
    held = fifo_count() + int'(img_valid);
    if (held != CAPACITY) begin
      fail($sformatf("swath %0d: %0d values held when img_ready is released, expected a full FIFO and output register (%0d)",
                     out_swath, held, CAPACITY));
    end
    release_note = $sformatf(", released %0d cycles after a slot start", (clk_cycle - slot_start_cycle) % SLOT);
  endfunction

  function automatic string probe_phase();
    return release_note;
  endfunction

  // Count an event's cycle from the first cycle with room's new value
  function automatic string probe_room_age(input int kind);
    int age;
    bit rose;
    age = dut.u_output_stage.room !== probe_room ? 0 : room_age;
    rose = dut.u_output_stage.room === 1'b1;
    if (age == 1 && rose == (kind != ROOM_FALL_RESET)) room_hits[kind]++;
    return $sformatf(", cycle %0d after room %s", age, rose ? "rose" : "fell");
  endfunction

  function automatic void probe_start_gap();
    progress($sformatf("swath %0d taken %0d cycles after the last value of swath %0d", out_swath,
                       swath_start_cycle - swath_end_cycle, out_swath - 1));
  endfunction

  // Place the last slot's start against the release of img_ready
  function automatic string probe_last_slot(input longint drop_cycle, input longint release_cycle);
    string note;
    if (last_slot_cycle <= drop_cycle) return ", no last slot seen after the drop";
    note = $sformatf(", last slot %0d cycles after the release and %0d after the slot before it",
                     last_slot_cycle - release_cycle, last_slot_gap);
    if (last_slot_alone) note = {note, ", with the only value in flight taken in its first cycle"};
    return note;
  endfunction

  // Clock-gate enables
  localparam int TILES = 12;
  localparam int TILE_LANES = 4;
  localparam int TERM_STAGE = 11;

  longint tile_loads = 0;
  longint window_loads = 0;

  // A copy that stops right after one of these entries leaves the tile's
  // registered load address on it with the strobe low, which the set copy
  // never does.
  localparam int STOP_ENTRY = 26;
  localparam int LATE_STOP_TILE = 10;
  localparam int LATE_STOP_ENTRY = 44;
  int stop_hits = 0;
  int late_stop_hits = 0;

  function automatic string gate_state(input logic enable);
    if (enable === 1'b1) return "open";
    if (enable === 1'b0) return "closed";
    return "unknown";
  endfunction

  // Report a gate error, unless the bench is already finishing
  // Every tile can fail in the same cycle, and the run ends at the eighth error.
  function automatic void gate_fail(input string message);
    if (errors < 8) fail({"clock gate: ", message});
  endfunction

  function automatic void check_gate(input string name, input logic enable, input logic expected);
    if (enable !== expected) begin
      gate_fail($sformatf("%s %s in cycle %0d, expected %s", name, gate_state(enable), clk_cycle,
                          gate_state(expected)));
    end
  endfunction

  function automatic void check_gate_set(input string name, input logic [63:0] enable, input logic [63:0] expected);
    if (enable !== expected) begin
      gate_fail($sformatf("%s open %h in cycle %0d, expected %h", name, enable, clk_cycle, expected));
    end
  endfunction

  // Find whether a load caused n cycles ago is still due
  // Bit i of each history holds cycle u - 1 - i. A reset in any cycle from
  // the cause up to the last cycle cancels the load.
  function automatic logic load_due(input logic [TERM_STAGE-1:0] cause, input logic [TERM_STAGE-1:0] released,
                                    input int n);
    logic due;
    due = cause[n-1];
    for (int i = 0; i < n; i++) due &= released[i];
    return due;
  endfunction

  // Tile gates
  for (genvar k = 0; k < TILES; k++) begin : g_tile_gates
    logic [TERM_STAGE-1:0] valid_history = '0;
    logic [TERM_STAGE-1:0] last_history = '0;
    logic [TERM_STAGE-1:0] released_history = '0;
    logic load_previous = 1'b0;
    logic bus_previous = 1'b0;
    logic [6:0] address_previous = '0;
    logic [63:0] entry_enable;
    logic [TILE_LANES-1:0] operand_enable;
    logic [TILE_LANES-1:0] product_enable;
    logic [5:0] stage_enable;
    logic [85:0] gated_clock;

    for (genvar e = 0; e < 64; e++) begin : g_entry
      assign entry_enable[e] = dut.g_tile[k].u_tile.u_coef_rf.g_entry[e].u_entry_gate.enable;
    end

    for (genvar l = 0; l < TILE_LANES; l++) begin : g_lane
      assign operand_enable[l] = dut.g_tile[k].u_tile.g_lane[l].u_lane.u_operand_gate.enable;
      assign product_enable[l] = dut.g_tile[k].u_tile.g_lane[l].u_lane.u_product_gate.enable;
      assign gated_clock[2*l +: 2] = {dut.g_tile[k].u_tile.g_lane[l].u_lane.operand_clk,
                                      dut.g_tile[k].u_tile.g_lane[l].u_lane.product_clk};
    end

    for (genvar s = 0; s < 6; s++) begin : g_stage
      assign stage_enable[s] = dut.g_tile[k].u_tile.u_power.g_stage_gate[s].u_stage_gate.enable;
    end

    assign gated_clock[85:8] = {dut.g_tile[k].u_tile.u_coef_rf.entry_clk, dut.g_tile[k].u_tile.u_coef_rf.addr_clk,
                                dut.g_tile[k].u_tile.bc_clk, dut.g_tile[k].u_tile.load_clk,
                                dut.g_tile[k].u_tile.weight_clk, dut.g_tile[k].u_tile.u_field.sum_clk,
                                dut.g_tile[k].u_tile.u_field.field_clk, dut.g_tile[k].u_tile.u_power.stage_clk,
                                dut.g_tile[k].u_tile.u_power.term_clk, dut.g_tile[k].u_tile.u_chain.sum_clk};

    // Compare each enable with the loads due in this cycle
    always @(posedge clk) begin
      logic valid;
      logic last;
      logic released;
      logic load;
      logic [6:0] address;
      logic [63:0] entries_due;
      logic stage_due;
      valid = dut.g_tile[k].u_tile.bc_valid;
      last = dut.g_tile[k].u_tile.bc_last;
      released = dut.g_tile[k].u_tile.rst_n === 1'b1;
      load = dut.g_tile[k].u_tile.ld_we;
      address = dut.g_tile[k].u_tile.ld_addr;
      entries_due = load_previous && address_previous < 7'd64 ? 64'd1 << address_previous : '0;

      if (checks_on) begin
        check_gate($sformatf("tile %0d S0 pixels", k), dut.g_tile[k].u_tile.u_bc_gate.enable, valid);
        check_gate($sformatf("tile %0d S0 read addresses", k), dut.g_tile[k].u_tile.u_coef_rf.u_addr_gate.enable,
                   valid);
        for (int l = 0; l < TILE_LANES; l++) begin
          check_gate($sformatf("tile %0d S1 operands of lane %0d", k, l), operand_enable[l],
                     load_due(valid_history, released_history, 1));
          check_gate($sformatf("tile %0d S2 products of lane %0d", k, l), product_enable[l],
                     load_due(valid_history, released_history, 2));
        end
        check_gate($sformatf("tile %0d S3 lane sums", k), dut.g_tile[k].u_tile.u_field.u_sum_gate.enable,
                   load_due(valid_history, released_history, 3));
        check_gate($sformatf("tile %0d S4 fields", k), dut.g_tile[k].u_tile.u_field.u_field_gate.enable,
                   load_due(valid_history, released_history, 4));
        for (int s = 0; s < 6; s++) begin
          stage_due = load_due(last_history, released_history, 5 + s);
          check_gate($sformatf("tile %0d S%0d", k, 5 + s), stage_enable[s], stage_due);
          if (stage_due && stage_enable[s] === 1'b1) tile_loads++;
        end
        check_gate($sformatf("tile %0d S11 term", k), dut.g_tile[k].u_tile.u_power.u_term_gate.enable,
                   load_due(last_history, released_history, TERM_STAGE));
        check_gate($sformatf("tile %0d load registers", k), dut.g_tile[k].u_tile.u_load_gate.enable, load);
        check_gate_set($sformatf("tile %0d coefficient entries", k), entry_enable, entries_due);
        check_gate($sformatf("tile %0d weight", k), dut.g_tile[k].u_tile.u_weight_gate.enable,
                   load_previous && address_previous == 7'd64);
        check_gate($sformatf("tile %0d running sum", k), dut.g_tile[k].u_tile.u_chain.u_sum_gate.enable,
                   dut.g_tile[k].u_tile.sum_in_valid);
      end

      // Note a set copy that stops inside the tile's coefficients
      if (checks_on && bus_previous && address_previous < 7'd63 && load !== 1'b1) begin
        progress($sformatf("tile %0d: loads stop after coefficient entry %0d in cycle %0d", k, address_previous,
                           clk_cycle - 1));
        if (address_previous == 7'(STOP_ENTRY)) stop_hits++;
        if (k == LATE_STOP_TILE && address_previous == 7'(LATE_STOP_ENTRY)) late_stop_hits++;
      end

      valid_history = {valid_history[TERM_STAGE-2:0], valid};
      last_history = {last_history[TERM_STAGE-2:0], last};
      released_history = {released_history[TERM_STAGE-2:0], released};
      load_previous = load === 1'b1 && released;
      bus_previous = load === 1'b1;
      address_previous = address;
    end

    // Require every gated clock low in the low phase of clk
    always @(negedge clk) begin
      #(period_ns / 4.0);
      if (checks_on && clk === 1'b0 && gated_clock !== '0) begin
        gate_fail($sformatf("tile %0d clock high while clk is low (gated clocks %h) in cycle %0d", k, gated_clock,
                            clk_cycle));
      end
    end
  end

  // Tile reset
  // Every tile's rst_n in cycle u + 4 is rst_n as sampled at the end of cycle
  // u. A change of rst_n at the time of a clk edge may be taken on either side.
  localparam int TILE_RESET_DELAY = 4;

  logic [TILES-1:0] tile_reset_n;
  logic [TILE_RESET_DELAY-1:0] reset_history = '0;
  logic [TILE_RESET_DELAY-1:0] reset_edge_history = '0;
  int reset_samples = 0;
  realtime reset_change_time = -1.0;
  realtime reset_sample_time = -1.0;
  longint tile_reset_cycles = 0;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_reset
    assign tile_reset_n[k] = dut.g_tile[k].u_tile.rst_n;
  end

  always @(rst_n) begin
    reset_change_time = $realtime;
    if (reset_sample_time == $realtime) reset_edge_history[0] = 1'b1;
  end

  always @(posedge clk) begin
    logic expected;
    logic either;
    string wanted;
    if (reset_samples >= TILE_RESET_DELAY) begin
      expected = reset_history[TILE_RESET_DELAY-1];
      either = reset_edge_history[TILE_RESET_DELAY-1];
      if (either) begin
        wanted = "all equal";
      end else if (expected) begin
        wanted = "all high";
      end else begin
        wanted = "all low";
      end
      if (test_mode !== 1'b0) begin
        fail("tile reset: test_mode is not low, and the check follows the synchronizer");
      end else if (either ? tile_reset_n !== '0 && tile_reset_n !== '1 : tile_reset_n !== {TILES{expected}}) begin
        fail($sformatf("tile reset: rst_n of tiles 11 to 0 is %b in cycle %0d, expected %s from rst_n %0d cycles earlier",
                       tile_reset_n, clk_cycle, wanted, TILE_RESET_DELAY));
      end else if (!either && !expected) begin
        tile_reset_cycles++;
      end
    end
    reset_history = {reset_history[TILE_RESET_DELAY-2:0], rst_n};
    reset_edge_history = {reset_edge_history[TILE_RESET_DELAY-2:0], reset_change_time == $realtime};
    reset_sample_time = $realtime;
    reset_samples++;
  end

  // Window register file gates
  logic [7:0] staging_enable;
  logic [7:0][7:0] window_entry_enable;
  logic [7:0] read_previous = '0;
  longint period_first [2] = '{-100, -100};
  logic [7:0] period_columns [2] = '{8'h00, 8'h00};
  int fill_x = 0;
  int fill_left = 0;

  for (genvar r = 0; r < 8; r++) begin : g_window_row
    assign staging_enable[r] = dut.u_window.g_stage[r].u_gate.enable;
    for (genvar c = 0; c < 8; c++) begin : g_window_column
      assign window_entry_enable[r][c] = dut.u_window.g_row[r].g_column[c].u_gate.enable;
    end
  end

  // Follow the loader's periods and the window position that each one fills
  always @(posedge clk) begin
    logic released;
    logic [7:0] buffer_read;
    logic [7:0][7:0] entries_due;
    int width;
    released = dut.u_sequencer.rst_n === 1'b1;
    buffer_read = dut.line_ce & ~dut.line_we;
    width = int'(dut.u_sequencer.swath_width);

    if (dut.u_sequencer.swath_start === 1'b1) begin
      fill_x = 0;
      fill_left = (width - 7) * (int'(dut.u_sequencer.swath_height) - 7);
    end
    if (dut.u_sequencer.active === 1'b1 && dut.u_sequencer.phase === 4'd0) begin
      period_first[1] = period_first[0];
      period_columns[1] = period_columns[0];
      period_first[0] = clk_cycle;
      period_columns[0] = '0;
      if (fill_left > 0) begin
        period_columns[0] = fill_x == 0 ? 8'hFF : 8'd1 << ((fill_x + 7) % 8);
        fill_x = fill_x == width - 8 ? 0 : fill_x + 1;
        fill_left--;
      end
    end

    // Entry (r, c) loads in cycle 2r + c/4 + 3 of a period that fills column c
    entries_due = '0;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (period_columns[p][c] && clk_cycle - period_first[p] == longint'(2 * r + c / 4 + 3)) begin
            entries_due[r][c] = 1'b1;
          end
        end
      end
    end

    if (checks_on) begin
      check_gate_set("staging registers", 64'(staging_enable), 64'(read_previous));
      if (window_entry_enable !== entries_due) begin
        gate_fail($sformatf("window entries open %h in cycle %0d, expected %h (rows 7 to 0, columns 7 to 0)",
                            window_entry_enable, clk_cycle, entries_due));
      end
      if (window_entry_enable === entries_due) window_loads += $countones(entries_due);
    end

    // Cancel every load still due when the core reset is asserted
    if (!released) begin
      period_columns[0] = '0;
      period_columns[1] = '0;
      fill_left = 0;
    end
    read_previous = released ? buffer_read : '0;
  end

  // Require every window clock low in the low phase of clk
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (checks_on && clk === 1'b0) begin
      for (int r = 0; r < 8; r++) begin
        if (dut.u_window.stage_clk[r] !== 1'b0) begin
          gate_fail($sformatf("window staging register %0d clock high while clk is low in cycle %0d", r,
                              clk_cycle));
        end
        for (int c = 0; c < 8; c++) begin
          if (dut.u_window.entry_clk[r][c] !== 1'b0) begin
            gate_fail($sformatf("window entry (%0d, %0d) clock high while clk is low in cycle %0d", r, c,
                                clk_cycle));
          end
        end
      end
    end
  end

  // Require each event in the cycle after its change of room
  function automatic void probe_summary();
    string names [3] = '{"core reset after room rose", "core reset after room fell", "START after room rose"};
    bit used [3] = '{1'b0, 1'b0, 1'b0};
    for (int pc = 0; pc < SCRIPT_DEPTH && script_mem[pc][111:108] != OP_END; pc++) begin
      if (script_mem[pc][111:108] == OP_SPECIAL && script_mem[pc][107:96] == 12'(SP_ROOM_RESET)) begin
        used[script_mem[pc][0] ? ROOM_RISE_RESET : ROOM_FALL_RESET] = 1'b1;
      end
      if (script_mem[pc][111:108] == OP_SPECIAL && script_mem[pc][107:96] == 12'(SP_ROOM_START)) begin
        used[ROOM_RISE_START] = 1'b1;
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (used[kind] && room_hits[kind] == 0) begin
        fail($sformatf("no %s in the cycle after the change", names[kind]));
      end else if (used[kind]) begin
        progress($sformatf("%0d %s in the cycle after the change", room_hits[kind], names[kind]));
      end
    end

    // Require the only value in flight taken as the last slot starts
    if (last_slot_runs > 0 && last_slot_hits == 0) begin
      fail("no value taken as the only one in flight in the first cycle of a last slot");
    end else if (last_slot_runs > 0) begin
      progress($sformatf("%0d of %0d last slots started as the only value in flight was taken", last_slot_hits,
                         last_slot_runs));
    end

    // Require a set copy stopped right after the entry, where the run asks for it
    if (copy_reset_runs > 0 && stop_hits == 0) begin
      fail($sformatf("no set copy stopped right after coefficient entry %0d", STOP_ENTRY));
    end else if (copy_reset_runs > 0) begin
      progress($sformatf("%0d of %0d core resets during the set copy stopped it right after coefficient entry %0d",
                         stop_hits, copy_reset_runs, STOP_ENTRY));
    end
    if (late_copy_resets > 0 && late_stop_hits == 0) begin
      fail($sformatf("no set copy stopped right after coefficient entry %0d of tile %0d", LATE_STOP_ENTRY,
                     LATE_STOP_TILE));
    end else if (late_copy_resets > 0) begin
      progress($sformatf("%0d of %0d late core resets during the set copy stopped it right after coefficient entry %0d of tile %0d",
                         late_stop_hits, late_copy_resets, LATE_STOP_ENTRY, LATE_STOP_TILE));
    end

    // Require the tiles seen in reset
    if (tile_reset_cycles == 0) begin
      fail("tile reset: no cycle with every tile in reset");
    end else begin
      progress($sformatf("tile reset: %0d cycles of tile reset matched rst_n %0d cycles earlier", tile_reset_cycles,
                         TILE_RESET_DELAY));
    end

    // Require gated loads seen at both levels
    if (tile_loads == 0 || window_loads == 0) begin
      gate_fail($sformatf("%0d tile stage loads and %0d window entry loads seen, expected some of each", tile_loads,
                          window_loads));
    end else begin
      progress($sformatf("clock gates: %0d tile stage loads and %0d window entry loads matched their enables",
                         tile_loads, window_loads));
    end
  endfunction
`else
  function automatic void probe_full();
  endfunction

  function automatic string probe_phase();
    return "";
  endfunction

  function automatic string probe_room_age(input int kind);
    return "";
  endfunction

  function automatic void probe_start_gap();
  endfunction

  function automatic string probe_last_slot(input longint drop_cycle, input longint release_cycle);
    return "";
  endfunction

  function automatic void probe_summary();
  endfunction
`endif

  // Special sequences
  task automatic measure_read(input logic [11:0] address);
    reg_access(1'b0, address, '0);
    read_clk_cycles = int'(clk_cycle - request_clk);
    read_reg_cycles = int'(reg_cycle - request_reg);
    progress($sformatf("undisturbed read: %0d clk cycles, %0d reg_clk cycles", read_clk_cycles, read_reg_cycles));
  endtask

  // Assert rst_n at each clk cycle around a read of WIDTH that holds a known value
  task automatic core_read_sweep(input logic [31:0] value, input int late, input int early);
    int last;
    last = read_clk_cycles + late;
    progress($sformatf("core reset around a read, offsets %0d to %0d clk cycles", -early, last));
    for (int offset = -early; offset <= last; offset++) begin
      int pulses;
      pulses = core_pulses + 1;
      reg_write(WIDTH, value);
      if (offset < 0) begin
        @(posedge clk);
        #0.1;
        fork
          reset_pulse(1'b1, 1'b0);
        join_none
        repeat (-offset) @(posedge clk);
        reg_access(1'b0, WIDTH, '0);
        if (host_rdata != 0) begin
          fail($sformatf("read of WIDTH made during a core reset returned %08h, expected 0", host_rdata));
        end
        if (ack_time < core_release_time || core_low) begin
          fail("reg_ack for a request made during a core reset came before the reset ended");
        end
      end else begin
        @(reg_edge);
        fork
          begin
            repeat (offset) @(posedge clk);
            #0.1;
            reset_pulse(1'b1, 1'b0);
          end
        join_none
        raise_mode = RAISE_AT_EDGE;
        last_ack_time = $realtime;
        reg_access(1'b0, WIDTH, '0);
        if (host_rdata != value && host_rdata != 0) begin
          fail($sformatf("read of WIDTH around a core reset at offset %0d returned %08h, expected %08h or 0",
                         offset, host_rdata, value));
        end
        if (host_rdata != value && (core_low || ack_time < core_release_time + reg_period_ns)) begin
          fail($sformatf("read of WIDTH at core reset offset %0d acknowledged during the reset with %08h, expected %08h",
                         offset, host_rdata, value));
        end
      end
      wait (core_pulses >= pulses);
    end
    raise_mode = RAISE_NOW;
  endtask

  // Drop the running swath by a core reset
  // A reset before the first value comes COPY_RESET_DELAY cycles after the
  // START's acknowledge in place of the script's delay. There it stops the set
  // copy right after coefficient entry 26 of tile 0, which the probes require.
  // A late one waits LATE_COPY_RESET_DELAY cycles and stops it right after
  // entry 44 of tile 10.
  task automatic core_reset_swath(input int outputs, input int extra, input bit late);
    longint limit;
    limit = clk_cycle + 4 * STALL_LIMIT;
    while (out_armed && out_index < outputs && clk_cycle < limit) @(posedge clk);
    repeat (outputs != 0 ? extra : late ? LATE_COPY_RESET_DELAY : COPY_RESET_DELAY) @(posedge clk);
    if (outputs == 0 && !late) copy_reset_runs++;
    if (outputs == 0 && late) late_copy_resets++;
    progress($sformatf("core reset after %0d values of swath %0d", out_index, out_swath));
    #0.1;
    reset_pulse(1'b1, 1'b0);
    raise_mode = RAISE_NOW;
  endtask

  // Request START one reg_clk cycle into a core reset and hold it through the reset
  task automatic start_through_reset();
    progress("START held through a core reset");
    @(posedge clk);
    #0.1;
    fork
      reset_pulse(1'b1, 1'b0);
    join_none
    @(reg_edge);
    raise_mode = RAISE_AT_EDGE;
    last_ack_time = $realtime;
    reg_access(1'b1, CONTROL, 32'h1);
    if (core_low || ack_time < core_release_time) begin
      fail("reg_ack for a START made during a core reset came before the reset ended");
    end
  endtask

  // Reset the port while a bank write waits behind the set copy
  task automatic port_reset_held_write(input logic [31:0] data, input logic [11:0] address, input int cycles);
    progress($sformatf("bank write to %03h held behind the copy, register-port reset after %0d cycles", address, cycles));
    fork
      reg_access(1'b1, address, data);
      begin
        repeat (cycles) @(reg_edge);
        #0.3;
        if (host_acked) begin
          fail("bank write completed during the set copy");
        end
        reset_pulse(1'b0, 1'b1);
      end
    join
    if (host_acked) begin
      fail("bank write acknowledged although the register port was reset");
    end
    raise_mode = RAISE_NOW;
  endtask

  // Assert reg_rst_n at each reg_clk cycle of a read while the swath streams
  task automatic port_reset_sweep(input logic [11:0] address, input logic [31:0] value, input int extra);
    int last;
    last = read_reg_cycles + extra;
    progress($sformatf("register-port reset around a read, offsets 0 to %0d reg_clk cycles", last));
    for (int offset = 0; offset <= last; offset++) begin
      @(reg_edge);
      raise_mode = RAISE_AT_EDGE;
      last_ack_time = $realtime;
      fork
        reg_access(1'b0, address, '0);
        begin
          repeat (offset) @(reg_edge);
          #(0.1 + ($urandom % 3800) / 1000.0);
          reset_pulse(1'b0, 1'b1);
        end
      join
      if (host_acked && host_rdata != value) begin
        fail($sformatf("read of %03h before a register-port reset returned %08h, expected %08h", address,
                       host_rdata, value));
      end
      raise_mode = RAISE_NOW;
      reg_access(1'b0, address, '0);
      if (host_rdata != value) begin
        fail($sformatf("first read of %03h after a register-port reset returned %08h, expected %08h", address,
                       host_rdata, value));
      end
    end
    raise_mode = RAISE_NOW;
  endtask

  // Assert both resets at a cycle of a read, from random traffic
  task automatic both_reset(input logic [11:0] address, input int offset, input int delay);
    repeat (delay) @(posedge clk);
    @(reg_edge);
    raise_mode = RAISE_AT_EDGE;
    last_ack_time = $realtime;
    progress($sformatf("both resets %0d reg_clk cycles into a read of %03h", offset, address));
    fork
      reg_access(1'b0, address, '0);
      begin
        repeat (offset) @(reg_edge);
        #(0.1 + ($urandom % 3800) / 1000.0);
        reset_pulse(1'b1, 1'b1);
      end
    join
    raise_mode = RAISE_NOW;
  endtask

  // Wait for values that leave 16 cycles apart under full flow
  task automatic wait_steady(input int count);
    int steady;
    int seen;
    longint limit;
    steady = 0;
    seen = out_index;
    limit = clk_cycle + STALL_LIMIT;
    while (steady < count) begin
      @(posedge clk);
      #0.1;
      if (!out_armed || out_index >= out_count || clk_cycle > limit) begin
        fail($sformatf("swath %0d: no full flow to start the credit check from", out_swath));
        finish_bench();
      end
      if (out_index != seen) begin
        steady = take_gap == longint'(SLOT) ? steady + 1 : 0;
        seen = out_index;
      end
    end
  endtask

  // Release img_ready and count the stored values that leave back to back
  // The first value is taken in the second cycle from now.
  task automatic release_stall(output int burst);
    int seen;
    img_mode = IMG_HIGH;
    burst = 0;
    for (int count = 0; count < CAPACITY + 4; count++) begin
      seen = out_index;
      @(posedge clk);
      #0.1;
      if (out_index != seen) begin
        burst++;
      end else if (burst > 0) begin
        break;
      end
      if (!out_armed || out_index >= out_count) break;
    end
  endtask

  function automatic void check_burst(input int burst);
    if (burst > CAPACITY) begin
      fail($sformatf("swath %0d: %0d stored values left back to back after the stall, more than the %0d that the FIFO and output register hold",
                     out_swath, burst, CAPACITY));
    end else if (burst < CAPACITY) begin
      fail($sformatf("swath %0d: %0d stored values left back to back after the stall, expected a full FIFO and output register (%0d)",
                     out_swath, burst, CAPACITY));
    end
  endfunction

  // Hold img_ready low until the FIFO is full, then release it in each cycle of a slot period
  // Every case starts from full flow, one cycle after a value is taken, so
  // offset k releases img_ready at a fixed place k of the slot grid.
  task automatic release_sweep(input int hold, input int cases);
    int burst;
    int mode;
    mode = img_mode;
    progress($sformatf("img_ready released %0d to %0d cycles after a value under full flow", hold + 1, hold + cases));
    for (int offset = 0; offset < cases; offset++) begin
      wait_steady(2);
      img_mode = IMG_LOW;
      repeat (hold + offset) @(posedge clk);
      #0.1;
      probe_full();
      release_stall(burst);
      check_burst(burst);
      progress($sformatf("release %0d: %0d values back to back at value %0d of swath %0d%s", offset, burst,
                         out_index, out_swath, probe_phase()));
      img_mode = mode;
    end
  endtask

  // Assert rst_n near a change of room, while values wait
  // A fall of room follows the drop of img_ready; a rise follows the first
  // take after the FIFO is full.
  task automatic room_reset(input int offset, input int hold, input bit rise);
    int mode;
    string event_name;
    mode = img_mode;
    event_name = rise ? "release" : "drop";
    wait_steady(2);
    img_mode = IMG_LOW;
    if (rise) begin
      repeat (hold) @(posedge clk);
      #0.1;
      probe_full();
      img_mode = IMG_HIGH;
    end
    repeat (offset) @(posedge clk);
    #0.1;
    progress($sformatf("core reset %0d cycles after the %s of img_ready, at value %0d of swath %0d%s", offset,
                       event_name, out_index, out_swath, probe_room_age(rise ? ROOM_RISE_RESET : ROOM_FALL_RESET)));
    reset_pulse(1'b1, 1'b0);
    img_mode = mode;
    raise_mode = RAISE_NOW;
  endtask

  // Release the swath's last values from a full FIFO and request the next START
  // The next swath is armed as soon as the last value is taken, because its
  // START can be taken in the following cycle.
  task automatic room_start(input int offset, input int index, input int hold, input int pc);
    int burst;
    int mode;
    longint limit;
    mode = img_mode;
    limit = clk_cycle + 4 * STALL_LIMIT;
    while (out_armed && out_count - out_index > CAPACITY && clk_cycle < limit) begin
      @(posedge clk);
      #0.1;
    end
    if (!out_armed || out_count - out_index != CAPACITY || take_gap != longint'(SLOT)) begin
      fail($sformatf("swath %0d: not at full flow with %0d values left", out_swath, CAPACITY));
      finish_bench();
    end
    img_mode = IMG_LOW;
    repeat (hold) @(posedge clk);
    #0.1;
    probe_full();
    fork
      begin
        release_stall(burst);
        check_burst(burst);
        img_mode = mode;
        if (out_armed && out_index == out_count) begin
          swath_end_cycle = clk_cycle;
          close_swath();
          arm_swath(index, pc);
        end else begin
          fail($sformatf("swath %0d: %0d of %0d values after the last stall", out_swath, out_index, out_count));
        end
      end
      begin
        repeat (offset) @(posedge clk);
        #0.1;
        progress($sformatf("swath %0d start requested %0d cycles after the release%s", index, offset, probe_room_age(ROOM_RISE_START)));
        raise_mode = RAISE_NOW;
        reg_write(CONTROL, 32'h1);
        start_ack_cycle = clk_cycle;
      end
    join
    probe_start_gap();
  endtask

  // Stall every value of the swath but the last, then release img_ready
  // img_ready falls after the take that leaves CAPACITY + 1 values, so all
  // but the last value fill the FIFO and output register and the last slot
  // waits for room. After the release the last slot starts while the held
  // values leave, and img_ready falls again before the last value, which then
  // waits through the script's STATUS read and refused START.
  task automatic last_slot(input int offset, input bit full);
    longint limit;
    longint drop_cycle;
    longint release_cycle;
    int seen;
    int burst;
    bit counting;
    limit = clk_cycle + 4 * STALL_LIMIT;
    while (out_armed && out_count - out_index > CAPACITY + 1 && clk_cycle < limit) begin
      @(posedge clk);
      #0.1;
    end
    if (!out_armed || out_count - out_index != CAPACITY + 1 || take_gap != longint'(SLOT)) begin
      fail($sformatf("swath %0d: not at full flow with %0d values left", out_swath, CAPACITY + 1));
      finish_bench();
    end
    img_mode = IMG_LOW;
    drop_cycle = clk_cycle;
    repeat (offset) @(posedge clk);
    #0.1;
    if (full) probe_full();

    // Take all but the last value and count the first burst
    img_mode = IMG_HIGH;
    release_cycle = clk_cycle;
    burst = 0;
    counting = 1'b1;
    while (out_armed && out_index < out_count - 1 && clk_cycle < limit) begin
      seen = out_index;
      @(posedge clk);
      #0.1;
      if (out_index != seen && counting) begin
        burst++;
      end else if (burst > 0) begin
        counting = 1'b0;
      end
    end
    img_mode = IMG_LOW;
    last_slot_runs++;
    if (!out_armed || out_index != out_count - 1) begin
      fail($sformatf("swath %0d: %0d of %0d values taken when the last should wait", out_swath, out_index, out_count));
      return;
    end
    if (full) check_burst(burst);
    progress($sformatf("swath %0d: img_ready released %0d cycles after the drop, %0d values back to back%s", out_swath,
                       offset, burst, probe_last_slot(drop_cycle, release_cycle)));
  endtask

  // Script interpreter
  task automatic run_script();
    logic [111:0] entry;
    logic [3:0] code;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      entry = script_mem[pc];
      code = entry[111:108];
      address = entry[107:96];
      data = entry[95:64];
      expected = entry[63:32];
      mask = entry[31:0];
      case (code)
        OP_WRITE: begin
          reg_write(address, data);
        end
        OP_READ: begin
          reg_read(address, value);
          if ((value & mask) != expected) begin
            fail($sformatf("read of %03h returned %08h, expected %08h under mask %08h", address, value, expected, mask));
          end
        end
        OP_START: begin
          if (mask[0]) begin
            arm_swath(int'(expected), pc);
            progress($sformatf("swath %0d start: %0d x %0d", expected, swath_width[expected], swath_height[expected]));
          end
          reg_write(CONTROL, data);
          if (mask[0]) start_ack_cycle = clk_cycle;
        end
        OP_WAIT_END: begin
          wait_swath_end();
        end
        OP_FLOW: begin
          img_mode = int'(data[3:0]);
          pix_mode = int'(data[7:4]);
          preoffer = data[8];
        end
        OP_WAIT: begin
          repeat (data) @(posedge clk);
        end
        OP_SPECIAL: begin
          case (int'(address))
            SP_MEASURE: measure_read(data[11:0]);
            SP_CORE_READ_SWEEP: core_read_sweep(data, int'(expected), int'(mask));
            SP_CORE_RESET_SWATH: core_reset_swath(int'(data), int'(expected), mask[0]);
            SP_START_THROUGH_RESET: start_through_reset();
            SP_PORT_RESET_HELD_WRITE: port_reset_held_write(data, expected[11:0], int'(mask));
            SP_READ_EITHER: begin
              reg_read(mask[11:0], value);
              if (value != data && value != expected) begin
                fail($sformatf("read of %03h returned %08h, expected %08h or %08h", mask[11:0], value, data, expected));
              end
            end
            SP_PORT_RESET_SWEEP: port_reset_sweep(data[11:0], expected, int'(mask));
            SP_BOTH_RESET: both_reset(data[11:0], int'(expected), int'(mask));
            SP_RELEASE_SWEEP: release_sweep(int'(data), int'(expected));
            SP_ROOM_RESET: room_reset(int'(data), int'(expected), mask[0]);
            SP_ROOM_START: room_start(int'(data), int'(expected), int'(mask), pc);
            SP_LAST_SLOT: last_slot(int'(data), expected[0]);
            default: fail($sformatf("unknown special sequence %0d", address));
          endcase
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("script %s ends without END at entry %0d", case_name, pc));
          return;
        end
      endcase
    end
  endtask

  // Vector files
  task automatic load_vectors();
    string prefix;
    prefix = {"tests/cases/", case_name};
    for (int i = 0; i < SCRIPT_DEPTH; i++) script_mem[i] = {OP_MISSING, 108'h0};
    for (int i = 0; i < SWATH_DEPTH; i++) swath_mem[i] = 32'hFFFFFFFF;
    $readmemh({prefix, ".script.hex"}, script_mem);
    $readmemh({prefix, ".swaths.hex"}, swath_mem);
    $readmemh({prefix, ".beats.hex"}, beat_mem);
    $readmemh({prefix, ".expect.hex"}, expect_mem);
    swath_count = int'(swath_mem[0]);
    if (script_mem[0][111:108] == OP_MISSING || swath_count < 0 || swath_count > (SWATH_DEPTH - 1) / 4) begin
      fail($sformatf("vectors of case %s are missing or too large", case_name));
      finish_bench();
    end
    for (int i = 0; i < swath_count; i++) begin
      swath_width[i] = int'(swath_mem[1 + 4 * i]);
      swath_height[i] = int'(swath_mem[2 + 4 * i]);
      swath_beat_base[i] = int'(swath_mem[3 + 4 * i]);
      swath_expect_base[i] = int'(swath_mem[4 + 4 * i]);
      if (swath_beat_base[i] + swath_width[i] * swath_height[i] / 2 > BEAT_DEPTH ||
          swath_expect_base[i] + (swath_width[i] - 7) * (swath_height[i] - 7) > EXPECT_DEPTH) begin
        fail($sformatf("swath %0d of case %s exceeds the vector memories", i, case_name));
        finish_bench();
      end
    end
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      start_swath[pc] = -1;
      if (script_mem[pc][111:108] == OP_START && script_mem[pc][0]) begin
        start_swath[pc] = int'(script_mem[pc][63:32]);
      end
      if (script_mem[pc][111:108] == OP_SPECIAL && script_mem[pc][107:96] == 12'(SP_ROOM_START)) begin
        start_swath[pc] = int'(script_mem[pc][63:32]);
      end
    end
    next_beat_base = following_swath(-1) >= 0 ? swath_beat_base[following_swath(-1)] : -1;
  endtask

  // Watchdog
  initial begin : watchdog
    #1;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", timeout_us));
    finish_bench();
  end

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    progress($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns, phase %0d ps", test_name, seed,
                       period_ns, reg_period_ns, phase_ps));
    load_vectors();
`ifdef AIC_PROBES
    progress("internal probes on: FIFO fill, slot spacing, room and clock-gate enables");
`else
    progress("internal probes off: ports only");
`endif

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // Start from both resets at their minimum lengths
    reset_pulse(1'b1, 1'b1);
    core_margin = 1'b0;
    core_quiet = 1'b1;
    port_margin = 1'b0;
    checks_on = 1'b1;
    raise_mode = RAISE_NOW;

    run_script();

    // Let any stray value or acknowledge show
    img_mode = IMG_HIGH;
    repeat (400) @(posedge clk);
    if (out_armed || pix_armed) begin
      fail($sformatf("swath %0d still running at the end of the script", out_swath));
    end
    probe_summary();
    if (test_name == "workload") begin
      $display("FIGURE cycles_per_pixel %0.3f", last_cycles_per_pixel);
      if (last_cycles_per_pixel != real'(SLOT)) begin
        fail($sformatf("workload gives %0.3f cycles per pixel, expected %0d", last_cycles_per_pixel, SLOT));
      end
    end
    finish_bench();
  end

endmodule
