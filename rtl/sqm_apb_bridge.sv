// ============================================================================
// sqm_apb_bridge.sv : APB bridge, core clock side
// ============================================================================
module sqm_apb_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_rst_n,

  input  logic request_toggle,
  output logic response_toggle,
  output logic core_ready,

  output logic access,
  input  logic done
);

  // ---------------------------------------------------------------- synchronizers
  // The APB reset is taken as a synchronized level, assertion included, so
  // that no core flop is reset asynchronously from the other domain.
  logic apb_up;
  logic request_sync;

  sqm_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_up)
  );

  sqm_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------- request edge
  // One stage beyond the synchronizer, so that a toggle cleared by an APB
  // reset always meets apb_up already low and is not taken as a request.
  logic request_delayed;
  logic request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      request_seen    <= 1'b0;
    end else begin
      request_delayed <= request_sync;
      request_seen    <= request_delayed;
    end
  end

  assign access = (request_delayed ^ request_seen) & apb_up;

  // ---------------------------------------------------------------- outstanding access
  // An access cut off by an APB reset stays outstanding until its response
  // has come back and been dropped. Only core_rst_n clears it.
  logic busy;
  logic orphan;
  logic busy_next;
  logic orphan_next;

  assign busy_next   = (busy & ~done) | access;
  assign orphan_next = busy_next & (orphan | ~apb_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      orphan     <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      busy       <= busy_next;
      orphan     <= orphan_next;
      core_ready <= apb_up & ~orphan_next;
    end
  end

  // ---------------------------------------------------------------- acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
    end else if (!apb_up) begin
      response_toggle <= 1'b0;
    end else if (done && busy && !orphan) begin
      response_toggle <= ~response_toggle;
    end
  end

  // ---------------------------------------------------------------- checks
  a_single_access : assert property (@(posedge clk) disable iff (!rst_n)
    access |-> !busy);

endmodule
