// ============================================================================
// hyx_stats.sv
// Core block counters for the status snapshot
// ============================================================================

module hyx_stats (
  input  logic             clk,
  input  logic             rst,

  input  logic             clear,
  input  logic             block_start,
  input  logic             block_end,
  input  logic             frame_error,
  input  logic             sequence_event,
  input  logic             recoded_event,
  input  logic             rescan_event,

  // Figures including the block that ends in this cycle
  output logic [31:0]      snap_blocks,
  output logic [31:0]      snap_frame_errors,
  output logic [12:0]      snap_sequences,
  output logic [12:0]      snap_recoded,
  output logic [2:0]       snap_rescan,
  output logic [31:0]      snap_cycles
);

  logic [31:0] blocks;
  logic [31:0] frame_errors;
  logic [12:0] sequences;
  logic [12:0] recoded;
  logic [2:0]  rescan;
  logic [31:0] cycles;

  // --------------------------------------------------------------------------
  // Running totals
  // --------------------------------------------------------------------------

  logic [31:0] base_blocks;
  logic [31:0] base_frame_errors;

  // A clear goes ahead of a block that ends in the same cycle: the block is
  // counted after it, in the counters and in the snapshot alike.
  assign base_blocks       = clear ? 32'd0 : blocks;
  assign base_frame_errors = clear ? 32'd0 : frame_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks       <= '0;
      frame_errors <= '0;
    end else if (clear || block_end) begin
      blocks       <= block_end ? snap_blocks : 32'd0;
      frame_errors <= block_end ? snap_frame_errors : 32'd0;
    end
  end

  assign snap_blocks       = base_blocks + 32'd1;
  assign snap_frame_errors = base_frame_errors + 32'(frame_error);

  // --------------------------------------------------------------------------
  // Per-block figures
  // --------------------------------------------------------------------------

  // The first beat was accepted one cycle before block_start, and the
  // counter reads 0 in the cycle after it, so the snapshot adds 2.
  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      sequences <= '0;
      recoded   <= '0;
      rescan    <= '0;
      cycles    <= '0;
    end else begin
      sequences <= sequences + 13'(sequence_event);
      recoded   <= recoded + 13'(recoded_event);
      rescan    <= rescan + 3'(rescan_event);
      cycles    <= cycles + 32'd1;
    end
  end

  assign snap_sequences = sequences;
  assign snap_recoded   = recoded;
  assign snap_rescan    = rescan;
  assign snap_cycles    = cycles + 32'd2;

endmodule
