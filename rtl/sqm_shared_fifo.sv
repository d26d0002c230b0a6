// ============================================================================
// sqm_shared_fifo.sv : two-packet result FIFO and stream registers
// ============================================================================
module sqm_shared_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packet assembly, in any word order
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        commit,
  output logic        packet_space,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data
);

  // ---------------------------------------------------------------- halves
  // Each half holds one packet. A program writes into the free half and
  // commits it whole, so the reader never sees a partial packet.
  logic       write_half;
  logic [1:0] half_full;
  logic [4:0] read_pointer;
  logic       read_last;
  logic       load;
  logic       take_word;

  assign packet_space = !half_full[write_half];
  assign read_last    = (read_pointer[3:0] == 4'd15);
  assign load         = !res_valid || res_ready;
  assign take_word    = load && half_full[read_pointer[4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      half_full  <= '0;
    end else begin
      if (commit) begin
        write_half            <= ~write_half;
        half_full[write_half] <= 1'b1;
      end
      if (take_word && read_last) begin
        half_full[read_pointer[4]] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- storage
  // Every word has its own clock gate, so the storage flops need no
  // enable multiplexers.
  logic [31:0] storage [32];

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        word_clk;
    logic        word_enable;
    logic [31:0] word_data;

    assign word_enable = write_valid && (write_index == w[3:0]) && (write_half == w[4]);

    sqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign storage[w] = word_data;
  end

  // ---------------------------------------------------------------- stream registers
  // res_ready arrives late in the cycle, so it only selects between
  // holding and loading the output registers and the read pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      res_valid    <= 1'b0;
      res_last     <= 1'b0;
      res_data     <= '0;
    end else if (load) begin
      res_valid <= half_full[read_pointer[4]];
      if (take_word) begin
        read_pointer <= read_pointer + 5'd1;
        res_last     <= read_last;
        res_data     <= storage[read_pointer];
      end
    end
  end

endmodule
