// ============================================================================
// sqm_apb_front.sv : APB3 slave front end, apb_clk domain
// ============================================================================
module sqm_apb_front (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready
);

  // ---------------------------------------------------------------- reset and synchronizers
  logic rst_n;
  logic ready;
  logic response_sync;

  sqm_reset_sync u_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  sqm_sync u_ready_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready)
  );

  sqm_sync u_response_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // ---------------------------------------------------------------- acknowledge edge
  // The edge is taken one stage after the synchronizer so that a toggle
  // cleared by a core reset is never seen before the ready flag drops.
  logic response_delayed;
  logic response_seen;
  logic response_edge;

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_delayed <= 1'b0;
      response_seen    <= 1'b0;
    end else begin
      response_delayed <= response_sync;
      response_seen    <= response_delayed;
    end
  end

  assign response_edge = response_delayed ^ response_seen;

  // ---------------------------------------------------------------- transfer control
  logic pending;
  logic ready_q;
  logic error_q;
  logic setup;
  logic missed;
  logic start;
  logic refuse;
  logic finish;
  logic abort;

  // An access phase without a pending transfer had its setup phase while
  // the front end was still in reset, and it is refused as well.
  assign setup  = apb_psel & ~apb_penable & ~pending & ~ready_q;
  assign missed = apb_psel & apb_penable & ~pending & ~ready_q;
  assign start  = setup & ready;
  assign refuse = (setup & ~ready) | missed;
  assign abort  = pending & ~ready;
  assign finish = pending & ready & response_edge;

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      request_toggle <= 1'b0;
      ready_q        <= 1'b0;
      error_q        <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (abort || finish) begin
        pending <= 1'b0;
      end

      // A core reset clears the toggle so that both sides restart at 0
      if (!ready) begin
        request_toggle <= 1'b0;
      end else if (start) begin
        request_toggle <= ~request_toggle;
      end

      if (ready_q) begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
      end else if (refuse || abort) begin
        ready_q <= 1'b1;
        error_q <= 1'b1;
      end else if (finish) begin
        ready_q <= 1'b1;
        error_q <= response_error;
      end
    end
  end

  // ---------------------------------------------------------------- held request
  // No reset here: the core side may still be reading these after a reset
  // of the APB side, so they change only when a new transfer starts.
  logic request_clk;

  sqm_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr[15:2];
    request_write   <= apb_pwrite;
    request_wdata   <= apb_pwdata;
  end

  // ---------------------------------------------------------------- read data
  logic        rdata_clk;
  logic [31:0] rdata_q;

  sqm_clock_gate u_rdata_gate (
    .clk         (apb_clk),
    .enable      (refuse | abort | finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (finish && !response_error) begin
      rdata_q <= response_rdata;
    end else begin
      rdata_q <= '0;
    end
  end

  assign apb_prdata  = rdata_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;

endmodule
