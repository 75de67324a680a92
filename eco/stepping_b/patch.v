// ------------------------------------------------------------------
// patch.v  Logic added by the stepping B metal ECO
// ------------------------------------------------------------------

// Inputs named *_a are the base's next-state nets of the changed
// registers; outputs named *_b replace them at the registers' D pins.
module orthite_stepping_b_patch (
  input  wire [11:0] long_pixel,
  input  wire [4:0]  sat_next_a,
  output wire [4:0]  sat_next_b,
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_pwrite,
  input  wire [1:0]  rdata_next_a,
  output wire [1:0]  rdata_next_b
);

  wire clipped;
  wire id_read;

  // Clipped long pixel
  assign clipped = &long_pixel;

  assign sat_next_b = clipped ? 5'd16 : sat_next_a;

  // ID read: bits 1 and 0 of 0x4F485231 become those of 0x4F485232
  assign id_read = apb_psel & ~apb_pwrite & ~(|apb_paddr);

  assign rdata_next_b = {rdata_next_a[1] | id_read, rdata_next_a[0] & ~id_read};

endmodule
