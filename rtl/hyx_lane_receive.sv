// ============================================================================
// hyx_lane_receive.sv
// Lane segment and link input, window writes
// ============================================================================

module hyx_lane_receive (
  input  logic                clk,
  input  logic                reset,

  input  logic                seg_valid,
  input  logic                seg_header,
  input  logic [127:0]        seg_data,
  input  logic                link_in_valid,
  input  logic [127:0]        link_in_data,
  output logic                link_out_valid,
  output logic [127:0]        link_out_data,

  output logic                block_start,
  output logic [95:0]         history,
  output logic                has_preceding,

  output logic [1:0]          write_enable,
  output logic [1:0][7:0]     write_row,
  output logic [1:0][127:0]   write_data,
  output logic [8:0]          link_written,
  output logic [8:0]          own_written
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         seg_valid_q;
  logic         seg_header_q;
  logic [127:0] seg_data_q;
  logic         link_valid_q;
  logic [127:0] link_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid_q  <= 1'b0;
      seg_header_q <= 1'b0;
      link_valid_q <= 1'b0;
    end else begin
      seg_valid_q  <= seg_valid;
      seg_header_q <= seg_header;
      link_valid_q <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_valid)
      seg_data_q <= seg_data;
    if (link_in_valid)
      link_data_q <= link_in_data;
  end

  logic header_beat;
  logic own_beat;

  assign header_beat = seg_valid_q & seg_header_q;
  assign own_beat    = seg_valid_q & ~seg_header_q;

  // ==========================================================================
  // Link forwarding
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      link_out_valid <= 1'b0;
      link_out_data  <= '0;
    end else begin
      link_out_valid <= own_beat;
      if (own_beat)
        link_out_data <= seg_data_q;
    end
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      block_start   <= 1'b0;
      history       <= '0;
      has_preceding <= 1'b0;
    end else begin
      block_start <= header_beat;
      if (header_beat) begin
        history       <= seg_data_q[95:0];
        has_preceding <= seg_data_q[96];
      end
    end
  end

  // ==========================================================================
  // Own segment writes
  // ==========================================================================

  logic [8:0] own_done;
  logic [7:0] own_count;
  logic       own_macro;

  always_ff @(posedge clk) begin
    if (reset || header_beat)
      own_done <= '0;
    else if (own_beat)
      own_done <= own_done + 9'd1;
  end

  assign own_count = own_done[7:0];
  assign own_macro = own_count[0];

  // ==========================================================================
  // Link skid buffer
  // ==========================================================================

  // Entries 0 and 1 of the skid buffer and entry 2, the beat in the link
  // port register, are listed oldest first. The oldest one whose macro is
  // not taken by the own beat is written, and the rest stay in order.
  logic [1:0]         skid_valid;
  logic [1:0][7:0]    skid_word;
  logic [1:0][127:0]  skid_data;
  logic [8:0]         link_count;

  logic [2:0]         entry_valid;
  logic [2:0][7:0]    entry_word;
  logic [2:0][127:0]  entry_data;
  logic [2:0]         entry_macro;
  logic [2:0]         entry_free;
  logic [2:0]         entry_pick;
  logic               link_write;
  logic [7:0]         link_word;
  logic [127:0]       link_data;
  logic [1:0]         skid_valid_next;
  logic [1:0][7:0]    skid_word_next;
  logic [1:0][127:0]  skid_data_next;
  logic               skid_overflow;
  logic [8:0]         link_count_next;
  logic [8:0]         link_done;

  always_comb begin
    entry_valid = {link_valid_q, skid_valid};
    entry_word  = {link_count[7:0], skid_word};
    entry_data  = {link_data_q, skid_data};
    entry_macro = {link_count[0], skid_word[1][0], skid_word[0][0]};

    for (int i = 0; i < 3; i++)
      entry_free[i] = entry_valid[i] & ~(own_beat & (entry_macro[i] == own_macro));

    entry_pick[0] = entry_free[0];
    entry_pick[1] = entry_free[1] & ~entry_free[0];
    entry_pick[2] = entry_free[2] & ~entry_free[1] & ~entry_free[0];

    link_write = |entry_pick;
    link_word  = entry_word[0];
    link_data  = entry_data[0];
    for (int i = 1; i < 3; i++) begin
      if (entry_pick[i]) begin
        link_word = entry_word[i];
        link_data = entry_data[i];
      end
    end

    // Compact the remaining entries
    skid_valid_next = '0;
    skid_word_next  = skid_word;
    skid_data_next  = skid_data;
    skid_overflow   = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (entry_valid[i] && !entry_pick[i]) begin
        if (!skid_valid_next[0]) begin
          skid_valid_next[0] = 1'b1;
          skid_word_next[0]  = entry_word[i];
          skid_data_next[0]  = entry_data[i];
        end else if (!skid_valid_next[1]) begin
          skid_valid_next[1] = 1'b1;
          skid_word_next[1]  = entry_word[i];
          skid_data_next[1]  = entry_data[i];
        end else begin
          skid_overflow = 1'b1;
        end
      end
    end

    link_count_next = link_count + {8'd0, link_valid_q};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid   <= '0;
      link_count <= '0;
      link_done  <= '0;
    end else if (header_beat) begin
      link_count <= '0;
      link_done  <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      link_count <= link_count_next;

      // Every link word below the oldest one still waiting has been written
      if (skid_valid_next[0])
        link_done <= {1'b0, skid_word_next[0]};
      else
        link_done <= link_count_next;
    end
  end

  always_ff @(posedge clk) begin
    skid_word <= skid_word_next;
    skid_data <= skid_data_next;
  end

  // ==========================================================================
  // Window write requests
  // ==========================================================================

  // The requests are registered so that the window's read arbitration
  // starts from flops. The written counts follow one cycle later with them.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
      own_written  <= '0;
      link_written <= '0;
    end else begin
      for (int m = 0; m < 2; m++)
        write_enable[m] <= (own_beat & (own_macro == m[0])) | (link_write & (link_word[0] == m[0]));
      own_written  <= own_done;
      link_written <= link_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (own_beat && own_macro == m[0]) begin
        write_row[m]  <= {1'b1, own_count[7:1]};
        write_data[m] <= seg_data_q;
      end else if (link_write && link_word[0] == m[0]) begin
        write_row[m]  <= {1'b0, link_word[7:1]};
        write_data[m] <= link_data;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No link beat may be lost, since neither input can be stalled
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!skid_overflow);
  end

endmodule
