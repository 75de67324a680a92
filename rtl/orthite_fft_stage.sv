// ------------------------------------------------------------------
// orthite_fft_stage.sv  Delay-feedback butterfly stage of the FFT
// ------------------------------------------------------------------

module orthite_fft_stage #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    second_half,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  logic signed [WIDTH-1:0] delay_re [DEPTH];
  logic signed [WIDTH-1:0] delay_im [DEPTH];
  logic signed [WIDTH-1:0] early_re;
  logic signed [WIDTH-1:0] early_im;
  logic signed [WIDTH:0]   late_re;
  logic signed [WIDTH:0]   late_im;
  logic signed [WIDTH+1:0] sum_full_re;
  logic signed [WIDTH+1:0] sum_full_im;
  logic signed [WIDTH+1:0] difference_full_re;
  logic signed [WIDTH+1:0] difference_full_im;

  assign early_re = delay_re[DEPTH-1];
  assign early_im = delay_im[DEPTH-1];

  // -j on the later sample
  assign late_re = rotate ? (WIDTH+1)'(in_im) : (WIDTH+1)'(in_re);
  assign late_im = rotate ? -(WIDTH+1)'(in_re) : (WIDTH+1)'(in_im);

  // Halve and round half up
  assign sum_full_re        = (WIDTH+2)'(early_re) + (WIDTH+2)'(late_re) + (WIDTH+2)'(1);
  assign sum_full_im        = (WIDTH+2)'(early_im) + (WIDTH+2)'(late_im) + (WIDTH+2)'(1);
  assign difference_full_re = (WIDTH+2)'(early_re) - (WIDTH+2)'(late_re) + (WIDTH+2)'(1);
  assign difference_full_im = (WIDTH+2)'(early_im) - (WIDTH+2)'(late_im) + (WIDTH+2)'(1);

  // Feedback delay line
  always_ff @(posedge clk) begin
    if (second_half) begin
      delay_re[0] <= difference_full_re[WIDTH:1];
      delay_im[0] <= difference_full_im[WIDTH:1];
    end else begin
      delay_re[0] <= in_re;
      delay_im[0] <= in_im;
    end
    for (int i = 1; i < DEPTH; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= sum_full_re[WIDTH:1];
      out_im <= sum_full_im[WIDTH:1];
    end else begin
      out_re <= early_re;
      out_im <= early_im;
    end
  end

endmodule
