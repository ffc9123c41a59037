// West port pin registers and the registered rx_tready
module cpm_rx_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  input  logic [23:0] rx_tdata,
  input  logic        rx_tuser,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  input  logic        skid_room,

  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,

  output logic        config_valid,
  output logic [7:0]  config_address,
  output logic [15:0] config_data,
  output logic        config_last
);

  logic [23:0] pin_data;
  logic        pin_user;
  logic        pin_last;
  logic        pin_valid;
  logic        pin_ready;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_data <= rx_tdata;
    pin_user <= rx_tuser;
    pin_last <= rx_tlast;
  end

  // rx_tready also falls with the block's reset pin register, one edge ahead
  // of this unit's reset, so that no beat is taken at the edge where every
  // unit is reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      rx_tready <= 1'b0;
    end else begin
      pin_valid <= rx_tvalid;
      pin_ready <= rx_tready;
      rx_tready <= skid_room & reset_pin_n;
    end
  end

  // Acceptance and split
  assign sample_valid = pin_valid & pin_ready & !pin_user;
  assign sample_i = pin_data[23:12];
  assign sample_q = pin_data[11:0];

  assign config_valid = pin_valid & pin_ready & pin_user;
  assign config_address = pin_data[23:16];
  assign config_data = pin_data[15:0];
  assign config_last = pin_last;

endmodule
