// ============================================================================
// hyx_lane.sv
// Lane partition top
// ============================================================================

module hyx_lane #(
  parameter int COMPARE_BYTES = 8
) (
  input  logic          clk,
  input  logic          clk_en,
  input  logic          rst_n,

  input  logic          seg_valid,
  input  logic          seg_header,
  input  logic [127:0]  seg_data,

  input  logic          link_in_valid,
  input  logic [127:0]  link_in_data,
  output logic          link_out_valid,
  output logic [127:0]  link_out_data,

  output logic          seq_valid,
  output logic [63:0]   seq_data,
  input  logic          seq_ready,

  output logic          lane_busy,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int SLOTS = (COMPARE_BYTES > 16) ? 8 : 4;

  // ==========================================================================
  // Reset and root clock gate
  // ==========================================================================

  logic reset_released;
  logic reset;
  logic gclk;

  hyx_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_released)
  );

  assign reset = ~reset_released;

  // The gate is held open in reset so that the synchronous resets are seen
  hyx_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (clk_en | reset),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

  logic scan_in_unused;
  assign scan_in_unused = ^scan_in;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic               block_start;
  logic [95:0]        history;
  logic               has_preceding;
  logic [1:0]         write_enable;
  logic [1:0][7:0]    write_row;
  logic [1:0][127:0]  write_data;
  logic [8:0]         link_written;
  logic [8:0]         own_written;

  hyx_lane_receive u_receive (
    .clk            (gclk),
    .reset          (reset),
    .seg_valid      (seg_valid),
    .seg_header     (seg_header),
    .seg_data       (seg_data),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .block_start    (block_start),
    .history        (history),
    .has_preceding  (has_preceding),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .link_written   (link_written),
    .own_written    (own_written)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic                     read_request;
  logic [1:0][7:0]          read_row;
  logic                     read_grant;
  logic [1:0][127:0]        read_data;
  logic [9:0]               keep_word;
  logic [13:0]              match_keep;
  logic [9:0]               need_word;
  logic [9:0]               match_need;
  logic [SLOTS-1:0][127:0]  buffer_data;
  logic [9:0]               landed;
  logic [13:0]              hash_address;
  logic [9:0]               hash_need;

  // Refill bounds of the hash and the match, registered to keep them off the
  // issue path. Being a cycle late can only hold a refill back or make it
  // urgent a cycle later.
  always_ff @(posedge gclk) begin
    if (reset || block_start) begin
      keep_word <= '0;
      need_word <= '0;
    end else begin
      keep_word <= (hash_address < match_keep) ? hash_address[13:4] : match_keep[13:4];
      need_word <= ((hash_need > match_need) ? hash_need : match_need) + 10'd1;
    end
  end

  hyx_lane_window #(
    .SLOTS (SLOTS)
  ) u_window (
    .clk           (gclk),
    .reset         (reset),
    .block_start   (block_start),
    .has_preceding (has_preceding),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_data    (write_data),
    .link_written  (link_written),
    .own_written   (own_written),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .keep_word     (keep_word),
    .need_word     (need_word),
    .buffer_data   (buffer_data),
    .landed        (landed)
  );

  // ==========================================================================
  // Hash
  // ==========================================================================

  logic        parse_done;
  logic        clear_busy;
  logic        head_valid;
  logic        head_candidate_valid;
  logic [12:0] head_candidate;
  logic [7:0]  head_row0;
  logic        head_pop;

  hyx_lane_hash #(
    .SLOTS (SLOTS)
  ) u_hash (
    .clk                  (gclk),
    .reset                (reset),
    .block_start          (block_start),
    .has_preceding        (has_preceding),
    .parse_done           (parse_done),
    .clear_busy           (clear_busy),
    .buffer_data          (buffer_data),
    .landed               (landed),
    .hash_address         (hash_address),
    .hash_need            (hash_need),
    .head_valid           (head_valid),
    .head_candidate_valid (head_candidate_valid),
    .head_candidate       (head_candidate),
    .head_row0            (head_row0),
    .head_pop             (head_pop)
  );

  // ==========================================================================
  // Match
  // ==========================================================================

  logic        emit_valid;
  logic [12:0] emit_literals;
  logic [12:0] emit_length;
  logic [12:0] emit_offset;
  logic        end_valid;
  logic [12:0] end_literals;

  hyx_lane_match #(
    .COMPARE_BYTES (COMPARE_BYTES),
    .SLOTS         (SLOTS)
  ) u_match (
    .clk                  (gclk),
    .reset                (reset),
    .block_start          (block_start),
    .head_valid           (head_valid),
    .head_candidate_valid (head_candidate_valid),
    .head_candidate       (head_candidate),
    .head_row0            (head_row0),
    .head_pop             (head_pop),
    .read_request         (read_request),
    .read_row             (read_row),
    .read_grant           (read_grant),
    .read_data            (read_data),
    .buffer_data          (buffer_data),
    .landed               (landed),
    .keep_address         (match_keep),
    .need_word            (match_need),
    .emit_valid           (emit_valid),
    .emit_literals        (emit_literals),
    .emit_length          (emit_length),
    .emit_offset          (emit_offset),
    .end_valid            (end_valid),
    .end_literals         (end_literals)
  );

  assign parse_done = end_valid;

  // ==========================================================================
  // Encode
  // ==========================================================================

  logic        record_valid;
  logic [63:0] record_data;
  logic        end_record_valid;
  logic [63:0] end_record_data;

  hyx_lane_encode u_encode (
    .clk              (gclk),
    .reset            (reset),
    .block_start      (block_start),
    .history          (history),
    .emit_valid       (emit_valid),
    .emit_literals    (emit_literals),
    .emit_length      (emit_length),
    .emit_offset      (emit_offset),
    .end_valid        (end_valid),
    .end_literals     (end_literals),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .end_record_valid (end_record_valid),
    .end_record_data  (end_record_data)
  );

  // ==========================================================================
  // Sequence buffer
  // ==========================================================================

  logic end_pop;

  hyx_lane_seqbuf u_seqbuf (
    .clk              (gclk),
    .reset            (reset),
    .block_start      (block_start),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .end_record_valid (end_record_valid),
    .end_record_data  (end_record_data),
    .seq_valid        (seq_valid),
    .seq_data         (seq_data),
    .seq_ready        (seq_ready),
    .end_pop          (end_pop)
  );

  // ==========================================================================
  // Busy
  // ==========================================================================

  logic block_active;

  always_ff @(posedge gclk) begin
    if (reset) begin
      block_active <= 1'b0;
      lane_busy    <= 1'b1;
    end else begin
      if (seg_valid && seg_header)
        block_active <= 1'b1;
      else if (end_pop)
        block_active <= 1'b0;
      lane_busy <= block_active | clear_busy | (seg_valid & seg_header);
    end
  end

endmodule
