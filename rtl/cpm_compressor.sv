// Row of 4:2 compressors, each bit passing its intermediate carry to the next
module cpm_compressor #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] carry_in;

  assign parity = (in_a ^ in_b) ^ (in_c ^ in_d);

  // The intermediate carry depends on a, b and c only, so it never ripples
  assign carry_in[0] = 1'b0;
  assign carry_in[WIDTH-1:1] = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0])
                             | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0])
                             | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);

  assign sum = parity ^ carry_in;

  // Carries out of the top bit fall outside the word and are dropped
  assign carry[0] = 1'b0;
  assign carry[WIDTH-1:1] = (parity[WIDTH-2:0] & carry_in[WIDTH-2:0]) | (~parity[WIDTH-2:0] & in_d[WIDTH-2:0]);

endmodule
