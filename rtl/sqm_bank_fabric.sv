// ============================================================================
// sqm_bank_fabric.sv : bank read bus stages, shared unit to engines
// ============================================================================
module sqm_bank_fabric
  import sqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // shared unit side
  input  logic [N_ENGINES-1:0]    shared_bank_req,
  input  logic [7:0]              shared_bank_addr,
  output logic [N_ENGINES-1:0]    shared_bank_valid,
  output logic [32*N_ENGINES-1:0] shared_bank_data,
  input  logic [N_ENGINES-1:0]    shared_bank_release,
  input  logic                    shared_release_ctx,
  input  logic                    shared_release_bank,

  // engine side
  output logic [N_ENGINES-1:0]    engine_bank_req,
  output logic [7:0]              engine_bank_addr,
  input  logic [N_ENGINES-1:0]    engine_bank_valid,
  input  logic [32*N_ENGINES-1:0] engine_bank_data,
  output logic [N_ENGINES-1:0]    engine_bank_release,
  output logic                    engine_release_ctx,
  output logic                    engine_release_bank
);

  // ---------------------------------------------------------------- toward the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_bank_req     <= '0;
      engine_bank_addr    <= '0;
      engine_bank_release <= '0;
      engine_release_ctx  <= 1'b0;
      engine_release_bank <= 1'b0;
    end else begin
      engine_bank_req     <= shared_bank_req;
      engine_bank_addr    <= shared_bank_addr;
      engine_bank_release <= shared_bank_release;
      engine_release_ctx  <= shared_release_ctx;
      engine_release_bank <= shared_release_bank;
    end
  end

  // ---------------------------------------------------------------- toward the shared unit
  // Only one bank read is outstanding, so the engines' words are merged into
  // one register and every engine's slot of the shared unit gets that word.
  logic [31:0] merged;
  logic [31:0] data_q;
  logic        data_clk;

  always_comb begin
    merged = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine_bank_valid[e]) begin
        merged = merged | engine_bank_data[32*e+:32];
      end
    end
  end

  sqm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|engine_bank_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_bank_valid <= '0;
    end else begin
      shared_bank_valid <= engine_bank_valid;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= merged;
    end
  end

  assign shared_bank_data = {N_ENGINES{data_q}};

  // ---------------------------------------------------------------- checks
  a_one_bank_word : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(engine_bank_valid));

endmodule
