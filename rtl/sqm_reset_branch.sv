// ============================================================================
// sqm_reset_branch.sv : retimed copy of a synchronized reset for one region
// ============================================================================
// The flop asserts with the reset pin, asynchronously, and releases one
// clock after the synchronizer that feeds it. Every region takes its copy
// from an equal number of stages, so all regions leave reset in the same
// cycle, and each copy drives only its own region's registers.
module sqm_reset_branch (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic rst_sync_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic branch;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) branch <= 1'b0;
    else            branch <= rst_sync_n;
  end

  // Scan shift and capture need the reset straight from its pin
  assign rst_out_n = scan_mode ? rst_pin_n : branch;

endmodule
