// ============================================================================
// sqm_engine.sv : correlator engine with two interleaved contexts
// ============================================================================
// ENGINE tells the instances apart and is not read inside, so its lint
// warning is waived.
/* verilator lint_off UNUSEDPARAM */
module sqm_engine #(
  parameter int ENGINE = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sample broadcast and time mark
  input  sqm_pkg::sample_t stage6_sample,
  input  logic             mark_pulse,
  input  logic [15:0]      mark_count,

  // register bus
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic             reg_window,
  input  logic             reg_ctx,
  input  logic [7:0]       reg_offset,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // shared unit
  output logic             close_valid,
  output logic             close_ctx,
  output logic             close_bank,
  input  logic             bank_req,
  input  logic [7:0]       bank_addr,
  output logic             bank_valid,
  output logic [31:0]      bank_data,
  input  logic             bank_release,
  input  logic             bank_release_ctx,
  input  logic             bank_release_bank,

  // global counters
  output logic             lost_pulse
);

  // ---------------------------------------------------------------- stage 7 input register
  sqm_pkg::sample_t input_sample;
  logic             context_b_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_sample    <= '0;
      context_b_cycle <= 1'b0;
    end else begin
      input_sample    <= stage6_sample;
      context_b_cycle <= input_sample.tick;
    end
  end

  // Context A takes the slot in its tick cycle and context B one cycle later.
  // Each context starts in the cycle before its own, which is the other's.
  logic context_a_cycle;
  logic start_slot_a;
  logic start_slot_b;

  assign context_a_cycle = input_sample.tick;
  assign start_slot_a    = stage6_sample.tick & stage6_sample.period_start;
  assign start_slot_b    = input_sample.tick & input_sample.period_start;

  // ---------------------------------------------------------------- time mark
  logic [15:0] mark_latch;
  logic        clock_mark;

  sqm_clock_gate u_gate_mark (.clk(clk), .enable(mark_pulse | ~rst_n), .test_enable(scan_en),
                              .gated_clk(clock_mark));

  always_ff @(posedge clock_mark or negedge rst_n) begin
    if (!rst_n) begin
      mark_latch <= '0;
    end else begin
      mark_latch <= mark_count;
    end
  end

  // ---------------------------------------------------------------- register request
  logic        request;
  logic        request_write;
  logic        request_window;
  logic        request_context;
  logic [7:0]  request_offset;
  logic [31:0] request_wdata;
  logic        clock_request;

  // The gate is open during reset, so the reset registers behind it see a clock edge.
  sqm_clock_gate u_gate_request (.clk(clk), .enable(reg_req | ~rst_n), .test_enable(scan_en),
                                 .gated_clk(clock_request));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request <= 1'b0;
    else        request <= reg_req;
  end

  always_ff @(posedge clock_request or negedge rst_n) begin
    if (!rst_n) begin
      request_write   <= 1'b0;
      request_window  <= 1'b0;
      request_context <= 1'b0;
      request_offset  <= '0;
      request_wdata   <= '0;
    end else begin
      request_write   <= reg_write;
      request_window  <= reg_window;
      request_context <= reg_ctx;
      request_offset  <= reg_offset;
      request_wdata   <= reg_wdata;
    end
  end

  logic [1:0]  context_write;
  logic        window_read;
  logic        window_ack;
  logic [31:0] window_data;
  logic [31:0] context_rdata [2];

  assign context_write[0] = request & request_write & ~request_window & ~request_context;
  assign context_write[1] = request & request_write & ~request_window & request_context;
  assign window_read      = request & ~request_write & request_window;

  // The fabric never forwards a window write, so one that arrives is
  // acknowledged without effect.
  logic        response_ack;
  logic [31:0] response_data;

  assign response_ack  = (request & ~window_read) | window_ack;
  assign response_data = window_ack ? window_data
                       : (request & ~request_write & ~request_window) ? context_rdata[request_context]
                       : 32'd0;

  // Registered response, since the read select and the wire to the fabric
  // do not fit one cycle together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reg_ack <= 1'b0;
    else        reg_ack <= response_ack;
  end

  // The read data loads in each response cycle and in the cycle after one,
  // which takes it back to zero. In every other cycle the response data and
  // the held word are both zero, so the gate changes no value.
  logic clock_response;

  sqm_clock_gate u_gate_response (.clk(clk), .enable(response_ack | reg_ack | ~rst_n), .test_enable(scan_en),
                                  .gated_clk(clock_response));

  always_ff @(posedge clock_response or negedge rst_n) begin
    if (!rst_n) reg_rdata <= '0;
    else        reg_rdata <= response_data;
  end

  // ---------------------------------------------------------------- contexts
  logic [1:0]  own_cycle;
  logic [1:0]  start_slot;
  logic [2:0]  l1_phase         [2];
  logic [2:0]  l2_phase         [2];
  logic [13:0] tap_sign         [2];
  logic [1:0]  sample_run;
  logic [1:0]  interval_first;
  logic [1:0]  hold_copy;
  logic [1:0]  hold_busy;
  logic [3:0]  bank_busy;
  logic [1:0]  interval_request;
  logic [1:0]  interval_write_only;
  logic [1:0]  snapshot_request;
  logic [1:0]  epoch_bank;
  logic [31:0] word_code        [2];
  logic [31:0] word_l1_phase    [2];
  logic [31:0] word_l2_phase    [2];
  logic [31:0] word_l1_count    [2];
  logic [31:0] word_l2_count    [2];
  logic [31:0] word_epoch       [2];
  logic [1:0]  lost_epoch;

  assign own_cycle  = {context_b_cycle, context_a_cycle};
  assign start_slot = {start_slot_b, start_slot_a};

  for (genvar c = 0; c < 2; c++) begin : g_context
    sqm_engine_context u_context (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .own_cycle           (own_cycle[c]),
      .start_slot          (start_slot[c]),
      .l1_valid            (input_sample.l1_valid),
      .l2_valid            (input_sample.l2_valid),
      .mark_pulse          (mark_pulse),
      .mark_count          (mark_latch),
      .reg_write           (context_write[c]),
      .reg_word            (request_offset[5:2]),
      .reg_wdata           (request_wdata),
      .reg_rdata           (context_rdata[c]),
      .l1_phase            (l1_phase[c]),
      .l2_phase            (l2_phase[c]),
      .tap_sign            (tap_sign[c]),
      .sample_run          (sample_run[c]),
      .interval_first      (interval_first[c]),
      .hold_copy           (hold_copy[c]),
      .hold_busy           (hold_busy[c]),
      .bank_busy           (bank_busy[2 * c +: 2]),
      .interval_request    (interval_request[c]),
      .interval_write_only (interval_write_only[c]),
      .snapshot_request    (snapshot_request[c]),
      .epoch_bank          (epoch_bank[c]),
      .word_code           (word_code[c]),
      .word_l1_phase       (word_l1_phase[c]),
      .word_l2_phase       (word_l2_phase[c]),
      .word_l1_count       (word_l1_count[c]),
      .word_l2_count       (word_l2_count[c]),
      .word_epoch          (word_epoch[c]),
      .lost_epoch          (lost_epoch[c])
    );
  end

  // ---------------------------------------------------------------- wipeoff
  logic              select_b;
  logic signed [5:0] wiped_l1_i;
  logic signed [5:0] wiped_l1_q;
  logic signed [5:0] wiped_l2_i;
  logic signed [5:0] wiped_l2_q;

  assign select_b = context_b_cycle;

  sqm_engine_wipeoff u_wipeoff_l1 (
    .sample_i (input_sample.l1_i),
    .sample_q (input_sample.l1_q),
    .phase    (select_b ? l1_phase[1] : l1_phase[0]),
    .wiped_i  (wiped_l1_i),
    .wiped_q  (wiped_l1_q)
  );

  sqm_engine_wipeoff u_wipeoff_l2 (
    .sample_i (input_sample.l2_i),
    .sample_q (input_sample.l2_q),
    .phase    (select_b ? l2_phase[1] : l2_phase[0]),
    .wiped_i  (wiped_l2_i),
    .wiped_q  (wiped_l2_q)
  );

  // ---------------------------------------------------------------- stage 8 product register
  logic              product_valid;
  logic              product_context;
  logic              product_first;
  logic              product_copy;
  logic              product_l1_valid;
  logic              product_l2_valid;
  logic signed [5:0] product_l1_i;
  logic signed [5:0] product_l1_q;
  logic signed [5:0] product_l2_i;
  logic signed [5:0] product_l2_q;
  logic [13:0]       product_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_context  <= 1'b0;
      product_first    <= 1'b0;
      product_copy     <= 1'b0;
      product_l1_valid <= 1'b0;
      product_l2_valid <= 1'b0;
      product_l1_i     <= '0;
      product_l1_q     <= '0;
      product_l2_i     <= '0;
      product_l2_q     <= '0;
      product_sign     <= '0;
    end else begin
      product_valid    <= |sample_run;
      product_context  <= select_b;
      product_first    <= select_b ? interval_first[1] : interval_first[0];
      product_copy     <= select_b ? hold_copy[1] : hold_copy[0];
      product_l1_valid <= input_sample.l1_valid;
      product_l2_valid <= input_sample.l2_valid;
      product_l1_i     <= wiped_l1_i;
      product_l1_q     <= wiped_l1_q;
      product_l2_i     <= wiped_l2_i;
      product_l2_q     <= wiped_l2_q;
      product_sign     <= select_b ? tap_sign[1] : tap_sign[0];
    end
  end

  // ---------------------------------------------------------------- partials and hold registers
  logic        fetch_context;
  logic [5:0]  fetch_word;
  logic [15:0] hold_word;
  logic        hold_negated;
  logic [31:0] fetch_data;
  logic        fetch_carry;

  sqm_engine_partials u_partials (
    .clk            (clk),
    .scan_en        (scan_en),
    .sample_valid   (product_valid),
    .sample_context (product_context),
    .interval_first (product_first),
    .hold_copy      (product_copy),
    .l1_valid       (product_l1_valid),
    .l2_valid       (product_l2_valid),
    .l1_i           (product_l1_i),
    .l1_q           (product_l1_q),
    .l2_i           (product_l2_i),
    .l2_q           (product_l2_q),
    .tap_sign       (product_sign),
    .read_context   (fetch_context),
    .read_word      (fetch_word[4:0]),
    .read_data      (hold_word),
    .read_negated   (hold_negated)
  );

  // ---------------------------------------------------------------- drain operands
  always_comb begin
    case (fetch_word)
      6'd28:   fetch_data = {16'd0, hold_word};
      6'd29:   fetch_data = word_code[fetch_context];
      6'd30:   fetch_data = word_l1_phase[fetch_context];
      6'd31:   fetch_data = word_l2_phase[fetch_context];
      6'd32:   fetch_data = word_l1_count[fetch_context];
      6'd33:   fetch_data = word_l2_count[fetch_context];
      6'd34:   fetch_data = word_epoch[fetch_context];
      default: fetch_data = {{16{hold_word[15]}}, hold_word};
    endcase
  end

  assign fetch_carry = hold_negated & (fetch_word < 6'd28);

  // ---------------------------------------------------------------- integrator SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  sqm_engine_drain u_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .interval_request    (interval_request),
    .interval_write_only (interval_write_only),
    .snapshot_request    (snapshot_request),
    .request_bank        (epoch_bank),
    .hold_busy           (hold_busy),
    .bank_busy           (bank_busy),
    .fetch_context       (fetch_context),
    .fetch_word          (fetch_word),
    .fetch_data          (fetch_data),
    .fetch_carry         (fetch_carry),
    .sram_enable         (sram_enable),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_write_data     (sram_write_data),
    .sram_read_data      (sram_read_data),
    .bank_req            (bank_req),
    .bank_addr           (bank_addr),
    .bank_valid          (bank_valid),
    .bank_data           (bank_data),
    .bank_release        (bank_release),
    .bank_release_ctx    (bank_release_ctx),
    .bank_release_bank   (bank_release_bank),
    .close_valid         (close_valid),
    .close_ctx           (close_ctx),
    .close_bank          (close_bank),
    .window_req          (window_read),
    .window_addr         (request_offset),
    .window_ack          (window_ack),
    .window_data         (window_data)
  );

  sqm_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ---------------------------------------------------------------- lost epochs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lost_pulse <= 1'b0;
    else        lost_pulse <= |lost_epoch;
  end

endmodule
