// Instruction codes and the kernel descriptor of the processing array.
package isa_pkg;

  // SIZES
  localparam int REGISTERS       = 32;   // two windows of 16
  localparam int FLAGS           = 16;
  localparam int RECORD_FIELDS   = 12;
  localparam int FWD_DISTANCE    = 6;
  localparam int ISSUE_LEAD      = 6;    // descriptor stage to lane 0 execute
  localparam int RING_DELAY      = 19;   // descriptor stage to the west end of the ring

  // OPERAND SOURCES
  localparam logic [2:0] SRC_RF    = 3'd0;
  localparam logic [2:0] SRC_BANK  = 3'd1;
  localparam logic [2:0] SRC_WEST  = 3'd2;
  localparam logic [2:0] SRC_FWD   = 3'd3;
  localparam logic [2:0] SRC_CONST = 3'd4;
  localparam logic [2:0] SRC_ONE   = 3'd5;
  localparam logic [2:0] SRC_ZERO  = 3'd6;

  // SHARED-UNIT OPERATIONS
  localparam logic [3:0] UNIT_NONE   = 4'd0;
  localparam logic [3:0] UNIT_HOLD   = 4'd1;
  localparam logic [3:0] UNIT_VECTOR = 4'd2;
  localparam logic [3:0] UNIT_ROTATE = 4'd3;
  localparam logic [3:0] UNIT_WRAP   = 4'd4;
  localparam logic [3:0] UNIT_RECIP  = 4'd5;
  localparam logic [3:0] UNIT_RSQRT  = 4'd6;
  localparam logic [3:0] UNIT_LN     = 4'd7;
  localparam logic [3:0] UNIT_EXP    = 4'd8;
  localparam logic [3:0] UNIT_MAX    = 4'd9;

  // TESTS
  localparam logic [1:0] TEST_NONE  = 2'd0;
  localparam logic [1:0] TEST_GATE  = 2'd1;
  localparam logic [1:0] TEST_PIVOT = 2'd2;
  localparam logic [1:0] TEST_SMALL = 2'd3;

  // FLAG BITS
  localparam int FLAG_GATED      = 0;    // + model
  localparam int FLAG_PIVOT_FAIL = 3;    // + model
  localparam int FLAG_COAST      = 6;
  localparam int FLAG_BAD        = 7;
  localparam int FLAG_COASTED    = 8;
  localparam int FLAG_KZERO      = 9;
  localparam int FLAG_SMALL      = 10;   // + select

  // CONSTANT INDICES
  localparam logic [5:0] CONST_RANGE            = 6'd16;
  localparam logic [5:0] CONST_AZIMUTH          = 6'd17;
  localparam logic [5:0] CONST_RANGE_RATE       = 6'd18;
  localparam logic [5:0] CONST_STEPS            = 6'd19;
  localparam logic [5:0] CONST_SCAN_INTERVAL    = 6'd20;
  localparam logic [5:0] CONST_Q_CV             = 6'd21;
  localparam logic [5:0] CONST_Q_CT             = 6'd22;
  localparam logic [5:0] CONST_Q_TURN           = 6'd23;
  localparam logic [5:0] CONST_Q_CA             = 6'd24;
  localparam logic [5:0] CONST_R_RANGE          = 6'd25;
  localparam logic [5:0] CONST_R_AZIMUTH        = 6'd26;
  localparam logic [5:0] CONST_R_RATE           = 6'd27;
  localparam logic [5:0] CONST_GATE             = 6'd28;   // + model
  localparam logic [5:0] CONST_PIVOT_MIN        = 6'd31;
  localparam logic [5:0] CONST_LIKELIHOOD_FLOOR = 6'd32;
  localparam logic [5:0] CONST_MODE_FLOOR       = 6'd33;
  localparam logic [5:0] CONST_TPM              = 6'd34;   // + 3 * from + to
  localparam logic [5:0] CONST_MIXING           = 6'd43;   // + 3 * from + to
  localparam logic [5:0] CONST_INIT_X           = 6'd52;
  localparam logic [5:0] CONST_INIT_Y           = 6'd53;
  localparam logic [5:0] CONST_INIT_VX          = 6'd54;
  localparam logic [5:0] CONST_INIT_VY          = 6'd55;
  localparam logic [5:0] CONST_INIT_POS_VAR     = 6'd56;
  localparam logic [5:0] CONST_INIT_VEL_VAR     = 6'd57;
  localparam logic [5:0] CONST_INIT_TURN_VAR    = 6'd58;
  localparam logic [5:0] CONST_INIT_ACC_VAR     = 6'd59;
  localparam logic [5:0] CONST_ZERO             = 6'd60;

  // KERNEL DESCRIPTOR
  typedef struct packed {
    logic [4:0]  outer;
    logic [4:0]  middle;
    logic [4:0]  inner;
    logic [5:0]  pad;
    logic [15:0] cond_mask;
    logic [15:0] cond_value;
    logic        cond_invert;
    logic [3:0]  lanes;
    logic [2:0]  a_source;
    logic [2:0]  b_source;
    logic [2:0]  c_source;
    logic        negate_product;
    logic        negate_addend;
    logic [16:0] ra;            // {window, base, outer stride, middle stride, inner stride}
    logic [16:0] rb;
    logic [16:0] rc;
    logic [19:0] constant;      // {base[7:0], outer stride, middle stride, inner stride}
    logic [15:0] read_word;
    logic        rf_write;
    logic [16:0] rd;
    logic        bank_write;
    logic [15:0] write_word;
    logic        east;
    logic        loop;
    logic [3:0]  unit;
    logic [1:0]  test;
    logic [1:0]  test_select;
    logic        out;
    logic [15:0] out_field;
    logic        ring_write;
    logic [1:0]  ring_bank;
    logic [15:0] ring_word;
  } kernel_t;

  // LANE INSTRUCTION
  // One issued slot as it travels east through the lanes.
  typedef struct packed {
    logic [3:0]  lanes;
    logic [2:0]  a_source;
    logic [2:0]  b_source;
    logic [2:0]  c_source;
    logic        negate_product;
    logic        negate_addend;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  rc;
    logic [31:0] constant;
    logic        rf_write;
    logic [4:0]  rd;
    logic        bank_write;
    logic [3:0]  write_word;
    logic        east;
  } lane_op_t;

  typedef struct packed {
    logic [3:0] lanes;
    logic [3:0] word;
  } read_request_t;

endpackage
