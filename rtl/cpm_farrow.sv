// Piecewise-parabolic Farrow interpolator and index-cycle grid
//
// We keep the four newest valid samples per rail and evaluate the parabola
// between x1 and x2 at the interval M in Horner form, V1 and V2 at E2, the
// first product W at E3 and the output at E4. The grid counter runs beside
// the coefficients at E2. At each cycle start it takes the pending interval
// and slip from the timing loop and fixes the cycle length (7, 8 or 9), which
// sets the position g and the exclusion of every output in that cycle.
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

  // E2 interval, M = rhu(mu, 6), held for the whole cycle
  logic signed [17:0] mu_rounded;
  logic signed [11:0] interval_e2;

  assign mu_rounded = mu_pending + 18'sd32;

  always_ff @(posedge clk) begin
    if (slip_taken) begin
      interval_e2 <= 12'(mu_rounded >>> 6);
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

  logic signed [11:0] interval_e3;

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
    logic signed [25:0] w_full;
    logic signed [16:0] w_e3;
    logic signed [11:0] x1_e3;

    assign w_full = (26'(v1_e2) <<< 10) + v2_e2 * interval_e2 + 26'sd256;

    always_ff @(posedge clk) begin
      w_e3 <= 17'(w_full >>> 9);
      x1_e3 <= x1_e2;
    end

    // E4 second product, y = sat12(rhu(x1 2^12 + W M, 12))
    logic signed [28:0] y_full;
    logic signed [16:0] y_rounded;

    assign y_full = (29'(x1_e3) <<< 12) + w_e3 * interval_e3 + 29'sd2048;
    assign y_rounded = 17'(y_full >>> 12);

    always_ff @(posedge clk) begin
      if (y_rounded > 17'sd2047) begin
        result[r] <= 12'sd2047;
      end else if (y_rounded < -17'sd2048) begin
        result[r] <= -12'sd2048;
      end else begin
        result[r] <= y_rounded[11:0];
      end
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
