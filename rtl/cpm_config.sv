// Configuration registers and status request detection
//
// Every configuration beat writes the register at its address one edge after
// acceptance, except the beats of a packet that opens with address 0x80. Such
// a packet is a status request, and we count its beats so that only a request
// of exactly LANES + 4 beats, arriving while no reply is pending, raises
// status_request for one cycle.
module cpm_config #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   config_valid,
  input  logic [7:0]             config_address,
  input  logic [15:0]            config_data,
  input  logic                   config_last,

  input  logic                   reply_pending,

  output logic [15:0]            shift,
  output logic signed [15:0]     kp_timing,
  output logic signed [15:0]     ki_timing,
  output logic signed [15:0]     kp_carrier,
  output logic signed [15:0]     ki_carrier,
  output logic [15:0]            ref_timing,
  output logic [15:0]            ref_carrier,
  output logic [15:0]            lock_threshold,
  output logic [3:0]             lock_count,
  output logic [LANES-1:0][15:0] lane_offset,

  output logic                   status_request
);

  localparam logic [7:0] STATUS_ADDRESS = 8'h80;
  localparam logic [3:0] REQUEST_BEATS = 4'(LANES + 4);

  logic       packet_first;
  logic       packet_request;
  logic [3:0] request_beats;
  logic       opens_request;
  logic       write_enable;
  logic       gated_clk;

  // Packet tracking
  assign opens_request = packet_first && (config_address == STATUS_ADDRESS);
  assign write_enable = config_valid && !opens_request && !(packet_request && !packet_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_first <= 1'b1;
      packet_request <= 1'b0;
      request_beats <= 4'd0;
      status_request <= 1'b0;
    end else begin
      status_request <= 1'b0;
      if (config_valid) begin
        packet_first <= config_last;
        if (packet_first) begin
          packet_request <= opens_request;
          request_beats <= 4'd1;
        end else if (request_beats != 4'hF) begin
          request_beats <= request_beats + 4'd1;
        end
        if (config_last && packet_request && !packet_first && !reply_pending) begin
          status_request <= (request_beats == REQUEST_BEATS - 4'd1);
        end
      end
    end
  end

  // Register bank clock gate
  cpm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (config_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Register bank
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      shift <= cpm_pkg::SHIFT_DEFAULT;
      kp_timing <= cpm_pkg::KP_TIMING_DEFAULT;
      ki_timing <= cpm_pkg::KI_TIMING_DEFAULT;
      kp_carrier <= cpm_pkg::KP_CARRIER_DEFAULT;
      ki_carrier <= cpm_pkg::KI_CARRIER_DEFAULT;
      ref_timing <= cpm_pkg::REF_TIMING_DEFAULT;
      ref_carrier <= cpm_pkg::REF_CARRIER_DEFAULT;
      lock_threshold <= cpm_pkg::LOCK_THRESHOLD_DEFAULT;
      lock_count <= cpm_pkg::LOCK_COUNT_DEFAULT;
    end else if (write_enable) begin
      case (config_address)
        8'h01: shift <= config_data;
        8'h02: kp_timing <= config_data;
        8'h03: ki_timing <= config_data;
        8'h04: kp_carrier <= config_data;
        8'h05: ki_carrier <= config_data;
        8'h06: ref_timing <= config_data;
        8'h07: ref_carrier <= config_data;
        8'h08: lock_threshold <= config_data;
        8'h09: lock_count <= config_data[3:0];
        default: ;
      endcase
    end
  end

  // Lane offsets, default 32 k - 16 (LANES - 1)
  for (genvar k = 0; k < LANES; k++) begin : g_offset
    localparam logic [15:0] OFFSET_DEFAULT = 16'(32 * k - 16 * (LANES - 1));
    localparam logic [7:0] OFFSET_ADDRESS = 8'(8'h10 + k);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        lane_offset[k] <= OFFSET_DEFAULT;
      end else if (write_enable && config_address == OFFSET_ADDRESS) begin
        lane_offset[k] <= config_data;
      end
    end
  end

endmodule
