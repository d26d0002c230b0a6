// ============================================================================
// sqm_shared_multiplier.sv : pipelined 17x17 signed multiplier
// ============================================================================
module sqm_shared_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               request_valid,
  input  logic signed [16:0] request_a,
  input  logic signed [16:0] request_b,
  input  logic [2:0]         request_tag,
  output logic               product_valid,
  output logic [31:0]        product,
  output logic [2:0]         product_tag
);

  // ---------------------------------------------------------------- operands
  logic               operand_valid;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic [2:0]         operand_tag;

  // Each stage's gate is open during reset, as in the engine contexts.
  logic in_reset;
  logic clock_operand;

  assign in_reset = ~rst_n;

  sqm_clock_gate u_gate_operand (.clk(clk), .enable(request_valid | in_reset), .test_enable(scan_en),
                                 .gated_clk(clock_operand));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) operand_valid <= 1'b0;
    else        operand_valid <= request_valid;
  end

  always_ff @(posedge clock_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_a   <= '0;
      operand_b   <= '0;
      operand_tag <= '0;
    end else begin
      operand_a   <= request_a;
      operand_b   <= request_b;
      operand_tag <= request_tag;
    end
  end

  // ---------------------------------------------------------------- half products
  // b is split at bit 9: the low part is unsigned, the high part keeps the
  // sign, so a * b = (a * b_high) * 512 + a * b_low. Bits above 31 of the
  // product are never needed, so the high part is kept to 23 bits.
  logic signed [9:0]  b_low;
  logic signed [7:0]  b_high;
  logic signed [26:0] low_product;
  logic signed [22:0] high_product;

  assign b_low        = {1'b0, operand_b[8:0]};
  assign b_high       = operand_b[16:9];
  assign low_product  = operand_a * b_low;
  assign high_product = operand_a * b_high;

  logic               half_valid;
  logic signed [26:0] half_low;
  logic [22:0]        half_high;
  logic [2:0]         half_tag;
  logic               clock_half;

  sqm_clock_gate u_gate_half (.clk(clk), .enable(operand_valid | in_reset), .test_enable(scan_en),
                              .gated_clk(clock_half));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) half_valid <= 1'b0;
    else        half_valid <= operand_valid;
  end

  always_ff @(posedge clock_half or negedge rst_n) begin
    if (!rst_n) begin
      half_low  <= '0;
      half_high <= '0;
      half_tag  <= '0;
    end else begin
      half_low  <= low_product;
      half_high <= high_product;
      half_tag  <= operand_tag;
    end
  end

  // ---------------------------------------------------------------- sum
  logic clock_product;

  sqm_clock_gate u_gate_product (.clk(clk), .enable(half_valid | in_reset), .test_enable(scan_en),
                                 .gated_clk(clock_product));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product_valid <= 1'b0;
    else        product_valid <= half_valid;
  end

  // Only the low 32 bits are kept, so the high part needs no sign bits.
  always_ff @(posedge clock_product or negedge rst_n) begin
    if (!rst_n) begin
      product     <= '0;
      product_tag <= '0;
    end else begin
      product     <= 32'(half_low) + {half_high, 9'd0};
      product_tag <= half_tag;
    end
  end

endmodule
