# Penobscot-SQM, flat block on sky130hd: the specification's limits

kind = "block"
kit = "sky130hd"
cells = 166000                 # ceiling: twice the 83,000-cell estimate at 10 engines

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

[timing]
max_delay_ns = 8.0             # Gray pointers and every other crossing or asynchronous input

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.775              # 102.3 MHz
uncertainty_ns = [0.05, 0.294] # hold 50 ps, setup 3%

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 39.100             # 25.575 MHz
uncertainty_ns = [0.05, 1.173]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.600]

# Clocks, scan shift: every clock port at the tester's 25 MHz
[[timing.clock]]
name = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# Ports, functional mode
[[timing.port]]
name = ["lane_data0*", "lane_data1*", "lane_data2*", "lane_data3*"]
modes = ["func"]
input_ns = [2.0, 16.0]         # changes no earlier than 2 ns, settles by 16 ns after the lane clock edge at the pin
against = "pin"

[[timing.port]]
name = ["time_mark"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["res_valid", "res_last", "res_data*"]
modes = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]        # only where the SDC times scan ports in the functional mode
output_pct = [0.0, 20.0]
optional = true

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput of the workload run
[[goal]]
figure = "bench_channel_msps"  # lowest per-satellite rate of samples integrated
min = 51.1

[[goal]]
figure = "bench_lost_results"  # result packets that should have come and did not
max = 0

# Outline: the die whose core holds the routed design (cells, taps and SRAMs,
# 2.871 mm2 on the layout of release 1.0) at 58% utilization, with 1% for the
# tree and repair of a denser layout
[[goal]]
figure = "die_area_um2"
max = 5100000

# Power on the workload at the typical corner: the 143.6 mW of release 1.0
# less 2.5%, after the 157.7 mW that the fixed-shape core_clk tree of
# release 1.1 brought
[[goal]]
figure = "power_mw"
max = 140.0
