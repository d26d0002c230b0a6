// ============================================================================
// sqm_sram_256x32.sv : engine integrator SRAM, port 0 only
// ============================================================================
module sqm_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Read data is valid after the falling edge that follows the access, so
  // it must be captured at the next rising edge and never used in between.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

endmodule
