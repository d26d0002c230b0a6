// ============================================================================
// sqm_reg_fabric.sv : register bus decode and pipelined tree
// ============================================================================
module sqm_reg_fabric
  import sqm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // bridge
  input  logic                         access,
  input  logic [15:2]                  address,
  input  logic                         write,
  input  logic [31:0]                  wdata,
  output logic                         done,
  output logic [31:0]                  done_rdata,
  output logic                         done_error,

  // global registers
  output logic                         global_req,
  output logic                         global_write,
  output logic [5:0]                   global_offset,
  output logic [31:0]                  global_wdata,
  input  logic                         global_ack,
  input  logic [31:0]                  global_rdata,

  // engines
  output logic [N_ENGINES-1:0]         engine_req,
  output logic [N_ENGINES-1:0]         engine_write,
  output logic [N_ENGINES-1:0]         engine_window,
  output logic [N_ENGINES-1:0]         engine_ctx,
  output logic [8*N_ENGINES-1:0]       engine_offset,
  output logic [32*N_ENGINES-1:0]      engine_wdata,
  input  logic [N_ENGINES-1:0]         engine_ack,
  input  logic [32*N_ENGINES-1:0]      engine_rdata,

  // shared unit
  output logic                         shared_req,
  output logic [8:0]                   shared_offset,
  input  logic                         shared_ack,
  input  logic [31:0]                  shared_rdata
);

  // ---------------------------------------------------------------- tree nodes
  // The root sits next to the bridge between engines 1 and 2. Each other
  // node is one register stage, placed toward the engines that it serves.
  localparam int N_NODES     = 4;
  localparam int ROOT        = 0;
  localparam int NORTH_EAST  = 1;
  localparam int SOUTH       = 2;
  localparam int SOUTH_EAST  = 3;
  localparam int NORTH_COUNT = (N_ENGINES + 1) / 2;
  localparam int NEAR_COUNT  = 4;
  localparam int SHARED_NODE = NORTH_EAST;

  function automatic int engine_node(input int engine);
    if (engine < NORTH_COUNT) begin
      return (engine < NEAR_COUNT) ? ROOT : NORTH_EAST;
    end
    return (engine - NORTH_COUNT < NEAR_COUNT) ? SOUTH : SOUTH_EAST;
  endfunction

  function automatic int node_parent(input int node);
    return (node == SOUTH_EAST) ? SOUTH : ROOT;
  endfunction

  function automatic logic node_used(input int node);
    logic used;
    used = (node == ROOT) || (node == SHARED_NODE);
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine_node(e) == node) begin
        used = 1'b1;
      end
    end
    for (int n = 1; n < N_NODES; n++) begin
      if (node_parent(n) == node && engine_count(n) > 0) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic int engine_count(input int node);
    int count;
    count = 0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine_node(e) == node) begin
        count++;
      end
    end
    return count;
  endfunction

  typedef struct packed {
    logic        shared;
    logic [3:0]  engine;
    logic        write;
    logic        window;
    logic        ctx;
    logic [8:0]  offset;
    logic [31:0] wdata;
  } request_t;

  // ---------------------------------------------------------------- decode
  // The held address and data are stable from the request toggle until the
  // response, so they are decoded directly into the root registers.
  logic     is_global;
  logic     is_context;
  logic     is_engine_window;
  logic     is_state_window;
  logic     global_mapped;
  logic     global_read_only;
  logic     context_mapped;
  logic     context_read_only;
  logic     reject;
  request_t decoded;

  always_comb begin
    is_global         = (address[15:6] == '0);
    is_context        = (address[15:12] == 4'h1) && (address[11:6] < 6'(N_CONTEXTS));
    is_engine_window  = (address[15:14] == 2'b01) && (address[13:10] < 4'(N_ENGINES));
    is_state_window   = (address[15:11] == 5'b10000);

    global_mapped     = (address[5:2] <= 4'd6);
    global_read_only  = (address[5:2] == 4'd0) || (address[5:2] == 4'd3)
                     || (address[5:2] == 4'd5) || (address[5:2] == 4'd6);
    context_mapped    = (address[5:2] <= 4'd8);
    context_read_only = (address[5:2] == 4'd8);

    reject = 1'b1;
    if (is_global) begin
      reject = !global_mapped || (write && global_read_only);
    end else if (is_context) begin
      reject = !context_mapped || (write && context_read_only);
    end else if (is_engine_window || is_state_window) begin
      reject = write;
    end

    decoded        = '0;
    decoded.write  = write;
    decoded.wdata  = wdata;
    if (is_state_window) begin
      decoded.shared = 1'b1;
      decoded.offset = address[10:2];
    end else if (is_engine_window) begin
      decoded.engine = address[13:10];
      decoded.window = 1'b1;
      decoded.offset = {1'b0, address[9:2]};
    end else begin
      decoded.engine = address[10:7];
      decoded.ctx    = address[6];
      decoded.offset = {3'b000, address[5:2], 2'b00};
    end
  end

  // ---------------------------------------------------------------- request tree
  logic     node_valid   [N_NODES];
  request_t node_request [N_NODES];
  logic     global_valid;
  logic     error_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_valid <= 1'b0;
      error_valid  <= 1'b0;
    end else begin
      global_valid <= access & ~reject & is_global;
      error_valid  <= access & reject;
    end
  end

  for (genvar n = 0; n < N_NODES; n++) begin : g_request
    if (node_used(n)) begin : g_node
      logic     load;
      logic     valid_next;
      logic     valid_q;
      logic     request_clk;
      request_t source;
      request_t request_q;

      if (n == ROOT) begin : g_root
        assign load       = access;
        assign valid_next = access & ~reject & ~is_global;
        assign source     = decoded;
      end else begin : g_stage
        assign load       = node_valid[node_parent(n)];
        assign valid_next = node_valid[node_parent(n)];
        assign source     = node_request[node_parent(n)];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid_next;
        end
      end

      sqm_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
      );

      always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
          request_q <= '0;
        end else begin
          request_q <= source;
        end
      end

      assign node_valid[n]   = valid_q;
      assign node_request[n] = request_q;
    end else begin : g_unused
      assign node_valid[n]   = 1'b0;
      assign node_request[n] = '0;
    end
  end

  // ---------------------------------------------------------------- leaves
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    localparam int NODE = engine_node(e);

    assign engine_req[e]          = node_valid[NODE] && !node_request[NODE].shared
                                 && (node_request[NODE].engine == 4'(e));
    assign engine_write[e]        = node_request[NODE].write;
    assign engine_window[e]       = node_request[NODE].window;
    assign engine_ctx[e]          = node_request[NODE].ctx;
    assign engine_offset[8*e+:8]  = node_request[NODE].offset[7:0];
    assign engine_wdata[32*e+:32] = node_request[NODE].wdata;
  end

  assign shared_req    = node_valid[SHARED_NODE] && node_request[SHARED_NODE].shared;
  assign shared_offset = node_request[SHARED_NODE].offset;

  assign global_req    = global_valid;
  assign global_write  = node_request[ROOT].write;
  assign global_offset = node_request[ROOT].offset[5:0];
  assign global_wdata  = node_request[ROOT].wdata;

  // ---------------------------------------------------------------- response tree
  // Each node registers the OR of its children's responses. Data is masked
  // by its acknowledge, so idle units never disturb the sum.
  logic        node_ack   [N_NODES];
  logic [31:0] node_rdata [N_NODES];

  for (genvar n = 1; n < N_NODES; n++) begin : g_response
    if (node_used(n)) begin : g_node
      logic        ack_next;
      logic        ack_q;
      logic [31:0] rdata_next;
      logic [31:0] rdata_q;
      logic        rdata_clk;

      always_comb begin
        ack_next   = 1'b0;
        rdata_next = '0;
        for (int e = 0; e < N_ENGINES; e++) begin
          if (engine_node(e) == n && engine_ack[e]) begin
            ack_next   = 1'b1;
            rdata_next = rdata_next | engine_rdata[32*e+:32];
          end
        end
        for (int child = 1; child < N_NODES; child++) begin
          if (node_parent(child) == n && child != n && node_ack[child]) begin
            ack_next   = 1'b1;
            rdata_next = rdata_next | node_rdata[child];
          end
        end
        if (n == SHARED_NODE && shared_ack) begin
          ack_next   = 1'b1;
          rdata_next = rdata_next | shared_rdata;
        end
      end

      sqm_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (ack_next),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ack_q <= 1'b0;
        end else begin
          ack_q <= ack_next;
        end
      end

      always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
          rdata_q <= '0;
        end else begin
          rdata_q <= rdata_next;
        end
      end

      assign node_ack[n]   = ack_q;
      assign node_rdata[n] = rdata_q;
    end else begin : g_unused
      assign node_ack[n]   = 1'b0;
      assign node_rdata[n] = '0;
    end
  end

  // ---------------------------------------------------------------- root response
  // The root holds the last response, which is the read data that the APB
  // side samples after the acknowledge toggle.
  logic        root_ack;
  logic [31:0] root_rdata;
  logic        response_clk;

  always_comb begin
    root_ack   = error_valid;
    root_rdata = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine_node(e) == ROOT && engine_ack[e]) begin
        root_ack   = 1'b1;
        root_rdata = root_rdata | engine_rdata[32*e+:32];
      end
    end
    for (int child = 1; child < N_NODES; child++) begin
      if (node_parent(child) == ROOT && node_ack[child]) begin
        root_ack   = 1'b1;
        root_rdata = root_rdata | node_rdata[child];
      end
    end
    if (SHARED_NODE == ROOT && shared_ack) begin
      root_ack   = 1'b1;
      root_rdata = root_rdata | shared_rdata;
    end
    if (global_ack) begin
      root_ack   = 1'b1;
      root_rdata = root_rdata | global_rdata;
    end
  end

  sqm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (root_ack),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= root_ack;
    end
  end

  // No reset: the APB side may be sampling these when a core reset arrives
  always_ff @(posedge response_clk) begin
    done_rdata <= error_valid ? '0 : root_rdata;
    done_error <= error_valid;
  end

endmodule
