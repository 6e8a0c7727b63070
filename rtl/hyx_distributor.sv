// ============================================================================
// hyx_distributor.sv
// Stream framing, block buffer writes and lane segments
// ============================================================================

module hyx_distributor (
  input  logic             clk,
  input  logic             rst,

  // Stream input
  input  logic [127:0]     s_axis_tdata,
  input  logic [95:0]      s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             beat_accepted,
  input  logic             tready,
  output logic             stream_open,

  // Block control
  input  logic             ctrl_enable,
  input  logic [3:0]       lane_busy,
  input  logic             block_end,
  output logic             block_start,
  output logic             history_valid,
  output logic             busy,
  output logic             idle,
  output logic [95:0]      block_history,
  output logic             frame_error,

  // Block buffer writes
  output logic             buf_write,
  output logic [8:0]       buf_write_word,
  output logic [255:0]     buf_write_data,
  output logic [9:0]       buf_words,

  // Lane segments
  output logic [3:0]       seg_valid,
  output logic             seg_header,
  output logic [3:0][127:0] seg_data
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [127:0] in_data;
  logic [95:0]  in_user;
  logic         in_last;
  logic         held;
  logic         held_next;

  // An accepted beat that cannot be taken yet stays in the port registers,
  // and tready is low for as long as it does.
  always_ff @(posedge clk) begin
    if (!held_next) begin
      in_data <= s_axis_tdata;
      in_user <= s_axis_tuser;
      in_last <= s_axis_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    RECEIVE = 2'd1,
    FILL    = 2'd2,
    WAIT    = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        discard;
  logic        discard_next;
  logic [9:0]  beat_count;
  logic        error_next;
  logic        beat_avail;
  logic        start_free;
  logic        start_ok;
  logic        take;
  logic        send;
  logic        last_index;
  logic [127:0] send_data;

  // ENABLE decides only whether tready is raised from IDLE; a beat that has
  // transferred in IDLE starts its block.
  assign beat_avail = held | beat_accepted;
  assign start_free = (state == IDLE) && !discard && (lane_busy == 4'b0000);
  assign start_ok   = start_free && ctrl_enable;
  assign last_index = (beat_count == 10'd1023);

  always_comb begin
    state_next   = state;
    discard_next = discard;
    error_next   = frame_error;
    take         = 1'b0;
    send         = 1'b0;
    send_data    = in_data;
    block_start  = 1'b0;

    // Discard after a block without tlast
    if (discard) begin
      if (beat_avail) begin
        take = 1'b1;
        if (in_last)
          discard_next = 1'b0;
      end
    end

    case (state)
      IDLE: begin
        if (beat_avail && start_free) begin
          take        = 1'b1;
          send        = 1'b1;
          block_start = 1'b1;
          error_next  = in_last;
          if (in_last)
            state_next = FILL;
          else
            state_next = RECEIVE;
        end
      end

      RECEIVE: begin
        if (beat_avail) begin
          take = 1'b1;
          send = 1'b1;
          if (last_index) begin
            state_next = WAIT;
            if (!in_last) begin
              error_next   = 1'b1;
              discard_next = 1'b1;
            end
          end else if (in_last) begin
            error_next = 1'b1;
            state_next = FILL;
          end
        end
      end

      FILL: begin
        send      = 1'b1;
        send_data = '0;
        if (last_index)
          state_next = WAIT;
      end

      default: begin
        if (block_end)
          state_next = IDLE;
      end
    endcase
  end

  assign held_next = beat_avail && !take;

  // The beat count wraps to 0 after the 1,024th beat, so it is 0 in IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      discard     <= 1'b0;
      held        <= 1'b0;
      beat_count  <= '0;
      frame_error <= 1'b0;
    end else begin
      state       <= state_next;
      discard     <= discard_next;
      held        <= held_next;
      frame_error <= error_next;
      if (send)
        beat_count <= beat_count + 10'd1;
    end
  end

  // The history is valid from the cycle after the first beat
  always_ff @(posedge clk) begin
    if (block_start)
      block_history <= in_user;
  end

  always_ff @(posedge clk) begin
    if (rst)
      history_valid <= 1'b0;
    else
      history_valid <= block_start;
  end

  // From IDLE, tready is raised for one cycle at a time. A beat that arrives
  // after ENABLE has been cleared then waits in the port registers.
  always_comb begin
    stream_open = 1'b0;
    if (!held_next) begin
      if (discard_next || state_next == RECEIVE)
        stream_open = 1'b1;
      else if (state_next == IDLE && start_ok && !tready)
        stream_open = 1'b1;
    end
  end

  assign busy = (state != IDLE) || held || discard;
  assign idle = (state == IDLE);

  // --------------------------------------------------------------------------
  // Block buffer packing
  // --------------------------------------------------------------------------

  logic [8:0] send_word;

  assign send_word      = beat_count[9:1];
  assign buf_write      = send && beat_count[0];
  assign buf_write_word = send_word;

  always_ff @(posedge clk) begin
    if (send) begin
      if (!beat_count[0])
        buf_write_data[127:0] <= send_data;
      else
        buf_write_data[255:128] <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start)
      buf_words <= '0;
    else if (buf_write)
      buf_words <= {1'b0, send_word} + 10'd1;
  end

  // --------------------------------------------------------------------------
  // Lane segments
  // --------------------------------------------------------------------------

  logic         delay_valid;
  logic [1:0]   delay_lane;
  logic [127:0] delay_data;

  always_ff @(posedge clk) begin
    if (rst)
      delay_valid <= 1'b0;
    else
      delay_valid <= send;
    delay_lane <= beat_count[9:8];
    delay_data <= send_data;
  end

  // Header to every lane in the cycle after the first beat, data one later
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid  <= 4'b0000;
      seg_header <= 1'b0;
    end else if (block_start) begin
      seg_valid  <= 4'b1111;
      seg_header <= 1'b1;
    end else begin
      seg_valid  <= delay_valid ? (4'b0001 << delay_lane) : 4'b0000;
      seg_header <= 1'b0;
    end
  end

  // Bit 96 of the header says whether a preceding segment exists
  logic [127:97] seg_upper;
  logic [95:0]   seg_lower;
  logic [3:0]    seg_bit96;

  always_ff @(posedge clk) begin
    if (block_start) begin
      seg_upper <= '0;
      seg_lower <= in_user;
      seg_bit96 <= 4'b1110;
    end else begin
      seg_upper <= delay_data[127:97];
      seg_lower <= delay_data[95:0];
      seg_bit96 <= {4{delay_data[96]}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_seg
    assign seg_data[k] = {seg_upper, seg_bit96[k], seg_lower};
  end

endmodule
