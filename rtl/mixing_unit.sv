// Mixing unit: ln, exp and max for the log-domain mode probabilities, fully pipelined.
module mixing_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_i,
  input  logic [1:0]  op_i,
  input  logic [31:0] a_i,
  input  logic [31:0] b_i,
  output logic        valid_o,
  output logic        active_o,           // an operation is in flight
  output logic [31:0] result_o
);

  localparam int LATENCY = 8;

  localparam logic [1:0] OP_LN  = 2'd0;
  localparam logic [1:0] OP_EXP = 2'd1;

  localparam logic [30:0] LOG2E = 31'd1549082005;    // round(log2(e) * 2**30)
  localparam logic [32:0] LN2   = 33'd2977044472;    // round(ln(2) * 2**32)

  localparam logic [2:0] SPECIAL_NONE       = 3'd0;
  localparam logic [2:0] SPECIAL_NAN        = 3'd1;
  localparam logic [2:0] SPECIAL_INF        = 3'd2;
  localparam logic [2:0] SPECIAL_MINUS_INF  = 3'd3;
  localparam logic [2:0] SPECIAL_ZERO       = 3'd4;
  localparam logic [2:0] SPECIAL_MINUS_ZERO = 3'd5;

  // Taylor coefficients at i/64: {round(g * 2**28), round(g' * 2**17), round(g'' / 2 * 2**12)}
  // for g(t) = 2**t and g(t) = ln(1 + t).
  function automatic logic [58:0] exp2_entry(input logic [5:0] segment);
    case (segment)
      6'd0:     return {29'h10000000, 18'h162E4, 12'h3D8};
      6'd1:     return {29'h102C9A3E, 18'h166C2, 12'h3E3};
      6'd2:     return {29'h1059B0D3, 18'h16AAA, 12'h3EE};
      6'd3:     return {29'h10874518, 18'h16E9D, 12'h3F8};
      6'd4:     return {29'h10B5586D, 18'h1729B, 12'h404};
      6'd5:     return {29'h10E3EC33, 18'h176A4, 12'h40F};
      6'd6:     return {29'h111301D0, 18'h17AB8, 12'h41A};
      6'd7:     return {29'h11429AAF, 18'h17ED8, 12'h425};
      6'd8:     return {29'h1172B83C, 18'h18303, 12'h431};
      6'd9:     return {29'h11A35BEB, 18'h1873A, 12'h43D};
      6'd10:    return {29'h11D48731, 18'h18B7C, 12'h449};
      6'd11:    return {29'h12063B88, 18'h18FCB, 12'h454};
      6'd12:    return {29'h12387A6E, 18'h19425, 12'h461};
      6'd13:    return {29'h126B4566, 18'h1988C, 12'h46D};
      6'd14:    return {29'h129E9DF5, 18'h19CFF, 12'h479};
      6'd15:    return {29'h12D285A7, 18'h1A17E, 12'h486};
      6'd16:    return {29'h1306FE0A, 18'h1A60A, 12'h492};
      6'd17:    return {29'h133C08B2, 18'h1AAA3, 12'h49F};
      6'd18:    return {29'h1371A737, 18'h1AF48, 12'h4AC};
      6'd19:    return {29'h13A7DB35, 18'h1B3FA, 12'h4B9};
      6'd20:    return {29'h13DEA64C, 18'h1B8B9, 12'h4C6};
      6'd21:    return {29'h14160A22, 18'h1BD86, 12'h4D3};
      6'd22:    return {29'h144E0860, 18'h1C260, 12'h4E1};
      6'd23:    return {29'h1486A2B6, 18'h1C748, 12'h4EE};
      6'd24:    return {29'h14BFDAD5, 18'h1CC3D, 12'h4FC};
      6'd25:    return {29'h14F9B277, 18'h1D140, 12'h50A};
      6'd26:    return {29'h15342B57, 18'h1D651, 12'h518};
      6'd27:    return {29'h156F4737, 18'h1DB70, 12'h526};
      6'd28:    return {29'h15AB07DD, 18'h1E09D, 12'h535};
      6'd29:    return {29'h15E76F16, 18'h1E5D9, 12'h543};
      6'd30:    return {29'h16247EB0, 18'h1EB23, 12'h552};
      6'd31:    return {29'h16623882, 18'h1F07C, 12'h561};
      6'd32:    return {29'h16A09E66, 18'h1F5E4, 12'h570};
      6'd33:    return {29'h16DFB23C, 18'h1FB5B, 12'h57F};
      6'd34:    return {29'h171F75E9, 18'h200E2, 12'h58E};
      6'd35:    return {29'h175FEB56, 18'h20678, 12'h59D};
      6'd36:    return {29'h17A11474, 18'h20C1D, 12'h5AD};
      6'd37:    return {29'h17E2F337, 18'h211D2, 12'h5BD};
      6'd38:    return {29'h18258999, 18'h21797, 12'h5CD};
      6'd39:    return {29'h1868D99B, 18'h21D6C, 12'h5DD};
      6'd40:    return {29'h18ACE542, 18'h22351, 12'h5ED};
      6'd41:    return {29'h18F1AE99, 18'h22947, 12'h5FE};
      6'd42:    return {29'h193737B1, 18'h22F4D, 12'h60F};
      6'd43:    return {29'h197D82A0, 18'h23564, 12'h620};
      6'd44:    return {29'h19C49183, 18'h23B8D, 12'h631};
      6'd45:    return {29'h1A0C667B, 18'h241C6, 12'h642};
      6'd46:    return {29'h1A5503B2, 18'h24810, 12'h653};
      6'd47:    return {29'h1A9E6B55, 18'h24E6D, 12'h665};
      6'd48:    return {29'h1AE89F99, 18'h254DB, 12'h677};
      6'd49:    return {29'h1B33A2B8, 18'h25B5A, 12'h689};
      6'd50:    return {29'h1B7F76F3, 18'h261EC, 12'h69B};
      6'd51:    return {29'h1BCC1E90, 18'h26891, 12'h6AD};
      6'd52:    return {29'h1C199BDE, 18'h26F47, 12'h6C0};
      6'd53:    return {29'h1C67F12E, 18'h27611, 12'h6D3};
      6'd54:    return {29'h1CB720DD, 18'h27CED, 12'h6E6};
      6'd55:    return {29'h1D072D4A, 18'h283DD, 12'h6F9};
      6'd56:    return {29'h1D5818DD, 18'h28AE0, 12'h70D};
      6'd57:    return {29'h1DA9E604, 18'h291F6, 12'h720};
      6'd58:    return {29'h1DFC9733, 18'h29920, 12'h734};
      6'd59:    return {29'h1E502EE8, 18'h2A05E, 12'h748};
      6'd60:    return {29'h1EA4AFA3, 18'h2A7B1, 12'h75D};
      6'd61:    return {29'h1EFA1BEE, 18'h2AF17, 12'h771};
      6'd62:    return {29'h1F50765B, 18'h2B693, 12'h786};
      default:  return {29'h1FA7C182, 18'h2BE23, 12'h79B};
    endcase
  endfunction

  function automatic logic [58:0] log_entry(input logic [5:0] segment);
    case (segment)
      6'd0:     return {29'h0000000, 18'h20000, 12'h800};
      6'd1:     return {29'h03F8151, 18'h1F820, 12'h83F};
      6'd2:     return {29'h07E0A6C, 18'h1F07C, 12'h87A};
      6'd3:     return {29'h0BBA2C8, 18'h1E913, 12'h8B3};
      6'd4:     return {29'h0F85186, 18'h1E1E2, 12'h8EA};
      6'd5:     return {29'h1341D79, 18'h1DAE6, 12'h91E};
      6'd6:     return {29'h16F0D29, 18'h1D41D, 12'h950};
      6'd7:     return {29'h1A926D4, 18'h1CD85, 12'h980};
      6'd8:     return {29'h1E27077, 18'h1C71C, 12'h9AE};
      6'd9:     return {29'h21AEFD0, 18'h1C0E0, 12'h9DA};
      6'd10:    return {29'h252AA5F, 18'h1BAD0, 12'hA04};
      6'd11:    return {29'h289A56E, 18'h1B4E8, 12'hA2D};
      6'd12:    return {29'h2BFE60E, 18'h1AF28, 12'hA54};
      6'd13:    return {29'h2F57120, 18'h1A98F, 12'hA79};
      6'd14:    return {29'h32A4B54, 18'h1A41A, 12'hA9D};
      6'd15:    return {29'h35E792A, 18'h19EC9, 12'hAC0};
      6'd16:    return {29'h391FEF9, 18'h1999A, 12'hAE1};
      6'd17:    return {29'h3C4E0EE, 18'h1948B, 12'hB01};
      6'd18:    return {29'h3F7230E, 18'h18F9C, 12'hB20};
      6'd19:    return {29'h428C939, 18'h18ACC, 12'hB3E};
      6'd20:    return {29'h459D72B, 18'h18618, 12'hB5B};
      6'd21:    return {29'h48A507F, 18'h18182, 12'hB77};
      6'd22:    return {29'h4BA38AF, 18'h17D06, 12'hB92};
      6'd23:    return {29'h4E99315, 18'h178A5, 12'hBAC};
      6'd24:    return {29'h51862F1, 18'h1745D, 12'hBC5};
      6'd25:    return {29'h546AB62, 18'h1702E, 12'hBDD};
      6'd26:    return {29'h5746F70, 18'h16C17, 12'hBF4};
      6'd27:    return {29'h5A1B208, 18'h16817, 12'hC0B};
      6'd28:    return {29'h5CE75FE, 18'h1642D, 12'hC21};
      6'd29:    return {29'h5FABE0F, 18'h16058, 12'hC36};
      6'd30:    return {29'h6268CE2, 18'h15C99, 12'hC4B};
      6'd31:    return {29'h651E507, 18'h158ED, 12'hC5F};
      6'd32:    return {29'h67CC8FB, 18'h15555, 12'hC72};
      6'd33:    return {29'h6A73B27, 18'h151D0, 12'hC84};
      6'd34:    return {29'h6D13DDF, 18'h14E5E, 12'hC97};
      6'd35:    return {29'h6FAD367, 18'h14AFD, 12'hCA8};
      6'd36:    return {29'h723FDF2, 18'h147AE, 12'hCB9};
      6'd37:    return {29'h74CBFA0, 18'h14470, 12'hCCA};
      6'd38:    return {29'h7751A81, 18'h14141, 12'hCDA};
      6'd39:    return {29'h79D1098, 18'h13E23, 12'hCE9};
      6'd40:    return {29'h7C4A3D8, 18'h13B14, 12'hCF8};
      6'd41:    return {29'h7EBD624, 18'h13814, 12'hD07};
      6'd42:    return {29'h812A953, 18'h13522, 12'hD15};
      6'd43:    return {29'h8391F2E, 18'h1323E, 12'hD23};
      6'd44:    return {29'h85F3972, 18'h12F68, 12'hD31};
      6'd45:    return {29'h884F9CF, 18'h12CA0, 12'hD3E};
      6'd46:    return {29'h8AA61E9, 18'h129E4, 12'hD4B};
      6'd47:    return {29'h8CF735A, 18'h12735, 12'hD57};
      6'd48:    return {29'h8F42FAF, 18'h12492, 12'hD63};
      6'd49:    return {29'h918986C, 18'h121FB, 12'hD6F};
      6'd50:    return {29'h93CAF09, 18'h11F70, 12'hD7B};
      6'd51:    return {29'h96074F7, 18'h11CF0, 12'hD86};
      6'd52:    return {29'h983EB9A, 18'h11A7C, 12'hD91};
      6'd53:    return {29'h9A7144F, 18'h11812, 12'hD9B};
      6'd54:    return {29'h9C9F06A, 18'h115B2, 12'hDA6};
      6'd55:    return {29'h9EC8135, 18'h1135D, 12'hDB0};
      6'd56:    return {29'hA0EC7F4, 18'h11111, 12'hDB9};
      6'd57:    return {29'hA30C5E1, 18'h10ECF, 12'hDC3};
      6'd58:    return {29'hA527C2F, 18'h10C97, 12'hDCC};
      6'd59:    return {29'hA73EC09, 18'h10A68, 12'hDD6};
      6'd60:    return {29'hA951693, 18'h10842, 12'hDDE};
      6'd61:    return {29'hAB5FCEB, 18'h10625, 12'hDE7};
      6'd62:    return {29'hAD6A026, 18'h10410, 12'hDF0};
      default:  return {29'hAF70155, 18'h10204, 12'hDF8};
    endcase
  endfunction

  // VALID PIPELINE
  logic [LATENCY:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:0], valid_i};
    end
  end

  assign valid_o  = valid_q[LATENCY];
  assign active_o = |valid_q;

  // CAPTURE
  logic [1:0]  op_q;
  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk) begin
    op_q <= op_i;
    a_q <= a_i;
    b_q <= b_i;
  end

  // STAGE 1: DECODE AND MAX
  // A max result travels down the ln datapath as a fixed-point significand with the
  // exponent in the power field, and leaves through the same normalizer.
  logic        is_ln;
  logic        is_exp;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] man_a;
  logic        nan_a;
  logic        nan_b;
  logic [31:0] flush_a;
  logic [31:0] flush_b;
  logic        a_wins;
  logic [31:0] larger;
  logic [2:0]  special_1;

  assign is_ln = op_q == OP_LN;
  assign is_exp = op_q == OP_EXP;
  assign exp_a = a_q[30:23];
  assign exp_b = b_q[30:23];
  assign man_a = {exp_a != 8'd0, a_q[22:0] & {23{exp_a != 8'd0}}};
  assign nan_a = exp_a == 8'hFF && a_q[22:0] != '0;
  assign nan_b = exp_b == 8'hFF && b_q[22:0] != '0;
  assign flush_a = exp_a == 8'd0 ? {a_q[31], 31'd0} : a_q;
  assign flush_b = exp_b == 8'd0 ? {b_q[31], 31'd0} : b_q;

  always_comb begin
    if (flush_a[31] != flush_b[31]) begin
      a_wins = !flush_a[31];
    end else if (!flush_a[31]) begin
      a_wins = flush_a[30:0] >= flush_b[30:0];
    end else begin
      a_wins = flush_a[30:0] <= flush_b[30:0];
    end
    if (nan_a) begin
      larger = flush_b;
    end else if (nan_b || a_wins) begin
      larger = flush_a;
    end else begin
      larger = flush_b;
    end
  end

  always_comb begin
    special_1 = SPECIAL_NONE;
    if (is_ln) begin
      if (nan_a || (a_q[31] && exp_a != 8'd0)) begin
        special_1 = SPECIAL_NAN;
      end else if (exp_a == 8'd0) begin
        special_1 = SPECIAL_MINUS_INF;
      end else if (exp_a == 8'hFF) begin
        special_1 = SPECIAL_INF;
      end
    end else if (is_exp) begin
      if (nan_a) begin
        special_1 = SPECIAL_NAN;
      end else if (exp_a >= 8'd134) begin
        special_1 = a_q[31] ? SPECIAL_ZERO : SPECIAL_INF;
      end
    end else begin
      if (nan_a && nan_b) begin
        special_1 = SPECIAL_NAN;
      end else if (larger[30:23] == 8'd0) begin
        special_1 = larger[31] ? SPECIAL_MINUS_ZERO : SPECIAL_ZERO;
      end
    end
  end

  // STAGE 1: EXPONENT ARGUMENT PRODUCT
  // Only bits 54:23 of the product reach the argument, since every x below 128 shifts it by 23 or more.
  logic [54:0] scaled_1;

  assign scaled_1 = 55'(man_a) * 55'(LOG2E);

  logic               is_ln_2_q;
  logic               is_exp_2_q;
  logic [2:0]         special_2_q;
  logic               sign_2_q;
  logic [7:0]         shift_2_q;
  logic [31:0]        scaled_2_q;
  logic signed [8:0]  power_2_q;
  logic [23:0]        fraction_2_q;

  always_ff @(posedge clk) begin
    fraction_2_q <= is_ln ? {a_q[22:0], 1'b0} : larger[30:23] == 8'd0 ? 24'd0 : {1'b1, larger[22:0]};
    is_ln_2_q <= is_ln;
    is_exp_2_q <= is_exp;
    special_2_q <= special_1;
    sign_2_q <= is_exp ? a_q[31] : larger[31];
    shift_2_q <= 8'd133 - exp_a;
    scaled_2_q <= scaled_1[54:23];
    power_2_q <= $signed({1'b0, is_ln ? exp_a : larger[30:23]}) - (is_ln ? 9'sd127 : 9'sd122);
  end

  // STAGE 2: FIXED-POINT EXPONENT ARGUMENT
  // |x| log2(e) with 24 fraction bits
  logic [31:0]        magnitude_2;
  logic signed [32:0] argument_2;
  logic [23:0]        fraction_2;
  logic signed [8:0]  power_2;

  assign magnitude_2 = shift_2_q > 8'd31 ? 32'd0 : scaled_2_q >> shift_2_q;
  assign argument_2 = sign_2_q ? -$signed({1'b0, magnitude_2}) : $signed({1'b0, magnitude_2});
  assign fraction_2 = is_exp_2_q ? argument_2[23:0] : fraction_2_q;
  assign power_2 = is_exp_2_q ? argument_2[32:24] : power_2_q;

  logic               is_ln_3_q;
  logic               is_exp_3_q;
  logic [2:0]         special_3_q;
  logic               sign_3_q;
  logic [23:0]        fraction_3_q;
  logic signed [8:0]  power_3_q;

  always_ff @(posedge clk) begin
    is_ln_3_q <= is_ln_2_q;
    is_exp_3_q <= is_exp_2_q;
    special_3_q <= special_2_q;
    sign_3_q <= sign_2_q && !is_exp_2_q;
    fraction_3_q <= fraction_2;
    power_3_q <= power_2;
  end

  // STAGE 3: TABLE LOOKUP
  logic [58:0] entry_3;
  logic [15:0] offset_b_3;
  logic [8:0]  offset_c_3;
  logic [17:0] square_3;

  always_comb begin
    if (is_exp_3_q) begin
      entry_3 = exp2_entry(fraction_3_q[23:18]);
    end else if (is_ln_3_q) begin
      entry_3 = log_entry(fraction_3_q[23:18]);
    end else begin
      entry_3 = {5'd0, fraction_3_q, 30'd0};
    end
  end
  assign offset_b_3 = fraction_3_q[17:2];
  assign offset_c_3 = fraction_3_q[17:9];
  assign square_3 = 18'(offset_c_3) * 18'(offset_c_3);

  logic [28:0]        base_4_q;
  logic [17:0]        slope_4_q;
  logic signed [11:0] curve_4_q;
  logic [15:0]        offset_b_4_q;
  logic [9:0]         square_4_q;
  logic [2:0]         special_4_q;
  logic               sign_4_q;
  logic               is_ln_4_q;
  logic signed [8:0]  power_4_q;

  always_ff @(posedge clk) begin
    {base_4_q, slope_4_q, curve_4_q} <= entry_3;
    offset_b_4_q <= offset_b_3;
    square_4_q <= square_3[17:8];
    special_4_q <= special_3_q;
    sign_4_q <= sign_3_q;
    is_ln_4_q <= is_ln_3_q;
    power_4_q <= power_3_q;
  end

  // STAGE 4: SLOPE, CURVATURE AND EXPONENT TERMS
  logic [33:0]        slope_term_4;
  logic signed [22:0] curve_term_4;
  logic signed [42:0] log_term_4;

  assign slope_term_4 = 34'(slope_4_q) * 34'(offset_b_4_q);
  assign curve_term_4 = 23'(curve_4_q) * $signed({13'd0, square_4_q});
  assign log_term_4 = power_4_q * $signed({1'b0, LN2});

  logic [28:0]        base_5_q;
  logic [22:0]        slope_5_q;
  logic signed [16:0] curve_5_q;
  logic [2:0]         special_5_q;
  logic               sign_5_q;
  logic               is_ln_5_q;
  logic signed [36:0] offset_5_q;
  logic signed [8:0]  power_5_q;

  always_ff @(posedge clk) begin
    base_5_q <= base_4_q;
    slope_5_q <= slope_term_4[33:11];
    curve_5_q <= curve_term_4[22:6];
    special_5_q <= special_4_q;
    sign_5_q <= sign_4_q;
    is_ln_5_q <= is_ln_4_q;
    offset_5_q <= is_ln_4_q ? 37'(log_term_4 >>> 4) : 37'sd0;
    power_5_q <= is_ln_4_q ? 9'sd0 : power_4_q;
  end

  // STAGE 5: SUM
  logic signed [37:0] total_5;

  assign total_5 = $signed({9'd0, base_5_q}) + $signed({15'd0, slope_5_q}) + 38'(curve_5_q) + 38'(offset_5_q);

  logic signed [37:0] total_6_q;
  logic [2:0]         special_6_q;
  logic               sign_6_q;
  logic               is_ln_6_q;
  logic signed [8:0]  power_6_q;

  always_ff @(posedge clk) begin
    total_6_q <= total_5;
    special_6_q <= special_5_q;
    sign_6_q <= sign_5_q;
    is_ln_6_q <= is_ln_5_q;
    power_6_q <= power_5_q;
  end

  // STAGE 6: MAGNITUDE AND LEADING ZEROS
  logic [39:0] magnitude_6;
  logic [4:0]  group_zero;
  logic [2:0]  group_count [5];
  logic [2:0]  first_group;
  logic [5:0]  leading_zeros;

  assign magnitude_6 = total_6_q < 0 ? 40'(-total_6_q) : 40'(total_6_q);

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      logic [7:0] group;
      group = magnitude_6[39-8*g -: 8];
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

  // bias = biased exponent of bit 39: 2**11 for 1.0 = 2**28, moved by the power of two
  logic [39:0]       magnitude_7_q;
  logic [5:0]        leading_zeros_7_q;
  logic              zero_7_q;
  logic              sign_7_q;
  logic signed [9:0] bias_7_q;
  logic [2:0]        special_7_q;

  always_ff @(posedge clk) begin
    magnitude_7_q <= magnitude_6;
    leading_zeros_7_q <= leading_zeros;
    zero_7_q <= total_6_q == '0;
    sign_7_q <= is_ln_6_q ? total_6_q < 0 : sign_6_q;
    bias_7_q <= 10'sd138 + 10'(power_6_q);
    special_7_q <= special_6_q;
  end

  // STAGE 7: NORMALIZE
  logic [39:0]       normal_8_q;
  logic signed [9:0] exponent_8_q;
  logic              zero_8_q;
  logic              sign_8_q;
  logic [2:0]        special_8_q;

  always_ff @(posedge clk) begin
    normal_8_q <= magnitude_7_q << leading_zeros_7_q;
    exponent_8_q <= bias_7_q - $signed({4'd0, leading_zeros_7_q});
    zero_8_q <= zero_7_q;
    sign_8_q <= sign_7_q;
    special_8_q <= special_7_q;
  end

  // STAGE 8: ROUND AND PACK
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exponent_final;
  logic [31:0]       result;

  assign round_up = normal_8_q[15] && ((|normal_8_q[14:0]) || normal_8_q[16]);
  assign rounded = {1'b0, normal_8_q[39:16]} + 25'(round_up);
  assign exponent_final = exponent_8_q + $signed({9'd0, rounded[24]});

  always_comb begin
    case (special_8_q)
      SPECIAL_NAN:        result = 32'h7FC0_0000;
      SPECIAL_INF:        result = 32'h7F80_0000;
      SPECIAL_MINUS_INF:  result = 32'hFF80_0000;
      SPECIAL_ZERO:       result = 32'h0000_0000;
      SPECIAL_MINUS_ZERO: result = 32'h8000_0000;
      default: begin
        if (zero_8_q) begin
          result = 32'd0;
        end else if (exponent_final <= 0) begin
          result = {sign_8_q, 31'd0};
        end else if (exponent_final >= 255) begin
          result = {sign_8_q, 8'hFF, 23'd0};
        end else begin
          result = {sign_8_q, exponent_final[7:0], rounded[22:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    result_o <= result;
  end

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && valid_i && $isunknown(op_i)) begin
      $error("mixing_unit: unknown operation");
    end
  end
`endif

endmodule
