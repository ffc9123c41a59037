// Piecewise-parabolic Farrow interpolator and index-cycle grid
//
// We keep the four newest valid samples per rail and evaluate the parabola
// between x1 and x2 at the interval M in Horner form, V1 and V2 at E2, the
// first product W at E3 and the output at E4. M is held as radix-4 Booth
// selects, and each product sums its seven rows in two levels of compressors
// and a prefix adder. The grid counter runs beside the coefficients at E2. At
// each cycle start it takes the pending interval and slip from the timing
// loop and fixes the cycle length (7, 8 or 9), which sets the position g and
// the exclusion of every output in that cycle.
module cpm_farrow (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,

  input  logic signed [17:0] mu_pending,
  input  logic [1:0]        slip_pending,
  output logic              slip_taken,

  output logic              out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic [2:0]        out_g,
  output logic              out_excluded,
  output logic              out_start,
  output logic [1:0]        out_length,
  output logic              out_end
);

  // Length codes match the slip codes
  localparam logic [1:0] LENGTH_8 = 2'b00;
  localparam logic [1:0] LENGTH_9 = 2'b01;
  localparam logic [1:0] LENGTH_7 = 2'b11;

  // Radix-4 Booth digits of the interval as one-hot selects, {-2, +2, -1, +1}
  // for each digit, least significant digit first. Zero selects nothing.
  function automatic logic [23:0] booth_selects(input logic signed [11:0] value);
    logic [12:0] bits;
    logic [23:0] selects;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      selects[4*j] = !bits[2*j+2] & (bits[2*j+1] ^ bits[2*j]);
      selects[4*j+1] = bits[2*j+2] & (bits[2*j+1] ^ bits[2*j]);
      selects[4*j+2] = !bits[2*j+2] & bits[2*j+1] & bits[2*j];
      selects[4*j+3] = bits[2*j+2] & !bits[2*j+1] & !bits[2*j];
    end
    return selects;
  endfunction

  // Rows of V1 2^10 + V2 M + 2^8
  // A negative digit selects the inverted multiple, and the one that
  // completes the negation goes into a free low bit of the next row. The sign
  // extensions are replaced by an inverted sign bit in each row and one
  // constant, which rides in row 0 with that row's sign. No row has bit 10
  // free for the last digit's one, so it enters as two ones at bit 9.
  function automatic logic [6:0][25:0] first_rows(
    input logic signed [14:0] v1,
    input logic signed [13:0] v2,
    input logic [23:0]        selects
  );
    logic [14:0]      row;
    logic [25:0]      shifted;
    logic [6:0][25:0] rows;
    rows = '0;
    for (int j = 0; j < 6; j++) begin
      row = ({15{selects[4*j]}} & 15'(v2)) | ({15{selects[4*j+1]}} & ~15'(v2))
          | ({15{selects[4*j+2]}} & {v2, 1'b0}) | ({15{selects[4*j+3]}} & ~{v2, 1'b0});
      if (j == 0) begin
        rows[0] = {9'b101010101, ~row[14], row[14], row[14], row[13:0]};
      end else begin
        // Icarus takes no variable bit select within a packed array element,
        // so each row is built in a vector of its own
        shifted = 26'({~row[14], row[13:0]}) << (2*j);
        shifted[2*j-2] = selects[4*j-3] | selects[4*j-1];
        rows[j] = shifted;
      end
    end
    rows[5][9] = selects[21] | selects[23];
    rows[6] = {v1[14], v1, selects[21] | selects[23], 1'b1, 8'd0};
    return rows;
  endfunction

  // Rows of x1 2^12 + W M + 2^11, built as those of W, with the last digit's
  // one at bit 10 of row 6
  function automatic logic [6:0][28:0] second_rows(
    input logic signed [11:0] x1,
    input logic signed [16:0] w,
    input logic [23:0]        selects
  );
    logic [17:0]      row;
    logic [28:0]      shifted;
    logic [6:0][28:0] rows;
    rows = '0;
    for (int j = 0; j < 6; j++) begin
      row = ({18{selects[4*j]}} & 18'(w)) | ({18{selects[4*j+1]}} & ~18'(w))
          | ({18{selects[4*j+2]}} & {w, 1'b0}) | ({18{selects[4*j+3]}} & ~{w, 1'b0});
      if (j == 0) begin
        rows[0] = {9'b101010101, ~row[17], row[17], row[17], row[16:0]};
      end else begin
        shifted = 29'({~row[17], row[16:0]}) << (2*j);
        shifted[2*j-2] = selects[4*j-3] | selects[4*j-1];
        rows[j] = shifted;
      end
    end
    rows[6] = {{5{x1[11]}}, x1, 1'b1, selects[21] | selects[23], 10'd0};
    return rows;
  endfunction

  logic signed [11:0] sample [2];

  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  // E1 fill count and valid
  logic [1:0] fill;
  logic       valid_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= sample_valid && (fill == 2'd3);
      if (sample_valid && (fill != 2'd3)) begin
        fill <= fill + 2'd1;
      end
    end
  end

  // E2 grid
  logic [3:0] position;
  logic [1:0] length;
  logic       cycle_start;
  logic [1:0] cycle_length;
  logic [3:0] last_position;
  logic       cycle_end;
  logic [2:0] grid;
  logic       excluded;

  assign cycle_start = (position == 4'd0);
  assign cycle_length = cycle_start ? slip_pending : length;
  assign slip_taken = valid_e1 && cycle_start;

  always_comb begin
    case (cycle_length)
      LENGTH_9: last_position = 4'd8;
      LENGTH_7: last_position = 4'd6;
      default: last_position = 4'd7;
    endcase
  end

  assign cycle_end = (position == last_position);

  // A long cycle repeats position 7 first, a short one skips position 0
  always_comb begin
    excluded = 1'b0;
    case (cycle_length)
      LENGTH_9: begin
        grid = position[2:0] - 3'd1;
        excluded = cycle_start;
      end
      LENGTH_7: grid = position[2:0] + 3'd1;
      default: grid = position[2:0];
    endcase
  end

  logic       valid_e2;
  logic [2:0] grid_e2;
  logic       excluded_e2;
  logic       start_e2;
  logic [1:0] length_e2;
  logic       end_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 4'd0;
      length <= LENGTH_8;
      valid_e2 <= 1'b0;
      grid_e2 <= 3'd0;
      excluded_e2 <= 1'b0;
      start_e2 <= 1'b0;
      length_e2 <= LENGTH_8;
      end_e2 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
      grid_e2 <= grid;
      excluded_e2 <= excluded;
      start_e2 <= valid_e1 && cycle_start;
      length_e2 <= cycle_length;
      end_e2 <= valid_e1 && cycle_end;
      if (valid_e1) begin
        position <= cycle_end ? 4'd0 : position + 4'd1;
        length <= cycle_length;
      end
    end
  end

  // E2 interval, M = rhu(mu, 6) as Booth selects, held for the whole cycle
  logic signed [17:0] mu_rounded;
  logic [23:0]        interval_e2;

  assign mu_rounded = mu_pending + 18'sd32;

  always_ff @(posedge clk) begin
    if (slip_taken) begin
      interval_e2 <= booth_selects(12'(mu_rounded >>> 6));
    end
  end

  // E3 and E4 side band
  logic       valid_e3;
  logic [2:0] grid_e3;
  logic       excluded_e3;
  logic       start_e3;
  logic [1:0] length_e3;
  logic       end_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      grid_e3 <= 3'd0;
      excluded_e3 <= 1'b0;
      start_e3 <= 1'b0;
      length_e3 <= LENGTH_8;
      end_e3 <= 1'b0;
      out_valid <= 1'b0;
      out_g <= 3'd0;
      out_excluded <= 1'b0;
      out_start <= 1'b0;
      out_length <= LENGTH_8;
      out_end <= 1'b0;
    end else begin
      valid_e3 <= valid_e2;
      grid_e3 <= grid_e2;
      excluded_e3 <= excluded_e2;
      start_e3 <= start_e2;
      length_e3 <= length_e2;
      end_e3 <= end_e2;
      out_valid <= valid_e3;
      out_g <= grid_e3;
      out_excluded <= excluded_e3;
      out_start <= start_e3;
      out_length <= length_e3;
      out_end <= end_e3;
    end
  end

  logic [23:0] interval_e3;

  always_ff @(posedge clk) begin
    interval_e3 <= interval_e2;
  end

  // Datapath per rail, I then Q
  logic signed [11:0] result [2];

  for (genvar r = 0; r < 2; r++) begin : g_rail

    // E1 taps, x3 newest
    logic signed [11:0] tap [4];

    always_ff @(posedge clk) begin
      if (sample_valid) begin
        tap[0] <= tap[1];
        tap[1] <= tap[2];
        tap[2] <= tap[3];
        tap[3] <= sample[r];
      end
    end

    // E2 coefficients
    logic signed [13:0] v2_e2;
    logic signed [14:0] v1_e2;
    logic signed [11:0] x1_e2;

    always_ff @(posedge clk) begin
      v2_e2 <= 14'(tap[3]) - 14'(tap[2]) - 14'(tap[1]) + 14'(tap[0]);
      v1_e2 <= 15'(tap[2]) + 15'(tap[2]) + 15'(tap[2]) - 15'(tap[3]) - 15'(tap[1]) - 15'(tap[0]);
      x1_e2 <= tap[1];
    end

    // E3 first product, W = rhu(V1 2^10 + V2 M, 9)
    logic [6:0][25:0]   first_row;
    logic [25:0]        first_low_sum;
    logic [25:0]        first_low_carry;
    logic [25:0]        first_high_sum;
    logic [25:0]        first_high_carry;
    logic [25:0]        first_sum;
    logic [25:0]        first_carry;
    // verilator lint_off UNUSEDSIGNAL
    logic [25:0]        w_full;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [16:0] w_e3;
    logic signed [11:0] x1_e3;

    assign first_row = first_rows(v1_e2, v2_e2, interval_e2);

    cpm_compressor #(.WIDTH(26)) u_first_low (
      .in_a (first_row[0]),
      .in_b (first_row[1]),
      .in_c (first_row[2]),
      .in_d (first_row[3]),
      .sum  (first_low_sum),
      .carry(first_low_carry)
    );

    assign first_high_sum = first_row[4] ^ first_row[5] ^ first_row[6];
    assign first_high_carry = {(first_row[4][24:0] & first_row[5][24:0]) | (first_row[4][24:0] & first_row[6][24:0])
                             | (first_row[5][24:0] & first_row[6][24:0]), 1'b0};

    cpm_compressor #(.WIDTH(26)) u_first_final (
      .in_a (first_low_sum),
      .in_b (first_low_carry),
      .in_c (first_high_sum),
      .in_d (first_high_carry),
      .sum  (first_sum),
      .carry(first_carry)
    );

    cpm_prefix_adder #(.WIDTH(26)) u_first_add (
      .in_a    (first_sum),
      .in_b    (first_carry),
      .carry_in(1'b0),
      .sum     (w_full)
    );

    always_ff @(posedge clk) begin
      w_e3 <= w_full[25:9];
      x1_e3 <= x1_e2;
    end

    // E4 second product, y = sat12(rhu(x1 2^12 + W M, 12))
    logic [6:0][28:0] second_row;
    logic [28:0]      second_low_sum;
    logic [28:0]      second_low_carry;
    logic [28:0]      second_high_sum;
    logic [28:0]      second_high_carry;
    logic [28:0]      second_sum;
    logic [28:0]      second_carry;

    assign second_row = second_rows(x1_e3, w_e3, interval_e3);

    cpm_compressor #(.WIDTH(29)) u_second_low (
      .in_a (second_row[0]),
      .in_b (second_row[1]),
      .in_c (second_row[2]),
      .in_d (second_row[3]),
      .sum  (second_low_sum),
      .carry(second_low_carry)
    );

    assign second_high_sum = second_row[4] ^ second_row[5] ^ second_row[6];
    assign second_high_carry = {(second_row[4][27:0] & second_row[5][27:0]) | (second_row[4][27:0] & second_row[6][27:0])
                              | (second_row[5][27:0] & second_row[6][27:0]), 1'b0};

    cpm_compressor #(.WIDTH(29)) u_second_final (
      .in_a (second_low_sum),
      .in_b (second_low_carry),
      .in_c (second_high_sum),
      .in_d (second_high_carry),
      .sum  (second_sum),
      .carry(second_carry)
    );

    // Final add and saturation
    // The low 23 bits are added on their own, and their carry out selects the
    // range and sign of the top six bits, which a short adder forms alongside.
    // That keeps the range check off the end of the long carry path.
    // verilator lint_off UNUSEDSIGNAL
    logic [23:0] y_low;
    // verilator lint_on UNUSEDSIGNAL
    logic [5:0]  y_top;
    logic        y_carry;
    logic        y_sign;
    logic        in_range;

    cpm_prefix_adder #(.WIDTH(24)) u_second_add (
      .in_a    ({1'b0, second_sum[22:0]}),
      .in_b    ({1'b0, second_carry[22:0]}),
      .carry_in(1'b0),
      .sum     (y_low)
    );

    cpm_prefix_adder #(.WIDTH(6)) u_second_top (
      .in_a    (second_sum[28:23]),
      .in_b    (second_carry[28:23]),
      .carry_in(1'b0),
      .sum     (y_top)
    );

    // y fits 12 bits after the shift when bits 28 to 23 are all equal. With
    // the carry in, that holds for a top sum of 62 or 63.
    assign y_carry = y_low[23];
    assign in_range = y_carry ? (y_top[5:1] == 5'b11111) : (y_top == 6'b000000 || y_top == 6'b111111);
    assign y_sign = y_top[5] ^ (y_carry & (y_top[4:0] == 5'b11111));

    always_ff @(posedge clk) begin
      if (in_range) begin
        result[r] <= {y_sign, y_low[22:12]};
      end else begin
        result[r] <= {y_sign, {11{!y_sign}}};
      end
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
