// ============================================================================
// sqm_shared_multiplier.sv : pipelined 17x17 signed multiplier
// ============================================================================
module sqm_shared_multiplier (
  input  logic               clk,
  input  logic               rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_a     <= '0;
      operand_b     <= '0;
      operand_tag   <= '0;
    end else begin
      operand_valid <= request_valid;
      if (request_valid) begin
        operand_a   <= request_a;
        operand_b   <= request_b;
        operand_tag <= request_tag;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_low   <= '0;
      half_high  <= '0;
      half_tag   <= '0;
    end else begin
      half_valid <= operand_valid;
      if (operand_valid) begin
        half_low  <= low_product;
        half_high <= high_product;
        half_tag  <= operand_tag;
      end
    end
  end

  // ---------------------------------------------------------------- sum
  // Only the low 32 bits are kept, so the high part needs no sign bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product       <= '0;
      product_tag   <= '0;
    end else begin
      product_valid <= half_valid;
      if (half_valid) begin
        product     <= 32'(half_low) + {half_high, 9'd0};
        product_tag <= half_tag;
      end
    end
  end

endmodule
