// Iterated vectoring CORDIC for one line phasor
//
// We turn the vector (in_x, in_y) onto the positive x axis and accumulate the
// angle turned, so phase ends up as the vector's angle in 2^-16 turns. One
// register set loads the half-plane flip and iterations 0 and 1 at load, and
// then one shared step applies two more iterations at each edge whose bit of
// step is set, iterations 2 and 3 for step[0] up to 10 and 11 for step[4].
// With no bit set the step adds nothing, so the registers hold the last phase.
module cpm_cordic (
  input  logic        clk,
  input  logic        load,
  input  logic [4:0]  step,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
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

  // x stays below 2^25 and never negative, and y fits 25 bits from iteration 1 on
  logic [24:0]        x_rail;
  logic signed [24:0] y_rail;

  // Half-plane flip and iterations 0 and 1
  logic [24:0] x_flip;
  logic [24:0] y_flip;
  logic [2:0]  turns;
  logic [15:0] z_flip;

  cpm_cordic_flip u_flip (
    .x     (in_x),
    .y     (in_y),
    .x_next(x_flip),
    .y_next(y_flip),
    .turns (turns)
  );

  // 32768 for the flip, then -/+ atan[0] and -/+ atan[1]
  always_comb begin
    case (turns)
      3'b000: z_flip = -16'd8192 - 16'd4836;
      3'b001: z_flip = -16'd8192 + 16'd4836;
      3'b010: z_flip = 16'd8192 - 16'd4836;
      3'b011: z_flip = 16'd8192 + 16'd4836;
      3'b100: z_flip = 16'd32768 - 16'd8192 - 16'd4836;
      3'b101: z_flip = 16'd32768 - 16'd8192 + 16'd4836;
      3'b110: z_flip = 16'd32768 + 16'd8192 - 16'd4836;
      default: z_flip = 16'd32768 + 16'd8192 + 16'd4836;
    endcase
  end

  // First iteration of the step, shift 2 to 10
  //
  // Each shifted word and its rounding bit are ANDed with their step bit, so
  // with no bit set both rails add zero in either direction (x + ~0 + 1 = x).
  logic              clockwise_first;
  logic [24:0]       x_shifted_first;
  logic [24:0]       y_shifted_first;
  logic              x_round_first;
  logic              y_round_first;
  logic [24:0]       x_middle;
  logic signed [24:0] y_middle;

  always_comb begin
    x_shifted_first = 25'd0;
    y_shifted_first = 25'd0;
    x_round_first = 1'b0;
    y_round_first = 1'b0;
    for (int k = 0; k < 5; k++) begin
      x_shifted_first = x_shifted_first | ((x_rail >> (2 * k + 2)) & {25{step[k]}});
      y_shifted_first = y_shifted_first | (shift_signed(y_rail, 2 * k + 2) & {25{step[k]}});
      x_round_first = x_round_first | (x_rail[2*k+1] & step[k]);
      y_round_first = y_round_first | (y_rail[2*k+1] & step[k]);
    end
  end

  assign clockwise_first = !y_rail[24];

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_first (
    .in_a    (x_rail),
    .in_b    (y_shifted_first ^ {25{!clockwise_first}}),
    .carry_in(y_round_first ^ !clockwise_first),
    .sum     (x_middle)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_y_first (
    .in_a    (y_rail),
    .in_b    (x_shifted_first ^ {25{clockwise_first}}),
    .carry_in(x_round_first ^ clockwise_first),
    .sum     (y_middle)
  );

  // Second iteration of the step, shift 3 to 11
  logic              clockwise_second;
  logic [24:0]       x_shifted_second;
  logic [24:0]       y_shifted_second;
  logic              x_round_second;
  logic              y_round_second;
  logic [24:0]       x_next;
  logic [24:0]       y_next;

  always_comb begin
    x_shifted_second = 25'd0;
    y_shifted_second = 25'd0;
    x_round_second = 1'b0;
    y_round_second = 1'b0;
    for (int k = 0; k < 5; k++) begin
      x_shifted_second = x_shifted_second | ((x_middle >> (2 * k + 3)) & {25{step[k]}});
      y_shifted_second = y_shifted_second | (shift_signed(y_middle, 2 * k + 3) & {25{step[k]}});
      x_round_second = x_round_second | (x_middle[2*k+2] & step[k]);
      y_round_second = y_round_second | (y_middle[2*k+2] & step[k]);
    end
  end

  assign clockwise_second = !y_middle[24];

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_second (
    .in_a    (x_middle),
    .in_b    (y_shifted_second ^ {25{!clockwise_second}}),
    .carry_in(y_round_second ^ !clockwise_second),
    .sum     (x_next)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_y_second (
    .in_a    (y_middle),
    .in_b    (x_shifted_second ^ {25{clockwise_second}}),
    .carry_in(x_round_second ^ clockwise_second),
    .sum     (y_next)
  );

  // Angle, the four signed sums of the step's two angles
  logic [15:0] z_turn;
  logic [15:0] z_next;

  always_comb begin
    z_turn = 16'd0;
    for (int k = 0; k < 5; k++) begin
      case ({clockwise_first, clockwise_second})
        2'b11: z_turn = z_turn | ((angle_step(2 * k + 2) + angle_step(2 * k + 3)) & {16{step[k]}});
        2'b10: z_turn = z_turn | ((angle_step(2 * k + 2) - angle_step(2 * k + 3)) & {16{step[k]}});
        2'b01: z_turn = z_turn | ((angle_step(2 * k + 3) - angle_step(2 * k + 2)) & {16{step[k]}});
        default: z_turn = z_turn | (-(angle_step(2 * k + 2) + angle_step(2 * k + 3)) & {16{step[k]}});
      endcase
    end
  end

  cpm_prefix_adder #(
    .WIDTH(16)
  ) u_z (
    .in_a    (phase),
    .in_b    (z_turn),
    .carry_in(1'b0),
    .sum     (z_next)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      x_rail <= x_flip;
      y_rail <= y_flip;
      phase <= z_flip;
    end else begin
      x_rail <= x_next;
      y_rail <= y_next;
      phase <= z_next;
    end
  end

endmodule
