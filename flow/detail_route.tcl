# ------------------------------------------------------------------
# detail_route.tcl
# Detailed route of the global routes
# ------------------------------------------------------------------

source flow/open.tcl

set reports $::env(REPORTS_DIR)
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  {*}$::env(DETAIL_ROUTE_ARGS)

save_stage 10_detail_route

# Violations left by the router
drt::check_drc -output_file $reports/10_check_drc.rpt
set markers [regexp -all {violation type} [exec cat $reports/10_check_drc.rpt]]
puts "detail_route: $markers violations left"
