// APB3 register file: working registers, status and the commit request.
module apb_registers
  import dulcimer_pkg::*;
(
  input  logic         pclk,
  input  logic         presetn,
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
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      working_o <= CONFIG_RESET;
    end else if (write_ok) begin
      unique0 case (word_addr)
        ADDR_SCAN_INTERVAL:    working_o.scan_interval    <= pwdata;
        ADDR_TPM + 12'h00:     working_o.tpm[0][0]        <= pwdata;
        ADDR_TPM + 12'h04:     working_o.tpm[0][1]        <= pwdata;
        ADDR_TPM + 12'h08:     working_o.tpm[0][2]        <= pwdata;
        ADDR_TPM + 12'h0C:     working_o.tpm[1][0]        <= pwdata;
        ADDR_TPM + 12'h10:     working_o.tpm[1][1]        <= pwdata;
        ADDR_TPM + 12'h14:     working_o.tpm[1][2]        <= pwdata;
        ADDR_TPM + 12'h18:     working_o.tpm[2][0]        <= pwdata;
        ADDR_TPM + 12'h1C:     working_o.tpm[2][1]        <= pwdata;
        ADDR_TPM + 12'h20:     working_o.tpm[2][2]        <= pwdata;
        ADDR_Q_CV:             working_o.q_cv             <= pwdata;
        ADDR_Q_CT:             working_o.q_ct             <= pwdata;
        ADDR_Q_TURN:           working_o.q_turn           <= pwdata;
        ADDR_Q_CA:             working_o.q_ca             <= pwdata;
        ADDR_R_RANGE:          working_o.r_range          <= pwdata;
        ADDR_R_AZIMUTH:        working_o.r_azimuth        <= pwdata;
        ADDR_R_RATE:           working_o.r_rate           <= pwdata;
        ADDR_GATE_CV:          working_o.gate_cv          <= pwdata;
        ADDR_GATE_CT:          working_o.gate_ct          <= pwdata;
        ADDR_GATE_CA:          working_o.gate_ca          <= pwdata;
        ADDR_PIVOT_MIN:        working_o.pivot_min        <= pwdata;
        ADDR_LIKELIHOOD_FLOOR: working_o.likelihood_floor <= pwdata;
        ADDR_MODE_FLOOR:       working_o.mode_floor       <= pwdata;
        ADDR_TRACK_CMD:        working_o.track_cmd        <= '{release_track: pwdata[8], track: pwdata[4:0]};
        ADDR_INIT_X:           working_o.init_x           <= pwdata;
        ADDR_INIT_Y:           working_o.init_y           <= pwdata;
        ADDR_INIT_VX:          working_o.init_vx          <= pwdata;
        ADDR_INIT_VY:          working_o.init_vy          <= pwdata;
        ADDR_INIT_POS_VAR:     working_o.init_pos_var     <= pwdata;
        ADDR_INIT_VEL_VAR:     working_o.init_vel_var     <= pwdata;
        ADDR_INIT_TURN_VAR:    working_o.init_turn_var    <= pwdata;
        ADDR_INIT_ACC_VAR:     working_o.init_acc_var     <= pwdata;
        ADDR_INIT_TAG:         working_o.init_tag         <= pwdata[3:0];
        default: ;
      endcase
    end
  end

endmodule
