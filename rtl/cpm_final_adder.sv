// Final carry-propagate adder of a multiplier, shaped to its arrival profile
//
// We add the two carry-save words in three regions, after "Optimal Final
// Carry Propagate Adder Design for Parallel Multipliers" (sections IV and V).
// The low bits settle early and one after another, so a ripple carry keeps up
// with them. The middle bits settle last and together, and go through
// carry-select blocks that grow by one bit per block (square-root sizing),
// where a binary-to-excess-1 converter (BEC) gives the sum for a carry-in of
// one. The top bits settle early again and use one lookahead block with its
// own converter, selected by the carry out of the middle region.
module cpm_final_adder #(
  parameter int WIDTH = 26,
  parameter int RIPPLE_WIDTH = 4,
  parameter int LOOKAHEAD_WIDTH = 4,
  parameter int FIRST_BLOCK = 3
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum
);

  localparam int SELECT_START = RIPPLE_WIDTH;
  localparam int LOOKAHEAD_START = WIDTH - LOOKAHEAD_WIDTH;

  // Block k of the middle region starts here, the last block takes the rest
  function automatic int block_start(input int index);
    int position;
    position = SELECT_START;
    for (int k = 0; k < index; k++) begin
      position = position + FIRST_BLOCK + k;
    end
    if (position > LOOKAHEAD_START) begin
      position = LOOKAHEAD_START;
    end
    return position;
  endfunction

  function automatic int block_count();
    int count;
    count = 0;
    while (block_start(count) < LOOKAHEAD_START) begin
      count = count + 1;
    end
    return count;
  endfunction

  localparam int BLOCKS = block_count();

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [BLOCKS:0]  block_carry;

  assign generate_bit = in_a & in_b;
  assign propagate_bit = in_a ^ in_b;

  // Region 1, ripple carry
  logic [RIPPLE_WIDTH:0] ripple_carry;

  assign ripple_carry[0] = 1'b0;

  for (genvar k = 0; k < RIPPLE_WIDTH; k++) begin : g_ripple
    assign ripple_carry[k + 1] = generate_bit[k] | (propagate_bit[k] & ripple_carry[k]);
  end

  assign sum[RIPPLE_WIDTH-1:0] = propagate_bit[RIPPLE_WIDTH-1:0] ^ ripple_carry[RIPPLE_WIDTH-1:0];
  assign block_carry[0] = ripple_carry[RIPPLE_WIDTH];

  // Region 2, carry select with BEC
  for (genvar j = 0; j < BLOCKS; j++) begin : g_select
    localparam int START = block_start(j);
    localparam int SIZE = block_start(j + 1) - START;

    logic [SIZE:0]   carry;
    logic [SIZE:0]   ones_below;
    logic [SIZE-1:0] sum_zero;

    assign carry[0] = 1'b0;
    assign ones_below[0] = 1'b1;

    for (genvar k = 0; k < SIZE; k++) begin : g_bit
      assign carry[k + 1] = generate_bit[START + k] | (propagate_bit[START + k] & carry[k]);
      assign sum_zero[k] = propagate_bit[START + k] ^ carry[k];
      assign ones_below[k + 1] = ones_below[k] & sum_zero[k];
    end

    assign sum[START +: SIZE] = block_carry[j] ? (sum_zero ^ ones_below[SIZE-1:0]) : sum_zero;
    assign block_carry[j + 1] = carry[SIZE] | (block_carry[j] & ones_below[SIZE]);
  end

  // Region 3, lookahead with BEC
  logic [LOOKAHEAD_WIDTH-1:0] lookahead_carry;
  logic [LOOKAHEAD_WIDTH-1:0] top_zero;
  logic [LOOKAHEAD_WIDTH-1:0] top_ones;

  // Each carry is an OR of generate terms, each masked by the propagates above it
  for (genvar k = 0; k < LOOKAHEAD_WIDTH; k++) begin : g_lookahead
    logic [k:0] term;

    assign term[0] = 1'b0;

    for (genvar j = 0; j < k; j++) begin : g_term
      // The select starts at the generating bit, whose own propagate is masked
      localparam logic [LOOKAHEAD_WIDTH-1:0] GENERATE_POSITION = 1;

      assign term[j + 1] = generate_bit[LOOKAHEAD_START + j] & (&(propagate_bit[LOOKAHEAD_START + j +: k - j] | GENERATE_POSITION[k-j-1:0]));
    end

    assign lookahead_carry[k] = |term;
  end

  assign top_zero = propagate_bit[WIDTH-1:LOOKAHEAD_START] ^ lookahead_carry;
  assign top_ones[0] = 1'b1;

  for (genvar k = 1; k < LOOKAHEAD_WIDTH; k++) begin : g_ones
    assign top_ones[k] = top_ones[k - 1] & top_zero[k - 1];
  end

  assign sum[WIDTH-1:LOOKAHEAD_START] = block_carry[BLOCKS] ? (top_zero ^ top_ones) : top_zero;

endmodule
