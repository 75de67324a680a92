// ------------------------------------------------------------------
// orthite_input.sv  Window framing and pixel buffer writes
// ------------------------------------------------------------------

module orthite_input
  import orthite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [11:0] pix_ref,
  input  logic [11:0] pix_alt,
  input  logic        pix_first,
  input  logic        pix_last,

  input  logic        admit_open,
  input  logic        enable,
  input  logic        settings_valid,
  input  logic [12:0] cfg_ratio,
  input  logic [11:0] cfg_ghost_thr,
  input  logic [3:0]  cfg_ghost_shift,
  input  logic [11:0] cfg_sat_knee,

  input  logic        buf_release,
  input  logic        buf_release_id,

  output logic        wr_buf,
  output logic        wr_short_even_en,
  output logic        wr_short_odd_en,
  output logic        wr_long_en,
  output logic [8:0]  wr_short_addr,
  output logic [8:0]  wr_long_addr,
  output logic [3:0]  wr_mask,
  output logic [31:0] wr_short_data,
  output logic [31:0] wr_long_data,

  output logic        win_start,
  output logic        win_start_buf,
  output logic        win_done,
  output logic        win_done_buf,
  output logic [5:0]  rows_done,
  output logic        fill_buf,
  output tile_tag_t   tag_a,
  output tile_tag_t   tag_b,
  output logic [1:0]  buf_full
);

  localparam logic [5:0] LAST_POSITION = 6'(WINDOW_SIZE - 1);
  localparam logic [5:0] CENTRE_FIRST  = 6'(TILE_MARGIN);
  localparam logic [5:0] CENTRE_LAST   = 6'(TILE_MARGIN + TILE_SIZE - 1);

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_OPEN,
    WINDOW_FILL
  } window_state_t;

  // ----------------------------------------------------------------
  // Beat capture
  // ----------------------------------------------------------------

  // Only the acceptance gate sits between the pixel port and a flop.
  // The settings are delayed with the beat so that a window takes the
  // values that were in force in the cycle its first beat was accepted.
  logic        beat_valid;
  logic [11:0] beat_ref;
  logic [11:0] beat_alt;
  logic        beat_first;
  logic        beat_last;
  logic [40:0] beat_settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pix_valid & pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_ref      <= pix_ref;
    beat_alt      <= pix_alt;
    beat_first    <= pix_first;
    beat_last     <= pix_last;
    beat_settings <= {cfg_ratio, cfg_ghost_thr, cfg_ghost_shift, cfg_sat_knee};
  end

  // ----------------------------------------------------------------
  // Window state
  // ----------------------------------------------------------------

  window_state_t state;
  window_state_t state_next;
  logic [5:0]    row;
  logic [5:0]    col;
  logic          next_buf;
  logic [1:0]    buf_busy;
  logic          surplus_pending;

  logic          held;
  logic [11:0]   held_ref;
  logic [11:0]   held_alt;
  logic          held_last;
  logic [40:0]   held_settings;

  logic          early_first;
  logic          start_beat;
  logic          start_held;
  logic          start_window;
  logic          drop_beat;
  logic          write_beat;
  logic          write_filler;
  logic          write_any;
  logic          write_last_mark;
  logic          at_end;
  logic          ends_short;
  logic [11:0]   write_ref;
  logic [11:0]   write_alt;
  logic          write_buf;
  tile_tag_t     start_tag;

  assign early_first  = beat_valid && beat_first && (state == WINDOW_OPEN);
  assign start_beat   = beat_valid && beat_first && (state == WINDOW_IDLE);
  assign start_held   = held && (state == WINDOW_IDLE) && !buf_busy[next_buf] && admit_open;
  assign start_window = start_beat || start_held;
  assign drop_beat    = beat_valid && !beat_first && (state == WINDOW_IDLE);

  assign write_beat   = start_window || (beat_valid && !beat_first && (state == WINDOW_OPEN));
  assign write_filler = (state == WINDOW_FILL);
  assign write_any    = write_beat || write_filler;

  assign write_last_mark = start_held ? held_last : beat_last;
  assign at_end          = (row == LAST_POSITION) && (col == LAST_POSITION);
  assign ends_short      = write_beat && write_last_mark && !at_end;

  assign write_ref      = write_filler ? 12'd0 : (start_held ? held_ref : beat_ref);
  assign write_alt      = write_filler ? 12'd0 : (start_held ? held_alt : beat_alt);
  assign write_buf      = start_window ? next_buf : ~next_buf;
  assign start_tag      = {start_held ? held_settings : beat_settings, 1'b0, surplus_pending};

  always_comb begin
    state_next = state;
    case (state)
      WINDOW_IDLE: begin
        if (start_window) begin
          state_next = ends_short ? WINDOW_FILL : WINDOW_OPEN;
        end
      end

      WINDOW_OPEN: begin
        if (early_first || ends_short) begin
          state_next = WINDOW_FILL;
        end else if (write_beat && at_end) begin
          state_next = WINDOW_IDLE;
        end
      end

      WINDOW_FILL: begin
        if (at_end) begin
          state_next = WINDOW_IDLE;
        end
      end

      default: begin
        state_next = WINDOW_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= WINDOW_IDLE;
      row             <= '0;
      col             <= '0;
      next_buf        <= BUFFER_A;
      surplus_pending <= 1'b0;
      held            <= 1'b0;
    end else begin
      state <= state_next;

      // Raster position of the next beat
      if (write_any) begin
        if (at_end) begin
          row <= '0;
          col <= '0;
        end else if (col == LAST_POSITION) begin
          row <= row + 6'd1;
          col <= '0;
        end else begin
          col <= col + 6'd1;
        end
      end

      if (start_window) begin
        next_buf <= ~next_buf;
      end

      if (drop_beat) begin
        surplus_pending <= 1'b1;
      end else if (start_window) begin
        surplus_pending <= 1'b0;
      end

      if (early_first) begin
        held <= 1'b1;
      end else if (start_held) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_first) begin
      held_ref      <= beat_ref;
      held_alt      <= beat_alt;
      held_last     <= beat_last;
      held_settings <= beat_settings;
    end
  end

  // ----------------------------------------------------------------
  // Buffer tags
  // ----------------------------------------------------------------

  logic mark_short;

  assign mark_short = early_first || ends_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= '0;
      tag_b <= '0;
    end else begin
      if (start_window && next_buf == BUFFER_A) begin
        tag_a <= start_tag;
      end
      if (start_window && next_buf == BUFFER_B) begin
        tag_b <= start_tag;
      end
      if (mark_short && write_buf == BUFFER_A) begin
        tag_a.short_window <= 1'b1;
      end
      if (mark_short && write_buf == BUFFER_B) begin
        tag_b.short_window <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Admission
  // ----------------------------------------------------------------

  // pix_ready is registered, so a beat may already be on its way when
  // the state below is computed. A beat that takes a window's last slot in
  // this cycle closes the port, a first beat accepted in this cycle keeps
  // it open for the window it starts, and a marked beat in this cycle
  // closes it; these terms are the only gate levels on the port inputs.
  logic       held_next;
  logic       next_buf_next;
  logic [1:0] buf_busy_next;
  logic       last_slot_next;
  logic       ready_open;
  logic       ready_idle;
  logic       ready_first;
  logic       ready_stop;

  assign held_next      = early_first || (held && !start_held);
  assign next_buf_next  = start_window ? ~next_buf : next_buf;
  assign last_slot_next = write_any ? ((row == LAST_POSITION) && (col == LAST_POSITION - 6'd1))
                                    : at_end;

  always_comb begin
    buf_busy_next = buf_busy;
    if (buf_release) begin
      buf_busy_next[buf_release_id] = 1'b0;
    end
    if (start_window) begin
      buf_busy_next[next_buf] = 1'b1;
    end
  end

  assign ready_open = (state_next == WINDOW_OPEN) && !(last_slot_next && pix_valid && pix_ready);
  assign ready_idle = (state_next == WINDOW_IDLE) && !held_next && enable && settings_valid &&
                      admit_open && !buf_busy_next[next_buf_next];
  assign ready_first = pix_valid && pix_ready && pix_first && (state_next == WINDOW_IDLE);
  assign ready_stop  = pix_valid && pix_ready &&
                      (pix_last || (pix_first && (state_next == WINDOW_OPEN)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      buf_busy  <= '0;
    end else begin
      pix_ready <= (ready_open || ready_idle || ready_first) && !ready_stop;
      buf_busy  <= buf_busy_next;
    end
  end

  // ----------------------------------------------------------------
  // Buffer writes
  // ----------------------------------------------------------------

  logic        write_central;
  logic [4:0]  long_row;
  logic [3:0]  long_word;
  logic [8:0]  short_row_word;
  logic        write_row_end;
  logic        write_window_end;
  logic        write_window_start;
  logic        write_lane;
  logic [11:0] write_short_pixel;
  logic [11:0] write_long_pixel;

  assign write_central  = (row >= CENTRE_FIRST) && (row <= CENTRE_LAST) &&
                          (col >= CENTRE_FIRST) && (col <= CENTRE_LAST);
  assign long_row       = 5'(row - CENTRE_FIRST);
  assign long_word      = 4'((col - CENTRE_FIRST) >> 1);
  assign short_row_word = 9'(row[5:1]) * 9'd20;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_short_even_en   <= 1'b0;
      wr_short_odd_en    <= 1'b0;
      wr_long_en         <= 1'b0;
      write_row_end      <= 1'b0;
      write_window_end   <= 1'b0;
      write_window_start <= 1'b0;
      wr_buf             <= BUFFER_A;
    end else begin
      wr_short_even_en   <= write_any && !row[0];
      wr_short_odd_en    <= write_any && row[0];
      wr_long_en         <= write_any && write_central;
      write_row_end      <= write_any && (col == LAST_POSITION);
      write_window_end   <= write_any && at_end;
      write_window_start <= start_window;
      if (write_any) begin
        wr_buf <= write_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      wr_short_addr     <= short_row_word + 9'(col[5:1]);
      wr_long_addr      <= {long_row, long_word};
      write_lane        <= col[0];
      write_short_pixel <= write_alt;
      write_long_pixel  <= write_ref;
    end
  end

  // Both lanes carry the pixel and the byte mask picks one.
  assign wr_mask       = write_lane ? 4'b1100 : 4'b0011;
  assign wr_short_data = {4'd0, write_short_pixel, 4'd0, write_short_pixel};
  assign wr_long_data  = {4'd0, write_long_pixel, 4'd0, write_long_pixel};

  // ----------------------------------------------------------------
  // Window events
  // ----------------------------------------------------------------

  // Rows count once their last write has reached the array, so a read
  // of a counted row never meets its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start     <= 1'b0;
      win_done      <= 1'b0;
      win_done_buf  <= BUFFER_A;
      rows_done     <= '0;
      fill_buf      <= BUFFER_A;
      buf_full      <= '0;
    end else begin
      win_start <= write_window_start;
      win_done  <= write_window_end;

      if (write_window_start) begin
        fill_buf      <= wr_buf;
        rows_done     <= '0;
      end else if (write_row_end) begin
        rows_done <= rows_done + 6'd1;
      end

      if (write_window_end) begin
        win_done_buf     <= wr_buf;
        buf_full[wr_buf] <= 1'b1;
      end
      if (buf_release) begin
        buf_full[buf_release_id] <= 1'b0;
      end
    end
  end

  assign win_start_buf = fill_buf;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  start_into_free_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !(start_window && buf_busy[next_buf]));

  no_beat_while_filling: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && (state == WINDOW_FILL || held)));

  release_of_full_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !(buf_release && !buf_full[buf_release_id]));

endmodule
