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

endmodule
