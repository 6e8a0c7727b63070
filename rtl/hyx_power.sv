// ============================================================================
// hyx_power.sv
// Branch clock enables and stream wake logic
// ============================================================================

module hyx_power (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             gate_enable,

  // Stream wake and ready
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,
  output logic             beat_accepted,
  input  logic             stream_open,

  // Activity
  input  logic             core_busy,
  input  logic             block_start,
  input  logic             dist_idle,
  input  logic [3:0]       lane_busy,

  // Gate enables
  output logic             core_en,
  output logic [3:0]       lane_en
);

  logic tvalid_q;
  logic tready_reg;
  logic tready_q;
  logic core_en_next;

  // --------------------------------------------------------------------------
  // Core branch
  // --------------------------------------------------------------------------

  assign core_en_next = !gate_enable || tvalid_q || s_axis_tready || core_busy;

  // Gates are held open during reset so that synchronous resets take effect
  always_ff @(posedge clk) begin
    if (core_rst)
      core_en <= 1'b1;
    else
      core_en <= core_en_next;
  end

  // --------------------------------------------------------------------------
  // Stream ready
  // --------------------------------------------------------------------------

  // tready needs the gate open in this cycle and the next, so the beat is
  // captured and then taken by the distributor.
  //
  // s_axis_tvalid and s_axis_tlast are used from the pins to drop tready
  // after a last beat that transfers, so that the next block's first beat is
  // not accepted before the current block ends. This is the only input port
  // path that meets logic ahead of its first register.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tvalid_q   <= 1'b0;
      tready_reg <= 1'b0;
      tready_q   <= 1'b0;
    end else begin
      tvalid_q   <= s_axis_tvalid;
      tready_reg <= core_en && core_en_next && stream_open
                 && !(s_axis_tvalid && s_axis_tlast && s_axis_tready);
      tready_q   <= s_axis_tready;
    end
  end

  // The synchronized core reset holds the port low from the edge at which
  // it asserts, one edge before the register's own reset.
  assign s_axis_tready = tready_reg && !core_rst;

  assign beat_accepted = tvalid_q && tready_q;

  // --------------------------------------------------------------------------
  // Lane branches
  // --------------------------------------------------------------------------

  logic [3:0] lane_wake;
  logic [3:0] lane_wake_next;
  logic       header_soon;

  // A waiting beat opens every lane ahead of its header, and a lane stays
  // open until its busy flag has been seen high and has fallen again.
  assign header_soon    = core_en && (block_start || (tvalid_q && dist_idle));
  assign lane_wake_next = {4{header_soon}} | (lane_wake & ~lane_busy);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_wake <= 4'b0000;
      lane_en   <= 4'b1111;
    end else begin
      lane_wake <= lane_wake_next;
      lane_en   <= {4{!gate_enable}} | lane_busy | lane_wake_next;
    end
  end

endmodule
