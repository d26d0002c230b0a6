{
  "top": "penobscot_sqm",
  "files": [
    "rtl/sqm_pkg.sv",
    "rtl/sqm_sync.sv",
    "rtl/sqm_reset_sync.sv",
    "rtl/sqm_reset_branch.sv",
    "rtl/sqm_clock_gate.sv",
    "rtl/sqm_sram_256x32.sv",
    "rtl/sqm_sram_512x32.sv",
    "rtl/sqm_apb_front.sv",
    "rtl/sqm_apb_bridge.sv",
    "rtl/sqm_reg_fabric.sv",
    "rtl/sqm_global_regs.sv",
    "rtl/sqm_time_mark.sv",
    "rtl/sqm_lane_buffer.sv",
    "rtl/sqm_lane_aligner.sv",
    "rtl/sqm_lane_rx.sv",
    "rtl/sqm_broadcast.sv",
    "rtl/sqm_engine_pcode.sv",
    "rtl/sqm_engine_wipeoff.sv",
    "rtl/sqm_engine_context.sv",
    "rtl/sqm_engine_partials.sv",
    "rtl/sqm_engine_drain.sv",
    "rtl/sqm_engine.sv",
    "rtl/sqm_bank_fabric.sv",
    "rtl/sqm_shared_queue.sv",
    "rtl/sqm_shared_multiplier.sv",
    "rtl/sqm_shared_divider.sv",
    "rtl/sqm_shared_filter.sv",
    "rtl/sqm_shared_datapath.sv",
    "rtl/sqm_shared_sequencer.sv",
    "rtl/sqm_shared_fifo.sv",
    "rtl/sqm_shared.sv",
    "rtl/penobscot_sqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "lane_clk0",
      "period_ns": 39.1,
      "target_ns": 39.1
    },
    {
      "port": "lane_clk1",
      "period_ns": 39.1,
      "target_ns": 39.1
    },
    {
      "port": "lane_clk2",
      "period_ns": 39.1,
      "target_ns": 39.1
    },
    {
      "port": "lane_clk3",
      "period_ns": 39.1,
      "target_ns": 39.1
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "penobscot_sqm_tb",
    "files": [
      "model/sqm_model_pkg.sv",
      "tb/sqm_tb_pkg.sv",
      "tb/sqm_tb_scoreboard.sv",
      "tb/sqm_tb_apb.sv",
      "tb/sqm_tb_lane.sv",
      "tb/sqm_tb_results.sv",
      "tb/penobscot_sqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=align +seed=1",
      "+test=slip +seed=3",
      "+test=bridge +seed=4",
      "+test=stall +seed=5",
      "+test=drain +wchips=16 +seed=6",
      "+test=drain +wchips=31 +seed=7",
      "+test=resets +seed=8",
      "+test=rejoin +seed=11",
      "+test=restart +seed=10",
      "+test=testmode +seed=12",
      "+test=minreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/sqm_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/penobscot_sqm.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
