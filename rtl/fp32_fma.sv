// FP32 fused multiply-add, fully pipelined, five cycles from operands to result.
module fp32_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_i,              // the pipeline holds while low
  input  logic        valid_i,
  input  logic [31:0] a_i,
  input  logic [31:0] b_i,
  input  logic [31:0] c_i,
  input  logic        negate_product_i,
  input  logic        negate_addend_i,
  output logic        valid_o,
  output logic [31:0] result_o
);

  localparam int LATENCY = 5;
  localparam int ROW = 50;      // Booth rows are non-negative and sum below 2**50
  localparam int WINDOW = 76;   // signed sum window, product at [47:0]

  // The Booth rows carry 2**(25+2i) for each row i; the sum of those offsets is removed in stage 2.
  localparam logic [WINDOW-1:0] MINUS_ROW_OFFSET = 76'hFFF_FFFD_5555_5600_0000;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic [2*WINDOW-1:0] compress(input logic [WINDOW-1:0] x, input logic [WINDOW-1:0] y,
                                                  input logic [WINDOW-1:0] z);
    logic [WINDOW-1:0] sum;
    logic [WINDOW-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // VALID PIPELINE
  logic [LATENCY:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (run_i) begin
      valid_q <= {valid_q[LATENCY-1:0], valid_i};
    end
  end

  assign valid_o = valid_q[LATENCY];

  // STAGE CLOCKS
  // A stage loads only behind a valid operation, and holds what nothing reads otherwise.
  logic [LATENCY+1:1] stage_load;
  logic [LATENCY+1:1] stage_clk;

  assign stage_load = {valid_q[LATENCY-1:0], valid_i};

  for (genvar stage = 1; stage <= LATENCY + 1; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (run_i & stage_load[stage]),
      .scan_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // OPERAND CAPTURE
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic        negate_product_q;
  logic        negate_addend_q;

  always_ff @(posedge stage_clk[1]) begin
    a_q <= a_i;
    b_q <= b_i;
    c_q <= c_i;
    negate_product_q <= negate_product_i;
    negate_addend_q <= negate_addend_i;
  end

  // STAGE 1: CLASSIFY
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_any;
  logic        sign_product;
  logic        sign_addend;
  logic [23:0] man_a;
  logic [23:0] man_b;
  logic [23:0] man_c;

  assign exp_a = a_q[30:23];
  assign exp_b = b_q[30:23];
  assign exp_c = c_q[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = exp_a == 8'hFF && a_q[22:0] == '0;
  assign inf_b = exp_b == 8'hFF && b_q[22:0] == '0;
  assign inf_c = exp_c == 8'hFF && c_q[22:0] == '0;
  assign nan_any = (exp_a == 8'hFF && a_q[22:0] != '0) || (exp_b == 8'hFF && b_q[22:0] != '0)
                || (exp_c == 8'hFF && c_q[22:0] != '0);
  assign sign_product = a_q[31] ^ b_q[31] ^ negate_product_q;
  assign sign_addend = c_q[31] ^ negate_addend_q;
  assign man_a = {1'b1, a_q[22:0]};
  assign man_b = {1'b1, b_q[22:0]};
  assign man_c = {~zero_c, c_q[22:0] & {23{~zero_c}}};

  // STAGE 1: SPECIAL RESULTS
  logic        product_inf;
  logic        product_zero;
  logic        special_1;
  logic [31:0] special_value_1;

  assign product_inf = inf_a || inf_b;
  assign product_zero = zero_a || zero_b;

  always_comb begin
    special_1 = 1'b1;
    if (nan_any || (product_inf && product_zero) || (product_inf && inf_c && sign_product != sign_addend)) begin
      special_value_1 = CANONICAL_NAN;
    end else if (product_inf) begin
      special_value_1 = {sign_product, 8'hFF, 23'd0};
    end else if (inf_c) begin
      special_value_1 = {sign_addend, 8'hFF, 23'd0};
    end else if (product_zero && zero_c) begin
      special_value_1 = {sign_product & sign_addend, 31'd0};
    end else begin
      special_1 = 1'b0;
      special_value_1 = '0;
    end
  end

  // STAGE 1: EXPONENTS AND ALIGNMENT
  // distance = e_a + e_b - e_c - 100 places the addend's leading bit at window bit 73 - distance.
  logic signed [10:0] distance;
  logic               bypass_1;
  logic [6:0]         shift_1;
  logic signed [10:0] exponent_1;
  logic               subtract_1;

  assign distance = $signed({3'b000, exp_a}) + $signed({3'b000, exp_b}) - $signed({3'b000, exp_c}) - 11'sd100;
  assign bypass_1 = product_zero || (!zero_c && distance < 0);
  assign subtract_1 = !zero_c && (sign_product ^ sign_addend);

  always_comb begin
    if (bypass_1) begin
      shift_1 = 7'd0;
      exponent_1 = $signed({3'b000, exp_c}) + 11'sd1;
    end else begin
      shift_1 = (zero_c || distance > 11'sd127) ? 7'd127 : distance[6:0];
      exponent_1 = $signed({3'b000, exp_a}) + $signed({3'b000, exp_b}) - 11'sd99;
    end
  end

  // STAGE 1: BOOTH PARTIAL PRODUCTS
  logic [25:0]   multiplier;
  logic [ROW-1:0] booth_row [13];

  assign multiplier = {2'b00, man_b};

  always_comb begin
    logic [2:0]  triplet;
    logic        negative;
    logic [24:0] select;
    logic [ROW-1:0] negative_bits;
    negative_bits = '0;
    for (int i = 0; i < 13; i++) begin
      triplet = {multiplier[2*i+1], multiplier[2*i], (i == 0) ? 1'b0 : multiplier[2*i-1]};
      negative = triplet[2];
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: select = {1'b0, man_a};
        3'b011, 3'b100:                 select = {man_a, 1'b0};
        default:                        select = '0;
      endcase
      booth_row[i] = ROW'({~negative, select ^ {25{negative}}}) << (2 * i);
      if (i > 0) begin
        booth_row[i] = booth_row[i] | negative_bits;
      end
      negative_bits = ROW'(negative) << (2 * i);
    end
  end

  // STAGE 1: FIRST THREE COMPRESSOR LEVELS
  logic [ROW-1:0] rows_1 [4];

  always_comb begin
    logic [WINDOW-1:0] level_1 [9];
    logic [WINDOW-1:0] level_2 [6];
    logic [2*WINDOW-1:0] pair;
    for (int g = 0; g < 4; g++) begin
      pair = compress(WINDOW'(booth_row[3*g]), WINDOW'(booth_row[3*g+1]), WINDOW'(booth_row[3*g+2]));
      level_1[2*g] = pair[WINDOW-1:0];
      level_1[2*g+1] = pair[2*WINDOW-1:WINDOW];
    end
    level_1[8] = WINDOW'(booth_row[12]);
    for (int g = 0; g < 3; g++) begin
      pair = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g] = pair[WINDOW-1:0];
      level_2[2*g+1] = pair[2*WINDOW-1:WINDOW];
    end
    for (int g = 0; g < 2; g++) begin
      pair = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
      rows_1[2*g] = pair[ROW-1:0];
      rows_1[2*g+1] = pair[WINDOW+ROW-1:WINDOW];
    end
  end

  // STAGE 1 REGISTERS
  logic [ROW-1:0]     rows_q [4];
  logic [6:0]         shift_q;
  logic [23:0]        addend_q;
  logic               subtract_q;
  logic               bypass_q;
  logic signed [10:0] exponent_2_q;
  logic               sign_product_2_q;
  logic               sign_addend_2_q;
  logic               special_2_q;
  logic [31:0]        special_value_2_q;

  always_ff @(posedge stage_clk[2]) begin
    for (int r = 0; r < 4; r++) begin
      rows_q[r] <= rows_1[r] & {ROW{~bypass_1}};
    end
    shift_q <= shift_1;
    addend_q <= man_c ^ {24{subtract_1}};
    subtract_q <= subtract_1;
    bypass_q <= bypass_1;
    exponent_2_q <= exponent_1;
    sign_product_2_q <= sign_product;
    sign_addend_2_q <= sign_addend;
    special_2_q <= special_1;
    special_value_2_q <= special_value_1;
  end

  // STAGE 2: ADDEND ALIGNMENT
  // The addend arrives inverted for a subtraction, so the window is filled with the subtract bit.
  logic [WINDOW-1:0] aligned;
  logic [23:0]       below_window;
  logic              sticky_2;

  assign aligned = {{2{subtract_q}}, addend_q, {50{subtract_q}}} >> shift_q
                 | ~({WINDOW{1'b1}} >> shift_q) & {WINDOW{subtract_q}};

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      below_window[j] = shift_q > 7'(50 + j);
    end
  end

  assign sticky_2 = |((addend_q ^ {24{subtract_q}}) & below_window);

  // STAGE 2: REMAINING COMPRESSOR LEVELS
  logic [WINDOW-1:0] sum_2;
  logic [WINDOW-1:0] carry_2;

  always_comb begin
    logic [2*WINDOW-1:0] pair;
    logic [WINDOW-1:0]   s1;
    logic [WINDOW-1:0]   c1;
    logic [WINDOW-1:0]   s2;
    logic [WINDOW-1:0]   c2;
    logic [WINDOW-1:0]   s3;
    logic [WINDOW-1:0]   c3;
    pair = compress(WINDOW'(rows_q[0]), WINDOW'(rows_q[1]), WINDOW'(rows_q[2]));
    {c1, s1} = pair;
    pair = compress(WINDOW'(rows_q[3]), MINUS_ROW_OFFSET & {WINDOW{~bypass_q}}, s1);
    {c2, s2} = pair;
    pair = compress(c1, c2, s2);
    {c3, s3} = pair;
    pair = compress(s3, c3, aligned);
    sum_2 = pair[WINDOW-1:0];
    carry_2 = pair[2*WINDOW-1:WINDOW] | WINDOW'(subtract_q && !sticky_2);
  end

  // STAGE 2 REGISTERS
  logic [WINDOW-1:0]  sum_q;
  logic [WINDOW-1:0]  carry_q;
  logic               sticky_3_q;
  logic signed [10:0] exponent_3_q;
  logic               sign_product_3_q;
  logic               sign_addend_3_q;
  logic               special_3_q;
  logic [31:0]        special_value_3_q;

  always_ff @(posedge stage_clk[3]) begin
    sum_q <= sum_2;
    carry_q <= carry_2;
    sticky_3_q <= sticky_2;
    exponent_3_q <= exponent_2_q;
    sign_product_3_q <= sign_product_2_q;
    sign_addend_3_q <= sign_addend_2_q;
    special_3_q <= special_2_q;
    special_value_3_q <= special_value_2_q;
  end

  // STAGE 3: CARRY-PROPAGATE ADD
  logic [WINDOW-1:0] positive_3;
  logic [74:0]       negative_3;
  logic [74:0]       magnitude_3;
  logic              sign_3;

  assign positive_3 = sum_q + carry_q;
  assign negative_3 = 75'(~sum_q + ~carry_q + WINDOW'(2));
  assign magnitude_3 = positive_3[WINDOW-1] ? negative_3 : positive_3[74:0];
  assign sign_3 = positive_3[WINDOW-1] ? sign_addend_3_q : sign_product_3_q;

  // STAGE 3 REGISTERS
  logic [74:0]        magnitude_q;
  logic               sticky_4_q;
  logic signed [10:0] exponent_4_q;
  logic               sign_4_q;
  logic               special_4_q;
  logic [31:0]        special_value_4_q;

  always_ff @(posedge stage_clk[4]) begin
    magnitude_q <= magnitude_3;
    sticky_4_q <= sticky_3_q;
    exponent_4_q <= exponent_3_q;
    sign_4_q <= sign_3;
    special_4_q <= special_3_q;
    special_value_4_q <= special_value_3_q;
  end

  // STAGE 4: LEADING ZEROS AND COARSE SHIFT
  // The count is taken in groups of eight: first the leading non-zero group, then the zeros inside it.
  logic [127:0] padded;
  logic [15:0]  group_zero;
  logic [2:0]   group_count [16];
  logic [3:0]   first_group;
  logic [6:0]   leading_zeros;
  logic         magnitude_zero;
  logic [74:0]  coarse_4;

  assign padded = {magnitude_q, 53'd0};

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [7:0] group;
      group = padded[127-8*g -: 8];
      group_zero[g] = group == 8'd0;
      casez (group)
        8'b1???????: group_count[g] = 3'd0;
        8'b01??????: group_count[g] = 3'd1;
        8'b001?????: group_count[g] = 3'd2;
        8'b0001????: group_count[g] = 3'd3;
        8'b00001???: group_count[g] = 3'd4;
        8'b000001??: group_count[g] = 3'd5;
        8'b0000001?: group_count[g] = 3'd6;
        default:     group_count[g] = 3'd7;
      endcase
    end
  end

  always_comb begin
    first_group = 4'd15;
    for (int g = 15; g >= 0; g--) begin
      if (!group_zero[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign magnitude_zero = magnitude_q == '0;
  assign leading_zeros = {first_group, group_count[first_group]};
  assign coarse_4 = magnitude_q << {first_group, 3'b000};

  // STAGE 4 REGISTERS
  logic [74:0]        coarse_q;
  logic [2:0]         fine_shift_q;
  logic               sticky_5_q;
  logic signed [10:0] exponent_5_q;
  logic               sign_5_q;
  logic               zero_5_q;
  logic               special_5_q;
  logic [31:0]        special_value_5_q;

  always_ff @(posedge stage_clk[5]) begin
    coarse_q <= coarse_4;
    fine_shift_q <= leading_zeros[2:0];
    sticky_5_q <= sticky_4_q;
    exponent_5_q <= exponent_4_q - $signed({4'b0000, leading_zeros});
    sign_5_q <= sign_4_q;
    zero_5_q <= magnitude_zero;
    special_5_q <= special_4_q;
    special_value_5_q <= special_value_4_q;
  end

  // STAGE 5: FINE SHIFT AND ROUNDING
  logic [74:0]        normal;
  logic [23:0]        kept;
  logic               guard;
  logic               sticky_5;
  logic [24:0]        rounded;
  logic signed [10:0] exponent_final;
  logic [31:0]        result_5;

  assign normal = coarse_q << fine_shift_q;
  assign kept = normal[74:51];
  assign guard = normal[50];
  assign sticky_5 = (|normal[49:0]) || sticky_5_q;
  assign rounded = {1'b0, kept} + 25'(guard && (sticky_5 || kept[0]));
  assign exponent_final = exponent_5_q + $signed({10'd0, rounded[24]});

  always_comb begin
    if (special_5_q) begin
      result_5 = special_value_5_q;
    end else if (zero_5_q) begin
      result_5 = 32'd0;
    end else if (exponent_final <= 0) begin
      result_5 = {sign_5_q, 31'd0};
    end else if (exponent_final >= 255) begin
      result_5 = {sign_5_q, 8'hFF, 23'd0};
    end else begin
      result_5 = {sign_5_q, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    result_o <= result_5;
  end

endmodule
