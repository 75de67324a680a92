// ------------------------------------------------------------------
// orthite_peak.sv  Correlation peak search and sub-pixel fit
// ------------------------------------------------------------------

module orthite_peak
  import orthite_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_value,
  input  logic [4:0]              in_y,
  input  logic [4:0]              in_x,

  input  logic                    start_fit,
  output logic                    busy,
  output logic                    done,

  output logic                    rd_bank0_en,
  output logic [8:0]              rd_bank0_addr,
  input  logic [31:0]             rd_bank0_data,
  output logic                    rd_bank1_en,
  output logic [8:0]              rd_bank1_addr,
  input  logic [31:0]             rd_bank1_data,

  output logic signed [9:0]       sx,
  output logic signed [9:0]       sy,
  output logic                    ghosted,
  output logic                    no_peak
);

  localparam int DIFF_W = WIDTH + 2;
  localparam int DIV_W  = WIDTH + 6;

  localparam logic signed [WIDTH-1:0] LOWEST = {1'b1, {(WIDTH-1){1'b0}}};

  localparam logic [4:0] STEP_SNAPSHOT   = 5'd1;
  localparam logic [4:0] STEP_READ       = 5'd2;
  localparam logic [4:0] STEP_CAPTURE    = 5'd5;
  localparam logic [4:0] STEP_DIFFERENCE = 5'd9;
  localparam logic [4:0] STEP_MAGNITUDE  = 5'd10;
  localparam logic [4:0] STEP_DIVIDE     = 5'd11;
  localparam logic [4:0] STEP_OFFSET     = 5'd15;
  localparam logic [4:0] STEP_RESULT     = 5'd16;

  logic                    sample_valid;
  logic signed [WIDTH-1:0] sample_value;
  logic [9:0]              sample_index;
  logic signed [WIDTH-1:0] best_value;
  logic [9:0]              best_index;
  logic                    sample_wins;

  logic                    fitting;
  logic [4:0]              fit_step;
  logic                    reading;
  logic                    capturing;
  logic                    dividing;
  logic [1:0]              read_side;
  logic [1:0]              capture_side;
  logic [1:0]              divide_bit;

  logic [4:0]              peak_x;
  logic [4:0]              peak_y;
  logic signed [WIDTH-1:0] peak_value;
  logic [9:0]              read_point;
  logic                    read_bank;
  logic [8:0]              read_word;
  logic [9:0]              capture_point;
  logic signed [WIDTH-1:0] capture_value;
  logic signed [WIDTH-1:0] side_value [4];

  logic signed [DIFF_W-1:0] num_x;
  logic signed [DIFF_W-1:0] num_y;
  logic signed [DIFF_W-1:0] den_x;
  logic signed [DIFF_W-1:0] den_y;
  logic [DIFF_W-1:0]        num_x_mag;
  logic [DIFF_W-1:0]        num_y_mag;
  logic [DIFF_W-1:0]        den_x_mag;
  logic [DIFF_W-1:0]        den_y_mag;

  logic                     negative_x;
  logic                     negative_y;
  logic                     flat_x;
  logic                     flat_y;
  logic [DIV_W-1:0]         remainder_x;
  logic [DIV_W-1:0]         remainder_y;
  logic [DIV_W-1:0]         divisor_x;
  logic [DIV_W-1:0]         divisor_y;
  logic [DIV_W:0]           trial_x;
  logic [DIV_W:0]           trial_y;
  logic [3:0]               quotient_x;
  logic [3:0]               quotient_y;

  logic signed [4:0]        fraction_x;
  logic signed [4:0]        fraction_y;
  logic signed [9:0]        offset_x;
  logic signed [9:0]        offset_y;
  logic                     no_peak_fit;

  // ----------------------------------------------------------------
  // Running maximum
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_value <= in_value;
    sample_index <= {in_y, in_x};
  end

  // Samples arrive column by column with rows in bit-reversed order, so a
  // tie is settled on the raster index rather than on arrival.
  assign sample_wins = (sample_value > best_value) || ((sample_value == best_value) && (sample_index < best_index));

  // Starting from the lowest value at the last index lets the first sample
  // win without a separate empty flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= LOWEST;
      best_index <= '1;
    end else if (fitting && fit_step == STEP_SNAPSHOT) begin
      best_value <= LOWEST;
      best_index <= '1;
    end else if (sample_valid && sample_wins) begin
      best_value <= sample_value;
      best_index <= sample_index;
    end
  end

  // ----------------------------------------------------------------
  // Fit sequence
  // ----------------------------------------------------------------

  // Step 0 lets the last stream sample reach the running maximum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitting  <= 1'b0;
      fit_step <= '0;
    end else if (start_fit) begin
      fitting  <= 1'b1;
      fit_step <= '0;
    end else if (fitting) begin
      fitting  <= (fit_step != STEP_RESULT);
      fit_step <= fit_step + 5'd1;
    end
  end

  assign reading      = fitting && fit_step >= STEP_READ && fit_step < STEP_READ + 5'd4;
  assign capturing    = fitting && fit_step >= STEP_CAPTURE && fit_step < STEP_CAPTURE + 5'd4;
  assign dividing     = fitting && fit_step >= STEP_DIVIDE && fit_step < STEP_DIVIDE + 5'd4;
  assign read_side    = 2'(fit_step - STEP_READ);
  assign capture_side = 2'(fit_step - STEP_CAPTURE);
  assign divide_bit   = 2'(STEP_DIVIDE + 5'd3 - fit_step);

  always_ff @(posedge clk) begin
    if (fitting && fit_step == STEP_SNAPSHOT) begin
      peak_x     <= best_index[4:0];
      peak_y     <= best_index[9:5];
      peak_value <= best_value;
    end
  end

  // ----------------------------------------------------------------
  // Neighbour reads
  // ----------------------------------------------------------------

  // Sides in order: x - 1, x + 1, y - 1, y + 1, all modulo 32
  function automatic logic [9:0] side_point(input logic [1:0] side, input logic [4:0] x, input logic [4:0] y);
    case (side)
      2'd0:    side_point = {y, x - 5'd1};
      2'd1:    side_point = {y, x + 5'd1};
      2'd2:    side_point = {y - 5'd1, x};
      default: side_point = {y + 5'd1, x};
    endcase
  endfunction

  assign read_point = side_point(read_side, peak_x, peak_y);
  assign read_bank  = spectra_bank(read_point[9:5], read_point[4:0]);
  assign read_word  = spectra_word(read_point[9:5], read_point[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank0_en   <= 1'b0;
      rd_bank1_en   <= 1'b0;
      rd_bank0_addr <= '0;
      rd_bank1_addr <= '0;
    end else begin
      rd_bank0_en <= reading && !read_bank;
      rd_bank1_en <= reading && read_bank;
      if (reading) begin
        rd_bank0_addr <= read_word;
        rd_bank1_addr <= read_word;
      end
    end
  end

  // Data of a read issued at step s is taken at step s + 3.
  assign capture_point = side_point(capture_side, peak_x, peak_y);
  assign capture_value = spectra_bank(capture_point[9:5], capture_point[4:0]) ? $signed(rd_bank1_data[WIDTH-1:0]) : $signed(rd_bank0_data[WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (capturing) begin
      side_value[capture_side] <= capture_value;
    end
  end

  // ----------------------------------------------------------------
  // Parabolic fit
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (fitting && fit_step == STEP_DIFFERENCE) begin
      num_x <= DIFF_W'(side_value[0]) - DIFF_W'(side_value[1]);
      num_y <= DIFF_W'(side_value[2]) - DIFF_W'(side_value[3]);
      den_x <= DIFF_W'(side_value[0]) + DIFF_W'(side_value[1]) - (DIFF_W'(peak_value) <<< 1);
      den_y <= DIFF_W'(side_value[2]) + DIFF_W'(side_value[3]) - (DIFF_W'(peak_value) <<< 1);
    end
  end

  assign num_x_mag = num_x[DIFF_W-1] ? DIFF_W'(-num_x) : DIFF_W'(num_x);
  assign num_y_mag = num_y[DIFF_W-1] ? DIFF_W'(-num_y) : DIFF_W'(num_y);
  assign den_x_mag = den_x[DIFF_W-1] ? DIFF_W'(-den_x) : DIFF_W'(den_x);
  assign den_y_mag = den_y[DIFF_W-1] ? DIFF_W'(-den_y) : DIFF_W'(den_y);

  // Quotient floor((16|num| + |den|) / (2|den|)), at most 8 because the
  // centre is the maximum, found by restoring division in four steps
  assign trial_x = {1'b0, remainder_x} - {1'b0, divisor_x << divide_bit};
  assign trial_y = {1'b0, remainder_y} - {1'b0, divisor_y << divide_bit};

  always_ff @(posedge clk) begin
    if (fitting && fit_step == STEP_MAGNITUDE) begin
      negative_x  <= (num_x != '0) && (num_x[DIFF_W-1] != den_x[DIFF_W-1]);
      negative_y  <= (num_y != '0) && (num_y[DIFF_W-1] != den_y[DIFF_W-1]);
      flat_x      <= (den_x == '0);
      flat_y      <= (den_y == '0);
      remainder_x <= (DIV_W'(num_x_mag) << 4) + DIV_W'(den_x_mag);
      remainder_y <= (DIV_W'(num_y_mag) << 4) + DIV_W'(den_y_mag);
      divisor_x   <= DIV_W'(den_x_mag) << 1;
      divisor_y   <= DIV_W'(den_y_mag) << 1;
      quotient_x  <= '0;
      quotient_y  <= '0;
    end else if (dividing) begin
      if (!trial_x[DIV_W]) begin
        remainder_x            <= trial_x[DIV_W-1:0];
        quotient_x[divide_bit] <= 1'b1;
      end
      if (!trial_y[DIV_W]) begin
        remainder_y            <= trial_y[DIV_W-1:0];
        quotient_y[divide_bit] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Shift of the alternate image
  // ----------------------------------------------------------------

  always_comb begin
    if (flat_x) begin
      fraction_x = '0;
    end else if (negative_x) begin
      fraction_x = -$signed({1'b0, quotient_x});
    end else begin
      fraction_x = $signed({1'b0, quotient_x});
    end
    if (flat_y) begin
      fraction_y = '0;
    end else if (negative_y) begin
      fraction_y = -$signed({1'b0, quotient_y});
    end else begin
      fraction_y = $signed({1'b0, quotient_y});
    end
  end

  // The peak index counts from -16 to 15, so its own bits are the signed
  // whole-pixel offset.
  always_ff @(posedge clk) begin
    if (fitting && fit_step == STEP_OFFSET) begin
      no_peak_fit <= (peak_value <= 0);
      offset_x    <= 10'sd0 - (10'($signed({peak_x, 4'd0})) + 10'(fraction_x));
      offset_y    <= 10'sd0 - (10'($signed({peak_y, 4'd0})) + 10'(fraction_y));
    end
  end

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sx      <= '0;
      sy      <= '0;
      ghosted <= 1'b0;
      no_peak <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= fitting && fit_step == STEP_RESULT;
      if (fitting && fit_step == STEP_RESULT) begin
        sx      <= no_peak_fit ? 10'sd0 : offset_x;
        sy      <= no_peak_fit ? 10'sd0 : offset_y;
        ghosted <= !no_peak_fit && (offset_x > 10'sd64 || offset_x < -10'sd64 || offset_y > 10'sd64 || offset_y < -10'sd64);
        no_peak <= no_peak_fit;
      end
    end
  end

  // Busy covers the last stream sample and the done cycle, so a clock gate
  // driven from it never stops with a pulse still high.
  assign busy = sample_valid || fitting || done;

endmodule
