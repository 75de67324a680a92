// ------------------------------------------------------------------
// top_smoke_tb.sv  Smoke bench of orthite_hdr against the model
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module top_smoke_tb;

  localparam int MAX_TILES = 8;
  localparam int BEATS     = 1600;
  localparam int PIXELS    = 1024;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  real   core_period_ns;
  int    tiles;
  int    gap_cycles;
  string data_dir;

  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 11.627;
    end
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always #10 clk_apb = ~clk_apb;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic        pix_valid;
  logic        pix_ready;
  logic [11:0] pix_ref;
  logic [11:0] pix_alt;
  logic        pix_first;
  logic        pix_last;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [15:0] hdr_data;
  logic        hdr_first;
  logic        hdr_last;
  logic        sts_valid;
  logic        sts_ready;
  logic [31:0] sts_data;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Data from the model
  // ----------------------------------------------------------------

  logic [27:0] beat_memory   [MAX_TILES * BEATS];
  logic [15:0] hdr_expected  [MAX_TILES * PIXELS];
  logic [31:0] sts_expected  [MAX_TILES];
  logic [31:0] settings      [4];

  // ----------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge clk_apb);
    apb_paddr   <= address;
    apb_pwdata  <= value;
    apb_pwrite  <= 1'b1;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    @(posedge clk_apb);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge clk_apb);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    @(posedge clk_apb);
    value = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------

  longint cycle;
  int     errors;
  int     pixel_count;
  int     status_count;
  int     beats_accepted;
  longint last_beat_cycle  [MAX_TILES];
  longint first_hdr_cycle  [MAX_TILES];
  longint status_cycle     [MAX_TILES];
  logic   hdr_started;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && pix_valid && pix_ready) begin
      if (beats_accepted % BEATS == BEATS - 1) begin
        last_beat_cycle[beats_accepted / BEATS] = cycle;
      end
      beats_accepted = beats_accepted + 1;
    end
  end

  always @(posedge clk_core) begin
    int tile;
    int index;
    if (rst_core_n && hdr_valid) begin
      tile  = pixel_count / PIXELS;
      index = pixel_count % PIXELS;
      if (index == 0 && !hdr_started) begin
        first_hdr_cycle[tile] = cycle;
        hdr_started = 1'b1;
      end
    end
    if (rst_core_n && hdr_valid && hdr_ready) begin
      tile  = pixel_count / PIXELS;
      index = pixel_count % PIXELS;
      if (tile >= tiles) begin
        $error("pixel beyond the expected %0d tiles", tiles);
        errors = errors + 1;
      end else begin
        if (hdr_data !== hdr_expected[pixel_count] && errors < 20) begin
          $display("tile %0d pixel %0d (x %0d, y %0d): got %04h, expected %04h",
                   tile, index, index % 32, index / 32, hdr_data, hdr_expected[pixel_count]);
        end
        if (hdr_data !== hdr_expected[pixel_count]) begin
          errors = errors + 1;
        end
        if (hdr_first !== (index == 0) || hdr_last !== (index == PIXELS - 1)) begin
          $display("tile %0d pixel %0d: hdr_first %b hdr_last %b", tile, index, hdr_first, hdr_last);
          errors = errors + 1;
        end
      end
      pixel_count = pixel_count + 1;
      hdr_started = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && sts_valid && sts_ready) begin
      if (status_count >= tiles) begin
        $error("status beat beyond the expected %0d tiles", tiles);
        errors = errors + 1;
      end else begin
        status_cycle[status_count] = cycle;
        if (sts_data !== sts_expected[status_count]) begin
          $display("tile %0d status: got %08h, expected %08h", status_count, sts_data,
                   sts_expected[status_count]);
          errors = errors + 1;
        end
      end
      status_count = status_count + 1;
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic        accepted;
    int          beat;
    longint      period;
    longint      latency;
    longint      worst_latency;

    errors         = 0;
    pixel_count    = 0;
    status_count   = 0;
    beats_accepted = 0;
    hdr_started    = 1'b0;

    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = "build/ctl/top/data";
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 2;
    end
    if (!$value$plusargs("gap=%d", gap_cycles)) begin
      gap_cycles = 0;
    end
    $readmemh({data_dir, "/beats.hex"}, beat_memory);
    $readmemh({data_dir, "/hdr.hex"}, hdr_expected);
    $readmemh({data_dir, "/status.hex"}, sts_expected);
    $readmemh({data_dir, "/settings.hex"}, settings);

    pix_valid   = 1'b0;
    pix_ref     = 12'd0;
    pix_alt     = 12'd0;
    pix_first   = 1'b0;
    pix_last    = 1'b0;
    hdr_ready   = 1'b1;
    sts_ready   = 1'b1;
    apb_paddr   = 12'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = 32'd0;

    // Reset, then settings through the register file
    repeat (8) @(posedge clk_apb);
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    apb_write(12'h008, settings[0]);
    apb_write(12'h00C, {12'd0, settings[2][3:0], 4'd0, settings[1][11:0]});
    apb_write(12'h010, settings[3]);
    apb_read(12'h000, value);
    if (value !== 32'h4F48_5231) begin
      $display("ID reads %08h", value);
      errors = errors + 1;
    end
    do begin
      apb_read(12'h014, value);
    end while (value[1] !== 1'b0);

    // Windows, offered every cycle unless a gap is asked for
    // Beats change on the falling edge, and pix_ready is read there too,
    // which is the value the next rising edge samples.
    @(negedge clk_core);
    for (beat = 0; beat < tiles * BEATS; beat++) begin
      pix_valid = 1'b1;
      pix_ref   = beat_memory[beat][11:0];
      pix_alt   = beat_memory[beat][23:12];
      pix_first = beat_memory[beat][24];
      pix_last  = beat_memory[beat][25];
      accepted  = 1'b0;
      while (!accepted) begin
        accepted = pix_ready;
        @(negedge clk_core);
      end
      if (gap_cycles > 0 && beat % BEATS == BEATS - 1) begin
        pix_valid = 1'b0;
        repeat (gap_cycles) @(negedge clk_core);
      end
    end
    pix_valid = 1'b0;

    // Drain
    fork
      begin
        wait (status_count >= tiles);
        repeat (50) @(posedge clk_core);
      end
      begin
        repeat (6000 * tiles + 20000) @(posedge clk_core);
        $display("timeout: %0d of %0d status beats, %0d pixels", status_count, tiles, pixel_count);
        errors = errors + 1;
      end
    join_any
    disable fork;

    // Register view of the last tile
    apb_read(12'h01C, value);
    if (value[15:0] !== 16'(tiles)) begin
      $display("TILES reads %0d, expected %0d", value[15:0], tiles);
      errors = errors + 1;
    end
    apb_read(12'h020, value);
    if (value !== sts_expected[tiles - 1]) begin
      $display("LAST reads %08h, expected %08h", value, sts_expected[tiles - 1]);
      errors = errors + 1;
    end

    // Figures
    worst_latency = 0;
    for (int tile = 0; tile < tiles && tile < status_count; tile++) begin
      latency = first_hdr_cycle[tile] - last_beat_cycle[tile];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (tile > 0) begin
        period = status_cycle[tile] - status_cycle[tile - 1];
        $display("tile %0d: latency %0d cycles, status interval %0d cycles", tile, latency, period);
      end else begin
        $display("tile %0d: latency %0d cycles", tile, latency);
      end
    end
    if (status_count >= 2 && tiles >= 2) begin
      $display("cycles per tile %0d", status_cycle[tiles - 1] - status_cycle[tiles - 2]);
    end
    $display("worst latency %0d", worst_latency);

    if (errors == 0 && pixel_count == tiles * PIXELS) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors, %0d pixels", errors, pixel_count);
    end
  end

endmodule
