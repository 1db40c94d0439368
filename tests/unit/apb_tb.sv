// APB register testbench: map, reset values, refused accesses and the reset behaviour of pready.
module apb_tb;
  import dulcimer_pkg::*;

  logic         pclk;
  logic         presetn_pin, presetn;
  logic         psel, penable, pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata, prdata;
  logic         pready, pslverr;
  core_config_t working;
  logic         commit, commit_track;
  logic         commit_allowed, pending, core_reset, core_ready;
  logic [7:0]   generation;

  initial pclk = 1'b0;
  always #20 pclk = ~pclk;

  reset_sync u_apb_reset (.clk(pclk), .rst_n_i(presetn_pin), .test_mode(1'b0), .rst_n_o(presetn));

  apb_registers dut (
    .pclk, .presetn, .scan_en(1'b0), .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
    .working_o        (working),
    .commit_o         (commit),
    .commit_track_o   (commit_track),
    .commit_allowed_i (commit_allowed),
    .pending_i        (pending),
    .core_reset_i     (core_reset),
    .core_ready_i     (core_ready),
    .core_idle_i      (1'b0),
    .generation_i     (generation)
  );

  int errors;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // REGISTER TABLE
  // Offsets, reset values and writable bits as the interface note lists them.
  typedef enum {RO, WO, RW} kind_e;
  typedef struct {logic [11:0] offset; kind_e kind; logic [31:0] reset; logic [31:0] mask;} entry_t;

  entry_t map [$] = '{
    '{12'h000, RO, 32'h494D4D02, 32'h0},
    '{12'h004, RO, 32'h00000000, 32'h0},
    '{12'h008, WO, 32'h00000000, 32'h0},
    '{12'h00C, RO, 32'h00000000, 32'h0},
    '{12'h010, RW, 32'h3D4CCCCD, '1},
    '{12'h020, RW, 32'h3F666666, '1}, '{12'h024, RW, 32'h3D4CCCCD, '1}, '{12'h028, RW, 32'h3D4CCCCD, '1},
    '{12'h02C, RW, 32'h3D4CCCCD, '1}, '{12'h030, RW, 32'h3F666666, '1}, '{12'h034, RW, 32'h3D4CCCCD, '1},
    '{12'h038, RW, 32'h3D4CCCCD, '1}, '{12'h03C, RW, 32'h3D4CCCCD, '1}, '{12'h040, RW, 32'h3F666666, '1},
    '{12'h050, RW, 32'h40000000, '1},
    '{12'h054, RW, 32'h40000000, '1},
    '{12'h058, RW, 32'h3C23D70A, '1},
    '{12'h05C, RW, 32'h40000000, '1},
    '{12'h060, RW, 32'h3E800000, '1},
    '{12'h064, RW, 32'h38D1B717, '1},
    '{12'h068, RW, 32'h3E800000, '1},
    '{12'h070, RW, 32'h41800000, '1},
    '{12'h074, RW, 32'h41800000, '1},
    '{12'h078, RW, 32'h41800000, '1},
    '{12'h07C, RW, 32'h3089705F, '1},
    '{12'h080, RW, 32'hC2C80000, '1},
    '{12'h084, RW, 32'h3A83126F, '1},
    '{12'h0A0, RW, 32'h00000000, 32'h0000011F},
    '{12'h0A4, RW, 32'h00000000, '1},
    '{12'h0A8, RW, 32'h00000000, '1},
    '{12'h0AC, RW, 32'h00000000, '1},
    '{12'h0B0, RW, 32'h00000000, '1},
    '{12'h0B4, RW, 32'h42C80000, '1},
    '{12'h0B8, RW, 32'h42C80000, '1},
    '{12'h0BC, RW, 32'h3DCCCCCD, '1},
    '{12'h0C0, RW, 32'h41200000, '1},
    '{12'h0C4, RW, 32'h00000000, 32'h0000000F}
  };

  function automatic int find(input logic [11:0] offset);
    foreach (map[i]) if (map[i].offset == offset) return i;
    return -1;
  endfunction

  // Where each working register must appear at the crossing.
  function automatic logic [31:0] field(input logic [11:0] offset);
    case (offset)
      12'h010: return working.scan_interval;
      12'h020: return working.tpm[0][0];
      12'h024: return working.tpm[0][1];
      12'h028: return working.tpm[0][2];
      12'h02C: return working.tpm[1][0];
      12'h030: return working.tpm[1][1];
      12'h034: return working.tpm[1][2];
      12'h038: return working.tpm[2][0];
      12'h03C: return working.tpm[2][1];
      12'h040: return working.tpm[2][2];
      12'h050: return working.q_cv;
      12'h054: return working.q_ct;
      12'h058: return working.q_turn;
      12'h05C: return working.q_ca;
      12'h060: return working.r_range;
      12'h064: return working.r_azimuth;
      12'h068: return working.r_rate;
      12'h070: return working.gate_cv;
      12'h074: return working.gate_ct;
      12'h078: return working.gate_ca;
      12'h07C: return working.pivot_min;
      12'h080: return working.likelihood_floor;
      12'h084: return working.mode_floor;
      12'h0A0: return {23'd0, working.track_cmd.release_track, 3'd0, working.track_cmd.track};
      12'h0A4: return working.init_x;
      12'h0A8: return working.init_y;
      12'h0AC: return working.init_vx;
      12'h0B0: return working.init_vy;
      12'h0B4: return working.init_pos_var;
      12'h0B8: return working.init_vel_var;
      12'h0BC: return working.init_turn_var;
      12'h0C0: return working.init_acc_var;
      12'h0C4: return {28'd0, working.init_tag};
      default: return 'x;
    endcase
  endfunction

  // APB MASTER
  // Signals change at the falling edge of pclk, and the response is read there too.
  int wait_states;
  int commits_seen;

  always @(posedge pclk) begin
    if (presetn && commit) commits_seen++;
  end

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(negedge pclk);
    penable     = 1'b1;
    wait_states = 0;
    while (!pready && wait_states < 20) begin
      @(negedge pclk);
      wait_states++;
    end
    if (!pready) fail($sformatf("transfer to %h never ended", addr));
    read_data = prdata;
    error     = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Checks one transfer's response, including that it ended in its first access cycle.
  task automatic expect_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                 input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic        error;
    transfer(write, addr, data, read_data, error);
    if (wait_states != 0) fail($sformatf("%0d wait states at %h", wait_states, addr));
    if (error !== expected_error) fail($sformatf("pslverr %b at %h, expected %b", error, addr, expected_error));
    if (!write && read_data !== expected) fail($sformatf("read %h at %h, expected %h", read_data, addr, expected));
  endtask

  task automatic check_reset_values();
    foreach (map[i]) begin
      if (map[i].kind == RW) begin
        expect_transfer(1'b0, map[i].offset, '0, map[i].reset, 1'b0);
        if (field(map[i].offset) !== map[i].reset) fail($sformatf("working register %h not at reset", map[i].offset));
      end
    end
  endtask

  core_config_t saved;
  logic [31:0]  values [$];
  logic [31:0]  value, read_data;
  logic         error;
  int           unmapped;

  initial begin
    errors       = 0;
    commits_seen = 0;
    psel = 1'b0; penable = 1'b0; pwrite = 1'b0; paddr = '0; pwdata = '0;
    commit_allowed = 1'b1; pending = 1'b0; core_reset = 1'b0; core_ready = 1'b0; generation = 8'd0;
    presetn_pin = 1'b1;
    repeat (3) @(negedge pclk);
    presetn_pin = 1'b0;
    repeat (3) @(negedge pclk);
    presetn_pin = 1'b1;
    repeat (3) @(negedge pclk);

    // RESET VALUES
    expect_transfer(1'b0, 12'h000, '0, 32'h494D4D02, 1'b0);
    expect_transfer(1'b0, 12'h004, '0, 32'h0, 1'b0);
    expect_transfer(1'b0, 12'h008, '0, 32'h0, 1'b0);
    expect_transfer(1'b0, 12'h00C, '0, 32'h0, 1'b0);
    check_reset_values();
    $display("reset values: %0d registers", map.size());

    // READ BACK AND FIELD MAPPING
    foreach (map[i]) begin
      value = $urandom();
      values.push_back(value);
      if (map[i].kind == RW) expect_transfer(1'b1, map[i].offset, value, '0, 1'b0);
    end
    foreach (map[i]) begin
      if (map[i].kind == RW) begin
        expect_transfer(1'b0, map[i].offset, '0, values[i] & map[i].mask, 1'b0);
        if (field(map[i].offset) !== (values[i] & map[i].mask))
          fail($sformatf("register %h does not reach its working field", map[i].offset));
      end
    end
    $display("read back: every working register reaches its own field");

    // BYTE ADDRESS BITS
    expect_transfer(1'b1, 12'h053, 32'h1234_5678, '0, 1'b0);
    expect_transfer(1'b0, 12'h051, '0, 32'h1234_5678, 1'b0);

    // STATUS AND GENERATION
    repeat (8) begin
      {pending, core_reset, core_ready} = 3'($urandom());
      generation = 8'($urandom());
      expect_transfer(1'b0, 12'h004, '0, {16'd0, generation, 5'd0, core_ready, core_reset, pending}, 1'b0);
      expect_transfer(1'b0, 12'h00C, '0, {24'd0, generation}, 1'b0);
    end

    // READ-ONLY WRITES
    saved = working;
    foreach (map[i]) begin
      if (map[i].kind == RO) expect_transfer(1'b1, map[i].offset, 32'hFFFF_FFFF, '0, 1'b1);
    end
    if (working !== saved) fail("a read-only write changed a working register");

    // UNMAPPED ADDRESSES
    unmapped = 0;
    for (int offset = 0; offset < 4096; offset += 4) begin
      if (find(12'(offset)) < 0) begin
        expect_transfer(1'b1, 12'(offset), $urandom(), '0, 1'b1);
        expect_transfer(1'b0, 12'(offset), '0, 32'h0, 1'b1);
        unmapped++;
      end
    end
    if (working !== saved) fail("a write to an unmapped address changed a working register");
    $display("unmapped addresses refused: %0d", unmapped);

    // COMMIT
    commit_allowed = 1'b1;
    expect_transfer(1'b1, 12'h008, 32'h3, '0, 1'b0);
    if (commits_seen != 1) fail("commit not requested");
    expect_transfer(1'b1, 12'h008, 32'h0, '0, 1'b0);
    if (commits_seen != 1) fail("COMMIT without bit 0 requested a commit");
    commit_allowed = 1'b0;
    expect_transfer(1'b1, 12'h008, 32'h1, '0, 1'b1);
    if (commits_seen != 1) fail("refused commit requested");
    commit_allowed = 1'b1;

    // APB RESET
    // pready stays low while presetn is low, even with a transfer waiting.
    presetn_pin = 1'b0;
    @(negedge pclk);
    psel = 1'b1; penable = 1'b0; pwrite = 1'b1; paddr = 12'h050; pwdata = 32'hDEAD_BEEF;
    @(negedge pclk);
    penable = 1'b1;
    repeat (6) begin
      @(negedge pclk);
      if (pready !== 1'b0) fail("pready high during presetn");
    end
    psel = 1'b0; penable = 1'b0;
    presetn_pin = 1'b1;
    if (working !== CONFIG_RESET) fail("working registers not at reset values after presetn");

    // The first transfer after presetn rises starts at once. The APB side leaves reset two pclk
    // cycles later, so it may wait that long and must then be served normally.
    transfer(1'b0, 12'h000, '0, read_data, error);
    $display("first transfer after presetn: %0d wait states", wait_states);
    if (wait_states > 2) fail($sformatf("%0d wait states after presetn", wait_states));
    if (error || read_data !== 32'h494D4D02) fail("first transfer after presetn not served");
    check_reset_values();

    if (errors == 0) $display("BENCH PASS");
    else $error("apb_tb: %0d errors", errors);
    $finish;
  end

endmodule
