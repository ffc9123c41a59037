// Vectoring CORDIC for one line phasor
//
// We turn the vector (in_x, in_y) onto the positive x axis and accumulate the
// angle turned, so phase ends up as the vector's angle in 2^-16 turns. The
// half-plane flip and iterations 0 and 1 share the first stage, and every
// later stage runs two iterations on 26-bit rails. Nothing here is reset, the
// caller tracks which slots are valid.
module cpm_cordic (
  input  logic        clk,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
  output logic [15:0] phase
);

  typedef logic signed [25:0] rail_t;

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

  // Operand and carry of base +/- rhu(other >>> shift), with the rounding bit as carry in
  function automatic rail_t rotate_operand(rail_t other, int shift, logic subtract);
    rail_t shifted;

    // Keep the shift in its own signed statement, an unsigned operand in the
    // same expression would turn it into a logical shift.
    shifted = other >>> shift;
    return shifted ^ {26{subtract}};
  endfunction

  function automatic logic rotate_carry(rail_t other, int shift, logic subtract);
    return other[shift-1] ^ subtract;
  endfunction

  function automatic logic [15:0] turn(logic [15:0] angle, int index, logic clockwise);
    return clockwise ? angle + angle_step(index) : angle - angle_step(index);
  endfunction

  rail_t       x_stage [5];
  rail_t       y_stage [5];
  logic [15:0] z_stage [5];

  // Half-plane flip and iteration 0
  //
  // Together they give x_1 and y_1 as one of x + y, x - y, y - x and -x - y,
  // so we form all four and let the flip and the first direction select.
  rail_t       x_input;
  rail_t       y_input;
  logic        flip;
  logic        clockwise_0;
  rail_t       sum;
  rail_t       difference;
  rail_t       reverse;
  rail_t       negative_sum;
  rail_t       x_1;
  rail_t       y_1;
  logic [15:0] z_1;

  assign x_input = 26'(signed'(in_x));
  assign y_input = 26'(signed'(in_y));
  assign flip = in_x[23];
  assign clockwise_0 = flip ? (in_y[23] || in_y == 24'd0) : !in_y[23];

  cpm_prefix_adder u_sum (
    .in_a    (x_input),
    .in_b    (y_input),
    .carry_in(1'b0),
    .sum     (sum)
  );

  cpm_prefix_adder u_difference (
    .in_a    (x_input),
    .in_b    (~y_input),
    .carry_in(1'b1),
    .sum     (difference)
  );

  cpm_prefix_adder u_reverse (
    .in_a    (y_input),
    .in_b    (~x_input),
    .carry_in(1'b1),
    .sum     (reverse)
  );

  // -x - y as ~x + ~y + 2, with the constant taken in a carry-save row
  rail_t negative_half;
  rail_t negative_carry;

  assign negative_half = ~x_input ^ ~y_input ^ 26'sd2;
  assign negative_carry = {(~x_input[24:0] & ~y_input[24:0]) | (~x_input[24:0] & 25'd2) | (~y_input[24:0] & 25'd2), 1'b0};

  cpm_prefix_adder u_negative_sum (
    .in_a    (negative_half),
    .in_b    (negative_carry),
    .carry_in(1'b0),
    .sum     (negative_sum)
  );

  always_comb begin
    case ({flip, clockwise_0})
      2'b01: begin
        x_1 = sum;
        y_1 = reverse;
      end
      2'b00: begin
        x_1 = difference;
        y_1 = sum;
      end
      2'b11: begin
        x_1 = negative_sum;
        y_1 = difference;
      end
      default: begin
        x_1 = reverse;
        y_1 = negative_sum;
      end
    endcase
  end

  assign z_1 = {flip, 15'd0} + (clockwise_0 ? angle_step(0) : -angle_step(0));

  // Iteration 1, both directions added at once and selected by the sign of y
  logic  clockwise_1;
  rail_t x_clockwise_1;
  rail_t x_counter_1;
  rail_t y_clockwise_1;
  rail_t y_counter_1;

  assign clockwise_1 = y_1 >= 26'sd0;

  cpm_prefix_adder u_x_clockwise_1 (
    .in_a    (x_1),
    .in_b    (rotate_operand(y_1, 1, 1'b0)),
    .carry_in(rotate_carry(y_1, 1, 1'b0)),
    .sum     (x_clockwise_1)
  );

  cpm_prefix_adder u_x_counter_1 (
    .in_a    (x_1),
    .in_b    (rotate_operand(y_1, 1, 1'b1)),
    .carry_in(rotate_carry(y_1, 1, 1'b1)),
    .sum     (x_counter_1)
  );

  cpm_prefix_adder u_y_clockwise_1 (
    .in_a    (y_1),
    .in_b    (rotate_operand(x_1, 1, 1'b1)),
    .carry_in(rotate_carry(x_1, 1, 1'b1)),
    .sum     (y_clockwise_1)
  );

  cpm_prefix_adder u_y_counter_1 (
    .in_a    (y_1),
    .in_b    (rotate_operand(x_1, 1, 1'b0)),
    .carry_in(rotate_carry(x_1, 1, 1'b0)),
    .sum     (y_counter_1)
  );

  always_ff @(posedge clk) begin
    x_stage[0] <= clockwise_1 ? x_clockwise_1 : x_counter_1;
    y_stage[0] <= clockwise_1 ? y_clockwise_1 : y_counter_1;
    z_stage[0] <= turn(z_1, 1, clockwise_1);
  end

  // Iterations 2 to 9
  for (genvar stage = 1; stage < 5; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    rail_t       x_previous;
    rail_t       y_previous;
    logic        clockwise_first;
    rail_t       x_clockwise_first;
    rail_t       x_counter_first;
    rail_t       y_clockwise_first;
    rail_t       y_counter_first;
    rail_t       x_middle;
    rail_t       y_middle;
    logic [15:0] z_middle;
    logic        clockwise_second;

    assign x_previous = x_stage[stage-1];
    assign y_previous = y_stage[stage-1];

    // First iteration, both directions added at once and selected by the
    // sign of y, so the sign stays off the adder inputs
    assign clockwise_first = y_previous >= 26'sd0;

    cpm_prefix_adder u_x_clockwise_first (
      .in_a    (x_previous),
      .in_b    (rotate_operand(y_previous, FIRST, 1'b0)),
      .carry_in(rotate_carry(y_previous, FIRST, 1'b0)),
      .sum     (x_clockwise_first)
    );

    cpm_prefix_adder u_x_counter_first (
      .in_a    (x_previous),
      .in_b    (rotate_operand(y_previous, FIRST, 1'b1)),
      .carry_in(rotate_carry(y_previous, FIRST, 1'b1)),
      .sum     (x_counter_first)
    );

    cpm_prefix_adder u_y_clockwise_first (
      .in_a    (y_previous),
      .in_b    (rotate_operand(x_previous, FIRST, 1'b1)),
      .carry_in(rotate_carry(x_previous, FIRST, 1'b1)),
      .sum     (y_clockwise_first)
    );

    cpm_prefix_adder u_y_counter_first (
      .in_a    (y_previous),
      .in_b    (rotate_operand(x_previous, FIRST, 1'b0)),
      .carry_in(rotate_carry(x_previous, FIRST, 1'b0)),
      .sum     (y_counter_first)
    );

    assign x_middle = clockwise_first ? x_clockwise_first : x_counter_first;
    assign y_middle = clockwise_first ? y_clockwise_first : y_counter_first;
    assign z_middle = turn(z_stage[stage-1], FIRST, clockwise_first);

    // Second iteration, the same way
    rail_t x_clockwise_second;
    rail_t x_counter_second;
    rail_t y_clockwise_second;
    rail_t y_counter_second;

    assign clockwise_second = y_middle >= 26'sd0;

    cpm_prefix_adder u_x_clockwise_second (
      .in_a    (x_middle),
      .in_b    (rotate_operand(y_middle, SECOND, 1'b0)),
      .carry_in(rotate_carry(y_middle, SECOND, 1'b0)),
      .sum     (x_clockwise_second)
    );

    cpm_prefix_adder u_x_counter_second (
      .in_a    (x_middle),
      .in_b    (rotate_operand(y_middle, SECOND, 1'b1)),
      .carry_in(rotate_carry(y_middle, SECOND, 1'b1)),
      .sum     (x_counter_second)
    );

    cpm_prefix_adder u_y_clockwise_second (
      .in_a    (y_middle),
      .in_b    (rotate_operand(x_middle, SECOND, 1'b1)),
      .carry_in(rotate_carry(x_middle, SECOND, 1'b1)),
      .sum     (y_clockwise_second)
    );

    cpm_prefix_adder u_y_counter_second (
      .in_a    (y_middle),
      .in_b    (rotate_operand(x_middle, SECOND, 1'b0)),
      .carry_in(rotate_carry(x_middle, SECOND, 1'b0)),
      .sum     (y_counter_second)
    );

    always_ff @(posedge clk) begin
      x_stage[stage] <= clockwise_second ? x_clockwise_second : x_counter_second;
      y_stage[stage] <= clockwise_second ? y_clockwise_second : y_counter_second;
      z_stage[stage] <= turn(z_middle, SECOND, clockwise_second);
    end
  end

  // Iterations 10 and 11, only the angle is kept
  logic        clockwise_10;
  rail_t       y_clockwise_10;
  rail_t       y_counter_10;
  logic        clockwise_11;
  logic [15:0] z_11;

  assign clockwise_10 = y_stage[4] >= 26'sd0;

  cpm_prefix_adder u_y_clockwise_10 (
    .in_a    (y_stage[4]),
    .in_b    (rotate_operand(x_stage[4], 10, 1'b1)),
    .carry_in(rotate_carry(x_stage[4], 10, 1'b1)),
    .sum     (y_clockwise_10)
  );

  cpm_prefix_adder u_y_counter_10 (
    .in_a    (y_stage[4]),
    .in_b    (rotate_operand(x_stage[4], 10, 1'b0)),
    .carry_in(rotate_carry(x_stage[4], 10, 1'b0)),
    .sum     (y_counter_10)
  );

  assign clockwise_11 = clockwise_10 ? (y_clockwise_10 >= 26'sd0) : (y_counter_10 >= 26'sd0);
  assign z_11 = turn(z_stage[4], 10, clockwise_10);

  always_ff @(posedge clk) begin
    phase <= turn(z_11, 11, clockwise_11);
  end

endmodule
