# ============================================================================
# synth.tcl : gatesyn synthesis of penobscot_sqm
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES..   (from the repository root)

set out_dir   [lindex $argv 0]
set threads   [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The slow corner goes first, since the first Liberty sets the units
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Wires from the technology, in place of the library's wire load model
read_lef -tech    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef -library $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Probe cells carry metal on every layer, and the lpflow cells belong to
# power domains that this block does not have
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ============================================================================
# Design
# ============================================================================

read_rtl -top penobscot_sqm -ignore_assertions $rtl_files

set_reset_inputs {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 apb_rst_n}

# Registers keep their names and their stored polarity, and equal registers
# stay apart, so that the broadcast trunk and the time-mark pipeline keep
# one copy per engine and the netlist matches the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# ============================================================================
# Constraints
# ============================================================================

set ::env(SQM_MODE) func
read_sdc -read_dir /opt/signoff constraints/penobscot_sqm.sdc

# Synthesis keeps no margin of its own, so it builds for a late derate 5%
# above the one that layout and sign-off use
set_timing_derate -late 1.10 -cell_delay

# A clock gate whose enable is constant would otherwise be removed
set clock_gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/synth_stages

report_results                 > $out_dir/synth_results.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_cell_usage -flat        > $out_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
report_wns                     > $out_dir/synth_wns.txt
report_tns                     > $out_dir/synth_tns.txt
report_memories                > $out_dir/synth_memories.txt

write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
