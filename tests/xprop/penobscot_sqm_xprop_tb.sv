// ============================================================================
// penobscot_sqm_xprop_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module penobscot_sqm_xprop_tb;

  localparam realtime CORE_PERIOD  = 9.775;
  localparam realtime LANE_PERIOD  = 39.100;
  localparam realtime APB_PERIOD   = 20.000;
  localparam realtime RESET_LENGTH = 160.0;
  localparam int      RUN_CYCLES   = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic       core_clk = 1'b0;
  logic       apb_clk  = 1'b0;
  logic [3:0] lane_clk = '0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  // Each lane clock starts at its own phase, since the lanes are asynchronous
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(3.1 + 7.3 * lane);
      forever begin
        lane_clk[lane] = ~lane_clk[lane];
        #(LANE_PERIOD / 2.0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets and idle inputs
  // --------------------------------------------------------------------------
  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] lane_rst_n;
  wire        apb_rst_pin_n;

  // XPROP_UNDRIVEN_RESET leaves apb_rst_n floating, which the check must catch
`ifdef XPROP_UNDRIVEN_RESET
  assign apb_rst_pin_n = 1'bz;
`else
  assign apb_rst_pin_n = apb_rst_n;
`endif

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic [20:0] scan_out;

  penobscot_sqm dut (
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (8'h00),
    .lane_data1  (8'h00),
    .lane_data2  (8'h00),
    .lane_data3  (8'h00),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_pin_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .time_mark   (1'b0),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_last    (res_last),
    .res_data    (res_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (21'h000000),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  // Checking starts once every reset has been held for its minimum length,
  // because the outputs may be unknown before reset has acted.
  bit          checking = 1'b0;
  int unsigned samples  = 0;
  int unsigned failures = 0;
  string       unknown_names [$];

  function automatic bit output_unknown(input string name, input logic [31:0] value);
    if (!$isunknown(value)) begin
      return 1'b0;
    end
    if (failures < 10) begin
      $display("%0.3f ns: %s is %0b", $realtime, name, value);
    end
    if (!(name inside {unknown_names})) begin
      unknown_names.push_back(name);
    end
    return 1'b1;
  endfunction

  task automatic sample_outputs();
    bit unknown;
    unknown = output_unknown("res_valid", {31'b0, res_valid});
    unknown |= output_unknown("res_last", {31'b0, res_last});
    unknown |= output_unknown("apb_pready", {31'b0, apb_pready});
    unknown |= output_unknown("apb_pslverr", {31'b0, apb_pslverr});
    unknown |= output_unknown("scan_out", {11'b0, scan_out});
    samples++;
    failures += unknown;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    // Resets leave the unknown state with an edge, so that every
    // asynchronous reset acts at once
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    lane_rst_n = '0;

    // Release falls at a seeded point inside a core cycle
    #(RESET_LENGTH);
    checking = 1'b1;
    #(CORE_PERIOD * ($urandom % 1000) / 1000.0);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    lane_rst_n = '1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 2.0);
    sample_outputs();

    if (failures != 0) begin
      $error("xprop: %0d of %0d samples had an unknown control output: %s", failures, samples,
             $sformatf("%p", unknown_names));
    end else begin
      $display("xprop: control outputs known in all %0d samples after reset", samples);
    end
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
