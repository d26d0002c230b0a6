// ============================================================================
// sqm_time_mark.sv : time mark capture, edge detect and count
// ============================================================================
module sqm_time_mark (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        time_mark,
  output logic        mark_pulse,
  output logic [15:0] mark_count
);

  // ---------------------------------------------------------------- pin register
  // time_mark is timed against core_clk at the pin, so it is registered
  // once here and needs no synchronizer. This flop is placed at the pin.
  logic pin_q;
  logic pin_delayed;
  logic rising;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q       <= 1'b0;
      pin_delayed <= 1'b0;
    end else begin
      pin_q       <= time_mark;
      pin_delayed <= pin_q;
    end
  end

  assign rising = pin_q & ~pin_delayed;

  // ---------------------------------------------------------------- pulse and count
  logic count_clk;

  sqm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rising),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pulse <= 1'b0;
    end else begin
      mark_pulse <= rising;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_count <= '0;
    end else begin
      mark_count <= mark_count + 16'd1;
    end
  end

endmodule
