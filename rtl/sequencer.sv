// Hardwired sequencer: takes detections, steps the program's kernels and assembles each record.
module sequencer
  import dulcimer_pkg::*;
  import isa_pkg::*;
  import schedule_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // detections
  input  logic          det_valid_i,
  input  logic [127:0]  det_data_i,
  output logic          det_take_o,

  // records
  input  logic [3:0]    free_i,
  output logic          push_o,
  output logic [127:0]  beat_o,

  // configuration
  input  core_config_t  cfg_i,
  input  logic          cfg_request_i,
  output logic          cfg_apply_o,
  input  logic          track_cmd_valid_i,
  input  track_cmd_t    track_cmd_i,

  // array
  output logic          busy_o,
  output logic          idle_o,             // no update, initialisation or commit
  output logic [4:0]    track_o,
  output read_request_t read_o,
  output lane_op_t      op_o,
  output logic          ring_write_o [4],
  output logic [3:0]    ring_word_o [4],

  // west end of the ring
  input  logic [31:0]   ring_i,
  output logic          loop_o,
  output logic          hold_o,
  output logic          cordic_valid_o,
  output logic [3:0]    cordic_op_o,
  output logic          rsqrt_valid_o,
  output logic [3:0]    rsqrt_op_o,
  output logic          mixing_valid_o,
  output logic [3:0]    mixing_op_o
);

  localparam int DRAIN_CYCLES  = 22;     // last slot's descriptor stage to the first beat
  localparam int SETTLE_CYCLES = 24;     // last initialisation write to the macro
  localparam int INIT_SLOTS    = 64;
  localparam int INDEX_BITS    = $clog2(KERNELS + 1);

  typedef enum logic [2:0] {IDLE, APPLY, INIT, SETTLE, CLASSIFY, RUN, DRAIN, RECORD} state_t;

  typedef struct packed {
    logic [3:0] lanes;
    logic [2:0] a_source;
    logic [2:0] b_source;
    logic [2:0] c_source;
    logic       negate_product;
    logic       negate_addend;
    logic [4:0] ra;
    logic [4:0] rb;
    logic [4:0] rc;
    logic [5:0] constant;
    logic       rf_write;
    logic [4:0] rd;
    logic       bank_write;
    logic [3:0] write_word;
    logic       east;
  } issue_t;

  typedef struct packed {
    logic       loop;
    logic [3:0] unit;
    logic [1:0] test;
    logic [1:0] test_select;
    logic       out;
    logic [3:0] out_field;
    logic       ring_write;
    logic [1:0] ring_bank;
    logic [3:0] ring_word;
  } ring_op_t;

  state_t state_q;

  // DETECTION WORD
  logic [127:0] det_q;
  logic [31:0]  det_range, det_azimuth, det_rate;
  logic [4:0]   det_track;
  logic         det_coast;
  logic [3:0]   det_tag;

  assign det_range   = det_q[31:0];
  assign det_azimuth = det_q[63:32];
  assign det_rate    = det_q[95:64];
  assign det_track   = det_q[100:96];
  assign det_coast   = det_q[101];
  assign det_tag     = det_q[105:102];

  assign det_take_o = state_q == IDLE && !cfg_request_i && det_valid_i && free_i >= 4'd3;

  // A word is taken only in IDLE, so the gate opens there alone.
  logic det_clk;

  clock_gate u_det_gate (
    .clk     (clk),
    .enable  (state_q == IDLE),
    .scan_en (scan_en),
    .gclk    (det_clk)
  );

  always_ff @(posedge det_clk) begin
    if (det_take_o) det_q <= det_data_i;
  end

  // PER-TRACK STATE
  logic [TRACKS-1:0] initialised_q;
  logic [3:0] last_tag_q    [TRACKS];
  logic [4:0] track_q;

  assign track_o = track_q;

  // CLASSIFICATION
  function automatic logic not_finite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  // The cordic's wrap returns NaN from 256 rad on (exponent field 135), so such an azimuth is a bad
  // measurement like a NaN or an infinity.
  logic       bad;
  logic [3:0] steps;

  assign bad   = not_finite(det_range) | det_azimuth[30:23] >= 8'd135 | not_finite(det_rate);
  assign steps = det_tag - last_tag_q[det_track];

  logic [FLAGS-1:0] flags_q;
  logic [FLAGS-1:0] flags;
  logic [3:0]       steps_q;
  logic             uninitialised_q;

  always_comb begin
    flags               = flags_q;
    flags[FLAG_COASTED] = flags_q[FLAG_COAST] | ~|flags_q[FLAG_GATED +: 3];
  end

  // PROGRAM FETCH
  // The next descriptor is read one kernel ahead, so that one-slot kernels can follow each other.
  logic [INDEX_BITS-1:0] index_q;
  logic [INDEX_BITS-1:0] next_index;
  kernel_t               next_q;
  kernel_t               kernel_q;
  logic                  kernel_valid_q;
  logic                  run_q;
  logic                  load;

  assign next_index = (state_q == RUN && load) ? index_q + 1'b1 : index_q;

  always_ff @(posedge clk) begin
    next_q <= (next_index < INDEX_BITS'(KERNELS)) ? PROGRAM[next_index] : '0;
  end

  function automatic logic condition(input kernel_t kernel, input logic [FLAGS-1:0] flag_values);
    return ((flag_values & kernel.cond_mask) == (kernel.cond_value & kernel.cond_mask)) != kernel.cond_invert;
  endfunction

  // LOOP COUNTERS
  logic [3:0] i_q, j_q, k_q;
  logic [5:0] pad_q;
  logic       padding_q;
  logic       last_inner, last_middle, last_outer, last_iteration, kernel_done;

  assign last_inner     = {1'b0, k_q} == kernel_q.inner  - 5'd1;
  assign last_middle    = {1'b0, j_q} == kernel_q.middle - 5'd1;
  assign last_outer     = {1'b0, i_q} == kernel_q.outer  - 5'd1;
  assign last_iteration = last_inner & last_middle & last_outer;
  assign kernel_done    = padding_q ? pad_q == 6'd1 : last_iteration && kernel_q.pad == 6'd0;
  assign load           = !kernel_valid_q || kernel_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q        <= '0;
      kernel_valid_q <= 1'b0;
      kernel_q       <= '0;
      run_q          <= 1'b0;
      i_q            <= '0;
      j_q            <= '0;
      k_q            <= '0;
      pad_q          <= '0;
      padding_q      <= 1'b0;
    end else if (state_q != RUN) begin
      index_q        <= '0;
      kernel_valid_q <= 1'b0;
    end else if (load) begin
      index_q        <= next_index;
      kernel_valid_q <= index_q < INDEX_BITS'(KERNELS);
      kernel_q       <= next_q;
      run_q          <= condition(next_q, flags);
      i_q            <= '0;
      j_q            <= '0;
      k_q            <= '0;
      padding_q      <= 1'b0;
    end else if (padding_q) begin
      pad_q <= pad_q - 6'd1;
    end else if (last_iteration) begin
      padding_q <= 1'b1;
      pad_q     <= kernel_q.pad;
    end else begin
      k_q <= last_inner ? 4'd0 : k_q + 4'd1;
      if (last_inner) begin
        j_q <= last_middle ? 4'd0 : j_q + 4'd1;
        if (last_middle) i_q <= i_q + 4'd1;
      end
    end
  end

  // ADDRESS FIELDS
  function automatic logic [3:0] address(input logic [15:0] field, input logic [3:0] i, input logic [3:0] j,
                                         input logic [3:0] k);
    logic [3:0] sum;
    sum = field[15:12] + i * field[11:8] + j * field[7:4] + k * field[3:0];
    return sum;
  endfunction

  function automatic logic [4:0] register(input logic [16:0] field, input logic [3:0] i, input logic [3:0] j,
                                          input logic [3:0] k);
    return {field[16], address(field[15:0], i, j, k)};
  endfunction

  function automatic logic [5:0] constant_index(input logic [19:0] field, input logic [3:0] i,
                                                input logic [3:0] j, input logic [3:0] k);
    logic [5:0] sum;
    sum = field[17:12] + {2'b00, i} * {2'b00, field[11:8]} + {2'b00, j} * {2'b00, field[7:4]}
        + {2'b00, k} * {2'b00, field[3:0]};
    return sum;
  endfunction

  function automatic logic uses_bank(input kernel_t kernel);
    return kernel.a_source == SRC_BANK || kernel.b_source == SRC_BANK || kernel.c_source == SRC_BANK;
  endfunction

  // SLOT GENERATION
  logic [5:0]    init_count_q;
  logic          emit;
  issue_t        issue_d, issue_q;
  ring_op_t      ring_d;
  read_request_t read_d;

  assign emit = state_q == RUN && kernel_valid_q && !padding_q && run_q;

  always_comb begin
    issue_d = '0;
    ring_d  = '0;
    read_d  = '0;
    if (emit) begin
      issue_d = '{lanes:          kernel_q.lanes,
                  a_source:       kernel_q.a_source,
                  b_source:       kernel_q.b_source,
                  c_source:       kernel_q.c_source,
                  negate_product: kernel_q.negate_product,
                  negate_addend:  kernel_q.negate_addend,
                  ra:             register(kernel_q.ra, i_q, j_q, k_q),
                  rb:             register(kernel_q.rb, i_q, j_q, k_q),
                  rc:             register(kernel_q.rc, i_q, j_q, k_q),
                  constant:       constant_index(kernel_q.constant, i_q, j_q, k_q),
                  rf_write:       kernel_q.rf_write,
                  rd:             register(kernel_q.rd, i_q, j_q, k_q),
                  bank_write:     kernel_q.bank_write,
                  write_word:     address(kernel_q.write_word, i_q, j_q, k_q),
                  east:           kernel_q.east};
      ring_d  = '{loop:        kernel_q.loop,
                  unit:        kernel_q.unit,
                  test:        kernel_q.test,
                  test_select: kernel_q.test_select,
                  out:         kernel_q.out,
                  out_field:   address(kernel_q.out_field, i_q, j_q, k_q),
                  ring_write:  kernel_q.ring_write,
                  ring_bank:   kernel_q.ring_bank,
                  ring_word:   address(kernel_q.ring_word, i_q, j_q, k_q)};
      read_d  = '{lanes: uses_bank(kernel_q) ? kernel_q.lanes : 4'b0000,
                  word:  address(kernel_q.read_word, i_q, j_q, k_q)};
    end else if (state_q == INIT) begin
      issue_d = '{lanes:          4'b0001 << init_count_q[1:0],
                  a_source:       SRC_CONST,
                  b_source:       SRC_ONE,
                  c_source:       SRC_ZERO,
                  negate_product: 1'b0,
                  negate_addend:  1'b1,
                  ra:             5'd0,
                  rb:             5'd0,
                  rc:             5'd0,
                  constant:       INIT_CONST[init_count_q[1:0]][init_count_q[5:2]],
                  rf_write:       1'b0,
                  rd:             5'd0,
                  bank_write:     1'b1,
                  write_word:     init_count_q[5:2],
                  east:           1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= '0;
      read_o  <= '0;
    end else begin
      issue_q <= issue_d;
      read_o  <= read_d;
    end
  end

  // ISSUE DELAY
  // The slot waits here while its bank read runs, and picks up its constant value on the way.
  issue_t issue_delay_q [1:ISSUE_LEAD-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= ISSUE_LEAD - 2; stage++) issue_delay_q[stage] <= '0;
    end else begin
      issue_delay_q[1] <= issue_q;
      for (int stage = 2; stage <= ISSUE_LEAD - 2; stage++) issue_delay_q[stage] <= issue_delay_q[stage-1];
    end
  end

  function automatic logic [31:0] steps_value(input logic [3:0] count);
    case (count)
      4'd0:    return 32'h0000_0000;
      4'd1:    return 32'h3F80_0000;
      4'd2:    return 32'h4000_0000;
      4'd3:    return 32'h4040_0000;
      4'd4:    return 32'h4080_0000;
      4'd5:    return 32'h40A0_0000;
      4'd6:    return 32'h40C0_0000;
      4'd7:    return 32'h40E0_0000;
      4'd8:    return 32'h4100_0000;
      4'd9:    return 32'h4110_0000;
      4'd10:   return 32'h4120_0000;
      4'd11:   return 32'h4130_0000;
      4'd12:   return 32'h4140_0000;
      4'd13:   return 32'h4150_0000;
      4'd14:   return 32'h4160_0000;
      default: return 32'h4170_0000;
    endcase
  endfunction

  // Entry n of a transition matrix is row n / 3, column n % 3; the mixing matrix is the identity when k = 0.
  function automatic logic [31:0] matrix_value(input core_config_t settings, input logic [3:0] entry,
                                               input logic identity);
    logic [31:0] value;
    case (entry)
      4'd0:    value = identity ? 32'h3F80_0000 : settings.tpm[0][0];
      4'd1:    value = identity ? 32'h0000_0000 : settings.tpm[0][1];
      4'd2:    value = identity ? 32'h0000_0000 : settings.tpm[0][2];
      4'd3:    value = identity ? 32'h0000_0000 : settings.tpm[1][0];
      4'd4:    value = identity ? 32'h3F80_0000 : settings.tpm[1][1];
      4'd5:    value = identity ? 32'h0000_0000 : settings.tpm[1][2];
      4'd6:    value = identity ? 32'h0000_0000 : settings.tpm[2][0];
      4'd7:    value = identity ? 32'h0000_0000 : settings.tpm[2][1];
      default: value = identity ? 32'h3F80_0000 : settings.tpm[2][2];
    endcase
    return value;
  endfunction

  logic [31:0] constant_value;
  logic [5:0]  constant_select;

  assign constant_select = issue_delay_q[ISSUE_LEAD-2].constant;

  always_comb begin
    case (constant_select)
      6'd16:   constant_value = det_range;
      6'd17:   constant_value = det_azimuth;
      6'd18:   constant_value = det_rate;
      6'd19:   constant_value = steps_value(steps_q);
      6'd20:   constant_value = cfg_i.scan_interval;
      6'd21:   constant_value = cfg_i.q_cv;
      6'd22:   constant_value = cfg_i.q_ct;
      6'd23:   constant_value = cfg_i.q_turn;
      6'd24:   constant_value = cfg_i.q_ca;
      6'd25:   constant_value = cfg_i.r_range;
      6'd26:   constant_value = cfg_i.r_azimuth;
      6'd27:   constant_value = cfg_i.r_rate;
      6'd28:   constant_value = cfg_i.gate_cv;
      6'd29:   constant_value = cfg_i.gate_ct;
      6'd30:   constant_value = cfg_i.gate_ca;
      6'd31:   constant_value = cfg_i.pivot_min;
      6'd32:   constant_value = cfg_i.likelihood_floor;
      6'd33:   constant_value = cfg_i.mode_floor;
      6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40, 6'd41, 6'd42:
               constant_value = matrix_value(cfg_i, 4'(constant_select - CONST_TPM), 1'b0);
      6'd43, 6'd44, 6'd45, 6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51:
               constant_value = matrix_value(cfg_i, 4'(constant_select - CONST_MIXING), flags_q[FLAG_KZERO]);
      6'd52:   constant_value = cfg_i.init_x;
      6'd53:   constant_value = cfg_i.init_y;
      6'd54:   constant_value = cfg_i.init_vx;
      6'd55:   constant_value = cfg_i.init_vy;
      6'd56:   constant_value = cfg_i.init_pos_var;
      6'd57:   constant_value = cfg_i.init_vel_var;
      6'd58:   constant_value = cfg_i.init_turn_var;
      6'd59:   constant_value = cfg_i.init_acc_var;
      default: constant_value = constant_select < 6'd16 ? LITERAL[constant_select[3:0]] : 32'h0000_0000;
    endcase
  end

  issue_t last_issue;

  assign last_issue = issue_delay_q[ISSUE_LEAD-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_o <= '0;
    end else begin
      op_o <= '{lanes:          last_issue.lanes,
                a_source:       last_issue.a_source,
                b_source:       last_issue.b_source,
                c_source:       last_issue.c_source,
                negate_product: last_issue.negate_product,
                negate_addend:  last_issue.negate_addend,
                ra:             last_issue.ra,
                rb:             last_issue.rb,
                rc:             last_issue.rc,
                constant:       constant_value,
                rf_write:       last_issue.rf_write,
                rd:             last_issue.rd,
                bank_write:     last_issue.bank_write,
                write_word:     last_issue.write_word,
                east:           last_issue.east};
    end
  end

  // RING DELAY
  ring_op_t ring_q [0:RING_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= RING_DELAY; stage++) ring_q[stage] <= '0;
    end else begin
      ring_q[0] <= ring_d;
      for (int stage = 1; stage <= RING_DELAY; stage++) ring_q[stage] <= ring_q[stage-1];
    end
  end

  ring_op_t west_op;

  assign west_op = ring_q[RING_DELAY];

  // Bank q meets the ring value where the return path passes its column, q stages before the west end.
  for (genvar bank = 0; bank < N_PE; bank++) begin : g_ring_write
    assign ring_write_o[bank] = ring_q[RING_DELAY-bank].ring_write && ring_q[RING_DELAY-bank].ring_bank == 2'(bank);
    assign ring_word_o[bank]  = ring_q[RING_DELAY-bank].ring_word;
  end

  assign loop_o         = west_op.loop;
  assign hold_o         = west_op.unit == UNIT_HOLD;
  assign cordic_valid_o = west_op.unit == UNIT_VECTOR || west_op.unit == UNIT_ROTATE || west_op.unit == UNIT_WRAP;
  assign rsqrt_valid_o  = west_op.unit == UNIT_RECIP || west_op.unit == UNIT_RSQRT;
  assign mixing_valid_o = west_op.unit == UNIT_LN || west_op.unit == UNIT_EXP || west_op.unit == UNIT_MAX;
  assign cordic_op_o    = west_op.unit;
  assign rsqrt_op_o     = west_op.unit;
  assign mixing_op_o    = west_op.unit;

  // TESTS
  // The threshold is chosen one stage early to keep the select out of the comparison's cycle.
  // The comparison is read only under a test, so the threshold loads only for one.
  logic [31:0] threshold_q;
  ring_op_t    threshold_op;
  logic        threshold_clk;

  assign threshold_op = ring_q[RING_DELAY-1];

  clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (threshold_op.test != TEST_NONE),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    case (threshold_op.test)
      TEST_GATE:  threshold_q <= threshold_op.test_select == 2'd0 ? cfg_i.gate_cv :
                                 threshold_op.test_select == 2'd1 ? cfg_i.gate_ct : cfg_i.gate_ca;
      TEST_PIVOT: threshold_q <= cfg_i.pivot_min;
      default:    threshold_q <= threshold_op.test_select == 2'd0 ? TEST_THRESHOLD[0] :
                                 threshold_op.test_select == 2'd1 ? TEST_THRESHOLD[1] : TEST_THRESHOLD[2];
    endcase
  end

  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  // Comparisons in the order of the real numbers, with subnormals and both zeros equal to 0.
  // Sign and magnitude are compared apart, so the magnitudes need one unsigned comparator and
  // no negation: a value counts as negative only when its sign is set and its magnitude is not
  // zero.
  function automatic logic [30:0] magnitude_of(input logic [31:0] value);
    return value[30:23] == 8'h00 ? 31'd0 : value[30:0];
  endfunction

  logic [30:0] ring_magnitude, threshold_magnitude;
  logic        ring_negative, threshold_negative, magnitude_less, magnitude_equal;
  logic        unordered, ring_below, ring_above, ring_abs_below;

  assign ring_magnitude      = magnitude_of(ring_i);
  assign threshold_magnitude = magnitude_of(threshold_q);
  assign ring_negative       = ring_i[31] && ring_magnitude != '0;
  assign threshold_negative  = threshold_q[31] && threshold_magnitude != '0;
  assign magnitude_less      = ring_magnitude < threshold_magnitude;
  assign magnitude_equal     = ring_magnitude == threshold_magnitude;
  assign unordered           = is_nan(ring_i) | is_nan(threshold_q);

  // ring <= threshold: a negative ring value lies below any threshold that is not negative, and
  // of two negative values the larger magnitude is the lower.
  assign ring_below     = !unordered && (ring_negative ? !threshold_negative || !magnitude_less
                                                       : !threshold_negative && (magnitude_less || magnitude_equal));
  assign ring_above     = !unordered && !ring_below;
  // |ring| < threshold
  assign ring_abs_below = !unordered && !threshold_negative && magnitude_less;

  // The comparison takes a cycle of its own, and the flags change one cycle later.
  logic [1:0] test_q;
  logic [1:0] test_select_q;
  logic       below_q, above_q, abs_below_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_q        <= TEST_NONE;
      test_select_q <= 2'd0;
      below_q       <= 1'b0;
      above_q       <= 1'b0;
      abs_below_q   <= 1'b0;
    end else begin
      test_q        <= west_op.test_select == 2'd3 ? TEST_NONE : west_op.test;
      test_select_q <= west_op.test_select;
      below_q       <= ring_below;
      above_q       <= ring_above;
      abs_below_q   <= ring_abs_below;
    end
  end

  // RECORD FIELDS
  // Cleared on CLASSIFY and written by the ring's out operations.
  logic [31:0] fields_q [RECORD_FIELDS];
  logic        fields_clk;

  clock_gate u_fields_gate (
    .clk     (clk),
    .enable  (state_q == CLASSIFY || west_op.out),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int field = 0; field < RECORD_FIELDS; field++) fields_q[field] <= '0;
    end else begin
      if (state_q == CLASSIFY)
        for (int field = 0; field < RECORD_FIELDS; field++) fields_q[field] <= '0;
      if (west_op.out && west_op.out_field < 4'(RECORD_FIELDS) && west_op.out_field != 4'd7)
        fields_q[west_op.out_field] <= ring_i;
    end
  end

  // STATE MACHINE
  logic [5:0] wait_q;
  logic [1:0] beat_q;

  assign cfg_apply_o = state_q == IDLE && cfg_request_i;
  assign busy_o      = state_q != IDLE && state_q != APPLY;
  assign idle_o      = state_q == IDLE;
  assign push_o      = state_q == RECORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      track_q         <= '0;
      flags_q         <= '0;
      steps_q         <= '0;
      uninitialised_q <= 1'b0;
      init_count_q    <= '0;
      wait_q          <= '0;
      beat_q          <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (cfg_request_i) begin
            state_q <= APPLY;
          end else if (det_take_o) begin
            state_q <= CLASSIFY;
            track_q <= det_data_i[100:96];
          end
        end

        APPLY: begin
          if (track_cmd_valid_i && track_cmd_i.release_track) begin
            state_q <= IDLE;
          end else if (track_cmd_valid_i) begin
            track_q      <= track_cmd_i.track;
            init_count_q <= '0;
            state_q      <= INIT;
          end else begin
            state_q <= IDLE;
          end
        end

        INIT: begin
          init_count_q <= init_count_q + 6'd1;
          if (init_count_q == 6'(INIT_SLOTS - 1)) begin
            wait_q  <= 6'(SETTLE_CYCLES - 1);
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          wait_q <= wait_q - 6'd1;
          if (wait_q == 6'd0) state_q <= IDLE;
        end

        CLASSIFY: begin
          flags_q                 <= '0;
          flags_q[FLAG_COAST]     <= det_coast | bad;
          flags_q[FLAG_BAD]       <= bad;
          flags_q[FLAG_KZERO]     <= steps == 4'd0;
          steps_q                 <= steps;
          uninitialised_q         <= !initialised_q[det_track];
          beat_q                  <= '0;
          state_q                 <= initialised_q[det_track] ? RUN : RECORD;
        end

        RUN: begin
          if (load && index_q == INDEX_BITS'(KERNELS) && kernel_valid_q) begin
            wait_q  <= 6'(DRAIN_CYCLES - 1);
            state_q <= DRAIN;
          end
        end

        DRAIN: begin
          wait_q <= wait_q - 6'd1;
          if (wait_q == 6'd0) state_q <= RECORD;
        end

        RECORD: begin
          beat_q <= beat_q + 2'd1;
          if (beat_q == 2'd2) state_q <= IDLE;
        end

        default: state_q <= IDLE;
      endcase

      case (test_q)
        TEST_GATE:  flags_q[FLAG_GATED + int'(test_select_q)] <=
                      below_q & ~flags_q[FLAG_COAST] & ~flags_q[FLAG_PIVOT_FAIL + int'(test_select_q)];
        TEST_PIVOT: if (!above_q) flags_q[FLAG_PIVOT_FAIL + int'(test_select_q)] <= 1'b1;
        TEST_SMALL: flags_q[FLAG_SMALL + int'(test_select_q)] <= abs_below_q;
        default: ;
      endcase
    end
  end

  // PER-TRACK STATE UPDATES
  // Released on APPLY, set at the end of SETTLE, and the tag stored on the last beat of RECORD.
  logic track_state_clk;

  clock_gate u_track_state_gate (
    .clk     (clk),
    .enable  (state_q == APPLY || state_q == SETTLE || state_q == RECORD),
    .scan_en (scan_en),
    .gclk    (track_state_clk)
  );

  always_ff @(posedge track_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      initialised_q <= '0;
      for (int track = 0; track < TRACKS; track++) last_tag_q[track] <= 4'd0;
    end else begin
      case (state_q)
        APPLY: begin
          if (track_cmd_valid_i && track_cmd_i.release_track) initialised_q[track_cmd_i.track] <= 1'b0;
        end

        SETTLE: begin
          if (wait_q == 6'd0) begin
            initialised_q[track_q] <= 1'b1;
            last_tag_q[track_q]    <= cfg_i.init_tag;
          end
        end

        RECORD: begin
          if (beat_q == 2'd2 && !uninitialised_q) last_tag_q[track_q] <= det_tag;
        end

        default: ;
      endcase
    end
  end

  // BEATS
  logic [31:0] status;

  always_comb begin
    status        = '0;
    status[4:0]   = track_q;
    status[23:16] = cfg_i.generation;
    status[27:24] = det_tag;
    if (uninitialised_q) begin
      status[5] = 1'b1;
    end else begin
      status[6]     = flags[FLAG_COASTED];
      status[7]     = flags[FLAG_BAD];
      status[10:8]  = flags[FLAG_GATED +: 3];
      status[13:11] = flags[FLAG_PIVOT_FAIL +: 3];
    end
  end

  always_comb begin
    case (beat_q)
      2'd0:    beat_o = {fields_q[3], fields_q[2], fields_q[1], fields_q[0]};
      2'd1:    beat_o = {status, fields_q[6], fields_q[5], fields_q[4]};
      default: beat_o = {fields_q[11], fields_q[10], fields_q[9], fields_q[8]};
    endcase
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(state_q == RUN && load && kernel_valid_q == 1'b0 && index_q != '0))
        else $error("sequencer: kernel reload out of order");
      assert (!(west_op.out && (west_op.out_field == 4'd7 || west_op.out_field >= 4'(RECORD_FIELDS))))
        else $error("sequencer: record field %0d cannot be written", west_op.out_field);
      assert (!(state_q == RECORD && free_i == 4'd0))
        else $error("sequencer: beat pushed without a free slot");
    end
  end
`endif

endmodule
