`timescale 1ns/10ps

// Scan shift through every chain of the gate-level cpm_sync
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4000;
  localparam int MAX_CYCLES = 4 * (MAX_LENGTH + 16) + 1;
  localparam real HALF_PERIOD = 20.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               rx_tready;
  wire  [31:0]       nco_tdata;
  wire               nco_tvalid;
  wire  [31:0]       det_tdata;
  wire               det_tuser;
  wire               det_tlast;
  wire               det_tvalid;

  // Shift mode, functional inputs idle
  cpm_sync dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rx_tdata  (24'd0),
    .rx_tuser  (1'b0),
    .rx_tlast  (1'b0),
    .rx_tvalid (1'b0),
    .rx_tready (rx_tready),
    .nco_tdata (nco_tdata),
    .nco_tvalid(nco_tvalid),
    .det_tdata (det_tdata),
    .det_tuser (det_tuser),
    .det_tlast (det_tlast),
    .det_tvalid(det_tvalid),
    .det_tready(1'b0)
  );

  int                lengths  [CHAINS];
  int                measured [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [15:0]       marker [CHAINS];

  int longest;
  int flush;
  int cycles;
  int failures;

  initial begin
    failures = 0;

    // Chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length) || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL no usable +length%0d", k);
        $finish;
      end
      lengths[k] = length;
      if (length > longest) longest = length;
    end

    // Stimulus
    // Zeros, then ones, then a marker of its own for each chain, then zeros to drain the marker.
    // The marker is a maximal 16-bit Galois LFSR (x^16 + x^14 + x^13 + x^11 + 1) with a seed per chain.
    flush = longest + 16;
    cycles = 4 * flush;
    for (int k = 0; k < CHAINS; k++) marker[k] = 16'hACE1 ^ (16'h1F35 * (k + 1));
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (t < flush) sent[t][k] = 1'b0;
        else if (t < 2 * flush) sent[t][k] = 1'b1;
        else if (t < 3 * flush) begin
          sent[t][k] = marker[k][0];
          marker[k] = {1'b0, marker[k][15:1]} ^ (marker[k][0] ? 16'hB400 : 16'h0000);
        end
        else sent[t][k] = 1'b0;
      end
    end

    // Shift
    // seen[t] is taken with the clock low, after t rising edges, so a chain of length L gives seen[t] = sent[t - L].
    #(HALF_PERIOD);
    for (int t = 0; t <= cycles; t++) begin
      seen[t] = scan_out;
      scan_in = (t < cycles) ? sent[t] : '0;
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    // Compare each chain
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int first_mismatch;
      mismatches = 0;
      first_mismatch = -1;
      for (int t = lengths[k]; t <= cycles; t++) begin
        if (seen[t][k] !== sent[t - lengths[k]][k]) begin
          if (first_mismatch < 0) first_mismatch = t;
          mismatches++;
        end
      end

      // The first rising edge of the ones flush gives the length as the chain behaves
      measured[k] = -1;
      for (int t = 1; t <= cycles; t++) begin
        if (seen[t - 1][k] === 1'b0 && seen[t][k] === 1'b1) begin
          measured[k] = t - flush;
          break;
        end
      end

      if (mismatches == 0 && measured[k] == lengths[k])
        $display("chain %0d length %0d measured %0d bits %0d mismatches 0 PASS",
                 k, lengths[k], measured[k], cycles + 1 - lengths[k]);
      else begin
        $display("chain %0d length %0d measured %0d bits %0d mismatches %0d first at cycle %0d FAIL",
                 k, lengths[k], measured[k], cycles + 1 - lengths[k], mismatches, first_mismatch);
        failures++;
      end
    end

    // Balance
    begin
      int shortest_measured;
      int longest_measured;
      shortest_measured = MAX_CYCLES;
      longest_measured = -1;
      for (int k = 0; k < CHAINS; k++) begin
        if (measured[k] < shortest_measured) shortest_measured = measured[k];
        if (measured[k] > longest_measured) longest_measured = measured[k];
      end
      if (shortest_measured >= 1 && longest_measured - shortest_measured <= 1)
        $display("balance %0d to %0d flops PASS", shortest_measured, longest_measured);
      else begin
        $display("balance %0d to %0d flops FAIL", shortest_measured, longest_measured);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else $display("SCAN SHIFT FAIL %0d of %0d checks", failures, CHAINS + 1);
    $finish;
  end

endmodule

// Delayed scan flops
// The kit models have no delay, so a flop behind a clock gate can sample its neighbour's new Q
// in the same time step and a bit is lost. The run script renames the netlist's scan flops to
// these wrappers, which keep the kit cell and add 100 ps to Q.
module sg13g2_sdfrbpq_1_delayed (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire q_cell;

  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;

endmodule

module sg13g2_sdfrbpq_2_delayed (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire q_cell;

  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;

endmodule
