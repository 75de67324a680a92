// ------------------------------------------------------------------
// orthite_transpose.sv  Pass sequencer, transpose and spectra addressing
// ------------------------------------------------------------------

module orthite_transpose
  import orthite_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Windows
  input  logic                     win_start,
  input  logic                     win_start_buf,
  input  tile_tag_t                tag_a,
  input  tile_tag_t                tag_b,
  input  logic [1:0]               buf_full,
  output logic                     admit_open,

  // Row reader
  output logic                     row_start,
  output logic                     row_buf,
  input  logic                     row_done,

  // Cross-power
  output logic                     cross_start,
  output logic [3:0]               cross_shift,
  input  logic                     cross_done,

  // Peak
  output logic                     peak_valid,
  output logic [WIDTH-1:0]         peak_value,
  output logic [4:0]               peak_y,
  output logic [4:0]               peak_x,
  output logic                     peak_start_fit,
  input  logic                     peak_done,
  input  logic [9:0]               peak_sx,
  input  logic [9:0]               peak_sy,
  input  logic                     peak_ghosted,
  input  logic                     peak_no_peak,

  // Warp and status
  output logic                     warp_start,
  output logic                     warp_buf,
  output logic [9:0]               warp_sx,
  output logic [9:0]               warp_sy,
  output logic                     warp_ghosted,
  input  logic                     warp_done,
  input  logic                     sts_full,
  output logic                     sts_push,
  output logic [31:0]              sts_word,

  // Engine
  output engine_source_t          engine_select,
  input  logic                     engine_in_ready,
  output logic                     source_valid,
  output logic [WIDTH-1:0]         source_re,
  output logic [WIDTH-1:0]         source_im,
  output logic [3:0]               engine_in_shift,
  output logic                     engine_in_inverse,
  output logic [FFT_TAG_WIDTH-1:0] engine_in_tag,
  input  logic                     engine_out_valid,
  input  logic [WIDTH-1:0]         engine_out_re,
  input  logic [WIDTH-1:0]         engine_out_im,
  input  logic [4:0]               engine_out_index,
  input  logic [FFT_TAG_WIDTH-1:0] engine_out_tag,
  input  logic                     engine_busy,

  // Transpose banks
  output logic [1:0]               transpose_wr_en,
  output logic [8:0]               transpose_wr_addr,
  output logic [31:0]              transpose_wr_data,
  output logic [1:0]               transpose_rd_en,
  output logic [8:0]               transpose_rd_addr,
  input  logic [31:0]              transpose_rd_data_0,
  input  logic [31:0]              transpose_rd_data_1,

  // Spectra banks, port 0
  output logic [1:0]               spectra_wr_en,
  output logic [8:0]               spectra_wr_addr,
  output logic [31:0]              spectra_wr_data,

  // Clock enables and state
  output logic                     engine_clock_enable,
  output logic                     row_clock_enable,
  output logic                     cross_clock_enable,
  output logic                     peak_clock_enable,
  output logic                     warp_clock_enable,
  output logic                     busy
);

  typedef enum logic [2:0] {
    STATE_IDLE           = 3'd0,
    STATE_ROWS           = 3'd1,
    STATE_WAIT_COLUMNS   = 3'd2,
    STATE_COLUMNS        = 3'd3,
    STATE_WAIT_CROSS     = 3'd4,
    STATE_CROSS          = 3'd5,
    STATE_WAIT_INVERSE   = 3'd6,
    STATE_INVERSE        = 3'd7
  } state_t;

  state_t      state;
  pass_t       pass;
  logic        tile_buf;
  logic        inverse_buf;
  logic [12:0] countdown;

  logic [1:0]  pending_count;
  logic        pending_head;
  logic        pending_tail;

  logic [3:0]  written;
  logic [3:0]  shift_rows;
  logic [3:0]  shift_columns;
  logic [3:0]  shift_inverse_rows;

  state_t      next_state;
  logic        fit_request;
  logic        fit_request_set;
  logic        fit_busy;
  logic        spectra_free;

  // ================================================================
  // Window queue
  // ================================================================

  logic row_launch;
  logic row_launched;

  // The row reader of the next tile starts while the last pass of the
  // current tile still feeds the engine, so that its first frame is ready
  // for the slot right after that pass.
  assign row_launch = ((state == STATE_IDLE) || (state == STATE_INVERSE)) &&
                      (pending_count != 2'd0) && !row_launched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_head  <= 1'b0;
      pending_tail  <= 1'b0;
    end else begin
      case ({win_start, row_launch})
        2'b10: begin
          pending_count <= pending_count + 2'd1;
        end
        2'b01: begin
          pending_count <= pending_count - 2'd1;
        end
        default: begin
        end
      endcase

      if (win_start) begin
        if (pending_count == 2'd0 || (pending_count == 2'd1 && row_launch)) begin
          pending_head <= win_start_buf;
        end else begin
          pending_tail <= win_start_buf;
        end
      end
      if (row_launch && pending_count == 2'd2) begin
        pending_head <= pending_tail;
      end
    end
  end

  // ================================================================
  // Transposed source for the column passes
  // ================================================================

  // Reads run up to four samples ahead of the engine. A frame is offered
  // only with four samples held or in flight, so the 32 samples of a
  // frame follow each other even though every read takes two cycles.
  localparam int AHEAD = 4;

  logic             source_active;
  logic [4:0]       read_frame;
  logic [4:0]       read_sample;
  logic             read_remaining;
  logic             read_issue;
  logic             read_bank;
  logic             read_stage1;
  logic             read_stage2;
  logic             read_bank1;
  logic             read_bank2;
  logic [31:0]      read_word;

  logic [31:0]      fifo_data [AHEAD];
  logic [1:0]       fifo_write_pointer;
  logic [1:0]       fifo_read_pointer;
  logic [2:0]       fifo_count;
  logic             fifo_pop;
  logic [2:0]       fifo_credit;
  logic [2:0]       fifo_fill;

  logic             in_frame;
  logic [4:0]       feed_sample;
  logic [4:0]       feed_frame;
  logic             feed_last;
  logic             frame_offer;

  assign source_active = (state == STATE_COLUMNS) || (state == STATE_INVERSE);

  assign fifo_fill    = fifo_count + {2'd0, read_stage1} + {2'd0, read_stage2};
  assign frame_offer  = source_active && !in_frame && (fifo_fill == 3'(AHEAD));
  assign source_valid = in_frame || (frame_offer && engine_in_ready);
  assign fifo_pop     = source_valid;
  assign feed_last    = in_frame && (feed_sample == 5'd31) && (feed_frame == 5'd31);

  assign fifo_credit = fifo_fill - {2'd0, fifo_pop};
  assign read_issue  = source_active && read_remaining && (fifo_credit < 3'(AHEAD));
  assign read_bank   = read_sample[4];

  // Bank read ports
  always_comb begin
    transpose_rd_en   = 2'b00;
    transpose_rd_addr = {read_sample[3:0], read_frame};
    if (read_issue) begin
      transpose_rd_en[read_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame     <= 5'd0;
      read_sample    <= 5'd0;
      read_remaining <= 1'b0;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      read_bank1     <= 1'b0;
      read_bank2     <= 1'b0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
      read_bank1  <= read_bank;
      read_bank2  <= read_bank1;

      if (!source_active) begin
        read_frame     <= 5'd0;
        read_sample    <= 5'd0;
        read_remaining <= 1'b1;
      end else if (read_issue) begin
        read_sample <= read_sample + 5'd1;
        if (read_sample == 5'd31) begin
          read_frame <= read_frame + 5'd1;
          if (read_frame == 5'd31) begin
            read_remaining <= 1'b0;
          end
        end
      end
    end
  end

  // Prefetch FIFO
  assign read_word = read_bank2 ? transpose_rd_data_1 : transpose_rd_data_0;

  always_ff @(posedge clk) begin
    if (read_stage2) begin
      fifo_data[fifo_write_pointer] <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_count         <= 3'd0;
    end else if (!source_active) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_count         <= 3'd0;
    end else begin
      if (read_stage2) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, read_stage2} - {2'd0, fifo_pop};
    end
  end

  assign source_re = fifo_data[fifo_read_pointer][WIDTH-1:0];
  assign source_im = fifo_data[fifo_read_pointer][16+WIDTH-1:16];

  // Frame counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      feed_sample <= 5'd0;
      feed_frame  <= 5'd0;
    end else if (!source_active) begin
      in_frame    <= 1'b0;
      feed_sample <= 5'd0;
      feed_frame  <= 5'd0;
    end else if (source_valid) begin
      feed_sample <= feed_sample + 5'd1;
      if (feed_sample == 5'd31) begin
        in_frame   <= 1'b0;
        feed_frame <= feed_frame + 5'd1;
      end else begin
        in_frame <= 1'b1;
      end
    end
  end

  // ================================================================
  // Engine input settings
  // ================================================================

  always_comb begin
    case (state)
      STATE_ROWS: begin
        engine_select = SOURCE_ROWS;
      end
      STATE_CROSS: begin
        engine_select = SOURCE_CROSS;
      end
      default: begin
        engine_select = SOURCE_TRANSPOSE;
      end
    endcase
  end

  always_comb begin
    case (pass)
      PASS_COLUMNS: begin
        engine_in_shift = shift_rows;
      end
      PASS_INVERSE_COLUMNS: begin
        engine_in_shift = shift_inverse_rows;
      end
      default: begin
        engine_in_shift = 4'd0;
      end
    endcase
  end

  assign engine_in_inverse = pass[1];
  assign engine_in_tag     = {{(FFT_TAG_WIDTH-2){1'b0}}, pass};
  assign cross_shift       = shift_columns;

  // ================================================================
  // Engine output: bank writes and peak stream
  // ================================================================

  pass_t            out_pass;
  logic [9:0]       out_count;
  logic [4:0]       out_frame;
  logic [31:0]      out_word;

  logic             mag_valid;
  logic             mag_last;
  pass_t            mag_pass;
  logic [WIDTH-1:0] mag_re;
  logic [WIDTH-1:0] mag_im;
  logic [WIDTH-1:0] abs_re;
  logic [WIDTH-1:0] abs_im;
  logic [WIDTH-1:0] magnitude;
  logic [4:0]       msb_index;
  logic [WIDTH-1:0] or_max;
  logic [WIDTH-1:0] or_final;
  logic [3:0]       block_shift;

  assign out_pass  = pass_t'(engine_out_tag[1:0]);
  assign out_frame = out_count[9:5];
  assign out_word  = {{(16-WIDTH){engine_out_im[WIDTH-1]}}, engine_out_im,
                      {(16-WIDTH){engine_out_re[WIDTH-1]}}, engine_out_re};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count       <= 10'd0;
      transpose_wr_en <= 2'b00;
      spectra_wr_en   <= 2'b00;
      peak_valid      <= 1'b0;
      mag_valid       <= 1'b0;
      mag_last        <= 1'b0;
      mag_pass        <= PASS_ROWS;
    end else begin
      if (engine_out_valid) begin
        out_count <= out_count + 10'd1;
      end

      transpose_wr_en <= 2'b00;
      spectra_wr_en   <= 2'b00;
      if (engine_out_valid) begin
        case (out_pass)
          PASS_ROWS, PASS_INVERSE_ROWS: begin
            transpose_wr_en[out_frame[4]] <= 1'b1;
          end
          default: begin
            spectra_wr_en[spectra_bank(engine_out_index, out_frame)] <= 1'b1;
          end
        endcase
      end

      peak_valid <= engine_out_valid && (out_pass == PASS_INVERSE_COLUMNS);
      mag_valid  <= engine_out_valid;
      mag_last   <= engine_out_valid && (out_count == 10'd1023);
      mag_pass   <= out_pass;
    end
  end

  // Write addresses and data
  // Both column passes have the output index as the row of the spectra
  // map: ky for Z[ky][kx], and y for the surface c[y][x].
  always_ff @(posedge clk) begin
    transpose_wr_addr <= {out_frame[3:0], engine_out_index};
    spectra_wr_addr   <= spectra_word(engine_out_index, out_frame);
    transpose_wr_data <= out_word;
    if (out_pass == PASS_INVERSE_COLUMNS) begin
      spectra_wr_data <= {16'd0, out_word[15:0]};
    end else begin
      spectra_wr_data <= out_word;
    end
    peak_value        <= engine_out_re;
    peak_y            <= engine_out_index;
    peak_x            <= out_frame;
    mag_re            <= engine_out_re;
    mag_im            <= engine_out_im;
  end

  // Block floating point
  assign abs_re    = mag_re[WIDTH-1] ? (~mag_re + 1'b1) : mag_re;
  assign abs_im    = mag_im[WIDTH-1] ? (~mag_im + 1'b1) : mag_im;
  assign magnitude = abs_re | abs_im;
  assign or_final  = or_max | magnitude;

  always_comb begin
    msb_index = 5'd0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (or_final[bit_index]) begin
        msb_index = 5'(bit_index);
      end
    end
  end

  always_comb begin
    if (or_final == '0 || msb_index >= 5'(WIDTH - 3)) begin
      block_shift = 4'd0;
    end else begin
      block_shift = 4'(5'(WIDTH - 3) - msb_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      or_max             <= '0;
      written            <= 4'd0;
      shift_rows         <= 4'd0;
      shift_columns      <= 4'd0;
      shift_inverse_rows <= 4'd0;
    end else begin
      if (mag_valid) begin
        or_max <= mag_last ? '0 : or_final;
      end

      if (mag_valid && mag_last) begin
        written[mag_pass] <= 1'b1;
        case (mag_pass)
          PASS_ROWS: begin
            shift_rows <= block_shift;
          end
          PASS_COLUMNS: begin
            shift_columns <= block_shift;
          end
          PASS_INVERSE_ROWS: begin
            shift_inverse_rows <= block_shift;
          end
          default: begin
          end
        endcase
      end

      if (state == STATE_WAIT_COLUMNS && next_state == STATE_COLUMNS) begin
        written[PASS_ROWS] <= 1'b0;
      end
      if (state == STATE_WAIT_CROSS && next_state == STATE_CROSS) begin
        written[PASS_COLUMNS] <= 1'b0;
      end
      if (state == STATE_WAIT_INVERSE && next_state == STATE_INVERSE) begin
        written[PASS_INVERSE_ROWS] <= 1'b0;
      end
      if (fit_request_set) begin
        written[PASS_INVERSE_COLUMNS] <= 1'b0;
      end
    end
  end

  // ================================================================
  // Pass sequence
  // ================================================================

  assign spectra_free    = !fit_request && !fit_busy && !written[PASS_INVERSE_COLUMNS];
  assign fit_request_set = written[PASS_INVERSE_COLUMNS];

  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (row_launch) begin
          next_state = STATE_ROWS;
        end
      end
      STATE_ROWS: begin
        if (row_done) begin
          next_state = STATE_WAIT_COLUMNS;
        end
      end
      STATE_WAIT_COLUMNS: begin
        if (written[PASS_ROWS] && spectra_free) begin
          next_state = STATE_COLUMNS;
        end
      end
      STATE_COLUMNS: begin
        if (feed_last) begin
          next_state = STATE_WAIT_CROSS;
        end
      end
      STATE_WAIT_CROSS: begin
        if (written[PASS_COLUMNS]) begin
          next_state = STATE_CROSS;
        end
      end
      STATE_CROSS: begin
        if (cross_done) begin
          next_state = STATE_WAIT_INVERSE;
        end
      end
      STATE_WAIT_INVERSE: begin
        if (written[PASS_INVERSE_ROWS]) begin
          next_state = STATE_INVERSE;
        end
      end
      default: begin
        if (feed_last) begin
          next_state = (row_launched || row_launch) ? STATE_ROWS : STATE_IDLE;
        end
      end
    endcase
  end

  // Cycles from the start of each pass to the slot of the next row pass
  // in a sustained stream
  localparam logic [12:0] COUNT_AT_ROWS    = 13'(4 * PASS_CYCLES - 32);
  localparam logic [12:0] COUNT_AT_COLUMNS = 13'(3 * PASS_CYCLES - 14);
  localparam logic [12:0] COUNT_AT_CROSS   = 13'(2 * PASS_CYCLES - 14);
  localparam logic [12:0] COUNT_AT_INVERSE = 13'(PASS_CYCLES - 46);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      pass         <= PASS_ROWS;
      tile_buf     <= 1'b0;
      inverse_buf  <= 1'b0;
      row_start    <= 1'b0;
      row_buf      <= 1'b0;
      row_launched <= 1'b0;
      cross_start  <= 1'b0;
      countdown    <= 13'd0;
    end else begin
      state       <= next_state;
      row_start   <= row_launch;
      cross_start <= 1'b0;

      if (row_launch) begin
        tile_buf     <= pending_head;
        row_buf      <= pending_head;
        row_launched <= 1'b1;
      end else if (next_state == STATE_ROWS) begin
        row_launched <= 1'b0;
      end

      if (countdown != 13'd0) begin
        countdown <= countdown - 13'd1;
      end

      if (state != next_state) begin
        case (next_state)
          STATE_ROWS: begin
            pass      <= PASS_ROWS;
            countdown <= COUNT_AT_ROWS;
          end
          STATE_COLUMNS: begin
            pass      <= PASS_COLUMNS;
            countdown <= COUNT_AT_COLUMNS;
          end
          STATE_CROSS: begin
            pass        <= PASS_INVERSE_ROWS;
            cross_start <= 1'b1;
            countdown   <= COUNT_AT_CROSS;
          end
          STATE_INVERSE: begin
            pass        <= PASS_INVERSE_COLUMNS;
            inverse_buf <= tile_buf;
            countdown   <= COUNT_AT_INVERSE;
          end
          STATE_IDLE: begin
            countdown <= 13'd0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Admission pacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_open <= 1'b0;
    end else begin
      admit_open <= (pending_count == 2'd0) && !win_start && !row_launched && !row_launch &&
                    (countdown <= 13'(ADMIT_LEAD));
    end
  end

  // ================================================================
  // Peak fit, warp and status
  // ================================================================

  logic       fit_buf;
  logic       result_valid;
  logic       result_buf;
  logic [9:0] result_sx;
  logic [9:0] result_sy;
  logic       result_ghosted;
  logic       result_no_peak;
  logic       warp_busy;
  logic       warp_no_peak;
  logic       warp_short;
  logic       warp_surplus;
  status_t    status_beat;
  tile_tag_t  result_tag;
  logic [7:0] sequence_number;

  assign result_tag = result_buf ? tag_b : tag_a;

  // The warp reads the tile's window through port 0 of the pixel memories,
  // which the input writes while the window arrives, so it starts only
  // once the window's last beat is written.
  logic warp_take;

  assign warp_take = result_valid && !warp_busy && !sts_full && buf_full[result_buf];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_request     <= 1'b0;
      fit_busy        <= 1'b0;
      fit_buf         <= 1'b0;
      peak_start_fit  <= 1'b0;
      result_valid    <= 1'b0;
      result_buf      <= 1'b0;
      warp_start      <= 1'b0;
      warp_busy       <= 1'b0;
      warp_buf        <= 1'b0;
      sts_push        <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      peak_start_fit <= 1'b0;
      warp_start     <= 1'b0;
      sts_push       <= 1'b0;

      if (fit_request_set) begin
        fit_request <= 1'b1;
      end else if (fit_request && !fit_busy && !result_valid) begin
        fit_request    <= 1'b0;
        fit_busy       <= 1'b1;
        fit_buf        <= inverse_buf;
        peak_start_fit <= 1'b1;
      end

      if (peak_done && fit_busy) begin
        fit_busy     <= 1'b0;
        result_valid <= 1'b1;
        result_buf   <= fit_buf;
      end else if (warp_take) begin
        result_valid <= 1'b0;
        warp_busy    <= 1'b1;
        warp_buf     <= result_buf;
        warp_start   <= 1'b1;
      end

      if (warp_done && warp_busy) begin
        warp_busy       <= 1'b0;
        sts_push        <= 1'b1;
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_done && fit_busy) begin
      result_sx      <= peak_sx;
      result_sy      <= peak_sy;
      result_ghosted <= peak_ghosted;
      result_no_peak <= peak_no_peak;
    end
    if (warp_take) begin
      warp_sx      <= result_sx;
      warp_sy      <= result_sy;
      warp_ghosted <= result_ghosted;
      warp_no_peak <= result_no_peak;
      warp_short   <= result_tag.short_window;
      warp_surplus <= result_tag.surplus;
    end
  end

  always_comb begin
    status_beat.sequence_number = sequence_number;
    status_beat.no_peak         = warp_no_peak;
    status_beat.surplus         = warp_surplus;
    status_beat.short_window    = warp_short;
    status_beat.ghosted         = warp_ghosted;
    status_beat.sy              = warp_sy;
    status_beat.sx              = warp_sx;
  end

  always_ff @(posedge clk) begin
    if (warp_done && warp_busy) begin
      sts_word <= status_beat;
    end
  end

  // ================================================================
  // Clock enables
  // ================================================================

  // Each unit keeps its clock for eight cycles after its done pulse, so
  // that the pulse and any trailing release have returned to zero before
  // the gate closes.
  logic       row_active;
  logic       cross_active;
  logic       peak_active;
  logic       warp_active;
  logic [2:0] row_linger;
  logic [2:0] cross_linger;
  logic [2:0] peak_linger;
  logic [2:0] warp_linger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active   <= 1'b0;
      cross_active <= 1'b0;
      peak_active  <= 1'b0;
      warp_active  <= 1'b0;
      row_linger   <= 3'd0;
      cross_linger <= 3'd0;
      peak_linger  <= 3'd0;
      warp_linger  <= 3'd0;
    end else begin
      if (row_start) begin
        row_active <= 1'b1;
      end else if (row_done) begin
        row_active <= 1'b0;
        row_linger <= 3'd7;
      end else if (row_linger != 3'd0) begin
        row_linger <= row_linger - 3'd1;
      end

      if (cross_start) begin
        cross_active <= 1'b1;
      end else if (cross_done) begin
        cross_active <= 1'b0;
        cross_linger <= 3'd7;
      end else if (cross_linger != 3'd0) begin
        cross_linger <= cross_linger - 3'd1;
      end

      if (state == STATE_INVERSE) begin
        peak_active <= 1'b1;
      end else if (peak_done) begin
        peak_active <= 1'b0;
        peak_linger <= 3'd7;
      end else if (peak_linger != 3'd0) begin
        peak_linger <= peak_linger - 3'd1;
      end

      if (warp_start) begin
        warp_active <= 1'b1;
      end else if (warp_done) begin
        warp_active <= 1'b0;
        warp_linger <= 3'd7;
      end else if (warp_linger != 3'd0) begin
        warp_linger <= warp_linger - 3'd1;
      end
    end
  end

  assign engine_clock_enable = (state != STATE_IDLE) || (pending_count != 2'd0) || engine_busy;
  assign row_clock_enable    = row_start | row_active | (row_linger != 3'd0);
  assign cross_clock_enable  = cross_start | cross_active | (cross_linger != 3'd0);
  assign peak_clock_enable   = peak_active | (peak_linger != 3'd0) | (state == STATE_INVERSE);
  assign warp_clock_enable   = warp_start | warp_active | (warp_linger != 3'd0);

  assign busy = (state != STATE_IDLE) || (pending_count != 2'd0) || fit_request || fit_busy ||
                result_valid || warp_busy || (buf_full != 2'b00) || engine_busy;

endmodule
