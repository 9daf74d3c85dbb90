// Pixel input stage

module aic_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel stream
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,

  // Swath
  input  logic        swath_start,
  input  logic [10:0] width,
  input  logic [15:0] height,

  // Buffer release from the window loader
  input  logic [15:0] release_row,
  input  logic [8:0]  release_word,

  // Line-buffer write
  output logic        write_request,
  input  logic        write_grant,
  output logic [15:0] write_row,
  output logic [7:0]  write_word,
  output logic [63:0] write_data
);

  logic        accepting;
  logic        ready_prev;
  logic        fresh;
  logic [9:0]  row_left;
  logic [15:0] rows_left;
  logic        last_row;
  logic        ready_open;
  logic        some_left;
  logic        more_left;
  logic        ready_if_idle;
  logic        ready_if_taken;
  logic        beat_valid;
  logic        beat_valid_next;
  logic        beat_clk;
  logic [31:0] beat_data;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_clk;
  logic [31:0] skid_data;
  logic        head_valid;
  logic [31:0] head_data;
  logic        take;
  logic        take_beat;
  logic        move_to_skid;
  logic [9:0]  beats_per_row;
  logic [8:0]  last_beat;
  logic [8:0]  pack_beat;
  logic        pack_last;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] pack_low;
  logic [31:0] pack_high;
  logic        pending;
  logic        pending_last;
  logic        release_ok;
  logic        wrote_last;

  assign beats_per_row = width[10:1];
  assign last_beat = 9'(beats_per_row - 10'd1);

  // Count beats taken at the port
  // A beat taken at the end of cycle c shows as fresh in c + 1, so the count
  // lags the port by one cycle.
  assign fresh = ready_prev && beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      row_left <= '0;
      rows_left <= '0;
      last_row <= 1'b0;
    end else if (swath_start) begin
      accepting <= 1'b1;
      row_left <= beats_per_row;
      rows_left <= height - 16'd1;
      last_row <= 1'b0;
    end else if (fresh) begin
      if (row_left == 10'd1) begin
        row_left <= beats_per_row;
        rows_left <= rows_left - 16'd1;
        last_row <= rows_left == 16'd1;
        if (last_row) begin
          accepting <= 1'b0;
        end
      end else begin
        row_left <= row_left - 10'd1;
      end
    end
  end

  // Decide pix_ready for the next cycle
  // pix_valid only selects between the two outcomes of this cycle, so the
  // stage stays ready until the swath's last beat is taken and then closes.
  assign ready_open = accepting && !skid_valid_next;
  assign some_left = !last_row || row_left > 10'(fresh);
  assign more_left = !last_row || row_left > 10'(fresh) + 10'd1;
  assign ready_if_idle = ready_open && some_left;
  assign ready_if_taken = ready_open && (pix_ready ? more_left : some_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      pix_ready <= pix_valid ? ready_if_taken : ready_if_idle;
      ready_prev <= pix_ready;
    end
  end

  // Beat register behind the port
  aic_clock_gate u_beat_gate (
    .clk(clk),
    .enable(pix_ready && pix_valid),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pix_data;
  end

  // Skid register
  // pix_ready is high only while the skid register is empty, so a beat that the
  // packer cannot take moves there before the beat register is overwritten.
  assign head_valid = skid_valid || beat_valid;
  assign head_data = skid_valid ? skid_data : beat_data;
  assign take = head_valid && (pack_beat[0] || !pending || write_grant);
  assign take_beat = take && !skid_valid;
  assign move_to_skid = pix_ready && beat_valid && !take_beat;
  assign beat_valid_next = pix_ready ? pix_valid : beat_valid && !take_beat;
  assign skid_valid_next = pix_ready ? beat_valid && !take_beat : skid_valid && !take;

  always_ff @(posedge clk) begin
    if (!rst_n || swath_start) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  aic_clock_gate u_skid_gate (
    .clk(clk),
    .enable(move_to_skid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
  end

  // Pack two beats into a word
  // A row of 4n + 2 pixels ends with a word that holds only its low half.
  assign pack_last = pack_beat == last_beat;

  aic_clock_gate u_low_gate (
    .clk(clk),
    .enable(take && !pack_beat[0]),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  aic_clock_gate u_high_gate (
    .clk(clk),
    .enable(take && pack_beat[0]),
    .scan_en(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    pack_low <= head_data;
  end

  always_ff @(posedge high_clk) begin
    pack_high <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swath_start) begin
      pack_beat <= '0;
      pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      if (take) begin
        pack_beat <= pack_last ? 9'd0 : pack_beat + 9'd1;
      end
      if (take && (pack_beat[0] || pack_last)) begin
        pending <= 1'b1;
        pending_last <= pack_last;
      end else if (write_grant) begin
        pending <= 1'b0;
      end
    end
  end

  // Track the word being written
  always_ff @(posedge clk) begin
    if (!rst_n || swath_start) begin
      write_row <= '0;
      write_word <= '0;
    end else if (write_grant) begin
      if (pending_last) begin
        write_row <= write_row + 16'd1;
        write_word <= '0;
      end else begin
        write_word <= write_word + 8'd1;
      end
    end
  end

  // Check the buffer release
  // release_ok is one cycle old, so no write follows a write directly: the
  // flag must first see the new word position.
  always_ff @(posedge clk) begin
    if (!rst_n || swath_start) begin
      release_ok <= 1'b0;
      wrote_last <= 1'b0;
    end else begin
      release_ok <= write_row < release_row || (write_row == release_row && 9'(write_word) < release_word);
      wrote_last <= write_grant;
    end
  end

  assign write_request = pending && release_ok && !wrote_last;
  assign write_data = {pack_high, pack_low};

endmodule
