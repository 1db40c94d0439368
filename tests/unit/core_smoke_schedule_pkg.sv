// Short test program for the core smoke bench, one kernel for each path of the array.
package schedule_pkg;
  import isa_pkg::*;

  localparam logic [31:0] LITERAL [16] = '{
    32'h0000_0000, 32'h4000_0000, 32'h40A0_0000, 32'h40E0_0000,
    32'h4110_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h3EAA_AAAB
  };

  localparam logic [31:0] TEST_THRESHOLD [3] = '{32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000};

  // Word 0 of lane p holds INIT_X, INIT_Y, INIT_VX or INIT_VY, word 15 holds 1/3.
  localparam logic [5:0] INIT_CONST [4][16] = '{
    '{6'd52, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd15},
    '{6'd53, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd15},
    '{6'd54, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd15},
    '{6'd55, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd60, 6'd15}
  };

  // KERNEL BUILDERS
  function automatic kernel_t idle(input int slots);
    kernel_t kernel;
    kernel        = '0;
    kernel.outer  = 5'd1;
    kernel.middle = 5'd1;
    kernel.inner  = 5'd1;
    kernel.pad    = 6'(slots - 1);
    return kernel;
  endfunction

  // One slot: lanes compute a * b - 0 from the given sources.
  function automatic kernel_t scale(input logic [3:0] lanes, input logic [2:0] a_source, input logic [3:0] ra,
                                    input logic [2:0] b_source, input logic [5:0] constant, input int pad);
    kernel_t kernel;
    kernel               = idle(pad + 1);
    kernel.lanes         = lanes;
    kernel.a_source      = a_source;
    kernel.b_source      = b_source;
    kernel.c_source      = SRC_ZERO;
    kernel.negate_addend = 1'b1;
    kernel.ra            = {1'b0, ra, 12'h000};
    kernel.constant      = {2'b00, constant, 12'h000};
    return kernel;
  endfunction

  function automatic kernel_t to_register(input kernel_t kernel, input logic [3:0] rd);
    kernel_t result;
    result          = kernel;
    result.rf_write = 1'b1;
    result.rd       = {1'b0, rd, 12'h000};
    return result;
  endfunction

  function automatic kernel_t to_field(input kernel_t kernel, input logic [3:0] field);
    kernel_t result;
    result           = kernel;
    result.east      = 1'b1;
    result.out       = 1'b1;
    result.out_field = {field, 12'h000};
    return result;
  endfunction

  function automatic kernel_t reading(input kernel_t kernel, input logic [3:0] word);
    kernel_t result;
    result           = kernel;
    result.read_word = {word, 12'h000};
    return result;
  endfunction

  function automatic kernel_t when(input kernel_t kernel, input int flag, input logic invert);
    kernel_t result;
    result                  = kernel;
    result.cond_mask[flag]  = 1'b1;
    result.cond_value[flag] = 1'b1;
    result.cond_invert      = invert;
    return result;
  endfunction

  function automatic kernel_t with_ring(input kernel_t kernel, input logic loop, input logic [3:0] unit,
                                        input logic [1:0] test, input logic ring_write, input logic [1:0] ring_bank,
                                        input logic [3:0] ring_word);
    kernel_t result;
    result            = kernel;
    result.east       = 1'b1;
    result.loop       = loop;
    result.unit       = unit;
    result.test       = test;
    result.ring_write = ring_write;
    result.ring_bank  = ring_bank;
    result.ring_word  = {ring_word, 12'h000};
    return result;
  endfunction

  function automatic kernel_t write_bank(input kernel_t kernel, input logic [3:0] word);
    kernel_t result;
    result            = kernel;
    result.bank_write = 1'b1;
    result.write_word = {word, 12'h000};
    return result;
  endfunction

  // Two iterations that copy registers 0 and 1 to registers 20 and 21 (window 1) through the strides.
  function automatic kernel_t strided_copy();
    kernel_t kernel;
    kernel          = to_register(scale(4'b1111, SRC_RF, 4'd0, SRC_ONE, 6'd0, 0), 4'd4);
    kernel.inner    = 5'd2;
    kernel.ra       = 17'h0_0001;
    kernel.rd       = 17'h1_4001;
    return kernel;
  endfunction

  function automatic kernel_t in_window(input kernel_t kernel);
    kernel_t result;
    result        = kernel;
    result.ra[16] = 1'b1;
    return result;
  endfunction

  // PROGRAM
  // Slots are noted at the start of each kernel; the expected record is in the smoke bench.
  localparam int KERNELS = 23;

  localparam kernel_t PROGRAM [KERNELS] = '{
    /*  0 */ to_register(reading(scale(4'b1111, SRC_BANK, 4'd0, SRC_ONE, 6'd0, 6), 4'd0), 4'd0),
    /*  7 */ to_register(scale(4'b1111, SRC_RF, 4'd0, SRC_CONST, 6'd1, 6), 4'd1),
    /* 14 */ write_bank(scale(4'b1111, SRC_RF, 4'd1, SRC_ONE, 6'd0, 0), 4'd1),
    /* 15 */ to_field(scale(4'b0001, SRC_RF, 4'd1, SRC_ONE, 6'd0, 0), 4'd0),
    /* 16 */ to_field(scale(4'b0010, SRC_RF, 4'd1, SRC_ONE, 6'd0, 0), 4'd1),
    /* 17 */ to_field(scale(4'b0100, SRC_RF, 4'd1, SRC_ONE, 6'd0, 0), 4'd2),
    /* 18 */ to_field(scale(4'b1000, SRC_RF, 4'd1, SRC_ONE, 6'd0, 0), 4'd3),
    /* 19 */ with_ring(scale(4'b0001, SRC_RF, 4'd0, SRC_ONE, 6'd0, 0), 1'b0, UNIT_RSQRT, TEST_NONE, 1'b0, 2'd0, 4'd0),
    /* 20 */ idle(16),
    /* 36 */ to_field(scale(4'b0001, SRC_WEST, 4'd0, SRC_ONE, 6'd0, 1), 4'd4),
    /* 38 */ with_ring(scale(4'b0010, SRC_RF, 4'd1, SRC_ONE, 6'd0, 0), 1'b1, UNIT_NONE, TEST_NONE, 1'b0, 2'd0, 4'd0),
    /* 39 */ with_ring(scale(4'b1000, SRC_RF, 4'd0, SRC_ONE, 6'd0, 0), 1'b0, UNIT_NONE, TEST_NONE, 1'b1, 2'd2, 4'd5),
    /* 40 */ idle(12),
    /* 52 */ to_field(scale(4'b0100, SRC_WEST, 4'd0, SRC_ONE, 6'd0, 3), 4'd5),
    /* 56 */ to_field(reading(scale(4'b0100, SRC_BANK, 4'd0, SRC_ONE, 6'd0, 0), 4'd5), 4'd6),
    /* 57 */ scale(4'b1111, SRC_RF, 4'd0, SRC_CONST, 6'd1, 5),
    /* 63 */ to_field(scale(4'b0001, SRC_FWD, 4'd0, SRC_CONST, 6'd1, 0), 4'd8),
    /* 64 */ with_ring(scale(4'b0001, SRC_CONST, 4'd0, SRC_ONE, 6'd2, 0), 1'b0, UNIT_NONE, TEST_GATE, 1'b0, 2'd0, 4'd0),
    /* 65 */ strided_copy(),
    /* 67 */ idle(21),
    /* 88 */ to_field(when(in_window(scale(4'b0001, SRC_RF, 4'd5, SRC_ONE, 6'd0, 0)), FLAG_GATED, 1'b0), 4'd9),
    /* 89 */ to_field(when(scale(4'b0001, SRC_CONST, 4'd0, SRC_ONE, 6'd4, 0), FLAG_GATED, 1'b1), 4'd10),
    /* 90 */ to_field(reading(scale(4'b0001, SRC_BANK, 4'd0, SRC_ONE, 6'd0, 0), 4'd1), 4'd11)
  };

endpackage
