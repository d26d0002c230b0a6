// ============================================================================
// sqm_broadcast.sv : sample and time-mark broadcast to the engines
// ============================================================================
module sqm_broadcast (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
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
  localparam int TRUNK_TAPS   = (N_COLUMNS < TRUNK_STAGES) ? N_COLUMNS : TRUNK_STAGES;

  // Control bits are reset. Data bits have no reset: their clock gates are
  // open in reset, so they fill with the zeros of the read register while
  // the clock runs.
  typedef struct packed {
    logic tick;
    logic period_start;
    logic l1_valid;
    logic l2_valid;
    logic mark_pulse;
  } control_t;

  typedef struct packed {
    logic [3:0] l1_i;
    logic [3:0] l1_q;
    logic [3:0] l2_i;
    logic [3:0] l2_q;
  } samples_t;

  // The samples and the mark count each have a clock gate at every stage.
  // The source loads only when its input differs from what it holds, and a
  // later stage only when the stage before it loaded in the previous cycle,
  // which a loaded flag beside each field records. A stage that skips a
  // load already holds its input, so every data register holds the value
  // that an ungated copy would hold. The source's enable includes the reset
  // and the flags are set in reset, so every gate is open in reset, and the
  // flags carry the last loads of the reset down the stages after it.

  // --------------------------------------------------------------------------
  // Source and trunk
  // --------------------------------------------------------------------------
  // Index 0 is the source (stage 2) at the receiver, and 1 to 3 are stages 3
  // to 5, placed eastward along the spine. Data stages that no column taps
  // are left out.
  control_t    trunk_control [TRUNK_STAGES];
  samples_t    trunk_samples [TRUNK_TAPS];
  logic [15:0] trunk_mark_count [TRUNK_TAPS];
  logic        trunk_samples_loaded [TRUNK_TAPS];
  logic        trunk_count_loaded [TRUNK_TAPS];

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

  samples_t source_samples;

  assign source_samples.l1_i = read_sample.l1_i;
  assign source_samples.l1_q = read_sample.l1_q;
  assign source_samples.l2_i = read_sample.l2_i;
  assign source_samples.l2_q = read_sample.l2_q;

  for (genvar s = 0; s < TRUNK_TAPS; s++) begin : g_trunk
    samples_t    samples_in;
    logic [15:0] count_in;
    logic        samples_load;
    logic        count_load;
    logic        clock_samples;
    logic        clock_count;
    samples_t    samples;
    logic [15:0] mark_count;
    logic        samples_loaded;
    logic        count_loaded;

    if (s == 0) begin : g_source
      assign samples_in   = source_samples;
      assign count_in     = mark_in_count;
      assign samples_load = (samples_in != samples) | ~rst_n;
      assign count_load   = (count_in != mark_count) | ~rst_n;
    end else begin : g_stage
      assign samples_in   = trunk_samples[s - 1];
      assign count_in     = trunk_mark_count[s - 1];
      assign samples_load = trunk_samples_loaded[s - 1];
      assign count_load   = trunk_count_loaded[s - 1];
    end

    sqm_clock_gate u_gate_samples (.clk(clk), .enable(samples_load), .test_enable(scan_en),
                                   .gated_clk(clock_samples));
    sqm_clock_gate u_gate_count (.clk(clk), .enable(count_load), .test_enable(scan_en),
                                 .gated_clk(clock_count));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        samples_loaded <= 1'b1;
        count_loaded   <= 1'b1;
      end else begin
        samples_loaded <= samples_load;
        count_loaded   <= count_load;
      end
    end

    always_ff @(posedge clock_samples) begin
      samples <= samples_in;
    end

    always_ff @(posedge clock_count) begin
      mark_count <= count_in;
    end

    assign trunk_samples[s]        = samples;
    assign trunk_mark_count[s]     = mark_count;
    assign trunk_samples_loaded[s] = samples_loaded;
    assign trunk_count_loaded[s]   = count_loaded;
  end

  // --------------------------------------------------------------------------
  // Column padding
  // --------------------------------------------------------------------------
  // Column c holds engines c (north row) and c + N_COLUMNS (south row). It
  // taps the trunk stage nearest to it, and padding registers in the spine,
  // shared by both rows, make up the stages that a nearer tap skips.
  control_t    column_control [N_COLUMNS];
  samples_t    column_samples [N_COLUMNS];
  logic [15:0] column_mark_count [N_COLUMNS];
  logic        column_samples_loaded [N_COLUMNS];
  logic        column_count_loaded [N_COLUMNS];

  for (genvar c = 0; c < N_COLUMNS; c++) begin : g_column
    localparam int TAP  = (c < TRUNK_STAGES - 1) ? c : TRUNK_STAGES - 1;
    localparam int PADS = TRUNK_STAGES - 1 - TAP;

    if (PADS == 0) begin : g_direct
      assign column_control[c]        = trunk_control[TAP];
      assign column_samples[c]        = trunk_samples[TAP];
      assign column_mark_count[c]     = trunk_mark_count[TAP];
      assign column_samples_loaded[c] = trunk_samples_loaded[TAP];
      assign column_count_loaded[c]   = trunk_count_loaded[TAP];
    end else begin : g_padded
      control_t    pad_control [PADS];
      samples_t    pad_samples [PADS];
      logic [15:0] pad_mark_count [PADS];
      logic        pad_samples_loaded [PADS];
      logic        pad_count_loaded [PADS];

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

      for (genvar p = 0; p < PADS; p++) begin : g_pad
        samples_t    samples_in;
        logic [15:0] count_in;
        logic        samples_load;
        logic        count_load;
        logic        clock_samples;
        logic        clock_count;
        samples_t    samples;
        logic [15:0] mark_count;
        logic        samples_loaded;
        logic        count_loaded;

        if (p == 0) begin : g_tap
          assign samples_in   = trunk_samples[TAP];
          assign count_in     = trunk_mark_count[TAP];
          assign samples_load = trunk_samples_loaded[TAP];
          assign count_load   = trunk_count_loaded[TAP];
        end else begin : g_stage
          assign samples_in   = pad_samples[p - 1];
          assign count_in     = pad_mark_count[p - 1];
          assign samples_load = pad_samples_loaded[p - 1];
          assign count_load   = pad_count_loaded[p - 1];
        end

        sqm_clock_gate u_gate_samples (.clk(clk), .enable(samples_load), .test_enable(scan_en),
                                       .gated_clk(clock_samples));
        sqm_clock_gate u_gate_count (.clk(clk), .enable(count_load), .test_enable(scan_en),
                                     .gated_clk(clock_count));

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            samples_loaded <= 1'b1;
            count_loaded   <= 1'b1;
          end else begin
            samples_loaded <= samples_load;
            count_loaded   <= count_load;
          end
        end

        always_ff @(posedge clock_samples) begin
          samples <= samples_in;
        end

        always_ff @(posedge clock_count) begin
          mark_count <= count_in;
        end

        assign pad_samples[p]        = samples;
        assign pad_mark_count[p]     = mark_count;
        assign pad_samples_loaded[p] = samples_loaded;
        assign pad_count_loaded[p]   = count_loaded;
      end

      assign column_control[c]        = pad_control[PADS - 1];
      assign column_samples[c]        = pad_samples[PADS - 1];
      assign column_mark_count[c]     = pad_mark_count[PADS - 1];
      assign column_samples_loaded[c] = pad_samples_loaded[PADS - 1];
      assign column_count_loaded[c]   = pad_count_loaded[PADS - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Engine copies (stage 6)
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    localparam int COLUMN = (e < N_COLUMNS) ? e : e - N_COLUMNS;

    control_t    engine_control;
    samples_t    copy_samples;
    logic [15:0] copy_mark_count;
    logic        clock_samples;
    logic        clock_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_control <= '0;
      end else begin
        engine_control <= column_control[COLUMN];
      end
    end

    sqm_clock_gate u_gate_samples (.clk(clk), .enable(column_samples_loaded[COLUMN]), .test_enable(scan_en),
                                   .gated_clk(clock_samples));
    sqm_clock_gate u_gate_count (.clk(clk), .enable(column_count_loaded[COLUMN]), .test_enable(scan_en),
                                 .gated_clk(clock_count));

    always_ff @(posedge clock_samples) begin
      copy_samples <= column_samples[COLUMN];
    end

    always_ff @(posedge clock_count) begin
      copy_mark_count <= column_mark_count[COLUMN];
    end

    assign engine_sample[e].tick         = engine_control.tick;
    assign engine_sample[e].period_start = engine_control.period_start;
    assign engine_sample[e].l1_valid     = engine_control.l1_valid;
    assign engine_sample[e].l2_valid     = engine_control.l2_valid;
    assign engine_sample[e].l1_i         = copy_samples.l1_i;
    assign engine_sample[e].l1_q         = copy_samples.l1_q;
    assign engine_sample[e].l2_i         = copy_samples.l2_i;
    assign engine_sample[e].l2_q         = copy_samples.l2_q;
    assign engine_mark_pulse[e]          = engine_control.mark_pulse;
    assign engine_mark_count[16*e +: 16] = copy_mark_count;
  end

endmodule
