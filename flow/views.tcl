# ------------------------------------------------------------------
# views.tcl
# Abstract and one corner's timing view of a routed block
# ------------------------------------------------------------------

source flow/open.tcl

set name $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${name}_$::env(CORNER).spef
read_spef $view_dir/${name}_$::env(CORNER).spef
write_timing_model -library_name ${name}_$::env(CORNER) -cell_name $name \
  $view_dir/${name}_$::env(CORNER).lib

# The abstract closes every layer that the block uses, up to its power pins.
if {$::env(CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
}
