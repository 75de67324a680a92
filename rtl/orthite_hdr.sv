// ------------------------------------------------------------------
// orthite_hdr.sv  Top of the phase-correlation HDR merger
// ------------------------------------------------------------------

module orthite_hdr
  import orthite_pkg::*;
#(
  parameter int FFT_WIDTH = 16
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [11:0] pix_ref,
  input  logic [11:0] pix_alt,
  input  logic        pix_first,
  input  logic        pix_last,

  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [15:0] hdr_data,
  output logic        hdr_first,
  output logic        hdr_last,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int W = FFT_WIDTH;

  // ================================================================
  // Resets and registers
  // ================================================================

  logic rst_core_sync_n;
  logic rst_apb_sync_n;

  orthite_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  orthite_reset_sync u_apb_reset_sync (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  logic        settings_valid;
  logic        cfg_enable;
  logic [12:0] cfg_ratio;
  logic [11:0] cfg_ghost_thr;
  logic [3:0]  cfg_ghost_shift;
  logic [11:0] cfg_sat_knee;
  logic        core_busy;
  logic        sts_sent;

  assign sts_sent = sts_valid & sts_ready;

  orthite_regs u_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_sync_n),
    .rst_apb_pin_n   (rst_apb_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .settings_valid  (settings_valid),
    .cfg_enable      (cfg_enable),
    .cfg_ratio       (cfg_ratio),
    .cfg_ghost_thr   (cfg_ghost_thr),
    .cfg_ghost_shift (cfg_ghost_shift),
    .cfg_sat_knee    (cfg_sat_knee),
    .core_busy       (core_busy),
    .sts_sent        (sts_sent),
    .sts_sent_word   (sts_data)
  );

  // ================================================================
  // Input
  // ================================================================

  logic        admit_open;
  logic        buf_release;
  logic        buf_release_id;
  logic        wr_buf;
  logic        wr_short_even_en;
  logic        wr_short_odd_en;
  logic        wr_long_en;
  logic [8:0]  wr_short_addr;
  logic [8:0]  wr_long_addr;
  logic [3:0]  wr_mask;
  logic [31:0] wr_short_data;
  logic [31:0] wr_long_data;
  logic        win_start;
  logic        win_start_buf;
  logic [5:0]  rows_done;
  logic        fill_buf;
  tile_tag_t   tag_a;
  tile_tag_t   tag_b;
  logic [1:0]  buf_full;

  orthite_input u_input (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_ref          (pix_ref),
    .pix_alt          (pix_alt),
    .pix_first        (pix_first),
    .pix_last         (pix_last),
    .admit_open       (admit_open),
    .enable           (cfg_enable),
    .settings_valid   (settings_valid),
    .cfg_ratio        (cfg_ratio),
    .cfg_ghost_thr    (cfg_ghost_thr),
    .cfg_ghost_shift  (cfg_ghost_shift),
    .cfg_sat_knee     (cfg_sat_knee),
    .buf_release      (buf_release),
    .buf_release_id   (buf_release_id),
    .wr_buf           (wr_buf),
    .wr_short_even_en (wr_short_even_en),
    .wr_short_odd_en  (wr_short_odd_en),
    .wr_long_en       (wr_long_en),
    .wr_short_addr    (wr_short_addr),
    .wr_long_addr     (wr_long_addr),
    .wr_mask          (wr_mask),
    .wr_short_data    (wr_short_data),
    .wr_long_data     (wr_long_data),
    .win_start        (win_start),
    .win_start_buf    (win_start_buf),
    .win_done         (),
    .win_done_buf     (),
    .rows_done        (rows_done),
    .fill_buf         (fill_buf),
    .tag_a            (tag_a),
    .tag_b            (tag_b),
    .buf_full         (buf_full)
  );

  // ================================================================
  // Pass sequencer
  // ================================================================

  logic                     row_start;
  logic                     row_buf;
  logic                     row_done;
  logic                     cross_start;
  logic [3:0]               cross_shift;
  logic                     cross_done;
  logic                     peak_valid;
  logic [W-1:0]             peak_value;
  logic [4:0]               peak_y;
  logic [4:0]               peak_x;
  logic                     peak_start_fit;
  logic                     peak_done;
  logic [9:0]               peak_sx;
  logic [9:0]               peak_sy;
  logic                     peak_ghosted;
  logic                     peak_no_peak;
  logic                     warp_start;
  logic                     warp_buf;
  logic [9:0]               warp_sx;
  logic [9:0]               warp_sy;
  logic                     warp_ghosted;
  logic                     warp_done;
  logic                     sts_full;
  logic                     sts_push;
  logic [31:0]              sts_word;
  engine_source_t           engine_select;
  logic                     source_valid;
  logic [W-1:0]             source_re;
  logic [W-1:0]             source_im;
  logic                     engine_in_valid;
  logic                     engine_in_ready;
  logic [W-1:0]             engine_in_re;
  logic [W-1:0]             engine_in_im;
  logic [3:0]               engine_in_shift;
  logic                     engine_in_inverse;
  logic [FFT_TAG_WIDTH-1:0] engine_in_tag;
  logic                     engine_out_valid;
  logic [W-1:0]             engine_out_re;
  logic [W-1:0]             engine_out_im;
  logic [4:0]               engine_out_index;
  logic [FFT_TAG_WIDTH-1:0] engine_out_tag;
  logic                     engine_busy;
  logic [1:0]               transpose_wr_en;
  logic [8:0]               transpose_wr_addr;
  logic [31:0]              transpose_wr_data;
  logic [1:0]               transpose_rd_en;
  logic [8:0]               transpose_rd_addr;
  logic [31:0]              transpose_rd_data_0;
  logic [31:0]              transpose_rd_data_1;
  logic [1:0]               spectra_wr_en;
  logic [8:0]               spectra_wr_addr;
  logic [31:0]              spectra_wr_data;
  logic                     engine_clock_enable;
  logic                     row_clock_enable;
  logic                     cross_clock_enable;
  logic                     peak_clock_enable;
  logic                     warp_clock_enable;
  logic                     sequencer_busy;
  logic                     warp_busy;

  orthite_transpose #(
    .WIDTH (W)
  ) u_transpose (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .win_start           (win_start),
    .win_start_buf       (win_start_buf),
    .tag_a               (tag_a),
    .tag_b               (tag_b),
    .buf_full            (buf_full),
    .admit_open          (admit_open),
    .row_start           (row_start),
    .row_buf             (row_buf),
    .row_done            (row_done),
    .cross_start         (cross_start),
    .cross_shift         (cross_shift),
    .cross_done          (cross_done),
    .peak_valid          (peak_valid),
    .peak_value          (peak_value),
    .peak_y              (peak_y),
    .peak_x              (peak_x),
    .peak_start_fit      (peak_start_fit),
    .peak_done           (peak_done),
    .peak_sx             (peak_sx),
    .peak_sy             (peak_sy),
    .peak_ghosted        (peak_ghosted),
    .peak_no_peak        (peak_no_peak),
    .warp_start          (warp_start),
    .warp_buf            (warp_buf),
    .warp_sx             (warp_sx),
    .warp_sy             (warp_sy),
    .warp_ghosted        (warp_ghosted),
    .warp_done           (warp_done),
    .sts_full            (sts_full),
    .sts_push            (sts_push),
    .sts_word            (sts_word),
    .engine_select       (engine_select),
    .engine_in_ready     (engine_in_ready),
    .source_valid        (source_valid),
    .source_re           (source_re),
    .source_im           (source_im),
    .engine_in_shift     (engine_in_shift),
    .engine_in_inverse   (engine_in_inverse),
    .engine_in_tag       (engine_in_tag),
    .engine_out_valid    (engine_out_valid),
    .engine_out_re       (engine_out_re),
    .engine_out_im       (engine_out_im),
    .engine_out_index    (engine_out_index),
    .engine_out_tag      (engine_out_tag),
    .engine_busy         (engine_busy),
    .transpose_wr_en     (transpose_wr_en),
    .transpose_wr_addr   (transpose_wr_addr),
    .transpose_wr_data   (transpose_wr_data),
    .transpose_rd_en     (transpose_rd_en),
    .transpose_rd_addr   (transpose_rd_addr),
    .transpose_rd_data_0 (transpose_rd_data_0),
    .transpose_rd_data_1 (transpose_rd_data_1),
    .spectra_wr_en       (spectra_wr_en),
    .spectra_wr_addr     (spectra_wr_addr),
    .spectra_wr_data     (spectra_wr_data),
    .engine_clock_enable (engine_clock_enable),
    .row_clock_enable    (row_clock_enable),
    .cross_clock_enable  (cross_clock_enable),
    .peak_clock_enable   (peak_clock_enable),
    .warp_clock_enable   (warp_clock_enable),
    .busy                (sequencer_busy)
  );

  // Busy flag for the register side
  // The flag is registered here because a synchronizer must see one flop,
  // never a gate that several registers can glitch.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= sequencer_busy | warp_busy;
    end
  end

  // ================================================================
  // Clock gates
  // ================================================================

  logic row_busy;
  logic cross_busy;
  logic peak_busy;
  logic clk_engine;
  logic clk_row;
  logic clk_cross;
  logic clk_peak;
  logic clk_warp;

  // Each unit's own busy flag keeps its clock as well, so a gate never
  // closes on a transfer in progress. Every gate is also open during the
  // core reset, so that a reset released by a clock edge reaches every flop.
  logic core_in_reset;

  assign core_in_reset = ~rst_core_sync_n;

  orthite_clock_gate u_engine_clock_gate (
    .clk     (clk_core),
    .enable  (engine_clock_enable | core_in_reset),
    .scan_en (scan_en),
    .gclk    (clk_engine)
  );

  orthite_clock_gate u_row_clock_gate (
    .clk     (clk_core),
    .enable  (row_clock_enable | row_busy | core_in_reset),
    .scan_en (scan_en),
    .gclk    (clk_row)
  );

  orthite_clock_gate u_cross_clock_gate (
    .clk     (clk_core),
    .enable  (cross_clock_enable | cross_busy | core_in_reset),
    .scan_en (scan_en),
    .gclk    (clk_cross)
  );

  orthite_clock_gate u_peak_clock_gate (
    .clk     (clk_core),
    .enable  (peak_clock_enable | peak_busy | core_in_reset),
    .scan_en (scan_en),
    .gclk    (clk_peak)
  );

  orthite_clock_gate u_warp_clock_gate (
    .clk     (clk_core),
    .enable  (warp_clock_enable | warp_busy | core_in_reset),
    .scan_en (scan_en),
    .gclk    (clk_warp)
  );

  // ================================================================
  // Row reader
  // ================================================================

  logic        row_short_even_en;
  logic        row_short_odd_en;
  logic        row_long_en;
  logic [8:0]  row_short_addr;
  logic [8:0]  row_long_addr;
  logic [31:0] row_short_even_data;
  logic [31:0] row_short_odd_data;
  logic [31:0] row_long_data;
  logic        row_engine_valid;
  logic        row_engine_ready;
  logic [W-1:0] row_engine_re;
  logic [W-1:0] row_engine_im;
  logic [5:0]  rows_avail;
  tile_tag_t   row_tag;
  logic        row_rd_buf;

  assign row_tag = row_buf ? tag_b : tag_a;

  // Rows written in the reader's buffer
  always_comb begin
    if (buf_full[row_buf]) begin
      rows_avail = 6'd40;
    end else if (fill_buf == row_buf) begin
      rows_avail = rows_done;
    end else begin
      rows_avail = 6'd0;
    end
  end

  orthite_row_reader #(
    .WIDTH (W)
  ) u_row_reader (
    .clk              (clk_row),
    .rst_n            (rst_core_sync_n),
    .start            (row_start),
    .start_buf        (row_buf),
    .tag_ratio        (row_tag.ratio),
    .rows_avail       (rows_avail),
    .rd_buf           (row_rd_buf),
    .rd_short_even_en (row_short_even_en),
    .rd_short_odd_en  (row_short_odd_en),
    .rd_long_en       (row_long_en),
    .rd_short_addr    (row_short_addr),
    .rd_long_addr     (row_long_addr),
    .rd_short_even_data (row_short_even_data),
    .rd_short_odd_data  (row_short_odd_data),
    .rd_long_data     (row_long_data),
    .eng_valid        (row_engine_valid),
    .eng_re           (row_engine_re),
    .eng_im           (row_engine_im),
    .eng_ready        (row_engine_ready),
    .done             (row_done),
    .busy             (row_busy)
  );

  // ================================================================
  // FFT engine and its input select
  // ================================================================

  logic         cross_engine_valid;
  logic         cross_engine_ready;
  logic [W-1:0] cross_engine_re;
  logic [W-1:0] cross_engine_im;

  always_comb begin
    case (engine_select)
      SOURCE_ROWS: begin
        engine_in_valid = row_engine_valid;
        engine_in_re    = row_engine_re;
        engine_in_im    = row_engine_im;
      end
      SOURCE_CROSS: begin
        engine_in_valid = cross_engine_valid;
        engine_in_re    = cross_engine_re;
        engine_in_im    = cross_engine_im;
      end
      SOURCE_TRANSPOSE: begin
        engine_in_valid = source_valid;
        engine_in_re    = source_re;
        engine_in_im    = source_im;
      end
      default: begin
        engine_in_valid = 1'b0;
        engine_in_re    = '0;
        engine_in_im    = '0;
      end
    endcase
  end

  assign row_engine_ready   = engine_in_ready & (engine_select == SOURCE_ROWS);
  assign cross_engine_ready = engine_in_ready & (engine_select == SOURCE_CROSS);

  orthite_fft #(
    .WIDTH (W),
    .TAG_W (FFT_TAG_WIDTH)
  ) u_fft (
    .clk        (clk_engine),
    .rst_n      (rst_core_sync_n),
    .enable     (engine_clock_enable),
    .in_valid   (engine_in_valid),
    .in_ready   (engine_in_ready),
    .in_re      (engine_in_re),
    .in_im      (engine_in_im),
    .in_shift   (engine_in_shift),
    .in_inverse (engine_in_inverse),
    .in_tag     (engine_in_tag),
    .out_valid  (engine_out_valid),
    .out_re     (engine_out_re),
    .out_im     (engine_out_im),
    .out_index  (engine_out_index),
    .out_tag    (engine_out_tag),
    .busy       (engine_busy)
  );

  // ================================================================
  // Cross-power and peak
  // ================================================================

  logic        cross_rd_en_0;
  logic        cross_rd_en_1;
  logic [8:0]  cross_rd_addr_0;
  logic [8:0]  cross_rd_addr_1;
  logic        peak_rd_en_0;
  logic        peak_rd_en_1;
  logic [8:0]  peak_rd_addr_0;
  logic [8:0]  peak_rd_addr_1;
  logic [31:0] spectra_rd_data_0;
  logic [31:0] spectra_rd_data_1;

  orthite_cross_power #(
    .WIDTH (W)
  ) u_cross_power (
    .clk           (clk_cross),
    .rst_n         (rst_core_sync_n),
    .start         (cross_start),
    .shift         (cross_shift),
    .busy          (cross_busy),
    .done          (cross_done),
    .rd_bank0_en   (cross_rd_en_0),
    .rd_bank0_addr (cross_rd_addr_0),
    .rd_bank0_data (spectra_rd_data_0),
    .rd_bank1_en   (cross_rd_en_1),
    .rd_bank1_addr (cross_rd_addr_1),
    .rd_bank1_data (spectra_rd_data_1),
    .eng_valid     (cross_engine_valid),
    .eng_re        (cross_engine_re),
    .eng_im        (cross_engine_im),
    .eng_ready     (cross_engine_ready)
  );

  orthite_peak #(
    .WIDTH (W)
  ) u_peak (
    .clk           (clk_peak),
    .rst_n         (rst_core_sync_n),
    .in_valid      (peak_valid),
    .in_value      (peak_value),
    .in_y          (peak_y),
    .in_x          (peak_x),
    .start_fit     (peak_start_fit),
    .busy          (peak_busy),
    .done          (peak_done),
    .rd_bank0_en   (peak_rd_en_0),
    .rd_bank0_addr (peak_rd_addr_0),
    .rd_bank0_data (spectra_rd_data_0),
    .rd_bank1_en   (peak_rd_en_1),
    .rd_bank1_addr (peak_rd_addr_1),
    .rd_bank1_data (spectra_rd_data_1),
    .sx            (peak_sx),
    .sy            (peak_sy),
    .ghosted       (peak_ghosted),
    .no_peak       (peak_no_peak)
  );

  // ================================================================
  // Warp, blend and output
  // ================================================================

  tile_tag_t   warp_tag;
  logic        warp_rd_buf;
  logic        warp_short_even_en;
  logic        warp_short_odd_en;
  logic        warp_long_en;
  logic [8:0]  warp_short_even_addr;
  logic [8:0]  warp_short_odd_addr;
  logic [8:0]  warp_long_addr;
  logic [31:0] warp_short_even_data;
  logic [31:0] warp_short_odd_data;
  logic [31:0] warp_long_data;
  logic        px_valid;
  logic        px_ready;
  logic [15:0] px_data;
  logic        px_first;
  logic        px_last;

  assign warp_tag = warp_buf ? tag_b : tag_a;

  orthite_warp_blend u_warp_blend (
    .clk                (clk_warp),
    .rst_n              (rst_core_sync_n),
    .start              (warp_start),
    .start_buf          (warp_buf),
    .tag                (warp_tag),
    .sx                 (warp_sx),
    .sy                 (warp_sy),
    .ghosted            (warp_ghosted),
    .sts_full           (sts_full),
    .rd_buf             (warp_rd_buf),
    .rd_short_even_en   (warp_short_even_en),
    .rd_short_odd_en    (warp_short_odd_en),
    .rd_long_en         (warp_long_en),
    .rd_short_even_addr (warp_short_even_addr),
    .rd_short_odd_addr  (warp_short_odd_addr),
    .rd_long_addr       (warp_long_addr),
    .rd_short_even_data (warp_short_even_data),
    .rd_short_odd_data  (warp_short_odd_data),
    .rd_long_data       (warp_long_data),
    .px_valid           (px_valid),
    .px_ready           (px_ready),
    .px_data            (px_data),
    .px_first           (px_first),
    .px_last            (px_last),
    .done               (warp_done),
    .buf_release        (buf_release),
    .buf_release_id     (buf_release_id),
    .busy               (warp_busy)
  );

  orthite_output u_output (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .px_valid  (px_valid),
    .px_ready  (px_ready),
    .px_data   (px_data),
    .px_first  (px_first),
    .px_last   (px_last),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_first (hdr_first),
    .hdr_last  (hdr_last),
    .sts_push  (sts_push),
    .sts_word  (sts_word),
    .sts_full  (sts_full),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_data  (sts_data)
  );

  // ================================================================
  // Pixel buffers
  // ================================================================

  // Port 0 takes the input's writes while a window fills and the warp's
  // reads later. Port 1 serves the row reader.
  logic [5:0]        pixel_p0_en;
  logic [5:0]        pixel_p0_we;
  logic [5:0][8:0]   pixel_p0_addr;
  logic [5:0][31:0]  pixel_p0_rdata;
  logic [5:0]        pixel_p1_en;
  logic [5:0][8:0]   pixel_p1_addr;
  logic [5:0][31:0]  pixel_p1_rdata;
  logic [5:0]        pixel_write;
  logic [5:0]        pixel_warp_read;
  logic [5:0]        pixel_row_read;
  logic [5:0][8:0]   pixel_write_addr;
  logic [5:0][8:0]   pixel_warp_addr;
  logic [5:0][8:0]   pixel_row_addr;

  // Index 0 to 2: short even, short odd and long of buffer A; 3 to 5: buffer B
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      pixel_write[3*buffer+0]      = wr_short_even_en & (wr_buf == buffer[0]);
      pixel_write[3*buffer+1]      = wr_short_odd_en & (wr_buf == buffer[0]);
      pixel_write[3*buffer+2]      = wr_long_en & (wr_buf == buffer[0]);
      pixel_write_addr[3*buffer+0] = wr_short_addr;
      pixel_write_addr[3*buffer+1] = wr_short_addr;
      pixel_write_addr[3*buffer+2] = wr_long_addr;

      pixel_warp_read[3*buffer+0]  = warp_short_even_en & (warp_rd_buf == buffer[0]);
      pixel_warp_read[3*buffer+1]  = warp_short_odd_en & (warp_rd_buf == buffer[0]);
      pixel_warp_read[3*buffer+2]  = warp_long_en & (warp_rd_buf == buffer[0]);
      pixel_warp_addr[3*buffer+0]  = warp_short_even_addr;
      pixel_warp_addr[3*buffer+1]  = warp_short_odd_addr;
      pixel_warp_addr[3*buffer+2]  = warp_long_addr;

      pixel_row_read[3*buffer+0]   = row_short_even_en & (row_rd_buf == buffer[0]);
      pixel_row_read[3*buffer+1]   = row_short_odd_en & (row_rd_buf == buffer[0]);
      pixel_row_read[3*buffer+2]   = row_long_en & (row_rd_buf == buffer[0]);
      pixel_row_addr[3*buffer+0]   = row_short_addr;
      pixel_row_addr[3*buffer+1]   = row_short_addr;
      pixel_row_addr[3*buffer+2]   = row_long_addr;
    end

    for (int memory = 0; memory < 6; memory++) begin
      pixel_p0_en[memory]   = pixel_write[memory] | pixel_warp_read[memory];
      pixel_p0_we[memory]   = pixel_write[memory];
      pixel_p0_addr[memory] = pixel_write[memory] ? pixel_write_addr[memory] : pixel_warp_addr[memory];
      pixel_p1_en[memory]   = pixel_row_read[memory];
      pixel_p1_addr[memory] = pixel_row_addr[memory];
    end
  end

  orthite_sram u_pix_short_even_a (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (pixel_p0_en[0]),
    .p0_we     (pixel_p0_we[0]),
    .p0_mask   (wr_mask),
    .p0_addr   (pixel_p0_addr[0]),
    .p0_wdata  (wr_short_data),
    .p0_rdata  (pixel_p0_rdata[0]),
    .p1_en     (pixel_p1_en[0]),
    .p1_addr   (pixel_p1_addr[0]),
    .p1_rdata  (pixel_p1_rdata[0])
  );

  orthite_sram u_pix_short_odd_a (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (pixel_p0_en[1]),
    .p0_we     (pixel_p0_we[1]),
    .p0_mask   (wr_mask),
    .p0_addr   (pixel_p0_addr[1]),
    .p0_wdata  (wr_short_data),
    .p0_rdata  (pixel_p0_rdata[1]),
    .p1_en     (pixel_p1_en[1]),
    .p1_addr   (pixel_p1_addr[1]),
    .p1_rdata  (pixel_p1_rdata[1])
  );

  orthite_sram u_pix_long_a (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (pixel_p0_en[2]),
    .p0_we     (pixel_p0_we[2]),
    .p0_mask   (wr_mask),
    .p0_addr   (pixel_p0_addr[2]),
    .p0_wdata  (wr_long_data),
    .p0_rdata  (pixel_p0_rdata[2]),
    .p1_en     (pixel_p1_en[2]),
    .p1_addr   (pixel_p1_addr[2]),
    .p1_rdata  (pixel_p1_rdata[2])
  );

  orthite_sram u_pix_short_even_b (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (pixel_p0_en[3]),
    .p0_we     (pixel_p0_we[3]),
    .p0_mask   (wr_mask),
    .p0_addr   (pixel_p0_addr[3]),
    .p0_wdata  (wr_short_data),
    .p0_rdata  (pixel_p0_rdata[3]),
    .p1_en     (pixel_p1_en[3]),
    .p1_addr   (pixel_p1_addr[3]),
    .p1_rdata  (pixel_p1_rdata[3])
  );

  orthite_sram u_pix_short_odd_b (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (pixel_p0_en[4]),
    .p0_we     (pixel_p0_we[4]),
    .p0_mask   (wr_mask),
    .p0_addr   (pixel_p0_addr[4]),
    .p0_wdata  (wr_short_data),
    .p0_rdata  (pixel_p0_rdata[4]),
    .p1_en     (pixel_p1_en[4]),
    .p1_addr   (pixel_p1_addr[4]),
    .p1_rdata  (pixel_p1_rdata[4])
  );

  orthite_sram u_pix_long_b (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (pixel_p0_en[5]),
    .p0_we     (pixel_p0_we[5]),
    .p0_mask   (wr_mask),
    .p0_addr   (pixel_p0_addr[5]),
    .p0_wdata  (wr_long_data),
    .p0_rdata  (pixel_p0_rdata[5]),
    .p1_en     (pixel_p1_en[5]),
    .p1_addr   (pixel_p1_addr[5]),
    .p1_rdata  (pixel_p1_rdata[5])
  );

  // Read data to the warp and the row reader, by their own buffer
  assign warp_short_even_data = warp_rd_buf ? pixel_p0_rdata[3] : pixel_p0_rdata[0];
  assign warp_short_odd_data  = warp_rd_buf ? pixel_p0_rdata[4] : pixel_p0_rdata[1];
  assign warp_long_data       = warp_rd_buf ? pixel_p0_rdata[5] : pixel_p0_rdata[2];
  assign row_short_even_data  = row_rd_buf ? pixel_p1_rdata[3] : pixel_p1_rdata[0];
  assign row_short_odd_data   = row_rd_buf ? pixel_p1_rdata[4] : pixel_p1_rdata[1];
  assign row_long_data        = row_rd_buf ? pixel_p1_rdata[5] : pixel_p1_rdata[2];

  // ================================================================
  // Transpose and spectra banks
  // ================================================================

  logic [1:0]  spectra_rd_en;
  logic [8:0]  spectra_rd_addr_0;
  logic [8:0]  spectra_rd_addr_1;

  orthite_sram u_transpose_0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (transpose_wr_en[0]),
    .p0_we     (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (transpose_wr_addr),
    .p0_wdata  (transpose_wr_data),
    .p0_rdata  (),
    .p1_en     (transpose_rd_en[0]),
    .p1_addr   (transpose_rd_addr),
    .p1_rdata  (transpose_rd_data_0)
  );

  orthite_sram u_transpose_1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (transpose_wr_en[1]),
    .p0_we     (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (transpose_wr_addr),
    .p0_wdata  (transpose_wr_data),
    .p0_rdata  (),
    .p1_en     (transpose_rd_en[1]),
    .p1_addr   (transpose_rd_addr),
    .p1_rdata  (transpose_rd_data_1)
  );

  // Spectra port 1 serves the cross-power during the first inverse pass
  // and the peak fit after the last one.
  assign spectra_rd_en[0]  = cross_rd_en_0 | peak_rd_en_0;
  assign spectra_rd_en[1]  = cross_rd_en_1 | peak_rd_en_1;
  assign spectra_rd_addr_0 = cross_rd_en_0 ? cross_rd_addr_0 : peak_rd_addr_0;
  assign spectra_rd_addr_1 = cross_rd_en_1 ? cross_rd_addr_1 : peak_rd_addr_1;

  orthite_sram u_spectra_0 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (spectra_wr_en[0]),
    .p0_we     (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (spectra_wr_addr),
    .p0_wdata  (spectra_wr_data),
    .p0_rdata  (),
    .p1_en     (spectra_rd_en[0]),
    .p1_addr   (spectra_rd_addr_0),
    .p1_rdata  (spectra_rd_data_0)
  );

  orthite_sram u_spectra_1 (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .p0_en     (spectra_wr_en[1]),
    .p0_we     (1'b1),
    .p0_mask   (4'hF),
    .p0_addr   (spectra_wr_addr),
    .p0_wdata  (spectra_wr_data),
    .p0_rdata  (),
    .p1_en     (spectra_rd_en[1]),
    .p1_addr   (spectra_rd_addr_1),
    .p1_rdata  (spectra_rd_data_1)
  );

  // ================================================================
  // Test
  // ================================================================

  // The chains are stitched in the layout, which replaces these ties.
  assign scan_out = 9'd0;

  // ================================================================
  // Port checks
  // ================================================================

  // At most one unit asks for each memory port in a cycle, and no port 1
  // read meets a port 0 write of the same word.
  always_ff @(posedge clk_core) begin
    if (rst_core_sync_n) begin
      for (int memory = 0; memory < 6; memory++) begin
        assert (!(pixel_write[memory] && pixel_warp_read[memory]))
          else $error("pixel memory %0d: input write and warp read in one cycle", memory);
        assert (!(pixel_write[memory] && pixel_p1_en[memory] && pixel_p0_addr[memory] == pixel_p1_addr[memory]))
          else $error("pixel memory %0d: port 1 reads the word that port 0 writes", memory);
      end
      assert (!(cross_rd_en_0 && peak_rd_en_0))
        else $error("spectra bank 0: cross-power and peak read in one cycle");
      assert (!(cross_rd_en_1 && peak_rd_en_1))
        else $error("spectra bank 1: cross-power and peak read in one cycle");
      assert (!(spectra_wr_en[0] && spectra_rd_en[0] && spectra_wr_addr == spectra_rd_addr_0))
        else $error("spectra bank 0: port 1 reads the word that port 0 writes");
      assert (!(spectra_wr_en[1] && spectra_rd_en[1] && spectra_wr_addr == spectra_rd_addr_1))
        else $error("spectra bank 1: port 1 reads the word that port 0 writes");
      assert (!(transpose_wr_en[0] && transpose_rd_en[0] && transpose_wr_addr == transpose_rd_addr))
        else $error("transpose bank 0: port 1 reads the word that port 0 writes");
      assert (!(transpose_wr_en[1] && transpose_rd_en[1] && transpose_wr_addr == transpose_rd_addr))
        else $error("transpose bank 1: port 1 reads the word that port 0 writes");
    end
  end

endmodule
