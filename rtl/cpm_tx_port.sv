// East port: skid FIFO, status snapshot and the det_ output registers
//
// We queue tagged samples in a 32-entry skid FIFO, whose registered count
// tells the west port whether there is room. After a status request we mark
// the first E19 event and catch each snapshot field as that event passes its
// stage. The reply then goes out ahead of the FIFO as one contiguous packet,
// and det_tready acts directly on the output register load.
module cpm_tx_port #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sample_valid,
  input  logic [26:0]            sample_data,

  input  logic                   status_request,
  input  logic                   event19_valid,
  input  logic                   event20_valid,
  input  logic [LANES-1:0][24:0] magnitude_a,
  input  logic [LANES-1:0][24:0] magnitude_b,
  input  logic                   event27_valid,
  input  logic [15:0]            phase_a,
  input  logic [15:0]            phase_b,
  input  logic                   event28_valid,
  input  logic                   decision,
  input  logic                   lock,
  input  logic [3:0]             lock_counter,
  input  logic [2:0]             winner,
  input  logic [15:0]            cycle_count,
  input  logic                   event30_valid,
  input  logic [31:0]            nco_tdata,
  input  logic [17:0]            mu_pending,

  output logic [31:0]            det_tdata,
  output logic                   det_tuser,
  output logic                   det_tlast,
  output logic                   det_tvalid,
  input  logic                   det_tready,

  output logic                   skid_room,
  output logic                   reply_pending
);

  localparam int DEPTH = cpm_pkg::SKID_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS:0] ROOM_LIMIT = (POINTER_BITS + 1)'(cpm_pkg::SKID_THRESHOLD);
  localparam int REPLY_BEATS = LANES + 4;
  localparam logic [3:0] LAST_BEAT = 4'(REPLY_BEATS - 1);
  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // Skid FIFO
  logic [26:0]             skid_data [DEPTH];
  logic [POINTER_BITS-1:0] skid_write;
  logic [POINTER_BITS-1:0] skid_read;
  logic [POINTER_BITS:0]   skid_count;
  logic [POINTER_BITS:0]   count_held;
  logic [POINTER_BITS:0]   count_popped;
  logic                    skid_ready;
  logic                    skid_pop;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      skid_data[skid_write] <= sample_data;
    end
  end

  assign skid_ready = skid_count != '0;
  assign count_held = skid_count + {{POINTER_BITS{1'b0}}, sample_valid};
  assign count_popped = count_held - 1'b1;

  // det_tready arrives late, so both next counts and both room flags are
  // formed ahead and it only picks one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      skid_room <= 1'b1;
    end else begin
      if (sample_valid) begin
        skid_write <= skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 1'b1;
        skid_count <= count_popped;
        skid_room <= count_popped < ROOM_LIMIT;
      end else begin
        skid_count <= count_held;
        skid_room <= count_held < ROOM_LIMIT;
      end
    end
  end

  // Snapshot stage marker, bit k marks stage E(20 + k) of the tagged event
  logic        snapshot_armed;
  logic [10:0] snapshot_stage;
  logic        snapshot_start;

  assign snapshot_start = snapshot_armed && event19_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_armed <= 1'b0;
      snapshot_stage <= '0;
    end else begin
      snapshot_stage <= {snapshot_stage[9:0], snapshot_start};
      if (status_request) begin
        snapshot_armed <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_armed <= 1'b0;
      end
    end
  end

  // Snapshot fields
  logic [LANES-1:0][31:0] snap_magnitude;
  logic [15:0]            snap_cycle_count;
  logic [2:0]             snap_winner;
  logic                   snap_lock;
  logic                   snap_decision;
  logic [3:0]             snap_lock_counter;
  logic [31:0]            snap_phase;
  logic [31:0]            snap_nco;
  logic [17:0]            snap_mu;

  for (genvar k = 0; k < LANES; k++) begin : g_magnitude
    logic [16:0] rounded_a;
    logic [16:0] rounded_b;
    logic [15:0] word_a;
    logic [15:0] word_b;

    assign rounded_a = {1'b0, magnitude_a[k][24:9]} + {16'd0, magnitude_a[k][8]};
    assign rounded_b = {1'b0, magnitude_b[k][24:9]} + {16'd0, magnitude_b[k][8]};
    assign word_a = rounded_a[16:15] != 2'b00 ? 16'h7FFF : rounded_a[15:0];
    assign word_b = rounded_b[16:15] != 2'b00 ? 16'h7FFF : rounded_b[15:0];

    always_ff @(posedge clk) begin
      if (snapshot_stage[0] && event20_valid) begin
        snap_magnitude[k] <= {word_a, word_b};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_stage[7] && event27_valid) begin
      snap_phase <= {phase_a, phase_b};
    end
    if (snapshot_stage[8] && event28_valid) begin
      snap_cycle_count <= cycle_count;
      snap_winner <= winner;
      snap_lock <= lock;
      snap_decision <= decision;
      snap_lock_counter <= lock_counter;
    end
    if (snapshot_stage[10] && event30_valid) begin
      snap_nco <= nco_tdata;
      snap_mu <= mu_pending;
    end
  end

  // Reply beats
  logic        reply_go;
  logic [3:0]  reply_beat;
  logic        reply_last;
  logic [31:0] reply_word;

  assign reply_last = reply_beat == LAST_BEAT;

  always_comb begin
    reply_word = {LANE_COUNT, 1'b0, snap_winner, snap_lock, snap_decision, snap_lock_counter, 2'b00, snap_cycle_count};
    for (int k = 0; k < LANES; k++) begin
      if (reply_beat == 4'(k + 1)) begin
        reply_word = snap_magnitude[k];
      end
    end
    if (reply_beat == 4'(LANES + 1)) begin
      reply_word = snap_nco;
    end
    if (reply_beat == 4'(LANES + 2)) begin
      reply_word = {{14{snap_mu[17]}}, snap_mu};
    end
    if (reply_beat == 4'(LANES + 3)) begin
      reply_word = snap_phase;
    end
  end

  // Output registers
  logic det_load;

  assign det_load = !det_tvalid || det_tready;
  assign skid_pop = det_load && !reply_go && skid_ready;

  // The det_ registers are reset as well, so that no output is unknown once
  // the reset has acted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_tvalid <= 1'b0;
      det_tuser <= 1'b0;
      det_tlast <= 1'b0;
      det_tdata <= '0;
    end else if (det_load) begin
      det_tvalid <= reply_go || skid_ready;
      if (reply_go) begin
        det_tuser <= 1'b1;
        det_tlast <= reply_last;
        det_tdata <= reply_word;
      end else if (skid_ready) begin
        det_tuser <= 1'b0;
        det_tlast <= 1'b0;
        det_tdata <= {5'd0, skid_data[skid_read]};
      end
    end
  end

  // Reply state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_go <= 1'b0;
      reply_beat <= 4'd0;
      reply_pending <= 1'b0;
    end else begin
      if (snapshot_stage[10]) begin
        reply_go <= 1'b1;
      end else if (det_load && reply_go && reply_last) begin
        reply_go <= 1'b0;
      end
      if (det_load && reply_go) begin
        reply_beat <= reply_last ? 4'd0 : reply_beat + 4'd1;
      end
      if (status_request) begin
        reply_pending <= 1'b1;
      end else if (det_tvalid && det_tready && det_tuser && det_tlast) begin
        reply_pending <= 1'b0;
      end
    end
  end

endmodule
