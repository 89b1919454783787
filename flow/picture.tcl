# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SRAM_LEF) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supplies and the upper layers cover the cells, so they are left out
# with the tracks.  Macros, cells, regions and the signal layers of the
# pins stay.
set hidden {
  Nets/Power Nets/Ground
  Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8
  Tracks/Pref "Tracks/Non Pref"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Misc/Regions true]

# The viewer skips cells narrower than a few pixels, so the picture is
# drawn wide enough for the tile's cells and scaled down afterwards.
save_image -width 2400 {*}$options $::env(IMAGE_FILE)
