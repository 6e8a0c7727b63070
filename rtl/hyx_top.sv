// ============================================================================
// hyx_top.sv
// Hyrax-ZSP four-lane sequence producer
// ============================================================================

module hyx_top (
  input  logic             clk,
  input  logic             rst_n,

  // Stream input
  input  logic [127:0]     s_axis_tdata,
  input  logic [95:0]      s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // Sequence output
  output logic [63:0]      m_seq_data,
  output logic             m_seq_valid,
  input  logic             m_seq_ready,

  // AHB-Lite
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  // Scan
  input  logic             scan_en,
  input  logic [77:0]      scan_in,
  output logic [77:0]      scan_out
);

  // ==========================================================================
  // Reset and clocks
  // ==========================================================================

  logic rst_sync_n;
  logic core_rst;
  logic core_en;
  logic core_clk;

  hyx_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign core_rst = !rst_sync_n;

  hyx_clock_gate u_core_gate (
    .clk     (clk),
    .enable  (core_en),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  // ==========================================================================
  // Power control
  // ==========================================================================

  logic       gate_enable;
  logic       ctrl_enable;
  logic       beat_accepted;
  logic       stream_open;
  logic       core_busy;
  logic       block_start;
  logic       dist_idle;
  logic [3:0] lane_busy;
  logic [3:0] lane_en;

  hyx_power u_power (
    .clk           (clk),
    .core_rst      (core_rst),
    .gate_enable   (gate_enable),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_accepted (beat_accepted),
    .stream_open   (stream_open),
    .core_busy     (core_busy),
    .block_start   (block_start),
    .dist_idle     (dist_idle),
    .lane_busy     (lane_busy),
    .core_en       (core_en),
    .lane_en       (lane_en)
  );

  // ==========================================================================
  // Distributor and block buffer
  // ==========================================================================

  logic         dist_busy;
  logic         history_valid;
  logic         block_end;
  logic [95:0]  block_history;
  logic         frame_error;
  logic         buf_write;
  logic [8:0]   buf_write_word;
  logic [255:0] buf_write_data;
  logic [9:0]   buf_words;
  logic [3:0]   seg_valid;
  logic         seg_header;
  logic [3:0][127:0] seg_data;

  hyx_distributor u_distributor (
    .clk            (core_clk),
    .rst            (core_rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .beat_accepted  (beat_accepted),
    .tready         (s_axis_tready),
    .stream_open    (stream_open),
    .ctrl_enable    (ctrl_enable),
    .lane_busy      (lane_busy),
    .block_end      (block_end),
    .block_start    (block_start),
    .history_valid  (history_valid),
    .busy           (dist_busy),
    .idle           (dist_idle),
    .block_history  (block_history),
    .frame_error    (frame_error),
    .buf_write      (buf_write),
    .buf_write_word (buf_write_word),
    .buf_write_data (buf_write_data),
    .buf_words      (buf_words),
    .seg_valid      (seg_valid),
    .seg_header     (seg_header),
    .seg_data       (seg_data)
  );

  logic         buf_read;
  logic [8:0]   buf_read_word;
  logic         buf_read_grant;
  logic [255:0] buf_read_low;
  logic [255:0] buf_read_high;

  hyx_blockbuf u_blockbuf (
    .clk        (core_clk),
    .rst        (core_rst),
    .write      (buf_write),
    .write_word (buf_write_word),
    .write_data (buf_write_data),
    .read       (buf_read),
    .read_word  (buf_read_word),
    .read_grant (buf_read_grant),
    .read_low   (buf_read_low),
    .read_high  (buf_read_high)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]         seq_valid;
  logic [3:0][63:0]   seq_data;
  logic [3:0]         seq_ready;
  logic [3:0]         link_valid;
  logic [3:0][127:0]  link_data;

  hyx_lane u_lane0 (
    .clk            (clk),
    .clk_en         (lane_en[0]),
    .rst_n          (rst_n),
    .seg_valid      (seg_valid[0]),
    .seg_header     (seg_header),
    .seg_data       (seg_data[0]),
    .link_in_valid  (1'b0),
    .link_in_data   (128'd0),
    .link_out_valid (link_valid[0]),
    .link_out_data  (link_data[0]),
    .seq_valid      (seq_valid[0]),
    .seq_data       (seq_data[0]),
    .seq_ready      (seq_ready[0]),
    .lane_busy      (lane_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  hyx_lane u_lane1 (
    .clk            (clk),
    .clk_en         (lane_en[1]),
    .rst_n          (rst_n),
    .seg_valid      (seg_valid[1]),
    .seg_header     (seg_header),
    .seg_data       (seg_data[1]),
    .link_in_valid  (link_valid[0]),
    .link_in_data   (link_data[0]),
    .link_out_valid (link_valid[1]),
    .link_out_data  (link_data[1]),
    .seq_valid      (seq_valid[1]),
    .seq_data       (seq_data[1]),
    .seq_ready      (seq_ready[1]),
    .lane_busy      (lane_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  hyx_lane u_lane2 (
    .clk            (clk),
    .clk_en         (lane_en[2]),
    .rst_n          (rst_n),
    .seg_valid      (seg_valid[2]),
    .seg_header     (seg_header),
    .seg_data       (seg_data[2]),
    .link_in_valid  (link_valid[1]),
    .link_in_data   (link_data[1]),
    .link_out_valid (link_valid[2]),
    .link_out_data  (link_data[2]),
    .seq_valid      (seq_valid[2]),
    .seq_data       (seq_data[2]),
    .seq_ready      (seq_ready[2]),
    .lane_busy      (lane_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  hyx_lane u_lane3 (
    .clk            (clk),
    .clk_en         (lane_en[3]),
    .rst_n          (rst_n),
    .seg_valid      (seg_valid[3]),
    .seg_header     (seg_header),
    .seg_data       (seg_data[3]),
    .link_in_valid  (link_valid[2]),
    .link_in_data   (link_data[2]),
    .link_out_valid (link_valid[3]),
    .link_out_data  (link_data[3]),
    .seq_valid      (seq_valid[3]),
    .seq_data       (seq_data[3]),
    .seq_ready      (seq_ready[3]),
    .lane_busy      (lane_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

  // Lane 3 link output is left open
  logic         unused_link_valid;
  logic [127:0] unused_link_data;

  assign unused_link_valid = link_valid[3];
  assign unused_link_data  = link_data[3];

  // ==========================================================================
  // Stitch and rescan
  // ==========================================================================

  logic        stitch_busy;
  logic        stitch_drained;
  logic [1:0]  stitch_lane;
  logic        rescan_start;
  logic [1:0]  rescan_segment;
  logic [15:0] rescan_carry;
  logic [15:0] rescan_run;
  logic [31:0] rep1;
  logic [31:0] rep2;
  logic [31:0] rep3;
  logic        rescan_busy;
  logic        rescan_done;
  logic        rescan_hit;
  logic [3:0]  rescan_position;
  logic [13:0] rescan_offset;
  logic [5:0]  rescan_length;
  logic        push_valid;
  logic [49:0] push_data;
  logic        push_ready;
  logic        sequence_event;
  logic        recoded_event;
  logic        rescan_event;

  hyx_stitch u_stitch (
    .clk             (core_clk),
    .rst             (core_rst),
    .seq_valid       (seq_valid),
    .seq_data        (seq_data),
    .seq_ready       (seq_ready),
    .block_start     (history_valid),
    .block_history   (block_history),
    .frame_error     (frame_error),
    .buf_words       (buf_words),
    .busy            (stitch_busy),
    .drained         (stitch_drained),
    .current_lane    (stitch_lane),
    .rescan_start    (rescan_start),
    .rescan_segment  (rescan_segment),
    .rescan_carry    (rescan_carry),
    .rescan_run      (rescan_run),
    .rep1            (rep1),
    .rep2            (rep2),
    .rep3            (rep3),
    .rescan_done     (rescan_done),
    .rescan_hit      (rescan_hit),
    .rescan_position (rescan_position),
    .rescan_offset   (rescan_offset),
    .rescan_length   (rescan_length),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_ready      (push_ready),
    .sequence_event  (sequence_event),
    .recoded_event   (recoded_event),
    .rescan_event    (rescan_event),
    .block_end       (block_end)
  );

  hyx_rescan u_rescan (
    .clk          (core_clk),
    .rst          (core_rst),
    .start        (rescan_start),
    .segment      (rescan_segment),
    .carry        (rescan_carry),
    .run          (rescan_run),
    .rep1         (rep1),
    .rep2         (rep2),
    .rep3         (rep3),
    .busy         (rescan_busy),
    .done         (rescan_done),
    .hit          (rescan_hit),
    .hit_position (rescan_position),
    .hit_offset   (rescan_offset),
    .hit_length   (rescan_length),
    .read         (buf_read),
    .read_word    (buf_read_word),
    .read_grant   (buf_read_grant),
    .read_low     (buf_read_low),
    .read_high    (buf_read_high)
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic outq_busy;

  hyx_outq u_outq (
    .clk         (core_clk),
    .rst         (core_rst),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_ready  (push_ready),
    .m_seq_valid (m_seq_valid),
    .m_seq_data  (m_seq_data),
    .m_seq_ready (m_seq_ready),
    .busy        (outq_busy)
  );

  // ==========================================================================
  // Registers and figures
  // ==========================================================================

  logic        clear;
  logic        transfer_busy;
  logic [31:0] snap_blocks;
  logic [31:0] snap_frame_errors;
  logic [12:0] snap_sequences;
  logic [12:0] snap_recoded;
  logic [2:0]  snap_rescan;
  logic [31:0] snap_cycles;

  hyx_stats u_stats (
    .clk               (core_clk),
    .rst               (core_rst),
    .clear             (clear),
    .block_start       (block_start),
    .block_end         (block_end),
    .frame_error       (frame_error),
    .sequence_event    (sequence_event),
    .recoded_event     (recoded_event),
    .rescan_event      (rescan_event),
    .snap_blocks       (snap_blocks),
    .snap_frame_errors (snap_frame_errors),
    .snap_sequences    (snap_sequences),
    .snap_recoded      (snap_recoded),
    .snap_rescan       (snap_rescan),
    .snap_cycles       (snap_cycles)
  );

  hyx_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst          (core_rst),
    .core_open         (core_en),
    .block_end         (block_end),
    .snap_blocks       (snap_blocks),
    .snap_frame_errors (snap_frame_errors),
    .snap_sequences    (snap_sequences),
    .snap_recoded      (snap_recoded),
    .snap_rescan       (snap_rescan),
    .snap_cycles       (snap_cycles),
    .ctrl_enable       (ctrl_enable),
    .gate_enable       (gate_enable),
    .clear             (clear),
    .transfer_busy     (transfer_busy)
  );

  assign core_busy = dist_busy || stitch_busy || rescan_busy || outq_busy
                  || transfer_busy;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched in the flow
  logic [13:0] unused_scan_in;

  assign unused_scan_in  = scan_in[77:64];
  assign scan_out[77:64] = '0;

  // ==========================================================================
  // Latency check
  // ==========================================================================

  // The registers below feed only the assertion and are removed in
  // synthesis. A sequence record is followed when it is presented with the
  // stitch on its lane and nothing ahead of it down to the output port.
  logic [3:0] check_valid_prev;
  logic [3:0] check_fire_prev;
  logic [3:0] check_present;
  logic       check_start;
  logic       check_active;
  logic [4:0] check_cycles;

  for (genvar k = 0; k < 4; k++) begin : g_check
    assign check_present[k] = seq_valid[k] && !seq_data[k][61]
                           && (!check_valid_prev[k] || check_fire_prev[k])
                           && (stitch_lane == 2'(k));
  end

  assign check_start = (check_present != 4'b0000) && stitch_drained && !outq_busy
                    && !rescan_busy && m_seq_ready && !check_active;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_valid_prev <= '0;
      check_fire_prev  <= '0;
      check_active     <= 1'b0;
      check_cycles     <= '0;
    end else begin
      check_valid_prev <= seq_valid;
      check_fire_prev  <= seq_valid & seq_ready;
      if (check_start) begin
        check_active <= 1'b1;
        check_cycles <= 5'd1;
      end else if (check_active) begin
        if (check_cycles != 5'd31)
          check_cycles <= check_cycles + 5'd1;
        if (!m_seq_ready || rescan_busy || (m_seq_valid && m_seq_ready))
          check_active <= 1'b0;
      end
      if (check_active && m_seq_valid && m_seq_ready)
        assert (check_cycles <= 5'd12);
    end
  end

endmodule
