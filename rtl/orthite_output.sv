// ------------------------------------------------------------------
// orthite_output.sv  HDR output stage and tile status queue
// ------------------------------------------------------------------

module orthite_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        px_valid,
  output logic        px_ready,
  input  logic [15:0] px_data,
  input  logic        px_first,
  input  logic        px_last,

  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [15:0] hdr_data,
  output logic        hdr_first,
  output logic        hdr_last,

  input  logic        sts_push,
  input  logic [31:0] sts_word,
  output logic        sts_full,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data
);

  // ----------------------------------------------------------------
  // HDR stage
  // ----------------------------------------------------------------

  logic        skid_valid;
  logic [17:0] skid_pixel;
  logic        pixel_in;
  logic        output_free;
  logic        output_load;
  logic [17:0] pixel_next;

  assign px_ready    = !skid_valid;
  assign pixel_in    = px_valid && !skid_valid;
  assign output_free = hdr_ready || !hdr_valid;
  assign output_load = output_free && (skid_valid || pixel_in);
  assign pixel_next = skid_valid ? skid_pixel : {px_first, px_last, px_data};

  // The marks are reset because they count as control outputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid  <= 1'b0;
      hdr_first  <= 1'b0;
      hdr_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        hdr_valid  <= output_load;
        skid_valid <= 1'b0;
      end else if (pixel_in) begin
        skid_valid <= 1'b1;
      end
      if (output_load) begin
        hdr_first <= pixel_next[17];
        hdr_last  <= pixel_next[16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      hdr_data <= pixel_next[15:0];
    end
    if (!output_free && pixel_in) begin
      skid_pixel <= {px_first, px_last, px_data};
    end
  end

  // ----------------------------------------------------------------
  // Status queue
  // ----------------------------------------------------------------

  // A status beat is offered only once its tile's last pixel has left
  // the HDR port, so tiles_out counts tiles whose beat is still owed.
  localparam int STATUS_DEPTH = 2;

  logic [31:0] status_queue [STATUS_DEPTH];
  logic [1:0]  status_count;
  logic [1:0]  status_count_next;
  logic [1:0]  tiles_out;
  logic [1:0]  tiles_out_next;
  logic        status_pop;
  logic        tile_left;
  logic        status_write_slot;

  assign status_pop        = sts_valid && sts_ready;
  assign tile_left         = hdr_valid && hdr_ready && hdr_last;
  assign status_count_next = status_count + 2'(sts_push) - 2'(status_pop);
  assign tiles_out_next    = tiles_out + 2'(tile_left) - 2'(status_pop);
  assign status_write_slot = (status_count == 2'd0) || ((status_count == 2'd1) && status_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= '0;
      tiles_out    <= '0;
      sts_valid    <= 1'b0;
    end else begin
      status_count <= status_count_next;
      tiles_out    <= tiles_out_next;
      sts_valid    <= (status_count_next != 2'd0) && (tiles_out_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (sts_push && status_write_slot) begin
      status_queue[0] <= sts_word;
    end else if (status_pop) begin
      status_queue[0] <= status_queue[1];
    end
    if (sts_push && !status_write_slot) begin
      status_queue[1] <= sts_word;
    end
  end

  assign sts_data = status_queue[0];

  // A push in this cycle already counts, because the next tile may be
  // started from sts_full in the same cycle as the previous tile's push.
  assign sts_full = (status_count == 2'(STATUS_DEPTH)) ||
                    ((status_count == 2'(STATUS_DEPTH - 1)) && sts_push);

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  no_status_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(sts_push && !status_pop && status_count == 2'(STATUS_DEPTH)));

  no_owed_tile_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(tile_left && !status_pop && tiles_out == 2'd3));

endmodule
