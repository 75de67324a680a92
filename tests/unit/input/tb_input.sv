// ------------------------------------------------------------------
// tb_input.sv  Unit bench of the window input
// ------------------------------------------------------------------

module tb_input;
  import orthite_pkg::*;

  localparam int MAX_BEATS     = 20000;
  localparam int MAX_WINDOWS   = 16;
  localparam int SHORT_WORDS   = 400;
  localparam int LONG_WORDS    = 512;
  localparam int WINDOW_WORDS  = 2 * SHORT_WORDS + LONG_WORDS + 3;
  localparam int CYCLE_LIMIT   = 400000;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [11:0] pix_ref;
  logic [11:0] pix_alt;
  logic        pix_first;
  logic        pix_last;
  logic        admit_open;
  logic        enable;
  logic        settings_valid;
  logic [12:0] cfg_ratio;
  logic [11:0] cfg_ghost_thr;
  logic [3:0]  cfg_ghost_shift;
  logic [11:0] cfg_sat_knee;
  logic        buf_release;
  logic        buf_release_id;
  logic        wr_buf;
  logic        wr_short_even_en;
  logic        wr_short_odd_en;
  logic        wr_long_en;
  logic [8:0]  wr_short_addr;
  logic [8:0]  wr_long_addr;
  logic [3:0]  wr_mask;
  logic [31:0] wr_short_data;
  logic [31:0] wr_long_data;
  logic        win_start;
  logic        win_start_buf;
  logic        win_done;
  logic        win_done_buf;
  logic [5:0]  rows_done;
  logic        fill_buf;
  tile_tag_t   tag_a;
  tile_tag_t   tag_b;
  logic [1:0]  buf_full;

  orthite_input dut (.*);

  // ----------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------

  string       folder;
  int          gap_percent;
  int          release_limit;
  int          paced;
  int unsigned random_state;

  logic [25:0] beats   [MAX_BEATS];
  logic [31:0] windows [MAX_WINDOWS * WINDOW_WORDS];
  logic [31:0] counts  [2];
  int          beat_count;
  int          window_count;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % unsigned'(limit));
  endfunction

  int errors;
  int cycle;

  task automatic fail(string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("release=%d", release_limit)) begin
      release_limit = 3000;
    end
    if (!$value$plusargs("paced=%d", paced)) begin
      paced = 1;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9E37_79B9 + 1;
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/windows.hex"}, windows);
    $readmemh({folder, "/counts.hex"}, counts);
    beat_count   = int'(counts[0]);
    window_count = int'(counts[1]);
  end

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------
  // Settings and admission
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      settings_valid  <= 1'b0;
      enable          <= 1'b1;
      admit_open      <= 1'b1;
      cfg_ratio       <= 13'h100;
      cfg_ghost_thr   <= 12'd64;
      cfg_ghost_shift <= 4'd2;
      cfg_sat_knee    <= 12'd3840;
    end else begin
      if (cycle == 40) begin
        settings_valid <= 1'b1;
      end
      if (random_below(200) == 0) begin
        cfg_ratio       <= 13'(256 + random_below(3841));
        cfg_ghost_thr   <= 12'(random_below(4096));
        cfg_ghost_shift <= 4'(random_below(16));
        cfg_sat_knee    <= 12'(random_below(4096));
      end
      if (paced != 0 && random_below(300) == 0) begin
        admit_open <= ~admit_open;
      end
      if (paced != 0 && random_below(2000) == 0) begin
        enable <= ~enable;
      end
    end
  end

  // ----------------------------------------------------------------
  // Pixel source
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [12:0] ratio;
    logic [11:0] ghost_thr;
    logic [3:0]  ghost_shift;
    logic [11:0] sat_knee;
  } settings_record_t;

  int               beat_index;
  int               accept_cycle [MAX_BEATS];
  settings_record_t expected_settings [MAX_WINDOWS];
  int               firsts_accepted;

  // Marks are random while pix_valid is 0 and must be ignored.
  always @(posedge clk) begin
    if (!rst_n) begin
      pix_valid  <= 1'b0;
      pix_first  <= 1'b0;
      pix_last   <= 1'b0;
      beat_index = 0;
    end else begin
      if (pix_valid && pix_ready) begin
        accept_cycle[beat_index] = cycle;
        if (pix_first) begin
          expected_settings[firsts_accepted] = {cfg_ratio, cfg_ghost_thr, cfg_ghost_shift,
                                                cfg_sat_knee};
          firsts_accepted++;
        end
        beat_index++;
      end
      if (!pix_valid || pix_ready) begin
        if (beat_index < beat_count && random_below(100) >= gap_percent) begin
          pix_valid <= 1'b1;
          {pix_first, pix_last, pix_ref, pix_alt} <= beats[beat_index];
        end else begin
          pix_valid <= 1'b0;
          pix_first <= random_next() % 2 == 0;
          pix_last  <= random_next() % 2 == 0;
          pix_ref   <= 12'(random_next());
          pix_alt   <= 12'(random_next());
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Pixel buffers
  // ----------------------------------------------------------------

  logic [31:0] short_even [2][SHORT_WORDS];
  logic [31:0] short_odd  [2][SHORT_WORDS];
  logic [31:0] long_words [2][LONG_WORDS];
  logic        written    [2][40][40];

  function automatic logic [31:0] masked(logic [31:0] old, logic [31:0] data, logic [3:0] mask);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  function automatic int lane(logic [3:0] mask);
    return (mask == 4'b1100) ? 1 : 0;
  endfunction

  function automatic int short_row(logic [8:0] address);
    return 2 * (int'(address) / 20);
  endfunction

  function automatic int short_col(logic [8:0] address, logic [3:0] mask);
    return 2 * (int'(address) % 20) + lane(mask);
  endfunction

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 40; r++) begin
        for (int c = 0; c < 40; c++) begin
          written[b][r][c] = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if ((wr_short_even_en || wr_short_odd_en) && wr_mask != 4'b0011 && wr_mask != 4'b1100) begin
        fail($sformatf("byte mask %b", wr_mask));
      end
      if (wr_short_even_en && wr_short_odd_en) begin
        fail("both short memories written at once");
      end
      if (wr_short_even_en) begin
        short_even[wr_buf][wr_short_addr] <= masked(short_even[wr_buf][wr_short_addr],
                                                    wr_short_data, wr_mask);
        written[wr_buf][short_row(wr_short_addr)][short_col(wr_short_addr, wr_mask)] = 1'b1;
      end
      if (wr_short_odd_en) begin
        short_odd[wr_buf][wr_short_addr] <= masked(short_odd[wr_buf][wr_short_addr],
                                                   wr_short_data, wr_mask);
        written[wr_buf][short_row(wr_short_addr) + 1][short_col(wr_short_addr, wr_mask)] = 1'b1;
      end
      if (wr_long_en) begin
        long_words[wr_buf][wr_long_addr] <= masked(long_words[wr_buf][wr_long_addr],
                                                   wr_long_data, wr_mask);
      end
    end
  end

  // ----------------------------------------------------------------
  // Row pacing
  // ----------------------------------------------------------------

  logic [5:0] rows_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      rows_seen <= '0;
    end else if (rows_done != rows_seen) begin
      rows_seen <= rows_done;
      if (rows_done != 6'd0 && (rows_done != rows_seen + 6'd1 || rows_done > 6'd40)) begin
        fail($sformatf("rows_done jumped from %0d to %0d", rows_seen, rows_done));
      end else if (rows_done != 6'd0) begin
        for (int c = 0; c < 40; c++) begin
          if (!written[fill_buf][rows_done - 1][c]) begin
            fail($sformatf("row %0d counted before column %0d was written", rows_done - 1, c));
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Window checks
  // ----------------------------------------------------------------

  int windows_done;
  int release_wait [2];
  int starts_seen;

  task automatic check_window(int index, logic buffer);
    int base;
    int mismatches;
    tile_tag_t tag;
    base       = index * WINDOW_WORDS;
    mismatches = 0;
    for (int w = 0; w < SHORT_WORDS; w++) begin
      if (short_even[buffer][w] !== windows[base + w]) begin
        mismatches++;
        if (mismatches < 4) begin
          fail($sformatf("window %0d short even word %0d: %h, expected %h", index, w,
                         short_even[buffer][w], windows[base + w]));
        end
      end
      if (short_odd[buffer][w] !== windows[base + SHORT_WORDS + w]) begin
        mismatches++;
        if (mismatches < 4) begin
          fail($sformatf("window %0d short odd word %0d: %h, expected %h", index, w,
                         short_odd[buffer][w], windows[base + SHORT_WORDS + w]));
        end
      end
    end
    for (int w = 0; w < LONG_WORDS; w++) begin
      if (long_words[buffer][w] !== windows[base + 2 * SHORT_WORDS + w]) begin
        mismatches++;
        if (mismatches < 4) begin
          fail($sformatf("window %0d long word %0d: %h, expected %h", index, w,
                         long_words[buffer][w], windows[base + 2 * SHORT_WORDS + w]));
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("window %0d: %0d words differ", index, mismatches));
    end

    tag = (buffer == BUFFER_A) ? tag_a : tag_b;
    if ({tag.short_window, tag.surplus} != windows[base + 2 * SHORT_WORDS + LONG_WORDS][1:0]) begin
      fail($sformatf("window %0d flags short %0d surplus %0d, expected %b", index,
                     tag.short_window, tag.surplus,
                     windows[base + 2 * SHORT_WORDS + LONG_WORDS][1:0]));
    end
    if ({tag.ratio, tag.ghost_thr, tag.ghost_shift, tag.sat_knee} != expected_settings[index]) begin
      fail($sformatf("window %0d settings %h, expected %h", index,
                     {tag.ratio, tag.ghost_thr, tag.ghost_shift, tag.sat_knee},
                     expected_settings[index]));
    end
  endtask

  // Steady stream: a good window takes exactly 1,600 consecutive cycles.
  task automatic check_duration(int index);
    int base;
    int first;
    int last;
    base  = index * WINDOW_WORDS + 2 * SHORT_WORDS + LONG_WORDS;
    first = int'(windows[base + 1]);
    last  = int'(windows[base + 2]);
    if (accept_cycle[last] - accept_cycle[first] != last - first) begin
      fail($sformatf("window %0d took %0d cycles for %0d beats", index,
                     accept_cycle[last] - accept_cycle[first] + 1, last - first + 1));
    end
    if (index > 0) begin
      $display("window %0d: first beat %0d cycles after the previous window's", index,
               accept_cycle[first] - accept_cycle[int'(windows[base - WINDOW_WORDS + 1])]);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      windows_done    = 0;
      starts_seen     = 0;
      release_wait[0] = -1;
      release_wait[1] = -1;
      buf_release    <= 1'b0;
      buf_release_id <= 1'b0;
    end else begin
      if (win_start) begin
        if (win_start_buf != 1'(starts_seen % 2)) begin
          fail($sformatf("window %0d started in buffer %0d", starts_seen, win_start_buf));
        end
        starts_seen++;
      end

      if (win_done) begin
        if (windows_done >= window_count) begin
          fail("more windows than the model forms");
        end else begin
          if (win_done_buf != 1'(windows_done % 2)) begin
            fail($sformatf("window %0d done in buffer %0d", windows_done, win_done_buf));
          end
          if (!buf_full[win_done_buf]) begin
            fail("buffer not marked full at win_done");
          end
          check_window(windows_done, win_done_buf);
          if (paced == 0) begin
            check_duration(windows_done);
          end
          release_wait[win_done_buf] = random_below(release_limit + 1);
        end
        windows_done++;
      end

      buf_release <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (release_wait[b] == 0) begin
          buf_release    <= 1'b1;
          buf_release_id <= 1'(b);
          release_wait[b] = -1;
          for (int r = 0; r < 40; r++) begin
            for (int c = 0; c < 40; c++) begin
              written[b][r][c] = 1'b0;
            end
          end
          break;
        end else if (release_wait[b] > 0) begin
          release_wait[b]--;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Port rules and end of run
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && pix_ready && buf_full == 2'b11) begin
      fail("pix_ready with both buffers full");
    end
  end

  always @(posedge clk) begin
    if (rst_n && windows_done == window_count && beat_index == beat_count) begin
      if (firsts_accepted != window_count) begin
        fail($sformatf("%0d first beats for %0d windows", firsts_accepted, window_count));
      end
      $display("input bench: %0d beats, %0d windows checked in %0d cycles", beat_count,
               window_count, cycle);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL (%0d errors)", errors);
        $fatal(1, "input bench failed");
      end
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL: watchdog after %0d beats and %0d windows", beat_index, windows_done);
      $fatal(1, "input bench stalled");
    end
  end

endmodule
