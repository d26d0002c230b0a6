// ============================================================================
// sqm_shared_divider.sv : saturating Q15 divider, one bit per cycle
// ============================================================================
module sqm_shared_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request, held until taken
  input  logic        request_valid,
  input  logic [31:0] request_numerator,
  input  logic [31:0] request_denominator,
  input  logic [4:0]  request_tag,
  output logic        request_taken,

  // packet word, held until written
  output logic        write_valid,
  output logic [3:0]  write_index,
  output logic [31:0] write_data,
  input  logic        write_grant
);

  // ---------------------------------------------------------------- holding register
  logic        holding_valid;
  logic [31:0] holding_numerator;
  logic [31:0] holding_denominator;
  logic [4:0]  holding_tag;
  logic        load;

  // Gates of reset registers are open during reset, as in the engine contexts.
  logic in_reset;
  logic clock_holding;

  assign in_reset = ~rst_n;

  sqm_clock_gate u_gate_holding (.clk(clk), .enable(request_valid | in_reset), .test_enable(scan_en),
                                 .gated_clk(clock_holding));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
    end else if (request_valid) begin
      holding_valid <= 1'b1;
    end else if (load) begin
      holding_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock_holding or negedge rst_n) begin
    if (!rst_n) begin
      holding_numerator   <= '0;
      holding_denominator <= '0;
      holding_tag         <= '0;
    end else begin
      holding_numerator   <= request_numerator;
      holding_denominator <= request_denominator;
      holding_tag         <= request_tag;
    end
  end

  assign request_taken = load;

  // ---------------------------------------------------------------- iteration
  // Restoring division of |n| * 2^15 by d. The first step compares |n|
  // itself with d, and its quotient bit marks the saturated case.
  logic        busy;
  logic [4:0]  count;
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [15:0] quotient;
  logic        negative;
  logic        zero;
  logic [4:0]  tag;
  logic        finish;
  logic        result_valid;

  logic [32:0] shifted;
  logic [32:0] difference;
  logic        fits;

  assign shifted    = (count == 5'd0) ? {1'b0, remainder} : {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor};
  assign fits       = !difference[32];
  assign finish     = busy && (count == 5'd16) && !(result_valid && !write_grant);
  assign load       = holding_valid && (!busy || finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // A load needs an idle divider or a finishing one, so it never meets a step.
  logic iterate;
  logic clock_operands;
  logic clock_remainder;
  logic clock_quotient;

  assign iterate = busy && !finish && (count != 5'd16);

  sqm_clock_gate u_gate_operands  (.clk(clk), .enable(load | in_reset), .test_enable(scan_en),
                                   .gated_clk(clock_operands));
  sqm_clock_gate u_gate_remainder (.clk(clk), .enable(load | iterate | in_reset), .test_enable(scan_en),
                                   .gated_clk(clock_remainder));
  sqm_clock_gate u_gate_quotient  (.clk(clk), .enable(iterate | in_reset), .test_enable(scan_en),
                                   .gated_clk(clock_quotient));

  always_ff @(posedge clock_operands or negedge rst_n) begin
    if (!rst_n) begin
      divisor  <= '0;
      negative <= 1'b0;
      zero     <= 1'b0;
      tag      <= '0;
    end else begin
      divisor  <= holding_denominator;
      negative <= holding_numerator[31];
      zero     <= (holding_denominator == 32'd0);
      tag      <= holding_tag;
    end
  end

  always_ff @(posedge clock_remainder or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      remainder <= '0;
    end else if (load) begin
      count     <= '0;
      remainder <= holding_numerator[31] ? -holding_numerator : holding_numerator;
    end else begin
      count     <= count + 5'd1;
      remainder <= fits ? difference[31:0] : shifted[31:0];
    end
  end

  always_ff @(posedge clock_quotient or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else begin
      quotient <= {quotient[14:0], fits};
    end
  end

  // ---------------------------------------------------------------- result
  logic [14:0] magnitude;
  logic [15:0] signed_result;

  assign magnitude     = quotient[15] ? 15'h7FFF : quotient[14:0];
  assign signed_result = zero ? 16'd0 : (negative ? -{1'b0, magnitude} : {1'b0, magnitude});

  // The lower ratio of a pair waits here for its partner, so the pair
  // leaves as one packet word.
  logic [15:0] lower_ratio;
  logic [15:0] result;
  logic [3:0]  result_index;
  logic        clock_result;
  logic        clock_lower;

  sqm_clock_gate u_gate_result (.clk(clk), .enable(finish | in_reset), .test_enable(scan_en),
                                .gated_clk(clock_result));
  sqm_clock_gate u_gate_lower  (.clk(clk), .enable((finish && tag[4]) | in_reset), .test_enable(scan_en),
                                .gated_clk(clock_lower));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (finish) begin
      result_valid <= !tag[4];
    end else if (write_grant) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock_result or negedge rst_n) begin
    if (!rst_n) begin
      result       <= '0;
      result_index <= '0;
    end else begin
      result       <= signed_result;
      result_index <= tag[3:0];
    end
  end

  always_ff @(posedge clock_lower or negedge rst_n) begin
    if (!rst_n) begin
      lower_ratio <= '0;
    end else begin
      lower_ratio <= signed_result;
    end
  end

  assign write_valid = result_valid;
  assign write_index = result_index;
  assign write_data  = (result_index >= 4'd7) ? {result, lower_ratio} : {{16{result[15]}}, result};

endmodule
