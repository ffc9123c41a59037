// Reduction of the lane windows to a winner, two phases and the loop errors
//
// At every index-cycle end we take all lanes' window sums (E19) and form the
// line magnitudes (E20). We then compare the lane scores, pick the highest
// with the lowest index on a tie and route its two windows to the CORDICs
// (E21). From the two phases we derive the timing and carrier errors, the
// index decision and the lock state (E28). Each bank that loads once per
// event sits behind its own clock gate.
module cpm_reduce #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   window_valid,
  input  logic [LANES-1:0][23:0] window_a_i,
  input  logic [LANES-1:0][23:0] window_a_q,
  input  logic [LANES-1:0][23:0] window_b_i,
  input  logic [LANES-1:0][23:0] window_b_q,
  input  logic [LANES-1:0][24:0] window_spread,

  input  logic [LANES-1:0][15:0] lane_offset,
  input  logic [15:0]            ref_timing,
  input  logic [15:0]            ref_carrier,
  input  logic [15:0]            lock_threshold,
  input  logic [3:0]             lock_count,

  output logic                   event19_valid,

  output logic                   event20_valid,
  output logic [LANES-1:0][24:0] magnitude_a,
  output logic [LANES-1:0][24:0] magnitude_b,

  output logic                   event27_valid,
  output logic [15:0]            phase_a,
  output logic [15:0]            phase_b,

  output logic                   event28_valid,
  output logic [15:0]            timing_error,
  output logic [15:0]            carrier_error,
  output logic                   decision,
  output logic                   lock,
  output logic                   held,
  output logic [3:0]             lock_counter,
  output logic [2:0]             winner,
  output logic [15:0]            winner_offset,
  output logic [15:0]            cycle_count
);

  // mag = max(|I|, |Q|) + rhu(min(|I|, |Q|), 1)
  //
  // Both orderings are summed straight from the conditionally inverted rails
  // while the two sizes are compared, so the compare only selects. For a
  // negative rail, |v| = ~v + 1 and rhu(|v|, 1) = (~v >> 1) + 1.
  function automatic logic [24:0] magnitude(logic [23:0] real_part, logic [23:0] imaginary_part);
    logic               real_sign;
    logic               imaginary_sign;
    logic [23:0]        real_ones;
    logic [23:0]        imaginary_ones;
    logic [24:0]        real_larger;
    logic [24:0]        imaginary_larger;
    logic signed [25:0] difference;
    real_sign = real_part[23];
    imaginary_sign = imaginary_part[23];
    real_ones = real_part ^ {24{real_sign}};
    imaginary_ones = imaginary_part ^ {24{imaginary_sign}};
    real_larger = 25'(real_ones) + 25'(imaginary_ones[23:1]) + 25'(real_sign) + 25'(imaginary_sign | imaginary_part[0]);
    imaginary_larger = 25'(imaginary_ones) + 25'(real_ones[23:1]) + 25'(imaginary_sign) + 25'(real_sign | real_part[0]);
    difference = 26'(real_ones) - 26'(imaginary_ones) + 26'(real_sign) - 26'(imaginary_sign);
    return (difference < 26'sd0) ? imaginary_larger : real_larger;
  endfunction

  // Event valid chain, E19 to E28
  logic [9:0] event_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 10'd0;
    end else begin
      event_valid <= {event_valid[8:0], window_valid};
    end
  end

  // Cycle ends at least seven edges apart
  //
  // The select bank, the coherence chain and the CORDICs hold one cycle end's
  // data from E21 to E28, so a cycle end within six edges of the last one
  // would overwrite it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle_end_spacing: assert (!(window_valid && (|event_valid[5:0])));
    end
  end

  assign event19_valid = event_valid[0];
  assign event20_valid = event_valid[1];
  assign event27_valid = event_valid[8];
  assign event28_valid = event_valid[9];

  // E19 transport registers
  logic                   transport_clk;
  logic [LANES-1:0][23:0] transport_a_i;
  logic [LANES-1:0][23:0] transport_a_q;
  logic [LANES-1:0][23:0] transport_b_i;
  logic [LANES-1:0][23:0] transport_b_q;

  cpm_clock_gate u_transport_gate (
    .clk        (clk),
    .enable     (window_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_a_i <= window_a_i;
    transport_a_q <= window_a_q;
    transport_b_i <= window_b_i;
    transport_b_q <= window_b_q;
  end

  // E20 magnitudes
  logic magnitude_clk;

  cpm_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (event19_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clk)
  );

  logic [LANES-1:0][24:0] next_magnitude_a;
  logic [LANES-1:0][24:0] next_magnitude_b;
  logic [LANES-1:0]       whole_a;
  logic [LANES-1:0]       whole_b;
  logic [LANES-1:0]       holder;
  logic [LANES-1:0]       pinned;
  logic                   doubled;
  logic                   window_full;
  logic                   graded;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
    assign next_magnitude_a[lane] = magnitude(transport_a_i[lane], transport_a_q[lane]);
    assign next_magnitude_b[lane] = magnitude(transport_b_i[lane], transport_b_q[lane]);

    always_ff @(posedge magnitude_clk) begin
      magnitude_a[lane] <= next_magnitude_a[lane];
      magnitude_b[lane] <= next_magnitude_b[lane];
    end
  end

  // Kogge-Stone carries
  //
  // The compare and the score sum are written as parallel-prefix logic, since
  // a ripple carry through 28 bits takes most of the cycle at the slow corner.
  function automatic logic [27:0] prefix_carries(logic [27:0] x, logic [27:0] y);
    logic [27:0] carry_generate;
    logic [27:0] carry_propagate;
    carry_generate = x & y;
    carry_propagate = x ^ y;
    for (int span = 1; span < 28; span = span * 2) begin
      for (int position = 27; position >= span; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - span];
      end
    end
    return {carry_generate[26:0], 1'b0};
  endfunction

  // E21 scores and winner compare, all pairs
  //
  // Each pair is decided once, from the sign of magA + magB of the lower lane
  // less those of the higher lane, without waiting for the score adders. The
  // last winner (the holder) adds half of each of its magnitudes, so a lane
  // must beat it by half its score to take over. At a lane's center a
  // neighbor whose line is nulled can outscore the line on self-noise alone,
  // and its phases would then pull the timing loop. From the first full
  // window on, the holder adds the line that was its stronger at the last
  // cycle end and half the other instead, so a fade of one line costs it less
  // against a neighbor's self-noise, and its whole score while its coherence
  // flag is up. While that flag is up and lock was not held, it adds twice its
  // score, so that a neighbor or the mirror lane that won on the partial
  // windows gives way to the center lane before lock. Every lane forms the
  // terms that it would add as the holder from its own magnitudes and three
  // flags loaded at the last E27, so the
  // holder's select only gates them, while the first two rows of the compare
  // run. The six terms are compressed to two and
  // only the sign is resolved. The carry words take the +1 of each inverted
  // term in their free low bit. The lower lane keeps the win on a tie.
  // Magnitudes stay below 1.5 * 2^23, so the margin fits 28 bits.
  logic [LANES-1:0][LANES-1:0] wins;
  logic [LANES-1:0]            beats_all;
  logic                        first_full;
  logic [LANES-1:0][27:0]      term_a;
  logic [LANES-1:0][27:0]      term_b;

  assign first_full = !window_full && cycle_count == 16'd255;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    assign term_a[lane] = doubled ? {2'd0, magnitude_a[lane], 1'b0} :
                          whole_a[lane] ? 28'(magnitude_a[lane]) : 28'(magnitude_a[lane] >> 1);
    assign term_b[lane] = doubled ? {2'd0, magnitude_b[lane], 1'b0} :
                          whole_b[lane] ? 28'(magnitude_b[lane]) : 28'(magnitude_b[lane] >> 1);
  end


  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [27:0] own_a;
    logic [27:0] own_b;

    assign own_a = 28'(magnitude_a[lane]);
    assign own_b = 28'(magnitude_b[lane]);

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other > lane) begin : g_higher
        logic [27:0] less_a;
        logic [27:0] less_b;
        logic [27:0] first_sum;
        logic [27:0] first_carry;
        logic [27:0] second_sum;
        logic [27:0] second_carry;
        logic        own_holds;
        logic        other_holds;
        logic [27:0] hold_a;
        logic [27:0] hold_b;
        logic [27:0] third_sum;
        logic [27:0] third_carry;
        logic [27:0] fourth_sum;
        logic [27:0] fourth_carry;
        logic [27:0] margin_carries;

        assign less_a = ~28'(magnitude_a[other]);
        assign less_b = ~28'(magnitude_b[other]);
        assign first_sum = own_a ^ own_b ^ less_a;
        assign first_carry = {(own_a[26:0] & own_b[26:0]) | (own_a[26:0] & less_a[26:0]) | (own_b[26:0] & less_a[26:0]), 1'b1};
        assign second_sum = first_sum ^ first_carry ^ less_b;
        assign second_carry = {(first_sum[26:0] & first_carry[26:0]) | (first_sum[26:0] & less_b[26:0]) | (first_carry[26:0] & less_b[26:0]), 1'b1};
        assign own_holds = holder[lane];
        assign other_holds = holder[other];
        assign hold_a = own_holds ? term_a[lane] : (other_holds ? ~term_a[other] : 28'd0);
        assign hold_b = own_holds ? term_b[lane] : (other_holds ? ~term_b[other] : 28'd0);
        assign third_sum = second_sum ^ second_carry ^ hold_a;
        assign third_carry = {(second_sum[26:0] & second_carry[26:0]) | (second_sum[26:0] & hold_a[26:0]) | (second_carry[26:0] & hold_a[26:0]), other_holds};
        assign fourth_sum = third_sum ^ third_carry ^ hold_b;
        assign fourth_carry = {(third_sum[26:0] & third_carry[26:0]) | (third_sum[26:0] & hold_b[26:0]) | (third_carry[26:0] & hold_b[26:0]), other_holds};
        assign margin_carries = prefix_carries(fourth_sum, fourth_carry);
        assign wins[lane][other] = !(fourth_sum[27] ^ fourth_carry[27] ^ margin_carries[27]);
      end else if (other < lane) begin : g_lower
        assign wins[lane][other] = !wins[other][lane];
      end else begin : g_self
        assign wins[lane][other] = 1'b1;
      end
    end

    assign beats_all[lane] = &wins[lane];
  end

  // E21 winner select
  //
  // The winner and its offset are only read again at E28. Events
  // are at least seven edges apart (an index cycle has at least seven
  // outputs), so this bank still holds them then and they are not piped.
  // While the pin is set, the held winner is chosen whatever the compare
  // gives.
  logic [LANES-1:0] chosen;

  assign chosen = (|pinned) ? pinned : beats_all;

  logic        select_clk;
  logic [23:0] next_a_i;
  logic [23:0] next_a_q;
  logic [23:0] next_b_i;
  logic [23:0] next_b_q;
  logic [15:0] next_offset;
  logic [2:0]  next_winner;
  logic [23:0] select_a_i;
  logic [23:0] select_a_q;
  logic [23:0] select_b_i;
  logic [23:0] select_b_q;
  logic        next_a_clockwise;
  logic        next_b_clockwise;
  logic        select_a_clockwise;
  logic        select_b_clockwise;
  logic [15:0] select_offset;
  logic [2:0]  select_winner;

  // Direction of CORDIC iteration 0, y >= 0 after the half-plane flip
  function automatic logic first_clockwise(logic [23:0] x, logic [23:0] y);
    return x[23] ? (y[23] || y == 24'd0) : !y[23];
  endfunction

  always_comb begin
    next_a_i = 24'd0;
    next_a_q = 24'd0;
    next_b_i = 24'd0;
    next_b_q = 24'd0;
    next_a_clockwise = 1'b0;
    next_b_clockwise = 1'b0;
    next_offset = 16'd0;
    next_winner = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_a_i = next_a_i | (transport_a_i[lane] & {24{chosen[lane]}});
      next_a_q = next_a_q | (transport_a_q[lane] & {24{chosen[lane]}});
      next_b_i = next_b_i | (transport_b_i[lane] & {24{chosen[lane]}});
      next_b_q = next_b_q | (transport_b_q[lane] & {24{chosen[lane]}});
      next_a_clockwise = next_a_clockwise | (first_clockwise(transport_a_i[lane], transport_a_q[lane]) && chosen[lane]);
      next_b_clockwise = next_b_clockwise | (first_clockwise(transport_b_i[lane], transport_b_q[lane]) && chosen[lane]);
      next_offset = next_offset | (lane_offset[lane] & {16{chosen[lane]}});
      next_winner = next_winner | (3'(lane) & {3{chosen[lane]}});
    end
  end

  cpm_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (event20_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  // The holder is the winner chosen here at the last cycle end, not the copy
  // loaded at E28, which at seven edges apart loads at this same edge. It is
  // kept one-hot, so that the compare's gates take it without a decode.
  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      holder <= LANES'(1);
    end else begin
      holder <= chosen;
    end
  end

  always_ff @(posedge select_clk) begin
    select_a_i <= next_a_i;
    select_a_q <= next_a_q;
    select_b_i <= next_b_i;
    select_b_q <= next_b_q;
    select_a_clockwise <= next_a_clockwise;
    select_b_clockwise <= next_b_clockwise;
    select_offset <= next_offset;
    select_winner <= next_winner;
  end

  // Coherence, E21 to E26
  // Noise at the level that the gain control holds scores as high as the
  // signal, but its score is a smaller share of the window spread (about 0.08
  // against 0.19). We weigh the score against 19/128 of the spread, by shifts
  // and adds, and average the margin over about 256 cycle ends, starting from
  // zero before the window is full and from minus the spread share at the
  // first full window, because a single window of noise can pass the share.
  // The lanes update their spreads two edges behind the windows, and lock is
  // not on the loop path, so the average takes one step an edge up to E26.
  // Each register of this chain reloads at every edge from E22 to E26 with
  // inputs that no longer change, since cycle ends are at least seven edges
  // apart and the average and fill flag last changed at the previous E28.
  // The same holds for the winner's magnitudes, which the next cycle end's
  // E20 replaces at E27 at the earliest.
  logic                   coherence_clk;
  logic [24:0]            select_spread;
  logic [29:0]            spread_share;
  logic signed [33:0]     margin;
  logic signed [34:0]     coherence_step;
  logic signed [33:0]     next_coherence;
  logic signed [33:0]     coherence;
  logic [24:0]            winner_spread;
  logic [24:0]            winner_a;
  logic [24:0]            winner_b;
  logic [25:0]            winner_score;
  logic                   select_unbalanced;

  cpm_clock_gate u_coherence_gate (
    .clk        (clk),
    .enable     ((|event_valid[6:2]) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (coherence_clk)
  );

  // The winner's spread and magnitudes, selected by the select bank's copy of
  // the winner, which holds from E21 to the next E21. The lanes' spreads load
  // at E20 and the magnitudes here at E20, and both stay until the next cycle
  // end's E20, at E27 at the earliest, so the spreads need no transport
  // register.
  always_comb begin
    winner_spread = 25'd0;
    winner_a = 25'd0;
    winner_b = 25'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner_spread = winner_spread | (window_spread[lane] & {25{select_winner == 3'(lane)}});
      winner_a = winner_a | (magnitude_a[lane] & {25{select_winner == 3'(lane)}});
      winner_b = winner_b | (magnitude_b[lane] & {25{select_winner == 3'(lane)}});
    end
  end

  // The winner's score for the margin and lock, and one of its lines under
  // half the other for the timing error at E28
  always_ff @(posedge coherence_clk) begin
    winner_score <= 26'(winner_a) + 26'(winner_b);
    select_unbalanced <= ({winner_a, 1'b0} < 26'(winner_b)) || ({winner_b, 1'b0} < 26'(winner_a));
  end

  // Which line of each lane is the stronger at this cycle end, for the
  // whole-line flags of the next
  logic [LANES-1:0] a_stronger;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    always_ff @(posedge coherence_clk) begin
      a_stronger[lane] <= magnitude_a[lane] >= magnitude_b[lane];
    end
  end

  always_ff @(posedge coherence_clk) begin
    select_spread <= winner_spread;
    spread_share <= 30'({select_spread, 4'd0}) + 30'({select_spread, 1'b0}) + 30'(select_spread);
    margin <= $signed(34'({winner_score, 7'd0})) - $signed(34'(spread_share));
    coherence_step <= (35'(margin) - 35'(coherence)) >>> 8;
    if (first_full) begin
      next_coherence <= -$signed(34'(spread_share));
    end else if (window_full) begin
      next_coherence <= coherence + 34'(coherence_step);
    end else begin
      next_coherence <= 34'sd0;
    end
  end

  // E22 to E27 phases
  // Each CORDIC runs the flip and iterations 0 and 1 at E22 and two more
  // iterations at every edge from E23 to E27, so the two phases are ready for
  // E28. The CORDICs register the event bits themselves, one edge later. The
  // direction of iteration 0 of each winner's vector is selected along with
  // it, which keeps its 24-bit zero compare off the CORDIC's load path.
  cpm_cordic u_cordic_a (
    .clk      (clk),
    .load_next(event_valid[1]),
    .step_next(event_valid[6:2]),
    .in_x     (select_a_i),
    .in_y     (select_a_q),
    .in_clockwise(select_a_clockwise),
    .phase    (phase_a)
  );

  cpm_cordic u_cordic_b (
    .clk      (clk),
    .load_next(event_valid[1]),
    .step_next(event_valid[6:2]),
    .in_x     (select_b_i),
    .in_y     (select_b_q),
    .in_clockwise(select_b_clockwise),
    .phase    (phase_b)
  );

  // E28 errors, decision and lock
  // Lock counts in steps of 16 cycle ends of LOCK_COUNT. Once the count has
  // reached it, the winner and decision of that cycle end are held, and only a
  // cycle end that disagrees with them counts down, because fades of the lines
  // drop the score and the average for hundreds of cycle ends on the signal.
  // The timing error is zero while one of the winner's lines is under half the
  // other, since the weak line's phase then carries the data's self-noise,
  // which can hold the error off zero for hundreds of cycle ends and walk mu to
  // the stable point a quarter sample away, where d is wrong. Once lock has
  // been held it is also zero at a cycle end whose decision differs from the
  // last held one, since that error points at the other stable point. This
  // stays after the hold ends, because a fade that turns d can run the count
  // out while the timing is still right.
  logic               error_clk;
  logic               flag_clk;
  logic [15:0]        difference;
  logic [15:0]        sum;
  logic               next_decision;
  logic               good;
  logic               stable;
  logic               agrees;
  logic               next_held;
  logic               next_coherent;
  logic               next_graded;
  logic               pin_coherent;
  logic [2:0]         held_winner;
  logic               held_decision;
  logic               ever_held;
  logic [7:0]         counter;
  logic [7:0]         next_counter;
  logic [7:0]         counter_up;

  assign difference = phase_a - phase_b - ref_timing;
  assign sum = phase_a + phase_b - ref_carrier;
  assign next_decision = difference[15] ^ difference[14];
  assign lock_counter = counter[7:4];

  assign good = (winner_score[25:10] >= lock_threshold) && (next_coherence > 34'sd0);
  assign stable = (select_winner == winner) && (next_decision == decision);
  assign agrees = (select_winner == held_winner) && (next_decision == held_decision);
  // The holder's coherence flag for the next cycle end: C above minus 8 times
  // the winner's spread, that is an average score above 11/128 of the spread,
  // just above noise. The whole-line flags of the next cycle end load at E27
  // from it, the line order and the fill count (k >= 255 at the next cycle
  // end), so that the terms' selects come from registers. They load a cycle
  // ahead of E28, which at seven edges apart is the next cycle end's E21, and
  // so does the pin: lock held before this cycle end's update and C above
  // twice the spread. The doubled holder term loads with them, from the flag
  // and the held state before the update.
  assign next_graded = graded || cycle_count == 16'd254;
  assign pin_coherent = $signed(35'(next_coherence) - 35'({select_spread, 1'b0})) > 35'sd0;
  assign next_coherent = $signed(35'(next_coherence) + 35'({select_spread, 3'd0})) > 35'sd0;
  assign counter_up = (counter == 8'd255) ? 8'd255 : counter + 8'd1;

  always_comb begin
    next_held = held;
    if (!held) begin
      next_counter = (good && stable) ? counter_up : 8'd0;
      next_held = next_counter >= {lock_count, 4'd0};
    end else if (agrees) begin
      next_counter = good ? counter_up : counter;
    end else if (counter > 8'd1) begin
      next_counter = counter - 8'd1;
    end else begin
      next_counter = 8'd0;
      next_held = 1'b0;
    end
  end

  cpm_clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (event_valid[7] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      whole_a <= '0;
      whole_b <= '0;
      pinned <= '0;
      doubled <= 1'b0;
    end else begin
      doubled <= next_graded && next_coherent && !held;
      for (int lane = 0; lane < LANES; lane++) begin
        whole_a[lane] <= next_graded && (next_coherent || a_stronger[lane]);
        whole_b[lane] <= next_graded && (next_coherent || !a_stronger[lane]);
        pinned[lane] <= held && pin_coherent && held_winner == 3'(lane);
      end
    end
  end

  cpm_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (event27_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (select_unbalanced || (ever_held && next_decision != held_decision)) begin
      timing_error <= 16'd0;
    end else begin
      timing_error <= {difference[14], difference[14:0]};
    end
    carrier_error <= sum;
    winner_offset <= select_offset;
  end

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      decision <= 1'b0;
      lock <= 1'b0;
      held <= 1'b0;
      held_winner <= 3'd0;
      held_decision <= 1'b0;
      ever_held <= 1'b0;
      counter <= 8'd0;
      window_full <= 1'b0;
      graded <= 1'b0;
      coherence <= 34'sd0;
      winner <= 3'd0;
      cycle_count <= 16'd0;
    end else begin
      decision <= next_decision;
      lock <= next_held && (held ? agrees : 1'b1);
      held <= next_held;
      if (!held && next_held) begin
        held_winner <= select_winner;
        held_decision <= next_decision;
      end
      ever_held <= ever_held | next_held;
      counter <= next_counter;
      window_full <= window_full | first_full;
      graded <= next_graded;
      coherence <= next_coherence;
      winner <= select_winner;
      cycle_count <= cycle_count + 16'd1;
    end
  end

endmodule
