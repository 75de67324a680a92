// ------------------------------------------------------------------
// orthite_regs.sv  APB register file and its clock crossings
// ------------------------------------------------------------------

module orthite_regs
  import orthite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        rst_apb_pin_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        settings_valid,
  output logic        cfg_enable,
  output logic [12:0] cfg_ratio,
  output logic [11:0] cfg_ghost_thr,
  output logic [3:0]  cfg_ghost_shift,
  output logic [11:0] cfg_sat_knee,

  input  logic        core_busy,
  input  logic        sts_sent,
  input  logic [31:0] sts_sent_word
);

  logic        reg_enable;
  logic [12:0] reg_ratio;
  logic [11:0] reg_ghost_thr;
  logic [3:0]  reg_ghost_shift;
  logic [11:0] reg_sat_knee;
  logic [3:0]  reg_sticky;
  logic [15:0] reg_tiles;
  logic [31:0] reg_last;

  logic        core_running_apb;
  logic        core_busy_apb;
  logic        resend_pending;
  logic        core_running_seen;
  logic        settings_req;
  logic        settings_ack_apb;
  settings_t   settings_hold;

  logic        event_req_apb;
  logic        event_ack;
  logic [51:0] event_hold;

  logic        apb_open;
  logic        read_error;
  logic        write_access;
  logic        core_register;
  logic        address_known;
  logic [31:0] read_value;
  logic [12:0] ratio_clamped;
  logic [3:0]  sticky_clear;
  logic [3:0]  sticky_set;

  logic        apb_running_core;
  logic        apb_running_seen;
  logic        settings_req_core;
  logic        settings_ack_core;
  logic        settings_take;
  logic        event_ack_core;
  logic        event_req_core;
  logic        event_pending;
  logic        event_load;
  logic [3:0]  flags_new;
  logic [3:0]  flags_accumulated;
  logic [15:0] tiles_count;
  logic [31:0] last_status;

  // ================================================================
  // APB domain
  // ================================================================

  // Core state seen from the APB side
  // The first synchronizer clears asynchronously with the core reset, so
  // a core register answers with an error from the first cycle of it.
  orthite_sync u_core_running_sync (
    .clk   (clk_apb),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_running_apb)
  );

  orthite_sync u_core_busy_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (core_busy),
    .q     (core_busy_apb)
  );

  // Port state
  // This flop clears with the reset pin itself and sets at the first
  // clk_apb edge after its release, so in an access phase it shows whether
  // rst_apb_n was low at the edge that ended the setup phase. Only the
  // response below reads it, one whole clk_apb cycle before the master
  // samples that response, which resolves a release close to the edge.
  always_ff @(posedge clk_apb or negedge rst_apb_pin_n) begin
    if (!rst_apb_pin_n) begin
      apb_open <= 1'b0;
    end else begin
      apb_open <= 1'b1;
    end
  end

  // Access decode
  // A write that was refused in its setup phase writes nothing.
  assign write_access = apb_psel & apb_penable & apb_pwrite & ~read_error;

  always_comb begin
    core_register = 1'b0;
    address_known = 1'b1;
    read_value    = 32'd0;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[0] = reg_enable;
      end
      ADDR_RATIO: begin
        read_value[12:0] = reg_ratio;
      end
      ADDR_GHOST: begin
        read_value[11:0]  = reg_ghost_thr;
        read_value[19:16] = reg_ghost_shift;
      end
      ADDR_SAT: begin
        read_value[11:0] = reg_sat_knee;
      end
      ADDR_STATUS: begin
        read_value[0] = ~core_running_apb;
        read_value[1] = resend_pending | settings_req | settings_ack_apb;
        read_value[2] = core_busy_apb;
      end
      ADDR_STICKY: begin
        core_register   = 1'b1;
        read_value[3:0] = reg_sticky;
      end
      ADDR_TILES: begin
        core_register    = 1'b1;
        read_value[15:0] = reg_tiles;
      end
      ADDR_LAST: begin
        core_register = 1'b1;
        read_value    = reg_last;
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // Read data and error
  // Both are registered in every cycle, so the access phase sees them
  // through one gate from flops. They have no reset, which lets a read
  // that starts in the first cycle after rst_apb_n rises read the reset
  // values while the synchronized reset is still low. A write is refused
  // until the synchronized reset has ended, since the registers would drop
  // it, and any access while the reset pin was low is refused in its
  // access phase.
  logic [31:0] read_data;

  always_ff @(posedge clk_apb) begin
    if (apb_psel && (!address_known || (core_register && !core_running_apb) ||
                     (apb_pwrite && !rst_apb_n))) begin
      read_data  <= 32'd0;
      read_error <= 1'b1;
    end else if (apb_psel && !apb_pwrite) begin
      read_data  <= read_value;
      read_error <= 1'b0;
    end else begin
      read_data  <= 32'd0;
      read_error <= 1'b0;
    end
  end

  assign apb_prdata  = apb_open ? read_data : 32'd0;
  assign apb_pslverr = read_error | ~apb_open;
  assign apb_pready  = 1'b1;

  // Settings registers
  // The ratio is clamped after the bits above 12 are dropped.
  always_comb begin
    if (apb_pwdata[12:0] < RATIO_MIN) begin
      ratio_clamped = RATIO_MIN;
    end else if (apb_pwdata[12:0] > RATIO_MAX) begin
      ratio_clamped = RATIO_MAX;
    end else begin
      ratio_clamped = apb_pwdata[12:0];
    end
  end

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      reg_enable      <= 1'b1;
      reg_ratio       <= RATIO_RESET;
      reg_ghost_thr   <= GHOST_THR_RESET;
      reg_ghost_shift <= GHOST_SHIFT_RESET;
      reg_sat_knee    <= SAT_KNEE_RESET;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_CTRL: begin
          reg_enable <= apb_pwdata[0];
        end
        ADDR_RATIO: begin
          reg_ratio <= ratio_clamped;
        end
        ADDR_GHOST: begin
          reg_ghost_thr   <= apb_pwdata[11:0];
          reg_ghost_shift <= apb_pwdata[19:16];
        end
        ADDR_SAT: begin
          reg_sat_knee <= apb_pwdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Settings transfer to the core
  // ----------------------------------------------------------------

  orthite_sync u_settings_ack_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (settings_ack_core),
    .q     (settings_ack_apb)
  );

  // Every settings write, the end of either reset and the core's return
  // from reset mark all settings for another transfer.
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      resend_pending    <= 1'b1;
      core_running_seen <= 1'b0;
      settings_req      <= 1'b0;
    end else begin
      core_running_seen <= core_running_apb;

      if (write_access && (apb_paddr == ADDR_CTRL || apb_paddr == ADDR_RATIO ||
                           apb_paddr == ADDR_GHOST || apb_paddr == ADDR_SAT)) begin
        resend_pending <= 1'b1;
      end else if (core_running_apb && !core_running_seen) begin
        resend_pending <= 1'b1;
      end else if (!settings_req && !settings_ack_apb) begin
        resend_pending <= 1'b0;
      end

      if (!settings_req && !settings_ack_apb && resend_pending) begin
        settings_req <= 1'b1;
      end else if (settings_ack_apb) begin
        settings_req <= 1'b0;
      end
    end
  end

  // The hold register has no reset and loads only outside the register
  // reset, so its value stays stable from request to acknowledge, across
  // an APB reset too, while the core may still be sampling it.
  always_ff @(posedge clk_apb) begin
    if (rst_apb_n && !settings_req && !settings_ack_apb && resend_pending) begin
      settings_hold.enable      <= reg_enable;
      settings_hold.ratio       <= reg_ratio;
      settings_hold.ghost_thr   <= reg_ghost_thr;
      settings_hold.ghost_shift <= reg_ghost_shift;
      settings_hold.sat_knee    <= reg_sat_knee;
    end
  end

  // ----------------------------------------------------------------
  // Status events from the core
  // ----------------------------------------------------------------

  orthite_sync u_event_req_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (event_req_core),
    .q     (event_req_apb)
  );

  // A flag that arrives in the cycle of a clearing write stays set
  assign sticky_clear = (write_access && apb_paddr == ADDR_STICKY) ? apb_pwdata[3:0] : 4'd0;
  assign sticky_set   = (event_req_apb && !event_ack) ? event_hold[51:48] : 4'd0;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      event_ack  <= 1'b0;
      reg_sticky <= 4'd0;
    end else begin
      if (event_req_apb && !event_ack && core_running_apb) begin
        event_ack <= 1'b1;
      end else if (!event_req_apb) begin
        event_ack <= 1'b0;
      end

      if (!core_running_apb) begin
        reg_sticky <= 4'd0;
      end else begin
        reg_sticky <= (reg_sticky & ~sticky_clear) | sticky_set;
      end
    end
  end

  // TILES and LAST belong to the core reset alone: they have no register
  // reset, are cleared while the core is in reset, and keep their values
  // across a register reset, while the event handshake is held in reset.
  always_ff @(posedge clk_apb) begin
    if (!core_running_apb) begin
      reg_tiles <= 16'd0;
      reg_last  <= 32'd0;
    end else if (event_req_apb && !event_ack) begin
      reg_tiles <= event_hold[47:32];
      reg_last  <= event_hold[31:0];
    end
  end

  // ================================================================
  // Core domain
  // ================================================================

  // APB state seen from the core
  // This synchronizer clears asynchronously with the APB reset, so the
  // core drops its settings as soon as the register file loses them.
  orthite_sync u_apb_running_sync (
    .clk   (clk),
    .rst_n (rst_apb_n),
    .d     (1'b1),
    .q     (apb_running_core)
  );

  orthite_sync u_settings_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_req),
    .q     (settings_req_core)
  );

  orthite_sync u_event_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_ack),
    .q     (event_ack_core)
  );

  // Settings capture
  assign settings_take = settings_req_core & ~settings_ack_core & apb_running_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_ack_core <= 1'b0;
      settings_valid    <= 1'b0;
      cfg_enable        <= 1'b1;
      cfg_ratio         <= RATIO_RESET;
      cfg_ghost_thr     <= GHOST_THR_RESET;
      cfg_ghost_shift   <= GHOST_SHIFT_RESET;
      cfg_sat_knee      <= SAT_KNEE_RESET;
    end else begin
      if (settings_take) begin
        settings_ack_core <= 1'b1;
      end else if (!settings_req_core) begin
        settings_ack_core <= 1'b0;
      end

      if (!apb_running_core) begin
        settings_valid <= 1'b0;
      end else if (settings_take) begin
        settings_valid <= 1'b1;
      end

      if (settings_take) begin
        cfg_enable      <= settings_hold.enable;
        cfg_ratio       <= settings_hold.ratio;
        cfg_ghost_thr   <= settings_hold.ghost_thr;
        cfg_ghost_shift <= settings_hold.ghost_shift;
        cfg_sat_knee    <= settings_hold.sat_knee;
      end
    end
  end

  // Tile count, last beat and flags
  assign flags_new[0] = sts_sent_word[21];
  assign flags_new[1] = sts_sent_word[22];
  assign flags_new[2] = sts_sent_word[20];
  assign flags_new[3] = sts_sent_word[23];

  assign event_load = event_pending & ~event_req_core & ~event_ack_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_count       <= 16'd0;
      last_status       <= 32'd0;
      flags_accumulated <= 4'd0;
      event_pending     <= 1'b0;
      event_req_core    <= 1'b0;
      apb_running_seen  <= 1'b0;
    end else begin
      apb_running_seen <= apb_running_core;

      if (sts_sent) begin
        tiles_count <= tiles_count + 16'd1;
        last_status <= sts_sent_word;
      end

      if (event_load) begin
        flags_accumulated <= sts_sent ? flags_new : 4'd0;
      end else if (sts_sent) begin
        flags_accumulated <= flags_accumulated | flags_new;
      end

      // A snapshot follows every beat, and the APB side's return from reset
      if (sts_sent || (apb_running_core && !apb_running_seen)) begin
        event_pending <= 1'b1;
      end else if (event_load) begin
        event_pending <= 1'b0;
      end

      if (event_load) begin
        event_req_core <= 1'b1;
      end else if (event_ack_core) begin
        event_req_core <= 1'b0;
      end
    end
  end

  // Snapshot hold register, without reset for the same reason as the
  // settings hold register
  always_ff @(posedge clk) begin
    if (event_load) begin
      event_hold <= {flags_accumulated, tiles_count, last_status};
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // The core may take the hold register while its synchronized request is
  // up and not yet acknowledged, in a register reset too, so the register
  // must not change at a clk_apb edge inside that time.
  settings_hold_stable: assert property (@(posedge clk_apb)
    (settings_req_core && !settings_ack_core) |=> $stable(settings_hold));

endmodule
