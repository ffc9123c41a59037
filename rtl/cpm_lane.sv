// One carrier-offset hypothesis of the line correlator.
//
// We mix the broadcast 16th-power samples down by the lane's own NCO, then
// correlate each sample against the line A and line B phasors of its grid
// position and add the terms up over the index cycle. At every cycle end the
// completed partial sums go into the 256-word SRAM and, signed by the cycle's
// parity, into the running window sums, which drop the partial sum written 256
// cycles earlier. That oldest word is read right after each write, so it
// waits in a register well before the next cycle end, even when cycles of
// seven samples follow each other.
module cpm_lane #(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] lane_offset,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [2:0]  in_g,
  input  logic        in_excluded,
  input  logic        in_start,
  input  logic        in_end,

  output logic        window_valid,
  output logic [23:0] window_a_i,
  output logic [23:0] window_a_q,
  output logic [23:0] window_b_i,
  output logic [23:0] window_b_q,
  output logic [24:0] window_spread
);

  // Quarter-wave sine table, T[i] = round(2047 sin(2 pi i / 256))
  function automatic logic [10:0] quarter_sine(input logic [6:0] index);
    logic [10:0] value;
    case (index)
      7'd0:    value = 11'd0;
      7'd1:    value = 11'd50;
      7'd2:    value = 11'd100;
      7'd3:    value = 11'd151;
      7'd4:    value = 11'd201;
      7'd5:    value = 11'd251;
      7'd6:    value = 11'd300;
      7'd7:    value = 11'd350;
      7'd8:    value = 11'd399;
      7'd9:    value = 11'd449;
      7'd10:   value = 11'd497;
      7'd11:   value = 11'd546;
      7'd12:   value = 11'd594;
      7'd13:   value = 11'd642;
      7'd14:   value = 11'd690;
      7'd15:   value = 11'd737;
      7'd16:   value = 11'd783;
      7'd17:   value = 11'd830;
      7'd18:   value = 11'd875;
      7'd19:   value = 11'd920;
      7'd20:   value = 11'd965;
      7'd21:   value = 11'd1009;
      7'd22:   value = 11'd1052;
      7'd23:   value = 11'd1095;
      7'd24:   value = 11'd1137;
      7'd25:   value = 11'd1179;
      7'd26:   value = 11'd1219;
      7'd27:   value = 11'd1259;
      7'd28:   value = 11'd1299;
      7'd29:   value = 11'd1337;
      7'd30:   value = 11'd1375;
      7'd31:   value = 11'd1411;
      7'd32:   value = 11'd1447;
      7'd33:   value = 11'd1483;
      7'd34:   value = 11'd1517;
      7'd35:   value = 11'd1550;
      7'd36:   value = 11'd1582;
      7'd37:   value = 11'd1614;
      7'd38:   value = 11'd1644;
      7'd39:   value = 11'd1674;
      7'd40:   value = 11'd1702;
      7'd41:   value = 11'd1729;
      7'd42:   value = 11'd1756;
      7'd43:   value = 11'd1781;
      7'd44:   value = 11'd1805;
      7'd45:   value = 11'd1828;
      7'd46:   value = 11'd1850;
      7'd47:   value = 11'd1871;
      7'd48:   value = 11'd1891;
      7'd49:   value = 11'd1910;
      7'd50:   value = 11'd1927;
      7'd51:   value = 11'd1944;
      7'd52:   value = 11'd1959;
      7'd53:   value = 11'd1973;
      7'd54:   value = 11'd1986;
      7'd55:   value = 11'd1997;
      7'd56:   value = 11'd2008;
      7'd57:   value = 11'd2017;
      7'd58:   value = 11'd2025;
      7'd59:   value = 11'd2032;
      7'd60:   value = 11'd2037;
      7'd61:   value = 11'd2041;
      7'd62:   value = 11'd2045;
      7'd63:   value = 11'd2046;
      default: value = 11'd2047;
    endcase
    return value;
  endfunction

  // Radix-4 Booth digits of a sine or cosine, {negative, double, single} per
  // digit, least significant digit first
  function automatic logic [17:0] booth_digits(input logic signed [11:0] value);
    logic [12:0] bits;
    logic [17:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+1] = (bits[2*j+2] & !bits[2*j+1] & !bits[2*j]) | (!bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j+2] = bits[2*j+2];
    end
    return digits;
  endfunction

  // Mixer rows from Booth digits
  // A negative digit inverts its row, and the one that completes the negation
  // goes into a free low bit of the next row, the last one into a row of its
  // own. The sign extensions are replaced by an inverted sign bit in each row
  // and one constant, which rides in row 0 with that row's sign.
  function automatic logic [6:0][22:0] booth_rows(
    input logic signed [11:0] data,
    input logic [17:0]        digits
  );
    logic [12:0]      magnitude;
    logic [12:0]      row;
    logic [22:0]      shifted;
    logic [6:0][22:0] rows;
    rows = '0;
    for (int j = 0; j < 6; j++) begin
      if (digits[3*j]) begin
        magnitude = 13'(data);
      end else if (digits[3*j+1]) begin
        magnitude = {data, 1'b0};
      end else begin
        magnitude = 13'd0;
      end
      row = digits[3*j+2] ? ~magnitude : magnitude;
      if (j == 0) begin
        rows[0] = {8'b01010101, ~row[12], row[12], row[12], row[11:0]};
      end else begin
        // Icarus takes no variable bit select inside a packed array element
        shifted = 23'({~row[12], row[11:0]}) << (2*j);
        shifted[2*j-2] = digits[3*j-1];
        rows[j] = shifted;
      end
    end
    rows[6][10] = digits[17];
    return rows;
  endfunction

  // Line phasor rows by shift and add
  // The one-hot angle selects 4096 cos(pi a / 8) rounded, that is 4096, 3784,
  // 2896 or 1567 for a = 0 to 3, and no bit set gives zero. Every constant is
  // written in signed digits so that five rows cover all of them, and flip
  // negates the constant. A negative term takes the inverted value, and the
  // ones that complete those negations form a sixth row. Within one angle no
  // two terms share a shift, so each bit of that row is a plain OR.
  function automatic logic [5:0][23:0] line_rows(
    input logic signed [11:0] mixed,
    input logic               flip,
    input logic [3:0]         angle
  );
    logic [23:0]      plus;
    logic [23:0]      minus;
    logic [5:0][23:0] rows;
    plus = 24'(mixed) ^ {24{flip}};
    minus = ~plus;
    rows[0] = ({24{angle[0] | angle[1] | angle[2]}} & (plus << 12)) | ({24{angle[3]}} & (plus << 10));
    rows[1] = ({24{angle[1]}} & (minus << 8)) | ({24{angle[2]}} & (minus << 10)) | ({24{angle[3]}} & (plus << 9));
    rows[2] = ({24{angle[1]}} & (minus << 6)) | ({24{angle[2]}} & (minus << 7)) | ({24{angle[3]}} & (plus << 5));
    rows[3] = ({24{angle[1]}} & (plus << 3)) | ({24{angle[2]}} & (minus << 6)) | ({24{angle[3]}} & minus);
    rows[4] = {24{angle[2]}} & (plus << 4);

    // Completing ones, at the shift of each inverted term
    rows[5] = 24'd0;
    rows[5][12] = (angle[0] | angle[1] | angle[2]) & flip;
    rows[5][10] = (angle[3] & flip) | (angle[2] & ~flip);
    rows[5][9] = angle[3] & flip;
    rows[5][8] = angle[1] & ~flip;
    rows[5][7] = angle[2] & ~flip;
    rows[5][6] = (angle[1] | angle[2]) & ~flip;
    rows[5][5] = angle[3] & flip;
    rows[5][4] = angle[2] & flip;
    rows[5][3] = angle[1] & flip;
    rows[5][0] = angle[3] & ~flip;
    return rows;
  endfunction

  // Lane NCO
  // We keep theta + 128 rather than theta, so the table index is simply the
  // upper byte. The sine and cosine of the current phase are registered with
  // it as Booth digits, which keeps the table lookup and the Booth encoding
  // out of the E14 multipliers.
  logic [15:0]        phase;
  logic [15:0]        phase_next;
  logic [1:0]         quadrant;
  logic [5:0]         step;
  logic [10:0]        table_near;
  logic [10:0]        table_far;
  logic signed [11:0] sine_next;
  logic signed [11:0] cosine_next;
  logic [17:0]        sine_digits;
  logic [17:0]        cosine_digits;

  assign phase_next = phase + lane_offset;
  assign quadrant = phase_next[15:14];
  assign step = phase_next[13:8];
  assign table_near = quarter_sine({1'b0, step});
  assign table_far = quarter_sine(7'd64 - {1'b0, step});

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine_next = $signed({1'b0, table_near});
        cosine_next = $signed({1'b0, table_far});
      end
      2'd1: begin
        sine_next = $signed({1'b0, table_far});
        cosine_next = -$signed({1'b0, table_near});
      end
      2'd2: begin
        sine_next = -$signed({1'b0, table_near});
        cosine_next = -$signed({1'b0, table_far});
      end
      default: begin
        sine_next = -$signed({1'b0, table_far});
        cosine_next = $signed({1'b0, table_near});
      end
    endcase
  end

  // Reset to theta = 0, where the sine is T[0] and the cosine T[64]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 16'd128;
      sine_digits <= booth_digits(12'sd0);
      cosine_digits <= booth_digits(12'sd2047);
    end else if (in_valid) begin
      phase <= phase_next;
      sine_digits <= booth_digits(sine_next);
      cosine_digits <= booth_digits(cosine_next);
    end
  end

  // E14 mixer products
  logic signed [22:0] zi_cos;
  logic signed [22:0] zq_sin;
  logic signed [22:0] zq_cos;
  logic signed [22:0] zi_sin;
  logic               valid_e14;
  logic               start_e14;
  logic               end_e14;
  logic [2:0]         g_e14;
  logic               excluded_e14;

  // Products in the order zi_cos, zq_sin, zq_cos, zi_sin, each from seven
  // rows in two levels of compressors and a prefix adder
  logic [22:0] mixer_product [4];

  for (genvar k = 0; k < 4; k++) begin : g_mixer
    logic [6:0][22:0] rows;
    logic [22:0]      low_sum;
    logic [22:0]      low_carry;
    logic [22:0]      high_sum;
    logic [22:0]      high_carry;
    logic [22:0]      sum;
    logic [22:0]      carry;

    assign rows = booth_rows((k == 0 || k == 3) ? in_i : in_q, (k % 2 == 0) ? cosine_digits : sine_digits);

    cpm_compressor #(.WIDTH(23)) u_low (
      .in_a (rows[0]),
      .in_b (rows[1]),
      .in_c (rows[2]),
      .in_d (rows[3]),
      .sum  (low_sum),
      .carry(low_carry)
    );

    assign high_sum = rows[4] ^ rows[5] ^ rows[6];
    assign high_carry = {(rows[4][21:0] & rows[5][21:0]) | (rows[4][21:0] & rows[6][21:0]) | (rows[5][21:0] & rows[6][21:0]), 1'b0};

    cpm_compressor #(.WIDTH(23)) u_final (
      .in_a (low_sum),
      .in_b (low_carry),
      .in_c (high_sum),
      .in_d (high_carry),
      .sum  (sum),
      .carry(carry)
    );

    cpm_prefix_adder #(.WIDTH(23)) u_add (
      .in_a    (sum),
      .in_b    (carry),
      .carry_in(1'b0),
      .sum     (mixer_product[k])
    );
  end

  always_ff @(posedge clk) begin
    zi_cos <= mixer_product[0];
    zq_sin <= mixer_product[1];
    zq_cos <= mixer_product[2];
    zi_sin <= mixer_product[3];
    g_e14 <= in_g;
    excluded_e14 <= in_excluded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e14 <= 1'b0;
      start_e14 <= 1'b0;
      end_e14 <= 1'b0;
    end else begin
      valid_e14 <= in_valid;
      start_e14 <= in_start;
      end_e14 <= in_end;
    end
  end

  // E15 mixer sum, rhu and sat12
  logic signed [23:0] mix_sum_i;
  logic signed [23:0] mix_sum_q;
  logic signed [12:0] mix_round_i;
  logic signed [12:0] mix_round_q;
  logic signed [11:0] mixed_i;
  logic signed [11:0] mixed_q;
  logic [2:0]         index_c;
  logic [2:0]         index_s;
  logic               valid_e15;
  logic               start_e15;
  logic               end_e15;
  logic [3:0]         angle_c;
  logic [3:0]         angle_s;
  logic               cosine_negative;

  // Angle indices of C[g] and S[g]
  always_comb begin
    if (g_e14 > 3'd4) begin
      index_c = 3'd0 - g_e14;
      index_s = g_e14 - 3'd4;
    end else begin
      index_c = g_e14;
      index_s = 3'd4 - g_e14;
    end
  end

  assign mix_sum_i = zi_cos + zq_sin + 24'sd1024;
  assign mix_sum_q = zq_cos - zi_sin + 24'sd1024;
  assign mix_round_i = 13'(mix_sum_i >>> 11);
  assign mix_round_q = 13'(mix_sum_q >>> 11);

  always_ff @(posedge clk) begin
    if (mix_round_i > 13'sd2047) begin
      mixed_i <= 12'sh7ff;
    end else if (mix_round_i < -13'sd2048) begin
      mixed_i <= 12'sh800;
    end else begin
      mixed_i <= mix_round_i[11:0];
    end
    if (mix_round_q > 13'sd2047) begin
      mixed_q <= 12'sh7ff;
    end else if (mix_round_q < -13'sd2048) begin
      mixed_q <= 12'sh800;
    end else begin
      mixed_q <= mix_round_q[11:0];
    end
    if (excluded_e14) begin
      angle_c <= 4'd0;
      angle_s <= 4'd0;
    end else begin
      angle_c <= 4'(5'd1 << index_c);
      angle_s <= 4'(5'd1 << index_s);
    end
    cosine_negative <= g_e14 > 3'd4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e15 <= 1'b0;
      start_e15 <= 1'b0;
      end_e15 <= 1'b0;
    end else begin
      valid_e15 <= valid_e14;
      start_e15 <= start_e14;
      end_e15 <= end_e14;
    end
  end

  // E16 line products
  logic signed [23:0] mi_c;
  logic signed [23:0] mq_s;
  logic signed [23:0] mq_c;
  logic signed [23:0] mi_s;
  logic               valid_e16;
  logic               start_e16;
  logic               end_e16;

  // Products in the order mi_c, mq_c, mi_s, mq_s, each from six rows in two
  // levels of compressors and a prefix adder
  logic [23:0] line_product [4];

  for (genvar k = 0; k < 4; k++) begin : g_line
    logic [5:0][23:0] rows;
    logic [23:0]      low_sum;
    logic [23:0]      low_carry;
    logic [23:0]      sum;
    logic [23:0]      carry;

    assign rows = line_rows((k % 2 == 0) ? mixed_i : mixed_q, (k < 2) ? cosine_negative : 1'b0, (k < 2) ? angle_c : angle_s);

    cpm_compressor #(.WIDTH(24)) u_low (
      .in_a (rows[0]),
      .in_b (rows[1]),
      .in_c (rows[2]),
      .in_d (rows[3]),
      .sum  (low_sum),
      .carry(low_carry)
    );

    cpm_compressor #(.WIDTH(24)) u_final (
      .in_a (low_sum),
      .in_b (low_carry),
      .in_c (rows[4]),
      .in_d (rows[5]),
      .sum  (sum),
      .carry(carry)
    );

    cpm_prefix_adder #(.WIDTH(24)) u_add (
      .in_a    (sum),
      .in_b    (carry),
      .carry_in(1'b0),
      .sum     (line_product[k])
    );
  end

  always_ff @(posedge clk) begin
    mi_c <= line_product[0];
    mq_c <= line_product[1];
    mi_s <= line_product[2];
    mq_s <= line_product[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e16 <= 1'b0;
      start_e16 <= 1'b0;
      end_e16 <= 1'b0;
    end else begin
      valid_e16 <= valid_e15;
      start_e16 <= start_e15;
      end_e16 <= end_e15;
    end
  end

  // E17 line sums and partial sums
  // The sat13 and sat16 clamps are left out because they can never act. With
  // |m| <= 2048 and |C| + |S| <= 5792 a term stays within +-2897, and at most
  // eight terms (23,176) go into a partial sum.
  logic signed [24:0] line_sum_a_i;
  logic signed [24:0] line_sum_a_q;
  logic signed [24:0] line_sum_b_i;
  logic signed [24:0] line_sum_b_q;
  logic signed [15:0] term_a_i;
  logic signed [15:0] term_a_q;
  logic signed [15:0] term_b_i;
  logic signed [15:0] term_b_q;
  logic signed [15:0] partial_a_i;
  logic signed [15:0] partial_a_q;
  logic signed [15:0] partial_b_i;
  logic signed [15:0] partial_b_q;
  logic               cycle_end;

  assign line_sum_a_i = mi_c + mq_s + 25'sd2048;
  assign line_sum_a_q = mq_c - mi_s + 25'sd2048;
  assign line_sum_b_i = mi_c - mq_s + 25'sd2048;
  assign line_sum_b_q = mq_c + mi_s + 25'sd2048;
  assign term_a_i = 16'(line_sum_a_i >>> 12);
  assign term_a_q = 16'(line_sum_a_q >>> 12);
  assign term_b_i = 16'(line_sum_b_i >>> 12);
  assign term_b_q = 16'(line_sum_b_q >>> 12);

  always_ff @(posedge clk) begin
    if (valid_e16) begin
      if (start_e16) begin
        partial_a_i <= term_a_i;
        partial_a_q <= term_a_q;
        partial_b_i <= term_b_i;
        partial_b_q <= term_b_q;
      end else begin
        partial_a_i <= partial_a_i + term_a_i;
        partial_a_q <= partial_a_q + term_a_q;
        partial_b_i <= partial_b_i + term_b_i;
        partial_b_q <= partial_b_q + term_b_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_end <= 1'b0;
    end else begin
      cycle_end <= valid_e16 & end_e16;
    end
  end

  // Lane SRAM
  // The word of the next cycle is read one edge after each write and lands
  // in the oldest-word register one edge later, because clock to A_DOUT
  // leaves no time for logic behind the macro.
  logic [7:0]  cycle_address;
  logic        window_full;
  logic        read_request;
  logic        oldest_load;
  logic [63:0] read_data;
  logic [63:0] oldest_word;

  cpm_sram_256x64 u_sram (
    .clk       (clk),
    .read      (read_request),
    .write     (cycle_end),
    .address   (cycle_address),
    .write_data({partial_a_i, partial_a_q, partial_b_i, partial_b_q}),
    .read_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      oldest_load <= 1'b0;
    end else begin
      read_request <= cycle_end;
      oldest_load <= read_request;
    end
  end

  logic oldest_clk;

  cpm_clock_gate u_oldest_gate (
    .clk        (clk),
    .enable     (oldest_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest_word <= read_data;
  end

  // E18 window update
  // The fill count F is the cycle address until it first wraps and 256 after
  // that, so only the full flag is kept. The window sums clear in reset
  // instead of loading s P when F == 0, which gives the same sums without a
  // select in front of the adders.
  logic        window_clk;
  logic [63:0] oldest_used;

  cpm_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (cycle_end | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  assign oldest_used = window_full ? oldest_word : 64'd0;

  // Cycle sign
  // The 16th power changes sign every index cycle while the phasors restart,
  // so odd cycles enter the window negated. The oldest word is 256 cycles old
  // and has the same parity. We form W + s (P - O) as one three-input sum,
  // with the two's complement carries of both negations folded into the +1.
  logic        cycle_odd;
  logic [23:0] sign_mask;
  logic [23:0] new_a_i;
  logic [23:0] new_a_q;
  logic [23:0] new_b_i;
  logic [23:0] new_b_q;
  logic [23:0] old_a_i;
  logic [23:0] old_a_q;
  logic [23:0] old_b_i;
  logic [23:0] old_b_q;

  assign cycle_odd = cycle_address[0];
  assign sign_mask = {24{cycle_odd}};
  assign new_a_i = 24'(partial_a_i) ^ sign_mask;
  assign new_a_q = 24'(partial_a_q) ^ sign_mask;
  assign new_b_i = 24'(partial_b_i) ^ sign_mask;
  assign new_b_q = 24'(partial_b_q) ^ sign_mask;
  assign old_a_i = 24'($signed(oldest_used[63:48])) ^ ~sign_mask;
  assign old_a_q = 24'($signed(oldest_used[47:32])) ^ ~sign_mask;
  assign old_b_i = 24'($signed(oldest_used[31:16])) ^ ~sign_mask;
  assign old_b_q = 24'($signed(oldest_used[15:0])) ^ ~sign_mask;

  // Window sums, each W + s (P - O) in one three-input adder
  logic [23:0] next_a_i;
  logic [23:0] next_a_q;
  logic [23:0] next_b_i;
  logic [23:0] next_b_q;

  cpm_window_adder u_window_a_i (.in_a(window_a_i), .in_b(new_a_i), .in_c(old_a_i), .total(next_a_i));
  cpm_window_adder u_window_a_q (.in_a(window_a_q), .in_b(new_a_q), .in_c(old_a_q), .total(next_a_q));
  cpm_window_adder u_window_b_i (.in_a(window_b_i), .in_b(new_b_i), .in_c(old_b_i), .total(next_b_i));
  cpm_window_adder u_window_b_q (.in_a(window_b_q), .in_b(new_b_q), .in_c(old_b_q), .total(next_b_q));

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      cycle_address <= 8'd0;
      window_full <= 1'b0;
      window_a_i <= 24'd0;
      window_a_q <= 24'd0;
      window_b_i <= 24'd0;
      window_b_q <= 24'd0;
    end else begin
      cycle_address <= cycle_address + 8'd1;
      if (cycle_address == 8'd255) begin
        window_full <= 1'b1;
      end
      window_a_i <= next_a_i;
      window_a_q <= next_a_q;
      window_b_i <= next_b_i;
      window_b_q <= next_b_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= cycle_end;
    end
  end

  // Window spread
  // Beside the window sums we keep the sum of both lines' partial-sum
  // magnitudes over the same cycles, which the lock rule weighs the score
  // against. Lock is not on the loop path, so the spread runs two edges
  // behind the windows (E20), with the rail sizes registered at E18 and the
  // magnitudes at E19. The oldest word's magnitude is ready long before the
  // next cycle end, two edges after the word itself. A word is stored
  // unsigned by the cycle sign, which leaves its magnitudes unchanged.
  function automatic logic [15:0] size(logic [15:0] rail);
    return rail[15] ? 16'(-rail) : rail;
  endfunction

  function automatic logic [15:0] magnitude(logic [15:0] real_size, logic [15:0] imaginary_size);
    logic [15:0] larger;
    logic [15:0] smaller;
    larger = (real_size > imaginary_size) ? real_size : imaginary_size;
    smaller = (real_size > imaginary_size) ? imaginary_size : real_size;
    return larger + 16'((17'(smaller) + 17'd1) >> 1);
  endfunction

  logic             oldest_size_load;
  logic             oldest_magnitude_load;
  logic             oldest_size_clk;
  logic             oldest_magnitude_clk;
  logic [3:0][15:0] oldest_size;
  logic [16:0]      oldest_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_size_load <= 1'b0;
      oldest_magnitude_load <= 1'b0;
    end else begin
      oldest_size_load <= oldest_load;
      oldest_magnitude_load <= oldest_size_load;
    end
  end

  cpm_clock_gate u_oldest_size_gate (
    .clk        (clk),
    .enable     (oldest_size_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (oldest_size_clk)
  );

  always_ff @(posedge oldest_size_clk) begin
    oldest_size[3] <= size(oldest_word[63:48]);
    oldest_size[2] <= size(oldest_word[47:32]);
    oldest_size[1] <= size(oldest_word[31:16]);
    oldest_size[0] <= size(oldest_word[15:0]);
  end

  cpm_clock_gate u_oldest_magnitude_gate (
    .clk        (clk),
    .enable     (oldest_magnitude_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (oldest_magnitude_clk)
  );

  always_ff @(posedge oldest_magnitude_clk) begin
    oldest_magnitude <= 17'(magnitude(oldest_size[3], oldest_size[2])) + 17'(magnitude(oldest_size[1], oldest_size[0]));
  end

  // E18 rail sizes of the new partial sums, and the oldest word's magnitude
  // once the window is full
  logic [3:0][15:0] new_size;
  logic [16:0]      spread_old;

  always_ff @(posedge window_clk) begin
    new_size[3] <= size(partial_a_i);
    new_size[2] <= size(partial_a_q);
    new_size[1] <= size(partial_b_i);
    new_size[0] <= size(partial_b_q);
    spread_old <= window_full ? oldest_magnitude : 17'd0;
  end

  // E19 magnitudes of the new partial sums
  logic        magnitude_clk;
  logic [16:0] spread_new;

  cpm_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (window_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    spread_new <= 17'(magnitude(new_size[3], new_size[2])) + 17'(magnitude(new_size[1], new_size[0]));
  end

  // E20 spread
  logic spread_load;
  logic spread_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_load <= 1'b0;
    end else begin
      spread_load <= window_valid;
    end
  end

  cpm_clock_gate u_spread_gate (
    .clk        (clk),
    .enable     (spread_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    if (!rst_n) begin
      window_spread <= 25'd0;
    end else begin
      window_spread <= window_spread + 25'(spread_new) - 25'(spread_old);
    end
  end

endmodule
