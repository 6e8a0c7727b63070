// ============================================================================
// hyx_lane_hash.sv
// Prefix hash, position table and candidate queue
// ============================================================================

module hyx_lane_hash #(
  parameter int SLOTS      = 4,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      block_start,
  input  logic                      has_preceding,
  input  logic                      parse_done,
  output logic                      clear_busy,

  input  logic [SLOTS-1:0][127:0]   buffer_data,
  input  logic [9:0]                landed,
  output logic [13:0]               hash_address,
  output logic [9:0]                hash_need,

  output logic                      head_valid,
  output logic                      head_candidate_valid,
  output logic [12:0]               head_candidate,
  output logic [7:0]                head_row0,
  input  logic                      head_pop
);

  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);

  // ==========================================================================
  // Position entry
  // ==========================================================================

  logic [13:0]          address;
  logic                 lookup;
  logic                 parse;
  logic                 bytes_ready;
  logic                 credit;
  logic                 enter;
  logic [FIFO_BITS:0]   reserved;
  logic [8:0]           last_word;

  assign hash_address = address;
  assign lookup       = address <= 14'd8188;
  assign parse        = address[12];
  assign last_word    = 9'((address + 14'd3) >> 4);
  assign bytes_ready  = ~lookup | ({1'b0, last_word} < landed);
  assign hash_need    = lookup ? {1'b0, last_word} : 10'd0;
  assign credit       = ~parse | (reserved < FIFO_DEPTH[FIFO_BITS:0]);
  assign enter        = ~address[13] & ~clear_busy & bytes_ready & credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      address  <= 14'd8192;
      reserved <= '0;
    end else begin
      if (block_start)
        address <= has_preceding ? 14'd3072 : 14'd4096;
      else if (enter)
        address <= address + 14'd1;
      reserved <= reserved + {{FIFO_BITS{1'b0}}, enter & parse} - {{FIFO_BITS{1'b0}}, head_pop};
    end
  end

  // Prefix bytes from the two buffer words under the address
  logic [SLOT_BITS-1:0] low_slot;
  logic [SLOT_BITS-1:0] high_slot;
  logic [255:0]         word_pair;
  logic [31:0]          prefix_bytes;

  assign low_slot     = address[SLOT_BITS+3:4];
  assign high_slot    = low_slot + 1'b1;
  assign word_pair    = {buffer_data[high_slot], buffer_data[low_slot]};
  assign prefix_bytes = 32'(word_pair >> {address[3:0], 3'b000});

  // ==========================================================================
  // Hash pipeline
  // ==========================================================================

  logic        valid0;
  logic        lookup0;
  logic        parse0;
  logic [12:0] address0;
  logic [31:0] value0;

  always_ff @(posedge clk) begin
    if (reset)
      valid0 <= 1'b0;
    else
      valid0 <= enter;
    lookup0  <= lookup;
    parse0   <= parse;
    address0 <= address[12:0];
    value0   <= prefix_bytes;
  end

  // 0x9E3779B1 in non-adjacent form is 2^31 + 2^29 - 2^25 + 2^22 - 2^19 -
  // 2^15 - 2^11 + 2^9 - 2^6 - 2^4 + 1. Each subtracted term is added
  // inverted, and the six carries in are the constant 6.
  logic [11:0][31:0] terms;
  logic [31:0]       sum_l1 [4];
  logic [31:0]       carry_l1 [4];
  logic [31:0]       sum_l2 [2];
  logic [31:0]       carry_l2 [2];
  logic [31:0]       sum_l3 [2];
  logic [31:0]       carry_l3 [2];
  logic [31:0]       sum_l4;
  logic [31:0]       carry_l4;
  logic [31:0]       sum_l5;
  logic [31:0]       carry_l5;

  assign terms[0]  = value0;
  assign terms[1]  = value0 << 9;
  assign terms[2]  = value0 << 22;
  assign terms[3]  = value0 << 29;
  assign terms[4]  = value0 << 31;
  assign terms[5]  = ~(value0 << 4);
  assign terms[6]  = ~(value0 << 6);
  assign terms[7]  = ~(value0 << 11);
  assign terms[8]  = ~(value0 << 15);
  assign terms[9]  = ~(value0 << 19);
  assign terms[10] = ~(value0 << 25);
  assign terms[11] = 32'd6;

  // Carry-save tree, twelve terms to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_l1[i]   = terms[3*i] ^ terms[3*i+1] ^ terms[3*i+2];
      carry_l1[i] = ((terms[3*i] & terms[3*i+1]) | (terms[3*i] & terms[3*i+2]) | (terms[3*i+1] & terms[3*i+2])) << 1;
    end
    sum_l2[0]   = sum_l1[0] ^ carry_l1[0] ^ sum_l1[1];
    carry_l2[0] = ((sum_l1[0] & carry_l1[0]) | (sum_l1[0] & sum_l1[1]) | (carry_l1[0] & sum_l1[1])) << 1;
    sum_l2[1]   = carry_l1[1] ^ sum_l1[2] ^ carry_l1[2];
    carry_l2[1] = ((carry_l1[1] & sum_l1[2]) | (carry_l1[1] & carry_l1[2]) | (sum_l1[2] & carry_l1[2])) << 1;
    sum_l3[0]   = sum_l2[0] ^ carry_l2[0] ^ sum_l2[1];
    carry_l3[0] = ((sum_l2[0] & carry_l2[0]) | (sum_l2[0] & sum_l2[1]) | (carry_l2[0] & sum_l2[1])) << 1;
    sum_l3[1]   = carry_l2[1] ^ sum_l1[3] ^ carry_l1[3];
    carry_l3[1] = ((carry_l2[1] & sum_l1[3]) | (carry_l2[1] & carry_l1[3]) | (sum_l1[3] & carry_l1[3])) << 1;
    sum_l4      = sum_l3[0] ^ carry_l3[0] ^ sum_l3[1];
    carry_l4    = ((sum_l3[0] & carry_l3[0]) | (sum_l3[0] & sum_l3[1]) | (carry_l3[0] & sum_l3[1])) << 1;
    sum_l5      = sum_l4 ^ carry_l4 ^ carry_l3[1];
    carry_l5    = ((sum_l4 & carry_l4) | (sum_l4 & carry_l3[1]) | (carry_l4 & carry_l3[1])) << 1;
  end

  logic        valid1;
  logic        lookup1;
  logic        parse1;
  logic [12:0] address1;
  logic [31:0] sum1;
  logic [31:0] carry1;

  always_ff @(posedge clk) begin
    if (reset)
      valid1 <= 1'b0;
    else
      valid1 <= valid0;
    lookup1  <= lookup0;
    parse1   <= parse0;
    address1 <= address0;
    sum1     <= sum_l5;
    carry1   <= carry_l5;
  end

  logic [9:0]  entry;

  assign entry = 10'((sum1 + carry1) >> 22);

  // ==========================================================================
  // Table access
  // ==========================================================================

  // The lookup and the insert of one position go out in the same cycle, and
  // the macro returns the old word for it. Every earlier insert has landed
  // by then, so no bypass is needed.
  logic [1:0]  table_ren;
  logic [6:0]  table_raddr;
  logic [1:0]  table_wen;
  logic [6:0]  table_waddr;
  logic [15:0] table_wfield;
  logic [3:0]  table_wmask;
  logic [6:0]  clear_row;

  logic        valid2;
  logic        lookup2;
  logic        parse2;
  logic        macro2;
  logic [1:0]  field2;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ren  <= '0;
      table_wen  <= '0;
      clear_busy <= 1'b1;
      clear_row  <= '0;
      valid2     <= 1'b0;
    end else begin
      valid2 <= valid1;
      if (clear_busy) begin
        table_ren <= '0;
        table_wen <= 2'b11;
        clear_row <= clear_row + 7'd1;
        if (clear_row == 7'd127)
          clear_busy <= 1'b0;
      end else begin
        table_ren <= {2{valid1 & lookup1}} & {entry[9], ~entry[9]};
        table_wen <= {2{valid1 & lookup1}} & {entry[9], ~entry[9]};
        if (parse_done)
          clear_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_busy) begin
      table_waddr  <= clear_row;
      table_wfield <= '0;
      table_wmask  <= 4'b1111;
    end else begin
      table_waddr  <= entry[8:2];
      table_wfield <= {3'b100, address1};
      table_wmask  <= 4'b0001 << entry[1:0];
    end
    table_raddr <= entry[8:2];
    lookup2     <= lookup1;
    parse2      <= parse1;
    macro2      <= entry[9];
    field2      <= entry[1:0];
  end

  logic [63:0]      table_wdata;
  logic [63:0]      table_wmask_bits;
  logic [1:0][63:0] table_rdata;

  assign table_wdata = {4{table_wfield}};
  assign table_wmask_bits = {{16{table_wmask[3]}}, {16{table_wmask[2]}}, {16{table_wmask[1]}}, {16{table_wmask[0]}}};

  for (genvar m = 0; m < 2; m++) begin : g_table
    hyx_sram_128x64_1r1w u_sram (
      .clk   (clk),
      .ren   (table_ren[m]),
      .raddr (table_raddr),
      .rdata (table_rdata[m]),
      .wen   (table_wen[m]),
      .waddr (table_waddr),
      .wdata (table_wdata),
      .wmask (table_wmask_bits)
    );
  end

  logic        valid3;
  logic        lookup3;
  logic        parse3;
  logic        macro3;
  logic [1:0]  field3;

  always_ff @(posedge clk) begin
    if (reset)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
    lookup3 <= lookup2;
    parse3  <= parse2;
    macro3  <= macro2;
    field3  <= field2;
  end

  logic        valid4;
  logic        lookup4;
  logic        parse4;
  logic [1:0]  field4;
  logic [63:0] row4;

  always_ff @(posedge clk) begin
    if (reset)
      valid4 <= 1'b0;
    else
      valid4 <= valid3;
    lookup4 <= lookup3;
    parse4  <= parse3;
    field4  <= field3;
    if (valid3 && lookup3)
      row4 <= table_rdata[macro3];
  end

  // ==========================================================================
  // Candidate queue
  // ==========================================================================

  logic        push;
  logic        push_valid;
  logic [12:0] push_candidate;
  logic [7:0]  push_row0;

  assign push           = valid4 & parse4;
  assign push_valid     = lookup4 & row4[16*field4 + 15];
  assign push_candidate = row4[16*field4 +: 13];
  assign push_row0      = push_candidate[12:5] + {7'd0, push_candidate[4]};

  // The head sits in a register of its own so that the issue logic starts
  // from flops rather than from the queue's read multiplexer.
  logic [FIFO_DEPTH-1:0]        fifo_candidate_valid;
  logic [FIFO_DEPTH-1:0][12:0]  fifo_candidate;
  logic [FIFO_DEPTH-1:0][7:0]   fifo_row0;
  logic [FIFO_BITS-1:0]         write_pointer;
  logic [FIFO_BITS-1:0]         read_pointer;
  logic [FIFO_BITS:0]           fifo_count;
  logic                         head_free;
  logic                         head_from_queue;
  logic                         head_from_push;
  logic                         queue_push;

  assign head_free       = ~head_valid | head_pop;
  assign head_from_queue = head_free & (fifo_count != '0);
  assign head_from_push  = head_free & (fifo_count == '0) & push;
  assign queue_push      = push & ~head_from_push;

  always_ff @(posedge clk) begin
    if (reset || block_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (queue_push)
        write_pointer <= write_pointer + 1'b1;
      if (head_from_queue)
        read_pointer <= read_pointer + 1'b1;
      fifo_count <= fifo_count + {{FIFO_BITS{1'b0}}, queue_push} - {{FIFO_BITS{1'b0}}, head_from_queue};
      if (head_free)
        head_valid <= head_from_queue | head_from_push;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      fifo_candidate_valid[write_pointer] <= push_valid;
      fifo_candidate[write_pointer]       <= push_candidate;
      fifo_row0[write_pointer]            <= push_row0;
    end
    if (head_from_queue) begin
      head_candidate_valid <= fifo_candidate_valid[read_pointer];
      head_candidate       <= fifo_candidate[read_pointer];
      head_row0            <= fifo_row0[read_pointer];
    end else if (head_from_push) begin
      head_candidate_valid <= push_valid;
      head_candidate       <= push_candidate;
      head_row0            <= push_row0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && fifo_count == FIFO_DEPTH[FIFO_BITS:0]));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
