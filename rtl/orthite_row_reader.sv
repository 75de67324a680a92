// ------------------------------------------------------------------
// orthite_row_reader.sv  Windowed pass-0 samples from a pixel buffer
// ------------------------------------------------------------------

module orthite_row_reader
  import orthite_pkg::*;
#(
  parameter int WIDTH = 16
)
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             start_buf,
  input  logic [12:0]      tag_ratio,
  input  logic [5:0]       rows_avail,

  output logic             rd_buf,
  output logic             rd_short_even_en,
  output logic             rd_short_odd_en,
  output logic             rd_long_en,
  output logic [8:0]       rd_short_addr,
  output logic [8:0]       rd_long_addr,
  input  logic [31:0]      rd_short_even_data,
  input  logic [31:0]      rd_short_odd_data,
  input  logic [31:0]      rd_long_data,

  output logic             eng_valid,
  output logic [WIDTH-1:0] eng_re,
  output logic [WIDTH-1:0] eng_im,
  input  logic             eng_ready,

  output logic             done,
  output logic             busy
);

  // A sample reaches the output queue 8 cycles after its issue. A frame
  // is claimed only once 8 samples of its row have been issued, so the
  // rest of the row arrives in time at one issue a cycle. The ninth entry
  // keeps the issue going in the cycle of a claim, so frames can follow
  // back to back.
  localparam int ISSUE_LATENCY = 8;
  localparam int QUEUE_DEPTH   = ISSUE_LATENCY + 1;
  localparam int SAMPLE_SHIFT  = 29 - WIDTH;

  localparam logic [4:0]  LAST_INDEX      = 5'd31;
  localparam logic [16:0] PIXEL_LIMIT     = 17'd4095;

  // Short word of window row 4, column 4, and the words of a row
  localparam logic [8:0]  SHORT_FIRST     = 9'd42;
  localparam logic [8:0]  SHORT_ROW_WORDS = 9'd20;

  // ----------------------------------------------------------------
  // Window table
  // ----------------------------------------------------------------

  function automatic logic [15:0] hann(input logic [4:0] index);
    case (index)
      5'd0:    hann = 16'd0;
      5'd1:    hann = 16'd315;
      5'd2:    hann = 16'd1247;
      5'd3:    hann = 16'd2761;
      5'd4:    hann = 16'd4799;
      5'd5:    hann = 16'd7282;
      5'd6:    hann = 16'd10114;
      5'd7:    hann = 16'd13188;
      5'd8:    hann = 16'd16384;
      5'd9:    hann = 16'd19580;
      5'd10:   hann = 16'd22654;
      5'd11:   hann = 16'd25486;
      5'd12:   hann = 16'd27969;
      5'd13:   hann = 16'd30007;
      5'd14:   hann = 16'd31521;
      5'd15:   hann = 16'd32453;
      5'd16:   hann = 16'd32768;
      5'd17:   hann = 16'd32453;
      5'd18:   hann = 16'd31521;
      5'd19:   hann = 16'd30007;
      5'd20:   hann = 16'd27969;
      5'd21:   hann = 16'd25486;
      5'd22:   hann = 16'd22654;
      5'd23:   hann = 16'd19580;
      5'd24:   hann = 16'd16384;
      5'd25:   hann = 16'd13188;
      5'd26:   hann = 16'd10114;
      5'd27:   hann = 16'd7282;
      5'd28:   hann = 16'd4799;
      5'd29:   hann = 16'd2761;
      5'd30:   hann = 16'd1247;
      5'd31:   hann = 16'd315;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------

  logic        issue_active;
  logic        drain_active;
  logic [12:0] ratio;
  logic [4:0]  issue_x;
  logic [4:0]  issue_y;
  logic [8:0]  short_row_word;
  logic [3:0]  queue_credit;
  logic        row_available;
  logic        issue;
  logic        last_issue;

  logic        frame_active;
  logic [4:0]  frame_sample;
  logic [4:0]  frame_row;
  logic        claim;
  logic        pop;
  logic        last_pop;

  // A row is read only after the input has written all of it.
  assign row_available = (rows_avail > ({1'b0, issue_y} + 6'd4));
  assign issue         = issue_active && (queue_credit < 4'(QUEUE_DEPTH)) &&
                         ((issue_x != 5'd0) || row_available);
  assign last_issue    = issue && (issue_x == LAST_INDEX) && (issue_y == LAST_INDEX);

  assign claim     = drain_active && !frame_active && eng_ready &&
                     (queue_credit >= 4'(ISSUE_LATENCY));
  assign pop       = frame_active || claim;
  assign eng_valid = pop;
  assign last_pop  = pop && (frame_sample == LAST_INDEX) && (frame_row == LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active   <= 1'b0;
      drain_active   <= 1'b0;
      rd_buf         <= BUFFER_A;
      ratio          <= RATIO_RESET;
      issue_x        <= '0;
      issue_y        <= '0;
      short_row_word <= SHORT_FIRST;
      queue_credit   <= '0;
      frame_active   <= 1'b0;
      frame_sample   <= '0;
      frame_row      <= '0;
      done           <= 1'b0;
    end else begin
      done <= last_pop;

      if (start && !drain_active) begin
        issue_active   <= 1'b1;
        drain_active   <= 1'b1;
        rd_buf         <= start_buf;
        ratio          <= tag_ratio;
        issue_x        <= '0;
        issue_y        <= '0;
        short_row_word <= SHORT_FIRST;
        frame_row      <= '0;
      end else begin
        if (last_issue) begin
          issue_active <= 1'b0;
        end
        if (last_pop) begin
          drain_active <= 1'b0;
        end
      end

      // Issue order
      if (issue) begin
        issue_x <= issue_x + 5'd1;
        if (issue_x == LAST_INDEX) begin
          issue_y <= issue_y + 5'd1;
          if (issue_y[0]) begin
            short_row_word <= short_row_word + SHORT_ROW_WORDS;
          end
        end
      end

      if (issue && !pop) begin
        queue_credit <= queue_credit + 4'd1;
      end else if (pop && !issue) begin
        queue_credit <= queue_credit - 4'd1;
      end

      // Frames
      if (claim) begin
        frame_active <= 1'b1;
      end else if (pop && frame_sample == LAST_INDEX) begin
        frame_active <= 1'b0;
      end
      if (pop) begin
        frame_sample <= frame_sample + 5'd1;
        if (frame_sample == LAST_INDEX) begin
          frame_row <= frame_row + 5'd1;
        end
      end
    end
  end

  // The done pulse needs one more clock edge before the gate closes.
  assign busy = drain_active || done;

  // ----------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------

  // A word holds two neighbouring pixels, so only even samples read.
  // The odd sample uses the same word, which the wrapper holds until the
  // next read of its port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_short_even_en <= 1'b0;
      rd_short_odd_en  <= 1'b0;
      rd_long_en       <= 1'b0;
    end else begin
      rd_short_even_en <= issue && !issue_x[0] && !issue_y[0];
      rd_short_odd_en  <= issue && !issue_x[0] && issue_y[0];
      rd_long_en       <= issue && !issue_x[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !issue_x[0]) begin
      rd_short_addr <= short_row_word + 9'(issue_x[4:1]);
      rd_long_addr  <= {issue_y, issue_x[4:1]};
    end
  end

  // ----------------------------------------------------------------
  // Sample pipeline
  // ----------------------------------------------------------------

  // Valid and lane tags
  logic [5:0] stage_valid;
  logic [1:0] stage_odd_x;
  logic [1:0] stage_odd_y;
  logic       sample_valid;
  logic [4:0] sample_x;
  logic [4:0] sample_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      stage_valid  <= '0;
    end else begin
      sample_valid <= issue;
      stage_valid  <= {stage_valid[4:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    sample_x    <= issue_x;
    sample_y    <= issue_y;
    stage_odd_x <= {stage_odd_x[0], sample_x[0]};
    stage_odd_y <= {stage_odd_y[0], sample_y[0]};
  end

  // Window weight
  logic [15:0] hann_x;
  logic [15:0] hann_y;
  logic [23:0] weight_low;
  logic [23:0] weight_high;
  logic [15:0] weight;

  always_ff @(posedge clk) begin
    hann_x      <= hann(sample_x);
    hann_y      <= hann(sample_y);
    weight_low  <= hann_x * hann_y[7:0];
    weight_high <= hann_x * hann_y[15:8];
    weight      <= 16'((({8'd0, weight_low} + {weight_high, 8'd0})) >> 15);
  end

  // Lane select
  logic [11:0] long_pixel;
  logic [11:0] short_pixel;
  logic [31:0] short_word;
  logic [11:0] long_lane;
  logic [11:0] short_lane;

  assign short_word = stage_odd_y[1] ? rd_short_odd_data : rd_short_even_data;
  assign long_lane  = stage_odd_x[1] ? rd_long_data[27:16] : rd_long_data[11:0];
  assign short_lane = stage_odd_x[1] ? short_word[27:16] : short_word[11:0];

  always_ff @(posedge clk) begin
    long_pixel  <= long_lane;
    short_pixel <= short_lane;
  end

  // Ratio scaling and clip
  logic [18:0] scaled_low;
  logic [17:0] scaled_high;
  logic [11:0] long_scale;
  logic [15:0] weight_scale;
  logic [16:0] scaled_sum;
  logic [11:0] short_clipped;
  logic [11:0] long_clip;
  logic [15:0] weight_clip;

  assign scaled_sum = 17'(({6'd0, scaled_low} + {scaled_high, 7'd0}) >> 8);

  always_ff @(posedge clk) begin
    scaled_low    <= short_pixel * ratio[6:0];
    scaled_high   <= short_pixel * ratio[12:7];
    long_scale    <= long_pixel;
    weight_scale  <= weight;
    short_clipped <= (scaled_sum > PIXEL_LIMIT) ? 12'(PIXEL_LIMIT) : scaled_sum[11:0];
    long_clip     <= long_scale;
    weight_clip   <= weight_scale;
  end

  // Weighting
  logic [19:0] real_low;
  logic [19:0] real_high;
  logic [19:0] imag_low;
  logic [19:0] imag_high;
  logic [27:0] real_sum;
  logic [27:0] imag_sum;
  logic [WIDTH-3:0] sample_re;
  logic [WIDTH-3:0] sample_im;

  assign real_sum = {8'd0, real_low} + {real_high, 8'd0};
  assign imag_sum = {8'd0, imag_low} + {imag_high, 8'd0};

  always_ff @(posedge clk) begin
    real_low  <= long_clip * weight_clip[7:0];
    real_high <= long_clip * weight_clip[15:8];
    imag_low  <= short_clipped * weight_clip[7:0];
    imag_high <= short_clipped * weight_clip[15:8];
  end

  assign sample_re = (WIDTH-2)'(real_sum >> SAMPLE_SHIFT);
  assign sample_im = (WIDTH-2)'(imag_sum >> SAMPLE_SHIFT);

  // ----------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------

  // Samples are below 2^(WIDTH-2), so the two top bits of each half are
  // left out of the queue. The head entry drives the engine input.
  logic [2*WIDTH-5:0] queue [QUEUE_DEPTH];
  logic [3:0]         queue_count;
  logic [3:0]         queue_write_index;
  logic               push;

  assign push              = stage_valid[5];
  assign queue_write_index = queue_count - (pop ? 4'd1 : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (push && !pop) begin
      queue_count <= queue_count + 4'd1;
    end else if (pop && !push) begin
      queue_count <= queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && queue_write_index == 4'(i)) begin
        queue[i] <= {sample_im, sample_re};
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  assign eng_re = {2'b00, queue[0][WIDTH-3:0]};
  assign eng_im = {2'b00, queue[0][2*WIDTH-5:WIDTH-2]};

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  pop_from_filled_queue: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && queue_count == 4'd0));

  queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_count > 4'(QUEUE_DEPTH)));

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && drain_active));

endmodule
