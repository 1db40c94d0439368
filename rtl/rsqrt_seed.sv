// Reciprocal and inverse square root seeds from two 256-entry tables.
module rsqrt_seed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_i,
  input  logic        op_i,
  input  logic [31:0] x_i,
  output logic        valid_o,
  output logic        active_o,           // an operation is in flight
  output logic [31:0] result_o
);

  localparam int LATENCY = 2;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  typedef logic [9:0] seed_table_t [256];   // entry fraction, the leading one is implied

  // round(2**20 / (513 + 2i)): 2**11 over the middle of [1 + i/256, 1 + (i+1)/256)
  function automatic seed_table_t reciprocal_table();
    seed_table_t table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = 10'((2 ** 21 + 513 + 2 * i) / (2 * (513 + 2 * i)));
    end
    return table_value;
  endfunction

  // Nearest k to 2**15 / sqrt(n), the largest k with (2k-1)**2 n <= 2**32, where n is the
  // middle of the fraction interval times 2**8, doubled for an odd exponent.
  function automatic seed_table_t inverse_root_table();
    seed_table_t table_value;
    int          n;
    longint      k;
    longint      trial;
    for (int i = 0; i < 256; i++) begin
      n = i >= 128 ? 514 + 4 * (i - 128) : 257 + 2 * i;
      k = 1024;
      for (int b = 9; b >= 0; b--) begin
        trial = k | (longint'(1) << b);
        if ((2 * trial - 1) * (2 * trial - 1) * longint'(n) <= 64'd4294967296) begin
          k = trial;
        end
      end
      table_value[i] = 10'(k);
    end
    return table_value;
  endfunction

  localparam seed_table_t RECIPROCAL = reciprocal_table();
  localparam seed_table_t INVERSE_ROOT = inverse_root_table();

  // CAPTURE
  logic [LATENCY:0] valid_q;
  logic        op_q;
  logic [31:0] x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:0], valid_i};
    end
  end

  assign valid_o  = valid_q[LATENCY];
  assign active_o = |valid_q;

  always_ff @(posedge clk) begin
    op_q <= op_i;
    x_q <= x_i;
  end

  // LOOKUP
  logic [7:0]  exponent;
  logic        odd;
  logic [9:0]  entry;
  logic [7:0]  seed_exponent;
  logic        seed_zero;
  logic        seed_inf;
  logic        seed_nan;

  assign exponent = x_q[30:23];
  assign odd = !exponent[0];
  assign entry = op_q ? INVERSE_ROOT[{odd, x_q[22:16]}] : RECIPROCAL[x_q[22:15]];

  // The inverse root exponent is 126 - floor((e - 127) / 2), written without a signed shift.
  always_comb begin
    seed_nan = exponent == 8'hFF && x_q[22:0] != '0;
    seed_inf = exponent == 8'd0;
    seed_zero = exponent == 8'hFF;
    if (op_q) begin
      seed_exponent = 8'd190 - 8'((exponent + 8'd1) >> 1);
      seed_nan = seed_nan || (x_q[31] && exponent != 8'd0);
    end else begin
      seed_exponent = 8'd253 - exponent;
      seed_zero = seed_zero || exponent >= 8'd253;
    end
  end

  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;
  logic [7:0]  seed_exponent_q;
  logic [9:0]  seed_fraction_q;

  always_ff @(posedge clk) begin
    sign_q <= x_q[31];
    nan_q <= seed_nan;
    inf_q <= seed_inf;
    zero_q <= seed_zero;
    seed_exponent_q <= seed_exponent;
    seed_fraction_q <= entry;
  end

  // PACK
  always_ff @(posedge clk) begin
    if (nan_q) begin
      result_o <= CANONICAL_NAN;
    end else if (inf_q) begin
      result_o <= {sign_q, 8'hFF, 23'd0};
    end else if (zero_q) begin
      result_o <= {sign_q, 31'd0};
    end else begin
      result_o <= {sign_q, seed_exponent_q, seed_fraction_q, 13'd0};
    end
  end

endmodule
