// ------------------------------------------------------------------
// tb_peak.sv  Unit bench of orthite_peak
// ------------------------------------------------------------------

module tb_peak;

  parameter int WIDTH     = 16;
  parameter int MAX_CASES = 64;

  localparam int POINTS     = 1024;
  localparam int BANK_WORDS = 512;
  localparam int FIT_LIMIT  = 32;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic signed [WIDTH-1:0] in_value = '0;
  logic [4:0]              in_y = '0;
  logic [4:0]              in_x = '0;
  logic                    start_fit = 1'b0;
  logic                    busy;
  logic                    done;
  logic                    rd_en [2];
  logic [8:0]              rd_addr [2];
  logic [31:0]             rd_data [2];
  logic signed [9:0]       sx;
  logic signed [9:0]       sy;
  logic                    ghosted;
  logic                    no_peak;

  logic [31:0] bank_image [MAX_CASES * POINTS];
  logic [31:0] stream_mem [MAX_CASES * POINTS];
  logic [31:0] expect_mem [MAX_CASES];
  logic [31:0] count_mem [1];

  int errors = 0;
  int case_index = 0;
  int done_count = 0;
  int read_count = 0;

  always #5 clk = ~clk;

  orthite_peak #(
    .WIDTH (WIDTH)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_value      (in_value),
    .in_y          (in_y),
    .in_x          (in_x),
    .start_fit     (start_fit),
    .busy          (busy),
    .done          (done),
    .rd_bank0_en   (rd_en[0]),
    .rd_bank0_addr (rd_addr[0]),
    .rd_bank0_data (rd_data[0]),
    .rd_bank1_en   (rd_en[1]),
    .rd_bank1_addr (rd_addr[1]),
    .rd_bank1_data (rd_data[1]),
    .sx            (sx),
    .sy            (sy),
    .ghosted       (ghosted),
    .no_peak       (no_peak)
  );

  // ----------------------------------------------------------------
  // Spectra banks, read latency 2
  // ----------------------------------------------------------------

  logic [31:0] bank_mem [2][BANK_WORDS];
  logic [31:0] bank_stage [2];
  logic        bank_pending [2];

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_pending[b] <= rd_en[b];
      if (rd_en[b]) begin
        bank_stage[b] <= bank_mem[b][rd_addr[b]];
        read_count = read_count + 1;
      end
      if (bank_pending[b]) begin
        rd_data[b] <= bank_stage[b];
      end
    end
  end

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(done) || $isunknown(busy) || $isunknown(rd_en[0]) || $isunknown(rd_en[1])) begin
        $error("unknown control output at %0t", $time);
        errors++;
      end
      if (done) begin
        done_count++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------

  task automatic send_surface(input int c, input int gap_mode);
    logic [31:0] entry;
    for (int n = 0; n < POINTS; n++) begin
      if ((gap_mode == 1 && n % 32 == 0) || gap_mode == 2) begin
        repeat ($urandom % 3) begin
          in_valid <= 1'b0;
          in_value <= WIDTH'($urandom);
          @(posedge clk);
        end
      end
      entry = stream_mem[c * POINTS + n];
      in_valid <= 1'b1;
      in_value <= WIDTH'($signed(entry[15:0]));
      in_y     <= entry[25:21];
      in_x     <= entry[20:16];
      @(posedge clk);
    end
    in_valid <= 1'b0;
  endtask

  task automatic check_result(input int c, input string when);
    logic [31:0] expected;
    logic [31:0] got;
    expected = expect_mem[c];
    got      = {u_dut.peak_y, u_dut.peak_x, no_peak, ghosted, sy, sx};
    if (got !== expected) begin
      $error("case %0d %s: got sx %0d sy %0d ghosted %0b no_peak %0b at (%0d, %0d), expected sx %0d sy %0d ghosted %0b no_peak %0b at (%0d, %0d)",
             c, when, sx, sy, ghosted, no_peak, u_dut.peak_x, u_dut.peak_y,
             $signed(expected[9:0]), $signed(expected[19:10]), expected[20], expected[21],
             expected[26:22], expected[31:27]);
      errors++;
    end
  endtask

  initial begin
    string data_dir;
    int cases;
    int waited;

    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = ".";
    end
    $readmemh({data_dir, "/count.hex"}, count_mem);
    cases = int'(count_mem[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "%0d cases read from %s, expected 1 to %0d", cases, data_dir, MAX_CASES);
    end
    $readmemh({data_dir, "/banks.hex"}, bank_image, 0, cases * POINTS - 1);
    $readmemh({data_dir, "/stream.hex"}, stream_mem, 0, cases * POINTS - 1);
    $readmemh({data_dir, "/expect.hex"}, expect_mem, 0, cases - 1);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      for (int w = 0; w < BANK_WORDS; w++) begin
        bank_mem[0][w] = bank_image[c * POINTS + w];
        bank_mem[1][w] = bank_image[c * POINTS + BANK_WORDS + w];
      end
      case_index = c;
      done_count = 0;
      read_count = 0;

      send_surface(c, c % 3);
      repeat ($urandom % 3) @(posedge clk);
      if (c > 0) begin
        check_result(c - 1, "held");
      end

      start_fit <= 1'b1;
      @(posedge clk);
      start_fit <= 1'b0;
      waited = 1;
      while (done_count == 0 && waited <= FIT_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (done_count == 0) begin
        $error("case %0d: no done within %0d cycles of start_fit", c, FIT_LIMIT);
        errors++;
      end
      check_result(c, "at done");

      repeat (2 + $urandom % 8) @(posedge clk);
      if (done_count != 1 || busy || read_count != 4) begin
        $error("case %0d: %0d done pulses, busy %0b, %0d reads", c, done_count, busy, read_count);
        errors++;
      end
      $display("case %0d: done %0d cycles after start_fit", c, waited);
    end

    if (errors == 0) begin
      $display("PASS tb_peak WIDTH=%0d cases=%0d", WIDTH, cases);
    end else begin
      $display("FAIL tb_peak WIDTH=%0d errors=%0d", WIDTH, errors);
      $fatal(1, "peak bench failed");
    end
    $finish;
  end

endmodule
