// ------------------------------------------------------------------
// tb_warp_blend.sv  Unit testbench of the warp and blend unit
// ------------------------------------------------------------------

module tb_warp_blend #(
  parameter int MAX_TILES = 64
);
  import orthite_pkg::*;

  localparam int BANK_WORDS  = 512;
  localparam int SHORT_WORDS = 400;
  localparam int TILE_PIXELS = 1024;

  // ----------------------------------------------------------------
  // Clock, reset and settings
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  string vector_dir;
  int    stall_percent;
  int    hold_percent;
  int    tile_count;
  int    errors;

  logic [63:0] params     [MAX_TILES];
  logic [31:0] short_even [MAX_TILES * BANK_WORDS];
  logic [31:0] short_odd  [MAX_TILES * BANK_WORDS];
  logic [31:0] long_image [MAX_TILES * BANK_WORDS];
  logic [15:0] expected   [MAX_TILES * TILE_PIXELS];

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        start;
  logic        start_buf;
  tile_tag_t   tag;
  logic [9:0]  sx;
  logic [9:0]  sy;
  logic        ghosted;
  logic        sts_full;
  logic        rd_buf;
  logic        rd_short_even_en;
  logic        rd_short_odd_en;
  logic        rd_long_en;
  logic [8:0]  rd_short_even_addr;
  logic [8:0]  rd_short_odd_addr;
  logic [8:0]  rd_long_addr;
  logic [31:0] rd_short_even_data;
  logic [31:0] rd_short_odd_data;
  logic [31:0] rd_long_data;
  logic        px_valid;
  logic        px_ready;
  logic [15:0] px_data;
  logic        px_first;
  logic        px_last;
  logic        done;
  logic        buf_release;
  logic        buf_release_id;
  logic        busy;

  orthite_warp_blend dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .start_buf          (start_buf),
    .tag                (tag),
    .sx                 (sx),
    .sy                 (sy),
    .ghosted            (ghosted),
    .sts_full           (sts_full),
    .rd_buf             (rd_buf),
    .rd_short_even_en   (rd_short_even_en),
    .rd_short_odd_en    (rd_short_odd_en),
    .rd_long_en         (rd_long_en),
    .rd_short_even_addr (rd_short_even_addr),
    .rd_short_odd_addr  (rd_short_odd_addr),
    .rd_long_addr       (rd_long_addr),
    .rd_short_even_data (rd_short_even_data),
    .rd_short_odd_data  (rd_short_odd_data),
    .rd_long_data       (rd_long_data),
    .px_valid           (px_valid),
    .px_ready           (px_ready),
    .px_data            (px_data),
    .px_first           (px_first),
    .px_last            (px_last),
    .done               (done),
    .buf_release        (buf_release),
    .buf_release_id     (buf_release_id),
    .busy               (busy)
  );

  // ----------------------------------------------------------------
  // Pixel buffers A and B, port 0, read latency 2
  // ----------------------------------------------------------------

  int         buffer_tile [2];
  int         active_tile;
  logic       reads_allowed;
  logic       even_pending;
  logic       odd_pending;
  logic       long_pending;
  logic [8:0] even_addr_q;
  logic [8:0] odd_addr_q;
  logic [8:0] long_addr_q;
  logic       buf_q;

  always @(posedge clk) begin
    even_pending <= rd_short_even_en;
    odd_pending  <= rd_short_odd_en;
    long_pending <= rd_long_en;
    even_addr_q  <= rd_short_even_addr;
    odd_addr_q   <= rd_short_odd_addr;
    long_addr_q  <= rd_long_addr;
    buf_q        <= rd_buf;
    if (even_pending) begin
      rd_short_even_data <= short_even[buffer_tile[buf_q] * BANK_WORDS + int'(even_addr_q)];
    end
    if (odd_pending) begin
      rd_short_odd_data <= short_odd[buffer_tile[buf_q] * BANK_WORDS + int'(odd_addr_q)];
    end
    if (long_pending) begin
      rd_long_data <= long_image[buffer_tile[buf_q] * BANK_WORDS + int'(long_addr_q)];
    end
  end

  // Read request checks
  always @(posedge clk) begin
    if (rst_n && (rd_short_even_en || rd_short_odd_en || rd_long_en)) begin
      if (!reads_allowed) begin
        $error("read while the tile is held off or idle");
        errors++;
      end
      if (rd_buf != 1'(active_tile % 2)) begin
        $error("read of buffer %0d during tile %0d", rd_buf, active_tile);
        errors++;
      end
      if ((rd_short_even_en && rd_short_even_addr >= 9'(SHORT_WORDS))
          || (rd_short_odd_en && rd_short_odd_addr >= 9'(SHORT_WORDS))) begin
        $error("short read outside the window: even %0d odd %0d",
               rd_short_even_addr, rd_short_odd_addr);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------
  // HDR output checks
  // ----------------------------------------------------------------

  int          pixel_index;
  int          checked_tiles;
  int          released_tiles;
  int          gap_cycles;
  logic        held_valid;
  logic [15:0] held_data;
  logic        streaming;
  longint      cycle;
  longint      start_cycle;
  int          first_latency;
  int          worst_latency;

  always @(posedge clk) begin
    cycle++;
    if (start) begin
      start_cycle = cycle;
    end
    if (rst_n) begin
      if (px_valid && pixel_index == 0 && !held_valid && !sts_full) begin
        first_latency = int'(cycle - start_cycle);
        if (first_latency > worst_latency) worst_latency = first_latency;
      end
      if (held_valid && (!px_valid || px_data !== held_data)) begin
        $error("pixel %0d of tile %0d changed while stalled", pixel_index, checked_tiles);
        errors++;
      end
      held_valid = px_valid && !px_ready;
      held_data  = px_data;

      if (streaming && !px_valid && stall_percent == 0) begin
        gap_cycles++;
      end

      if (px_valid && px_ready) begin
        if (px_data !== expected[checked_tiles * TILE_PIXELS + pixel_index]) begin
          if (errors < 20) begin
            $error("tile %0d pixel %0d (x %0d y %0d): got %0d, expected %0d", checked_tiles,
                   pixel_index, pixel_index % 32, pixel_index / 32, px_data,
                   expected[checked_tiles * TILE_PIXELS + pixel_index]);
          end
          errors++;
        end
        if (px_first !== (pixel_index == 0) || px_last !== (pixel_index == TILE_PIXELS - 1)) begin
          $error("tile %0d pixel %0d: first %b last %b", checked_tiles, pixel_index,
                 px_first, px_last);
          errors++;
        end
        streaming = (pixel_index != TILE_PIXELS - 1);
        if (pixel_index == TILE_PIXELS - 1) begin
          pixel_index = 0;
          checked_tiles++;
        end else begin
          pixel_index++;
        end
      end

      if (done !== buf_release) begin
        $error("done and buf_release differ");
        errors++;
      end
      if (buf_release) begin
        if (checked_tiles != released_tiles + 1 || pixel_index != 0) begin
          $error("release of tile %0d before its last pixel", released_tiles);
          errors++;
        end
        if (buf_release_id != 1'(released_tiles % 2)) begin
          $error("tile %0d released buffer %0d", released_tiles, buf_release_id);
          errors++;
        end
        released_tiles++;
      end
    end
  end

  // Back-pressure
  always @(negedge clk) begin
    px_ready <= ($urandom_range(99) >= 32'(stall_percent));
  end

  // ----------------------------------------------------------------
  // Tile sequence
  // ----------------------------------------------------------------

  task automatic drive_garbage();
    tag       = tile_tag_t'({$urandom, $urandom});
    sx        = 10'($urandom);
    sy        = 10'($urandom);
    ghosted   = 1'($urandom);
    start_buf = 1'($urandom);
  endtask

  task automatic run_tile(int index);
    logic [63:0] word;
    int          hold_cycles;
    word = params[index];

    repeat ($urandom_range(3)) @(negedge clk);
    buffer_tile[index % 2] = index;
    active_tile            = index;
    if ($urandom_range(99) < 32'(hold_percent)) begin
      hold_cycles = 1 + $urandom_range(40);
    end else begin
      hold_cycles = 0;
    end

    start                = 1'b1;
    start_buf            = 1'(index % 2);
    tag                  = '0;
    tag.ratio            = word[12:0];
    tag.ghost_thr        = word[24:13];
    tag.ghost_shift      = word[28:25];
    tag.sat_knee         = word[40:29];
    tag.short_window     = 1'($urandom);
    tag.surplus          = 1'($urandom);
    sx                   = word[50:41];
    sy                   = word[60:51];
    ghosted              = word[61];
    sts_full             = (hold_cycles != 0);
    reads_allowed        = (hold_cycles == 0);
    @(negedge clk);
    start = 1'b0;
    drive_garbage();

    repeat (hold_cycles) @(negedge clk);
    sts_full      = 1'b0;
    reads_allowed = 1'b1;

    while (!done) @(negedge clk);
    reads_allowed = 1'b0;
    sts_full      = 1'($urandom);
  endtask

  initial begin
    int first_cycle;
    int cycles;

    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "vectors";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 0;

    for (int i = 0; i < MAX_TILES; i++) params[i] = '1;
    $readmemh({vector_dir, "/params.hex"}, params);
    $readmemh({vector_dir, "/short_even.hex"}, short_even);
    $readmemh({vector_dir, "/short_odd.hex"}, short_odd);
    $readmemh({vector_dir, "/long.hex"}, long_image);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    tile_count = 0;
    while (tile_count < MAX_TILES && params[tile_count] != '1) tile_count++;
    if (tile_count == 0) $fatal(1, "no vectors in %s", vector_dir);

    errors         = 0;
    pixel_index    = 0;
    checked_tiles  = 0;
    released_tiles = 0;
    gap_cycles     = 0;
    held_valid     = 1'b0;
    streaming      = 1'b0;
    cycle          = 0;
    start_cycle    = 0;
    worst_latency  = 0;
    reads_allowed  = 1'b0;
    active_tile    = 0;
    buffer_tile[0] = 0;
    buffer_tile[1] = 0;
    start          = 1'b0;
    sts_full       = 1'b0;
    px_ready       = 1'b0;
    drive_garbage();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    first_cycle = int'($time / 10);
    for (int index = 0; index < tile_count; index++) begin
      run_tile(index);
    end
    cycles = int'($time / 10) - first_cycle;
    repeat (4) @(negedge clk);

    if (checked_tiles != tile_count || released_tiles != tile_count) begin
      $error("%0d tiles checked and %0d released of %0d", checked_tiles, released_tiles,
             tile_count);
      errors++;
    end
    if (busy || px_valid) begin
      $error("unit still busy after the last tile");
      errors++;
    end
    if (stall_percent == 0 && gap_cycles != 0) begin
      $error("%0d bubbles in the pixel stream without back-pressure", gap_cycles);
      errors++;
    end

    $display("tiles %0d, stall %0d%%, hold %0d%%, cycles %0d (%0d per tile)", tile_count,
             stall_percent, hold_percent, cycles, cycles / tile_count);
    if (hold_percent == 0) begin
      $display("start to first pixel: %0d cycles at most", worst_latency);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog expired");
  end

endmodule
