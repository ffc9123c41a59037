// Gain product of a loop filter, a signed 16 by 16 bit multiply
//
// The gain, which only changes by configuration, is taken as eight radix-4
// Booth digits, and each digit selects 1 or 2 times the error, inverted when
// the digit is negative, as one row. The rows are summed in two levels of 4:2
// compressors and a prefix adder, so the error passes through no encoding on
// its way to the product register.
module cpm_gain_product (
  input  logic signed [15:0] error,
  input  logic signed [15:0] gain,
  output logic signed [31:0] product
);

  // Booth digits of the gain, {negative, double, single} per digit
  logic [16:0] window;
  logic [23:0] digits;

  assign window = {gain, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    assign digits[3*j] = window[2*j+1] ^ window[2*j];
    assign digits[3*j+1] = !(window[2*j+1] ^ window[2*j]) & (window[2*j+2] ^ window[2*j+1]);
    assign digits[3*j+2] = window[2*j+2] & !(window[2*j+1] & window[2*j]);
  end

  // Booth rows
  // The one that completes a negation goes into a free low bit of the next
  // row. The sign extensions of all rows become one constant, which rides in
  // the top bits of row 0 together with that row's own sign.
  logic [31:0] row [8];

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [16:0] magnitude;
    logic [16:0] multiple;

    assign magnitude = ({17{digits[3*j]}} & 17'(error)) | ({17{digits[3*j+1]}} & {error, 1'b0});
    assign multiple = magnitude ^ {17{digits[3*j+2]}};

    if (j == 0) begin : g_first
      assign row[j] = {13'b1010101010101, ~multiple[16], multiple[16], multiple[16], multiple[15:0]};
    end else begin : g_next
      logic [31:0] shifted;

      always_comb begin
        shifted = 32'({~multiple[16], multiple[15:0]}) << (2*j);
        shifted[2*j-2] = digits[3*j-1];
      end

      assign row[j] = shifted;
    end
  end

  // Compressor levels
  // The second level takes both sum words first and the carry words last,
  // which mapped about 0.1 ns faster than the words in order.
  logic [31:0] low_sum;
  logic [31:0] low_carry;
  logic [31:0] high_sum;
  logic [31:0] high_carry;
  logic [31:0] final_sum;
  logic [31:0] final_carry;

  cpm_compressor #(.WIDTH(32)) u_low (
    .in_a (row[0]),
    .in_b (row[1]),
    .in_c (row[2]),
    .in_d (row[3]),
    .sum  (low_sum),
    .carry(low_carry)
  );

  cpm_compressor #(.WIDTH(32)) u_high (
    .in_a (row[4]),
    .in_b (row[5]),
    .in_c (row[6]),
    .in_d (row[7]),
    .sum  (high_sum),
    .carry(high_carry)
  );

  cpm_compressor #(.WIDTH(32)) u_final (
    .in_a (low_sum),
    .in_b (high_sum),
    .in_c (low_carry),
    .in_d (high_carry),
    .sum  (final_sum),
    .carry(final_carry)
  );

  // Last digit's negation one
  // Every row covers bit 14, so the one of a negative last digit has no free
  // place in the rows. From bit 14 up, a row of half adders takes it in beside
  // the two words, with a full adder at bit 14 itself.
  logic [31:0] last_one;
  logic [31:0] add_sum;
  logic [31:0] add_carry;

  assign last_one = 32'(digits[23]) << 14;
  assign add_sum = {final_sum[31:14] ^ final_carry[31:14] ^ last_one[31:14], final_sum[13:0]};
  assign add_carry = {(final_sum[30:14] & final_carry[30:14]) | (final_sum[30:14] & last_one[30:14])
                    | (final_carry[30:14] & last_one[30:14]), 1'b0, final_carry[13:0]};

  // Final add
  cpm_prefix_adder #(.WIDTH(32)) u_add (
    .in_a    (add_sum),
    .in_b    (add_carry),
    .carry_in(1'b0),
    .sum     (product)
  );

endmodule
