// ------------------------------------------------------------------
// tb_row_reader.sv  Unit bench of the pass-0 row reader
// ------------------------------------------------------------------

module tb_row_reader #(
  parameter int WIDTH = 16
);
  import orthite_pkg::*;

  localparam int MAX_TILES   = 8;
  localparam int SHORT_WORDS = 400;
  localparam int LONG_WORDS  = 512;
  localparam int TILE_WORDS  = 2 * SHORT_WORDS + LONG_WORDS + 1;
  localparam int CYCLE_LIMIT = 200000;
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic             clk;
  logic             rst_n;
  logic             start;
  logic             start_buf;
  logic [12:0]      tag_ratio;
  logic [5:0]       rows_avail;
  logic             rd_buf;
  logic             rd_short_even_en;
  logic             rd_short_odd_en;
  logic             rd_long_en;
  logic [8:0]       rd_short_addr;
  logic [8:0]       rd_long_addr;
  logic [31:0]      rd_short_even_data;
  logic [31:0]      rd_short_odd_data;
  logic [31:0]      rd_long_data;
  logic             eng_valid;
  logic [WIDTH-1:0] eng_re;
  logic [WIDTH-1:0] eng_im;
  logic             eng_ready;
  logic             done;
  logic             busy;

  orthite_row_reader #(.WIDTH(WIDTH)) dut (.*);

  // ----------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------

  string       folder;
  int          grant_percent;
  int          gap_percent;
  int          lead_beats;
  int          pass_limit;
  int unsigned random_state;

  logic [31:0] memory  [MAX_TILES * TILE_WORDS];
  logic [31:0] samples [MAX_TILES * 1024];
  logic [31:0] counts  [1];
  int          tile_count;
  int          vector_tiles;
  int          rounds;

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
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 100;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("lead=%d", lead_beats)) begin
      lead_beats = 1600;
    end
    if (!$value$plusargs("pass_limit=%d", pass_limit)) begin
      pass_limit = CYCLE_LIMIT;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9E37_79B9 + 1;
    $readmemh({folder, "/memory.hex"}, memory);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/counts.hex"}, counts);
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    vector_tiles = int'(counts[0]);
    tile_count   = rounds * vector_tiles;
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
  // Pixel buffers
  // ----------------------------------------------------------------

  // Rows are copied in as the input would complete them, over poison,
  // so an early read also shows up as wrong samples.
  logic [31:0] short_even [2][SHORT_WORDS];
  logic [31:0] short_odd  [2][SHORT_WORDS];
  logic [31:0] long_words [2][LONG_WORDS];

  int tile_index;
  int fill_beats;

  task automatic poison(int buffer);
    for (int w = 0; w < SHORT_WORDS; w++) begin
      short_even[buffer][w] = POISON;
      short_odd[buffer][w]  = POISON;
    end
    for (int w = 0; w < LONG_WORDS; w++) begin
      long_words[buffer][w] = POISON;
    end
  endtask

  task automatic copy_row(int tile, int row);
    int buffer;
    int base;
    buffer = tile % 2;
    base   = (tile % vector_tiles) * TILE_WORDS;
    for (int w = 0; w < 20; w++) begin
      if (row % 2 == 0) begin
        short_even[buffer][(row / 2) * 20 + w] = memory[base + (row / 2) * 20 + w];
      end else begin
        short_odd[buffer][(row / 2) * 20 + w] = memory[base + SHORT_WORDS + (row / 2) * 20 + w];
      end
    end
    if (row >= 4 && row < 36) begin
      for (int w = 0; w < 16; w++) begin
        long_words[buffer][(row - 4) * 16 + w] = memory[base + 2 * SHORT_WORDS + (row - 4) * 16 + w];
      end
    end
  endtask

  // Port 1 stand-in: the word read in cycle t is seen in cycle t+2 and
  // holds until the next read of the same port.
  logic       even_request;
  logic       odd_request;
  logic       long_request;
  logic [8:0] short_address;
  logic [8:0] long_address;
  logic       read_buffer;

  always @(posedge clk) begin
    even_request  <= rd_short_even_en;
    odd_request   <= rd_short_odd_en;
    long_request  <= rd_long_en;
    short_address <= rd_short_addr;
    long_address  <= rd_long_addr;
    read_buffer   <= rd_buf;
    if (even_request) begin
      rd_short_even_data <= short_even[read_buffer][short_address];
    end
    if (odd_request) begin
      rd_short_odd_data <= short_odd[read_buffer][short_address];
    end
    if (long_request) begin
      rd_long_data <= long_words[read_buffer][long_address];
    end
  end

  always @(posedge clk) begin
    if (rst_n && busy) begin
      if (rd_buf != 1'(tile_index % 2)) begin
        fail($sformatf("tile %0d read from buffer %0d", tile_index, rd_buf));
      end
      if (rd_long_en && int'(rd_long_addr) / 16 + 4 >= int'(rows_avail)) begin
        fail($sformatf("long row %0d read with %0d rows written", rd_long_addr / 16 + 4, rows_avail));
      end
      if (rd_short_even_en && 2 * (int'(rd_short_addr) / 20) >= int'(rows_avail)) begin
        fail($sformatf("short row %0d read with %0d rows written", 2 * (rd_short_addr / 20),
                       rows_avail));
      end
      if (rd_short_odd_en && 2 * (int'(rd_short_addr) / 20) + 1 >= int'(rows_avail)) begin
        fail($sformatf("short row %0d read with %0d rows written", 2 * (rd_short_addr / 20) + 1,
                       rows_avail));
      end
    end
  end

  // ----------------------------------------------------------------
  // Engine slots
  // ----------------------------------------------------------------

  logic [4:0] phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase     <= '0;
      eng_ready <= 1'b0;
    end else begin
      phase     <= phase + 5'd1;
      eng_ready <= (phase == 5'd31) && (random_below(100) < grant_percent);
    end
  end

  int frame_left;
  int sample_index;
  int sample_errors;
  int expected_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_left   = 0;
      sample_index = 0;
    end else if (eng_valid) begin
      if (frame_left == 0) begin
        if (!eng_ready) begin
          fail("frame started outside an engine slot");
        end
        frame_left = 31;
      end else begin
        frame_left--;
      end
      expected_index = sample_index % (1024 * vector_tiles);
      if ({eng_im, eng_re} !== {samples[expected_index][WIDTH+15:16],
                                samples[expected_index][WIDTH-1:0]}) begin
        sample_errors++;
        if (sample_errors < 6) begin
          fail($sformatf("sample %0d (tile %0d, y %0d, x %0d): re %0d im %0d, expected re %0d im %0d",
                         sample_index, sample_index / 1024, (sample_index / 32) % 32,
                         sample_index % 32, eng_re, eng_im, samples[expected_index][WIDTH-1:0],
                         samples[expected_index][WIDTH+15:16]));
        end
      end
      sample_index++;
    end else if (frame_left != 0) begin
      fail($sformatf("frame broken with %0d samples left", frame_left));
      frame_left = 0;
    end
  end

  // ----------------------------------------------------------------
  // Passes
  // ----------------------------------------------------------------

  int start_cycle;
  int start_wait;
  int longest_pass;
  int shortest_pass;

  always @(posedge clk) begin
    if (!rst_n) begin
      start      <= 1'b0;
      start_buf  <= 1'b0;
      tag_ratio  <= 13'h100;
      rows_avail <= '0;
      tile_index = 0;
      fill_beats = 0;
      start_wait = 20;
      longest_pass  = 0;
      shortest_pass = 1 << 30;
    end else begin
      start <= 1'b0;

      // Input side: the first lead beats are already written at the
      // start, the rest follow at up to one beat a cycle.
      if (start_wait > 0) begin
        start_wait--;
        if (start_wait == 0) begin
          fill_beats = lead_beats;
          for (int r = 0; r < lead_beats / 40; r++) begin
            copy_row(tile_index, r);
          end
          rows_avail  <= 6'(lead_beats / 40);
          start       <= 1'b1;
          start_buf   <= 1'(tile_index % 2);
          tag_ratio   <= 13'(memory[(tile_index % vector_tiles) * TILE_WORDS + TILE_WORDS - 1]);
          start_cycle = cycle;
        end
      end else if (tile_index < tile_count && fill_beats < 1600 &&
                   random_below(100) >= gap_percent) begin
        fill_beats++;
        if (fill_beats % 40 == 0) begin
          copy_row(tile_index, fill_beats / 40 - 1);
          rows_avail <= 6'(fill_beats / 40);
        end
      end

      if (done) begin
        if (sample_index != 1024 * (tile_index + 1)) begin
          fail($sformatf("done after %0d samples of tile %0d", sample_index - 1024 * tile_index,
                         tile_index));
        end
        $display("tile %0d: pass of %0d cycles", tile_index, cycle - start_cycle);
        if (cycle - start_cycle > pass_limit) begin
          fail($sformatf("pass of %0d cycles, limit %0d", cycle - start_cycle, pass_limit));
        end
        if (cycle - start_cycle > longest_pass) begin
          longest_pass = cycle - start_cycle;
        end
        if (cycle - start_cycle < shortest_pass) begin
          shortest_pass = cycle - start_cycle;
        end
        tile_index++;
        if (tile_index < tile_count) begin
          poison(tile_index % 2);
          fill_beats = 0;
          rows_avail <= '0;
          start_wait = 1 + random_below(40);
        end
      end
    end
  end

  initial begin
    poison(0);
    poison(1);
  end

  // ----------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && tile_index == tile_count && !busy) begin
      $display("row reader bench: width %0d, %0d tiles, %0d samples, passes of %0d to %0d cycles",
               WIDTH, tile_count, sample_index, shortest_pass, longest_pass);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL (%0d errors)", errors);
        $fatal(1, "row reader bench failed");
      end
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL: watchdog in tile %0d after %0d samples", tile_index, sample_index);
      $fatal(1, "row reader bench stalled");
    end
  end

endmodule
