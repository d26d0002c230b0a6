# ============================================================================
# pdn.tcl : power grid with met5 straps over the SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The met5 straps run east to west over the whole die, SRAMs included, and
# are the block's supply pins. Signals stay below met5, so the straps can be
# wide.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core_grid -layer met5 -width 3.20 -pitch 27.20 -offset 13.60 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply rings are on met3 and met4, so the met5 straps above
# them join the ring's met4 sides.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
