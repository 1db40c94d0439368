// Behavioural model of the scan-enabled integrated clock gate for the simulator.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) enable_q = GATE | SCE;
  end

  assign GCLK = CLK & enable_q;

endmodule
