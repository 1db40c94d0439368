// Iterative CORDIC for vectoring, rotation and angle wrap, one operation at a time.
module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_i,
  input  logic [1:0]  op_i,
  input  logic [31:0] x_i,
  input  logic [31:0] y_i,
  output logic        valid_o,
  output logic        active_o,           // an operation is in flight
  output logic [31:0] result0_o,
  output logic [31:0] result1_o
);

  localparam int LATENCY = 42;
  localparam int INTERVAL = 40;

  localparam logic [1:0] OP_VECTOR = 2'd0;
  localparam logic [1:0] OP_ROTATE = 2'd1;
  localparam logic [1:0] OP_WRAP   = 2'd2;

  localparam logic signed [39:0] PI_Z      = 40'sh01_921F_B544;
  localparam logic signed [39:0] HALF_PI_Z = 40'sh00_C90F_DAA2;
  localparam logic signed [39:0] TWO_PI_Z  = 40'sh03_243F_6A89;
  localparam logic signed [39:0] INV_GAIN  = 40'sh09_B74E_DA84;   // 2**36 / K

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_INF  = 32'h7F80_0000;
  localparam logic [31:0] PI32          = 32'h4049_0FDB;

  localparam logic [2:0] SPECIAL_NONE       = 3'd0;
  localparam logic [2:0] SPECIAL_NAN        = 3'd1;
  localparam logic [2:0] SPECIAL_INF        = 3'd2;
  localparam logic [2:0] SPECIAL_ZERO       = 3'd3;
  localparam logic [2:0] SPECIAL_MINUS_ZERO = 3'd4;

  // round(atan(2**-i) * 2**31)
  function automatic logic [39:0] arctangent(input logic [4:0] i);
    case (i)
      5'd0:    return 40'h00_6487_ED51;
      5'd1:    return 40'h00_3B58_CE0B;
      5'd2:    return 40'h00_1F5B_75F9;
      5'd3:    return 40'h00_0FEA_DD4D;
      5'd4:    return 40'h00_07FD_56EE;
      5'd5:    return 40'h00_03FF_AAB7;
      5'd6:    return 40'h00_01FF_F556;
      5'd7:    return 40'h00_00FF_FEAB;
      5'd8:    return 40'h00_007F_FFD5;
      5'd9:    return 40'h00_003F_FFFB;
      5'd10:   return 40'h00_001F_FFFF;
      5'd11:   return 40'h00_0010_0000;
      5'd12:   return 40'h00_0008_0000;
      5'd13:   return 40'h00_0004_0000;
      5'd14:   return 40'h00_0002_0000;
      5'd15:   return 40'h00_0001_0000;
      5'd16:   return 40'h00_0000_8000;
      5'd17:   return 40'h00_0000_4000;
      5'd18:   return 40'h00_0000_2000;
      5'd19:   return 40'h00_0000_1000;
      5'd20:   return 40'h00_0000_0800;
      5'd21:   return 40'h00_0000_0400;
      5'd22:   return 40'h00_0000_0200;
      5'd23:   return 40'h00_0000_0100;
      default: return 40'h00_0000_0080;
    endcase
  endfunction

  // Gain correction: r = sum of sign * (x >> shift), the non-adjacent form of round(2**30 / K).
  function automatic logic [5:0] scale_shift(input logic [3:0] k);
    case (k)
      4'd0:    return 6'd1;
      4'd1:    return 6'd3;
      4'd2:    return 6'd6;
      4'd3:    return 6'd9;
      4'd4:    return 6'd12;
      4'd5:    return 6'd14;
      4'd6:    return 6'd16;
      4'd7:    return 6'd20;
      4'd8:    return 6'd23;
      4'd9:    return 6'd25;
      4'd10:   return 6'd27;
      default: return 6'd29;
    endcase
  endfunction

  function automatic logic scale_subtract(input logic [3:0] k);
    return k inside {4'd2, 4'd3, 4'd4, 4'd7, 4'd8, 4'd9};
  endfunction

  // OPERATION CAPTURE
  logic        busy_q;
  logic [5:0]  count_q;
  logic        start;
  logic [1:0]  op_q;
  logic [31:0] x_q;
  logic [31:0] y_q;

  assign start = valid_i && (!busy_q || count_q == 6'(INTERVAL - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      count_q <= '0;
    end else if (busy_q) begin
      busy_q <= count_q != 6'(INTERVAL - 1);
      count_q <= count_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_q <= op_i;
      x_q <= x_i;
      y_q <= y_i;
    end
  end

  // SCHEDULE
  logic       vector;
  logic       load;
  logic       align;
  logic       to_z;
  logic       reduce;
  logic       fold_pi;
  logic       fold_half;
  logic       iterate;
  logic       scale;
  logic       wrap_z;
  logic       abs_z;
  logic       abs_xy;
  logic       convert;
  logic [4:0] iteration;
  logic [2:0] reduce_step;
  logic [3:0] scale_step;

  assign vector = op_q == OP_VECTOR;
  assign load = busy_q && count_q == 6'd0;
  assign align = busy_q && vector && count_q == 6'd1;
  assign to_z = busy_q && !vector && count_q == 6'd1;
  assign reduce = busy_q && !vector && count_q >= 6'd2 && count_q <= 6'd7;
  assign fold_pi = busy_q && !vector && count_q == 6'd8;
  assign fold_half = busy_q && op_q == OP_ROTATE && count_q == 6'd9;
  assign iterate = busy_q && (vector ? (count_q >= 6'd2 && count_q <= 6'd26) : (op_q == OP_ROTATE && count_q >= 6'd10
                                                                                && count_q <= 6'd34));
  assign scale = busy_q && vector && count_q >= 6'd27 && count_q <= 6'd38;
  assign wrap_z = busy_q && vector && count_q == 6'd27;
  assign abs_z = busy_q && ((vector && count_q == 6'd28) || (op_q == OP_WRAP && count_q == 6'd9));
  assign abs_xy = busy_q && op_q == OP_ROTATE && count_q == 6'd35;
  assign convert = busy_q && count_q == 6'(INTERVAL - 1);
  assign iteration = vector ? 5'(count_q - 6'd2) : 5'(count_q - 6'd10);
  assign reduce_step = 3'(6'd7 - count_q);
  assign scale_step = 4'(count_q - 6'd27);

  // OPERAND DECODE
  logic        x_negative;
  logic        y_negative;
  logic [7:0]  exp_x;
  logic [7:0]  exp_y;
  logic [23:0] man_x;
  logic [23:0] man_y;
  logic [7:0]  exp_top;
  logic [7:0]  drop_x;
  logic [7:0]  drop_y;
  logic [7:0]  angle_drop;
  logic        nan_x;
  logic        nan_y;
  logic        inf_x;
  logic        inf_y;

  assign exp_x = x_q[30:23];
  assign exp_y = y_q[30:23];
  assign man_x = {exp_x != 8'd0, x_q[22:0] & {23{exp_x != 8'd0}}};
  assign man_y = {exp_y != 8'd0, y_q[22:0] & {23{exp_y != 8'd0}}};
  assign x_negative = x_q[31] && exp_x != 8'd0;
  assign y_negative = y_q[31] && exp_y != 8'd0;
  assign nan_x = exp_x == 8'hFF && x_q[22:0] != '0;
  assign nan_y = exp_y == 8'hFF && y_q[22:0] != '0;
  assign inf_x = exp_x == 8'hFF && x_q[22:0] == '0;
  assign inf_y = exp_y == 8'hFF && y_q[22:0] == '0;
  assign exp_top = exp_x > exp_y ? exp_x : exp_y;
  assign drop_x = exp_top - exp_x;
  assign drop_y = exp_top - exp_y;
  assign angle_drop = 8'd134 - exp_x;

  // SPECIAL RESULTS
  // A wrap of an angle that is already in range returns it through the normalizer unchanged.
  logic [2:0] special0_load;
  logic [2:0] special1_load;
  logic       bypass_load;

  always_comb begin
    special0_load = SPECIAL_NONE;
    special1_load = SPECIAL_NONE;
    bypass_load = 1'b0;
    if (vector) begin
      if (nan_x || nan_y) begin
        special0_load = SPECIAL_NAN;
        special1_load = SPECIAL_NAN;
      end else if (inf_x || inf_y) begin
        special0_load = SPECIAL_INF;
        special1_load = SPECIAL_NAN;
      end else if (exp_x == 8'd0 && exp_y == 8'd0) begin
        special0_load = SPECIAL_ZERO;
        special1_load = SPECIAL_ZERO;
      end
    end else if (exp_x >= 8'd135) begin
      special0_load = SPECIAL_NAN;
      special1_load = op_q == OP_ROTATE ? SPECIAL_NAN : SPECIAL_ZERO;
    end else if (op_q != OP_ROTATE) begin
      special1_load = SPECIAL_ZERO;
      if (exp_x == 8'd0) begin
        special0_load = x_q[31] ? SPECIAL_MINUS_ZERO : SPECIAL_ZERO;
      end else if (x_q[30:0] < PI32[30:0] || x_q == PI32) begin
        bypass_load = 1'b1;
      end
    end
  end

  // DATAPATH REGISTERS
  logic signed [39:0] x_reg;
  logic signed [39:0] y_reg;
  logic signed [39:0] z_reg;
  logic [5:0]         align_x_q;
  logic [5:0]         align_y_q;
  logic               y_subtract_q;
  logic signed [39:0] z_start_q;
  logic [7:0]         exp_top_q;
  logic               angle_negative_q;
  logic               fold_q;
  logic               sign0_q;
  logic               sign1_q;
  logic [2:0]         special0_q;
  logic [2:0]         special1_q;
  logic               bypass_q;

  // SHIFTERS AND ADDERS
  logic [5:0]         shift_x;
  logic [5:0]         shift_y;
  logic signed [39:0] shifted_x;
  logic signed [39:0] shifted_y;
  logic               x_clear;
  logic               y_clear;
  logic               x_subtract;
  logic               y_subtract;
  logic signed [39:0] x_sum;
  logic signed [39:0] y_sum;

  always_comb begin
    shift_x = 6'(iteration);
    shift_y = 6'(iteration);
    x_clear = 1'b0;
    y_clear = 1'b0;
    x_subtract = 1'b0;
    y_subtract = 1'b0;
    if (align) begin
      shift_x = align_y_q;
      shift_y = align_x_q;
      x_clear = 1'b1;
      y_clear = 1'b1;
      y_subtract = y_subtract_q;
    end else if (to_z) begin
      shift_x = align_x_q;
    end else if (scale) begin
      shift_x = scale_shift(scale_step);
      y_clear = scale_step == 4'd0;
      y_subtract = scale_subtract(scale_step);
    end else if (abs_xy) begin
      shift_x = 6'd0;
      shift_y = 6'd0;
      x_clear = 1'b1;
      y_clear = 1'b1;
      x_subtract = y_reg < 0;
      y_subtract = x_reg < 0;
    end else if (vector) begin
      x_subtract = y_reg < 0;
      y_subtract = y_reg >= 0;
    end else begin
      x_subtract = z_reg >= 0;
      y_subtract = z_reg < 0;
    end
  end

  assign shifted_x = x_reg >>> shift_x;
  assign shifted_y = y_reg >>> shift_y;
  assign x_sum = (x_clear ? 40'sd0 : x_reg) + (shifted_y ^ {40{x_subtract}}) + 40'(x_subtract);
  assign y_sum = (y_clear ? 40'sd0 : y_reg) + (shifted_x ^ {40{y_subtract}}) + 40'(y_subtract);

  // ANGLE ADDER
  logic signed [39:0] angle_constant;
  logic               z_negate;
  logic               z_subtract;
  logic signed [39:0] z_sum;
  logic               z_above_pi;
  logic               z_below_minus_pi;
  logic               z_above_half;
  logic               z_below_minus_half;
  logic               z_keep;

  assign z_above_pi = z_reg > PI_Z;
  assign z_below_minus_pi = z_reg <= -PI_Z;
  assign z_above_half = z_reg > HALF_PI_Z;
  assign z_below_minus_half = z_reg < -HALF_PI_Z;

  always_comb begin
    angle_constant = arctangent(iteration);
    z_negate = 1'b0;
    z_subtract = vector ? y_reg < 0 : z_reg >= 0;
    z_keep = 1'b0;
    if (reduce) begin
      angle_constant = TWO_PI_Z <<< reduce_step;
      z_subtract = 1'b1;
    end else if (fold_pi || wrap_z) begin
      angle_constant = TWO_PI_Z;
      z_subtract = z_above_pi;
      z_keep = !z_above_pi && !(wrap_z && z_below_minus_pi);
    end else if (fold_half) begin
      angle_constant = PI_Z;
      z_subtract = z_above_half;
      z_keep = !z_above_half && !z_below_minus_half;
    end else if (abs_z) begin
      angle_constant = '0;
      z_negate = z_reg < 0;
      z_subtract = 1'b0;
    end
  end

  assign z_sum = (z_reg ^ {40{z_negate}}) + (angle_constant ^ {40{z_subtract}}) + 40'(z_negate || z_subtract);

  // REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (load) begin
      x_reg <= vector ? 40'(man_y) << 13 : 40'(man_x) << 15;
      y_reg <= 40'(man_x) << 13;
      align_x_q <= vector ? (drop_x > 8'd63 ? 6'd63 : drop_x[5:0]) : (angle_drop > 8'd63 ? 6'd63 : angle_drop[5:0]);
      align_y_q <= drop_y > 8'd63 ? 6'd63 : drop_y[5:0];
      y_subtract_q <= x_negative ^ y_negative;
      z_start_q <= x_negative ? (y_negative ? -PI_Z : PI_Z) : 40'sd0;
      exp_top_q <= exp_top;
      angle_negative_q <= x_q[31];
      special0_q <= special0_load;
      special1_q <= special1_load;
      bypass_q <= bypass_load;
      fold_q <= 1'b0;
    end

    if (align || iterate || abs_xy) begin
      x_reg <= x_sum;
    end else if (fold_half) begin
      x_reg <= INV_GAIN;
    end
    if (align || iterate || scale || abs_xy) begin
      y_reg <= y_sum;
    end else if (fold_half) begin
      y_reg <= '0;
    end

    if (align) begin
      z_reg <= z_start_q;
    end else if (to_z) begin
      z_reg <= shifted_x;
    end else if (iterate || ((reduce || fold_pi || wrap_z || fold_half) && !z_keep) || abs_z) begin
      if (!reduce || !z_sum[39]) begin
        z_reg <= z_sum;
      end
    end

    if (fold_half) begin
      fold_q <= !z_keep;
    end
    if (abs_xy) begin
      sign0_q <= x_reg[39] ^ fold_q;
      sign1_q <= y_reg[39] ^ fold_q ^ angle_negative_q;
    end
    if (abs_z) begin
      if (vector) begin
        sign1_q <= z_reg[39];
      end else begin
        sign0_q <= z_reg[39] ^ angle_negative_q;
      end
    end
  end

  // CONVERSION TO FP32
  // Two magnitudes leave one after the other through one normalizer. The second is read from
  // x or z in the cycle after convert, which a new operation's load does not yet overwrite.
  logic               second_pending_q;
  logic               second_from_z_q;
  logic               second_sign_q;
  logic signed [9:0]  second_bias_q;
  logic               second_angle_q;
  logic [2:0]         second_special_q;

  logic               normalize_valid;
  logic [39:0]        normalize_magnitude;
  logic               normalize_sign;
  logic signed [9:0]  normalize_bias;
  logic               normalize_angle;
  logic [2:0]         normalize_special;

  // bias = biased exponent of the magnitude's bit 39
  always_comb begin
    normalize_valid = convert || second_pending_q;
    normalize_magnitude = second_from_z_q ? z_reg : x_reg;
    normalize_sign = second_sign_q;
    normalize_bias = second_bias_q;
    normalize_angle = second_angle_q;
    normalize_special = second_special_q;
    if (convert) begin
      normalize_special = special0_q;
      case (op_q)
        OP_VECTOR: begin
          normalize_magnitude = y_reg;
          normalize_sign = 1'b0;
          normalize_bias = 10'sd3 + $signed({2'b00, exp_top_q});
          normalize_angle = 1'b0;
        end
        OP_ROTATE: begin
          normalize_magnitude = y_reg;
          normalize_sign = sign0_q;
          normalize_bias = 10'sd130;
          normalize_angle = 1'b0;
        end
        default: begin
          normalize_magnitude = bypass_q ? {2'b01, x_q[22:0], 15'd0} : z_reg;
          normalize_sign = bypass_q ? x_q[31] : sign0_q;
          normalize_bias = bypass_q ? 10'sd1 + $signed({2'b00, x_q[30:23]}) : 10'sd135;
          normalize_angle = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending_q <= 1'b0;
    end else begin
      second_pending_q <= convert;
    end
  end

  always_ff @(posedge clk) begin
    if (convert) begin
      second_from_z_q <= op_q == OP_VECTOR;
      second_sign_q <= sign1_q;
      second_bias_q <= op_q == OP_VECTOR ? 10'sd135 : 10'sd130;
      second_angle_q <= op_q == OP_VECTOR;
      second_special_q <= special1_q;
    end
  end

  // NORMALIZE
  logic [4:0]  group_zero;
  logic [2:0]  group_count [5];
  logic [2:0]  first_group;
  logic [5:0]  leading_zeros;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      logic [7:0] group;
      group = normalize_magnitude[39-8*g -: 8];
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
    first_group = 3'd4;
    for (int g = 4; g >= 0; g--) begin
      if (!group_zero[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign leading_zeros = {first_group, group_count[first_group]};

  logic               round_valid_q;
  logic [39:0]        normal_q;
  logic               round_sign_q;
  logic signed [9:0]  round_exponent_q;
  logic               round_zero_q;
  logic               round_angle_q;
  logic [2:0]         round_special_q;
  logic               round_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= normalize_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (normalize_valid) begin
      normal_q <= normalize_magnitude << leading_zeros;
      round_sign_q <= normalize_sign;
      round_exponent_q <= normalize_bias - $signed({4'b0000, leading_zeros});
      round_zero_q <= normalize_magnitude == '0;
      round_angle_q <= normalize_angle;
      round_special_q <= normalize_special;
      round_second_q <= !convert;
    end
  end

  // ROUND AND PACK
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [9:0]  exponent_final;
  logic [31:0]        packed_value;
  logic [31:0]        result;

  assign round_up = normal_q[15] && ((|normal_q[14:0]) || normal_q[16]);
  assign rounded = {1'b0, normal_q[39:16]} + 25'(round_up);
  assign exponent_final = round_exponent_q + $signed({9'd0, rounded[24]});

  always_comb begin
    if (round_zero_q) begin
      packed_value = 32'd0;
    end else if (exponent_final <= 0) begin
      packed_value = {round_sign_q, 31'd0};
    end else if (exponent_final >= 255) begin
      packed_value = {round_sign_q, 8'hFF, 23'd0};
    end else begin
      packed_value = {round_sign_q, exponent_final[7:0], rounded[22:0]};
    end
    case (round_special_q)
      SPECIAL_NAN:        result = CANONICAL_NAN;
      SPECIAL_INF:        result = POSITIVE_INF;
      SPECIAL_ZERO:       result = 32'd0;
      SPECIAL_MINUS_ZERO: result = 32'h8000_0000;
      default:            result = packed_value;
    endcase
    if (round_special_q == SPECIAL_NONE && round_angle_q && packed_value == {1'b1, PI32[30:0]}) begin
      result = PI32;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid_q && !round_second_q) begin
      result0_o <= result;
    end
    if (round_valid_q && round_second_q) begin
      result1_o <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_o <= 1'b0;
    end else begin
      valid_o <= round_valid_q && round_second_q;
    end
  end

  assign active_o = busy_q | second_pending_q | round_valid_q | valid_o;

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && valid_i && busy_q && count_q != 6'(INTERVAL - 1)) begin
      $error("cordic: operation offered %0d cycles after the previous one", count_q + 1);
    end
    if (rst_n && valid_i && $isunknown(op_i)) begin
      $error("cordic: unknown operation");
    end
  end
`endif

endmodule
