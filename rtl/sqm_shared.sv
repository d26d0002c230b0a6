// ============================================================================
// sqm_shared.sv : shared pipelined unit, discriminators and filters
// ============================================================================
module sqm_shared (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // result settings
  input  logic [4:0]                          result_shift,
  input  logic [3:0]                          k1,
  input  logic [3:0]                          k2,
  input  logic [15:0]                         cmc_scale,

  // engines
  input  logic [sqm_pkg::N_ENGINES-1:0]       close_valid,
  input  logic [sqm_pkg::N_ENGINES-1:0]       close_ctx,
  input  logic [sqm_pkg::N_ENGINES-1:0]       close_bank,
  output logic [sqm_pkg::N_ENGINES-1:0]       bank_req,
  output logic [7:0]                          bank_addr,
  input  logic [sqm_pkg::N_ENGINES-1:0]       bank_valid,
  input  logic [32*sqm_pkg::N_ENGINES-1:0]    bank_data,
  output logic [sqm_pkg::N_ENGINES-1:0]       bank_release,
  output logic                                bank_release_ctx,
  output logic                                bank_release_bank,

  // state SRAM window
  input  logic                                reg_req,
  input  logic [8:0]                          reg_offset,
  output logic                                reg_ack,
  output logic [31:0]                         reg_rdata,

  // result stream
  output logic                                res_valid,
  input  logic                                res_ready,
  output logic                                res_last,
  output logic [31:0]                         res_data
);

  localparam int N_CONTEXTS = sqm_pkg::N_CONTEXTS;

  // ---------------------------------------------------------------- queue
  logic       head_valid;
  logic [4:0] head_context;
  logic       head_bank;
  logic       take;

  sqm_shared_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .close_valid  (close_valid),
    .close_ctx    (close_ctx),
    .close_bank   (close_bank),
    .take         (take),
    .head_valid   (head_valid),
    .head_context (head_context),
    .head_bank    (head_bank)
  );

  // ---------------------------------------------------------------- sequencer
  logic        packet_space;
  logic        program_start;
  logic        program_done;
  logic [4:0]  program_context;
  logic        word_valid;
  logic [5:0]  word_index;
  logic [31:0] word_data;
  logic        division_taken;
  logic        group_done;
  logic        packet_write;

  sqm_shared_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_context      (head_context),
    .head_bank         (head_bank),
    .packet_space      (packet_space),
    .take              (take),
    .program_start     (program_start),
    .program_done      (program_done),
    .program_context   (program_context),
    .bank_req          (bank_req),
    .bank_addr         (bank_addr),
    .bank_valid        (bank_valid),
    .bank_data         (bank_data),
    .bank_release      (bank_release),
    .bank_release_ctx  (bank_release_ctx),
    .bank_release_bank (bank_release_bank),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data),
    .division_taken    (division_taken),
    .group_done        (group_done),
    .packet_write      (packet_write)
  );

  // ---------------------------------------------------------------- program settings
  // A program takes RESULT_CTRL once, when it starts, so that a write
  // during a program changes no word of its packet.
  logic        in_reset;
  logic        clock_settings;
  logic [4:0]  program_shift;
  logic [3:0]  program_k1;
  logic [3:0]  program_k2;
  logic [15:0] program_scale;

  assign in_reset = ~rst_n;

  sqm_clock_gate u_gate_settings (.clk(clk), .enable(program_start | in_reset), .test_enable(scan_en),
                                  .gated_clk(clock_settings));

  always_ff @(posedge clock_settings or negedge rst_n) begin
    if (!rst_n) begin
      program_shift <= '0;
      program_k1    <= '0;
      program_k2    <= '0;
      program_scale <= '0;
    end else begin
      program_shift <= result_shift;
      program_k1    <= k1;
      program_k2    <= k2;
      program_scale <= cmc_scale;
    end
  end

  // ---------------------------------------------------------------- state initialization
  // The engine marks the first written epoch of each run in bit 27 of its
  // epoch word, the first word that a program reads. A program of an
  // earlier run that runs after a new start carries no mark, so it cannot
  // make the new run's first epoch continue the old states.
  logic program_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_init <= 1'b0;
    end else if (word_valid && (word_index == 6'd34)) begin
      program_init <= word_data[27];
    end
  end

  // ---------------------------------------------------------------- datapath
  logic        raw_write_valid;
  logic [3:0]  raw_write_index;
  logic [31:0] raw_write_data;
  logic        division_valid;
  logic [31:0] division_numerator;
  logic [31:0] division_denominator;
  logic [4:0]  division_tag;
  logic        code_carrier_valid;
  logic [31:0] code_carrier;
  logic        epoch_complete;

  sqm_shared_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .result_shift         (program_shift),
    .cmc_scale            (program_scale),
    .program_context      (program_context),
    .word_valid           (word_valid),
    .word_index           (word_index),
    .word_data            (word_data),
    .raw_write_valid      (raw_write_valid),
    .raw_write_index      (raw_write_index),
    .raw_write_data       (raw_write_data),
    .division_valid       (division_valid),
    .division_numerator   (division_numerator),
    .division_denominator (division_denominator),
    .division_tag         (division_tag),
    .group_done           (group_done),
    .code_carrier_valid   (code_carrier_valid),
    .code_carrier         (code_carrier),
    .epoch_complete       (epoch_complete)
  );

  // ---------------------------------------------------------------- divider
  logic        divider_write_valid;
  logic [3:0]  divider_write_index;
  logic [31:0] divider_write_data;
  logic        divider_write_grant;

  sqm_shared_divider u_divider (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request_valid       (division_valid),
    .request_numerator   (division_numerator),
    .request_denominator (division_denominator),
    .request_tag         (division_tag),
    .request_taken       (division_taken),
    .write_valid         (divider_write_valid),
    .write_index         (divider_write_index),
    .write_data          (divider_write_data),
    .write_grant         (divider_write_grant)
  );

  // ---------------------------------------------------------------- filter
  logic        filter_busy;
  logic        state_request;
  logic        state_write;
  logic [8:0]  state_address;
  logic [31:0] state_write_data;
  logic [31:0] state_read_data;
  logic        filter_write_valid;
  logic [3:0]  filter_write_index;
  logic [31:0] filter_write_data;
  logic        filter_write_grant;

  sqm_shared_filter u_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .k1                 (program_k1),
    .k2                 (program_k2),
    .program_context    (program_context),
    .program_init       (program_init),
    .epoch_complete     (epoch_complete),
    .code_carrier_valid (code_carrier_valid),
    .code_carrier       (code_carrier),
    .busy               (filter_busy),
    .state_request      (state_request),
    .state_write        (state_write),
    .state_address      (state_address),
    .state_write_data   (state_write_data),
    .state_read_data    (state_read_data),
    .write_valid        (filter_write_valid),
    .write_index        (filter_write_index),
    .write_data         (filter_write_data),
    .write_grant        (filter_write_grant)
  );

  // ---------------------------------------------------------------- packet writes
  // Bank words are written in the cycle they arrive, so they come first.
  // The divider and the filter hold their words until granted.
  logic        fifo_write_valid;
  logic [3:0]  fifo_write_index;
  logic [31:0] fifo_write_data;

  assign divider_write_grant = divider_write_valid && !raw_write_valid;
  assign filter_write_grant  = filter_write_valid && !raw_write_valid && !divider_write_valid;

  always_comb begin
    fifo_write_valid = raw_write_valid || divider_write_valid || filter_write_valid;
    if (raw_write_valid) begin
      fifo_write_index = raw_write_index;
      fifo_write_data  = raw_write_data;
    end else if (divider_write_valid) begin
      fifo_write_index = divider_write_index;
      fifo_write_data  = divider_write_data;
    end else begin
      fifo_write_index = filter_write_index;
      fifo_write_data  = filter_write_data;
    end
  end

  assign packet_write = fifo_write_valid;

  sqm_shared_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid),
    .write_index  (fifo_write_index),
    .write_data   (fifo_write_data),
    .commit       (program_done),
    .packet_space (packet_space),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_data     (res_data)
  );

  // ---------------------------------------------------------------- state SRAM port
  // The macro's inputs come straight from registers. Window reads take a
  // free cycle only while no filter sequence runs, because the filter
  // keeps its read words in the capture register for several cycles.
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic        window_pending;
  logic [8:0]  window_address;
  logic        window_access;
  logic        read_returning;
  logic        window_returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_address <= '0;
    end else if (reg_req) begin
      window_pending <= 1'b1;
      window_address <= reg_offset;
    end else if (!state_request && !filter_busy) begin
      window_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      window_access   <= 1'b0;
    end else begin
      window_access <= 1'b0;
      if (state_request) begin
        sram_enable     <= 1'b1;
        sram_write      <= state_write;
        sram_address    <= state_address;
      end else if (window_pending && !filter_busy) begin
        sram_enable     <= 1'b1;
        sram_write      <= 1'b0;
        sram_address    <= window_address;
        window_access   <= 1'b1;
      end else begin
        sram_enable     <= 1'b0;
        sram_write      <= 1'b0;
      end
    end
  end

  // Gates of reset registers are open during reset, as in the engine contexts.
  logic clock_write_data;
  logic clock_read_data;

  sqm_clock_gate u_gate_write_data (.clk(clk), .enable(state_request | in_reset), .test_enable(scan_en),
                                    .gated_clk(clock_write_data));

  always_ff @(posedge clock_write_data or negedge rst_n) begin
    if (!rst_n) sram_write_data <= '0;
    else        sram_write_data <= state_write_data;
  end

  logic [31:0] macro_read_data;

  sqm_sram_512x32 u_state_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (macro_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning   <= 1'b0;
      window_returning <= 1'b0;
      reg_ack          <= 1'b0;
    end else begin
      read_returning   <= sram_enable && !sram_write;
      window_returning <= window_access;
      reg_ack          <= window_returning;
    end
  end

  sqm_clock_gate u_gate_read_data (.clk(clk), .enable(read_returning | in_reset), .test_enable(scan_en),
                                   .gated_clk(clock_read_data));

  always_ff @(posedge clock_read_data or negedge rst_n) begin
    if (!rst_n) sram_read_data <= '0;
    else        sram_read_data <= macro_read_data;
  end

  assign state_read_data = sram_read_data;
  assign reg_rdata       = sram_read_data;

endmodule
