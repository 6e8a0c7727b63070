// ============================================================================
// hyx_rescan.sv
// Repeat-offset rescan of segment leading literals
// ============================================================================

module hyx_rescan (
  input  logic             clk,
  input  logic             rst,

  // Request from the stitch
  input  logic             start,
  input  logic [1:0]       segment,
  input  logic [15:0]      carry,
  input  logic [15:0]      run,
  input  logic [31:0]      rep1,
  input  logic [31:0]      rep2,
  input  logic [31:0]      rep3,
  output logic             busy,

  // Result
  output logic             done,
  output logic             hit,
  output logic [3:0]       hit_position,
  output logic [13:0]      hit_offset,
  output logic [5:0]       hit_length,

  // Block buffer reads
  output logic             read,
  output logic [8:0]       read_word,
  input  logic             read_grant,
  input  logic [255:0]     read_low,
  input  logic [255:0]     read_high
);

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  logic [1:0]  seg;
  logic        carry_zero;
  logic [15:0] run_length;
  logic [3:0]  last_position;
  logic [3:0]  cand_small;
  logic [13:0] cand_low [4];
  logic [31:0] rep1_minus;
  logic [15:0] run_minus;

  assign rep1_minus = rep1 - 32'd1;
  assign run_minus  = run - 16'd4;

  // Candidates 0 to 3 are rep1, rep2, rep3 and rep1 - 1
  always_ff @(posedge clk) begin
    if (start) begin
      seg           <= segment;
      carry_zero    <= (carry == 16'd0);
      run_length    <= run;
      last_position <= (run_minus > 16'd15) ? 4'd15 : run_minus[3:0];
      cand_small[0] <= (rep1[31:14] == '0) && (rep1 != '0);
      cand_small[1] <= (rep2[31:14] == '0) && (rep2 != '0);
      cand_small[2] <= (rep3[31:14] == '0) && (rep3 != '0);
      cand_small[3] <= (rep1_minus[31:14] == '0) && (rep1_minus != '0);
      cand_low[0]   <= rep1[13:0];
      cand_low[1]   <= rep2[13:0];
      cand_low[2]   <= rep3[13:0];
      cand_low[3]   <= rep1_minus[13:0];
    end
  end

  // --------------------------------------------------------------------------
  // Test sequencing
  // --------------------------------------------------------------------------

  logic        running;
  logic        gen_active;
  logic        gen_load;
  logic [3:0]  gen_position;
  logic [1:0]  gen_index;
  logic        gen_final;
  logic        gen_advance;
  logic        flush;

  // A slot is one candidate test. The first slot reads the segment start.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      gen_active <= 1'b0;
    end else if (start) begin
      gen_active   <= 1'b1;
      gen_load     <= 1'b1;
      gen_position <= '0;
      gen_index    <= '0;
    end else if (gen_advance) begin
      if (gen_load) begin
        gen_load <= 1'b0;
      end else if (gen_final) begin
        gen_active <= 1'b0;
      end else if (gen_index == 2'd2) begin
        gen_index    <= '0;
        gen_position <= gen_position + 4'd1;
      end else begin
        gen_index <= gen_index + 2'd1;
      end
    end
  end

  assign gen_final = (gen_position == last_position) && (gen_index == 2'd2);

  // Offset of the slot and its range check
  logic [1:0]  cand_select;
  logic [13:0] base;
  logic [13:0] offset;
  logic        offset_ok;
  logic [13:0] source;

  always_comb begin
    cand_select = gen_index;
    if (carry_zero && gen_position == 4'd0)
      cand_select = gen_index + 2'd1;
  end

  assign base      = {seg, 8'd0, gen_position};
  assign offset    = cand_low[cand_select];
  assign offset_ok = cand_small[cand_select] && (offset <= base);
  assign source    = gen_load ? base : base - offset;

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------

  logic        issue_valid;
  logic        issue_load;
  logic        issue_test;
  logic        issue_last;
  logic        issue_final;
  logic [3:0]  issue_position;
  logic [13:0] issue_offset;
  logic [13:0] issue_source;
  logic        issue_advance;

  assign read          = issue_valid && (issue_load || issue_test);
  assign read_word     = issue_source[13:5];
  assign issue_advance = issue_valid && (read_grant || !(issue_load || issue_test));
  assign gen_advance   = gen_active && (!issue_valid || issue_advance);

  always_ff @(posedge clk) begin
    if (rst || flush)
      issue_valid <= 1'b0;
    else if (gen_advance)
      issue_valid <= 1'b1;
    else if (issue_advance)
      issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (gen_advance) begin
      issue_load     <= gen_load;
      issue_test     <= !gen_load && offset_ok;
      issue_last     <= !gen_load && (gen_index == 2'd2);
      issue_final    <= !gen_load && gen_final;
      issue_position <= gen_position;
      issue_offset   <= offset;
      issue_source   <= source;
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  localparam int READ_DELAY = 3;

  logic [READ_DELAY-1:0] pipe_valid;
  logic        pipe_load     [READ_DELAY];
  logic        pipe_test     [READ_DELAY];
  logic        pipe_last     [READ_DELAY];
  logic        pipe_final    [READ_DELAY];
  logic [3:0]  pipe_position [READ_DELAY];
  logic [13:0] pipe_offset   [READ_DELAY];
  logic [4:0]  pipe_shift    [READ_DELAY];

  always_ff @(posedge clk) begin
    if (rst || flush)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[READ_DELAY-2:0], issue_advance};
  end

  always_ff @(posedge clk) begin
    pipe_load[0]     <= issue_load;
    pipe_test[0]     <= issue_test;
    pipe_last[0]     <= issue_last;
    pipe_final[0]    <= issue_final;
    pipe_position[0] <= issue_position;
    pipe_offset[0]   <= issue_offset;
    pipe_shift[0]    <= issue_source[4:0];
    for (int i = 1; i < READ_DELAY; i++) begin
      pipe_load[i]     <= pipe_load[i-1];
      pipe_test[i]     <= pipe_test[i-1];
      pipe_last[i]     <= pipe_last[i-1];
      pipe_final[i]    <= pipe_final[i-1];
      pipe_position[i] <= pipe_position[i-1];
      pipe_offset[i]   <= pipe_offset[i-1];
      pipe_shift[i]    <= pipe_shift[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Align and compare
  // --------------------------------------------------------------------------

  localparam int LAST = READ_DELAY - 1;

  logic [375:0] current;
  logic [503:0] window;
  logic [7:0]   unused_high;
  logic [375:0] shift16;
  logic [311:0] shift8;
  logic [279:0] shift4;
  logic [263:0] shift2;
  logic [255:0] aligned;
  logic [4:0]   shift;
  logic [31:0]  equal;

  // Byte shifter that narrows at each step to the 32 bytes compared. Byte 63
  // of the window is never reached, since a start is at most byte 31.
  assign window      = {read_high[247:0], read_low};
  assign unused_high = read_high[255:248];
  assign shift       = pipe_shift[LAST];
  assign shift16     = shift[4] ? window[503:128] : window[375:0];
  assign shift8      = shift[3] ? shift16[375:64] : shift16[311:0];
  assign shift4      = shift[2] ? shift8[311:32]  : shift8[279:0];
  assign shift2      = shift[1] ? shift4[279:16]  : shift4[263:0];
  assign aligned     = shift[0] ? shift2[263:8]   : shift2[255:0];

  always_comb begin
    for (int i = 0; i < 32; i++)
      equal[i] = (aligned[8*i +: 8] == current[8*i +: 8]);
  end

  // Segment bytes 0 to 46, advanced one byte per position
  always_ff @(posedge clk) begin
    if (pipe_valid[LAST]) begin
      if (pipe_load[LAST])
        current <= window[375:0];
      else if (pipe_last[LAST])
        current <= current >> 8;
    end
  end

  logic        test_valid;
  logic        test_hit;
  logic        test_final;
  logic [31:0] test_equal;
  logic [3:0]  test_position;
  logic [13:0] test_offset;

  always_ff @(posedge clk) begin
    if (rst || flush)
      test_valid <= 1'b0;
    else
      test_valid <= pipe_valid[LAST] && !pipe_load[LAST];
    test_hit      <= pipe_test[LAST] && (equal[3:0] == 4'hf);
    test_final    <= pipe_final[LAST];
    test_equal    <= equal;
    test_position <= pipe_position[LAST];
    test_offset   <= pipe_offset[LAST];
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [5:0]  equal_run;
  logic [15:0] room;
  logic [5:0]  length;

  always_comb begin
    equal_run = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!test_equal[i])
        equal_run = 6'(i);
    end
  end

  assign room   = run_length - {12'd0, test_position};
  assign length = ({10'd0, equal_run} > room) ? room[5:0] : equal_run;
  assign flush  = test_valid && (test_hit || test_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      hit     <= 1'b0;
    end else begin
      done <= flush;
      if (start)
        running <= 1'b1;
      else if (flush)
        running <= 1'b0;
      if (flush)
        hit <= test_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      hit_position <= test_position;
      hit_offset   <= test_offset;
      hit_length   <= length;
    end
  end

  assign busy = running;

endmodule
