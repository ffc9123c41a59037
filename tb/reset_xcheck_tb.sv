// Four-state check that no control output is unknown once reset has acted
// The reduction XOR stands in for $isunknown, which Icarus gets wrong on concatenations.
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] rx_tdata = 24'd0;
  logic        rx_tuser = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tready;
  logic [31:0] nco_tdata;
  logic        nco_tvalid;
  logic [31:0] det_tdata;
  logic        det_tuser;
  logic        det_tlast;
  logic        det_tvalid;
  logic        det_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  cpm_sync dut (.*);

  always #3.571 clk = ~clk;

  int errors = 0;
  int east_beats = 0;
  int nco_beats = 0;
  int cycle = 0;
  int phase = 0;

  // Constant-envelope stimulus, a quarter turn per sample
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 1) rst_n <= 1'b1;
    rx_tvalid <= (cycle > 4) && (cycle % 13 != 0);
    phase <= (phase + 1) % 4;
    case (phase)
      0: rx_tdata <= {12'sd1760, 12'sd0};
      1: rx_tdata <= {12'sd0, 12'sd1760};
      2: rx_tdata <= {-12'sd1760, 12'sd0};
      default: rx_tdata <= {12'sd0, -12'sd1760};
    endcase
    det_tready <= (cycle % 7) != 3;
  end

  // The reset sampled low at edge 1 has acted by edge 3, and outputs are read between edges
  always @(negedge clk) begin
    if (cycle >= 4) begin
      if (((^{rx_tready, nco_tvalid, det_tvalid}) === 1'bx)) begin
        errors++;
        if (errors <= 10) $display("XCHECK unknown handshake at cycle %0d: rx_tready %b nco_tvalid %b det_tvalid %b", cycle, rx_tready, nco_tvalid, det_tvalid);
      end
      if (det_tvalid === 1'b1 && ((^{det_tuser, det_tlast, det_tdata}) === 1'bx)) begin
        errors++;
        if (errors <= 10) $display("XCHECK unknown east beat at cycle %0d: %b %b %h", cycle, det_tuser, det_tlast, det_tdata);
      end
      if (nco_tvalid === 1'b1 && ((^nco_tdata) === 1'bx)) begin
        errors++;
        if (errors <= 10) $display("XCHECK unknown nco_tdata at cycle %0d", cycle);
      end
    end
    if (det_tvalid === 1'b1 && det_tready) east_beats++;
    if (nco_tvalid === 1'b1) nco_beats++;
    if (cycle == 4000) begin
      $display("XCHECK %0d east beats, %0d NCO beats", east_beats, nco_beats);
      if (east_beats == 0 || nco_beats == 0) errors++;
      if (errors == 0) $display("XCHECK PASS after %0d cycles", cycle);
      else $display("XCHECK FAIL %0d unknown values", errors);
      $finish;
    end
  end

endmodule
