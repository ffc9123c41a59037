// Delay line of 1,048 interpolated samples with east-side tags
//
// We pack output pairs into 48-bit words that alternate between two SRAMs, so
// each SRAM reads the old word and rewrites it once every four samples. The
// old pair feeds a 24-stage register delay that shifts on valid slots, and
// the tag stage (E9) rebuilds the symbol grid from a FIFO of slipped cycles
// and picks the decision whose cycle end lies at most 1,024 outputs ahead.
module cpm_delay_line (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [2:0]  in_g,
  input  logic        in_excluded,
  input  logic        in_start,
  input  logic [1:0]  in_length,
  input  logic        in_end,

  input  logic        decision_valid,
  input  logic        decision,
  input  logic        lock,

  output logic        out_valid,
  output logic [26:0] out_data
);

  localparam int SRAM_OUTPUTS = cpm_pkg::DELAY_SRAM;
  localparam int REGISTER_OUTPUTS = cpm_pkg::DELAY_REGS;
  localparam int SLIP_DEPTH = cpm_pkg::SLIP_DEPTH;
  localparam int SLIP_BITS = $clog2(SLIP_DEPTH);
  // At most five cycle ends lie between the push at E5 and the tag stage,
  // because a cycle has at least seven outputs.
  localparam int END_DEPTH = 8;
  localparam int END_BITS = $clog2(END_DEPTH);
  localparam logic [11:0] LAST_UNWRAPPED = 12'(SRAM_OUTPUTS - 1);
  localparam logic [11:0] DECISION_LEAD = 12'(SRAM_OUTPUTS);
  localparam logic [11:0] OUTPUT_COUNT_START = 12'(4096 - SRAM_OUTPUTS - REGISTER_OUTPUTS);

  // The grid is rebuilt from the slip FIFO, so the Farrow's own g and
  // exclusion are not carried.
  logic unused_grid;
  assign unused_grid = ^{in_g, in_excluded};

  // Input count and SRAM access (E5)
  logic [11:0] input_count;
  logic        sram_wrapped;
  logic [23:0] even_sample;
  logic        read_even;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic [47:0] write_word;
  logic [47:0] read_data_even;
  logic [47:0] read_data_odd;

  assign read_even = in_valid && sram_wrapped && input_count[1:0] == 2'b00;
  assign read_odd = in_valid && sram_wrapped && input_count[1:0] == 2'b10;
  assign write_even = in_valid && input_count[1:0] == 2'b01;
  assign write_odd = in_valid && input_count[1:0] == 2'b11;
  assign write_word = {even_sample, in_i, in_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= 12'd0;
      sram_wrapped <= 1'b0;
    end else if (in_valid) begin
      input_count <= input_count + 12'd1;
      if (input_count == LAST_UNWRAPPED) begin
        sram_wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !input_count[0]) begin
      even_sample <= {in_i, in_q};
    end
  end

  cpm_sram_256x48 u_sram_even (
    .clk       (clk),
    .read      (read_even),
    .write     (write_even),
    .address   (input_count[9:2]),
    .write_data(write_word),
    .read_data (read_data_even)
  );

  cpm_sram_256x48 u_sram_odd (
    .clk       (clk),
    .read      (read_odd),
    .write     (write_odd),
    .address   (input_count[9:2]),
    .write_data(write_word),
    .read_data (read_data_odd)
  );

  // Slot pipeline E5 to E8
  logic       valid_e5;
  logic       valid_e6;
  logic       valid_e7;
  logic       valid_e8;
  logic [1:0] select_e5;
  logic [1:0] select_e6;
  logic [1:0] select_e7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
    end else begin
      valid_e5 <= in_valid;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
    end
  end

  always_ff @(posedge clk) begin
    select_e5 <= input_count[1:0] - 2'd1;
    select_e6 <= select_e5;
    select_e7 <= select_e6;
  end

  // SRAM read words (E6)
  // The macro holds A_DOUT until its next read, so both words load every
  // cycle and A_DOUT sees no multiplexer before its register.
  logic [47:0] word_even;
  logic [47:0] word_odd;

  always_ff @(posedge clk) begin
    word_even <= read_data_even;
    word_odd <= read_data_odd;
  end

  // Register delay (E8)
  // Slot m takes in output m - 1025, which sits in the word read two or
  // three slots earlier, so the chain end holds output m - 1048 at E9.
  logic [23:0] chain [REGISTER_OUTPUTS];
  logic [23:0] chain_in;

  always_comb begin
    case (select_e7)
      2'b00: chain_in = word_even[47:24];
      2'b01: chain_in = word_even[23:0];
      2'b10: chain_in = word_odd[47:24];
      default: chain_in = word_odd[23:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (valid_e7) begin
      chain[0] <= chain_in;
      for (int k = 1; k < REGISTER_OUTPUTS; k++) begin
        chain[k] <= chain[k-1];
      end
    end
  end

  // Slip FIFO
  logic [11:0]        slip_count [SLIP_DEPTH];
  logic               slip_short [SLIP_DEPTH];
  logic [SLIP_BITS:0] slip_write;
  logic [SLIP_BITS:0] slip_read;
  logic               slip_push;
  logic               slip_pop;

  assign slip_push = in_valid && in_start && in_length != 2'b00;

  always_ff @(posedge clk) begin
    if (slip_push) begin
      slip_count[slip_write[SLIP_BITS-1:0]] <= input_count;
      slip_short[slip_write[SLIP_BITS-1:0]] <= in_length[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_write <= '0;
      slip_read <= '0;
    end else begin
      if (slip_push) begin
        slip_write <= slip_write + 1'b1;
      end
      if (slip_pop) begin
        slip_read <= slip_read + 1'b1;
      end
    end
  end

  // Cycle-end FIFO with decisions
  logic [11:0]       end_count [END_DEPTH];
  logic              end_decision [END_DEPTH];
  logic              end_lock [END_DEPTH];
  logic [END_BITS:0] end_write;
  logic [END_BITS:0] decision_write;
  logic [END_BITS:0] end_read;
  logic              end_push;
  logic              end_pop;

  assign end_push = in_valid && in_end;

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_count[end_write[END_BITS-1:0]] <= input_count;
    end
    if (decision_valid) begin
      end_decision[decision_write[END_BITS-1:0]] <= decision;
      end_lock[decision_write[END_BITS-1:0]] <= lock;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_write <= '0;
      decision_write <= '0;
      end_read <= '0;
    end else begin
      if (end_push) begin
        end_write <= end_write + 1'b1;
      end
      if (decision_valid) begin
        decision_write <= decision_write + 1'b1;
      end
      if (end_pop) begin
        end_read <= end_read + 1'b1;
      end
    end
  end

  // Tag stage state
  // The output count starts 1,048 below zero, so the decisions of the first
  // cycles are consumed on schedule while nothing leaves yet.
  logic [11:0] output_count;
  logic        primed;
  logic [3:0]  position;
  logic [1:0]  cycle_slip;
  logic        held_decision;
  logic        held_lock;

  // Decision for this output
  logic [11:0] decision_margin;
  logic        decision_due;
  logic        tag_decision;
  logic        tag_lock;

  assign decision_margin = output_count + DECISION_LEAD - end_count[end_read[END_BITS-1:0]];
  assign decision_due = decision_write != end_read && decision_margin < 12'd2048;
  assign end_pop = valid_e8 && decision_due;
  assign tag_decision = decision_due ? end_decision[end_read[END_BITS-1:0]] : held_decision;
  assign tag_lock = decision_due ? end_lock[end_read[END_BITS-1:0]] : held_lock;

  // Grid position for this output
  logic       cycle_start;
  logic       slip_due;
  logic [1:0] tag_slip;
  logic [2:0] grid;
  logic       excluded;
  logic       strobe;
  logic       cycle_last;

  assign cycle_start = position == 4'd0;
  assign slip_due = slip_write != slip_read && slip_count[slip_read[SLIP_BITS-1:0]] == output_count;
  assign slip_pop = valid_e8 && primed && cycle_start && slip_due;

  always_comb begin
    if (!cycle_start) begin
      tag_slip = cycle_slip;
    end else if (slip_due) begin
      tag_slip = {slip_short[slip_read[SLIP_BITS-1:0]], 1'b1};
    end else begin
      tag_slip = 2'b00;
    end
  end

  assign grid = position[2:0] - {tag_slip[1], tag_slip};
  assign excluded = cycle_start && tag_slip == 2'b01;
  // A seven-output cycle skips position 0, so its first output carries the
  // strobe of the symbol that starts there.
  assign strobe = (!excluded && grid[1:0] == 2'b00) || (cycle_start && tag_slip == 2'b11);
  assign cycle_last = position == 4'd7 + {{2{tag_slip[1]}}, tag_slip};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= OUTPUT_COUNT_START;
      primed <= 1'b0;
      position <= 4'd0;
      cycle_slip <= 2'b00;
      held_decision <= 1'b0;
      held_lock <= 1'b0;
    end else if (valid_e8) begin
      output_count <= output_count + 12'd1;
      if (output_count == 12'hFFF) begin
        primed <= 1'b1;
      end
      if (primed) begin
        position <= cycle_last ? 4'd0 : position + 4'd1;
        cycle_slip <= tag_slip;
      end
      held_decision <= tag_decision;
      held_lock <= tag_lock;
    end
  end

  // Tag register (E9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_e8 && primed;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e8) begin
      out_data <= {tag_lock, strobe, grid[2] ^ tag_decision, chain[REGISTER_OUTPUTS-1]};
    end
  end

endmodule
