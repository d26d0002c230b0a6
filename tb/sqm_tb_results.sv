// ============================================================================
// sqm_tb_results.sv : result stream acceptor and packet monitor
// ============================================================================
`timescale 1ns/1ps
module sqm_tb_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic        res_last,
  input  logic [31:0] res_data
);

  import sqm_tb_pkg::*;

  packet_t     current;
  int          count;
  bit          waiting;
  logic [31:0] held_data;
  logic        held_last;
  int          reset_cycles;

  // The stream means nothing until the first core reset, since a netlist may
  // start from any state
  bit          reset_seen = 1'b0;

  initial begin
    res_ready = 1'b0;
    count     = 0;
    waiting   = 1'b0;
  end

  // Everything happens at the falling edge: res_ready is driven there for
  // the next rising edge, within its input delay, and the outputs, which
  // leave registers at the rising edge, are sampled there as the next
  // rising edge will take them.
  always @(negedge clk) begin
    case (ready_mode)
      0:       res_ready = 1'b1;
      1:       res_ready = rng.chance(ready_percent);
      default: res_ready = 1'b0;
    endcase
    if (!reset_seen && rst_n !== 1'b0) begin
      count   = 0;
      waiting = 1'b0;
    end else if (!rst_n) begin
      reset_seen = 1'b1;
      if (count != 0)
        packets_dropped++;
      count     = 0;
      waiting   = 1'b0;
      reset_cycles++;
      if (res_valid && reset_cycles > 1)
        fail("res_valid is 1 while core_rst_n is asserted");
    end else begin
      reset_cycles = 0;

      // held word must not change
      if (waiting) begin
        if (!res_valid)
          fail("res_valid fell before the word was taken");
        else if (res_data !== held_data || res_last !== held_last)
          fail($sformatf("result word changed while held: %h/%0d to %h/%0d",
                         held_data, held_last, res_data, res_last));
      end
      waiting   = res_valid && !res_ready;
      held_data = res_data;
      held_last = res_last;

      // word taken at the next edge
      if (res_valid && res_ready) begin
        current.words[count] = res_data;
        count++;
        if (res_last && count != 16) begin
          fail($sformatf("res_last on word %0d of a packet", count - 1));
          count = 0;
        end else if (!res_last && count == 16) begin
          fail("packet of 16 words without res_last");
          count = 0;
        end else if (res_last) begin
          current.arrival = $realtime;
          packets.push_back(current);
          packets_seen++;
          count = 0;
        end
      end
    end
  end

endmodule
