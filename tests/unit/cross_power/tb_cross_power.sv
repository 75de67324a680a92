// ------------------------------------------------------------------
// tb_cross_power.sv  Unit bench of orthite_cross_power
// ------------------------------------------------------------------

module tb_cross_power;

  parameter int WIDTH     = 16;
  parameter int MAX_CASES = 32;

  localparam int POINTS     = 1024;
  localparam int BANK_WORDS = 512;
  localparam int WATCHDOG   = 8 * POINTS;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    start = 1'b0;
  logic [3:0]              shift = '0;
  logic                    busy;
  logic                    done;
  logic                    rd_en [2];
  logic [8:0]              rd_addr [2];
  logic [31:0]             rd_data [2];
  logic                    eng_valid;
  logic signed [WIDTH-1:0] eng_re;
  logic signed [WIDTH-1:0] eng_im;
  logic                    eng_ready;

  logic [31:0] spectra_mem [MAX_CASES * POINTS];
  logic [31:0] expect_mem [MAX_CASES * POINTS];
  logic [31:0] shift_mem [MAX_CASES];
  logic [31:0] count_mem [1];

  int errors = 0;
  int case_index = 0;
  int sample_count = 0;
  int done_count = 0;
  int read_count [2];
  int freeze_mode = 0;

  always #5 clk = ~clk;

  orthite_cross_power #(
    .WIDTH (WIDTH)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .shift         (shift),
    .busy          (busy),
    .done          (done),
    .rd_bank0_en   (rd_en[0]),
    .rd_bank0_addr (rd_addr[0]),
    .rd_bank0_data (rd_data[0]),
    .rd_bank1_en   (rd_en[1]),
    .rd_bank1_addr (rd_addr[1]),
    .rd_bank1_data (rd_data[1]),
    .eng_valid     (eng_valid),
    .eng_re        (eng_re),
    .eng_im        (eng_im),
    .eng_ready     (eng_ready)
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
        read_count[b] = read_count[b] + 1;
      end
      if (bank_pending[b]) begin
        rd_data[b] <= bank_stage[b];
      end
    end
  end

  // ----------------------------------------------------------------
  // Engine slots
  // ----------------------------------------------------------------

  // A frame may start only at phase 0. The phase counter stops at random
  // between frames, as it does while the engine clock is gated.
  int phase = 0;
  int frame_position = 0;
  int frozen = 0;
  bit in_frame = 1'b0;

  assign eng_ready = (frozen == 0) && (phase == 0);

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(eng_valid) || $isunknown(done) || $isunknown(busy)) begin
        $error("unknown control output at %0t", $time);
        errors++;
      end
      if (eng_valid && !in_frame && !eng_ready) begin
        $error("case %0d: sample offered outside an engine slot at %0t", case_index, $time);
        errors++;
      end
      if (in_frame && !eng_valid) begin
        $error("case %0d: gap inside a frame at sample %0d", case_index, sample_count);
        errors++;
      end
      if (eng_valid) begin
        check_sample();
      end

      if (eng_valid && eng_ready) begin
        in_frame       <= 1'b1;
        frame_position <= 1;
      end else if (in_frame) begin
        in_frame       <= (frame_position != 31);
        frame_position <= frame_position + 1;
      end

      if (frozen > 0) begin
        frozen <= frozen - 1;
      end else if (phase == 31 && freeze_mode != 0 && ($urandom % 4) == 0) begin
        phase  <= 0;
        frozen <= 1 + ($urandom % (freeze_mode == 1 ? 8 : 80));
      end else begin
        phase <= (phase + 1) % 32;
      end
    end
  end

  task automatic check_sample();
    logic [31:0] expected;
    logic [31:0] got;
    expected = expect_mem[case_index * POINTS + sample_count];
    got      = {16'(eng_im), 16'(eng_re)};
    if (sample_count >= POINTS) begin
      $error("case %0d: more than %0d samples", case_index, POINTS);
      errors++;
    end else if (got !== expected) begin
      if (errors < 20) begin
        $error("case %0d: sample %0d (ky %0d kx %0d) got re %0d im %0d, expected re %0d im %0d",
               case_index, sample_count, sample_count / 32, sample_count % 32,
               $signed(got[15:0]), $signed(got[31:16]), $signed(expected[15:0]), $signed(expected[31:16]));
      end
      errors++;
    end
    sample_count++;
  endtask

  // ----------------------------------------------------------------
  // Pass completion
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && done) begin
      done_count++;
      if (sample_count != POINTS) begin
        $error("case %0d: done after %0d samples", case_index, sample_count);
        errors++;
      end
    end
    if (rst_n && sample_count > 0 && sample_count < POINTS && !busy) begin
      $error("case %0d: busy low inside the pass", case_index);
      errors++;
    end
  end

  // ----------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------

  initial begin
    string data_dir;
    int cases;
    int waited;

    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = ".";
    end
    $readmemh({data_dir, "/count.hex"}, count_mem);
    $readmemh({data_dir, "/shift.hex"}, shift_mem);
    cases = int'(count_mem[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "%0d cases read from %s, expected 1 to %0d", cases, data_dir, MAX_CASES);
    end
    $readmemh({data_dir, "/spectra.hex"}, spectra_mem, 0, cases * POINTS - 1);
    $readmemh({data_dir, "/expect.hex"}, expect_mem, 0, cases * POINTS - 1);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      for (int w = 0; w < BANK_WORDS; w++) begin
        bank_mem[0][w] = spectra_mem[c * POINTS + w];
        bank_mem[1][w] = spectra_mem[c * POINTS + BANK_WORDS + w];
      end
      case_index   = c;
      sample_count = 0;
      done_count   = 0;
      read_count   = '{0, 0};
      freeze_mode  = c % 3;

      start <= 1'b1;
      shift <= shift_mem[c][3:0];
      @(posedge clk);
      start <= 1'b0;
      shift <= 4'($urandom);

      waited = 0;
      while (done_count == 0 && waited < WATCHDOG) begin
        @(posedge clk);
        waited++;
      end
      if (done_count == 0) begin
        $error("case %0d: no done after %0d cycles (%0d samples)", c, WATCHDOG, sample_count);
        errors++;
      end

      repeat (2 + $urandom % 40) @(posedge clk);
      if (done_count != 1 || busy) begin
        $error("case %0d: %0d done pulses, busy %0b after the pass", c, done_count, busy);
        errors++;
      end
      if (read_count[0] != 1022 || read_count[1] != 1022) begin
        $error("case %0d: %0d and %0d bank reads, expected 1022 each", c, read_count[0], read_count[1]);
        errors++;
      end
      $display("case %0d: %0d samples in %0d cycles, freeze mode %0d", c, sample_count, waited, freeze_mode);
    end

    if (errors == 0) begin
      $display("PASS tb_cross_power WIDTH=%0d cases=%0d", WIDTH, cases);
    end else begin
      $display("FAIL tb_cross_power WIDTH=%0d errors=%0d", WIDTH, errors);
      $fatal(1, "cross-power bench failed");
    end
    $finish;
  end

endmodule
