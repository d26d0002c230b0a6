// ============================================================================
// counter_preload_tb.sv : wide status counters at their top
// ============================================================================
`timescale 1ns/1ps
module counter_preload_tb;

  localparam realtime CORE_PERIOD  = 9.775;
  localparam realtime LANE_PERIOD  = 39.100;
  localparam realtime APB_PERIOD   = 20.000;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int      PERIOD_WORDS = 64;
  localparam int      EPOCH_CYCLES = 10100;

  localparam bit [15:0] REG_ALIGN_PERIOD = 16'h0008;
  localparam bit [15:0] REG_LANE_STATUS  = 16'h000C;
  localparam bit [15:0] REG_LOST_EPOCHS  = 16'h0014;
  localparam bit [15:0] CTX_CTRL         = 16'h00;
  localparam bit [15:0] CTX_CODE_PHASE   = 16'h14;
  localparam bit [15:0] CTX_STATUS       = 16'h20;

  // Preloaded contexts, their engine neighbours as witnesses counting from zero
  localparam int CONTEXT_LOW   = 0;
  localparam int CONTEXT_HIGH  = 11;
  localparam int WITNESS_LOW   = 1;
  localparam int WITNESS_HIGH  = 10;

  // Preload, a few counts below each top
  localparam bit [31:0] LOST_EPOCHS_PRELOAD = 32'hFFFF_FFFC;
  localparam bit [15:0] DISCARDS_PRELOAD    = 16'hFFFC;
  localparam bit [15:0] LOST_PRELOAD        = 16'hFFFC;

  function automatic bit [15:0] ctx_reg(int c, bit [15:0] offset);
    return 16'h1000 + 16'(c) * 16'h40 + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic lane_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #7.0;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // All four lanes share one clock and carry the same words
  initial begin
    #13.0;
    forever #(LANE_PERIOD / 2.0) lane_clk = ~lane_clk;
  end

  // --------------------------------------------------------------------------
  // Lane words
  // --------------------------------------------------------------------------
  // The alignment word 0xB5 opens every period, and data words never match it
  logic [7:0] lane_word;
  int         word_index = 0;

  always @(posedge lane_clk) begin
    #2.0;
    lane_word  <= (word_index % PERIOD_WORDS == 0) ? 8'hB5 : 8'(word_index % 97);
    word_index <= word_index + 1;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [3:0]  lane_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        time_mark;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [31:0] res_data;
  logic [20:0] scan_out;

  penobscot_sqm dut (
    .lane_clk0   (lane_clk),
    .lane_clk1   (lane_clk),
    .lane_clk2   (lane_clk),
    .lane_clk3   (lane_clk),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_word),
    .lane_data1  (lane_word),
    .lane_data2  (lane_word),
    .lane_data3  (lane_word),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .time_mark   (time_mark),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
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
  // Checks
  // --------------------------------------------------------------------------
  int    failures = 0;
  string failed_names [$];

  function automatic void fail(string name, string text);
    failures++;
    if (!(name inside {failed_names}))
      failed_names.push_back(name);
    $display("%0.1f ns: FAIL %s: %s", $realtime, name, text);
  endfunction

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error);
    int waited;
    @(posedge apb_clk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited      = 0;
    while (apb_pready !== 1'b1 && waited < 400) begin
      @(posedge apb_clk);
      #1.0;
      waited++;
    end
    read_data = apb_prdata;
    error     = (apb_pslverr !== 1'b0) || (apb_pready !== 1'b1);
    @(posedge apb_clk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    transfer(1'b1, address, data, ignored, error);
    if (error)
      fail("APB", $sformatf("write of %h to %h ended with an error", data, address));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail("APB", $sformatf("read of %h ended with an error", address));
  endtask

  // Retry until the register port answers after a reset
  task automatic wait_port();
    bit [31:0] ignored;
    bit        error;
    for (int k = 0; k < 100; k++) begin
      transfer(1'b0, 16'h0000, 32'h0, ignored, error);
      if (!error)
        return;
    end
    fail("APB", "register port still in reset");
  endtask

  task automatic expect_register(string name, bit [15:0] address, bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail(name, $sformatf("reads %h, expected %h", value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send_mark();
    @(posedge core_clk);
    #2.0;
    time_mark = 1'b1;
    core_cycles(2);
    #2.0;
    time_mark = 1'b0;
  endtask

  task automatic wait_alignment();
    bit [31:0] value;
    for (int k = 0; k < 400; k++) begin
      reg_read(REG_LANE_STATUS, value);
      if (value[4:0] == 5'h1F)
        return;
      core_cycles(50);
    end
    fail("LANE_STATUS", $sformatf("no common alignment (LANE_STATUS %h)", value));
  endtask

  // Force and release each count register while no channel runs, so that
  // no event can meet it. A released register keeps the forced value until
  // its gated clock next ticks.
  task automatic preload();
    force dut.u_global_regs.lost_epochs = LOST_EPOCHS_PRELOAD;
    force dut.g_engine[0].u_engine.g_context[0].u_context.status_discards = DISCARDS_PRELOAD;
    force dut.g_engine[0].u_engine.g_context[0].u_context.status_lost     = LOST_PRELOAD;
    force dut.g_engine[5].u_engine.g_context[1].u_context.status_discards = DISCARDS_PRELOAD;
    force dut.g_engine[5].u_engine.g_context[1].u_context.status_lost     = LOST_PRELOAD;
    #1.0;
    release dut.u_global_regs.lost_epochs;
    release dut.g_engine[0].u_engine.g_context[0].u_context.status_discards;
    release dut.g_engine[0].u_engine.g_context[0].u_context.status_lost;
    release dut.g_engine[5].u_engine.g_context[1].u_context.status_discards;
    release dut.g_engine[5].u_engine.g_context[1].u_context.status_lost;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  bit [31:0] status_low;
  bit [31:0] status_high;
  bit [31:0] witness_before;
  bit [31:0] witness_after;
  bit [31:0] lost_epochs;
  bit [15:0] previous_low;
  bit [15:0] previous_high;
  bit [31:0] previous_global;
  int        marks;
  int        held_marks;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    time_mark   = 1'b0;
    res_ready   = 1'b1;
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    lane_rst_n  = 4'b0000;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    lane_rst_n = 4'b1111;
    wait_port();

    reg_write(REG_ALIGN_PERIOD, 32'(PERIOD_WORDS));
    wait_alignment();

    // preload, read back before any channel runs
    preload();
    expect_register("LOST_EPOCHS", REG_LOST_EPOCHS, LOST_EPOCHS_PRELOAD);
    expect_register("STATUS", ctx_reg(CONTEXT_LOW, CTX_STATUS), {LOST_PRELOAD, DISCARDS_PRELOAD});
    expect_register("STATUS", ctx_reg(CONTEXT_HIGH, CTX_STATUS), {LOST_PRELOAD, DISCARDS_PRELOAD});

    reg_write(ctx_reg(CONTEXT_LOW, CTX_CTRL), 32'h3);
    reg_write(ctx_reg(WITNESS_LOW, CTX_CTRL), 32'h3);
    reg_write(ctx_reg(WITNESS_HIGH, CTX_CTRL), 32'h3);
    reg_write(ctx_reg(CONTEXT_HIGH, CTX_CTRL), 32'h3);
    core_cycles(4 * PERIOD_WORDS + 400);

    // ------------------------------------------------------------------------
    // Discarded intervals: each CODE_PHASE write to a running channel
    // discards one interval
    // ------------------------------------------------------------------------
    for (int k = 1; k <= 6; k++) begin
      reg_write(ctx_reg(CONTEXT_LOW, CTX_CODE_PHASE), 32'(k) << 20);
      reg_write(ctx_reg(CONTEXT_HIGH, CTX_CODE_PHASE), 32'(k) << 20);
      core_cycles(400);
      expect_register("STATUS discarded intervals", ctx_reg(CONTEXT_LOW, CTX_STATUS),
                      {LOST_PRELOAD, (k >= 3) ? 16'hFFFF : DISCARDS_PRELOAD + 16'(k)});
      expect_register("STATUS discarded intervals", ctx_reg(CONTEXT_HIGH, CTX_STATUS),
                      {LOST_PRELOAD, (k >= 3) ? 16'hFFFF : DISCARDS_PRELOAD + 16'(k)});
    end
    expect_register("STATUS", ctx_reg(WITNESS_LOW, CTX_STATUS), 32'h0);
    expect_register("LOST_EPOCHS", REG_LOST_EPOCHS, LOST_EPOCHS_PRELOAD);

    // ------------------------------------------------------------------------
    // Lost epochs: results back up while res_ready is low, so the banks stay
    // busy and every later epoch is lost
    // ------------------------------------------------------------------------
    res_ready       = 1'b0;
    previous_low    = LOST_PRELOAD;
    previous_high   = LOST_PRELOAD;
    previous_global = LOST_EPOCHS_PRELOAD;
    held_marks      = 0;
    marks           = 0;
    witness_before  = 0;
    while (held_marks < 2 && marks < 16) begin
      if (marks > 0)
        core_cycles(EPOCH_CYCLES - 1100);
      send_mark();
      marks++;
      core_cycles(1000);
      reg_read(ctx_reg(CONTEXT_LOW, CTX_STATUS), status_low);
      reg_read(ctx_reg(CONTEXT_HIGH, CTX_STATUS), status_high);
      reg_read(REG_LOST_EPOCHS, lost_epochs);
      reg_read(ctx_reg(WITNESS_LOW, CTX_STATUS), witness_after);
      $display("%0.1f ns: mark %0d: STATUS %h and %h, LOST_EPOCHS %h, witness STATUS %h",
               $realtime, marks, status_low, status_high, lost_epochs, witness_after);

      if (status_low[15:0] != 16'hFFFF || status_high[15:0] != 16'hFFFF)
        fail("STATUS discarded intervals", $sformatf("left the top while epochs were lost (STATUS %h and %h)",
                                                     status_low, status_high));
      if (status_low[31:16] < previous_low || status_high[31:16] < previous_high)
        fail("STATUS lost epochs", $sformatf("fell from %h and %h to %h and %h",
                                              previous_low, previous_high, status_low[31:16], status_high[31:16]));
      if (lost_epochs < previous_global)
        fail("LOST_EPOCHS", $sformatf("fell from %h to %h", previous_global, lost_epochs));

      // Past the top, the witness shows that epochs were still being lost
      if (previous_low == 16'hFFFF && previous_high == 16'hFFFF && previous_global == 32'hFFFF_FFFF) begin
        if (witness_after[31:16] > witness_before[31:16])
          held_marks++;
        else
          fail("STATUS lost epochs", $sformatf("witness context %0d lost no epoch at mark %0d", WITNESS_LOW, marks));
      end
      previous_low    = status_low[31:16];
      previous_high   = status_high[31:16];
      previous_global = lost_epochs;
      witness_before  = witness_after;
    end
    if (held_marks < 2)
      fail("STATUS lost epochs", $sformatf("counts never held at the top over two more lost epochs (STATUS %h and %h, LOST_EPOCHS %h)",
                                           status_low, status_high, lost_epochs));
    if (witness_after[31:16] == 0)
      fail("STATUS lost epochs", $sformatf("witness context %0d lost no epoch", WITNESS_LOW));

    // ------------------------------------------------------------------------
    // Core reset clears them
    // ------------------------------------------------------------------------
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    res_ready  = 1'b1;
    wait_port();
    expect_register("LOST_EPOCHS", REG_LOST_EPOCHS, 32'h0);
    expect_register("STATUS", ctx_reg(CONTEXT_LOW, CTX_STATUS), 32'h0);
    expect_register("STATUS", ctx_reg(CONTEXT_HIGH, CTX_STATUS), 32'h0);
    expect_register("STATUS", ctx_reg(WITNESS_LOW, CTX_STATUS), 32'h0);

    if (failures == 0) begin
      $display("counter_preload: PASS");
      $finish;
    end
    $fatal(1, "counter_preload: FAIL %0d checks: %s", failures, $sformatf("%p", failed_names));
  end

  // watchdog
  initial begin
    #3.0e6;
    $fatal(1, "counter_preload: FAIL watchdog at %0.0f ns", $realtime);
  end

endmodule
