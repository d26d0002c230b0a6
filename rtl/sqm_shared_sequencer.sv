// ============================================================================
// sqm_shared_sequencer.sv : per-satellite program and bank reads
// ============================================================================
module sqm_shared_sequencer (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // queue and output space
  input  logic                                head_valid,
  input  logic [4:0]                          head_context,
  input  logic                                head_bank,
  input  logic                                packet_space,
  output logic                                take,

  // program state
  output logic                                program_start,
  output logic                                program_done,
  output logic [4:0]                          program_context,

  // bank reads
  output logic [sqm_pkg::N_ENGINES-1:0]       bank_req,
  output logic [7:0]                          bank_addr,
  input  logic [sqm_pkg::N_ENGINES-1:0]       bank_valid,
  input  logic [32*sqm_pkg::N_ENGINES-1:0]    bank_data,
  output logic [sqm_pkg::N_ENGINES-1:0]       bank_release,
  output logic                                bank_release_ctx,
  output logic                                bank_release_bank,

  // word stream
  output logic                                word_valid,
  output logic [5:0]                          word_index,
  output logic [31:0]                         word_data,

  // pacing
  input  logic                                division_taken,
  input  logic                                group_done,
  input  logic                                packet_write
);

  localparam int N_ENGINES = sqm_pkg::N_ENGINES;
  localparam int N_STEPS   = 23;

  // ---------------------------------------------------------------- read order
  // Only the 23 words that enter the packet are read. Ratio numerators
  // alternate with words that need no division, so that the bank-read
  // latency hides behind the divider. Word 10 comes first because it is
  // the divisor of every ratio, and word 30 before word 29 so that the
  // code-carrier sum starts from the carrier phase.
  logic [4:0] step;
  logic [5:0] step_word;
  logic       step_divides;
  logic       step_opens_group;

  always_comb begin
    step_divides     = 1'b0;
    step_opens_group = 1'b0;
    case (step)
      5'd0:    step_word = 6'd34;
      5'd1:    step_word = 6'd10;
      5'd2:    step_word = 6'd11;
      5'd3:    step_word = 6'd0;
      5'd4:    step_word = 6'd32;
      5'd5:    step_word = 6'd2;
      5'd6:    step_word = 6'd33;
      5'd7:    step_word = 6'd4;
      5'd8:    step_word = 6'd30;
      5'd9:    step_word = 6'd6;
      5'd10:   step_word = 6'd29;
      5'd11:   step_word = 6'd8;
      5'd12:   step_word = 6'd22;
      5'd13:   step_word = 6'd12;
      5'd14:   step_word = 6'd23;
      5'd15:   step_word = 6'd14;
      5'd16:   step_word = 6'd26;
      5'd17:   step_word = 6'd16;
      5'd18:   step_word = 6'd27;
      5'd19:   step_word = 6'd18;
      5'd20:   step_word = 6'd24;
      5'd21:   step_word = 6'd20;
      default: step_word = 6'd25;
    endcase
    case (step_word)
      6'd0, 6'd2, 6'd4, 6'd6, 6'd8, 6'd11, 6'd12, 6'd14, 6'd16, 6'd18, 6'd20, 6'd25, 6'd27: begin
        step_divides = 1'b1;
      end
      6'd10, 6'd22, 6'd24: begin
        step_opens_group = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------- program
  logic       active;
  logic       program_bank;
  logic [4:0] written;
  logic       outstanding;
  logic       division_pending;
  logic       group_busy;
  logic       issue;

  assign take          = !active && head_valid && packet_space;
  assign program_start = take;
  assign program_done  = active && (written == 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      program_context <= '0;
      program_bank    <= 1'b0;
      written         <= '0;
    end else if (take) begin
      active          <= 1'b1;
      program_context <= head_context;
      program_bank    <= head_bank;
      written         <= '0;
    end else if (program_done) begin
      active          <= 1'b0;
    end else if (packet_write) begin
      written         <= written + 5'd1;
    end
  end

  // ---------------------------------------------------------------- read issue
  // A read that will start a division waits until the divider has taken
  // the previous request, so its holding register is never needed twice.
  // A read that starts a new pair of squares waits until the previous
  // pair has left the accumulators.
  logic [3:0]           engine;
  logic [N_ENGINES-1:0] engine_select;

  assign engine = program_context[4:1];

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      engine_select[e] = (engine == 4'(e));
    end
  end
  assign issue  = active && (step != 5'(N_STEPS)) && !outstanding &&
                  !(step_divides && division_pending) &&
                  !(step_opens_group && group_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step             <= '0;
      division_pending <= 1'b0;
      group_busy       <= 1'b0;
    end else begin
      if (take) begin
        step <= '0;
      end else if (issue) begin
        step <= step + 5'd1;
      end
      if (issue && step_divides) begin
        division_pending <= 1'b1;
      end else if (division_taken) begin
        division_pending <= 1'b0;
      end
      if (issue && step_opens_group) begin
        group_busy <= 1'b1;
      end else if (group_done) begin
        group_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req  <= '0;
      bank_addr <= '0;
    end else begin
      bank_req <= issue ? engine_select : '0;
      if (issue) begin
        bank_addr <= {program_context[0], program_bank, step_word};
      end
    end
  end

  // ---------------------------------------------------------------- read return
  logic [5:0]  pending_word;
  logic        returned;
  logic [31:0] returned_data;

  always_comb begin
    returned_data = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine_select[e]) begin
        returned_data = bank_data[32*e +: 32];
      end
    end
  end

  assign returned = outstanding && |(bank_valid & engine_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding  <= 1'b0;
      pending_word <= '0;
    end else if (issue) begin
      outstanding  <= 1'b1;
      pending_word <= step_word;
    end else if (returned) begin
      outstanding  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) word_valid <= 1'b0;
    else        word_valid <= returned;
  end

  // The gate is open during reset, so the reset registers behind it see a clock edge.
  logic clock_word;

  sqm_clock_gate u_gate_word (.clk(clk), .enable(returned | ~rst_n), .test_enable(scan_en), .gated_clk(clock_word));

  always_ff @(posedge clock_word or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      word_data  <= '0;
    end else begin
      word_index <= pending_word;
      word_data  <= returned_data;
    end
  end

  // ---------------------------------------------------------------- release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_release      <= '0;
      bank_release_ctx  <= 1'b0;
      bank_release_bank <= 1'b0;
    end else begin
      bank_release <= program_done ? engine_select : '0;
      if (program_done) begin
        bank_release_ctx  <= program_context[0];
        bank_release_bank <= program_bank;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // The word stream leaves three cycles between words only while the
  // engine answers no earlier than the cycle after the request.
  assert property (@(posedge clk) disable iff (!rst_n) !(|(bank_req & bank_valid & engine_select)));

endmodule
