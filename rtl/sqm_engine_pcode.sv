// ============================================================================
// sqm_engine_pcode.sv : P-code generator with PRN delay
// ============================================================================
module sqm_engine_pcode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [5:0] prn,
  output logic       chip
);

  // ---------------------------------------------------------------- constants
  localparam logic [11:0] X1A_INIT = 12'h248;
  localparam logic [11:0] X1B_INIT = 12'h554;
  localparam logic [11:0] X2A_INIT = 12'h925;
  localparam logic [11:0] X2B_INIT = 12'h554;
  localparam logic [11:0] A_LAST   = 12'd4091;
  localparam logic [11:0] B_LAST   = 12'd4092;

  logic [11:0] x1a;
  logic [11:0] x1b;
  logic [11:0] x2a;
  logic [11:0] x2b;
  logic [11:0] count_a;
  logic [11:0] count_b;
  logic [36:0] x2_delay;

  // ---------------------------------------------------------------- feedback
  logic x1a_feedback;
  logic x1b_feedback;
  logic x2a_feedback;
  logic x2b_feedback;
  logic x2;
  logic a_wrap;
  logic b_wrap;

  assign x1a_feedback = x1a[5] ^ x1a[7] ^ x1a[10] ^ x1a[11];
  assign x1b_feedback = x1b[0] ^ x1b[1] ^ x1b[4] ^ x1b[7] ^ x1b[8] ^ x1b[9] ^ x1b[10] ^ x1b[11];
  assign x2a_feedback = x2a[0] ^ x2a[2] ^ x2a[3] ^ x2a[4] ^ x2a[6] ^ x2a[7] ^ x2a[8] ^ x2a[9]
                      ^ x2a[10] ^ x2a[11];
  assign x2b_feedback = x2b[1] ^ x2b[2] ^ x2b[3] ^ x2b[7] ^ x2b[8] ^ x2b[11];

  assign x2     = x2a[11] ^ x2b[11];
  assign a_wrap = (count_a == A_LAST);
  assign b_wrap = (count_b == B_LAST);

  // ---------------------------------------------------------------- PRN delay
  // The PRN is taken at the channel start and holds while the channel runs.
  logic [5:0] prn_index;
  logic [5:0] delay_index;

  always_comb begin
    if (prn >= 6'd1 && prn <= 6'd37) begin
      prn_index = prn - 6'd1;
    end else begin
      prn_index = 6'd0;
    end
  end

  logic [63:0] delay_padded;

  assign delay_padded = {27'd0, x2_delay};
  assign chip         = x1a[11] ^ x1b[11] ^ delay_padded[delay_index];

  // ---------------------------------------------------------------- registers
  // The clock runs only on chip advances and restarts, so every edge steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1a         <= X1A_INIT;
      x1b         <= X1B_INIT;
      x2a         <= X2A_INIT;
      x2b         <= X2B_INIT;
      count_a     <= '0;
      count_b     <= '0;
      x2_delay    <= '0;
      delay_index <= '0;
    end else if (restart) begin
      x1a         <= X1A_INIT;
      x1b         <= X1B_INIT;
      x2a         <= X2A_INIT;
      x2b         <= X2B_INIT;
      count_a     <= '0;
      count_b     <= '0;
      x2_delay    <= '0;
      delay_index <= prn_index;
    end else begin
      x2_delay <= {x2_delay[35:0], x2};

      if (a_wrap) begin
        x1a     <= X1A_INIT;
        x2a     <= X2A_INIT;
        count_a <= '0;
      end else begin
        x1a     <= {x1a[10:0], x1a_feedback};
        x2a     <= {x2a[10:0], x2a_feedback};
        count_a <= count_a + 12'd1;
      end

      if (b_wrap) begin
        x1b     <= X1B_INIT;
        x2b     <= X2B_INIT;
        count_b <= '0;
      end else begin
        x1b     <= {x1b[10:0], x1b_feedback};
        x2b     <= {x2b[10:0], x2b_feedback};
        count_b <= count_b + 12'd1;
      end
    end
  end

endmodule
