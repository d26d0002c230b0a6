// ============================================================================
// sqm_shared_queue.sv : closed banks waiting for the shared unit
// ============================================================================
module sqm_shared_queue (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [sqm_pkg::N_ENGINES-1:0]       close_valid,
  input  logic [sqm_pkg::N_ENGINES-1:0]       close_ctx,
  input  logic [sqm_pkg::N_ENGINES-1:0]       close_bank,
  input  logic                                take,
  output logic                                head_valid,
  output logic [4:0]                          head_context,
  output logic                                head_bank
);

  localparam int N_CONTEXTS = sqm_pkg::N_CONTEXTS;

  // One pending flag per bank, and per context the bank that closed first.
  // Both banks of a context are pending only when its first packet is
  // still waiting, and the older one must leave first to keep epoch order.
  logic [N_CONTEXTS-1:0] pending_bank0;
  logic [N_CONTEXTS-1:0] pending_bank1;
  logic [N_CONTEXTS-1:0] older_bank;
  logic [4:0]            pointer;

  // ---------------------------------------------------------------- head
  logic pointer_bank0;
  logic pointer_bank1;
  logic pointer_older;

  always_comb begin
    pointer_bank0 = 1'b0;
    pointer_bank1 = 1'b0;
    pointer_older = 1'b0;
    for (int c = 0; c < N_CONTEXTS; c++) begin
      if (pointer == 5'(c)) begin
        pointer_bank0 = pending_bank0[c];
        pointer_bank1 = pending_bank1[c];
        pointer_older = older_bank[c];
      end
    end
  end

  assign head_valid   = pointer_bank0 | pointer_bank1;
  assign head_context = pointer;
  assign head_bank    = (pointer_bank0 & pointer_bank1) ? pointer_older : pointer_bank1;

  // ---------------------------------------------------------------- notifications
  logic [N_CONTEXTS-1:0] close_bank0;
  logic [N_CONTEXTS-1:0] close_bank1;

  always_comb begin
    for (int c = 0; c < N_CONTEXTS; c++) begin
      close_bank0[c] = close_valid[c/2] & (close_ctx[c/2] == c[0]) & ~close_bank[c/2];
      close_bank1[c] = close_valid[c/2] & (close_ctx[c/2] == c[0]) & close_bank[c/2];
    end
  end

  // ---------------------------------------------------------------- flags
  logic [N_CONTEXTS-1:0] take_bank0;
  logic [N_CONTEXTS-1:0] take_bank1;

  always_comb begin
    for (int c = 0; c < N_CONTEXTS; c++) begin
      take_bank0[c] = take && (pointer == 5'(c)) && !head_bank;
      take_bank1[c] = take && (pointer == 5'(c)) && head_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bank0 <= '0;
      pending_bank1 <= '0;
      older_bank    <= '0;
    end else begin
      pending_bank0 <= (pending_bank0 & ~take_bank0) | close_bank0;
      pending_bank1 <= (pending_bank1 & ~take_bank1) | close_bank1;
      for (int c = 0; c < N_CONTEXTS; c++) begin
        if (close_bank0[c]) begin
          older_bank[c] <= pending_bank1[c];
        end else if (close_bank1[c]) begin
          older_bank[c] <= ~pending_bank0[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------- round robin
  // The pointer steps over idle contexts one per cycle, and moves on after
  // every take so that no satellite waits behind another's second epoch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take || !head_valid) begin
      if (pointer == 5'(N_CONTEXTS - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 5'd1;
      end
    end
  end

endmodule
