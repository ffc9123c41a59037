// Shared configuration defaults and buffer sizes
package cpm_pkg;

  // Configuration defaults
  localparam logic [15:0] SHIFT_DEFAULT = 16'hBABB;
  localparam logic signed [15:0] KP_TIMING_DEFAULT = -16'sd256;
  localparam logic signed [15:0] KI_TIMING_DEFAULT = -16'sd1;
  localparam logic signed [15:0] KP_CARRIER_DEFAULT = 16'sd4096;
  localparam logic signed [15:0] KI_CARRIER_DEFAULT = 16'sd64;
  localparam logic [15:0] REF_TIMING_DEFAULT = 16'd16000;
  localparam logic [15:0] REF_CARRIER_DEFAULT = 16'd0;
  localparam logic [15:0] LOCK_THRESHOLD_DEFAULT = 16'h0080;
  localparam logic [3:0] LOCK_COUNT_DEFAULT = 4'd8;

  // FIFO sizes
  localparam int SKID_DEPTH = 32;
  localparam int SKID_THRESHOLD = 20;
  localparam int SLIP_DEPTH = 16;

  // Delay split
  localparam int DELAY_SRAM = 1024;
  localparam int DELAY_REGS = 24;

endpackage
