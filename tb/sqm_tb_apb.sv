// ============================================================================
// sqm_tb_apb.sv : APB3 master for the register port
// ============================================================================
`timescale 1ns/1ps
interface sqm_tb_apb (
  input logic clk,
  input logic rst_n
);

  import sqm_tb_pkg::*;

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  int      timeout_cycles = 400;
  realtime setup_time;
  realtime done_time;
  int      wait_cycles;
  bit      busy = 1'b0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  task automatic idle();
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // One transfer. With now = 1 the setup phase starts at once, so that the
  // next rising edge samples it; otherwise it starts after the next edge.
  // The master belongs to the APB reset domain and drops the transfer as
  // soon as it sees apb_rst_n asserted.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output apb_status_t status,
                          input bit now = 1'b0);
    read_data = '0;
    busy      = 1'b1;
    if (!now) begin
      @(posedge clk);
      #1.0;
    end
    if (!rst_n) begin
      status = APB_ABORTED;
      busy   = 1'b0;
      return;
    end
    setup_time = $realtime;
    psel       = 1'b1;
    penable    = 1'b0;
    pwrite     = write;
    paddr      = address;
    pwdata     = data;
    @(posedge clk);
    #1.0;
    if (!rst_n) begin
      idle();
      status = APB_ABORTED;
      busy   = 1'b0;
      return;
    end
    penable     = 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        idle();
        status = APB_ABORTED;
        break;
      end
      if (pready) begin
        read_data = prdata;
        status    = pslverr ? APB_ERROR : APB_OK;
        @(posedge clk);
        done_time = $realtime;
        #1.0;
        idle();
        break;
      end
      wait_cycles++;
      if (wait_cycles > timeout_cycles) begin
        idle();
        status = APB_TIMEOUT;
        break;
      end
    end
    busy = 1'b0;
  endtask

endinterface
