// ============================================================================
// sqm_engine_context.sv : one satellite context of an engine
// ============================================================================
module sqm_engine_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sample slots
  input  logic        own_cycle,
  input  logic        start_slot,
  input  logic        l1_valid,
  input  logic        l2_valid,
  input  logic        mark_pulse,
  input  logic [15:0] mark_count,

  // register access
  input  logic        reg_write,
  input  logic [3:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // towards the wipeoff and partials
  output logic [2:0]  l1_phase,
  output logic [2:0]  l2_phase,
  output logic [13:0] tap_sign,
  output logic        sample_run,
  output logic        interval_first,
  output logic        hold_copy,

  // drain
  input  logic        hold_busy,
  input  logic [1:0]  bank_busy,
  output logic        interval_request,
  output logic        interval_write_only,
  output logic        snapshot_request,
  output logic        epoch_bank,
  output logic [31:0] word_code,
  output logic [31:0] word_l1_phase,
  output logic [31:0] word_l2_phase,
  output logic [31:0] word_l1_count,
  output logic [31:0] word_l2_count,
  output logic [31:0] word_epoch,
  output logic        lost_epoch
);

  // ---------------------------------------------------------------- register offsets
  localparam logic [3:0] WORD_CTRL       = 4'd0;
  localparam logic [3:0] WORD_PRN        = 4'd1;
  localparam logic [3:0] WORD_L1_FREQ    = 4'd2;
  localparam logic [3:0] WORD_L2_FREQ    = 4'd3;
  localparam logic [3:0] WORD_CODE_FREQ  = 4'd4;
  localparam logic [3:0] WORD_CODE_PHASE = 4'd5;
  localparam logic [3:0] WORD_W_CHIPS    = 4'd6;
  localparam logic [3:0] WORD_L2_TAP     = 4'd7;
  localparam logic [3:0] WORD_STATUS     = 4'd8;

  // ---------------------------------------------------------------- configuration
  logic write_ctrl;
  logic write_prn;
  logic write_l1_freq;
  logic write_l2_freq;
  logic write_code_freq;
  logic write_code_phase;
  logic write_w_chips;
  logic write_l2_tap;

  assign write_ctrl       = reg_write & (reg_word == WORD_CTRL);
  assign write_prn        = reg_write & (reg_word == WORD_PRN);
  assign write_l1_freq    = reg_write & (reg_word == WORD_L1_FREQ);
  assign write_l2_freq    = reg_write & (reg_word == WORD_L2_FREQ);
  assign write_code_freq  = reg_write & (reg_word == WORD_CODE_FREQ);
  assign write_code_phase = reg_write & (reg_word == WORD_CODE_PHASE);
  assign write_w_chips    = reg_write & (reg_word == WORD_W_CHIPS);
  assign write_l2_tap     = reg_write & (reg_word == WORD_L2_TAP);

  // Every gate that clocks reset registers is open during reset, so those
  // registers also take their reset values in simulators that see no edge
  // of rst_n at time zero.
  logic in_reset;

  assign in_reset = ~rst_n;

  logic clock_ctrl;
  logic clock_prn;
  logic clock_l1_freq;
  logic clock_l2_freq;
  logic clock_code_freq;
  logic clock_w_chips;
  logic clock_l2_tap;

  sqm_clock_gate u_gate_ctrl      (.clk(clk), .enable(write_ctrl | in_reset),      .test_enable(scan_en), .gated_clk(clock_ctrl));
  sqm_clock_gate u_gate_prn       (.clk(clk), .enable(write_prn | in_reset),       .test_enable(scan_en), .gated_clk(clock_prn));
  sqm_clock_gate u_gate_l1_freq   (.clk(clk), .enable(write_l1_freq | in_reset),   .test_enable(scan_en), .gated_clk(clock_l1_freq));
  sqm_clock_gate u_gate_l2_freq   (.clk(clk), .enable(write_l2_freq | in_reset),   .test_enable(scan_en), .gated_clk(clock_l2_freq));
  sqm_clock_gate u_gate_code_freq (.clk(clk), .enable(write_code_freq | in_reset), .test_enable(scan_en), .gated_clk(clock_code_freq));
  sqm_clock_gate u_gate_w_chips   (.clk(clk), .enable(write_w_chips | in_reset),   .test_enable(scan_en), .gated_clk(clock_w_chips));
  sqm_clock_gate u_gate_l2_tap    (.clk(clk), .enable(write_l2_tap | in_reset),    .test_enable(scan_en), .gated_clk(clock_l2_tap));

  logic        enable;
  logic [5:0]  prn;
  logic [31:0] l1_freq;
  logic [31:0] l2_freq;
  logic [31:0] code_freq;
  logic [4:0]  w_chips;
  logic [4:0]  l2_prompt_tap;
  logic [2:0]  l2_spacing;

  always_ff @(posedge clock_ctrl or negedge rst_n) begin
    if (!rst_n) enable <= 1'b0;
    else        enable <= reg_wdata[0];
  end

  always_ff @(posedge clock_prn or negedge rst_n) begin
    if (!rst_n) prn <= 6'd1;
    else        prn <= reg_wdata[5:0];
  end

  always_ff @(posedge clock_l1_freq or negedge rst_n) begin
    if (!rst_n) l1_freq <= '0;
    else        l1_freq <= reg_wdata;
  end

  always_ff @(posedge clock_l2_freq or negedge rst_n) begin
    if (!rst_n) l2_freq <= '0;
    else        l2_freq <= reg_wdata;
  end

  always_ff @(posedge clock_code_freq or negedge rst_n) begin
    if (!rst_n) code_freq <= 32'h3333_3333;
    else        code_freq <= reg_wdata;
  end

  always_ff @(posedge clock_w_chips or negedge rst_n) begin
    if (!rst_n) w_chips <= sqm_pkg::W_CHIPS_RESET;
    else        w_chips <= reg_wdata[4:0];
  end

  always_ff @(posedge clock_l2_tap or negedge rst_n) begin
    if (!rst_n) begin
      l2_prompt_tap <= 5'd5;
      l2_spacing    <= 3'd1;
    end else begin
      l2_prompt_tap <= reg_wdata[4:0];
      l2_spacing    <= reg_wdata[10:8];
    end
  end

  logic [4:0] w_chips_clamped;

  assign w_chips_clamped = (w_chips < 5'd16) ? 5'd16 : w_chips;

  // ---------------------------------------------------------------- channel control
  logic running;
  logic start_pending;
  logic close_pending;
  logic restart;
  logic step;

  assign restart = start_slot & start_pending;
  assign step    = own_cycle & running;

  // ---------------------------------------------------------------- sample state
  logic [31:0] l1_phase_acc;
  logic [15:0] l1_cycles;
  logic [31:0] l2_phase_acc;
  logic [15:0] l2_cycles;
  logic [31:0] code_phase;
  logic [15:0] chip_count;
  logic [30:0] history;
  logic [4:0]  w_count;
  logic [4:0]  w_chips_active;
  logic        boundary_next;
  logic        phase_restart;
  logic        fresh;
  logic [15:0] interval_l1;
  logic [15:0] interval_l2;
  logic [31:0] epoch_l1;
  logic [31:0] epoch_l2;
  logic        incomplete_l1;
  logic        incomplete_l2;
  logic [7:0]  discards;
  logic        epoch_first;
  logic        epoch_lost;
  logic        run_first;
  logic        lost_before;
  logic [15:0] status_discards;
  logic [15:0] status_lost;

  logic phase_write;

  assign phase_write = write_code_phase & running;

  // ---------------------------------------------------------------- code chip and taps
  logic        chip;
  logic        code_carry;
  logic [31:0] code_phase_next;
  logic [31:0] history_next;
  logic [4:0]  early_index;
  logic [4:0]  late_index;
  logic [5:0]  late_sum;

  logic clock_chip;

  sqm_clock_gate u_gate_chip (.clk(clk), .enable((step & code_carry) | restart | in_reset), .test_enable(scan_en),
                              .gated_clk(clock_chip));

  sqm_engine_pcode u_pcode (
    .clk     (clock_chip),
    .rst_n   (rst_n),
    .restart (restart),
    .prn     (prn),
    .chip    (chip)
  );

  assign history_next = {history[30:0], chip};
  assign late_sum     = {1'b0, l2_prompt_tap} + {3'd0, l2_spacing};
  assign early_index  = (l2_prompt_tap >= {2'd0, l2_spacing}) ? l2_prompt_tap - {2'd0, l2_spacing} : 5'd0;
  assign late_index   = late_sum[5] ? 5'd31 : late_sum[4:0];

  assign tap_sign[10:0] = history_next[10:0];
  assign tap_sign[11]   = history_next[early_index];
  assign tap_sign[12]   = history_next[l2_prompt_tap];
  assign tap_sign[13]   = history_next[late_index];

  assign l1_phase = l1_phase_acc[31:29];
  assign l2_phase = l2_phase_acc[31:29];

  // ---------------------------------------------------------------- oscillators
  logic        l1_carry;
  logic        l2_carry;
  logic [15:0] l1_cycles_step;
  logic [15:0] l2_cycles_step;

  // The carrier steps are signed, so a wrap downwards counts one cycle back.
  function automatic logic [15:0] cycle_step(input logic carry, input logic negative);
    if (carry & ~negative) begin
      cycle_step = 16'd1;
    end else if (~carry & negative) begin
      cycle_step = 16'hFFFF;
    end else begin
      cycle_step = 16'd0;
    end
  endfunction

  logic [31:0] l1_phase_next;
  logic [31:0] l2_phase_next;
  logic [4:0]  w_count_next;
  logic        w_complete;

  assign {l1_carry, l1_phase_next}     = {1'b0, l1_phase_acc} + {1'b0, l1_freq};
  assign {l2_carry, l2_phase_next}     = {1'b0, l2_phase_acc} + {1'b0, l2_freq};
  assign l1_cycles_step                = cycle_step(l1_carry, l1_freq[31]);
  assign l2_cycles_step                = cycle_step(l2_carry, l2_freq[31]);
  assign {code_carry, code_phase_next} = {1'b0, code_phase} + {1'b0, code_freq};
  assign w_count_next                  = w_count + 5'd1;
  assign w_complete                    = code_carry & (w_count_next == w_chips_active);

  // ---------------------------------------------------------------- boundary decision
  logic boundary;
  logic discard;
  logic drain_ok;
  logic close_now;
  logic first_check;
  logic lost_now;
  logic lost_any;

  // An epoch closes only at a boundary whose interval is drained, so a
  // discarded boundary leaves the close to the next one.
  assign boundary    = step & boundary_next;
  assign discard     = boundary & (phase_restart | hold_busy);
  assign drain_ok    = boundary & ~discard;
  assign close_now   = drain_ok & close_pending;
  assign first_check = drain_ok & epoch_first;
  assign lost_now    = first_check & bank_busy[epoch_bank];
  assign lost_any    = epoch_lost | lost_now;

  assign sample_run          = step;
  assign interval_first      = fresh | boundary_next;
  assign hold_copy           = drain_ok & ~lost_any;
  assign interval_request    = hold_copy;
  assign interval_write_only = epoch_first;
  assign snapshot_request    = close_now & ~lost_any;
  assign lost_epoch          = lost_now;

  // ---------------------------------------------------------------- counts
  logic [15:0] interval_l1_next;
  logic [15:0] interval_l2_next;
  logic [31:0] epoch_l1_base;
  logic [31:0] epoch_l2_base;
  logic [7:0]  discard_total;

  assign interval_l1_next = (boundary_next ? 16'd0 : interval_l1) + {15'd0, l1_valid};
  assign interval_l2_next = (boundary_next ? 16'd0 : interval_l2) + {15'd0, l2_valid};
  assign epoch_l1_base    = epoch_first ? 32'd0 : epoch_l1;
  assign epoch_l2_base    = epoch_first ? 32'd0 : epoch_l2;
  assign discard_total    = (discards == 8'hFF) ? 8'hFF : discards + {7'd0, discard};

  // ---------------------------------------------------------------- clock gates of the sample state
  logic clock_step;
  logic clock_code;
  logic clock_boundary;
  logic clock_status;

  sqm_clock_gate u_gate_step     (.clk(clk), .enable(step | restart | in_reset), .test_enable(scan_en),
                                  .gated_clk(clock_step));
  sqm_clock_gate u_gate_code     (.clk(clk), .enable(step | restart | phase_write | in_reset), .test_enable(scan_en),
                                  .gated_clk(clock_code));
  sqm_clock_gate u_gate_boundary (.clk(clk), .enable(boundary | restart | in_reset), .test_enable(scan_en),
                                  .gated_clk(clock_boundary));
  sqm_clock_gate u_gate_status   (.clk(clk), .enable(discard | lost_now | in_reset), .test_enable(scan_en),
                                  .gated_clk(clock_status));

  // ---------------------------------------------------------------- every sample
  always_ff @(posedge clock_step or negedge rst_n) begin
    if (!rst_n) begin
      l1_phase_acc  <= '0;
      l1_cycles     <= '0;
      l2_phase_acc  <= '0;
      l2_cycles     <= '0;
      history       <= '0;
      interval_l1   <= '0;
      interval_l2   <= '0;
      incomplete_l1 <= 1'b0;
      incomplete_l2 <= 1'b0;
      fresh         <= 1'b0;
    end else if (restart) begin
      l1_phase_acc  <= '0;
      l1_cycles     <= '0;
      l2_phase_acc  <= '0;
      l2_cycles     <= '0;
      history       <= '0;
      interval_l1   <= '0;
      interval_l2   <= '0;
      incomplete_l1 <= 1'b0;
      incomplete_l2 <= 1'b0;
      fresh         <= 1'b1;
    end else begin
      l1_phase_acc  <= l1_phase_next;
      l1_cycles     <= l1_cycles + l1_cycles_step;
      l2_phase_acc  <= l2_phase_next;
      l2_cycles     <= l2_cycles + l2_cycles_step;
      history       <= history_next[30:0];
      interval_l1   <= interval_l1_next;
      interval_l2   <= interval_l2_next;
      incomplete_l1 <= (close_now ? 1'b0 : incomplete_l1) | ~l1_valid;
      incomplete_l2 <= (close_now ? 1'b0 : incomplete_l2) | ~l2_valid;
      fresh         <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- code phase and W count
  // A code phase write lands between two samples and restarts the interval.
  always_ff @(posedge clock_code or negedge rst_n) begin
    if (!rst_n) begin
      code_phase    <= '0;
      w_count       <= '0;
      boundary_next <= 1'b0;
      phase_restart <= 1'b0;
    end else if (restart) begin
      code_phase    <= '0;
      w_count       <= '0;
      boundary_next <= 1'b0;
      phase_restart <= 1'b0;
    end else if (phase_write) begin
      code_phase    <= reg_wdata;
      w_count       <= '0;
      boundary_next <= 1'b1;
      phase_restart <= 1'b1;
    end else begin
      code_phase    <= code_phase_next;
      boundary_next <= w_complete;
      phase_restart <= 1'b0;
      if (w_complete) begin
        w_count <= '0;
      end else if (code_carry) begin
        w_count <= w_count_next;
      end
    end
  end

  always_ff @(posedge clock_chip or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if (restart) begin
      chip_count <= '0;
    end else begin
      chip_count <= chip_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------- W boundaries and epochs
  // The epoch counts are read by a queued snapshot, so a restart leaves them
  // and the first interval of the new epoch overwrites them.
  always_ff @(posedge clock_boundary or negedge rst_n) begin
    if (!rst_n) begin
      w_chips_active <= sqm_pkg::W_CHIPS_RESET;
      epoch_l1       <= '0;
      epoch_l2       <= '0;
      discards       <= '0;
      epoch_first    <= 1'b1;
      epoch_lost     <= 1'b0;
      epoch_bank     <= 1'b0;
      lost_before    <= 1'b0;
      run_first      <= 1'b1;
    end else if (restart) begin
      w_chips_active <= w_chips_clamped;
      discards       <= '0;
      epoch_first    <= 1'b1;
      epoch_lost     <= 1'b0;
      epoch_bank     <= 1'b0;
      lost_before    <= 1'b0;
      run_first      <= 1'b1;
    end else begin
      w_chips_active <= w_chips_clamped;

      if (drain_ok) begin
        epoch_l1 <= epoch_l1_base + {16'd0, interval_l1};
        epoch_l2 <= epoch_l2_base + {16'd0, interval_l2};
      end

      if (close_now) begin
        discards    <= '0;
        epoch_first <= 1'b1;
        epoch_lost  <= 1'b0;
        epoch_bank  <= ~epoch_bank;
      end else begin
        discards <= discard_total;
        if (first_check) begin
          epoch_first <= 1'b0;
          epoch_lost  <= lost_now;
        end
      end

      if (lost_now) begin
        lost_before <= 1'b1;
      end else if (close_now & ~lost_any) begin
        lost_before <= 1'b0;
      end

      if (close_now & ~lost_any) begin
        run_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock_status or negedge rst_n) begin
    if (!rst_n) begin
      status_discards <= '0;
      status_lost     <= '0;
    end else begin
      status_discards <= status_discards + {15'd0, discard & (status_discards != 16'hFFFF)};
      status_lost     <= status_lost + {15'd0, lost_now & (status_lost != 16'hFFFF)};
    end
  end

  // ---------------------------------------------------------------- channel control update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      start_pending <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (restart) begin
        running       <= 1'b1;
        start_pending <= 1'b0;
        close_pending <= 1'b0;
      end else if (close_now) begin
        close_pending <= 1'b0;
      end
      if (mark_pulse & running) begin
        close_pending <= 1'b1;
      end
      if (write_ctrl) begin
        if (!reg_wdata[0]) begin
          running       <= 1'b0;
          start_pending <= 1'b0;
          close_pending <= 1'b0;
        end else if (reg_wdata[1]) begin
          start_pending <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- epoch snapshot
  logic        snapshot_enable;
  logic        clock_snapshot;
  logic [7:0]  snapshot_discards;
  logic        snapshot_lost;
  logic        snapshot_incomplete_l1;
  logic        snapshot_incomplete_l2;
  logic        snapshot_run_first;
  logic [15:0] snapshot_mark;

  assign snapshot_enable = snapshot_request;

  sqm_clock_gate u_gate_snapshot (.clk(clk), .enable(snapshot_enable), .test_enable(scan_en), .gated_clk(clock_snapshot));

  always_ff @(posedge clock_snapshot) begin
    word_code              <= {chip_count, code_phase[31:16]};
    word_l1_phase          <= {l1_cycles, l1_phase_acc[31:16]};
    word_l2_phase          <= {l2_cycles, l2_phase_acc[31:16]};
    snapshot_discards      <= discard_total;
    snapshot_lost          <= lost_before;
    snapshot_incomplete_l1 <= incomplete_l1;
    snapshot_incomplete_l2 <= incomplete_l2;
    snapshot_run_first     <= run_first;
    snapshot_mark          <= mark_count;
  end

  assign word_l1_count = epoch_l1;
  assign word_l2_count = epoch_l2;
  // Bit 27 marks the first written epoch of a run, which starts the
  // divergence filters again in the shared unit.
  assign word_epoch    = {4'd0, snapshot_run_first, snapshot_incomplete_l2, snapshot_incomplete_l1,
                          snapshot_lost, snapshot_discards, snapshot_mark};

  // ---------------------------------------------------------------- register read
  always_comb begin
    case (reg_word)
      WORD_CTRL:      reg_rdata = {29'd0, running, 1'b0, enable};
      WORD_PRN:       reg_rdata = {26'd0, prn};
      WORD_L1_FREQ:   reg_rdata = l1_freq;
      WORD_L2_FREQ:   reg_rdata = l2_freq;
      WORD_CODE_FREQ: reg_rdata = code_freq;
      WORD_W_CHIPS:   reg_rdata = {27'd0, w_chips};
      WORD_L2_TAP:    reg_rdata = {21'd0, l2_spacing, 3'd0, l2_prompt_tap};
      WORD_STATUS:    reg_rdata = {status_lost, status_discards};
      default:        reg_rdata = '0;
    endcase
  end

endmodule
