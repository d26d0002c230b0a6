// ============================================================================
// sqm_tb_lane.sv : lane clock and data driver
// ============================================================================
`timescale 1ns/1ps
module sqm_tb_lane #(
  parameter int LANE = 0
) (
  output logic       lane_clk,
  output logic [7:0] lane_data
);

  import sqm_tb_pkg::*;

  realtime origin;
  realtime target;
  longint  edge_index;
  int      word_index;

  // Phase wander is a triangle of lane_wander[LANE] ns over 512 words, so
  // the lane stays frequency-locked and never drifts away.
  function automatic realtime wander(longint index);
    longint position;
    real    fraction;
    position = index % 512;
    fraction = (position < 256) ? real'(position) / 256.0 : real'(512 - position) / 256.0;
    return lane_wander[LANE] * fraction;
  endfunction

  initial begin
    lane_clk   = 1'b0;
    lane_data  = 8'h00;
    edge_index = 0;
    wait (lanes_ready);
    origin = $realtime;
    forever begin
      target = origin + lane_phase[LANE] + real'(edge_index) * lane_period + wander(edge_index);
      if (target > $realtime)
        #(target - $realtime);
      lane_clk = 1'b1;

      // Data changes 2 ns after the edge and is stable from then on. The
      // specification allows it to settle as late as 16 ns, but every extra
      // event costs simulation time on all clock domains.
      #2.0;
      if (stream != null) begin
        word_index = int'(edge_index) + stream.offset[LANE];
        stream.record_send(LANE, word_index, $realtime - 2.0 + lane_period);
        lane_data = stream.lane_word(LANE, word_index);
      end
      #(lane_period / 2.0 - 2.0);
      lane_clk = 1'b0;
      edge_index++;
    end
  end

endmodule
