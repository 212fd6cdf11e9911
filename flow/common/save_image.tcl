# ============================================================================
# save_image.tcl : picture of a placed DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
