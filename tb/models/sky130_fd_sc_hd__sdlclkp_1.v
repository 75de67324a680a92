// ------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_1.v  Simulation model of the clock gate cell
// ------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // Enable latch, transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
