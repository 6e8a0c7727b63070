// ============================================================================
// hyx_regs.sv
// AHB-Lite registers and clock-domain crossings
// ============================================================================

module hyx_regs (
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

  // Core side, free-running clock
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst,
  input  logic             core_open,
  input  logic             block_end,
  input  logic [31:0]      snap_blocks,
  input  logic [31:0]      snap_frame_errors,
  input  logic [12:0]      snap_sequences,
  input  logic [12:0]      snap_recoded,
  input  logic [2:0]       snap_rescan,
  input  logic [31:0]      snap_cycles,
  output logic             ctrl_enable,
  output logic             gate_enable,
  output logic             clear,
  output logic             transfer_busy
);

  localparam logic [31:0] ID_VALUE = 32'h48595A50;

  localparam logic [3:0] REG_ID        = 4'd0;
  localparam logic [3:0] REG_CTRL      = 4'd1;
  localparam logic [3:0] REG_CMD       = 4'd2;
  localparam logic [3:0] REG_STATUS    = 4'd3;
  localparam logic [3:0] REG_BLOCKS    = 4'd4;
  localparam logic [3:0] REG_FRAMES    = 4'd5;
  localparam logic [3:0] REG_SEQUENCES = 4'd6;
  localparam logic [3:0] REG_RECODED   = 4'd7;
  localparam logic [3:0] REG_RESCAN    = 4'd8;
  localparam logic [3:0] REG_CYCLES    = 4'd9;

  logic        hrst_c;
  logic        cmd_req_c;
  logic        cmd_ack;
  logic        snap_req;
  logic        snap_ack_c;
  logic [31:0] hold_blocks;
  logic [31:0] hold_frame_errors;
  logic [12:0] hold_sequences;
  logic [12:0] hold_recoded;
  logic [2:0]  hold_rescan;
  logic [31:0] hold_cycles;

  // ==========================================================================
  // hclk domain
  // ==========================================================================

  logic        core_rst_h;
  logic        cmd_req;
  logic        cmd_ack_h;
  logic        hreset_q;
  logic        hreset_cross;

  // The core samples a registered copy of hresetn, so the crossing starts at
  // an hclk register rather than at the pin, whose AHB budget would use up
  // the crossing's bound. The toggle ends of this side hold their values at
  // the first edge of the reset and are cleared from the next (hreset_q), and
  // the copy sent to the core (hreset_cross) rises at that first edge and
  // falls one edge after hreset_q. Each change of a toggle end made by the
  // reset thus reaches the core at least one hclk cycle (4 ns, against the
  // crossing's 1 ns bound) after the core has been put in reset and before it
  // is let out, so the core end never reads it as a request.
  always_ff @(posedge hclk) begin
    hreset_q     <= !hresetn;
    hreset_cross <= !hresetn || hreset_q;
  end
  logic        cmd_pending;
  logic        snap_req_h;
  logic        snap_ack;

  hyx_sync u_core_rst_h (.clk(hclk), .d(!rst_n),   .q(core_rst_h));
  hyx_sync u_cmd_ack_h  (.clk(hclk), .d(cmd_ack),  .q(cmd_ack_h));
  hyx_sync u_snap_req_h (.clk(hclk), .d(snap_req), .q(snap_req_h));

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       take;
  logic [3:0] index;
  logic       mapped;
  logic       write_pending;
  logic [3:0] write_index;

  assign take   = hsel && hready && htrans[1];
  assign index  = haddr[5:2];
  assign mapped = (haddr[11:6] == 6'd0) && (index <= REG_CYCLES);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index   <= '0;
    end else begin
      write_pending <= take && hwrite && mapped;
      write_index   <= index;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [1:0]  ctrl;
  logic        snap_valid;
  logic [7:0]  snap_count;
  logic [31:0] blocks;
  logic [31:0] frame_errors;
  logic [12:0] sequences;
  logic [12:0] recoded;
  logic [2:0]  rescan;
  logic [31:0] cycles;
  logic        snap_load;
  logic        cmd_write;
  logic        cmd_raise;

  assign cmd_pending = (cmd_req != cmd_ack_h) && !core_rst_h;
  assign cmd_write   = write_pending && (write_index == REG_CMD) && hwdata[0];
  assign snap_load   = (snap_req_h != snap_ack) && !core_rst_h;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      ctrl <= 2'b11;
    else if (write_pending && write_index == REG_CTRL)
      ctrl <= hwdata[1:0];
  end

  // A command is raised only while the core is out of reset and none is pending
  assign cmd_raise = cmd_write && !cmd_pending && !core_rst_h;

  always_ff @(posedge hclk) begin
    if (hreset_q || core_rst_h)
      cmd_req <= 1'b0;
    else if (cmd_raise && hresetn)
      cmd_req <= !cmd_req;
  end

  always_ff @(posedge hclk) begin
    if (hreset_q || core_rst_h)
      snap_ack <= 1'b0;
    else if (snap_load && hresetn)
      snap_ack <= snap_req_h;
  end

  // Snapshot data is held still by the core while the request is open
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_valid   <= 1'b0;
      snap_count   <= '0;
      blocks       <= '0;
      frame_errors <= '0;
      sequences    <= '0;
      recoded      <= '0;
      rescan       <= '0;
      cycles       <= '0;
    end else if (snap_load) begin
      snap_valid   <= 1'b1;
      snap_count   <= snap_count + 8'd1;
      blocks       <= hold_blocks;
      frame_errors <= hold_frame_errors;
      sequences    <= hold_sequences;
      recoded      <= hold_recoded;
      rescan       <= hold_rescan;
      cycles       <= hold_cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  // A write in its data phase is forwarded to a read that follows it, and a
  // command being raised shows as pending at once
  always_comb begin
    case (index)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value = (write_pending && write_index == REG_CTRL)
                                  ? {30'd0, hwdata[1:0]} : {30'd0, ctrl};
      REG_STATUS:    read_value = {16'd0, snap_count, 6'd0, snap_valid, cmd_pending || cmd_raise};
      REG_BLOCKS:    read_value = blocks;
      REG_FRAMES:    read_value = frame_errors;
      REG_SEQUENCES: read_value = {19'd0, sequences};
      REG_RECODED:   read_value = {19'd0, recoded};
      REG_RESCAN:    read_value = {29'd0, rescan};
      REG_CYCLES:    read_value = cycles;
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= '0;
    else if (take && !hwrite && mapped)
      hrdata <= read_value;
    else
      hrdata <= '0;
  end

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  logic [35:0] unused_ahb;

  assign unused_ahb = {hsize, haddr[1:0], htrans[0], hwdata[31:2]};

  // ==========================================================================
  // Core side
  // ==========================================================================

  hyx_sync u_enable   (.clk(clk), .d(ctrl[0]),  .q(ctrl_enable));
  hyx_sync u_gate     (.clk(clk), .d(ctrl[1]),  .q(gate_enable));
  hyx_sync u_hrst_c   (.clk(clk), .d(hreset_cross), .q(hrst_c));
  hyx_sync u_cmd_req  (.clk(clk), .d(cmd_req),  .q(cmd_req_c));
  hyx_sync u_snap_ack (.clk(clk), .d(snap_ack), .q(snap_ack_c));

  // --------------------------------------------------------------------------
  // CLEAR_STATS
  // --------------------------------------------------------------------------

  // The clear is acknowledged in a cycle with the core gate open, which is
  // the cycle in which the core counters take it.
  always_ff @(posedge clk) begin
    if (core_rst || hrst_c) begin
      cmd_ack <= 1'b0;
      clear   <= 1'b0;
    end else if (clear) begin
      if (core_open) begin
        cmd_ack <= !cmd_ack;
        clear   <= 1'b0;
      end
    end else if (cmd_req_c != cmd_ack) begin
      clear <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  logic snap_idle;

  // A block that ends during a transfer or an hclk reset gives no snapshot
  assign snap_idle = (snap_req == snap_ack_c) && !hrst_c;

  always_ff @(posedge clk) begin
    if (core_rst || hrst_c)
      snap_req <= 1'b0;
    else if (block_end && core_open && snap_idle)
      snap_req <= !snap_req;
  end

  always_ff @(posedge clk) begin
    if (block_end && core_open && snap_idle) begin
      hold_blocks       <= snap_blocks;
      hold_frame_errors <= snap_frame_errors;
      hold_sequences    <= snap_sequences;
      hold_recoded      <= snap_recoded;
      hold_rescan       <= snap_rescan;
      hold_cycles       <= snap_cycles;
    end
  end

  assign transfer_busy = clear || (cmd_req_c != cmd_ack) || (snap_req != snap_ack_c);

endmodule
