// Kaolinite-CPMSYNC top level
module cpm_sync #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] rx_tdata,
  input  logic        rx_tuser,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  output logic [31:0] nco_tdata,
  output logic        nco_tvalid,

  output logic [31:0] det_tdata,
  output logic        det_tuser,
  output logic        det_tlast,
  output logic        det_tvalid,
  input  logic        det_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = 8'd0;

  // Reset pin register and one register per unit
  logic reset_pin_n;
  logic reset_rx_port_n;
  logic reset_config_n;
  logic reset_farrow_n;
  logic reset_power_chain_n;
  logic reset_reduce_n;
  logic reset_carrier_filter_n;
  logic reset_timing_filter_n;
  logic reset_delay_line_n;
  logic reset_tx_port_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  // The unit registers are identical, so keep them apart to stop synthesis
  // merging them into one net that reaches every corner of the block.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_rx_port_n <= reset_pin_n;
    reset_config_n <= reset_pin_n;
    reset_farrow_n <= reset_pin_n;
    reset_power_chain_n <= reset_pin_n;
    reset_reduce_n <= reset_pin_n;
    reset_carrier_filter_n <= reset_pin_n;
    reset_timing_filter_n <= reset_pin_n;
    reset_delay_line_n <= reset_pin_n;
    reset_tx_port_n <= reset_pin_n;
  end

  // West port
  logic        skid_room;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        config_valid;
  logic [7:0]  config_address;
  logic [15:0] config_data;
  logic        config_last;

  cpm_rx_port u_rx_port (
    .clk           (clk),
    .rst_n         (reset_rx_port_n),
    .reset_pin_n   (reset_pin_n),
    .rx_tdata      (rx_tdata),
    .rx_tuser      (rx_tuser),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .skid_room     (skid_room),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .config_valid  (config_valid),
    .config_address(config_address),
    .config_data   (config_data),
    .config_last   (config_last)
  );

  // Configuration
  logic                   reply_pending;
  logic [15:0]            shift;
  logic signed [15:0]     kp_timing;
  logic signed [15:0]     ki_timing;
  logic signed [15:0]     kp_carrier;
  logic signed [15:0]     ki_carrier;
  logic [15:0]            ref_timing;
  logic [15:0]            ref_carrier;
  logic [15:0]            lock_threshold;
  logic [3:0]             lock_count;
  logic [LANES-1:0][15:0] lane_offset;
  logic                   status_request;

  cpm_config #(
    .LANES(LANES)
  ) u_config (
    .clk           (clk),
    .rst_n         (reset_config_n),
    .scan_en       (scan_en),
    .config_valid  (config_valid),
    .config_address(config_address),
    .config_data   (config_data),
    .config_last   (config_last),
    .reply_pending (reply_pending),
    .shift         (shift),
    .kp_timing     (kp_timing),
    .ki_timing     (ki_timing),
    .kp_carrier    (kp_carrier),
    .ki_carrier    (ki_carrier),
    .ref_timing    (ref_timing),
    .ref_carrier   (ref_carrier),
    .lock_threshold(lock_threshold),
    .lock_count    (lock_count),
    .lane_offset   (lane_offset),
    .status_request(status_request)
  );

  // Interpolator
  logic [17:0] mu_pending;
  logic [1:0]  slip_pending;
  logic        slip_taken;
  logic        farrow_valid;
  logic [11:0] farrow_i;
  logic [11:0] farrow_q;
  logic [2:0]  farrow_g;
  logic        farrow_excluded;
  logic        farrow_start;
  logic [1:0]  farrow_length;
  logic        farrow_end;

  cpm_farrow u_farrow (
    .clk         (clk),
    .rst_n       (reset_farrow_n),
    .sample_valid(sample_valid),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .mu_pending  (mu_pending),
    .slip_pending(slip_pending),
    .slip_taken  (slip_taken),
    .out_valid   (farrow_valid),
    .out_i       (farrow_i),
    .out_q       (farrow_q),
    .out_g       (farrow_g),
    .out_excluded(farrow_excluded),
    .out_start   (farrow_start),
    .out_length  (farrow_length),
    .out_end     (farrow_end)
  );

  // Power chain
  logic        power_valid;
  logic [11:0] power_i;
  logic [11:0] power_q;
  logic [2:0]  power_g;
  logic        power_excluded;
  logic        power_start;
  logic        power_end;

  cpm_power_chain u_power_chain (
    .clk         (clk),
    .rst_n       (reset_power_chain_n),
    .shift       (shift),
    .in_valid    (farrow_valid),
    .in_i        (farrow_i),
    .in_q        (farrow_q),
    .in_g        (farrow_g),
    .in_excluded (farrow_excluded),
    .in_start    (farrow_start),
    .in_end      (farrow_end),
    .out_valid   (power_valid),
    .out_i       (power_i),
    .out_q       (power_q),
    .out_g       (power_g),
    .out_excluded(power_excluded),
    .out_start   (power_start),
    .out_end     (power_end)
  );

  // Lanes
  logic [LANES-1:0]       window_valid;
  logic [LANES-1:0][23:0] window_a_i;
  logic [LANES-1:0][23:0] window_a_q;
  logic [LANES-1:0][23:0] window_b_i;
  logic [LANES-1:0][23:0] window_b_q;
  logic [LANES-1:0][24:0] window_spread;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic reset_lane_n;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_lane_n <= reset_pin_n;
    end

    cpm_lane #(
      .INDEX(k)
    ) u_lane (
      .clk         (clk),
      .rst_n       (reset_lane_n),
      .scan_en     (scan_en),
      .lane_offset (lane_offset[k]),
      .in_valid    (power_valid),
      .in_i        (power_i),
      .in_q        (power_q),
      .in_g        (power_g),
      .in_excluded (power_excluded),
      .in_start    (power_start),
      .in_end      (power_end),
      .window_valid(window_valid[k]),
      .window_a_i  (window_a_i[k]),
      .window_a_q  (window_a_q[k]),
      .window_b_i  (window_b_i[k]),
      .window_b_q  (window_b_q[k]),
      .window_spread(window_spread[k])
    );
  end

  // Reduction
  logic                   event19_valid;
  logic                   event20_valid;
  logic [LANES-1:0][24:0] magnitude_a;
  logic [LANES-1:0][24:0] magnitude_b;
  logic                   event27_valid;
  logic [15:0]            phase_a;
  logic [15:0]            phase_b;
  logic                   event28_valid;
  logic [15:0]            timing_error;
  logic [15:0]            carrier_error;
  logic                   decision;
  logic                   lock;
  logic                   held;
  logic [3:0]             lock_counter;
  logic [2:0]             winner;
  logic [15:0]            winner_offset;
  logic [15:0]            cycle_count;

  // Every lane raises window_valid on the same edge.
  cpm_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk           (clk),
    .rst_n         (reset_reduce_n),
    .scan_en       (scan_en),
    .window_valid  (&window_valid),
    .window_a_i    (window_a_i),
    .window_a_q    (window_a_q),
    .window_b_i    (window_b_i),
    .window_b_q    (window_b_q),
    .window_spread (window_spread),
    .lane_offset   (lane_offset),
    .ref_timing    (ref_timing),
    .ref_carrier   (ref_carrier),
    .lock_threshold(lock_threshold),
    .lock_count    (lock_count),
    .event19_valid (event19_valid),
    .event20_valid (event20_valid),
    .magnitude_a   (magnitude_a),
    .magnitude_b   (magnitude_b),
    .event27_valid (event27_valid),
    .phase_a       (phase_a),
    .phase_b       (phase_b),
    .event28_valid (event28_valid),
    .timing_error  (timing_error),
    .carrier_error (carrier_error),
    .decision      (decision),
    .lock          (lock),
    .held          (held),
    .lock_counter  (lock_counter),
    .winner        (winner),
    .winner_offset (winner_offset),
    .cycle_count   (cycle_count)
  );

  // Loop filters
  logic [17:0] unused_carrier_mu;
  logic [1:0]  unused_carrier_slip;
  logic        unused_carrier_event;
  logic [31:0] unused_timing_nco;
  logic        unused_timing_nco_valid;
  logic        event30_valid;

  cpm_loop_filter #(
    .TIMING(0)
  ) u_carrier_filter (
    .clk          (clk),
    .rst_n        (reset_carrier_filter_n),
    .scan_en      (scan_en),
    .event_valid  (event28_valid),
    .error        (carrier_error),
    .kp           (kp_carrier),
    .ki           (ki_carrier),
    .held         (1'b1),
    .offset       (winner_offset),
    .slip_taken   (1'b0),
    .nco_tdata    (nco_tdata),
    .nco_tvalid   (nco_tvalid),
    .mu_pending   (unused_carrier_mu),
    .slip_pending (unused_carrier_slip),
    .event30_valid(unused_carrier_event)
  );

  cpm_loop_filter #(
    .TIMING(1)
  ) u_timing_filter (
    .clk          (clk),
    .rst_n        (reset_timing_filter_n),
    .scan_en      (scan_en),
    .event_valid  (event28_valid),
    .error        (timing_error),
    .kp           (kp_timing),
    .ki           (ki_timing),
    .held         (held),
    .offset       (16'd0),
    .slip_taken   (slip_taken),
    .nco_tdata    (unused_timing_nco),
    .nco_tvalid   (unused_timing_nco_valid),
    .mu_pending   (mu_pending),
    .slip_pending (slip_pending),
    .event30_valid(event30_valid)
  );

  // Delay line
  logic        tagged_valid;
  logic [26:0] tagged_data;

  cpm_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (reset_delay_line_n),
    .in_valid      (farrow_valid),
    .in_i          (farrow_i),
    .in_q          (farrow_q),
    .in_g          (farrow_g),
    .in_excluded   (farrow_excluded),
    .in_start      (farrow_start),
    .in_length     (farrow_length),
    .in_end        (farrow_end),
    .decision_valid(event28_valid),
    .decision      (decision),
    .lock          (lock),
    .out_valid     (tagged_valid),
    .out_data      (tagged_data)
  );

  // East port
  cpm_tx_port #(
    .LANES(LANES)
  ) u_tx_port (
    .clk           (clk),
    .rst_n         (reset_tx_port_n),
    .sample_valid  (tagged_valid),
    .sample_data   (tagged_data),
    .status_request(status_request),
    .event19_valid (event19_valid),
    .event20_valid (event20_valid),
    .magnitude_a   (magnitude_a),
    .magnitude_b   (magnitude_b),
    .event27_valid (event27_valid),
    .phase_a       (phase_a),
    .phase_b       (phase_b),
    .event28_valid (event28_valid),
    .decision      (decision),
    .lock          (lock),
    .lock_counter  (lock_counter),
    .winner        (winner),
    .cycle_count   (cycle_count),
    .event30_valid (event30_valid),
    .nco_tdata     (nco_tdata),
    .mu_pending    (mu_pending),
    .det_tdata     (det_tdata),
    .det_tuser     (det_tuser),
    .det_tlast     (det_tlast),
    .det_tvalid    (det_tvalid),
    .det_tready    (det_tready),
    .skid_room     (skid_room),
    .reply_pending (reply_pending)
  );

endmodule
