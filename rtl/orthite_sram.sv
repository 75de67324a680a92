// ------------------------------------------------------------------
// orthite_sram.sv  512x32 1RW+1R macro with registered read data
// ------------------------------------------------------------------

module orthite_sram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        csb0;
  logic        web0;
  logic        csb1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_issued;
  logic        p1_read_issued;
  logic        p0_capture_clk;
  logic        p1_capture_clk;

  // Chip selects
  // Both selects are held inactive in scan mode so that shift patterns
  // never write or read the array.
  assign csb0 = ~(p0_en & ~scan_mode);
  assign web0 = ~p0_we;
  assign csb1 = ~(p1_en & ~scan_mode);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // Read tracking
  always_ff @(posedge clk) begin
    p0_read_issued <= p0_en & ~p0_we & ~scan_mode;
    p1_read_issued <= p1_en & ~scan_mode;
  end

  // Read data capture
  // The capture registers run on gated clocks rather than a load enable,
  // so that nothing sits between the macro pins and the flops. The data
  // holds until the next read of the same port.
  orthite_clock_gate u_p0_capture_gate (
    .clk     (clk),
    .enable  (p0_read_issued),
    .scan_en (scan_mode),
    .gclk    (p0_capture_clk)
  );

  orthite_clock_gate u_p1_capture_gate (
    .clk     (clk),
    .enable  (p1_read_issued),
    .scan_en (scan_mode),
    .gclk    (p1_capture_clk)
  );

  always_ff @(posedge p0_capture_clk) begin
    p0_rdata <= dout0;
  end

  always_ff @(posedge p1_capture_clk) begin
    p1_rdata <= dout1;
  end

endmodule
