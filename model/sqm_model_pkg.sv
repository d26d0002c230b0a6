// ============================================================================
// sqm_model_pkg.sv : reference model of channels and result program
// ============================================================================
// Classes share this file with their package, and some members are only
// read by a testbench, so these two warnings are off here.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
package sqm_model_pkg;

  // ==========================================================================
  // Shared arithmetic
  // ==========================================================================

  // wipeoff values by p[31:29]
  localparam int WIPE_COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int WIPE_SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  function automatic int effective_w_chips(int value);
    int chips;
    chips = value & 31;
    return (chips < 16) ? 16 : chips;
  endfunction

  // r(v): arithmetic shift by S, saturated to 16 bits
  function automatic int r_sat(bit [31:0] value, int shift);
    int shifted;
    shifted = $signed(value) >>> (shift & 31);
    if (shifted > 32767)
      return 32767;
    if (shifted < -32768)
      return -32768;
    return shifted;
  endfunction

  // pow(I, Q), at most 2^31
  function automatic bit [31:0] pow_sum(bit [31:0] i_word, bit [31:0] q_word, int shift);
    longint i_value;
    longint q_value;
    i_value = longint'(r_sat(i_word, shift));
    q_value = longint'(r_sat(q_word, shift));
    return 32'(i_value * i_value + q_value * q_value);
  endfunction

  // div(n, d): n signed, d unsigned, Q15 result in -32767..32767
  function automatic int div_q15(bit [31:0] numerator, bit [31:0] denominator);
    longint magnitude;
    longint quotient;
    if (denominator == 0 || numerator == 0)
      return 0;
    magnitude = longint'($signed(numerator));
    if (magnitude < 0)
      magnitude = -magnitude;
    quotient = (magnitude * 32768) / longint'({32'b0, denominator});
    if (quotient > 32767)
      quotient = 32767;
    return numerator[31] ? -int'(quotient) : int'(quotient);
  endfunction

  // ==========================================================================
  // Status counters
  // ==========================================================================
  // Event counts readable over APB hold at all ones instead of wrapping
  function automatic bit [31:0] count_up(bit [31:0] count, int unsigned events, int width);
    longint top;
    longint total;
    top   = (longint'(1) << width) - 1;
    total = longint'({32'b0, count}) + longint'({32'b0, events});
    return 32'((total > top) ? top : total);
  endfunction

  // Counts of LANE_STATUS [23:8], LOST_EPOCHS and every context's STATUS.
  // A new object, or clear(), is the state after core reset. Several events
  // in one cycle add as one sum, which saturates the same way.
  class sqm_status_counts;
    bit [7:0]  restarts;
    bit [7:0]  misalignments;
    bit [31:0] lost_epochs;
    bit [15:0] discards [];
    bit [15:0] lost [];

    function new(int contexts);
      discards = new[contexts];
      lost     = new[contexts];
      clear();
    endfunction

    function void clear();
      restarts      = '0;
      misalignments = '0;
      lost_epochs   = '0;
      foreach (discards[c]) begin
        discards[c] = '0;
        lost[c]     = '0;
      end
    endfunction

    function void restart(int events = 1);
      restarts = 8'(count_up(32'(restarts), events, 8));
    endfunction

    function void misalign(int lanes);
      misalignments = 8'(count_up(32'(misalignments), lanes, 8));
    endfunction

    function void discard(int c, int events = 1);
      discards[c] = 16'(count_up(32'(discards[c]), events, 16));
    endfunction

    // lost epochs of one context, which also count in LOST_EPOCHS
    function void lose(int c, int events = 1);
      lost[c]     = 16'(count_up(32'(lost[c]), events, 16));
      lost_epochs = count_up(lost_epochs, events, 32);
    endfunction

    function bit [15:0] lane_counts();
      return {misalignments, restarts};
    endfunction

    function bit [31:0] status(int c);
      return {lost[c], discards[c]};
    endfunction
  endclass

  // ==========================================================================
  // P code generator
  // ==========================================================================
  // new(prn)       PRN 1 to 37 after masking to 6 bits, else taken as 1
  // chip()         chip of the current state, X1 ^ X2 delayed by PRN chips
  // advance()      one chip step with the X1A/X2A and X1B/X2B short cycles
  // Registers and counters are public so that a test can look at them.
  class sqm_pcode;
    localparam bit [11:0] X1A_INIT = 12'h248;
    localparam bit [11:0] X1B_INIT = 12'h554;
    localparam bit [11:0] X2A_INIT = 12'h925;
    localparam bit [11:0] X2B_INIT = 12'h554;

    // feedback masks, bit k-1 for term X^k
    localparam bit [11:0] X1A_MASK = 12'b1100_1010_0000;
    localparam bit [11:0] X1B_MASK = 12'b1111_1001_0011;
    localparam bit [11:0] X2A_MASK = 12'b1111_1101_1101;
    localparam bit [11:0] X2B_MASK = 12'b1001_1000_1110;

    int        prn_number;
    bit [11:0] x1a;
    bit [11:0] x1b;
    bit [11:0] x2a;
    bit [11:0] x2b;
    int        count_a;
    int        count_b;
    bit [36:0] history;

    // PRN register field is [5:0]
    function new(int prn);
      int field;
      field      = prn & 63;
      prn_number = (field >= 1 && field <= 37) ? field : 1;
      reset();
    endfunction

    function void reset();
      x1a     = X1A_INIT;
      x1b     = X1B_INIT;
      x2a     = X2A_INIT;
      x2b     = X2B_INIT;
      count_a = 0;
      count_b = 0;
      history = '0;
    endfunction

    function bit x1();
      return x1a[11] ^ x1b[11];
    endfunction

    function bit x2();
      return x2a[11] ^ x2b[11];
    endfunction

    function bit chip();
      return x1a[11] ^ x1b[11] ^ history[prn_number-1];
    endfunction

    function void advance();
      history = {history[35:0], x2a[11] ^ x2b[11]};

      if (count_a == 4091) begin
        x1a     = X1A_INIT;
        x2a     = X2A_INIT;
        count_a = 0;
      end else begin
        x1a     = {x1a[10:0], ^(x1a & X1A_MASK)};
        x2a     = {x2a[10:0], ^(x2a & X2A_MASK)};
        count_a = count_a + 1;
      end

      if (count_b == 4092) begin
        x1b     = X1B_INIT;
        x2b     = X2B_INIT;
        count_b = 0;
      end else begin
        x1b     = {x1b[10:0], ^(x1b & X1B_MASK)};
        x2b     = {x2b[10:0], ^(x2b & X2B_MASK)};
        count_b = count_b + 1;
      end
    endfunction
  endclass

  // ==========================================================================
  // Channel
  // ==========================================================================
  // One context from its channel start. Each step() is one sample slot, with
  // samples as ints in -8..7. step() returns 1 when the slot is a W boundary
  // that closed an interval, and last_interval() then gives its record: words
  // 0 to 28 (despread sums and prompt magnitude), the interval's valid sample
  // counts, words 29 to 31 as snapshots at the boundary sample, and the index
  // of that sample counted from the channel start. last_w_estimate() gives
  // that interval's W estimate (+1 or -1).
  //
  // A channel start is a new object, and stopping a channel drops it.
  //
  // Writes, each called between two step() calls, as the register write does:
  //   set_l1_freq, set_l2_freq, set_code_freq   from the next sample
  //   set_l2_tap(tap, spacing)                  from the next sample
  //   set_w_chips(value)                        from the next W boundary,
  //     as value[4:0] with values below 16 taken as 16
  //   set_code_phase(value)                     see below
  // After set_code_phase() the next sample sets a to the value and starts a
  // new W interval, which also takes up W_CHIPS. The partials held then are
  // discarded and counted (discarded_total and the epoch), even when the
  // previous sample completed an interval, so no record is made and step()
  // returns 0. The generator, chip counter and code history run on.
  // discarded_total holds at 0xFFFF, while discard_events counts on.
  //
  // Epochs:
  //   request_epoch(mark_count)  the epoch closes at the next closing
  //     boundary, that sample included if it is one
  //   epoch_closed()             after step(): 1 if this boundary closed it
  //   last_bank(bank)            the closed epoch's 35 integrator words
  //   note_lost_epoch()          the closed epoch was lost: the next one
  //     carries the lost flag, and the run-first mark if this one had it
  // The first closed epoch of the object carries the run-first mark, bit 27
  // of the epoch word.
  // An invalid sample of a band anywhere in the epoch, a discarded interval
  // included, flags that band incomplete. The bank has no drain timing, so
  // it never discards a boundary that meets the drain and never loses an
  // epoch on its own. Partials are kept at full width, which matches a
  // 16-bit partial while an interval has fewer than 512 valid samples.
  class sqm_channel;
    sqm_pcode  generator;

    bit [31:0] l1_step;
    bit [31:0] l2_step;
    bit [31:0] code_step;
    int        l2_index [3];
    int        w_chips_written;
    int        w_chips_active;

    // NCOs and counters
    bit [31:0] p1;
    bit [31:0] p2;
    bit [15:0] cycles1;
    bit [15:0] cycles2;
    bit [31:0] a;
    bit [15:0] chip_count;
    int        w_count;
    bit [31:0] history;
    bit        boundary_next;
    bit        phase_pending;
    bit [31:0] phase_value;
    longint    slot_index;
    bit [15:0] discarded_total;
    longint    discard_events;

    // interval partials
    int        partial [28];
    int        magnitude;
    int        count1;
    int        count2;

    // last interval record
    bit [31:0] record_words [29];
    int        record_count1;
    int        record_count2;
    bit [31:0] record_code;
    bit [31:0] record_carr1;
    bit [31:0] record_carr2;
    longint    record_index;
    bit        record_negative;

    // epoch
    bit        epoch_requested;
    bit [15:0] epoch_mark;
    bit        epoch_lost;
    bit        run_first;
    bit        run_first_taken;
    bit        epoch_first;
    bit [31:0] epoch_words [29];
    int        epoch_count1;
    int        epoch_count2;
    int        epoch_discarded;
    bit        epoch_invalid1;
    bit        epoch_invalid2;
    bit        closed_epoch;
    bit [31:0] bank_words [35];

    function new(int prn, bit [31:0] l1_freq, bit [31:0] l2_freq, bit [31:0] code_freq,
                 int w_chips, int l2_tap, int l2_spacing);
      generator       = new(prn);
      l1_step         = l1_freq;
      l2_step         = l2_freq;
      code_step       = code_freq;
      set_l2_tap(l2_tap, l2_spacing);
      w_chips_written = effective_w_chips(w_chips);
      w_chips_active  = w_chips_written;
      p1              = '0;
      p2              = '0;
      cycles1         = '0;
      cycles2         = '0;
      a               = '0;
      chip_count      = '0;
      w_count         = 0;
      history         = '0;
      boundary_next   = 1'b0;
      phase_pending   = 1'b0;
      phase_value     = '0;
      slot_index      = 0;
      discarded_total = '0;
      discard_events  = 0;
      epoch_requested = 1'b0;
      epoch_mark      = '0;
      epoch_lost      = 1'b0;
      run_first       = 1'b1;
      run_first_taken = 1'b0;
      closed_epoch    = 1'b0;
      clear_partials();
      clear_epoch();
    endfunction

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------
    function void set_l1_freq(bit [31:0] value);
      l1_step = value;
    endfunction

    function void set_l2_freq(bit [31:0] value);
      l2_step = value;
    endfunction

    function void set_code_freq(bit [31:0] value);
      code_step = value;
    endfunction

    function void set_w_chips(int value);
      w_chips_written = effective_w_chips(value);
    endfunction

    function void set_code_phase(bit [31:0] value);
      phase_pending = 1'b1;
      phase_value   = value;
    endfunction

    function void set_l2_tap(int tap, int spacing);
      int t;
      int s;
      t           = tap & 31;
      s           = spacing & 7;
      l2_index[0] = (t - s < 0) ? 0 : t - s;
      l2_index[1] = t;
      l2_index[2] = (t + s > 31) ? 31 : t + s;
    endfunction

    function void request_epoch(bit [15:0] mark_count);
      epoch_requested = 1'b1;
      epoch_mark      = mark_count;
    endfunction

    function void note_lost_epoch();
      epoch_lost = 1'b1;
      if (run_first_taken)
        run_first = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Interval and epoch bookkeeping
    // ------------------------------------------------------------------------
    function void clear_partials();
      foreach (partial[k])
        partial[k] = 0;
      magnitude = 0;
      count1    = 0;
      count2    = 0;
    endfunction

    function void clear_epoch();
      foreach (epoch_words[k])
        epoch_words[k] = '0;
      epoch_first     = 1'b1;
      epoch_count1    = 0;
      epoch_count2    = 0;
      epoch_discarded = 0;
      epoch_invalid1  = 1'b0;
      epoch_invalid2  = 1'b0;
    endfunction

    function void discard_interval();
      discarded_total = 16'(count_up(32'(discarded_total), 1, 16));
      discard_events  = discard_events + 1;
      epoch_discarded = epoch_discarded + 1;
      clear_partials();
    endfunction

    function void close_interval();
      bit        negate;
      bit [31:0] epoch_word;

      // W estimate and despread
      negate          = (partial[10] < 0);
      record_negative = negate;
      for (int k = 0; k < 28; k++)
        record_words[k] = negate ? -partial[k] : partial[k];
      record_words[28] = magnitude;
      record_count1    = count1;
      record_count2    = count2;
      record_code      = {chip_count, a[31:16]};
      record_carr1     = {cycles1, p1[31:16]};
      record_carr2     = {cycles2, p2[31:16]};
      record_index     = slot_index;

      // integrate into the epoch
      for (int k = 0; k < 29; k++)
        epoch_words[k] = epoch_first ? record_words[k] : epoch_words[k] + record_words[k];
      epoch_first  = 1'b0;
      epoch_count1 = epoch_count1 + count1;
      epoch_count2 = epoch_count2 + count2;
      clear_partials();

      // epoch close
      if (epoch_requested) begin
        epoch_word        = {16'b0, epoch_mark};
        epoch_word[23:16] = (epoch_discarded > 255) ? 8'd255 : 8'(epoch_discarded);
        epoch_word[24]    = epoch_lost;
        epoch_word[25]    = epoch_invalid1;
        epoch_word[26]    = epoch_invalid2;
        epoch_word[27]    = run_first;
        run_first_taken   = run_first;
        run_first         = 1'b0;
        for (int k = 0; k < 29; k++)
          bank_words[k] = epoch_words[k];
        bank_words[29]  = record_code;
        bank_words[30]  = record_carr1;
        bank_words[31]  = record_carr2;
        bank_words[32]  = epoch_count1;
        bank_words[33]  = epoch_count2;
        bank_words[34]  = epoch_word;
        closed_epoch    = 1'b1;
        epoch_requested = 1'b0;
        epoch_lost      = 1'b0;
        clear_epoch();
      end
    endfunction

    // ------------------------------------------------------------------------
    // One sample slot
    // ------------------------------------------------------------------------
    function bit step(int l1_i, int l1_q, int l2_i, int l2_q, bit l1_valid, bit l2_valid);
      bit        closed;
      bit        chip;
      bit [2:0]  octant;
      int        i_wiped;
      int        q_wiped;
      bit [32:0] total;

      closed       = 1'b0;
      closed_epoch = 1'b0;

      // restart or boundary
      if (phase_pending) begin
        phase_pending  = 1'b0;
        a              = phase_value;
        w_count        = 0;
        boundary_next  = 1'b0;
        w_chips_active = w_chips_written;
        discard_interval();
      end else if (boundary_next) begin
        boundary_next  = 1'b0;
        w_chips_active = w_chips_written;
        close_interval();
        closed         = 1'b1;
      end

      // code history
      chip    = generator.chip();
      history = {history[30:0], chip};

      // L1 wipeoff and taps
      if (l1_valid) begin
        octant  = p1[31:29];
        i_wiped = l1_i * WIPE_COS[octant] + l1_q * WIPE_SIN[octant];
        q_wiped = l1_q * WIPE_COS[octant] - l1_i * WIPE_SIN[octant];
        for (int k = 0; k < 11; k++) begin
          if (history[k]) begin
            partial[2*k]   -= i_wiped;
            partial[2*k+1] -= q_wiped;
          end else begin
            partial[2*k]   += i_wiped;
            partial[2*k+1] += q_wiped;
          end
        end
        magnitude += ((i_wiped < 0) ? -i_wiped : i_wiped) + ((q_wiped < 0) ? -q_wiped : q_wiped);
        count1++;
      end else begin
        epoch_invalid1 = 1'b1;
      end

      // L2 wipeoff and taps
      if (l2_valid) begin
        octant  = p2[31:29];
        i_wiped = l2_i * WIPE_COS[octant] + l2_q * WIPE_SIN[octant];
        q_wiped = l2_q * WIPE_COS[octant] - l2_i * WIPE_SIN[octant];
        for (int j = 0; j < 3; j++) begin
          if (history[l2_index[j]]) begin
            partial[22+2*j] -= i_wiped;
            partial[23+2*j] -= q_wiped;
          end else begin
            partial[22+2*j] += i_wiped;
            partial[23+2*j] += q_wiped;
          end
        end
        count2++;
      end else begin
        epoch_invalid2 = 1'b1;
      end

      // NCO advance
      total   = {1'b0, p1} + {1'b0, l1_step};
      p1      = total[31:0];
      cycles1 = cycles1 + 16'(total[32]) - 16'(l1_step[31]);
      total   = {1'b0, p2} + {1'b0, l2_step};
      p2      = total[31:0];
      cycles2 = cycles2 + 16'(total[32]) - 16'(l2_step[31]);
      total   = {1'b0, a} + {1'b0, code_step};
      a       = total[31:0];
      if (total[32]) begin
        generator.advance();
        chip_count = chip_count + 16'd1;
        w_count    = w_count + 1;
        if (w_count == w_chips_active) begin
          w_count       = 0;
          boundary_next = 1'b1;
        end
      end

      slot_index++;
      return closed;
    endfunction

    function void last_interval(output bit [31:0] words [29], output int l1_count, output int l2_count,
                                output bit [31:0] code_word, output bit [31:0] carr1_word,
                                output bit [31:0] carr2_word, output longint sample_index);
      words        = record_words;
      l1_count     = record_count1;
      l2_count     = record_count2;
      code_word    = record_code;
      carr1_word   = record_carr1;
      carr2_word   = record_carr2;
      sample_index = record_index;
    endfunction

    function int last_w_estimate();
      return record_negative ? -1 : 1;
    endfunction

    function bit epoch_closed();
      return closed_epoch;
    endfunction

    function void last_bank(output bit [31:0] bank [35]);
      bank = bank_words;
    endfunction
  endclass

  // ==========================================================================
  // Result program
  // ==========================================================================
  // Slot state of the divergence filters. A new object, or clear(), holds no
  // values yet, so the next epoch initializes them as a run-first epoch does.
  class sqm_slot_state;
    bit        valid;
    bit [31:0] x_prev;
    bit [31:0] c;
    bit [31:0] f1;
    bit [31:0] f2;

    function new();
      clear();
    endfunction

    function void clear();
      valid  = 1'b0;
      x_prev = '0;
      c      = '0;
      f1     = '0;
      f2     = '0;
    endfunction
  endclass

  // One packet from one closed bank, updating the slot state in place. The
  // four settings are those that the program took from RESULT_CTRL when it
  // started, one value for the whole packet. An epoch with the run-first
  // mark (bank[34][27]) initializes the states, and every other epoch
  // continues them, also one of an earlier run whose program comes after a
  // new start. The state object must exist. It is passed as a plain handle,
  // because a ref to an array element with a loop index gave the wrong
  // handle in Verilator 5.046.
  function automatic void result_packet(input bit [31:0] bank [35], input int ctx, input int result_shift,
                                        input int k1, input int k2, input int cmc_scale,
                                        input sqm_slot_state st, output bit [31:0] packet [16]);
    int        shift;
    int        k1_shift;
    int        k2_shift;
    bit [31:0] early;
    bit [31:0] late;
    bit [31:0] power;
    int        dll;
    int        pll1;
    int        pll2;
    bit [15:0] ratio [11];
    bit [31:0] x;
    bit [31:0] difference;
    bit        divergence_valid;
    bit        lost;
    bit        incomplete1;
    bit        incomplete2;

    shift       = result_shift & 31;
    k1_shift    = k1 & 15;
    k2_shift    = k2 & 15;
    lost        = bank[34][24];
    incomplete1 = bank[34][25];
    incomplete2 = bank[34][26];

    // discriminators
    early = pow_sum(bank[22], bank[23], shift);
    late  = pow_sum(bank[26], bank[27], shift);
    dll   = div_q15(early - late, early + late);
    power = pow_sum(bank[10], bank[11], shift);
    pll1  = div_q15(r_sat(bank[10], shift) * r_sat(bank[11], shift), power);
    power = pow_sum(bank[24], bank[25], shift);
    pll2  = div_q15(r_sat(bank[24], shift) * r_sat(bank[25], shift), power);
    for (int k = 0; k < 11; k++)
      ratio[k] = 16'(div_q15(bank[2*k], bank[10]));

    // divergence filters
    x                = bank[29] * 32'(cmc_scale & 16'hFFFF) - bank[30];
    divergence_valid = 1'b0;
    if (bank[34][27] || !st.valid) begin
      st.valid  = 1'b1;
      st.x_prev = x;
      st.c      = '0;
      st.f1     = '0;
      st.f2     = '0;
    end else begin
      difference = x - st.x_prev;
      st.x_prev  = x;
      st.c       = st.c + difference;
      if (!incomplete1 && !incomplete2) begin
        st.f1            = st.f1 + 32'($signed(st.c - st.f1) >>> k1_shift);
        st.f2            = st.f2 + 32'($signed(st.c - st.f2) >>> k2_shift);
        divergence_valid = 1'b1;
      end
    end

    // packet
    packet[0]  = {3'b0, 5'(ctx), 8'b0, bank[34][15:0]};
    packet[1]  = {16'b0, bank[34][23:16], 4'b0, divergence_valid, incomplete2, incomplete1, lost};
    packet[2]  = bank[32];
    packet[3]  = bank[33];
    packet[4]  = dll;
    packet[5]  = pll1;
    packet[6]  = pll2;
    packet[7]  = {ratio[1], ratio[0]};
    packet[8]  = {ratio[3], ratio[2]};
    packet[9]  = {ratio[6], ratio[4]};
    packet[10] = {ratio[8], ratio[7]};
    packet[11] = {ratio[10], ratio[9]};
    packet[12] = bank[29];
    packet[13] = bank[30];
    packet[14] = x;
    packet[15] = st.f1 - st.f2;
  endfunction

  // ==========================================================================
  // Signal source
  // ==========================================================================
  // Synthetic satellites on the four lanes, one sample per lane per next().
  // Each satellite has its own P code generator and code NCO, exactly as a
  // channel has, a random W sign per w_len_chips chips common to L1 and L2,
  // and carrier phase accumulators whose top 8 bits index a 256-entry table.
  // The sum of the satellites and the noise is rounded and saturated to 4
  // bits. The noise is an Irwin-Hall sum of four bytes from a seeded
  // xorshift generator, so a seed gives the same lanes in every simulator.
  //
  // Units: amplitude and noise count in steps of set_units() sixteenths of an
  // LSB (16 by default, so 1 is one LSB). A satellite of amplitude A gives
  // A cos and A sin of its carrier phase. The noise belongs to the lane, so
  // its sigma is the largest noise given to add_satellite(), or the value of
  // a later set_noise(). An interval holds only about 20 chips, so 20
  // satellites of equal amplitude interfere enough that the W estimate is
  // right in only about 90% of intervals, whatever the noise.
  //
  // add_satellite(..., start_sample, code_delay) numbers satellites from 0
  // in the order of the calls. At source sample start_sample, counted from
  // the first next() (0 by default), the satellite's generator, NCOs, W
  // count and history restart, and its code is delayed by code_delay samples
  // (5 by default). A channel whose sample 0 is that source sample then finds
  // the satellite on its L1 prompt tap 5 and, at the reset L2_TAP, on the L2
  // prompt. restart_satellite(index, start_sample) moves the restart to a
  // later sample.
  class sqm_signal_source;
    localparam int MAX_SATELLITES = 64;

    bit [31:0] state;
    int        unit;
    int        noise_sigma;
    longint    sample_index;
    int        trig_cos [256];
    int        trig_sin [256];

    int        count;
    sqm_pcode  generator     [MAX_SATELLITES];
    bit [31:0] sat_l1_freq   [MAX_SATELLITES];
    bit [31:0] sat_l2_freq   [MAX_SATELLITES];
    bit [31:0] sat_code_freq [MAX_SATELLITES];
    int        sat_amplitude [MAX_SATELLITES];
    int        w_len         [MAX_SATELLITES];
    longint    start         [MAX_SATELLITES];
    int        delay         [MAX_SATELLITES];
    bit [31:0] p1            [MAX_SATELLITES];
    bit [31:0] p2            [MAX_SATELLITES];
    bit [31:0] a             [MAX_SATELLITES];
    int        w_count       [MAX_SATELLITES];
    bit        w_bit         [MAX_SATELLITES];
    bit [31:0] history       [MAX_SATELLITES];

    function new(int seed);
      real angle;
      state        = (seed == 0) ? 32'h2545F491 : 32'(seed);
      unit         = 16;
      noise_sigma  = 0;
      sample_index = 0;
      count        = 0;
      for (int index = 0; index < 256; index++) begin
        angle           = 2.0 * 3.14159265358979323846 * index / 256.0;
        trig_cos[index] = int'($floor(256.0 * $cos(angle) + 0.5));
        trig_sin[index] = int'($floor(256.0 * $sin(angle) + 0.5));
      end
    endfunction

    function bit [31:0] random32();
      bit [31:0] x;
      x     = state;
      x     = x ^ (x << 13);
      x     = x ^ (x >> 17);
      x     = x ^ (x << 5);
      state = x;
      return x;
    endfunction

    function void set_units(int sixteenths);
      unit = sixteenths;
    endfunction

    function void set_noise(int sigma);
      noise_sigma = sigma * unit;
    endfunction

    function void restart(int index);
      bit [31:0] value;
      generator[index].reset();
      p1[index]      = '0;
      p2[index]      = '0;
      a[index]       = '0;
      w_count[index] = 0;
      value          = random32();
      w_bit[index]   = value[31];
      history[index] = '0;
    endfunction

    function void add_satellite(int prn, bit [31:0] l1_freq, bit [31:0] l2_freq, bit [31:0] code_freq,
                                int amplitude, int w_len_chips, int noise,
                                longint start_sample = 0, int code_delay = 5);
      int index;
      index = count;
      if (index >= MAX_SATELLITES)
        return;
      count                = count + 1;
      generator[index]     = new(prn);
      sat_l1_freq[index]   = l1_freq;
      sat_l2_freq[index]   = l2_freq;
      sat_code_freq[index] = code_freq;
      sat_amplitude[index] = amplitude * unit;
      w_len[index]         = (w_len_chips < 1) ? 1 : w_len_chips;
      start[index]         = start_sample;
      delay[index]         = (code_delay < 0) ? 0 : ((code_delay > 31) ? 31 : code_delay);
      restart(index);
      if (noise * unit > noise_sigma)
        noise_sigma = noise * unit;
    endfunction

    function void restart_satellite(int index, longint start_sample);
      start[index] = start_sample;
    endfunction

    // Irwin-Hall sum of four bytes, scaled to sigma in 1/4096 LSB
    function int noise_sample();
      bit [31:0] value;
      int        total;
      value = random32();
      total = int'(value[7:0]) + int'(value[15:8]) + int'(value[23:16]) + int'(value[31:24]);
      return ((total - 510) * noise_sigma * 443) >>> 8;
    endfunction

    function int quantize(int total);
      int value;
      value = (total + 2048) >>> 12;
      if (value > 7)
        return 7;
      if (value < -8)
        return -8;
      return value;
    endfunction

    function void next(output int l1_i, output int l1_q, output int l2_i, output int l2_q);
      int        sum [4];
      int        signed_amplitude;
      bit        sign_bit;
      bit [32:0] total;

      foreach (sum[lane])
        sum[lane] = 0;

      for (int index = 0; index < count; index++) begin
        if (sample_index == start[index])
          restart(index);

        // code and W sign
        sign_bit         = generator[index].chip() ^ w_bit[index];
        history[index]   = {history[index][30:0], sign_bit};
        signed_amplitude = history[index][delay[index]] ? -sat_amplitude[index] : sat_amplitude[index];

        // carriers
        sum[0] += signed_amplitude * trig_cos[p1[index][31:24]];
        sum[1] += signed_amplitude * trig_sin[p1[index][31:24]];
        sum[2] += signed_amplitude * trig_cos[p2[index][31:24]];
        sum[3] += signed_amplitude * trig_sin[p2[index][31:24]];

        // NCO advance
        p1[index] = p1[index] + sat_l1_freq[index];
        p2[index] = p2[index] + sat_l2_freq[index];
        total     = {1'b0, a[index]} + {1'b0, sat_code_freq[index]};
        a[index]  = total[31:0];
        if (total[32]) begin
          generator[index].advance();
          w_count[index] = w_count[index] + 1;
          if (w_count[index] == w_len[index]) begin
            w_count[index] = 0;
            total          = {1'b0, random32()};
            w_bit[index]   = total[31];
          end
        end
      end

      l1_i = quantize(sum[0] + noise_sample());
      l1_q = quantize(sum[1] + noise_sample());
      l2_i = quantize(sum[2] + noise_sample());
      l2_q = quantize(sum[3] + noise_sample());
      sample_index++;
    endfunction
  endclass

endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
