// Four squarings in series (E5 to E12) and the broadcast register to the lanes (E13)
module cpm_power_chain (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       shift,

  input  logic              in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic [2:0]        in_g,
  input  logic              in_excluded,
  input  logic              in_start,
  input  logic              in_end,

  output logic              out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic [2:0]        out_g,
  output logic              out_excluded,
  output logic              out_start,
  output logic              out_end
);

  localparam int SQUARINGS = 4;
  localparam int DELAY = 2 * SQUARINGS;

  // Squarings, field k of shift goes to squaring k
  logic signed [11:0] rail_i [SQUARINGS+1];
  logic signed [11:0] rail_q [SQUARINGS+1];

  assign rail_i[0] = in_i;
  assign rail_q[0] = in_q;

  for (genvar k = 0; k < SQUARINGS; k++) begin : g_square
    cpm_square u_square (
      .clk(clk),
      .in_a(rail_i[k]),
      .in_b(rail_q[k]),
      .shift(shift[4*k +: 4]),
      .out_a(rail_i[k+1]),
      .out_b(rail_q[k+1])
    );
  end

  // Side band, one register per squaring stage
  logic [6:0] side_band [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        side_band[k] <= '0;
      end
    end else begin
      side_band[0] <= {in_valid, in_g, in_excluded, in_start, in_end};
      for (int k = 1; k < DELAY; k++) begin
        side_band[k] <= side_band[k-1];
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_g <= 3'd0;
      out_excluded <= 1'b0;
      out_start <= 1'b0;
      out_end <= 1'b0;
    end else begin
      {out_valid, out_g, out_excluded, out_start, out_end} <= side_band[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    out_i <= rail_i[SQUARINGS];
    out_q <= rail_q[SQUARINGS];
  end

endmodule
