// ------------------------------------------------------------------
// tb_output.sv  Unit bench of the HDR output and status queue
// ------------------------------------------------------------------

module tb_output;

  localparam int TILE_PIXELS = 1024;
  localparam int CYCLE_LIMIT = 400000;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        px_valid;
  logic        px_ready;
  logic [15:0] px_data;
  logic        px_first;
  logic        px_last;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [15:0] hdr_data;
  logic        hdr_first;
  logic        hdr_last;
  logic        sts_push;
  logic [31:0] sts_word;
  logic        sts_full;
  logic        sts_valid;
  logic        sts_ready;
  logic [31:0] sts_data;

  orthite_output dut (.*);

  // ----------------------------------------------------------------
  // Bench settings
  // ----------------------------------------------------------------

  int          tiles;
  int          gap_percent;
  int          hdr_stall_percent;
  int          sts_stall_percent;
  int          push_delay;
  int          sts_block;
  int          stall_run;
  int unsigned random_state;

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
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 8;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("hdr_stall=%d", hdr_stall_percent)) begin
      hdr_stall_percent = 0;
    end
    if (!$value$plusargs("sts_stall=%d", sts_stall_percent)) begin
      sts_stall_percent = 0;
    end
    if (!$value$plusargs("push_delay=%d", push_delay)) begin
      push_delay = 1;
    end
    if (!$value$plusargs("stall_run=%d", stall_run)) begin
      stall_run = 1;
    end
    if (!$value$plusargs("sts_block=%d", sts_block)) begin
      sts_block = 0;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9E37_79B9 + 1;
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
    if (!rst_n && (hdr_valid || sts_valid)) begin
      fail("valid output during reset");
    end
  end

  // ----------------------------------------------------------------
  // Pixel source
  // ----------------------------------------------------------------

  // Like the warp and the sequencer, the source pushes a tile's status
  // push_delay + 1 cycles after its last pixel was taken, and decides on
  // the next tile from sts_full in the second cycle after it.
  logic [17:0] sent_pixels   [$];
  logic [31:0] sent_status   [$];
  int          tile_sent;
  int          pixel_sent;
  int          push_wait;
  int          start_wait;
  logic        tile_running;

  function automatic logic [31:0] status_of(int tile);
    return {8'(tile), 24'(tile * 32'h0001_9E37)};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      px_valid     <= 1'b0;
      px_first     <= 1'b0;
      px_last      <= 1'b0;
      sts_push     <= 1'b0;
      tile_sent    = 0;
      pixel_sent   = 0;
      push_wait    = -1;
      start_wait   = 0;
      tile_running = 1'b0;
    end else begin
      if (px_valid && px_ready) begin
        sent_pixels.push_back({px_first, px_last, px_data});
        pixel_sent++;
        if (px_last) begin
          tile_sent++;
          tile_running = 1'b0;
          pixel_sent   = 0;
          push_wait    = push_delay;
          start_wait   = 3;
        end
      end

      sts_push <= 1'b0;
      if (push_wait == 0) begin
        sts_push <= 1'b1;
        sts_word <= status_of(tile_sent - 1);
        sent_status.push_back(status_of(tile_sent - 1));
      end
      if (push_wait >= 0) begin
        push_wait--;
      end

      if (start_wait > 0) begin
        start_wait--;
      end
      if (start_wait == 0 && !tile_running && tile_sent < tiles && !sts_full) begin
        tile_running = 1'b1;
      end

      if (!px_valid || px_ready) begin
        if (tile_running && random_below(100) >= gap_percent) begin
          px_valid <= 1'b1;
          px_data  <= 16'(random_next());
          px_first <= pixel_sent == 0;
          px_last  <= pixel_sent == TILE_PIXELS - 1;
        end else begin
          px_valid <= 1'b0;
          px_first <= 1'(random_next());
          px_last  <= 1'(random_next());
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Sinks
  // ----------------------------------------------------------------

  logic [17:0] held_pixel;
  logic        pixel_pending;
  logic [31:0] held_status;
  logic        status_pending;
  logic [17:0] expected_pixel;
  int          tiles_out;
  int          status_out;
  int          first_out_cycle;
  int          pixels_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready      <= 1'b1;
      sts_ready      <= 1'b1;
      pixel_pending  = 1'b0;
      status_pending = 1'b0;
      tiles_out      = 0;
      status_out     = 0;
      pixels_out     = 0;
    end else begin
      // valid must hold its data until the transfer
      if (pixel_pending && (!hdr_valid || {hdr_first, hdr_last, hdr_data} != held_pixel)) begin
        fail("HDR beat changed before it was taken");
      end
      if (status_pending && (!sts_valid || sts_data != held_status)) begin
        fail("status beat changed before it was taken");
      end
      pixel_pending  = hdr_valid && !hdr_ready;
      held_pixel     = {hdr_first, hdr_last, hdr_data};
      status_pending = sts_valid && !sts_ready;
      held_status    = sts_data;

      if (hdr_valid && hdr_ready) begin
        if (sent_pixels.size() == 0) begin
          fail("HDR beat that was never sent");
        end else begin
          expected_pixel = sent_pixels.pop_front();
          if ({hdr_first, hdr_last, hdr_data} != expected_pixel) begin
            fail($sformatf("tile %0d pixel %0d: %h, expected %h", tiles_out, pixels_out,
                           {hdr_first, hdr_last, hdr_data}, expected_pixel));
          end
        end
        if (hdr_first) begin
          first_out_cycle = cycle;
        end
        pixels_out++;
        if (hdr_last) begin
          if (gap_percent == 0 && hdr_stall_percent == 0 &&
              cycle - first_out_cycle != TILE_PIXELS - 1) begin
            fail($sformatf("tile %0d left in %0d cycles", tiles_out, cycle - first_out_cycle + 1));
          end
          tiles_out++;
          pixels_out = 0;
        end
      end

      if (sts_valid && sts_ready) begin
        if (status_out >= tiles_out) begin
          fail($sformatf("status %0d offered before its tile's last pixel", status_out));
        end
        if (sent_status.size() == 0) begin
          fail("status beat that was never pushed");
        end else if (sts_data != sent_status.pop_front()) begin
          fail($sformatf("status %0d is %h", status_out, sts_data));
        end
        status_out++;
      end

      // Stalls come in runs of about stall_run cycles.
      if (random_below(stall_run) == 0) begin
        hdr_ready <= random_below(100) >= hdr_stall_percent;
      end
      if (random_below(stall_run) == 0) begin
        sts_ready <= random_below(100) >= sts_stall_percent;
      end
      if (cycle < sts_block) begin
        sts_ready <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Port rules and end of run
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && gap_percent == 0 && hdr_stall_percent == 0 && px_valid && !px_ready) begin
      fail("px_ready dropped without back-pressure");
    end
  end

  int full_cycles;

  always @(posedge clk) begin
    if (rst_n && sts_full) begin
      full_cycles++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && status_out == tiles && tiles_out == tiles) begin
      $display("output bench: %0d tiles and status beats in %0d cycles, queue full for %0d",
               tiles, cycle, full_cycles);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL (%0d errors)", errors);
        $fatal(1, "output bench failed");
      end
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL: watchdog after %0d tiles and %0d status beats", tiles_out, status_out);
      $fatal(1, "output bench stalled");
    end
  end

endmodule
