// Sizes, register map and configuration types shared by the Dulcimer-IMM units.
package dulcimer_pkg;

  // SIZES
  localparam int N_PE             = 4;
  localparam int M_BANK           = 2;
  localparam int TRACKS           = 32;
  localparam int WORDS_PER_TRACK  = 64;
  localparam int BANK_WORDS       = 16;   // words of one track in one bank
  localparam int BANK_ADDR_BITS   = 9;    // {track[4:0], word[3:0]}
  localparam int MACRO_ADDR_BITS  = 8;
  localparam int TRACK_BEATS      = 3;
  localparam int READ_CYCLES      = 4;    // bank address register to PE input register
  localparam int WRITEBACK_CYCLES = 3;    // bank writeback register to macro write edge
  localparam int FMA_LATENCY      = 5;

  // APB REGISTER OFFSETS
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_STATUS           = 12'h004;
  localparam logic [11:0] ADDR_COMMIT           = 12'h008;
  localparam logic [11:0] ADDR_GENERATION       = 12'h00C;
  localparam logic [11:0] ADDR_SCAN_INTERVAL    = 12'h010;
  localparam logic [11:0] ADDR_TPM              = 12'h020;  // + 4 * (3 * from + to)
  localparam logic [11:0] ADDR_Q_CV             = 12'h050;
  localparam logic [11:0] ADDR_Q_CT             = 12'h054;
  localparam logic [11:0] ADDR_Q_TURN           = 12'h058;
  localparam logic [11:0] ADDR_Q_CA             = 12'h05C;
  localparam logic [11:0] ADDR_R_RANGE          = 12'h060;
  localparam logic [11:0] ADDR_R_AZIMUTH        = 12'h064;
  localparam logic [11:0] ADDR_R_RATE           = 12'h068;
  localparam logic [11:0] ADDR_GATE_CV          = 12'h070;
  localparam logic [11:0] ADDR_GATE_CT          = 12'h074;
  localparam logic [11:0] ADDR_GATE_CA          = 12'h078;
  localparam logic [11:0] ADDR_PIVOT_MIN        = 12'h07C;
  localparam logic [11:0] ADDR_LIKELIHOOD_FLOOR = 12'h080;
  localparam logic [11:0] ADDR_MODE_FLOOR       = 12'h084;
  localparam logic [11:0] ADDR_TRACK_CMD        = 12'h0A0;
  localparam logic [11:0] ADDR_INIT_X           = 12'h0A4;
  localparam logic [11:0] ADDR_INIT_Y           = 12'h0A8;
  localparam logic [11:0] ADDR_INIT_VX          = 12'h0AC;
  localparam logic [11:0] ADDR_INIT_VY          = 12'h0B0;
  localparam logic [11:0] ADDR_INIT_POS_VAR     = 12'h0B4;
  localparam logic [11:0] ADDR_INIT_VEL_VAR     = 12'h0B8;
  localparam logic [11:0] ADDR_INIT_TURN_VAR    = 12'h0BC;
  localparam logic [11:0] ADDR_INIT_ACC_VAR     = 12'h0C0;
  localparam logic [11:0] ADDR_INIT_TAG         = 12'h0C4;

  // REGISTER RESET VALUES
  localparam logic [31:0] BLOCK_ID                = 32'h494D_4D02;
  localparam logic [31:0] RESET_SCAN_INTERVAL     = 32'h3D4C_CCCD;  // 0.05 s
  localparam logic [31:0] RESET_TPM_STAY          = 32'h3F66_6666;  // 0.90
  localparam logic [31:0] RESET_TPM_SWITCH        = 32'h3D4C_CCCD;  // 0.05
  localparam logic [31:0] RESET_Q_CV              = 32'h4000_0000;
  localparam logic [31:0] RESET_Q_CT              = 32'h4000_0000;
  localparam logic [31:0] RESET_Q_TURN            = 32'h3C23_D70A;
  localparam logic [31:0] RESET_Q_CA              = 32'h4000_0000;
  localparam logic [31:0] RESET_R_RANGE           = 32'h3E80_0000;
  localparam logic [31:0] RESET_R_AZIMUTH         = 32'h38D1_B717;
  localparam logic [31:0] RESET_R_RATE            = 32'h3E80_0000;
  localparam logic [31:0] RESET_GATE              = 32'h4180_0000;  // 16.0
  localparam logic [31:0] RESET_PIVOT_MIN         = 32'h3089_705F;  // 1e-9
  localparam logic [31:0] RESET_LIKELIHOOD_FLOOR  = 32'hC2C8_0000;  // -100.0
  localparam logic [31:0] RESET_MODE_FLOOR        = 32'h3A83_126F;  // 0.001
  localparam logic [31:0] RESET_INIT_POS_VAR      = 32'h42C8_0000;  // 100.0
  localparam logic [31:0] RESET_INIT_VEL_VAR      = 32'h42C8_0000;  // 100.0
  localparam logic [31:0] RESET_INIT_TURN_VAR     = 32'h3DCC_CCCD;  // 0.1
  localparam logic [31:0] RESET_INIT_ACC_VAR      = 32'h4120_0000;  // 10.0
  localparam logic [31:0] INIT_MODE_PROBABILITY   = 32'h3EAA_AAAB;  // 1/3

  // CONFIGURATION TYPES
  typedef struct packed {
    logic       release_track;  // TRACK_CMD[8]: uninitialise instead of initialise
    logic [4:0] track;          // TRACK_CMD[4:0]
  } track_cmd_t;

  typedef struct packed {
    logic [31:0]           scan_interval;
    logic [2:0][2:0][31:0] tpm;               // tpm[from][to]
    logic [31:0]           q_cv;
    logic [31:0]           q_ct;
    logic [31:0]           q_turn;
    logic [31:0]           q_ca;
    logic [31:0]           r_range;
    logic [31:0]           r_azimuth;
    logic [31:0]           r_rate;
    logic [31:0]           gate_cv;
    logic [31:0]           gate_ct;
    logic [31:0]           gate_ca;
    logic [31:0]           pivot_min;
    logic [31:0]           likelihood_floor;
    logic [31:0]           mode_floor;
    logic [31:0]           init_x;
    logic [31:0]           init_y;
    logic [31:0]           init_vx;
    logic [31:0]           init_vy;
    logic [31:0]           init_pos_var;
    logic [31:0]           init_vel_var;
    logic [31:0]           init_turn_var;
    logic [31:0]           init_acc_var;
    logic [3:0]            init_tag;
    track_cmd_t            track_cmd;
    logic                  track_cmd_valid;   // the commit carried the track command
    logic [7:0]            generation;
  } core_config_t;

  localparam int CONFIG_BITS = $bits(core_config_t);

  localparam core_config_t CONFIG_RESET = '{
    scan_interval:    RESET_SCAN_INTERVAL,
    tpm:              '{'{RESET_TPM_STAY,   RESET_TPM_SWITCH, RESET_TPM_SWITCH},
                        '{RESET_TPM_SWITCH, RESET_TPM_STAY,   RESET_TPM_SWITCH},
                        '{RESET_TPM_SWITCH, RESET_TPM_SWITCH, RESET_TPM_STAY}},
    q_cv:             RESET_Q_CV,
    q_ct:             RESET_Q_CT,
    q_turn:           RESET_Q_TURN,
    q_ca:             RESET_Q_CA,
    r_range:          RESET_R_RANGE,
    r_azimuth:        RESET_R_AZIMUTH,
    r_rate:           RESET_R_RATE,
    gate_cv:          RESET_GATE,
    gate_ct:          RESET_GATE,
    gate_ca:          RESET_GATE,
    pivot_min:        RESET_PIVOT_MIN,
    likelihood_floor: RESET_LIKELIHOOD_FLOOR,
    mode_floor:       RESET_MODE_FLOOR,
    init_x:           32'h0,
    init_y:           32'h0,
    init_vx:          32'h0,
    init_vy:          32'h0,
    init_pos_var:     RESET_INIT_POS_VAR,
    init_vel_var:     RESET_INIT_VEL_VAR,
    init_turn_var:    RESET_INIT_TURN_VAR,
    init_acc_var:     RESET_INIT_ACC_VAR,
    init_tag:         4'h0,
    track_cmd:        '{release_track: 1'b0, track: 5'd0},
    track_cmd_valid:  1'b0,
    generation:       8'd0
  };

  // STATUS REGISTER FIELDS
  localparam int STATUS_PENDING    = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_CORE_READY = 2;
  localparam int STATUS_CORE_IDLE  = 3;

endpackage
