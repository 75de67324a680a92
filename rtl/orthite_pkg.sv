// ------------------------------------------------------------------
// orthite_pkg.sv  Shared constants, types and address maps
// ------------------------------------------------------------------

package orthite_pkg;

  // ----------------------------------------------------------------
  // Window and tile
  // ----------------------------------------------------------------

  localparam int WINDOW_SIZE = 40;
  localparam int TILE_SIZE   = 32;
  localparam int TILE_MARGIN = 4;

  localparam logic BUFFER_A = 1'b0;
  localparam logic BUFFER_B = 1'b1;

  // ----------------------------------------------------------------
  // FFT engine
  // ----------------------------------------------------------------

  // Cycles from the first sample of a frame at the engine input to the
  // first sample of that frame at its output
  localparam int FFT_LATENCY   = 44;
  localparam int FFT_TAG_WIDTH = 8;

  // Pass pacing
  // A pass takes 1,024 samples plus 64 cycles of drain and turnaround.
  // Admission opens 480 cycles before the engine can take a row pass,
  // 448 for the window rows ahead of the reader and one more frame slot
  // for the reader's own look-ahead, so the last row never stalls it.
  localparam int PASS_CYCLES = 1088;
  localparam int ADMIT_LEAD  = 480;

  typedef enum logic [1:0] {
    SOURCE_ROWS      = 2'd0,
    SOURCE_TRANSPOSE = 2'd1,
    SOURCE_CROSS     = 2'd2
  } engine_source_t;

  typedef enum logic [1:0] {
    PASS_ROWS            = 2'd0,
    PASS_COLUMNS         = 2'd1,
    PASS_INVERSE_ROWS    = 2'd2,
    PASS_INVERSE_COLUMNS = 2'd3
  } pass_t;

  // ----------------------------------------------------------------
  // Per-tile settings tag
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [12:0] ratio;
    logic [11:0] ghost_thr;
    logic [3:0]  ghost_shift;
    logic [11:0] sat_knee;
    logic        short_window;
    logic        surplus;
  } tile_tag_t;

  // ----------------------------------------------------------------
  // Status beat
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [7:0] sequence_number;
    logic       no_peak;
    logic       surplus;
    logic       short_window;
    logic       ghosted;
    logic [9:0] sy;
    logic [9:0] sx;
  } status_t;

  // ----------------------------------------------------------------
  // Settings and register map
  // ----------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4F48_5231;
  localparam logic [12:0] RATIO_RESET       = 13'h0100;
  localparam logic [12:0] RATIO_MIN         = 13'h0100;
  localparam logic [12:0] RATIO_MAX         = 13'h1000;
  localparam logic [11:0] GHOST_THR_RESET   = 12'd64;
  localparam logic [3:0]  GHOST_SHIFT_RESET = 4'd2;
  localparam logic [11:0] SAT_KNEE_RESET    = 12'd3840;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_RATIO  = 12'h008;
  localparam logic [11:0] ADDR_GHOST  = 12'h00C;
  localparam logic [11:0] ADDR_SAT    = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_STICKY = 12'h018;
  localparam logic [11:0] ADDR_TILES  = 12'h01C;
  localparam logic [11:0] ADDR_LAST   = 12'h020;

  // Settings as they cross to the core: enable, ratio, ghost, knee
  typedef struct packed {
    logic        enable;
    logic [12:0] ratio;
    logic [11:0] ghost_thr;
    logic [3:0]  ghost_shift;
    logic [11:0] sat_knee;
  } settings_t;

  // ----------------------------------------------------------------
  // Spectra bank map
  // ----------------------------------------------------------------

  // Z[ky][kx] and Z[-ky][-kx] always land in different banks, apart from
  // the four self-conjugate points.
  function automatic logic spectra_bank(input logic [4:0] ky, input logic [4:0] kx);
    if (kx[3:0] != 4'd0) begin
      spectra_bank = kx[4];
    end else begin
      spectra_bank = ky[4];
    end
  endfunction

  function automatic logic [8:0] spectra_word(input logic [4:0] ky, input logic [4:0] kx);
    logic bank;
    logic flip;
    bank = spectra_bank(ky, kx);
    flip = (kx == 5'd16 && bank == 1'b0) || (kx == 5'd0 && bank == 1'b1);
    spectra_word = {ky ^ {flip, 4'd0}, kx[3:0]};
  endfunction

endpackage
