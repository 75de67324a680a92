// ------------------------------------------------------------------
// orthite_hdr_scan_tb.sv  Shift test of every scan chain
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module orthite_hdr_scan_tb;

  localparam int  CHAINS       = 9;
  localparam real PERIOD_NS    = 40.0;
  localparam int  EXTRA_BITS   = 32;
  localparam int  REPORT_LIMIT = 4;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic        pix_ready;
  logic        hdr_valid;
  logic [15:0] hdr_data;
  logic        hdr_first;
  logic        hdr_last;
  logic        sts_valid;
  logic [31:0] sts_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Both domains shift on the same edges. In test mode the reset pins
  // drive the registers directly, so they stay high throughout.
  orthite_hdr dut (
    .clk_core    (clk),
    .clk_apb     (clk),
    .rst_core_n  (1'b1),
    .rst_apb_n   (1'b1),
    .pix_valid   (1'b0),
    .pix_ready   (pix_ready),
    .pix_ref     (12'd0),
    .pix_alt     (12'd0),
    .pix_first   (1'b0),
    .pix_last    (1'b0),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (1'b0),
    .hdr_data    (hdr_data),
    .hdr_first   (hdr_first),
    .hdr_last    (hdr_last),
    .sts_valid   (sts_valid),
    .sts_ready   (1'b0),
    .sts_data    (sts_data),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // Chain lengths
  // ------------------------------------------------------------------

  int expected [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $fatal(1, "SCAN FAIL no +length_%0d=N plusarg", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Each chain is first filled with zeros and then takes a marker 1
  // followed by its own pseudo-random bits, so two shorted chains or a
  // chain that is one flop long or short cannot match.
  function automatic logic stimulus(input int chain, input int shift, input int flush);
    logic [31:0] state;
    if (shift < flush) begin
      return 1'b0;
    end
    if (shift == flush) begin
      return 1'b1;
    end
    state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9) ^ (32'(shift) * 32'h85EB_CA6B);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // ------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------

  int measured [CHAINS];
  int errors   [CHAINS];

  initial begin
    int flush;
    int total;
    logic wanted;

    #1;
    flush = longest;
    total = flush + 2 * longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      errors[chain]   = 0;
    end

    // Input bit k is set up before rising edge k + 1, and the output
    // seen after edge k is the bit that entered length edges earlier.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus(chain, 0, flush);
    end
    for (int shift = 1; shift <= total; shift++) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && shift > flush && scan_out[chain] === 1'b1) begin
          measured[chain] = shift - flush;
        end
        if (shift >= expected[chain]) begin
          wanted = stimulus(chain, shift - expected[chain], flush);
          if (scan_out[chain] !== wanted) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("SCAN MISS chain %0d after %0d shifts: %b where %b", chain, shift, scan_out[chain], wanted);
            end
          end
        end
        scan_in[chain] = stimulus(chain, shift, flush);
      end
    end

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d expected %0d measured %0d errors %0d", chain, expected[chain], measured[chain],
               errors[chain]);
    end
    if (errors.sum() == 0 && measured == expected) begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, total);
    end else begin
      $error("SCAN FAIL %0d mismatches", errors.sum());
    end
    $finish;
  end

endmodule
