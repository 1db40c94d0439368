// Operand bank testbench: read and writeback latency of both rows against a reference array.
module bank_tb;
  import dulcimer_pkg::*;

  localparam int RANDOM_CYCLES = 20000;

  logic        clk;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  initial clk = 1'b0;
  always #6.25 clk = ~clk;

  operand_bank dut (.*);

  // REFERENCE
  // A read sampled at edge k sees every write whose macro edge (its sampling edge + WRITEBACK_CYCLES) is
  // at or before k. Its rd_valid must be seen exactly READ_CYCLES edges later.
  typedef struct {int due; logic [8:0] addr; logic [31:0] data;} write_t;
  typedef struct {int issued; logic [8:0] addr; logic [31:0] data; logic known;} read_t;

  logic [31:0] reference [512];
  logic        known [512];
  write_t      writes [$];
  read_t       reads [$];
  int          edge_count;
  int          reads_checked;
  int          north_reads, south_reads;
  int          errors;
  read_t       done;

  initial begin
    edge_count    = 0;
    reads_checked = 0;
    north_reads   = 0;
    south_reads   = 0;
    errors        = 0;
    foreach (known[i]) known[i] = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      while (writes.size() > 0 && writes[0].due <= edge_count) begin
        reference[writes[0].addr] = writes[0].data;
        known[writes[0].addr]     = 1'b1;
        void'(writes.pop_front());
      end

      if (rd_valid) begin
        if (reads.size() == 0) begin
          $error("edge %0d: rd_valid without a read", edge_count);
          errors++;
        end else begin
          done = reads.pop_front();
          if (edge_count - done.issued != READ_CYCLES) begin
            $error("edge %0d: read of word %0d took %0d cycles", edge_count, done.addr, edge_count - done.issued);
            errors++;
          end else if (done.known && rd_data !== done.data) begin
            $error("edge %0d: word %0d read %h, expected %h", edge_count, done.addr, rd_data, done.data);
            errors++;
          end
          if (done.addr[8]) south_reads++;
          else              north_reads++;
          reads_checked++;
        end
      end else if (reads.size() > 0 && edge_count - reads[0].issued >= READ_CYCLES) begin
        $error("edge %0d: no rd_valid for the read of word %0d", edge_count, reads[0].addr);
        errors++;
        void'(reads.pop_front());
      end

      if (wr_en) writes.push_back('{edge_count + WRITEBACK_CYCLES, wr_addr, wr_data});
      if (rd_en) reads.push_back('{edge_count, rd_addr, reference[rd_addr], known[rd_addr]});
    end
    edge_count++;
  end

  // STIMULUS
  // Inputs change at the falling edge, so each call below is sampled at the next rising edge.
  task automatic drive(input logic do_read, input logic [8:0] raddr,
                       input logic do_write, input logic [8:0] waddr, input logic [31:0] wdata);
    @(negedge clk);
    rd_en   = do_read;
    rd_addr = raddr;
    wr_en   = do_write;
    wr_addr = waddr;
    wr_data = wdata;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, '0, 1'b0, '0, '0);
  endtask

  // A word written at edge w is still old for a read at w+1 and new for a read at w+3.
  task automatic writeback_probe(input logic [8:0] addr, input string row);
    logic [31:0] written;
    written = ~reference[addr];
    drive(1'b0, '0, 1'b1, addr, written);
    drive(1'b1, addr, 1'b0, '0, '0);
    idle(1);
    drive(1'b1, addr, 1'b0, '0, '0);
    idle(READ_CYCLES + 1);
    if (reference[addr] !== written) begin
      $error("%s word %0d not written", row, addr);
      errors++;
    end
    $display("writeback to %s word %0d: old word at w+1, new word at w+%0d", row, addr, WRITEBACK_CYCLES);
  endtask

  logic [8:0] raddr, waddr;
  logic       do_read, do_write;
  logic [8:0] history [4];
  int         seed;

  initial begin
    rst_n   = 1'b0;
    rd_en   = 1'b0;
    rd_addr = '0;
    wr_en   = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    idle(3);
    rst_n = 1'b1;
    idle(2);

    // FILL
    for (int i = 0; i < 512; i++) drive(1'b0, '0, 1'b1, 9'(i), $urandom());
    idle(WRITEBACK_CYCLES + 1);

    // ONE READ PER ROW
    drive(1'b1, 9'd5, 1'b0, '0, '0);
    idle(READ_CYCLES + 1);
    drive(1'b1, 9'd261, 1'b0, '0, '0);
    idle(READ_CYCLES + 1);
    $display("single reads: north %0d, south %0d, each %0d cycles", north_reads, south_reads, READ_CYCLES);

    // WRITEBACK LATENCY
    writeback_probe(9'd77, "north");
    writeback_probe(9'd400, "south");

    // FORCED COLLISION
    if ($test$plusargs("collision")) begin
      $display("forcing a read at the write edge of north word 12");
      drive(1'b0, '0, 1'b1, 9'd12, 32'h1234_5678);
      idle(1);
      drive(1'b1, 9'd12, 1'b0, '0, '0);
      idle(READ_CYCLES + 1);
    end

    // RANDOM TRAFFIC
    // history[n] is the word written n + 1 edges before the next one. The read is moved off history[1],
    // whose write reaches the macro at the read's own macro edge.
    foreach (history[i]) history[i] = 9'($urandom());
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      do_read  = $urandom_range(0, 3) != 0;
      do_write = $urandom_range(0, 2) != 0;
      waddr    = $urandom_range(0, 3) != 0 ? {1'($urandom()), 4'($urandom()), 4'($urandom_range(0, 3))}
                                           : 9'($urandom());
      case ($urandom_range(0, 3))
        0:       raddr = history[0];
        1:       raddr = history[2];
        2:       raddr = history[3];
        default: raddr = 9'($urandom());
      endcase
      if (raddr == history[1]) raddr = raddr ^ 9'h001;
      drive(do_read, raddr, do_write, waddr, $urandom());
      for (int i = 3; i > 0; i--) history[i] = history[i-1];
      history[0] = do_write ? waddr : 9'($urandom());
    end
    idle(READ_CYCLES + WRITEBACK_CYCLES);

    $display("reads checked: %0d (north %0d, south %0d)", reads_checked, north_reads, south_reads);
    if (errors == 0 && reads.size() == 0 && reads_checked > RANDOM_CYCLES / 2) $display("BENCH PASS");
    else $error("bank_tb: %0d errors", errors);
    $finish;
  end

endmodule
