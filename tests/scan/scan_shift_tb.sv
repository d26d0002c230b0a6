// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain lengths and polarities, written by scripts/scan_chains.py
  `include "scan_chains.svh"

  localparam int DOMAINS       = 6;
  localparam int MARKER_BITS   = 64;
  localparam int MARGIN        = 256;

  // core_clk, lane_clk0 to lane_clk3, apb_clk
  localparam realtime PERIOD [DOMAINS] = '{9.775, 39.1, 39.1, 39.1, 39.1, 20.0};
  localparam realtime PHASE  [DOMAINS] = '{0.0, 3.1, 10.4, 17.7, 25.0, 1.3};
  localparam string   CLOCK_NAME [DOMAINS] = '{"core_clk", "lane_clk0", "lane_clk1", "lane_clk2",
                                               "lane_clk3", "apb_clk"};

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  function automatic int domain_of(input int chain);
    if (chain < 16) begin
      return 0;
    end
    if (chain < 20) begin
      return chain - 15;
    end
    return 5;
  endfunction

  localparam int SHIFT_CYCLES = longest() + MARGIN;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Each clock stops once its chains have shifted, so the slow lane clocks
  // run on alone after the core domain has finished.
  logic [DOMAINS-1:0] clocks = '0;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_clock
    initial begin
      #(PHASE[domain]);
      repeat (2 * (SHIFT_CYCLES + 2)) begin
        #(PERIOD[domain] / 2.0);
        clocks[domain] = ~clocks[domain];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire                    res_valid;
  wire                    res_last;
  wire  [31:0]            res_data;

  penobscot_sqm dut (
    .lane_clk0   (clocks[1]),
    .lane_clk1   (clocks[2]),
    .lane_clk2   (clocks[3]),
    .lane_clk3   (clocks[4]),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .lane_data0  (8'h00),
    .lane_data1  (8'h00),
    .lane_data2  (8'h00),
    .lane_data3  (8'h00),
    .apb_clk     (clocks[5]),
    .apb_rst_n   (1'b1),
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
    .res_ready   (1'b0),
    .res_last    (res_last),
    .res_data    (res_data),
    .core_clk    (clocks[0]),
    .core_rst_n  (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare, every chain in parallel
  // --------------------------------------------------------------------------
  int errors   [CHAIN_COUNT];
  int checked  [CHAIN_COUNT];
  int measured [CHAIN_COUNT];
  int finished = 0;

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    localparam int DOMAIN = domain_of(chain);
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam bit INVERT = CHAIN_INVERTED[chain];

    bit          stimulus [SHIFT_CYCLES];
    logic        response [SHIFT_CYCLES];
    bit   [30:0] prbs;

    // A lone 1 at its own position in each chain's first bits finds crossed
    // chains, then a PRBS31 stream with a seed of its own follows.
    initial begin
      prbs = 31'h2A5C_3E01 ^ (31'(chain) << 7);
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        if (bit_index < MARKER_BITS) begin
          stimulus[bit_index] = (bit_index == 8 + 2 * chain);
        end else begin
          prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
          stimulus[bit_index] = prbs[0];
        end
      end

      // Drive and sample at the falling edge, away from the shift edge
      scan_in[chain] = 1'b0;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        @(negedge clocks[DOMAIN]);
        response[cycle] = scan_out[chain];
        scan_in[chain]  = stimulus[cycle];
      end

      // A bit driven at falling edge n leaves the chain at falling edge n + LENGTH
      errors[chain]  = 0;
      checked[chain] = 0;
      if (LENGTH > 0) begin
        for (int cycle = LENGTH; cycle < SHIFT_CYCLES; cycle++) begin
          checked[chain]++;
          if (response[cycle] !== (stimulus[cycle - LENGTH] ^ INVERT)) begin
            errors[chain]++;
          end
        end
      end

      // Delay that the chain shows, for the report of a failure
      measured[chain] = -1;
      for (int delay = 1; delay <= SHIFT_CYCLES - MARKER_BITS && measured[chain] < 0; delay++) begin
        bit aligned;
        aligned = 1'b1;
        for (int cycle = delay; cycle < SHIFT_CYCLES && aligned; cycle++) begin
          aligned = (response[cycle] === (stimulus[cycle - delay] ^ INVERT));
        end
        if (aligned) begin
          measured[chain] = delay;
        end
      end
      finished++;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  int failed = 0;

  initial begin
    wait (finished == CHAIN_COUNT);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit    pass;
      string delay;
      pass  = CHAIN_LENGTH[chain] > 0 && errors[chain] == 0;
      delay = measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]);
      failed += !pass;
      $display("chain %2d  %s  length %4d  %s  checked %4d bits  errors %4d  delay %s  %s",
               chain, padded(CLOCK_NAME[domain_of(chain)], 9), CHAIN_LENGTH[chain],
               padded(CHAIN_INVERTED[chain] ? "inverted" : "true", 8), checked[chain], errors[chain],
               padded(delay, 5), pass ? "PASS" : "FAIL");
    end
    if (failed > 0) begin
      $fatal(1, "scan_shift: FAIL (%0d of %0d chains, %0d shift cycles)", failed, CHAIN_COUNT, SHIFT_CYCLES);
    end
    $display("scan_shift: PASS (%0d chains, %0d shift cycles)", CHAIN_COUNT, SHIFT_CYCLES);
    $finish;
  end

endmodule
