// ------------------------------------------------------------------
// orthite_hdr_xcheck_tb.sv  Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module orthite_hdr_xcheck_tb;

  localparam real CORE_PERIOD_NS = 11.627;
  localparam real APB_PERIOD_NS  = 20.0;
  localparam real RESET_NS       = 200.0;
  localparam int  RUN_CYCLES     = 9000;
  localparam int  REPORT_LIMIT   = 10;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------

  logic        clk_core    = 1'b0;
  logic        clk_apb     = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;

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

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int   unknowns = 0;
  logic checking = 1'b0;

  function automatic void report(input string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %s unknown at %0.1f ns", name, $realtime);
    end
  endfunction

  // Outputs come from flops, so they are sampled in the middle of a cycle.
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(pix_ready)) report("pix_ready");
      if ($isunknown(hdr_valid)) report("hdr_valid");
      if ($isunknown(hdr_first)) report("hdr_first");
      if ($isunknown(hdr_last)) report("hdr_last");
      if ($isunknown(sts_valid)) report("sts_valid");
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      if ($isunknown(apb_pready)) report("apb_pready");
      if ($isunknown(apb_pslverr)) report("apb_pslverr");
      if (apb_psel && apb_penable && !apb_pwrite && $isunknown(apb_prdata)) report("apb_prdata");
    end
  end

  // ------------------------------------------------------------------
  // APB accesses
  // ------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    #(APB_PERIOD_NS / 2.0 - 1.0);
    if (!write && $isunknown(apb_prdata)) begin
      report($sformatf("apb_prdata of 0x%03h", address));
    end
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  int status_beats = 0;

  always @(posedge clk_core) begin
    if (sts_valid === 1'b1 && sts_ready) begin
      status_beats <= status_beats + 1;
    end
  end

  // One window of a ramp pattern, offered every cycle
  int beat = 0;

  always @(posedge clk_core) begin
    int next;
    next = beat + ((pix_valid && pix_ready === 1'b1) ? 1 : 0);
    beat      <= next;
    pix_valid <= checking && next < 1600;
    pix_ref   <= 12'((next * 37) % 4096);
    pix_alt   <= 12'((next * 11) % 4096);
    pix_first <= next == 0;
    pix_last  <= next == 1599;
  end

  initial begin
    // The resets fall from unknown at time zero, which starts every
    // asynchronous reset in the design.
    #0.001;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #(CORE_PERIOD_NS);
    checking = 1'b1;
    #(RESET_NS);
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;

    for (int address = 0; address <= 12'h024; address += 4) begin
      apb_access(1'b0, 12'(address), '0);
    end
    apb_access(1'b1, 12'h008, 32'h0000_0200);
    apb_access(1'b1, 12'h018, 32'h0000_000F);

    for (int cycle = 0; cycle < RUN_CYCLES && status_beats == 0; cycle++) begin
      @(posedge clk_core);
    end
    for (int address = 0; address <= 12'h024; address += 4) begin
      apb_access(1'b0, 12'(address), '0);
    end

    if (status_beats == 0) begin
      $display("XCHECK FAIL no status beat within %0d cycles", RUN_CYCLES);
    end else if (unknowns == 0) begin
      $display("XCHECK PASS after %0d status beat, %0d beats taken", status_beats, beat);
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
