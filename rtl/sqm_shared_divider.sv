// ============================================================================
// sqm_shared_divider.sv : saturating Q15 divider, one bit per cycle
// ============================================================================
module sqm_shared_divider (
  input  logic        clk,
  input  logic        rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid       <= 1'b0;
      holding_numerator   <= '0;
      holding_denominator <= '0;
      holding_tag         <= '0;
    end else if (request_valid) begin
      holding_valid       <= 1'b1;
      holding_numerator   <= request_numerator;
      holding_denominator <= request_denominator;
      holding_tag         <= request_tag;
    end else if (load) begin
      holding_valid       <= 1'b0;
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
      busy      <= 1'b0;
      count     <= '0;
      remainder <= '0;
      divisor   <= '0;
      quotient  <= '0;
      negative  <= 1'b0;
      zero      <= 1'b0;
      tag       <= '0;
    end else if (load) begin
      busy      <= 1'b1;
      count     <= '0;
      remainder <= holding_numerator[31] ? -holding_numerator : holding_numerator;
      divisor   <= holding_denominator;
      negative  <= holding_numerator[31];
      zero      <= (holding_denominator == 32'd0);
      tag       <= holding_tag;
    end else if (finish) begin
      busy      <= 1'b0;
    end else if (busy && (count != 5'd16)) begin
      count     <= count + 5'd1;
      remainder <= fits ? difference[31:0] : shifted[31:0];
      quotient  <= {quotient[14:0], fits};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result       <= '0;
      result_index <= '0;
      lower_ratio  <= '0;
    end else if (finish) begin
      result_valid <= !tag[4];
      result       <= signed_result;
      result_index <= tag[3:0];
      if (tag[4]) begin
        lower_ratio <= signed_result;
      end
    end else if (write_grant) begin
      result_valid <= 1'b0;
    end
  end

  assign write_valid = result_valid;
  assign write_index = result_index;
  assign write_data  = (result_index >= 4'd7) ? {result, lower_ratio} : {{16{result[15]}}, result};

endmodule
