// ============================================================================
// penobscot_sqm.sv : P(Y) signal quality monitor, block top
// ============================================================================
module penobscot_sqm (
  // lanes, west edge
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [7:0]  lane_data0,
  input  logic [7:0]  lane_data1,
  input  logic [7:0]  lane_data2,
  input  logic [7:0]  lane_data3,

  // APB3, north edge
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // time mark, north edge
  input  logic        time_mark,

  // results, east edge
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data,

  // clock, reset and test, south edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  localparam int N_ENGINES  = sqm_pkg::N_ENGINES;

  // ---------------------------------------------------------------- core reset
  logic core_rst_sync_n;

  sqm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // One retimed copy of the core reset per engine, one for the shared unit
  // and one for the units between them, so that no reset net spans the die.
  // A single net from the synchronizer to about 17,000 registers took 9 ns
  // of buffering on the routed layout and missed recovery.
  localparam int RB_SHARED  = N_ENGINES;
  localparam int RB_FRONT   = N_ENGINES + 1;
  localparam int N_BRANCHES = N_ENGINES + 2;

  logic [N_BRANCHES-1:0] core_rst_branch_n;

  for (genvar b = 0; b < N_BRANCHES; b++) begin : g_core_reset
    sqm_reset_branch u_branch (
      .clk        (core_clk),
      .rst_pin_n  (core_rst_n),
      .rst_sync_n (core_rst_sync_n),
      .scan_mode  (scan_mode),
      .rst_out_n  (core_rst_branch_n[b])
    );
  end

  // ---------------------------------------------------------------- APB front end and bridge
  logic        request_toggle;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;
  logic        access;
  logic        done;

  sqm_apb_front u_apb_front (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_ready      (core_ready)
  );

  sqm_apb_bridge u_apb_bridge (
    .clk             (core_clk),
    .rst_n           (core_rst_branch_n[RB_FRONT]),
    .apb_rst_n       (apb_rst_n),
    .request_toggle  (request_toggle),
    .response_toggle (response_toggle),
    .core_ready      (core_ready),
    .access          (access),
    .done            (done)
  );

  // ---------------------------------------------------------------- register fabric
  logic                    global_req;
  logic                    global_write;
  logic [5:0]              global_offset;
  logic [31:0]             global_wdata;
  logic                    global_ack;
  logic [31:0]             global_rdata;
  logic [N_ENGINES-1:0]    engine_req;
  logic [N_ENGINES-1:0]    engine_write;
  logic [N_ENGINES-1:0]    engine_window;
  logic [N_ENGINES-1:0]    engine_ctx;
  logic [8*N_ENGINES-1:0]  engine_offset;
  logic [32*N_ENGINES-1:0] engine_wdata;
  logic [N_ENGINES-1:0]    engine_ack;
  logic [32*N_ENGINES-1:0] engine_rdata;
  logic                    shared_req;
  logic [8:0]              shared_offset;
  logic                    shared_ack;
  logic [31:0]             shared_rdata;

  sqm_reg_fabric u_reg_fabric (
    .clk           (core_clk),
    .rst_n         (core_rst_branch_n[RB_FRONT]),
    .scan_en       (scan_en),
    .access        (access),
    .address       (request_address),
    .write         (request_write),
    .wdata         (request_wdata),
    .done          (done),
    .done_rdata    (response_rdata),
    .done_error    (response_error),
    .global_req    (global_req),
    .global_write  (global_write),
    .global_offset (global_offset),
    .global_wdata  (global_wdata),
    .global_ack    (global_ack),
    .global_rdata  (global_rdata),
    .engine_req    (engine_req),
    .engine_write  (engine_write),
    .engine_window (engine_window),
    .engine_ctx    (engine_ctx),
    .engine_offset (engine_offset),
    .engine_wdata  (engine_wdata),
    .engine_ack    (engine_ack),
    .engine_rdata  (engine_rdata),
    .shared_req    (shared_req),
    .shared_offset (shared_offset),
    .shared_ack    (shared_ack),
    .shared_rdata  (shared_rdata)
  );

  // ---------------------------------------------------------------- global registers
  logic [7:0]           align_word;
  logic [9:0]           align_period;
  logic                 realign;
  logic [3:0]           lane_aligned;
  logic                 common_running;
  logic [7:0]           restart_count;
  logic [7:0]           misalign_count;
  logic [4:0]           result_shift;
  logic [3:0]           k1;
  logic [3:0]           k2;
  logic [15:0]          cmc_scale;
  logic [N_ENGINES-1:0] lost_pulse;
  logic                 mark_pulse;
  logic [15:0]          mark_count;

  sqm_global_regs u_global_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_branch_n[RB_FRONT]),
    .scan_en        (scan_en),
    .req            (global_req),
    .write          (global_write),
    .offset         (global_offset),
    .wdata          (global_wdata),
    .ack            (global_ack),
    .rdata          (global_rdata),
    .align_word     (align_word),
    .align_period   (align_period),
    .realign        (realign),
    .lane_aligned   (lane_aligned),
    .common_running (common_running),
    .restart_count  (restart_count),
    .misalign_count (misalign_count),
    .result_shift   (result_shift),
    .k1             (k1),
    .k2             (k2),
    .cmc_scale      (cmc_scale),
    .lost_pulse     (lost_pulse),
    .mark_count     (mark_count)
  );

  // ---------------------------------------------------------------- time mark
  sqm_time_mark u_time_mark (
    .clk        (core_clk),
    .rst_n      (core_rst_branch_n[RB_FRONT]),
    .scan_en    (scan_en),
    .time_mark  (time_mark),
    .mark_pulse (mark_pulse),
    .mark_count (mark_count)
  );

  // ---------------------------------------------------------------- lane receiver
  sqm_pkg::sample_t read_sample;

  sqm_lane_rx u_lane_rx (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_branch_n[RB_FRONT]),
    .core_rst_pin_n (core_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .lane_clk       ({lane_clk3, lane_clk2, lane_clk1, lane_clk0}),
    .lane_rst_n     ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
    .lane_data      ({lane_data3, lane_data2, lane_data1, lane_data0}),
    .align_word     (align_word),
    .align_period   (align_period),
    .realign        (realign),
    .read_sample    (read_sample),
    .lane_aligned   (lane_aligned),
    .common_running (common_running),
    .restart_count  (restart_count),
    .misalign_count (misalign_count)
  );

  // ---------------------------------------------------------------- sample broadcast
  sqm_pkg::sample_t [N_ENGINES-1:0] engine_sample;
  logic [N_ENGINES-1:0]             engine_mark_pulse;
  logic [16*N_ENGINES-1:0]          engine_mark_count;

  sqm_broadcast u_broadcast (
    .clk               (core_clk),
    .rst_n             (core_rst_branch_n[RB_FRONT]),
    .scan_en           (scan_en),
    .read_sample       (read_sample),
    .mark_in_pulse     (mark_pulse),
    .mark_in_count     (mark_count),
    .engine_sample     (engine_sample),
    .engine_mark_pulse (engine_mark_pulse),
    .engine_mark_count (engine_mark_count)
  );

  // ---------------------------------------------------------------- engines
  logic [N_ENGINES-1:0]    close_valid;
  logic [N_ENGINES-1:0]    close_ctx;
  logic [N_ENGINES-1:0]    close_bank;
  logic [N_ENGINES-1:0]    engine_bank_req;
  logic [7:0]              engine_bank_addr;
  logic [N_ENGINES-1:0]    engine_bank_valid;
  logic [32*N_ENGINES-1:0] engine_bank_data;
  logic [N_ENGINES-1:0]    engine_bank_release;
  logic                    engine_release_ctx;
  logic                    engine_release_bank;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    sqm_engine #(
      .ENGINE (e)
    ) u_engine (
      .clk               (core_clk),
      .rst_n             (core_rst_branch_n[e]),
      .scan_en           (scan_en),
      .stage6_sample     (engine_sample[e]),
      .mark_pulse        (engine_mark_pulse[e]),
      .mark_count        (engine_mark_count[16*e+:16]),
      .reg_req           (engine_req[e]),
      .reg_write         (engine_write[e]),
      .reg_window        (engine_window[e]),
      .reg_ctx           (engine_ctx[e]),
      .reg_offset        (engine_offset[8*e+:8]),
      .reg_wdata         (engine_wdata[32*e+:32]),
      .reg_ack           (engine_ack[e]),
      .reg_rdata         (engine_rdata[32*e+:32]),
      .close_valid       (close_valid[e]),
      .close_ctx         (close_ctx[e]),
      .close_bank        (close_bank[e]),
      .bank_req          (engine_bank_req[e]),
      .bank_addr         (engine_bank_addr),
      .bank_valid        (engine_bank_valid[e]),
      .bank_data         (engine_bank_data[32*e+:32]),
      .bank_release      (engine_bank_release[e]),
      .bank_release_ctx  (engine_release_ctx),
      .bank_release_bank (engine_release_bank),
      .lost_pulse        (lost_pulse[e])
    );

    // Fixed sample latency: six register transfers from the read register
    // to the engine input register
    a_sample_depth : assert property (@(posedge core_clk) disable iff (!core_rst_branch_n[e] || scan_mode)
      $past(core_rst_branch_n[e], 8) |-> (u_engine.input_sample == $past(read_sample, 6)));
  end

  // ---------------------------------------------------------------- bank read stages
  logic [N_ENGINES-1:0]    shared_bank_req;
  logic [7:0]              shared_bank_addr;
  logic [N_ENGINES-1:0]    shared_bank_valid;
  logic [32*N_ENGINES-1:0] shared_bank_data;
  logic [N_ENGINES-1:0]    shared_bank_release;
  logic                    shared_release_ctx;
  logic                    shared_release_bank;

  sqm_bank_fabric u_bank_fabric (
    .clk                 (core_clk),
    .rst_n               (core_rst_branch_n[RB_FRONT]),
    .scan_en             (scan_en),
    .shared_bank_req     (shared_bank_req),
    .shared_bank_addr    (shared_bank_addr),
    .shared_bank_valid   (shared_bank_valid),
    .shared_bank_data    (shared_bank_data),
    .shared_bank_release (shared_bank_release),
    .shared_release_ctx  (shared_release_ctx),
    .shared_release_bank (shared_release_bank),
    .engine_bank_req     (engine_bank_req),
    .engine_bank_addr    (engine_bank_addr),
    .engine_bank_valid   (engine_bank_valid),
    .engine_bank_data    (engine_bank_data),
    .engine_bank_release (engine_bank_release),
    .engine_release_ctx  (engine_release_ctx),
    .engine_release_bank (engine_release_bank)
  );

  // ---------------------------------------------------------------- shared unit
  sqm_shared u_shared (
    .clk               (core_clk),
    .rst_n             (core_rst_branch_n[RB_SHARED]),
    .scan_en           (scan_en),
    .result_shift      (result_shift),
    .k1                (k1),
    .k2                (k2),
    .cmc_scale         (cmc_scale),
    .close_valid       (close_valid),
    .close_ctx         (close_ctx),
    .close_bank        (close_bank),
    .bank_req          (shared_bank_req),
    .bank_addr         (shared_bank_addr),
    .bank_valid        (shared_bank_valid),
    .bank_data         (shared_bank_data),
    .bank_release      (shared_bank_release),
    .bank_release_ctx  (shared_release_ctx),
    .bank_release_bank (shared_release_bank),
    .reg_req           (shared_req),
    .reg_offset        (shared_offset),
    .reg_ack           (shared_ack),
    .reg_rdata         (shared_rdata),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_last          (res_last),
    .res_data          (res_data)
  );

  // ---------------------------------------------------------------- scan
  // The chains are stitched in the layout, which connects scan_in and scan_out
  assign scan_out = '0;

  // ---------------------------------------------------------------- register bus check
  a_single_ack : assert property (@(posedge core_clk) disable iff (!core_rst_branch_n[RB_FRONT])
    $onehot0({engine_ack, shared_ack, global_ack}));

endmodule
