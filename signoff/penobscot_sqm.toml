# ============================================================================
# penobscot_sqm.toml : sign-off configuration of penobscot_sqm
# ============================================================================

include = ["signoff/penobscot_sqm.limits.toml"]
design  = "design.json"

# About 90,000 cells with seven SRAMs: every tool gets twice its stock time
patience = 2

[files]
synth = "build/penobscot_sqm/synth.v"
def   = "build/penobscot_sqm/final.def"
gds   = "build/penobscot_sqm/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/penobscot_sqm.sdc"]
vars = { SQM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/penobscot_sqm.sdc"]
vars = { SQM_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ============================================================================
# Timing cases
# ============================================================================

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the edge of their tables, which no kit cell drives; these pins are held to the 0.75 ns limit of the constraints"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 21 chains stitched after the floorplan, so the RTL and the synthesized netlist have no chains"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3", "apb_rst_n"]
modes  = ["func"]
reason = "every reset is asserted asynchronously and released through a reset synchronizer in each domain that it reaches; the core takes the APB and lane resets through two-stage synchronizers as levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx.g_lane*.u_buffer.write_gray", "u_lane_rx.g_lane*.u_buffer.read_gray"]
reason = "Gray pointers of the lane buffers, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_front.request_toggle", "u_apb_bridge.response_toggle", "u_apb_bridge.core_ready"]
reason = "APB request and acknowledge toggles and the core ready level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx.g_lane*.u_buffer.g_word*.word_data"]
reason = "lane buffer words, written a word ahead of the Gray write pointer and read by the core only behind its synchronized copy"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_front.request_address", "u_apb_front.request_write", "u_apb_front.request_wdata"]
reason = "held APB request, stable from the request toggle until the response and taken by the core only on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_fabric.done_rdata", "u_reg_fabric.done_error"]
reason = "held response, loaded before the acknowledge toggle and taken by the APB side only on the synchronized toggle edge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB transfers are whole words, so the two low address bits are ignored"

# ============================================================================
# Faults
# ============================================================================

[[fault]]
patch = "tests/cases/ctrl_write_clears_close.patch"
fails = "bench:run/test=testmode,seed=12"

[[fault]]
patch = "tests/cases/lane_reset_bypass_inverted.patch"
fails = "bench:run/test=testmode,seed=12"

# The status counters of release 1.1, which wrap at their top: the bench's
# slip run counts 259 misalignments and must read 0xFF
[[fault]]
patch = "tests/cases/counters_wrap.patch"
fails = "bench:run/test=slip,seed=3"

# RESULT_CTRL read from the register throughout a program, as before the
# copy that a program takes when it starts: the stall run writes it while
# packets are computed
[[fault]]
patch = "tests/cases/result_ctrl_not_copied.patch"
fails = "bench:run/test=stall,seed=5"

# State-valid bits that a channel start clears, in place of the run-first
# mark of the epoch word: the restart run starts channels again while their
# closed epochs wait in the queue
[[fault]]
patch = "tests/cases/run_first_mark_removed.patch"
fails = "bench:run/test=restart,seed=10"
