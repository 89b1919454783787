# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SRAM_LEF) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and fences, without the grid, rows or pins
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/V1 Layers/V2 Layers/V4 Layers/V5} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
