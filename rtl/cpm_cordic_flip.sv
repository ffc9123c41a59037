// Half-plane flip and CORDIC iterations 0 and 1, as the logic of the first stage
//
// Together the flip and iteration 0 give x_1 and y_1 as one of x + y, x - y,
// y - x and -x - y, so we form all four and let the flip and the first
// direction select, and iteration 1 adds both directions and selects by the
// sign of y_1. Every result fits 25 bits, x_1 is at most 2^24 and never
// negative, so every sum is taken modulo 2^25 and x is shifted as unsigned.
module cpm_cordic_flip (
  input  logic [23:0] x,
  input  logic [23:0] y,
  output logic [24:0] x_next,
  output logic [24:0] y_next,
  output logic [2:0]  turns
);

  typedef logic signed [24:0] rail_t;

  rail_t x_input;
  rail_t y_input;
  logic  flip;
  logic  clockwise_0;

  assign x_input = 25'(signed'(x));
  assign y_input = 25'(signed'(y));
  assign flip = x[23];
  assign clockwise_0 = flip ? (y[23] || y == 24'd0) : !y[23];

  // Flip and iteration 0
  rail_t sum;
  rail_t difference;
  rail_t reverse;
  rail_t negative_sum;
  rail_t x_1;
  rail_t y_1;

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_sum (
    .in_a    (x_input),
    .in_b    (y_input),
    .carry_in(1'b0),
    .sum     (sum)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_difference (
    .in_a    (x_input),
    .in_b    (~y_input),
    .carry_in(1'b1),
    .sum     (difference)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_reverse (
    .in_a    (y_input),
    .in_b    (~x_input),
    .carry_in(1'b1),
    .sum     (reverse)
  );

  // -x - y as ~x + ~y + 2, with the constant taken in a carry-save row
  rail_t negative_half;
  rail_t negative_carry;

  assign negative_half = ~x_input ^ ~y_input ^ 25'sd2;
  assign negative_carry = {(~x_input[23:0] & ~y_input[23:0]) | (~x_input[23:0] & 24'd2) | (~y_input[23:0] & 24'd2), 1'b0};

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_negative_sum (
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

  // Iteration 1, both directions added at once and selected by the sign of y_1
  logic  clockwise_1;
  rail_t x_half;
  rail_t y_half;
  rail_t x_clockwise;
  rail_t x_counter;
  rail_t y_clockwise;
  rail_t y_counter;

  assign clockwise_1 = !y_1[24];
  assign x_half = {1'b0, x_1[24:1]};
  assign y_half = y_1 >>> 1;

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_clockwise (
    .in_a    (x_1),
    .in_b    (y_half),
    .carry_in(y_1[0]),
    .sum     (x_clockwise)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_counter (
    .in_a    (x_1),
    .in_b    (~y_half),
    .carry_in(!y_1[0]),
    .sum     (x_counter)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_y_clockwise (
    .in_a    (y_1),
    .in_b    (~x_half),
    .carry_in(!x_1[0]),
    .sum     (y_clockwise)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_y_counter (
    .in_a    (y_1),
    .in_b    (x_half),
    .carry_in(x_1[0]),
    .sum     (y_counter)
  );

  assign x_next = clockwise_1 ? x_clockwise : x_counter;
  assign y_next = clockwise_1 ? y_clockwise : y_counter;

  // The angle is one of eight values, which the caller forms from these
  assign turns = {flip, clockwise_0, clockwise_1};

endmodule
