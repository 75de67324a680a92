// ------------------------------------------------------------------
// orthite_fft_twiddle8.sv  Eighth-turn twiddle rotator of the FFT
// ------------------------------------------------------------------

module orthite_fft_twiddle8 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic [4:0]              position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // round(2^(WIDTH-2) * cos(pi/4)) from its value scaled by 2^30
  localparam longint ROOT_HALF_FINE   = 64'd759250125;
  localparam int     COEFFICIENT      = int'((ROOT_HALF_FINE + (64'd1 << (31 - WIDTH))) >> (32 - WIDTH));
  localparam int     LOW_BITS         = 7;
  localparam int     COEFFICIENT_LOW  = COEFFICIENT % (1 << LOW_BITS);
  localparam int     COEFFICIENT_HIGH = COEFFICIENT >> LOW_BITS;

  // ----------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------

  // Rotation by W8^e with e = {position[1], position[2]} on odd positions.
  // Steps 0 and 2 (1 and -j) are exact and bypass the product.
  logic [1:0] step;

  assign step = position[0] ? {position[1], position[2]} : 2'd0;

  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic                  multiply;

  always_ff @(posedge clk) begin
    case (step)
      2'd0: begin
        operand_re <= (WIDTH+1)'(in_re);
        operand_im <= (WIDTH+1)'(in_im);
      end
      2'd1: begin
        operand_re <= in_re + in_im;
        operand_im <= in_im - in_re;
      end
      2'd2: begin
        operand_re <= (WIDTH+1)'(in_im);
        operand_im <= -(WIDTH+1)'(in_re);
      end
      default: begin
        operand_re <= in_im - in_re;
        operand_im <= -in_re - in_im;
      end
    endcase
    multiply <= step[0];
  end

  // ----------------------------------------------------------------
  // Constant products
  // ----------------------------------------------------------------

  localparam int PRODUCT_BITS = 2 * WIDTH + 2;

  logic signed [PRODUCT_BITS-1:0] low_re;
  logic signed [PRODUCT_BITS-1:0] low_im;
  logic signed [PRODUCT_BITS-1:0] high_re;
  logic signed [PRODUCT_BITS-1:0] high_im;
  logic signed [WIDTH:0]          bypass_re;
  logic signed [WIDTH:0]          bypass_im;
  logic                           multiply_late;

  always_ff @(posedge clk) begin
    low_re        <= operand_re * PRODUCT_BITS'(COEFFICIENT_LOW);
    low_im        <= operand_im * PRODUCT_BITS'(COEFFICIENT_LOW);
    high_re       <= operand_re * PRODUCT_BITS'(COEFFICIENT_HIGH);
    high_im       <= operand_im * PRODUCT_BITS'(COEFFICIENT_HIGH);
    bypass_re     <= operand_re;
    bypass_im     <= operand_im;
    multiply_late <= multiply;
  end

  // ----------------------------------------------------------------
  // Rounding
  // ----------------------------------------------------------------

  localparam logic signed [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(1) <<< (WIDTH - 3);

  logic signed [PRODUCT_BITS-1:0] full_re;
  logic signed [PRODUCT_BITS-1:0] full_im;

  assign full_re = (high_re <<< LOW_BITS) + low_re + HALF;
  assign full_im = (high_im <<< LOW_BITS) + low_im + HALF;

  always_ff @(posedge clk) begin
    if (multiply_late) begin
      out_re <= full_re[WIDTH-2 +: WIDTH];
      out_im <= full_im[WIDTH-2 +: WIDTH];
    end else begin
      out_re <= WIDTH'(bypass_re);
      out_im <= WIDTH'(bypass_im);
    end
  end

endmodule
