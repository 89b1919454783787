# ------------------------------------------------------------------
# scan_rules.tcl
# Flops that may not start or end a scan chain
# ------------------------------------------------------------------

# No chain ends on the first stage of a synchronizer, because its
# output would reach the scan port through a crossing.  The wrapper's
# first stage keeps its register name through synthesis.
proc first_stage {inst} {
  return [string match $::env(SYNC_FIRST_STAGE) [$inst getName]]
}

# A chain's first and last flops are the level's port registers, so
# neither may be a register that the plan clocks late on purpose.
proc offset_clock {inst} {
  foreach pattern $::env(SCAN_OFFSET_FLOPS) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
