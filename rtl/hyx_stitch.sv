// ============================================================================
// hyx_stitch.sv
// Lane merge, history replay and offset recoding
// ============================================================================

module hyx_stitch (
  input  logic             clk,
  input  logic             rst,

  // Lane sequence ports
  input  logic [3:0]       seq_valid,
  input  logic [3:0][63:0] seq_data,
  output logic [3:0]       seq_ready,

  // Block control
  input  logic             block_start,
  input  logic [95:0]      block_history,
  input  logic             frame_error,
  input  logic [9:0]       buf_words,
  output logic             busy,
  output logic             drained,
  output logic [1:0]       current_lane,

  // Rescan
  output logic             rescan_start,
  output logic [1:0]       rescan_segment,
  output logic [15:0]      rescan_carry,
  output logic [15:0]      rescan_run,
  output logic [31:0]      rep1,
  output logic [31:0]      rep2,
  output logic [31:0]      rep3,
  input  logic             rescan_done,
  input  logic             rescan_hit,
  input  logic [3:0]       rescan_position,
  input  logic [13:0]      rescan_offset,
  input  logic [5:0]       rescan_length,

  // Output queue
  output logic             push_valid,
  output logic [49:0]      push_data,
  input  logic             push_ready,

  // Figures
  output logic             sequence_event,
  output logic             recoded_event,
  output logic             rescan_event,
  output logic             block_end
);

  localparam int SKID_DEPTH = 6;

  // --------------------------------------------------------------------------
  // Channel and skid buffers
  // --------------------------------------------------------------------------

  logic [3:0]        stage1_valid;
  logic [3:0]        stage2_valid;
  logic [3:0][61:0]  stage1_data;
  logic [3:0][61:0]  stage2_data;
  logic [3:0]        ready_stage1;
  logic [3:0]        ready_stage2;
  logic [3:0]        skid_pop;
  logic [3:0]        skid_empty;
  logic [3:0][61:0]  skid_head;
  logic [3:0]        skid_busy;

  assign seq_ready = ready_stage2;

  for (genvar k = 0; k < 4; k++) begin : g_lane

    logic [61:0] entry [SKID_DEPTH];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [2:0]  count;
    logic [3:0]  pending;

    // Two register stages each way
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_valid[k] <= 1'b0;
        stage2_valid[k] <= 1'b0;
        ready_stage1[k] <= 1'b0;
        ready_stage2[k] <= 1'b0;
      end else begin
        stage1_valid[k] <= seq_valid[k] && ready_stage2[k];
        stage2_valid[k] <= stage1_valid[k];
        ready_stage1[k] <= (pending <= 4'd5);
        ready_stage2[k] <= ready_stage1[k];
      end
      stage1_data[k] <= seq_data[k][61:0];
      stage2_data[k] <= stage1_data[k];
    end

    // Every ready in flight may still bring a record
    assign pending = {1'b0, count} + 4'(stage1_valid[k]) + 4'(stage2_valid[k])
                   + 4'(ready_stage1[k]) + 4'(ready_stage2[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (stage2_valid[k])
          write_ptr <= (write_ptr == 3'(SKID_DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
        if (skid_pop[k])
          read_ptr <= (read_ptr == 3'(SKID_DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
        count <= count + 3'(stage2_valid[k]) - 3'(skid_pop[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (stage2_valid[k])
        entry[write_ptr] <= stage2_data[k];
    end

    assign skid_empty[k] = (count == 3'd0);
    assign skid_head[k]  = entry[read_ptr];
    assign skid_busy[k]  = stage1_valid[k] || stage2_valid[k] || !skid_empty[k];

  end

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------

  logic        active;
  logic [1:0]  lane;
  logic        first_pending;
  logic [15:0] carry;

  logic        fetch_valid;
  logic [61:0] fetch_record;
  logic        fetch_first;
  logic        fetch_load;
  logic        fetch_advance;

  logic [15:0] fetch_ll;
  logic [15:0] fetch_ml;
  logic [15:0] fetch_guess;
  logic [12:0] fetch_offset;
  logic        fetch_end;

  assign fetch_ll     = fetch_record[15:0];
  assign fetch_ml     = fetch_record[31:16];
  assign fetch_guess  = fetch_record[47:32];
  assign fetch_offset = fetch_record[60:48];
  assign fetch_end    = fetch_record[61];

  // After an end-of-segment record the next lane is read from the next cycle
  assign fetch_load = active && !skid_empty[lane]
                   && (!fetch_valid || (fetch_advance && !fetch_end));

  always_comb begin
    skid_pop = 4'b0000;
    skid_pop[lane] = fetch_load;
  end

  // --------------------------------------------------------------------------
  // Rescan control
  // --------------------------------------------------------------------------

  logic        rescan_wait;
  logic        rescan_ready;
  logic        rescan_needed;
  logic        inject;
  logic        first_clear;
  logic [9:0]  segment_words;

  logic        replay_valid;
  logic        replay_free;
  logic        loop_free;

  // The rescan needs segment bytes 0 to 63 in the buffer
  assign segment_words = {1'b0, lane, 7'd0} + 10'd2;
  assign rescan_needed = (fetch_ll[15:2] != '0);

  assign rescan_start = fetch_valid && fetch_first && rescan_needed
                     && !rescan_wait && !rescan_ready && !replay_valid
                     && (buf_words >= segment_words);

  assign inject      = fetch_valid && fetch_first && rescan_ready && rescan_hit && replay_free;
  assign first_clear = fetch_valid && fetch_first
                    && (!rescan_needed || (rescan_ready && (!rescan_hit || replay_free)));

  assign rescan_segment = lane;
  assign rescan_carry   = carry;
  assign rescan_run     = fetch_ll;

  always_ff @(posedge clk) begin
    if (rst) begin
      rescan_wait  <= 1'b0;
      rescan_ready <= 1'b0;
    end else begin
      if (rescan_start)
        rescan_wait <= 1'b1;
      else if (rescan_done)
        rescan_wait <= 1'b0;
      if (rescan_done)
        rescan_ready <= 1'b1;
      else if (first_clear)
        rescan_ready <= 1'b0;
    end
  end

  assign fetch_advance = fetch_valid && !fetch_first && replay_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
    end else begin
      if (fetch_load)
        fetch_valid <= 1'b1;
      else if (fetch_advance)
        fetch_valid <= 1'b0;
      if (fetch_load)
        fetch_first <= first_pending;
      else if (first_clear)
        fetch_first <= 1'b0;
    end
  end

  // A rescan hit shortens the lane's leading literal run
  always_ff @(posedge clk) begin
    if (fetch_load)
      fetch_record <= skid_head[lane];
    else if (inject)
      fetch_record[15:0] <= fetch_ll - {12'd0, rescan_position} - {10'd0, rescan_length};
  end

  // --------------------------------------------------------------------------
  // Block and lane order
  // --------------------------------------------------------------------------

  logic block_last;

  assign block_last = fetch_advance && fetch_end && (lane == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      lane          <= '0;
      first_pending <= 1'b0;
      carry         <= '0;
    end else if (block_start) begin
      active        <= 1'b1;
      lane          <= '0;
      first_pending <= 1'b1;
      carry         <= '0;
    end else begin
      if (fetch_load)
        first_pending <= 1'b0;
      if (fetch_advance && fetch_end) begin
        lane          <= lane + 2'd1;
        first_pending <= 1'b1;
        carry         <= block_last ? 16'd0 : carry + fetch_ll;
      end else if (fetch_advance || inject) begin
        carry <= '0;
      end
      if (block_last)
        active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Replay stage
  // --------------------------------------------------------------------------

  logic        replay_end;
  logic        replay_lane;
  logic [15:0] replay_ll;
  logic [15:0] replay_ml;
  logic [13:0] replay_offset;
  logic [14:0] replay_offset_plus1;
  logic [15:0] replay_offset_code;
  logic [15:0] replay_guess;
  logic        replay_ll_zero;
  logic        replay_advance;
  logic        replay_load;

  logic [15:0] next_ll;
  logic [15:0] next_ml;
  logic [13:0] next_offset;

  assign replay_load = inject || (fetch_advance && (!fetch_end || lane == 2'd3));

  always_comb begin
    if (inject) begin
      next_ll     = carry + {12'd0, rescan_position};
      next_ml     = {10'd0, rescan_length};
      next_offset = rescan_offset;
    end else begin
      next_ll     = carry + fetch_ll;
      next_ml     = fetch_end ? 16'd0 : fetch_ml;
      next_offset = {1'b0, fetch_offset};
    end
  end

  assign replay_free = !replay_valid || replay_advance;

  always_ff @(posedge clk) begin
    if (rst)
      replay_valid <= 1'b0;
    else if (replay_load)
      replay_valid <= 1'b1;
    else if (replay_advance)
      replay_valid <= 1'b0;
  end

  // Offset sums are formed here, ahead of the history loop
  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_end          <= !inject && fetch_end;
      replay_lane         <= !inject;
      replay_ll           <= next_ll;
      replay_ml           <= next_ml;
      replay_offset       <= next_offset;
      replay_offset_plus1 <= {1'b0, next_offset} + 15'd1;
      replay_offset_code  <= {2'b00, next_offset} + 16'd3;
      replay_guess        <= fetch_guess;
      replay_ll_zero      <= (next_ll == 16'd0);
    end
  end

  // --------------------------------------------------------------------------
  // History loop
  // --------------------------------------------------------------------------

  logic        loop_valid;
  logic        loop_end;
  logic        loop_lane;
  logic [15:0] loop_ll;
  logic [15:0] loop_ml;
  logic [15:0] loop_code;
  logic [15:0] loop_guess;
  logic        loop_frame;

  logic        match1;
  logic        match2;
  logic        match3;
  logic        match_minus;
  logic [15:0] code;
  logic [31:0] new_rep2;
  logic [31:0] new_rep3;

  // Equality compares and muxes only. The new rep1 always equals the offset.
  assign match1      = (rep1 == {18'd0, replay_offset});
  assign match2      = (rep2 == {18'd0, replay_offset});
  assign match3      = (rep3 == {18'd0, replay_offset});
  assign match_minus = (rep1 == {17'd0, replay_offset_plus1});

  always_comb begin
    if (!replay_ll_zero) begin
      new_rep2 = match1 ? rep2 : rep1;
      new_rep3 = (match1 || match2) ? rep3 : rep2;
      if (match1)
        code = 16'd1;
      else if (match2)
        code = 16'd2;
      else if (match3)
        code = 16'd3;
      else
        code = replay_offset_code;
    end else begin
      new_rep2 = rep1;
      new_rep3 = match2 ? rep3 : rep2;
      if (match2)
        code = 16'd1;
      else if (match3)
        code = 16'd2;
      else if (match_minus)
        code = 16'd3;
      else
        code = replay_offset_code;
    end
  end

  assign loop_free      = !loop_valid || push_ready;
  assign replay_advance = replay_valid && loop_free;

  always_ff @(posedge clk) begin
    if (block_start) begin
      rep1 <= block_history[31:0];
      rep2 <= block_history[63:32];
      rep3 <= block_history[95:64];
    end else if (replay_advance && !replay_end) begin
      rep1 <= {18'd0, replay_offset};
      rep2 <= new_rep2;
      rep3 <= new_rep3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      loop_valid <= 1'b0;
    else if (replay_advance)
      loop_valid <= 1'b1;
    else if (push_ready)
      loop_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (replay_advance) begin
      loop_end   <= replay_end;
      loop_lane  <= replay_lane && !replay_end;
      loop_ll    <= replay_ll;
      loop_ml    <= replay_ml;
      loop_code  <= replay_end ? 16'd0 : code;
      loop_guess <= replay_guess;
      loop_frame <= replay_end && frame_error;
    end
  end

  // --------------------------------------------------------------------------
  // Output and figures
  // --------------------------------------------------------------------------

  logic push_fire;

  assign push_valid = loop_valid;
  assign push_data  = {loop_frame, loop_end, loop_code, loop_ml, loop_ll};
  assign push_fire  = loop_valid && push_ready;

  assign sequence_event = push_fire && !loop_end;
  assign recoded_event  = push_fire && loop_lane && (loop_code != loop_guess);
  assign rescan_event   = inject;
  assign block_end      = push_fire && loop_end;

  assign drained      = !fetch_valid && !replay_valid && !loop_valid && (skid_busy == 4'b0000);
  assign current_lane = lane;

  assign busy = active || fetch_valid || replay_valid || loop_valid
             || rescan_wait || (skid_busy != 4'b0000);

endmodule
