// ============================================================================
// sqm_lane_buffer.sv : 32 x 8 dual-clock lane buffer
// ============================================================================
module sqm_lane_buffer (
  // lane side
  input  logic       lane_clk,
  input  logic       lane_rst_pin_n,
  input  logic       core_rst_pin_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [7:0] lane_data,

  // core side
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [5:0] read_pointer,
  output logic [5:0] write_pointer,
  output logic [7:0] read_word
);

  localparam int DEPTH = 32;

  // --------------------------------------------------------------------------
  // Pointer codes
  // --------------------------------------------------------------------------
  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] code);
    logic [5:0] value;
    value[5] = code[5];
    for (int b = 4; b >= 0; b--) begin
      value[b] = value[b + 1] ^ code[b];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Lane reset
  // --------------------------------------------------------------------------
  logic lane_reset_in_n;
  logic lane_rst_n;

  assign lane_reset_in_n = lane_rst_pin_n & core_rst_pin_n;

  sqm_reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_in_n  (lane_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pin capture
  // --------------------------------------------------------------------------
  logic [7:0] capture;

  always_ff @(posedge lane_clk) begin
    capture <= lane_data;
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  logic [5:0] write_gray;
  logic [5:0] write_binary;
  logic [5:0] read_gray;
  logic [5:0] read_gray_lane;
  logic [5:0] read_binary_lane;
  logic       full;
  logic       write_ready;
  logic       write_enable;

  assign write_binary     = from_gray(write_gray);
  assign read_binary_lane = from_gray(read_gray_lane);

  // The read pointer seen here lags, so full is reported early, never late
  assign full         = (write_binary[5] != read_binary_lane[5]) &&
                        (write_binary[4:0] == read_binary_lane[4:0]);
  assign write_enable = write_ready && !full;

  // Writing stops at once when a reset asserts, so the word that the core
  // may still be reading is not replaced before the core sees the reset
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_ready <= 1'b0;
      write_gray  <= '0;
    end else begin
      write_ready <= 1'b1;
      if (write_enable) begin
        write_gray <= to_gray(write_binary + 6'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [7:0] storage [DEPTH];

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_enable;
    logic word_clk;

    assign word_enable = write_enable && (write_binary[4:0] == w[4:0]);

    sqm_clock_gate u_word_gate (
      .clk         (lane_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [7:0] word_data;

    always_ff @(posedge word_clk) begin
      word_data <= capture;
    end

    assign storage[w] = word_data;
  end

  // --------------------------------------------------------------------------
  // Read pointer to the lane side
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_read_sync
    sqm_sync u_sync (
      .clk   (lane_clk),
      .rst_n (lane_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_lane[b])
    );
  end

  // --------------------------------------------------------------------------
  // Write pointer to the core side
  // --------------------------------------------------------------------------
  logic [5:0] write_gray_core;

  for (genvar b = 0; b < 6; b++) begin : g_write_sync
    sqm_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );
  end

  // One more register keeps a pointer torn by a lane reset away from the
  // aligner until the synchronized lane reset has cleared it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= from_gray(write_gray_core);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  assign read_word = storage[read_pointer[4:0]];

endmodule
