// ============================================================================
// hyx_lane_match.sv
// Candidate reads, byte compare and greedy parse
// ============================================================================

module hyx_lane_match #(
  parameter int COMPARE_BYTES = 8,
  parameter int SLOTS         = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      block_start,

  input  logic                      head_valid,
  input  logic                      head_candidate_valid,
  input  logic [12:0]               head_candidate,
  input  logic [7:0]                head_row0,
  output logic                      head_pop,

  output logic                      read_request,
  output logic [1:0][7:0]           read_row,
  input  logic                      read_grant,
  input  logic [1:0][127:0]         read_data,
  input  logic [SLOTS-1:0][127:0]   buffer_data,
  input  logic [9:0]                landed,
  output logic [13:0]               keep_address,
  output logic [9:0]                need_word,

  output logic                      emit_valid,
  output logic [12:0]               emit_literals,
  output logic [12:0]               emit_length,
  output logic [12:0]               emit_offset,
  output logic                      end_valid,
  output logic [12:0]               end_literals
);

  // A compare covers the step n plus one byte past it. When all n + 1 bytes
  // are equal the match goes on at p + n from a byte known to be equal, so a
  // continuation never ends exactly at its own position, whose lookup read
  // was given up for the continuation read.
  localparam int WIDTH     = (COMPARE_BYTES + 1 < 32) ? COMPARE_BYTES + 1 : 32;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // ==========================================================================
  // Parse state
  // ==========================================================================

  logic [12:0] next_position;
  logic        in_continuation;
  logic [12:0] continuation_start;
  logic [7:0]  continuation_row0;

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [12:0] issue_position;
  logic        issue_active;
  logic [13:0] issue_address;
  logic        in_match;
  logic        is_continuation;
  logic        need_read;
  logic [12:0] start;
  logic [5:0]  step;
  logic [12:0] remaining;
  logic [5:0]  limit;
  logic [9:0]  last_word;
  logic        current_ready;
  logic        issue;
  logic [12:0] following_position;
  logic [9:0]  following_last_word;
  logic [12:0] next_position_next;
  logic        at_next_position;

  assign issue_active    = ~issue_position[12];
  assign issue_address   = {2'b01, issue_position[11:0]};
  assign is_continuation = at_next_position & in_continuation;
  assign need_read       = ~in_match & (is_continuation | head_candidate_valid);
  assign start           = is_continuation ? continuation_start : head_candidate;

  assign read_row[0] = is_continuation ? continuation_row0 : head_row0;
  assign read_row[1] = start[12:5];

  always_comb begin
    if (COMPARE_BYTES < 31 - int'(start[3:0]))
      step = 6'(COMPARE_BYTES);
    else
      step = 6'd31 - {2'b00, start[3:0]};
  end

  assign remaining = 13'd4096 - issue_position;
  assign limit     = (remaining < {7'd0, step} + 13'd1) ? remaining[5:0] : step + 6'd1;


  assign read_request = issue_active & head_valid & need_read & current_ready;
  assign issue        = issue_active & head_valid & (~need_read | (current_ready & read_grant));
  assign head_pop     = issue;
  assign need_word    = issue_active ? last_word : 10'd0;


  // Next position, formed ahead of the issue
  assign following_position  = issue_position + 13'd1;
  assign following_last_word = (following_position > 13'(4096 - WIDTH)) ? 10'd511 : 10'(({1'b1, following_position[11:0]} + 13'(WIDTH - 1)) >> 4);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_position <= 13'd4096;
      last_word      <= 10'd511;
    end else if (block_start) begin
      issue_position <= '0;
      last_word      <= 10'(13'(4096 + WIDTH - 1) >> 4);
    end else if (issue) begin
      issue_position <= following_position;
      last_word      <= following_last_word;
    end
  end

  // The candidate's compared bytes lie below the current ones, so only the
  // current words are checked. The landed count is seen a cycle late, which
  // can only delay an issue.
  always_ff @(posedge clk) begin
    if (reset || block_start)
      current_ready <= 1'b0;
    else if (issue)
      current_ready <= following_last_word < landed;
    else
      current_ready <= last_word < landed;
  end

  always_ff @(posedge clk) begin
    if (reset || block_start) begin
      in_match         <= 1'b0;
      at_next_position <= 1'b1;
    end else if (issue) begin
      in_match         <= following_position < next_position_next;
      at_next_position <= following_position == next_position_next;
    end else begin
      in_match         <= issue_position < next_position_next;
      at_next_position <= issue_position == next_position_next;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic [3:1]       stage_valid;
  logic [3:1]       stage_read;
  logic [3:1]       stage_continuation;
  logic [3:1][11:0] stage_position;
  logic [3:1][12:0] stage_start;
  logic [3:1][5:0]  stage_step;
  logic [3:1][5:0]  stage_limit;
  logic [3:1][12:0] stage_offset;

  always_ff @(posedge clk) begin
    if (reset || block_start)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:1], issue};
  end

  always_ff @(posedge clk) begin
    stage_read[1]         <= need_read;
    stage_continuation[1] <= is_continuation;
    stage_position[1]     <= issue_position[11:0];
    stage_start[1]        <= start;
    stage_step[1]         <= step;
    stage_limit[1]        <= limit;
    stage_offset[1]       <= issue_address[12:0] - start;
    for (int i = 2; i <= 3; i++) begin
      stage_read[i]         <= stage_read[i-1];
      stage_continuation[i] <= stage_continuation[i-1];
      stage_position[i]     <= stage_position[i-1];
      stage_start[i]        <= stage_start[i-1];
      stage_step[i]         <= stage_step[i-1];
      stage_limit[i]        <= stage_limit[i-1];
      stage_offset[i]       <= stage_offset[i-1];
    end
  end

  // Oldest window address whose buffer words are still to be read
  always_comb begin
    if (stage_valid[3])
      keep_address = {2'b01, stage_position[3]};
    else if (stage_valid[2])
      keep_address = {2'b01, stage_position[2]};
    else if (stage_valid[1])
      keep_address = {2'b01, stage_position[1]};
    else
      keep_address = issue_address;
  end

  // ==========================================================================
  // Align
  // ==========================================================================

  logic [255:0]         candidate_pair;
  logic [WIDTH*8-1:0]   candidate_shifted;
  logic [SLOT_BITS-1:0] current_slot;
  logic [383:0]         current_triple;
  logic [WIDTH*8-1:0]   current_shifted;

  assign candidate_pair    = stage_start[3][4] ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};
  assign candidate_shifted = (WIDTH*8)'(candidate_pair >> {stage_start[3][3:0], 3'b000});

  assign current_slot    = stage_position[3][SLOT_BITS+3:4];
  assign current_triple  = {buffer_data[current_slot + SLOT_BITS'(2)], buffer_data[current_slot + SLOT_BITS'(1)], buffer_data[current_slot]};
  assign current_shifted = (WIDTH*8)'(current_triple >> {stage_position[3][3:0], 3'b000});

  logic                 align_valid;
  logic                 align_read;
  logic                 align_continuation;
  logic [11:0]          align_position;
  logic [12:0]          align_start;
  logic [5:0]           align_step;
  logic [5:0]           align_limit;
  logic [12:0]          align_offset;
  logic [WIDTH*8-1:0]   align_candidate;
  logic [WIDTH*8-1:0]   align_current;

  always_ff @(posedge clk) begin
    if (reset || block_start)
      align_valid <= 1'b0;
    else
      align_valid <= stage_valid[3];
    align_read         <= stage_read[3];
    align_continuation <= stage_continuation[3];
    align_position     <= stage_position[3];
    align_start        <= stage_start[3];
    align_step         <= stage_step[3];
    align_limit        <= stage_limit[3];
    align_offset       <= stage_offset[3];
    if (stage_valid[3] && stage_read[3]) begin
      align_candidate <= candidate_shifted;
      align_current   <= current_shifted;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [WIDTH-1:0] equal;
  logic [5:0]       count;

  always_comb begin
    for (int k = 0; k < WIDTH; k++)
      equal[k] = (align_candidate[8*k +: 8] == align_current[8*k +: 8]) && (k < int'(align_limit));
    count = 6'(WIDTH);
    for (int k = WIDTH - 1; k >= 0; k--) begin
      if (!equal[k])
        count = 6'(k);
    end
  end

  logic        compare_valid;
  logic        compare_read;
  logic        compare_continuation;
  logic [11:0] compare_position;
  logic [12:0] compare_start;
  logic [5:0]  compare_step;
  logic [12:0] compare_offset;
  logic [5:0]  compare_count;

  always_ff @(posedge clk) begin
    if (reset || block_start)
      compare_valid <= 1'b0;
    else
      compare_valid <= align_valid;
    compare_read         <= align_read;
    compare_continuation <= align_continuation;
    compare_position     <= align_position;
    compare_start        <= align_start;
    compare_step         <= align_step;
    compare_offset       <= align_offset;
    compare_count        <= align_read ? count : 6'd0;
  end

  // ==========================================================================
  // Decide
  // ==========================================================================

  logic [4:0]  skip;
  logic [12:0] literal_count;
  logic [12:0] match_length;
  logic [12:0] match_offset;
  logic        decide;
  logic        full;
  logic        found;
  logic        extend;
  logic        finish;
  logic [5:0]  advance;
  logic [12:0] literal_count_next;

  assign decide  = compare_valid & (skip == 5'd0);
  assign full    = compare_count > compare_step;
  assign found   = in_continuation | (compare_read & (compare_count >= 6'd4));
  assign extend  = decide & found & full;
  assign finish  = decide & found & ~full;
  assign advance = ~found ? 6'd1 : full ? compare_step : compare_count;

  assign next_position_next = decide ? {1'b0, compare_position} + {7'd0, advance} : next_position;

  always_comb begin
    if (finish)
      literal_count_next = '0;
    else if (decide && !found)
      literal_count_next = literal_count + 13'd1;
    else
      literal_count_next = literal_count;
  end

  always_ff @(posedge clk) begin
    if (reset || block_start) begin
      next_position   <= '0;
      in_continuation <= 1'b0;
      skip            <= '0;
      literal_count   <= '0;
      emit_valid      <= 1'b0;
      end_valid       <= 1'b0;
    end else begin
      literal_count <= literal_count_next;
      emit_valid    <= finish;
      end_valid     <= compare_valid & (compare_position == 12'd4095);
      next_position <= next_position_next;
      if (decide) begin
        skip            <= advance[4:0] - 5'd1;
        in_continuation <= extend;
      end else if (compare_valid) begin
        skip <= skip - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    continuation_row0 <= continuation_start[12:5] + {7'd0, continuation_start[4]};
    if (extend) begin
      continuation_start <= compare_start + {7'd0, compare_step};
      match_length       <= (in_continuation ? match_length : 13'd0) + {7'd0, compare_step};
      if (!in_continuation)
        match_offset <= compare_offset;
    end
    if (finish) begin
      emit_literals <= literal_count;
      emit_length   <= (in_continuation ? match_length : 13'd0) + {7'd0, compare_count};
      emit_offset   <= in_continuation ? match_offset : compare_offset;
    end
    if (compare_valid && compare_position == 12'd4095)
      end_literals <= literal_count_next;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A continuation must have been issued as one
  always_ff @(posedge clk) begin
    if (!reset && decide && in_continuation)
      assert (compare_continuation && compare_read && compare_count != 6'd0);
  end

endmodule
