// ------------------------------------------------------------------
// tb_orthite_fft.sv  Unit testbench of the FFT engine
// ------------------------------------------------------------------

module tb_orthite_fft #(
  parameter int WIDTH   = 16,
  parameter int LATENCY = 44
);

  localparam int TAG_W  = 8;
  localparam int POINTS = 32;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    enable = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_ready;
  logic signed [WIDTH-1:0] in_re = '0;
  logic signed [WIDTH-1:0] in_im = '0;
  logic [3:0]              in_shift = '0;
  logic                    in_inverse = 1'b0;
  logic [TAG_W-1:0]        in_tag = '0;
  logic                    out_valid;
  logic signed [WIDTH-1:0] out_re;
  logic signed [WIDTH-1:0] out_im;
  logic [4:0]              out_index;
  logic [TAG_W-1:0]        out_tag;
  logic                    busy;

  orthite_fft #(
    .WIDTH (WIDTH),
    .TAG_W (TAG_W)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_re      (in_re),
    .in_im      (in_im),
    .in_shift   (in_shift),
    .in_inverse (in_inverse),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_re     (out_re),
    .out_im     (out_im),
    .out_index  (out_index),
    .out_tag    (out_tag),
    .busy       (busy)
  );

  always #5 clk = !clk;

  // ----------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------

  int     errors = 0;
  int     cycle = 0;
  int     samples_checked = 0;
  int     samples_expected = 0;
  int     frames_accepted = 0;
  int     frames_in_flight = 0;
  int     run_length = 0;
  int     start_cycles[$];
  int     expected_file;
  int     stimulus_line = 0;
  logic   driving = 1'b0;
  logic   stimulus_first = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------
  // Handshake and busy checks
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_ready && !enable) begin
        fail("in_ready while disabled");
      end
      if (driving && in_ready != (enable && stimulus_line % POINTS == 0)) begin
        fail("in_ready off the frame slot");
      end
      if (driving && stimulus_first && !in_ready) begin
        fail("frame start without in_ready");
      end
      if (frames_in_flight > 0 && !busy) begin
        fail("busy low with a frame in flight");
      end
      if (in_valid && in_ready) begin
        start_cycles.push_back(cycle);
        frames_accepted++;
        frames_in_flight++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    logic [WIDTH-1:0] want_re;
    logic [WIDTH-1:0] want_im;
    logic [4:0]       want_index;
    logic [TAG_W-1:0] want_tag;
    int               start;
    int               fields;
    if (rst_n && out_valid) begin
      if (run_length == 0) begin
        if (start_cycles.size() == 0) begin
          fail("output frame without an input frame");
        end else begin
          start = start_cycles.pop_front();
          if (cycle - start != LATENCY) begin
            fail($sformatf("latency %0d, expected %0d", cycle - start, LATENCY));
          end
        end
      end
      fields = $fscanf(expected_file, "%h %h %h %h\n", want_re, want_im, want_index, want_tag);
      if (fields != 4) begin
        fail("output beyond the expected samples");
      end else if (out_re !== want_re || out_im !== want_im || out_index !== want_index || out_tag !== want_tag) begin
        fail($sformatf("sample %0d: got %h %h index %0d tag %h, expected %h %h index %0d tag %h",
                       samples_checked, out_re, out_im, out_index, out_tag,
                       want_re, want_im, want_index, want_tag));
      end
      samples_checked++;
      run_length++;
      if (run_length == POINTS) begin
        run_length = 0;
        frames_in_flight--;
      end
    end else if (rst_n && run_length != 0) begin
      fail("gap inside an output frame");
      run_length = 0;
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  initial begin
    string            stimulus_name;
    string            expected_name;
    int               stimulus_file;
    int               fields;
    logic             first;
    logic             valid;
    logic             enable_word;
    logic             inverse;
    logic [3:0]       shift;
    logic [TAG_W-1:0] tag;
    logic [WIDTH-1:0] re;
    logic [WIDTH-1:0] im;
    string            line;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "missing +stimulus=FILE");
    end
    if (!$value$plusargs("expected=%s", expected_name)) begin
      $fatal(1, "missing +expected=FILE");
    end
    stimulus_file = $fopen(stimulus_name, "r");
    expected_file = $fopen(expected_name, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end

    // Count expected samples
    while ($fgets(line, expected_file) > 0) begin
      samples_expected++;
    end
    $rewind(expected_file);

    // Reset and align with the first frame slot
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    enable = 1'b1;
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    if (busy || out_valid) begin
      fail("busy or out_valid after reset");
    end

    driving = 1'b1;
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h\n",
                       first, valid, enable_word, inverse, shift, tag, re, im);
      if (fields != 8) begin
        break;
      end
      stimulus_first = first;
      in_valid       = valid;
      enable         = enable_word;
      in_inverse     = inverse;
      in_shift       = shift;
      in_tag         = tag;
      in_re          = re;
      in_im          = im;
      @(negedge clk);
      stimulus_line++;
    end
    driving  = 1'b0;
    in_valid = 1'b0;

    // Drain and check that the engine goes idle
    repeat (LATENCY + 2 * POINTS) @(negedge clk);
    if (busy) begin
      fail("busy after the last frame");
    end
    if (samples_checked != samples_expected) begin
      fail($sformatf("%0d samples checked, %0d expected", samples_checked, samples_expected));
    end
    if (start_cycles.size() != 0) begin
      fail($sformatf("%0d frames never came out", start_cycles.size()));
    end

    $display("WIDTH %0d: %0d frames, %0d samples checked, %0d errors",
             WIDTH, frames_accepted, samples_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
