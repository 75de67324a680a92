// ------------------------------------------------------------------
// orthite_fft.sv  32-point radix-2^2 FFT pipeline
// ------------------------------------------------------------------

module orthite_fft #(
  parameter int WIDTH = 16,
  parameter int TAG_W = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [3:0]              in_shift,
  input  logic                    in_inverse,
  input  logic [TAG_W-1:0]        in_tag,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic [4:0]              out_index,
  output logic [TAG_W-1:0]        out_tag,
  output logic                    busy
);

  // ----------------------------------------------------------------
  // Pipeline schedule
  // ----------------------------------------------------------------

  // Cycle, counted from the first sample of a frame at the input, at
  // which that frame's first sample reaches each step. A delay-feedback
  // stage of depth D adds D + 1. LATENCY is the cycle of the first
  // sample at the output ports.
  localparam int STAGE1_AT   = 1;
  localparam int STAGE2_AT   = STAGE1_AT + 17;
  localparam int TWIDDLE_AT  = STAGE2_AT + 9;
  localparam int STAGE3_AT   = TWIDDLE_AT + 3;
  localparam int STAGE4_AT   = STAGE3_AT + 5;
  localparam int TWIDDLE8_AT = STAGE4_AT + 3;
  localparam int STAGE5_AT   = TWIDDLE8_AT + 3;
  localparam int LATENCY     = STAGE5_AT + 3;

  if (WIDTH < 13 || WIDTH > 16) begin : g_width_check
    $error("orthite_fft: WIDTH must lie between 13 and 16");
  end

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    bit_reverse = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ----------------------------------------------------------------
  // Frame phase
  // ----------------------------------------------------------------

  logic [4:0] phase;
  logic       frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign frame_start = (phase == 5'd0);
  assign in_ready    = enable && frame_start;

  // ----------------------------------------------------------------
  // Frame records
  // ----------------------------------------------------------------

  // in_shift, in_inverse and in_tag are taken at the frame start only
  logic [3:0] frame_shift;
  logic       frame_inverse;
  logic [3:0] shift_now;
  logic       inverse_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_shift   <= 4'd0;
      frame_inverse <= 1'b0;
    end else if (frame_start) begin
      frame_shift   <= in_shift;
      frame_inverse <= in_inverse;
    end
  end

  assign shift_now   = frame_start ? in_shift : frame_shift;
  assign inverse_now = frame_start ? in_inverse : frame_inverse;

  // Two slots hold the valid flag, direction and tag of the frames in
  // flight. A slot is written at every frame start and read when that
  // frame reaches the output.
  logic             slot_valid   [2];
  logic             slot_inverse [2];
  logic [TAG_W-1:0] slot_tag     [2];
  logic             write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_valid[s]   <= 1'b0;
        slot_inverse[s] <= 1'b0;
        slot_tag[s]     <= '0;
      end
    end else if (frame_start) begin
      write_slot               <= !write_slot;
      slot_valid[write_slot]   <= in_valid && enable;
      slot_inverse[write_slot] <= in_inverse;
      slot_tag[write_slot]     <= in_tag;
    end
  end

  // ----------------------------------------------------------------
  // Input scaling and conjugate
  // ----------------------------------------------------------------

  logic signed [WIDTH-1:0] shifted_re;
  logic signed [WIDTH-1:0] shifted_im;
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;

  assign shifted_re = in_re <<< shift_now;
  assign shifted_im = in_im <<< shift_now;

  always_ff @(posedge clk) begin
    input_re <= shifted_re;
    input_im <= inverse_now ? -shifted_im : shifted_im;
  end

  // ----------------------------------------------------------------
  // Butterfly stages and twiddles
  // ----------------------------------------------------------------

  logic [4:0] stage1_position;
  logic [4:0] stage2_position;
  logic [4:0] twiddle_position;
  logic [4:0] stage3_position;
  logic [4:0] stage4_position;
  logic [4:0] twiddle8_position;
  logic [4:0] stage5_position;
  logic [4:0] output_position;

  assign stage1_position   = phase - 5'(STAGE1_AT);
  assign stage2_position   = phase - 5'(STAGE2_AT);
  assign twiddle_position  = phase - 5'(TWIDDLE_AT - 1);
  assign stage3_position   = phase - 5'(STAGE3_AT);
  assign stage4_position   = phase - 5'(STAGE4_AT);
  assign twiddle8_position = phase - 5'(TWIDDLE8_AT);
  assign stage5_position   = phase - 5'(STAGE5_AT);
  assign output_position   = phase - 5'(LATENCY - 1);

  logic signed [WIDTH-1:0] stage1_re;
  logic signed [WIDTH-1:0] stage1_im;
  logic signed [WIDTH-1:0] stage2_re;
  logic signed [WIDTH-1:0] stage2_im;
  logic signed [WIDTH-1:0] twiddle_re;
  logic signed [WIDTH-1:0] twiddle_im;
  logic signed [WIDTH-1:0] stage3_re;
  logic signed [WIDTH-1:0] stage3_im;
  logic signed [WIDTH-1:0] stage4_re;
  logic signed [WIDTH-1:0] stage4_im;
  logic signed [WIDTH-1:0] twiddle8_re;
  logic signed [WIDTH-1:0] twiddle8_im;
  logic signed [WIDTH-1:0] stage5_re;
  logic signed [WIDTH-1:0] stage5_im;

  orthite_fft_stage #(
    .WIDTH (WIDTH),
    .DEPTH (16)
  ) u_stage1 (
    .clk         (clk),
    .second_half (stage1_position[4]),
    .rotate      (1'b0),
    .in_re       (input_re),
    .in_im       (input_im),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  orthite_fft_stage #(
    .WIDTH (WIDTH),
    .DEPTH (8)
  ) u_stage2 (
    .clk         (clk),
    .second_half (stage2_position[3]),
    .rotate      (stage2_position[4]),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  orthite_fft_twiddle #(
    .WIDTH (WIDTH)
  ) u_twiddle (
    .clk           (clk),
    .next_position (twiddle_position),
    .in_re         (stage2_re),
    .in_im         (stage2_im),
    .out_re        (twiddle_re),
    .out_im        (twiddle_im)
  );

  orthite_fft_stage #(
    .WIDTH (WIDTH),
    .DEPTH (4)
  ) u_stage3 (
    .clk         (clk),
    .second_half (stage3_position[2]),
    .rotate      (1'b0),
    .in_re       (twiddle_re),
    .in_im       (twiddle_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  orthite_fft_stage #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_stage4 (
    .clk         (clk),
    .second_half (stage4_position[1]),
    .rotate      (stage4_position[2]),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  orthite_fft_twiddle8 #(
    .WIDTH (WIDTH)
  ) u_twiddle8 (
    .clk      (clk),
    .position (twiddle8_position),
    .in_re    (stage4_re),
    .in_im    (stage4_im),
    .out_re   (twiddle8_re),
    .out_im   (twiddle8_im)
  );

  orthite_fft_stage #(
    .WIDTH (WIDTH),
    .DEPTH (1)
  ) u_stage5 (
    .clk         (clk),
    .second_half (stage5_position[0]),
    .rotate      (1'b0),
    .in_re       (twiddle8_re),
    .in_im       (twiddle8_im),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  // ----------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------

  logic output_start;
  logic output_inverse;
  logic inverse_out_now;

  // Exactly one frame start has passed since the frame now reaching the
  // output was recorded, so write_slot points at its slot again. This
  // holds for a LATENCY of 33 to 64 cycles.

  assign output_start    = (output_position == 5'd0);
  assign inverse_out_now = output_start ? slot_inverse[write_slot] : output_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_tag        <= '0;
      out_index      <= 5'd0;
      output_inverse <= 1'b0;
    end else begin
      if (output_start) begin
        out_valid      <= slot_valid[write_slot];
        out_tag        <= slot_tag[write_slot];
        output_inverse <= slot_inverse[write_slot];
      end
      out_index <= bit_reverse(output_position);
    end
  end

  always_ff @(posedge clk) begin
    out_re <= stage5_re;
    out_im <= inverse_out_now ? -stage5_im : stage5_im;
  end

  assign busy = slot_valid[0] || slot_valid[1] || out_valid;

endmodule
