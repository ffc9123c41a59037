// One complex squaring, (a + jb)^2 = P + jR, rounded and saturated to 12 bits
//
// We form P = (a+b)(a-b) and R = 2ab with two radix-4 Booth multipliers. The
// sign-extension constant rides in the first Booth row and the rounding
// constant 2^(sh-1) is one more row, so each multiplier has eight rows, which
// two levels of 4:2 compressors reduce to a sum and a carry word. The first
// stage registers that carry-save pair, and the second stage adds it in a
// Kogge-Stone adder, shifts by sh and saturates. The final adder sits behind
// the register because the pre-adder, the Booth rows and the compressors
// already take most of the first stage at the slow corner.
module cpm_square (
  input  logic              clk,
  input  logic signed [11:0] in_a,
  input  logic signed [11:0] in_b,
  input  logic [3:0]        shift,
  output logic signed [11:0] out_a,
  output logic signed [11:0] out_b
);

  // Booth digit times a 13-bit multiplicand, one's complement for a negative digit
  function automatic logic [13:0] booth_product(input logic [12:0] multiplicand, input logic [2:0] digit);
    logic [13:0] single;
    logic [13:0] double;
    logic        plus_one;
    logic        minus_one;
    logic        plus_two;
    logic        minus_two;
    single = {multiplicand[12], multiplicand};
    double = {multiplicand, 1'b0};
    plus_one = ~digit[2] & (digit[1] ^ digit[0]);
    minus_one = digit[2] & (digit[1] ^ digit[0]);
    plus_two = ~digit[2] & digit[1] & digit[0];
    minus_two = digit[2] & ~digit[1] & ~digit[0];
    return (single & {14{plus_one}}) | (~single & {14{minus_one}}) | (double & {14{plus_two}}) | (~double & {14{minus_two}});
  endfunction

  // A digit of -0 (bits 111) selects nothing and must not add its negate bit
  function automatic logic booth_negate(input logic [2:0] digit);
    return digit[2] & ~(digit[1] & digit[0]);
  endfunction

  // Pre-adders
  logic signed [12:0] rail_sum;
  logic signed [12:0] rail_difference;

  assign rail_sum = in_a + in_b;
  assign rail_difference = in_a - in_b;

  // Rounding row
  logic [25:0] round_row;

  assign round_row = (shift == 4'd0) ? 26'd0 : (26'd1 << (shift - 4'd1));

  // P rows: seven Booth rows, then the rounding row with the last negate bit
  logic [14:0]  p_multiplier;
  logic [13:0]  p_partial [7];
  logic [25:0]  p_row [8];

  assign p_multiplier = {rail_difference[12], rail_difference, 1'b0};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      p_partial[i] = booth_product(rail_sum, p_multiplier[2*i +: 3]);
    end

    // The constant -2^13 (1 + 4 + ... + 4^6) of the sign extensions rides in row 0
    p_row[0] = {10'b0101010101, ~p_partial[0][13], p_partial[0][13], p_partial[0][13], p_partial[0][12:0]};
    for (int i = 1; i < 7; i++) begin
      p_row[i] = 26'({~p_partial[i][13], p_partial[i][12:0]}) << (2 * i);
      p_row[i][2*i-2] = booth_negate(p_multiplier[2*i-2 +: 3]);
    end

    // With sh = 13 the rounding bit and the negate bit share bit 12 and make bit 13
    p_row[7] = round_row;
    p_row[7][12] = round_row[12] ^ booth_negate(p_multiplier[12 +: 3]);
    p_row[7][13] = round_row[13] | (round_row[12] & booth_negate(p_multiplier[12 +: 3]));
  end

  // R rows: six Booth rows, the last negate bit and the rounding row, one bit up for the factor 2
  logic [12:0]  r_multiplier;
  logic [13:0]  r_partial [6];
  logic [24:0]  r_row [8];

  assign r_multiplier = {in_b, 1'b0};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      r_partial[i] = booth_product({in_a[11], in_a}, r_multiplier[2*i +: 3]);
    end

    r_row[0] = {9'b101010101, ~r_partial[0][12], r_partial[0][12], r_partial[0][12], r_partial[0][11:0], 1'b0};
    for (int i = 1; i < 6; i++) begin
      r_row[i] = 25'({~r_partial[i][12], r_partial[i][11:0]}) << (2 * i + 1);
      r_row[i][2*i-1] = booth_negate(r_multiplier[2*i-2 +: 3]);
    end
    r_row[6] = 25'({booth_negate(r_multiplier[10 +: 3])}) << 11;
    r_row[7] = round_row[24:0];
  end

  // Reduction, 8 rows in two levels of 4:2 compressors
  logic [25:0] p_sum [3];
  logic [25:0] p_carry [3];
  logic [24:0] r_sum [3];
  logic [24:0] r_carry [3];

  cpm_compressor #(.WIDTH(26)) u_p_level1_low (
    .in_a(p_row[0]),
    .in_b(p_row[1]),
    .in_c(p_row[2]),
    .in_d(p_row[3]),
    .sum(p_sum[0]),
    .carry(p_carry[0])
  );

  cpm_compressor #(.WIDTH(26)) u_p_level1_high (
    .in_a(p_row[4]),
    .in_b(p_row[5]),
    .in_c(p_row[6]),
    .in_d(p_row[7]),
    .sum(p_sum[1]),
    .carry(p_carry[1])
  );

  cpm_compressor #(.WIDTH(26)) u_p_level2 (
    .in_a(p_sum[0]),
    .in_b(p_carry[0]),
    .in_c(p_sum[1]),
    .in_d(p_carry[1]),
    .sum(p_sum[2]),
    .carry(p_carry[2])
  );

  cpm_compressor #(.WIDTH(25)) u_r_level1_low (
    .in_a(r_row[0]),
    .in_b(r_row[1]),
    .in_c(r_row[2]),
    .in_d(r_row[3]),
    .sum(r_sum[0]),
    .carry(r_carry[0])
  );

  cpm_compressor #(.WIDTH(25)) u_r_level1_high (
    .in_a(r_row[4]),
    .in_b(r_row[5]),
    .in_c(r_row[6]),
    .in_d(r_row[7]),
    .sum(r_sum[1]),
    .carry(r_carry[1])
  );

  cpm_compressor #(.WIDTH(25)) u_r_level2 (
    .in_a(r_sum[0]),
    .in_b(r_carry[0]),
    .in_c(r_sum[1]),
    .in_d(r_carry[1]),
    .sum(r_sum[2]),
    .carry(r_carry[2])
  );

  // Stage 1 registers
  logic [25:0] p_sum_stage;
  logic [25:0] p_carry_stage;
  logic [24:0] r_sum_stage;
  logic [24:0] r_carry_stage;
  logic [3:0]  shift_stage;

  always_ff @(posedge clk) begin
    p_sum_stage <= p_sum[2];
    p_carry_stage <= p_carry[2];
    r_sum_stage <= r_sum[2];
    r_carry_stage <= r_carry[2];
    shift_stage <= shift;
  end

  // Final adders
  logic signed [25:0] p_rounded;
  logic signed [24:0] r_rounded;

  cpm_prefix_adder #(
    .WIDTH(26)
  ) u_p_adder (
    .in_a    (p_sum_stage),
    .in_b    (p_carry_stage),
    .carry_in(1'b0),
    .sum     (p_rounded)
  );

  cpm_prefix_adder #(
    .WIDTH(25)
  ) u_r_adder (
    .in_a    (r_sum_stage),
    .in_b    (r_carry_stage),
    .carry_in(1'b0),
    .sum     (r_rounded)
  );

  // Shift and saturate
  logic signed [25:0] p_shifted;
  logic signed [24:0] r_shifted;
  logic signed [11:0] a_next;
  logic signed [11:0] b_next;

  assign p_shifted = p_rounded >>> shift_stage;
  assign r_shifted = r_rounded >>> shift_stage;

  always_comb begin
    if (p_shifted > 26'sd2047) begin
      a_next = 12'sd2047;
    end else if (p_shifted < -26'sd2048) begin
      a_next = -12'sd2048;
    end else begin
      a_next = p_shifted[11:0];
    end

    if (r_shifted > 25'sd2047) begin
      b_next = 12'sd2047;
    end else if (r_shifted < -25'sd2048) begin
      b_next = -12'sd2048;
    end else begin
      b_next = r_shifted[11:0];
    end
  end

  always_ff @(posedge clk) begin
    out_a <= a_next;
    out_b <= b_next;
  end

endmodule
