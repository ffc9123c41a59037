// Vectoring CORDIC for one line phasor
//
// We turn the vector (in_x, in_y) onto the positive x axis and accumulate the
// angle turned, so phase ends up as the vector's angle in 2^-16 turns. The
// half-plane flip and iteration 0 share the first stage, and then every stage
// runs two iterations on 26-bit rails. Nothing here is reset, the caller
// tracks which slots are valid.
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

  // base +/- rhu(other, shift), with the rounding bit as carry in
  function automatic rail_t rotate(rail_t base, rail_t other, int shift, logic subtract);
    rail_t shifted;
    rail_t operand;
    logic carry;

    // Keep the shift in its own signed statement, an unsigned operand in the
    // same expression would turn it into a logical shift.
    shifted = other >>> shift;
    operand = shifted ^ {26{subtract}};
    carry = other[shift-1] ^ subtract;
    return base + operand + 26'(carry);
  endfunction

  function automatic logic [15:0] turn(logic [15:0] angle, int index, logic clockwise);
    return clockwise ? angle + angle_step(index) : angle - angle_step(index);
  endfunction

  rail_t       x_stage [5];
  rail_t       y_stage [5];
  logic [15:0] z_stage [5];

  // Half-plane flip and iteration 0
  //
  // Both are folded into one signed sum per rail, so the flip costs no extra
  // carry chain. A rail whose two terms are both negated needs +2, which goes
  // in as a small third operand.
  rail_t       x_input;
  rail_t       y_input;
  logic        flip;
  logic        clockwise_0;
  logic        negate_x;
  logic        negate_y;
  rail_t       x_1;
  rail_t       y_1;
  logic [15:0] z_1;
  logic        clockwise_1;

  assign x_input = 26'(signed'(in_x));
  assign y_input = 26'(signed'(in_y));
  assign flip = in_x[23];
  assign clockwise_0 = flip ? (in_y[23] || in_y == 24'd0) : !in_y[23];
  assign negate_y = flip ^ !clockwise_0;
  assign negate_x = flip ^ clockwise_0;

  assign x_1 = (x_input ^ {26{flip}}) + (y_input ^ {26{negate_y}}) + 26'({flip & negate_y, flip ^ negate_y});
  assign y_1 = (y_input ^ {26{flip}}) + (x_input ^ {26{negate_x}}) + 26'({flip & negate_x, flip ^ negate_x});
  assign z_1 = {flip, 15'd0} + (clockwise_0 ? angle_step(0) : -angle_step(0));

  // Iteration 1
  assign clockwise_1 = y_1 >= 26'sd0;

  always_ff @(posedge clk) begin
    x_stage[0] <= rotate(x_1, y_1, 1, !clockwise_1);
    y_stage[0] <= rotate(y_1, x_1, 1, clockwise_1);
    z_stage[0] <= turn(z_1, 1, clockwise_1);
  end

  // Iterations 2 to 9
  for (genvar stage = 1; stage < 5; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic        clockwise_first;
    logic        clockwise_second;
    rail_t       x_middle;
    rail_t       y_middle;
    logic [15:0] z_middle;

    assign clockwise_first = y_stage[stage-1] >= 26'sd0;
    assign x_middle = rotate(x_stage[stage-1], y_stage[stage-1], FIRST, !clockwise_first);
    assign y_middle = rotate(y_stage[stage-1], x_stage[stage-1], FIRST, clockwise_first);
    assign z_middle = turn(z_stage[stage-1], FIRST, clockwise_first);

    assign clockwise_second = y_middle >= 26'sd0;

    // Both directions of the second iteration are added up front and the sign
    // of y_middle only selects, which takes it off the adder inputs.
    rail_t       x_clockwise;
    rail_t       x_counter;
    rail_t       y_clockwise;
    rail_t       y_counter;

    assign x_clockwise = rotate(x_middle, y_middle, SECOND, 1'b0);
    assign x_counter = rotate(x_middle, y_middle, SECOND, 1'b1);
    assign y_clockwise = rotate(y_middle, x_middle, SECOND, 1'b1);
    assign y_counter = rotate(y_middle, x_middle, SECOND, 1'b0);

    always_ff @(posedge clk) begin
      x_stage[stage] <= clockwise_second ? x_clockwise : x_counter;
      y_stage[stage] <= clockwise_second ? y_clockwise : y_counter;
      z_stage[stage] <= turn(z_middle, SECOND, clockwise_second);
    end
  end

  // Iterations 10 and 11, only the angle is kept
  logic        clockwise_10;
  logic        clockwise_11;
  rail_t       y_11;
  logic [15:0] z_11;

  assign clockwise_10 = y_stage[4] >= 26'sd0;
  assign y_11 = rotate(y_stage[4], x_stage[4], 10, clockwise_10);
  assign z_11 = turn(z_stage[4], 10, clockwise_10);
  assign clockwise_11 = y_11 >= 26'sd0;

  always_ff @(posedge clk) begin
    phase <= turn(z_11, 11, clockwise_11);
  end

endmodule
