// Two CORDIC iterations, FIRST and FIRST + 1, as the logic of one stage
//
// The first iteration only forms its operands, so x and y stay two words and
// one or two carries each. The second rounds and shifts them without adding
// them, since rhu(a + b + c, s) is the sum of the shifted words plus a
// correction of 0 to 2 from their low bits, which enters as two one-bit
// terms. Each result is then four words and a few one-bit terms, which a row
// of 4:2 compressors and a prefix adder sum for both directions at once, and
// the sign of y from a separate carry tree selects the direction. A stage so
// holds one carry chain instead of two. The rails never overflow 26 bits, so
// every identity here is exact. With FIRST = 0 the stage also holds the
// half-plane flip.
module cpm_cordic_stage #(
  parameter int FIRST = 2
) (
  input  logic [25:0] x,
  input  logic [25:0] y,
  input  logic [15:0] z,
  output logic [25:0] x_next,
  output logic [25:0] y_next,
  output logic [15:0] z_next
);

  localparam int SECOND = FIRST + 1;

  // atan(2^-i) in 2^-16 turns
  function automatic logic [15:0] angle_step(int index);
    case (index)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  function automatic logic [15:0] turn(logic [15:0] angle, int index, logic clockwise);
    return clockwise ? angle + angle_step(index) : angle - angle_step(index);
  endfunction

  // a + b + c + d and two one-bit terms in a row of 4:2 compressors, one
  // term as the intermediate carry into bit 0 and one as the carry word's bit 0
  function automatic logic [51:0] carry_save(
    input logic [25:0] in_a,
    input logic [25:0] in_b,
    input logic [25:0] in_c,
    input logic [25:0] in_d,
    input logic        first_one,
    input logic        second_one
  );
    logic [25:0] parity;
    logic [25:0] middle;
    logic [25:0] sum;
    logic [25:0] carry;
    parity = in_a ^ in_b ^ in_c ^ in_d;
    middle = {(in_a[24:0] & in_b[24:0]) | (in_a[24:0] & in_c[24:0]) | (in_b[24:0] & in_c[24:0]), first_one};
    sum = parity ^ middle;
    carry = {(parity[24:0] & middle[24:0]) | (~parity[24:0] & in_d[24:0]), second_one};
    return {sum, carry};
  endfunction

  // Four words, the carries and the first rounding term as a sum and a carry
  // word. The flip stage has two carries and needs one more row of half adders.
  function automatic logic [51:0] rows_of(
    input logic [25:0] in_a,
    input logic [25:0] in_b,
    input logic [25:0] in_c,
    input logic [25:0] in_d,
    input logic [1:0]  carry,
    input logic        round
  );
    logic [51:0] rows;
    if (FIRST == 0) begin
      rows = carry_save(in_a, in_b, in_c, in_d, carry[0], carry[1]);
      return {rows[51:26] ^ rows[25:0], rows[50:26] & rows[24:0], round};
    end
    return carry_save(in_a, in_b, in_c, in_d, carry[0], round);
  endfunction

  // First iteration as operands, x_middle = x_a + x_b + x_carry[0] + x_carry[1] and the same for y
  logic [25:0] x_a;
  logic [25:0] x_b;
  logic [1:0]  x_carry;
  logic [25:0] y_a;
  logic [25:0] y_b;
  logic [1:0]  y_carry;
  logic [15:0] z_middle;

  if (FIRST == 0) begin : g_flip
    // With y' = (flip ? -y : y), the flip and iteration 0 give x_1 = |x| + |y|
    // and y_1 = y' - d |x|, where d is +1 exactly when y' is at least 0. Each
    // signed term stays a word and a carry (v ^ s, s). The direction is taken
    // from the sign of y' alone, which is wrong only for x < 0 and y = 0, and
    // that case is replaced at the end.
    logic flip;
    logic clockwise;

    assign flip = x[25];
    assign clockwise = !(flip ^ y[25]);

    assign x_a = x ^ {26{x[25]}};
    assign x_b = y ^ {26{y[25]}};
    assign x_carry = {y[25], x[25]};
    assign y_a = y ^ {26{flip}};
    assign y_b = x ^ {26{!y[25]}};
    assign y_carry = {!y[25], flip};
    assign z_middle = turn(z + {flip, 15'd0}, 0, clockwise);
  end else begin : g_operands
    // x +/- rhu(y, FIRST) and y -/+ rhu(x, FIRST), with the rounding bit as carry.
    // The direction comes straight from a register, so it steers the operands.
    logic              clockwise;
    logic signed [25:0] x_shifted;
    logic signed [25:0] y_shifted;

    assign clockwise = !y[25];
    assign x_shifted = signed'(x) >>> FIRST;
    assign y_shifted = signed'(y) >>> FIRST;

    assign x_a = x;
    assign x_b = y_shifted ^ {26{!clockwise}};
    assign x_carry = {1'b0, y[FIRST-1] ^ !clockwise};
    assign y_a = y;
    assign y_b = x_shifted ^ {26{clockwise}};
    assign y_carry = {1'b0, x[FIRST-1] ^ clockwise};
    assign z_middle = turn(z, FIRST, clockwise);
  end

  // Second iteration, shifted words
  logic signed [25:0] x_a_shifted;
  logic signed [25:0] x_b_shifted;
  logic signed [25:0] y_a_shifted;
  logic signed [25:0] y_b_shifted;

  assign x_a_shifted = signed'(x_a) >>> SECOND;
  assign x_b_shifted = signed'(x_b) >>> SECOND;
  assign y_a_shifted = signed'(y_a) >>> SECOND;
  assign y_b_shifted = signed'(y_b) >>> SECOND;

  // Low-bit corrections, 0 to 2 as a count of ones
  logic [SECOND+1:0] x_low;
  logic [SECOND+1:0] y_low;
  logic [1:0]        x_round;
  logic [1:0]        y_round;

  assign x_low = (SECOND+2)'(x_a[SECOND-1:0]) + (SECOND+2)'(x_b[SECOND-1:0]) + (SECOND+2)'(x_carry[0])
               + (SECOND+2)'(x_carry[1]) + (SECOND+2)'(1 << (SECOND - 1));
  assign y_low = (SECOND+2)'(y_a[SECOND-1:0]) + (SECOND+2)'(y_b[SECOND-1:0]) + (SECOND+2)'(y_carry[0])
               + (SECOND+2)'(y_carry[1]) + (SECOND+2)'(1 << (SECOND - 1));
  assign x_round = {x_low[SECOND+1], x_low[SECOND+1] | x_low[SECOND]};
  assign y_round = {y_low[SECOND+1], y_low[SECOND+1] | y_low[SECOND]};

  // Second direction, from the sign of y_middle
  logic        clockwise_second;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] y_middle;
  // verilator lint_on UNUSEDSIGNAL

  cpm_prefix_adder u_sign (
    .in_a    ({y_a[25:1] ^ y_b[25:1], y_a[0] ^ y_b[0] ^ y_carry[1]}),
    .in_b    ({y_a[24:1] & y_b[24:1], (y_a[0] & y_b[0]) | (y_a[0] & y_carry[1]) | (y_b[0] & y_carry[1]), 1'b0}),
    .carry_in(y_carry[0]),
    .sum     (y_middle)
  );

  assign clockwise_second = !y_middle[25];

  // Clockwise, x + rhu(y) and y - rhu(x)
  // A subtracted rounding term r enters as 1 - r, which pays for the two's
  // complement of both subtracted words.
  logic [51:0] x_clockwise_rows;
  logic [51:0] y_clockwise_rows;
  logic [25:0] x_clockwise;
  logic [25:0] y_clockwise;

  assign x_clockwise_rows = rows_of(x_a, x_b, y_a_shifted, y_b_shifted, x_carry, y_round[0]);
  assign y_clockwise_rows = rows_of(y_a, ~x_a_shifted, ~x_b_shifted, y_b, y_carry, !x_round[0]);

  cpm_prefix_adder u_x_clockwise (
    .in_a    (x_clockwise_rows[51:26]),
    .in_b    (x_clockwise_rows[25:0]),
    .carry_in(y_round[1]),
    .sum     (x_clockwise)
  );

  cpm_prefix_adder u_y_clockwise (
    .in_a    (y_clockwise_rows[51:26]),
    .in_b    (y_clockwise_rows[25:0]),
    .carry_in(!x_round[1]),
    .sum     (y_clockwise)
  );

  // Counterclockwise, x - rhu(y) and y + rhu(x)
  logic [51:0] x_counter_rows;
  logic [51:0] y_counter_rows;
  logic [25:0] x_counter;
  logic [25:0] y_counter;

  assign x_counter_rows = rows_of(x_a, x_b, ~y_a_shifted, ~y_b_shifted, x_carry, !y_round[0]);
  assign y_counter_rows = rows_of(y_a, x_a_shifted, x_b_shifted, y_b, y_carry, x_round[0]);

  cpm_prefix_adder u_x_counter (
    .in_a    (x_counter_rows[51:26]),
    .in_b    (x_counter_rows[25:0]),
    .carry_in(!y_round[1]),
    .sum     (x_counter)
  );

  cpm_prefix_adder u_y_counter (
    .in_a    (y_counter_rows[51:26]),
    .in_b    (y_counter_rows[25:0]),
    .carry_in(x_round[1]),
    .sum     (y_counter)
  );

  // Results
  if (FIRST == 0) begin : g_axis
    // For x < 0 and y = 0 iterations 0 and 1 give x_2 = w + floor(w / 2) and
    // y_2 = -floor(w / 2) with w = -x, and z_2 = 32768 + 8192 - 4836. We form
    // them straight from x, beside the main path, and select them last.
    logic        negative_axis;
    logic [25:0] x_axis_sum;
    logic [25:0] x_axis_carry;
    logic [25:0] x_axis;
    logic [25:0] y_axis;
    logic signed [25:0] x_half;

    assign negative_axis = x[25] && y == 26'd0;
    assign x_half = signed'(~x) >>> 1;
    assign x_axis_sum = ~x ^ x_half;
    assign x_axis_carry = {~x[24:0] & x_half[24:0], 1'b1};

    cpm_prefix_adder u_x_axis (
      .in_a    (x_axis_sum),
      .in_b    (x_axis_carry),
      .carry_in(x[0] == 1'b0),
      .sum     (x_axis)
    );

    cpm_prefix_adder u_y_axis (
      .in_a    (~x_half),
      .in_b    (26'd0),
      .carry_in(x[0]),
      .sum     (y_axis)
    );

    assign x_next = negative_axis ? x_axis : clockwise_second ? x_clockwise : x_counter;
    assign y_next = negative_axis ? y_axis : clockwise_second ? y_clockwise : y_counter;
    assign z_next = negative_axis ? turn(turn(16'd32768, 0, 1'b1), 1, 1'b0) : turn(z_middle, SECOND, clockwise_second);
  end else begin : g_rotate
    assign x_next = clockwise_second ? x_clockwise : x_counter;
    assign y_next = clockwise_second ? y_clockwise : y_counter;
    assign z_next = turn(z_middle, SECOND, clockwise_second);
  end

endmodule
