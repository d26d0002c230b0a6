// ============================================================================
// sqm_tb_scoreboard.sv : expected result packets from the reference model
// ============================================================================
`timescale 1ns/1ps
package sqm_tb_scoreboard;

  import sqm_model_pkg::*;
  import sqm_tb_pkg::*;

  // the design's own engine count; the register map leaves room for 20
  localparam int N_CONTEXTS = sqm_pkg::N_CONTEXTS;

  // ==========================================================================
  // Interval record
  // ==========================================================================
  // One W interval of a channel, [first, stop) in channel samples. A
  // discarded interval has no words and ends where the code phase was set.
  class sqm_tb_interval;
    longint    first;
    longint    stop;
    bit        discarded;
    bit [31:0] words [29];
    int        count1;
    int        count2;
    bit [31:0] code_word;
    bit [31:0] carr1_word;
    bit [31:0] carr2_word;
    bit        invalid1;
    bit        invalid2;
  endclass

  // ==========================================================================
  // Register write with an uncertain sample
  // ==========================================================================
  // The sample at which a write takes effect is known only to lie in [lo, hi]
  // until a packet shows which one it was.
  typedef enum int {WRITE_CODE_PHASE, WRITE_W_CHIPS} write_kind_t;

  class sqm_tb_write;
    write_kind_t kind;
    bit [31:0]   value;
    longint      lo;
    longint      hi;
    longint      at;
    longint      estimate;
    longint      boundary;
  endclass

  // ==========================================================================
  // Invalid span of one band, in global samples
  // ==========================================================================
  class sqm_tb_span;
    int     band;
    longint estimate;
    longint first;
    longint stop;
    bit     resolved;
    bit     open;
  endclass

  // ==========================================================================
  // RESULT_CTRL value and the time over which it may be in force
  // ==========================================================================
  // A write may apply from its setup phase on, and the value it replaces
  // until the write has ended.
  class sqm_tb_setting;
    bit [31:0] value;
    realtime   first;
    realtime   last;
  endclass

  // ==========================================================================
  // Channel
  // ==========================================================================
  class sqm_tb_channel;
    int             id;
    bit             running;
    bit             exact;
    int             prn;
    bit [31:0]      l1_freq;
    bit [31:0]      l2_freq;
    bit [31:0]      code_freq;
    int             w_chips;
    int             l2_tap;
    int             l2_spacing;

    sqm_channel     model;
    longint         start_word;
    realtime        start_time;
    sqm_tb_interval records [$];
    longint         interval_first;
    bit             invalid1_now;
    bit             invalid2_now;
    longint         discarded_seen;
    sqm_tb_write    writes [$];
    sqm_slot_state  slot;

    // bank of the last packet that matched the model
    bit             bank_known;
    int             bank_mark;
    bit [31:0]      last_bank [35];

    // first packet of the run
    int             run_packets;
    int             first_mark;
    bit [31:0]      first_status;
    bit [31:0]      first_divergence;

    // The run before the last start, kept while the packets of its closed
    // epochs may still leave: marks up to earlier_marks belong to it.
    sqm_tb_channel  earlier;
    int             earlier_marks;
    realtime        restart_done;
    int             requeued;

    int             previous_mark;
    int             previous_close;
    int             packets;
    real            lowest_rate;

    // A boundary closer than drain_hold samples to the last drained one
    // meets the drain and is discarded; 0 leaves drain timing out.
    int             drain_hold;
    longint         last_kept;
    int             collisions;

    function new(int index);
      id         = index;
      running    = 1'b0;
      exact      = 1'b0;
      prn        = 1;
      l1_freq    = 32'h0;
      l2_freq    = 32'h0;
      code_freq  = 32'h33333333;
      w_chips    = 20;
      l2_tap     = 5;
      l2_spacing = 1;
      slot       = new();
      bank_known = 1'b0;
      bank_mark  = 0;
      run_packets  = 0;
      earlier      = null;
      requeued     = 0;
      lowest_rate = 1.0e9;
      drain_hold = 0;
      last_kept  = 0;
      collisions = 0;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class sqm_tb_board;
    sqm_tb_channel channel [N_CONTEXTS];
    realtime       mark_time [$];
    sqm_tb_span    spans [$];

    // RESULT_CTRL values in write order, and arrival times of the packets
    // since the core reset
    sqm_tb_setting settings [$];
    realtime       arrivals [$];
    int            spanning_packets;
    int            newer_settings;

    // Engines process a word about this many words after the latest lane
    // captured it; the error is covered by the sample margins below.
    real           latency_words;
    longint        margin;
    longint        calibration;
    bit            calibrated;

    packet_t       loose [$];
    int            packets_checked;
    int            packets_failed;
    int            lost_flags;
    int            mismatch_reports;

    function new();
      foreach (channel[c])
        channel[c] = new(c);
      spanning_packets = 0;
      newer_settings   = 0;
      reset_settings(0.0);
      latency_words    = 6.0;
      margin           = 48;
      calibration      = 0;
      calibrated       = 1'b0;
      packets_checked  = 0;
      packets_failed   = 0;
      lost_flags       = 0;
      mismatch_reports = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Time and sample estimates
    // ------------------------------------------------------------------------
    function longint global_sample_at(realtime t);
      realtime shifted;
      longint  g;
      shifted = t - latency_words * lane_period;
      g       = stream.word_at(shifted, lane_period);
      return 2 * g + calibration;
    endfunction

    function realtime global_sample_time(longint s);
      return stream.word_time((s - calibration) / 2, lane_period) + latency_words * lane_period;
    endfunction

    function longint channel_sample_at(int c, realtime t);
      return global_sample_at(t) - 2 * channel[c].start_word;
    endfunction

    function longint run_sample_at(sqm_tb_channel ch, realtime t);
      return global_sample_at(t) - 2 * ch.start_word;
    endfunction

    // ------------------------------------------------------------------------
    // Result settings
    // ------------------------------------------------------------------------
    function void reset_settings(realtime t);
      sqm_tb_setting setting;
      setting       = new();
      setting.value = 32'h009A8408;
      setting.first = t;
      setting.last  = 1.0e18;
      settings.delete();
      settings.push_back(setting);
      arrivals.delete();
    endfunction

    function void result_ctrl(bit [31:0] value, realtime t_setup, realtime t_done);
      sqm_tb_setting setting;
      settings[settings.size() - 1].last = t_done + core_period;
      setting       = new();
      setting.value = value;
      setting.first = t_setup;
      setting.last  = 1.0e18;
      settings.push_back(setting);
    endfunction

    // Values that may have been in force when a program started between lo
    // and hi, oldest first
    function void settings_between(realtime lo, realtime hi, ref bit [31:0] values [$]);
      values.delete();
      foreach (settings[i]) begin
        if (settings[i].first > hi || settings[i].last < lo)
          continue;
        if (values.size() == 0 || values[values.size() - 1] != settings[i].value)
          values.push_back(settings[i].value);
      end
    endfunction

    function void packet_for(bit [31:0] bank [35], int c, bit [31:0] setting, sqm_slot_state state,
                             output bit [31:0] packet [16]);
      result_packet(bank, c, int'(setting[4:0]), int'(setting[11:8]), int'(setting[15:12]),
                    int'(setting[31:16]), state, packet);
    endfunction

    // ------------------------------------------------------------------------
    // Events from the test
    // ------------------------------------------------------------------------
    function void configure(int c, int prn, bit [31:0] l1_freq, bit [31:0] l2_freq,
                            bit [31:0] code_freq, int w_chips, int l2_tap, int l2_spacing);
      channel[c].prn        = prn;
      channel[c].l1_freq    = l1_freq;
      channel[c].l2_freq    = l2_freq;
      channel[c].code_freq  = code_freq;
      channel[c].w_chips    = w_chips;
      channel[c].l2_tap     = l2_tap;
      channel[c].l2_spacing = l2_spacing;
    endfunction

    // channel c started at global word start_word, a period start
    function void start(int c, longint start_word, realtime t);
      sqm_tb_channel ch;
      sqm_tb_channel earlier;
      ch                    = channel[c];
      ch.earlier            = null;
      if (ch.running && ch.previous_mark < mark_time.size()) begin
        earlier            = new ch;
        earlier.earlier    = null;
        ch.earlier         = earlier;
        ch.earlier_marks   = mark_time.size();
      end
      ch.restart_done       = $realtime;
      ch.model              = new(ch.prn, ch.l1_freq, ch.l2_freq, ch.code_freq, ch.w_chips,
                                  ch.l2_tap, ch.l2_spacing);
      ch.running            = 1'b1;
      ch.exact              = 1'b1;
      ch.start_word         = start_word;
      ch.start_time         = t;
      ch.records.delete();
      ch.writes.delete();
      ch.interval_first     = 0;
      ch.invalid1_now       = 1'b0;
      ch.invalid2_now       = 1'b0;
      ch.discarded_seen     = 0;
      ch.slot               = new();
      ch.bank_known         = 1'b0;
      ch.run_packets        = 0;
      ch.previous_mark      = mark_time.size();
      ch.previous_close     = -1;
      ch.last_kept          = -longint'(ch.drain_hold);
      ch.collisions         = 0;
      trace($sformatf("context %0d starts at word %0d", c, start_word));
    endfunction

    function void mark(realtime t);
      mark_time.push_back(t);
    endfunction

    // core reset: channels stop, mark count and slot states clear
    function void core_reset();
      foreach (channel[c]) begin
        channel[c].running = 1'b0;
        channel[c].exact   = 1'b0;
        channel[c].earlier = null;
      end
      mark_time.delete();
      spans.delete();
      reset_settings($realtime);
    endfunction

    function void add_write(int c, write_kind_t kind, bit [31:0] value, realtime t_setup, realtime t_done,
                            longint boundary = -1);
      sqm_tb_write   w;
      sqm_tb_channel ch;
      w          = new();
      w.boundary = boundary;
      w.kind     = kind;
      w.value    = value;
      w.estimate = channel_sample_at(c, t_setup);
      w.lo       = w.estimate - margin;
      w.hi       = channel_sample_at(c, t_done) + margin;
      w.at       = -1;
      if (w.lo < channel[c].model.slot_index)
        w.lo = channel[c].model.slot_index;

      // Pushed through a plain handle: Verilator 5.046 keeps only the last
      // element when a class queue is reached through an array element.
      ch = channel[c];
      ch.writes.push_back(w);
    endfunction

    // lane of band goes invalid near time t
    function void lane_invalid(int lane, realtime t);
      sqm_tb_span span;
      span          = new();
      span.band     = lane / 2;
      span.estimate = global_sample_at(t);
      span.resolved = 1'b0;
      span.open     = 1'b0;
      spans.push_back(span);
    endfunction

    // Epochs of every running channel stop being predictable
    function void disturb();
      foreach (channel[c])
        if (channel[c].running)
          channel[c].exact = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Sample validity
    // ------------------------------------------------------------------------
    function bit band_valid(int band, longint s);
      foreach (spans[i]) begin
        if (spans[i].band == band && spans[i].resolved) begin
          if (s >= spans[i].first && (spans[i].open || s < spans[i].stop))
            return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Model feed
    // ------------------------------------------------------------------------
    function void feed_one(sqm_tb_channel ch);
      longint         n;
      longint         s;
      int             l1_i;
      int             l1_q;
      int             l2_i;
      int             l2_q;
      bit             valid1;
      bit             valid2;
      bit             closed;
      sqm_tb_interval record;
      bit [31:0]      words [29];
      int             count1;
      int             count2;
      bit [31:0]      code_word;
      bit [31:0]      carr1_word;
      bit [31:0]      carr2_word;
      longint         index;

      n = ch.model.slot_index;
      foreach (ch.writes[i]) begin
        if (ch.writes[i].at == n) begin
          if (ch.writes[i].kind == WRITE_CODE_PHASE)
            ch.model.set_code_phase(ch.writes[i].value);
          else
            ch.model.set_w_chips(int'(ch.writes[i].value));
        end
      end

      s = 2 * ch.start_word + n;
      stream.sample(s, l1_i, l1_q, l2_i, l2_q);
      valid1 = band_valid(0, s);
      valid2 = band_valid(1, s);
      closed = ch.model.step(l1_i, l1_q, l2_i, l2_q, valid1, valid2);

      if (ch.model.discard_events != ch.discarded_seen) begin
        ch.discarded_seen  = ch.model.discard_events;
        record             = new();
        record.first       = ch.interval_first;
        record.stop        = n;
        record.discarded   = 1'b1;
        record.invalid1    = ch.invalid1_now;
        record.invalid2    = ch.invalid2_now;
        record.count1      = 0;
        record.count2      = 0;
        ch.records.push_back(record);
        ch.interval_first  = n;
        ch.invalid1_now    = 1'b0;
        ch.invalid2_now    = 1'b0;
      end
      if (closed) begin
        ch.model.last_interval(words, count1, count2, code_word, carr1_word, carr2_word, index);
        record            = new();
        record.first      = ch.interval_first;
        record.stop       = n;
        record.discarded  = 1'b0;
        record.words      = words;
        record.count1     = count1;
        record.count2     = count2;
        record.code_word  = code_word;
        record.carr1_word = carr1_word;
        record.carr2_word = carr2_word;
        record.invalid1   = ch.invalid1_now;
        record.invalid2   = ch.invalid2_now;
        if (index != n)
          fail($sformatf("model boundary index %0d at slot %0d", index, n));
        if (ch.drain_hold > 0 && n - ch.last_kept < longint'(ch.drain_hold)) begin
          record.discarded = 1'b1;
          ch.collisions++;
        end else begin
          ch.last_kept = n;
        end
        ch.records.push_back(record);
        ch.interval_first = n;
        ch.invalid1_now   = 1'b0;
        ch.invalid2_now   = 1'b0;
      end
      if (!valid1)
        ch.invalid1_now = 1'b1;
      if (!valid2)
        ch.invalid2_now = 1'b1;
    endfunction

    function void feed_to(sqm_tb_channel ch, longint n_end);
      while (ch.model.slot_index < n_end)
        feed_one(ch);
    endfunction

    // W boundaries of channel c from its fed position up to sample upto, with
    // the writes resolved so far
    function void predict_boundaries(int c, longint upto, ref longint found [$]);
      sqm_tb_channel ch;
      sqm_channel    trial;
      ch    = channel[c];
      trial = clone(ch.model);
      found.delete();
      while (trial.slot_index <= upto) begin
        foreach (ch.writes[i]) begin
          if (ch.writes[i].at == trial.slot_index) begin
            if (ch.writes[i].kind == WRITE_CODE_PHASE)
              trial.set_code_phase(ch.writes[i].value);
            else
              trial.set_w_chips(int'(ch.writes[i].value));
          end
        end
        if (trial.step(0, 0, 0, 0, 1'b0, 1'b0))
          found.push_back(trial.record_index);
      end
    endfunction

    // CODE_PHASE writes that took effect within the drain after the boundary
    // they were aimed at (32 samples, the 64 port cycles of a drain)
    function void drain_summary(output int aimed, output int hits);
      aimed = 0;
      hits  = 0;
      for (int c = 0; c < N_CONTEXTS; c++) begin
        sqm_tb_channel ch;
        ch = channel[c];
        for (int i = 0; i < ch.writes.size(); i++) begin
          sqm_tb_write w;
          w = ch.writes[i];
          if (w.kind != WRITE_CODE_PHASE || w.boundary < 0 || w.at < 0)
            continue;
          aimed++;
          if (w.at > w.boundary && w.at <= w.boundary + 32)
            hits++;
        end
      end
    endfunction

    function bit writes_pending(int c);
      sqm_tb_channel ch;
      ch = channel[c];
      foreach (ch.writes[i])
        if (ch.writes[i].at < 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Closing sample from the L1 carrier snapshot
    // ------------------------------------------------------------------------
    // Word 13 is bits [47:16] of n times the sign-extended L1_CARR_FREQ,
    // which names the closing sample n exactly while the step is at least
    // 2^16 in magnitude. With unsigned set, the step is taken as unsigned, to
    // tell a counter that ignores the sign from other faults.
    function longint closing_sample(sqm_tb_channel ch, bit [31:0] carrier, longint lo, longint hi,
                                    bit unsigned_step = 1'b0);
      bit [63:0] product;
      bit [63:0] step;
      step = unsigned_step ? {32'b0, ch.l1_freq} : {{32{ch.l1_freq[31]}}, ch.l1_freq};
      for (longint n = hi; n >= lo; n--) begin
        product = 64'(n) * step;
        if (product[47:16] == carrier)
          return n;
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Write resolution by probing
    // ------------------------------------------------------------------------
    function sqm_channel clone(sqm_channel source);
      sqm_channel copy;
      copy           = new source;
      copy.generator = new source.generator;
      return copy;
    endfunction

    // Does a model that gets this write at sample at close with these
    // snapshots at sample n_close? Samples are given as invalid, since only
    // the NCOs and the W count matter here.
    function bit probe(sqm_channel base, sqm_tb_write w, longint at, longint n_close,
                       bit [31:0] code_word, bit [31:0] carr1_word);
      sqm_channel trial;
      bit         closed;
      trial  = clone(base);
      closed = 1'b0;
      while (trial.slot_index <= n_close) begin
        if (trial.slot_index == at) begin
          if (w.kind == WRITE_CODE_PHASE)
            trial.set_code_phase(w.value);
          else
            trial.set_w_chips(int'(w.value));
        end
        closed = trial.step(0, 0, 0, 0, 1'b0, 1'b0);
      end
      // the cycle count of word 13 is left out, so that a fault there does not hide the write
      return closed && trial.record_code == code_word && trial.record_carr1[15:0] == carr1_word[15:0];
    endfunction

    function bit resolve_writes(sqm_tb_channel ch, longint n_close, bit [31:0] code_word,
                                bit [31:0] carr1_word);
      longint found [$];
      bit     after;
      foreach (ch.writes[i]) begin
        sqm_tb_write w;
        w = ch.writes[i];
        if (w.at >= 0 || w.lo > n_close)
          continue;
        feed_to(ch, w.lo);
        found.delete();
        for (longint at = w.lo; at <= w.hi && at <= n_close; at++)
          if (probe(ch.model, w, at, n_close, code_word, carr1_word))
            found.push_back(at);
        after = (w.hi > n_close) && probe(ch.model, w, -1, n_close, code_word, carr1_word);
        if (found.size() == 0 && after) begin
          w.lo = n_close + 1;
          continue;
        end
        if (found.size() == 0) begin
          fail($sformatf("context %0d: no sample in %0d..%0d explains the %s write before the close at %0d",
                         ch.id, w.lo, w.hi, w.kind == WRITE_CODE_PHASE ? "CODE_PHASE" : "W_CHIPS",
                         n_close));
          return 1'b0;
        end
        if (w.kind == WRITE_CODE_PHASE && found.size() > 1)
          note($sformatf("context %0d: CODE_PHASE write fits %0d samples, taking %0d",
                         ch.id, found.size(), found[0]));
        w.at = found[0];
        trace($sformatf("context %0d: %s write at sample %0d (estimate %0d)", ch.id,
                        w.kind == WRITE_CODE_PHASE ? "CODE_PHASE" : "W_CHIPS", w.at, w.estimate));
        if (!calibrated && w.kind == WRITE_CODE_PHASE && found.size() == 1) begin
          calibration = w.at - w.estimate;
          calibrated  = 1'b1;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Invalid spans from the packet counts
    // ------------------------------------------------------------------------
    function bit resolve_spans(sqm_tb_channel ch, longint first, longint stop, int count [2]);
      longint g_first;
      longint g_stop;
      longint known;
      longint missing;
      longint best;
      longint best_error;
      longint period_samples;
      longint r;
      g_first        = 2 * ch.start_word + first;
      g_stop         = 2 * ch.start_word + stop;
      period_samples = 2 * longint'(stream.period);
      for (int band = 0; band < 2; band++) begin
        known = 0;
        for (longint s = g_first; s < g_stop; s++)
          if (!band_valid(band, s))
            known++;
        missing = (g_stop - g_first) - known - longint'(count[band]);
        if (missing == 0)
          continue;
        foreach (spans[i]) begin
          sqm_tb_span span;
          span = spans[i];
          if (span.band != band || span.resolved)
            continue;
          if (span.estimate < g_first - margin || span.estimate > g_stop + margin)
            continue;

          // rejoin at a period start inside the epoch, or still out at the close
          best       = -1;
          best_error = 1 << 30;
          for (r = (g_first / period_samples + 1) * period_samples; r <= g_stop; r += period_samples) begin
            longint error;
            error = r - missing - span.estimate;
            if (error < 0)
              error = -error;
            if (r - missing >= g_first && error < best_error) begin
              best       = r;
              best_error = error;
            end
          end
          begin
            longint error_open;
            error_open = g_stop - missing - span.estimate;
            if (error_open < 0)
              error_open = -error_open;
            if (error_open < best_error && error_open <= margin) begin
              span.first    = g_stop - missing;
              span.open     = 1'b1;
              span.resolved = 1'b1;
              trace($sformatf("band %0d invalid from sample %0d, still out at %0d",
                              band + 1, span.first, g_stop));
              missing = 0;
              break;
            end
          end
          if (best >= 0 && best_error <= margin) begin
            span.first    = best - missing;
            span.stop     = best;
            span.resolved = 1'b1;
            trace($sformatf("band %0d invalid for samples %0d..%0d", band + 1, span.first, span.stop));
            missing = 0;
            break;
          end
        end

        // an open span closes at a period start
        if (missing < 0) begin
          foreach (spans[i]) begin
            sqm_tb_span span;
            span = spans[i];
            if (span.band == band && span.resolved && span.open && span.first < g_first) begin
              longint end_sample;
              end_sample = g_first + (known + missing);
              if (end_sample % period_samples != 0)
                fail($sformatf("band %0d rejoined at sample %0d, which is no period start",
                               band + 1, end_sample));
              span.open = 1'b0;
              span.stop = end_sample;
              missing   = 0;
              break;
            end
          end
        end
        if (missing != 0) begin
          fail($sformatf("context %0d: %0d L%0d samples %s in the epoch %0d..%0d without a cause",
                         ch.id, missing < 0 ? -missing : missing, band + 1,
                         missing > 0 ? "missing" : "too many", first, stop));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Expected bank and packet
    // ------------------------------------------------------------------------
    function void bank_of(sqm_tb_channel ch, int from, int close, int mark_count, bit lost, bit run_first,
                          output bit [31:0] bank [35]);
      int discards;
      bit invalid1;
      bit invalid2;
      bit first;
      foreach (bank[k])
        bank[k] = '0;
      discards = 0;
      invalid1 = 1'b0;
      invalid2 = 1'b0;
      first    = 1'b1;
      for (int i = from; i <= close; i++) begin
        sqm_tb_interval record;
        record   = ch.records[i];
        invalid1 |= record.invalid1;
        invalid2 |= record.invalid2;
        if (record.discarded) begin
          discards++;
          continue;
        end
        for (int k = 0; k < 29; k++)
          bank[k] = first ? record.words[k] : bank[k] + record.words[k];
        first    = 1'b0;
        bank[32] = bank[32] + 32'(record.count1);
        bank[33] = bank[33] + 32'(record.count2);
      end
      bank[29]        = ch.records[close].code_word;
      bank[30]        = ch.records[close].carr1_word;
      bank[31]        = ch.records[close].carr2_word;
      bank[34][15:0]  = 16'(mark_count);
      bank[34][23:16] = (discards > 255) ? 8'd255 : 8'(discards);
      bank[34][24]    = lost;
      bank[34][25]    = invalid1;
      bank[34][26]    = invalid2;
      bank[34][27]    = run_first;
    endfunction

    function int differences(bit [31:0] got [16], bit [31:0] expected [16]);
      int count;
      count = 0;
      for (int k = 0; k < 16; k++)
        if (got[k] != expected[k])
          count++;
      return count;
    endfunction

    function void report_mismatch(int c, int mark_count, bit [31:0] got [16], bit [31:0] expected [16],
                                  bit [31:0] bank [35], bit [31:0] values [$]);
      string text;
      text = $sformatf("context %0d epoch of mark %0d: packet differs from the model in", c, mark_count);
      for (int k = 0; k < 16; k++)
        if (got[k] != expected[k])
          text = {text, $sformatf(" w%0d=%h(exp %h)", k, got[k], expected[k])};
      if (values.size() > 1) begin
        text = {text, " under each RESULT_CTRL value of its program window:"};
        foreach (values[i])
          text = {text, $sformatf(" %h", values[i])};
      end
      fail(text);
      if (mismatch_reports < 3) begin
        mismatch_reports++;
        text = "  expected bank:";
        for (int k = 0; k < 35; k++)
          text = {text, $sformatf(" %h", bank[k])};
        $display("%s", text);
      end
    endfunction

    // Boundary indices (into records) that may close the epoch of a mark:
    // the first or second boundary after it, widened by the sample margin.
    function void allowed_closes(sqm_tb_channel ch, int mark_count, output int lo, output int hi);
      longint s_mark;
      int     seen;
      lo     = -1;
      hi     = -1;
      s_mark = run_sample_at(ch, mark_time[mark_count - 1]);
      foreach (ch.records[i]) begin
        if (ch.records[i].discarded)
          continue;
        if (lo < 0 && ch.records[i].stop > s_mark - margin)
          lo = i;
      end
      seen = 0;
      foreach (ch.records[i]) begin
        if (ch.records[i].discarded || ch.records[i].stop <= s_mark + margin)
          continue;
        seen++;
        if (seen == 2) begin
          hi = i;
          break;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // One packet
    // ------------------------------------------------------------------------
    // A packet of a mark up to the last start of its context belongs to the
    // run before that start. Its program began after the start write if the
    // packet two places ahead on the stream arrived after it, since the unit
    // starts a program only when the FIFO has room for a whole packet.
    function void late_packet(sqm_tb_channel ch, int mark_count, realtime program_lo);
      if (program_lo > ch.restart_done) begin
        ch.requeued++;
        trace($sformatf("context %0d: packet of mark %0d from the run before the start, program after the start",
                        ch.id, mark_count));
      end
    endfunction

    function void check_packet(packet_t packet);
      bit [31:0]     got [16];
      bit [31:0]     expected [16];
      bit [31:0]     closest [16];
      bit [31:0]     bank [35];
      bit [31:0]     values [$];
      sqm_tb_channel ch;
      int            c;
      int            mark_count;
      longint        n_close;
      longint        hi;
      int            close;
      int            from;
      bit            lost;
      bit            run_first;
      int            count [2];
      int            close_lo;
      int            close_hi;
      sqm_slot_state state;
      sqm_slot_state chosen;
      int            chosen_index;
      int            best;
      int            best_diff;
      longint        span;
      real           rate;
      realtime       program_lo;

      got        = packet.words;
      c          = int'(got[0][28:24]);
      mark_count = int'(got[0][15:0]);
      packets_checked++;

      // settings that a program may have taken: from the arrival of the
      // packet two places ahead to this one's
      program_lo = (arrivals.size() >= 2) ? arrivals[arrivals.size() - 2] - core_period : 0.0;
      settings_between(program_lo, packet.arrival, values);
      if (values.size() == 0)
        values.push_back(settings[settings.size() - 1].value);
      arrivals.push_back(packet.arrival);
      if (arrivals.size() > 2)
        void'(arrivals.pop_front());

      if (c >= N_CONTEXTS || got[0][31:29] != 0 || got[0][23:16] != 0) begin
        fail($sformatf("packet word 0 %h names no context", got[0]));
        packets_failed++;
        return;
      end
      ch = channel[c];
      ch.packets++;
      if (!ch.running) begin
        fail($sformatf("packet for context %0d, which was not started", c));
        packets_failed++;
        return;
      end
      if (ch.earlier != null && mark_count <= ch.earlier_marks) begin
        late_packet(ch, mark_count, program_lo);
        ch = ch.earlier;
      end
      if (mark_count <= ch.previous_mark || mark_count > mark_time.size()) begin
        fail($sformatf("context %0d: packet of mark %0d after mark %0d (%0d marks sent)", c,
                       mark_count, ch.previous_mark, mark_time.size()));
        packets_failed++;
        return;
      end
      lost = (mark_count > ch.previous_mark + 1);
      if (got[1][0])
        lost_flags++;

      // first written epoch of the run
      run_first = (ch.run_packets == 0);
      ch.run_packets++;
      if (run_first) begin
        ch.first_mark       = mark_count;
        ch.first_status     = got[1];
        ch.first_divergence = got[15];
      end

      // loose checks while the channel is not predictable
      if (!ch.exact) begin
        loose.push_back(packet);
        if (got[1][0] != lost)
          fail($sformatf("context %0d mark %0d: lost flag %0d, expected %0d", c, mark_count, got[1][0], lost));
        ch.previous_mark = mark_count;
        return;
      end

      // closing sample
      hi      = run_sample_at(ch, packet.arrival) + margin;
      n_close = closing_sample(ch, got[13], (ch.previous_close >= 0) ? ch.records[ch.previous_close].stop + 1 : 1, hi);
      if (n_close < 0) begin
        n_close = closing_sample(ch, got[13], (ch.previous_close >= 0) ? ch.records[ch.previous_close].stop + 1 : 1, hi, 1'b1);
        if (n_close >= 0)
          fail($sformatf("context %0d mark %0d: word 13 %h counts carries of an unsigned L1_CARR_FREQ %h (sample %0d); the cycle counter must follow the sign",
                         c, mark_count, got[13], ch.l1_freq, n_close));
      end
      if (n_close < 0) begin
        fail($sformatf("context %0d mark %0d: word 13 %h is the L1 carrier at no sample up to %0d",
                       c, mark_count, got[13], hi));
        ch.exact = 1'b0;
        packets_failed++;
        return;
      end
      if (!resolve_writes(ch, n_close, got[12], got[13])) begin
        ch.exact = 1'b0;
        packets_failed++;
        return;
      end

      // spans from the counts, for an epoch that follows a received one
      count[0] = int'(got[2]);
      count[1] = int'(got[3]);
      if (spans.size() > 0 && !lost) begin
        longint first_sample;
        first_sample = (ch.previous_close >= 0) ? ch.records[ch.previous_close].stop : 0;
        if (!resolve_spans(ch, first_sample, n_close, count)) begin
          ch.exact = 1'b0;
          packets_failed++;
          return;
        end
      end

      feed_to(ch, n_close + 1);
      close = ch.records.size() - 1;
      if (close < 0 || ch.records[close].stop != n_close || ch.records[close].discarded) begin
        fail($sformatf("context %0d mark %0d: the model has no W boundary at the closing sample %0d",
                       c, mark_count, n_close));
        ch.exact = 1'b0;
        packets_failed++;
        return;
      end

      // closing boundary against its mark
      allowed_closes(ch, mark_count, close_lo, close_hi);
      if (close_lo < 0 || close < close_lo || (close_hi >= 0 && close > close_hi))
        fail($sformatf("context %0d: epoch of mark %0d closed at sample %0d, not at the first or second boundary after the mark (near sample %0d)",
                       c, mark_count, n_close, run_sample_at(ch, mark_time[mark_count - 1])));

      // epoch start, searched among the boundaries after lost epochs
      best      = -1;
      best_diff = 99;
      if (!lost) begin
        best = ch.previous_close + 1;
      end else begin
        int lo_prev;
        int hi_prev;
        allowed_closes(ch, mark_count - 1, lo_prev, hi_prev);
        if (lo_prev < 0)
          lo_prev = ch.previous_close + 1;
        if (hi_prev < 0 || hi_prev >= close)
          hi_prev = close - 1;
        for (int i = lo_prev; i <= hi_prev; i++) begin
          if (ch.records[i].discarded)
            continue;
          bank_of(ch, i + 1, close, mark_count, lost, run_first, bank);
          foreach (values[v]) begin
            int diff;
            state = new ch.slot;
            packet_for(bank, c, values[v], state, expected);
            diff = differences(got, expected);
            if (diff < best_diff) begin
              best      = i + 1;
              best_diff = diff;
            end
          end
        end
        if (best < 0)
          best = ch.previous_close + 1;
      end
      from = best;

      // One RESULT_CTRL value for the whole packet, any of those that the
      // program may have taken when it started
      bank_of(ch, from, close, mark_count, lost, run_first, bank);
      best_diff    = 99;
      chosen       = null;
      chosen_index = 0;
      foreach (values[v]) begin
        int diff;
        state = new ch.slot;
        packet_for(bank, c, values[v], state, expected);
        diff = differences(got, expected);
        if (diff < best_diff) begin
          best_diff    = diff;
          chosen       = state;
          chosen_index = v;
          closest      = expected;
        end
      end
      ch.slot = chosen;
      if (values.size() > 1) begin
        spanning_packets++;
        if (best_diff == 0 && chosen_index > 0)
          newer_settings++;
      end
      if (best_diff != 0) begin
        report_mismatch(c, mark_count, got, closest, bank, values);
        packets_failed++;
        ch.bank_known = 1'b0;
      end else begin
        ch.bank_known = 1'b1;
        ch.bank_mark  = mark_count;
        ch.last_bank  = bank;
      end

      // rate of integrated samples
      span = n_close - ch.records[from].first;
      if (span > 0) begin
        rate = real'((got[2] < got[3]) ? got[2] : got[3]) / (real'(span) * 2.0 * core_period / 1000.0);
        if (rate < ch.lowest_rate)
          ch.lowest_rate = rate;
      end

      ch.previous_mark  = mark_count;
      ch.previous_close = close;
      trace($sformatf("context %0d mark %0d closed at sample %0d checked", c, mark_count, n_close));
    endfunction

    // ------------------------------------------------------------------------
    // Results due by now
    // ------------------------------------------------------------------------
    // A mark's packet is due once the mark is older than the given time.
    function int missing_packets(realtime due_before, bit report);
      int missing;
      missing = 0;
      foreach (channel[c]) begin
        if (!channel[c].running)
          continue;
        for (int m = channel[c].previous_mark + 1; m <= mark_time.size(); m++) begin
          if (mark_time[m - 1] < due_before && mark_time[m - 1] > channel[c].start_time) begin
            missing++;
            if (report)
              note($sformatf("context %0d: no packet for mark %0d", c, m));
          end
        end
      end
      return missing;
    endfunction

    // Lowest rate over the started channels; one without a checked packet counts as 0
    function real lowest_rate();
      real lowest;
      lowest = 1.0e9;
      foreach (channel[c]) begin
        if (!channel[c].running)
          continue;
        if (channel[c].packets == 0)
          return 0.0;
        if (channel[c].lowest_rate < lowest)
          lowest = channel[c].lowest_rate;
      end
      return (lowest > 1.0e8) ? 0.0 : lowest;
    endfunction
  endclass

  sqm_tb_board board;

endpackage
