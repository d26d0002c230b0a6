// ============================================================================
// sqm_engine_wipeoff.sv : carrier wipeoff of one band
// ============================================================================
module sqm_engine_wipeoff (
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  input  logic        [2:0] phase,
  output logic signed [5:0] wiped_i,
  output logic signed [5:0] wiped_q
);

  // ---------------------------------------------------------------- mixing table
  logic signed [2:0] cosine;
  logic signed [2:0] sine;

  always_comb begin
    case (phase)
      3'd0:    cosine =  3'sd2;
      3'd1:    cosine =  3'sd1;
      3'd2:    cosine = -3'sd1;
      3'd3:    cosine = -3'sd2;
      3'd4:    cosine = -3'sd2;
      3'd5:    cosine = -3'sd1;
      3'd6:    cosine =  3'sd1;
      default: cosine =  3'sd2;
    endcase
  end

  always_comb begin
    case (phase)
      3'd0:    sine =  3'sd1;
      3'd1:    sine =  3'sd2;
      3'd2:    sine =  3'sd2;
      3'd3:    sine =  3'sd1;
      3'd4:    sine = -3'sd1;
      3'd5:    sine = -3'sd2;
      3'd6:    sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  // ---------------------------------------------------------------- products
  function automatic logic signed [5:0] scale(input logic signed [3:0] value,
                                              input logic signed [2:0] factor);
    logic signed [5:0] wide;
    wide = {{2{value[3]}}, value};
    case (factor)
      3'sd2:   scale = wide <<< 1;
      3'sd1:   scale = wide;
      -3'sd1:  scale = -wide;
      default: scale = -(wide <<< 1);
    endcase
  endfunction

  assign wiped_i = scale(sample_i, cosine) + scale(sample_q, sine);
  assign wiped_q = scale(sample_q, cosine) - scale(sample_i, sine);

endmodule
