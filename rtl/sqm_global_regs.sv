// ============================================================================
// sqm_global_regs.sv : global register page
// ============================================================================
module sqm_global_regs
  import sqm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // register bus
  input  logic                 req,
  input  logic                 write,
  input  logic [5:0]           offset,
  input  logic [31:0]          wdata,
  output logic                 ack,
  output logic [31:0]          rdata,

  // lane receiver
  output logic [7:0]           align_word,
  output logic [9:0]           align_period,
  output logic                 realign,
  input  logic [3:0]           lane_aligned,
  input  logic                 common_running,
  input  logic [7:0]           restart_count,
  input  logic [7:0]           misalign_count,

  // shared unit
  output logic [4:0]           result_shift,
  output logic [3:0]           k1,
  output logic [3:0]           k2,
  output logic [15:0]          cmc_scale,

  // epoch counters
  input  logic [N_ENGINES-1:0] lost_pulse,
  input  logic [15:0]          mark_count
);

  // ---------------------------------------------------------------- offsets
  localparam logic [5:0] ID_OFFSET           = 6'h00;
  localparam logic [5:0] ALIGN_WORD_OFFSET   = 6'h04;
  localparam logic [5:0] ALIGN_PERIOD_OFFSET = 6'h08;
  localparam logic [5:0] LANE_STATUS_OFFSET  = 6'h0C;
  localparam logic [5:0] RESULT_CTRL_OFFSET  = 6'h10;
  localparam logic [5:0] LOST_EPOCHS_OFFSET  = 6'h14;
  localparam logic [5:0] MARK_COUNT_OFFSET   = 6'h18;

  localparam logic [31:0] ID_VALUE          = {24'h53514D, 8'(N_ENGINES)};
  localparam logic [28:0] RESULT_CTRL_RESET = {16'h009A, 4'h8, 4'h4, 5'h08};
  localparam logic [9:0]  PERIOD_MINIMUM    = 10'd64;

  // ---------------------------------------------------------------- configuration
  logic        align_word_write;
  logic        align_period_write;
  logic        result_ctrl_write;
  logic        align_word_clk;
  logic        align_period_clk;
  logic        result_ctrl_clk;
  logic [9:0]  align_period_q;
  logic [28:0] result_ctrl_q;

  assign align_word_write   = req && write && (offset == ALIGN_WORD_OFFSET);
  assign align_period_write = req && write && (offset == ALIGN_PERIOD_OFFSET);
  assign result_ctrl_write  = req && write && (offset == RESULT_CTRL_OFFSET);

  sqm_clock_gate u_align_word_gate (
    .clk         (clk),
    .enable      (align_word_write),
    .test_enable (scan_en),
    .gated_clk   (align_word_clk)
  );

  sqm_clock_gate u_align_period_gate (
    .clk         (clk),
    .enable      (align_period_write),
    .test_enable (scan_en),
    .gated_clk   (align_period_clk)
  );

  sqm_clock_gate u_result_ctrl_gate (
    .clk         (clk),
    .enable      (result_ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (result_ctrl_clk)
  );

  always_ff @(posedge align_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_word <= ALIGN_WORD_RESET;
    end else begin
      align_word <= wdata[7:0];
    end
  end

  always_ff @(posedge align_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_period_q <= ALIGN_PERIOD_RESET;
    end else begin
      align_period_q <= wdata[9:0];
    end
  end

  always_ff @(posedge result_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ctrl_q <= RESULT_CTRL_RESET;
    end else begin
      result_ctrl_q <= {wdata[31:8], wdata[4:0]};
    end
  end

  // The register reads back as written, the aligner gets at least 64
  assign align_period = (align_period_q < PERIOD_MINIMUM) ? PERIOD_MINIMUM : align_period_q;
  assign result_shift = result_ctrl_q[4:0];
  assign k1           = result_ctrl_q[8:5];
  assign k2           = result_ctrl_q[12:9];
  assign cmc_scale    = result_ctrl_q[28:13];

  // Restart the common alignment together with the new value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign <= 1'b0;
    end else begin
      realign <= align_word_write | align_period_write;
    end
  end

  // ---------------------------------------------------------------- lost epochs
  // Pulses from across the die are registered here, counted, then added in
  // the following cycle, so several engines may lose an epoch at once.
  localparam int SUM_WIDTH = $clog2(N_ENGINES + 1);

  logic [N_ENGINES-1:0] lost_q;
  logic [SUM_WIDTH-1:0] lost_count;
  logic [SUM_WIDTH-1:0] lost_sum;
  logic [31:0]          lost_epochs;
  logic [32:0]          lost_total;
  logic                 lost_clk;

  always_comb begin
    lost_count = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      lost_count = lost_count + SUM_WIDTH'(lost_q[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q   <= '0;
      lost_sum <= '0;
    end else begin
      lost_q   <= lost_pulse;
      lost_sum <= lost_count;
    end
  end

  sqm_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_sum != '0),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  // The count holds at all ones until the core reset clears it
  assign lost_total = {1'b0, lost_epochs} + 33'(lost_sum);

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_epochs <= '0;
    end else begin
      lost_epochs <= lost_total[32] ? 32'hFFFF_FFFF : lost_total[31:0];
    end
  end

  // ---------------------------------------------------------------- read
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      ID_OFFSET:           read_value = ID_VALUE;
      ALIGN_WORD_OFFSET:   read_value = {24'h000000, align_word};
      ALIGN_PERIOD_OFFSET: read_value = {22'h000000, align_period_q};
      LANE_STATUS_OFFSET:  read_value = {8'h00, misalign_count, restart_count, 3'b000, common_running, lane_aligned};
      RESULT_CTRL_OFFSET:  read_value = {result_ctrl_q[28:5], 3'b000, result_ctrl_q[4:0]};
      LOST_EPOCHS_OFFSET:  read_value = lost_epochs;
      MARK_COUNT_OFFSET:   read_value = {16'h0000, mark_count};
      default:             read_value = '0;
    endcase
  end

  logic read_clk;

  sqm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= write ? '0 : read_value;
    end
  end

endmodule
