// Proportional-integral loop filter, carrier (TIMING = 0) or timing (TIMING = 1)
//
// Once per index cycle we form the two gain products from the error (E29),
// then add the integral product into the 32-bit integrator (E30). The carrier
// filter adds the proportional product on top of the new integrator and sends
// the sum out as the NCO correction. The timing filter adds the integrator as
// it stood before this update, shifted down by 4, to the proportional
// product, rounds the sum to a capped step of the interval mu, wraps mu with a
// quarter-sample hysteresis and leaves the slip pending until the
// interpolator takes it. Its integrator runs only while lock is held and is
// cleared otherwise, so the loop is of first order until lock.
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
  // Each variant leaves one or two of these three unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        held,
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
  logic signed [31:0]       proportional_product;
  logic signed [31:0]       integral_product;
  logic signed [31:0]       proportional;
  logic signed [31:0]       integral;

  cpm_gain_product u_proportional_product (
    .error  (error),
    .gain   (kp),
    .product(proportional_product)
  );

  cpm_gain_product u_integral_product (
    .error  (error),
    .gain   (ki),
    .product(integral_product)
  );

  cpm_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (event_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    proportional <= proportional_product;
    integral <= integral_product;
  end

  // E30 integrator
  //
  // The sums below start from the unsaturated integrator and carry the two
  // saturated cases beside it, so the overflow flags only pick a result at
  // the end instead of delaying a second adder.
  logic               state_clk;
  logic signed [31:0] integrator;
  logic signed [32:0] integral_sum;
  logic               integral_high;
  logic               integral_low;

  assign integral_sum = 33'(integrator) + 33'(integral);
  assign integral_high = !integral_sum[32] && integral_sum[31];
  assign integral_low = integral_sum[32] && !integral_sum[31];

  cpm_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (event29_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n || (TIMING != 0 && !held)) begin
      integrator <= 32'sd0;
    end else if (integral_high) begin
      integrator <= LARGEST;
    end else if (integral_low) begin
      integrator <= SMALLEST;
    end else begin
      integrator <= integral_sum[31:0];
    end
  end

  if (TIMING == 0) begin : g_carrier
    logic signed [15:0] offset_hold;
    logic signed [33:0] offset_scaled;
    logic signed [33:0] total_free;
    logic signed [33:0] total_high;
    logic signed [33:0] total_low;

    // Winner offset
    always_ff @(posedge product_clk) begin
      offset_hold <= offset;
    end

    // E30 correction, offset scaled by 2^12
    assign offset_scaled = 34'(signed'({offset_hold, 12'd0}));
    assign total_free = 34'(proportional) + 34'(integrator) + 34'(integral) + offset_scaled;
    assign total_high = 34'(proportional) + 34'(LARGEST) + offset_scaled;
    assign total_low = 34'(proportional) + 34'(SMALLEST) + offset_scaled;

    always_ff @(posedge state_clk) begin
      if (integral_high) begin
        nco_tdata <= saturate(total_high);
      end else if (integral_low) begin
        nco_tdata <= saturate(total_low);
      end else begin
        nco_tdata <= saturate(total_free);
      end
    end

    assign nco_tvalid = event30_valid;
    assign mu_pending = 18'd0;
    assign slip_pending = 2'b00;
  end else begin : g_timing
    localparam logic signed [17:0] MU_RESET = 18'sd32768;
    localparam logic signed [17:0] MU_HIGH = 18'sd73728;
    localparam logic signed [17:0] MU_LOW = -18'sd8192;
    localparam logic signed [17:0] MU_SPAN = 18'sd65536;
    localparam logic signed [17:0] STEP_LIMIT = 18'sd1024;

    // Interval wrap with hysteresis, slip in the top two bits
    function automatic logic [19:0] wrap(logic signed [17:0] moved);
      if (moved >= MU_HIGH) begin
        return {2'b01, moved - MU_SPAN};
      end else if (moved < MU_LOW) begin
        return {2'b11, moved + MU_SPAN};
      end else begin
        return {2'b00, moved};
      end
    endfunction

    logic signed [33:0] total;
    logic signed [33:0] moved_total;
    logic signed [17:0] rounded;
    logic               step_up;
    logic               step_down;
    logic [19:0]        wrap_up;
    logic [19:0]        wrap_down;
    logic [19:0]        wrap_free;
    logic signed [17:0] moved;
    logic [19:0]        next_state;

    // E30 step, rhu(total, 16) capped at 1/64 sample
    //
    // The proportional product stays within 2^30 and the shifted integrator
    // within 2^27, so the sum needs no saturation. The interval is added into
    // a second copy of the sum at bit 16, so mu + step needs no adder of its
    // own, and each step case is wrapped before the selection.
    assign total = 34'(proportional) + 34'(integrator >>> 4) + 34'sd32768;
    assign moved_total = total + 34'({mu_pending, 16'd0});
    assign rounded = 18'(total >>> 16);
    assign moved = 18'(moved_total >>> 16);
    assign step_up = rounded > STEP_LIMIT;
    assign step_down = rounded < -STEP_LIMIT;

    assign wrap_up = wrap(mu_pending + STEP_LIMIT);
    assign wrap_down = wrap(mu_pending - STEP_LIMIT);
    assign wrap_free = wrap(moved);

    always_comb begin
      if (step_up) begin
        next_state = wrap_up;
      end else if (step_down) begin
        next_state = wrap_down;
      end else begin
        next_state = wrap_free;
      end
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        mu_pending <= MU_RESET;
      end else begin
        mu_pending <= next_state[17:0];
      end
    end

    // Pending slip, cleared when the interpolator takes it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slip_pending <= 2'b00;
      end else if (event29_valid && next_state[18]) begin
        slip_pending <= next_state[19:18];
      end else if (slip_taken) begin
        slip_pending <= 2'b00;
      end
    end

    assign nco_tdata = 32'd0;
    assign nco_tvalid = 1'b0;
  end

endmodule
