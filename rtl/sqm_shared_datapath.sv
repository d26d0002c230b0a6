// ============================================================================
// sqm_shared_datapath.sv : bank words to products, sums and quotients
// ============================================================================
module sqm_shared_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  result_shift,
  input  logic [15:0] cmc_scale,

  // program
  input  logic [4:0]  program_context,

  // word stream, each word held for at least three cycles
  input  logic        word_valid,
  input  logic [5:0]  word_index,
  input  logic [31:0] word_data,

  // packet words taken straight from the bank
  output logic        raw_write_valid,
  output logic [3:0]  raw_write_index,
  output logic [31:0] raw_write_data,

  // division requests
  output logic        division_valid,
  output logic [31:0] division_numerator,
  output logic [31:0] division_denominator,
  output logic [4:0]  division_tag,
  output logic        group_done,

  // code-carrier value and epoch flags
  output logic        code_carrier_valid,
  output logic [31:0] code_carrier,
  output logic        epoch_complete
);

  // ---------------------------------------------------------------- product tags
  localparam logic [2:0] LOAD_A      = 3'd0;
  localparam logic [2:0] ADD_A       = 3'd1;
  localparam logic [2:0] LOAD_B      = 3'd2;
  localparam logic [2:0] ADD_B       = 3'd3;
  localparam logic [2:0] CROSS_L1    = 3'd4;
  localparam logic [2:0] CROSS_L2    = 3'd5;
  localparam logic [2:0] SCALE_LOW   = 3'd6;
  localparam logic [2:0] SCALE_HIGH  = 3'd7;

  // ---------------------------------------------------------------- word stages
  logic second_cycle;
  logic third_cycle;

  // Gates of reset registers are open during reset, as in the engine contexts.
  logic in_reset;

  assign in_reset = ~rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
      third_cycle  <= 1'b0;
    end else begin
      second_cycle <= word_valid;
      third_cycle  <= second_cycle;
    end
  end

  // ---------------------------------------------------------------- shift and saturate
  logic signed [31:0] shifted;
  logic               fits_16;
  logic [15:0]        saturated;
  logic [15:0]        scaled;
  logic               clock_scaled;

  assign shifted   = $signed(word_data) >>> result_shift;
  assign fits_16   = (shifted[31:15] == {17{shifted[31]}});
  assign saturated = fits_16 ? shifted[15:0] : {shifted[31], {15{~shifted[31]}}};

  sqm_clock_gate u_gate_scaled (.clk(clk), .enable(word_valid | in_reset), .test_enable(scan_en),
                                .gated_clk(clock_scaled));

  always_ff @(posedge clock_scaled or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= saturated;
    end
  end

  // ---------------------------------------------------------------- raw words
  // Word 34 gives packet words 0 and 1, in its first and second cycles.
  logic [31:0] status_word;
  logic        complete_now;

  // Bit 27 marks the first written epoch of a run, which has no divergence.
  assign complete_now = !word_data[25] && !word_data[26];
  assign status_word  = {16'd0, word_data[23:16], 4'd0, !word_data[27] && complete_now, word_data[26:24]};

  always_comb begin
    raw_write_valid = 1'b0;
    raw_write_index = '0;
    raw_write_data  = word_data;
    if (word_valid) begin
      case (word_index)
        6'd34: begin
          raw_write_valid = 1'b1;
          raw_write_index = 4'd0;
          raw_write_data  = {3'd0, program_context, 8'd0, word_data[15:0]};
        end
        6'd32: begin
          raw_write_valid = 1'b1;
          raw_write_index = 4'd2;
        end
        6'd33: begin
          raw_write_valid = 1'b1;
          raw_write_index = 4'd3;
        end
        6'd29: begin
          raw_write_valid = 1'b1;
          raw_write_index = 4'd12;
        end
        6'd30: begin
          raw_write_valid = 1'b1;
          raw_write_index = 4'd13;
        end
        default: begin
        end
      endcase
    end else if (second_cycle && (word_index == 6'd34)) begin
      raw_write_valid = 1'b1;
      raw_write_index = 4'd1;
      raw_write_data  = status_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_complete <= 1'b0;
    end else if (word_valid && (word_index == 6'd34)) begin
      epoch_complete <= complete_now;
    end
  end

  // ---------------------------------------------------------------- multiplier requests
  // Squares go in the second cycle of a word and I times Q in the third.
  // The two halves of word 29 times CMC_SCALE take the first and second.
  logic               multiply_valid;
  logic signed [16:0] multiply_a;
  logic signed [16:0] multiply_b;
  logic [2:0]         multiply_tag;
  logic [15:0]        in_phase;

  always_comb begin
    multiply_valid = 1'b0;
    multiply_a     = 17'(signed'(scaled));
    multiply_b     = 17'(signed'(scaled));
    multiply_tag   = LOAD_A;
    if (word_valid && (word_index == 6'd29)) begin
      multiply_valid = 1'b1;
      multiply_a     = {1'b0, word_data[15:0]};
      multiply_b     = {1'b0, cmc_scale};
      multiply_tag   = SCALE_LOW;
    end else if (second_cycle) begin
      multiply_valid = 1'b1;
      case (word_index)
        6'd10, 6'd22, 6'd24: multiply_tag = LOAD_A;
        6'd11, 6'd23, 6'd25: multiply_tag = ADD_A;
        6'd26:               multiply_tag = LOAD_B;
        6'd27:               multiply_tag = ADD_B;
        6'd29: begin
          multiply_a   = {1'b0, word_data[31:16]};
          multiply_b   = {1'b0, cmc_scale};
          multiply_tag = SCALE_HIGH;
        end
        default: multiply_valid = 1'b0;
      endcase
    end else if (third_cycle) begin
      multiply_a = 17'(signed'(in_phase));
      case (word_index)
        6'd11: begin
          multiply_valid = 1'b1;
          multiply_tag   = CROSS_L1;
        end
        6'd25: begin
          multiply_valid = 1'b1;
          multiply_tag   = CROSS_L2;
        end
        default: begin
        end
      endcase
    end
  end

  logic in_phase_write;
  logic clock_in_phase;

  assign in_phase_write = second_cycle && ((word_index == 6'd10) || (word_index == 6'd24));

  sqm_clock_gate u_gate_in_phase (.clk(clk), .enable(in_phase_write | in_reset), .test_enable(scan_en),
                                  .gated_clk(clock_in_phase));

  always_ff @(posedge clock_in_phase or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
    end else begin
      in_phase <= scaled;
    end
  end

  logic        product_valid;
  logic [31:0] product;
  logic [2:0]  product_tag;

  sqm_shared_multiplier u_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_valid (multiply_valid),
    .request_a     (multiply_a),
    .request_b     (multiply_b),
    .request_tag   (multiply_tag),
    .product_valid (product_valid),
    .product       (product),
    .product_tag   (product_tag)
  );

  // ---------------------------------------------------------------- power sums
  // pow stays below 2^31, so the unsigned sums never lose a carry.
  logic [31:0] sum_a;
  logic [31:0] sum_b;
  logic [31:0] accumulated;
  logic        early_late_ready;

  assign accumulated = ((product_tag == ADD_B) ? sum_b : sum_a) + product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) early_late_ready <= 1'b0;
    else        early_late_ready <= product_valid && (product_tag == ADD_B);
  end

  logic sum_a_write;
  logic sum_b_write;
  logic clock_sum_a;
  logic clock_sum_b;

  assign sum_a_write = product_valid && ((product_tag == LOAD_A) || (product_tag == ADD_A));
  assign sum_b_write = product_valid && ((product_tag == LOAD_B) || (product_tag == ADD_B));

  sqm_clock_gate u_gate_sum_a (.clk(clk), .enable(sum_a_write | in_reset), .test_enable(scan_en),
                               .gated_clk(clock_sum_a));
  sqm_clock_gate u_gate_sum_b (.clk(clk), .enable(sum_b_write | in_reset), .test_enable(scan_en),
                               .gated_clk(clock_sum_b));

  always_ff @(posedge clock_sum_a or negedge rst_n) begin
    if (!rst_n) sum_a <= '0;
    else        sum_a <= (product_tag == LOAD_A) ? product : accumulated;
  end

  always_ff @(posedge clock_sum_b or negedge rst_n) begin
    if (!rst_n) sum_b <= '0;
    else        sum_b <= (product_tag == LOAD_B) ? product : accumulated;
  end

  // ---------------------------------------------------------------- code-carrier value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) code_carrier_valid <= 1'b0;
    else        code_carrier_valid <= product_valid && (product_tag == SCALE_HIGH);
  end

  logic carrier_write;
  logic clock_carrier;

  assign carrier_write = (word_valid && (word_index == 6'd30)) ||
                         (product_valid && ((product_tag == SCALE_LOW) || (product_tag == SCALE_HIGH)));

  sqm_clock_gate u_gate_carrier (.clk(clk), .enable(carrier_write | in_reset), .test_enable(scan_en),
                                 .gated_clk(clock_carrier));

  // Word 30 arrives before word 29, so x starts from minus the carrier
  // phase and the two scaled halves of the code phase are added after it.
  always_ff @(posedge clock_carrier or negedge rst_n) begin
    if (!rst_n) begin
      code_carrier <= '0;
    end else if (word_valid && (word_index == 6'd30)) begin
      code_carrier <= -word_data;
    end else if (product_tag == SCALE_LOW) begin
      code_carrier <= code_carrier + product;
    end else begin
      code_carrier <= code_carrier + {product[15:0], 16'd0};
    end
  end

  // ---------------------------------------------------------------- division requests
  logic [31:0] prompt_in_phase;
  logic        ratio_word;
  logic [4:0]  ratio_tag;
  logic        clock_prompt;

  sqm_clock_gate u_gate_prompt (.clk(clk), .enable((word_valid && (word_index == 6'd10)) | in_reset),
                                .test_enable(scan_en), .gated_clk(clock_prompt));

  always_ff @(posedge clock_prompt or negedge rst_n) begin
    if (!rst_n) begin
      prompt_in_phase <= '0;
    end else begin
      prompt_in_phase <= word_data;
    end
  end

  // Ratios pair up as taps 0-1, 2-3, 4-6, 7-8 and 9-10 in packet words 7
  // to 11, and bit 4 of the tag marks the lower tap of a pair.
  always_comb begin
    ratio_word = 1'b1;
    case (word_index)
      6'd0:    ratio_tag = {1'b1, 4'd7};
      6'd2:    ratio_tag = {1'b0, 4'd7};
      6'd4:    ratio_tag = {1'b1, 4'd8};
      6'd6:    ratio_tag = {1'b0, 4'd8};
      6'd8:    ratio_tag = {1'b1, 4'd9};
      6'd12:   ratio_tag = {1'b0, 4'd9};
      6'd14:   ratio_tag = {1'b1, 4'd10};
      6'd16:   ratio_tag = {1'b0, 4'd10};
      6'd18:   ratio_tag = {1'b1, 4'd11};
      6'd20:   ratio_tag = {1'b0, 4'd11};
      default: begin
        ratio_word = 1'b0;
        ratio_tag  = '0;
      end
    endcase
  end

  always_comb begin
    group_done           = 1'b0;
    division_valid       = 1'b0;
    division_numerator   = word_data;
    division_denominator = prompt_in_phase;
    division_tag         = ratio_tag;
    if (word_valid && ratio_word) begin
      division_valid = 1'b1;
    end else if (product_valid && (product_tag == CROSS_L1)) begin
      division_valid       = 1'b1;
      division_numerator   = product;
      division_denominator = sum_a;
      division_tag         = {1'b0, 4'd5};
      group_done           = 1'b1;
    end else if (product_valid && (product_tag == CROSS_L2)) begin
      division_valid       = 1'b1;
      division_numerator   = product;
      division_denominator = sum_a;
      division_tag         = {1'b0, 4'd6};
      group_done           = 1'b1;
    end else if (early_late_ready) begin
      division_valid       = 1'b1;
      division_numerator   = sum_a - sum_b;
      division_denominator = sum_a + sum_b;
      division_tag         = {1'b0, 4'd4};
      group_done           = 1'b1;
    end
  end

endmodule
