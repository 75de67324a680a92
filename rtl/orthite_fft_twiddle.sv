// ------------------------------------------------------------------
// orthite_fft_twiddle.sv  Pipelined twiddle multiplier of the FFT
// ------------------------------------------------------------------

module orthite_fft_twiddle #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic [4:0]              next_position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // ----------------------------------------------------------------
  // Twiddle table
  // ----------------------------------------------------------------

  // sin(k*pi/16) for k = 0..8, scaled by 2^30
  function automatic longint quarter_sine(input int k);
    case (k)
      0:       quarter_sine = 64'd0;
      1:       quarter_sine = 64'd209476638;
      2:       quarter_sine = 64'd410903207;
      3:       quarter_sine = 64'd596538995;
      4:       quarter_sine = 64'd759250125;
      5:       quarter_sine = 64'd892783698;
      6:       quarter_sine = 64'd992008094;
      7:       quarter_sine = 64'd1053110176;
      default: quarter_sine = 64'd1073741824;
    endcase
  endfunction

  // 2^30 value rounded to WIDTH-2 fraction bits
  function automatic logic signed [WIDTH-1:0] scaled(input longint fine);
    longint magnitude;
    magnitude = fine < 0 ? -fine : fine;
    magnitude = (magnitude + (64'd1 << (29 - (WIDTH - 2)))) >>> (30 - (WIDTH - 2));
    scaled = WIDTH'(fine < 0 ? -magnitude : magnitude);
  endfunction

  function automatic longint fine_cosine(input int exponent);
    int step;
    step = exponent % 8;
    case (exponent / 8)
      0:       fine_cosine = quarter_sine(8 - step);
      1:       fine_cosine = -quarter_sine(step);
      2:       fine_cosine = -quarter_sine(8 - step);
      default: fine_cosine = quarter_sine(step);
    endcase
  endfunction

  function automatic longint fine_sine(input int exponent);
    int step;
    step = exponent % 8;
    case (exponent / 8)
      0:       fine_sine = quarter_sine(step);
      1:       fine_sine = quarter_sine(8 - step);
      2:       fine_sine = -quarter_sine(step);
      default: fine_sine = -quarter_sine(8 - step);
    endcase
  endfunction

  // Exponent of W32 at each position of the reordered frame
  function automatic int exponent_at(input int position);
    exponent_at = (position % 8) * (((position / 8) % 2) * 2 + (position / 16));
  endfunction

  logic signed [WIDTH-1:0] cosine_table [32];
  logic signed [WIDTH-1:0] sine_table   [32];

  for (genvar p = 0; p < 32; p++) begin : g_table
    assign cosine_table[p] = scaled(fine_cosine(exponent_at(p)));
    assign sine_table[p]   = scaled(fine_sine(exponent_at(p)));
  end

  logic signed [WIDTH-1:0] cosine;
  logic signed [WIDTH-1:0] sine;

  always_ff @(posedge clk) begin
    cosine <= cosine_table[next_position];
    sine   <= sine_table[next_position];
  end

  // ----------------------------------------------------------------
  // Products by coefficient slice
  // ----------------------------------------------------------------

  // Each coefficient is cut into four slices of four bits, so one stage
  // adds only eight partial products. The top slice keeps the sign and
  // holds one to four bits for WIDTH 13 to 16.
  localparam int SLICES        = 4;
  localparam int SLICE_PRODUCT = WIDTH + 6;

  logic signed [4:0]               cosine_slice [SLICES];
  logic signed [4:0]               sine_slice   [SLICES];
  logic signed [SLICE_PRODUCT-1:0] slice_re     [SLICES];
  logic signed [SLICE_PRODUCT-1:0] slice_im     [SLICES];

  for (genvar k = 0; k < SLICES - 1; k++) begin : g_slice
    assign cosine_slice[k] = {1'b0, cosine[4*k +: 4]};
    assign sine_slice[k]   = {1'b0, sine[4*k +: 4]};
  end
  assign cosine_slice[SLICES-1] = 5'(cosine >>> 12);
  assign sine_slice[SLICES-1]   = 5'(sine >>> 12);

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      slice_re[k] <= in_re * cosine_slice[k] + in_im * sine_slice[k];
      slice_im[k] <= in_im * cosine_slice[k] - in_re * sine_slice[k];
    end
  end

  // ----------------------------------------------------------------
  // Partial sums and rounding
  // ----------------------------------------------------------------

  localparam int PAIR_BITS = SLICE_PRODUCT + 4;
  localparam int FULL_BITS = 2 * WIDTH + 2;

  localparam logic signed [FULL_BITS-1:0] HALF = FULL_BITS'(1) <<< (WIDTH - 3);

  logic signed [PAIR_BITS-1:0] low_re;
  logic signed [PAIR_BITS-1:0] low_im;
  logic signed [PAIR_BITS-1:0] high_re;
  logic signed [PAIR_BITS-1:0] high_im;
  logic signed [FULL_BITS-1:0] full_re;
  logic signed [FULL_BITS-1:0] full_im;

  always_ff @(posedge clk) begin
    low_re  <= PAIR_BITS'(slice_re[0]) + (PAIR_BITS'(slice_re[1]) <<< 4);
    low_im  <= PAIR_BITS'(slice_im[0]) + (PAIR_BITS'(slice_im[1]) <<< 4);
    high_re <= PAIR_BITS'(slice_re[2]) + (PAIR_BITS'(slice_re[3]) <<< 4);
    high_im <= PAIR_BITS'(slice_im[2]) + (PAIR_BITS'(slice_im[3]) <<< 4);
  end

  assign full_re = FULL_BITS'(low_re) + (FULL_BITS'(high_re) <<< 8) + HALF;
  assign full_im = FULL_BITS'(low_im) + (FULL_BITS'(high_im) <<< 8) + HALF;

  always_ff @(posedge clk) begin
    out_re <= full_re[WIDTH-2 +: WIDTH];
    out_im <= full_im[WIDTH-2 +: WIDTH];
  end

endmodule
