# ------------------------------------------------------------------
# eco_repair.tcl
# Routed repair rounds of laypnr
# ------------------------------------------------------------------

set_extraction_rules_file $::env(RCX_RULES)

# Each round repairs on extracted wires, routes the change and extracts
# again; a round that loses is taken back.  ECO_MORE_ROUNDS adds the
# rounds of few cells and the second tries.
set more_rounds {}
if {[info exists ::env(ECO_MORE_ROUNDS)] && $::env(ECO_MORE_ROUNDS)} {
  set more_rounds -more_rounds
}
repair_routed_timing -rounds $::env(ECO_ROUNDS) {*}$more_rounds \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_pin_swap} -design_args {-case_ports} \
  -route_args [list -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
