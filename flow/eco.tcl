# ------------------------------------------------------------------
# eco.tcl
# Repair the last violations on the routed design
# ------------------------------------------------------------------

source flow/open.tcl
source flow/summary.tcl

set reports $::env(REPORTS_DIR)
set_thread_count $::env(ROUTE_THREADS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Ports under case analysis carry no slew in the timer, so a repair
# would leave their trees as the placement repair built them.  They are
# set free for it, because sign-off judges their slew all the same, and
# held again afterwards.
proc free_ports {ports} {
  set held {}
  foreach port $ports {
    sta::redirect_string_begin
    report_constant [get_ports $port]
    if {[regexp {case=(\S+)} [sta::redirect_string_end] -> value]} {
      lappend held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  return $held
}

proc hold_ports {held} {
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

set held [free_ports [expr {[info exists ::env(ECO_FREE_PORTS)] ? $::env(ECO_FREE_PORTS) : ""}]]

# Tighter slew limit
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

# Long wires over the slew limit
# They are mended ahead of the rounds, which then repair the timing
# that the new repeaters and routes leave.
if {$::env(ECO_SLEW_ROUNDS) > 0} {
  source flow/slew_repair.tcl
}

# Routed repair rounds
source $::env(ECO_REPAIR_TCL)

hold_ports $held

check_placement
check_supplies 1
check_endpoints
save_stage 11_eco

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::results/11_eco.spef
read_spef $::results/11_eco.spef
stage_summary 11
