// CORDIC unit bench against the model's phases
module cpm_cordic_tb;

  logic        clk = 1'b0;
  logic        start = 1'b0;
  logic [9:0]  event_valid = 10'd0;
  logic [23:0] in_x = 24'd0;
  logic [23:0] in_y = 24'd0;
  logic [15:0] phase;

  always #5 clk = !clk;

  // Event bits as the reduction shifts them, load one edge ahead of E22
  cpm_cordic dut (
    .clk      (clk),
    .load_next(event_valid[1]),
    .step_next(event_valid[6:2]),
    .in_x     (in_x),
    .in_y     (in_y),
    .in_clockwise(in_x[23] ? (in_y[23] || in_y == 24'd0) : !in_y[23]),
    .phase    (phase)
  );

  // Vectors
  logic [23:0] vector_x [$];
  logic [23:0] vector_y [$];
  logic [15:0] vector_phase [$];
  logic [15:0] issued [$];

  initial begin
    string path;
    int file;
    int x;
    int y;
    int p;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%h %h %h", x, y, p) == 3) begin
      vector_x.push_back(24'(x));
      vector_y.push_back(24'(y));
      vector_phase.push_back(16'(p));
    end
    $fclose(file);
  end

  // Cycle ends at least seven edges apart, with random idle gaps
  int gap = 0;
  int sent = 0;

  always @(posedge clk) begin
    event_valid <= {event_valid[8:0], start};
    if (gap > 0) begin
      gap <= gap - 1;
      start <= 1'b0;
    end else if (vector_x.size() > 0 && sent < vector_x.size()) begin
      start <= 1'b1;
      sent <= sent + 1;
      case ($urandom_range(0, 7))
        0, 1, 2: gap <= 6;
        3, 4: gap <= 6 + $urandom_range(1, 3);
        5, 6: gap <= 6 + $urandom_range(4, 12);
        default: gap <= 6 + $urandom_range(13, 40);
      endcase
    end else begin
      start <= 1'b0;
    end

    // The inputs only hold the vector at the load edge, junk otherwise
    if (event_valid[1]) begin
      in_x <= vector_x[issued.size() + checked];
      in_y <= vector_y[issued.size() + checked];
      issued.push_back(vector_phase[issued.size() + checked]);
    end else begin
      in_x <= 24'($urandom);
      in_y <= 24'($urandom);
    end
  end

  // Phase from E27 until the next load
  int checked = 0;
  int errors = 0;
  int wrong = 0;
  int samples = 0;
  logic failed = 1'b0;
  logic holding = 1'b0;
  logic [15:0] expected;

  always @(negedge clk) begin
    if (event_valid[3]) begin
      holding = 1'b0;
    end
    if (event_valid[8]) begin
      expected = issued.pop_front();
      failed = 1'b0;
      checked = checked + 1;
      holding = 1'b1;
    end
    if (holding) begin
      samples = samples + 1;
      if (phase !== expected) begin
        errors = errors + 1;
        if (!failed) begin
          wrong = wrong + 1;
        end
        failed = 1'b1;
        if (errors <= 10) begin
          $display("MISMATCH vector %0d x %h y %h phase %h expected %h", checked - 1,
                   vector_x[checked-1], vector_y[checked-1], phase, expected);
        end
      end
    end
    if (vector_x.size() > 0 && checked == vector_x.size() && !event_valid[8]) begin
      if (errors == 0) begin
        $display("PASS %0d vectors, %0d phase samples", checked, samples);
      end else begin
        $display("FAIL %0d of %0d vectors wrong, %0d of %0d phase samples", wrong, checked, errors, samples);
      end
      $finish;
    end
  end

endmodule
