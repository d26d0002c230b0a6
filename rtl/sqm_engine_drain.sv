// ============================================================================
// sqm_engine_drain.sv : integrator SRAM port, drain and bank reads
// ============================================================================
module sqm_engine_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // drain requests per context
  input  logic [1:0]  interval_request,
  input  logic [1:0]  interval_write_only,
  input  logic [1:0]  snapshot_request,
  input  logic [1:0]  request_bank,
  output logic [1:0]  hold_busy,
  output logic [3:0]  bank_busy,

  // operand fetch
  output logic        fetch_context,
  output logic [5:0]  fetch_word,
  input  logic [31:0] fetch_data,
  input  logic        fetch_carry,

  // SRAM port 0
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data,

  // shared unit
  input  logic        bank_req,
  input  logic [7:0]  bank_addr,
  output logic        bank_valid,
  output logic [31:0] bank_data,
  input  logic        bank_release,
  input  logic        bank_release_ctx,
  input  logic        bank_release_bank,
  output logic        close_valid,
  output logic        close_ctx,
  output logic        close_bank,

  // register window
  input  logic        window_req,
  input  logic [7:0]  window_addr,
  output logic        window_ack,
  output logic [31:0] window_data
);

  localparam logic [5:0] LAST_PARTIAL = 6'd28;
  localparam logic [5:0] FIRST_EPOCH  = 6'd29;
  localparam logic [5:0] LAST_EPOCH   = 6'd34;

  localparam logic [1:0] READ_NONE   = 2'd0;
  localparam logic [1:0] READ_DRAIN  = 2'd1;
  localparam logic [1:0] READ_BANK   = 2'd2;
  localparam logic [1:0] READ_WINDOW = 2'd3;

  typedef struct packed {
    logic       valid;
    logic       context_id;
    logic       bank;
    logic [5:0] word;
    logic       read;
    logic       last;
  } item_t;

  // ---------------------------------------------------------------- queued work
  logic [1:0] interval_pending;
  logic [1:0] interval_plain;
  logic [1:0] interval_bank;
  logic [1:0] snapshot_pending;
  logic [1:0] snapshot_bank;
  logic [1:0] work;
  logic       pick;
  logic       last_context;

  assign work = interval_pending | snapshot_pending;
  assign pick = (work == 2'b11) ? ~last_context : work[1];

  // ---------------------------------------------------------------- job sequencer
  logic       bank_pending;
  logic [7:0] bank_address;
  logic       window_pending;
  logic [7:0] window_address;
  logic       job_active;
  logic       job_context;
  logic       job_write_only;
  logic       job_snapshot;
  logic       job_interval_bank;
  logic       job_snapshot_bank;
  logic [5:0] job_word;
  logic       spacing;
  logic       start_job;
  logic       issue;
  item_t      item;
  item_t      tag1;
  item_t      tag2;
  item_t      tag3;

  // A read that waits when a job ends is served before the next job starts.
  // Back-to-back jobs leave no free port cycle, so reads could starve otherwise.
  assign start_job = ~job_active & (work != 2'b00) & ~bank_pending & ~window_pending;

  // Items go out every second cycle and never in a write cycle, so the
  // write of each item lands in the slot between two reads.
  assign issue = job_active & ~spacing & ~tag3.valid;

  always_comb begin
    item.valid      = issue;
    item.context_id = job_context;
    item.word       = job_word;
    item.bank       = (job_word <= LAST_PARTIAL) ? job_interval_bank : job_snapshot_bank;
    item.read       = (job_word <= LAST_PARTIAL) & ~job_write_only;
    item.last       = (job_word == LAST_EPOCH);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_pending  <= '0;
      interval_plain    <= '0;
      interval_bank     <= '0;
      snapshot_pending  <= '0;
      snapshot_bank     <= '0;
      job_active        <= 1'b0;
      job_word          <= '0;
      spacing           <= 1'b0;
    end else begin
      spacing <= issue;

      if (start_job) begin
        job_active             <= 1'b1;
        job_word               <= interval_pending[pick] ? 6'd0 : FIRST_EPOCH;
        interval_pending[pick] <= 1'b0;
        snapshot_pending[pick] <= 1'b0;
      end else if (issue) begin
        if (job_word == (job_snapshot ? LAST_EPOCH : LAST_PARTIAL)) begin
          job_active <= 1'b0;
        end else begin
          job_word <= job_word + 6'd1;
        end
      end

      for (int c = 0; c < 2; c++) begin
        if (interval_request[c]) begin
          interval_pending[c] <= 1'b1;
          interval_plain[c]   <= interval_write_only[c];
          interval_bank[c]    <= request_bank[c];
        end
        if (snapshot_request[c]) begin
          snapshot_pending[c] <= 1'b1;
          snapshot_bank[c]    <= request_bank[c];
        end
      end
    end
  end

  // Gates of reset registers are open during reset, as in the contexts.
  logic in_reset;
  logic clock_job;

  assign in_reset = ~rst_n;

  sqm_clock_gate u_gate_job (.clk(clk), .enable(start_job | in_reset), .test_enable(scan_en), .gated_clk(clock_job));

  always_ff @(posedge clock_job or negedge rst_n) begin
    if (!rst_n) begin
      last_context      <= 1'b1;
      job_context       <= 1'b0;
      job_write_only    <= 1'b0;
      job_snapshot      <= 1'b0;
      job_interval_bank <= 1'b0;
      job_snapshot_bank <= 1'b0;
    end else begin
      last_context      <= pick;
      job_context       <= pick;
      job_write_only    <= interval_plain[pick];
      job_snapshot      <= snapshot_pending[pick];
      job_interval_bank <= interval_bank[pick];
      job_snapshot_bank <= snapshot_bank[pick];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hold_busy[c] = interval_pending[c] | snapshot_pending[c]
                   | (job_active & (job_context == c[0]))
                   | (tag1.valid & (tag1.context_id == c[0]))
                   | (tag2.valid & (tag2.context_id == c[0]))
                   | (tag3.valid & (tag3.context_id == c[0]));
    end
  end

  // ---------------------------------------------------------------- item pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= item;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  assign fetch_context = tag2.context_id;
  assign fetch_word    = tag2.word;

  logic        clock_operand;
  logic [31:0] operand;
  logic        operand_carry;

  sqm_clock_gate u_gate_operand (.clk(clk), .enable(tag2.valid), .test_enable(scan_en), .gated_clk(clock_operand));

  always_ff @(posedge clock_operand) begin
    operand       <= fetch_data;
    operand_carry <= fetch_carry;
  end

  // ---------------------------------------------------------------- read capture
  logic [1:0]  read_kind1;
  logic [1:0]  read_kind2;
  logic [1:0]  read_kind3;
  logic        clock_capture;
  logic [31:0] read_capture;

  // Read data arrives after the falling edge, so it is taken at the second
  // rising edge after the request and used only from this register.
  sqm_clock_gate u_gate_capture (.clk(clk), .enable(read_kind2 != READ_NONE), .test_enable(scan_en),
                                 .gated_clk(clock_capture));

  always_ff @(posedge clock_capture) begin
    read_capture <= sram_read_data;
  end

  // ---------------------------------------------------------------- update adder
  logic [31:0] update_sum;

  assign update_sum = (tag3.read ? read_capture : 32'd0) + operand + {31'd0, operand_carry};

  // ---------------------------------------------------------------- port arbitration
  logic       port_write;
  logic       drain_read;
  logic       port_free;
  logic       bank_issue;
  logic       window_issue;
  logic       clock_write_data;

  assign port_write   = tag3.valid;
  assign drain_read   = issue & item.read;
  assign port_free    = ~port_write & ~drain_read;
  assign bank_issue   = port_free & bank_pending;
  assign window_issue = port_free & ~bank_pending & window_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pending   <= 1'b0;
      window_pending <= 1'b0;
      sram_enable    <= 1'b0;
      sram_write     <= 1'b0;
      sram_address   <= '0;
      read_kind1     <= READ_NONE;
      read_kind2     <= READ_NONE;
      read_kind3     <= READ_NONE;
    end else begin
      if (bank_req) begin
        bank_pending <= 1'b1;
      end else if (bank_issue) begin
        bank_pending <= 1'b0;
      end

      if (window_req) begin
        window_pending <= 1'b1;
      end else if (window_issue) begin
        window_pending <= 1'b0;
      end

      sram_enable <= port_write | drain_read | bank_issue | window_issue;
      sram_write  <= port_write;
      if (port_write) begin
        sram_address <= {tag3.context_id, tag3.bank, tag3.word};
      end else if (drain_read) begin
        sram_address <= {item.context_id, item.bank, item.word};
      end else if (bank_issue) begin
        sram_address <= bank_address;
      end else if (window_issue) begin
        sram_address <= window_address;
      end

      if (drain_read) begin
        read_kind1 <= READ_DRAIN;
      end else if (bank_issue) begin
        read_kind1 <= READ_BANK;
      end else if (window_issue) begin
        read_kind1 <= READ_WINDOW;
      end else begin
        read_kind1 <= READ_NONE;
      end
      read_kind2 <= read_kind1;
      read_kind3 <= read_kind2;
    end
  end

  logic clock_bank_address;
  logic clock_window_address;

  sqm_clock_gate u_gate_bank_address   (.clk(clk), .enable(bank_req | in_reset), .test_enable(scan_en),
                                        .gated_clk(clock_bank_address));
  sqm_clock_gate u_gate_window_address (.clk(clk), .enable(window_req | in_reset), .test_enable(scan_en),
                                        .gated_clk(clock_window_address));

  always_ff @(posedge clock_bank_address or negedge rst_n) begin
    if (!rst_n) bank_address <= '0;
    else        bank_address <= bank_addr;
  end

  always_ff @(posedge clock_window_address or negedge rst_n) begin
    if (!rst_n) window_address <= '0;
    else        window_address <= window_addr;
  end

  sqm_clock_gate u_gate_write_data (.clk(clk), .enable(port_write), .test_enable(scan_en),
                                    .gated_clk(clock_write_data));

  always_ff @(posedge clock_write_data) begin
    sram_write_data <= update_sum;
  end

  assign bank_valid  = (read_kind3 == READ_BANK);
  assign bank_data   = read_capture;
  assign window_ack  = (read_kind3 == READ_WINDOW);
  assign window_data = read_capture;

  // ---------------------------------------------------------------- close and busy banks
  logic       close_stage;
  logic       close_stage_context;
  logic       close_stage_bank;
  logic [3:0] busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stage         <= 1'b0;
      close_stage_context <= 1'b0;
      close_stage_bank    <= 1'b0;
      close_valid         <= 1'b0;
      close_ctx           <= 1'b0;
      close_bank          <= 1'b0;
      busy                <= '0;
    end else begin
      close_stage         <= tag3.valid & tag3.last;
      close_stage_context <= tag3.context_id;
      close_stage_bank    <= tag3.bank;
      close_valid         <= close_stage;
      close_ctx           <= close_stage_context;
      close_bank          <= close_stage_bank;

      if (bank_release) begin
        busy[{bank_release_ctx, bank_release_bank}] <= 1'b0;
      end
      if (close_stage) begin
        busy[{close_stage_context, close_stage_bank}] <= 1'b1;
      end
    end
  end

  assign bank_busy = busy;

endmodule
