// ============================================================================
// hyx_outq.sv
// Output sequence queue and port register
// ============================================================================

module hyx_outq (
  input  logic             clk,
  input  logic             rst,

  // Push from the stitch
  input  logic             push_valid,
  input  logic [49:0]      push_data,
  output logic             push_ready,

  // Sequence output port
  output logic             m_seq_valid,
  output logic [63:0]      m_seq_data,
  input  logic             m_seq_ready,

  output logic             busy
);

  localparam int WIDTH       = 50;
  localparam int STAGE_DEPTH = 5;

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic [8:0]  count;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic        cmd_read;
  logic        access_valid;
  logic        data_valid;
  logic [2:0]  stage_count;
  logic [2:0]  in_flight;
  logic        macro_idle;
  logic        bypass;
  logic        pop;
  logic        push_fire;
  logic        push_macro;

  assign in_flight  = 3'(cmd_read) + 3'(access_valid) + 3'(data_valid);
  assign macro_idle = (count == 9'd0) && (in_flight == 3'd0);

  // Words skip the macro while it is empty. Once it holds words, a read is
  // issued whenever the staging registers can take it, ahead of any write.
  // Pushes also wait while the last reads are in flight, so that the queue
  // returns to the bypass instead of writing the macro again.
  assign bypass     = macro_idle && (stage_count < 3'(STAGE_DEPTH));
  assign pop        = (count != 9'd0) && ({1'b0, in_flight} + {1'b0, stage_count} < 4'(STAGE_DEPTH));
  assign push_ready = bypass || (!pop && !count[8] && (count != 9'd0 || macro_idle));
  assign push_fire  = push_valid && push_ready;
  assign push_macro = push_fire && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push_macro)
        write_ptr <= write_ptr + 8'd1;
      if (pop)
        read_ptr <= read_ptr + 8'd1;
      count <= count + 9'(push_macro) - 9'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic             cmd_ce;
  logic             cmd_we;
  logic [7:0]       cmd_addr;
  logic [WIDTH-1:0] cmd_wdata;
  logic [63:0]      macro_data;
  logic [WIDTH-1:0] read_data;
  logic [13:0]      unused_macro_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ce       <= 1'b0;
      cmd_we       <= 1'b0;
      cmd_read     <= 1'b0;
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      cmd_ce       <= pop || push_macro;
      cmd_we       <= push_macro;
      cmd_read     <= pop;
      access_valid <= cmd_read;
      data_valid   <= access_valid;
    end
    cmd_addr  <= pop ? read_ptr : write_ptr;
    cmd_wdata <= push_data;
    read_data <= macro_data[WIDTH-1:0];
  end

  assign unused_macro_data = macro_data[63:WIDTH];

  hyx_sram_256x64 u_fifo (
    .clk   (clk),
    .ce    (cmd_ce),
    .we    (cmd_we),
    .addr  (cmd_addr),
    .wdata ({14'd0, cmd_wdata}),
    .rdata (macro_data)
  );

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] stage [STAGE_DEPTH];
  logic [2:0]       stage_write;
  logic [2:0]       stage_read;
  logic             stage_push;
  logic             stage_pop;
  logic             port_free;

  // The macro read path and the bypass are never active together
  assign stage_push = data_valid || (push_fire && bypass);
  assign port_free  = !m_seq_valid || m_seq_ready;
  assign stage_pop  = port_free && (stage_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= '0;
      stage_read  <= '0;
      stage_count <= '0;
    end else begin
      if (stage_push)
        stage_write <= (stage_write == 3'(STAGE_DEPTH - 1)) ? 3'd0 : stage_write + 3'd1;
      if (stage_pop)
        stage_read <= (stage_read == 3'(STAGE_DEPTH - 1)) ? 3'd0 : stage_read + 3'd1;
      stage_count <= stage_count + 3'(stage_push) - 3'(stage_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push)
      stage[stage_write] <= data_valid ? read_data : push_data;
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] port_data;
  logic             port_valid;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else if (port_free)
      port_valid <= stage_pop;
  end

  // The reset holds the port low from the edge at which it asserts, one edge
  // before the register's own reset.
  assign m_seq_valid = port_valid && !rst;

  always_ff @(posedge clk) begin
    if (stage_pop)
      port_data <= stage[stage_read];
  end

  assign m_seq_data = {14'd0, port_data};

  assign busy = !macro_idle || (stage_count != 3'd0) || m_seq_valid;

endmodule
