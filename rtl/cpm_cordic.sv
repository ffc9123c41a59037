// Iterated vectoring CORDIC for one line phasor
//
// We turn the vector (in_x, in_y) onto the positive x axis and accumulate the
// angle turned, so phase ends up as the vector's angle in 2^-16 turns. One
// register set and one shared step apply two iterations per edge, the flip
// and iterations 0 and 1 on the inputs at load, then 2 and 3 for step[0] up
// to 10 and 11 for step[4]. The step forms the second iteration's rounded
// shifts from the first one's operands, so each rail and direction is one row
// of 4:2 compressors and one adder, and the second direction only selects.
module cpm_cordic (
  input  logic        clk,
  input  logic        load_next,
  input  logic [4:0]  step_next,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
  input  logic        in_clockwise,
  output logic [15:0] phase
);

  // atan(2^-i) in 2^-16 turns
  function automatic logic [15:0] angle_step(int index);
    case (index)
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

  // y shifted on its own, where the shift stays arithmetic
  function automatic logic [24:0] shift_signed(logic signed [24:0] value, int amount);
    return value >>> amount;
  endfunction

  // a + b + c + d and a one-bit term in a row of 4:2 compressors, the term
  // as the intermediate carry into bit 0. The carry word is returned without
  // its bit 0, which stays free.
  function automatic logic [48:0] carry_save(
    input logic [24:0] in_a,
    input logic [24:0] in_b,
    input logic [24:0] in_c,
    input logic [24:0] in_d,
    input logic        first_one
  );
    logic [24:0] parity;
    logic [24:0] middle;
    logic [24:0] sum;
    logic [24:1] carry;
    parity = in_a ^ in_b ^ in_c ^ in_d;
    middle = {(in_a[23:0] & in_b[23:0]) | (in_a[23:0] & in_c[23:0]) | (in_b[23:0] & in_c[23:0]), first_one};
    sum = parity ^ middle;
    carry = (parity[23:0] & middle[23:0]) | (~parity[23:0] & in_d[23:0]);
    return {sum, carry};
  endfunction

  // a + b + first + second, b without its bit 0. Both one-bit terms arrive
  // late, so they are added in bit 0 after the words and their carry into
  // bit 1 is applied after the prefix tree.
  function automatic logic [24:0] late_sum(
    input logic [24:0] in_a,
    input logic [24:1] in_b,
    input logic        first,
    input logic        second
  );
    logic [24:1] half;
    logic [24:1] carry_generate;
    logic [24:1] carry_propagate;
    logic        carry;
    half = in_a[24:1] ^ in_b[24:1];
    carry_generate = in_a[24:1] & in_b[24:1];
    carry_propagate = half;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int position = 24; position >= span + 1; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - span];
      end
    end
    carry = (in_a[0] & first) | (in_a[0] & second) | (first & second);
    return {half ^ {carry_generate[23:1] | (carry_propagate[23:1] & {23{carry}}), carry}, in_a[0] ^ first ^ second};
  endfunction

  // Local step select and directions
  // The select bits drive every shift multiplexer, so each CORDIC keeps its
  // own copy one edge after the reduction's event bits. The first direction
  // is registered as well, off at load, so that it drives the operands
  // straight from a flop.
  logic       load;
  logic [4:0] step;
  logic       clockwise;
  logic       counter;

  // x stays below 2^25 and never negative, and y fits 25 bits from iteration 1 on
  logic [24:0]        x_rail;
  logic signed [24:0] y_rail;

  // Load operands, the flip and iterations 0 and 1
  //
  // The flip and iteration 0 give x_1 and y_1 as one of x + y, x - y, y - x
  // and -x - y, so each is two words and a carry (y - x = y + ~x + 1). We
  // write -x - y as a half-adder row of ~x, ~y and 1 plus a carry, because
  // ~x + ~y + 2 would need a second carry. Iteration 1 then runs as a step
  // with shift 1 on these words.
  typedef logic signed [24:0] word_t;

  word_t x_input;
  word_t y_input;
  logic  flip;
  logic  clockwise_0;
  word_t negative_sum;
  word_t negative_carry;
  word_t x_load_first;
  word_t x_load_second;
  logic  x_load_carry;
  word_t y_load_first;
  word_t y_load_second;
  logic  y_load_carry;

  assign x_input = 25'(signed'(in_x));
  assign y_input = 25'(signed'(in_y));
  assign flip = in_x[23];
  assign clockwise_0 = in_clockwise;

  assign negative_sum = x_input ^ y_input ^ 25'sd1;
  assign negative_carry = {~x_input[23:1] & ~y_input[23:1], ~x_input[0] | ~y_input[0], 1'b0};

  // x_1 is x + (y or ~y) unless flipped, then ~x + y + 1 or -x - y, and y_1
  // is y + (~x or x) unless flipped, then ~y + x + 1 or -x - y.
  logic x_negative_sum;
  logic y_negative_sum;

  assign x_negative_sum = flip && clockwise_0;
  assign y_negative_sum = flip && !clockwise_0;

  assign x_load_first = x_negative_sum ? negative_sum : x_input ^ {25{flip}};
  assign x_load_second = x_negative_sum ? negative_carry : y_input ^ {25{flip ^ !clockwise_0}};
  assign x_load_carry = flip || !clockwise_0;
  assign y_load_first = y_negative_sum ? negative_sum : y_input ^ {25{flip}};
  assign y_load_second = y_negative_sum ? negative_carry : x_input ^ {25{clockwise_0 && !flip}};
  assign y_load_carry = flip || clockwise_0;

  // 32768 for the flip, then -/+ atan[0]
  logic [15:0] z_load;

  always_comb begin
    case ({flip, clockwise_0})
      2'b00: z_load = -16'd8192;
      2'b01: z_load = 16'd8192;
      2'b10: z_load = 16'd32768 - 16'd8192;
      default: z_load = 16'd32768 + 16'd8192;
    endcase
  end

  // Shifted rails
  // The first iteration shifts by i (2 to 10), the second by j = i + 1, and
  // the second's rounded shift of the first's own shifted word needs i + j.
  // At load the same multiplexers take the input words, whose second shift
  // is 1, and the directions are off.
  logic [24:0] x_first;
  logic [24:0] x_second;
  logic [24:0] x_both;
  logic [24:0] y_first;
  logic [24:0] y_second;
  logic [24:0] y_both;
  logic        x_round;
  logic        y_round;

  always_comb begin
    x_first = y_load_second & {25{load}};
    x_second = 25'(x_load_first >>> 1) & {25{load}};
    x_both = 25'(y_load_second >>> 1) & {25{load}};
    y_first = x_load_second & {25{load}};
    y_second = 25'(y_load_first >>> 1) & {25{load}};
    y_both = 25'(x_load_second >>> 1) & {25{load}};
    x_round = y_load_carry & load;
    y_round = x_load_carry & load;
    for (int k = 0; k < 5; k++) begin
      x_first = x_first | ((x_rail >> (2 * k + 2)) & {25{step[k]}});
      x_second = x_second | ((x_rail >> (2 * k + 3)) & {25{step[k]}});
      x_both = x_both | ((x_rail >> (4 * k + 5)) & {25{step[k]}});
      y_first = y_first | (shift_signed(y_rail, 2 * k + 2) & {25{step[k]}});
      y_second = y_second | (shift_signed(y_rail, 2 * k + 3) & {25{step[k]}});
      y_both = y_both | (shift_signed(y_rail, 4 * k + 5) & {25{step[k]}});
      x_round = x_round | (x_rail[2*k+1] & step[k]);
      y_round = y_round | (y_rail[2*k+1] & step[k]);
    end
  end

  // First iteration as operands
  // Without a select bit x and y drift, which is harmless because the next
  // load replaces them, but the angle adds zero and z holds the phase.
  logic [24:0] x_base;
  logic [24:0] x_term;
  logic        x_carry;
  logic [24:0] y_base;
  logic [24:0] y_term;
  logic        y_carry;

  assign x_base = load ? x_load_first : x_rail;
  assign x_term = y_first ^ {25{counter}};
  assign x_carry = y_round ^ counter;
  assign y_base = load ? y_load_first : y_rail;
  assign y_term = x_first ^ {25{clockwise}};
  assign y_carry = x_round ^ clockwise;

  // Sign of y after the first iteration, and the low sums
  logic [24:0] x_middle;
  logic [24:0] y_middle;
  logic        clockwise_second;

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_middle (
    .in_a    (x_base),
    .in_b    (x_term),
    .carry_in(x_carry),
    .sum     (x_middle)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_y_middle (
    .in_a    (y_base),
    .in_b    (y_term),
    .carry_in(y_carry),
    .sum     (y_middle)
  );

  assign clockwise_second = !y_middle[24];

  // Rounding corrections
  // rhu(a + b + c, j) is (a >>> j) + (b >>> j) plus the carry out of the low
  // j bits and bit j - 1 of their sum, so 0 to 2. Only the low 12 bits of the
  // middle sums are used.
  logic [1:0] x_correction;
  logic [1:0] y_correction;

  always_comb begin
    x_correction = {x_middle[1] ^ x_base[1] ^ x_term[1], x_middle[0]} & {2{load}};
    y_correction = {y_middle[1] ^ y_base[1] ^ y_term[1], y_middle[0]} & {2{load}};
    for (int k = 0; k < 5; k++) begin
      x_correction = x_correction | ({x_middle[2*k+3] ^ x_base[2*k+3] ^ x_term[2*k+3], x_middle[2*k+2]} & {2{step[k]}});
      y_correction = y_correction | ({y_middle[2*k+3] ^ y_base[2*k+3] ^ y_term[2*k+3], y_middle[2*k+2]} & {2{step[k]}});
    end
  end

  // Second iteration's shifted operands, (x_term >>> j) and (y_term >>> j)
  logic [24:0] x_term_shifted;
  logic [24:0] y_term_shifted;

  assign x_term_shifted = y_both ^ {25{counter}};
  assign y_term_shifted = x_both ^ {25{clockwise}};

  // x rail, both directions of the second iteration
  //
  // x + x_term + x_carry + rhu(y_middle, j) when y_middle >= 0, and the
  // subtraction otherwise, as complements with 2 - correction.
  logic [48:0] x_clockwise_rows;
  logic [48:0] x_counter_rows;
  logic [24:0] x_clockwise;
  logic [24:0] x_counter;

  assign x_clockwise_rows = carry_save(x_base, x_term, y_second, y_term_shifted, x_carry);
  assign x_counter_rows = carry_save(x_base, x_term, ~y_second, ~y_term_shifted, x_carry);

  assign x_clockwise = late_sum(x_clockwise_rows[48:24], x_clockwise_rows[23:0], y_correction[0], y_correction[1]);
  assign x_counter = late_sum(x_counter_rows[48:24], x_counter_rows[23:0], !y_correction[0], !y_correction[1]);

  // y rail, both directions of the second iteration
  logic [48:0] y_clockwise_rows;
  logic [48:0] y_counter_rows;
  logic [24:0] y_clockwise;
  logic [24:0] y_counter;

  assign y_clockwise_rows = carry_save(y_base, y_term, ~x_second, ~x_term_shifted, y_carry);
  assign y_counter_rows = carry_save(y_base, y_term, x_second, x_term_shifted, y_carry);

  assign y_clockwise = late_sum(y_clockwise_rows[48:24], y_clockwise_rows[23:0], !x_correction[0], !x_correction[1]);
  assign y_counter = late_sum(y_counter_rows[48:24], y_counter_rows[23:0], x_correction[0], x_correction[1]);

  // Angle, both directions of the second iteration
  logic [15:0] z_base;
  logic [15:0] z_clockwise_turn;
  logic [15:0] z_counter_turn;
  logic [15:0] z_clockwise;
  logic [15:0] z_counter;
  logic [15:0] z_next;

  assign z_base = phase & {16{!load}};

  always_comb begin
    z_clockwise_turn = (z_load + 16'd4836) & {16{load}};
    z_counter_turn = (z_load - 16'd4836) & {16{load}};
    for (int k = 0; k < 5; k++) begin
      if (y_rail[24]) begin
        z_clockwise_turn = z_clockwise_turn | ((angle_step(2 * k + 3) - angle_step(2 * k + 2)) & {16{step[k]}});
        z_counter_turn = z_counter_turn | (-(angle_step(2 * k + 2) + angle_step(2 * k + 3)) & {16{step[k]}});
      end else begin
        z_clockwise_turn = z_clockwise_turn | ((angle_step(2 * k + 2) + angle_step(2 * k + 3)) & {16{step[k]}});
        z_counter_turn = z_counter_turn | ((angle_step(2 * k + 2) - angle_step(2 * k + 3)) & {16{step[k]}});
      end
    end
  end

  cpm_prefix_adder #(
    .WIDTH(16)
  ) u_z_clockwise (
    .in_a    (z_base),
    .in_b    (z_clockwise_turn),
    .carry_in(1'b0),
    .sum     (z_clockwise)
  );

  cpm_prefix_adder #(
    .WIDTH(16)
  ) u_z_counter (
    .in_a    (z_base),
    .in_b    (z_counter_turn),
    .carry_in(1'b0),
    .sum     (z_counter)
  );

  assign z_next = clockwise_second ? z_clockwise : z_counter;

  logic [24:0] x_next;
  logic [24:0] y_next;

  assign x_next = clockwise_second ? x_clockwise : x_counter;
  assign y_next = clockwise_second ? y_clockwise : y_counter;

  always_ff @(posedge clk) begin
    load <= load_next;
    step <= step_next;
    clockwise <= !y_next[24] && !load_next;
    counter <= y_next[24] && !load_next;
    x_rail <= x_next;
    y_rail <= y_next;
    phase <= z_next;
  end

endmodule
