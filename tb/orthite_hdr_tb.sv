// ------------------------------------------------------------------
// orthite_hdr_tb.sv  Self-checking testbench of the Orthite-HDR top
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module orthite_hdr_tb;

  // ------------------------------------------------------------------
  // Sizes and limits
  // ------------------------------------------------------------------

  localparam int TILE_PIXELS   = 1024;
  localparam int WINDOW_BEATS  = 1600;
  localparam int BEAT_DEPTH    = 1 << 17;
  localparam int SEGMENT_WORDS = 7;
  localparam int SEGMENT_DEPTH = 128;
  localparam int TILE_DEPTH    = 160;
  localparam int PLAN_DEPTH    = 128;
  localparam int QUEUE_DEPTH   = 1024;

  localparam int TILE_CYCLE_LIMIT = 4352;
  localparam int LATENCY_LIMIT    = 3500;
  localparam int IDLE_LIMIT       = 20000;
  localparam int POLL_LIMIT       = 500;
  localparam int ERROR_LIMIT      = 10;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real RUN_LIMIT_NS  = 30.0e6;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_RATIO  = 12'h008;
  localparam logic [11:0] ADDR_GHOST  = 12'h00C;
  localparam logic [11:0] ADDR_SAT    = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_STICKY = 12'h018;
  localparam logic [11:0] ADDR_TILES  = 12'h01C;
  localparam logic [11:0] ADDR_LAST   = 12'h020;

  localparam logic [31:0] ID_VALUE    = 32'h4F48_5231;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0001;
  localparam logic [31:0] RATIO_RESET = 32'h0000_0100;
  localparam logic [31:0] GHOST_RESET = 32'h0002_0040;
  localparam logic [31:0] SAT_RESET   = 32'h0000_0F00;

  localparam int STATUS_IN_RESET = 0;
  localparam int STATUS_PENDING  = 1;
  localparam int STATUS_BUSY     = 2;

  // ------------------------------------------------------------------
  // Plan entries
  // ------------------------------------------------------------------

  // An entry holds its kind in [31:28], an argument in [27:16] and a
  // segment number in [15:0].
  localparam int PLAN_SEGMENT        = 0;
  localparam int PLAN_SEGMENT_DURING = 1;
  localparam int PLAN_CORE_RESET     = 2;
  localparam int PLAN_APB_RESET      = 3;
  localparam int PLAN_BOTH_RESET     = 4;
  localparam int PLAN_DRAIN          = 5;
  localparam int PLAN_RESET_OUTPUT   = 6;
  localparam int PLAN_SEGMENT_RACE   = 7;

  localparam logic [31:0] PLAN_END = 32'hFFFF_FFFF;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;
  localparam int RESET_BOTH = 3;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------

  logic        clk_core    = 1'b0;
  logic        clk_apb     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_apb_n   = 1'b1;

  logic        pix_valid   = 1'b0;
  logic        pix_ready;
  logic [11:0] pix_ref     = '0;
  logic [11:0] pix_alt     = '0;
  logic        pix_first   = 1'b0;
  logic        pix_last    = 1'b0;

  logic        hdr_valid;
  logic        hdr_ready   = 1'b1;
  logic [15:0] hdr_data;
  logic        hdr_first;
  logic        hdr_last;

  logic        sts_valid;
  logic        sts_ready   = 1'b1;
  logic [31:0] sts_data;

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  orthite_hdr dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_ref     (pix_ref),
    .pix_alt     (pix_alt),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_first   (hdr_first),
    .hdr_last    (hdr_last),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .sts_data    (sts_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------

  string       test           = "workload";
  string       part           = "";
  int          seed           = 1;
  real         core_period_ns = 11.627;
  real         reset_min_ns   = 80.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (4.0 * core_period_ns > reset_min_ns) begin
      reset_min_ns = 4.0 * core_period_ns;
    end
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    #0.001;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start the APB clock off the core clock's edges, since the two are
  // asynchronous.
  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  longint core_cycle = 0;
  longint apb_cycle  = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_apb) begin
    apb_cycle <= apb_cycle + 1;
  end

  // ------------------------------------------------------------------
  // Errors and random numbers
  // ------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] test_random = 32'h1;

  function automatic int random_below(input int limit);
    test_random = xorshift(test_random);
    return int'(test_random % limit);
  endfunction

  // ------------------------------------------------------------------
  // Bench data
  // ------------------------------------------------------------------

  logic [25:0] beat_mem    [BEAT_DEPTH];
  logic [31:0] segment_mem [SEGMENT_DEPTH * SEGMENT_WORDS];
  logic [23:0] status_mem  [TILE_DEPTH];
  logic [15:0] pixel_mem   [TILE_DEPTH * TILE_PIXELS];
  logic [31:0] plan_mem    [PLAN_DEPTH];

  function automatic int segment_offset(input int segment);
    return int'(segment_mem[segment * SEGMENT_WORDS + 0]);
  endfunction

  function automatic int segment_beats(input int segment);
    return int'(segment_mem[segment * SEGMENT_WORDS + 1]);
  endfunction

  function automatic logic [31:0] segment_ratio(input int segment);
    return segment_mem[segment * SEGMENT_WORDS + 2];
  endfunction

  function automatic logic [31:0] segment_ghost(input int segment);
    return segment_mem[segment * SEGMENT_WORDS + 3];
  endfunction

  function automatic logic [31:0] segment_sat(input int segment);
    return segment_mem[segment * SEGMENT_WORDS + 4];
  endfunction

  function automatic int segment_first_tile(input int segment);
    return int'(segment_mem[segment * SEGMENT_WORDS + 5]);
  endfunction

  function automatic int segment_tiles(input int segment);
    return int'(segment_mem[segment * SEGMENT_WORDS + 6]);
  endfunction

  function automatic int plan_kind(input int entry);
    return int'(plan_mem[entry][31:28]);
  endfunction

  function automatic int plan_argument(input int entry);
    return int'(plan_mem[entry][27:16]);
  endfunction

  function automatic int plan_segment(input int entry);
    return int'(plan_mem[entry][15:0]);
  endfunction

  // STICKY bits in the order short, surplus, ghosted, no_peak
  function automatic logic [3:0] sticky_bits(input logic [23:0] status);
    return {status[23], status[20], status[22], status[21]};
  endfunction

  // ------------------------------------------------------------------
  // Stimulus and check settings of the run
  // ------------------------------------------------------------------

  int   pix_gap_percent   = 0;
  int   hdr_stall_percent = 0;
  int   sts_stall_percent = 0;
  logic hdr_block         = 1'b0;
  logic sts_block         = 1'b0;
  logic core_checks_on    = 1'b0;

  // ------------------------------------------------------------------
  // Pixel driver
  // ------------------------------------------------------------------

  // Segments are queued by the test and taken in order. A core reset
  // drops every queued segment, so the test queues after the release.
  int          driver_list [QUEUE_DEPTH];
  int          driver_tail      = 0;
  int          driver_head      = 0;
  logic        driver_active    = 1'b0;
  int          driver_offset    = 0;
  int          driver_count     = 0;
  int          driver_beat      = 0;
  int          driver_gap       = 0;
  int          segments_started = 0;
  int          segments_done    = 0;
  longint      beats_accepted   = 0;
  longint      segment_end_cycle [QUEUE_DEPTH];
  logic [31:0] driver_random    = 32'h2;
  int          pause_beat       = -1;
  int          pause_cycles     = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pix_valid        <= 1'b0;
      driver_active    = 1'b0;
      driver_head      = driver_tail;
      segments_started = driver_tail;
      segments_done    = driver_tail;
      driver_beat      = 0;
      driver_gap       = 0;
    end else begin

      // beat taken
      if (pix_valid && pix_ready === 1'b1) begin
        beats_accepted++;
        if (driver_beat == 0) begin
          segments_started++;
        end
        driver_beat++;
        if (driver_beat == driver_count) begin
          segment_end_cycle[driver_head] = core_cycle;
          segments_done++;
          driver_head++;
          driver_active = 1'b0;
        end
        driver_random = xorshift(driver_random);
        if (pix_gap_percent > 0 && driver_random[7:0] % 100 < pix_gap_percent) begin
          driver_gap = 1 + int'(driver_random[15:8] % 6);
          if (driver_random[31:24] == 8'hFF) begin
            driver_gap = 50 + int'(driver_random[23:16]);
          end
        end
        if (driver_beat == pause_beat) begin
          driver_gap = pause_cycles;
        end
      end

      // next segment
      if (!driver_active && driver_head < driver_tail) begin
        driver_offset = segment_offset(driver_list[driver_head]);
        driver_count  = segment_beats(driver_list[driver_head]);
        driver_beat   = 0;
        driver_active = 1'b1;
      end

      // offer a beat, or random data while idle
      if (driver_active && driver_gap == 0) begin
        pix_valid <= 1'b1;
        {pix_first, pix_last, pix_ref, pix_alt} <= beat_mem[driver_offset + driver_beat];
      end else begin
        pix_valid <= 1'b0;
        if (driver_gap > 0) begin
          driver_gap--;
        end
        if (pix_gap_percent > 0) begin
          {pix_first, pix_last, pix_ref, pix_alt} <= driver_random[25:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Output checker
  // ------------------------------------------------------------------

  // Expected tiles in output order, written by the test. A core reset
  // voids every tile queued before it.
  int          expect_list [QUEUE_DEPTH];
  int          expect_count = 0;

  int          pixel_pos       = 0;
  int          pixel_index     = 0;
  int          status_pos      = 0;
  int          sequence_number = 0;
  int          first_seen_pos  = -1;
  longint      first_valid_cycle [QUEUE_DEPTH];
  longint      status_cycle      [QUEUE_DEPTH];
  logic [3:0]  status_flags      [QUEUE_DEPTH];
  logic [31:0] last_status     = '0;

  logic        hdr_stalled     = 1'b0;
  logic [17:0] hdr_held        = '0;
  logic        sts_stalled     = 1'b0;
  logic [31:0] sts_held        = '0;
  int          hdr_stall_left  = 0;
  logic [31:0] ready_random    = 32'h3;

  always @(posedge clk_core) begin
    int          tile;
    logic [15:0] expected_pixel;
    logic [31:0] expected_status;

    if (!rst_core_n) begin
      if (core_checks_on && (pix_ready !== 1'b0 || hdr_valid !== 1'b0 || sts_valid !== 1'b0)) begin
        fail($sformatf("pix_ready %b hdr_valid %b sts_valid %b while rst_core_n is low",
                       pix_ready, hdr_valid, sts_valid));
      end
      pixel_pos       = expect_count;
      pixel_index     = 0;
      status_pos      = expect_count;
      sequence_number = 0;
      hdr_stalled     = 1'b0;
      sts_stalled     = 1'b0;
    end else if (core_checks_on) begin

      // unknown controls
      if ($isunknown({pix_ready, hdr_valid, sts_valid})) begin
        fail($sformatf("unknown control output: pix_ready %b hdr_valid %b sts_valid %b",
                       pix_ready, hdr_valid, sts_valid));
      end
      if (hdr_valid === 1'b1 && $isunknown({hdr_first, hdr_last, hdr_data})) begin
        fail("unknown HDR beat while hdr_valid is 1");
      end
      if (sts_valid === 1'b1 && $isunknown(sts_data)) begin
        fail("unknown status beat while sts_valid is 1");
      end

      // held while stalled
      if (hdr_stalled && (hdr_valid !== 1'b1 || {hdr_first, hdr_last, hdr_data} !== hdr_held)) begin
        fail("HDR beat withdrawn or changed while hdr_ready was 0");
      end
      if (sts_stalled && (sts_valid !== 1'b1 || sts_data !== sts_held)) begin
        fail("status beat withdrawn or changed while sts_ready was 0");
      end
      hdr_stalled = hdr_valid === 1'b1 && !hdr_ready;
      hdr_held    = {hdr_first, hdr_last, hdr_data};
      sts_stalled = sts_valid === 1'b1 && !sts_ready;
      sts_held    = sts_data;

      // first hdr_valid of a tile
      if (hdr_valid === 1'b1 && pixel_index == 0 && pixel_pos != first_seen_pos && pixel_pos < QUEUE_DEPTH) begin
        first_valid_cycle[pixel_pos] = core_cycle;
        first_seen_pos               = pixel_pos;
      end

      // HDR pixels
      if (hdr_valid === 1'b1 && hdr_ready) begin
        if (pixel_pos >= expect_count) begin
          fail($sformatf("HDR pixel 0x%04h with no tile expected", hdr_data));
        end else begin
          tile           = expect_list[pixel_pos];
          expected_pixel = pixel_mem[tile * TILE_PIXELS + pixel_index];
          if (hdr_data !== expected_pixel) begin
            fail($sformatf("tile %0d pixel (x %0d, y %0d): hdr_data 0x%04h, model 0x%04h",
                           tile, pixel_index % 32, pixel_index / 32, hdr_data, expected_pixel));
          end
          if (hdr_first !== (pixel_index == 0) || hdr_last !== (pixel_index == TILE_PIXELS - 1)) begin
            fail($sformatf("tile %0d pixel %0d: hdr_first %b hdr_last %b", tile, pixel_index, hdr_first, hdr_last));
          end
          pixel_index++;
          if (pixel_index == TILE_PIXELS) begin
            pixel_index = 0;
            pixel_pos++;
          end
        end
      end

      // status beats
      if (sts_valid === 1'b1 && sts_ready) begin
        if (status_pos >= expect_count) begin
          fail($sformatf("status beat 0x%08h with no tile expected", sts_data));
        end else if (status_pos >= pixel_pos) begin
          fail($sformatf("status beat 0x%08h ahead of the last pixel of its tile", sts_data));
        end else begin
          tile            = expect_list[status_pos];
          expected_status = {sequence_number[7:0], status_mem[tile]};
          if (sts_data !== expected_status) begin
            fail($sformatf("tile %0d status 0x%08h, model 0x%08h (sx %0d sy %0d flags %b seq %0d)",
                           tile, sts_data, expected_status,
                           $signed(expected_status[9:0]), $signed(expected_status[19:10]),
                           expected_status[23:20], expected_status[31:24]));
          end
          status_cycle[status_pos] = core_cycle;
          status_flags[status_pos] = sticky_bits(status_mem[tile]);
          last_status              = expected_status;
          status_pos++;
          sequence_number = (sequence_number + 1) % 256;
        end
      end
    end

    // back-pressure
    ready_random = xorshift(ready_random);
    if (hdr_stall_left > 0) begin
      hdr_stall_left--;
      hdr_ready <= 1'b0;
    end else if (hdr_stall_percent > 0 && ready_random[19:8] == 12'hABC) begin
      hdr_stall_left = 100 + int'(ready_random[29:20]);
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= !hdr_block && ready_random[6:0] % 100 >= hdr_stall_percent;
    end
    sts_ready <= !sts_block && (ready_random[31:25] % 100 >= sts_stall_percent);
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  int idle_cycles = 0;

  always @(posedge clk_core) begin
    if ((pix_valid && pix_ready === 1'b1) || (hdr_valid === 1'b1 && hdr_ready) || (sts_valid === 1'b1 && sts_ready)) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == IDLE_LIMIT) begin
      fail($sformatf("no pixel, HDR or status transfer for %0d cycles (tiles out %0d of %0d, segments %0d of %0d)",
                     IDLE_LIMIT, status_pos, expect_count, segments_done, driver_tail));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("run time limit reached");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ------------------------------------------------------------------
  // Window monitor
  // ------------------------------------------------------------------

  // pix_ready must stay 1 from a window's first accepted beat to its last,
  // and a tile's first HDR pixel must follow its window's last beat. Only
  // runs of well-formed windows turn these checks on, because a malformed
  // window closes pix_ready early.
  logic window_checks_on = 1'b0;
  logic window_open      = 1'b0;
  logic ready_dropped    = 1'b0;
  logic tile_offered     = 1'b0;
  int   window_beats     = 0;
  int   windows_closed   = 0;
  int   tiles_begun      = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      window_open    = 1'b0;
      tile_offered   = 1'b0;
      windows_closed = 0;
      tiles_begun    = 0;
    end else if (window_checks_on) begin

      // first HDR pixel
      if (hdr_valid === 1'b1 && hdr_first === 1'b1 && !tile_offered) begin
        if (tiles_begun >= windows_closed) begin
          fail($sformatf("first HDR pixel of tile %0d offered before its window's last beat (beat %0d)",
                         tiles_begun, window_beats - 1));
        end
        tiles_begun++;
        tile_offered = 1'b1;
      end
      if (hdr_valid === 1'b1 && hdr_ready && hdr_last === 1'b1) begin
        tile_offered = 1'b0;
      end

      // pix_ready held open
      if (window_open && pix_ready !== 1'b1 && !ready_dropped) begin
        fail($sformatf("pix_ready %b after beat %0d of window %0d, before its last beat",
                       pix_ready, window_beats - 1, windows_closed));
        ready_dropped = 1'b1;
      end

      // beats
      if (pix_valid && pix_ready === 1'b1) begin
        if (pix_first) begin
          window_open   = 1'b1;
          window_beats  = 0;
          ready_dropped = 1'b0;
        end
        if (window_open) begin
          window_beats++;
          if (pix_last || window_beats == WINDOW_BEATS) begin
            window_open = 1'b0;
            windows_closed++;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  // Drive on the falling edge so that the design samples clean values on
  // the rising edge. Read data is taken 1 ns before the access phase ends.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;

    @(negedge clk_apb);
    apb_penable = 1'b1;
    #(APB_PERIOD_NS / 2.0 - 1.0);

    // apb_pready must always be 1. A wait state is still honoured so that
    // the rest of the run stays meaningful.
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready %b at address 0x%03h", apb_pready, address));
      for (int wait_states = 0; wait_states < POLL_LIMIT && apb_pready !== 1'b1; wait_states++) begin
        #(APB_PERIOD_NS);
      end
    end
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      fail($sformatf("unknown apb_prdata or apb_pslverr at address 0x%03h", address));
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;

    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, address, wdata, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("apb_pslverr on a write to 0x%03h", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic slverr);
    apb_transfer(1'b0, address, '0, rdata, slverr);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    apb_read(address, rdata, slverr);
    if (slverr !== 1'b0 || rdata !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h pslverr %b, expected 0x%08h", address, rdata, slverr, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  logic [31:0] current_ratio = RATIO_RESET;
  logic [31:0] current_ghost = GHOST_RESET;
  logic [31:0] current_sat   = SAT_RESET;

  // Wait until the core is out of reset and holds the register file's
  // settings.
  task automatic wait_settings_taken();
    logic [31:0] rdata;
    logic        slverr;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, rdata, slverr);
      polls++;
    end while ((rdata[STATUS_IN_RESET] || rdata[STATUS_PENDING]) && polls < POLL_LIMIT);
    if (polls == POLL_LIMIT) begin
      fail($sformatf("STATUS still 0x%08h after %0d reads", rdata, POLL_LIMIT));
    end
  endtask

  task automatic write_settings(input logic [31:0] ratio, input logic [31:0] ghost, input logic [31:0] sat);
    if (ratio != current_ratio) begin
      apb_write(ADDR_RATIO, ratio);
      current_ratio = ratio;
    end
    if (ghost != current_ghost) begin
      apb_write(ADDR_GHOST, ghost);
      current_ghost = ghost;
    end
    if (sat != current_sat) begin
      apb_write(ADDR_SAT, sat);
      current_sat = sat;
    end
    wait_settings_taken();
  endtask

  function automatic logic settings_differ(input int segment);
    return segment_ratio(segment) != current_ratio || segment_ghost(segment) != current_ghost
           || segment_sat(segment) != current_sat;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard helpers
  // ------------------------------------------------------------------

  int reset_base  = 0;
  int sticky_base = 0;

  task automatic queue_segment(input int segment);
    for (int tile = 0; tile < segment_tiles(segment); tile++) begin
      expect_list[expect_count] = segment_first_tile(segment) + tile;
      expect_count++;
    end
    driver_list[driver_tail] = segment;
    driver_tail++;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_apb_cycles(input int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  task automatic wait_input_idle();
    while (segments_done < driver_tail) @(posedge clk_core);
  endtask

  task automatic drain();
    wait_input_idle();
    while (status_pos < expect_count) @(posedge clk_core);
  endtask

  // TILES, LAST and STICKY reach the APB side through a crossing, so
  // they are read a while after the last status beat.
  task automatic check_tile_registers();
    logic [31:0] rdata;
    logic        slverr;
    logic [3:0]  sticky;
    wait_apb_cycles(40);
    sticky = '0;
    for (int pos = sticky_base; pos < status_pos; pos++) begin
      sticky = sticky | status_flags[pos];
    end
    apb_expect(ADDR_TILES, 32'(status_pos - reset_base));
    if (status_pos > reset_base) begin
      apb_expect(ADDR_LAST, last_status);
    end
    apb_read(ADDR_STICKY, rdata, slverr);
    if (slverr !== 1'b0 || rdata !== {28'd0, sticky}) begin
      fail($sformatf("STICKY 0x%08h pslverr %b, expected 0x%08h", rdata, slverr, {28'd0, sticky}));
    end
    apb_write(ADDR_STICKY, {28'd0, sticky});
    sticky_base = status_pos;
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Assert the chosen resets at a random point of a clk_core cycle.
  task automatic reset_assert(input int kind);
    @(negedge clk_core);
    #(0.1 + 0.001 * random_below(4000));
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      rst_core_n = 1'b0;
    end
    if (kind == RESET_APB || kind == RESET_BOTH) begin
      rst_apb_n = 1'b0;
    end
  endtask

  // Release the resets, then offer the next segment in the first core
  // cycle and make an APB access in the first APB cycle.
  task automatic reset_release(input int kind, input int next_segment);
    logic [31:0] rdata;
    logic        slverr;
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      rst_core_n = 1'b1;
      reset_base = expect_count;
      sticky_base = expect_count;
    end
    if (kind == RESET_APB || kind == RESET_BOTH) begin
      rst_apb_n = 1'b1;
      sticky_base = status_pos;
      current_ratio = RATIO_RESET;
      current_ghost = GHOST_RESET;
      current_sat   = SAT_RESET;
    end
    if (next_segment >= 0 && !settings_differ(next_segment)) begin
      queue_segment(next_segment);
    end
    if (kind == RESET_CORE) begin
      apb_read(ADDR_TILES, rdata, slverr);
      if (rdata !== '0) begin
        fail($sformatf("TILES 0x%08h in the first cycle after a core reset", rdata));
      end
      apb_expect(ADDR_RATIO, current_ratio);
    end else begin
      apb_expect(ADDR_RATIO, RATIO_RESET);
      apb_expect(ADDR_GHOST, GHOST_RESET);
      apb_expect(ADDR_SAT, SAT_RESET);
    end
  endtask

  task automatic reset_pulse(input int kind, input real length_ns, input int next_segment);
    reset_assert(kind);
    #(length_ns);
    reset_release(kind, next_segment);
  endtask

  // ------------------------------------------------------------------
  // Plan runner
  // ------------------------------------------------------------------

  real plan_reset_ns = 0.0;

  task automatic run_plan();
    int entry;
    int kind;
    int segment;
    int next_segment;
    int target;
    real length_ns;

    entry = 0;
    while (plan_mem[entry] !== PLAN_END && entry < PLAN_DEPTH) begin
      kind    = plan_kind(entry);
      segment = plan_segment(entry);
      case (kind)

        PLAN_SEGMENT: begin
          if (settings_differ(segment)) begin
            wait_input_idle();
            write_settings(segment_ratio(segment), segment_ghost(segment), segment_sat(segment));
          end
          queue_segment(segment);
        end

        PLAN_SEGMENT_DURING: begin
          while (segments_started < driver_tail) @(posedge clk_core);
          if (segments_done == driver_tail) begin
            $display("INFO entry %0d: the previous window ended before its settings write", entry);
          end
          write_settings(segment_ratio(segment), segment_ghost(segment), segment_sat(segment));
          queue_segment(segment);
        end

        // The argument counts beats of the last queued segment, or for
        // PLAN_RESET_OUTPUT pixels of the tile on the HDR port, so that the
        // reset lands while the warp unit holds a pixel for the port.
        PLAN_CORE_RESET, PLAN_APB_RESET, PLAN_BOTH_RESET, PLAN_RESET_OUTPUT: begin
          target = driver_tail - 1;
          if (kind == PLAN_RESET_OUTPUT) begin
            while (!(hdr_valid === 1'b1 && pixel_index >= plan_argument(entry))) @(posedge clk_core);
            $display("INFO core reset at HDR pixel %0d of output tile %0d", pixel_index, pixel_pos);
          end else begin
            while (driver_head < target || (driver_head == target && driver_beat < plan_argument(entry))) begin
              @(posedge clk_core);
            end
          end
          next_segment = -1;
          if (plan_mem[entry + 1] !== PLAN_END && plan_kind(entry + 1) == PLAN_SEGMENT) begin
            next_segment = plan_segment(entry + 1);
          end
          length_ns = plan_reset_ns > 0.0 ? plan_reset_ns : reset_min_ns + 10.0 * random_below(30);
          reset_pulse(kind == PLAN_APB_RESET ? RESET_APB : kind == PLAN_BOTH_RESET ? RESET_BOTH : RESET_CORE,
                      length_ns, next_segment);
          if (next_segment >= 0 && driver_tail > 0 && driver_list[driver_tail - 1] == next_segment) begin
            entry++;
          end
        end

        PLAN_DRAIN: begin
          drain();
          check_tile_registers();
        end

        PLAN_SEGMENT_RACE: begin
          race_settings(segment, plan_segment(entry + 1));
        end

        default: begin
          fail($sformatf("plan entry %0d has kind %0d", entry, kind));
        end
      endcase
      entry++;
    end
  endtask

  // ------------------------------------------------------------------
  // Settings race
  // ------------------------------------------------------------------

  // The segment's first beat is offered in the first core cycle after
  // the register file loads its transfer hold register with a new GHOST
  // value. The core takes settings only through a two-stage synchronizer,
  // so the window must still be merged with the old ones.
  task automatic race_settings(input int segment, input int next_segment);
    if (segment_ratio(next_segment) != segment_ratio(segment) || segment_sat(next_segment) != segment_sat(segment)
        || segment_ghost(next_segment) == segment_ghost(segment)) begin
      fail("a settings race needs a next segment that differs in GHOST alone");
    end
    drain();
    if (settings_differ(segment)) begin
      write_settings(segment_ratio(segment), segment_ghost(segment), segment_sat(segment));
    end
    wait_core_cycles(4);
    if (pix_ready !== 1'b1) begin
      fail("pix_ready low before the settings race");
    end

    apb_write(ADDR_GHOST, segment_ghost(next_segment));
    @(posedge clk_apb);
    queue_segment(segment);
    current_ghost = segment_ghost(next_segment);
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    if (segments_started != driver_tail) begin
      fail("the raced window did not start in the second core cycle after the write");
    end

    wait_input_idle();
    wait_settings_taken();
  endtask

  // ------------------------------------------------------------------
  // Workload figures
  // ------------------------------------------------------------------

  task automatic report_workload();
    longint latency;
    longint worst_latency;
    longint interval;
    int     tiles;
    int     steady_from;

    tiles = status_pos;
    worst_latency = 0;
    for (int pos = 0; pos < tiles; pos++) begin
      latency = first_valid_cycle[pos] - segment_end_cycle[pos];
      $display("INFO tile %0d: last beat at cycle %0d, first hdr_valid at %0d, status at %0d",
               pos, segment_end_cycle[pos], first_valid_cycle[pos], status_cycle[pos]);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end

    // The first two tiles fill the pipeline, so the steady interval is
    // taken over the rest.
    steady_from = 2;
    interval = 0;
    if (tiles > steady_from + 1) begin
      interval = (status_cycle[tiles - 1] - status_cycle[steady_from] + (tiles - 2 - steady_from))
                 / (tiles - 1 - steady_from);
    end else begin
      fail("too few tiles for the steady interval");
    end

    $display("FIGURE cycles_per_tile %0d", interval);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (interval > TILE_CYCLE_LIMIT) begin
      fail($sformatf("%0d cycles per tile, limit %0d", interval, TILE_CYCLE_LIMIT));
    end
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency of %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
    end
  endtask

  // ------------------------------------------------------------------
  // Reset sweep across a settings transfer
  // ------------------------------------------------------------------

  localparam real SWEEP_STEP_NS = 10.0;

  // Write RATIO and assert the chosen resets delay_ns after the rising
  // edge that takes the write, then hold them for the minimum length.
  task automatic write_then_reset(input logic [31:0] ratio, input int kind, input real delay_ns);
    real asserted_at;
    fork
      apb_write(ADDR_RATIO, ratio);
      begin
        @(negedge clk_apb);
        @(posedge clk_apb);
        @(posedge clk_apb);
        #(delay_ns);
        asserted_at = $realtime;
        if (kind == RESET_CORE || kind == RESET_BOTH) begin
          rst_core_n = 1'b0;
        end
        if (kind == RESET_APB || kind == RESET_BOTH) begin
          rst_apb_n = 1'b0;
        end
      end
    join
    current_ratio = ratio;
    #(reset_min_ns - ($realtime - asserted_at));
  endtask

  // Plan entries 0, 1 and 2 name one window merged at ratio B, at
  // ratio A and at the reset settings.
  task automatic run_reset_sweep();
    int          segment_b;
    int          segment_a;
    int          segment_reset;
    logic [31:0] ratio_a;
    logic [31:0] ratio_b;
    logic [31:0] ratio;
    logic [31:0] rdata;
    logic        slverr;
    longint      start;
    int          transfer_cycles;
    int          points;

    segment_b     = plan_segment(0);
    segment_a     = plan_segment(1);
    segment_reset = plan_segment(2);
    ratio_b       = segment_ratio(segment_b);
    ratio_a       = segment_ratio(segment_a);

    // transfer length
    apb_write(ADDR_RATIO, ratio_a);
    start = apb_cycle;
    current_ratio = ratio_a;
    apb_read(ADDR_STATUS, rdata, slverr);
    if (!rdata[STATUS_PENDING]) begin
      fail("STATUS shows no pending transfer right after a RATIO write");
    end
    wait_settings_taken();
    transfer_cycles = int'(apb_cycle - start);
    points = int'((transfer_cycles + 2) * APB_PERIOD_NS / SWEEP_STEP_NS);
    $display("INFO settings transfer done within %0d APB cycles, %0d reset points of each kind",
             transfer_cycles, points);

    // APB resets: tiles in flight go on, so the next point starts once
    // the window is in.
    for (int point = 0; point < points; point++) begin
      ratio = point % 2 == 0 ? ratio_b : ratio_a;
      write_then_reset(ratio, RESET_APB, 1.0 + SWEEP_STEP_NS * point);
      reset_release(RESET_APB, segment_reset);
      wait_input_idle();
    end
    drain();

    // core resets: every point waits for its tile
    for (int point = 0; point < points; point++) begin
      ratio = point % 2 == 0 ? ratio_b : ratio_a;
      write_then_reset(ratio, RESET_CORE, 1.0 + SWEEP_STEP_NS * point);
      reset_release(RESET_CORE, ratio == ratio_b ? segment_b : segment_a);
      drain();
    end

    // both together, in the middle of a transfer
    write_then_reset(ratio_b, RESET_BOTH, APB_PERIOD_NS * transfer_cycles / 2.0);
    reset_release(RESET_BOTH, segment_reset);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Register checks
  // ------------------------------------------------------------------

  // Plan entries: 0 plain window, 1 black window (no peak), 2 ghosted
  // window, 3 plain window at the ratio written during a core reset.
  task automatic run_apb();
    logic [31:0] rdata;
    logic        slverr;
    logic [11:0] unmapped [6];
    int          segment_plain;
    int          segment_black;
    int          segment_ghosted;
    int          segment_ratio_x;
    int          polls;
    logic        busy_seen;
    longint      accepted;
    int          started;

    segment_plain   = plan_segment(0);
    segment_black   = plan_segment(1);
    segment_ghosted = plan_segment(2);
    segment_ratio_x = plan_segment(3);

    // reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CTRL, CTRL_RESET);
    apb_expect(ADDR_RATIO, RATIO_RESET);
    apb_expect(ADDR_GHOST, GHOST_RESET);
    apb_expect(ADDR_SAT, SAT_RESET);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STICKY, 32'h0);
    apb_expect(ADDR_TILES, 32'h0);
    apb_expect(ADDR_LAST, 32'h0);

    // field widths
    apb_write(ADDR_GHOST, 32'hFFFF_FFFF);
    apb_expect(ADDR_GHOST, 32'h000F_0FFF);
    apb_write(ADDR_GHOST, 32'h0000_0000);
    apb_expect(ADDR_GHOST, 32'h0000_0000);
    apb_write(ADDR_SAT, 32'hFFFF_FFFF);
    apb_expect(ADDR_SAT, 32'h0000_0FFF);
    apb_write(ADDR_SAT, 32'h0000_0000);
    apb_expect(ADDR_SAT, 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h0000_0001);

    // ratio clamp
    apb_write(ADDR_RATIO, 32'h0000_0000);
    apb_expect(ADDR_RATIO, 32'h0000_0100);
    apb_write(ADDR_RATIO, 32'h0000_00FF);
    apb_expect(ADDR_RATIO, 32'h0000_0100);
    apb_write(ADDR_RATIO, 32'h0000_0ABC);
    apb_expect(ADDR_RATIO, 32'h0000_0ABC);
    apb_write(ADDR_RATIO, 32'h0000_1000);
    apb_expect(ADDR_RATIO, 32'h0000_1000);
    apb_write(ADDR_RATIO, 32'h0000_1001);
    apb_expect(ADDR_RATIO, 32'h0000_1000);
    apb_write(ADDR_RATIO, 32'h0000_1FFF);
    apb_expect(ADDR_RATIO, 32'h0000_1000);
    apb_write(ADDR_RATIO, 32'h0000_0101);
    apb_expect(ADDR_RATIO, 32'h0000_0101);

    // transfer pending after a write
    apb_read(ADDR_STATUS, rdata, slverr);
    if (!rdata[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%08h right after a write shows no pending transfer", rdata));
    end
    current_ratio = 32'h0000_0101;
    current_ghost = 32'h0;
    current_sat   = 32'h0;
    write_settings(RATIO_RESET, GHOST_RESET, SAT_RESET);

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_TILES, 32'h0000_1234);
    apb_write(ADDR_LAST, 32'h5555_5555);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_TILES, 32'h0);
    apb_expect(ADDR_LAST, 32'h0);

    // unmapped addresses
    unmapped = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], rdata, slverr);
      if (slverr !== 1'b1 || rdata !== '0) begin
        fail($sformatf("read of unmapped 0x%03h: 0x%08h pslverr %b", unmapped[index], rdata, slverr));
      end
      apb_transfer(1'b1, unmapped[index], 32'hFFFF_FFFF, rdata, slverr);
      if (slverr !== 1'b1) begin
        fail($sformatf("write to unmapped 0x%03h without pslverr", unmapped[index]));
      end
    end
    apb_expect(ADDR_CTRL, CTRL_RESET);
    apb_expect(ADDR_RATIO, RATIO_RESET);
    apb_expect(ADDR_GHOST, GHOST_RESET);
    apb_expect(ADDR_SAT, SAT_RESET);
    apb_expect(ADDR_STICKY, 32'h0);

    // busy while a tile is in flight
    queue_segment(segment_plain);
    busy_seen = 1'b0;
    while (status_pos < expect_count) begin
      apb_read(ADDR_STATUS, rdata, slverr);
      busy_seen = busy_seen | rdata[STATUS_BUSY];
      wait_apb_cycles(20);
    end
    if (!busy_seen) begin
      fail("STATUS never showed the core busy during a tile");
    end
    wait_core_cycles(200);
    apb_expect(ADDR_STATUS, 32'h0);
    check_tile_registers();

    // flags and W1C
    queue_segment(segment_black);
    queue_segment(segment_ghosted);
    drain();
    wait_apb_cycles(40);
    apb_read(ADDR_STICKY, rdata, slverr);
    if (rdata !== {28'd0, status_flags[status_pos - 2] | status_flags[status_pos - 1]}) begin
      fail($sformatf("STICKY 0x%08h after a black and a ghosted tile", rdata));
    end
    apb_write(ADDR_STICKY, 32'h0);
    wait_apb_cycles(40);
    apb_expect(ADDR_STICKY, rdata);
    apb_write(ADDR_STICKY, 32'h8);
    wait_apb_cycles(40);
    apb_expect(ADDR_STICKY, rdata & ~32'h8);
    sticky_base = status_pos - 1;
    check_tile_registers();

    // enable low before a window
    apb_write(ADDR_CTRL, 32'h0);
    wait_settings_taken();
    accepted = beats_accepted;
    queue_segment(segment_plain);
    wait_core_cycles(3000);
    if (beats_accepted != accepted) begin
      fail("a window started while CTRL.enable was 0");
    end
    apb_write(ADDR_CTRL, 32'h1);
    drain();

    // enable low during a window: it completes, the next waits
    queue_segment(segment_plain);
    while (segments_started < driver_tail) @(posedge clk_core);
    apb_write(ADDR_CTRL, 32'h0);
    wait_settings_taken();
    started = segments_started;
    queue_segment(segment_black);
    while (status_pos < expect_count - 1) @(posedge clk_core);
    wait_core_cycles(1000);
    if (segments_started != started) begin
      fail("a window started while CTRL.enable was 0");
    end
    apb_write(ADDR_CTRL, 32'h1);
    drain();
    check_tile_registers();

    // core registers while the core is in reset
    reset_assert(RESET_CORE);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, rdata, slverr);
      polls++;
    end while (!rdata[STATUS_IN_RESET] && polls < POLL_LIMIT);
    if (!rdata[STATUS_IN_RESET]) begin
      fail("STATUS never showed the core in reset");
    end
    for (logic [11:0] address = ADDR_STICKY; address <= ADDR_LAST; address += 4) begin
      apb_read(address, rdata, slverr);
      if (slverr !== 1'b1 || rdata !== '0) begin
        fail($sformatf("read of 0x%03h during core reset: 0x%08h pslverr %b", address, rdata, slverr));
      end
    end
    apb_transfer(1'b1, ADDR_STICKY, 32'hF, rdata, slverr);
    if (slverr !== 1'b1) begin
      fail("write to STICKY during core reset without pslverr");
    end
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_RATIO, segment_ratio(segment_ratio_x));
    current_ratio = segment_ratio(segment_ratio_x);
    apb_expect(ADDR_RATIO, current_ratio);
    wait_core_cycles(20);
    reset_release(RESET_CORE, -1);
    wait_settings_taken();
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_TILES, 32'h0);
    apb_expect(ADDR_STICKY, 32'h0);
    queue_segment(segment_ratio_x);
    drain();
    check_tile_registers();
  endtask

  // ------------------------------------------------------------------
  // Run parts and clk_apb phase
  // ------------------------------------------------------------------

  localparam real EDGE_MARGIN_NS = 2.0;

  // +part=NAME runs one part of a run alone.
  logic part_found = 1'b0;

  function automatic logic part_on(input string name);
    if (part == name) begin
      part_found = 1'b1;
    end
    return part == "" || part == name;
  endfunction

  real apb_rise_ns = 0.0;

  always @(posedge clk_apb) begin
    apb_rise_ns = $realtime;
  end

  // Resets move at least EDGE_MARGIN_NS away from a rising clk_apb edge,
  // since one closer may be seen at either edge.
  function automatic logic apb_edge_clear(input real at);
    real phase;
    phase = at - apb_rise_ns;
    phase = phase - APB_PERIOD_NS * $floor(phase / APB_PERIOD_NS);
    return phase >= EDGE_MARGIN_NS && phase <= APB_PERIOD_NS - EDGE_MARGIN_NS;
  endfunction

  task automatic note_apb_reset();
    current_ratio = RATIO_RESET;
    current_ghost = GHOST_RESET;
    current_sat   = SAT_RESET;
    sticky_base   = status_pos;
  endtask

  // ------------------------------------------------------------------
  // Pauses inside windows
  // ------------------------------------------------------------------

  localparam int PAUSE_BEAT     = 1500;
  localparam int LAST_BEAT      = WINDOW_BEATS - 1;
  localparam int ENABLE_OFFSETS = 6;

  // pix_valid is held at 0 for the given cycles ahead of the given beat.
  task automatic send_paused(input int segment, input int beat, input int cycles);
    pause_beat   = beat;
    pause_cycles = cycles;
    queue_segment(segment);
    wait_input_idle();
    pause_beat = -1;
  endtask

  // The core takes CTRL.enable = 0 on the third clk_core edge after the
  // clk_apb edge at which the request rises. The first beat is offered
  // offset cycles after that edge, so that in one point of the sweep it
  // is accepted in the very cycle of the take.
  task automatic enable_off_at_first_beat(input int segment, input int offset);
    int started;
    drain();
    apb_write(ADDR_CTRL, 32'h1);
    wait_settings_taken();
    wait_core_cycles(8);
    if (pix_ready !== 1'b1) begin
      fail("pix_ready 0 with the input idle and CTRL.enable = 1");
    end

    apb_write(ADDR_CTRL, 32'h0);
    @(posedge clk_apb);
    repeat (offset) @(posedge clk_core);
    #1.0;
    started = segments_started;
    queue_segment(segment);
    wait_core_cycles(40);
    if (segments_started == started) begin
      $display("INFO first beat %0d cycles after the enable request: the window waits for CTRL.enable", offset);
      apb_write(ADDR_CTRL, 32'h1);
    end else begin
      $display("INFO first beat %0d cycles after the enable request: the window started", offset);
    end
    wait_input_idle();
  endtask

  // rst_apb_n falls in the middle of the clk_core cycle given by
  // reset_cycle, and the first beat is queued in that of queue_cycle, so
  // that with both 0 it is accepted in the first cycle after the fall.
  task automatic apb_reset_at_first_beat(input int segment, input int reset_cycle, input int queue_cycle);
    real asserted_at;
    drain();
    wait_settings_taken();
    do begin
      @(negedge clk_core);
    end while (!apb_edge_clear($realtime + reset_cycle * core_period_ns));

    for (int cycle = 0; cycle < 2; cycle++) begin
      if (cycle == reset_cycle) begin
        rst_apb_n   = 1'b0;
        asserted_at = $realtime;
      end
      if (cycle == queue_cycle) begin
        queue_segment(segment);
      end
      @(negedge clk_core);
    end

    #(reset_min_ns - ($realtime - asserted_at));
    while (!apb_edge_clear($realtime)) begin
      #1.0;
    end
    rst_apb_n = 1'b1;
    note_apb_reset();
    wait_settings_taken();
    wait_input_idle();
  endtask

  // ------------------------------------------------------------------
  // Register reset edges
  // ------------------------------------------------------------------

  localparam int RELEASE_EDGES = 8;
  localparam int HOLD_TRIES    = 4;
  localparam int HOLD_HITS     = 2;

  // rst_apb_n falls 5 ns after a rising clk_apb edge and rises 5 ns after
  // the edge that ends the given number of cycles, where the task returns.
  task automatic apb_reset_pulse(input int cycles);
    @(posedge clk_apb);
    #5.0;
    rst_apb_n = 1'b0;
    repeat (cycles) @(posedge clk_apb);
    #5.0;
    rst_apb_n = 1'b1;
    note_apb_reset();
  endtask

  // An access whose setup phase ends at the given rising edge after the
  // release, started at most 15 ns after the release
  task automatic access_at_edge(input int edge_number, input logic write, input logic [11:0] address,
                                input logic [31:0] wdata, output logic [31:0] rdata, output logic slverr);
    repeat (edge_number - 1) @(posedge clk_apb);
    #1.0;
    apb_transfer(write, address, wdata, rdata, slverr);
  endtask

  task automatic refused_around_reset();
    logic [31:0] rdata;
    logic        slverr;
    logic [31:0] expected;

    // read and write with rst_apb_n low
    wait_settings_taken();
    @(posedge clk_apb);
    #5.0;
    rst_apb_n = 1'b0;
    fork
      begin
        #(5 * APB_PERIOD_NS);
        rst_apb_n = 1'b1;
      end
      begin
        @(posedge clk_apb);
        #1.0;
        apb_read(ADDR_ID, rdata, slverr);
        if (slverr !== 1'b1 || rdata !== '0) begin
          fail($sformatf("read of ID with rst_apb_n low: 0x%08h pslverr %b, expected 0 with pslverr 1", rdata, slverr));
        end
        apb_transfer(1'b1, ADDR_CTRL, 32'h0, rdata, slverr);
        if (slverr !== 1'b1) begin
          fail($sformatf("write of CTRL with rst_apb_n low: pslverr %b, expected 1", slverr));
        end
      end
    join
    note_apb_reset();
    wait_settings_taken();
    apb_expect(ADDR_CTRL, CTRL_RESET);

    // rst_apb_n falls in the access phase
    for (int write = 0; write < 2; write++) begin
      fork
        apb_transfer(write == 1, write == 1 ? ADDR_CTRL : ADDR_ID, 32'h0, rdata, slverr);
        begin
          @(negedge clk_apb);
          @(posedge clk_apb);
          #13.0;
          rst_apb_n = 1'b0;
        end
      join
      if (slverr !== 1'b1 || (write == 0 && rdata !== '0)) begin
        fail($sformatf("%s with rst_apb_n falling in its access phase: 0x%08h pslverr %b, expected pslverr 1",
                       write == 1 ? "write of CTRL" : "read of ID", rdata, slverr));
      end
      repeat (4) @(posedge clk_apb);
      #5.0;
      rst_apb_n = 1'b1;
      note_apb_reset();
      wait_settings_taken();
      apb_expect(ADDR_CTRL, CTRL_RESET);
    end

    // edges 1 to 3 after the release
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      write_settings(32'h0ABC, current_ghost, current_sat);
      apb_reset_pulse(4);
      access_at_edge(edge_number, 1'b0, ADDR_RATIO, '0, rdata, slverr);
      if (slverr !== 1'b0 || rdata !== RATIO_RESET) begin
        fail($sformatf("read of RATIO at edge %0d after the release: 0x%08h pslverr %b, expected 0x%08h with pslverr 0",
                       edge_number, rdata, slverr, RATIO_RESET));
      end
      wait_settings_taken();

      apb_reset_pulse(4);
      access_at_edge(edge_number, 1'b1, ADDR_RATIO, 32'h0345, rdata, slverr);
      if (slverr !== (edge_number < 3)) begin
        fail($sformatf("write of RATIO at edge %0d after the release: pslverr %b, expected %b",
                       edge_number, slverr, edge_number < 3));
      end
      expected = edge_number < 3 ? RATIO_RESET : 32'h0345;
      current_ratio = expected;
      wait_settings_taken();
      apb_read(ADDR_RATIO, rdata, slverr);
      if (slverr !== 1'b0 || rdata !== expected) begin
        fail($sformatf("RATIO reads 0x%08h pslverr %b after a write at edge %0d after the release, expected 0x%08h",
                       rdata, slverr, edge_number, expected));
      end
    end
    write_settings(RATIO_RESET, current_ghost, current_sat);
  endtask

  // TILES and LAST after a register reset, read at each of the first
  // edges after the release. Three windows from plan entry first_entry on
  // fill them.
  task automatic tiles_across_reset(input int first_entry);
    logic [31:0] rdata;
    logic        slverr;
    logic [11:0] address;
    logic [31:0] expected;

    for (int entry = first_entry; entry < first_entry + 3; entry++) begin
      queue_segment(plan_segment(entry));
    end
    drain();
    check_tile_registers();

    for (int edge_number = 1; edge_number <= RELEASE_EDGES; edge_number++) begin
      for (int last = 0; last < 2; last++) begin
        address  = last ? ADDR_LAST : ADDR_TILES;
        expected = last ? last_status : 32'(status_pos - reset_base);
        apb_reset_pulse(4);
        access_at_edge(edge_number, 1'b0, address, '0, rdata, slverr);
        if (slverr !== 1'b0 || rdata !== expected) begin
          fail($sformatf("read of %s at edge %0d after the release: 0x%08h pslverr %b, expected 0x%08h with pslverr 0",
                         last ? "LAST" : "TILES", edge_number, rdata, slverr, expected));
        end
        wait_settings_taken();
      end
    end
  endtask

  // The request rises at the clk_apb edge after a write's access phase,
  // and rst_apb_n falls 5 ns later. Each write starts where a clk_core
  // edge is due 1.5 to 3.5 ns after that edge, so that the core samples
  // the request before the reset. Both clocks come from the testbench, so
  // their phases place the edge. A reload of the hold register in the
  // reset shows at no port, so the RTL assertion settings_hold_stable
  // judges this part.
  task automatic hold_across_reset();
    int  hits;
    real request_at;
    real sampled_at;
    real core_at;
    real core_period;
    real due;

    hits = 0;
    for (int attempt = 0; attempt < HOLD_TRIES && hits < HOLD_HITS; attempt++) begin
      wait_settings_taken();
      @(posedge clk_core);
      core_at = $realtime;
      @(posedge clk_core);
      core_period = $realtime - core_at;
      core_at = $realtime;
      forever begin
        @(posedge clk_apb);
        due = $realtime + 3.0 * APB_PERIOD_NS - core_at;
        due = core_period * $ceil(due / core_period) - due;
        if (due >= 1.5 && due <= 3.5) begin
          break;
        end
      end

      apb_write(ADDR_RATIO, 32'h0800);
      @(posedge clk_apb);
      request_at = $realtime;
      fork
        begin
          #5.0;
          rst_apb_n = 1'b0;
        end
        begin
          @(posedge clk_core);
          sampled_at = $realtime;
        end
      join
      if (sampled_at - request_at > 0.5 && sampled_at - request_at < 4.5) begin
        hits++;
      end
      $display("INFO RATIO request at %0.3f ns, clk_core edge %0.3f ns later, rst_apb_n low 5 ns after the request",
               request_at, sampled_at - request_at);

      repeat (4) @(posedge clk_apb);
      #5.0;
      rst_apb_n = 1'b1;
      note_apb_reset();
      wait_settings_taken();
      apb_expect(ADDR_RATIO, RATIO_RESET);
    end
    if (hits < HOLD_HITS) begin
      fail($sformatf("only %0d resets fell after a clk_core edge had sampled the settings request", hits));
    end
  endtask

  // ------------------------------------------------------------------
  // Peak fit behind a held HDR port
  // ------------------------------------------------------------------

  // hdr_ready is held at 0 from before the first window until
  // LATENCY_LIMIT cycles after the second window's last beat. The second
  // tile's peak fit completes within that time, because it comes before
  // the tile's first HDR pixel. The first tile's warp meanwhile waits on
  // the HDR output register, so its status beat shows whether the warp
  // kept the fields it took at its start.
  task automatic fit_behind_held_output(input int first, input int second);
    drain();
    hdr_block = 1'b1;
    queue_segment(first);
    queue_segment(second);
    wait_input_idle();
    wait_core_cycles(LATENCY_LIMIT);
    hdr_block = 1'b0;
    drain();
  endtask

  // ------------------------------------------------------------------
  // Pauses and reset edges
  // ------------------------------------------------------------------

  // Plan entries: 0 random pixels, 1 alternate image 3.5 pixels lower,
  // 2 to 4 plain windows, 5 black window (no peak), all at the reset
  // settings.
  task automatic run_pauses_and_reset_edges();
    int random_window;
    int shifted_window;
    int plain_window;
    int black_window;
    int gaps [3];

    random_window  = plan_segment(0);
    shifted_window = plan_segment(1);
    plain_window   = plan_segment(2);
    black_window   = plan_segment(5);
    window_checks_on = 1'b1;

    // long pause in row 37
    if (part_on("long_pause")) begin
      send_paused(random_window, PAUSE_BEAT, 4000);
      drain();
      send_paused(random_window, PAUSE_BEAT, 3500);
      drain();
      send_paused(shifted_window, PAUSE_BEAT, 4000);
      drain();
    end

    // short pauses before the last beat
    if (part_on("last_gap")) begin
      gaps = '{1, 3, 5};
      foreach (gaps[index]) begin
        send_paused(plain_window, LAST_BEAT, gaps[index]);
      end
      drain();
    end

    // first beat as the core takes CTRL.enable = 0
    if (part_on("enable_take")) begin
      for (int offset = 0; offset < ENABLE_OFFSETS; offset++) begin
        enable_off_at_first_beat(plain_window, offset);
      end
      apb_write(ADDR_CTRL, 32'h1);
      wait_settings_taken();
      drain();
    end

    // first beat as rst_apb_n falls
    if (part_on("reset_take")) begin
      apb_reset_at_first_beat(plain_window, 1, 0);
      apb_reset_at_first_beat(plain_window, 0, 0);
      apb_reset_at_first_beat(plain_window, 0, 1);
      drain();
    end

    // settings hold across a register reset
    if (part_on("hold")) begin
      hold_across_reset();
    end

    // accesses around a register reset
    if (part_on("refused")) begin
      refused_around_reset();
    end

    // TILES and LAST across a register reset
    if (part_on("tiles")) begin
      tiles_across_reset(2);
    end

    // status fields across a held HDR port
    if (part_on("held_output")) begin
      fit_behind_held_output(black_window, shifted_window);
      fit_behind_held_output(shifted_window, black_window);
    end
  endtask

  // ------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------

  initial begin
    real first_reset_ns;

    // data
    $readmemh("tests/cases/bench/beats.hex", beat_mem);
    $readmemh("tests/cases/bench/segments.hex", segment_mem);
    $readmemh("tests/cases/bench/status.hex", status_mem);
    $readmemh("tests/cases/bench/pixels.hex", pixel_mem);
    plan_mem[0] = PLAN_END;
    $readmemh({"tests/cases/bench/plan_", test, ".hex"}, plan_mem);

    test_random   = 32'h9E37_79B9 ^ seed;
    driver_random = 32'h85EB_CA6B ^ seed;
    ready_random  = 32'hC2B2_AE35 ^ seed;
    $display("INFO test %s, seed %0d, clk_core %0.3f ns", test, seed, core_period_ns);

    // Both resets are asserted just after time zero, from whatever state
    // the design starts in. The reset_min run holds them for the minimum
    // length only.
    first_reset_ns = test == "reset_min" ? reset_min_ns : 200.0;
    #0.002;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;

    // Outputs are judged from the second core edge under reset. A reset
    // synchronizer that starts at 0 gives its flops no falling edge, so
    // in simulation they clear on the first clock edge instead.
    repeat (2) @(posedge clk_core);
    core_checks_on = 1'b1;
    #(first_reset_ns - $realtime + 0.002);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    wait_settings_taken();

    case (test)
      "workload": begin
        run_plan();
        drain();
        report_workload();
      end

      "stalls": begin
        pix_gap_percent   = 12;
        hdr_stall_percent = 30;
        sts_stall_percent = 40;
        run_plan();

        // Hold the status port for over three tile periods, so that the
        // status FIFO fills and a finished tile must wait for room.
        while (status_pos < 2) @(posedge clk_core);
        sts_block = 1'b1;
        wait_core_cycles(15000);
        sts_block = 1'b0;
      end

      "reset_min": begin
        plan_reset_ns = reset_min_ns;
        run_plan();
      end

      "reset_sweep": begin
        run_reset_sweep();
      end

      "apb": begin
        run_apb();
      end

      "core_reset", "apb_reset", "framing", "settings", "extremes": begin
        run_plan();
      end

      "pauses_and_reset_edges": begin
        run_pauses_and_reset_edges();
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    if (part != "" && !part_found) begin
      fail($sformatf("test %s has no part %s", test, part));
    end

    // nothing left over
    drain();
    check_tile_registers();
    wait_core_cycles(300);
    if (pixel_index != 0 || status_pos != expect_count) begin
      fail("output left over after the last tile");
    end

    $display("INFO %0d tiles checked since the last core reset, %0d core cycles", status_pos - reset_base, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
