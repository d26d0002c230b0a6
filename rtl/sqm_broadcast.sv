// ============================================================================
// sqm_broadcast.sv : sample and time-mark broadcast to the engines
// ============================================================================
module sqm_broadcast (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  sqm_pkg::sample_t                          read_sample,
  input  logic                                      mark_in_pulse,
  input  logic [15:0]                               mark_in_count,
  output sqm_pkg::sample_t [sqm_pkg::N_ENGINES-1:0] engine_sample,
  output logic [sqm_pkg::N_ENGINES-1:0]             engine_mark_pulse,
  output logic [16*sqm_pkg::N_ENGINES-1:0]          engine_mark_count
);

  localparam int N_ENGINES    = sqm_pkg::N_ENGINES;
  localparam int N_COLUMNS    = (N_ENGINES + 1) / 2;
  localparam int TRUNK_STAGES = 4;

  // Control bits are reset. Data bits fill with the zeros of the read
  // register while the clock runs in reset, so they need none.
  typedef struct packed {
    logic tick;
    logic period_start;
    logic l1_valid;
    logic l2_valid;
    logic mark_pulse;
  } control_t;

  typedef struct packed {
    logic [3:0]  l1_i;
    logic [3:0]  l1_q;
    logic [3:0]  l2_i;
    logic [3:0]  l2_q;
    logic [15:0] mark_count;
  } data_t;

  // --------------------------------------------------------------------------
  // Source and trunk
  // --------------------------------------------------------------------------
  // Index 0 is the source (stage 2) at the receiver, and 1 to 3 are stages 3
  // to 5, placed eastward along the spine
  control_t trunk_control [TRUNK_STAGES];
  data_t    trunk_data [TRUNK_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < TRUNK_STAGES; s++) begin
        trunk_control[s] <= '0;
      end
    end else begin
      trunk_control[0].tick         <= read_sample.tick;
      trunk_control[0].period_start <= read_sample.period_start;
      trunk_control[0].l1_valid     <= read_sample.l1_valid;
      trunk_control[0].l2_valid     <= read_sample.l2_valid;
      trunk_control[0].mark_pulse   <= mark_in_pulse;
      for (int s = 1; s < TRUNK_STAGES; s++) begin
        trunk_control[s] <= trunk_control[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    trunk_data[0].l1_i       <= read_sample.l1_i;
    trunk_data[0].l1_q       <= read_sample.l1_q;
    trunk_data[0].l2_i       <= read_sample.l2_i;
    trunk_data[0].l2_q       <= read_sample.l2_q;
    trunk_data[0].mark_count <= mark_in_count;
    for (int s = 1; s < TRUNK_STAGES; s++) begin
      trunk_data[s] <= trunk_data[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Column padding
  // --------------------------------------------------------------------------
  // Column c holds engines c (north row) and c + N_COLUMNS (south row). It
  // taps the trunk stage nearest to it, and padding registers in the spine,
  // shared by both rows, make up the stages that a nearer tap skips.
  control_t column_control [N_COLUMNS];
  data_t    column_data [N_COLUMNS];

  for (genvar c = 0; c < N_COLUMNS; c++) begin : g_column
    localparam int TAP  = (c < TRUNK_STAGES - 1) ? c : TRUNK_STAGES - 1;
    localparam int PADS = TRUNK_STAGES - 1 - TAP;

    if (PADS == 0) begin : g_direct
      assign column_control[c] = trunk_control[TAP];
      assign column_data[c]    = trunk_data[TAP];
    end else begin : g_padded
      control_t pad_control [PADS];
      data_t    pad_data [PADS];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int p = 0; p < PADS; p++) begin
            pad_control[p] <= '0;
          end
        end else begin
          pad_control[0] <= trunk_control[TAP];
          for (int p = 1; p < PADS; p++) begin
            pad_control[p] <= pad_control[p - 1];
          end
        end
      end

      always_ff @(posedge clk) begin
        pad_data[0] <= trunk_data[TAP];
        for (int p = 1; p < PADS; p++) begin
          pad_data[p] <= pad_data[p - 1];
        end
      end

      assign column_control[c] = pad_control[PADS - 1];
      assign column_data[c]    = pad_data[PADS - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Engine copies (stage 6)
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    localparam int COLUMN = (e < N_COLUMNS) ? e : e - N_COLUMNS;

    control_t engine_control;
    data_t    engine_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_control <= '0;
      end else begin
        engine_control <= column_control[COLUMN];
      end
    end

    always_ff @(posedge clk) begin
      engine_data <= column_data[COLUMN];
    end

    assign engine_sample[e].tick         = engine_control.tick;
    assign engine_sample[e].period_start = engine_control.period_start;
    assign engine_sample[e].l1_valid     = engine_control.l1_valid;
    assign engine_sample[e].l2_valid     = engine_control.l2_valid;
    assign engine_sample[e].l1_i         = engine_data.l1_i;
    assign engine_sample[e].l1_q         = engine_data.l1_q;
    assign engine_sample[e].l2_i         = engine_data.l2_i;
    assign engine_sample[e].l2_q         = engine_data.l2_q;
    assign engine_mark_pulse[e]          = engine_control.mark_pulse;
    assign engine_mark_count[16*e +: 16] = engine_data.mark_count;
  end

endmodule
