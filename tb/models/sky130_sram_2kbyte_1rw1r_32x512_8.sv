// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv : behavioural 512x32 SRAM macro
// ============================================================================
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam realtime READ_DELAY = 3.0;

  logic [31:0] memory [512];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // input registers
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // Read data is valid from 3 ns after the falling edge until the next
  // falling edge and is noise outside that window, so that a capture one
  // cycle late fails. The kit's model turns it unknown 1 ns after the rising
  // edge; the falling edge is taken here because it costs no extra event.
  always @(negedge clk1) begin
    dout1 = $urandom;
  end

  // write and read, port 0
  always @(negedge clk0) begin
    dout0 = $urandom;
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b]) begin
          memory[addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(READ_DELAY) memory[addr0_reg];
    end
  end

  // read, port 1
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(READ_DELAY) memory[addr1_reg];
    end
  end

endmodule
