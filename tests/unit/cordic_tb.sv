// Unit bench of cordic against the model's vectors, offered at the shortest interval and with random gaps.
module cordic_tb;

  localparam int LATENCY = 42;
  localparam int INTERVAL = 40;
  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        valid_i = 1'b0;
  logic [1:0]  op_i;
  logic [31:0] x_i;
  logic [31:0] y_i;
  logic        valid_o;
  logic        active_o;
  logic [31:0] result0_o;
  logic [31:0] result1_o;

  cordic dut (.*);

  always #5 clk = ~clk;

  logic [135:0] vectors [MAX_VECTORS];
  int           issued [$];
  int           issue_cycle [$];
  int           cycle = 0;
  int           checked = 0;
  int           errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // CHECK
  always @(posedge clk) begin
    if (valid_i === 1'b1) issue_cycle.push_back(cycle);
    if (rst_n && valid_o) begin
      int     index;
      int     start;
      if (issued.size() == 0) begin
        $error("result without an operation");
        errors++;
      end else begin
        index = issued.pop_front();
        start = issue_cycle.pop_front();
        if (cycle - start != LATENCY + 1) begin
          $error("vector %0d: latency %0d", index, cycle - start - 1);
          errors++;
        end
        if (result0_o !== vectors[index][63:32] || result1_o !== vectors[index][31:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %0d: op=%0d x=%08h y=%08h got %08h %08h expected %08h %08h", index,
                     vectors[index][129:128], vectors[index][127:96], vectors[index][95:64],
                     result0_o, result1_o, vectors[index][63:32], vectors[index][31:0]);
          end
        end
        checked++;
      end
    end
    if (rst_n && $isunknown(valid_o)) begin
      $error("valid_o unknown");
      errors++;
    end
  end

  // STIMULUS
  initial begin
    string path;
    int    count;
    int    seed;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/arith_cordic.mem";
    if (!$value$plusargs("gap_seed=%d", seed)) seed = 1;
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][$high(vectors[0]) -: 8] != 8'hFF) count++;
    if (count == 0) $fatal(1, "no vectors in %s", path);
    {op_i, x_i, y_i} = 'x;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int i = 0; i < count; i++) begin
      while ($urandom(seed) % 4 == 0) begin
        seed++;
        @(negedge clk);
      end
      seed++;
      valid_i = 1'b1;
      op_i = vectors[i][129:128];
      x_i = vectors[i][127:96];
      y_i = vectors[i][95:64];
      issued.push_back(i);
      @(negedge clk);
      valid_i = 1'b0;
      {op_i, x_i, y_i} = 'x;
      repeat (INTERVAL - 1) @(negedge clk);
    end
    repeat (LATENCY + 3) @(negedge clk);
    if (issued.size() != 0) begin
      $error("%0d results missing", issued.size());
      errors++;
    end
    $display("cordic: %0d vectors checked, %0d errors", checked, errors);
    if (errors != 0 || checked != count) begin
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
