// ------------------------------------------------------------------
// orthite_reset_sync.sv  Reset with asynchronous assert, synchronous release
// ------------------------------------------------------------------

module orthite_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Test bypass
  // In scan mode the reset pin drives the domain directly, so the tester
  // controls every asynchronous reset.
  assign rst_sync_n = scan_mode ? rst_n : sync_stage2;

endmodule
