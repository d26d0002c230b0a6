# ============================================================================
# layout_netlist.tcl : Verilog netlist of a layout DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

write_verilog $::env(LAYOUT_NETLIST)
