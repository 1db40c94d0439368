// Revision field from one tie cell a bit, so that a metal change can set any value.
module revision_id #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  for (genvar index = 0; index < 8; index++) begin : g_bit
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high[index]),
      .LO (low[index])
    );

    assign revision[index] = VALUE[index] ? high[index] : low[index];
  end

endmodule
