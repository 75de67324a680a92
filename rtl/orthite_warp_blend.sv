// ------------------------------------------------------------------
// orthite_warp_blend.sv  Bilinear warp, ghost weight and HDR blend
// ------------------------------------------------------------------

module orthite_warp_blend
  import orthite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_buf,
  input  tile_tag_t   tag,
  input  logic [9:0]  sx,
  input  logic [9:0]  sy,
  input  logic        ghosted,
  input  logic        sts_full,

  output logic        rd_buf,
  output logic        rd_short_even_en,
  output logic        rd_short_odd_en,
  output logic        rd_long_en,
  output logic [8:0]  rd_short_even_addr,
  output logic [8:0]  rd_short_odd_addr,
  output logic [8:0]  rd_long_addr,
  input  logic [31:0] rd_short_even_data,
  input  logic [31:0] rd_short_odd_data,
  input  logic [31:0] rd_long_data,

  output logic        px_valid,
  input  logic        px_ready,
  output logic [15:0] px_data,
  output logic        px_first,
  output logic        px_last,

  output logic        done,
  output logic        buf_release,
  output logic        buf_release_id,
  output logic        busy
);

  // Pixels in flight from issue to acceptance. The round trip from an
  // issue decision to the returned credit is 17 cycles, so fewer credits
  // would leave bubbles without back-pressure.
  localparam int CREDITS    = 17;
  localparam int FIFO_DEPTH = CREDITS - 1;

  localparam logic [4:0] LAST_INDEX = 5'd31;
  localparam logic [4:0] LAST_WORD  = 5'd19;

  // ----------------------------------------------------------------
  // Tile control
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    WARP_IDLE,
    WARP_WAIT,
    WARP_RUN,
    WARP_DRAIN
  } warp_state_t;

  warp_state_t state;

  logic        tile_buf;
  logic [12:0] tile_ratio;
  logic [11:0] tile_ghost_thr;
  logic [3:0]  tile_ghost_shift;
  logic [11:0] tile_sat_knee;
  logic [7:0]  shift_x;
  logic [7:0]  shift_y;

  logic [4:0]  x_count;
  logic [4:0]  y_count;
  logic        preload_pending;
  logic [4:0]  pending;
  logic [9:0]  out_count;

  logic        issue_preload;
  logic        issue_pixel;
  logic        last_issue;
  logic        accept;
  logic        tile_done;

  assign issue_preload = (state == WARP_RUN) && preload_pending;
  assign issue_pixel   = (state == WARP_RUN) && !preload_pending && (pending < 5'(CREDITS));
  assign last_issue    = issue_pixel && (x_count == LAST_INDEX) && (y_count == LAST_INDEX);
  assign accept        = px_valid && px_ready;
  assign tile_done     = accept && px_last;

  // Ghosted tiles are blended without a shift, and only the eight low
  // bits of a legal shift (-64..64) are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_buf         <= BUFFER_A;
      tile_ratio       <= RATIO_RESET;
      tile_ghost_thr   <= GHOST_THR_RESET;
      tile_ghost_shift <= GHOST_SHIFT_RESET;
      tile_sat_knee    <= SAT_KNEE_RESET;
      shift_x          <= '0;
      shift_y          <= '0;
    end else if (start && state == WARP_IDLE) begin
      tile_buf         <= start_buf;
      tile_ratio       <= tag.ratio;
      tile_ghost_thr   <= tag.ghost_thr;
      tile_ghost_shift <= tag.ghost_shift;
      tile_sat_knee    <= tag.sat_knee;
      shift_x          <= ghosted ? 8'd0 : sx[7:0];
      shift_y          <= ghosted ? 8'd0 : sy[7:0];
    end
  end

  // Integer step and 1/16 fraction per axis
  logic signed [3:0] step_x;
  logic signed [3:0] step_y;
  logic [3:0]        frac_x;
  logic [3:0]        frac_y;
  logic [3:0]        first_col;
  logic              col_parity;
  logic [2:0]        base_word;

  assign step_x     = signed'(shift_x[7:4]);
  assign step_y     = signed'(shift_y[7:4]);
  assign frac_x     = shift_x[3:0];
  assign frac_y     = shift_y[3:0];
  assign first_col  = 4'd4 + unsigned'(step_x);
  assign col_parity = first_col[0];
  assign base_word  = first_col[3:1];

  // State machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= WARP_IDLE;
      x_count         <= '0;
      y_count         <= '0;
      preload_pending <= 1'b0;
    end else begin
      case (state)
        WARP_IDLE: begin
          if (start) begin
            state <= WARP_WAIT;
          end
        end

        WARP_WAIT: begin
          if (!sts_full) begin
            state           <= WARP_RUN;
            x_count         <= '0;
            y_count         <= '0;
            preload_pending <= col_parity;
          end
        end

        WARP_RUN: begin
          if (issue_preload) begin
            preload_pending <= 1'b0;
          end
          if (issue_pixel) begin
            x_count <= x_count + 5'd1;
            if (x_count == LAST_INDEX) begin
              y_count <= y_count + 5'd1;
            end
          end
          if (last_issue) begin
            state <= WARP_DRAIN;
          end
        end

        WARP_DRAIN: begin
          if (tile_done) begin
            state <= WARP_IDLE;
          end
        end

        default: begin
          state <= WARP_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != WARP_IDLE);

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (issue_pixel && !accept) begin
      pending <= pending + 5'd1;
    end else if (accept && !issue_pixel) begin
      pending <= pending - 5'd1;
    end
  end

  // Completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done           <= 1'b0;
      buf_release    <= 1'b0;
      buf_release_id <= BUFFER_A;
    end else begin
      done        <= tile_done;
      buf_release <= tile_done;
      if (tile_done) begin
        buf_release_id <= tile_buf;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read schedule
  // ----------------------------------------------------------------

  // Each short read brings the next word of the row pair into a two-word
  // window. With an even first column the row's first word is read with
  // pixel 0. With an odd first column pixel 0 already needs two words, so
  // the first word is read one slot earlier: by a preload slot for row 0,
  // and by the last pixel slot of the row above for every other row.

  logic       next_row_load;
  logic       short_load;
  logic       long_load;
  logic [4:0] load_row;
  logic [5:0] word_offset;
  logic [4:0] word_col;
  logic [5:0] load_y0;

  always_comb begin
    next_row_load = col_parity && (x_count == LAST_INDEX) && (y_count != LAST_INDEX);

    if (col_parity) begin
      short_load = !x_count[0] || next_row_load;
    end else begin
      short_load = (x_count == 5'd0) || x_count[0];
    end
    short_load = issue_preload || (issue_pixel && short_load);
    long_load  = issue_pixel && !x_count[0];

    if (issue_preload || next_row_load) begin
      load_row    = issue_preload ? 5'd0 : y_count + 5'd1;
      word_offset = 6'd0;
    end else begin
      load_row    = y_count;
      word_offset = (6'(x_count) + 6'd1 + 6'(col_parity)) >> 1;
    end

    if (6'(base_word) + word_offset > 6'(LAST_WORD)) begin
      word_col = LAST_WORD;
    end else begin
      word_col = 5'(6'(base_word) + word_offset);
    end

    load_y0 = 6'(load_row) + 6'd4 + 6'(signed'(step_y));
  end

  // Slot stage
  logic       slot_short_load;
  logic       slot_long_load;
  logic       slot_pixel;
  logic [5:0] slot_y0;
  logic [4:0] slot_word;
  logic [8:0] slot_long_addr;
  logic       slot_x0_newer;
  logic       slot_x1_newer;
  logic       slot_x0_lane;
  logic       slot_top_odd;
  logic       slot_long_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_short_load <= 1'b0;
      slot_long_load  <= 1'b0;
      slot_pixel      <= 1'b0;
    end else begin
      slot_short_load <= short_load;
      slot_long_load  <= long_load;
      slot_pixel      <= issue_pixel;
    end
  end

  // Word and lane selects of the pixel pair (X0, X1)
  always_ff @(posedge clk) begin
    slot_y0        <= load_y0;
    slot_word      <= word_col;
    slot_long_addr <= {y_count, x_count[4:1]};
    if (col_parity) begin
      slot_x0_newer <= x_count[0] && !next_row_load;
    end else begin
      slot_x0_newer <= !x_count[0];
    end
    slot_x1_newer  <= !next_row_load;
    slot_x0_lane   <= col_parity ^ x_count[0];
    slot_top_odd   <= y_count[0] ^ step_y[0];
    slot_long_lane <= x_count[0];
  end

  // Request stage
  // Row Y0 sits in one SRAM and row Y0+1 in the other. The even row is
  // clamped to 38 when Y0 is 39, which only happens with a zero vertical
  // fraction.
  logic [4:0] odd_row_pair;
  logic [4:0] even_row_pair;
  logic [5:0] even_row_next;

  assign odd_row_pair  = slot_y0[5:1];
  assign even_row_next = slot_y0 + 6'd1;
  assign even_row_pair = (even_row_next[5:1] > LAST_WORD) ? LAST_WORD : even_row_next[5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_short_even_en   <= 1'b0;
      rd_short_odd_en    <= 1'b0;
      rd_long_en         <= 1'b0;
      rd_short_even_addr <= '0;
      rd_short_odd_addr  <= '0;
      rd_long_addr       <= '0;
    end else begin
      rd_short_even_en   <= slot_short_load;
      rd_short_odd_en    <= slot_short_load;
      rd_long_en         <= slot_long_load;
      rd_short_even_addr <= {even_row_pair, 4'b0} + {2'b0, even_row_pair, 2'b0} + 9'(slot_word);
      rd_short_odd_addr  <= {odd_row_pair, 4'b0} + {2'b0, odd_row_pair, 2'b0} + 9'(slot_word);
      rd_long_addr       <= slot_long_addr;
    end
  end

  assign rd_buf = tile_buf;

  // ----------------------------------------------------------------
  // Read data alignment
  // ----------------------------------------------------------------

  localparam int SIDEBAND_WIDTH = 8;

  logic [SIDEBAND_WIDTH-1:0] slot_sideband;
  logic [SIDEBAND_WIDTH-1:0] request_sideband;
  logic [SIDEBAND_WIDTH-1:0] wait_sideband;
  logic [SIDEBAND_WIDTH-1:0] data_sideband;

  assign slot_sideband = {slot_pixel, slot_short_load, slot_long_load, slot_x0_newer,
                          slot_x1_newer, slot_x0_lane, slot_top_odd, slot_long_lane};

  // Read data arrives two cycles after the request stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sideband <= '0;
      wait_sideband    <= '0;
      data_sideband    <= '0;
    end else begin
      request_sideband <= slot_sideband;
      wait_sideband    <= request_sideband;
      data_sideband    <= wait_sideband;
    end
  end

  logic data_short_load;
  logic data_long_load;

  assign data_short_load = data_sideband[6];
  assign data_long_load  = data_sideband[5];

  // Two-word windows
  // Only the 12 pixel bits of each 16-bit lane are kept.
  logic [23:0] even_older;
  logic [23:0] even_newer;
  logic [23:0] odd_older;
  logic [23:0] odd_newer;
  logic [23:0] long_word;
  logic [23:0] even_older_next;
  logic [23:0] even_newer_next;
  logic [23:0] odd_older_next;
  logic [23:0] odd_newer_next;
  logic [23:0] long_word_next;

  always_comb begin
    even_older_next = data_short_load ? even_newer : even_older;
    even_newer_next = data_short_load ? {rd_short_even_data[27:16], rd_short_even_data[11:0]} : even_newer;
    odd_older_next  = data_short_load ? odd_newer : odd_older;
    odd_newer_next  = data_short_load ? {rd_short_odd_data[27:16], rd_short_odd_data[11:0]} : odd_newer;
    long_word_next  = data_long_load ? {rd_long_data[27:16], rd_long_data[11:0]} : long_word;
  end

  always_ff @(posedge clk) begin
    even_older <= even_older_next;
    even_newer <= even_newer_next;
    odd_older  <= odd_older_next;
    odd_newer  <= odd_newer_next;
    long_word  <= long_word_next;
  end

  // ----------------------------------------------------------------
  // Pixel gather
  // ----------------------------------------------------------------

  logic data_pixel;
  logic data_x0_newer;
  logic data_x1_newer;
  logic data_x0_lane;
  logic data_top_odd;
  logic data_long_lane;

  assign data_pixel     = data_sideband[7];
  assign data_x0_newer  = data_sideband[4];
  assign data_x1_newer  = data_sideband[3];
  assign data_x0_lane   = data_sideband[2];
  assign data_top_odd   = data_sideband[1];
  assign data_long_lane = data_sideband[0];

  logic [23:0] even_x0_word;
  logic [23:0] even_x1_word;
  logic [23:0] odd_x0_word;
  logic [23:0] odd_x1_word;
  logic [11:0] even_x0;
  logic [11:0] even_x1;
  logic [11:0] odd_x0;
  logic [11:0] odd_x1;

  always_comb begin
    even_x0_word = data_x0_newer ? even_newer_next : even_older_next;
    even_x1_word = data_x1_newer ? even_newer_next : even_older_next;
    odd_x0_word  = data_x0_newer ? odd_newer_next  : odd_older_next;
    odd_x1_word  = data_x1_newer ? odd_newer_next  : odd_older_next;

    even_x0 = data_x0_lane ? even_x0_word[23:12] : even_x0_word[11:0];
    even_x1 = data_x0_lane ? even_x1_word[11:0]  : even_x1_word[23:12];
    odd_x0  = data_x0_lane ? odd_x0_word[23:12]  : odd_x0_word[11:0];
    odd_x1  = data_x0_lane ? odd_x1_word[11:0]   : odd_x1_word[23:12];
  end

  logic [11:0] gather_s00;
  logic [11:0] gather_s01;
  logic [11:0] gather_s10;
  logic [11:0] gather_s11;
  logic [11:0] gather_long;

  always_ff @(posedge clk) begin
    gather_s00  <= data_top_odd ? odd_x0  : even_x0;
    gather_s01  <= data_top_odd ? odd_x1  : even_x1;
    gather_s10  <= data_top_odd ? even_x0 : odd_x0;
    gather_s11  <= data_top_odd ? even_x1 : odd_x1;
    gather_long <= data_long_lane ? long_word_next[23:12] : long_word_next[11:0];
  end

  // ----------------------------------------------------------------
  // Arithmetic pipeline
  // ----------------------------------------------------------------

  // Valid bits from the gather stage to the blend product
  localparam int STAGES = 10;

  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], data_pixel};
    end
  end

  // Differences and saturation weight
  // The vertical difference is formed from the four pixels, so that the
  // second row of the interpolation needs no stage of its own:
  // bottom - top = 16*(S10 - S00) + fx*(S11 - S10 - S01 + S00).
  logic signed [12:0] diff_top;
  logic signed [12:0] diff_left;
  logic signed [13:0] diff_cross;
  logic [11:0]        diff_s00;
  logic [11:0]        diff_long;
  logic [4:0]         diff_sat;
  logic signed [12:0] knee_delta;

  assign knee_delta = signed'({1'b0, gather_long}) - signed'({1'b0, tile_sat_knee});

  always_ff @(posedge clk) begin
    diff_top   <= signed'({1'b0, gather_s01}) - signed'({1'b0, gather_s00});
    diff_left  <= signed'({1'b0, gather_s10}) - signed'({1'b0, gather_s00});
    diff_cross <= signed'({2'b0, gather_s11}) - signed'({2'b0, gather_s10})
                - signed'({2'b0, gather_s01}) + signed'({2'b0, gather_s00});
    diff_s00   <= gather_s00;
    diff_long  <= gather_long;
    if (knee_delta[12]) begin
      diff_sat <= 5'd0;
    end else if (knee_delta[11:8] != 4'd0) begin
      diff_sat <= 5'd16;
    end else begin
      diff_sat <= {1'b0, knee_delta[7:4]};
    end
  end

  // Horizontal interpolation of the top row and of the row difference
  logic signed [4:0]  frac_x_signed;
  logic signed [17:0] top_sum;
  logic signed [18:0] delta_sum;
  logic [15:0]        horizontal_top;
  logic signed [16:0] horizontal_delta;
  logic [11:0]        horizontal_long;
  logic [4:0]         horizontal_sat;

  assign frac_x_signed = signed'({1'b0, frac_x});
  assign top_sum       = signed'({2'b0, diff_s00, 4'b0}) + frac_x_signed * diff_top;
  assign delta_sum     = 19'(signed'({diff_left, 4'b0})) + frac_x_signed * diff_cross;

  always_ff @(posedge clk) begin
    horizontal_top   <= top_sum[15:0];
    horizontal_delta <= delta_sum[16:0];
    horizontal_long  <= diff_long;
    horizontal_sat   <= diff_sat;
  end

  // Vertical interpolation with rounding
  logic signed [4:0]  frac_y_signed;
  logic signed [21:0] vertical_sum;
  logic [11:0]        interp_short;
  logic [11:0]        interp_long;
  logic [4:0]         interp_sat;

  assign frac_y_signed = signed'({1'b0, frac_y});
  assign vertical_sum  = signed'({2'b0, horizontal_top, 4'b0}) + frac_y_signed * horizontal_delta
                       + 22'sd128;

  always_ff @(posedge clk) begin
    interp_short <= vertical_sum[19:8];
    interp_long  <= horizontal_long;
    interp_sat   <= horizontal_sat;
  end

  // Ratio scaling, split at ratio bit 7
  logic [18:0] scale_low;
  logic [17:0] scale_high;
  logic [11:0] scale_long;
  logic [4:0]  scale_sat;

  always_ff @(posedge clk) begin
    scale_low  <= interp_short * tile_ratio[6:0];
    scale_high <= interp_short * tile_ratio[12:7];
    scale_long <= interp_long;
    scale_sat  <= interp_sat;
  end

  // Residual and blend differences
  // Ss - L is taken as (P - 256*L) >> 8 on the full product P, and the
  // clipped residual as 4095 - L where Ss reaches 4096, to avoid a stage
  // for Ss itself.
  logic [24:0]        scaled_product;
  logic signed [25:0] scaled_delta;
  logic               scaled_clips;
  logic signed [12:0] delta_residual;
  logic signed [16:0] delta_blend;
  logic [11:0]        delta_long;
  logic [4:0]         delta_sat;

  assign scaled_product = 25'(scale_low) + {scale_high, 7'b0};
  assign scaled_delta   = signed'({1'b0, scaled_product}) - signed'({6'b0, scale_long, 8'b0});
  assign scaled_clips   = (scaled_product[24:20] != 5'd0);

  always_ff @(posedge clk) begin
    delta_residual <= scaled_clips ? signed'({1'b0, ~scale_long}) : scaled_delta[20:8];
    delta_blend    <= scaled_delta[24:8];
    delta_long     <= scale_long;
    delta_sat      <= scale_sat;
  end

  // Residual over the ghost threshold
  logic [11:0]        residual;
  logic signed [12:0] excess;
  logic signed [16:0] excess_blend;
  logic [11:0]        excess_long;
  logic [4:0]         excess_sat;

  assign residual = delta_residual[12] ? 12'(-delta_residual) : 12'(delta_residual);

  always_ff @(posedge clk) begin
    excess       <= signed'({1'b0, residual}) - signed'({1'b0, tile_ghost_thr});
    excess_blend <= delta_blend;
    excess_long  <= delta_long;
    excess_sat   <= delta_sat;
  end

  // Ghost weight, kept as half weight 0..8
  logic [11:0]        excess_shifted;
  logic [3:0]         ghost_half;
  logic signed [16:0] ghost_blend;
  logic [11:0]        ghost_long;
  logic [4:0]         ghost_sat;

  assign excess_shifted = excess[11:0] >> tile_ghost_shift;

  always_ff @(posedge clk) begin
    if (excess[12] || excess == 13'sd0) begin
      ghost_half <= 4'd8;
    end else if (excess_shifted[11:4] != 8'd0) begin
      ghost_half <= 4'd0;
    end else begin
      ghost_half <= 4'((5'd16 - {1'b0, excess_shifted[3:0]}) >> 1);
    end
    ghost_blend <= excess_blend;
    ghost_long  <= excess_long;
    ghost_sat   <= excess_sat;
  end

  // Blend weight: sat + ((16 - sat) * ghost / 2) / 16
  logic [8:0]         weight_product;
  logic [4:0]         weight;
  logic signed [16:0] weight_blend;
  logic [11:0]        weight_long;

  assign weight_product = 9'(5'd16 - ghost_sat) * 9'(ghost_half);

  always_ff @(posedge clk) begin
    weight       <= ghost_sat + 5'(weight_product[8:4]);
    weight_blend <= ghost_blend;
    weight_long  <= ghost_long;
  end

  // Blend: L + (w*(Ss - L) + 8) / 16
  logic signed [21:0] blend_product;
  logic [11:0]        blend_long;

  always_ff @(posedge clk) begin
    blend_product <= signed'({1'b0, weight}) * weight_blend;
    blend_long    <= weight_long;
  end

  logic signed [21:0] rounded_product;
  logic signed [17:0] blend_sum;

  assign rounded_product = blend_product + 22'sd8;
  assign blend_sum       = signed'({6'b0, blend_long}) + 18'(rounded_product >>> 4);

  // ----------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------

  logic [15:0] fifo_data [FIFO_DEPTH];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic [4:0]  fifo_count;
  logic        fifo_write;
  logic        fifo_read;

  assign fifo_write = stage_valid[STAGES-1];
  assign fifo_read  = (fifo_count != 5'd0) && (!px_valid || px_ready);

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[fifo_write_ptr] <= blend_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_ptr <= fifo_write_ptr + 4'd1;
      end
      if (fifo_read) begin
        fifo_read_ptr <= fifo_read_ptr + 4'd1;
      end
      if (fifo_write && !fifo_read) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (fifo_read && !fifo_write) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid  <= 1'b0;
      px_data   <= '0;
      px_first  <= 1'b0;
      px_last   <= 1'b0;
      out_count <= '0;
    end else if (fifo_read) begin
      px_valid  <= 1'b1;
      px_data   <= fifo_data[fifo_read_ptr];
      px_first  <= (out_count == 10'd0);
      px_last   <= (out_count == 10'd1023);
      out_count <= out_count + 10'd1;
    end else if (px_ready) begin
      px_valid <= 1'b0;
      px_first <= 1'b0;
      px_last  <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  logic shift_out_of_window;

  assign shift_out_of_window = (signed'(sx) < -10'sd64) || (signed'(sx) > 10'sd64)
                            || (signed'(sy) < -10'sd64) || (signed'(sy) > 10'sd64);

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && busy));

  shift_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && !ghosted && shift_out_of_window));

  queue_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_write && !fifo_read && fifo_count == 5'(FIFO_DEPTH)));

endmodule
