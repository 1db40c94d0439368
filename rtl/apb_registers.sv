// APB3 register file: working registers, status and the commit request.
module apb_registers
  import dulcimer_pkg::*;
(
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output core_config_t working_o,          // generation and track_cmd_valid are zero here
  output logic         commit_o,           // one pclk cycle per accepted commit
  output logic         commit_track_o,     // with commit_o: the commit carries the track command
  input  logic         commit_allowed_i,
  input  logic         pending_i,
  input  logic         core_reset_i,
  input  logic         core_ready_i,
  input  logic         core_idle_i,
  input  logic [7:0]   generation_i
);

  // ADDRESS DECODE
  typedef enum logic [1:0] {KIND_NONE, KIND_RO, KIND_WO, KIND_RW} kind_e;

  logic [11:0] word_addr;
  kind_e       kind;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // The low byte of ID comes from tie cells that a metal-only change can reconnect.
  revision_id #(.VALUE(BLOCK_ID[7:0])) u_revision_id (
    .revision (revision)
  );

  assign word_addr = {paddr[11:2], 2'b00};

  // The response never waits, so penable is not needed to tell the phases apart.
  logic unused;
  assign unused = &{1'b0, penable, paddr[1:0]};

  always_comb begin
    kind       = KIND_RW;
    read_value = '0;
    unique0 case (word_addr)
      ADDR_ID:               begin kind = KIND_RO; read_value = {BLOCK_ID[31:8], revision}; end
      ADDR_STATUS:           begin
        kind = KIND_RO;
        read_value[STATUS_PENDING]    = pending_i;
        read_value[STATUS_CORE_RESET] = core_reset_i;
        read_value[STATUS_CORE_READY] = core_ready_i;
        read_value[STATUS_CORE_IDLE]  = core_idle_i;
        read_value[15:8]              = generation_i;
      end
      ADDR_COMMIT:           kind = KIND_WO;
      ADDR_GENERATION:       begin kind = KIND_RO; read_value[7:0] = generation_i; end
      ADDR_SCAN_INTERVAL:    read_value = working_o.scan_interval;
      ADDR_TPM + 12'h00:     read_value = working_o.tpm[0][0];
      ADDR_TPM + 12'h04:     read_value = working_o.tpm[0][1];
      ADDR_TPM + 12'h08:     read_value = working_o.tpm[0][2];
      ADDR_TPM + 12'h0C:     read_value = working_o.tpm[1][0];
      ADDR_TPM + 12'h10:     read_value = working_o.tpm[1][1];
      ADDR_TPM + 12'h14:     read_value = working_o.tpm[1][2];
      ADDR_TPM + 12'h18:     read_value = working_o.tpm[2][0];
      ADDR_TPM + 12'h1C:     read_value = working_o.tpm[2][1];
      ADDR_TPM + 12'h20:     read_value = working_o.tpm[2][2];
      ADDR_Q_CV:             read_value = working_o.q_cv;
      ADDR_Q_CT:             read_value = working_o.q_ct;
      ADDR_Q_TURN:           read_value = working_o.q_turn;
      ADDR_Q_CA:             read_value = working_o.q_ca;
      ADDR_R_RANGE:          read_value = working_o.r_range;
      ADDR_R_AZIMUTH:        read_value = working_o.r_azimuth;
      ADDR_R_RATE:           read_value = working_o.r_rate;
      ADDR_GATE_CV:          read_value = working_o.gate_cv;
      ADDR_GATE_CT:          read_value = working_o.gate_ct;
      ADDR_GATE_CA:          read_value = working_o.gate_ca;
      ADDR_PIVOT_MIN:        read_value = working_o.pivot_min;
      ADDR_LIKELIHOOD_FLOOR: read_value = working_o.likelihood_floor;
      ADDR_MODE_FLOOR:       read_value = working_o.mode_floor;
      ADDR_TRACK_CMD:        begin
        read_value[4:0] = working_o.track_cmd.track;
        read_value[8]   = working_o.track_cmd.release_track;
      end
      ADDR_INIT_X:           read_value = working_o.init_x;
      ADDR_INIT_Y:           read_value = working_o.init_y;
      ADDR_INIT_VX:          read_value = working_o.init_vx;
      ADDR_INIT_VY:          read_value = working_o.init_vy;
      ADDR_INIT_POS_VAR:     read_value = working_o.init_pos_var;
      ADDR_INIT_VEL_VAR:     read_value = working_o.init_vel_var;
      ADDR_INIT_TURN_VAR:    read_value = working_o.init_turn_var;
      ADDR_INIT_ACC_VAR:     read_value = working_o.init_acc_var;
      ADDR_INIT_TAG:         read_value[3:0] = working_o.init_tag;
      default:               kind = KIND_NONE;
    endcase
  end

  // TRANSFER CONTROL
  // Every response is registered, so a transfer is decided and carried out at the edge that first sees
  // psel. With a normal setup phase that still ends the transfer in its first access cycle.
  // presetn is the synchronized APB reset, asserted at once and released on a pclk edge. pready is
  // held low under it, so a transfer held on the bus through the reset would otherwise start on every
  // edge of it: no transfer starts, and so no write strobe or commit fires, while the side is in reset.
  logic start, commit_write, refuse, write_ok;

  assign start        = psel & ~pready & presetn;
  assign commit_write = pwrite & (word_addr == ADDR_COMMIT) & pwdata[0];
  assign refuse       = (kind == KIND_NONE) | (pwrite & kind == KIND_RO) | (commit_write & ~commit_allowed_i);
  assign write_ok     = start & pwrite & ~refuse;

  assign commit_o       = write_ok & commit_write;
  assign commit_track_o = pwdata[1];

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= start;
      pslverr <= start & refuse;
      prdata  <= (start && !pwrite && !refuse) ? read_value : '0;
    end
  end

  // WORKING REGISTERS
  // Each FP32 register has a clock gate of its own, opened by its write strobe, so it needs no
  // hold multiplexer. The two short fields stay on pclk with an enable. The gates also run while
  // the side is in reset, which starts no transfer, so the reset value is clocked in even where a
  // two-state simulation starts in reset and sees no falling edge of it.
  localparam int WORDS = 31;

  localparam logic [11:0] WORD_ADDRESS [WORDS] = '{
    ADDR_SCAN_INTERVAL,
    ADDR_TPM + 12'h00,
    ADDR_TPM + 12'h04,
    ADDR_TPM + 12'h08,
    ADDR_TPM + 12'h0C,
    ADDR_TPM + 12'h10,
    ADDR_TPM + 12'h14,
    ADDR_TPM + 12'h18,
    ADDR_TPM + 12'h1C,
    ADDR_TPM + 12'h20,
    ADDR_Q_CV,
    ADDR_Q_CT,
    ADDR_Q_TURN,
    ADDR_Q_CA,
    ADDR_R_RANGE,
    ADDR_R_AZIMUTH,
    ADDR_R_RATE,
    ADDR_GATE_CV,
    ADDR_GATE_CT,
    ADDR_GATE_CA,
    ADDR_PIVOT_MIN,
    ADDR_LIKELIHOOD_FLOOR,
    ADDR_MODE_FLOOR,
    ADDR_INIT_X,
    ADDR_INIT_Y,
    ADDR_INIT_VX,
    ADDR_INIT_VY,
    ADDR_INIT_POS_VAR,
    ADDR_INIT_VEL_VAR,
    ADDR_INIT_TURN_VAR,
    ADDR_INIT_ACC_VAR
  };

  function automatic logic [31:0] word_reset(input int word);
    case (word)
      0: return CONFIG_RESET.scan_interval;
      1: return CONFIG_RESET.tpm[0][0];
      2: return CONFIG_RESET.tpm[0][1];
      3: return CONFIG_RESET.tpm[0][2];
      4: return CONFIG_RESET.tpm[1][0];
      5: return CONFIG_RESET.tpm[1][1];
      6: return CONFIG_RESET.tpm[1][2];
      7: return CONFIG_RESET.tpm[2][0];
      8: return CONFIG_RESET.tpm[2][1];
      9: return CONFIG_RESET.tpm[2][2];
      10: return CONFIG_RESET.q_cv;
      11: return CONFIG_RESET.q_ct;
      12: return CONFIG_RESET.q_turn;
      13: return CONFIG_RESET.q_ca;
      14: return CONFIG_RESET.r_range;
      15: return CONFIG_RESET.r_azimuth;
      16: return CONFIG_RESET.r_rate;
      17: return CONFIG_RESET.gate_cv;
      18: return CONFIG_RESET.gate_ct;
      19: return CONFIG_RESET.gate_ca;
      20: return CONFIG_RESET.pivot_min;
      21: return CONFIG_RESET.likelihood_floor;
      22: return CONFIG_RESET.mode_floor;
      23: return CONFIG_RESET.init_x;
      24: return CONFIG_RESET.init_y;
      25: return CONFIG_RESET.init_vx;
      26: return CONFIG_RESET.init_vy;
      27: return CONFIG_RESET.init_pos_var;
      28: return CONFIG_RESET.init_vel_var;
      29: return CONFIG_RESET.init_turn_var;
      30: return CONFIG_RESET.init_acc_var;
      default: return '0;
    endcase
  endfunction

  logic [31:0]  words [WORDS];
  logic [3:0]   init_tag_q;
  track_cmd_t   track_cmd_q;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic        word_clk;
    logic [31:0] value_q;

    clock_gate u_word_gate (
      .clk     (pclk),
      .enable  ((write_ok && word_addr == WORD_ADDRESS[word]) || !presetn),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge presetn) begin
      if (!presetn) value_q <= word_reset(word);
      else          value_q <= pwdata;
    end

    assign words[word] = value_q;
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      init_tag_q  <= CONFIG_RESET.init_tag;
      track_cmd_q <= CONFIG_RESET.track_cmd;
    end else if (write_ok) begin
      if (word_addr == ADDR_INIT_TAG)  init_tag_q  <= pwdata[3:0];
      if (word_addr == ADDR_TRACK_CMD) track_cmd_q <= '{release_track: pwdata[8], track: pwdata[4:0]};
    end
  end

  always_comb begin
    working_o = '0;
    working_o.scan_interval    = words[0];
    working_o.tpm[0][0]        = words[1];
    working_o.tpm[0][1]        = words[2];
    working_o.tpm[0][2]        = words[3];
    working_o.tpm[1][0]        = words[4];
    working_o.tpm[1][1]        = words[5];
    working_o.tpm[1][2]        = words[6];
    working_o.tpm[2][0]        = words[7];
    working_o.tpm[2][1]        = words[8];
    working_o.tpm[2][2]        = words[9];
    working_o.q_cv             = words[10];
    working_o.q_ct             = words[11];
    working_o.q_turn           = words[12];
    working_o.q_ca             = words[13];
    working_o.r_range          = words[14];
    working_o.r_azimuth        = words[15];
    working_o.r_rate           = words[16];
    working_o.gate_cv          = words[17];
    working_o.gate_ct          = words[18];
    working_o.gate_ca          = words[19];
    working_o.pivot_min        = words[20];
    working_o.likelihood_floor = words[21];
    working_o.mode_floor       = words[22];
    working_o.init_x           = words[23];
    working_o.init_y           = words[24];
    working_o.init_vx          = words[25];
    working_o.init_vy          = words[26];
    working_o.init_pos_var     = words[27];
    working_o.init_vel_var     = words[28];
    working_o.init_turn_var    = words[29];
    working_o.init_acc_var     = words[30];
    working_o.init_tag          = init_tag_q;
    working_o.track_cmd         = track_cmd_q;
  end

endmodule
