// ============================================================================
// mark_preload_tb.sv : epoch mark count in every engine across carries
// ============================================================================
`timescale 1ns/1ps
module mark_preload_tb;

  localparam realtime CORE_PERIOD  = 9.775;
  localparam realtime LANE_PERIOD  = 39.100;
  localparam realtime APB_PERIOD   = 20.000;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int      PERIOD_WORDS = 64;
  localparam int      EPOCH_CYCLES = 10100;
  localparam int      PACKET_WAIT  = 6000;
  localparam int      N_ENGINES    = sqm_pkg::N_ENGINES;
  localparam int      N_CONTEXTS   = 2 * N_ENGINES;
  localparam int      EPOCH_WORD   = 34;

  localparam bit [15:0] REG_ALIGN_PERIOD = 16'h0008;
  localparam bit [15:0] REG_LANE_STATUS  = 16'h000C;
  localparam bit [15:0] REG_MARK_COUNT   = 16'h0018;
  localparam bit [15:0] CTX_CTRL         = 16'h00;

  // Preloads, each a few marks below a carry into bit 12 or out of bit 15.
  // The two phases together show every bit of the count at 0 and at 1.
  localparam int        N_PHASES        = 2;
  localparam int        PHASE_MARKS     = 4;
  localparam bit [15:0] PRELOAD [N_PHASES] = '{16'h0FFD, 16'hFFFD};

  function automatic bit [15:0] ctx_reg(int c, bit [15:0] offset);
    return 16'h1000 + 16'(c) * 16'h40 + offset;
  endfunction

  // Engine window word at {context, bank, word}
  function automatic bit [15:0] engine_window(int c, int bank, int word);
    return 16'h4000 + 16'(c / 2) * 16'h400 + 16'(4 * ((c % 2) * 128 + bank * 64 + word));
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
  int failures = 0;
  int checks   = 0;
  int phase    = 0;

  function automatic void fail(string what, int context_number, int mark, string expected, string got);
    string where;
    failures++;
    where = (context_number < 0) ? "" : $sformatf(", engine %0d, context %0d", context_number / 2, context_number);
    $error("mark_preload: FAIL %s%s, phase %0d, mark %0d, expected %s, got %s",
           what, where, phase, mark, expected, got);
  endfunction

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------
  // Word 0 of each packet carries the context number and the epoch's mark count
  bit [31:0] packet [16];
  int        packet_words = 0;
  bit [15:0] packet_marks [N_CONTEXTS][$];
  bit        packet_lost [N_CONTEXTS][$];

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (packet_words < 16)
        packet[packet_words] = res_data;
      packet_words++;
      if (res_last === 1'b1) begin
        accept_packet(packet_words);
        packet_words = 0;
      end
    end
  end

  function automatic void accept_packet(int length);
    int number;
    if (length != 16) begin
      fail("packet length", -1, 0, "16 words", $sformatf("%0d words", length));
      return;
    end
    if ($isunknown(packet[0]) || packet[0][28:24] >= N_CONTEXTS) begin
      fail("packet word 0 context number", -1, 0, $sformatf("0 to %0d", N_CONTEXTS - 1),
           $sformatf("word 0 %h", packet[0]));
      return;
    end
    number = int'(packet[0][28:24]);
    packet_marks[number].push_back(packet[0][15:0]);
    packet_lost[number].push_back(packet[1][0]);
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
      fail($sformatf("APB write to %h", address), -1, 0, "no error", "error");
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("APB read of %h", address), -1, 0, "no error", "error");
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
    fail("APB after reset", -1, 0, "port answers", "still in reset");
  endtask

  task automatic expect_mark_register(int mark, bit [15:0] expected);
    bit [31:0] value;
    reg_read(REG_MARK_COUNT, value);
    checks++;
    if (value !== 32'(expected))
      fail("MARK_COUNT register", -1, mark, $sformatf("%h", 32'(expected)), $sformatf("%h", value));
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
    fail("LANE_STATUS common alignment", -1, 0, "1F in [4:0]", $sformatf("%h", value));
  endtask

  // Force and release the count while no channel runs, so that no mark can
  // meet it. The released register keeps the value until the next mark.
  bit [15:0] preload_count;

  task automatic preload(bit [15:0] value);
    preload_count = value;
    force dut.u_time_mark.mark_count = preload_count;
    #1.0;
    release dut.u_time_mark.mark_count;
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    wait_port();
  endtask

  // --------------------------------------------------------------------------
  // Packets of one mark
  // --------------------------------------------------------------------------
  task automatic wait_packets(int mark);
    int missing;
    for (int k = 0; k < PACKET_WAIT / 50; k++) begin
      missing = 0;
      for (int c = 0; c < N_CONTEXTS; c++)
        if (packet_marks[c].size() < mark)
          missing++;
      if (missing == 0 && packet_words == 0)
        return;
      core_cycles(50);
    end
  endtask

  task automatic check_packets(int mark, bit [15:0] expected);
    for (int c = 0; c < N_CONTEXTS; c++) begin
      checks++;
      if (packet_marks[c].size() != mark) begin
        fail("packet count", c, mark, $sformatf("%0d packets", mark),
             $sformatf("%0d packets", packet_marks[c].size()));
        continue;
      end
      if (packet_marks[c][mark - 1] !== expected)
        fail("packet word 0 mark count", c, mark, $sformatf("%h", expected),
             $sformatf("%h", packet_marks[c][mark - 1]));
      if (packet_lost[c][mark - 1] !== 1'b0)
        fail("packet lost flag", c, mark, "0", $sformatf("%b", packet_lost[c][mark - 1]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Epoch words in the engine windows
  // --------------------------------------------------------------------------
  // Epochs alternate between the two banks, so once two epochs have closed
  // one bank holds this mark's count and the other the previous mark's.
  int last_bank [N_CONTEXTS];

  task automatic check_windows(int mark, bit [15:0] expected);
    bit [31:0] word [2];
    int        bank;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      checks++;
      for (int b = 0; b < 2; b++)
        reg_read(engine_window(c, b, EPOCH_WORD), word[b]);
      bank = -1;
      for (int b = 0; b < 2; b++)
        if (word[b][15:0] === expected)
          bank = b;
      if (bank < 0) begin
        fail("epoch word mark count in the engine window", c, mark, $sformatf("%h in one bank", expected),
             $sformatf("%h and %h", word[0][15:0], word[1][15:0]));
        last_bank[c] = -1;
        continue;
      end
      if (mark > 1 && last_bank[c] >= 0) begin
        if (bank == last_bank[c])
          fail("epoch bank", c, mark, $sformatf("bank %0d", 1 - last_bank[c]), $sformatf("bank %0d", bank));
        else if (word[1 - bank][15:0] !== expected - 16'd1)
          fail("previous epoch word mark count in the engine window", c, mark,
               $sformatf("%h", expected - 16'd1), $sformatf("%h", word[1 - bank][15:0]));
      end
      last_bank[c] = bank;
    end
  endtask

  // --------------------------------------------------------------------------
  // One phase: preload, start every context, marks one epoch apart
  // --------------------------------------------------------------------------
  task automatic run_phase(bit [15:0] preload_value);
    realtime   last_mark;
    bit [15:0] expected;

    for (int c = 0; c < N_CONTEXTS; c++) begin
      packet_marks[c].delete();
      packet_lost[c].delete();
      last_bank[c] = -1;
    end

    reg_write(REG_ALIGN_PERIOD, 32'(PERIOD_WORDS));
    wait_alignment();

    expect_mark_register(0, 16'h0000);
    preload(preload_value);
    expect_mark_register(0, preload_value);

    for (int c = 0; c < N_CONTEXTS; c++)
      reg_write(ctx_reg(c, CTX_CTRL), 32'h3);
    core_cycles(4 * PERIOD_WORDS + 400);

    for (int mark = 1; mark <= PHASE_MARKS; mark++) begin
      if (mark > 1)
        core_cycles(EPOCH_CYCLES - int'(($realtime - last_mark) / CORE_PERIOD));
      last_mark = $realtime;
      send_mark();
      expected = preload_value + 16'(mark);

      wait_packets(mark);
      check_packets(mark, expected);
      expect_mark_register(mark, expected);
      check_windows(mark, expected);
      $display("%0.1f ns: phase %0d mark %0d: mark count %h checked in %0d contexts", $realtime, phase, mark,
               expected, N_CONTEXTS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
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

    // The core reset between phases stops the channels and clears the count
    for (phase = 0; phase < N_PHASES; phase++) begin
      if (phase > 0)
        core_reset();
      run_phase(PRELOAD[phase]);
    end

    if (failures == 0 && checks > 0) begin
      $display("mark_preload: PASS (%0d checks)", checks);
      $finish;
    end
    $fatal(1, "mark_preload: FAIL %0d of %0d checks", failures, checks);
  end

  // watchdog
  initial begin
    #3.0e6;
    $fatal(1, "mark_preload: FAIL watchdog at %0.0f ns", $realtime);
  end

endmodule
