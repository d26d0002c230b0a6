// ============================================================================
// sqm_lane_aligner.sv : lane read side and alignment search
// ============================================================================
module sqm_lane_aligner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       lane_clear,

  // settings
  input  logic [7:0] align_word,
  input  logic [9:0] period_last,

  // common alignment
  input  logic [1:0] word_phase,
  input  logic [9:0] master_word,
  input  logic       master_first,
  input  logic [5:0] rejoin_room,
  input  logic       join_master,
  input  logic       release_hold,
  input  logic       restart,
  input  logic       realign,

  // buffer
  input  logic [5:0] write_pointer,
  input  logic [7:0] read_word,
  output logic [5:0] read_pointer,

  // status
  output logic       holding,
  output logic       aligned,
  output logic       over_window,
  output logic       over_rejoin,
  output logic       misaligned,

  // sample for the read register
  output logic [3:0] sample,
  output logic       sample_valid
);

  localparam int N_CANDIDATES   = 4;
  localparam int DESKEW_WINDOW  = 20;

  // The latest lane holds about two words after its alignment word is
  // written, so the earliest one may hold that many more than the window
  localparam int HOLD_LIMIT     = DESKEW_WINDOW + 2;

  // The lane side sees the read pointer about two words late and stops
  // writing near 30 words, so an aligned lane is dropped a word before that
  localparam int OVERFLOW_LIMIT = 29;

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    HOLD    = 2'd1,
    ALIGNED = 2'd2
  } lane_state_t;

  lane_state_t state;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  logic [5:0] occupancy;
  logic       present;
  logic       present_q;
  logic       overflow_q;

  assign occupancy = write_pointer - read_pointer;
  assign present   = (occupancy != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q   <= 1'b0;
      overflow_q  <= 1'b0;
      over_window <= 1'b0;
      over_rejoin <= 1'b0;
    end else begin
      present_q   <= present;
      overflow_q  <= (occupancy >= 6'(OVERFLOW_LIMIT));
      over_window <= (occupancy > 6'(HOLD_LIMIT));
      over_rejoin <= (occupancy >= rejoin_room);
    end
  end

  // --------------------------------------------------------------------------
  // Candidate matches
  // --------------------------------------------------------------------------
  logic [7:0]              examine_word;
  logic                    examine_valid;
  logic [9:0]              word_count;
  logic [9:0]              word_count_next;
  logic [N_CANDIDATES-1:0] candidate_valid;
  logic [9:0]              candidate_position [N_CANDIDATES];
  logic [N_CANDIDATES-1:0] candidate_hit;
  logic [N_CANDIDATES-1:0] candidate_free;
  logic [N_CANDIDATES-1:0] candidate_claim;
  logic                    word_match;
  logic                    decide;
  logic                    confirm;

  assign word_match      = (examine_word == align_word);
  assign decide          = (state == SEARCH) && examine_valid;
  assign confirm         = decide && word_match && (candidate_hit != '0);
  assign word_count_next = (word_count == period_last) ? 10'd0 : word_count + 10'd1;

  always_comb begin
    for (int k = 0; k < N_CANDIDATES; k++) begin
      candidate_hit[k]  = candidate_valid[k] && (candidate_position[k] == word_count);
      candidate_free[k] = !candidate_valid[k];
    end
  end

  // First free slot takes a new match, and a match with no free slot is dropped
  always_comb begin
    candidate_claim = '0;
    if (decide && word_match && (candidate_hit == '0)) begin
      for (int k = N_CANDIDATES - 1; k >= 0; k--) begin
        if (candidate_free[k]) begin
          candidate_claim    = '0;
          candidate_claim[k] = 1'b1;
        end
      end
    end
  end

  // Positions change only when claimed or on a restart, so each has a gate
  for (genvar k = 0; k < N_CANDIDATES; k++) begin : g_candidate
    logic       position_write;
    logic       position_clk;
    logic [9:0] position;

    if (k == 0) begin : g_restart_slot
      assign position_write = candidate_claim[k] || (restart && (state == ALIGNED));
    end else begin : g_plain_slot
      assign position_write = candidate_claim[k];
    end

    sqm_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_write),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position <= candidate_claim[k] ? word_count : 10'd0;
    end

    assign candidate_position[k] = position;
  end

  // --------------------------------------------------------------------------
  // Word check while aligned
  // --------------------------------------------------------------------------
  logic check_bad;
  logic check_time;

  assign check_time = (word_phase == 2'd3);
  assign check_bad  = !present_q || overflow_q || (master_first && !word_match);
  assign misaligned = (state == ALIGNED) && check_time && check_bad &&
                      !lane_clear && !realign;

  // --------------------------------------------------------------------------
  // Lane state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= SEARCH;
      read_pointer    <= '0;
      examine_word    <= '0;
      examine_valid   <= 1'b0;
      word_count      <= '0;
      candidate_valid <= '0;
    end else if (lane_clear) begin
      state           <= SEARCH;
      read_pointer    <= '0;
      examine_valid   <= 1'b0;
      word_count      <= '0;
      candidate_valid <= '0;
    end else if (realign) begin
      state           <= SEARCH;
      examine_valid   <= 1'b0;
      word_count      <= '0;
      candidate_valid <= '0;
    end else begin
      case (state)

        // search
        SEARCH: begin
          if (!examine_valid) begin
            if (present) begin
              examine_word  <= read_word;
              examine_valid <= 1'b1;
            end
          end else begin
            examine_valid   <= 1'b0;
            candidate_valid <= (candidate_valid & ~(candidate_hit & {N_CANDIDATES{!word_match}})) |
                               candidate_claim;
            if (confirm) begin
              state <= HOLD;
            end else begin
              read_pointer <= read_pointer + 6'd1;
              word_count   <= word_count_next;
            end
          end
        end

        // hold at the confirmed alignment word
        HOLD: begin
          if (join_master) begin
            state <= ALIGNED;
          end else if (release_hold) begin
            state        <= SEARCH;
            read_pointer <= read_pointer + 6'd1;
            word_count   <= word_count_next;
          end
        end

        // read with the master word counter
        ALIGNED: begin
          if (restart) begin
            state           <= SEARCH;
            examine_valid   <= 1'b0;
            word_count      <= master_word;
            candidate_valid <= {{(N_CANDIDATES - 1){1'b0}}, 1'b1};
          end else if (misaligned) begin
            state           <= SEARCH;
            examine_valid   <= 1'b0;
            word_count      <= '0;
            candidate_valid <= '0;
          end else begin
            if (word_phase == 2'd2) begin
              examine_word <= read_word;
            end
            if (word_phase == 2'd1) begin
              read_pointer <= read_pointer + 6'd1;
            end
          end
        end

        default: begin
          state <= SEARCH;
        end

      endcase
    end
  end

  assign holding = (state == HOLD);
  assign aligned = (state == ALIGNED);

  // The lane side reads the pointer in Gray code, so it must never jump
  // while the lane side is out of reset
  pointer_step : assert property (
    @(posedge clk) disable iff (lane_clear)
    (read_pointer - $past(read_pointer)) <= 6'd1
  );

  // --------------------------------------------------------------------------
  // Sample
  // --------------------------------------------------------------------------
  logic [3:0] nibble;
  logic       pass;

  // Phase 3 loads the earlier sample, phase 1 the later one
  assign nibble       = word_phase[1] ? read_word[3:0] : read_word[7:4];
  assign pass         = aligned && !(check_time && check_bad) && !lane_clear;
  assign sample_valid = pass;
  assign sample       = (pass && !master_first) ? nibble : 4'd0;

endmodule
