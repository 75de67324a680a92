// ------------------------------------------------------------------
// orthite_cross_power.sv  Normalized cross-power spectrum for the inverse pass
// ------------------------------------------------------------------

module orthite_cross_power
  import orthite_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [3:0]              shift,
  output logic                    busy,
  output logic                    done,

  output logic                    rd_bank0_en,
  output logic [8:0]              rd_bank0_addr,
  input  logic [31:0]             rd_bank0_data,
  output logic                    rd_bank1_en,
  output logic [8:0]              rd_bank1_addr,
  input  logic [31:0]             rd_bank1_data,

  output logic                    eng_valid,
  output logic signed [WIDTH-1:0] eng_re,
  output logic signed [WIDTH-1:0] eng_im,
  input  logic                    eng_ready
);

  localparam int SUM_W      = WIDTH + 1;
  localparam int PRE_W      = WIDTH + 2;
  localparam int PART_W     = WIDTH + 12;
  localparam int CROSS_W    = 2 * WIDTH + 3;
  localparam int STAGES     = 12;
  localparam int SKID_DEPTH = 4;

  typedef struct packed {
    logic p_bank;
    logic self_conj;
    logic first;
    logic last;
  } read_tag_t;

  logic                      reading;
  logic [9:0]                read_index;
  logic [3:0]                bfp_shift;
  logic                      issue;
  logic                      advance;
  logic                      handover_last;

  logic [4:0]                ky;
  logic [4:0]                kx;
  logic [4:0]                mirror_ky;
  logic [4:0]                mirror_kx;
  logic [8:0]                p_word;
  logic [8:0]                q_word;
  read_tag_t                 issue_tag;

  logic [2:0]                read_pending;
  read_tag_t                 read_tag [3];

  logic [2*WIDTH-1:0]        skid_bank0 [SKID_DEPTH];
  logic [2*WIDTH-1:0]        skid_bank1 [SKID_DEPTH];
  read_tag_t                 skid_tag [SKID_DEPTH];
  logic [1:0]                skid_wr_ptr;
  logic [1:0]                skid_rd_ptr;
  logic [2:0]                skid_count;
  logic                      skid_push;
  logic                      skid_pop;
  logic [3:0]                in_flight;

  read_tag_t                 head_tag;
  logic [2*WIDTH-1:0]        head_p;
  logic [2*WIDTH-1:0]        head_m;

  logic [STAGES:1]           stage_valid;
  logic [STAGES:1]           stage_first;
  logic [STAGES:1]           stage_last;

  logic signed [WIDTH-1:0]   p_re_s1;
  logic signed [WIDTH-1:0]   p_im_s1;
  logic signed [WIDTH-1:0]   m_re_s1;
  logic signed [WIDTH-1:0]   m_im_s1;

  logic signed [SUM_W-1:0]   a_s2;
  logic signed [SUM_W-1:0]   b_s2;
  logic signed [SUM_W-1:0]   c_s2;
  logic signed [PRE_W-1:0]   a_plus_b_s2;
  logic signed [PRE_W-1:0]   c_plus_d_s2;
  logic signed [PRE_W-1:0]   c_minus_d_s2;

  logic signed [PART_W-1:0]  k1_part_s3 [2];
  logic signed [PART_W-1:0]  k2_part_s3 [2];
  logic signed [PART_W-1:0]  k3_part_s3 [2];

  logic signed [CROSS_W-1:0] cross_re_s4;
  logic signed [CROSS_W-1:0] cross_im_s4;
  logic [CROSS_W-1:0]        cross_re_mag;
  logic [CROSS_W-1:0]        cross_im_mag;
  logic [CROSS_W-1:0]        mag_or;
  logic [4:0]                norm_shift;

  logic signed [CROSS_W-1:0] cross_re_s5;
  logic signed [CROSS_W-1:0] cross_im_s5;
  logic [4:0]                norm_shift_s5;
  logic signed [15:0]        cr_scaled;
  logic signed [15:0]        ci_scaled;

  logic signed [15:0]        cr_s [6:10];
  logic signed [15:0]        ci_s [6:10];
  logic                      zero_s [5:11];
  logic [15:0]               cr_mag_s6;
  logic [15:0]               ci_mag_s6;

  logic [15:0]               cr_high_sq_s7;
  logic [15:0]               cr_low_sq_s7;
  logic [15:0]               cr_cross_s7;
  logic [15:0]               ci_high_sq_s7;
  logic [15:0]               ci_low_sq_s7;
  logic [15:0]               ci_cross_s7;

  logic [31:0]               power_s8;
  logic [36:0]               power_wide;
  logic [3:0]                power_pair;

  logic [6:0]                rsq_index_s9;
  logic [3:0]                power_pair_s9;
  logic [15:0]               rsq_value;

  logic [15:0]               rsq_s10;
  logic [4:0]                out_shift_s10;

  logic signed [24:0]        cr_rsq_part_s11 [2];
  logic signed [24:0]        ci_rsq_part_s11 [2];
  logic [4:0]                out_shift_s11;
  logic signed [31:0]        round_half;
  logic signed [31:0]        scaled_re;
  logic signed [31:0]        scaled_im;

  // ----------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= '0;
      bfp_shift  <= '0;
    end else if (start) begin
      reading    <= 1'b1;
      read_index <= '0;
      bfp_shift  <= shift;
    end else if (issue) begin
      reading    <= (read_index != 10'd1023);
      read_index <= read_index + 10'd1;
    end
  end

  // Busy stays up through the done cycle so that a clock gate driven
  // from it still clocks the pulse back down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= handover_last;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Spectra reads
  // ----------------------------------------------------------------

  assign ky        = read_index[9:5];
  assign kx        = read_index[4:0];
  assign mirror_ky = 5'd0 - ky;
  assign mirror_kx = 5'd0 - kx;
  assign p_word    = spectra_word(ky, kx);
  assign q_word    = spectra_word(mirror_ky, mirror_kx);

  assign issue_tag.p_bank    = spectra_bank(ky, kx);
  assign issue_tag.self_conj = (ky[3:0] == 4'd0) && (kx[3:0] == 4'd0);
  assign issue_tag.first     = (kx == 5'd0);
  assign issue_tag.last      = (read_index == 10'd1023);

  // Issue only while the skid buffer can take every read in flight, so
  // that a stall at the engine never loses data already on its way out
  // of the banks.
  assign in_flight = 4'(skid_count) + 4'(read_pending[0]) + 4'(read_pending[1]) + 4'(read_pending[2]);
  assign issue     = reading && (in_flight <= 4'(SKID_DEPTH - 1) + 4'(skid_pop));

  // A self-conjugate point is read once, from its own bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank0_en   <= 1'b0;
      rd_bank1_en   <= 1'b0;
      rd_bank0_addr <= '0;
      rd_bank1_addr <= '0;
    end else begin
      rd_bank0_en <= issue && (!issue_tag.p_bank || !issue_tag.self_conj);
      rd_bank1_en <= issue && (issue_tag.p_bank || !issue_tag.self_conj);
      if (issue) begin
        rd_bank0_addr <= issue_tag.p_bank ? q_word : p_word;
        rd_bank1_addr <= issue_tag.p_bank ? p_word : q_word;
      end
    end
  end

  // Reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_tag[0] <= issue_tag;
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
  end

  // ----------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------

  assign skid_push = read_pending[2];
  assign skid_pop  = advance && (skid_count != 3'd0);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_bank0[skid_wr_ptr] <= {rd_bank0_data[16 +: WIDTH], rd_bank0_data[0 +: WIDTH]};
      skid_bank1[skid_wr_ptr] <= {rd_bank1_data[16 +: WIDTH], rd_bank1_data[0 +: WIDTH]};
      skid_tag[skid_wr_ptr]   <= read_tag[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_wr_ptr <= '0;
      skid_rd_ptr <= '0;
      skid_count  <= '0;
    end else begin
      if (skid_push) begin
        skid_wr_ptr <= skid_wr_ptr + 2'd1;
      end
      if (skid_pop) begin
        skid_rd_ptr <= skid_rd_ptr + 2'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // ----------------------------------------------------------------
  // Pipeline control
  // ----------------------------------------------------------------

  // The whole pipeline holds while a frame's first sample waits for an
  // engine slot, so the 32 samples behind it leave on consecutive cycles.
  assign advance       = !(stage_valid[STAGES] && stage_first[STAGES] && !eng_ready);
  assign eng_valid     = stage_valid[STAGES] && (!stage_first[STAGES] || eng_ready);
  assign handover_last = eng_valid && stage_last[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:1], skid_count != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_first <= {stage_first[STAGES-1:1], head_tag.first};
      stage_last  <= {stage_last[STAGES-1:1], head_tag.last};
    end
  end

  // ----------------------------------------------------------------
  // Stage 1: Z[k] and Z[-k] with the block exponent
  // ----------------------------------------------------------------

  assign head_tag = skid_tag[skid_rd_ptr];
  assign head_p   = head_tag.p_bank ? skid_bank1[skid_rd_ptr] : skid_bank0[skid_rd_ptr];

  always_comb begin
    if (head_tag.self_conj) begin
      head_m = head_p;
    end else if (head_tag.p_bank) begin
      head_m = skid_bank0[skid_rd_ptr];
    end else begin
      head_m = skid_bank1[skid_rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p_re_s1 <= $signed(head_p[WIDTH-1:0]) <<< bfp_shift;
      p_im_s1 <= $signed(head_p[2*WIDTH-1:WIDTH]) <<< bfp_shift;
      m_re_s1 <= $signed(head_m[WIDTH-1:0]) <<< bfp_shift;
      m_im_s1 <= $signed(head_m[2*WIDTH-1:WIDTH]) <<< bfp_shift;
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: P + Q and P - Q, with Q = conj(Z[-k])
  // ----------------------------------------------------------------

  // With a + jb = P + Q and c + jd = P - Q, the cross terms are taken from
  // three products: k1 = c(a + b), k2 = a(c + d), k3 = b(c - d).
  always_ff @(posedge clk) begin
    if (advance) begin
      a_s2         <= SUM_W'(p_re_s1) + SUM_W'(m_re_s1);
      b_s2         <= SUM_W'(p_im_s1) - SUM_W'(m_im_s1);
      c_s2         <= SUM_W'(p_re_s1) - SUM_W'(m_re_s1);
      a_plus_b_s2  <= PRE_W'(p_re_s1) + PRE_W'(m_re_s1) + PRE_W'(p_im_s1) - PRE_W'(m_im_s1);
      c_plus_d_s2  <= PRE_W'(p_re_s1) - PRE_W'(m_re_s1) + PRE_W'(p_im_s1) + PRE_W'(m_im_s1);
      c_minus_d_s2 <= PRE_W'(p_re_s1) - PRE_W'(m_re_s1) - PRE_W'(p_im_s1) - PRE_W'(m_im_s1);
    end
  end

  // ----------------------------------------------------------------
  // Stages 3 and 4: Cr = ad - bc = k2 - k1, Ci = ac + bd = k1 - k3
  // ----------------------------------------------------------------

  // Partial products on the low 9 bits and the signed rest of the
  // second operand
  always_ff @(posedge clk) begin
    if (advance) begin
      k1_part_s3[0] <= a_plus_b_s2 * $signed({1'b0, c_s2[8:0]});
      k1_part_s3[1] <= a_plus_b_s2 * $signed(c_s2[SUM_W-1:9]);
      k2_part_s3[0] <= a_s2 * $signed({1'b0, c_plus_d_s2[8:0]});
      k2_part_s3[1] <= a_s2 * $signed(c_plus_d_s2[PRE_W-1:9]);
      k3_part_s3[0] <= b_s2 * $signed({1'b0, c_minus_d_s2[8:0]});
      k3_part_s3[1] <= b_s2 * $signed(c_minus_d_s2[PRE_W-1:9]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cross_re_s4 <= CROSS_W'(k2_part_s3[0]) + (CROSS_W'(k2_part_s3[1]) <<< 9)
                   - CROSS_W'(k1_part_s3[0]) - (CROSS_W'(k1_part_s3[1]) <<< 9);
      cross_im_s4 <= CROSS_W'(k1_part_s3[0]) + (CROSS_W'(k1_part_s3[1]) <<< 9)
                   - CROSS_W'(k3_part_s3[0]) - (CROSS_W'(k3_part_s3[1]) <<< 9);
    end
  end

  // ----------------------------------------------------------------
  // Stages 5 and 6: scale Cr and Ci to 16 bits
  // ----------------------------------------------------------------

  assign cross_re_mag = cross_re_s4[CROSS_W-1] ? CROSS_W'(-cross_re_s4) : CROSS_W'(cross_re_s4);
  assign cross_im_mag = cross_im_s4[CROSS_W-1] ? CROSS_W'(-cross_im_s4) : CROSS_W'(cross_im_s4);
  assign mag_or       = cross_re_mag | cross_im_mag;

  // Shift so that the larger magnitude ends below bit 15
  always_comb begin
    norm_shift = '0;
    for (int i = 15; i < CROSS_W; i++) begin
      if (mag_or[i]) begin
        norm_shift = 5'(i - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      norm_shift_s5 <= norm_shift;
      cross_re_s5   <= cross_re_s4;
      cross_im_s5   <= cross_im_s4;
    end
  end

  // The shift floors, so the magnitudes are taken after it.
  assign cr_scaled = 16'(cross_re_s5 >>> norm_shift_s5);
  assign ci_scaled = 16'(cross_im_s5 >>> norm_shift_s5);

  always_ff @(posedge clk) begin
    if (advance) begin
      cr_mag_s6 <= cr_scaled[15] ? 16'(-cr_scaled) : 16'(cr_scaled);
      ci_mag_s6 <= ci_scaled[15] ? 16'(-ci_scaled) : 16'(ci_scaled);
    end
  end

  // Scaled terms and zero flag, carried to the output
  always_ff @(posedge clk) begin
    if (advance) begin
      zero_s[5] <= (mag_or == '0);
      cr_s[6]   <= cr_scaled;
      ci_s[6]   <= ci_scaled;
      for (int s = 7; s <= 10; s++) begin
        cr_s[s] <= cr_s[s-1];
        ci_s[s] <= ci_s[s-1];
      end
      for (int s = 6; s <= 11; s++) begin
        zero_s[s] <= zero_s[s-1];
      end
    end
  end

  // ----------------------------------------------------------------
  // Stages 7 and 8: power m = cr^2 + ci^2
  // ----------------------------------------------------------------

  // A magnitude of 2^15 still fits, with 128 in the high byte.
  always_ff @(posedge clk) begin
    if (advance) begin
      cr_high_sq_s7 <= cr_mag_s6[15:8] * cr_mag_s6[15:8];
      cr_low_sq_s7  <= cr_mag_s6[7:0] * cr_mag_s6[7:0];
      cr_cross_s7   <= cr_mag_s6[15:8] * cr_mag_s6[7:0];
      ci_high_sq_s7 <= ci_mag_s6[15:8] * ci_mag_s6[15:8];
      ci_low_sq_s7  <= ci_mag_s6[7:0] * ci_mag_s6[7:0];
      ci_cross_s7   <= ci_mag_s6[15:8] * ci_mag_s6[7:0];
    end
  end

  // (256h + l)^2 = {h^2, l^2} + 512hl
  always_ff @(posedge clk) begin
    if (advance) begin
      power_s8 <= {cr_high_sq_s7, cr_low_sq_s7} + {ci_high_sq_s7, ci_low_sq_s7}
                + (32'(cr_cross_s7) << 9) + (32'(ci_cross_s7) << 9);
    end
  end

  // ----------------------------------------------------------------
  // Stages 9 and 10: table index and reciprocal root
  // ----------------------------------------------------------------

  // Highest nonzero bit pair p of m. The exponent u of the mantissa is
  // 14 - p, and the 7-bit index starts at bit 2p - 5 of m.
  always_comb begin
    power_pair = '0;
    for (int i = 0; i < 16; i++) begin
      if (power_s8[2*i +: 2] != 2'd0) begin
        power_pair = 4'(i);
      end
    end
  end

  assign power_wide = {power_s8, 5'd0};

  always_ff @(posedge clk) begin
    if (advance) begin
      rsq_index_s9  <= power_wide[{1'b0, power_pair, 1'b0} +: 7];
      power_pair_s9 <= power_pair;
    end
  end

  orthite_rsqrt_rom u_rsqrt_rom (
    .index (rsq_index_s9),
    .value (rsq_value)
  );

  // Output shift 32 - WIDTH - u
  always_ff @(posedge clk) begin
    if (advance) begin
      rsq_s10       <= rsq_value;
      out_shift_s10 <= 5'(18 - WIDTH) + 5'(power_pair_s9);
    end
  end

  // ----------------------------------------------------------------
  // Stages 11 and 12: normalized output
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (advance) begin
      cr_rsq_part_s11[0] <= cr_s[10] * $signed({1'b0, rsq_s10[7:0]});
      cr_rsq_part_s11[1] <= cr_s[10] * $signed({1'b0, rsq_s10[15:8]});
      ci_rsq_part_s11[0] <= ci_s[10] * $signed({1'b0, rsq_s10[7:0]});
      ci_rsq_part_s11[1] <= ci_s[10] * $signed({1'b0, rsq_s10[15:8]});
      out_shift_s11      <= out_shift_s10;
    end
  end

  assign round_half = 32'sd1 <<< (out_shift_s11 - 5'd1);
  assign scaled_re  = 32'(cr_rsq_part_s11[0]) + (32'(cr_rsq_part_s11[1]) <<< 8) + round_half;
  assign scaled_im  = 32'(ci_rsq_part_s11[0]) + (32'(ci_rsq_part_s11[1]) <<< 8) + round_half;

  always_ff @(posedge clk) begin
    if (advance) begin
      eng_re <= zero_s[11] ? '0 : WIDTH'(scaled_re >>> out_shift_s11);
      eng_im <= zero_s[11] ? '0 : WIDTH'(scaled_im >>> out_shift_s11);
    end
  end

endmodule
