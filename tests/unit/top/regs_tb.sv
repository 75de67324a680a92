// ------------------------------------------------------------------
// regs_tb.sv  Register file crossings under resets of either side
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module regs_tb;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_apb    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n  = 1'b0;

  real core_period_ns;
  real reset_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 11.627;
    end
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always #10 clk_apb = ~clk_apb;

  logic rst_core_sync_n;
  logic rst_apb_sync_n;

  orthite_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_core_sync_n)
  );

  orthite_reset_sync u_apb_reset_sync (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_apb_sync_n)
  );

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic [11:0] apb_paddr   = 12'd0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        settings_valid;
  logic        cfg_enable;
  logic [12:0] cfg_ratio;
  logic [11:0] cfg_ghost_thr;
  logic [3:0]  cfg_ghost_shift;
  logic [11:0] cfg_sat_knee;
  logic        sts_sent  = 1'b0;
  logic [31:0] sts_word  = 32'd0;

  orthite_regs dut (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_sync_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .settings_valid  (settings_valid),
    .cfg_enable      (cfg_enable),
    .cfg_ratio       (cfg_ratio),
    .cfg_ghost_thr   (cfg_ghost_thr),
    .cfg_ghost_shift (cfg_ghost_shift),
    .cfg_sat_knee    (cfg_sat_knee),
    .core_busy       (1'b0),
    .sts_sent        (sts_sent),
    .sts_sent_word   (sts_word)
  );

  // ----------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------

  int errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output logic error);
    @(posedge clk_apb);
    apb_paddr   <= address;
    apb_pwdata  <= value;
    apb_pwrite  <= write;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    @(posedge clk_apb);
    while (!apb_pready) begin
      @(posedge clk_apb);
    end
    read_value = apb_prdata;
    error      = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, value, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_access(1'b0, address, 32'd0, value, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error, input string label);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error);
    if (value !== expected || error !== expected_error) begin
      $display("%s: address %03h reads %08h error %b, expected %08h error %b", label, address,
               value, error, expected, expected_error);
      errors++;
    end
  endtask

  // Wait until the transfer is over, then compare both sides
  task automatic expect_settled(input logic [12:0] ratio, input logic [11:0] thr,
                                input logic [3:0] shift, input logic [11:0] knee, input string label);
    logic [31:0] value;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      apb_read(12'h014, value, error);
      polls++;
    end while ((value[1] !== 1'b0 || value[0] !== 1'b0) && polls < 100);
    repeat (8) @(posedge clk_core);
    if (!settings_valid || cfg_ratio !== ratio || cfg_ghost_thr !== thr ||
        cfg_ghost_shift !== shift || cfg_sat_knee !== knee) begin
      $display("%s: core has valid %b ratio %h thr %0d shift %0d knee %0d", label, settings_valid,
               cfg_ratio, cfg_ghost_thr, cfg_ghost_shift, cfg_sat_knee);
      errors++;
    end
  endtask

  task automatic send_beat(input logic [31:0] word);
    @(negedge clk_core);
    sts_sent = 1'b1;
    sts_word = word;
    @(negedge clk_core);
    sts_sent = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic        error;

    // Both resets at the minimum length: four cycles of the slower clock
    reset_ns = (core_period_ns > 20.0) ? 4.0 * core_period_ns : 80.0;
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;

    // Reset values and basic access
    expect_read(12'h000, 32'h4F48_5231, 1'b0, "id");
    expect_read(12'h008, 32'h100, 1'b0, "ratio reset");
    expect_read(12'h00C, 32'h0002_0040, 1'b0, "ghost reset");
    expect_read(12'h010, 32'd3840, 1'b0, "knee reset");
    expect_read(12'h004, 32'd1, 1'b0, "ctrl reset");
    expect_read(12'h024, 32'd0, 1'b1, "unmapped");
    expect_settled(13'h100, 12'd64, 4'd2, 12'd3840, "first transfer");

    // Clamping
    apb_write(12'h008, 32'h0000_0010);
    expect_read(12'h008, 32'h100, 1'b0, "ratio low clamp");
    apb_write(12'h008, 32'h0000_1FFF);
    expect_read(12'h008, 32'h1000, 1'b0, "ratio high clamp");
    apb_write(12'h008, 32'h0000_0480);
    expect_settled(13'h480, 12'd64, 4'd2, 12'd3840, "ratio write");

    // Events, counts and sticky flags
    send_beat(32'h00A0_0001);
    send_beat(32'h0120_0002);
    repeat (20) @(posedge clk_apb);
    expect_read(12'h01C, 32'd2, 1'b0, "tiles");
    expect_read(12'h020, 32'h0120_0002, 1'b0, "last");
    expect_read(12'h018, 32'h0000_0009, 1'b0, "sticky");
    apb_write(12'h018, 32'h0000_0008);
    expect_read(12'h018, 32'h0000_0001, 1'b0, "sticky cleared");

    // Core reset placed at every cycle of a settings transfer
    for (int offset = 0; offset < 24; offset++) begin
      apb_write(12'h00C, {12'd0, 4'(offset), 4'd0, 12'(100 + offset)});
      repeat (offset) @(posedge clk_core);
      rst_core_n = 1'b0;
      #(reset_ns);
      expect_read(12'h01C, 32'd0, 1'b1, "tiles in core reset");
      rst_core_n = 1'b1;
      expect_read(12'h008, 32'h480, 1'b0, "ratio right after core reset");
      repeat (2) @(posedge clk_apb);
      expect_read(12'h01C, 32'd0, 1'b0, "tiles after core reset");
      expect_settled(13'h480, 12'(100 + offset), 4'(offset), 12'd3840, $sformatf("core reset at %0d", offset));
    end

    // APB reset placed at every cycle of a settings transfer
    for (int offset = 0; offset < 24; offset++) begin
      apb_write(12'h010, 32'(1000 + offset));
      repeat (offset) @(posedge clk_core);
      rst_apb_n = 1'b0;
      #(reset_ns);
      if (settings_valid) begin
        $display("apb reset at %0d: core keeps settings while the APB side is in reset", offset);
        errors++;
      end
      rst_apb_n = 1'b1;
      expect_read(12'h010, 32'd3840, 1'b0, "knee right after apb reset");
      expect_settled(13'h100, 12'd64, 4'd2, 12'd3840, $sformatf("apb reset at %0d", offset));
      rst_apb_n = 1'b0;
      #(reset_ns);
      rst_apb_n = 1'b1;
      apb_write(12'h010, 32'd3000);
      expect_read(12'h010, 32'd3000, 1'b0, "knee written right after apb reset");
      expect_settled(13'h100, 12'd64, 4'd2, 12'd3000, "write right after apb reset");
      apb_write(12'h010, 32'd3840);
      apb_write(12'h008, 32'h0000_0480);
      expect_settled(13'h480, 12'd64, 4'd2, 12'd3840, "ratio after apb reset");
    end

    // Core reset placed at every cycle of an event transfer
    for (int offset = 0; offset < 24; offset++) begin
      send_beat(32'h0080_0000 | 32'(offset));
      repeat (offset) @(posedge clk_core);
      rst_core_n = 1'b0;
      #(reset_ns);
      rst_core_n = 1'b1;
      repeat (4) @(posedge clk_apb);
      send_beat(32'h0020_0100 | 32'(offset));
      repeat (20) @(posedge clk_apb);
      expect_read(12'h01C, 32'd1, 1'b0, $sformatf("tiles after event reset at %0d", offset));
      expect_read(12'h020, 32'h0020_0100 | 32'(offset), 1'b0, "last after event reset");
      expect_read(12'h018, 32'h0000_0001, 1'b0, "sticky after event reset");
    end

    // APB reset placed at every cycle of an event transfer
    for (int offset = 0; offset < 24; offset++) begin
      send_beat(32'h0000_0200 | 32'(offset));
      repeat (offset) @(posedge clk_core);
      rst_apb_n = 1'b0;
      #(reset_ns);
      rst_apb_n = 1'b1;
      repeat (20) @(posedge clk_apb);
      expect_read(12'h020, 32'h0000_0200 | 32'(offset), 1'b0, $sformatf("last after apb reset at %0d", offset));
    end

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
