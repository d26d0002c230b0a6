// ============================================================================
// sqm_tb_pkg.sv : testbench reporting, random numbers and lane streams
// ============================================================================
`timescale 1ns/1ps
package sqm_tb_pkg;

  import sqm_model_pkg::*;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int unsigned error_count = 0;
  int unsigned error_limit = 20;
  bit          verbose     = 0;

  function automatic void fail(string reason);
    error_count++;
    if (error_count > error_limit)
      return;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, reason);
    if (error_count == error_limit) begin
      $display("BENCH FAIL stopping after %0d failures", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void trace(string text);
    if (verbose)
      $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // APB transfer outcome
  typedef enum int {APB_OK, APB_ERROR, APB_ABORTED, APB_TIMEOUT} apb_status_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own xorshift generator, so that a run depends on +seed alone and not on
  // the simulator's random initialization.
  class sqm_tb_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ 32'(seed * 747796405 + 1);
      if (state == 0)
        state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // lo to hi inclusive
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction
  endclass

  sqm_tb_random rng;

  // ==========================================================================
  // Lane stream
  // ==========================================================================
  // Global word g holds the samples 2g (bits [3:0]) and 2g+1 (bits [7:4]) of
  // every lane, and word g is the alignment word when g is a multiple of the
  // period. Lane L sends word (edge + offset[L]) at each edge of its clock,
  // so a larger offset is an earlier lane.
  class sqm_tb_stream;
    int               period;
    bit [7:0]         align_word;
    sqm_signal_source source;

    bit [31:0]        words [$];
    bit [3:0]         data_match [$];
    int               match_count [4];
    int               inject_percent;
    int               offset [4];

    // capture time of each word at the latest lane, and lanes that sent it;
    // done_word and done_time list the words that every lane has sent, in
    // increasing order
    realtime          capture_time [$];
    bit [3:0]         sent [$];
    longint           done_word [$];
    realtime          done_time [$];

    // last word each lane has put on its pins
    longint           latest [4];

    function new(int align_period, sqm_signal_source signal);
      period         = align_period;
      align_word     = 8'hB5;
      source         = signal;
      inject_percent = 0;
      foreach (offset[lane])
        offset[lane] = 0;
      foreach (match_count[lane])
        match_count[lane] = 0;
      foreach (latest[lane])
        latest[lane] = -1;
    endfunction

    function automatic bit [3:0] nibble(int value);
      return 4'(value);
    endfunction

    // Data words may take the alignment value, but never twice exactly one
    // period apart and never more than three times in one period, so that
    // every acquisition has exactly one confirmed word and four candidates
    // are enough.
    function void generate_word();
      int        g;
      int        early [4];
      int        late [4];
      bit [31:0] word;
      bit [3:0]  match;
      bit [7:0]  value;

      g = words.size();
      source.next(early[0], early[1], early[2], early[3]);
      source.next(late[0], late[1], late[2], late[3]);
      match = '0;
      if (g % period == 0) begin
        word = {4{align_word}};
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          value = {nibble(late[lane]), nibble(early[lane])};
          if (inject_percent > 0 && rng.chance(inject_percent))
            value = align_word;
          if (value == align_word) begin
            if (g >= period && data_match[g - period][lane])
              value = value ^ 8'h01;
            else if (match_count[lane] >= 3)
              value = value ^ 8'h01;
          end
          match[lane]         = (value == align_word);
          word[8*lane +: 8]   = value;
        end
      end
      words.push_back(word);
      data_match.push_back(match);
      capture_time.push_back(0.0);
      sent.push_back('0);
      for (int lane = 0; lane < 4; lane++) begin
        if (match[lane])
          match_count[lane]++;
        if (g >= period && data_match[g - period][lane])
          match_count[lane]--;
      end
    endfunction

    function void extend(int g);
      while (words.size() <= g)
        generate_word();
    endfunction

    function bit [7:0] lane_word(int lane, int g);
      if (g < 0)
        return 8'h00;
      extend(g);
      return words[g][8*lane +: 8];
    endfunction

    function bit is_align(longint g);
      return (g % period) == 0;
    endfunction

    // Samples as the engines see them, the alignment word as two zeros
    function void sample(longint s, output int l1_i, output int l1_q, output int l2_i, output int l2_q);
      int        g;
      int        half;
      bit [31:0] word;
      g    = int'(s / 2);
      half = int'(s % 2);
      extend(g);
      word = words[g];
      if (is_align(g)) begin
        l1_i = 0;
        l1_q = 0;
        l2_i = 0;
        l2_q = 0;
      end else begin
        l1_i = int'($signed(word[8*0 + 4*half +: 4]));
        l1_q = int'($signed(word[8*1 + 4*half +: 4]));
        l2_i = int'($signed(word[8*2 + 4*half +: 4]));
        l2_q = int'($signed(word[8*3 + 4*half +: 4]));
      end
    endfunction

    function void record_send(int lane, int g, realtime captured);
      latest[lane] = g;
      if (g < 0)
        return;
      extend(g);
      sent[g][lane] = 1'b1;
      if (captured > capture_time[g])
        capture_time[g] = captured;
      if (sent[g] == 4'hF && (done_word.size() == 0 || g > done_word[$])) begin
        done_word.push_back(g);
        done_time.push_back(capture_time[g]);
      end
    endfunction

    // Capture time of word g at the latest lane, extrapolated past the
    // words sent so far. Words that a slipping lane skipped take the time
    // of the nearest earlier word that every lane sent.
    function realtime word_time(longint g, realtime word_period);
      int lo;
      int hi;
      int mid;
      if (done_word.size() == 0)
        return 0.0;
      if (g >= done_word[$])
        return done_time[$] + real'(g - done_word[$]) * word_period;
      if (g <= done_word[0])
        return done_time[0] - real'(done_word[0] - g) * word_period;
      lo = 0;
      hi = done_word.size() - 1;
      while (lo < hi) begin
        mid = (lo + hi + 1) / 2;
        if (done_word[mid] <= g)
          lo = mid;
        else
          hi = mid - 1;
      end
      return done_time[lo] + real'(g - done_word[lo]) * word_period;
    endfunction

    // Word whose capture at the latest lane was at or before t
    function longint word_at(realtime t, realtime word_period);
      int lo;
      int hi;
      int mid;
      if (done_word.size() == 0)
        return -1;
      if (t >= done_time[$])
        return done_word[$] + longint'((t - done_time[$]) / word_period);
      if (t < done_time[0])
        return done_word[0] - longint'((done_time[0] - t) / word_period) - 1;
      lo = 0;
      hi = done_word.size() - 1;
      while (lo < hi) begin
        mid = (lo + hi + 1) / 2;
        if (done_time[mid] <= t)
          lo = mid;
        else
          hi = mid - 1;
      end
      return done_word[lo];
    endfunction
  endclass

  sqm_tb_stream stream;

  // ==========================================================================
  // Run settings shared with the drivers
  // ==========================================================================
  realtime core_period   = 9.775;
  realtime lane_period   = 39.1;
  realtime apb_period    = 20.0;
  realtime lane_phase  [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime lane_wander [4] = '{0.0, 0.0, 0.0, 0.0};
  bit      lanes_ready   = 0;

  // result stream acceptance: 0 always, 1 random, 2 held low
  int      ready_mode    = 0;
  int      ready_percent = 70;

  // ==========================================================================
  // Result packets
  // ==========================================================================
  typedef struct {
    bit [31:0] words [16];
    realtime   arrival;
  } packet_t;

  packet_t     packets [$];
  int unsigned packets_seen    = 0;
  int unsigned packets_dropped = 0;

endpackage
