// ============================================================================
// hyx_blockbuf.sv
// Block buffer on two interleaved 256x256 macros
// ============================================================================

module hyx_blockbuf (
  input  logic             clk,
  input  logic             rst,

  // Write port, 32-byte word
  input  logic             write,
  input  logic [8:0]       write_word,
  input  logic [255:0]     write_data,

  // Read port, words read_word and read_word + 1
  input  logic             read,
  input  logic [8:0]       read_word,
  output logic             read_grant,
  output logic [255:0]     read_low,
  output logic [255:0]     read_high
);

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  logic [1:0] cmd_ce;
  logic       cmd_we;
  logic [7:0] cmd_addr [2];
  logic       cmd_swap;

  assign read_grant = read && !write;

  // Writes have priority over reads
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ce <= 2'b00;
      cmd_we <= 1'b0;
    end else if (write) begin
      cmd_ce <= write_word[0] ? 2'b10 : 2'b01;
      cmd_we <= 1'b1;
    end else begin
      cmd_ce <= {2{read}};
      cmd_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      cmd_addr[0] <= write_word[8:1];
      cmd_addr[1] <= write_word[8:1];
    end else if (read_word[0]) begin
      cmd_addr[0] <= read_word[8:1] + 8'd1;
      cmd_addr[1] <= read_word[8:1];
    end else begin
      cmd_addr[0] <= read_word[8:1];
      cmd_addr[1] <= read_word[8:1];
    end
    cmd_swap <= read_word[0];
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [255:0] macro_data [2];

  hyx_sram_256x256 u_even (
    .clk   (clk),
    .ce    (cmd_ce[0]),
    .we    (cmd_we),
    .addr  (cmd_addr[0]),
    .wdata (write_data),
    .rdata (macro_data[0])
  );

  hyx_sram_256x256 u_odd (
    .clk   (clk),
    .ce    (cmd_ce[1]),
    .we    (cmd_we),
    .addr  (cmd_addr[1]),
    .wdata (write_data),
    .rdata (macro_data[1])
  );

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------

  logic         access_swap;
  logic [255:0] data_even;
  logic [255:0] data_odd;
  logic         data_swap;

  // Read data is valid three cycles after the grant
  always_ff @(posedge clk) begin
    access_swap <= cmd_swap;
    data_swap   <= access_swap;
    data_even   <= macro_data[0];
    data_odd    <= macro_data[1];
  end

  assign read_low  = data_swap ? data_odd : data_even;
  assign read_high = data_swap ? data_even : data_odd;

endmodule
