// ============================================================================
// hyx_lane_window.sv
// Window macros, port arbitration and refill buffer
// ============================================================================

module hyx_lane_window #(
  parameter int SLOTS = 4
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      block_start,
  input  logic                      has_preceding,

  input  logic [1:0]                write_enable,
  input  logic [1:0][7:0]           write_row,
  input  logic [1:0][127:0]         write_data,
  input  logic [8:0]                link_written,
  input  logic [8:0]                own_written,

  input  logic                      read_request,
  input  logic [1:0][7:0]           read_row,
  output logic                      read_grant,
  output logic [1:0][127:0]         read_data,

  input  logic [9:0]                keep_word,
  input  logic [9:0]                need_word,
  output logic [SLOTS-1:0][127:0]   buffer_data,
  output logic [9:0]                landed
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // ==========================================================================
  // Refill request
  // ==========================================================================

  logic [9:0] refill_next;
  logic       refill_written;
  logic       refill_room;
  logic       refill_wanted;
  logic       refill_urgent;
  logic       refill_go;
  logic       refill_macro;

  assign refill_macro = refill_next[0];

  always_comb begin
    if (refill_next[8])
      refill_written = {1'b0, refill_next[7:0]} < own_written;
    else
      refill_written = refill_next[8:0] < link_written;
  end

  assign refill_room   = refill_next < keep_word + SLOTS[9:0];
  assign refill_wanted = ~refill_next[9] & refill_written & refill_room;
  assign refill_urgent = refill_next <= need_word;

  // Writes go first, an urgent refill next, then the candidate read
  assign refill_go  = refill_wanted & ~write_enable[refill_macro] & (refill_urgent | ~read_request);
  assign read_grant = read_request & ~|write_enable & ~refill_go;

  // ==========================================================================
  // Macro inputs
  // ==========================================================================

  logic [1:0]         sram_ce;
  logic [1:0]         sram_we;
  logic [1:0][7:0]    sram_addr;
  logic [1:0][127:0]  sram_wdata;
  logic [1:0][127:0]  sram_rdata;
  logic [1:0]         read_issued;
  logic [1:0]         read_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_ce      <= '0;
      sram_we      <= '0;
      read_issued  <= '0;
      read_capture <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        sram_ce[m]     <= write_enable[m] | read_grant | (refill_go & refill_macro == m[0]);
        sram_we[m]     <= write_enable[m];
        read_issued[m] <= ~write_enable[m] & (read_grant | (refill_go & refill_macro == m[0]));
      end
      read_capture <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_enable[m]) begin
        sram_addr[m]  <= write_row[m];
        sram_wdata[m] <= write_data[m];
      end else if (read_grant) begin
        sram_addr[m] <= read_row[m];
      end else if (refill_go) begin
        sram_addr[m] <= refill_next[8:1];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    hyx_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[m]),
      .we    (sram_we[m]),
      .addr  (sram_addr[m]),
      .wdata (sram_wdata[m]),
      .rdata (sram_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_capture[m])
        read_data[m] <= sram_rdata[m];
    end
  end

  // ==========================================================================
  // Refill pipeline and word buffer
  // ==========================================================================

  logic       refill_valid1;
  logic [8:0] refill_word1;
  logic       refill_valid2;
  logic [8:0] refill_word2;
  logic       refill_valid3;
  logic [8:0] refill_word3;

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_next   <= 10'd512;
      landed        <= 10'd512;
      refill_valid1 <= 1'b0;
      refill_valid2 <= 1'b0;
      refill_valid3 <= 1'b0;
    end else begin
      refill_valid1 <= refill_go;
      refill_valid2 <= refill_valid1;
      refill_valid3 <= refill_valid2;
      if (block_start) begin
        refill_next <= has_preceding ? 10'd192 : 10'd256;
        landed      <= has_preceding ? 10'd192 : 10'd256;
      end else begin
        if (refill_go)
          refill_next <= refill_next + 10'd1;
        if (refill_valid3)
          landed <= {1'b0, refill_word3} + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    refill_word1 <= refill_next[8:0];
    refill_word2 <= refill_word1;
    refill_word3 <= refill_word2;
    if (refill_valid3)
      buffer_data[refill_word3[SLOT_BITS-1:0]] <= read_data[refill_word3[0]];
  end

endmodule
