// Vectoring CORDIC for one line phasor
//
// We turn the vector (in_x, in_y) onto the positive x axis and accumulate the
// angle turned, so phase ends up as the vector's angle in 2^-16 turns, two
// iterations per stage after the half-plane flip. After iteration i, |y| is
// below 2^(25 - i) and x below 2^25, so each stage passes on only the low bits
// of y, and synthesis merges the upper register bits that repeat the sign. The
// flip stage and the stages of iterations 4 to 9 are modules of their own,
// which synthesis maps each against its own depth. Nothing here is reset, the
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
      2: return 16'd2555;
      3: return 16'd1297;
      10: return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  rail_t       x_stage [5];
  rail_t       y_stage [5];
  logic [15:0] z_stage [5];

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

  always_ff @(posedge clk) begin
    x_stage[0] <= 26'(x_flip);
    y_stage[0] <= 26'(signed'(y_flip));
    z_stage[0] <= z_flip;
  end

  // Iteration 2, both directions added at once and selected by the sign of y
  //
  // Its shifts are 2 and 3, so the second adder trails the first by three
  // bits only and this stage keeps the two adders in series.
  logic              clockwise_2;
  logic [23:0]       x_shifted_2;
  logic [24:0]       y_shifted_2;
  logic [24:0]       x_clockwise_2;
  logic [24:0]       x_counter_2;
  logic [23:0]       y_clockwise_2;
  logic [23:0]       y_counter_2;
  logic [24:0]       x_3;
  logic signed [23:0] y_3;

  assign clockwise_2 = !y_stage[0][25];
  assign x_shifted_2 = x_stage[0][25:2];
  assign y_shifted_2 = 25'(y_stage[0] >>> 2);

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_clockwise_2 (
    .in_a    (x_stage[0][24:0]),
    .in_b    (y_shifted_2),
    .carry_in(y_stage[0][1]),
    .sum     (x_clockwise_2)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_counter_2 (
    .in_a    (x_stage[0][24:0]),
    .in_b    (~y_shifted_2),
    .carry_in(!y_stage[0][1]),
    .sum     (x_counter_2)
  );

  cpm_prefix_adder #(
    .WIDTH(24)
  ) u_y_clockwise_2 (
    .in_a    (y_stage[0][23:0]),
    .in_b    (~x_shifted_2),
    .carry_in(!x_stage[0][1]),
    .sum     (y_clockwise_2)
  );

  cpm_prefix_adder #(
    .WIDTH(24)
  ) u_y_counter_2 (
    .in_a    (y_stage[0][23:0]),
    .in_b    (x_shifted_2),
    .carry_in(x_stage[0][1]),
    .sum     (y_counter_2)
  );

  assign x_3 = clockwise_2 ? x_clockwise_2 : x_counter_2;
  assign y_3 = clockwise_2 ? y_clockwise_2 : y_counter_2;

  // Iteration 3, the same way
  logic        clockwise_3;
  logic [22:0] x_shifted_3;
  logic [23:0] y_shifted_3;
  logic [24:0] x_clockwise_3;
  logic [24:0] x_counter_3;
  logic [22:0] y_clockwise_3;
  logic [22:0] y_counter_3;
  logic [15:0] z_turn_2;

  assign clockwise_3 = !y_3[23];
  assign x_shifted_3 = {1'b0, x_3[24:3]};
  assign y_shifted_3 = y_3 >>> 3;

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_clockwise_3 (
    .in_a    (x_3),
    .in_b    (25'(signed'(y_shifted_3))),
    .carry_in(y_3[2]),
    .sum     (x_clockwise_3)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_x_counter_3 (
    .in_a    (x_3),
    .in_b    (~25'(signed'(y_shifted_3))),
    .carry_in(!y_3[2]),
    .sum     (x_counter_3)
  );

  cpm_prefix_adder #(
    .WIDTH(23)
  ) u_y_clockwise_3 (
    .in_a    (y_3[22:0]),
    .in_b    (~x_shifted_3),
    .carry_in(!x_3[2]),
    .sum     (y_clockwise_3)
  );

  cpm_prefix_adder #(
    .WIDTH(23)
  ) u_y_counter_3 (
    .in_a    (y_3[22:0]),
    .in_b    (x_shifted_3),
    .carry_in(x_3[2]),
    .sum     (y_counter_3)
  );

  always_comb begin
    case ({clockwise_2, clockwise_3})
      2'b11: z_turn_2 = angle_step(2) + angle_step(3);
      2'b10: z_turn_2 = angle_step(2) - angle_step(3);
      2'b01: z_turn_2 = angle_step(3) - angle_step(2);
      default: z_turn_2 = -(angle_step(2) + angle_step(3));
    endcase
  end

  always_ff @(posedge clk) begin
    x_stage[1] <= 26'(clockwise_3 ? x_clockwise_3 : x_counter_3);
    y_stage[1] <= 26'(signed'(clockwise_3 ? y_clockwise_3 : y_counter_3));
    z_stage[1] <= z_stage[0] + z_turn_2;
  end

  // Iterations 4 to 9
  for (genvar stage = 2; stage < 5; stage++) begin : g_stage
    logic [24:0]          x_next;
    logic [24-2*stage:0]  y_next;
    logic [15:0]          z_next;

    cpm_cordic_stage #(
      .FIRST(2 * stage)
    ) u_stage (
      .x     (x_stage[stage-1]),
      .y     (y_stage[stage-1]),
      .z     (z_stage[stage-1]),
      .x_next(x_next),
      .y_next(y_next),
      .z_next(z_next)
    );

    always_ff @(posedge clk) begin
      x_stage[stage] <= 26'(x_next);
      y_stage[stage] <= 26'(signed'(y_next));
      z_stage[stage] <= z_next;
    end
  end

  // Iterations 10 and 11, only the angle is kept
  //
  // y after iteration 10 fits 16 bits, so its sign comes from the low 16 bits
  // of both directions.
  logic        clockwise_10;
  logic [15:0] x_shifted_10;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] y_clockwise_10;
  logic [15:0] y_counter_10;
  // verilator lint_on UNUSEDSIGNAL
  logic        clockwise_11;
  logic [15:0] z_turn_10;

  assign clockwise_10 = !y_stage[4][25];
  assign x_shifted_10 = x_stage[4][25:10];

  cpm_prefix_adder #(
    .WIDTH(16)
  ) u_y_clockwise_10 (
    .in_a    (y_stage[4][15:0]),
    .in_b    (~x_shifted_10),
    .carry_in(!x_stage[4][9]),
    .sum     (y_clockwise_10)
  );

  cpm_prefix_adder #(
    .WIDTH(16)
  ) u_y_counter_10 (
    .in_a    (y_stage[4][15:0]),
    .in_b    (x_shifted_10),
    .carry_in(x_stage[4][9]),
    .sum     (y_counter_10)
  );

  assign clockwise_11 = clockwise_10 ? !y_clockwise_10[15] : !y_counter_10[15];

  always_comb begin
    case ({clockwise_10, clockwise_11})
      2'b11: z_turn_10 = angle_step(10) + angle_step(11);
      2'b10: z_turn_10 = angle_step(10) - angle_step(11);
      2'b01: z_turn_10 = angle_step(11) - angle_step(10);
      default: z_turn_10 = -(angle_step(10) + angle_step(11));
    endcase
  end

  always_ff @(posedge clk) begin
    phase <= z_stage[4] + z_turn_10;
  end

endmodule
