// Proportional-integral loop filter, carrier (TIMING = 0) or timing (TIMING = 1)
//
// Once per index cycle we form the two gain products from the error (E29),
// then add the integral product into the 32-bit integrator and the proportional
// product on top of it (E30). The carrier filter sends the sum out as the NCO
// correction. The timing filter rounds it to a capped step of the interval mu,
// wraps mu with a quarter-sample hysteresis and leaves the slip pending until
// the interpolator takes it.
module cpm_loop_filter #(
  parameter int TIMING = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        event_valid,
  input  logic [15:0] error,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  // Each variant leaves one of these two unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] offset,
  input  logic        slip_taken,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [31:0] nco_tdata,
  output logic        nco_tvalid,
  output logic [17:0] mu_pending,
  output logic [1:0]  slip_pending,
  output logic        event30_valid
);

  localparam logic signed [31:0] LARGEST = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] SMALLEST = -32'sh8000_0000;

  function automatic logic signed [31:0] saturate(logic signed [33:0] value);
    if (value > 34'(LARGEST)) begin
      return LARGEST;
    end else if (value < 34'(SMALLEST)) begin
      return SMALLEST;
    end else begin
      return value[31:0];
    end
  endfunction

  // Event valid
  logic event29_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event29_valid <= 1'b0;
      event30_valid <= 1'b0;
    end else begin
      event29_valid <= event_valid;
      event30_valid <= event29_valid;
    end
  end

  // E29 gain products
  logic                     product_clk;
  logic signed [31:0]       proportional;
  logic signed [31:0]       integral;

  cpm_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (event_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    proportional <= signed'(error) * signed'(kp);
    integral <= signed'(error) * signed'(ki);
  end

  // E30 integrator
  logic               state_clk;
  logic signed [31:0] integrator;
  logic signed [31:0] next_integrator;

  assign next_integrator = saturate(34'(integrator) + 34'(integral));

  cpm_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (event29_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      integrator <= 32'sd0;
    end else begin
      integrator <= next_integrator;
    end
  end

  if (TIMING == 0) begin : g_carrier
    logic signed [15:0] offset_hold;
    logic signed [33:0] total;

    // Winner offset
    always_ff @(posedge product_clk) begin
      offset_hold <= offset;
    end

    // E30 correction, offset scaled by 2^12
    assign total = 34'(proportional) + 34'(next_integrator) + 34'(signed'({offset_hold, 12'd0}));

    always_ff @(posedge state_clk) begin
      nco_tdata <= saturate(total);
    end

    assign nco_tvalid = event30_valid;
    assign mu_pending = 18'd0;
    assign slip_pending = 2'b00;
  end else begin : g_timing
    localparam logic signed [17:0] MU_RESET = 18'sd32768;
    localparam logic signed [17:0] MU_HIGH = 18'sd73728;
    localparam logic signed [17:0] MU_LOW = -18'sd8192;
    localparam logic signed [17:0] MU_SPAN = 18'sd65536;

    logic signed [32:0] total;
    logic signed [16:0] rounded;
    logic signed [11:0] step;
    logic signed [17:0] moved;
    logic signed [17:0] next_mu;
    logic [1:0]         next_slip;
    logic               wrapped;

    // E30 step, rhu(total, 16) capped at 1/64 sample
    assign total = 33'(proportional) + 33'(next_integrator) + 33'sd32768;
    assign rounded = 17'(total >>> 16);

    always_comb begin
      if (rounded > 17'sd1024) begin
        step = 12'sd1024;
      end else if (rounded < -17'sd1024) begin
        step = -12'sd1024;
      end else begin
        step = rounded[11:0];
      end
    end

    // E30 interval wrap
    assign moved = mu_pending + 18'(step);

    always_comb begin
      if (moved >= MU_HIGH) begin
        next_mu = moved - MU_SPAN;
        next_slip = 2'b01;
      end else if (moved < MU_LOW) begin
        next_mu = moved + MU_SPAN;
        next_slip = 2'b11;
      end else begin
        next_mu = moved;
        next_slip = 2'b00;
      end
    end

    assign wrapped = next_slip[0];

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        mu_pending <= MU_RESET;
      end else begin
        mu_pending <= next_mu;
      end
    end

    // Pending slip, cleared when the interpolator takes it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slip_pending <= 2'b00;
      end else if (event29_valid && wrapped) begin
        slip_pending <= next_slip;
      end else if (slip_taken) begin
        slip_pending <= 2'b00;
      end
    end

    assign nco_tdata = 32'd0;
    assign nco_tvalid = 1'b0;
  end

endmodule
