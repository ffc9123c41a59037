// Two CORDIC iterations, FIRST and FIRST + 1, as the logic of one stage
//
// The first iteration only forms its operands, and the second rounds and
// shifts them without adding them, since rhu(a + b + c, s) is the sum of the
// shifted words and a correction of 0 to 2 from their low bits. A row of 4:2
// compressors and one prefix adder per rail and direction then finish both
// iterations, and the sign of y from its own carry tree selects the
// direction. Only the bits that can change are added, as y comes in with
// 27 - FIRST significant bits and leaves with 25 - FIRST, and both increments
// of x stay below bit LOW.
module cpm_cordic_stage #(
  parameter int FIRST = 4
) (
  input  logic [25:0]       x,
  input  logic [25:0]       y,
  input  logic [15:0]       z,
  output logic [24:0]       x_next,
  output logic [24-FIRST:0] y_next,
  output logic [15:0]       z_next
);

  localparam int SECOND = FIRST + 1;
  localparam int MIDDLE = 26 - FIRST;
  localparam int OUTPUT = 25 - FIRST;
  localparam int LOW = 27 - 2 * FIRST;

  // atan(2^-i) in 2^-16 turns
  function automatic logic [15:0] angle_step(int index);
    case (index)
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      default: return 16'd20;
    endcase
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

  // First iteration as operands, x_middle = x_a + x_b + x_carry and the same for y.
  // The direction comes straight from a register, so it steers the operands.
  logic               clockwise;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic signed [25:0] x_a;
  logic signed [25:0] x_b;
  logic               x_carry;
  logic signed [25:0] y_a;
  logic signed [25:0] y_b;
  logic               y_carry;

  // Keep each shift in its own signed statement, an unsigned operand in the
  // same expression would turn it into a logical shift.
  assign clockwise = !y[25];
  assign x_shifted = signed'({1'b0, x[24:0]}) >>> FIRST;
  assign y_shifted = signed'(y) >>> FIRST;

  assign x_a = signed'({1'b0, x[24:0]});
  assign x_b = y_shifted ^ {26{!clockwise}};
  assign x_carry = y[FIRST-1] ^ !clockwise;
  assign y_a = signed'(y);
  assign y_b = x_shifted ^ {26{clockwise}};
  assign y_carry = x[FIRST-1] ^ clockwise;

  // Second iteration, shifted words
  logic signed [25:0] x_a_shifted;
  logic signed [25:0] x_b_shifted;
  logic signed [25:0] y_a_shifted;
  logic signed [25:0] y_b_shifted;

  assign x_a_shifted = x_a >>> SECOND;
  assign x_b_shifted = x_b >>> SECOND;
  assign y_a_shifted = y_a >>> SECOND;
  assign y_b_shifted = y_b >>> SECOND;

  // Low-bit corrections, 0 to 2 as a count of ones
  logic [SECOND+1:0] x_low;
  logic [SECOND+1:0] y_low;
  logic [1:0]        x_round;
  logic [1:0]        y_round;

  assign x_low = (SECOND+2)'(x_a[SECOND-1:0]) + (SECOND+2)'(x_b[SECOND-1:0]) + (SECOND+2)'(x_carry)
               + (SECOND+2)'(1 << (SECOND - 1));
  assign y_low = (SECOND+2)'(y_a[SECOND-1:0]) + (SECOND+2)'(y_b[SECOND-1:0]) + (SECOND+2)'(y_carry)
               + (SECOND+2)'(1 << (SECOND - 1));
  assign x_round = {x_low[SECOND+1], x_low[SECOND+1] | x_low[SECOND]};
  assign y_round = {y_low[SECOND+1], y_low[SECOND+1] | y_low[SECOND]};

  // Second direction, from the sign of y_middle
  logic              clockwise_second;
  // verilator lint_off UNUSEDSIGNAL
  logic [MIDDLE-1:0] y_middle;
  // verilator lint_on UNUSEDSIGNAL

  cpm_prefix_adder #(
    .WIDTH(MIDDLE)
  ) u_sign (
    .in_a    (y_a[MIDDLE-1:0]),
    .in_b    (y_b[MIDDLE-1:0]),
    .carry_in(y_carry),
    .sum     (y_middle)
  );

  assign clockwise_second = !y_middle[MIDDLE-1];

  // x rail
  //
  // The compressors take only the bits of x below LOW. Above it the four
  // words are 0, 0 and the sign of y and its inverse, which leaves a sum word
  // of ones and a carry word of zeros, apart from the carry m out of bit
  // LOW - 1, which comes straight from x[LOW - 1] and the sign of y. Together
  // they add (m - 1) 2^LOW, which we fold into the upper bits of x before
  // they join the adder, so the rows stay LOW bits wide. A subtracted
  // rounding term r enters as 1 - r, which pays for the two's complement of
  // both subtracted words.
  // verilator lint_off UNUSEDSIGNAL
  logic [51:0]     x_clockwise_rows;
  logic [51:0]     x_counter_rows;
  // verilator lint_on UNUSEDSIGNAL
  logic [24-LOW:0] x_high;
  logic [24-LOW:0] x_high_less;
  logic [24:0]     x_clockwise;
  logic [24:0]     x_counter;

  assign x_clockwise_rows = carry_save(26'(x[LOW-1:0]), x_b, y_a_shifted, y_b_shifted, x_carry, y_round[0]);
  assign x_counter_rows = carry_save(26'(x[LOW-1:0]), x_b, ~y_a_shifted, ~y_b_shifted, x_carry, !y_round[0]);
  assign x_high = x[24:LOW];
  assign x_high_less = x_high - 1'b1;

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_clockwise (
    .in_a    ({x[LOW-1] && !clockwise ? x_high : x_high_less, x_clockwise_rows[26+:LOW]}),
    .in_b    (25'(x_clockwise_rows[0+:LOW+1])),
    .carry_in(y_round[1]),
    .sum     (x_clockwise)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_counter (
    .in_a    ({x[LOW-1] && clockwise ? x_high : x_high_less, x_counter_rows[26+:LOW]}),
    .in_b    (25'(x_counter_rows[0+:LOW+1])),
    .carry_in(!y_round[1]),
    .sum     (x_counter)
  );

  // y rail, low bits only
  // verilator lint_off UNUSEDSIGNAL
  logic [51:0]       y_clockwise_rows;
  logic [51:0]       y_counter_rows;
  // verilator lint_on UNUSEDSIGNAL
  logic [OUTPUT-1:0] y_clockwise;
  logic [OUTPUT-1:0] y_counter;

  assign y_clockwise_rows = carry_save(y_a, ~x_a_shifted, ~x_b_shifted, y_b, y_carry, !x_round[0]);
  assign y_counter_rows = carry_save(y_a, x_a_shifted, x_b_shifted, y_b, y_carry, x_round[0]);

  cpm_prefix_adder #(
    .WIDTH(OUTPUT)
  ) u_y_clockwise (
    .in_a    (y_clockwise_rows[26+:OUTPUT]),
    .in_b    (y_clockwise_rows[0+:OUTPUT]),
    .carry_in(!x_round[1]),
    .sum     (y_clockwise)
  );

  cpm_prefix_adder #(
    .WIDTH(OUTPUT)
  ) u_y_counter (
    .in_a    (y_counter_rows[26+:OUTPUT]),
    .in_b    (y_counter_rows[0+:OUTPUT]),
    .carry_in(x_round[1]),
    .sum     (y_counter)
  );

  assign x_next = clockwise_second ? x_clockwise : x_counter;
  assign y_next = clockwise_second ? y_clockwise : y_counter;

  // Angle
  logic [15:0] z_turn;

  always_comb begin
    case ({clockwise, clockwise_second})
      2'b11: z_turn = angle_step(FIRST) + angle_step(SECOND);
      2'b10: z_turn = angle_step(FIRST) - angle_step(SECOND);
      2'b01: z_turn = angle_step(SECOND) - angle_step(FIRST);
      default: z_turn = -(angle_step(FIRST) + angle_step(SECOND));
    endcase
  end

  cpm_prefix_adder #(
    .WIDTH(16)
  ) u_z (
    .in_a    (z),
    .in_b    (z_turn),
    .carry_in(1'b0),
    .sum     (z_next)
  );

endmodule
