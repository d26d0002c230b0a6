// ============================================================================
// sqm_lane_rx.sv : lane receiver, deskew and elastic-buffer read
// ============================================================================
module sqm_lane_rx (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              core_rst_pin_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  // lanes
  input  logic [3:0]        lane_clk,
  input  logic [3:0]        lane_rst_n,
  input  logic [31:0]       lane_data,

  // settings
  input  logic [7:0]        align_word,
  input  logic [9:0]        align_period,
  input  logic              realign,

  // samples and status
  output sqm_pkg::sample_t  read_sample,
  output logic [3:0]        lane_aligned,
  output logic              common_running,
  output logic [7:0]        restart_count,
  output logic [7:0]        misalign_count
);

  localparam int N_LANES      = sqm_pkg::N_LANES;
  localparam int START_MARGIN = 4;
  localparam int REJOIN_LIMIT = 28;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic [7:0] align_word_q;
  logic [9:0] period_last;
  logic       realign_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      align_word_q <= sqm_pkg::ALIGN_WORD_RESET;
      period_last  <= sqm_pkg::ALIGN_PERIOD_RESET - 10'd1;
      realign_q    <= 1'b0;
    end else begin
      align_word_q <= align_word;
      period_last  <= align_period - 10'd1;
      realign_q    <= realign;
    end
  end

  // --------------------------------------------------------------------------
  // Word phase
  // --------------------------------------------------------------------------
  // Phases 0 and 1 carry the earlier sample of a word, 2 and 3 the later one
  logic [1:0] word_phase;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_phase <= '0;
    end else begin
      word_phase <= word_phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane resets seen by the core
  // --------------------------------------------------------------------------
  logic [N_LANES-1:0] lane_reset_core_n;
  logic [N_LANES-1:0] lane_clear;

  for (genvar n = 0; n < N_LANES; n++) begin : g_lane_reset
    sqm_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (lane_rst_n[n]),
      .q     (lane_reset_core_n[n])
    );
  end

  assign lane_clear = ~lane_reset_core_n;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [9:0]         master_word;
  logic               master_first;
  logic [9:0]         words_to_first;
  logic [5:0]         rejoin_room;
  logic               running;
  logic               join_master;
  logic               release_hold;
  logic               restart;
  logic [N_LANES-1:0] holding;
  logic [N_LANES-1:0] aligned;
  logic [N_LANES-1:0] over_window;
  logic [N_LANES-1:0] over_rejoin;
  logic [N_LANES-1:0] misaligned;
  logic [3:0]         sample [N_LANES];
  logic [N_LANES-1:0] sample_valid;

  for (genvar n = 0; n < N_LANES; n++) begin : g_lane
    logic [5:0] read_pointer;
    logic [5:0] write_pointer;
    logic [7:0] read_word;

    sqm_lane_buffer u_buffer (
      .lane_clk       (lane_clk[n]),
      .lane_rst_pin_n (lane_rst_n[n]),
      .core_rst_pin_n (core_rst_pin_n),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .lane_data      (lane_data[8*n +: 8]),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .read_pointer   (read_pointer),
      .write_pointer  (write_pointer),
      .read_word      (read_word)
    );

    sqm_lane_aligner u_aligner (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .lane_clear    (lane_clear[n]),
      .align_word    (align_word_q),
      .period_last   (period_last),
      .word_phase    (word_phase),
      .master_word   (master_word),
      .master_first  (master_first),
      .rejoin_room   (rejoin_room),
      .join_master   (join_master),
      .release_hold  (release_hold),
      .restart       (restart),
      .realign       (realign_q),
      .write_pointer (write_pointer),
      .read_word     (read_word),
      .read_pointer  (read_pointer),
      .holding       (holding[n]),
      .aligned       (aligned[n]),
      .over_window   (over_window[n]),
      .over_rejoin   (over_rejoin[n]),
      .misaligned    (misaligned[n]),
      .sample        (sample[n]),
      .sample_valid  (sample_valid[n])
    );
  end

  // --------------------------------------------------------------------------
  // Common alignment
  // --------------------------------------------------------------------------
  logic       all_holding;
  logic       margin_active;
  logic [2:0] margin_count;
  logic       word_edge;
  logic       start;
  logic       join_wrap;
  logic       join_late;

  assign all_holding  = (holding == '1);
  assign word_edge    = (word_phase == 2'd1);
  assign start        = margin_active && all_holding && word_edge &&
                        (margin_count == 3'(START_MARGIN - 1));
  assign release_hold = !running && !margin_active && ((holding & over_window) != '0);

  // A lane that confirms just as word 0 is due may still join one cycle late
  assign join_wrap   = running && word_edge && (master_word == period_last);
  assign join_late   = running && (word_phase == 2'd2) && master_first;
  assign join_master = start || join_wrap || join_late;

  // A holding lane that word 0 cannot reach within the buffer restarts the
  // common alignment, as soon as it holds
  assign restart = running && (word_phase == 2'd2) && !master_first &&
                   ((holding & over_rejoin) != '0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running       <= 1'b0;
      margin_active <= 1'b0;
      margin_count  <= '0;
      master_word   <= '0;
      master_first  <= 1'b0;
    end else if (realign_q) begin
      running       <= 1'b0;
      margin_active <= 1'b0;
      margin_count  <= '0;
    end else if (running) begin
      if (restart) begin
        running <= 1'b0;
      end else if (word_edge) begin
        master_word  <= join_wrap ? 10'd0 : master_word + 10'd1;
        master_first <= join_wrap;
      end
    end else if (margin_active) begin
      if (!all_holding) begin
        margin_active <= 1'b0;
      end else if (start) begin
        running       <= 1'b1;
        margin_active <= 1'b0;
        master_word   <= '0;
        master_first  <= 1'b1;
      end else if (word_edge) begin
        margin_count <= margin_count + 3'd1;
      end
    end else if (all_holding && (over_window == '0)) begin
      margin_active <= 1'b1;
      margin_count  <= '0;
    end
  end

  // A held lane can rejoin only if its occupancy at the next word 0 stays
  // within REJOIN_LIMIT, one word under the overflow limit of the aligner.
  // The room for its present occupancy is worked out here for all lanes.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_to_first <= '0;
      rejoin_room    <= '0;
    end else begin
      words_to_first <= period_last - master_word + 10'd1;
      rejoin_room    <= (words_to_first > 10'(REJOIN_LIMIT)) ? 6'd0 :
                        6'(REJOIN_LIMIT + 1) - 6'(words_to_first);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [N_LANES-1:0] misaligned_q;
  logic [2:0]         misaligned_lanes;
  logic [8:0]         misalign_sum;

  always_comb begin
    misaligned_lanes = '0;
    for (int n = 0; n < N_LANES; n++) begin
      misaligned_lanes = misaligned_lanes + 3'(misaligned_q[n]);
    end
  end

  // Both counts hold at all ones until the core reset clears them
  assign misalign_sum = {1'b0, misalign_count} + 9'(misaligned_lanes);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      misaligned_q   <= '0;
      restart_count  <= '0;
      misalign_count <= '0;
    end else begin
      misaligned_q <= misaligned;
      if ((restart || realign_q) && restart_count != 8'hFF) begin
        restart_count <= restart_count + 8'd1;
      end
      misalign_count <= misalign_sum[8] ? 8'hFF : misalign_sum[7:0];
    end
  end

  assign lane_aligned   = aligned;
  assign common_running = running;

  // --------------------------------------------------------------------------
  // Elastic-buffer read register
  // --------------------------------------------------------------------------
  // Sample fields load in phases 3 and 1 and hold for the two cycles of the
  // slot, while the tick marks the first of them
  logic read_enable;
  logic read_clk;

  assign read_enable = word_phase[0];

  sqm_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic       read_tick;
  logic       read_period_start;
  logic [1:0] read_valid;
  logic [3:0] read_nibble [N_LANES];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_tick <= 1'b0;
    end else begin
      read_tick <= read_enable;
    end
  end

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_period_start <= 1'b0;
      read_valid        <= '0;
      for (int n = 0; n < N_LANES; n++) begin
        read_nibble[n] <= '0;
      end
    end else begin
      read_period_start <= running && (word_phase == 2'd3) && master_first;
      read_valid[0]     <= sample_valid[0] && sample_valid[1];
      read_valid[1]     <= sample_valid[2] && sample_valid[3];
      for (int n = 0; n < N_LANES; n++) begin
        read_nibble[n] <= sample[n];
      end
    end
  end

  assign read_sample.tick         = read_tick;
  assign read_sample.period_start = read_period_start;
  assign read_sample.l1_valid     = read_valid[0];
  assign read_sample.l2_valid     = read_valid[1];
  assign read_sample.l1_i         = read_nibble[0];
  assign read_sample.l1_q         = read_nibble[1];
  assign read_sample.l2_i         = read_nibble[2];
  assign read_sample.l2_q         = read_nibble[3];

endmodule
