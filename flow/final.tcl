# ------------------------------------------------------------------
# final.tcl
# Fill the rows and write the final design
# ------------------------------------------------------------------

source flow/open.tcl
source flow/summary.tcl

set reports $::env(REPORTS_DIR)
set_thread_count $::env(ROUTE_THREADS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The platform gives M8 and M9 no resistance, which stops drop analysis
# on the mesh; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fillers take every free site; the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies 1
check_endpoints

drt::check_drc -output_file $reports/12_drc.rpt
set markers [regexp -all {violation type} [exec cat $reports/12_drc.rpt]]
puts "final: $markers router violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 12_final
save_stage final
write_sdc $::results/final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/final.spef
read_spef $::results/final.spef
stage_summary 12
