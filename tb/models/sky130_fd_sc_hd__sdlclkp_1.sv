// ============================================================================
// sky130_fd_sc_hd__sdlclkp_1.sv : behavioural clock gate with scan enable
// ============================================================================
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_1 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latched;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
