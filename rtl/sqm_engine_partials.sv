// ============================================================================
// sqm_engine_partials.sv : interval partials, despread and hold registers
// ============================================================================
module sqm_engine_partials (
  input  logic              clk,
  input  logic              scan_en,

  // registered wipeoff products
  input  logic              sample_valid,
  input  logic              sample_context,
  input  logic              interval_first,
  input  logic              hold_copy,
  input  logic              l1_valid,
  input  logic              l2_valid,
  input  logic signed [5:0] l1_i,
  input  logic signed [5:0] l1_q,
  input  logic signed [5:0] l2_i,
  input  logic signed [5:0] l2_q,
  input  logic [13:0]       tap_sign,

  // drain read of the hold registers
  input  logic              read_context,
  input  logic [4:0]        read_word,
  output logic [15:0]       read_data,
  output logic              read_negated
);

  localparam int WORDS     = 29;
  localparam int PROMPT_I  = 10;
  localparam int MAGNITUDE = 28;

  logic [15:0] partial_a [WORDS];
  logic [15:0] partial_b [WORDS];
  logic [15:0] hold_a    [WORDS];
  logic [15:0] hold_b    [WORDS];
  logic        hold_negated_a;
  logic        hold_negated_b;

  // ---------------------------------------------------------------- clock gates
  logic clock_partial_a;
  logic clock_partial_b;
  logic clock_hold_a;
  logic clock_hold_b;

  sqm_clock_gate u_gate_partial_a (.clk(clk), .enable(sample_valid & ~sample_context),
                                   .test_enable(scan_en), .gated_clk(clock_partial_a));
  sqm_clock_gate u_gate_partial_b (.clk(clk), .enable(sample_valid & sample_context),
                                   .test_enable(scan_en), .gated_clk(clock_partial_b));
  sqm_clock_gate u_gate_hold_a    (.clk(clk), .enable(sample_valid & hold_copy & ~sample_context),
                                   .test_enable(scan_en), .gated_clk(clock_hold_a));
  sqm_clock_gate u_gate_hold_b    (.clk(clk), .enable(sample_valid & hold_copy & sample_context),
                                   .test_enable(scan_en), .gated_clk(clock_hold_b));

  // ---------------------------------------------------------------- terms
  // A tap adds the wiped value or its two's complement, built from the
  // inverted value and a carry into the partial's adder.
  logic [15:0] term  [WORDS];
  logic        carry [WORDS];

  function automatic logic [15:0] tap_term(input logic [5:0] value, input logic negate, input logic valid);
    logic [5:0] flipped;
    flipped  = (value ^ {6{negate}}) & {6{valid}};
    tap_term = {{10{flipped[5]}}, flipped};
  endfunction

  function automatic logic [5:0] magnitude(input logic signed [5:0] value);
    magnitude = value[5] ? -value : value;
  endfunction

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      term[2 * k]      = tap_term(l1_i, tap_sign[k], l1_valid);
      term[2 * k + 1]  = tap_term(l1_q, tap_sign[k], l1_valid);
      carry[2 * k]     = tap_sign[k] & l1_valid;
      carry[2 * k + 1] = tap_sign[k] & l1_valid;
    end
    for (int k = 0; k < 3; k++) begin
      term[22 + 2 * k]  = tap_term(l2_i, tap_sign[11 + k], l2_valid);
      term[23 + 2 * k]  = tap_term(l2_q, tap_sign[11 + k], l2_valid);
      carry[22 + 2 * k] = tap_sign[11 + k] & l2_valid;
      carry[23 + 2 * k] = tap_sign[11 + k] & l2_valid;
    end
    if (l1_valid) begin
      term[MAGNITUDE] = {10'd0, magnitude(l1_i)} + {10'd0, magnitude(l1_q)};
    end else begin
      term[MAGNITUDE] = '0;
    end
    carry[MAGNITUDE] = 1'b0;
  end

  // ---------------------------------------------------------------- accumulate and despread
  // The hold registers take the inverted partials when w is -1, and the drain
  // adds the missing one as a carry, so no incrementer sits in the boundary cycle.
  logic [15:0] current  [WORDS];
  logic [15:0] sum      [WORDS];
  logic [15:0] despread [WORDS];
  logic        w_negative;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      current[w] = sample_context ? partial_b[w] : partial_a[w];
    end
  end

  assign w_negative = current[PROMPT_I][15];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      sum[w] = (interval_first ? 16'd0 : current[w]) + term[w] + {15'd0, carry[w]};
      if (w != MAGNITUDE) begin
        despread[w] = current[w] ^ {16{w_negative}};
      end else begin
        despread[w] = current[w];
      end
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clock_partial_a) begin
    for (int w = 0; w < WORDS; w++) begin
      partial_a[w] <= sum[w];
    end
  end

  always_ff @(posedge clock_partial_b) begin
    for (int w = 0; w < WORDS; w++) begin
      partial_b[w] <= sum[w];
    end
  end

  always_ff @(posedge clock_hold_a) begin
    hold_negated_a <= w_negative;
    for (int w = 0; w < WORDS; w++) begin
      hold_a[w] <= despread[w];
    end
  end

  always_ff @(posedge clock_hold_b) begin
    hold_negated_b <= w_negative;
    for (int w = 0; w < WORDS; w++) begin
      hold_b[w] <= despread[w];
    end
  end

  // ---------------------------------------------------------------- drain read
  always_comb begin
    if (read_word < 5'(WORDS)) begin
      read_data = read_context ? hold_b[read_word] : hold_a[read_word];
    end else begin
      read_data = '0;
    end
    read_negated = read_context ? hold_negated_b : hold_negated_a;
  end

endmodule
