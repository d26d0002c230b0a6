// ============================================================================
// sqm_shared_filter.sv : code-carrier divergence filters and their states
// ============================================================================
module sqm_shared_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  k1,
  input  logic [3:0]  k2,

  // program
  input  logic [4:0]  program_context,
  input  logic        program_init,
  input  logic        epoch_complete,
  input  logic        code_carrier_valid,
  input  logic [31:0] code_carrier,     // held until the next program
  output logic        busy,

  // state SRAM, read data three cycles after the request
  output logic        state_request,
  output logic        state_write,
  output logic [8:0]  state_address,
  output logic [31:0] state_write_data,
  input  logic [31:0] state_read_data,

  // packet words 14 and 15, held until written
  output logic        write_valid,
  output logic [3:0]  write_index,
  output logic [31:0] write_data,
  input  logic        write_grant
);

  // ---------------------------------------------------------------- state words
  localparam logic [3:0] X_PREVIOUS = 4'd0;
  localparam logic [3:0] SUM        = 4'd1;
  localparam logic [3:0] FILTER_1   = 4'd2;
  localparam logic [3:0] FILTER_2   = 4'd3;

  // ---------------------------------------------------------------- steps
  // An update reads x_prev and c, then f1 and f2 three cycles apart, so
  // that each read word stays in the capture register while it is used.
  // Words 14 and 15 go to the packet last, after every state write, so a
  // complete packet means the slot's states are written.
  localparam logic [4:0] IDLE           = 5'd0;
  localparam logic [4:0] READ_X         = 5'd1;
  localparam logic [4:0] READ_SUM       = 5'd2;
  localparam logic [4:0] WAIT_X         = 5'd3;
  localparam logic [4:0] DIFFERENCE     = 5'd4;
  localparam logic [4:0] NEW_SUM        = 5'd5;
  localparam logic [4:0] WRITE_SUM      = 5'd6;
  localparam logic [4:0] WAIT_F1        = 5'd7;
  localparam logic [4:0] ERROR_F1       = 5'd8;
  localparam logic [4:0] UPDATE_F1      = 5'd9;
  localparam logic [4:0] WRITE_F1       = 5'd10;
  localparam logic [4:0] ERROR_F2       = 5'd11;
  localparam logic [4:0] UPDATE_F2      = 5'd12;
  localparam logic [4:0] WRITE_F2       = 5'd13;
  localparam logic [4:0] INIT_X         = 5'd14;
  localparam logic [4:0] INIT_SUM       = 5'd15;
  localparam logic [4:0] INIT_F1        = 5'd16;
  localparam logic [4:0] INIT_F2        = 5'd17;
  localparam logic [4:0] PUT_X          = 5'd18;
  localparam logic [4:0] DIVERGENCE     = 5'd19;
  localparam logic [4:0] PUT_DIVERGENCE = 5'd20;

  logic [4:0]  step;
  logic [4:0]  next_step;
  logic [31:0] running_sum;
  logic [31:0] filter_1;
  logic        update_filters;

  assign busy           = (step != IDLE);
  assign update_filters = epoch_complete;

  // ---------------------------------------------------------------- ALU
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic        alu_subtract;
  logic [31:0] alu_result;
  logic [31:0] shifted_error_1;
  logic [31:0] shifted_error_2;

  assign shifted_error_1 = $signed(filter_1) >>> k1;
  assign shifted_error_2 = $signed(running_sum) >>> k2;

  always_comb begin
    alu_a        = state_read_data;
    alu_b        = state_read_data;
    alu_subtract = 1'b0;
    case (step)
      DIFFERENCE: begin
        alu_a        = code_carrier;
        alu_subtract = 1'b1;
      end
      NEW_SUM: begin
        alu_a        = running_sum;
      end
      ERROR_F1, ERROR_F2: begin
        alu_a        = running_sum;
        alu_subtract = 1'b1;
      end
      UPDATE_F1: begin
        alu_b        = shifted_error_1;
      end
      UPDATE_F2: begin
        alu_b        = shifted_error_2;
      end
      DIVERGENCE: begin
        alu_a        = filter_1;
        alu_b        = running_sum;
        alu_subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign alu_result = alu_a + (alu_subtract ? ~alu_b : alu_b) + {31'd0, alu_subtract};

  // ---------------------------------------------------------------- sequence
  always_comb begin
    next_step = step;
    case (step)
      IDLE: begin
        if (code_carrier_valid) begin
          next_step = program_init ? INIT_X : READ_X;
        end
      end
      READ_X:         next_step = READ_SUM;
      READ_SUM:       next_step = WAIT_X;
      WAIT_X:         next_step = DIFFERENCE;
      DIFFERENCE:     next_step = NEW_SUM;
      NEW_SUM:        next_step = WRITE_SUM;
      WRITE_SUM:      next_step = WAIT_F1;
      WAIT_F1:        next_step = ERROR_F1;
      ERROR_F1:       next_step = UPDATE_F1;
      UPDATE_F1:      next_step = WRITE_F1;
      WRITE_F1:       next_step = ERROR_F2;
      ERROR_F2:       next_step = UPDATE_F2;
      UPDATE_F2:      next_step = WRITE_F2;
      WRITE_F2:       next_step = PUT_X;
      INIT_X:         next_step = INIT_SUM;
      INIT_SUM:       next_step = INIT_F1;
      INIT_F1:        next_step = INIT_F2;
      INIT_F2:        next_step = PUT_X;
      PUT_X: begin
        if (write_grant) begin
          next_step = DIVERGENCE;
        end
      end
      DIVERGENCE:     next_step = PUT_DIVERGENCE;
      PUT_DIVERGENCE: begin
        if (write_grant) begin
          next_step = IDLE;
        end
      end
      default:        next_step = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      step <= next_step;
    end
  end

  // ---------------------------------------------------------------- registers
  // Gates of reset registers are open during reset, as in the engine contexts.
  logic in_reset;
  logic sum_write;
  logic filter_write;
  logic clock_sum;
  logic clock_filter;

  assign in_reset     = ~rst_n;
  assign sum_write    = (step == DIFFERENCE) || (step == NEW_SUM) || (step == ERROR_F2) || (step == INIT_X) ||
                        ((step == UPDATE_F2) && update_filters);
  assign filter_write = (step == ERROR_F1) || (step == INIT_X) || (step == DIVERGENCE) ||
                        ((step == UPDATE_F1) && update_filters);

  sqm_clock_gate u_gate_sum    (.clk(clk), .enable(sum_write | in_reset), .test_enable(scan_en),
                                .gated_clk(clock_sum));
  sqm_clock_gate u_gate_filter (.clk(clk), .enable(filter_write | in_reset), .test_enable(scan_en),
                                .gated_clk(clock_filter));

  // An incomplete epoch carries f1 and f2 through unchanged.
  always_ff @(posedge clock_sum or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= '0;
    end else begin
      case (step)
        ERROR_F2: begin
          running_sum <= update_filters ? alu_result : state_read_data;
        end
        INIT_X: begin
          running_sum <= '0;
        end
        default: begin
          running_sum <= alu_result;
        end
      endcase
    end
  end

  always_ff @(posedge clock_filter or negedge rst_n) begin
    if (!rst_n) begin
      filter_1 <= '0;
    end else begin
      case (step)
        ERROR_F1: begin
          filter_1 <= update_filters ? alu_result : state_read_data;
        end
        INIT_X: begin
          filter_1 <= '0;
        end
        default: begin
          filter_1 <= alu_result;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- state SRAM
  logic [3:0]  state_word;

  always_comb begin
    state_request    = 1'b1;
    state_write      = 1'b1;
    state_word       = X_PREVIOUS;
    state_write_data = code_carrier;
    case (step)
      READ_X: begin
        state_write = 1'b0;
      end
      READ_SUM: begin
        state_write = 1'b0;
        state_word  = SUM;
      end
      DIFFERENCE: begin
        state_word  = X_PREVIOUS;
      end
      NEW_SUM: begin
        state_write = 1'b0;
        state_word  = FILTER_1;
      end
      WRITE_SUM: begin
        state_word       = SUM;
        state_write_data = running_sum;
      end
      WAIT_F1: begin
        state_write = 1'b0;
        state_word  = FILTER_2;
      end
      WRITE_F1: begin
        state_word       = FILTER_1;
        state_write_data = filter_1;
      end
      WRITE_F2: begin
        state_word       = FILTER_2;
        state_write_data = running_sum;
      end
      INIT_X: begin
        state_word       = X_PREVIOUS;
      end
      INIT_SUM: begin
        state_word       = SUM;
        state_write_data = '0;
      end
      INIT_F1: begin
        state_word       = FILTER_1;
        state_write_data = '0;
      end
      INIT_F2: begin
        state_word       = FILTER_2;
        state_write_data = '0;
      end
      default: begin
        state_request = 1'b0;
        state_write   = 1'b0;
      end
    endcase
  end

  assign state_address = {program_context, state_word};

  // ---------------------------------------------------------------- packet words
  assign write_valid = (step == PUT_X) || (step == PUT_DIVERGENCE);
  assign write_index = (step == PUT_X) ? 4'd14 : 4'd15;
  assign write_data  = (step == PUT_X) ? code_carrier : filter_1;

endmodule
