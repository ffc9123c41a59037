// Vectoring CORDIC for one line phasor
//
// We turn the vector (in_x, in_y) onto the positive x axis and accumulate the
// angle turned, so phase ends up as the vector's angle in 2^-16 turns. The
// half-plane flip and iterations 0 and 1 share the first stage, and every
// later stage runs two iterations on 26-bit rails. The logic of each of those
// five stages is a cpm_cordic_stage, which synthesis maps as a module of its
// own. Nothing here is reset, the caller tracks which slots are valid.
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

  // Half-plane flip and iterations 0 to 9
  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    rail_t       x_next;
    rail_t       y_next;
    logic [15:0] z_next;

    if (stage == 0) begin : g_first
      cpm_cordic_stage #(
        .FIRST(0)
      ) u_stage (
        .x     (26'(signed'(in_x))),
        .y     (26'(signed'(in_y))),
        .z     (16'd0),
        .x_next(x_next),
        .y_next(y_next),
        .z_next(z_next)
      );
    end else begin : g_later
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
    end

    always_ff @(posedge clk) begin
      x_stage[stage] <= x_next;
      y_stage[stage] <= y_next;
      z_stage[stage] <= z_next;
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
