// ============================================================================
// penobscot_sqm_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps
module penobscot_sqm_tb;

  import sqm_model_pkg::*;
  import sqm_tb_pkg::*;
  import sqm_tb_scoreboard::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_ALIGN_WORD   = 16'h0004;
  localparam bit [15:0] REG_ALIGN_PERIOD = 16'h0008;
  localparam bit [15:0] REG_LANE_STATUS  = 16'h000C;
  localparam bit [15:0] REG_RESULT_CTRL  = 16'h0010;
  localparam bit [15:0] REG_LOST_EPOCHS  = 16'h0014;
  localparam bit [15:0] REG_MARK_COUNT   = 16'h0018;

  localparam bit [15:0] CTX_CTRL         = 16'h00;
  localparam bit [15:0] CTX_PRN          = 16'h04;
  localparam bit [15:0] CTX_L1_FREQ      = 16'h08;
  localparam bit [15:0] CTX_L2_FREQ      = 16'h0C;
  localparam bit [15:0] CTX_CODE_FREQ    = 16'h10;
  localparam bit [15:0] CTX_CODE_PHASE   = 16'h14;
  localparam bit [15:0] CTX_W_CHIPS      = 16'h18;
  localparam bit [15:0] CTX_L2_TAP       = 16'h1C;
  localparam bit [15:0] CTX_STATUS       = 16'h20;

  localparam bit [31:0] ID_VALUE         = {24'h53514D, 8'(sqm_pkg::N_ENGINES)};
  localparam bit [31:0] RESULT_CTRL_INIT = 32'h009A8408;

  // minimum reset lengths
  localparam realtime CORE_RESET_NS = 160.0;
  localparam realtime LANE_RESET_NS = 160.0;
  localparam realtime APB_RESET_NS  = 80.0;

  // Epochs are 10,100 cycles (99 us), above the 10,000 that the marks need
  localparam int EPOCH_CYCLES = 10100;

  function automatic bit [15:0] ctx_reg(int c, bit [15:0] offset);
    return 16'h1000 + 16'(c) * 16'h40 + offset;
  endfunction

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  logic        core_clk;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_clk;
  logic [7:0]  lane_data [4];
  logic        time_mark;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [31:0] res_data;
  logic        scan_mode;
  logic        scan_en;
  logic [20:0] scan_out;
  bit          clocks_on;

  sqm_tb_apb apb (
    .clk   (apb_clk),
    .rst_n (apb_rst_n)
  );

  sqm_tb_lane #(.LANE(0)) u_lane0 (.lane_clk(lane_clk[0]), .lane_data(lane_data[0]));
  sqm_tb_lane #(.LANE(1)) u_lane1 (.lane_clk(lane_clk[1]), .lane_data(lane_data[1]));
  sqm_tb_lane #(.LANE(2)) u_lane2 (.lane_clk(lane_clk[2]), .lane_data(lane_data[2]));
  sqm_tb_lane #(.LANE(3)) u_lane3 (.lane_clk(lane_clk[3]), .lane_data(lane_data[3]));

  sqm_tb_results u_results (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data)
  );

  penobscot_sqm dut (
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb.psel),
    .apb_penable (apb.penable),
    .apb_pwrite  (apb.pwrite),
    .apb_paddr   (apb.paddr),
    .apb_pwdata  (apb.pwdata),
    .apb_prdata  (apb.prdata),
    .apb_pready  (apb.pready),
    .apb_pslverr (apb.pslverr),
    .time_mark   (time_mark),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (21'b0),
    .scan_out    (scan_out)
  );

  realtime apb_phase;

  // Each half period is rounded to the 1 ps time step, so the core clock
  // slips against the lanes by about 1 ps per cycle, a slow wander that most
  // runs keep. With exact_clock set, edges are placed from the start time
  // instead and the lanes stay at a fixed phase of four core cycles per word.
  bit exact_clock = 1'b0;

  initial begin
    realtime origin;
    longint  edges;
    core_clk = 1'b0;
    wait (clocks_on);
    origin = $realtime;
    edges  = 0;
    forever begin
      edges++;
      if (exact_clock)
        #(origin + real'(edges) * core_period / 2.0 - $realtime);
      else
        #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    wait (clocks_on);
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string            test_name;
  int               seed;
  int               period_words;
  sqm_signal_source source;
  realtime          watchdog_ns;
  int               marks_sent;
  realtime          last_mark;
  sqm_status_counts status_counts;

  // satellites of the signal source, one per context
  int               sat_prn  [N_CONTEXTS];
  bit [31:0]        sat_l1   [N_CONTEXTS];
  bit [31:0]        sat_l2   [N_CONTEXTS];
  bit [31:0]        sat_code [N_CONTEXTS];

  // ==========================================================================
  // Basic steps
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  function automatic string status_name(apb_status_t status);
    case (status)
      APB_OK:      return "OK";
      APB_ERROR:   return "PSLVERR";
      APB_ABORTED: return "aborted";
      default:     return "timeout";
    endcase
  endfunction

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    logic [31:0] read_data;
    apb_status_t status;
    apb.transfer(1'b1, address, data, read_data, status);
    if (status != APB_OK)
      fail($sformatf("write %h to %h ended %s", data, address, status_name(status)));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    logic [31:0] read_data;
    apb_status_t status;
    apb.transfer(1'b0, address, 32'h0, read_data, status);
    data = read_data;
    if (status != APB_OK)
      fail($sformatf("read of %h ended %s", address, status_name(status)));
  endtask

  task automatic reg_check(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // An access that must end with PSLVERR and no effect
  task automatic reg_error(bit write, bit [15:0] address, bit [31:0] data, string what);
    logic [31:0] read_data;
    apb_status_t status;
    apb.transfer(write, address, data, read_data, status);
    if (status != APB_ERROR)
      fail($sformatf("%s at %h ended %s, expected PSLVERR", what, address, status_name(status)));
    else if (!write && read_data != 0)
      fail($sformatf("%s at %h returned %h with PSLVERR, expected 0", what, address, read_data));
  endtask

  // Retry until both sides of the bridge are out of reset
  task automatic wait_bridge(int limit_cycles, string what);
    logic [31:0] read_data;
    apb_status_t status;
    realtime                 started;
    started = $realtime;
    forever begin
      apb.transfer(1'b0, REG_ID, 32'h0, read_data, status);
      if (status == APB_OK) begin
        if (read_data != ID_VALUE)
          fail($sformatf("%s: ID reads %h", what, read_data));
        break;
      end
      if (status == APB_ERROR && read_data != 0)
        fail($sformatf("%s: error read returned %h", what, read_data));
      if ($realtime - started > real'(limit_cycles) * apb_period) begin
        fail($sformatf("%s: APB still ends with %s after %0d cycles", what, status_name(status), limit_cycles));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic all_resets(realtime length);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    lane_rst_n = 4'b0000;
    flush_packets();
    board.core_reset();
    status_counts.clear();
    marks_sent = 0;
    #(length);
    core_rst_n = 1'b1;
    #(real'(rng.range(0, 3000)) / 1000.0);
    apb_rst_n  = 1'b1;
    #(real'(rng.range(0, 3000)) / 1000.0);
    lane_rst_n = 4'b1111;
  endtask

  task automatic pulse_core_reset(realtime length);
    core_rst_n = 1'b0;
    flush_packets();
    board.core_reset();
    status_counts.clear();
    marks_sent = 0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(realtime length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_lane_reset(int lane, realtime length);
    lane_rst_n[lane] = 1'b0;
    board.lane_invalid(lane, $realtime);
    #(length);
    lane_rst_n[lane] = 1'b1;
  endtask

  // ==========================================================================
  // Lanes and alignment
  // ==========================================================================
  // Skew in words is offset[max] - offset[min]; the phases are chosen close
  // together so that the skew in time stays just under that many words.
  task automatic set_skews(int skew [4]);
    foreach (skew[lane])
      stream.offset[lane] = 24 + skew[lane];
  endtask

  function automatic int skew_words();
    int lo;
    int hi;
    lo = stream.offset[0];
    hi = stream.offset[0];
    foreach (stream.offset[lane]) begin
      if (stream.offset[lane] < lo)
        lo = stream.offset[lane];
      if (stream.offset[lane] > hi)
        hi = stream.offset[lane];
    end
    return hi - lo;
  endfunction

  // Lock from a restart of the alignment at time since
  task automatic wait_lock(realtime since, string what, output realtime lock_time, input real periods = 3.0);
    bit [31:0] value;
    realtime   limit;
    limit = (periods * real'(period_words) + real'(skew_words()) + 8.0) * lane_period;
    forever begin
      reg_read(REG_LANE_STATUS, value);
      if (value[4] && value[3:0] == 4'hF)
        break;
      if ($realtime - since > limit + 2000.0) begin
        fail($sformatf("%s: no common alignment %0.0f ns after the restart (LANE_STATUS %h)",
                       what, $realtime - since, value));
        break;
      end
    end
    lock_time = $realtime - since;
    if (lock_time > limit)
      fail($sformatf("%s: alignment took %0.0f ns, more than %0.0f periods plus the skew (%0.0f ns)",
                     what, lock_time, periods, limit));
    note($sformatf("%s: aligned after %0.0f ns (%0.0f core cycles) with a skew of %0d words",
                   what, lock_time, lock_time / core_period, skew_words()));
  endtask

  task automatic bring_up(int period, int max_skew);
    int      skew [4];
    realtime lock_time;
    realtime released;

    foreach (skew[lane])
      skew[lane] = rng.range(0, max_skew);
    set_skews(skew);
    all_resets(200.0);
    released = $realtime;
    wait_bridge(50, "bring-up");
    if (period != 256) begin
      reg_write(REG_ALIGN_PERIOD, 32'(period));
      status_counts.restart();
      released = $realtime;
    end
    wait_lock(released, "bring-up", lock_time);
  endtask

  // ==========================================================================
  // Signal source and channels
  // ==========================================================================
  // Doppler of at least 800 Hz keeps L1_CARR_FREQ above 2^16
  task automatic make_satellites(int count);
    int  used [int];
    real doppler;
    real rate;
    rate   = 51.15e6;
    source = new(seed + 11);
    source.set_units(4);
    for (int c = 0; c < count; c++) begin
      int prn;
      do
        prn = rng.range(1, 37);
      while (used.exists(prn));
      used[prn] = 1;
      doppler = real'(rng.range(800, 4500)) * (rng.chance(50) ? 1.0 : -1.0);
      sat_prn[c]  = prn;
      sat_l1[c]   = 32'(longint'(doppler / rate * 4294967296.0));
      sat_l2[c]   = 32'(longint'(doppler * 60.0 / 77.0 / rate * 4294967296.0));
      sat_code[c] = 32'h33333333 + 32'(longint'(doppler / 154.0 / rate * 4294967296.0));
      source.add_satellite(prn, sat_l1[c], sat_l2[c], sat_code[c], 2, 20, 6, 64'h7FFFFFFFFFFFFFFF, 5);
    end
  endtask

  task automatic program_channel(int c, int w_chips);
    reg_write(ctx_reg(c, CTX_PRN), 32'(sat_prn[c]));
    reg_write(ctx_reg(c, CTX_L1_FREQ), sat_l1[c]);
    reg_write(ctx_reg(c, CTX_L2_FREQ), sat_l2[c]);
    reg_write(ctx_reg(c, CTX_CODE_FREQ), sat_code[c]);
    if (w_chips != 20)
      reg_write(ctx_reg(c, CTX_W_CHIPS), 32'(w_chips));
    board.configure(c, sat_prn[c], sat_l1[c], sat_l2[c], sat_code[c], w_chips, 5, 1);
  endtask

  task automatic check_channel_regs(int c, int w_chips);
    reg_check(ctx_reg(c, CTX_PRN), 32'(sat_prn[c]), 32'h3F, $sformatf("context %0d PRN", c));
    reg_check(ctx_reg(c, CTX_L1_FREQ), sat_l1[c], 32'hFFFFFFFF, $sformatf("context %0d L1_CARR_FREQ", c));
    reg_check(ctx_reg(c, CTX_L2_FREQ), sat_l2[c], 32'hFFFFFFFF, $sformatf("context %0d L2_CARR_FREQ", c));
    reg_check(ctx_reg(c, CTX_CODE_FREQ), sat_code[c], 32'hFFFFFFFF, $sformatf("context %0d CODE_FREQ", c));
    reg_check(ctx_reg(c, CTX_W_CHIPS), 32'(w_chips), 32'h1F, $sformatf("context %0d W_CHIPS", c));
    reg_check(ctx_reg(c, CTX_L2_TAP), 32'h105, 32'h71F, $sformatf("context %0d L2_TAP", c));
    reg_check(ctx_reg(c, CTX_CODE_PHASE), 32'h0, 32'hFFFFFFFF, $sformatf("context %0d CODE_PHASE", c));
  endtask

  // The write goes well inside a period, clear of both period starts by
  // more than the error of the latency estimate, so that the channel's
  // sample 0 is the next period start whatever the buffer latency is.
  task automatic start_channel(int c);
    longint g;
    longint start_word;
    longint done_word;
    realtime setup;
    int      lo;
    int      hi;
    lo = (period_words / 8 > 16) ? period_words / 8 : 16;
    hi = (period_words * 5 / 8 < period_words - 24) ? period_words * 5 / 8 : period_words - 24;
    forever begin
      g = board.global_sample_at($realtime) / 2;
      if (g >= 0 && g % period_words >= lo && g % period_words <= hi)
        break;
      #(lane_period);
    end
    start_word = (g / period_words + 1) * period_words;
    if (stream.words.size() <= start_word)
      source.restart_satellite(c, 2 * start_word);
    else
      note($sformatf("context %0d: signal source already past word %0d", c, start_word));
    setup = $realtime;
    reg_write(ctx_reg(c, CTX_CTRL), 32'h3);
    done_word = board.global_sample_at(apb.done_time) / 2;
    if (done_word > start_word - 12)
      fail($sformatf("context %0d: start write ended at word %0d, too close to the period start %0d",
                     c, done_word, start_word));
    board.start(c, start_word, setup);
  endtask

  task automatic write_result_ctrl(bit [31:0] value);
    realtime setup;
    setup = $realtime;
    reg_write(REG_RESULT_CTRL, value);
    board.result_ctrl(value, setup, apb.done_time);
  endtask

  task automatic send_mark(int width);
    @(posedge core_clk);
    #2.0;
    time_mark = 1'b1;
    last_mark = $realtime;
    board.mark($realtime);
    marks_sent++;
    repeat (width) @(posedge core_clk);
    #2.0;
    time_mark = 1'b0;
  endtask

  // Packets go to the scoreboard as they arrive
  function automatic void flush_packets();
    while (packets.size() > 0) begin
      packet_t packet;
      packet = packets.pop_front();
      board.check_packet(packet);
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      while (packets.size() > 0) begin
        packet_t packet;
        packet = packets.pop_front();
        board.check_packet(packet);
      end
    end
  end

  // Wait until every mark older than a close and a program has its packet
  task automatic drain_packets(realtime limit_ns);
    realtime started;
    started = $realtime;
    while ($realtime - started < limit_ns) begin
      core_cycles(200);
      if (board.missing_packets($realtime - 40000.0, 1'b0) == 0 && packets.size() == 0 &&
          board.missing_packets($realtime, 1'b0) == 0)
        break;
    end
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================
  task automatic finish_run();
    $display("packets received %0d, checked %0d, failed %0d, cut by resets %0d",
             packets_seen, board.packets_checked, board.packets_failed, packets_dropped);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    #1.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Every satellite at full rate for eight epochs of 99 us
  task automatic run_workload();
    int      lost;
    real     rate;
    bit [31:0] value;

    period_words = 256;
    make_satellites(N_CONTEXTS);
    stream = new(period_words, source);
    bring_up(period_words, 12);
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_check(REG_RESULT_CTRL, RESULT_CTRL_INIT, 32'hFFFFFFFF, "RESULT_CTRL");

    for (int c = 0; c < N_CONTEXTS; c++)
      program_channel(c, 20);
    check_channel_regs(0, 20);
    check_channel_regs(N_CONTEXTS - 1, 20);
    for (int c = 0; c < N_CONTEXTS; c++)
      start_channel(c);
    core_cycles(4 * period_words + 64);
    for (int c = 0; c < N_CONTEXTS; c += 7)
      reg_check(ctx_reg(c, CTX_CTRL), 32'h5, 32'h7, $sformatf("context %0d CTRL", c));

    // eight epochs, the first from the channel starts
    epochs(8, board.channel[0].start_time, EPOCH_CYCLES);
    drain_packets(real'(EPOCH_CYCLES) * core_period);

    lost = board.missing_packets($realtime, 1'b1);
    rate = board.lowest_rate();
    $display("FIGURE channel_msps %0.3f", rate);
    $display("FIGURE lost_results %0d", lost);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (lost != 0)
      fail($sformatf("%0d result packets did not come", lost));
    if (rate < 51.1)
      fail($sformatf("lowest channel rate %0.3f Msps is below 51.1", rate));
    foreach (board.channel[c])
      if (board.channel[c].packets < 8)
        fail($sformatf("context %0d gave %0d packets for 8 marks", c, board.channel[c].packets));

    reg_check(REG_LOST_EPOCHS, 0, 32'hFFFFFFFF, "LOST_EPOCHS");
    reg_check(REG_MARK_COUNT, 32'(marks_sent), 32'hFFFF, "MARK_COUNT");
    reg_read(REG_LANE_STATUS, value);
    if (value[4:0] != 5'h1F || value[23:16] != 0)
      fail($sformatf("LANE_STATUS %h after a clean workload", value));
    for (int c = 0; c < N_CONTEXTS; c++)
      reg_check(ctx_reg(c, CTX_STATUS), 0, 32'hFFFFFFFF, $sformatf("context %0d STATUS", c));
  endtask

  // ==========================================================================
  // Shared steps of the runs
  // ==========================================================================
  task automatic start_all(int count, int w_chips);
    for (int c = 0; c < count; c++)
      program_channel(c, w_chips);
    for (int c = 0; c < count; c++)
      start_channel(c);
  endtask

  // Marks one epoch apart. The first comes first_cycles after since, and
  // never less than an epoch after the previous mark; only the first epoch
  // after a core reset may be shorter than the mark spacing.
  task automatic epochs(int count, realtime since, int first_cycles);
    int lead;
    lead = first_cycles - int'(($realtime - since) / core_period);
    if (marks_sent > 0 && EPOCH_CYCLES - int'(($realtime - last_mark) / core_period) > lead)
      lead = EPOCH_CYCLES - int'(($realtime - last_mark) / core_period);
    core_cycles((lead < 200) ? 200 : lead);
    for (int m = 0; m < count; m++) begin
      send_mark(1 + (m % 3));
      if (m < count - 1)
        core_cycles(EPOCH_CYCLES - 1 - (m % 3));
    end
  endtask

  task automatic expect_all_packets(string what);
    int lost;
    drain_packets(real'(EPOCH_CYCLES) * core_period);
    lost = board.missing_packets($realtime, 1'b1);
    if (lost != 0)
      fail($sformatf("%s: %0d result packets did not come", what, lost));
  endtask

  task automatic read_lane_status(output bit [31:0] value);
    reg_read(REG_LANE_STATUS, value);
  endtask

  // Restart and misalignment counts of LANE_STATUS against the model
  function automatic void compare_lane_counts(bit [31:0] value, string what);
    bit [15:0] expected;
    expected = status_counts.lane_counts();
    if (value[23:8] != expected)
      fail($sformatf("%s: LANE_STATUS counts %0d misalignments and %0d restarts, expected %0d and %0d (LANE_STATUS %h)",
                     what, value[23:16], value[15:8], expected[15:8], expected[7:0], value));
  endfunction

  task automatic check_lane_counts(string what);
    bit [31:0] value;
    reg_read(REG_LANE_STATUS, value);
    compare_lane_counts(value, what);
  endtask

  // Every register at its reset value
  task automatic check_reset_values(string what);
    bit [31:0] value;
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, {what, ": ID"});
    reg_check(REG_ALIGN_WORD, 32'hB5, 32'hFF, {what, ": ALIGN_WORD"});
    reg_check(REG_ALIGN_PERIOD, 32'h100, 32'h3FF, {what, ": ALIGN_PERIOD"});
    reg_check(REG_RESULT_CTRL, RESULT_CTRL_INIT, 32'hFFFF_FF1F, {what, ": RESULT_CTRL"});
    reg_check(REG_LOST_EPOCHS, 0, 32'hFFFFFFFF, {what, ": LOST_EPOCHS"});
    reg_check(REG_MARK_COUNT, 0, 32'hFFFF, {what, ": MARK_COUNT"});
    reg_read(REG_LANE_STATUS, value);
    if (value[23:8] != 0)
      fail($sformatf("%s: LANE_STATUS %h, counters not cleared", what, value));
    for (int c = 0; c < N_CONTEXTS; c += N_CONTEXTS - 1) begin
      reg_check(ctx_reg(c, CTX_CTRL), 0, 32'h7, $sformatf("%s: context %0d CTRL", what, c));
      reg_check(ctx_reg(c, CTX_PRN), 1, 32'h3F, $sformatf("%s: context %0d PRN", what, c));
      reg_check(ctx_reg(c, CTX_L1_FREQ), 0, 32'hFFFFFFFF, $sformatf("%s: context %0d L1_CARR_FREQ", what, c));
      reg_check(ctx_reg(c, CTX_L2_FREQ), 0, 32'hFFFFFFFF, $sformatf("%s: context %0d L2_CARR_FREQ", what, c));
      reg_check(ctx_reg(c, CTX_CODE_FREQ), 32'h33333333, 32'hFFFFFFFF, $sformatf("%s: context %0d CODE_FREQ", what, c));
      reg_check(ctx_reg(c, CTX_W_CHIPS), 20, 32'h1F, $sformatf("%s: context %0d W_CHIPS", what, c));
      reg_check(ctx_reg(c, CTX_L2_TAP), 32'h105, 32'h71F, $sformatf("%s: context %0d L2_TAP", what, c));
      reg_check(ctx_reg(c, CTX_STATUS), 0, 32'hFFFFFFFF, $sformatf("%s: context %0d STATUS", what, c));
    end
  endtask

  // Lanes sit within 3 ns of each other, with 1 ns of wander, so that a
  // skew of 20 words stays just under 782 ns.
  task automatic spread_lanes();
    realtime base;
    base = real'(rng.range(5000, 30000)) / 1000.0;
    foreach (lane_phase[lane]) begin
      lane_phase[lane]  = base + real'(rng.range(0, 3000)) / 1000.0;
      lane_wander[lane] = 1.0;
    end
  endtask

  // ==========================================================================
  // Run: align (alignment value as data, skews to the window's edge)
  // ==========================================================================
  task automatic run_align();
    int      skew [4];
    int      early;
    int      late;
    realtime lock_time;
    realtime released;
    int      used [4];

    period_words = 256;
    make_satellites(4);
    stream = new(period_words, source);
    stream.inject_percent = 3;
    spread_lanes();
    used = '{0, N_CONTEXTS / 4 + 1, N_CONTEXTS / 2, N_CONTEXTS - 1};

    for (int pass = 0; pass < 4; pass++) begin
      // Pass 3 makes lane 2 the earliest lane, so that its buffer fills to the window's edge
      if (pass == 3) begin
        realtime highest;
        int      top;
        top = 0;
        foreach (lane_phase[lane])
          if (lane_phase[lane] > lane_phase[top])
            top = lane;
        highest         = lane_phase[top];
        lane_phase[top] = lane_phase[2];
        lane_phase[2]   = highest;
      end

      // the earliest lane needs the largest phase for the skew to stay within 20 words
      early = 0;
      late  = 0;
      foreach (lane_phase[lane]) begin
        if (lane_phase[lane] > lane_phase[early])
          early = lane;
        if (lane_phase[lane] < lane_phase[late])
          late = lane;
      end
      foreach (skew[lane])
        skew[lane] = rng.range(0, 19);
      if (pass != 1) begin
        skew[early] = 20;
        skew[late]  = 0;
      end
      stream.inject_percent = (pass == 2) ? 8 : 3;
      core_rst_n = 1'b0;
      apb_rst_n  = 1'b0;
      lane_rst_n = 4'b0000;
      flush_packets();
      board.core_reset();
      marks_sent = 0;
      #(200.0);
      set_skews(skew);
      core_rst_n = 1'b1;
      apb_rst_n  = 1'b1;
      lane_rst_n = 4'b1111;
      released   = $realtime;
      wait_bridge(50, "align");
      wait_lock(released, $sformatf("align pass %0d", pass), lock_time);

      // pairing, through exact packets of four channels on four engines
      for (int k = 0; k < 4; k++) begin
        sat_prn[used[k]]  = sat_prn[k];
        sat_l1[used[k]]   = sat_l1[k];
        sat_l2[used[k]]   = sat_l2[k];
        sat_code[used[k]] = sat_code[k];
        program_channel(used[k], 20);
      end
      foreach (used[k])
        start_channel(used[k]);
      epochs(1, $realtime, 4000);
      expect_all_packets($sformatf("align pass %0d", pass));
      foreach (used[k])
        if (board.channel[used[k]].packets == 0)
          fail($sformatf("align pass %0d: no packet from context %0d", pass, used[k]));
    end
  endtask

  // ==========================================================================
  // Run: slip (a lane moves, within and beyond the window)
  // ==========================================================================
  task automatic watch_lanes(realtime length, output bit common_fell, output bit [3:0] lanes_fell,
                             output bit [31:0] last);
    bit [31:0] value;
    realtime   started;
    started     = $realtime;
    common_fell = 1'b0;
    lanes_fell  = '0;
    while ($realtime - started < length) begin
      read_lane_status(value);
      if (!value[4])
        common_fell = 1'b1;
      lanes_fell |= ~value[3:0];
    end
    last = value;
  endtask

  // Lanes move together, one word later three times and then three words
  // earlier. A later lane rejoins at the next word 0, while an earlier one
  // has skipped its alignment word and rejoins a period after that. Move 63
  // leaves lane 3 in place, so that move 64 brings the count to 255 without
  // passing it, and move 65 must leave it there.
  task automatic misalign_burst(int moves);
    int        steps [4];
    int        lanes;
    bit [31:0] value;
    bit        fell;
    realtime   moved;
    realtime   limit;

    steps = '{-1, -1, -1, 3};
    limit = 4.0 * real'(period_words) * lane_period;
    for (int move = 0; move < moves; move++) begin
      lanes = (move == 62) ? 3 : 4;
      for (int lane = 0; lane < lanes; lane++)
        stream.offset[lane] += steps[move % 4];
      moved = $realtime;
      fell  = 1'b0;
      forever begin
        read_lane_status(value);
        if (value[3:0] != 4'hF)
          fell = 1'b1;
        else if (fell && value[4])
          break;
        if ($realtime - moved > limit) begin
          fail($sformatf("misalignment move %0d: lanes did not fall and rejoin within %0.0f ns (LANE_STATUS %h)",
                         move + 1, limit, value));
          return;
        end
      end
      status_counts.misalign(lanes);
      compare_lane_counts(value, $sformatf("misalignment move %0d", move + 1));
    end
  endtask

  task automatic run_slip();
    int        skew [4];
    int        latest;
    bit        common_fell;
    bit [3:0]  lanes_fell;
    bit [31:0] earlier_status;
    bit [31:0] later_status;
    realtime   lock_time;
    realtime   restored;
    realtime   period_ns;
    bit [31:0] words [16];

    period_words = 64;
    period_ns    = real'(period_words) * lane_period;
    make_satellites(2);
    stream = new(period_words, source);

    // misalignment count past its top on lanes that share a phase, then
    // cleared by the core reset alone
    bring_up(period_words, 6);
    check_lane_counts("slip: after bring-up");
    misalign_burst(65);
    pulse_core_reset(CORE_RESET_NS);
    wait_bridge(50, "slip: core reset");
    check_lane_counts("slip: after the core reset");

    spread_lanes();
    bring_up(period_words, 6);
    start_all(2, 20);
    core_cycles(3000);

    // Latest lane moves 2 words later. The start margin of 4 words keeps
    // its alignment word ahead of word 0, so it rejoins alone.
    latest = 0;
    foreach (stream.offset[lane])
      if (stream.offset[lane] < stream.offset[latest])
        latest = lane;
    read_lane_status(earlier_status);
    board.disturb();
    stream.offset[latest] -= 2;
    watch_lanes(5.0 * period_ns, common_fell, lanes_fell, later_status);
    if (!lanes_fell[latest])
      fail($sformatf("slip: lane %0d moved 2 words later and was never marked misaligned", latest));
    if (common_fell || later_status[15:8] != earlier_status[15:8])
      fail($sformatf("slip: common alignment restarted when the latest lane moved 2 words later (LANE_STATUS %h, before %h)",
                     later_status, earlier_status));
    if (later_status[3:0] != 4'hF)
      fail($sformatf("slip: lane %0d did not rejoin after moving 2 words later (LANE_STATUS %h)", latest, later_status));
    status_counts.misalign(1);
    compare_lane_counts(later_status, "slip: lane moved 2 words later");

    // latest lane moves 3 words earlier, inside the start margin
    read_lane_status(earlier_status);
    stream.offset[latest] += 3;
    watch_lanes(5.0 * period_ns, common_fell, lanes_fell, later_status);
    if (!lanes_fell[latest])
      fail($sformatf("slip: lane %0d moved 3 words and was never marked misaligned", latest));
    if (common_fell)
      fail("slip: common alignment dropped for a move inside the start margin");
    if (later_status[3:0] != 4'hF)
      fail($sformatf("slip: lane %0d did not rejoin after moving 3 words (LANE_STATUS %h)", latest, later_status));
    if (later_status[23:16] == earlier_status[23:16])
      fail("slip: misalignment count did not increment");
    if (later_status[15:8] != earlier_status[15:8])
      fail("slip: common alignment restarted for a move inside the start margin");

    // one lane moves 25 words later, beyond the window
    read_lane_status(earlier_status);
    stream.offset[(latest + 1) % 4] -= 25;
    watch_lanes(8.0 * period_ns, common_fell, lanes_fell, later_status);
    if (later_status[23:16] == earlier_status[23:16])
      fail("slip: misalignment count did not increment for a move beyond the window");
    if (later_status[15:8] == earlier_status[15:8])
      fail("slip: common alignment never restarted with a skew beyond the window");
    if (later_status[4])
      fail($sformatf("slip: common alignment running with a skew of %0d words (LANE_STATUS %h)",
                     skew_words(), later_status));

    // back inside the window
    stream.offset[(latest + 1) % 4] += 25 - 2;
    restored = $realtime;
    // The search under way when the lane moves back may have to run out
    // first, so one more period is allowed than after a reset.
    wait_lock(restored, "slip recovery", lock_time, 4.0);
    send_mark(1);
    core_cycles(3000);

    // packets of the disturbed epoch: flags only
    drain_packets(20000.0);
    foreach (board.loose[i]) begin
      words = board.loose[i].words;
      if (!words[1][1] || !words[1][2])
        fail($sformatf("slip: packet of context %0d after a lane restart is not flagged incomplete in both bands (word 1 %h)",
                       words[0][28:24], words[1]));
    end
    if (board.loose.size() < 2)
      fail($sformatf("slip: %0d packets for the disturbed epoch, expected 2", board.loose.size()));

    // restart both channels and check them exactly
    for (int c = 0; c < 2; c++) begin
      reg_write(ctx_reg(c, CTX_CTRL), 32'h0);
      start_channel(c);
    end
    epochs(1, $realtime, 4000);
    expect_all_packets("slip");
  endtask

  // ==========================================================================
  // Unused offsets of a context page
  // ==========================================================================
  // Both directions must end with PSLVERR. The writes carry all ones, which
  // differs from the reset value in every field of the page, so a write that
  // lands on a register of the page shows in the readback.
  task automatic check_unused_offsets(int c);
    bit [15:0] offsets [3] = '{16'h24, 16'h30, 16'h3C};
    string     page;

    page = $sformatf("context %0d", c);
    foreach (offsets[k]) begin
      reg_error(1'b0, ctx_reg(c, offsets[k]), 0, {"read of an unused offset of ", page});
      reg_error(1'b1, ctx_reg(c, offsets[k]), 32'hFFFF_FFFF, {"write to an unused offset of ", page});
    end

    reg_check(ctx_reg(c, CTX_CTRL), 0, 32'h7, {page, " CTRL after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_PRN), 1, 32'h3F, {page, " PRN after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_L1_FREQ), 0, 32'hFFFFFFFF, {page, " L1_CARR_FREQ after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_L2_FREQ), 0, 32'hFFFFFFFF, {page, " L2_CARR_FREQ after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_CODE_FREQ), 32'h33333333, 32'hFFFFFFFF, {page, " CODE_FREQ after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_CODE_PHASE), 0, 32'hFFFFFFFF, {page, " CODE_PHASE after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_W_CHIPS), 20, 32'h1F, {page, " W_CHIPS after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_L2_TAP), 32'h105, 32'h71F, {page, " L2_TAP after unused-offset writes"});
    reg_check(ctx_reg(c, CTX_STATUS), 0, 32'hFFFFFFFF, {page, " STATUS after unused-offset writes"});
  endtask

  // ==========================================================================
  // Run: bridge (each reset alone in every phase of a transfer)
  // ==========================================================================
  task automatic run_bridge();
    logic [31:0] read_data;
    apb_status_t status;
    bit [31:0]   value;
    bit [31:0]   result_ctrl;
    bit [31:0]   discarded;
    bit [31:0]   discarded_after;
    int          prn;
    int          new_prn;
    realtime     reset_at;
    realtime     ended;
    bit          write;
    bit          counting;
    apb_status_t interrupted;
    int          outcomes [4] = '{0, 0, 0, 0};

    period_words = 64;
    make_satellites(1);
    stream = new(period_words, source);
    bring_up(period_words, 8);

    // map and access rules
    reg_error(1'b0, 16'h0040, 0, "read of an unmapped global offset");
    reg_error(1'b0, 16'h2000, 0, "read between pages");
    reg_error(1'b0, ctx_reg(N_CONTEXTS, CTX_CTRL), 0, "read past the last context");
    reg_error(1'b0, 16'h4000 + 16'(sqm_pkg::N_ENGINES) * 16'h400, 0, "read past the last engine window");
    reg_error(1'b0, 16'h8800, 0, "read past the state window");
    reg_error(1'b1, REG_ID, 32'h12345678, "write to ID");
    reg_error(1'b1, REG_LANE_STATUS, 32'h0, "write to LANE_STATUS");
    reg_error(1'b1, ctx_reg(4, CTX_STATUS), 32'hFFFF, "write to STATUS");
    reg_error(1'b1, 16'h4000, 32'h1, "write to an engine window");
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write attempt");
    reg_write(ctx_reg(4, CTX_CODE_PHASE), 32'h1234);
    reg_check(ctx_reg(4, CTX_CODE_PHASE), 0, 32'hFFFFFFFF, "CODE_PHASE read");

    // unused context offsets, in a low, a middle and the last context
    check_unused_offsets(0);
    check_unused_offsets(5);
    check_unused_offsets(N_CONTEXTS - 1);

    // a running channel counts CODE_PHASE writes as discarded intervals
    program_channel(0, 20);
    start_channel(0);
    board.disturb();
    core_cycles(4 * period_words * 2);
    reg_read(ctx_reg(0, CTX_CTRL), value);
    counting = value[2];
    if (!counting)
      fail("bridge: context 0 is not running, so CODE_PHASE writes cannot be counted");
    result_ctrl = 32'h0042_A309;
    reg_write(REG_RESULT_CTRL, result_ctrl);
    prn = 9;
    reg_write(ctx_reg(3, CTX_PRN), 32'(prn));

    // apb_rst_n alone, over every phase of a transfer
    for (int step = 0; step < 28; step++) begin
      write    = step % 2;
      new_prn  = 10 + (step % 20);
      reg_read(ctx_reg(0, CTX_STATUS), discarded);
      reset_at = -20.0 + real'(step) * 13.3;
      fork
        begin
          if (write)
            apb.transfer(1'b1, ctx_reg(0, CTX_CODE_PHASE), 32'(rng.next()), read_data, status);
          else
            apb.transfer(1'b0, REG_ALIGN_PERIOD, 32'h0, read_data, status);
          ended = $realtime;
        end
        begin
          @(posedge apb_clk);
          #(1.0 + 20.0 + reset_at);
          pulse_apb_reset(APB_RESET_NS);
        end
      join
      interrupted = status;
      outcomes[status]++;
      if (status == APB_TIMEOUT || status == APB_ERROR)
        fail($sformatf("apb reset step %0d: interrupted transfer ended %s", step, status_name(status)));
      if (status == APB_OK && !write && read_data[9:0] != 10'(period_words))
        fail($sformatf("apb reset step %0d: interrupted read returned %h", step, read_data));

      // first cycle after the reset ends
      apb.transfer(1'b0, REG_RESULT_CTRL, 32'h0, read_data, status, 1'b1);
      if (status != APB_ERROR || read_data != 0)
        fail($sformatf("apb reset step %0d: access in the first cycle after release ended %s with %h",
                       step, status_name(status), read_data));
      wait_bridge(40, $sformatf("apb reset step %0d", step));
      reg_check(REG_RESULT_CTRL, result_ctrl, 32'hFFFF_FF1F, $sformatf("apb reset step %0d: first read", step));
      reg_read(ctx_reg(0, CTX_STATUS), discarded_after);
      if (counting && write && (discarded_after[15:0] - discarded[15:0] > 1 ||
                    (interrupted == APB_OK && discarded_after[15:0] == discarded[15:0])))
        fail($sformatf("apb reset step %0d: CODE_PHASE write that ended %s counted %0d discarded intervals",
                       step, status_name(interrupted), discarded_after[15:0] - discarded[15:0]));
      if (counting && !write && discarded_after[15:0] != discarded[15:0])
        fail($sformatf("apb reset step %0d: discarded intervals changed without a write", step));
      reg_write(ctx_reg(0, CTX_CODE_PHASE), 32'(rng.next()));
      reg_read(ctx_reg(0, CTX_STATUS), discarded);
      if (counting && discarded[15:0] != discarded_after[15:0] + 16'd1)
        fail($sformatf("apb reset step %0d: one CODE_PHASE write counted %0d discarded intervals",
                       step, discarded[15:0] - discarded_after[15:0]));
      reg_write(ctx_reg(3, CTX_PRN), 32'(new_prn));
      reg_check(ctx_reg(3, CTX_PRN), 32'(new_prn), 32'h3F, $sformatf("apb reset step %0d: PRN", step));
    end

    note($sformatf("apb reset: 28 phases, interrupted transfers %0d completed, %0d dropped",
                   outcomes[APB_OK], outcomes[APB_ABORTED]));
    outcomes = '{0, 0, 0, 0};

    // core_rst_n alone, over every phase of a transfer
    for (int step = 0; step < 28; step++) begin
      write    = step % 2;
      new_prn  = 10 + (step % 20);
      reg_write(REG_RESULT_CTRL, result_ctrl);
      reset_at = -20.0 + real'(step) * 13.3;
      fork
        begin
          if (write)
            apb.transfer(1'b1, ctx_reg(3, CTX_PRN), 32'(new_prn), read_data, status);
          else
            apb.transfer(1'b0, REG_RESULT_CTRL, 32'h0, read_data, status);
          ended = $realtime;
        end
        begin
          @(posedge apb_clk);
          #(1.0 + 20.0 + reset_at);
          reset_at = $realtime;
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      outcomes[status]++;
      if (status == APB_TIMEOUT || status == APB_ABORTED)
        fail($sformatf("core reset step %0d: interrupted transfer ended %s", step, status_name(status)));
      else if (status == APB_ERROR && read_data != 0)
        fail($sformatf("core reset step %0d: error read returned %h", step, read_data));
      else if (status == APB_OK && ended > reset_at + 4.0 * apb_period)
        fail($sformatf("core reset step %0d: transfer completed OK %0.1f ns after core_rst_n was asserted",
                       step, ended - reset_at));
      else if (status == APB_OK && !write && read_data != result_ctrl)
        fail($sformatf("core reset step %0d: interrupted read returned %h", step, read_data));
      if (ended > reset_at + 6.0 * apb_period && ended < reset_at + CORE_RESET_NS)
        fail($sformatf("core reset step %0d: transfer took %0.1f ns to end after core_rst_n",
                       step, ended - reset_at));

      apb.transfer(1'b0, REG_ID, 32'h0, read_data, status, 1'b1);
      if (status != APB_ERROR || read_data != 0)
        fail($sformatf("core reset step %0d: access in the first cycle after release ended %s with %h",
                       step, status_name(status), read_data));
      wait_bridge(40, $sformatf("core reset step %0d", step));
      reg_check(REG_RESULT_CTRL, RESULT_CTRL_INIT, 32'hFFFF_FF1F, $sformatf("core reset step %0d: first read", step));
      reg_check(ctx_reg(3, CTX_PRN), 1, 32'h3F, $sformatf("core reset step %0d: PRN after reset", step));
      reg_write(ctx_reg(3, CTX_PRN), 32'(new_prn + 1));
      reg_check(ctx_reg(3, CTX_PRN), 32'(new_prn + 1), 32'h3F, $sformatf("core reset step %0d: PRN", step));
    end
    note($sformatf("core reset: 28 phases, interrupted transfers %0d completed, %0d ended with PSLVERR",
                   outcomes[APB_OK], outcomes[APB_ERROR]));
  endtask

  // ==========================================================================
  // Run: stall (res_ready held low over epochs)
  // ==========================================================================
  task automatic run_stall();
    int        count;
    int        missing;
    int        total;
    bit [31:0] value;

    count        = 6;
    period_words = 64;
    make_satellites(count);
    stream = new(period_words, source);
    bring_up(period_words, 8);
    start_all(count, 20);

    // three epochs with the stream stopped, then two more to let every
    // satellite send a packet that reports the losses
    ready_mode = 2;
    epochs(3, $realtime, 3000);
    core_cycles(4000);
    ready_mode    = 1;
    ready_percent = 60;
    epochs(2, $realtime, EPOCH_CYCLES);
    for (int k = 0; k < EPOCH_CYCLES / 200; k++) begin
      bit done;
      core_cycles(200);
      done = 1'b1;
      for (int c = 0; c < count; c++)
        if (board.channel[c].previous_mark < marks_sent)
          done = 1'b0;
      if (done)
        break;
    end

    // every epoch either came whole or is counted as lost
    total = 0;
    for (int c = 0; c < count; c++) begin
      if (board.channel[c].previous_mark < marks_sent)
        fail($sformatf("stall: context %0d has no packet for the last mark", c));
      missing = marks_sent - board.channel[c].packets;
      total  += missing;
      status_counts.lose(c, missing);
      reg_read(ctx_reg(c, CTX_STATUS), value);
      if (value != status_counts.status(c))
        fail($sformatf("stall: context %0d STATUS counts %0d lost epochs and %0d discarded intervals, %0d packets are missing",
                       c, value[31:16], value[15:0], missing));
    end
    reg_check(REG_LOST_EPOCHS, status_counts.lost_epochs, 32'hFFFFFFFF, "stall: LOST_EPOCHS");
    if (total == 0)
      fail("stall: no epoch was lost while res_ready was held low");
    if (board.lost_flags == 0 && total != 0)
      fail("stall: no packet carried the lost flag");
    note($sformatf("stall: %0d epochs lost over %0d contexts, %0d packets flagged", total, count, board.lost_flags));

    settings_during_programs();
  endtask

  // ==========================================================================
  // RESULT_CTRL written while packets are computed
  // ==========================================================================
  // RESULT_SHIFT 20, 4 and 3 after the first mark, as in the failing case,
  // then three more values after the second, each with other gains and
  // scale. The stream takes every word after the first mark. After the
  // second it is held low for 1,500 cycles, so that some writes meet
  // programs waiting for room in the FIFO.
  localparam bit [31:0] SETTING_VALUES [6] = '{32'h83F2_2914, 32'h009A_8404, 32'h0123_6103,
                                               32'h83F2_2915, 32'h009A_7303, 32'h009A_8408};

  task automatic settings_during_programs();
    int spanning;
    int newer;
    spanning = board.spanning_packets;
    newer    = board.newer_settings;
    ready_mode = 0;
    for (int m = 0; m < 2; m++) begin
      int at [3];
      at[0] = rng.range(100, 600);
      at[1] = rng.range(at[0] + 200, 1300);
      at[2] = rng.range(at[1] + 200, 2000);
      epochs(1, $realtime, 200);
      if (m == 1)
        ready_mode = 2;
      fork
        begin
          core_cycles(1500);
          ready_mode = 0;
        end
        begin
          realtime marked;
          marked = last_mark;
          for (int k = 0; k < 3; k++) begin
            core_cycles(at[k] - int'(($realtime - marked) / core_period));
            write_result_ctrl(SETTING_VALUES[3 * m + k]);
          end
        end
      join
    end
    expect_all_packets("settings");
    reg_check(REG_RESULT_CTRL, SETTING_VALUES[5], 32'hFFFF_FF1F, "settings: RESULT_CTRL");
    spanning = board.spanning_packets - spanning;
    newer    = board.newer_settings - newer;
    note($sformatf("settings: %0d packets had more than one RESULT_CTRL value in their program window, %0d of them took a later one",
                   spanning, newer));
    if (spanning < 4)
      fail($sformatf("settings: only %0d packets had a RESULT_CTRL write in their program window", spanning));
  endtask

  // ==========================================================================
  // Run: drain (CODE_PHASE and W_CHIPS writes during the drain)
  // ==========================================================================
  task automatic drain_write(int c, int kind, output bit written);
    longint      found [$];
    longint      now_sample;
    longint      target;
    longint      boundary;
    bit [31:0]   value;
    realtime     setup;
    write_kind_t write_kind;

    written = 1'b0;
    if (board.writes_pending(c))
      return;
    now_sample = board.channel_sample_at(c, $realtime);
    board.predict_boundaries(c, now_sample + 800, found);
    target   = -1;
    boundary = -1;
    foreach (found[i]) begin
      if (found[i] > now_sample + 60) begin
        boundary = found[i];
        target   = found[i] + longint'(rng.range(1, 30));
        break;
      end
    end
    if (target < 0)
      return;
    while (board.channel_sample_at(c, $realtime + apb_period) < target)
      #(core_period);
    if (kind == 0) begin
      value      = rng.next();
      write_kind = WRITE_CODE_PHASE;
    end else begin
      value      = 32'((board.channel[c].w_chips == 16) ? 31 : 16);
      write_kind = WRITE_W_CHIPS;
      board.channel[c].w_chips = int'(value);
    end
    setup = $realtime;
    reg_write(ctx_reg(c, (kind == 0) ? CTX_CODE_PHASE : CTX_W_CHIPS), value);
    board.add_write(c, write_kind, value, setup, apb.done_time, boundary);
    written = 1'b1;
  endtask

  // A channel alone on its engine runs 16 chips in 24 samples. One interval
  // is shorter than the drain of an interval (29 samples) and two are longer
  // than the drain at a close (35 samples), so every second boundary meets
  // the drain and is discarded.
  localparam int        COLLIDE_CONTEXT = 8;
  localparam bit [31:0] COLLIDE_CODE    = 32'hAAAAAAAB;

  task automatic run_drain(int w_base);
    int count;
    int phase_writes [N_CONTEXTS];
    realtime epoch_start;
    bit      collide;

    count        = 6;
    collide      = (w_base == 16);
    period_words = 64;
    make_satellites(collide ? count + 1 : count);
    stream = new(period_words, source);
    bring_up(period_words, 8);
    start_all(count, w_base);
    foreach (phase_writes[c])
      phase_writes[c] = 0;
    if (collide) begin
      sat_prn[COLLIDE_CONTEXT]  = sat_prn[count];
      sat_l1[COLLIDE_CONTEXT]   = sat_l1[count];
      sat_l2[COLLIDE_CONTEXT]   = sat_l2[count];
      sat_code[COLLIDE_CONTEXT] = COLLIDE_CODE;
      program_channel(COLLIDE_CONTEXT, 16);
      board.channel[COLLIDE_CONTEXT].drain_hold = 36;
      start_channel(COLLIDE_CONTEXT);
    end

    for (int e = 0; e < 3; e++) begin
      epoch_start = $realtime;
      core_cycles(3000);
      for (int c = 0; c < count; c++) begin
        int kind;
        bit written;
        kind = (c + e) % 2;
        drain_write(c, kind, written);
        if (kind == 0 && written)
          phase_writes[c]++;
      end
      core_cycles(((e == 0) ? 6000 : EPOCH_CYCLES) - 1 - int'(($realtime - epoch_start) / core_period));
      send_mark(1);
    end
    expect_all_packets("drain");
    begin
      int aimed;
      int hits;
      board.drain_summary(aimed, hits);
      note($sformatf("drain: %0d of %0d CODE_PHASE writes took effect within the drain after their boundary",
                     hits, aimed));
      if (hits == 0)
        fail("drain: no CODE_PHASE write took effect during a drain");
    end
    for (int c = 0; c < count; c++) begin
      bit [31:0] value;
      status_counts.discard(c, phase_writes[c]);
      reg_read(ctx_reg(c, CTX_STATUS), value);
      if (value[15:0] != status_counts.discards[c])
        fail($sformatf("drain: context %0d counts %0d discarded intervals after %0d CODE_PHASE writes",
                       c, value[15:0], phase_writes[c]));
      reg_check(ctx_reg(c, CTX_W_CHIPS), 32'(board.channel[c].w_chips), 32'h1F,
                $sformatf("drain: context %0d W_CHIPS", c));
    end
    if (collide)
      check_collisions();
    else
      window_reset_trials();
  endtask

  // Discards of the short-interval channel: exact packets, and STATUS
  // between the count of the checked epochs and that plus one for every
  // 48 samples since
  task automatic check_collisions();
    sqm_tb_channel ch;
    bit [31:0]     value;
    longint        since;
    int            lowest;
    int            highest;
    ch = board.channel[COLLIDE_CONTEXT];
    reg_write(ctx_reg(COLLIDE_CONTEXT, CTX_CTRL), 32'h0);
    reg_read(ctx_reg(COLLIDE_CONTEXT, CTX_STATUS), value);
    since   = board.channel_sample_at(COLLIDE_CONTEXT, $realtime) + board.margin - ch.model.slot_index;
    lowest  = ch.collisions;
    highest = ch.collisions + int'(since / 48) + 1;
    note($sformatf("drain: context %0d discarded %0d intervals at the drain over %0d checked packets, STATUS %0d",
                   COLLIDE_CONTEXT, ch.collisions, ch.packets, value[15:0]));
    if (ch.packets < 2 || ch.collisions < 2 * ch.packets)
      fail($sformatf("drain: context %0d gave %0d packets with %0d discards at the drain",
                     COLLIDE_CONTEXT, ch.packets, ch.collisions));
    if (int'(value[15:0]) < lowest || int'(value[15:0]) > highest)
      fail($sformatf("drain: context %0d STATUS counts %0d discarded intervals, expected %0d to %0d",
                     COLLIDE_CONTEXT, value[15:0], lowest, highest));
  endtask

  // An engine window read held behind a drain when apb_rst_n arrives. The
  // read's response must never answer a later transfer, which reads the ID.
  // Trials go on until the response of one was still due after the bridge
  // had left reset, so that later transfers met the outstanding access.
  task automatic window_reset_trials();
    logic [31:0] read_data;
    apb_status_t status;
    int          usual;
    int          held;
    int          refused;
    int          outlived;
    bit          fired;

    apb.transfer(1'b0, engine_window(N_CONTEXTS - 1, 0, 0), 32'h0, read_data, status);
    if (status != APB_OK)
      fail($sformatf("window read of an idle engine ended %s", status_name(status)));
    usual    = apb.wait_cycles;
    held     = 0;
    outlived = 0;
    for (int k = 0; k < 60 && (held < 3 || outlived == 0); k++) begin
      fired = 1'b0;
      fork
        apb.transfer(1'b0, engine_window(k % 2, 0, k % 35), 32'h0, read_data, status);
        begin
          apb_cycles(usual + 6);
          #(real'(rng.range(1, 19)));
          if (apb.busy) begin
            fired = 1'b1;
            pulse_apb_reset(APB_RESET_NS);
          end
        end
      join
      if (!fired)
        continue;
      // a read that was already ending when the reset came counts as served
      if (status == APB_OK)
        note("window read reset: the read ended as apb_rst_n was asserted");
      else
        held++;
      if (status == APB_ERROR || status == APB_TIMEOUT)
        fail($sformatf("window read held behind a drain ended %s across apb_rst_n", status_name(status)));
      apb.transfer(1'b0, REG_ID, 32'h0, read_data, status, 1'b1);
      if (status != APB_ERROR || read_data != 0)
        fail($sformatf("window read reset: access in the first cycle after release ended %s with %h",
                       status_name(status), read_data));
      refused = 0;
      forever begin
        apb.transfer(1'b0, REG_ID, 32'h0, read_data, status);
        if (status == APB_OK)
          break;
        if (status != APB_ERROR || read_data != 0 || refused > 60) begin
          fail($sformatf("window read reset: ID read ended %s with %h after %0d refusals",
                         status_name(status), read_data, refused));
          break;
        end
        refused++;
      end
      if (status == APB_OK && read_data != ID_VALUE)
        fail($sformatf("window read reset: first access after the reset read %h, not the ID", read_data));
      if (refused > 0)
        outlived++;
      note($sformatf("window read reset %0d: %0d transfers refused before the first one served", held, refused));
      reg_write(ctx_reg(N_CONTEXTS - 1, CTX_PRN), 32'(held + 20));
      reg_check(ctx_reg(N_CONTEXTS - 1, CTX_PRN), 32'(held + 20), 32'h3F, "window read reset: PRN");
    end
    if (held == 0)
      fail("window read reset: no engine window read was still waiting for the port");
    else if (outlived == 0)
      fail("window read reset: no held read was still outstanding once the bridge had left reset");
  endtask

  // ==========================================================================
  // Run: resets (each reset alone in mid-traffic)
  // ==========================================================================
  // Lane reset at the minimum length, then a register access in the first
  // APB cycle after it ends
  task automatic lane_reset_step(int lane);
    logic [31:0] read_data;
    apb_status_t status;
    pulse_lane_reset(lane, LANE_RESET_NS);
    apb.transfer(1'b0, REG_LANE_STATUS, 32'h0, read_data, status, 1'b1);
    if (status != APB_OK)
      fail($sformatf("lane %0d reset: register access right after it ended %s", lane, status_name(status)));
    else if (read_data[lane])
      fail($sformatf("lane %0d reset: LANE_STATUS %h still shows the lane aligned", lane, read_data));
  endtask

  task automatic run_resets();
    int          count;
    logic [31:0] read_data;
    apb_status_t status;
    realtime     epoch_start;
    realtime     lock_time;
    realtime     released;

    count        = 4;
    period_words = 64;
    make_satellites(count);
    stream = new(period_words, source);
    bring_up(period_words, 8);
    start_all(count, 20);

    // epoch 1: lanes 0 and 3, then the APB side with a transfer in flight
    epoch_start = board.channel[0].start_time;
    core_cycles(2500);
    lane_reset_step(0);
    core_cycles(2500);
    lane_reset_step(3);
    core_cycles(1000);
    fork
      apb.transfer(1'b0, REG_ID, 32'h0, read_data, status);
      begin
        apb_cycles(4);
        pulse_apb_reset(APB_RESET_NS);
      end
    join
    apb.transfer(1'b0, REG_ID, 32'h0, read_data, status, 1'b1);
    if (status != APB_ERROR)
      fail($sformatf("apb reset: access in the first cycle after it ended %s", status_name(status)));
    wait_bridge(40, "apb reset");
    core_cycles(EPOCH_CYCLES - int'(($realtime - epoch_start) / core_period));
    send_mark(1);

    // epoch 2: lanes 1 and 2
    epoch_start = $realtime;
    core_cycles(2500);
    lane_reset_step(1);
    core_cycles(2500);
    lane_reset_step(2);
    core_cycles(EPOCH_CYCLES - int'(($realtime - epoch_start) / core_period));
    send_mark(1);

    // core reset while the packets of that mark leave and a transfer runs
    for (int k = 0; k < 20000 && !res_valid; k++)
      core_cycles(1);
    if (!res_valid)
      fail("resets: no packet left after the second mark");
    core_cycles(5);
    fork
      apb.transfer(1'b0, REG_MARK_COUNT, 32'h0, read_data, status);
      begin
        apb_cycles(3);
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    if (status == APB_OK && read_data[15:0] != 2)
      fail($sformatf("core reset: interrupted MARK_COUNT read returned %h", read_data));
    apb.transfer(1'b0, REG_ID, 32'h0, read_data, status, 1'b1);
    if (status != APB_ERROR)
      fail($sformatf("core reset: access in the first cycle after it ended %s", status_name(status)));
    wait_bridge(40, "core reset");
    check_reset_values("core reset");

    // back to work from reset
    reg_write(REG_ALIGN_PERIOD, 32'(period_words));
    released = $realtime;
    wait_lock(released, "after core reset", lock_time);
    start_all(count, 20);
    epochs(1, $realtime, 4000);
    expect_all_packets("resets");
  endtask

  // ==========================================================================
  // Run: minreset (minimum lengths, random start, every cycle of a transfer)
  // ==========================================================================
  task automatic run_minreset();
    logic [31:0] read_data;
    apb_status_t status;
    realtime     lock_time;
    realtime     released;
    bit [31:0]   earlier_status;
    bit [31:0]   later_status;
    bit          common_fell;
    bit [3:0]    lanes_fell;

    period_words = 64;
    make_satellites(2);
    stream = new(period_words, source);

    // all resets together at their minimum lengths from the random start
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    lane_rst_n = 4'b0000;
    fork
      begin
        #(APB_RESET_NS);
        apb_rst_n = 1'b1;
      end
      begin
        #(LANE_RESET_NS);
        lane_rst_n = 4'b1111;
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
    join
    wait_bridge(50, "minimum resets together");
    check_reset_values("minimum resets together");
    if (res_valid)
      fail("res_valid is 1 after reset");
    reg_write(REG_ALIGN_PERIOD, 32'(period_words));
    released = $realtime;
    wait_lock(released, "minimum resets together", lock_time);

    // lane 1 reset in each core cycle of a word's crossing
    for (int k = 0; k < 8; k++) begin
      read_lane_status(earlier_status);
      @(posedge lane_clk[1]);
      #(real'(k) * core_period + 0.3);
      lane_rst_n[1] = 1'b0;
      #(LANE_RESET_NS);
      lane_rst_n[1] = 1'b1;
      watch_lanes(4.0 * real'(period_words) * lane_period, common_fell, lanes_fell, later_status);
      if (later_status[3:0] != 4'hF || !later_status[4])
        fail($sformatf("lane reset at cycle %0d of a crossing: lane 1 did not rejoin (LANE_STATUS %h)", k, later_status));
      if (common_fell || later_status[15:8] != earlier_status[15:8])
        fail($sformatf("lane reset at cycle %0d of a crossing: common alignment restarted", k));
    end

    // core reset in each core cycle of a word's crossing, with a transfer running
    for (int k = 0; k < 8; k++) begin
      fork
        apb.transfer(1'b0, REG_ALIGN_PERIOD, 32'h0, read_data, status);
        begin
          @(posedge lane_clk[2]);
          #(real'(k) * core_period + 0.3);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      if (status == APB_TIMEOUT || status == APB_ABORTED)
        fail($sformatf("core reset at cycle %0d: transfer ended %s", k, status_name(status)));
      wait_bridge(40, $sformatf("core reset at cycle %0d", k));
      reg_check(REG_ALIGN_PERIOD, 32'h100, 32'h3FF, $sformatf("core reset at cycle %0d: ALIGN_PERIOD", k));
      reg_check(REG_MARK_COUNT, 0, 32'hFFFF, $sformatf("core reset at cycle %0d: MARK_COUNT", k));
    end

    // APB reset in each APB cycle of a transfer
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_ALIGN_WORD, 32'hB5);
      fork
        apb.transfer(1'b1, ctx_reg(5, CTX_PRN), 32'(k + 2), read_data, status);
        begin
          @(posedge apb_clk);
          #(real'(k) * apb_period + 3.0);
          pulse_apb_reset(APB_RESET_NS);
        end
      join
      wait_bridge(40, $sformatf("apb reset at cycle %0d", k));
      reg_read(ctx_reg(5, CTX_PRN), later_status);
      if (status == APB_OK && later_status[5:0] != 6'(k + 2))
        fail($sformatf("apb reset at cycle %0d: completed write lost (PRN %0d)", k, later_status[5:0]));
      reg_write(ctx_reg(5, CTX_PRN), 32'h1);
    end

    // all together again, then a channel from scratch
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_apb_reset(APB_RESET_NS);
      begin
        lane_rst_n = 4'b0000;
        #(LANE_RESET_NS);
        lane_rst_n = 4'b1111;
      end
    join
    wait_bridge(50, "minimum resets together, second time");
    reg_write(REG_ALIGN_PERIOD, 32'(period_words));
    released = $realtime;
    wait_lock(released, "minimum resets together, second time", lock_time);
    start_all(2, 20);
    epochs(1, $realtime, 4000);
    expect_all_packets("minreset");
  endtask

  // ==========================================================================
  // Run: rejoin (a lane that relocks later, up to the edge of the margin)
  // ==========================================================================
  // All resets leave together a fixed time after a lane 0 edge, so that a
  // second bring-up puts word 0 in the same core cycle against the lanes.
  task automatic fixed_phase_resets();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    lane_rst_n = 4'b0000;
    flush_packets();
    board.core_reset();
    marks_sent = 0;
    #(200.0);
    @(posedge lane_clk[0]);
    #(5.0);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    lane_rst_n = 4'b1111;
  endtask

  task automatic fixed_phase_bring_up(string what);
    realtime lock_time;
    realtime released;
    fixed_phase_resets();
    wait_bridge(50, what);
    reg_write(REG_ALIGN_PERIOD, 32'(period_words));
    released = $realtime;
    wait_lock(released, what, lock_time);
  endtask

  // Lane reset, during which the lane moves to delay core cycles behind its
  // place at bring-up. The lane then either rejoins at a word 0 or restarts
  // the common alignment.
  task automatic relock_late(int lane, realtime home, int delay, output bit restarted);
    bit [31:0] earlier;
    bit [31:0] value;
    bit        joined;
    realtime   started;
    string     outcome;

    read_lane_status(earlier);
    lane_rst_n[lane] = 1'b0;
    board.lane_invalid(lane, $realtime);
    lane_phase[lane] = home + real'(delay) * core_period;
    #(LANE_RESET_NS);
    lane_rst_n[lane] = 1'b1;
    started   = $realtime;
    restarted = 1'b0;
    joined    = 1'b0;
    while (!restarted && !joined && $realtime - started < 5.0 * real'(period_words) * lane_period) begin
      read_lane_status(value);
      restarted = (value[15:8] != earlier[15:8]);
      joined    = value[lane] && value[4];
    end
    if (!restarted && !joined)
      fail($sformatf("rejoin: lane %0d, %0d cycles late, neither rejoined nor restarted the alignment (LANE_STATUS %h)",
                     lane, delay, value));
    outcome = restarted ? "restarted the common alignment" : "rejoined";
    note($sformatf("rejoin: lane %0d relocked %0d core cycles late and %s", lane, delay, outcome));
  endtask

  // A lane that moved by less than the start margin of 4 words rejoins, and
  // one that moved by more restarts the common alignment. The last delay
  // that rejoins has the lane confirm its word just as word 0 is due, and
  // that epoch is then repeated with exact packets.
  task automatic run_rejoin();
    realtime home;
    int      limit;
    bit      restarted;

    period_words = 64;
    make_satellites(2);
    stream = new(period_words, source);
    home = lane_phase[3];

    // sweep of lane 3 from 3.25 to 5 words late
    fixed_phase_bring_up("rejoin sweep");
    limit     = -1;
    restarted = 1'b0;
    for (int delay = 13; delay <= 20 && !restarted; delay++) begin
      relock_late(3, home, delay, restarted);
      if (!restarted)
        limit = delay;
    end
    if (limit < 0)
      fail("rejoin: a lane 13 cycles late, within the start margin, restarted the common alignment");
    if (!restarted)
      fail("rejoin: a lane 20 cycles late, beyond the start margin, never restarted the common alignment");

    // same bring-up, then the last delay that rejoins with channels running
    lane_phase[3] = home;
    fixed_phase_bring_up("rejoin");
    start_all(2, 20);
    core_cycles(2 * period_words * 4);
    relock_late(3, home, limit, restarted);
    if (restarted)
      fail($sformatf("rejoin: lane 3 at %0d cycles restarted after the second bring-up", limit));
    relock_late(0, home, limit - 1, restarted);
    if (restarted)
      fail($sformatf("rejoin: lane 0 at %0d cycles restarted the common alignment", limit - 1));
    epochs(1, $realtime, 500);
    expect_all_packets("rejoin");
    foreach (board.channel[c])
      if (c < 2 && board.channel[c].packets == 0)
        fail($sformatf("rejoin: no packet from context %0d", c));

    // one cycle more must restart again, or the sweep did not find the edge
    board.disturb();
    relock_late(3, home, limit + 1, restarted);
    if (!restarted)
      fail($sformatf("rejoin: lane 3 at %0d cycles rejoined after the second bring-up", limit + 1));
  endtask

  // ==========================================================================
  // Run: restart (idle marks, restarts among running channels, windows)
  // ==========================================================================
  // The window holds 35 words per bank at word address {context, bank, word}
  function automatic bit [15:0] engine_window(int c, int bank, int word);
    return 16'h4000 + 16'(c / 2) * 16'h400 + 16'(4 * ((c % 2) * 128 + bank * 64 + word));
  endfunction

  function automatic bit [15:0] state_window(int c, int word);
    return 16'h8000 + 16'(4 * (16 * c + word));
  endfunction

  // Last closed bank of every channel against the model's bank
  task automatic check_engine_windows();
    bit [31:0] value;
    bit [31:0] epoch_word [2];
    int        bank;
    int        compared;
    compared = 0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      sqm_tb_channel ch;
      ch = board.channel[c];
      if (!ch.exact || !ch.bank_known || ch.bank_mark != ch.previous_mark) begin
        note($sformatf("context %0d: no checked bank to compare with its engine window", c));
        continue;
      end
      for (int b = 0; b < 2; b++)
        reg_read(engine_window(c, b, 34), epoch_word[b]);
      bank = -1;
      for (int b = 0; b < 2; b++)
        if (epoch_word[b] == ch.last_bank[34])
          bank = b;
      if (bank < 0) begin
        fail($sformatf("context %0d: neither bank holds the epoch word %h of mark %0d (banks read %h %h)",
                       c, ch.last_bank[34], ch.bank_mark, epoch_word[0], epoch_word[1]));
        continue;
      end
      for (int k = 0; k < 34; k++) begin
        reg_read(engine_window(c, bank, k), value);
        if (value != ch.last_bank[k])
          fail($sformatf("context %0d bank %0d word %0d reads %h in the engine window, the model has %h",
                         c, bank, k, value, ch.last_bank[k]));
      end
      compared++;
    end
    if (compared < N_CONTEXTS / 2)
      fail($sformatf("engine windows: only %0d banks could be compared", compared));
  endtask

  // The slot layout is not given, so each state must appear among the slot's 16 words
  task automatic check_state_window();
    bit [31:0] words [16];
    bit [31:0] states [4];
    string     names [4];
    int        compared;
    names    = '{"x_prev", "c", "f1", "f2"};
    compared = 0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      sqm_tb_channel ch;
      ch = board.channel[c];
      if (!ch.exact || !ch.bank_known || !ch.slot.valid)
        continue;
      states = '{ch.slot.x_prev, ch.slot.c, ch.slot.f1, ch.slot.f2};
      for (int k = 0; k < 16; k++)
        reg_read(state_window(c, k), words[k]);
      foreach (states[i]) begin
        bit found;
        found = 1'b0;
        foreach (words[k])
          found |= (words[k] == states[i]);
        if (!found)
          fail($sformatf("context %0d: %s %h of the model is not in the state window slot", c, names[i], states[i]));
      end
      compared++;
    end
    if (compared < N_CONTEXTS / 2)
      fail($sformatf("state window: only %0d slots could be compared", compared));
  endtask

  // Packets of the last mark from every other channel, and some time for
  // any late one of the stopped channels
  task automatic wait_mark_packets(int stopped [2], string what);
    int waiting;
    for (int k = 0; k < 100; k++) begin
      waiting = 0;
      foreach (board.channel[c])
        if (board.channel[c].running && c != stopped[0] && c != stopped[1] &&
            board.channel[c].previous_mark < marks_sent)
          waiting++;
      if (waiting == 0)
        break;
      core_cycles(200);
    end
    if (waiting != 0)
      fail($sformatf("%s: %0d channels gave no packet for mark %0d", what, waiting, marks_sent));
    core_cycles(2000);
  endtask

  // Each ALIGN_WORD write restarts the common alignment once. The count is
  // read from 1, around its top and at the end.
  task automatic restart_burst(int writes);
    for (int k = 1; k <= writes; k++) begin
      reg_write(REG_ALIGN_WORD, 32'hB5);
      status_counts.restart();
      if (k == 1 || (k >= 254 && k <= 257) || k == writes)
        check_lane_counts($sformatf("restart: %0d ALIGN_WORD writes", k));
    end
  endtask

  // ==========================================================================
  // Restarts while the last epoch waits for the shared unit
  // ==========================================================================
  // A context stopped and started again with the same settings before the
  // program of its closed epoch has run. That packet must continue the old
  // run's divergence states, and the first packet of the new run must start
  // them again: divergence valid 0 and word 15 zero.
  task automatic restart_context(int c);
    reg_write(ctx_reg(c, CTX_CTRL), 32'h0);
    start_channel(c);
  endtask

  task automatic wait_first_packet(output int first);
    first = -1;
    for (int k = 0; k < 500 && first < 0; k++) begin
      core_cycles(10);
      foreach (board.channel[c])
        if (first < 0 && board.channel[c].running && board.channel[c].previous_mark == marks_sent)
          first = c;
    end
    if (first < 0)
      fail($sformatf("requeue: no packet of mark %0d after 5,000 cycles", marks_sent));
  endtask

  // Packets of the old runs of the given contexts, and of the last mark from
  // every channel that ran at the mark, those given and those skipped aside
  task automatic wait_old_packets(int contexts [$], int skip [$], string what);
    bit waiting;
    for (int k = 0; k < 150; k++) begin
      waiting = 1'b0;
      foreach (contexts[i]) begin
        sqm_tb_channel ch;
        ch = board.channel[contexts[i]];
        if (ch.earlier != null && ch.earlier.previous_mark < ch.earlier_marks)
          waiting = 1'b1;
      end
      foreach (board.channel[c])
        if (board.channel[c].running && board.channel[c].start_time < last_mark &&
            board.channel[c].previous_mark < marks_sent && !listed(contexts, c) && !listed(skip, c))
          waiting = 1'b1;
      if (!waiting)
        break;
      core_cycles(100);
    end
    if (waiting)
      fail($sformatf("%s: packets still missing 15,000 cycles after mark %0d", what, marks_sent));
    foreach (contexts[i]) begin
      sqm_tb_channel ch;
      ch = board.channel[contexts[i]];
      if (ch.earlier == null)
        note($sformatf("%s: context %0d had no epoch waiting when it started again", what, contexts[i]));
      else if (ch.earlier.previous_mark < ch.earlier_marks)
        fail($sformatf("%s: context %0d gave no packet for mark %0d of the run before its start",
                       what, contexts[i], ch.earlier_marks));
      else if (!ch.earlier.exact)
        note($sformatf("%s: context %0d, packet of mark %0d from the run before its start checked by its flags only",
                       what, contexts[i], ch.earlier_marks));
    end
  endtask

  function automatic bit listed(int contexts [$], int c);
    foreach (contexts[i])
      if (contexts[i] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_first_packets(int contexts [$], string what);
    foreach (contexts[i]) begin
      sqm_tb_channel ch;
      ch = board.channel[contexts[i]];
      if (ch.run_packets == 0) begin
        fail($sformatf("%s: no packet from the new run of context %0d", what, contexts[i]));
        continue;
      end
      note($sformatf("%s: context %0d, first packet of the new run for mark %0d: word 1 %h, word 15 %h",
                     what, contexts[i], ch.first_mark, ch.first_status, ch.first_divergence));
      if (ch.first_status[3] || ch.first_divergence != 0)
        fail($sformatf("%s: first packet of the new run of context %0d (mark %0d) has divergence valid %0d and word 15 %h, expected 0 and 0",
                       what, contexts[i], ch.first_mark, ch.first_status[3], ch.first_divergence));
    end
  endfunction

  function automatic int requeued_total();
    int total;
    total = 0;
    foreach (board.channel[c])
      total += board.channel[c].requeued;
    return total;
  endfunction

  // Context whose W boundary comes first after the last mark, those given
  // aside
  function automatic int first_to_close(int skip [$]);
    longint found [$];
    longint earliest;
    int     first;
    first    = 0;
    earliest = -1;
    foreach (board.channel[c]) begin
      longint mark_sample;
      if (!board.channel[c].running || listed(skip, c))
        continue;
      mark_sample = board.channel_sample_at(c, last_mark);
      board.predict_boundaries(c, mark_sample + 400, found);
      foreach (found[i]) begin
        if (found[i] > mark_sample) begin
          if (earliest < 0 || found[i] + 2 * board.channel[c].start_word < earliest) begin
            earliest = found[i] + 2 * board.channel[c].start_word;
            first    = c;
          end
          break;
        end
      end
    end
    return first;
  endfunction

  // Two contexts stopped and started again with res_ready held low from the
  // mark until each new run has passed its first W boundary. Only the first
  // two programs after the mark fit in the FIFO, so the two are taken from
  // the third place on in the round-robin order from the context that
  // closes first. Contexts restarted by an earlier call may have lost their
  // first epoch, so they take no place in that order.
  task automatic stalled_restarts(int skip [$], ref int held [$], ref bit [31:0] status [N_CONTEXTS]);
    int     first;
    int     place;
    int     chosen [$];
    int     hits;
    longint latest_start;

    hits = requeued_total();
    ready_mode = 2;
    epochs(1, $realtime, 200);
    first = first_to_close(held);
    place = 0;
    for (int k = 1; k < N_CONTEXTS && chosen.size() < 2; k++) begin
      int c;
      c = (first + k) % N_CONTEXTS;
      if (listed(held, c))
        continue;
      place++;
      if (place >= 2 && place % 2 == 0 && !listed(skip, c))
        chosen.push_back(c);
    end
    foreach (chosen[i])
      reg_read(ctx_reg(chosen[i], CTX_STATUS), status[chosen[i]]);
    core_cycles(700 - int'(($realtime - last_mark) / core_period));
    foreach (chosen[i])
      restart_context(chosen[i]);
    latest_start = 0;
    foreach (chosen[i])
      if (board.channel[chosen[i]].start_word > latest_start)
        latest_start = board.channel[chosen[i]].start_word;
    while (board.global_sample_at($realtime) < 2 * latest_start + 400)
      core_cycles(50);
    ready_mode = 0;
    wait_old_packets(chosen, held, "requeue stalled");
    hits = requeued_total() - hits;
    note($sformatf("requeue stalled at mark %0d: %0d of %0d old packets came from programs that began after the start",
                   marks_sent, hits, chosen.size()));
    if (hits == 0)
      fail($sformatf("requeue stalled at mark %0d: no program of an old run's epoch began after the start of its context",
                     marks_sent));
    foreach (chosen[i])
      held.push_back(chosen[i]);
  endtask

  // Three contexts with the stream taking every word, chosen 7, 9 and 11
  // places after the first packet of the mark in the round-robin order, so
  // that several programs still run before theirs. Then two others with
  // res_ready held low at each of the next two marks. Every running context
  // has its epoch of the first of those marks in bank 0, which a new run
  // then finds busy at its first boundary: it loses its first epoch, counts
  // it in STATUS and passes the run-first mark to the next. At the second
  // the old epochs are in bank 1 and the first epochs are written.
  task automatic requeue_restarts();
    int        first;
    int        ready [$];
    int        held [$];
    int        hits;
    int        lost_first;
    bit [31:0] status [N_CONTEXTS];
    bit [31:0] value;

    // res_ready high
    hits = requeued_total();
    epochs(1, $realtime, 200);
    core_cycles(300);
    wait_first_packet(first);
    if (first < 0)
      return;
    ready = '{(first + 7) % N_CONTEXTS, (first + 9) % N_CONTEXTS, (first + 11) % N_CONTEXTS};
    foreach (ready[i])
      restart_context(ready[i]);
    wait_old_packets(ready, '{}, "requeue");
    hits = requeued_total() - hits;
    note($sformatf("requeue: %0d of %0d old packets came from programs that began after the start", hits, ready.size()));
    if (hits == 0)
      fail("requeue: no program of an old run's epoch began after the start of its context");

    // res_ready held low across the stop and the start
    stalled_restarts(ready, held, status);
    check_first_packets(ready, "requeue");
    stalled_restarts(ready, held, status);
    epochs(1, $realtime, 200);
    wait_old_packets('{}, '{}, "requeue stalled");

    // A lost first epoch shows in STATUS and moves the first packet one
    // mark on, with the lost flag
    lost_first = 0;
    foreach (held[i]) begin
      sqm_tb_channel ch;
      int            c;
      bit            lost;
      c  = held[i];
      ch = board.channel[c];
      reg_read(ctx_reg(c, CTX_STATUS), value);
      lost = (value[31:16] != status[c][31:16]);
      if (lost)
        lost_first++;
      if (ch.earlier != null && ch.run_packets != 0 &&
          (ch.first_mark != ch.earlier_marks + 1 + int'(lost) || ch.first_status[0] != lost))
        fail($sformatf("requeue stalled: context %0d started after mark %0d %s its first epoch, and its first packet is of mark %0d with lost flag %0d",
                       c, ch.earlier_marks, lost ? "lost" : "kept", ch.first_mark, ch.first_status[0]));
    end
    note($sformatf("requeue stalled: %0d of %0d new runs lost their first epoch", lost_first, held.size()));
    check_first_packets(held, "requeue stalled");
  endtask

  // Stop right after a mark, so that the close is usually still pending,
  // then restart once any packet of that close has come.
  task automatic run_restart();
    realtime epoch_start;
    int      restarted [2];
    int      skew [4];
    realtime lock_time;
    realtime released;

    period_words = 256;
    make_satellites(N_CONTEXTS);
    stream = new(period_words, source);
    foreach (skew[lane])
      skew[lane] = rng.range(0, 12);
    set_skews(skew);
    all_resets(200.0);
    wait_bridge(50, "restart bring-up");
    check_lane_counts("restart: after reset");

    // marks with no channel running, while the restart count passes its top
    fork
      for (int m = 0; m < 70; m++) begin
        send_mark(1 + m % 2);
        core_cycles(150);
      end
      restart_burst(260);
    join
    reg_check(REG_MARK_COUNT, 32'(marks_sent), 32'hFFFF, "MARK_COUNT after idle marks");

    // the core reset alone clears the count, which then counts from zero
    pulse_core_reset(CORE_RESET_NS);
    wait_bridge(50, "restart: core reset");
    check_lane_counts("restart: after the core reset");
    reg_write(REG_ALIGN_WORD, 32'hB5);
    status_counts.restart();
    released = $realtime;
    check_lane_counts("restart: one ALIGN_WORD write after the core reset");
    wait_lock(released, "restart bring-up", lock_time);

    // A small RESULT_SHIFT leaves the L2 discriminators nonzero
    write_result_ctrl(32'h009A_7303);

    // Context 9 runs 2.86 samples per chip, so that its P code passes the
    // X1B and X2B short cycle of 4,093 chips in the run.
    sat_code[9] = 32'h5999999A;
    for (int c = 0; c < N_CONTEXTS; c++)
      program_channel(c, (c == 9) ? 31 : 20);
    for (int c = 0; c < N_CONTEXTS; c++)
      start_channel(c);
    epochs(1, board.channel[0].start_time, EPOCH_CYCLES);

    // lane 0 reset in mid-epoch
    epoch_start = $realtime;
    core_cycles(4000);
    lane_reset_step(0);
    core_cycles(EPOCH_CYCLES - int'(($realtime - epoch_start) / core_period));
    send_mark(1);

    // stop two channels during the close, restart them later
    restarted = '{6, 0};
    foreach (restarted[i])
      reg_write(ctx_reg(restarted[i], CTX_CTRL), 32'h0);
    wait_mark_packets(restarted, "restart");
    foreach (restarted[i])
      reg_check(ctx_reg(restarted[i], CTX_CTRL), 32'h0, 32'h7, $sformatf("context %0d CTRL after stop", restarted[i]));
    foreach (restarted[i])
      start_channel(restarted[i]);
    epochs(3, $realtime, 4000);

    requeue_restarts();

    // Every channel stops once its last epoch has closed, so that most of
    // the packet programs read their banks from idle engines.
    core_cycles(1500);
    for (int c = 0; c < N_CONTEXTS; c++)
      reg_write(ctx_reg(c, CTX_CTRL), 32'h0);
    expect_all_packets("restart");
    foreach (board.channel[c])
      if (board.channel[c].packets < 2)
        fail($sformatf("context %0d gave %0d packets", c, board.channel[c].packets));

    // windows
    check_state_window();
    check_engine_windows();
    reg_check(REG_MARK_COUNT, 32'(marks_sent), 32'hFFFF, "MARK_COUNT");
  endtask

  // ==========================================================================
  // Run: testmode (lane reset release in both modes, enable rewrites)
  // ==========================================================================
  // Lane reset released just before the lane edge that is the given count
  // of edges ahead of the capture of an alignment word. The lane then
  // rejoins one period after that word if its write side took it, or two
  // periods after if the word fell within the reset release.
  task automatic release_near_align(int lane, int capture_edge, output real join_words);
    bit [31:0] earlier;
    bit [31:0] value;
    longint    word;
    longint    align;
    realtime   edge_time;
    realtime   released;
    realtime   limit;

    read_lane_status(earlier);
    if (earlier[4:0] != 5'h1F)
      fail($sformatf("lane %0d release: lanes not aligned before the reset (LANE_STATUS %h)", lane, earlier));
    @(posedge lane_clk[lane]);
    edge_time = $realtime;
    #3.0;

    // The word on the pins now is captured at the next edge
    word  = stream.latest[lane];
    align = ((word + 8 + period_words - 1) / period_words) * period_words;
    released = edge_time + real'(align - word + 2 - capture_edge) * lane_period - 10.0;

    #(released - LANE_RESET_NS - 40.0 - $realtime);
    lane_rst_n[lane] = 1'b0;
    #(released - $realtime);
    lane_rst_n[lane] = 1'b1;

    limit = 4.0 * real'(period_words) * lane_period;
    forever begin
      read_lane_status(value);
      if (value[lane] && value[4])
        break;
      if ($realtime - released > limit) begin
        fail($sformatf("lane %0d release: no rejoin %0.0f ns after the reset (LANE_STATUS %h)",
                       lane, $realtime - released, value));
        break;
      end
    end
    join_words = ($realtime - released) / lane_period;
    if (value[15:8] != earlier[15:8])
      fail($sformatf("lane %0d release: common alignment restarted (LANE_STATUS %h, before %h)", lane, value, earlier));
  endtask

  // With scan_mode at 0 the lane reset leaves through a two-stage
  // synchronizer, so an alignment word captured at the first lane edge after
  // the release is lost. With scan_mode at 1 the reset pin acts directly,
  // and a word captured at the second edge is written.
  task automatic lane_release_modes();
    real join_words;
    real split;
    split = 1.5 * real'(period_words);
    for (int lane = 0; lane < 4; lane++) begin
      release_near_align(lane, 1, join_words);
      note($sformatf("lane %0d released one edge before an alignment word, scan_mode 0: rejoined after %0.1f words",
                     lane, join_words));
      if (join_words < split)
        fail($sformatf("lane %0d: with scan_mode 0 an alignment word at the first edge after the reset release was taken (rejoin after %0.1f words)",
                       lane, join_words));

      scan_mode = 1'b1;
      core_cycles(8);
      release_near_align(lane, 2, join_words);
      core_cycles(8);
      scan_mode = 1'b0;
      note($sformatf("lane %0d released two edges before an alignment word, scan_mode 1: rejoined after %0.1f words",
                     lane, join_words));
      if (join_words > split)
        fail($sformatf("lane %0d: with scan_mode 1 an alignment word at the second edge after the reset release was lost (rejoin after %0.1f words)",
                       lane, join_words));
    end
  endtask

  // CTRL rewritten with enable set and start clear, between a mark and the
  // boundary that closes its epoch, must change nothing. Every channel runs
  // 12.8 samples per chip, so its 20-chip intervals end on every second
  // period start, and the channels fall into two groups of boundaries. The
  // mark follows a boundary of the larger group, and the contexts nearest
  // their next boundary are written first.
  task automatic enable_rewrites();
    longint    found [$];
    longint    ahead [N_CONTEXTS];
    longint    following [N_CONTEXTS];
    longint    written [N_CONTEXTS];
    longint    now_sample;
    longint    mark_sample;
    longint    closing;
    int        order [$];
    int        group;
    int        hits;

    for (int c = 0; c < N_CONTEXTS; c++)
      sat_code[c] = 32'h14000000;
    start_all(N_CONTEXTS, 20);
    core_cycles(4 * period_words * 2);

    // next two boundaries of every context, in global samples
    for (int c = 0; c < N_CONTEXTS; c++) begin
      longint offset;
      offset     = 2 * board.channel[c].start_word;
      now_sample = board.channel_sample_at(c, $realtime);
      board.predict_boundaries(c, now_sample + 1200, found);
      ahead[c]     = -1;
      following[c] = -1;
      foreach (found[i]) begin
        if (found[i] > now_sample + 60 && ahead[c] < 0)
          ahead[c] = found[i] + offset;
        else if (ahead[c] >= 0 && following[c] < 0)
          following[c] = found[i] + offset;
      end
      if (following[c] < 0) begin
        fail($sformatf("enable rewrites: no boundaries of context %0d ahead", c));
        return;
      end
    end

    // mark just after the first boundary of the larger group
    group = 0;
    for (int c = 0; c < N_CONTEXTS; c++)
      if (ahead[c] == ahead[0])
        group++;
    mark_sample = ahead[0];
    if (2 * group < N_CONTEXTS)
      for (int c = 0; c < N_CONTEXTS; c++)
        if (ahead[c] != ahead[0])
          mark_sample = ahead[c];
    mark_sample += 16;

    for (int c = 0; c < N_CONTEXTS; c++)
      order.push_back(c);
    order.sort() with ((((ahead[item] > mark_sample) ? ahead[item] : following[item]) - mark_sample) * 64 + item);

    while (board.global_sample_at($realtime) < mark_sample)
      #(core_period);
    send_mark(1);
    foreach (order[k]) begin
      int c;
      c = order[k];
      reg_write(ctx_reg(c, CTX_CTRL), 32'h1);
      written[c] = board.channel_sample_at(c, apb.done_time);
    end
    expect_all_packets("enable rewrites");

    hits = 0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      sqm_tb_channel ch;
      ch = board.channel[c];
      reg_check(ctx_reg(c, CTX_CTRL), 32'h5, 32'h7, $sformatf("enable rewrites: context %0d CTRL", c));
      if (ch.previous_mark != marks_sent || ch.previous_close < 0)
        continue;
      closing = ch.records[ch.previous_close].stop;
      if (closing > written[c] + 8)
        hits++;
      note($sformatf("enable rewrite: context %0d written near sample %0d, epoch closed at sample %0d",
                     c, written[c], closing));
    end
    note($sformatf("enable rewrites: %0d of %0d met a pending close", hits, N_CONTEXTS));
    if (hits < N_CONTEXTS)
      fail($sformatf("enable rewrites: only %0d of %0d writes came before the closing boundary", hits, N_CONTEXTS));
  endtask

  task automatic run_testmode();
    period_words = 64;
    make_satellites(N_CONTEXTS);
    stream = new(period_words, source);
    bring_up(period_words, 8);
    lane_release_modes();
    enable_rewrites();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Resets start released, and the run asserts them once every reset
  // synchronizer has passed the release (150 ns, three lane clocks). A
  // two-state simulator starts each synchronizer output at a value, so a
  // reset held from time 0 may never make the falling edge that the
  // asynchronous resets behind it wait for, and flops on gated clocks then
  // keep their start values.
  initial begin
    // Assertions wait for the first reset: from a random start state they
    // would judge flops that no reset has reached yet.
    $assertoff;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    lane_rst_n = 4'b1111;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    time_mark  = 1'b0;
    clocks_on  = 1'b0;
    marks_sent = 0;
    watchdog_ns = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    begin
      real period;
      if ($value$plusargs("period_ns=%f", period))
        core_period = period;
    end
    verbose     = $test$plusargs("verbose");
    exact_clock = (test_name == "rejoin");
    lane_period = 4.0 * core_period;
    rng         = new(seed);
    board       = new();
    status_counts = new(N_CONTEXTS);
    apb_phase   = real'(rng.range(0, 19000)) / 1000.0;
    // Lanes share one phase unless a run needs them apart, because every
    // separate event time costs a full evaluation of the design.
    begin
      realtime phase;
      phase = real'(rng.range(1000, 38000)) / 1000.0;
      foreach (lane_phase[lane]) begin
        lane_phase[lane]  = phase;
        lane_wander[lane] = 0.0;
      end
    end
    clocks_on = 1'b1;
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    lanes_ready = 1'b1;
    #150.0;
    fork
      begin
        wait (!core_rst_n && !apb_rst_n && lane_rst_n == 4'b0000);
        core_cycles(4);
        $asserton;
      end
    join_none

    case (test_name)
      "workload": begin
        watchdog_ns = 1.3e6;
        run_workload();
      end
      "align": begin
        watchdog_ns = 0.5e6;
        run_align();
      end
      "slip": begin
        watchdog_ns = 0.7e6;
        run_slip();
      end
      "bridge": begin
        watchdog_ns = 0.4e6;
        run_bridge();
      end
      "stall": begin
        watchdog_ns = 0.9e6;
        run_stall();
      end
      "drain": begin
        int w_base;
        if (!$value$plusargs("wchips=%d", w_base))
          w_base = 16;
        watchdog_ns = 0.5e6;
        run_drain(w_base);
      end
      "resets": begin
        watchdog_ns = 0.5e6;
        run_resets();
      end
      "restart": begin
        watchdog_ns = 1.8e6;
        run_restart();
      end
      "minreset": begin
        watchdog_ns = 0.4e6;
        run_minreset();
      end
      "rejoin": begin
        watchdog_ns = 0.4e6;
        run_rejoin();
      end
      "testmode": begin
        watchdog_ns = 0.3e6;
        run_testmode();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
