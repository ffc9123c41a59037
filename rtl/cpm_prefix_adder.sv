// Kogge-Stone adder with carry in
module cpm_prefix_adder #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;

  assign half = in_a ^ in_b;

  always_comb begin
    carry_generate = in_a & in_b;
    carry_propagate = half;
    carry_generate[0] = carry_generate[0] | (half[0] & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int position = WIDTH - 1; position >= span; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - span]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - span];
      end
    end
  end

  assign sum = half ^ {carry_generate[WIDTH-2:0], carry_in};

endmodule
