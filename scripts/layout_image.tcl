# ============================================================================
# layout_image.tcl : picture of a placed or routed layout
# ============================================================================

# Run as: openroad -exit scripts/layout_image.tcl, with LAYOUT_DEF,
# LAYOUT_IMAGE, TECH_LEF and LAYOUT_LEFS (cells and macros) in the
# environment and QT_QPA_PLATFORM=offscreen.
read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply straps would hide the cells, so the picture leaves them out
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Only a picture of a given width is written without a display.
set image_width 1400
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set image_width $::env(LAYOUT_IMAGE_WIDTH)
}
save_image -width $image_width $::env(LAYOUT_IMAGE)
